# Top clock plan

# tree cells and wire
# The tree is estimated on M5, where its trunks are routed, because the
# platform's default clock wire has nearly three times the resistance.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_sink_cluster 24
set offset_buffer BUFx4_ASAP7_75t_L
# Each SRAM clock pin loads 25 fF, so the two of a macro need a strong tap.
set tap_buffer BUFx12f_ASAP7_75t_L

# margins in ps
# A grade's settings may give a hold margin of their own.
if {![info exists hold_margin]} {
    set hold_margin 15
}

# Port registers of each interface are held within 25 ps of their own
# mean. The link and fabric buses have theirs in the partitions. The tree
# builder copies a branch buffer to the leaves as if it were a clock gate,
# which put the scheduler registers two levels and 30 ps behind the rest,
# so here they stay on the balanced tree.
set port_group_limit 25
set port_branches 0
set port_groups {
    scheduler core_clk {sched_*}
    apb       pclk     {apb_*}
}

# planned offsets in ps
set offset_limit 20
set sram_offset -80
set scoreboard_offset 40

# Let an analysis build try other offsets. Its folder must be its own, since
# the stages' stamps do not hold these variables.
foreach {name variable} {SRAM_OFFSET sram_offset SCOREBOARD_OFFSET scoreboard_offset} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
        puts "clock plan: $variable set to [set $variable] ps by $name"
    }
}

# find the SRAM clock pins, one pair for each macro
set sram_clusters {}
foreach sram [get_cells -filter "ref_name == fakeregfile_128x64" *] {
    lappend sram_clusters [get_pins -of_objects $sram -filter "lib_pin_name =~ *clk"]
}
set sram_clock_pins [concat {*}$sram_clusters]
if {[llength $sram_clusters] != 16 || [llength $sram_clock_pins] != 32} {
    error "clock plan: found [llength $sram_clock_pins] SRAM clock pins on [llength $sram_clusters] macros, not 32 on 16"
}

# find the scoreboard's count and departed-token registers
set scoreboard_clock_pins [get_pins -quiet {u_scoreboard.count*/CLK u_scoreboard.departed*/CLK}]
if {[llength $scoreboard_clock_pins] == 0} {
    error "clock plan: no scoreboard count or departed-token registers"
}

# The partitions' registers lag their clock pins by the partitions' own
# insertion delay, so each pin is clocked that much ahead of the top's
# registers.
set partition_insertion [lindex [partition_insertion ord_port core_clk] end]
if {$partition_insertion eq {}} {
    error "clock plan: no timing view of ord_port is loaded"
}
set partition_offset [expr {-round($partition_insertion)}]
set partition_clusters [lmap pin [get_pins u_port*/core_clk] {list $pin}]
if {[llength $partition_clusters] != 4} {
    error "clock plan: found [llength $partition_clusters] partition clock pins, not 4"
}

# Each SRAM and partition is moved up its branch of the tree to a tap of its own once the tree is built. The tree builder
# builds the scoreboard registers' offset itself, as skew.
set offset_groups [list \
    partition $partition_offset tap $partition_clusters \
    sram $sram_offset tap $sram_clusters \
    scoreboard $scoreboard_offset skew [list $scoreboard_clock_pins]]

# Until the tree is built the offsets stand as ideal latencies.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency $partition_offset [concat {*}$partition_clusters]
    set_clock_latency $sram_offset $sram_clock_pins
    set_clock_latency $scoreboard_offset $scoreboard_clock_pins
    puts "clock plan: partition clock pins at $partition_offset ps, [llength $sram_clock_pins] SRAM clock pins at $sram_offset ps, [llength $scoreboard_clock_pins] scoreboard registers at +$scoreboard_offset ps"
}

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
set hold_margin 15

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

# Each SRAM is moved up its branch of the tree to a tap of its own. The scoreboard registers stay in the tree and are delayed leaf
# net by leaf net once it is balanced.
set offset_groups [list \
    sram $sram_offset tap $sram_clusters \
    scoreboard $scoreboard_offset leaf [list $scoreboard_clock_pins]]

# Until the tree is built the offsets stand as ideal latencies.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency $sram_offset $sram_clock_pins
    set_clock_latency $scoreboard_offset $scoreboard_clock_pins
    puts "clock plan: [llength $sram_clock_pins] SRAM clock pins at $sram_offset ps, [llength $scoreboard_clock_pins] scoreboard registers at +$scoreboard_offset ps"
}

# Top clock plan

# Planned offsets in ps. Until the tree is built they stand as ideal
# latencies on the clock pins of each group.
set sram_offset -80
set scoreboard_offset 80
set scoreboard_registers {u_scoreboard.count* u_scoreboard.departed*}

# clock the SRAMs early for the read path to the descriptor-out registers
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64" *] -filter "lib_pin_name =~ *clk"]
if {[llength $sram_clock_pins] != 32} {
    error "clock plan: found [llength $sram_clock_pins] SRAM clock pins, not 32"
}
set_clock_latency $sram_offset $sram_clock_pins

# clock the scoreboard counts late for the enqueue and grant paths
set scoreboard_clock_pins {}
foreach pattern $scoreboard_registers {
    lappend scoreboard_clock_pins {*}[get_pins -quiet $pattern/CLK]
}
if {$scoreboard_clock_pins eq {}} {
    error "clock plan: no scoreboard registers match $scoreboard_registers"
}
set_clock_latency $scoreboard_offset $scoreboard_clock_pins
puts "clock plan: [llength $sram_clock_pins] SRAM clock pins at $sram_offset ps, [llength $scoreboard_clock_pins] scoreboard registers at +$scoreboard_offset ps"

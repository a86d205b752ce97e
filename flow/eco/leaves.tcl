# Clock leaves that may take a new register

# find the leaves of core_clk that may take a claimed spare flop
# A leaf that clocks an SRAM, a scoreboard count or departed-token
# register, a partition or a port register of the scheduler or APB keeps
# its planned offset or port skew, so it is passed over. The result maps
# each other leaf net to the registers that it clocks.
proc free_leaves {port_groups} {
    set kept_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64" *] -filter "lib_pin_name =~ *clk"]
    lappend kept_pins {*}[get_pins -of_objects [get_cells {u_scoreboard.count* u_scoreboard.departed*}] -filter "is_register_clock"]
    lappend kept_pins {*}[get_pins u_port*/core_clk]
    foreach {group clock patterns} $port_groups {
        foreach endpoint [get_fanout -from [get_ports $patterns -filter "direction == input"] -endpoints_only -flat] {
            if {![get_property $endpoint is_port]} {
                lappend kept_pins {*}[get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "is_register_clock"]
            }
        }
        foreach startpoint [get_fanin -to [get_ports $patterns -filter "direction == output"] -startpoints_only -flat] {
            if {![get_property $startpoint is_port] && [get_property $startpoint is_register_clock]} {
                lappend kept_pins $startpoint
            }
        }
    }
    set kept_leaves [dict create]
    foreach pin $kept_pins {
        dict set kept_leaves [get_full_name [get_nets -of_objects $pin]] 1
    }
    set leaves [dict create]
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
        set net [get_full_name [get_nets -of_objects $pin]]
        if {![dict exists $kept_leaves $net] && [string match clknet_leaf_* $net]} {
            dict lappend leaves $net [get_cells -of_objects $pin]
        }
    }
    puts "leaves: [dict size $leaves] leaves of core_clk free of offset groups and port registers, [dict size $kept_leaves] kept"
    return $leaves
}

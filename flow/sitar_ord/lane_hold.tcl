# Lane hold patch of the top

# The patch is made at the inputs of the registers that change: an AND
# with the hold before each lane's sched_req register, an OR term before
# read_data[7:0] and the decode of 0x030 taken out of read_error. Only the
# eight new registers get their whole next-state logic, from the bridge's
# registers, so no cone of the 1.0 logic is copied. Every flop of the kit
# has only an inverted output, so the patch reads QN throughout.

set block [ord::get_db_block]
set database [ord::get_db]

# index the registers by their name in the RTL
# A register's instance carries the synthesis suffix after a dollar sign,
# and its brackets are escaped.
set registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^([^$]+)\$_} $name -> base] && [string match *DF* [[$inst getMaster] getName]]} {
        if {[dict exists $registers $base]} {
            error "lane hold: two registers are named $base"
        }
        dict set registers $base $inst
    }
}

proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "lane hold: no register $name in the 1.0 layout"
    }
    return [dict get $registers $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "lane hold: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc inverted {name} {
    return [pin_net [register $name] QN]
}

# create the patch's cells and nets
# Each cell is listed with the instances whose places it is put between.
set new_cells {}
set new_nets {}
set changed_nets {}
set anchors [dict create]

proc new_net {name} {
    global block new_nets
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "lane hold: net $name exists already"
    }
    lappend new_nets $net
    return $net
}

proc new_cell {name master inputs output near} {
    global block database new_cells anchors changed_nets
    set library_cell [$database findMaster $master]
    if {$library_cell eq "NULL"} {
        error "lane hold: no cell $master in the kit"
    }
    set inst [odb::dbInst_create $block $library_cell $name]
    if {$inst eq "NULL"} {
        error "lane hold: instance $name exists already"
    }
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
        if {$net ni $changed_nets && [lsearch -exact [set ::new_nets] $net] < 0} {
            lappend changed_nets $net
        }
    }
    if {$output ne {}} {
        lassign $output pin net
        [$inst findITerm $pin] connect $net
    }
    lappend new_cells $inst
    dict set anchors $inst $near
    return $inst
}

# move a register's data input behind a new gate
# The gate takes the old next state on its first input and drives a new
# net into the register.
proc gate_data_input {register_name cell_name master pin_of_old other_inputs} {
    global changed_nets
    set flop [register $register_name]
    set data [$flop findITerm D]
    set old_net [$data getNet]
    $data disconnect
    lappend changed_nets $old_net
    set net [new_net ${cell_name}_out]
    new_cell $cell_name $master [concat [list $pin_of_old $old_net] $other_inputs] [list Y $net] [list $flop]
    $data connect $net
}

# the bridge's registers
set request_seen [inverted u_apb_bridge.u_request_sync.q]
set acknowledge [inverted u_apb_bridge.acknowledge_toggle]
set apb_reset_seen [inverted u_apb_bridge.u_apb_reset_sync.q]
set reset_second [inverted u_core_rst_sync.second]
set access_write [inverted u_apb_bridge.access_write]
for {set bit 0} {$bit < 6} {incr bit} {
    set release_count($bit) [inverted "u_apb_bridge.u_core_closure.release_count\[$bit\]"]
}
for {set bit 0} {$bit < 12} {incr bit} {
    set address($bit) [inverted "u_apb_bridge.access_address\[$bit\]"]
}
for {set bit 0} {$bit < 8} {incr bit} {
    set data($bit) [inverted "u_apb_bridge.access_data\[$bit\]"]
}
set test_mode [$block findNet test_mode]
if {$test_mode eq "NULL"} {
    error "lane hold: no net test_mode"
}
set bridge [list [register u_apb_bridge.acknowledge_toggle] [register u_apb_bridge.u_request_sync.q]]
set decode_near [list [register "u_apb_bridge.access_address\[2\]"] [register "u_apb_bridge.access_address\[8\]"]]
set regs_near [list [register u_regs.read_error]]

# rebuild the synchronized core reset, high in reset
# rst_n of the registers is the second synchronizer flop or test_mode. The
# gate after that flop already reads test_mode inverted, next to it, so the
# patch takes that net rather than a new wire from the test_mode pin.
proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return {}
}

proc behind_buffers {net} {
    while {[set driver [driver_of $net]] ne {} && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

set test_mode_low {}
foreach load [$reset_second getITerms] {
    set gate [$load getInst]
    if {![$load isInputSignal] || [string match *DF* [[$gate getMaster] getName]]} continue
    foreach input [$gate getITerms] {
        set net [$input getNet]
        if {![$input isInputSignal] || $net eq "NULL" || [$net getName] eq [$reset_second getName]} continue
        set driver [driver_of $net]
        if {$driver eq {} || ![string match INV* [[[$driver getInst] getMaster] getName]]} continue
        if {[[behind_buffers [[[$driver getInst] findITerm A] getNet]] getName] eq [$test_mode getName]} {
            set test_mode_low $net
            set test_mode_inverter [$driver getInst]
        }
    }
}
if {$test_mode_low eq {}} {
    error "lane hold: no inverted test_mode beside the core reset synchronizer"
}
set core_reset [new_net lane_hold_core_reset]
new_cell lane_hold_core_reset_gate AND2x2_ASAP7_75t_R [list A $reset_second B $test_mode_low] [list Y $core_reset] \
    [list [register u_core_rst_sync.second] $test_mode_inverter]

# rebuild the bridge's access strobe
# access is high while the core side is open, 40 cycles after both resets,
# and the request toggle differs from the acknowledge toggle.
set toggled [new_net lane_hold_toggled]
new_cell lane_hold_toggle_compare XOR2x1_ASAP7_75t_R [list A $request_seen B $acknowledge] [list Y $toggled] $bridge
set count_high [new_net lane_hold_count_high]
new_cell lane_hold_count_high_gate NOR2x1_ASAP7_75t_R [list A $release_count(5) B $release_count(3)] [list Y $count_high] $bridge
set count_low [new_net lane_hold_count_low]
new_cell lane_hold_count_low_gate AND4x1_ASAP7_75t_R \
    [list A $release_count(4) B $release_count(2) C $release_count(1) D $release_count(0)] [list Y $count_low] $bridge
set resets_gone [new_net lane_hold_resets_gone]
new_cell lane_hold_resets_gone_gate NOR2x1_ASAP7_75t_R [list A $apb_reset_seen B $core_reset] [list Y $resets_gone] $bridge
set access [new_net lane_hold_access]
new_cell lane_hold_access_gate AND4x1_ASAP7_75t_R \
    [list A $count_high B $count_low C $resets_gone D $toggled] [list Y $access] $bridge

# decode 0x030, aligned: address bits 5 and 4 high, every other bit low
set upper_zero [new_net lane_hold_address_upper_zero]
new_cell lane_hold_address_upper_gate AND4x1_ASAP7_75t_R \
    [list A $address(11) B $address(10) C $address(9) D $address(8)] [list Y $upper_zero] $decode_near
set middle_zero [new_net lane_hold_address_middle_zero]
new_cell lane_hold_address_middle_gate AND4x1_ASAP7_75t_R \
    [list A $address(7) B $address(6) C $address(3) D $address(2)] [list Y $middle_zero] $decode_near
set word_bits [new_net lane_hold_address_word_bits]
new_cell lane_hold_address_word_gate NOR2x1_ASAP7_75t_R [list A $address(5) B $address(4)] [list Y $word_bits] $decode_near
set address_zero [new_net lane_hold_address_zero]
new_cell lane_hold_address_zero_gate AND4x1_ASAP7_75t_R \
    [list A $upper_zero B $middle_zero C $address(1) D $address(0)] [list Y $address_zero] $decode_near
set hit [new_net lane_hold_hit]
new_cell lane_hold_hit_gate AND3x1_ASAP7_75t_R [list A $access B $address_zero C $word_bits] [list Y $hit] $regs_near
set hit_low [new_net lane_hold_hit_low]
new_cell lane_hold_hit_low_gate NAND3x1_ASAP7_75t_R [list A $access B $address_zero C $word_bits] [list Y $hit_low] $regs_near
set read_low [new_net lane_hold_read_low]
new_cell lane_hold_read_gate NAND2x1_ASAP7_75t_R [list A $hit B $access_write] [list Y $read_low] $regs_near
set write [new_net lane_hold_write]
new_cell lane_hold_write_gate NOR2x1_ASAP7_75t_R [list A $hit_low B $access_write] [list Y $write] $regs_near
set write_low [new_net lane_hold_write_low]
new_cell lane_hold_write_inverter INVx1_ASAP7_75t_R [list A $write] [list Y $write_low] $regs_near

# take 0x030 out of read_error
gate_data_input u_regs.read_error lane_hold_error_gate AND2x2_ASAP7_75t_R A [list B $hit_low]

# add the eight registers and their lanes
# Each register stands by the read_data bit that reads it back.
set register_names [lsort -dictionary [regexp -all -inline {u_regs\.lane_hold\[[0-7]\]\$[A-Za-z0-9_]+} \
    [read [set channel [open $::env(PATCHED_NETLIST)]]]]]
close $channel
set register_names [lsort -unique $register_names]
if {[llength $register_names] != 8} {
    error "lane hold: the patched netlist names [llength $register_names] lane_hold registers, not 8"
}
set hold_registers {}
for {set lane 0} {$lane < 8} {incr lane} {
    set read_flop [register "u_regs.read_data\[$lane\]"]
    set near [list $read_flop]
    set name [string map {\[ \\\[ \] \\\]} [lindex $register_names $lane]]
    set flop [new_cell $name SDFHx1_ASAP7_75t_R {} {} $near]
    lappend hold_registers $flop
    set held_low [new_net lane_hold_held_low_$lane]
    [$flop findITerm QN] connect $held_low

    # load the written bit or keep the held one, and clear in reset
    set next_low [new_net lane_hold_next_low_$lane]
    new_cell lane_hold_next_gate_$lane AO22x1_ASAP7_75t_R \
        [list A1 $write A2 $data($lane) B1 $write_low B2 $held_low] [list Y $next_low] $near
    set next [new_net lane_hold_next_$lane]
    new_cell lane_hold_reset_gate_$lane NOR2x1_ASAP7_75t_R [list A $core_reset B $next_low] [list Y $next] $near
    [$flop findITerm D] connect $next

    # read the bit back
    set read_bit [new_net lane_hold_read_bit_$lane]
    new_cell lane_hold_read_bit_gate_$lane NOR2x1_ASAP7_75t_R [list A $read_low B $held_low] [list Y $read_bit] $near
    gate_data_input "u_regs.read_data\[$lane\]" lane_hold_read_data_$lane OR2x2_ASAP7_75t_R A [list B $read_bit]

    # hold the lane's request low
    gate_data_input "u_queue$lane.sched_req" lane_hold_request_$lane AND2x2_ASAP7_75t_R A [list B $held_low]
}

# clock each register from the leaf of the read_data bit beside it
# No offset group holds the APB registers, so these leaves carry none.
set error_flop [register u_regs.read_error]
foreach flop $hold_registers lane {0 1 2 3 4 5 6 7} {
    set read_flop [register "u_regs.read_data\[$lane\]"]
    set clock [pin_net $read_flop CLK]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE] connect [pin_net $error_flop SE]
    lappend changed_nets $clock [pin_net $error_flop SE]
}

# put the registers on read_error's scan chain, just ahead of it
set scan_in [pin_net $error_flop SI]
[$error_flop findITerm SI] disconnect
lappend changed_nets $scan_in
foreach flop $hold_registers {
    [$flop findITerm SI] connect $scan_in
    set scan_in [[$flop findITerm QN] getNet]
}
[$error_flop findITerm SI] connect $scan_in

set changed_nets [lsort -unique $changed_nets]

# A netlist gives cells and nets one name space, so no new cell may share
# a net's name.
foreach inst $new_cells {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        error "lane hold: cell [$inst getName] has the name of a net"
    }
}
puts "lane hold: [llength $new_cells] cells and [llength $new_nets] nets added, [llength $changed_nets] nets of the 1.0 layout changed"

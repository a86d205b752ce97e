# sitar_ord scan shift mode

source /opt/signoff/sdc.tcl

# run every clock at 100 MHz on its pin
create_clock -name core_clk -period 10000 [get_ports core_clk]
foreach port {0 1 2 3} {
    create_clock -name lclk$port -period 10000 [get_ports lclk$port]
}
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold test_mode and scan_en high. test_mode opens every clock gate and holds the synchronized resets inactive, and scan_en selects the chains.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# set drivers and loads
# Abstract views are written with skip_port_drivers set, because the view writer counts a driver into every arc.
if {![info exists ::skip_port_drivers] || !$::skip_port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they get twice the derate, and their setup and hold checks grow by as much.
set sram [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram
set_timing_derate -early 1.10 -cell_check $sram
set_timing_derate -late 1.10 -cell_check $sram

set core_clock [at_mean_arrival core_clk]
set apb_clock [at_mean_arrival pclk]

# mean clock insertion behind a partition's clock pin, in ps
# A partition's timing view shows its registers' clock only as the spread
# of its clock tree paths, so the mean arrival that the view writer
# measured is read from beside each loaded view. With several corners
# loaded, the least and the most are returned; with the partition read as
# a netlist, nothing.
proc partition_insertion {design clock} {
    set times {}
    foreach library [get_libs -quiet ${design}_*] {
        set file [file rootname [get_property $library filename]].insertion
        set channel [open $file]
        set text [read $channel]
        close $channel
        if {![regexp -line "^$clock (\\S+)\$" $text -> time] || ![string is double -strict $time]} {
            error "no insertion of $clock in $file"
        }
        lappend times $time
    }
    if {$times eq {}} {
        return {}
    }
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# constrain the link-side ports and the partitions' first chains
# As in the functional mode, the budgets count from the clock at the
# partitions' link registers.
set link_insertion [partition_insertion ord_port lclk]
foreach port {0 1 2 3} {
    if {$link_insertion eq {}} {
        set link_clock [at_mean_arrival lclk$port]
        lassign {0 0} early late
    } else {
        set link_clock [list -clock lclk$port -reference_pin [get_pins u_port$port/lclk]]
        lassign $link_insertion early late
    }
    set chain [expr {4 + 4 * $port}]
    set link_in [get_ports "link${port}_valid link${port}_data\[*\] scan_in\[$chain\]"]
    set link_out [get_ports "link${port}_ready link${port}_np_ready link${port}_cpl_ready scan_out\[$chain\]"]
    set_input_delay {*}$link_clock -max [expr {4000 + $late}] $link_in
    set_input_delay {*}$link_clock -min [expr {0 + $early}] $link_in
    set_output_delay {*}$link_clock -max [expr {4000 - $early}] $link_out
    set_output_delay {*}$link_clock -min [expr {0 - $late}] $link_out
}

# constrain the APB and chain 0
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[0]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[0]}]
set_input_delay {*}$apb_clock -max 4000 $apb_in
set_input_delay {*}$apb_clock -min 0 $apb_in
set_output_delay {*}$apb_clock -max 4000 $apb_out
set_output_delay {*}$apb_clock -min 0 $apb_out

# constrain the core-side ports and the remaining chains
set core_chains {1 2 3 5 6 7 9 10 11 13 14 15 17 18 19}
set core_in [get_ports [concat {fab*_np_ready fab*_cpl_ready sched_gnt[*]} [lmap chain $core_chains {string cat "scan_in\[$chain\]"}]]]
set core_out [get_ports [concat {fab*_valid fab*_data[*] sched_req[*] sched_valid[*] sched_data[*] sched_src[*] sched_perr[*]} [lmap chain $core_chains {string cat "scan_out\[$chain\]"}]]]
set_input_delay {*}$core_clock -max 4000 $core_in
set_input_delay {*}$core_clock -min 0 $core_in
set_output_delay {*}$core_clock -max 4000 $core_out
set_output_delay {*}$core_clock -min 0 $core_out

# Bound the raw resets to the synchronizers' asynchronous pins. Release is resynchronized there, so they need no hold check.
set reset_in [get_ports {core_rst_n prst_n lrst0_n lrst1_n lrst2_n lrst3_n}]
set_max_delay 800 -ignore_clock_latency -from $reset_in
set_false_path -hold -from $reset_in

# Cut the resets from the link readies where the partition's view has arcs
# between them. test_mode holds the readies' reset synchronizer inactive in
# this mode, so no reset reaches a ready, but the view is written from the
# functional mode and keeps the arcs through the asynchronous clears.
if {![catch {get_timing_edges -from [get_pins u_port0/core_rst_n] -to [get_pins u_port0/link_ready]} edges] && [llength $edges] > 0} {
    set_false_path -from $reset_in -to [get_ports {link*_ready link*_np_ready link*_cpl_ready}]
}

# Bound the APB-to-core crossing as in functional mode.
set_max_delay 800 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
# The toggle synchronizers take no hold check from the APB side.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
# Bound the core-to-APB crossing as above.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
# The toggle synchronizers take no hold check from the core side.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]

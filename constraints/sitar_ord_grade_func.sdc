# sitar_ord functional mode, 1.05 GHz grade

source /opt/signoff/sdc.tcl

# define the core clock
create_clock -name core_clk -period 952 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Time each link clock at +300 ppm, the fastest that its PHY may deliver.
foreach port {0 1 2 3} {
    create_clock -name lclk$port -period 999.7 [get_ports lclk$port]
}
set_clock_uncertainty -setup 30 [get_clocks lclk*]
set_clock_uncertainty -hold 8 [get_clocks lclk*]

# define the APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Hold scan off, so that scan muxes, reset bypasses and clock gate test pins stay out of functional timing.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# constrain the link buses
# The budgets count from the clock at the partitions' link registers. Where
# a partition is read as its timing view, that clock lags the view's lclk
# pin by the view's insertion delay, which setup takes at its latest and
# hold at its earliest.
set link_insertion [partition_insertion ord_port lclk]
foreach port {0 1 2 3} {
    if {$link_insertion eq {}} {
        set link_clock [at_mean_arrival lclk$port]
        lassign {0 0} early late
    } else {
        set link_clock [list -clock lclk$port -reference_pin [get_pins u_port$port/lclk]]
        lassign $link_insertion early late
    }
    set link_in [get_ports "link${port}_valid link${port}_data\[*\]"]
    set link_out [get_ports "link${port}_ready link${port}_np_ready link${port}_cpl_ready"]
    set_input_delay {*}$link_clock -max [expr {400 + $late}] $link_in
    set_input_delay {*}$link_clock -min [expr {0 + $early}] $link_in
    set_output_delay {*}$link_clock -max [expr {400 - $early}] $link_out
    set_output_delay {*}$link_clock -min [expr {0 - $late}] $link_out
}

# constrain the fabric buses
set fabric_in [get_ports {fab*_np_ready fab*_cpl_ready}]
set fabric_out [get_ports {fab*_valid fab*_data[*]}]
set_input_delay {*}$core_clock -max 500 $fabric_in
set_input_delay {*}$core_clock -min 0 $fabric_in
set_output_delay {*}$core_clock -max 500 $fabric_out
set_output_delay {*}$core_clock -min 0 $fabric_out

# constrain the scheduler lanes
set scheduler_out [get_ports {sched_req[*] sched_valid[*] sched_data[*] sched_src[*] sched_perr[*]}]
set_input_delay {*}$core_clock -max 650 [get_ports {sched_gnt[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {sched_gnt[*]}]
set_output_delay {*}$core_clock -max 650 $scheduler_out
set_output_delay {*}$core_clock -min 0 $scheduler_out

# constrain the APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 4500 $apb_in
set_input_delay {*}$apb_clock -min 0 $apb_in
set_output_delay {*}$apb_clock -max 4500 $apb_out
set_output_delay {*}$apb_clock -min 0 $apb_out

# No outside register launches or captures a scan port at speed in this mode, so
# the ports get a nominal 100 ps of outside delay, and their wires are timed
# within the rest of the period.
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19} {
    if {$chain == 0} {
        set chain_clock $apb_clock
    } elseif {$chain >= 4 && $chain % 4 == 0} {
        set chain_clock [at_mean_arrival lclk[expr {$chain / 4 - 1}]]
    } else {
        set chain_clock $core_clock
    }
    set_input_delay {*}$chain_clock -max 100 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_clock -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_clock -max 100 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# Bound the raw resets to the synchronizers' asynchronous pins. Release is resynchronized there, so they need no hold check.
set reset_in [get_ports {core_rst_n prst_n lrst0_n lrst1_n lrst2_n lrst3_n}]
set_max_delay 800 -ignore_clock_latency -from $reset_in
set_false_path -hold -from $reset_in

# Bound the fall of each port's link readies after its link reset to
# 400 ps and after the core reset to 600 ps, so that a reset that falls at
# least that long plus the link budget before an lclk edge has them low at
# the edge. The core reset enters in the middle of the north edge, about
# 170 um from the partitions. These paths run through the partition
# views' arcs from their reset pins to their readies. The timer takes the
# output delay from each bound, so it is added to it.
set link_reset_to_ready 400
set core_reset_to_ready 600
foreach port {0 1 2 3} {
    set link_out [get_ports "link${port}_ready link${port}_np_ready link${port}_cpl_ready"]
    set early [expr {$link_insertion eq {} ? 0 : [lindex $link_insertion 0]}]
    set_max_delay [expr {$link_reset_to_ready + 400 - $early}] -ignore_clock_latency -from [get_ports "lrst${port}_n"] -to $link_out
    set_max_delay [expr {$core_reset_to_ready + 400 - $early}] -ignore_clock_latency -from [get_ports core_rst_n] -to $link_out
}

# Bound the APB-to-core crossing (request toggle, held address, data and direction) below one core period.
set_max_delay 800 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
# The toggle synchronizers take no hold check from the APB side.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
# Bound the core-to-APB crossing (acknowledge toggle, held read data, reset) as above.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
# The toggle synchronizers take no hold check from the core side.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]

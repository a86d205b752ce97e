# Fast chain input of one partition

# speed up the cells from scan_in[6] to the first flop of u_port0's chain
# Early delays at a tenth stand for a crossing whose hold buffers at both
# levels are missing. The cells are those of the chain's hold path.
set chain_path [lindex [find_timing_paths -path_delay min -from [get_ports {scan_in[6]}]] 0]
if {$chain_path eq {}} {
    error "flat settings: no path from scan_in\[6\]"
}
set endpoint [get_property $chain_path endpoint]
set chain_cells {}
foreach point [get_property $chain_path points] {
    set pin [get_property $point pin]
    if {$pin eq $endpoint || [get_ports -quiet [get_full_name $pin]] ne {}} {
        continue
    }
    lappend chain_cells [get_full_name [get_cells -of_objects $pin]]
}
set chain_cells [lsort -unique $chain_cells]
if {$chain_cells eq {} || [lsearch -not -glob $chain_cells u_port0/*] < 0} {
    error "flat settings: no cells of the top found between scan_in\[6\] and [get_full_name $endpoint]"
}
set_timing_derate -early 0.1 -cell_delay [get_cells $chain_cells]
puts "flat settings: early delays of [join $chain_cells {, }] derated by 0.1, on the way to [get_full_name $endpoint]"

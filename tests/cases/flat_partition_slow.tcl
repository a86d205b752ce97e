# Slow cells in one partition

# slow every cell of u_port0 by half again on late paths
set_timing_derate -late 1.5 -cell_delay [get_cells u_port0/*]
puts "flat settings: late cell delays of u_port0 derated by 1.5"

# Top ECO on the routed database

# time the routed wires
if {![extract_for_timing $build/eco.spef]} {
    error "eco: the routed layout has shorts, so it cannot be timed"
}
puts [format "eco: setup worst slack %.1f ps before the swaps" [worst_slack -max]]

# swap the threshold of the cells on the last failing setup paths
# A swap keeps each cell's outline and pins, so the routing stands.
repair_timing -setup -sequence vt_swap -skip_pin_swap -setup_margin 5
puts [format "eco: setup worst slack %.1f ps after the swaps" [worst_slack -max]]

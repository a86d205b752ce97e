# Threshold swaps on the routed database

# time the routed wires
if {![extract_for_timing $build/eco.spef]} {
    error "eco: the routed layout has shorts, so it cannot be timed"
}
puts [format "eco: setup worst slack %.1f ps before the swaps" [worst_slack -max]]

# swap the threshold of the cells on the setup paths within the margin
# A swap keeps each cell's outline and pins, so the routing stands. The
# margin covers what the level loses in timing across the hierarchy and
# between the flow's extraction and sign-off's.
repair_timing -setup -sequence vt_swap -skip_pin_swap -setup_margin $eco_setup_margin
puts [format "eco: setup worst slack %.1f ps after the swaps, against a margin of %.1f ps" [worst_slack -max] $eco_setup_margin]

# Top power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M7 straps are the block's supply pins and stand for the chip grid.
# The M6 straps cross the partitions and the SRAMs.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Vias of the default array stand too close for the V6 spacing rule.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# join the partitions' M5 straps from M6
# The halo stops the top's M5 straps short of the partitions, whose link
# pins on M5 are reached from below.
define_pdn_grid -name partitions -macro -cells ord_port -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid partitions -layers {M5 M6}

# join the SRAMs' M4 supply bars from M5 straps of their own
# With the core's 5.4 um pitch a macro 8.36 um wide met one or two pairs
# of straps and dropped 14 mV, so each gets M5 straps of its own every
# 1.08 um, joined to the M6 straps above.
define_pdn_grid -name srams -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

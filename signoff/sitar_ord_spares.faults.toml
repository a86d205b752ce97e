# Lane hold faults
# Each fault is a patch in tests/cases against the patched copy of release
# 1.1 in build/eco/src. The build step makes that copy and applies the patch
# there, since the patch key would apply it at the project's root. The hold
# applied one cycle late has no entry, because no run catches it.

[[fault]]
name = "lane_hold_core_reset_kept"
build = "make eco-source && patch -p1 --fuzz=0 -d build/eco/src < tests/cases/lane_hold_fault_core_reset_kept.patch"
fails = "bench:run/test=lane_hold"

[[fault]]
name = "lane_hold_read_zero"
build = "make eco-source && patch -p1 --fuzz=0 -d build/eco/src < tests/cases/lane_hold_fault_read_zero.patch"
fails = "bench:run/test=lane_hold"

[[fault]]
name = "lane_hold_late_48"
build = "make eco-source && patch -p1 --fuzz=0 -d build/eco/src < tests/cases/lane_hold_fault_late_48.patch"
fails = "bench:run/test=lane_hold"

[[fault]]
name = "lane_hold_output_pin"
build = "make eco-source && patch -p1 --fuzz=0 -d build/eco/src < tests/cases/lane_hold_fault_output_pin.patch"
fails = "bench:run/test=lane_hold"

[[fault]]
name = "lane_hold_drop_grants"
build = "make eco-source && patch -p1 --fuzz=0 -d build/eco/src < tests/cases/lane_hold_fault_drop_grants.patch"
fails = "bench:run/test=lane_hold"

[[fault]]
name = "lane_hold_gnt_err_masked"
build = "make eco-source && patch -p1 --fuzz=0 -d build/eco/src < tests/cases/lane_hold_fault_gnt_err_masked.patch"
fails = "bench:run/test=lane_hold"

[[fault]]
name = "lane_hold_bit7_stuck"
build = "make eco-source && patch -p1 --fuzz=0 -d build/eco/src < tests/cases/lane_hold_fault_bit7_stuck.patch"
fails = "bench:run/test=lane_hold"

[[fault]]
name = "lane_hold_decode_031"
build = "make eco-source && patch -p1 --fuzz=0 -d build/eco/src < tests/cases/lane_hold_fault_decode_031.patch"
fails = "bench:run/test=lane_hold"

[[fault]]
name = "lane_hold_apb_reset_clears"
build = "make eco-source && patch -p1 --fuzz=0 -d build/eco/src < tests/cases/lane_hold_fault_apb_reset_clears.patch"
fails = "bench:run/test=lane_hold"

# Lane hold and miss count faults of release 1.5
# Each fault is a patch in tests/cases against the 1.5 copy in
# build/eco-1.5/src. The build step makes that copy and applies the patch
# there, since the patch key would apply it at the project's root. Every
# patch of release 1.3 applies to this copy unchanged. Each run carries
# +link_period_ns, so its name does too. The two faults that release 1.3
# left without an entry are left out here for the same reasons.

[[fault]]
name = "lane_hold_core_reset_kept"
build = "make eco15-source && patch -p1 --fuzz=0 -d build/eco-1.5/src < tests/cases/lane_hold_fault_core_reset_kept.patch"
fails = "bench:run/test=lane_hold,link_period_ns=0.9997"

[[fault]]
name = "lane_hold_read_zero"
build = "make eco15-source && patch -p1 --fuzz=0 -d build/eco-1.5/src < tests/cases/lane_hold_fault_read_zero.patch"
fails = "bench:run/test=lane_hold,link_period_ns=0.9997"

[[fault]]
name = "lane_hold_late_48"
build = "make eco15-source && patch -p1 --fuzz=0 -d build/eco-1.5/src < tests/cases/lane_hold_fault_late_48.patch"
fails = "bench:run/test=lane_hold,link_period_ns=0.9997"

[[fault]]
name = "lane_hold_output_pin"
build = "make eco15-source && patch -p1 --fuzz=0 -d build/eco-1.5/src < tests/cases/lane_hold_fault_output_pin.patch"
fails = "bench:run/test=lane_hold,link_period_ns=0.9997"

[[fault]]
name = "lane_hold_drop_grants"
build = "make eco15-source && patch -p1 --fuzz=0 -d build/eco-1.5/src < tests/cases/lane_hold_fault_drop_grants.patch"
fails = "bench:run/test=lane_hold,link_period_ns=0.9997"

[[fault]]
name = "lane_hold_gnt_err_masked"
build = "make eco15-source && patch -p1 --fuzz=0 -d build/eco-1.5/src < tests/cases/lane_hold_fault_gnt_err_masked.patch"
fails = "bench:run/test=lane_hold,link_period_ns=0.9997"

[[fault]]
name = "lane_hold_bit7_stuck"
build = "make eco15-source && patch -p1 --fuzz=0 -d build/eco-1.5/src < tests/cases/lane_hold_fault_bit7_stuck.patch"
fails = "bench:run/test=lane_hold,link_period_ns=0.9997"

[[fault]]
name = "lane_hold_decode_031"
build = "make eco15-source && patch -p1 --fuzz=0 -d build/eco-1.5/src < tests/cases/lane_hold_fault_decode_031.patch"
fails = "bench:run/test=lane_hold,link_period_ns=0.9997"

[[fault]]
name = "lane_hold_apb_reset_clears"
build = "make eco15-source && patch -p1 --fuzz=0 -d build/eco-1.5/src < tests/cases/lane_hold_fault_apb_reset_clears.patch"
fails = "bench:run/test=lane_hold,link_period_ns=0.9997"

[[fault]]
name = "saturate_top_fffe"
build = "make eco15-source && patch -p1 --fuzz=0 -d build/eco-1.5/src < tests/cases/saturate_fault_top_fffe.patch"
fails = "bench:run/test=registers,link_period_ns=0.9997"

[[fault]]
name = "saturate_port3_wraps"
build = "make eco15-source && patch -p1 --fuzz=0 -d build/eco-1.5/src < tests/cases/saturate_fault_port3_wraps.patch"
fails = "bench:run/test=registers,link_period_ns=0.9997"

[[fault]]
name = "saturate_full_other_port"
build = "make eco15-source && patch -p1 --fuzz=0 -d build/eco-1.5/src < tests/cases/saturate_fault_full_other_port.patch"
fails = "bench:run/test=registers,link_period_ns=0.9997"

[[fault]]
name = "saturate_event_gate"
build = "make eco15-source && patch -p1 --fuzz=0 -d build/eco-1.5/src < tests/cases/saturate_fault_event_gate.patch"
fails = "bench:run/test=registers,link_period_ns=0.9997"

[[fault]]
name = "saturate_step_upper_only"
build = "make eco15-source && patch -p1 --fuzz=0 -d build/eco-1.5/src < tests/cases/saturate_fault_step_upper_only.patch"
fails = "bench:run/test=registers,link_period_ns=0.9997"

[[fault]]
name = "saturate_core_reset_kept"
build = "make eco15-source && patch -p1 --fuzz=0 -d build/eco-1.5/src < tests/cases/saturate_fault_core_reset_kept.patch"
fails = "bench:run/test=registers,link_period_ns=0.9997"

[[fault]]
name = "saturate_apb_reset_clears"
build = "make eco15-source && patch -p1 --fuzz=0 -d build/eco-1.5/src < tests/cases/saturate_fault_apb_reset_clears.patch"
fails = "bench:run/test=registers,link_period_ns=0.9997"

[[fault]]
name = "saturate_link_reset_clears"
build = "make eco15-source && patch -p1 --fuzz=0 -d build/eco-1.5/src < tests/cases/saturate_fault_link_reset_clears.patch"
fails = "bench:run/test=registers,link_period_ns=0.9997"

[[fault]]
name = "saturate_desc_held"
build = "make eco15-source && patch -p1 --fuzz=0 -d build/eco-1.5/src < tests/cases/saturate_fault_desc_held.patch"
fails = "bench:run/test=registers,link_period_ns=0.9997"

[[fault]]
name = "saturate_upper_15_2"
build = "make eco15-source && patch -p1 --fuzz=0 -d build/eco-1.5/src < tests/cases/saturate_fault_upper_15_2.patch"
fails = "bench:run/test=registers,link_period_ns=0.9997"

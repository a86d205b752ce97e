# Release 1.5 of the station top: the RTL of the 1.5 copy, whose APB answer
# and link readies drop at once on reset, laid out anew with core_clk at
# 0.952 ns around the partitions of 1.5. It keeps the top's limits, shift
# mode, macros, crossings and scan port budget, and takes the faults of the
# lane hold and of the saturation, planted in the 1.5 copy.
include = ["signoff/sitar_ord.limits.toml", "signoff/sitar_ord_handshake.faults.toml"]
design = "eco/design-1.5.json"

[vars]
build = "build/sitar_ord"
grade = "build/sitar_ord/grade"
partition = "build/ord_port/grade"

[files]
synth = "build/eco-1.5/sitar_ord/synth/synth.v"
def = "$grade/spares.def"
gds = "$grade/spares.gds"

# The layout is new, so only the boundary is kept from release 1.3.
[frozen]
start = "$build/saturate/saturate.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade drops into the same station floorplan as release 1.3, so the top keeps its outline, ports, pins and pin order"

[[mode]]
name = "func"
sdc = ["constraints/sitar_ord_grade_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sitar_ord_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

# The partition is release 1.5's, with its own sign-off run.
[[macro]]
name = "ord_port"
lef = "$partition/abstract/ord_port.lef"
gds = "$partition/spares.gds"
lib = { slow = "$partition/abstract/ord_port_slow.lib", typical = "$partition/abstract/ord_port_typical.lib", fast = "$partition/abstract/ord_port_fast.lib" }
report = "build/signoff/ord_port_handshake/report.json"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.first", "u_core_rst_sync.second"]
reason = "the core reset is asserted at once and released through ord_rst_sync in core_clk"

[[crossing]]
scheme = "reset"
from = ["prst_n"]
to = ["u_apb_rst_sync.first", "u_apb_rst_sync.second"]
reason = "the APB reset is asserted at once and released through ord_rst_sync in pclk"

[[crossing]]
scheme = "reset"
from = ["u_core_rst_sync.second", "u_apb_rst_sync.second"]
reason = "each side's synchronized reset reaches the other side of the APB bridge through a two-flop ord_sync2, so both of its edges are synchronous there"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lrst*_n"]
to = ["u_port*.core_rst_n", "u_port*.lrst_n"]
reason = "each partition synchronizes its own core and link resets with ord_rst_sync, which the partition's own configuration checks"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_toggle", "u_apb_bridge.acknowledge_toggle"]
reason = "the APB request and acknowledge toggles, each through a two-flop ord_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.access_address", "u_apb_bridge.access_data", "u_apb_bridge.access_write"]
reason = "address, data and direction are held in pclk registers from before the request toggle until after the acknowledge, and the core side reads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data", "u_regs.read_error"]
reason = "read data and error are held in core_clk registers from before the acknowledge toggle until the next request, and the APB side takes them only on the synchronized acknowledge"

# Scan ports carry nothing in the functional mode: no outside register
# launches or captures them at speed. The SDC gives them a nominal 100 ps of
# outside delay, so their wires are timed within the rest of the period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement, and the RTL ties scan_out low"

[[coverage.exclude]]
module = "ord_rst_sync"
text = ["first <= scan_en ? scan_in : 1'b1;"]
reason = "scan_en is 1 only in scan shift, and the functional mode holds it at 0"

# Takes inside a link, core or APB reset, at the grade's clocks; no run
# may complete a transfer after a reset input falls
[[extra_bench]]
top = "reset_take_tb"
files = ["tb/reset_take_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=link_reset +seed=1 +link_period_ns=0.9997", "+test=core_reset +seed=2 +link_period_ns=0.9997", "+test=apb_reset +seed=3 +link_period_ns=0.9997"]

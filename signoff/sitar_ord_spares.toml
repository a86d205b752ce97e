# Release 1.2 of the station top: spare islands added to the routed 1.1
# top, with the partitions of release 1.2. It keeps the 1.1 top's limits,
# modes, macros, crossings and exceptions, and adds the faults planted in
# the lane hold logic as fault entries.
include = ["signoff/sitar_ord.limits.toml", "signoff/sitar_ord_spares.faults.toml"]
design = "eco/design.json"

[vars]
build = "build/sitar_ord"
spares = "build/sitar_ord/spares"
partition = "build/ord_port/spares"

[files]
synth = "build/eco/synth/synth.v"
def = "$spares/spares.def"
gds = "$spares/spares.gds"

# The spares change no port, pin, outline, placed cell, clock tree cell or
# logic of 1.1. They are the one exception to the logic: unconnected
# cells whose inputs are tied and whose outputs are open.
[frozen]
start = "$build/eco/lane_hold.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "spare islands for later metal-only changes; every input is tied low and no output is connected, so they hold no logic of the design"

# 54 islands with 980 cells, each with a tie cell of its own, as
# doc/spec.rst gives
[[goal]]
figure = "cells_added"
min = 1960
max = 1960

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The tie nets are routed with every other wire held, except the nets
# over the 23 islands that found no place clear of M2 wires near their
# targets, which the stage names in spares_released_nets.txt (916).
# Sign-off counts the 980 new tie nets as rerouted too.
[[goal]]
figure = "nets_rerouted"
max = 1896

# Slack stays that of 1.1 (setup +26.0 ps, hold +11.6 ps) within the
# record's tolerance of 2% of the period.
[[goal]]
figure = "setup_slack_ns"
min = 0.006
max = 0.046

[[goal]]
figure = "hold_slack_ns"
min = 0.0
max = 0.0316

[[mode]]
name = "func"
sdc = ["constraints/sitar_ord_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sitar_ord_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

# The partition is release 1.2's, with its own sign-off run.
[[macro]]
name = "ord_port"
lef = "$partition/abstract/ord_port.lef"
gds = "$partition/spares.gds"
lib = { slow = "$partition/abstract/ord_port_slow.lib", typical = "$partition/abstract/ord_port_typical.lib", fast = "$partition/abstract/ord_port_fast.lib" }
report = "build/signoff/ord_port_spares/report.json"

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

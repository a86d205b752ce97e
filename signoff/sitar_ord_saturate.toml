# Release 1.3 of the station top: the decode-miss counts saturate, made in
# the metal layers of the routed 1.2 top with its spare cells, with the
# partitions of release 1.2. It keeps the 1.2 top's limits, modes, macros,
# crossings and exceptions, and takes the faults of the lane hold and of
# the saturation as fault entries.
include = ["signoff/sitar_ord.limits.toml", "signoff/sitar_ord_saturate.faults.toml"]
design = "eco/design-1.3.json"

[vars]
build = "build/sitar_ord"
saturate = "build/sitar_ord/saturate"
partition = "build/ord_port/spares"

[files]
synth = "build/eco-1.3/synth/synth.v"
def = "$saturate/saturate.def"
gds = "$saturate/saturate.gds"

# Only metal and via layers change: the same cells stand in the same
# places, fill included. The logic is not kept, because claimed spares
# now carry the saturation, which equiv proves against the patched RTL.
# The clock tree keeps its cells and places. The four claimed flops that
# hold the upper-bits flags are its one exception: each joins a leaf in no
# offset group as a new sink, in place of its tie cell.
[frozen]
start = "$build/spares/spares.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_r4c0_sdf0", "spare_r5c0_sdf0", "spare_r5c0_sdf1", "spare_r5c1_sdf0"]
reason = "the upper-bits flags of the saturating miss counts are claimed spare flops, which must be clocked; each joins a core_clk leaf that is in no offset group and on no port register branch"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The stage routes the nets that it cuts or joins with every other wire
# held: 147 nets of 1.2 (the claimed inputs' tie nets, the four event nets,
# the count bits' nets that gain a load and the four scan chain links) and
# the 68 new nets of the claimed outputs. The first sign-off run counted
# 215.
[[goal]]
figure = "nets_rerouted"
max = 215

# Slack stays within 20 ps of release 1.2's (setup +22.1 ps, hold
# +11.6 ps), and never below 0.
[[goal]]
figure = "setup_slack_ns"
min = 0.0021
max = 0.0421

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

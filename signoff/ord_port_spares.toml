# Release 1.2 of the port partition: spare islands added to the routed
# 1.0 partition. It keeps the 1.0 partition's limits, modes, budgets and
# crossings, and signs off the layout with the spares.
include = "signoff/ord_port.limits.toml"
design = "designs/ord_port.json"

[vars]
build = "build/ord_port"
spares = "build/ord_port/spares"

[files]
synth = "$build/synth/synth.v"
def = "$spares/spares.def"
gds = "$spares/spares.gds"

# The spares change no port, pin, outline, placed cell, clock tree cell or
# logic of 1.0. They are the one exception to the logic: unconnected
# cells whose inputs are tied and whose outputs are open.
[frozen]
start = "$build/layout/finish.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "spare islands for later metal-only changes; every input is tied low and no output is connected, so they hold no logic of the design"

# 24 islands of 24 cells, each cell with a tie cell of its own, as
# doc/spec.rst gives
[[goal]]
figure = "cells_added"
min = 1152
max = 1152

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The tie nets are routed with every other wire held, and sign-off counts
# the 576 new ones as rerouted. The stage itself fails if the DEF entry of
# any net of 1.0 differs from the start's.
[[goal]]
figure = "nets_rerouted"
max = 576

# Slack stays that of 1.0 (setup +22.0 ps, hold +11.0 ps) within the
# record's tolerance of 2% of the period.
[[goal]]
figure = "setup_slack_ns"
min = 0.002
max = 0.042

[[goal]]
figure = "hold_slack_ns"
min = 0.0
max = 0.031

[[mode]]
name = "func"
sdc = ["constraints/ord_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ord_port_shift.sdc"]

# The bench instantiates the whole station, so the queue SRAMs need their model here too.
[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

# Budgets of the partition pins, derived in constraints/ord_port_func.sdc.
[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "enq_ready"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "enq_*"
modes = ["func"]
output_ns = [0.0, 0.800]

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.800]

[[timing.port]]
name = "sb_dep_*"
modes = ["func"]
input_ns = [0.0, 0.350]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.500]

# port_index is tied at the top and only shares the configuration budget.
[[timing.port]]
name = "port_index"
modes = ["func"]
input_ns = [0.0, 0.500]

# Scan ports carry nothing in the functional mode, so the SDC gives them a nominal budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.500]
output_ns = [0.0, 4.500]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement, and the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["lrst_n"]
to = ["u_link_rst_sync.first", "u_link_rst_sync.second"]
reason = "the link reset is asserted at once and released through ord_rst_sync in lclk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.first", "u_core_rst_sync.second"]
reason = "the core reset is asserted at once and released through ord_rst_sync in core_clk"

[[crossing]]
scheme = "reset"
from = ["u_core_rst_sync.second", "u_link_rst_sync.second"]
reason = "each side's synchronized reset reaches the other side's crossing guard through a two-flop ord_sync2, so both of its edges are synchronous there"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_fifo.write_gray", "u_link.u_fifo.read_gray", "u_link.u_credit.np_freed_gray", "u_link.u_credit.cpl_freed_gray"]
reason = "Gray-coded FIFO pointers and freed credit counts, each bit through a two-flop ord_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_fifo.g_row[*].stored"]
reason = "FIFO rows are written in lclk and read in core_clk only once the synchronized write pointer shows them, and stay unchanged until the synchronized read pointer frees them"

[[coverage.exclude]]
module = "ord_rst_sync"
text = ["first <= scan_en ? scan_in : 1'b1;"]
reason = "scan_en is 1 only in scan shift, and the functional mode holds it at 0"

# Release 1.5 of the port partition: the RTL of the 1.5 copy, whose link
# readies drop at once on reset, laid out anew with core_clk at 0.952 ns,
# with its spare islands. It keeps the partition's limits, shift mode and
# crossings, and takes the grade's functional constraints and port budgets.
include = "signoff/ord_port.limits.toml"
design = "designs/ord_port_1.5.json"

[vars]
build = "build/ord_port"
grade = "build/ord_port/grade"

[files]
synth = "build/eco-1.5/ord_port/synth/synth.v"
def = "$grade/spares.def"
gds = "$grade/spares.gds"

# The layout is new, so only the boundary is kept from release 1.2.
[frozen]
start = "$build/spares/spares.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade drops into the same station floorplan as release 1.2, so the partition keeps its outline, ports, pins and pin order, and the top keeps its channels and wires to them"

[[mode]]
name = "func"
sdc = ["constraints/ord_port_grade_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ord_port_shift.sdc"]

# The bench instantiates the whole station, so the queue SRAMs need their model here too.
[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

# Budgets of the partition pins at 0.952 ns, derived in constraints/ord_port_grade_func.sdc.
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
input_ns = [0.0, 0.276]

[[timing.port]]
name = "enq_*"
modes = ["func"]
output_ns = [0.0, 0.776]

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.776]

[[timing.port]]
name = "sb_dep_*"
modes = ["func"]
input_ns = [0.0, 0.310]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.476]

# port_index is tied at the top and only shares the configuration budget.
[[timing.port]]
name = "port_index"
modes = ["func"]
input_ns = [0.0, 0.476]

# Scan ports carry nothing in the functional mode, so the SDC gives them a nominal budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.476]
output_ns = [0.0, 0.476]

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
from = ["lrst_n", "core_rst_n"]
to = ["u_ready_rst_sync.first", "u_ready_rst_sync.second"]
reason = "either reset clears the link readies at once and is released through ord_rst_sync in lclk; the core reset reaches only the ready registers this way, and the rest of the link side through ord_sync2"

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

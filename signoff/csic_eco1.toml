# Twiddle check ECO sign-off configuration
include = "signoff/csic.limits.toml"
name = "csic-eco1"
design = "build/eco1/src/design.json"
patience = 3

# Build folder of the ECO and the released layout that it starts from
[vars]
build = "build/eco1"
release = "build/csic"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros with the project's behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

# Scan added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds scan_en and test_mode low"

# The ECO's runs read the patched vectors, so their names carry the plusarg cases
[power]
mode = "func"
workload = "test=workload,cases="

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_packer.wr_gray", "u_egress.rd_gray"]
reason = "egress FIFO pointers in Gray code, so one bit changes a step; each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_packer.core_req", "u_packer.core_ack", "u_packer.confirm_ack", "u_egress.fab_req", "u_egress.fab_ack", "u_egress.confirm"]
reason = "flush handshake levels and the last-word confirm, each held until the other side acknowledges it"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stages"]
modes = ["func"]
reason = "asynchronous core reset into its own synchronizer, which test_mode bypasses only in the shift mode"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_fab_reset.stages"]
modes = ["func"]
reason = "asynchronous fabric reset into its own synchronizer, which test_mode bypasses only in the shift mode"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fab_n"]
modes = ["func"]
reason = "each synchronizer's clear asserts its reset net at once, by design, so that ev_ready and rpt_valid drop before the next edge; every register behind the net takes it as a synchronous reset, which is held for at least three edges and released synchronously on the third"

# What the ECO keeps of the released layout
# The five count flops are new sinks on the ungated leaf of report_start; the six gates
# drove only the old data inputs of report_start, error_start and error_status and were
# removed once those moved to their new cones. The window's fillers and decaps are not
# named: the placement item does not count fill cells, and a name that matches no change
# fails the check. build/eco1/window.fill lists them.
[frozen]
start = "$release/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_ingress.n_tw*", "_110166_", "_123105_", "_123106_", "_123107_", "_149558_", "_149559_"]
reason = "the count flops of the twiddle check hang on an existing ungated leaf, and gates that drove only the replaced data inputs were removed"

# ECO size, from the change
# The resynthesized fan-in cones of the nine changed registers hold 78 gates, the five
# count flops come on top, and a leaf that the layout has in one polarity only gets an
# inverter: about 84 cells, with a fifth more allowed. Removal is bounded by the gates
# that only the four moved data inputs used. No other cell may move. The 160 nets on
# new and removed cells are rerouted, and the router may move about a quarter as many
# neighbours to make way.
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200

# Nikawiy-CSIC sign-off configuration
include = "signoff/csic.limits.toml"
design = "design.json"
patience = 3

# Build folder and the layout stage that the layout checks read
[vars]
build = "build/csic"
stage = "final"

[files]
synth = "$build/synth.v"
def = "$build/$stage.def"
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

[power]
mode = "func"
workload = "test=workload"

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

# Nikawiy-CSIC fast grade sign-off configuration
include = "signoff/csic_fast.limits.toml"
design = "design_fast.json"
patience = 3

# Build folder and the layout stage that the layout checks read
[vars]
build = "build/csic_fast"
stage = "final"

[files]
synth = "$build/synth.v"
def = "$build/$stage.def"
gds = "$build/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func_fast.sdc"]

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

# Power of the fast grade on the workload run at TT
# The cells' part is release 2.0's 32.03 mW scaled from 709 to 666 ps, with 5% more for
# the upsizing and SLVT cells that the shorter period needs.
[[goal]]
figure = "power_mw"
max = 100

[[goal]]
figure = "cells_power_mw"
value = "power_mw - macro_power_mw"
max = 35.8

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

# Own checks on the fast grade's layout, each given a fault that it must catch
# The faults in the RTL and the bench are planted in the base grade's configuration, since
# both grades are built from the same sources.

[[fault]]
name = "scan_enable_open"
build = "python3 tests/faults/plant_def.py $build/final.def --instance 'u_ingress\\.tail\\[1\\]' --pin SE --drop"
needs = ["$build/final.def", "$build/scan.log"]
command = "make GRADE=csic_fast scan-check"
says = "scan-check FAIL"

[[fault]]
name = "clock_cut"
build = "sed -i 's/-period 666 /-period 400 /' constraints/func_fast.sdc"
needs = ["$build/final.def", "$build/final.spef"]
command = "make GRADE=csic_fast stall-slack"
says = "stall-slack FAIL"

[[fault]]
name = "operand_from_other_group"
build = "python3 tests/faults/plant_def.py $build/final.def --instance 'u_arm_west\\.g_group\\[0\\]\\.u_group\\.word\\[0\\]' --pin D --onto-pin 'u_arm_south\\.g_group\\[0\\]\\.u_group\\.word\\[0\\]' QN"
needs = ["$build/final.def", "$build/final.spef"]
command = "make GRADE=csic_fast broadcast-check"
says = "broadcast-check FAIL"

[[fault]]
name = "all_rvt_as_slvt"
build = "sed -i 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $build/final.def"
needs = ["$build/final.def"]
command = "make GRADE=csic_fast slvt-check"
says = "slvt-check FAIL"

[[fault]]
name = "larger_scan_flops"
build = "sed -i 's/SDFHx1_ASAP7_75t_\\([LRS]*\\) /SDFHx4_ASAP7_75t_\\1 /' $build/pdn.def"
needs = ["$build/pdn.def", "$build/final.def"]
command = "make GRADE=csic_fast util-check"
says = "util-check FAIL"

[[fault]]
name = "flop_on_clock_root"
build = "python3 tests/faults/plant_def.py $build/final.def --instance 'u_ingress\\.tail\\[0\\]' --pin CLK --onto-net clk_core"
needs = ["$build/final.def", "$build/final.spef"]
command = "make GRADE=csic_fast skew-check"
says = "skew-check FAIL: SS skew"

[[fault]]
name = "macro_turned"
build = "sed -i 's/\\(u_ev_bank0.u_macro fakeram_256x64 + FIXED ( [0-9]* [0-9]* )\\) FN ;/\\1 S ;/' $build/place.def"
needs = ["$build/place.def", "$build/scan.def"]
command = "make GRADE=csic_fast check-floorplan"
says = "FAIL macro orientation"

[[fault]]
name = "region_moved"
build = "perl -0pi -e 's/\\n    - select \\([^;]*;/\\n    - select ( 2160 2160 ) ( 35600 56640 ) ;/' $build/scan.def"
needs = ["$build/place.def", "$build/scan.def"]
command = "make GRADE=csic_fast check-floorplan"
says = "FAIL region select"

[[fault]]
name = "inverted_report_bit"
build = "perl -0pi -e 's/BUFx(\\d+)_ASAP7_75t_(\\w+)( \\w+ \\(\\.A\\(\\w+\\),\\s+\\.Y\\(rpt_data\\[0\\]\\)\\))/INVx\\1_ASAP7_75t_\\2\\3/' $build/final.v"
needs = ["$build/final.v", "$build/synth.stages/*"]
command = "make GRADE=csic_fast equivalence"
says = "equivalence FAIL: exit 1,"

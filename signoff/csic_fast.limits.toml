# Nikawiy-CSIC fast grade sign-off limits, from the specification
# Core clock at 666 ps (1.50 GHz), every other limit as the base part
kind = "block"
kit = "asap7"

# Ceiling at twice the planned 85,000 cells
cells = 170000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Full-access charge of 3 mW at 709 ps, scaled to the 666 ps period
[power.macro_mw]
fakeram_256x64 = 3.2
fakeram7_256x32 = 3.2
fakeram7_128x64 = 3.2
fakeram7_64x28 = 3.2
fakeregfile_32x46 = 3.2

# Core and fabric clocks, functional
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.666
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 1.428
uncertainty_ns = [0.008, 0.040]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["clk_fab"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Eigenvector stream and slot timing, next to the SVD engine
[[timing.port]]
name = ["ev_*", "slot_hold"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Report stream to the uplink control encoder
[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Scan ports in the functional mode
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Full-configuration report latency, in core cycles
[[goal]]
figure = "bench_report_cycles"
max = 32000

# Outline fixed at RTL freeze: the 3:2 bounding box of the L at 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 51700

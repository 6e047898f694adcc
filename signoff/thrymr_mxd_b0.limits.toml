# Thrymr-MXD, stepping B0: the specification's limits

kind = "block"
kit = "asap7"

# ceiling, twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

# supply current assumed for the SRAMs, every instance active
[power]
macro_mw.fakeram7_64x256 = 6.0
macro_mw.fakeregfile_64x64 = 2.0

# data nets; clock nets are held to 90 ps by the SDC
[timing]
max_slew_ns = 0.090

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.071
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["disp_*", "snot_*"]
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.540]
output_ns = [0.0, 0.540]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# the array abuts the block
[[timing.port]]
name = ["arr_*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# clocks and the engine reset
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# printed by the bench's workload run
[[goal]]
figure = "bench_tile_load_cycles"
max = 70

[[goal]]
figure = "bench_forward_cycles"
max = 4

# outline frozen with the RTL: 217.08 x 434.16 um, a 1:2 rectangle sized for
# 46% utilization of the placed design
[[goal]]
figure = "die_area_um2"
min = 93300
max = 94250

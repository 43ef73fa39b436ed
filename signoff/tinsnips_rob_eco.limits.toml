# Tinsnips-ROB top level, change-order revision: the specification's targets
kind = "block"
kit = "asap7"
cells = 36000

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.033]

# Port budgets by interface, with the change order's completion input and drain output
[[timing.port]]
name = ["comp_*"]
modes = ["func"]
input_ns = [0.0, 0.59]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["alloc_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["drain_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Any other port, and every port in scan shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Static IR: 3% per rail in all, 2% of it at the top
[limits]
ir_drop_pct = 2.0

[power]
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeregfile_128x64 = 2.0

[[goal]]
figure = "bench_drain_gbps"
min = 460

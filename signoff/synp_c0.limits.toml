kind = "block"
kit = "asap7"
cells = 100000

[limits]
derate_percent = 5
clock_slew_ps = 60
ir_drop_pct = 2

[timing]
max_slew_ns = 0.090
max_fanout = 32

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.600
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "flm_tx_*"
modes = ["func"]
output_ns = [0.0, 0.520]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "flm_rx_*"
modes = ["func"]
input_ns = [0.0, 0.520]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.125
macro_mw.fakeram_256x64 = 2.083
macro_mw.fakeram7_64x256 = 3.125

[[goal]]
figure = "bench_cycles_per_header"
max = 2.0

[[goal]]
figure = "bench_latency_cycles"
max = 25

[[goal]]
figure = "die_area_um2"
min = 75900
max = 75925

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.45
max = 1.55

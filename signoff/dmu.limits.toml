kind = "block"
kit = "asap7"
cells = 92000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeregfile_64x64 = 1.5

[timing]
max_delay_ns = 0.943

[[timing.clock]]
name = ["core_clk", "rx_lclk0", "rx_lclk1", "tx_fclk0", "tx_fclk1"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["core_clk", "rx_lclk0", "rx_lclk1", "tx_fclk0", "tx_fclk1"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["rx0_*", "rx1_*"]
modes = ["func"]
input_ns = [0.08, 0.38]
against = "pin"

[[timing.port]]
name = ["tx0_*", "tx1_*"]
modes = ["func"]
output_ns = [0.06, -0.06]
against = "pin"

[[timing.port]]
name = ["lp_*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = ["bus_*", "reg_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["scan_*"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_accesses_per_kcycle"
min = 2700

[[goal]]
figure = "bench_one_bank_reply_cycles"
max = 48

[[goal]]
figure = "bench_idle_reply_cycles"
max = 9

[[goal]]
figure = "bench_lane_one_bank_reply_cycles"
max = 48

[[goal]]
figure = "die_area_um2"
min = 16600
max = 16940

kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "mbist"]
period_ns = 1.4814
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "row_*"
modes = ["func", "mbist"]
input_ns = [0.02, 0.30]
output_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "res_*"
modes = ["func", "mbist"]
input_ns = [0.02, 0.30]
output_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "spill_*"
modes = ["func", "mbist"]
input_ns = [0.02, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "csr_*"
modes = ["func", "mbist"]
input_ns = [0.02, 0.70]
output_ns = [0.0, 0.70]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 6

[[goal]]
figure = "bench_rows_per_kcycle"
min = 4000

[[goal]]
figure = "bench_mbist_cycles"
max = 20000

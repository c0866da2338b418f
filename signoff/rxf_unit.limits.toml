# Replica-exchange force unit: the specification's limits

kind = "block"
kit = "asap7"

# Ceiling at twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# Clocks by mode, named entries first because the first match binds
[[timing.clock]]
name = ["ctl_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets, by interface
[[timing.port]]
name = ["pos_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["frc_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["s_axi_*", "ctl_*"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Throughput of two pair interactions per core cycle
[[goal]]
figure = "bench_pairs_per_kcycle"
min = 1990.0

# Ten macros at full size (4 x 361.152 + 2 x 702.24 + 4 x 280.896 um2)
[[goal]]
figure = "macro_area_um2"
min = 3972.0

# Macro power, six single-port macros at 2.0 mW and four 1R1W macros at 3.0 mW
[[goal]]
figure = "macro_power_mw"
max = 24.0

# Outline fixed at RTL freeze: the frozen netlist's cells and macros at 53%
# starting utilization on a 1.2:1 rectangle (die 182.1 x 152.5 um, 27,777.5 um2)
[[goal]]
figure = "die_area_um2"
max = 27800.0

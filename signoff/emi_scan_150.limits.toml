# 150 MHz speed grade of the block: the core clock at 6.666 ns, port delays of the neighbors unchanged in ns
kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[timing]
max_delay_ns = 6.666

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["smp*", "dwl*"]
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["res*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["reg*"]
modes = ["func"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_transform_interval_ratio"
min = 1.0
max = 1.0

[[goal]]
figure = "bench_merge_cycles_per_result"
min = 1.0
max = 2.0

# outline fixed at RTL freeze: 52% starting utilization, about 3:1
[[goal]]
figure = "die_width_um"
min = 5279.5
max = 5279.6

[[goal]]
figure = "die_height_um"
min = 1806.8
max = 1806.9

[[goal]]
figure = "die_area_um2"
min = 9539000
max = 9539500

# 150 MHz grade: the workload's power at the typical corner, the four lanes included; release 1.3 scaled to 150 MHz takes 250.8 mW, and the rest allows about 2,800 new register bits at 8.65 to 10.2 uW a bit
[[goal]]
figure = "power_mw"
max = 280.0

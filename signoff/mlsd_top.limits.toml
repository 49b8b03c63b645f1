# mlsd_top limits from the specification
# Static IR drop is shared with mlsd_tile: 2% here and 1% there, 3% per rail in all.

kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.903
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = ["soft_*"]
modes = ["func"]
output_ns = [0.0, 0.45]
load_ff = 10.0

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]

# Every port in every mode: the driver and load of the lane around the block
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained throughput of the workload run, 12 symbols per core cycle
[[goal]]
figure = "bench_symbols_per_cycle"
min = 12.0

[[goal]]
figure = "sustained_gbd"
value = "bench_symbols_per_cycle / period_clk_ns"
min = 13.28

# Outline of release 1.1: 247.644 x 661.23 um, two columns of eight tiles beside the spine (196,525 um2 at RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 163751.0

# mlsd_tile limits from the specification
# Static IR drop is shared with mlsd_top: 1% here and 2% there, 3% per rail in all.

kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.903
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline of release 1.1: 115.182 x 72.630 um, 54% utilization at floorplan, 1.6:1 (10,052 um2 at RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 8366.0

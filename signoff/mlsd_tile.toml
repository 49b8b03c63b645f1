include = "signoff/mlsd_tile.limits.toml"
design = "designs/mlsd_tile.json"

[vars]
stage = "final"
power_corner = "TT"

[files]
synth = "build/flow_tile/synth.v"
odb = "build/flow_tile/$stage.odb"
gds = "build/flow_tile/final.gds"

# power at TT, and at SS with -D power_corner=SS
[power]
corner = "$power_corner"

[[mode]]
name = "func"
sdc = ["constraints/mlsd_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlsd_tile.shift.sdc"]

# the lane around the tile is the top's spine and test pins
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# spine stages drive the tile's inputs and capture its outputs (Specification, Tile port budgets);
# the spine's clock-to-output and wire give the inputs at least 30 ps on the hold side
[[timing.port]]
name = ["bc_*", "tbl_*", "rst_n", "tile_id*"]
modes = ["func"]
input_ns = [0.03, 0.542]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.542]

# scan data crosses the same spine channel; the scan flops time SI whatever SE holds
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.542]
output_ns = [0.0, 0.542]

# in shift the functional ports keep their spine budgets, and scan gets half of the 10 ns period
[[timing.port]]
name = ["bc_*", "tbl_*", "rst_n", "tile_id*"]
modes = ["shift"]
input_ns = [0.03, 0.542]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
output_ns = [0.0, 0.542]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# the tile's own ports: idle table bus and tags, resets with table addresses on the bus
[[extra_bench]]
top = "mlsd_tile_tb"
files = ["tb/mlsd_tile_tb.sv"]
plusargs = ["+tile=0 +seed=1", "+tile=5 +seed=2", "+tile=10 +seed=3", "+tile=15 +seed=4"]

# scan flops replace plain ones in the floorplan stage and the chains are stitched by location after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow; the RTL has the scan ports with outputs tied low"

# test_mode reaches the tile with the other test pins
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile's reset comes from the top's synchronizer, which test mode already bypasses, so the tile has no use for test_mode"

# Rehearsed metal-only change of the tile: the changed RTL against a tile netlist, and the changed layout
include = "signoff/mlsd_tile.limits.toml"
name = "mlsd_tile-rehearsal"
design = "$out/mlsd_tile.json"

[vars]
out = "build/rehearsal"
odb = "build/rehearsal/changed.odb"

[files]
synth = "build/flow_tile/synth.v"
odb = "$odb"
gds = "$out/changed.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlsd_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlsd_tile.shift.sdc"]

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

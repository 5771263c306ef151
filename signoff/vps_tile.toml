include = "signoff/vps_tile.limits.toml"
design = "designs/vps_tile.json"
patience = 3

[files]
synth = "build/vps_tile/synth.v"
odb = "build/vps_tile/final.odb"
gds = "build/vps_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vps_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vps_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

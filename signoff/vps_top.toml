include = "signoff/vps_top.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/vps_top/synth.v"
odb = "build/vps_top/final.odb"
gds = "build/vps_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vps_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vps_top_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["model/fakeram7_128x64.sv"]

[[macro]]
name = "vps_tile"
lef = "build/vps_tile/views/vps_tile.lef"
gds = "build/vps_tile/final.gds"
lib = { slow = "build/vps_tile/views/vps_tile_slow.lib", typical = "build/vps_tile/views/vps_tile_typical.lib", fast = "build/vps_tile/views/vps_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

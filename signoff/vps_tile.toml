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

# port budgets derived from the top's paths, in the plan's section on port budgets
[[timing.port]]
name = ["out_pop"]
modes = ["func"]
input_pct = [0, 18]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_pct = [0, 65]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[extra_bench]]
top = "vps_tile_tb"
files = ["model/vps_model_pkg.sv", "tb/tile/vps_tile_tb.sv"]
plusargs = ["+test=random +seed=1", "+test=random +seed=2", "+test=numbers", "+test=flush", "+test=hold"]

include = "signoff/idg_tile.limits.toml"
design = "designs/idg_tile.json"

# The level's build folder. A metal-only ECO signs off its own folder with
# -D dir=... (signoff/idg_tile.metal.toml).
[vars]
dir = "build/idg_tile"

[files]
synth = "$dir/1_synth.v"
odb = "$dir/6_final.odb"
gds = "$dir/6_final.gds"

# STATIC IR DROP
# At the specification's corner. The tile is fed by the top's grid at its M6
# supply pins, so the pins stay its sources.
[power]
corner = "SS"

[[mode]]
name = "func"
sdc = ["constraints/idg_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/idg_tile.shift.sdc"]

# PORT BUDGETS
# The tile's own budgets. A neighbour tile's output buffer drives every input,
# and the top's clock tree drives clk.
[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 1.0]
load_ff = 4

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "fwd_in_*"
input_ns = [-0.01, 0.45]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "ret_in_*"
input_ns = [-0.01, 0.45]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*_out_*"
output_ns = [-0.03, 0.65]
load_ff = 4

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.45]
load_ff = 4

[[timing.port]]
name = "*"
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones at the floorplan and the chains are stitched after global placement"

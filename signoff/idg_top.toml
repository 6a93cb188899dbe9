include = "signoff/idg_top.limits.toml"
design = "design.json"

[files]
synth = "build/idg_top/1_synth.v"
odb = "build/idg_top/6_final.odb"
gds = "build/idg_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/idg_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/idg_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

[[macro]]
name = "idg_tile"
lef = "build/idg_tile/idg_tile.lef"
gds = "build/idg_tile/6_final.gds"
lib = { slow = "build/idg_tile/idg_tile_ss.lib", typical = "build/idg_tile/idg_tile_tt.lib", fast = "build/idg_tile/idg_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones at the floorplan and the chains are stitched after global placement"

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# The streams and AXI4-Lite carry the specification's budgets in func. The
# other ports take the stream budget in func, and in shift every port keeps
# its functional budget but the scan ports, which are timed against the 5 ns
# shift clock.
[[timing.port]]
name = "axil_phase"
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "scr_in"
text = ["default: state_q <= DATA;"]
reason = "the reset loads DATA and every transition goes to DATA, FILL or DISCARD, so no input leads to the unused state code"

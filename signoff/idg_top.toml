include = ["signoff/idg_top.limits.toml", "$bumps"]
design = "design.json"
# About 190,000 cells flat, so every tool gets three times its usual time.
patience = 3

# The level's build folder. A metal-only ECO signs off its own folder with
# -D dir=... (signoff/idg_top.metal.toml). A chip's own bump map can stand
# in for the block's with -D bumps=FILE.
[vars]
dir = "build/idg_top"
bumps = "signoff/idg_top.bumps.toml"

[files]
synth = "$dir/1_synth.v"
odb = "$dir/6_final.odb"
gds = "$dir/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/idg_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/idg_top.shift.sdc"]

# STATIC IR DROP
# At the specification's corner. The sources are the M9 strap segments under
# the chip's bump pads, from $bumps (make idg_top-bumps), so the drop along
# the block's own M8 and M9 mesh from the bumps is counted.
[power]
corner = "SS"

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

# RESETS AND STATIC PINS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage_n"]
reason = "rst_n is asserted at any time and released through the two-flop sync_reset into the clk domain"

[[crossing]]
scheme = "reset"
from = ["axil_rst_n"]
to = ["u_axil_reset.stage_n"]
reason = "axil_rst_n is asserted at any time and released through the two-flop sync_reset on axil_clk, a gated branch of clk"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register file answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the register file ignores address bits 1:0 (Vouvray-IDG interface, section Registers)"

[[allow]]
what = "unread_input"
names = ["s_vis_tdata[100]", "s_vis_tdata[101]", "s_vis_tdata[102]", "s_vis_tdata[103]", "s_vis_tdata[104]", "s_vis_tdata[105]", "s_vis_tdata[106]", "s_vis_tdata[107]", "s_vis_tdata[108]", "s_vis_tdata[109]", "s_vis_tdata[110]", "s_vis_tdata[111]", "s_vis_tdata[112]", "s_vis_tdata[113]", "s_vis_tdata[114]", "s_vis_tdata[115]", "s_vis_tdata[116]", "s_vis_tdata[117]", "s_vis_tdata[118]", "s_vis_tdata[119]", "s_vis_tdata[120]", "s_vis_tdata[121]", "s_vis_tdata[122]", "s_vis_tdata[123]", "s_vis_tdata[124]", "s_vis_tdata[125]", "s_vis_tdata[126]", "s_vis_tdata[127]", "s_vis_tdata[80]", "s_vis_tdata[81]", "s_vis_tdata[82]", "s_vis_tdata[83]", "s_vis_tdata[84]", "s_vis_tdata[85]", "s_vis_tdata[86]", "s_vis_tdata[87]", "s_vis_tdata[88]", "s_vis_tdata[89]", "s_vis_tdata[90]", "s_vis_tdata[91]", "s_vis_tdata[92]", "s_vis_tdata[93]", "s_vis_tdata[94]", "s_vis_tdata[95]", "s_vis_tdata[96]", "s_vis_tdata[97]", "s_vis_tdata[98]", "s_vis_tdata[99]"]
reason = "a visibility beat carries 80 bits and ignores tdata[127:80] (Vouvray-IDG interface, section Visibility stream)"

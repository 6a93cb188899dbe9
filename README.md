# Vouvray-IDG

Vouvray-IDG is an image-domain gridder with station screen correction, built as a hard macro on ASAP7 at 1.125 GHz (889 ps). It grids up to 256 radio visibilities of one baseline into a 32x32-pixel subgrid, corrects each pixel by the two stations' screens and streams the subgrid to an FFT neighbour. Eight copies of one tile (`idg_tile`, two pixel lanes each) sit under a top level (`idg_top`) that holds nine SRAMs, the three 128-bit AXI4-Stream ports and a 32-bit AXI4-Lite register file.

![Routed idg_top](runs/idg_top.png)

**Release 1.1 is built from commit 5c33105, and it is the signed-off release.** Both levels signed off: `make signoff` in a clean clone (build folder empty at the start, brought to 5c33105 before the top's ECO) gave SIGNOFF PASS for `idg_tile` and `idg_top` and every own check passed, and `signoff run --release` from the project's checkout at 5c33105 on that build gave SIGNOFF PASS for both (28 and 30 checks). Its floorplan corrects the channels of 1.0: the tile rows are 8.088 um apart, and hard blockages keep every cell but the clock spine's buffers (each against a well tie of its own) out of every channel, which `make check-channels` measures on the final database. The tile is that of release 1.0: its LEF, Liberty views, netlist and DEF are byte for byte the same, and its GDS differs only in the dates of writing. The RTL is frozen (doc/plan.rst, section RTL freeze).

**Release 1.2, with spare cells for a metal-only fix, is in progress and not released.** Both levels carry groups of spare gates, flops and ties (doc/plan.rst, section Spare cells), inserted after global placement by `flow/spares.tcl` and checked on the final databases by `make check-spares`; `make LEVEL-metal-eco` maps a patch onto them with only the metal layers changing. The tile of 1.2 (tile_route_6, built from empty folders at c03d42a and again at 050b97d, byte for byte the same) signs off: `signoff run --release` gave SIGNOFF PASS with 28 checks, and its metal-only ECO trial passed sign-off's `frozen`, `equiv`, `routing`, `drc`, `lvs` and `slack` checks. The top is not yet closed with spares: its first build (top_route_17) passed every sign-off check but `record` and `levels`, and missed the plan's spare reach (35.1 um against 30) and flat hold at FF (-2.8 ps). The places were chosen again, and delay buffers at the SRAM pins were added for flat hold; the top built on both (top_route_19) ended with setup -12.8 ps at SS and scan-enable slew over the limit at FF in the flow's own report and was not signed off (`runs/release.rst`, Release 1.2).

**Release 1.0 is commit 09a247f.** It signed off at both levels with `--release`, but its channel between the tile rows is 10.78 um wide, against the specification's 10 um, and holds cells of `post` and the return bus. No own check measured the channels then; release 1.1 corrects both.

## Targets and results

Figures come from the release run of 1.1: `make signoff` with the runs tile_route_5 (the tile, built again byte for byte) and top_route_16 (`runs/release.rst`, `runs/top_route.rst`), read by `signoff` (one corner at a time, extracted parasitics) and by `make flat-timing` across all eight tiles. Timing is at SS with 5% OCV and 27 ps setup uncertainty, hold at FF. SRAM timing rests on typical-only Liberty, so figures through a macro are estimates.

| Target | Specification | Measured | Run or check |
| --- | --- | --- | --- |
| Core clock, tile | 889 ps | setup +4.5 ps (SS), +76.0 (TT), +104.5 (FF), TNS 0; hold +17.8 / +11.4 / +2.9 ps, both modes | tile_route_5, signoff |
| Core clock, top | 889 ps | setup +6.5 ps (SS), +144.6 (TT), +208.5 (FF), TNS 0; hold +14.1 / +11.5 / +3.8 ps, both modes | top_route_16, signoff |
| Scan shift | 200 MHz | setup +3,106 ps (tile), +298.5 ps (top) at SS | tile_route_5, top_route_16, signoff |
| Flat timing, eight tiles and top | no violation | setup +6.5 ps (SS); hold +14.1 ps (SS), +1.5 ps (FF func), +1.9 ps (FF shift); every chain hop positive, worst the return bus +8.6 ps at FF | top_route_16, flat-timing |
| Stream ports | 355 ps in and out | in the SDC; port registers 31.2 ps from their mean at most, within sign-off's limit | top_route_16, signoff clocks |
| Skew across tiles and top | 100 ps | 66.4 ps at SS, 45.8 ps at FF; inside a tile 38.8 ps; top's own registers 60.3 ps | flat-timing, signoff clocks |
| Tile insertion delay | 350 ps | 235.4 to 235.5 ps at SS | flat-timing |
| Clock slew | 60 ps at TT | tile 20.4 ps, top 32.0 ps | signoff clocks |
| SLVT share | at most 32% | tile 7.4% (1,480 of 19,997), top 5.1% (1,261 of 24,900) of standard cells, fill and taps left out | check-slvt |
| Chain pin offsets | within one track | every one of 3,248 tile pins on a top track, 1,218 partner pairs within one track | check-chain-pins |
| Tile starting utilization | 58% | 57.91% | check-floorplan |
| South-edge pin order | the data mover's order | 393 stream pins west to east as `s_vis`, `s_scr`, `m_sg` | check-floorplan |
| Static IR drop | 3% (0.5% tile, 2.5% top) at SS | tile 0.44% (2.77 mV); top 1.89% (11.9 mV) with 10 um bumps on a 21.6 um grid over the strap pairs as its sources (top of 75e2970). Release 1.1 gave 1.61% at TT with the whole M9 straps as ideal sources, which counted no drop from the bumps | signoff ir, `runs/top_ir.rst` |
| Power | | tile 16.09 mW on its own bench; top 197.3 mW, of which 193.2 mW in the tiles (each at its own run) and the SRAMs | signoff power |
| Throughput | 16,384 cycles a pass | 16,384 | bench, workload run |
| Cells | about 216,000 | 157,514 synthesized; 184,885 in the flat netlist (top_route_16) | synthesis, flat-timing |
| Router violations | none | 0 at both levels | signoff routing |
| DRC | none | PASS at both levels (on the deck's sample of windows) | signoff drc |
| Coverage | 90% of lines and branches | top 100% lines, 99.65% branches; tile 100% | signoff coverage, in CI |
| Channels between tiles | at most 10 um, plain | 2.232 um in the rows, 8.088 um between them; no cell in them but 10 clock spine buffers and 98 well ties (release 1.0: 10.78 um between the rows, with cells of `post` and the return bus in it) | check-channels |
| Die outline | fixed at RTL freeze | tile 66.888 x 66.984 um, top 327.402 x 250.830 um | floorplan |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, with `--release` | release run |
| Spare cells (1.2, not released) | about 1 to 2% of each level's cells; reach about 15 um in the tile, 30 um at the top | tile: 320 cells in 16 groups, 1.59% of 20,126, reach 17.1 um against the plan's 18 um (tile_route_6, commit c03d42a); top: 420 cells in 21 groups, 1.63% of 25,797, reach 35.1 um against 30 um in top_route_17 (c03d42a), places chosen again since | check-spares |

The cell estimate of 25,000 a tile was not reached: two lanes synthesize to 17,346 cells, and one lane to 9,085, so `LANES` stays at 2, which is also the only choice that meets the throughput. The design is not padded to the estimate.

## What is closed and what is open

Closed: the specification (`doc/`), the bit-exact reference model (`model/`), the RTL (frozen), the self-checking testbenches (twelve runs at the top, eight at the tile), the constraints of both levels in both modes, scan with stitched chains, the flow to GDS and views at both levels, sign-off at both levels, flat timing, the own checks listed below, the hand-off views (`make handoff`) and the integration notes (`doc/integration.rst`).

Closed for release 1.2 (not yet released): the spare cell plan, the spare stage at both levels, `make check-spares` (in `make signoff`, with two broken inputs in `make check-faults`), the metal-only ECO stage with its sign-off variant (`signoff/LEVEL.metal.toml`, `[frozen]` keeping base layers, pins, pin order and outline), and the tile with spares (SIGNOFF PASS with `--release`) and its metal-only trial (`runs/metal_eco.rst`). The top's metal-only trial, on the top of the first build of 1.2 (top_route_17), also passed `frozen`, `equiv`, `routing`, `drc`, `lvs` and `slack` (setup +2.8 ps, hold +2.8 ps).

Open, or known weaknesses:
- Release 1.2 is not released. The top with spares has not yet passed `make signoff` with every own check. top_route_19 (new spare places, 790 delay buffers at the SRAM pins from `flow/top/eco_sram_hold.tcl`) missed setup at SS by 12.8 ps on `s_vis_tdata[0]` into `u_vis_in.header_error` and left 14 scan-enable pins at up to 356.8 ps of slew at FF, in the flow's report; the SRAM step read its paths without the wires of nets that the same ECO had made, so it very likely added more buffers than needed. The release run is to be made again from an empty build folder at its release commit once the top closes.
- The metal-only ECO trial of the top ran on top_route_17's database, whose spare places were later replaced; it has to be made again on the released top.
- A metal-only ECO lays every signal wire of the block again (the router cannot add a net to a routed block), so every metal and via mask changes, not only those of the touched nets: 7,620 of the tile's 20,066 nets came out rerouted in its trial.
- In the tile of 1.2, hold at FF is +0.7 ps (+2.9 ps in 1.1), on the return chain input `ret_in_re[13]`; the ECO repairs hold to 3 ps and its last round of Vt swaps to 1 ps on the flow's extraction.
- Flat hold at FF is thin on the stream inputs into the SRAM write data: +1.5 ps (func) and +1.9 ps (shift) in release 1.1, -4.8 and -4.2 ps in top_route_15, whose placement differed. The ports are budgeted from the register nearest the mean clock arrival; across the flat design that is a tile register, earlier than the `post` register that the top alone takes (260.5 ps at FF and 497.3 ps at SS against 506.9 ps at SS), so input paths lose that difference of hold in flat timing, and the top's own hold repair does not see it. The top's sign-off holds the same paths with more margin.
- `s_vis_tdata[2]` into `u_vis_in.header_error` shares its input stem with hold-repaired loads (five hold buffers, 88.6 ps at SS in top_route_15) and held +8.3 ps in top_route_14 but missed by 8.1 ps in top_route_15; in release 1.1 the worst setup at SS is another path (+6.5 ps). The hold sessions run one corner at a time and do not see SS setup.
- The tile's Liberty view gives scalar setup and hold constraints on its inputs, so a slow edge at a tile pin costs more inside the tile than the top alone sees; flat timing is where the scan wires between the tiles are judged (top_route_14: -4.2 ps; release 1.1: +100.0 ps on that pin after the ECO's BUFx12f scan buffers).
- The global router lays no wire over a tile, not even on M7, so the scan wires of the middle tiles climb the channels between the tiles on M3 (`runs/top_route.rst`, top_route_15).
- The return bus's second stage (`ret_post`) still stands beside the first in the west column (x 35.5 to 39.1 um), not along the bus. Two placements along the bus were tried and withdrawn: top_route_4 ended chain 19 far from its port, and top_route_13 (fixed at the input of `post` on the closed channels) left the east tiles' scan output chain on M2, 12.5 ps short at SS after global routing (doc/plan.rst, section Return bus).
- `signoff/pending` is empty; nothing is waived.
- Three mutant survivors at the top change no port in any cycle (`runs/mutant_base.rst`).
- The SRAM models are typical only, so every figure through a macro is an estimate.
- In the release run of 1.1, as in that of 1.0, the sign-off command found no specification lock beside the clone, so its lock check was not applicable there; the `--release` runs, made from the project's own checkout on the same build, passed it.

## Building and testing

Tools needed: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, KLayout with its Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog, Python 3 with NumPy, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile flow through its clock tree with its floorplan and placed-design gates, the top through global placement on the tile's post-tree views with the same gates, and `signoff run --early` on both levels.

Other targets:

| Target | Builds or runs |
| --- | --- |
| `make all` | both levels to GDS and their views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) |
| `make signoff` | `all`, then `signoff run` on the tile and the top, and the own checks below |
| `make rebuild` | `all` from an empty build folder |
| `make LEVEL-STAGE` | one stage: synth, floorplan, place-gp, place, cts, grt, route, eco, final, gds, views, image |
| `make handoff` | both levels' hand-off views, pin order, views check and manifest in `build/handoff` |
| `make flat-timing` | flat timing in OpenSTA across all eight tiles, both modes, SS and FF |
| `make check-scan` | a shift through every chain of both levels' final netlists |
| `make check-reset-x` | four-state Icarus runs: no control output unknown after reset |
| `make check-slvt`, `make check-chain-pins` | SLVT share and chain pin offsets on the final databases |
| `make check-channels` | width of every channel between neighbouring tiles and every standard cell in one, on the top's final database |
| `make check-spares` | the spare groups of both levels on their final databases: mix, inserted master and place, ties and open outputs, places, reach |
| `make LEVEL-metal-eco METAL_PATCH=FILE` | a metal-only ECO: the patch mapped onto the spares of the level's final database, in `build/metal/LEVEL`, to GDS and views |
| `make LEVEL-metal-signoff` | sign-off's `frozen`, `equiv`, `routing`, `drc`, `lvs` and `slack` on that ECO, against the database it started from |
| `make metal-trial-patch-LEVEL` | writes the trial patch `tests/metal/LEVEL.trial.tcl` from the level's final database |
| `make check-faults`, `make handoff-faults` | feed each own check a broken input, which it must fail |

Where `signoff` measures nothing, these own checks stand in: flat timing with skew and insertion delay, the scan shift, the four-state reset run, the SLVT share, the chain pin offsets, the channels between the tiles (`scripts/check_channels.tcl`), the spare cells (`scripts/check_spares.tcl`), the tile's starting utilization and the top's south-edge pin order (`scripts/check_floorplan.tcl`). `scripts/gds_digest.py` hashes a GDS with its date records zeroed, so that two streams of the same layout compare equal.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | top-level and tile testbenches, the four-state reset bench and the model of `fakeram7_64x256` |
| `model/` | reference model, case generator, model tests |
| `tests/cases/` | bench inputs and expected outputs, written by `model/gen_cases.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and the level settings |
| `scripts/` | floorplan, placed-design and own sign-off checks, flat timing |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | plan, interface, design review, integration notes |
| `runs/` | run table, run records, layout pictures |

# Vouvray-IDG

Vouvray-IDG is an image-domain gridder with station screen correction, built as a hard macro on ASAP7 at 1.125 GHz (889 ps). It grids up to 256 radio visibilities of one baseline into a 32x32-pixel subgrid, corrects each pixel by the two stations' screens and streams the subgrid to an FFT neighbour. Eight copies of one tile (`idg_tile`, two pixel lanes each) sit under a top level (`idg_top`) that holds nine SRAMs, the three 128-bit AXI4-Stream ports and a 32-bit AXI4-Lite register file.

![Routed idg_top](runs/idg_top.png)

**Release 1.2 is built from commit 97ecf60, and it is the signed-off release.** It repairs four faults of release 1.1's top-level RTL that are seen at the ports, and signs off the static IR drop as the plan asks:
- pixels were lost when a pass without *first* ended its group 0 17 or 19 cycles after the previous group 63 (the feeder now also holds those two spacings);
- later subgrids were lost when passes without *first* followed passes with *last* under a slow output (every pass after a pass with *last* now waits for the output);
- setting `CTRL.run` gave the preamble to the pass after the one it started, and held that pass 18 cycles;
- register accesses with address bits 1:0 set answered SLVERR (the bits are now ignored);
- the static IR drop is now signed off at SS, with the M9 strap segments under the chip's bump pads as the top's sources (10 um pads on a 21.6 um grid, doc/integration.rst, Power), where 1.1 fed the whole straps at TT.

Each RTL repair has a bench run that fails on release 1.1's RTL. Both levels were laid out again and signed off: `signoff run --release` gave SIGNOFF PASS for `idg_tile` and `idg_top` (28 and 30 checks) and every own check passed (`runs/release.rst`, Release 1.2). The tile's RTL and flow are unchanged, and its LEF and every recorded sign-off figure are those of release 1.1. The top's ECO now puts delay buffers at the SRAM pins that the stream inputs reach and at the register inputs that the other inputs reach, which flat timing needed at FF (406 buffers). Release 1.2 holds no spare cells.

**Release 1.1 is commit 5c33105.** It signed off at both levels with `--release` and corrected the channels of 1.0: the tile rows are 8.088 um apart, and hard blockages keep every cell but the clock spine's buffers (each against a well tie of its own) out of every channel, which `make check-channels` measures on the final database. It carries the four RTL faults above, and its IR figures fed the whole M9 straps at TT.

**Release 1.0 is commit 09a247f.** It signed off at both levels with `--release`, but its channel between the tile rows is 10.78 um wide, against the specification's 10 um, and holds cells of `post` and the return bus. No own check measured the channels then; release 1.1 corrects both.

**Spare cells are not in a release.** The spare-cell stage (`flow/spares.tcl`, with `make SPARES=1`), `make check-spares` and the metal-only ECO stage (`make LEVEL-metal-eco`, `signoff/LEVEL.metal.toml`) stay in the tree, outside the build and CI. They were last built and run at commit 779a848, where the tile with spares signed off with `--release` and the top with spares had not closed (`runs/release.rst`, Spare-cell builds).

## Targets and results

Figures come from the release run of 1.2: the runs tile_route_7 (the tile, the same as 1.1's) and top_route_23 (`runs/release.rst`, `runs/top_route.rst`), read by `signoff` (one corner at a time, extracted parasitics) and by `make flat-timing` across all eight tiles. Timing is at SS with 5% OCV and 27 ps setup uncertainty, hold at FF. SRAM timing rests on typical-only Liberty, so figures through a macro are estimates. Power and static IR drop are at SS (0.63 V, 100 C), as the specification names; release 1.1 gave them at TT.

| Target | Specification | Measured | Run or check |
| --- | --- | --- | --- |
| Core clock, tile | 889 ps | setup +4.5 ps (SS), +76.0 (TT), +104.5 (FF), TNS 0; hold +17.8 / +11.4 / +2.9 ps, both modes | tile_route_7, signoff |
| Core clock, top | 889 ps | setup +4.4 ps (SS), +119.8 (TT), +182.2 (FF), TNS 0; hold +12.8 / +7.7 / +2.2 ps, both modes | top_route_23, signoff |
| Scan shift | 200 MHz | setup +3,106 ps (tile), +310.0 ps (top) at SS | tile_route_7, top_route_23, signoff |
| Flat timing, eight tiles and top | no violation | setup +4.3 ps (SS); hold +12.8 ps (SS), +0.8 ps (FF func), +1.3 ps (FF shift); every chain hop positive, worst the return bus +13.0 ps at FF | top_route_23, flat-timing |
| Stream ports | 355 ps in and out | in the SDC; port registers 23.8 ps from their mean at most, within sign-off's limit | top_route_23, signoff clocks |
| Skew across tiles and top | 100 ps | 67.8 ps at SS, 51.7 ps at FF; inside a tile 38.8 ps; top's own registers 42.7 ps | flat-timing, signoff clocks |
| Tile insertion delay | 350 ps | 235.4 to 235.5 ps at SS | flat-timing |
| Clock slew | 60 ps at TT | tile 20.4 ps, top 32.9 ps | signoff clocks |
| SLVT share | at most 32% | tile 7.4% (1,480 of 19,997), top 5.7% (1,444 of 25,275) of standard cells, fill and taps left out | check-slvt |
| Chain pin offsets | within one track | every one of 3,248 tile pins on a top track, 1,218 partner pairs within one track | check-chain-pins |
| Tile starting utilization | 58% | 57.91% | check-floorplan |
| South-edge pin order | the data mover's order | 393 stream pins west to east as `s_vis`, `s_scr`, `m_sg` | check-floorplan |
| Static IR drop | 3% (0.5% tile, 2.5% top), at SS | tile VDD 0.40% (2.49 mV), VSS 0.44% (2.77 mV), fed at its M6 pins; top VDD 1.79% (11.3 mV), VSS 1.89% (11.9 mV), fed from 10 um bump pads on a 21.6 um grid over the strap pairs (the M9 strap segments under each pad as sources); both levels together 2.33% (VSS) at most | signoff ir, `runs/top_ir.rst` |
| Power | | at SS: tile 13.11 mW on its own bench; top 172.98 mW, of which 169.39 mW in the tiles (each at its own run) and the SRAMs | signoff power |
| Throughput | 16,384 cycles a pass | 16,384 | bench, workload run |
| Cells | about 216,000 | 157,563 synthesized; 185,260 in the flat netlist (top_route_23) | synthesis, flat-timing |
| Router violations | none | 0 at both levels | signoff routing |
| DRC | none | PASS at both levels (on the deck's sample of windows) | signoff drc |
| Coverage | 90% of lines and branches | top 100% lines, 99.65% branches; tile 100% | signoff coverage, in CI |
| Channels between tiles | at most 10 um, plain | 2.232 um in the rows, 8.088 um between them; no cell in them but 10 clock spine buffers and 98 well ties (release 1.0: 10.78 um between the rows, with cells of `post` and the return bus in it) | check-channels |
| Die outline | fixed at RTL freeze | tile 66.888 x 66.984 um, top 327.402 x 250.830 um | floorplan |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, with `--release` | release run |

The cell estimate of 25,000 a tile was not reached: two lanes synthesize to 17,346 cells, and one lane to 9,085, so `LANES` stays at 2, which is also the only choice that meets the throughput. The design is not padded to the estimate.

## What is closed and what is open

Closed: the specification (`doc/`), the bit-exact reference model (`model/`), the RTL (frozen, with release 1.2's four repairs of the top), the self-checking testbenches (twelve runs holding sixteen tests at the top, eight runs at the tile), the constraints of both levels in both modes, scan with stitched chains, the flow to GDS and views at both levels, sign-off at both levels, flat timing, the own checks listed below, the hand-off views (`make handoff`) and the integration notes (`doc/integration.rst`).

Open, or known weaknesses:
- The top meets its share of static drop only with a bump over every strap pair: 10 um pads on a 21.6 um grid, which is micro-bump pitch. On a 43.2 um grid the top drops 3.9% on VDD and 4.3% on VSS (`runs/top_ir.rst`). A chip with coarser bumps needs wider M8 and M9 straps, which is a layout change.
- The release run was not made in one piece from an empty build folder: the tile was built from empty at 5c70b72, the top from synthesis at 75e2970, and its ECO again at 97ecf60, the release commit, whose inputs up to the ECO equal those of 75e2970 (`runs/release.rst`, Release 1.2).
- The ECO's hold step (`flow/top/eco_sram_hold.tcl`) times the ports from the register nearest its own mean clock arrival, which on top_route_20 sat 13.5 ps after sign-off's reference and about 26 ps after flat timing's. Its 34 ps margin covers that measured offset, not a derived one: flat hold at FF is +0.8 ps (func) and +1.3 ps (shift) on `s_scr_tdata[102]` into `u_scr_q0.u_ram`.
- Setup at SS is thin: +4.4 ps at the top alone and +4.3 ps in flat timing (`scan_out[6]` in func mode, from `u_tile3` across the channels).
- Spare cells are not in a release. The top with spares did not close at 779a848: top_route_19 missed setup at SS by 12.8 ps on `s_vis_tdata[0]` into `u_vis_in.header_error` and left 14 scan-enable pins at up to 356.8 ps of slew at FF, in the flow's report, and its metal-only trial ran on top_route_17, whose spare places were later replaced.
- A metal-only ECO lays every signal wire of the block again (the router cannot add a net to a routed block), so every metal and via mask changes, not only those of the touched nets: 7,620 of the tile's 20,066 nets came out rerouted in its trial.
- `s_vis_tdata[2]` into `u_vis_in.header_error` shares its input stem with hold-repaired loads (five hold buffers, 88.6 ps at SS in top_route_15) and held +8.3 ps in top_route_14 but missed by 8.1 ps in top_route_15. The hold sessions run one corner at a time and do not see SS setup, which is why the ECO's hold step leaves the stream inputs' register paths alone.
- The tile's Liberty view gives scalar setup and hold constraints on its inputs, so a slow edge at a tile pin costs more inside the tile than the top alone sees; flat timing is where the scan wires between the tiles are judged (top_route_14: -4.2 ps; release 1.1: +100.0 ps on that pin after the ECO's BUFx12f scan buffers).
- The global router lays no wire over a tile, not even on M7, so the scan wires of the middle tiles climb the channels between the tiles on M3 (`runs/top_route.rst`, top_route_15).
- The return bus's second stage (`ret_post`) still stands beside the first in the west column (x 35.5 to 39.1 um), not along the bus. Two placements along the bus were tried and withdrawn: top_route_4 ended chain 19 far from its port, and top_route_13 (fixed at the input of `post` on the closed channels) left the east tiles' scan output chain on M2, 12.5 ps short at SS after global routing (doc/plan.rst, section Return bus).
- The bench drives the late-filled-bank route to a return spacing of 17 or 19 cycles only through the counts and the preamble; the same hold covers it.
- In the spacing run, the two toggles of `CTRL.run` land inside the first pass of their subgrids by timing (a window of about 2,500 cycles); the run checks only that no beat of that subgrid has left before run is set again.
- The feeder's register of the previous pass's *last* flag, held at 1, would by reasoning change no output under any sequence of flags (not simulated), so a mutant there would survive; the draw of this release did not hit it.
- `signoff/pending` is empty; nothing is waived.
- Three mutant survivors at the top change no port in any cycle (`runs/mutant_base.rst`).
- The SRAM models are typical only, so every figure through a macro is an estimate, and the top's power takes 4 mW for each SRAM.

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
| `make SPARES=1 check-spares` | the spare groups of both levels on their final databases, for a build with `SPARES=1` (not in release 1.2, last run at 779a848) |
| `make LEVEL-metal-eco METAL_PATCH=FILE` | a metal-only ECO on a build with spares: the patch mapped onto the spares of the level's final database, in `build/metal/LEVEL`, to GDS and views (last run at 779a848) |
| `make LEVEL-metal-signoff` | sign-off's `frozen`, `equiv`, `routing`, `drc`, `lvs` and `slack` on that ECO, against the database it started from |
| `make metal-trial-patch-LEVEL` | writes the trial patch `tests/metal/LEVEL.trial.tcl` from the level's final database |
| `make idg_top-bumps` | the bump map of the top's static IR sign-off, `signoff/idg_top.bumps.toml` |
| `make check-faults`, `make handoff-faults` | feed each own check a broken input, which it must fail |

Where `signoff` measures nothing, these own checks stand in: flat timing with skew and insertion delay, the scan shift, the four-state reset run, the SLVT share, the chain pin offsets, the channels between the tiles (`scripts/check_channels.tcl`) the tile's starting utilization and the top's south-edge pin order (`scripts/check_floorplan.tcl`). `scripts/gds_digest.py` hashes a GDS with its date records zeroed, so that two streams of the same layout compare equal.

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

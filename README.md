# Vouvray-IDG

Vouvray-IDG is an image-domain gridder with station screen correction, built as a hard macro on ASAP7 at 1.125 GHz (889 ps). It grids up to 256 radio visibilities of one baseline into a 32x32-pixel subgrid, corrects each pixel by the two stations' screens and streams the subgrid to an FFT neighbour. Eight copies of one tile (`idg_tile`, two pixel lanes each) sit under a top level (`idg_top`) that holds nine SRAMs, the three 128-bit AXI4-Stream ports and a 32-bit AXI4-Lite register file.

![Routed idg_top](runs/idg_top.png)

**Release 1.0 is commit 09a247f, and it is still the signed-off release.** Both levels signed off: `signoff run --release` gave SIGNOFF PASS for `idg_tile` and `idg_top` on the build of the release run, and every own check passed. Its channel between the tile rows, however, is 10.78 um wide, against the specification's 10 um, and holds cells of `post` and the return bus. No own check measured the channels then.

**Release 1.1 is not yet made.** The floorplan of this commit closes every channel: the tile rows are 8.088 um apart, hard blockages keep every cell but the clock spine's buffers (each against a well tie of its own) out of the channels, and `make check-channels` measures them on the final database. Its build, run top_route_14 (`runs/top_route.rst`), made from commit 1775b89 in a clean clone with an empty build folder, passes sign-off at both levels: `signoff run --release` gave SIGNOFF PASS for `idg_top` (30 checks) and for `idg_tile` (28 checks). Every own check passed on it but one: flat timing across the eight tiles misses setup at SS by 4.2 ps on one endpoint, a scan path from `scan_in[5]` into the first flop of a chain of `u_tile2`, which the functional mode times against the 355 ps port budget (see the open list). So 1.1 does not meet the release bars yet. The tile is that of release 1.0: its LEF, Liberty views, netlist and DEF are byte for byte the same, and its GDS differs only in the dates of writing. The RTL is frozen (doc/plan.rst, section RTL freeze).

## Targets and results

Except for the channels, figures are those of release 1.0. They come from its release run: `make signoff` on a clean checkout of commit 31520a2 with an empty build folder (runs tile_route_5 and top_route_9 in `runs/README.rst`), read by `signoff` (one corner at a time, extracted parasitics) and by `make flat-timing` across all eight tiles. Timing is at SS with 5% OCV and 27 ps setup uncertainty, hold at FF. SRAM timing rests on typical-only Liberty, so figures through a macro are estimates.

| Target | Specification | Measured | Run or check |
| --- | --- | --- | --- |
| Core clock, tile | 889 ps | setup +4.5 ps (SS), +76.0 (TT), +104.5 (FF), TNS 0; hold +17.8 / +11.4 / +2.9 ps, both modes | tile_route_5, signoff |
| Core clock, top | 889 ps | setup +3.6 ps (SS), +142.8 (TT), +196.7 (FF), TNS 0; hold +17.0 / +15.1 / +8.4 ps, both modes | top_route_9, signoff |
| Scan shift | 200 MHz | setup +3,106 ps (tile), +293.4 ps (top) at SS | tile_route_5, top_route_9, signoff |
| Flat timing, eight tiles and top | no violation | setup +6.4 ps (SS); hold +17.0 ps (SS), +4.5 ps (FF func), +4.2 ps (FF shift); every chain hop positive, worst the exit into `post` +10.3 ps at FF | top_route_9, flat-timing |
| Stream ports | 355 ps in and out | in the SDC; port registers 29.9 ps from their mean at most, within sign-off's limit | top_route_9, signoff clocks |
| Skew across tiles and top | 100 ps | 62.2 ps at SS, 56.5 ps at FF; inside a tile 38.8 ps; top's own registers 56.5 ps | flat-timing, signoff clocks |
| Tile insertion delay | 350 ps | 235.3 to 235.5 ps at SS | flat-timing |
| Clock slew | 60 ps at TT | tile 20.4 ps, top 36.4 ps | signoff clocks |
| SLVT share | at most 32% | tile 7.4% (1,480 of 19,997), top 5.1% (1,283 of 25,040) of standard cells, fill and taps left out | check-slvt |
| Chain pin offsets | within one track | every one of 3,248 tile pins on a top track, 1,218 partner pairs within one track | check-chain-pins |
| Tile starting utilization | 58% | 57.91% | check-floorplan |
| South-edge pin order | the data mover's order | 393 stream pins west to east as `s_vis`, `s_scr`, `m_sg` | check-floorplan |
| Static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.44% (3.09 mV), top 1.54% (10.8 mV) | signoff ir |
| Power | | tile 16.09 mW on its own bench; top 197.3 mW, of which 193.2 mW in the tiles (each at its own run) and the SRAMs | signoff power |
| Throughput | 16,384 cycles a pass | 16,384 | bench, workload run |
| Cells | about 216,000 | 157,514 synthesized; 185,866 in the flat netlist | synthesis, flat-timing |
| Router violations | none | 0 at both levels | signoff routing |
| DRC | none | PASS at both levels (on the deck's sample of windows) | signoff drc |
| Coverage | 90% of lines and branches | top 100% lines, 99.65% branches; tile 100% | signoff coverage, in CI |
| Channels between tiles | at most 10 um, plain | release 1.0: 10.78 um between the rows, with cells of `post` and the return bus in it (missed); this commit (top_route_14): 2.232 um in the rows, 8.088 um between them, no cell in them but 10 clock spine buffers and 98 well ties | floorplan, check-channels |
| Die outline | fixed at RTL freeze | tile 66.888 x 66.984 um, top 327.402 x 250.830 um | floorplan |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, with `--release` | release run |

The cell estimate of 25,000 a tile was not reached: two lanes synthesize to 17,346 cells, and one lane to 9,085, so `LANES` stays at 2, which is also the only choice that meets the throughput. The design is not padded to the estimate.

## What is closed and what is open

Closed: the specification (`doc/`), the bit-exact reference model (`model/`), the RTL (frozen), the self-checking testbenches (twelve runs at the top, eight at the tile), the constraints of both levels in both modes, scan with stitched chains, the flow to GDS and views at both levels, sign-off at both levels, flat timing, the own checks listed below, the hand-off views (`make handoff`) and the integration notes (`doc/integration.rst`).

Open, or known weaknesses:
- Release 1.1 is not made. The build of this commit's flow (run top_route_14, `runs/top_route.rst`) signs off at both levels with `--release`, and every own check passes on it but flat timing:
  - Flat timing at SS misses setup by 4.2 ps at one endpoint (`scan_in[5]` into `u_tile2/g_lane[0].u_lane.nterm_current[5]`, functional mode; hold passes at SS and FF in both modes, skew 66.5 ps at SS, tile insertion 235.5 ps). The tile's scan-input buffer in the strip below row 1 drives about 70 um of plain wire (31 fF) up the channel between `u_tile1` and `u_tile2`, and the tile's own input buffer then takes 144.9 ps on that slow edge. The top alone, timed through the tile's view, held that pin at +57.9 ps in top_route_12, so the view does not show the cost (reasoning from the two figures, not measured further). A stronger buffer in the strip, or a scan buffer nearer the pin, is the next step; not tried.
  - Earlier runs of this round and what each fixed are in `runs/top_route.rst` (top_route_12 to top_route_14): the spine's well ties (LVS wells), no delay buffers on the spine (flat skew 94.3 to 66.5 ps, flat input ports from -47.1 ps to passing), and the 10 ps FF shift hold session limited to the scan hops (setup at SS in sign-off from -6.4 to +8.3 ps).
- The channel between the tile rows is 10.78 um wide in release 1.0, against the specification's 10 um. This commit's floorplan corrects it (8.088 um, `make check-channels`), but no release carries it yet.
- In release 1.0 part of `post` lies in the channel between the tile rows, so two neighbouring scan flops of `post` are clocked 64 ps apart at FF, and their hop holds +8.4 ps only through the ECO's 10 ps shift margin. In top_route_14 (placed as top_route_11) `post` lies by the screen and accumulator SRAMs (x 133 to 241 um, y 28 to 103 um), and the last tile's exit into `post` holds +44.9 ps at FF in flat timing (+10.3 ps in release 1.0).
- The return bus's second stage (`ret_post`) still stands beside the first in the west column (x 35.5 to 39.1 um), not along the bus. Two placements along the bus were tried and withdrawn: top_route_4 ended chain 19 far from its port, and top_route_13 (fixed at the input of `post` on the closed channels) left the east tiles' scan output chain on M2, 12.5 ps short at SS after global routing (doc/plan.rst, section Return bus).
- `signoff/pending` is empty; nothing is waived.
- Three mutant survivors at the top change no port in any cycle (`runs/mutant_base.rst`).
- The SRAM models are typical only, so every figure through a macro is an estimate.
- In the release run of 1.0 the sign-off command found no specification lock beside the clean checkout, so its lock check was not applicable there; the `--release` runs, made from the project's own checkout on the same build, passed it.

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
| `make check-faults`, `make handoff-faults` | feed each own check a broken input, which it must fail |

Where `signoff` measures nothing, these own checks stand in: flat timing with skew and insertion delay, the scan shift, the four-state reset run, the SLVT share, the chain pin offsets, the channels between the tiles (`scripts/check_channels.tcl`), the tile's starting utilization and the top's south-edge pin order (`scripts/check_floorplan.tcl`). `scripts/gds_digest.py` hashes a GDS with its date records zeroed, so that two streams of the same layout compare equal.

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

# Vouvray-IDG

Vouvray-IDG is an image-domain gridder with station screen correction, built as a hard macro on ASAP7 at 1.125 GHz (889 ps). It grids up to 256 radio visibilities of one baseline into a 32x32-pixel subgrid, corrects each pixel by the two stations' screens and streams the subgrid to an FFT neighbour. Eight copies of one tile (`idg_tile`, two pixel lanes each) sit under a top level (`idg_top`) that holds nine SRAMs, the three 128-bit AXI4-Stream ports and a 32-bit AXI4-Lite register file.

![Routed idg_top](runs/idg_top.png)

The design is **not signed off**, and release 1.0 has not been made. `idg_tile` signs off (SIGNOFF PASS, tile_route_4). `idg_top` stands at SIGNOFF OPEN: every check passes but two, listed as pending: 15 scan-enable pins in `post` reach 326.6 ps of slew at FF (320 ps allowed), and two scan hops in `post` miss hold at FF by 1.7 ps. Flat timing across all eight tiles meets skew, insertion delay, setup and the chain hops, and misses only those two hold endpoints. The RTL is frozen (doc/plan.rst, section RTL freeze).

## Targets and results

Figures come from the runs tile_route_4 and top_route_5 (`runs/README.rst`), built from an empty build folder on the flow of commit 8007388, read by `signoff` (one corner at a time, extracted parasitics) and by `make flat-timing` across all eight tiles. Timing is at SS with 5% OCV and 27 ps setup uncertainty, hold at FF. SRAM timing rests on typical-only Liberty, so figures through a macro are estimates.

| Target | Specification | Measured | Run or check |
| --- | --- | --- | --- |
| Core clock, tile | 889 ps | setup +4.5 ps (SS), +76.0 (TT), +104.5 (FF); hold +17.8 / +11.4 / +2.9 ps, both modes | tile_route_4, signoff |
| Core clock, top | 889 ps | setup +9.8 ps (SS), +148.1 (TT), +197.4 (FF); hold +2.2 (SS), +3.7 (TT), -1.7 ps at FF on 2 endpoints, both modes | top_route_5, signoff |
| Flat timing, eight tiles and top | no violation | setup +13.2 ps (SS); hold +2.2 ps (SS), -1.7 ps (FF, the same 2 endpoints); every chain hop positive, worst the exit into `post` +8.4 ps at FF | top_route_5, flat-timing |
| Stream ports | 355 ps in and out | in the SDC; port registers within sign-off's 37.0 ps of their mean | top_route_5, signoff clocks |
| AXI4-Lite | 562.5 MHz, 890 ps | in the SDC, met for setup | top_route_2 |
| Skew across tiles and top | 100 ps | 74.0 ps at SS, 65.6 ps at FF; inside a tile 38.8 ps; top's own registers 67.7 ps | flat-timing, signoff clocks |
| Tile insertion delay | 350 ps | 235.3 to 235.5 ps at SS | flat-timing |
| Clock slew | 60 ps at TT | tile 20.4 ps, top 35.5 ps | signoff clocks |
| SLVT share | at most 32% | tile 7.4% (1,480 of 19,997), top 5.2% (1,276 of 24,752) of standard cells, fill and taps left out | tile_route_4, top_route_5, check-slvt |
| Chain pin offsets | within one track | every one of 3,248 tile pins on a top track, 1,218 partner pairs within one track | top_route_5, check-chain-pins |
| Tile starting utilization | 58% | 57.91% | check_floorplan |
| Static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.44% (3.09 mV), top 1.54% (10.8 mV) | signoff ir |
| Power | | tile 16.09 mW on its own bench; top 197.3 mW, of which 193.2 mW in the tiles (each at its own run) and the SRAMs | signoff power |
| Throughput | 16,384 cycles a pass | 16,384 | bench, workload run |
| Cells | about 216,000 | 157,514 synthesized; 185,866 in the flat netlist | synthesis, flat-timing |
| Router violations | none | 0 at both levels | tile_route_4, top_route_5 |
| DRC | none | PASS at both levels (on the deck's sample of windows) | signoff drc |
| Coverage | 90% of lines and branches | top 100% lines, 99.65% branches; tile 100% | signoff coverage, in CI |
| Die outline | fixed at RTL freeze | tile 66.888 x 66.984 um, top 327.402 x 250.830 um | floorplan |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS; top SIGNOFF OPEN (27 checks pass; FF slew and FF hold open, as listed in `signoff/pending`) | tile_route_4, top_route_5, signoff |

The cell estimate of 25,000 a tile was not reached: two lanes synthesize to 17,346 cells, and one lane to 9,085, so `LANES` stays at 2, which is also the only choice that meets the throughput. The design is not padded to the estimate.

## What is closed and what is open

Closed: the specification (`doc/`), the bit-exact reference model (`model/`), the RTL (frozen), the self-checking testbenches (twelve runs at the top, eight at the tile), the constraints of both levels in both modes, scan with stitched chains, the flow to GDS and views at both levels, clean routing at both levels, coverage in CI, and the project's own checks listed below.

Open, each with its figure in `signoff/pending` or above:
- the top's slew at FF: 15 scan-enable pins of `u_post.r_re3` and `r_im3` at up to 326.6 ps, whose leaf repeater stands 72 um from its loads; the ECO's slew repair buffers the net at its driver's end (`runs/top_route.rst`, top_route_5);
- the top's hold at FF: -1.7 ps on two scan hops in `post`, left by the ECO's second route;
- of the own checks, flat timing, the tile's scan shift, the SLVT share and the chain pins were run on these databases; the top's scan shift, the four-state reset run, the fault checks and the hand-off were not, and the starting utilization row comes from an earlier run;
- the release run (`make signoff` from an empty build folder, then `signoff run --release`) has not been made;
- three mutant survivors at the top that change no port in any cycle (`runs/mutant_base.rst`).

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
| `make check-faults`, `make handoff-faults` | feed each own check a broken input, which it must fail |

Where `signoff` measures nothing, these own checks stand in: flat timing with skew and insertion delay, the scan shift, the four-state reset run, the SLVT share, the chain pin offsets, and the tile's starting utilization and south-edge pin order (`scripts/check_floorplan.tcl`).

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

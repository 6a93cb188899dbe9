# Vouvray-IDG

Vouvray-IDG is an image-domain gridder with station screen correction, built as a hard macro on ASAP7 at 1.125 GHz (889 ps). It grids up to 256 radio visibilities of one baseline into a 32x32-pixel subgrid, corrects each pixel by the two stations' screens and streams the subgrid to an FFT neighbour. Eight copies of one tile (`idg_tile`, two pixel lanes each) sit under a top level (`idg_top`) that holds nine SRAMs, the three 128-bit AXI4-Stream ports and a 32-bit AXI4-Lite register file.

![Routed idg_top](runs/idg_top.png)

The design is **not signed off**. Both levels have been through every stage once: scan, clock trees, routing, fill, extraction, GDS, their views and a whole sign-off run. Both route with no violation and pass routing, LVS and DRC. `idg_tile` misses hold by 0.98 ps on one endpoint, and `idg_top` misses setup by 20 ps and hold by 23 ps on a few hundred endpoints and has one set of slow clock pins, all listed below and in `signoff/pending`. The RTL is frozen (doc/plan.rst, section RTL freeze).

## Targets and results

Figures come from the flow of commit 78613eb and the runs named in `runs/README.rst`: tile_route_2 and top_route_2, read by `signoff` (one corner at a time, extracted parasitics) and by the flat timing run across all eight tiles. Timing is at SS with 5% OCV and 27 ps setup uncertainty, hold at FF. SRAM timing rests on typical-only Liberty, so figures through a macro are estimates.

| Target | Specification | Measured | Run or check |
| --- | --- | --- | --- |
| Core clock, tile | 889 ps | setup +12.3 ps; hold -0.98 ps at FF on one endpoint | tile_route_2, signoff |
| Core clock, top | 889 ps | setup -20.0 ps (16 endpoints, inside `post`); hold -23.2 ps at FF (140 endpoints), -24.4 ps at SS in shift | top_route_2, signoff |
| Flat timing, eight tiles and top | no violation | func SS setup -21.7 ps; hold -20.2 ps | top_route_2, flat-timing |
| Stream ports | 355 ps in and out | in the SDC; port registers within sign-off's 44.5 ps of their mean | top_route_2, signoff clocks |
| AXI4-Lite | 562.5 MHz, 890 ps | in the SDC, met for setup | top_route_2 |
| Skew across tiles and top | 100 ps | 136.5 ps at SS, 114.7 ps at FF; inside a tile 39.0 ps | flat-timing, tile signoff |
| Tile insertion delay | 350 ps | 236 to 249 ps at SS | flat-timing |
| Clock slew | 60 ps at TT | tile met; top 203 ps on 105 `post` clock pins | signoff clocks |
| SLVT share | at most 32% | tile 7.4%, top 4.6% of standard cells (fill and taps left out) | check-slvt |
| Chain pin offsets | within one track | every one of 3,248 tile pins on a top track, partners within one track | check-chain-pins |
| Tile starting utilization | 58% | 57.91% | check_floorplan |
| Static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.46% (3.2 mV), top 0.74% (5.2 mV) | signoff ir |
| Power | | tile 16.09 mW on its own bench; top 196.9 mW, of which 193.2 mW in the tiles (each at its own run) and the SRAMs | signoff power |
| Throughput | 16,384 cycles a pass | 16,384 | bench, workload run |
| Cells | about 216,000 | 157,514 synthesized; 185,866 in the flat netlist | synthesis, flat-timing |
| Router violations | none | 0 at both levels | tile_route_2, top_route_2 |
| DRC | none | PASS at both levels (on the deck's sample of windows) | signoff drc |
| Coverage | 90% of lines and branches | top 100% lines, 99.65% branches; tile 100% | signoff coverage, in CI |
| Die outline | fixed at RTL freeze | tile 66.888 x 66.984 um, top 327.402 x 250.830 um | floorplan |
| Sign-off | SIGNOFF PASS at both levels | tile FAIL (slack), top FAIL | signoff |

The cell estimate of 25,000 a tile was not reached: two lanes synthesize to 17,346 cells, and one lane to 9,085, so `LANES` stays at 2, which is also the only choice that meets the throughput. The design is not padded to the estimate.

## What is closed and what is open

Closed: the specification (`doc/`), the bit-exact reference model (`model/`), the RTL (frozen), the self-checking testbenches (twelve runs at the top, eight at the tile), the constraints of both levels in both modes, scan with stitched chains, the flow to GDS and views at both levels, clean routing at both levels, coverage in CI, and the project's own checks listed below.

Open, each with its figure in `signoff/pending` or above:
- the tile's hold, 0.98 ps short on one endpoint at FF, which a hold ECO on the routed tile is to mend;
- the top's setup (-20.0 ps inside `post`) and hold (-24.4 ps worst, on scan hops in `post` and the AXI4-Lite write data), which the flow's hold repair, run with SS and FF in one session, does not reach;
- 105 `post` clock pins with 203 ps of clock slew at TT;
- skew across tiles and top (136.5 ps against 100 ps): the tree builder balances the top's registers against the tiles only as a group;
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
| `make LEVEL-STAGE` | one stage: synth, floorplan, place-gp, place, cts, grt, route, final, gds, views |
| `make flat-timing` | flat timing in OpenSTA across all eight tiles, both modes, SS and FF |
| `make check-scan` | a shift through every chain of both levels' final netlists |
| `make check-reset-x` | four-state Icarus runs: no control output unknown after reset |
| `make check-slvt`, `make check-chain-pins` | SLVT share and chain pin offsets on the final databases |
| `make check-faults` | feeds each own check a broken input, which it must fail |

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

# Vouvray-IDG

Vouvray-IDG is an image-domain gridder with station screen correction, built as a hard macro on ASAP7 at 1.125 GHz (889 ps). It grids up to 256 radio visibilities of one baseline into a 32x32-pixel subgrid, corrects each pixel by the two stations' screens and streams the subgrid to an FFT neighbour. Eight copies of one tile (`idg_tile`, two pixel lanes each) sit under a top level (`idg_top`) that holds nine SRAMs, the three 128-bit AXI4-Stream ports and a 32-bit AXI4-Lite register file.

![Routed idg_top](runs/idg_top.png)

The design is **not signed off**. Both levels have been through every stage once: scan, clock trees, routing, fill, extraction, GDS, their views and a whole sign-off run. `idg_tile` passes sign-off (SIGNOFF PASS). `idg_top` is routed but fails sign-off on routing, timing and clocking, listed below and in `signoff/pending`. The RTL is frozen (doc/plan.rst, section RTL freeze).

## Targets and results

Figures come from the flow of commit 9b94a82 and the runs named in `runs/README.rst`: tile_route_1 and top_route_1, read by `signoff` (one corner at a time, extracted parasitics) and by the flat timing run across all eight tiles. Timing is at SS with 5% OCV and 27 ps setup uncertainty, hold at FF. SRAM timing rests on typical-only Liberty, so figures through a macro are estimates.

| Target | Specification | Measured | Run or check |
| --- | --- | --- | --- |
| Core clock, tile | 889 ps | setup +10.4 ps, hold +2.4 ps, both modes | tile_route_1, signoff |
| Core clock, top | 889 ps | setup -26.2 ps (50 endpoints), hold -36.4 ps at FF (512 endpoints, inputs into SRAMs) | top_route_1, signoff |
| Flat timing, eight tiles and top | no violation | func SS setup -28.0 ps, func FF hold -30.8 ps | top_route_1, flat-timing |
| Stream ports | 355 ps in and out | in the SDC; port registers up to 63 ps from their mean (44.5 ps allowed) | top_route_1, signoff clocks |
| AXI4-Lite | 562.5 MHz, 890 ps | in the SDC, met | top_route_1 |
| Skew across tiles and top | 100 ps | 244.7 ps at SS, 186.8 ps at FF; inside a tile 35.9 ps | flat-timing, tile signoff |
| Tile insertion delay | 350 ps | 236 to 247 ps at SS | flat-timing |
| SLVT share | at most 32% | tile 7.4%, top 5.2% of standard cells (fill and taps left out) | check-slvt |
| Chain pin offsets | within one track | 0 nm in row 1; 24 nm off on row 2's M6 pins | check-chain-pins |
| Tile starting utilization | 58% | 57.91% | check_floorplan |
| Static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.39% (2.7 mV), top 1.49% (10.4 mV) | signoff ir |
| Power | | tile 16.11 mW on its own bench; top 197.3 mW, of which 193.3 mW in the tiles and SRAMs | signoff power |
| Throughput | 16,384 cycles a pass | 16,384 | bench, workload run |
| Cells | about 216,000 | 157,514 synthesized; 187,361 in the flat netlist | synthesis, flat-timing |
| Router violations | none | tile 0; top 2,732 | tile_route_1, top_route_1 |
| Coverage | 90% of lines and branches | top 100% lines, 99.65% branches; tile 100% | signoff coverage, in CI |
| Sign-off | SIGNOFF PASS at both levels | tile PASS; top FAIL | signoff |

The cell estimate of 25,000 a tile was not reached: two lanes synthesize to 17,346 cells, and one lane to 9,085, so `LANES` stays at 2, which is also the only choice that meets the throughput. The design is not padded to the estimate.

## What is closed and what is open

Closed: the specification (`doc/`), the bit-exact reference model (`model/`), the RTL (frozen), the self-checking testbenches (twelve runs at the top, eight at the tile), the constraints of both levels in both modes, scan with stitched chains, the flow to GDS and views at both levels, `idg_tile` at SIGNOFF PASS, coverage in CI, and the project's own checks listed below.

Open, each with its figure in `signoff/pending` or above:
- the top's detailed routing: 2,732 router markers on the rotated row's chain abutments, because its M6 chain pins sit 24 nm off the top's M6 tracks (a shifted M6 grid at both levels is the planned fix);
- the top's hold at FF into the SRAM data pins (-36.4 ps), left by hold repair in the flow's two-corner session, where `axil_clk` mixes the corners;
- the top's setup (-26.2 ps inside `post`), its port registers (63 ps from their mean at SS), one `post` leaf with 220 ps of clock slew at TT, and a tie-low net with 203 loads;
- skew across tiles and top (244.7 ps against 100 ps): the tree builder balances the top's registers against the tiles only as a group;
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

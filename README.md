# Vouvray-IDG

Vouvray-IDG is an image-domain gridder with station screen correction, built as a hard macro on ASAP7 at 1.125 GHz (889 ps). It grids up to 256 radio visibilities of one baseline into a 32x32-pixel subgrid, corrects each pixel by the two stations' screens and streams the subgrid to an FFT neighbour. Eight copies of one tile (`idg_tile`, two pixel lanes each) sit under a top level (`idg_top`) that holds nine SRAMs, the three 128-bit AXI4-Stream ports and a 32-bit AXI4-Lite register file.

![Placed idg_top](runs/idg_top_place.png)

The design is **not signed off**. It is placed at both levels on its designed floorplan, and the tile has a first clock tree. Clock trees at the top, routing, GDS, the hand-off views and a whole sign-off run come next.

## Targets and results

Figures come from commit baab0fd and the runs named in `runs/README.rst`. Timing is at placement with ideal clocks (propagated for the tile's tree in tile_cts_1), at SS with 5% OCV and 27 ps setup uncertainty. SRAM timing rests on typical-only Liberty, so figures through a macro are estimates.

| Target | Specification | Measured | Run or check |
| --- | --- | --- | --- |
| Core clock, tile | 889 ps | WNS +22.3 ps, TNS 0 | tile_place_3 |
| Core clock, top | 889 ps | WNS +22.5 ps, TNS 0, on the tile's post-tree views | top_place_3 |
| Hold at FF | no violation | tile -14.3 ps after its first hold repair, top -0.6 ps before hold repair | tile_cts_1, top_place_3 |
| Stream ports | 355 ps in and out | in the SDC, met at placement | top_place_3 |
| AXI4-Lite | 562.5 MHz, 890 ps | in the SDC, met at placement | top_place_3 |
| Skew across tiles and top | 100 ps | not measured (no clock tree yet) | |
| Tile insertion delay | 350 ps | 109 to 259 ps at SS, first tile tree (not yet in the views) | tile_cts_1 |
| SLVT share | at most 32% | tile 7.2%, top 3.0% of placed cells | tile_place_3, top_place_3 |
| Chain pin offsets | within one track | 0.000 um in the tile; row 2's M6 pins 8 nm off the top's tracks | check_floorplan, top_place_1 |
| Tile starting utilization | 58% | 57.91% | check_floorplan |
| Static IR drop | 3% (0.5% tile, 2.5% top) | not measured | |
| Throughput | 16,384 cycles a pass | 16,384 | bench, workload run |
| Cells | about 216,000 | 157,514 synthesized, 180,593 placed (tiles before their tree) | tile 17,346 and top 18,746 at synthesis |
| Sign-off | SIGNOFF PASS at both levels | lock, design, bench pass at both levels; mutants pass at the top | CI |

The cell estimate of 25,000 a tile was not reached: two lanes synthesize to 17,346 cells, and one lane to 9,085, so `LANES` stays at 2, which is also the only choice that meets the throughput. The design is not padded to the estimate.

## What is closed and what is open

Closed: the specification (`doc/`), the bit-exact reference model (`model/`), the RTL of every unit, the self-checking testbench with twelve runs, the constraints of both levels in both modes, the flow through placement at both levels with scan flops, stitched chains and clock gates, and the CI gates.

Open:
- the top's clock tree, hold repair at both levels (the tile's first tree leaves -14.3 ps at FF), routing, GDS, the tile's views after its clock tree, and a whole sign-off run at both levels;
- flat timing across all eight tiles, skew and insertion delay, IR drop;
- row 2's M6 chain pins sit 8 nm off the top's M6 tracks (the M4 and M6 track offsets cannot both be met under a 180-degree turn);
- three mutant survivors that change nothing at the ports (`runs/mutant_base.rst`);
- coverage is not yet measured in CI.

## Building and testing

Tools needed: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 with NumPy, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, `signoff run --only lock,design,bench` at both levels with mutants at the top, the tile flow through global placement with its floorplan and placed-design gates, the top through global placement with the same gates, and `signoff run --early` on both levels.

Other targets: `make all` builds both levels through placement and the tile's views, `make idg_tile-cts` builds the tile's clock tree, `make rebuild` builds `all` from an empty build folder, and `make LEVEL-image` draws a placed level.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | top-level testbench and the model of `fakeram7_64x256` |
| `model/` | reference model, case generator, model tests |
| `tests/cases/` | bench inputs and expected outputs, written by `model/gen_cases.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and the level settings |
| `scripts/` | floorplan and placed-design checks |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | plan, interface, design review, integration notes |
| `runs/` | run table, run records, layout pictures |

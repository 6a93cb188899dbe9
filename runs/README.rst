Runs
====

Each row is one run of the flow that decided something. Timing is at SS
(0.63 V, 100 C) with 5% OCV and 27 ps setup uncertainty, with ideal clocks
before the clock tree and placement parasitics up to the tree. Hold is at FF,
before hold repair up to placement and after it from the clock tree on. Rows
that reached the GDS give sign-off's figures (one corner at a time, extracted
parasitics); the others give the flow's own, where both corners share one
session. DRC is the router's marker count. The SRAM Liberty is typical only,
so every figure that crosses a macro is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 14 9 12 10 10 10 10 10 15

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold FF (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - tile_place_1
     - tile
     - placement
     - -402
     - not kept
     - not kept
     - n/a
     - n/a
     - not kept
   * - tile_place_2
     - tile
     - placement
     - +73.7
     - 0
     - -40.6
     - n/a
     - n/a
     - 4,378 (die)
   * - tile_place_3
     - tile
     - placement
     - +22.3
     - 0
     - -40.5
     - n/a
     - n/a
     - 4,480 (die)
   * - tile_cts_1
     - tile
     - clock tree
     - +7.9
     - 0
     - -14.3
     - n/a
     - n/a
     - 4,480 (die)
   * - top_place_1
     - top
     - placement
     - -343.0
     - -4,131
     - not kept
     - n/a
     - n/a
     - 80,681 (die)
   * - top_place_2
     - top
     - placement
     - +22.3
     - 0
     - -0.5
     - n/a
     - n/a
     - 81,415 (die)
   * - top_place_3
     - top
     - placement
     - +22.5
     - 0
     - -0.6
     - n/a
     - n/a
     - 81,415 (die)
   * - tile_cts_2
     - tile
     - clock tree
     - +6.5
     - 0
     - +9.9
     - n/a
     - n/a
     - 4,480 (die)
   * - tile_route_1
     - tile
     - GDS, sign-off
     - +10.4
     - 0
     - +2.4
     - 0
     - 0 (PASS)
     - 4,480 (die)
   * - top_cts_1
     - top
     - clock tree
     - -133.9
     - not kept
     - -658.1 (two corners)
     - n/a
     - n/a
     - 81,415 (die)
   * - top_cts_4
     - top
     - global route
     - +0.3
     - 0
     - -24.1
     - 0
     - stopped at 2,741
     - 81,415 (die)
   * - top_cts_5
     - top
     - clock tree
     - +7.4
     - 0
     - -170.2 (two corners)
     - n/a
     - n/a
     - 81,415 (die)
   * - top_route_1
     - top
     - GDS, sign-off
     - -26.2
     - -401
     - -36.4
     - 0
     - 2,732
     - 81,415 (die)
   * - tile_route_2
     - tile
     - GDS, sign-off
     - +12.3
     - 0
     - -0.98
     - 0
     - 0
     - 4,480 (die)
   * - top_route_2
     - top
     - GDS, sign-off
     - -20.0
     - -118
     - -23.2
     - 0
     - 0
     - 82,122 (die)
   * - tile_route_3
     - tile
     - GDS, sign-off
     - +4.5
     - 0
     - +2.9
     - 0
     - 0
     - 4,480 (die)
   * - top_route_3
     - top
     - GDS, sign-off
     - +10.3
     - 0
     - +3.5
     - 0
     - 0
     - 82,122 (die)
   * - top_route_4
     - top
     - ECO (stopped)
     - -67.1 (global routing)
     - not kept
     - not kept
     - 0
     - n/a
     - 82,122 (die)
   * - tile_route_4
     - tile
     - GDS, sign-off
     - +4.5
     - 0
     - +2.9
     - 0
     - 0
     - 4,480 (die)
   * - top_route_5
     - top
     - GDS, sign-off
     - +9.8
     - 0
     - -1.7
     - 0
     - 0
     - 82,122 (die)
   * - top_route_6
     - top
     - ECO (stopped)
     - -32.5 (after the second route)
     - not kept
     - not kept
     - 0
     - n/a
     - 82,122 (die)
   * - top_route_7
     - top
     - ECO (stopped)
     - 3 setup endpoints failing at SS (after the second route)
     - not kept
     - not kept
     - 0
     - n/a
     - 82,122 (die)
   * - top_route_8
     - top
     - GDS, sign-off
     - +3.6
     - 0
     - +8.4
     - 0
     - 0
     - 82,122 (die)
   * - tile_route_5
     - tile
     - GDS, release
     - +4.5
     - 0
     - +2.9
     - 0
     - 0
     - 4,480 (die)
   * - top_route_9
     - top
     - GDS, release
     - +3.6
     - 0
     - +8.4
     - 0
     - 0
     - 82,122 (die)
   * - top_place_4
     - top
     - placement
     - not reached
     - n/a
     - n/a
     - n/a
     - n/a
     - 82,122 (die)
   * - top_place_5
     - top
     - placement
     - not kept
     - n/a
     - n/a
     - n/a
     - n/a
     - 82,122 (die)
   * - top_place_6
     - top
     - clock tree
     - -193.9
     - not kept
     - +9.7
     - n/a
     - n/a
     - 82,122 (die)
   * - top_place_7
     - top
     - clock tree
     - -35.7
     - not kept
     - +8.2
     - n/a
     - n/a
     - 82,122 (die)
   * - top_place_8
     - top
     - placement
     - not reached
     - n/a
     - n/a
     - n/a
     - n/a
     - 82,122 (die)
   * - top_place_9
     - top
     - placement
     - -266.8
     - -472.7
     - -1.4
     - n/a
     - n/a
     - 82,122 (die)
   * - top_place_10
     - top
     - global route
     - -51.8
     - not kept
     - +5.0
     - 0
     - n/a
     - 82,122 (die)
   * - top_place_11
     - top
     - global route
     - -52.8
     - -113.2
     - +5.2
     - 0
     - n/a
     - 82,122 (die)
   * - top_place_12
     - top
     - global route
     - -47.6
     - -78.3
     - +5.1
     - 0
     - n/a
     - 82,122 (die)
   * - top_route_10
     - top
     - second route of the ECO
     - -13.8 (extracted)
     - not kept
     - +3.5
     - 0
     - 0
     - 82,122 (die)
   * - top_route_11
     - top
     - GDS, sign-off fails
     - -7.8
     - -7.8
     - +6.8
     - 0
     - 0
     - 82,122 (die)
   * - top_route_12
     - top
     - GDS, sign-off's slack fails
     - -6.4
     - -6.4
     - +2.5
     - 0
     - not run
     - 82,122 (die)
   * - top_route_13
     - top
     - global route (copy, withdrawn)
     - -12.5
     - -12.5
     - not kept
     - 0
     - n/a
     - 82,122 (die)
   * - top_route_14
     - top
     - GDS, sign-off
     - +8.3
     - 0
     - +3.8
     - 0
     - 0
     - 82,122 (die)
   * - top_route_15
     - top
     - GDS, sign-off (withdrawn)
     - -8.1
     - -8.1
     - +1.4
     - 0
     - 0
     - 82,122 (die)
   * - top_route_16
     - top
     - GDS, sign-off, release 1.1
     - +6.5
     - 0
     - +3.8
     - 0
     - 0
     - 82,122 (die)
   * - tile_route_6
     - tile
     - GDS, sign-off (``--release``), spares
     - +22.7
     - 0
     - +0.7
     - 0
     - 0
     - 4,480 (die)
   * - top_route_17
     - top
     - GDS, sign-off (fails record and levels), spares
     - +5.2
     - 0
     - +1.3
     - 0
     - 0
     - 82,122 (die)
   * - top_route_18
     - top
     - ECO, stopped before sign-off
     - -67.6 (flow's final report)
     - -606.9
     - not kept
     - 0
     - n/a
     - 82,122 (die)
   * - top_route_19
     - top
     - GDS, stopped before sign-off
     - -12.8 (flow's final report)
     - -12.8
     - not kept
     - 0
     - n/a
     - 82,122 (die)
   * - tile_route_7
     - tile
     - GDS, sign-off (``--release``), release 1.2
     - +4.5
     - 0
     - +2.9
     - 0
     - 0
     - 4,480 (die)
   * - top_route_20
     - top
     - GDS, sign-off (fails slack: hold at FF), first build of 1.2
     - +7.0
     - 0
     - -6.2
     - 0
     - 0
     - 82,122 (die)
   * - top_route_21
     - top
     - ECO with SRAM hold step, sign-off (flat FF fails)
     - +3.4
     - 0
     - +2.6
     - 0
     - 0
     - 82,122 (die)
   * - top_route_22
     - top
     - ECO, hold step over AXI4-Lite inputs, sign-off (flat FF fails)
     - +3.9
     - 0
     - +1.8
     - 0
     - 0
     - 82,122 (die)
   * - top_route_23
     - top
     - GDS, sign-off (``--release``), release 1.2
     - {TOP_SU_SS}
     - 0
     - {TOP_H_FF}
     - 0
     - 0
     - 82,122 (die)
   * - tile_metal_1
     - tile
     - metal-only ECO on tile_route_6, sign-off subset
     - +21.2
     - 0
     - +2.5
     - 0
     - 0
     - 4,480 (die)
   * - top_metal_1
     - top
     - metal-only ECO on top_route_17, sign-off subset
     - +2.8
     - 0
     - +2.8
     - 0
     - 0
     - 82,122 (die)

Records:

- ``tile_place.rst``: the tile from -402 ps to +22.3 ps.
- ``top_place.rst``: the top's first placement, the drain fix, the
  tile-view fault and the placement on the tile's post-tree views.
- ``tile_cts.rst``: the tile's clock trees and the corrected skew reading.
- ``tile_route.rst``: the routed tile, the patches that extraction dropped,
  its sign-off figures, the tile again on the shifted M6 grid, and the tile
  with spare cells (tile_route_6), and the tile of release 1.2
  (tile_route_7).
- ``top_cts.rst``: the top's clock trees, from the delayed AXI4-Lite branch
  to the balanced port registers.
- ``top_route.rst``: the routed top, its router markers on the rotated row,
  the shifted M6 grid that removed them, both runs' sign-off and flat
  timing figures, and the ECOs and sign-off of the top with closed channels
  (top_route_10 to top_route_16, the last the release run of 1.1), the
  tops with spare cells (top_route_17 to top_route_19), and the tops of
  release 1.2 with the ECO's hold step (top_route_20 to top_route_23).
- ``top_channels.rst``: the channels between the tiles closed to cells, from
  top_place_4 to top_place_12.
- ``top_ir.rst``: the static IR drop at SS with the chip's bumps as the top's
  sources, from 86.4 um per rail down to a bump over every strap pair.
- ``release.rst``: the release runs, tile_route_5 and top_route_9 (1.0) and
  top_route_16 on the same tile (1.1), with both levels' verdicts and the
  own checks, release 1.2 (tile_route_7, top_route_23), and the spare-cell
  builds (not released).
- ``metal_eco.rst``: the metal-only ECO stage and its trials on spare cells.
- ``signoff.csv``: the figures that sign-off compares on its next run.
- ``mutant_base.rst``: the bench failed on the design as Yosys reads it.

Pictures: ``idg_tile_place.png`` and ``idg_top_place.png`` (placed),
``idg_tile.png`` and ``idg_top.png`` (routed, supply mesh left out), and
``idg_tile_spares.png`` (tile_route_6) and ``idg_top_route_17_spares.png``
(the spare groups in red, from ``make spare-maps``; the top's places of
top_route_17 were replaced after it).

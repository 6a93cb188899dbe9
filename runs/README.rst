Runs
====

Each row is one run of the flow that decided something. Timing is at SS
(0.63 V, 100 C) with 5% OCV and 27 ps setup uncertainty, with ideal clocks
before the clock tree and placement parasitics. Hold is at FF, before hold repair except in tile_cts_1.
Nothing has been routed yet, so overflow and DRC counts do not exist. The
SRAM Liberty is typical only, so every figure that crosses a macro is an
estimate.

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

Records:

- ``tile_place.rst``: the tile from -402 ps to +22.3 ps.
- ``top_place.rst``: the top's first placement, the drain fix, the
  tile-view fault and the placement on the tile's post-tree views.
- ``tile_cts.rst``: the tile's first clock tree.
- ``mutant_base.rst``: the bench failed on the design as Yosys reads it.

Pictures: ``idg_tile_place.png`` (placed tile, 66.888 x 66.984 um) and
``idg_top_place.png`` (placed top, 327.402 x 248.670 um, standard cells too
small to show at this scale).

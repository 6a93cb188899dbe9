Top routing
===========

top_route_1
-----------

The first routed ``idg_top`` went from the tree of top_cts_5 through global
routing with repair, detailed routing, fill, extraction and the GDS stream,
at eight threads, on the views of the routed tile (tile_route_1). Global
routing ended with no overflow at 10% usage and setup at +0.3 ps. A first
detailed routing on the tree of top_cts_4 was stopped after ten iterations
(35 minutes), because it stood at 2,741 violations and lost only a few a
pass. The router is now stopped after sixteen iterations on the top, and
this run ended at 2,732.

::

    [INFO DRT-0199]   Number of violations = 10196.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 4017.    (iteration 1)
    [INFO DRT-0199]   Number of violations = 2835.    (iteration 4)
    [INFO DRT-0199]   Number of violations = 2732.    (iteration 16)

Nearly all of them sit on the abutments of the rotated row, where the chain
pins of ``u_tile4`` to ``u_tile7`` face each other:

::

    violation type: Short     srcs: net:fwd_vis\[492\] inst:u_tile6
        bbox = (178.2290, 232.0000) - (178.3440, 232.0320) on Layer M6
    violation type: Short     srcs: net:fwd_vis\[492\] net:VDD
        bbox = (178.2400, 231.9490) - (178.2720, 232.0430) on Layer M7

Cause: with the platform's tracks (M4 at 12 nm on a 48 nm pitch, M6 at
16 nm on 64 nm) a tile turned by 180 degrees cannot keep both its M4 and
its M6 pins on the top's tracks. The floorplan kept M4, so the rotated
row's M6 chain pins sat 24 nm off the M6 tracks (measured by
check-chain-pins), and the router reached them with jogs that short to the
tiles' obstructions and to the M7 straps above. Fix for the next pass: M6
moves to a 20 nm offset at both levels, which makes M4 and M6 agree modulo
8 nm. The tile's height (66.984 um) already meets the rotation rule on both
layers with that offset, so the outline stays.

Sign-off of top_route_1 (the whole run, build/signoff/idg_top):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first item
   * - slack, setup, func, SS
     - FAIL
     - -26.2 ps, 50 endpoints, inside ``post``
   * - slack, hold, func, FF
     - FAIL
     - -36.4 ps, 512 endpoints, stream inputs into the SRAM data pins
   * - clocks, port registers
     - FAIL
     - 63.3 ps from the mean at SS (44.5 ps allowed), 9 of 201
   * - clocks, slew at TT
     - FAIL
     - 219.7 ps (60 ps allowed), 115 of 2,758 pins, one leaf of ``post``
   * - electrical
     - FAIL
     - 9.8 ns of slew on one tie-low net with 203 loads
   * - routing, lvs
     - FAIL
     - the router's markers above, one short through VDD
   * - structure, crossings
     - FAIL, then PASS
     - two constant response bits, 48 ignored visibility bits and the two
       reset synchronizers needed their entries, added after this run
   * - placement, size, equiv, grid, parasitics, corners, constrained,
       exceptions, sdc, power, macros, bench, coverage
     - PASS
     -

The hold misses into the SRAMs were left by the flow's repair, which holds
SS and FF in one session. There the generated ``axil_clk`` mixes the two
corners, and hold repair met paths into the AXI4-Lite registers at -170 ps
that do not exist with FF alone, stopped with RSZ-0064 and inserted one
buffer. Read with FF alone after global routing, the AXI4-Lite paths had
+8.8 ps.

Flat timing (``make flat-timing``) on top_route_1 and tile_route_1:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
     - skew (ps)
     - tile insertion (ps)
   * - func, SS
     - -28.0
     - -16.4
     - 244.7
     - 236.0 to 247.2
   * - func, FF
     - +216.4
     - -30.8
     - 186.8
     - 140.9 to 147.1
   * - shift, SS
     - +337.1
     - -17.4
     - 244.7
     - 236.0 to 247.2
   * - shift, FF
     - +547.3
     - -30.1
     - 186.8
     - 140.9 to 147.1

The skew runs over every register and SRAM clock pin, tiles included. The
top's own registers are spread by the tree builder, which balances them
against the tiles' inner registers only as a group, so the 100 ps target is
far off. Not checked: antennas (the kit has no rules).

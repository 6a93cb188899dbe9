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

top_route_2
-----------

The top was built again from synthesis on tile_route_2, with M6 on the
shifted grid at both levels (row 2 rose by 2.16 um to the next origin that
keeps its M4 and M6 chain pins on track, and the die grew to 327.402 x
250.830 um), one tie cell for each of the 203 loads of the former single
tie-low cell, and leaf clusters of 30 um at most. check-chain-pins then found
every one of the 3,248 tile pins on a top track. The router converged in six
iterations and 27 minutes:

::

    [INFO DRT-0199]   Number of violations = 6493.
    [INFO DRT-0199]   Number of violations = 467.
    [INFO DRT-0199]   Number of violations = 262.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Check
     - top_route_1
     - top_route_2
   * - routing
     - FAIL, 2,732 router markers
     - PASS
   * - lvs
     - FAIL, one short through VDD
     - PASS
   * - electrical
     - FAIL, 9.8 ns on the tie net
     - PASS
   * - setup, func, SS
     - -26.2 ps, 50 endpoints
     - -20.0 ps, 16 endpoints
   * - hold, worst of both modes, FF
     - -36.9 ps, 572 endpoints
     - -23.2 ps, 140 endpoints
   * - port registers from their mean
     - 63.3 ps at SS (FAIL)
     - PASS
   * - clock slew at TT
     - 219.7 ps, 115 pins
     - 203.1 ps, 105 pins
   * - drc
     - FAIL, 108 markers at the same abutments
     - PASS (172 of 858 windows)
   * - static IR drop
     - 1.49%
     - 0.74%
   * - power
     - 197.3 mW
     - 196.9 mW

Flat timing on top_route_2 and tile_route_2:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
     - skew (ps)
     - tile insertion (ps)
   * - func, SS
     - -21.7
     - -20.2
     - 136.5
     - 236.3 to 249.0
   * - func, FF
     - +180.5
     - -18.3
     - 114.7
     - 140.8 to 148.1
   * - shift, SS
     - +318.8
     - -20.2
     - 136.5
     - 236.3 to 249.0
   * - shift, FF
     - +536.1
     - -18.3
     - 114.7
     - 140.8 to 148.1

The remaining setup misses lie inside ``post``, and the hold misses on scan
hops inside ``post`` and on the AXI4-Lite write data, which the flow's hold
repair, run with SS and FF in one session, did not reach. The 105 ``post``
clock pins with 203 ps of slew at TT hang on leaves that the 30 um cluster
limit did not shorten. Not checked: antennas (the kit has no rules).

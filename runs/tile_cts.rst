Tile clock tree
===============

tile_cts_1
----------

The first clock tree of ``idg_tile`` (stage ``4_cts``, not yet used for the
tile's views) was built on tile_place_3 with a BUFx12 root, BUFx4 to BUFx12
branches, M5 wire estimates, the constraints read again with the tree marked
as built, and setup then hold repair.

::

    instances 21242
    setup_wns_ss 7.9
    setup_tns_ss 0.0
    hold_wns_ff -14.3
    [INFO RSZ-0046] Found 1019 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 182 hold buffers.

Latency at SS runs from 109 ps to 259 ps (within the 350 ps insertion
target), with 150 ps of skew between the gated and free branches. The hold
misses left are ``ret_in_valid`` into the return flops: the input's -40 ps
minimum delay counts from the mean arrival at the port registers (121 ps at
FF), while the return flops are clocked at 149 ps, so the mean sits early.
The same paths keep only +16.5 ps of setup at SS, so hold buffers worth
14 ps at FF (about 30 ps at SS) would break setup. The window has to come
from the clock, not from more repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile_place_3
     - tile_cts_1
   * - WNS at SS (ps)
     - +22.3
     - +7.9
   * - hold at FF (ps)
     - -40.5
     - -14.3
   * - instances
     - 18,878
     - 21,242

Next: balance the port registers' branch against the mean, or repair the
return input's hold with delay cells on the select, before the views are
taken from this stage. Not checked: routing, the views, the top against them.

tile_cts_2
----------

The chain ports' hold budget was split again before this run. The launch tile
now keeps its chain outputs steady for 30 ps after its mean clock arrival
(output minimum -30 ps) and the capture tile accepts a change 10 ps before
its own (input minimum -10 ps). The tolerated skew between two tiles stays at
40 ps. The tree itself was built with the same settings as tile_cts_1.

::

    instances 20799
    setup_wns_ss 6.5
    setup_tns_ss 0.0
    hold_wns_ff 9.9
    [INFO RSZ-0046] Found 1019 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1596 hold buffers.

The 150 ps of skew read in tile_cts_1 was not skew. It came from
``report_clock_latency`` with both corners loaded, which gives the minimum at
FF (109 ps) and the maximum at SS (259 ps). Listed by register group at SS
alone, every register of the tile is clocked between 224 ps and 259 ps, a
spread of 35 ps. The clock gates' own clock pins sit earlier, at 112 ps to
170 ps, which is expected. Sign-off later read 35.9 ps of skew on the routed
tile (tile_route_1).

.. list-table::
   :header-rows: 1

   * - Figure
     - tile_cts_1
     - tile_cts_2
   * - WNS at SS (ps)
     - +7.9
     - +6.5
   * - hold at FF after repair (ps)
     - -14.3
     - +9.9
   * - hold buffers
     - 182
     - 1,596

Top channels
============

Release 1.0 set the tile rows 8 um apart and then raised row 2 to the next
origin that lay on the top's site rows and on the M4 and M6 chain-pin tracks
at once. That lattice repeats every 8.64 um, so the channel between the rows
was 10.78 um, above the 10 um that the specification allows between abutting
tiles. Nothing kept cells out of it, and the placer drew flops, a clock gate
and buffers of ``post`` and the return bus into it.

The runs below moved the rows onto the chain-pin lattice alone (0.192 um) and
closed every channel to cells. Up to top_place_10 they were made on the
tile's post-tree views (the views that CI uses), from the floorplan to the
clock tree or global routing, to judge each step before the release run.
Timing is the flow's own at SS with placement or global-route parasitics.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - Change
     - Result
   * - top_place_4
     - rows on the chain-pin lattice, one hard blockage over each channel
     - spine channel 8.088 um; legalization failed on 46 cells (DPL-0036)
   * - top_place_5
     - legalizer reach of 160 um in x and 90 um in y
     - legal, largest move 89.1 um; row check failed on 88 well ties under
       the blockages (DPL-0004)
   * - top_place_6
     - blockages cut around the well ties, and around the spine once it is
       built and fixed
     - after the tree setup -193.9 ps at SS on 37 endpoints
   * - top_place_7
     - spine fed along the channel; tiles' scan nets left unbuffered from
       pin to port
     - after the tree -35.7 ps, scan outputs of ``u_tile3`` and ``u_tile4``;
       832 ps of slew at the port (estimate)
   * - top_place_8
     - a fixed buffer for each tile scan pin in the strip below row 1
     - repair resized fixed buffers into each other (DPL-0005); marked
       dont-touch instead, they stopped timing-driven placement (RSZ-3006)
   * - top_place_9
     - each such buffer keeps 2 um of its row
     - placement -266.8 ps, scan output of ``u_tile4``
   * - top_place_10
     - scan ports beside the strip below row 1
     - placement +16.2 ps, after the tree +4.4 ps; global route 0 overflow,
       -51.8 ps on two scan outputs
   * - top_place_11
     - end tiles' scan buffers beside the pin in the west and U-turn columns
       (final tile views)
     - global route -52.8 ps; a fixed buffer resized by repair overlapped a
       locked neighbour (DPL-0033)
   * - top_place_12
     - a fixed chain of repeaters every 60 um for the east tiles' scan
       outputs; scan buffers fixed only through global placement
     - global route -47.6 ps, 41 to 55 ps a stage on M2 and M3
   * - top_route_10
     - resistance-aware global routing of the 2% most critical nets
     - global route -5.0 ps; routed with no violation; ECO in
       ``top_route.rst``
   * - top_route_11
     - the same on the final tile views, in the release build folder
     - sign-off fails on LVS wells and setup at SS (-7.8 ps); flat timing
       -47.1 ps at SS; ``top_route.rst``

Legalization
------------

With the channels closed, a repeater that repair places over a tile, or a
cell that global placement leaves at a channel's edge, has no free site
within the legalizer's default reach of about 27 um. In top_place_4 these
were three tile reset copies, the repeaters of long wires and some buffers of
timing-driven placement. The top now gives the legalizer a reach of 200 um in
x and 120 um in y (``LEGALIZE_REACH_UM``). The largest move was 89.1 um in
top_place_5 and 88.6 um in top_place_10.

A fixed cell under a hard blockage fails the legalizer's row check, so the
well ties of the channel rows failed top_place_5. ``flow/top/channels.tcl``
now cuts the blockages around every fixed cell in a channel, at the
floorplan around the well ties and in the tree stage around the spine.

Clock spine
-----------

In top_place_6 the root wire from the west pin to the spine was repeated by
the tree's wire repair, and its buffers were legalized out of the channel.
The spine now has feed buffers of its own, BUFx12 every 50 um from the
channel's west end to its root (three here), fixed in the channel like the
rest of the spine. The tree step's balance added delay buffers ahead of the
spine when the tiles arrived early (three to five here), and those are fixed
in the channel too. The channel check counts each of them as a spine buffer
only when it drives nothing but spine buffers and tile clock pins.

Scan pins of the tiles
----------------------

Each tile has ten signal pins on its north edge, all facing the spine
channel. The reset, scan-enable and tile-ID pins met their budgets with
their drivers legalized outside the channels (reset setup +67 ps or more in
top_place_6). The scan pins did not:

::

    top_place_6, after the tree, setup at SS
     1   57.4  299.5  482.3  881.0 ^ u_tile3/scan_out[0] (idg_tile)
     1   43.0   37.1  165.5 1058.5 v wire4962/Y (BUFx16f_ASAP7_75t_SL)
     1    7.8   36.7  198.3 1256.8 v wire4961/Y (BUFx16f_ASAP7_75t_SL)
                            -193.9   slack (VIOLATED)

The repeaters were placed on the straight line from the pin to the west
edge and legalized out of the channel, up to 89 um away. Left unbuffered
(top_place_7), the tile's weak scan output drove 57 fF. The fix has three
parts:

- Each scan pin of a tile has a buffer of its own, fixed outside the
  channels, and the wire to the pin is marked so that no repair buffers it.
- The scan ports moved from beside row 2 to beside the strip below row 1,
  so that the rest of each net runs along the strip, where its repeaters
  stand on legal sites (top_place_10: placement from -266.8 to +16.2 ps).
- Global routing led the wire from an end tile's pin around the tile,
  through the U-turn column or a row channel on M2 and M3, about 140 um to a
  buffer in the strip. The end tiles' buffers now stand in the west and
  U-turn columns beside the pin, about 30 um along the channel.

::

    top_place_10, global route, setup at SS
     1   24.6  121.3  438.3  824.6 v u_tile4/scan_out[0] (idg_tile)
     1    2.6   19.9   90.2  914.7 v scanbuf_u_tile4_scan_out_0/Y (BUFx6f_ASAP7_75t_SL)
                             -52.0   slack (VIOLATED)

The end tiles' buffers took the tile side of the path from 121 ps of slew
to 38 ps, but the rest of the way to the west edge, about 400 um, then
carried the loss (top_place_11). Fixed repeaters every 60 um along it did
not help while the global router laid them on M2 and M3 (top_place_12). With
resistance-aware layer assignment of the 2% most critical nets, the router
lifted these nets to M6 and M7:

::

    scan output net of u_tile4, global-route guides by layer (um)
    default             M2 27  M3 71  M4 32  M5 7
    resistance-aware    M5 1   M6 59  M7 78

    scan_out[8] at SS, placed top of top_place_10, global routing parasitics
    default            -52.03 ps
    resistance-aware   +17.39 ps

Not checked here: the placements up to top_place_10 and top_route_10 used the
tile's post-tree views, so their figures are not the release's. top_place_11
and top_place_12 ran on the final tile views in the release build folder and
were stopped at global routing.

Later runs on the closed channels (``runs/top_route.rst``): in top_route_12
to top_route_14 the layer assignment above did not hold. The guides of
``u_tile4``'s scan output chain lay partly on M2 and M3 again (top_route_12:
62 um of M2 on one segment), because at the start of global routing those
nets no longer ranked among the 2% most critical on placement estimates.
With the spine's delay buffers gone the tiles clock earlier, and the chain
kept its setup at SS in the top alone (``scan_out[12]`` +17.0 ps at worst in
top_route_12). top_route_13 shows what it costs when the clock offset is
smaller: -12.5 ps on ``scan_out[8]``. The spine channel in top_route_14
holds 10 spine buffers, each against its own well tie, and 98 well ties in
all.

Top placement
=============

top_place_1
-----------

The first placement of ``idg_top`` around the eight tile abstracts and nine
SRAMs read WNS -343.0 ps and TNS -4,131 ps at SS. Only two groups failed, both
in ``drain``:

- ``m_sg_tready`` to ``subgrid_count``, -343 ps on 21 endpoints. The
  handshake arrives 355 ps into the cycle and fed a 32-bit increment.
- ``m_sg_tready`` to ``drained_groups``, -49 ps on 5 endpoints, through the
  read-issue test that counted this cycle's pop.

Fix in the RTL: the last beat is registered before the subgrid count, and the
read-issue test leaves out the current pop. The drain then reads two beats in
three cycles at most, far above the 512 beats a subgrid needs in 16,384
cycles.

The same run showed that synthesis merged the eight per-tile reset flops into
one. They are now eight registers with a keep attribute that synthesis honours.

top_place_2
-----------

::

    instances 29553
    setup_wns_ss 22.3
    setup_tns_ss 0.0
    hold_wns_ff -0.5
    Startpoint: u_post.high_re1[0]$_DFF_P_
    Endpoint: u_post.r_re2[2]$_DFF_P_
                   22.3   slack (MET)

The worst path is ``post``'s saturation test of the rounded 40-bit sum
(N1), a chain of OR gates over the high bits. The top's own logic came to
18,746 cells at synthesis (2,758 flops, 18 clock gates), and the floorplan
check passed: 393 stream pins in order on the south edge, 17 macros in their
orientations with no row within 2 um, four chains of 689 and 690 flops.

Tile view fault
---------------

The tile's timing views are written from the placed tile, before its clock
tree. ``write_timing_model`` then gives the clock pin a
``max_clock_tree_path`` of 711 ps at SS (the unbuffered clock and its gates),
and with the top's ideal clock every arc through a tile pin comes out about
700 ps too good. Marking the clock net ideal in the view session, or setting
its wire RC to zero, did not change the figure. So the placed WNS above is
true for the top's own paths and the SRAMs, but not for paths that start or
end at a tile pin.

For top_place_1 those paths were measured again in a scratch session that
added the 711 ps on the tile clock pins:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack at SS (ps)
   * - U-turn, ``u_tile3`` to ``u_tile4``
     - +403 (tile input slew 52 ps, 210 ps unbuffered)
   * - ``u_tile7`` to the first return stage
     - +553
   * - first to second return stage
     - +646
   * - second return stage to ``post``
     - +323

top_place_3
-----------

The tile's views are now written from its clock tree (tile_cts_1) with the
tree propagated, so that each arc and the clock-tree path carry the same
tree. The view's ``max_clock_tree_path`` is 194 ps at SS and an output arc
such as ``fwd_out_valid`` 345 ps. The top was placed again on these views:

::

    instances 29569
    setup_wns_ss 22.5
    setup_tns_ss 0.0
    hold_wns_ff -0.6
    Startpoint: u_tile3 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_tile4 (rising edge-triggered flip-flop clocked by clk)
     198.4  198.4 v u_tile3/fwd_out_nterm_valid (idg_tile)
      53.6  252.0 v wire4843/Y (BUFx6f_ASAP7_75t_L)
    -145.5  716.5   macro clock tree delay
               386.0   slack (MET)

.. list-table::
   :header-rows: 1

   * - Path
     - top_place_1, compensated by hand (ps)
     - top_place_3 (ps)
   * - U-turn, ``u_tile3`` to ``u_tile4``, setup at SS
     - +403
     - +386
   * - U-turn, hold at FF
     - not measured
     - +229
   * - ``u_tile7`` to the first return stage
     - +553
     - +528.6
   * - first to second return stage
     - +646
     - +662.7
   * - second return stage to ``post``
     - +323
     - +332.4

The worst path of the placed top is again in ``post`` (+22.5 ps), so the
paths through tile pins now carry real figures. Flat timing across all eight
tiles remains the judge of every hop.

Other findings, still open:

- Row 2 (R180) cannot keep both chain layers on track: the M4 and M6 track
  offsets differ by 8 nm modulo 16 nm, so its M6 chain pins sit 8 nm off the
  top's M6 tracks.
- Both return-bus register stages were placed near the west column. A
  placement region for the second stage made global placement diverge, so
  it was removed.

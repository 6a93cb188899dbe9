Tile placement
==============

tile_place_1
------------

The first placement of ``idg_tile`` read -402 ps at SS. The worst paths ran
from the ``tile_id`` strap pins straight into the lanes' pixel-offset
products, so a 450 ps input budget was followed by a multiply in the same
cycle. The 40-bit adders had also been mapped as deep ripple chains, because
ABC aimed at the whole 889 ps period and sees no clock-to-output, setup,
uncertainty, derate or wire.

Fixes: ``tile_id`` is registered inside the tile before any arithmetic,
synthesis maps adders through the Kogge-Stone carry tree with an ABC target
of 500 ps, and placement adds a ``repair_timing -setup`` step with a 20 ps
margin between two legalizations.

tile_place_2
------------

WNS +73.7 ps, TNS 0. The worst paths were ``ret_in_valid`` through the
insertion mux into the return flops (+59 to +74 ps), the one chain input that
is not a bare pin-to-flop path.

The chain budgets were then found not to add up: 450 ps in and 450 ps out
leave ``862 - 450 = 412`` ps inside each tile, and two tiles that used them
would exceed one period before any wire. The output budget became 650 ps,
because every chain output is a bare flop, which leaves 238 ps for the wire
between tiles and their skew.

tile_place_3
------------

With the 650 ps output budget, the lane's phase sum split over two stages and
the per-tile reset copies kept apart at the top:

::

    setup_wns_ss 22.3
    setup_tns_ss 0.0
    hold_wns_ff -40.5
    Startpoint: fwd_out_nterm[0]$_DFF_P_
    Endpoint: fwd_out_nterm[0] (output port clocked by clk)
       72.8   72.8 ^ fwd_out_nterm[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
       33.0  105.8 v _18929_/Y (INVx1_ASAP7_75t_R)
     -650.0  212.0   output external delay
               22.3   slack (MET)

The worst register-to-register path has +62.0 ps. The hold figure is the
-40 ps input minimum delay going straight into flops, which the clock tree
stage repairs.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile_place_2
     - tile_place_3
   * - WNS at SS (ps)
     - +73.7 (output budget 450 ps)
     - +22.3 (output budget 650 ps)
   * - cells at synthesis
     - 17,251
     - 17,346 (2,421 flops, 22 clock gates)
   * - placed instances
     - 18,952
     - 18,878
   * - SLVT share of placed cells
     - 8.2%
     - 7.2%

The floorplan check passed on tile_place_3: 57.91% starting utilization
(2,427.6 um2 of cells in a 4,192.0 um2 core), 416 pins on their edges and
layers, 203 east/west pairs with 0.000 um offset, 2,421 scan flops in two
chains of 1,210 and 1,211.

Not checked here: clock tree, hold repair, routing.

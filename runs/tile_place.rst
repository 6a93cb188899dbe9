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

With the 650 ps output budget and the lane's phase sum split over two stages:

::

    setup_wns_ss 20.5
    setup_tns_ss 0.0
    hold_wns_ff -40.5
    Startpoint: fwd_out_vis[42]$_DFF_P_
    Endpoint: fwd_out_vis[42] (output port clocked by clk)
       94.8   94.8 v fwd_out_vis[42]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
       17.9  112.7 ^ _19935_/Y (INVx1_ASAP7_75t_SL)
     -650.0  212.0   output external delay
               20.5   slack (MET)

The worst internal register-to-register path has +79.1 ps. The hold figure is
the -40 ps input minimum delay going straight into flops, which the clock
tree stage repairs.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile_place_2
     - tile_place_3
   * - WNS at SS (ps)
     - +73.7
     - +20.5 (output budget 650 ps)
   * - placed instances
     - 18,952
     - 18,972
   * - SLVT share of placed cells
     - 8.2%
     - 8.2%

The floorplan check passed on tile_place_3: 58.08% starting utilization,
416 pins on their edges and layers, 203 east/west pairs with 0.000 um offset,
2,216 scan flops in two chains of 1,108.

Not checked here: clock tree, hold repair, routing.

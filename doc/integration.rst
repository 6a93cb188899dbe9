=============================
Vouvray-IDG integration notes
=============================

Vouvray-IDG is delivered as one hard macro, ``idg_top``, and our imaging
processor places eight of them beside its FFT engines and HBM controllers.
The macro contains eight placed copies of the hardened tile ``idg_tile``,
nine SRAMs of the ASAP7 platform, three 128-bit AXI4-Stream ports and a
32-bit AXI4-Lite register file. It runs at 1.125 GHz (889 ps) in functional
mode and at 200 MHz in scan shift. What is seen at the ports and registers is
specified in *Vouvray-IDG interface*, and the floorplan, clocking and budgets
in *Vouvray-IDG plan*.

Both levels are signed off (SIGNOFF PASS with ``--release``). The figures
below come from the release run of 1.2, top_route_23 on the tile of
tile_route_7, at commit 97ecf60 (runs/release.rst, Release 1.2), and from
the checks made on those databases. Each one names its source. The tile is
that of release 1.1, and its LEF is byte for byte the same; figures that
name top_route_16 or tile_route_5 were read on release 1.1 and hold for the
same pins and outline. Release 1.0
(commit 09a247f) has the same outline, south edge and pin order; it differs
in the west edge's offsets and in the channel between the tile rows (see
`Placement and abutment`_).

Outline and pins
================

Both outlines are fixed at RTL freeze. We read them from the routed databases
and the abstracts.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - Width (um)
     - Height (um)
     - Source
   * - ``idg_top``
     - 327.402
     - 250.830
     - top_route_16
   * - ``idg_tile``
     - 66.888
     - 66.984
     - tile_route_5

Every signal pin of ``idg_top`` is a 0.4 um deep shape at the die edge. The
north and east edges carry no pins. Offsets run from the west end of the
south edge and from the south end of the west edge.

.. list-table:: Pins of idg_top (top_route_16, pin order of the hand-off)
   :header-rows: 1
   :widths: 10 8 8 22 52

   * - Edge
     - Layer
     - Pins
     - Offsets (um)
     - Content
   * - south
     - M5
     - 131
     - 36.684 to 103.884
     - ``s_vis``, with ``tdata`` from bit 0 to 127, then ``tvalid``,
       ``tready`` and ``tlast``
   * - south
     - M5
     - 131
     - 128.892 to 196.620
     - ``s_scr`` in the same order
   * - south
     - M5
     - 131
     - 246.252 to 312.060
     - ``m_sg`` in the same order
   * - west
     - M4
     - 41
     - 87.180 to 102.540
     - ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
   * - west
     - M4
     - 106
     - 110.556 to 171.036
     - AXI4-Lite slave
   * - west
     - M4
     - 4
     - 174.588 to 177.612
     - ``rst_n``, ``axil_rst_n``, ``axil_phase``, ``clk``

Within a stream the pins stand 0.48 um apart. The data mover neighbour must
place its pins in the same order and at the same offsets, so that every
stream wire runs straight across the abutment. The hand-off carries the full
list with each pin's side, layer and offset (see `Views`_), and the script
that writes it fails when the south edge breaks this order.

The tile's pins matter only to those who use its views. Its chain pins
(``fwd_in_*``, ``ret_in_*`` west, ``fwd_out_*``, ``ret_out_*`` east) alternate
between M4 and M6, 102 and 101 pins on each edge, and each east pin sits at
the offset of its west partner. The other ten pins lie on the north edge on
M5, between 28.620 and 37.260 um.

Placement and abutment
======================

- The data mover abuts the south edge. The stream budgets assume an
  abutting neighbour.
- The abstract obstructs M1 to M9 and the threshold-voltage implant layers
  from the origin to (325.242, 248.693) um. We ask that no chip wire crosses
  the block on any layer, including the strips between that box and the
  outline.
- The block needs no halo of its own, because every pin lies at the die edge.
  The channels between the tiles (2.232 um in a row, 8.088 um between the
  rows, and the 10.818 um U-turn column) are inside the outline, and no
  standard cell stands in them but the clock spine's buffers and their well
  ties (top_route_16, ``make check-channels``).
- The pin order above holds for the block placed in R0.
- Release 1.0 had the west edge's scan ports at 185.436 to 208.476 um, the
  AXI4-Lite port at 107.676 to 168.156 um and the resets, phase and clock at
  173.052 to 176.028 um. Its channel between the tile rows was 10.78 um
  wide, above the 10 um that the specification allows between abutting
  tiles, and held standard cells of the top besides the clock spine (flops,
  a clock gate and buffers of ``post`` and the return bus). Release 1.1
  keeps the outline, the south edge and the pin order.

Power
=====

The block's supplies ``VDD`` and ``VSS`` are pins on M9. There are 15 pairs
of straps, 1.6 um wide, with ``VSS`` at 3.36 um and ``VDD`` at 5.36 um from
the west edge and a pair every 21.6 um after that. They run from 2.151 to
248.679 um, so they stop short of the north and south edges. The block's own
M8 mesh has the same width and pitch and is covered by the obstruction.

- The chip feeds the block from above, through V9 from bump pads over the
  straps. The chip's own M8 and M9 mesh stops at the outline, because the
  straps do not reach the edge.
- The tiles and the SRAMs draw from the block's mesh inside the macro.

The block needs a bump over every strap pair. The bumps stand on a 21.6 um
grid, each centred where an M8 pair crosses an M9 pair, at x = 5.16 + 21.6 i
and y = 5.16 + 21.6 j um from the south-west corner (i from 0 to 14, j from
0 to 11). VDD and VSS alternate as a checkerboard, with VDD where i + j is
even. Each pad is at least 10 um square, so that it covers both straps of its
pair and its own net's crossing. Coarser bumps leave the block above its
share: on a 43.2 um grid the top drops 3.9% on VDD and 4.3% on VSS.

The specification allows 3% static drop on each rail at SS, at the workload's
power with 4 mW for each SRAM. The block's sign-off allows 2.5% at the top
level, fed from the bumps above, and 0.5% inside each tile, fed at its M6
pins. The drop in the bumps, the package and the chip up
to the pads is outside the block's figure, and the chip's share is the 3%
less the drops of both levels, which add (1.89% at the top and 0.44% in a
tile leave 0.67%).

.. list-table:: Static IR drop at SS
   :header-rows: 1
   :widths: 20 20 30 30

   * - Level
     - Limit
     - Measured
     - Run
   * - ``idg_top``
     - 2.5%
     - VDD 1.79% (11.3 mV), VSS 1.89% (11.9 mV)
     - top_route_23, signoff ir, bump sources
   * - ``idg_tile``
     - 0.5%
     - VDD 0.40% (2.49 mV), VSS 0.44% (2.77 mV)
     - tile_route_7, signoff ir, M6 pins as sources

Clock
=====

``clk`` enters on the west edge on M4 and feeds one tree built inside the
block. The chip's tree builder balances to the block with the clock-tree
path of the Liberty view. The AXI4-Lite clock ``axil_clk`` is not a port. The
block forms it from ``clk`` with a clock gate opened by ``axil_phase``, so
it rises on the master's edges, and its registers hang on the same tree.
The chip's clock controller drives ``axil_phase`` as specified in
*Vouvray-IDG interface*, section AXI4-Lite clock, and must keep it toggling
while the host uses the AXI4-Lite port or applies ``axil_rst_n``.

.. list-table:: Clock insertion
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure (rising edge)
     - SS
     - FF
     - Source
   * - ``clk`` to the block's clock sinks, view's clock-tree path
     - 236.0 to 485.2 ps
     - 145.8 to 297.3 ps
     - top_route_16 views (release 1.1)
   * - tile insertion, from the first clock cell inside a tile to its
       latest register
     - 235.4 to 235.5 ps
     - 139.9 ps
     - top_route_23, flat timing
   * - skew across the tiles and the top
     - 67.8 ps
     - 51.7 ps
     - top_route_23, flat timing

The clock sinks of the view include the tile clock pins, with each tile's
own tree behind them, and the SRAM clock pins. The specification allows
350 ps of tile insertion and 100 ps of skew, and both are met.

Resets
======

Both resets are asynchronous at the pins and are synchronized inside.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - Resets
     - Minimum length
   * - ``rst_n``
     - every ``clk`` unit, the tiles included
     - 8 ``clk`` cycles
   * - ``axil_rst_n``
     - the AXI4-Lite slave and ``CTRL.run``
     - 4 ``axil_clk`` cycles (8 ``clk`` cycles), with ``axil_phase``
       toggling

- ``rst_n`` must also reset the neighbours' stream endpoints, the senders
  of ``s_vis`` and ``s_scr`` and the receiver of ``m_sg``. After a core
  reset the first beat on each stream starts a new packet, so a packet that
  was half sent must not continue.
- The AXI4-Lite master must be reset with ``axil_rst_n``, because a
  transaction in progress is dropped.

What each reset does alone is specified in *Vouvray-IDG interface*, section
Resets.

Port budgets
============

Port delays count from the mean clock arrival at the block's own port
registers, with 27 ps of setup and 8 ps of hold uncertainty, 5% OCV on cells
and nets and 10% on the SRAMs. At the top, inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs carry 4 fF.

.. list-table:: idg_top, func (``clk`` 889 ps, ``axil_clk`` 1,778 ps)
   :header-rows: 1
   :widths: 38 14 24 24

   * - Ports
     - Clock
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
   * - ``s_vis_*``, ``s_scr_*``, ``m_sg_*``
     - ``clk``
     - 355, 0
     - 355, 0
   * - ``axil_phase``, ``scan_en``, ``scan_in``
     - ``clk``
     - 355, 0
     -
   * - ``scan_out``
     - ``clk``
     -
     - 355, 0
   * - ``s_axil_*``
     - ``axil_clk``
     - 890, 0
     - 890, 0

.. list-table:: idg_top, shift (``clk`` 5,000 ps)
   :header-rows: 1
   :widths: 38 14 24 24

   * - Ports
     - Clock
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
   * - ``scan_en``, ``scan_in``
     - ``clk``
     - 1,000, 0
     -
   * - ``scan_out``
     - ``clk``
     -
     - 1,000, 0
   * - ``s_vis_*``, ``s_scr_*``, ``m_sg_*``, ``axil_phase``
     - ``clk``
     - 355, 0
     - 355, 0
   * - ``s_axil_*``
     - ``clk``
     - 890, 0
     - 890, 0

The reset pins have no budget of their own. In both modes the block keeps
the wire from each reset pin to the first stage of its synchronizer within
889 ps, with no hold check. ``scan_en`` is held at 0 in ``func``.

.. list-table:: idg_tile, both modes (``clk`` 889 ps in func, 5,000 ps in shift)
   :header-rows: 1
   :widths: 46 27 27

   * - Ports
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
   * - ``fwd_in_*``, ``ret_in_*``
     - 450, -10
     -
   * - ``fwd_out_*``, ``ret_out_*``
     -
     - 650, -30
   * - ``rst``, ``tile_id``, ``scan_en``, ``scan_in``
     - 450, 0
     -
   * - ``scan_out``
     -
     - 450 (func) or 1,000 (shift), 0

Scan
====

Scan is full, with 20 chains at the top. Chain ``2t+c`` is chain ``c`` of
``u_tile<t>``, and chains 16 to 19 hold the top's own flops. Every flop
shifts on ``clk`` with ``scan_en`` high, so there are no lockup latches, and
every chain is non-inverting.

.. list-table:: Chain lengths (check-scan on tile_route_5 and top_route_16)
   :header-rows: 1
   :widths: 40 30 30

   * - Chains
     - Flops
     - Owner
   * - even chains 0 to 14
     - 1,210
     - tile chain 0
   * - odd chains 1 to 15
     - 1,211
     - tile chain 1
   * - 16 and 18
     - 689
     - top
   * - 17 and 19
     - 690
     - top

A full load therefore takes 1,211 shift cycles.

Views
=====

``make handoff`` builds both levels to GDS and their views where they are
missing, then gathers the hand-off in ``build/handoff``. ``make
handoff-files`` gathers from the build as it stands and fails on a missing
file. Nothing there is committed. ``MANIFEST.tsv`` lists every file with its
level, corner or mode, SHA-256, run and commit.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - View
     - Files of each level
     - Content
   * - GDS
     - ``LEVEL.gds``
     - final layout. The top's GDS holds the tiles, and the SRAMs as empty
       cells, because the kit has no layout for them
   * - LEF
     - ``LEVEL.lef``
     - abstract with pins, obstructions and supply pins
   * - Liberty
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing model of the ``func`` mode, one file per corner. Shift
       timing at the chip rests on the budgets above
   * - netlist
     - ``LEVEL.v``
     - final Verilog netlist with the scan chains stitched
   * - SPEF
     - ``LEVEL.spef``
     - extracted parasitics. One file serves every corner, because the kit
       has one set of extraction rules
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode
   * - pin order
     - ``LEVEL_pins.tsv``
     - every signal pin with its direction, side, layer and offset, and the
       partner of each tile chain pin
   * - views check
     - ``LEVEL_views_ss.tsv``, ``LEVEL_views_ff.tsv``
     - the Liberty view against the routed database, port by port

The SDC files source ``/opt/signoff/sdc.tcl``, the helper of the sign-off
command that places the port delays at the mean clock arrival of the port
registers. A flow that reads them needs it installed, or the figures of the
tables above in its place.

The views check times the routed database at each corner with its SPEF and
compares it with the Liberty view of that corner. At the top it compares the
clock to output of every stream, AXI4-Lite and scan output and the setup and
hold of every stream and AXI4-Lite input. In the tile it compares every
chain pin and ``scan_out``. The tolerance and its reason are given in
*Vouvray-IDG plan*, section Hand-off views. The check also reports what a
user of the views cannot see, and on tile_route_7 and top_route_23 it found
the following.

- The tile's view gives its inputs scalar setup and hold constraints, so a
  slow edge at a tile pin costs more inside the tile than the top sees
  through the view. Flat timing judges the wires between the tiles.
- The Liberty views carry no OCV. The user's derates reach the clock to
  output, but not the setup and hold values, which leave out up to the
  figures below. Hops between tiles are covered by flat timing.
- Each output has one clock-to-output arc, the late one, which the user also
  takes for hold.
- The view of ``idg_top`` times the AXI4-Lite ports on ``clk``. The timing
  model keeps only arcs from clocks on ports, and ``axil_clk`` is generated
  inside the block, so the view is written with the AXI4-Lite registers on
  ``clk`` through the ``clock_div`` gate. Its setup and hold on those ports
  therefore hold for one ``clk`` cycle, and a chip that times the port on
  its own divided clock may allow two.

.. list-table:: What the Liberty views leave out (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - tile SS
     - tile FF
     - top SS
     - top FF
   * - OCV on setup, at most
     - 27.6
     - 17.5
     - 42.8
     - 25.8
   * - OCV on hold, at most
     - 19.3
     - 10.5
     - 39.0
     - 21.8
   * - clock to output above the early arrival, at most
     - 21.4
     - 10.8
     - 149.9
     - 86.8

Every compared figure of the views lay within the 2 ps tolerance of its
routed database: 1,222 at each corner of the tile and 1,478 at each corner
of the top (``make handoff``, release run of 1.2).

Spare cells
===========

Release 1.2 holds no spare cells. The spare-cell stage and the metal-only ECO
stage (*Vouvray-IDG plan*, section Spare cells) stay in the repository,
built only with ``SPARES=1``, and were last built at commit 779a848.

Estimates from the SRAM models
==============================

The SRAMs' Liberty is typical only, so the SRAM timing carries a 10% derate
at every corner. These figures rest on it and are estimates:

- every arc of the ``idg_top`` views whose path starts or ends at an SRAM,
  among them the setup and hold of the stream inputs that write the banks;
- the block's power and static drop, which take 4 mW for each SRAM.

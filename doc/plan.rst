================
Vouvray-IDG plan
================

Vouvray-IDG is the image-domain gridder of our imaging processor, a hard macro
on ASAP7 at 1.125 GHz (889 ps). It is built as eight copies of one hardened
tile (``idg_tile``) under a top level (``idg_top``) that holds the nine SRAMs,
the three streams and the control. We plan about 216,000 placed cells, 25,000
in each tile and 16,000 of the top's own. The behaviour at the ports and
registers is specified in *Vouvray-IDG interface*. This plan adds the
structure, the clocking, the floorplan, the power grid and the budgets that
the flow works to.

Figures marked *estimate* are hand figures from the kit's Liberty or from the
cell counts, and figures that rest on the SRAMs' Liberty are estimates in any
case, because it is typical-only. Figures that the flow measures go in
`Measured figures`_ and are empty until it has run.

Units and levels
================

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Unit
     - Level
     - Function
   * - ``idg_lane``
     - tile
     - phase, quarter-wave table, complex multiply, 40-bit accumulate with
       clear
   * - ``idg_tile``
     - tile
     - one stage of each chain, ``LANES`` lanes, return insertion, clock gates
   * - ``clock_div``
     - top
     - ``axil_clk`` as a gated branch of ``clk``, opened by ``axil_phase``
   * - ``axil_regs``
     - top
     - AXI4-Lite slave and register file on ``axil_clk``
   * - ``vis_in``
     - top
     - visibility ingress, header check, writes the visibility banks
   * - ``scr_in``
     - top
     - screen ingress, writes the screen banks
   * - ``feeder``
     - top
     - pass sequencer and n-term arbiter, drives the forward chain
   * - ``post``
     - top
     - end of the return chain, rounding, screen products, accumulator
       read-add-write of pixel pairs
   * - ``drain``
     - top
     - reads the accumulators onto the subgrid stream
   * - wrappers
     - both
     - ``sram_256x128``, ``sram_64x256``, ``clock_gate``, ``sync_reset``

The instances at the top are ``u_tile0`` to ``u_tile7``, ``u_clock_div``,
``u_axil_regs``, ``u_vis_in``, ``u_scr_in``, ``u_feeder``, ``u_post`` and
``u_drain``, with the SRAMs listed under `Memories`_.

``LANES`` is 2. With one lane a tile a pass takes 32,768 cycles and misses the
throughput target, so ``LANES = 1`` is synthesized once for its cell count
only.

Chains
======

Both chains run west to east through a tile in its own frame, with exactly one
register stage a tile, and both are flop to flop between tiles. The forward
chain (111 bits) carries one visibility a cycle and the n-term deliveries. The
return chain (92 bits) carries the lane sums. The bit fields and the tile's
rules are in *Vouvray-IDG interface*, section The tiles.

- The forward chain leaves the feeder in the west column, enters ``u_tile0``
  and runs east through row 1. It turns north in the U-turn column at the east
  end and runs west through row 2, which is rotated by 180 degrees, to
  ``u_tile7``.
- The return chain starts idle at ``u_tile0`` and follows the same path. It
  leaves ``u_tile7`` into the west column, where it is registered, and reaches
  ``post`` at the east end of the SRAM band over a bus of about 400 um on M6
  with repeaters.
- The return input is the one chain input that does not go straight to a
  flop. It passes the 2:1 insertion select first, and the tile's input budget
  covers it.

The broadcast from the visibility SRAM to the last tile takes at most 11
cycles: the SRAM read, the feeder's output register, eight tile stages and one
spare, which the feeder may spend on a register in the west column ahead of
``u_tile0``. Sums of a group leave ``u_tile7`` within about 24 cycles of the
first, and a group lasts at least 32, so the return chain always has slack.

Memories
========

All nine memories are single-port macros of the ASAP7 platform, reached only
through the wrappers. Their Liberty is typical-only, so their timing carries a
10% derate.

.. list-table::
   :header-rows: 1
   :widths: 28 20 16 36

   * - Instances
     - Macro
     - Size (um)
     - Use
   * - ``u_vis0``, ``u_vis1``
     - fakeram_256x128
     - 16.72 x 84.0
     - visibilities of a pass, ping-pong
   * - ``u_scr_p0``, ``u_scr_p1``, ``u_scr_q0``, ``u_scr_q1``
     - fakeram_256x128
     - 16.72 x 84.0
     - station screens, ping-pong per pass
   * - ``u_acc0``, ``u_acc1``
     - fakeram_256x128
     - 16.72 x 84.0
     - subgrid accumulators, pixels 0 to 511 and 512 to 1023
   * - ``u_nterm``
     - fakeram7_64x256
     - 33.25 x 46.8
     - n-term table, one word a group, written over AXI4-Lite

Both macros have their signal pins on M4 along one edge and their supply
stripes on M4 across the macro, and both obstruct M1 to M4. The platform ships only an empty stub for
fakeram7_64x256, so we write its behavioural model (a write replaces the word,
and a read in a write cycle returns the old word).

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 12 18 38 32

   * - Mode
     - ``clk``
     - ``axil_clk``
     - ``scan_en``
   * - ``func``
     - 889 ps
     - 1,778 ps, generated on the ``clock_div`` gate output, edges 1 2 5
     - 0 by case analysis
   * - ``shift``
     - 5 ns
     - not defined, the gate passes every ``clk`` edge
     - a timed input

``axil_clk`` is divided inside the block because an outside divider would sit
35 to 90 ps behind ``clk`` and share no tree with it, which nothing budgets.
The gate opens for one ``clk`` pulse in every two cycles, so its output rises
with ``clk`` edge 1, falls with edge 2 (the next falling edge) and rises again
at edge 5. We therefore define it with ``-edges {1 2 5}``. A
``-divide_by 2`` clock would fall at edge 3, a rising edge of ``clk`` that the
gate never produces. The clock is placed on the gate's output pin, so its path
shares the ``clk`` tree up to the gate and the tree builder balances it with
everything else.

``scan_en`` is set to 0 by case analysis in ``func`` only, where the chip
holds it low. In ``shift`` it stays a timed input because OpenSTA passes no
edge through a clock gate whose test enable is held at 1, which would leave
every gated register and its scan hop untimed. Its own paths to the gates'
enable pins are timed in ``shift``.

Clock tree
----------

``clk`` enters on the west edge and runs as a balanced spine along the channel
between the two tile rows. Every tile has its clock pin on its own north edge,
so all eight face the spine. Each tile builds its own tree with at most 350 ps
of insertion. The top's tree is balanced to the tile flops, and the skew
across all tiles and the top stays within 100 ps at both corners. The SRAM
clock pins are connected to the register tree after clock tree synthesis.
Clock gates are placed by the ``clock_gate`` wrapper wherever a register group
has an enable.

The tree is built by OpenROAD's tree builder at both levels, with a BUFx12
root, BUFx4 to BUFx12 branches and M5 wire estimates. At the top, steps of
our own surround it:

- The SRAM and tile clock pins leave the clock net before the tree is built.
  The tree builder would put them on one macro tree and clock the SRAMs well
  before the registers that they talk to.
- ``axil_clk`` is not defined while the tree is built, so that the
  ``clock_div`` gate is balanced like every other gated branch. With the
  generated clock defined, the tree builder delayed its branch by about
  500 ps through a string of twenty delay buffers.
- After the tree, the sinks of every leaf net are regrouped in 30 um squares
  of at most 24, clock gates included. The tree builder forms sink clusters
  only on nets of about 200 sinks and more, so post's gated branches had
  leaves driving registers up to 118 um apart.
- The eight tile clock pins hang on a spine of seven BUFx12 along the channel
  between the rows, one buffer for each pair of tiles. BUFx12 feed buffers
  every 50 um carry the clock from the channel's west end to the spine's
  root. Every spine buffer is fixed on the channel's rows with a well tie
  abutting its east side in the same row, and the channel's blockages are
  cut around both, because the channel is closed to every other cell and
  so its rows get no fill that would join the buffer's n-well to the rows'
  own ties.
- Every branch of the top's own tree gets delay buffers up to the later of
  its latest leaf and the tile pin arrival plus the clock-tree path of the
  tile's timing view, so that the top's registers and SRAMs are balanced to
  the tiles' inner registers. The delay shared by all leaves of a branch is
  added once, ahead of the branch. The spine itself takes no delay buffers:
  on placement estimates the top's leaves come out later than routed by
  about 56 ps at SS (late arrivals) and the spine by about 24 ps
  (top_route_12), so delay buffers that met the estimate put the tiles' registers after the top's
  (top_route_11, 94.3 ps of skew in flat timing).
- Every SRAM and every register at a stream or AXI4-Lite port that lies more
  than 20 ps from the mean arrival of those registers is then moved to a
  leaf that arrives within 20 ps of it, or gets one to three buffers of its
  own.

Scan
----

Scan is full. Every flop is a scan flop, stitched by location in the flow into
two chains a tile and four at the top (``scan_in[2t+c]`` for chain ``c`` of
tile ``t``, ``scan_in[19:16]`` at the top). In ``shift`` every flop is clocked
by ``clk`` through the same tree, so no lockup latches are needed.

Floorplan
=========

::

    north
    +--------+-----------+-----------+-----------+-----------+----+
    |        | T7  R180  | T6  R180  | T5  R180  | T4  R180  |    |
    |  west  |--------------- clock spine channel -----------| U  |
    |  col   | T0  R0    | T1  R0    | T2  R0    | T3  R0    |    |
    +--------+-----------+-----------+-----------+-----------+----+
    | nterm  | vis0 vis1 | scr_p0 scr_p1 scr_q0 scr_q1 | acc0 acc1 |
    | feeder | vis_in    | scr_in                      | post drain|
    +-------------------------------------------------------------+
    south pins, west to east: visibility, screen, subgrid

Tile
----

We take 0.13 um2 as the mean cell area of this datapath-heavy netlist (a scan
flop is 0.36 um2, a full adder 0.20, a two-input NAND 0.06). At the starting
utilization of 58% a tile of 25,000 cells needs::

    25,000 x 0.13 um2 / 0.58 = 5,603 um2,   side 74.9 um

We start with a square tile of 278 rows of 0.27 um and 1,390 sites of
0.054 um, 75.06 x 75.06 um. The size is fixed from the first synthesis.

A tile has 203 chain pins on each of its east and west edges (111 forward,
92 return), on M4 and M6, each east pin within one track of its west
partner's offset. With half of them on each layer at a pitch of 0.192 um
(four M4 tracks, three M6 tracks), each layer needs about 20 um of the 75 um
edge. Its other 10 signal pins
(``clk``, ``rst``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``,
``tile_id[2:0]``) lie on its own north edge on M5.

Channels
--------

- Tiles in a row abut across 2 um channels, so a chain hop inside a row is a
  straight wire of a few microns. Aligned to the sites and the M5 pins, they
  come out at 2.232 um.
- The two rows are 8 um apart at least. Row 2 lies against the top of the
  core and row 1 one channel below it. A tile is a hard macro with its own
  rows and rails, so its origin follows only the M4 and M6 tracks of its
  chain pins, whose common lattice repeats every 0.192 um, and each row moves
  down to the first origin on that lattice. The channel between the rows is
  8.088 um.
- Every channel is plain. Hard blockages keep the placer and every repair,
  tree and ECO step out of the channels. The spine channel holds the clock
  spine's buffers, each fixed there by the clock tree step against a well
  tie of its own, and the well ties of its rows. The reset, scan-enable, tile-ID and scan wires of the tiles cross
  it as wires. Each scan pin of a tile has a buffer of its own outside the
  channels: in the west column and the U-turn column for the end tiles, in
  the strip right below row 1 for the others. The wire from that buffer to
  the pin is left out of every repair, because a repeater on it would have
  to stand in the channel. The global router lays no wire over a tile, so
  these wires climb the channels between the tiles on M3, up to about
  140 um; the ECO resizes each buffer weaker than a BUFx12f to one before
  the second route (top_route_16).
- The U-turn column at the east end is 10.818 um wide from the tiles to the
  die edge. The U-turn wire from ``u_tile3`` to ``u_tile4`` is ``158 - 2y``
  um long for a chain pin ``y`` um above the tile's own south edge, plus the
  width of the column. We budget its worst case of about 158 um, so any pin
  band works, and a band nearer the spine shortens it.
- ``make check-channels`` measures every channel on the final database and
  lists every standard cell that overlaps one. It fails above 10 um and on
  any cell other than a spine buffer, a well tie, fill or decap.

Release 1.0 placed row 2 at the next origin on the top's site rows and on the
chain-pin tracks at once. That lattice repeats every 8.64 um, so its channel
was 10.78 um, and it had no blockage there, so the placer drew flops and
buffers of ``post`` and the return bus into it.

Outline
-------

The outline follows from the tile rows, the two columns and the SRAM band.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Width
     - um
   * - west column (``u_nterm`` 33.25, its pin channel 6, halos 4)
     - 44
   * - four tiles
     - 300.2
   * - three channels in a row
     - 6
   * - U-turn column
     - 10
   * - total
     - 360

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Height
     - um
   * - south strip for the stream port registers
     - 15
   * - halos above and below the SRAMs
     - 4
   * - SRAMs standing upright
     - 84
   * - channel between the band and row 1
     - 4
   * - two tile rows
     - 150.1
   * - channel between the rows
     - 8
   * - total
     - 265

The starting outline is therefore about 360 x 265 um. The top's own cells
(16,000 x 0.13 um2, about 2,100 um2) fill only a small part of it, because
its size is set by the tile rows and the 84 um SRAMs. The west column needs
only about 20 um for its logic and the 203 chain wires that turn there. It is
made 44 um wide so that ``u_nterm`` fits below it at the west end of the band.
The outline is fixed at RTL freeze at 327.402 x 250.830 um. With the rows
8.088 um apart, row 1 starts at 106.560 um and row 2 at 181.632 um, which
leaves a strip of 20.4 um between the SRAM band and row 1.

SRAM band
---------

The eight 256x128 macros stand upright in facing pairs that share one pin
channel of 6 um. The western macro of a pair is mirrored so that its pins
face east, and the eastern one keeps its pins on the west. ``u_nterm`` is
mirrored the same way and has a pin channel of its own. From west to east the
band holds ``u_nterm``, the visibility pair, the two screen pairs and the
accumulator pair, in the order of the stream pins below them. The logic of
each unit sits beside the macros it serves: ``feeder`` and ``vis_in`` by
``u_nterm`` and the visibility pair, ``scr_in`` by the screen pairs, ``post``
and ``drain`` at the east end by the accumulators.

The west column holds the clock and reset entry, ``clock_div``,
``axil_regs``, the feeder's last stage and the end of the return chain.

Pins
----

- South edge: the 393 stream pins in the data mover's order, as given in
  *Vouvray-IDG interface*, section Stream pin order. Each stream's pins are
  centred below the banks it uses.
- West edge: from the SRAM band up, the scan ports beside the strip below
  row 1, the AXI4-Lite port beside row 1, then ``rst_n``, ``axil_rst_n``,
  ``axil_phase`` and ``clk`` at the spine channel. The tiles' scan pins are
  buffered in and beside that strip, so their nets run along it to the edge.

Routing layers
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Signals
     - Supplies
   * - tile
     - M1 to M6. Chain pins on M4 and M6, north pins on M5
     - M1 and M2 rails, M5 and M6 straps, pins on M6
   * - top
     - M1 to M7. Stream buses cross the band on M5 and M7, the return bus on
       M6
     - M8 and M9 mesh, M7 vias, M5 and M6 straps

Both levels use the platform's tracks except on M6, which runs at an offset of
20 nm in place of 16 nm on its 64 nm pitch. M4 (12 nm on 48 nm) and M6 then
agree modulo 8 nm, which a tile turned by 180 degrees needs to keep its chain
pins on both layers on the top's tracks. The tile's height meets the turn on
both layers: it equals twice the offset modulo the pitch, 24 nm modulo 48 nm
and 40 nm modulo 64 nm.

Power plan
==========

- A tile has M1 and M2 rails, M5 and M6 straps and its supply pins on M6, with
  nothing above.
- The top has an M8 and M9 mesh. It reaches its own standard cells through M7
  vias, placed with a cut pitch, onto M5 and M6 straps over every area of the
  top's cells, whose M1 and M2 rails they feed. M8 alone would meet the rails
  only where it lies exactly above one.
- Each tile gets a macro grid for its orientation, because the rotated row
  reverses the order of every VDD and VSS pair of M6 pins, and one pattern
  cannot land on the right net in both rows.
- The SRAMs get M5 straps over their M4 supply pins.

The specification allows 3% static drop on each rail at SS (0.63 V, 100 C).
The drops of the two levels add, so we share the limit out as 0.5% inside a
tile and 2.5% at the top, taking 4 mW for each SRAM. A tile is fed by the
top's grid at its M6 pins on every strap, so those pins are its sources in
sign-off. The top is fed by the chip's bumps, so its sources are the M9 strap
segments under each bump pad:

- Bumps stand on a 21.6 um grid, the strap pitch, each over the point where
  an M8 pair crosses an M9 pair. VDD and VSS alternate as a checkerboard.
- Pads are 10 um square, so each covers both straps of its pair and its own
  net's crossing, where the mesh takes the current.
- ``make idg_top-bumps`` writes the feed points along the M9 strap under each
  pad into the top's sign-off configuration.

A hand estimate with one source point a bump at a 50 um pitch gave about
2.7% at the top. The sign-off runs bear out that coarse bumps miss. The M8
and M9 straps are 1.6 um wide, and the path from the straps down into the
tiles takes about 1.6% by itself, which leaves the spread from the bumps
less than a point. Only a bump over every strap pair meets the share, with
1.79% on VDD and 1.89% on VSS at the top, against 3.9% and 4.3% on a
43.2 um grid. With the tile's 0.40% and 0.44% the two levels stay within 3%
(run record *Static IR drop from the bumps*). A coarser bump pitch would
need wider M8 and M9 straps.

Budgets
=======

Top ports
---------

Port delays count from the mean clock arrival at the port registers, with no
minimum delay other than 0.

.. list-table::
   :header-rows: 1
   :widths: 36 14 18 32

   * - Ports
     - Mode
     - Max delay
     - Left inside the block
   * - streams, ``axil_phase``, scan ports
     - ``func``
     - 355 ps, ``clk``
     - 889 - 355 - 27 = 507 ps
   * - AXI4-Lite
     - ``func``
     - 890 ps, ``axil_clk``
     - 1,778 - 890 - 27 = 861 ps
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - ``shift``
     - 1,000 ps, ``clk``
     - 5,000 - 1,000 - 27 = 3,973 ps

The uncertainty is 27 ps for setup and 8 ps for hold in both modes. Cells and
nets carry 5% early and late derates, and the SRAMs 10%. Setup is checked at
SS (0.63 V, 100 C) and hold at SS and FF.

Chain hop
---------

A chain hop runs from a flop in one tile to a flop in the next, each behind
its own tile's tree. Both ends are the same tile design, so their insertion
delays cancel apart from the skew. At SS, with figures taken from the kit's
Liberty for an RVT scan flop and buffer (estimates):

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Setup at SS
     - ps
   * - clock to output of the launch flop
     - 90
   * - wire, flop to east pin, 2 um channel, west pin to flop
     - 25
   * - hold pads
     - 150
   * - setup of the capture flop
     - 45
   * - 5% derate on the data path
     - 15
   * - hop
     - 325
   * - setup uncertainty
     - 27
   * - skew between tiles
     - 100
   * - total
     - 452
   * - slack against 889 ps
     - 437

The hold pads come from the fast corner. At FF the capture tile's clock may
arrive up to about 40 ps after the launch tile's, so the data must take:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Hold at FF
     - ps
   * - skew, capture clock late
     - 40
   * - hold time of the capture flop
     - 10
   * - hold uncertainty
     - 8
   * - required delay, pin to flop
     - 58

The launch flop's clock to output at FF (about 35 ps) counts against this
only up to the 30 ps that the tile's output minimum promises. About 60 ps of pads at FF are about 150 ps at SS,
because a buffer is about two to two and a half times slower there.

Tile ports
----------

The tile's port budgets are derived from the hop, against the mean clock
arrival at the tile's own port registers. They split one period between the
launch tile, the wire and the capture tile, so that two tiles that each meet
their own budgets also meet the hop.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Ports
     - Max
     - Min
     - Note
   * - ``fwd_in_*``, ``ret_in_*``
     - 450 ps
     - -10 ps
     - hold budget for tile-to-tile skew, with the output minimum
   * - ``fwd_out_*``, ``ret_out_*``
     - 650 ps
     - -30 ps
     - outputs hold for 30 ps after the mean clock
   * - ``rst``, ``tile_id``, ``scan_en``, ``scan_in``
     - 450 ps
     - 0
     - ``tile_id`` is a static strap but stays constrained
   * - ``scan_out``
     - 450 ps (``func``), 1,000 ps (``shift``)
     - 0
     -

With 27 ps of uncertainty, 862 ps of the period are usable. An output budget
of 650 ps leaves ``862 - 650 = 212`` ps inside the launch tile, for clock to
output and the buffer to the pin (about 107 ps, estimate). An input budget of
450 ps leaves ``862 - 450 = 412`` ps inside the capture tile, for the pin
buffer, the return insertion mux, hold pads and setup (about 237 ps,
estimate). The two inside shares add up to 624 ps, which leaves

::

    862 - 212 - 412 = 238 ps

for the wire between two tiles and the skew between their trees. An abutted
hop needs a few picoseconds and the repeated U-turn about 60 to 80 ps, so the
skew may reach about 150 ps before a hop fails. The output side takes the
larger share because every chain output is a bare flop, while the return input
carries the insertion mux and the hold pads.

The two minimum delays share the hold budget of a hop. The launch tile keeps
its chain outputs steady for 30 ps after its own mean clock arrival (an output
minimum of -30 ps), and the capture tile accepts a change 10 ps before its own
(an input minimum of -10 ps), so the capture tile's clock may arrive up to
40 ps after the launch tile's. The launch flop's clock to output at FF (about
35 ps) and its output buffer cover the 30 ps. A first split of 0 and -40 ps
gave the launch side no credit, and the capture tile then needed about 14 ps
of hold pads at FF on the return insertion mux, whose select keeps only
16.5 ps of setup at SS (tile_cts_1). The flat timing run across all eight
tiles remains the check of every hop.

Long wires
----------

- The U-turn hop (at most about 158 um) is repeated at the top. We expect 60
  to 80 ps at SS, which the outside shares above include, and it helps hold.
- The return bus (about 400 um on M6) is the longest wire. Its two register
  stages are described under `Return bus`_.
- The SRAM read paths rest on a typical-only model. A read takes 218 ps at TT,
  240 ps with the 10% derate, and the accumulator read, saturating add and
  write setup come to about 450 ps (estimate).

Return bus
----------

The return chain leaves ``u_tile7`` in the west column and reaches ``post``
at the screen and accumulator SRAMs over about 400 um of M6. Unrepeated, the
wire would have about 165 ps of RC, so it is repeated about every 100 um
(about 350 repeaters). Two register stages of 92 flops each carry it, and
each adds one cycle to the drain release:

- ``ret_west_*`` behind ``u_ret_west_gate`` takes the return output of
  ``u_tile7`` in the west column.
- ``ret_post_*`` behind ``u_ret_post_gate`` drives the first stage of
  ``post`` and the read address and enable of the four screen SRAMs, so it
  belongs at the input of ``post``.

The wire then runs from register to register between the two stages. Launch,
wire, setup and derate come to about 350 ps against 862 ps (estimate).

We measured the placement on the routed top of top_route_2 and the slack in
the flat timing run with the tiles of tile_route_2. Positions are the 10th to
90th percentile of the flops' centres, and wire is the routed length of a
bit's net after the stage, repeaters included. Hold is the same in ``func``
and ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 22 24 18 12 12 12

   * - Hop
     - Launch flops placed at (um)
     - Wire, mean and largest (um)
     - Hold at FF (ps)
     - Hold at SS (ps)
     - Setup at SS (ps)
   * - ``u_tile7`` to ``ret_west``
     - return pins at x 42.6, y 182 to 212
     - 10, 126
     - 38.1
     - 75.0
     - 524.4
   * - ``ret_west`` to ``ret_post``
     - x 37 to 46, y 177 to 209
     - 9, 67
     - 22.7
     - 57.3
     - 568.3
   * - ``ret_post`` to ``post``
     - x 38 to 72, y 175 to 208
     - 23, 283
     - 1.9
     - 60.0
     - 333.1

``ret_west`` is placed right, against the return pins of ``u_tile7``.
``ret_post`` is not. It sits within about 10 um of ``ret_west``, so the hop
between the stages spends a whole cycle on 9 um of wire, and the distance to
``post`` falls on the paths behind ``ret_post``. The worst of them runs from
``ret_post_parity_q`` to the enable of ``u_scr_q1``, about 220 um away, on a
net of 283 um with eleven repeaters. The placer then drew the first two sum
stages of ``post`` (``high_re1``, ``high_im1``, ``r_re2``, ``r_im2``) into the
spine channel at x 50 to 86 um, 120 to 147 um from their clock gates
``u_post.u_gate1`` and ``u_post.u_gate2`` at the SRAM band. The leaf net of
``u_post.u_gate1`` there has 165 ps of slew at FF and 55 ps of wire delay, and
the hold path from ``ret_post`` into ``high_re1`` keeps 1.9 ps only behind
eight hold buffers. The bus meets setup and hold at both corners in both
modes, so this placement does not fail sign-off, but it leaves the second
stage without its purpose.

With the channels closed (top_route_11, and top_route_14 on the same placement), the placer puts ``post`` by the
screen and accumulator SRAMs (10th to 90th percentile x 133 to 241 um, y 28
to 103 um) and ``drain`` by the accumulators (x 220 to 288 um). Flat timing
at FF holds the last tile's exit into ``post`` by +43.4 ps. ``ret_post``
still stands beside ``ret_west`` in the west column (x 35.5 to 39.1 um).

We tried the placement that the second stage was meant to have. Its flops
and clock gate were fixed in the strip between the SRAM band and row 1, over
the gap between the two screen pairs (x 154 to 166 um, y 88 to 102 um), in
run top_route_4. The scan chains are stitched by location, and chain 19 then
ended in that strip, about 160 um from ``scan_out[19]`` on the west edge. That
output missed setup by 67 ps at SS after global routing, and repair could not
close it, so the run was stopped before detailed routing and the placement
withdrawn. Moving the stage needs the chain ends kept near the west edge
first.

A second try fixed the same 93 cells in the same strip on the floorplan of
the closed channels (run top_route_13, a copy stopped after global routing).
The placer then put ``ret_west`` at the foot of the west column (x 43 to
59 um, y 94 to 103 um) and ``post`` at x 163 to 277 um, and the return hops
kept +469.5, +613.4 and +427.8 ps at SS on placement estimates. The chain
ends stayed near their ports. But after global routing ``scan_out[8]`` from
``u_tile4`` missed setup at SS by 12.5 ps: four of the seven 60 um segments
of its repeater chain lay on M2 (40 to 49 ps each, against 29 ps on M4 and
M6). At the start of global routing those nets ranked about 1,400th of
27,182 by slack, outside the 2% that the resistance-aware router lifts, and
a copy with 10% left them on M2 as well. The scan ports of the east tiles
then had no clock offset that met both ways (``scan_in[6]`` +7.1 ps), so
the try was withdrawn. Moving the stage needs the east tiles' scan output
chains held on M4 or above first.

The stage therefore stays where the placer puts it. The bus meets setup and
hold at both corners in both modes with the figures above, and the short hop
into ``post`` is held by its hold buffers. The flat timing run reports every
hop of the bus, so a later placement that breaks it is seen there.

SLVT share
----------

At most 32% of the cells may be SLVT, at both levels: 8,000 cells in a tile of
25,000 and 5,120 at the top. Synthesis maps to RVT and the repair steps may
use faster cells within that share. The tightest loop, the lane's 40-bit
accumulate with clear, comes to about 400 ps at SS on RVT (clock to output,
a prefix adder, the clear select and setup, estimate), so we expect the share
to stay well below the limit.

Spare cells
-----------

Built with ``SPARES=1``, both levels carry groups of spare cells, so that a late
functional fix can be wired in the metal layers alone, with the cells, their
places and the fill unchanged. The spares are not RTL: the global placement
stage inserts them (``flow/spares.tcl``), and the RTL stays frozen.
Release 1.2 is built without them: its repairs come first, and the spare
groups wait for a later release (README, open list).

**Mix of one group.** 20 cells, 9.4 um of row, laid widest first over four
rows (about 2.6 by 1.1 um):

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Kind
     - Cell
     - Use
   * - two inverters
     - ``INVx2``, ``INVx4``
     - inversion, a mux select, a stronger driver
   * - two buffers
     - ``BUFx2``, ``BUFx4``
     - re-driving a net, a hold delay
   * - two-input gates
     - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - 
   * - complex gates
     - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 
   * - parity
     - ``XOR2x1``, ``XNOR2x1``
     - 
   * - 2:1 mux
     - ``AO22x1`` with a spare inverter on the select
     - the kit has no mux cell
   * - two scan flops
     - ``SDFHx1``, as the design's own
     - a new state bit
   * - two tie cells
     - ``TIEHIx1``, ``TIELOx1``
     - a constant
   * - holding tie
     - ``TIELOx1``
     - holds every spare input of the group

Every cell is low Vt, the design's primary flavour (its flops, ties and port
buffers are low Vt too), in the smallest drive that the flow may use (the
platform's ``xp`` drives are barred). A fix of three spare gates with 30 um
of wire into the first and out of the last (5.2 fF each) takes 85 ps at SS
with 5% OCV (``NAND2x1``, ``AOI22x1`` and ``INVx2``: 37.8, 20.2 and 27.4 ps;
OpenSTA on the kit's SS Liberty, wire resistance left out); the same gates in
super-low Vt would save 14 ps. A register-to-register path through such a
fix arrives 173 ps after the clock and meets 889 ps with about 650 ps to
spare. Spliced into an existing path, a fix therefore needs about 100 ps of
setup slack at SS on that path (the 85 ps of the gates and some wire
resistance). Most paths of either level have that; the lanes' accumulate
loops and the chain hops are among those that do not.

**How they are held.** Every input of a spare gate and the flops' data
inputs sit on the group's holding tie (net ``spare_gNN_lo``), and every
output is open. The spare flops are stitched into the scan chains with the
design's own flops, so full scan holds and a flop taken later is already
scanned, and their scan enable is ``scan_en``. They hang on the level's clock
like its other registers and the tree builder takes them in, so a fix that
takes one needs no new clock branch: it moves the data input from the tie to
the new logic in metal. Each spare cell is placed ``FIRM``, so no
legalization moves it; the gates and ties are ``dont_touch``, and so is the
holding net. The flops are not, because the tree builder reconnects their
clock pins and the hold repair their scan inputs, and both stop on a
``dont_touch`` cell; the flow's own Vt swaps skip every spare by name.
``make check-spares`` shows on the final database that none was taken,
moved, resized or removed.

A clock gate of their own, with its enable tied off and its test enable on
``scan_en``, was tried first and dropped: OpenSTA reads such a gate's output
as a constant even with the test enable free, so the flow left the spare
flops untimed (no clock arrival at the tree stage of the first trial), and
their scan hops would have had no hold repair.

Clock power: each spare flop adds a clock pin of 0.49 fF and its share of a
leaf wire to the tree, and the flop's own clock power; its data input is
tied, so nothing else toggles. OpenSTA's ``report_power`` on the tile's
tree stage (TT, tile_route_6) gives the 32 spare flops 58.5 uW, 1.8 uW each,
almost all of it internal clock power: 0.36% of the tile's 16.1 mW, and about
77 uW for the top's 42. The spare gates and ties draw leakage only.

**Where they stand.**

- Tile: 16 groups on a grid of four by four over the core, each at the
  middle of its cell of the grid (the outer centres 8.1 um from the core's
  edges). A group goes to the nearest free place of its size (at most 12 um
  away), clear of the well ties. The groups take about 2.5 um\ :sup:`2`
  each, 1.0% of the core in all. The placement was read before routing
  (``make spare-maps``; runs/tile_route.rst, tile_route_6): the lanes'
  accumulate registers fill the upper middle of the core, and five groups
  stand among them (12 to 59 accumulate registers within 5 um of g09, g10,
  g13, g14 and g15); the chain stage registers stand in a column in the
  middle and along the south, beside g01, g05, g10 and g14. The cells of the
  tile's near-critical setup paths (under 100 ps at SS) cluster around the
  south-west groups g00 to g04, on the return chain's select, which is the
  tile's worst path with or without spares. A group is 9.4 um of row in a
  block of about 2.4 by 1.1 um, placed before legalization, so the
  legalizer moves the cells that it covers by a few sites; the tile's slack
  after global routing (+13.3 ps) and at sign-off (+22.7 ps) came out above
  release 1.1's (+10.1 and +4.5 ps), so no group was moved off a loop.
- Top: 21 groups at places that ``scripts/spare_places.py`` chose greedily
  for a reach of 25 um to a group's centre over the registers of the placed
  top, dropping a place within 3 um of an earlier one (``flow/top.mk`` lists
  them). The registers come from the placed database of the first spare-cell build:
  the places that the first build used, chosen for 27 um on release 1.1's
  placed top, left one register of ``drain`` 35.1 um from its nearest group
  once the top was placed on the tile with spares (runs/top_route.rst,
  top_route_17). The spare stage comes after global placement, so the
  registers' places at global placement do not depend on the spares. The
  groups stand in the strip below row 1, in the west column beside the
  register file, the feeder and the reset logic, and in the gaps between the
  SRAM pairs beside ``post`` and ``drain``, where those units' registers
  stand. None stands in a channel between tiles or within the hull of the
  tiles, over an SRAM or its 2 um halo, or on the clock spine's sites
  (all in the channel between the rows).
- Stage: after global placement and before the chains are stitched, so that
  the spare flops join the chains, and before legalization and the tree, so
  that the other cells are legalized around them.

**Reach.** The largest Manhattan distance from any register of the level to
the nearest group in which a flop and a spare of every kind are free,
counted to the farthest of those cells: the plan's figures are 18 um in the
tile and 30 um at the top. A grid of four by four reaches 16.2 um to a group's
centre in the tile; the four rows of a group add about 1.5 um. Five by four
groups would reach about 16 um, but for 2.1% of the cells; the grid of four
by four keeps the spares at 1.6% of the tile's cells (320 of about 20,300) and
the top at 1.7% (420 of about 25,300). Both counts are in each level's cell
figures.

Cell estimates
--------------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Tile (estimate)
     - Cells
   * - lane: phase products and sum
     - 2,000
   * - lane: quarter-wave table, two reads a cycle
     - 1,500
   * - lane: complex multiply, four 16 x 14 products
     - 5,500
   * - lane: accumulators, holding register, pipeline flops
     - 2,500
   * - two lanes
     - 23,000
   * - chain stages, return select, clock gates
     - 2,000
   * - tile
     - 25,000

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Top's own logic (estimate)
     - Cells
   * - ``post``
     - 8,000
   * - ``feeder``
     - 1,500
   * - ``vis_in`` and ``scr_in``
     - 2,000
   * - ``drain``
     - 1,000
   * - ``axil_regs``, ``clock_div``, synchronizers
     - 1,500
   * - return bus registers and repeaters
     - 1,000
   * - stream port registers and buffers
     - 1,000
   * - top
     - 16,000

``post`` takes one sum a cycle in bursts of 16. At full rate its products need
eight wide multipliers, which is the least certain figure here. Eight tiles and
the top come to 216,000 cells.

Measured figures
================

We measured these at the first synthesis and at placement (runs tile_place_3
and top_place_3). ``LANES`` stays at 2. One lane a tile is the only other
choice, and it misses the 16,384-cycle throughput and lies further from the
cell estimate. The tile came out smaller than planned, so its outline shrank
with the 58% starting utilization, and the top's outline followed the tiles.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Figure
     - Plan
     - Measured
   * - cells per tile, ``LANES = 2``, first synthesis
     - 25,000
     - 17,251
   * - cells per tile, ``LANES = 1`` (count only)
     -
     - 9,085
   * - ``LANES`` chosen
     - 2
     - 2
   * - cells per tile, current synthesis
     - 25,000
     - 17,346 (2,421 flops, 22 clock gates)
   * - top's own cells, synthesis
     - 16,000
     - 18,746 (2,758 flops, 18 clock gates)
   * - total cells, synthesis
     - 216,000
     - 157,514
   * - total instances, placed, before the clock trees
     - 216,000
     - 180,593
   * - SLVT share of placed cells, tile and top
     - at most 32%
     - 7.2% and 3.0%
   * - tile outline (um)
     - 75.06 x 75.06
     - 66.888 x 66.984
   * - top outline (um), from top_route_2 on
     - 360 x 265
     - 327.402 x 250.830

Hand-off views
==============

The Liberty view of each level is checked against its routed database at SS
and FF (``make handoff-files``). The database is timed at one corner with its
extracted parasitics, under the SDC with which the view was written, and the
view is read by OpenSTA as the only cell of a netlist with the same ports and
output loads. We compare the clock to output of every output, and the setup
and hold of every input that the check covers. They must agree within 2 ps.

The timing model leaves the SDC's derates out of every arc, so the database is
timed without them for the comparison. Setup and hold are then scalars taken
from the same paths and agree to 0.001 ps. Clock to output is a table indexed
by load only. At the 4 fF load the view interpolates between its points at
2.88 and 5.76 fF, and it adds the load to the driver as a lumped capacitance
where the database sees it behind the port wire. Together these came to at
most 0.8 ps on tile_route_2 and top_route_2, and 2 ps leaves room for a longer
output wire. A view of another corner differs by far more, and a table moved
by 50 ps fails.

RTL freeze
==========

The RTL is frozen at the first full pass through routing, at the RTL of
commit c65a7f1, which this pass routed at both levels unchanged. A later
change to ``rtl/`` needs a reason from a report, a review or a failing test,
and the commit that makes it names that reason.

Release 1.2 changes the top's RTL for four faults seen at the ports of
release 1.1, each with a bench run that fails without the change: the
feeder's return spacing (17 and 19 cycles), its drain interlock after a pass
with *last*, the preamble on the edge of ``CTRL.run``, and the register
file's address bits 1:0. The tile's RTL is unchanged since the freeze.

The die outlines are fixed from this pass's floorplans. The top's height
includes the 2.16 um that row 2 rose when M6 moved to its shifted grid, so
that the rotated row's chain pins stay on track (see Routing layers):

.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Area (um2)
   * - ``idg_tile``
     - 66.888
     - 66.984
     - 4,480.4
   * - ``idg_top``
     - 327.402
     - 250.830
     - 82,122.2

Top clock tree
==============

The top's tree was built five times before it was routed. Each run started
from the same kind of placement on the tile's views and ran OpenROAD's tree
builder with a BUFx12 root, BUFx4 to BUFx12 branches and M5 wire estimates,
followed by setup and hold repair. The figures below come from the flow's
session, which holds SS and FF together. Hold in that session is not
trustworthy for ``axil_clk``, because a generated clock's latency mixes the
two corners (slow capture against a fast launch). Hold was therefore read
again with FF alone where it mattered.

top_cts_1
---------

The SRAM clock pins left the clock net before the tree and joined the
nearest free leaf after it, with ``axil_clk`` defined as usual. The tree
builder balanced the ``clock_div`` gate's branch on its own and put twenty
delay buffers ahead of the gate, so that the AXI4-Lite registers were clocked
at about 975 ps at SS, against about 480 ps for the core's registers.

::

    setup_wns_ss -133.9
    hold_wns_ff -658.1
     1    1.4   25.3   38.7  378.2 ^ u_clock_div.u_gate.u_icg/GCLK
    ...  delaybuf_14_clk ... delaybuf_32_clk (BUFx12_ASAP7_75t_L)

Fix: ``axil_clk`` is left undefined while the tree is built, so that the
gate is balanced like every other gated branch.

top_cts_2 and top_cts_3
-----------------------

With ``axil_clk`` hidden, the AXI4-Lite registers came to about 460 ps.
Three SRAMs then shared one leaf (92 fF, 163 ps of slew at the leaf and
176 ps at the SRAM pin), and the worst setup path ran from ``s_scr_tdata``
into ``u_scr_q1`` at -30.4 ps. Each SRAM now gets a buffer of its own, fed
from the input of the nearest free leaf, which brought setup to -9.1 ps.

top_cts_4
---------

This tree was the first to be routed. Detailed routing was stopped at 2,741
violations after ten iterations and 35 minutes (see top_route.rst). After
global routing setup was +0.3 ps. With FF alone, hold was -24.1 ps on 100 or so
``m_sg_tdata`` outputs (TNS -1,492 ps), and the registers at the stream and
AXI4-Lite ports were spread from 11 ps before to 95 ps after their mean
arrival:

::

    out m_sg_tdata[]        n= 128  mean 329.3 ps at FF
    in  u_scr_qN.u_ram              404.3
    in  m_sg_tvalid                 435.2
    mean of the port registers      about 340

The tree builder balances the top's registers against the tiles' inner
registers through the insertion delay of the tile's view, not against each
other, so nothing held the port registers together.

top_cts_5
---------

After the tree, each port register on the free branch that lies more than
20 ps from the mean moves to a leaf nearby whose registers arrive within
20 ps of it, at most four to a leaf. An SRAM, or a late register with no
such leaf, gets one to three buffers of its own from the point of its branch
that comes nearest the mean. At FF the port registers then lay within -12
to +53 ps of the mean (SRAM buffers still shared a tap at that point, which
is no longer so), and setup after the tree was +2.7 ps.

The first routing on this tree failed global routing after repair with
GRT-0116. The SRAMs' new buffers had been placed at the SRAM pins, in the
pin channel that the SRAMs' signal pins need, and legalization moved them up
to 27 um. They now start 4 um above the SRAM, and the tree after that
change had setup +7.4 ps. This tree was routed as top_route_1.

Not yet done: the port registers' spread has not been read by sign-off on a
routed top, and hold is still repaired in the two-corner session, which
over-repairs ``axil_clk``.

top_cts_6
---------

The tree of top_route_2 was built like top_cts_5 on the floorplan with the
shifted M6 grid, after one tie cell a load had replaced the single tie-low
cell, and with leaf clusters of 30 um at most. Setup after the tree was
+4.7 ps. Sign-off later found every port register within 44.5 ps of the mean
at every corner, and 105 ``post`` clock pins still at 203 ps of slew at TT.

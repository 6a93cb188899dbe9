=====================
Vouvray-IDG interface
=====================

Vouvray-IDG grids radio visibilities into 32x32-pixel subgrids in the image
domain and corrects each pixel by the screens of the baseline's two stations.
The block ``idg_top`` takes passes of visibilities and screens on two
AXI4-Stream inputs, sends finished subgrids on a third and is controlled over
AXI4-Lite. Eight copies of ``idg_tile`` hold its 16 pixel lanes. This note
gives what is seen at the ports and registers of both levels. The RTL and the
testbench are verified against it, and the reference model (``model/``)
follows it bit for bit.

Terms
=====

- A *subgrid* is the 1024 pixels of one baseline's patch in raster order.
  Pixel ``i`` lies at ``x = i mod 32``, ``y = i div 32``.
- A *pass* is up to 256 visibilities of the baseline together with both
  stations' screens for that time. A subgrid is the sum of one or more passes.
  The first pass of a subgrid overwrites the accumulators and the last one
  releases the subgrid to the output.
- The pixels are taken in 64 *groups* of 16. Group ``g`` holds pixels
  ``16g`` to ``16g+15``.
- A *lane* computes one pixel of each group. Lane ``k`` (0 to 15) sits in tile
  ``k div 2`` and owns pixel ``16g + k`` of group ``g``.

Ports of idg_top
================

Every port except the two resets is synchronous to ``clk`` or to the internal
``axil_clk`` that is derived from it (see `AXI4-Lite clock`_). The stream pins
lie on the south edge in the order given in `Stream pin order`_, all other
pins on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 8 46

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 1.125 GHz in functional mode, 200 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - west
     - core reset, active low
   * - ``axil_phase``
     - in
     - 1
     - ``clk``
     - west
     - high in each ``clk`` cycle that starts at a rising edge of the
       AXI4-Lite master's clock
   * - ``axil_rst_n``
     - in
     - 1
     - asynchronous
     - west
     - AXI4-Lite reset, active low
   * - ``s_axil_awaddr``
     - in
     - 12
     - ``axil_clk``
     - west
     - write address (byte address)
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1, 1
     - ``axil_clk``
     - west
     - write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - ``axil_clk``
     - west
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``axil_clk``
     - west
     - byte strobes
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1, 1
     - ``axil_clk``
     - west
     - write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - ``axil_clk``
     - west
     - write response, OKAY (``00``) or SLVERR (``10``)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1, 1
     - ``axil_clk``
     - west
     - write response handshake
   * - ``s_axil_araddr``
     - in
     - 12
     - ``axil_clk``
     - west
     - read address (byte address)
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1, 1
     - ``axil_clk``
     - west
     - read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - ``axil_clk``
     - west
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - ``axil_clk``
     - west
     - read response, OKAY (``00``) or SLVERR (``10``)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1, 1
     - ``axil_clk``
     - west
     - read data handshake
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - west
     - scan shift enable, held at 0 in functional operation
   * - ``scan_in``
     - in
     - 20
     - ``clk``
     - west
     - scan chain inputs. Bit ``2t+c`` feeds chain ``c`` of tile ``t``,
       bits 16 to 19 the top's own chains
   * - ``scan_out``
     - out
     - 20
     - ``clk``
     - west
     - scan chain outputs, numbered as ``scan_in``
   * - ``s_vis_tdata``
     - in
     - 128
     - ``clk``
     - south
     - visibility stream data
   * - ``s_vis_tvalid``, ``s_vis_tready``, ``s_vis_tlast``
     - in, out, in
     - 1, 1, 1
     - ``clk``
     - south
     - visibility stream handshake and packet end
   * - ``s_scr_tdata``
     - in
     - 128
     - ``clk``
     - south
     - screen stream data
   * - ``s_scr_tvalid``, ``s_scr_tready``, ``s_scr_tlast``
     - in, out, in
     - 1, 1, 1
     - ``clk``
     - south
     - screen stream handshake and packet end
   * - ``m_sg_tdata``
     - out
     - 128
     - ``clk``
     - south
     - subgrid stream data
   * - ``m_sg_tvalid``, ``m_sg_tready``, ``m_sg_tlast``
     - out, in, out
     - 1, 1, 1
     - ``clk``
     - south
     - subgrid stream handshake and packet end

The AXI4-Lite port has no ``prot`` signals. The scan outputs are tied to 0 in
the RTL and connected when the flow stitches the chains. The supplies ``VDD``
and ``VSS`` are reached on M8 and M9.

Stream pin order
----------------

The 393 stream pins run from west to east as ``s_vis``, ``s_scr``, ``m_sg``.
Within each stream ``tdata`` runs from bit 0 to bit 127, followed by
``tvalid``, ``tready`` and ``tlast``.

Streams
=======

All three streams are AXI4-Stream with 128-bit data on ``clk``. A beat is
transferred at a rising edge of ``clk`` where ``tvalid`` and ``tready`` are
both high. The block's output follows the usual rules: ``m_sg_tvalid`` never
drops before its beat is taken, and ``m_sg_tdata`` and ``m_sg_tlast`` stay
stable while ``m_sg_tvalid`` is high and ``m_sg_tready`` low. The inputs
expect the same of the sender.

Visibility stream
-----------------

A pass arrives as one header beat followed by one beat per visibility. All
values are two's complement.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 20 15 65

   * - Bits
     - Field
     - Meaning
   * - ``8:0``
     - count
     - number of visibilities, 0 to 256 (values above 256 are errors)
   * - ``16``
     - first
     - this pass is the first of its subgrid
   * - ``17``
     - last
     - this pass is the last of its subgrid
   * - all others
     -
     - ignored

.. list-table:: Visibility beat ``j`` (0 to count-1)
   :header-rows: 1
   :widths: 20 15 65

   * - Bits
     - Field
     - Meaning
   * - ``15:0``
     - u
     - signed, 2^-16 turn per unit of ``l``
   * - ``31:16``
     - v
     - signed, 2^-16 turn per unit of ``m``
   * - ``47:32``
     - w
     - signed, 2^-16 turn per unit of ``n'``
   * - ``63:48``
     - re
     - signed integer, real part of the sample
   * - ``79:64``
     - im
     - signed integer, imaginary part of the sample
   * - ``127:80``
     -
     - ignored

``s_vis_tlast`` is set on the last visibility beat, or on the header itself
when the count is 0. The pass then runs with the *effective count*
``n = min(max(count, 1), 256)``, so a count of 0 runs as one visibility of
zero. Packets that break these rules are handled as in `Stream errors`_.

Screen stream
-------------

A pass carries 512 screen beats, station ``p`` first and then station ``q``,
four complex pixels a beat. Each value is signed Q1.15.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Beat ``b``
     - Content
   * - 0 to 255
     - station ``p``, pixels ``4b`` to ``4b+3``
   * - 256 to 511
     - station ``q``, pixels ``4(b-256)`` to ``4(b-256)+3``

Pixel ``4b+j`` of the beat has its real part in ``tdata[32j+15:32j]`` and its
imaginary part in ``tdata[32j+31:32j+16]``. ``s_scr_tlast`` is set on beat 511.

Subgrid stream
--------------

A subgrid leaves as 512 beats in raster order with ``m_sg_tlast`` on beat 511.
Beat ``b`` carries pixels ``2b`` and ``2b+1``, each component a signed 32-bit
value with 8 fractional bits.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Content
   * - ``31:0``
     - real part of pixel ``2b``
   * - ``63:32``
     - imaginary part of pixel ``2b``
   * - ``95:64``
     - real part of pixel ``2b+1``
   * - ``127:96``
     - imaginary part of pixel ``2b+1``

Passes and subgrids
===================

Banks
-----

The visibilities and the screens of a pass are held in ping-pong banks. The
visibility ingress, the screen ingress and the feeder each keep their own pass
parity ``P``, which is 0 after a core reset and toggles with every pass they
handle.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Instance
     - Content of bank ``P``
   * - ``u_vis0``, ``u_vis1``
     - word ``j`` holds visibility beat ``j`` as received (bits 79:0 are
       used). The header's count, first and last are kept in registers with
       the bank
   * - ``u_scr_p0``, ``u_scr_p1``
     - word ``b`` holds screen beat ``b`` (station ``p``)
   * - ``u_scr_q0``, ``u_scr_q1``
     - word ``b-256`` holds screen beat ``b`` (station ``q``)
   * - ``u_acc0``
     - pixels 0 to 511, word ``j`` holding pixels ``2j`` and ``2j+1`` laid out
       as a subgrid beat
   * - ``u_acc1``
     - pixels 512 to 1023, word ``j`` holding pixels ``512+2j`` and
       ``513+2j``
   * - ``u_nterm``
     - word ``g`` holds ``n'`` of the 16 pixels of group ``g``, pixel
       ``16g+k`` in bits ``16k+15:16k``

A bank is *full* when its pass has been completely written, zero fill
included. It is *freed* when the last sum of the pass that used it has been
added into the accumulators. Each ingress writes a new pass into its bank
``P`` only when that bank is free, and holds ``tready`` low while it waits.
Otherwise ``tready`` is high: it is low only in reset, during a zero fill and
while the ingress waits for a free bank.

Pass sequence
-------------

#. The feeder starts pass ``P`` at a ``clk`` edge where the visibility bank and
   the screen banks of parity ``P`` are full, ``CTRL.run`` is 1 and no host
   access holds the n-term port.
#. If an n-term preamble is pending, the feeder first sends it: 16 cycles that
   deliver the n-terms of group 0 to lanes 0 to 15 and carry no visibility. A
   preamble becomes pending at a core reset, at every accepted write to
   ``NTERM`` and when ``CTRL.run`` goes from 0 to 1.
#. The feeder then sends groups 0 to 63. Group ``g`` lasts ``L = max(n, 32)``
   cycles. Its beat ``j < n`` carries visibility ``j``, and beats ``n`` to
   ``L-1`` are idle. In beats 0 to 15 of group ``g`` it also delivers the
   n-terms of group ``(g+1) mod 64``, beat ``j`` to lane ``j``.
#. In a pass that follows a pass flagged *last*, with or without *first*, the
   feeder does not start group ``g`` until the output has read group ``g`` of
   the released subgrid from the accumulators. It sends nothing while it
   waits.
#. Each lane returns the sum of its group. The top rounds it, applies the
   screens and adds it into the accumulators, or writes it there in a first
   pass.
#. Once the last pass of a subgrid has added group ``g``, the output reads
   the group and sends it as beats ``8g`` to ``8g+7``. The output therefore
   runs during the last pass and stays ahead of the next subgrid.
#. When the last sum of the pass has been added, its banks are freed and
   ``PASS_COUNT`` is incremented.

The next pass's group 0 follows group 63 with no gap when its banks are full,
with one exception. The last visibilities of two successive groups must leave
the feeder at least 16 cycles apart and not 17 or 19 cycles apart. The first
rule keeps the two groups' bursts of 16 sums apart on the return chain, and
the second keeps the later burst's accumulator reads off the earlier burst's
writes. Within a pass this always holds, because a group lasts at least 32
cycles. When a long pass is followed by a much shorter one, or a preamble by
a pass of 1, the feeder holds the new pass's first beat for the few cycles
needed (11 cycles after a pass of 256 followed by one of 5, 1 cycle after a
pass of 40 followed by one of 17).
A pass of ``n`` visibilities takes ``64 x max(n, 32)`` cycles in the feeder,
16,384 cycles for 256 visibilities.

The data mover must send *first* on the first pass of every subgrid and *last*
on its last pass. A pass without *first* that follows a pass with *last*, or
the first pass after a core reset, adds to whatever the accumulators hold, so
that subgrid's pixels are undefined. The subgrid released before such a pass
is sent unchanged, because the pass waits for the output as in step 4. A pass
with *first* that follows a pass without *last* abandons the open subgrid,
which is never sent. Neither case stops the block or misaligns the streams.

Run bit
-------

``CTRL.run`` only gates the start of a pass. A cleared run bit stops the next
pass from starting, and the pass in progress always finishes. Until the last
sum of that pass has been added, ``STATUS.busy`` stays 1 and accesses to
``NTERM`` answer SLVERR. The ingresses keep loading free banks while the run
bit is clear.

Arithmetic
==========

The phase arithmetic wraps modulo one turn and never saturates. Every data
narrowing rounds half to even and saturates.

Notation
--------

::

    rne(x, s)   x / 2^s rounded to nearest, ties to even
                q = floor(x / 2^s),  r = x - q * 2^s,  h = 2^(s-1)
                result is q + 1 if r > h, or if r = h and q is odd, else q
    satN(x)     x clamped to [-2^(N-1), 2^(N-1) - 1]

All products and sums below are exact integers before ``rne`` or ``sat``.

Phase and phasor
----------------

Lane ``k`` in group ``g`` works on pixel ``i = 16g + k``. Its pixel offsets
and the pixel's n-term are::

    x = 16 * (g mod 2) + k        y = g div 2
    l = x - 16                    m = y - 16            (integers, -16 to 15)
    n' = NTERM value of pixel i   (signed Q0.16)

For each visibility ``(u, v, w, re, im)`` the lane forms::

    phase = (u*l + v*m + floor(w*n' / 2^16)) mod 2^16
    idx   = phase[15:6]           (top 10 bits, truncated)
    q     = idx[9:8]              k' = idx[7:0]

``floor`` is an arithmetic shift right by 16. ``phase`` is an unsigned
fraction of a turn. The quarter-wave table holds 256 values of 14 bits::

    T[k'] = round(8191 * sin(2 * pi * (2k' + 1) / 2048)),   k' = 0 to 255

``T[0]`` is 25 and ``T[255]`` is 8191. No entry lies on a rounding tie. The
phasor ``(c, s)`` is signed Q1.13 and is read from the table by quadrant:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``q``
     - ``c``
     - ``s``
   * - 0
     - ``T[255-k']``
     - ``T[k']``
   * - 1
     - ``-T[k']``
     - ``T[255-k']``
   * - 2
     - ``-T[255-k']``
     - ``-T[k']``
   * - 3
     - ``T[k']``
     - ``-T[255-k']``

``(c + js) / 2^13`` approximates ``exp(+j 2 pi (idx + 1/2) / 1024)``, the
phasor at the centre of the table bin.

Lane sum
--------

::

    t_re = re*c - im*s            t_im = re*s + im*c       (31 bits)
    A    = sum of t over the visibilities of the group      (40 bits)

``A`` cannot overflow with 256 visibilities, so the lane does not saturate.

Screens and accumulation
------------------------

For the sum ``A`` of pixel ``i``, with ``sp`` and ``sq`` the screens of
stations ``p`` and ``q`` at pixel ``i``::

    N1   r     = sat24(rne(A, 13))                       each component
         g_re  = sp_re*sq_re + sp_im*sq_im               sp * conj(sq)
         g_im  = sp_im*sq_re - sp_re*sq_im
    N2   g16   = sat16(rne(g, 15))                       each component
         y_re  = r_re*g16_re - r_im*g16_im               r * g16
         y_im  = r_re*g16_im + r_im*g16_re
    N3   y32   = sat32(rne(y, 7))                        each component
    N4   acc   = y32                 in a first pass
         acc   = sat32(acc + y32)    in later passes

Each of N1 to N4 can be reached. N1 saturates with about 182 or more
full-scale visibilities in phase, N2 with screens such as (-32768, -32768), N3
with ``r`` near full scale and ``|g16|`` near its limit, and N4 after two
saturated passes.

Binary points
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Value
     - Bits
     - Format
   * - ``u``, ``v``, ``w``
     - 16
     - signed, LSB 2^-16 turn
   * - ``l``, ``m``
     - 5
     - signed integer
   * - ``n'``
     - 16
     - signed Q0.16
   * - ``phase``
     - 16
     - unsigned Q0.16 turn
   * - ``T``, ``c``, ``s``
     - 14
     - signed Q1.13
   * - ``re``, ``im``
     - 16
     - signed integer
   * - ``t``
     - 31
     - signed, 13 fractional bits
   * - ``A``
     - 40
     - signed, 13 fractional bits
   * - ``r``
     - 24
     - signed integer
   * - ``sp``, ``sq``
     - 16
     - signed Q1.15
   * - ``g``
     - 33
     - signed Q3.30
   * - ``g16``
     - 16
     - signed Q1.15
   * - ``y``
     - 41
     - signed, 15 fractional bits
   * - ``y32``, ``acc``, output pixel
     - 32
     - signed Q24.8

Registers
=========

The register file is reached over AXI4-Lite with 32-bit data and a 12-bit
byte address. Address bits 1:0 are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 16 6 8 10 16 32

   * - Address
     - Register
     - Bits
     - Access
     - Reset
     - Field
     - Meaning
   * - ``0x000``
     - ``ID``
     - 31:0
     - RO
     - ``0x49444701``
     - id
     - "IDG" and version 1
   * - ``0x004``
     - ``CTRL``
     - 0
     - RW
     - 0 (``axil_rst_n``)
     - run
     - passes start only while set
   * - ``0x008``
     - ``STATUS``
     - 0
     - RO
     - live
     - busy
     - the feeder is sending a preamble or a pass, or a sum of a started pass
       has not yet been added
   * -
     -
     - 1
     - RO
     - live
     - core_reset
     - the core is held in reset
   * - ``0x00C``
     - ``ERROR``
     - 0
     - RW1C
     - 0 (``rst_n``)
     - vis_hdr
     - a visibility packet broke the header rules
   * -
     -
     - 1
     - RW1C
     - 0 (``rst_n``)
     - scr_len
     - a screen packet was not 512 beats long
   * - ``0x010``
     - ``PASS_COUNT``
     - 31:0
     - RO
     - 0 (``rst_n``)
     - count
     - passes whose last sum has been added, wraps
   * - ``0x014``
     - ``SUBGRID_COUNT``
     - 31:0
     - RO
     - 0 (``rst_n``)
     - count
     - subgrids whose beat 511 has been taken on ``m_sg``, wraps
   * - ``0x800 + 4a``
     - ``NTERM[a]``, ``a`` = 0 to 511
     - 15:0
     - RW
     - not reset
     - even
     - ``n'`` of pixel ``2a``
   * -
     -
     - 31:16
     - RW
     - not reset
     - odd
     - ``n'`` of pixel ``2a+1``

Bits not listed read as 0 and ignore writes. ``NTERM[a]`` is bits
``32(a mod 8)+31:32(a mod 8)`` of ``u_nterm`` word ``a div 8``. It lives in
SRAM and survives both resets.

Access rules
------------

- Writes honour ``wstrb`` per byte. A byte whose strobe is low keeps its
  value, and a ``RW1C`` bit is cleared only when its byte is strobed.
- Writes to ``RO`` registers answer OKAY and change nothing.
- Addresses ``0x018`` to ``0x7FC`` are unmapped. Reads return 0 with SLVERR,
  and writes answer SLVERR and change nothing.
- An access to ``NTERM`` is carried out only when ``CTRL.run`` is 0, the core
  is not busy and the core is not in reset. Otherwise it answers SLVERR, a
  write leaves the table unchanged and a read returns 0. The check is made at
  the ``clk`` edge where the n-term arbiter takes the access.
- A write to ``NTERM`` that is carried out is a read-modify-write of the
  256-bit ``u_nterm`` word. It answers OKAY and makes a preamble pending, even
  when no strobe is set.
- The slave handles one transaction at a time. A write is pending once both
  its address and its data are valid. When a write and a read are pending
  together, the slave chooses at the edge where it raises its ready, one edge
  before the handshake. A write that is pending at that edge is served before
  a read, so the read returns the written value.

Clocks
======

``clk`` is the core clock. Every stream port and every register of the core
is on it.

AXI4-Lite clock
---------------

The AXI4-Lite slave runs on ``axil_clk``, which ``clock_div`` derives from
``clk`` with a clock gate. The chip's clock controller drives ``axil_phase``
high in each ``clk`` cycle that starts at a rising edge of the master's clock
and low in the others. The master's clock is ``clk``/2, so ``axil_phase``
alternates between 1 and 0 while the host uses the port or applies
``axil_rst_n``. It may stay low only while the port is idle. ``clock_div``
registers the pin and opens the gate for the next ``clk`` edge, never for two
edges in a row. The internal clock therefore rises on the master's own rising
edges, from the second one on.

::

    clk edge            E      E+1    E+2    E+3    E+4    E+5
    master clock        rise          rise          rise
    axil_phase          1      0      1      0      1      0    (value in the cycle from each edge)
    axil_clk                          rise          rise

- ``axil_clk`` runs at 562.5 MHz, half of ``clk``, at most, whatever the pin
  does.
- With ``axil_phase`` held low, ``axil_clk`` stops and the AXI4-Lite slave
  freezes. The core keeps running.
- ``axil_clk`` is high for half a ``clk`` cycle (444.5 ps) in each 1,778 ps
  period.
- ``clock_div`` has no reset. Its first edge after power-up follows
  ``axil_phase`` within two ``clk`` cycles.

Because ``axil_clk`` is a gated branch of the ``clk`` tree, every ``axil_clk``
edge is a ``clk`` edge, and values pass between the two domains without a
synchronizer.

Scan shift
----------

With ``scan_en`` high every clock gate passes every ``clk`` edge, so all flops,
including those of the AXI4-Lite slave, shift on ``clk`` at up to 200 MHz.
``scan_en`` must be held at 0 in functional operation.

Resets
======

Both resets are asynchronous at the pins. Each goes through a two-flop
synchronizer in its own domain, and all logic resets synchronously. A port
accepts no transfer while the logic behind it is in reset: ``s_vis_tready``,
``s_scr_tready`` and ``m_sg_tvalid`` are low while the core is in reset, and
``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid``
and ``s_axil_rvalid`` are low while the AXI4-Lite slave is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Reset
     - Effect of this reset alone
     - Minimum length
   * - ``rst_n``
     - Every ``clk`` unit returns to idle: the ingresses, the feeder, the
       tiles, the post-processing, the output, the counters and the error
       flags. Passes and subgrids in flight are lost, all banks are empty and
       every parity is 0. ``CTRL.run`` and the SRAM contents, including the
       n-term table, are kept, and a preamble becomes pending. With the run
       bit set, a pass starts as soon as both streams have loaded one. The
       AXI4-Lite slave stays responsive. ``STATUS.core_reset`` reads 1, the
       core's registers read 0 and ``NTERM`` accesses answer SLVERR.
     - 8 ``clk`` cycles
   * - ``axil_rst_n``
     - The AXI4-Lite slave returns to idle and ``CTRL.run`` clears, so no new
       pass starts and the pass in progress finishes. A transaction in
       progress is dropped, so the master must be reset with the slave. A
       write that the master was offering when the pin fell may still be
       carried out. An ``NTERM`` write that the reset cuts leaves the word
       with its old or its new value, whole, even with ``CTRL.run`` set, so
       the host writes the word again.
     - 4 ``axil_clk`` cycles (8 ``clk`` cycles) with ``axil_phase`` toggling

The lengths are set by what each reset must reach.

- ``rst_n`` is sampled without an asynchronous clear, so its first cycle can
  be lost to the synchronizer. The tiles take their reset from a registered
  copy one cycle after the top's units. The AXI4-Lite slave must see
  ``core_reset`` on at least one ``axil_clk`` edge, which comes once in two
  ``clk`` cycles, to end an ``NTERM`` access that waits for the arbiter. This
  needs 4 cycles, and the specified 8 leave a margin of 4.
- ``axil_rst_n`` is sampled on ``axil_clk`` only, so it has no effect while
  ``axil_clk`` is stopped. One ``axil_clk`` cycle can be lost to the
  synchronizer and one more is needed for the reset to take effect. The
  specified 4 leave a margin of 2.

Both resets together return the whole block to idle with the run bit clear,
and nothing starts until the host sets it.

The synchronizer delays reset entry and exit by two ``clk`` edges, and by
one more when the pin changes close to an edge. A transfer offered in the
first cycle after the reset ends is handled normally. The feeder sends nothing
to the tiles in the first cycle after its own reset ends, because the tiles
leave reset one cycle later.

Stream endpoints after a core reset
-----------------------------------

After a core reset the first beat on each stream starts a new packet. On the
visibility stream it is read as a header. ``rst_n`` must therefore also reset
the neighbours' stream endpoints, the senders of ``s_vis`` and ``s_scr`` and
the receiver of ``m_sg``, so that no half-sent packet continues after it.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Resource
     - Requests
     - Outcome
   * - visibility bank
     - ingress writes a pass, feeder reads one
     - Never the same bank at once. The ingress writes only a free bank and
       the feeder reads only a full one. The ingress holds ``tready`` low
       until its bank is free.
   * - screen banks
     - ingress writes a pass, post-processing reads the screens
     - As for the visibility banks. A bank is freed only after the last sum
       of its pass has been added.
   * - ``u_acc0``, ``u_acc1``
     - post-processing read-add-write of a pixel pair, output read
     - The post-processing has priority and the output takes the free cycles.
       A pair is updated with one read and one write of its word. With groups
       of at least 32 cycles the post-processing uses at most half of one
       bank's cycles, so the return chain never stalls and no sum is lost. A
       released group is not written again before the output has read it,
       because the pass after the one that released it waits for that read.
   * - ``u_nterm``
     - feeder reads a word each group and in the preamble, host reads or
       writes over AXI4-Lite
     - One arbiter in the ``clk`` domain owns the port. A host access is
       taken only when the run bit is clear, the core is idle and not in
       reset, and otherwise answers SLVERR. A taken access is one
       read-modify-write of a 256-bit word and never splits, so the word
       holds either its old or its new value. If the run bit is set while an
       access holds the port, the pass waits for it and then starts with a
       preamble.
   * - ``u_nterm`` during a reset
     - host access under way when a reset arrives
     - A core reset that cuts an access leaves the word with its old or its
       new value and the access answers SLVERR, so the host writes the word
       again. An access that completed before the core entered reset answers
       OKAY. An AXI4-Lite reset drops the response. A write that the master
       was offering when the pin fell may still be carried out. An ``NTERM``
       write that the reset cuts leaves the word with its old or its new
       value, whole, even with ``CTRL.run`` set, so the host writes the word
       again.
   * - ``PASS_COUNT``, ``SUBGRID_COUNT``, ``STATUS``
     - host read while the core updates the register
     - The read returns all 32 bits as they were at one ``clk`` edge between
       the read address handshake and the read response.
   * - ``ERROR``
     - host clear and core set in the same cycle
     - The set wins and the flag stays 1.
   * - ``CTRL.run``
     - host write and pass start in the same cycle
     - The feeder starts a pass only at a ``clk`` edge where it sees run as
       1. The write takes effect at the ``axil_clk`` edge that completes it.
   * - AXI4-Lite slave
     - write and read pending together
     - The slave chooses at the edge where it raises its ready, one edge
       before the handshake. A write that is pending at that edge is served
       before a read, so the read returns the written value.

Stream errors
=============

Every pass is run, whatever its packets look like, with its header's first and
last flags and with its screens, so the visibility and screen streams stay
aligned. An error only sets a sticky flag in ``ERROR``. The effective count
``n`` is ``min(max(count, 1), 256)`` in every case.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - Outcome
     - Flag
   * - count 0, ``tlast`` on the header
     - The pass runs as one visibility of zero.
     - none
   * - count 1 to 256, ``tlast`` on beat ``count-1``
     - Normal pass.
     - none
   * - count 1 or more, ``tlast`` early, on the header or on beat
       ``j < n-1``
     - Visibilities ``j+1`` to ``n-1``, or all ``n`` after a header with
       ``tlast``, are written as zero with ``tready`` low meanwhile. The pass
       runs with ``n`` visibilities.
     - ``vis_hdr``
   * - count 1 or more, ``tlast`` late, not by beat ``n-1``
     - The further beats are accepted and discarded up to and including the
       one with ``tlast``. The pass runs with ``n`` visibilities.
     - ``vis_hdr``
   * - count 0, ``tlast`` not on the header
     - Every beat after the header is discarded up to and including the one
       with ``tlast``, and the pass runs as one visibility of zero.
     - ``vis_hdr``
   * - count above 256
     - The pass runs with 256 visibilities. Beats after beat 255 are
       discarded up to ``tlast``, and an earlier ``tlast`` is zero filled as
       above (300 with ``tlast`` on beat 299 discards beats 256 to 299).
     - ``vis_hdr``
   * - screen packet short, ``tlast`` on beat ``b < 511``
     - Words ``b+1`` to 511 are written as zero, with ``tready`` low
       meanwhile.
     - ``scr_len``
   * - screen packet long, no ``tlast`` on beat 511
     - The beats after 511 are accepted and discarded up to and including
       the one with ``tlast``.
     - ``scr_len``

The tiles
=========

``idg_tile`` holds two lanes and one register stage of each chain. Lane ``j``
of the tile with ``tile_id = t`` is lane ``k = 2t + j``. The top places
``u_tile0`` to ``u_tile7`` with ``tile_id`` tied to 0 to 7, feeds ``u_tile0``
from the feeder, feeds each further tile from the tile before it, ties the
return input of ``u_tile0`` to 0 and takes the return output of ``u_tile7``
to the post-processing. The forward output of ``u_tile7`` is not used.

.. list-table:: Ports of idg_tile
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``fwd_in_*``
     - in
     - 111
     - west
     - forward beat from the previous tile or the feeder
   * - ``fwd_out_*``
     - out
     - 111
     - east
     - forward beat to the next tile
   * - ``ret_in_*``
     - in
     - 92
     - west
     - return beat from the previous tile
   * - ``ret_out_*``
     - out
     - 92
     - east
     - return beat to the next tile or the post-processing
   * - ``clk``
     - in
     - 1
     - north
     - core clock
   * - ``rst``
     - in
     - 1
     - north
     - synchronous reset, active high
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - north
     - the tile's two scan chains (``scan_out`` tied to 0 in the RTL)
   * - ``tile_id``
     - in
     - 3
     - north
     - tile number, a static strap

The chain pins lie on M4 and M6, each east pin at the offset of its west
partner. The north pins lie on M5 and the supplies on M6. The edges are those
of the tile's own frame.

.. list-table:: Forward beat (``fwd_in_`` and ``fwd_out_`` prefixes)
   :header-rows: 1
   :widths: 22 8 70

   * - Field
     - Bits
     - Meaning
   * - ``valid``
     - 1
     - the beat carries a visibility
   * - ``first``
     - 1
     - first visibility of the group
   * - ``last``
     - 1
     - last visibility of the group
   * - ``group``
     - 6
     - group index ``g``
   * - ``parity``
     - 1
     - pass parity
   * - ``vis``
     - 80
     - ``u``, ``v``, ``w``, ``re``, ``im`` laid out as in the visibility beat
   * - ``nterm``
     - 16
     - an n-term value
   * - ``nterm_lane``
     - 4
     - the lane that takes it
   * - ``nterm_valid``
     - 1
     - the beat delivers an n-term

.. list-table:: Return beat (``ret_in_`` and ``ret_out_`` prefixes)
   :header-rows: 1
   :widths: 22 8 70

   * - Field
     - Bits
     - Meaning
   * - ``valid``
     - 1
     - the beat carries a sum
   * - ``pixel``
     - 10
     - pixel index ``16g + k``
   * - ``parity``
     - 1
     - pass parity of the sum
   * - ``re``, ``im``
     - 40, 40
     - the lane sum ``A``

Every chain output is driven by a flop and every forward input goes straight to
a flop. A tile behaves as follows.

- The forward stage copies ``fwd_in`` to ``fwd_out`` at every edge.
- A lane takes ``nterm`` into its next value ``n_next`` on a beat with
  ``nterm_valid`` set and ``nterm_lane`` equal to its lane number, whether or
  not the beat is valid. On a valid beat with ``first`` it moves ``n_next``
  into its current value ``n_cur``, and that beat itself uses the ``n_next``
  held before the beat.
- A valid beat with ``first`` clears the lane's sum to that beat's term. The
  following valid beats add their terms. After the beat with ``last`` has been
  added, the lane puts ``pixel``, ``parity`` and ``A`` into its holding
  register.
- The return stage takes ``ret_in`` when it is valid. Otherwise it takes the
  waiting sum of the lower-numbered lane of this tile that has one, or else
  sends an idle beat. A holding register is emptied when its sum is taken and
  may reload in that same cycle. The return input passes this 2:1 selection
  before its flop.
- All lanes have the same pipeline latency. The 16 sums of a group therefore
  leave ``u_tile7`` in lane order on 16 consecutive cycles, within about 24
  cycles of the first one. The post-processing relies on this order to pair
  pixels ``2j`` and ``2j+1``.
- While ``rst`` is high the chain outputs are idle and the holding registers
  empty. The n-term values need no reset, because a preamble follows every
  core reset.

Throughput and latency
======================

The block sustains one 256-visibility pass every 16,384 ``clk`` cycles. In a
run of back-to-back single-pass subgrids of 256 visibilities, with both input
streams ahead of the feeder and ``m_sg_tready`` held high, successive
subgrids leave ``m_sg`` 16,384 cycles apart, measured between their
``tlast`` beats. A pass that follows a preamble starts at least 16 cycles later.

The pipeline depths below were measured in simulation of the RTL. An empty
cell has not been measured yet, and the broadcast figure's bound is the plan's.

.. list-table:: Latencies, in clk cycles unless stated
   :header-rows: 1
   :widths: 60 20 20

   * - Path
     - Bound
     - RTL
   * - ``axil_phase`` high in the cycle from edge E to the ``axil_clk`` edge
     - E+2
     - E+2
   * - ``rst_n`` edge to reset entry or exit of the core
     - 2 to 3
     -
   * - ``axil_rst_n`` edge to reset entry or exit of the slave, in
       ``axil_clk`` cycles
     - 2 to 3
     -
   * - pass start to the first beat at ``u_tile0``
     -
     -
   * - visibility SRAM read to ``u_tile7``
     - 11
     - 10
   * - lane input to the sum in its holding register
     -
     - 10
   * - ``u_tile7`` return output to the accumulator write
     -
     - 11
   * - last accumulator write of a group to its first beat offered on ``m_sg``
     -
     - 4
   * - register read, read address handshake to ``s_axil_rvalid``, in
       ``axil_clk`` cycles
     -
     -
   * - register write, address and data to ``s_axil_bvalid``, in
       ``axil_clk`` cycles
     -
     -
   * - ``NTERM`` access, address to response, in ``axil_clk`` cycles
     -
     -

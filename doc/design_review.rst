==========================
Vouvray-IDG design review
==========================

The plan was reviewed before design work by readers who had no part in it and
had only the requirements and the plan. Each finding below was shown with a
failing case, and the plan was fixed before the RTL was written. R1 to R11
come from the first reading and R12 to R15 from a second reading of the fixed
plan. Bench runs are named as in the testbench, and sign-off checks by their
group or check name.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - 
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The output started only after a subgrid's last pass, so with
       back-to-back single-pass subgrids of 256 visibilities the next
       subgrid's group 0 waited for the drain and a subgrid took about 16,420
       cycles.
     - high
     - The output is released group by group and reads group ``g`` as soon as
       the last pass has added it. The feeder's interlock stays per group and
       never waits in steady state.
     - workload (16,384 cycles a subgrid), backpressure (no sum lost with
       ``m_sg_tready`` held low)
   * - R2
     - With ``scan_en`` held at 1 in ``shift`` OpenSTA passed no edge through
       the clock gates, so gated registers and their scan hops were untimed,
       and ``scan_en`` itself was timed in no mode.
     - high
     - ``scan_en`` is held at 0 in ``func`` only and is a timed input in
       ``shift``.
     - signoff timing in ``shift`` at both levels, the scan shift simulation
       through every chain
   * - R3
     - At counts of 16 or less, ``post`` had to take a sum every cycle and
       needed 32 accesses in 16 cycles on a macro with no write mask, and a
       drain access could lose a sum silently.
     - medium
     - A group lasts ``max(count, 32)`` cycles, ``post`` updates pixel pairs
       with one read and one write, and ``post`` has priority over the drain.
     - counts (1, 31, 32 and 256, against the model)
   * - R4
     - Registering ``ret_in`` before insertion reordered the sums, so pixels
       14 and 15, which share an accumulator word, arrived 15 cycles apart.
     - medium
     - The return input passes the insertion select and then one flop. Lane
       order, back to back, is kept, and the tile's input budget covers the
       select.
     - counts and workload, whose bit-exact subgrids fail if pixel pairs are
       split
   * - R5
     - Saturating the phase turned pixel 1023 with ``u = v = 20,000`` from
       0.155 turn into 0.5 turn, and model and RTL would agree on a wrong
       image.
     - medium
     - The phase wraps modulo one turn and its table index is truncated. Only
       data narrowings round and saturate.
     - saturate (large ``u*l`` and ``v*m``), the model's check against a
       floating-point evaluation
   * - R6
     - The n-term table took at least 2,048 cycles to load while a pass could
       start after about 512, so the rest of the writes failed and the table
       was left half new. Idle was sampled in the wrong domain, and writes
       were taken during a core reset.
     - medium
     - A run bit gates pass starts. One arbiter in the ``clk`` domain takes
       table accesses only while the run bit is clear and the core is idle
       and out of reset, and answers SLVERR otherwise. Setting run sends the
       n-term preamble.
     - nterm, reset_core
   * - R7
     - A separate ``axil_clk`` pin from an outside divider sat 35 to 90 ps
       behind ``clk`` on a tree of its own, so OCV took about 45 ps with no
       credit and hold between the two could fail in silicon, and shift would
       run at 10 ns.
     - medium
     - The block takes ``axil_phase`` and divides inside with a clock gate
       that opens at most every second cycle. ``axil_clk`` is a branch of the
       one tree.
     - signoff timing in ``func``, signoff crossings, axil_phase (stuck high
       and stuck low)
   * - R8
     - The return bus from ``u_tile7`` to ``post`` runs 350 to 430 um, about
       165 ps of unrepeated RC and 350 repeaters that were not counted, and
       is longer than the U-turn.
     - medium
     - A registered top-level hop over the SRAM band on M6 with repeaters,
       counted in the drain release and the top's cells.
     - signoff timing at the top, the flat timing run
   * - R9
     - With one source point a bump 50 um apart the top's drop came to about
       2.7%, above its share of 2.2%, while a tile used about 0.2% of its
       0.8%.
     - medium
     - 0.5% in a tile and 2.5% at the top, at SS, with the M9 strap segments
       under each bump pad as the top's sources. Bumps of 10 um on a 21.6 um
       grid over the strap pairs, VDD and VSS as a checkerboard, give 1.79%
       and 1.89% at the top and 0.40% and 0.44% in a tile. A 43.2 um grid
       misses at 3.9% and 4.3%.
     - signoff ir at both levels at SS, the top with the bump sources (run
       record *Static IR drop from the bumps*)
   * - R10
     - The top's M8 met its M1 and M2 rails only where it lay exactly above
       one, and the rotated row reverses each VDD and VSS pair of M6 pins, so
       one pattern could not reach both rows.
     - medium
     - M5 and M6 straps over every area of the top's cells, joined to M8
       through M7 with a cut pitch, and a macro grid for each tile
       orientation.
     - signoff grid at the top, the unconnected-supply check after global
       placement
   * - R11
     - fakeram7_64x256 is 33.25 x 46.8 um with 521 pins on one edge, so it
       could not join a facing pair, and the platform ships only an empty
       stub.
     - low
     - A pin channel of its own and a behavioural model written by us.
     - signoff macros, nterm
   * - R12
     - ``axil_phase`` was defined as high in the cycle before the master's
       edge, so the internal ``axil_clk`` rose one ``clk`` cycle late, in
       antiphase to the master's clock.
     - high
     - ``axil_phase`` is high in the ``clk`` cycle that starts at each rising
       edge of the master's clock, so the internal clock rises on the
       master's edges.
     - axil_phase and every AXI4-Lite run, with the master's clock generated
       by the testbench apart from the block
   * - R13
     - Clearing the run bit during a pass had no defined stopping point.
     - medium
     - A cleared run bit only stops the next pass from starting. The feeder
       stays busy and n-term accesses answer SLVERR until the last sum of the
       current pass is added.
     - nterm
   * - R14
     - A pass with a count of 0 hung the block or misaligned the screens.
     - high
     - A count of 0 runs as one visibility of zero with its flags and
       screens. Any pass that fails the header check runs the same way and
       sets an error flag.
     - errors
   * - R15
     - After a core reset in the middle of a packet, the framing of the
       streams was undefined.
     - medium
     - Integration rule: ``rst_n`` also resets the neighbours' stream
       endpoints, and the first beat after reset starts a new packet.
     - reset_core
   * - R16
     - Neither level held a spare cell (releases 1.0 and 1.1): a late
       functional fix would have needed new base layers at both levels and a
       new placement of every tile.
     - medium
     - Spare groups at both levels (plan, section Spare cells): gates, flops
       on their own clock gate and ties, inserted after global placement,
       held by tie cells and fixed in place, and a metal-only ECO stage that
       maps a patch onto them.
     - ``make check-spares``; the metal-only ECO trial at both levels with
       sign-off's ``frozen`` check (runs/metal_eco.rst)

R16 was added with the spare-cell plan, which release 1.2 does not build. It does not come from the readings above.

Two points were open after the review and are now settled.

- ``post`` takes one sum a cycle in bursts of 16 and uses eight multipliers.
  The top's own logic came to 18,746 cells at synthesis, above the 16,000
  estimate and within the specification's 32,000.
- With hold pads for the tile-to-tile skew a chain hop is about 330 ps at SS.
  The tile's port budgets (450 ps in, 650 ps out) split one period between
  the launch tile, the capture tile and the 238 ps left for the wire and skew.

Two faults were found after the review, by building the design:

- Two successive groups' bursts of 16 sums could meet on the return chain when
  a long pass was followed by a much shorter one (256 then 5). The feeder now
  keeps the last visibilities of two groups at least 16 cycles apart, and not
  17 or 19 cycles apart, because at those spacings two reads of the later
  burst fell on the earlier burst's last two accumulator writes (found after
  release 1.1). Covered by the counts and spacing runs.
- A row turned by 180 degrees cannot keep both its M4 and its M6 chain pins
  on the top's tracks with the platform's grid, because the two layers' track
  offsets differ by 4 nm modulo 8 nm. Row 2 kept M4 on track, and its M6
  pins sat 24 nm off the M6 tracks. The first routed top left 2,732 router
  markers on those abutments. M6 now runs on a grid 4 nm higher at both
  levels, and the second routed top had none there.

Mutant base run
===============

The first ``signoff run --only mutants`` at the top stopped before drawing
any mutant:

::

    ERROR mutants      0 of 1 items passed, 221 s
        error run: with no mutant on, run test=workload of idg_tb does not
        pass on the RTL as Yosys reads it: BENCH FAIL: m_sg: subgrid 1 beat 0:
        tdata 000278d500294d4fffe6695e00072e78, expected 02459ec2...

The bench had passed on the same RTL in Verilator. Every run failed at the
first subgrid of odd parity. Running the bench with one module at a time
replaced by its Yosys reading showed ``vis_in`` alone to fail. The bank
header registers were written with an indexed part-select by the bank
parity (``bank_last_index[8*parity_q +: 8] <= ...``), and the Yosys reading
left bank 1's count wrong, so every odd pass ran with the wrong count. The
same netlist would have come out of synthesis.

Fix: the registers are written bank by bank in a loop with a constant
index. The mutant run then passed:

::

    PASS  mutants      2 of 2 items passed, 866 s

Four mutants survived. The bench got a better test for one of them, and the
other three change nothing at the ports:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Outcome
   * - ``feeder``: the table arbiter ignores the run bit
     - new nterm check: a write with run set and the core idle must answer
       SLVERR and leave the table unchanged; it fails on the mutant
   * - ``idg_top``: ``u_acc0`` written on post's read cycles
     - no port effect: the wrong word is overwritten by post's own write
       five cycles later, and no read of that word falls in between
   * - ``clock_gate``: one holding register clocked on the falling edge
     - no port effect: the sum is complete at that edge and is never
       reloaded while full (3 cycles of slack at the tightest spacing)
   * - ``feeder``: ``fwd_parity`` loses its reset
     - no port effect: the reset is redundant, since no consumer reads the
       parity while ``fwd_valid`` is low

These three stay listed here as known survivors. Neither the design nor the
draw was changed to remove them.

Tile bench
----------

The tile's own mutant check ran the top's bench with the tile in place, and
two mutants in control logic survived it:

::

    PASS  mutants      2 of 2 items passed, 128 s
        note: survivor 100 (control): rtl/idg_tile.sv:50: g_lane[0].u_lane.rst stuck at 0
              as the condition of 'if (rst) begin', in the logic of fwd_out_valid
        note: survivor 101 (control): rtl/idg_tile.sv:135: ret_in_valid stuck at 0 in
              '!ret_in_valid', in the logic of g_lane[1].u_lane.sum_taken

Both change the tile's ports, but never in a way that the top's ports show:

- Survivor 100 lets ``fwd_out_valid`` and ``fwd_out_nterm_valid`` follow the
  forward input while ``rst`` is high. In the top the feeder is already idle
  when the tiles enter reset, and the beats in flight move on one tile a
  cycle, so an 8-cycle core reset empties the chain exactly at the tiles' last
  reset edge. A shorter reset in mid-traffic would show it, but that is
  outside the specification.
- Survivor 101 marks lane 1's sum as taken in a cycle where an upstream sum
  holds the slot, so the sum is lost. In the top, lane 1 becomes the
  candidate only after lane 0 has left in an empty slot, when the upstream
  sums of the same group have passed and the next group is at least 32
  cycles away.

The tile therefore got a bench of its own, ``idg_tile_tb``, which drives the
tile's ports directly. It keeps a reference of the lane arithmetic, the
n-term delivery and the return-stage selection, and checks every forward
field in every cycle and every valid return beat, cycle by cycle. A sum is
expected in the holding register 8 edges after its lane takes the group's
last beat. The payload of an idle return beat is not checked, because the
specification leaves it free. While ``rst`` is high both inputs carry random
beats, valid ones included, and every free field carries random data
throughout. Upstream sums pause only where a waiting sum would otherwise be
overwritten, a case that the specification does not define.

.. list-table::
   :header-rows: 1

   * - Run
     - Tile
     - Stimulus
     - Required, and reached
   * - ``workload``
     - 5
     - one pass of 64 groups of 256 in the feeder's pattern, the upstream
       tiles' 10 sums after each group
     - all 128 sums
   * - ``random`` (2 seeds)
     - 0, 7
     - groups of 1 to 80 with idle beats inside them, random deliveries and
       upstream sums
     - all 600 sums of each run
   * - ``dense``
     - 2
     - groups of 1 to 6 back to back
     - a holding register reloaded in the cycle its sum leaves (575)
   * - ``upstream``
     - 6
     - upstream sums in 80% of the cycles
     - lane 1 waiting alone behind an upstream sum (1,403)
   * - ``reset`` (2 seeds, one from a random state)
     - 3, 4
     - about 170 resets of 1 to 12 cycles
     - a valid beat offered in reset, a group that starts in the first cycle
       after a reset
   * - ``extremes``
     - 1
     - full-scale fields, coherent groups of 256
     - all 160 sums

All eight runs take 0.24 s of simulation. The check now reads:

::

    PASS  bench        11 of 11 items passed, 21 s
    PASS  coverage     3 of 3 items passed, 22 s
    PASS  mutants      2 of 2 items passed, 44 s

and its report gives:

::

    all      100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)
    control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Survivor 100 fails every run in its opening reset
(``fwd_out_valid is 1, expected 0 in reset``). Survivor 101 fails every run
but the workload, whose upstream bursts never meet a waiting lane 1
(``ret_out_valid is 0, expected 1``).

.. list-table::
   :header-rows: 1

   * - Tile check
     - Top's bench
     - Tile bench
   * - mutants over all modules
     - 30 of 30
     - 30 of 30
   * - mutants in control logic
     - 18 of 20
     - 20 of 20
   * - coverage of lines and branches
     - not measured with this bench
     - 100% and 100%
   * - mutant check, ``-j 4``
     - 128 s
     - 44 s

Survivors at the top
--------------------

The top's check, with the same draw and its bench unchanged, leaves the three
survivors of the base run:

::

    PASS  bench        15 of 15 items passed, 55 s
    PASS  coverage     4 of 4 items passed, 71 s
    PASS  mutants      2 of 2 items passed, 880 s
        note: survivor 7 (all): rtl/idg_top.sv:794: post_acc_write stuck at 1 in
              'post_acc_select[0] & post_acc_write', in the logic of u_acc0.we
        note: survivor 10 (all): rtl/clock_gate.sv:9: u_tile0.g_lane[0].u_lane.u_gate_accumulator.clk
              inverted at pin CLK of u_tile6.g_lane[0].u_lane.u_gate_holding.u_icg
        note: survivor 107 (control): rtl/feeder.sv:356: u_core_reset.stage_n[1] stuck at 1
              in 'if (rst) begin', in the logic of u_feeder.fwd_parity

No test against the specification can catch them:

.. list-table::
   :header-rows: 1

   * - Survivor
     - What changes
     - Why no port shows it
   * - 7
     - Every read of ``u_acc0`` by ``post`` in a pass without *first* also
       writes the word, with whatever pair the write register holds.
     - The memory model returns the old word in a write cycle, so the add is
       right, and ``post`` writes the correct word five cycles later. Nothing else
       reads it in between. Only a core reset inside those five cycles keeps
       the wrong word, and then the next pass with *first* overwrites it,
       while a pass without *first* after a core reset gives pixels that the
       specification calls undefined.
   * - 10
     - Lane 12's holding register loads on the falling edge, half a cycle
       early, with the same sum, pixel and parity.
     - ``sum_valid`` still rises at the next rising edge. The early value
       shows only in the payload of an idle return beat of ``u_tile6``, which
       ``u_tile7`` does not take, and in a sum taken in the cycle of its
       reload, which needs lane 13's waiting sum to be overwritten first. The
       feeder's spacing of last beats empties every holding register before
       the next load.
   * - 107
     - ``fwd_parity`` keeps loading ``issue_parity_q`` while the core is in
       reset.
     - From the third reset edge the state equals the unmutated one, since
       ``parity_q`` and ``issue_parity_q`` are 0 by then, and the
       specification's 8 cycles leave five to spare. Meanwhile the parity
       reaches the tiles' forward registers, but the lanes load it only with
       a valid beat.

We checked this by simulation. The top's bench was built on the mutated RTL
with a line that prints every output port 60 ps after each rising and each
falling ``clk`` edge, and the twelve runs were repeated with no mutant and
with each survivor, from the all-ones start that the check uses. All 36
traces equal the unmutated ones (41,435 to 129,923 lines a run). The same
comparison fails at once on a caught mutant (mutant 0, subgrid beat 10
differs). On the tile bench, a copy of the tile with lane 0's holding gate on
the inverted clock passes all eight runs, as expected from the table above.

Not simulated: a core reset inside ``post``'s five-cycle window followed by
a pass without *first*, the one case in which survivor 7 changes an output.
That output is undefined, so no test could judge it.


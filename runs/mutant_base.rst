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

Crossing faults with a slow core clock
======================================

Until the fourth round of bench tests, every run kept ``clk`` at 800 MHz, so each synchronizer on
the TCK and fabric sides saw a fresh sample of the core's acknowledge within a period of its own
clock. The ``tck`` and ``registers`` runs now also stop ``clk`` at either level and run it at 80 ns
and 320 ns, slower than TCK (20 ns) and ``fab_clk`` (5 ns), across TRST, a pass through
Test-Logic-Reset, BIST start and status handshakes, core-register reads and fabric resets. They
found two faults in the design.

Test-Logic-Reset missed by the core
-----------------------------------

Six of the eight abort cases of the ``tck`` run failed on the RTL before 5504658 (as at d6881bd):
TRST or five TCK edges with TMS high during a run, with ``clk`` stopped low or high or at 80 or
320 ns, then ``clk`` running again.

.. code-block:: text

   BENCH FAIL: 103043.800 ns cycle 71764: the run aborted by TMS reset in a status scan with clk stopped high went on after it
   BENCH FAIL: 103656.330 ns cycle 72250: MBIST_STATUS 000c after a run aborted by TMS reset in a status scan with clk stopped high
   BENCH FAIL: 113203.800 ns cycle 76796: the run aborted by TRST in a status scan with clk at 80 ns went on after it

The core took the TAP's Test-Logic-Reset flag as a level through a two-stage synchronizer. A
Test-Logic-Reset of one TCK cycle was over before a stopped or slow core clock sampled it, so
the run went on when ``clk`` ran again, and the tester's next start met a run already under way.
The fix (5504658) keeps the flag set until the core's acknowledge of it returns to the TAP, and
launches a BIST start only once the core has seen the flag fall. It adds one flip-flop in the
core and a two-stage synchronizer in the TAP, and the acknowledge joins the synchronized
crossings of the sign-off configuration. All eight cases pass since.

Fabric reset during a core-register read
----------------------------------------

The ``registers`` run sweeps a one-cycle fabric reset over every ``fab_clk`` cycle of a
WRITE_LINES read with ``clk`` slow, then reads READ_LINES. On the RTL at 5504658 it failed at
four points of the sweep.

.. code-block:: text

   BENCH FAIL: 65118.800 ns cycle 16329: READ_LINES read after a fabric reset 44 fab_clk cycles
   into a WRITE_LINES read, clk at 80 ns, gave 00000022 (WRITE_LINES 00000022)

The same failure came at 45 cycles (80 ns) and at 188 and 189 cycles (320 ns). The fabric reset
cleared the read request while the core's synchronizer still held it. After the three-cycle
settle, the fabric read the core's acknowledge as low and started the next read, and the core,
still on the cut read, answered it with the old register select. The fabric took that answer
for the new read. A slot-limit handshake cut the same way could be answered with the old limit
while the fabric believed the reset value had been sent.

The fix (7d29817) lets a fabric reset leave a register-read or slot-limit handshake in flight
to finish. The requests are cleared only while both resets are asserted, as at power-up, and an
answer to a read that the reset abandoned is dropped rather than taken for the next read. The
sweep passes since at both clock rates, and no other run changed.

Before and after
----------------

=====================================  ====================  ======================
Figure                                 Before (third run)    After (fourth run)
=====================================  ====================  ======================
``tck`` abort cases, slow ``clk``      2 of 8 (at d6881bd)   8 of 8
``registers`` fabric-reset sweep       fails at 4 points     passes
Setup slack, worst (ps)                +82.0                 +84.0
Hold slack, worst (ps)                 +12.0                 +12.2
Cells in the final layout              45,123                45,352
Mutants, all modules                   22 of 30              23 of 30
=====================================  ====================  ======================

The layout figures are from the third and fourth whole sign-off runs (:doc:`signoff_whole`). The
mutant draw moved with the RTL, since the sign-off command draws from each expression's text.

Not checked
-----------

The fixes are checked in zero-delay simulation on the RTL and on the netlists, and by the
sign-off command's crossing check. Metastability itself is not simulated. With both resets
asserted at once and ``clk`` slow, a read request cleared by them could still be taken by the
core. That case relies on the core reset lasting at least four ``clk`` cycles, as the
integration guide asks, which lets the core drain its synchronizer before the fabric can start
another read. It is argued, not tested.

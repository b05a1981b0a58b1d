Mutant rounds
=============

Each round ran ``signoff run signoff/idmap.toml --only bench,mutants`` (the last also lock,
design and coverage) on the commit named, with the sign-off command's fixed draw of 30 mutants
over all modules and 20 in control logic. The bar is 26 of 30 and 14 of 20.

==========  ==========================================================  ==========  ==========
Commit      Bench                                                       All         Control
==========  ==========================================================  ==========  ==========
df5d439     eleven runs, as landed before                               22 of 30    20 of 20
7e0cb17     monitors bound to the register files inside the bench       24 of 30    20 of 20
fb7df35     and starts, TRST and status scans with TCK parked            24 of 30    20 of 20
d119652     monitors out of the bench, parked TCK as the ``tck`` run     22 of 30    20 of 20
==========  ==========================================================  ==========  ==========

At 7e0cb17 the March order check caught ``mbist.sv`` 259 (the BIST step's write enable stuck at
1, run ``mbist``) and the scan-mode clock check caught ``clock_gate.sv`` 9 (a reorder-buffer
write clock gate's test enable stuck at 0, run ``resets``):

.. code-block:: text

   BENCH FAIL: 7010.300 ns idmap_tb.dut.u_reorder_buffer.u_rob_3.u_ram.u_macro_monitor.complain: in scan mode the read clock rose 547 and the write clock 60 times in 547 cycles
   BENCH FAIL: 8275.925 ns idmap_tb.dut.u_write_staging.u_wstage_0.u_ram.u_macro_monitor.complain: write of word 0 in the last element, which only reads

A whole sign-off run of commit 6232b2a, whose bench still held the monitors, then failed its
design check, which forbids a bench that reaches inside the design:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 76 s
           fail bench/inside: 2 places where the bench reaches inside the design: tb/macro_monitor.sv:134 bind fakeregfile_128x64, tb/macro_monitor.sv:139 bind fakeregfile_64x64

So the monitors became the own check ``make check-monitors`` and the sign-off figure went back
to 22 of 30. The parked-TCK tests caught no further mutant. At d119652:

.. code-block:: text

   PASS  design       14 of 14 items passed, 26 s
   PASS  bench        17 of 17 items passed, 124 s
   PASS  coverage     3 of 3 items passed, 125 s
   OPEN  mutants      1 of 2 items passed, 328 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)

The eight survivors and why no test at the ports sees them are listed in the verification plan
(Mutants and coverage). The design was not changed for any of them.

Bench at both periods
---------------------

The bench of release 1.1.1 holds its busy BIST start at any core period and tests the TMS abort
while the run goes on. ``make bench`` ran it against the same draw at both periods (800 MHz from
14:39 to 14:51 UTC, 1 GHz from 14:51 to 15:03 UTC, at four jobs each):

.. code-block:: text

   PASS  bench        17 of 17 items passed, 409 s
   PASS  coverage     3 of 3 items passed, 410 s
   OPEN  mutants      1 of 2 items passed, 704 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

The 1 GHz run caught the same 23 mutants, left the same seven survivors and reached 20 of 20 in
control logic, as at 800 MHz. Its bench and coverage items failed only on pending rows with
nothing left under them, which were then removed. The release builds of both grades gave the
same figures (:doc:`release_1.1.1`).

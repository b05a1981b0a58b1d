Release 1.1
===========

Version 1.1 of the block is commit 9d20cce: the 800 MHz grade ``idmap`` and the 1 GHz grade
``idmap_1g`` from one RTL. For each grade a fresh clone of that commit, beside a copy of the
locked limits, was built and judged by ``make signoff`` alone (``GRADE=idmap_1g`` for the faster
grade): synthesis to GDS, the own checks, the hand-off views and their checks, the whole sign-off
command and the hand-off IR figures. A second fresh clone of the same commit built both grades'
layouts and hand-off views and ran ``signoff run signoff/GRADE.toml --release`` for each. The
four whole sign-off runs ran one at a time.

Neither grade is signed off. The 800 MHz grade ends with SIGNOFF OPEN on the mutant score alone,
as in release 1.0. The 1 GHz grade closes timing, the layout and every physical check, and ends
with SIGNOFF OPEN on items of the testbench, held as released, which fails two of its runs at
1.0 ns without a fault in the design, and on the own timing-model check. Every open item stands
on the pending list with its reason. With the release bars nothing may stay open, so each grade's
``--release`` run ends with SIGNOFF FAIL on those same items.

800 MHz grade
-------------

``make signoff`` on the fresh clone ran from 09:37 to 11:13 UTC, 96 minutes, with the sign-off
command at four jobs (``SIGNOFF_CORES``); its sign-off step took 4,409 s, against 2,284 s in
release 1.0, while the second clone built its views beside it. All thirteen steps passed.

Sign-off command
~~~~~~~~~~~~~~~~

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      12 of 12 items passed, 19 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 56 s
   PASS  grid         7 of 7 items passed, 80 s
   PASS  size         2 of 2 items passed, 96 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  structure    7 of 7 items passed, 109 s
   PASS  lvs          7 of 7 items passed, 402 s
   PASS  equiv        6 of 6 items passed, 798 s
   PASS  crossings    13 of 13 items passed, 1385 s
   PASS  rtl          6 of 6 items passed, 1743 s
   PASS  routing      6 of 6 items passed, 1919 s
   PASS  parasitics   3 of 3 items passed, 2303 s
   PASS  electrical   25 of 25 items passed, 2304 s
   PASS  slack        84 of 84 items passed, 2310 s
   PASS  corners      17 of 17 items passed, 2310 s
   PASS  power        5 of 5 items passed, 2405 s
   PASS  macros       11 of 11 items passed, 2727 s
   PASS  ir           2 of 2 items passed, 2733 s
   PASS  bench        17 of 17 items passed, 2821 s
   PASS  coverage     3 of 3 items passed, 3144 s
   PASS  drc          3 of 3 items passed, 3539 s
   PASS  gatesim      24 of 24 items passed, 3540 s
   OPEN  mutants      1 of 2 items passed, 4055 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   PASS  exceptions   3 of 3 items passed, 4406 s
   PASS  constrained  33 of 33 items passed, 4407 s
   PASS  clocks       44 of 44 items passed, 4407 s
   PASS  sdc          40 of 40 items passed, 4409 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       13 of 13 items passed, 341 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN idmap (not signed off): 30 passed; open: mutants; not applicable: frozen, antenna, levels

The record check compared the run's 21 figures with the 800 MHz rows of ``runs/signoff.csv`` and
passed: setup +84.0 ps, hold +12.2 ps, 23.8 mW, 39,390 synthesized cells, one beat per cycle each
way, 4 and 5 cycles of latency, as in release 1.0.

Own checks
~~~~~~~~~~

=======================  ===========================================================================
Step                     Summary
=======================  ===========================================================================
``route``                synthesis at 1.25 ns to the routed layout and its GDS
``equivalence``          placed netlist against the RTL: EQUIVALENT, with ``scan_en`` held low
``check``                13 floorplan and scan targets passed (54.04% at the floorplan); SLVT is
                         0.7% of the placed netlist's 43,060 instances (305)
``check-slvt``           SLVT is 1.2% of the final netlist's 45,363 instances (551), at most 25%
``check-reset-x``        core clock period 1.250 ns; PASS on the RTL and on the routed netlist: no
                         unknown value on ``l2_req_ready``, ``axi_rready`` or ``tap_tdo`` from
                         cycle 8 to 90
``check-bist``           core clock period 1.250 ns; PASS on the RTL and on the routed netlist: 11
                         macros passed, and 4 fault runs matched every fail bit to its macro
``check-scan``           shift clock period 10.000 ns; PASS 9,740 bits through 16 chains of the
                         routed netlist
``check-monitors``       core clock period 1.25 ns; PASS in the ``mbist``, ``tck`` and ``resets`` runs
``handoff-views``        four SDCs, five timing models (each in a session of its own), the abstract
                         and the netlist
``handoff-test``         chain and test-register descriptions
``check-handoff``        SDC read-back PASS 4 of 4 modes; timing models PASS, 5 models, 8,414 arcs,
                         0 outside the tolerance; abstract PASS, 910 pins, 0 problems
``signoff-run``          SIGNOFF OPEN, above
``handoff-ir``           core clock period 1.250 ns; VDD 1.39% and VSS 1.84% at 1.25 times the
                         workload (limit 3.0%)
=======================  ===========================================================================

The ``handoff-ir`` step reported that the IR view differed from the one committed: its header
now names the grade's build folder and the period, and its figures are unchanged. The view from
this build is committed after the release commit.

Memory BIST through the TAP on the routed netlist at 1.25 ns, clean run: MBIST_STATUS read
0000000000001100 (done and pass) after two polls, and status bits 4 to 14 (the eight reorder
buffer macros, the slot store and the two staging macros) each read pass.

1 GHz grade
-----------

``make signoff GRADE=idmap_1g SIGNOFF_CORES=12`` on a fresh clone ran from 11:50 to 12:46 UTC,
56 minutes, with the sign-off command at twelve jobs; its sign-off step took 2,179 s. Eleven of
its thirteen steps passed; ``check-monitors`` and ``check-handoff`` failed, as listed on the
pending list, and make ended with "11 passed, 2 failed".

Sign-off command
~~~~~~~~~~~~~~~~

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      12 of 12 items passed, 14 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 52 s
   PASS  grid         7 of 7 items passed, 68 s
   PASS  size         2 of 2 items passed, 73 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 245 s
   PASS  lvs          7 of 7 items passed, 303 s
   PASS  parasitics   3 of 3 items passed, 604 s
   PASS  electrical   25 of 25 items passed, 605 s
   PASS  slack        84 of 84 items passed, 612 s
   PASS  corners      17 of 17 items passed, 612 s
   PASS  crossings    13 of 13 items passed, 640 s
   PASS  rtl          6 of 6 items passed, 728 s
   PASS  macros       11 of 11 items passed, 769 s
   OPEN  bench        15 of 17 items passed, 1057 s
   PASS  routing      6 of 6 items passed, 1136 s
   OPEN  coverage     1 of 2 items passed, 1139 s
   PASS  drc          3 of 3 items passed, 1191 s
   OPEN  mutants      0 of 1 items passed, 1201 s
   OPEN  gatesim      20 of 24 items passed, 1210 s
   PASS  power        5 of 5 items passed, 1281 s
   PASS  ir           2 of 2 items passed, 1380 s
   PASS  exceptions   3 of 3 items passed, 2174 s
   PASS  constrained  33 of 33 items passed, 2176 s
   PASS  clocks       44 of 44 items passed, 2176 s
   PASS  sdc          40 of 40 items passed, 2179 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   OPEN  faults       10 of 13 items passed, 199 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN idmap_1g (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, faults; not applicable: frozen, antenna, levels

The items that did not pass, as printed (cut to their first line), each on the pending list:

.. code-block:: text

   fail run/test=registers,stuck_macro=u_rob_5,127,41,1: BENCH FAIL: 14034.700 ns cycle 14034:
        MBIST_STATUS 0002 after a start refused as busy, expected 0001
   fail run/test=mbist: BENCH FAIL: 9457.800 ns cycle 9458: l2_req_ready low with nothing in flight
   error run: run test=registers,stuck_macro=u_rob_5,127,41,1 of idmap_tb does not pass (coverage)
   error run: with no mutant on, run test=registers,stuck_macro=u_rob_5,127,41,1 of idmap_tb does
        not pass on the RTL as Yosys reads it (mutants)
   fail synth/test=registers,... and synth/test=mbist: fails from seed1, seed2, seed3, ones
   fail final/test=registers,... and final/test=mbist: fails from seed1, seed2, seed3, ones
   error bist_last_element_writes: the command fails without the fault
   error gates_closed_in_scan: the command fails without the fault
   error optimistic_model_hold: the command fails without the fault

The record check compared the run's 21 figures with the ``idmap_1g`` rows of
``runs/signoff.csv``, written by the record run of :doc:`signoff_1g`, and passed: setup
+15.1 ps, hold +12.7 ps, 29.6 mW, 39,708 synthesized cells, one beat per cycle each way, 4 and 5
cycles of latency. The worst paths by mode at SS and FF are therefore those of that record, in
:doc:`signoff_1g`, Worst paths by mode.

Own checks
~~~~~~~~~~

=======================  ===========================================================================
Step                     Summary
=======================  ===========================================================================
``route``                synthesis at 1.0 ns to the routed layout and its GDS
``equivalence``          placed netlist against the RTL: EQUIVALENT, with ``scan_en`` held low
``check``                13 floorplan and scan targets passed (54.30% at the floorplan); SLVT is
                         5.2% of the placed netlist's 43,266 instances (2,268)
``check-slvt``           SLVT is 4.1% of the final netlist's 45,100 instances (1,856), at most 25%
``check-reset-x``        core clock period 1.000 ns; PASS on the RTL and on the routed netlist
``check-bist``           core clock period 1.000 ns; PASS on the RTL and on the routed netlist: 11
                         macros passed, and 4 fault runs matched every fail bit to its macro
``check-scan``           shift clock period 10.000 ns; PASS 9,740 bits through 16 chains of the
                         routed netlist
``check-monitors``       core clock period 1.0 ns; FAIL: ``tck`` and ``resets`` PASS, ``mbist``
                         FAIL on the testbench's gap (l2_req_ready low with nothing in flight at
                         9,457.8 ns), as on the pending list
``handoff-views``        four SDCs, five timing models (each in a session of its own), the abstract
                         and the netlist
``handoff-test``         chain and test-register descriptions
``check-handoff``        SDC read-back PASS 4 of 4 modes; abstract PASS, 910 pins, 0 problems;
                         timing models FAIL, 8 of 8,414 arcs outside the tolerance, all
                         pessimistic hold arcs (3 in each SS model at 14 to 16 ps, 2 in the TT
                         functional model at 10.9 and 11.2 ps), as on the pending list
``signoff-run``          SIGNOFF OPEN, above
``handoff-ir``           core clock period 1.000 ns; VDD 1.49% and VSS 2.32% at 1.25 times the
                         workload (limit 3.0%); equal to the committed ``handoff/idmap_1g/idmap_ir.txt``
=======================  ===========================================================================

The build-time register-file power view printed "core clock period 1.000 ns, 1.875 mW when both
ports are clocked every cycle" for each of the two macro types.

Memory BIST through the TAP on the routed netlist at 1.0 ns, clean run: MBIST_STATUS read
0000000000001100 (done and pass) after two polls, and status bits 4 to 14 each read pass.

The pending list's row for the model check said, at the release commit, that every TT arc was
within the tolerance; this build printed two TT arcs outside it, as the record run had counted
(8 arcs). The row and the documents were corrected after the release commit.

Built views
-----------

The GDS, netlist, DEF and parasitics are rebuilt by make, not committed. Each file below came
out the same in the two clones, the one of ``make signoff`` and the one of the ``--release`` run
(SHA-256):

======================================  ================================================================
File                                    SHA-256
======================================  ================================================================
``build/idmap/flow/6_final.v``          0547231f306441331e5b59b18dbb3cd3c4c97083005bc47d22804024ff203653
``build/idmap/flow/6_final.spef``       9f488177732efb9b97c831c954aa325a3775ac12173d1608c515b91fed237ddb
``build/idmap/flow/6_final.def``        144912ec5f471ec2a594248a6c58e554f2b344d4d0d1d3bcd34247392f5cbe17
``build/idmap/flow/6_final.gds``        93e42a455689149c5e9690002069f151d193ca5b53b0a8608ebd13f67fe6bad7
``build/idmap_1g/flow/6_final.v``       88689dbf8617a1671660837d8917aa9bcff19e597d27d5fddd56a4cf997ffe82
``build/idmap_1g/flow/6_final.spef``    a6c107080cdf9ab01839bac732de2644a8835168bc4f80b3217bd403ceb2429a
``build/idmap_1g/flow/6_final.def``     7b741092b90e0a8d90df32cd174448d555721dc7407c376b715322e0307af3f5
``build/idmap_1g/flow/6_final.gds``     520ca6ad40e7fb630d3abdbf82da4c456e9182a09ee1603053f9de63cb81a9b9
======================================  ================================================================

Both GDS files are equal byte for byte in the two clean clones, since the stream is now written
without dates. The 800 MHz netlist, parasitics and DEF equal those of release 1.0; only its GDS
checksum differs from 1.0's (ad55de83...), by the dates that 1.0's stream carried. The committed
text views in ``handoff/idmap`` and ``handoff/idmap_1g`` equal the ones each build wrote (the
``rebuilt`` check of each grade).

Release bars
------------

On the second clone, ``signoff run signoff/idmap.toml --release -j 12`` ran from 11:08 to 11:50
UTC (2,109 s for the checks of the layout, 372 s for the planted faults) and ended with these
lines, the last its verdict:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1266 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   PASS  faults       13 of 13 items passed, 372 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL idmap (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, levels

As in release 1.0, the mutant item that stands on the pending list fails under the release bars,
and every other check passed.

On the same clone, ``signoff run signoff/idmap_1g.toml --release -j 8`` ran from 12:46 to 13:39
UTC (2,993 s for the checks of the layout, 133 s for the planted faults), beside a CI run of a
later commit that changes documents only, and ended with these lines, the last its verdict:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 1884 s
   FAIL  bench        15 of 17 items passed, 1908 s
   ERROR mutants      0 of 1 items passed, 1968 s
   FAIL  gatesim      20 of 24 items passed, 1974 s
   ERROR faults       10 of 13 items passed, 133 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL idmap_1g (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, faults; not applicable: frozen, antenna, levels

The failing items are the open items of the ``make signoff`` run above, each with the same first
line: under the release bars an item on the pending list fails. Every other check passed, the
same 26 as in that run.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit f6b5a9d (the release commit with corrected documents and
the pending list's model-check row), with an empty home folder, ran from 12:46 to 13:21 UTC,
35 minutes beside the 1 GHz ``--release`` run, and passed: "9 passed, 0 failed" (the bench,
placement, equivalence, early sign-off and floorplan check of the 800 MHz grade, and placement,
equivalence, early sign-off and floorplan check of the 1 GHz grade).

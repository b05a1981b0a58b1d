Release 1.1.1
=============

Version 1.1.1 of the block is commit 3e2864d, tagged ``v1.1.1``: the 800 MHz grade ``idmap``
and the 1 GHz grade ``idmap_1g`` from the RTL, constraints and layouts of release 1.1. It
changes the testbench, whose start of BIST with slots in use now holds at any core period, and
the way the timing models are written, so that they agree with the sign-off timer
(:doc:`timing_models`). For each grade a fresh clone of that commit, beside a copy of the locked
limits, was built and judged by ``make signoff`` alone, and then judged against the release bars
by ``signoff run signoff/GRADE.toml --release`` in the same clone. The four whole sign-off runs
ran one at a time.

The 800 MHz grade ends as in release 1.1, with SIGNOFF OPEN on the mutant score alone. The
1 GHz grade now ends the same way: its bench, gate-level runs, coverage, own monitor check,
planted faults and timing models pass, and only the mutant score stays open, at 23 of 30 with
the seven survivors of the 800 MHz grade. With the release bars nothing may stay open, so each
grade's ``--release`` run ends with SIGNOFF FAIL on the mutant item alone. Neither grade is
signed off.

800 MHz grade
-------------

``make signoff SIGNOFF_CORES=10 SIGNOFF_ARGS=--record`` on the fresh clone ran from 15:18 to
16:25 UTC, 67 minutes, beside a CI run of the same commit; its sign-off step took 2,664 s and
the planted faults 375 s. All thirteen steps passed ("13 passed, 0 failed").

Sign-off command
~~~~~~~~~~~~~~~~

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  rebuilt      12 of 12 items passed, 36 s
   PASS  placement    4 of 4 items passed, 65 s
   PASS  grid         7 of 7 items passed, 87 s
   PASS  design       14 of 14 items passed, 101 s
   PASS  size         2 of 2 items passed, 102 s
   PASS  structure    7 of 7 items passed, 115 s
   PASS  equiv        6 of 6 items passed, 402 s
   PASS  lvs          7 of 7 items passed, 418 s
   PASS  rtl          6 of 6 items passed, 673 s
   PASS  macros       11 of 11 items passed, 790 s
   PASS  crossings    13 of 13 items passed, 840 s
   PASS  parasitics   3 of 3 items passed, 1084 s
   PASS  electrical   25 of 25 items passed, 1085 s
   PASS  corners      17 of 17 items passed, 1090 s
   PASS  slack        84 of 84 items passed, 1090 s
   PASS  routing      6 of 6 items passed, 1439 s
   PASS  bench        17 of 17 items passed, 1448 s
   PASS  coverage     3 of 3 items passed, 1552 s
   PASS  gatesim      24 of 24 items passed, 1586 s
   PASS  drc          3 of 3 items passed, 1587 s
   PASS  power        5 of 5 items passed, 1736 s
   OPEN  mutants      1 of 2 items passed, 1837 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   PASS  ir           2 of 2 items passed, 1875 s
   PASS  exceptions   3 of 3 items passed, 2660 s
   PASS  constrained  33 of 33 items passed, 2661 s
   PASS  clocks       44 of 44 items passed, 2661 s
   PASS  sdc          40 of 40 items passed, 2664 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       14 of 14 items passed, 375 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN idmap (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, record

The bench changed, so the run was made with ``--record``, which writes the run's figures in
place of comparing them. It wrote the 19 ``idmap`` rows of ``runs/signoff.csv`` unchanged: setup
+84.0 ps, hold +12.2 ps, 23.8 mW, 39,390 synthesized cells, one beat per cycle each way, 4 and 5
cycles of latency, the steady window of the sustained run from 2,154.7 to 6,698.4 ns. Coverage
is 99.8% of lines (911 of 913) and of branches (479 of 480), and the control-logic mutant score
20 of 20. The seven surviving mutants are those of release 1.1. The faults check ran the new
planted fault ``busy_start_accepted`` with the other 13.

Own checks
~~~~~~~~~~

=======================  ===========================================================================
Step                     Summary
=======================  ===========================================================================
``route``                synthesis at 1.25 ns to the routed layout and its GDS
``equivalence``          placed netlist against the RTL: EQUIVALENT, with ``scan_en`` held low
``check``                13 floorplan and scan targets passed; SLVT is 0.7% of the placed
                         netlist's 43,060 instances (305)
``check-slvt``           SLVT is 1.2% of the final netlist's 45,363 instances (551), at most 25%
``check-reset-x``        core clock period 1.250 ns; PASS on the RTL and on the routed netlist
``check-bist``           core clock period 1.250 ns; PASS on the RTL and on the routed netlist: 11
                         macros passed, and 4 fault runs matched every fail bit to its macro
``check-scan``           shift clock period 10.000 ns; PASS 9,740 bits through 16 chains of the
                         routed netlist
``check-monitors``       core clock period 1.25 ns; PASS in the ``mbist``, ``tck`` and ``resets`` runs
``handoff-views``        four SDCs, five timing models (each in a session of its own), the abstract
                         and the netlist
``handoff-test``         chain and test-register descriptions
``check-handoff``        SDC read-back PASS 4 of 4 modes; timing models PASS, 5 models, 8,414 arcs,
                         0 outside the tolerance, the largest difference 1.5 ps (SS); abstract
                         PASS, 910 pins, 0 problems
``signoff-run``          SIGNOFF OPEN, above
``handoff-ir``           core clock period 1.250 ns; VDD 1.39% and VSS 1.84% at 1.25 times the
                         workload (limit 3.0%); equal to the committed ``handoff/idmap/idmap_ir.txt``
=======================  ===========================================================================

1 GHz grade
-----------

``make signoff GRADE=idmap_1g SIGNOFF_CORES=14`` on a fresh clone ran from 17:17 to 18:12 UTC,
54 minutes, alone on the machine; its sign-off step took 1,957 s and the planted faults 425 s.
All thirteen steps passed ("13 passed, 0 failed"). The run was made without ``--record``, so
its record check compared the figures.

Sign-off command
~~~~~~~~~~~~~~~~

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      12 of 12 items passed, 16 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 54 s
   PASS  grid         7 of 7 items passed, 69 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  size         2 of 2 items passed, 87 s
   PASS  structure    7 of 7 items passed, 102 s
   PASS  lvs          7 of 7 items passed, 371 s
   PASS  parasitics   3 of 3 items passed, 388 s
   PASS  electrical   25 of 25 items passed, 388 s
   PASS  slack        84 of 84 items passed, 405 s
   PASS  corners      17 of 17 items passed, 406 s
   PASS  crossings    13 of 13 items passed, 488 s
   PASS  equiv        6 of 6 items passed, 634 s
   PASS  coverage     3 of 3 items passed, 901 s
   PASS  bench        17 of 17 items passed, 913 s
   PASS  macros       11 of 11 items passed, 1114 s
   PASS  routing      6 of 6 items passed, 1132 s
   PASS  rtl          6 of 6 items passed, 1150 s
   PASS  gatesim      24 of 24 items passed, 1211 s
   PASS  drc          3 of 3 items passed, 1247 s
   OPEN  mutants      1 of 2 items passed, 1396 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   PASS  power        5 of 5 items passed, 1429 s
   PASS  ir           2 of 2 items passed, 1549 s
   PASS  exceptions   3 of 3 items passed, 1951 s
   PASS  constrained  33 of 33 items passed, 1953 s
   PASS  clocks       44 of 44 items passed, 1954 s
   PASS  sdc          40 of 40 items passed, 1957 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       14 of 14 items passed, 425 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN idmap_1g (not signed off): 30 passed; open: mutants; not applicable: frozen, antenna, levels

The five checks that release 1.1 left open at 1 GHz (bench, coverage, mutants, gate-level runs
and faults) now run to the end: the bench passes its 17 items, the gate-level runs their 24 on
both netlists, coverage is 99.8% of lines (911 of 913) and of branches (479 of 480), and the
faults check passes all 14 planted faults, among them ``busy_start_accepted`` at 1.0 ns. The
mutant check catches 23 of 30 over all modules and 20 of 20 in control logic, with the same draw,
verdicts and seven survivors as the 800 MHz grade, so its item stays open on the pending list.
The record check compared the run's 21 figures with the ``idmap_1g`` rows of ``runs/signoff.csv``
and passed: setup +15.1 ps, hold +12.7 ps, 29.6 mW, 39,708 synthesized cells, one beat per cycle
each way, 4 and 5 cycles of latency, IR drop 1.72% (VSS) at the workload.

Own checks
~~~~~~~~~~

=======================  ===========================================================================
Step                     Summary
=======================  ===========================================================================
``route``                synthesis at 1.0 ns to the routed layout and its GDS
``equivalence``          placed netlist against the RTL: EQUIVALENT, with ``scan_en`` held low
``check``                13 floorplan and scan targets passed; SLVT is 5.2% of the placed
                         netlist's 43,266 instances (2,268)
``check-slvt``           SLVT is 4.1% of the final netlist's 45,100 instances (1,856), at most 25%
``check-reset-x``        core clock period 1.000 ns; PASS on the RTL and on the routed netlist
``check-bist``           core clock period 1.000 ns; PASS on the RTL and on the routed netlist: 11
                         macros passed, and 4 fault runs matched every fail bit to its macro
``check-scan``           shift clock period 10.000 ns; PASS 9,740 bits through 16 chains of the
                         routed netlist
``check-monitors``       core clock period 1.0 ns; PASS in the ``mbist``, ``tck`` and ``resets`` runs
``handoff-views``        four SDCs, five timing models (each in a session of its own), the abstract
                         and the netlist
``handoff-test``         chain and test-register descriptions
``check-handoff``        SDC read-back PASS 4 of 4 modes; timing models PASS, 5 models, 8,414 arcs,
                         0 outside the tolerance, the largest difference 0.9 ps (SS); abstract
                         PASS, 910 pins, 0 problems
``signoff-run``          SIGNOFF OPEN, above
``handoff-ir``           core clock period 1.000 ns; VDD 1.49% and VSS 2.32% at 1.25 times the
                         workload (limit 3.0%); equal to the committed ``handoff/idmap_1g/idmap_ir.txt``
=======================  ===========================================================================

The build-time register-file power view printed "core clock period 1.000 ns, 1.875 mW when both
ports are clocked every cycle" for each of the two macro types.

Built views
-----------

The GDS, netlist, DEF and parasitics are rebuilt by make, not committed. Each file below, from
the two clones of this release, equals the one of release 1.1 (:doc:`release_1.1`, Built views),
since the RTL, the constraints and the layout's scripts are unchanged (SHA-256):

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

The committed text views in ``handoff/idmap`` and ``handoff/idmap_1g`` equal the ones each build
wrote (the ``rebuilt`` check of each grade). Their timing models differ from release 1.1's, since
they were written again with the new setting, and the IR figures equal the committed ones.

Release bars
------------

In the same clone, ``signoff run signoff/idmap.toml --release -j 10`` ran from 16:25 to 17:17
UTC (2,697 s for the checks of the layout, 452 s for the planted faults) and ended with these
lines, the last its verdict:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2205 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   PASS  faults       14 of 14 items passed, 452 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL idmap (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, levels

The record check compared the run's 21 figures with the committed ``idmap`` rows of
``runs/signoff.csv`` and passed. Every check other than the mutant item passed, as in releases
1.0 and 1.1.

In its clone, ``signoff run signoff/idmap_1g.toml --release -j 14`` ran from 18:12 to 18:49 UTC
(1,907 s for the checks of the layout, 318 s for the planted faults) and ended with these lines,
the last its verdict:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1134 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   PASS  faults       14 of 14 items passed, 318 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL idmap_1g (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, levels

For the first time the 1 GHz grade fails the release bars on the mutant item alone, as the
800 MHz grade does. Every other check passed, the same 30 as in its ``make signoff`` run.

Continuous integration
----------------------

``.ci/run`` on a clean clone of the release commit, with an empty home folder and ``CI=true``,
ran from 15:18 to 16:00 UTC, 42 minutes beside the 800 MHz ``make signoff``, and passed: "10
passed, 0 failed" (the bench, placement, equivalence, early sign-off and floorplan check of the
800 MHz grade, and the bench alone, placement, equivalence, early sign-off and floorplan check
of the 1 GHz grade). The commits after the release commit change documents and run records only.

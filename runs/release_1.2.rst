Release 1.2
===========

Version 1.2 of the block is commit ebaca61, tagged ``v1.2``. It holds two revisions of each
grade. Revision A0 is the design of release 1.1.1 with 41 spare modules added to its layout
(:doc:`spares_a0`); its RTL, constraints and targets are those of 1.1.1. Revision A1 ends a
core-register read that has waited 1,024 ``fab_clk`` cycles with the ERROR response, made as a
metal-only change on A0's routed database from the patches in ``eco/`` (:doc:`revision_a1`).
Since A0 landed at commit 104d907, its RTL, layout scripts and settings have not changed: the
commits since then add A1's patches, stage and configurations, and change the project's own
checks and the chain faults.

For each grade a fresh clone of the release commit, beside a copy of the locked limits and with
an empty home folder, was built and judged by one command,
``make signoff GRADE=... SIGNOFF_CORES=10 SIGNOFF_ARGS=--release``. It builds A0 from synthesis
to GDS, runs A0's own checks and hand-off views, builds A1 from A0's routed layout with its own
checks and hand-off views, and then runs the whole sign-off of A0 and then of A1, both under the
release bars. So the release bars were applied by that run itself, and no run without
``--release`` was made on these clones. Both runs of each grade, A0's and A1's, end with SIGNOFF
FAIL on the mutant item alone, which the release bars do not excuse and which stands on the
pending list (tb/pending); every other check passed. Without the release bars that item is
open, not failed. Neither revision of either grade is **signed off**.

So make counts both sign-off steps of each grade as failed, and ends with "18 passed, 2 failed":
the two are ``signoff-run`` and ``a1-signoff-run``, and every own check passed.

800 MHz grade
-------------

``make signoff`` on the fresh clone ran from 02:45 to 04:14 UTC, 89 minutes. A0's whole
sign-off ran from 02:55 to 03:28 and A1's from 03:33 to 04:14. Two earlier attempts
of the 1 GHz clone ran beside A1's run. The first, started at 03:28 once A0's run
had ended, built its layout faster than foreseen and was stopped at 03:38 as its own whole
sign-off began. The second, whose start was keyed to a line that came too early, ran its build
from 03:38 and its A0 whole sign-off from 03:51 until it was stopped at 04:02, so that two whole
sign-offs ran side by side for eleven minutes. The 1 GHz grade was then started afresh once
this run had ended; the stopped attempts' results are not used.

Sign-off of revision A0
~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      12 of 12 items passed, 13 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 40 s
   PASS  grid         7 of 7 items passed, 54 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  lvs          7 of 7 items passed, 229 s
   PASS  equiv        6 of 6 items passed, 255 s
   PASS  parasitics   3 of 3 items passed, 501 s
   PASS  electrical   25 of 25 items passed, 502 s
   PASS  slack        84 of 84 items passed, 508 s
   PASS  corners      17 of 17 items passed, 508 s
   PASS  bench        17 of 17 items passed, 783 s
   PASS  crossings    13 of 13 items passed, 859 s
   PASS  coverage     3 of 3 items passed, 1007 s
   PASS  routing      6 of 6 items passed, 1131 s
   PASS  macros       11 of 11 items passed, 1131 s
   PASS  rtl          6 of 6 items passed, 1143 s
   PASS  gatesim      24 of 24 items passed, 1230 s
   PASS  drc          3 of 3 items passed, 1246 s
   PASS  power        5 of 5 items passed, 1360 s
   FAIL  mutants      1 of 2 items passed, 1468 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   PASS  ir           2 of 2 items passed, 1478 s
   PASS  clocks       44 of 44 items passed, 1649 s
   PASS  constrained  33 of 33 items passed, 1650 s
   PASS  exceptions   3 of 3 items passed, 1650 s
   PASS  sdc          40 of 40 items passed, 1652 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       15 of 15 items passed, 312 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL idmap (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, levels

The record check compared the run's 21 figures with the ``idmap`` rows of ``runs/signoff.csv``,
which A0's sign-off at commit 104d907 wrote, and passed: setup +27.8 ps, hold +13.4 ps, 23.70 mW,
39,390 synthesized cells, 6,846.5 um\ :sup:`2` of cells, one beat per cycle each way, 4 and 5
cycles of latency. The faults check passed the 15 planted faults of A0's configuration, among
them ``spare_module_removed`` and the two chain faults.

Sign-off of revision A1
~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      12 of 12 items passed, 14 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 47 s
   PASS  grid         7 of 7 items passed, 61 s
   PASS  size         2 of 2 items passed, 88 s
   PASS  structure    7 of 7 items passed, 98 s
   PASS  design       14 of 14 items passed, 164 s
   PASS  frozen       7 of 7 items passed, 194 s
   PASS  equiv        6 of 6 items passed, 327 s
   PASS  lvs          7 of 7 items passed, 338 s
   PASS  crossings    13 of 13 items passed, 402 s
   PASS  parasitics   3 of 3 items passed, 513 s
   PASS  electrical   25 of 25 items passed, 515 s
   PASS  slack        84 of 84 items passed, 519 s
   PASS  corners      17 of 17 items passed, 519 s
   PASS  macros       11 of 11 items passed, 984 s
   PASS  rtl          6 of 6 items passed, 1170 s
   PASS  bench        17 of 17 items passed, 1312 s
   PASS  power        5 of 5 items passed, 1399 s
   PASS  coverage     3 of 3 items passed, 1463 s
   PASS  routing      6 of 6 items passed, 1599 s
   PASS  ir           2 of 2 items passed, 1678 s
   PASS  gatesim      24 of 24 items passed, 1707 s
   PASS  drc          3 of 3 items passed, 1768 s
   FAIL  mutants      1 of 2 items passed, 1944 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   PASS  constrained  33 of 33 items passed, 2103 s
   PASS  clocks       44 of 44 items passed, 2103 s
   PASS  exceptions   3 of 3 items passed, 2103 s
   PASS  sdc          40 of 40 items passed, 2105 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       18 of 18 items passed, 390 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL idmap_a1 (not signed off): 31 passed; failed: mutants; not applicable: antenna, levels

The frozen table held A0's routed layout with 0 cells added, removed or moved and 179 nets
rerouted, within the goals. The record check compared the run's figures with the ``idmap_a1``
rows and passed: setup +33.0 ps, hold +13.4 ps, 23.72 mW, 6,846.5 um\ :sup:`2` of cells, the
same as A0. The faults check passed all 18 faults of A1's configuration: the 15 of A0, the two
time-out faults on the patched bench and the spare flop left off its chain. The mutant item
drew the same 30 mutants on the patched copy as A0's run and left the same seven survivors, the
register-read select's at its new line (``control_regs.sv`` line 259 for 239).

Own checks
~~~~~~~~~~

=========================  =========================================================================
Step                       Summary
=========================  =========================================================================
``route``                  synthesis at 1.25 ns to A0's routed layout and its GDS
``equivalence``            placed netlist against the RTL: EQUIVALENT, with ``scan_en`` held low
``check``                  13 floorplan and scan targets passed; SLVT 0.7% of the placed netlist's
                           44,003 instances (305); spares PASS on the placed layout
``check-slvt``             SLVT 1.2% of the final netlist's 45,564 instances (528), at most 25%
``check-spares``           PASS 41 full modules, 943 cells, 103.42 um\ :sup:`2`, 0.60% of the core;
                           utilization 57.52% with the spares and 56.92% without; every logic cell
                           within 16.3 um of a free spare of each type (limit 16.5 um)
``check-reset-x``          core clock period 1.250 ns; PASS on the RTL and on the routed netlist
``check-bist``             PASS on the RTL and on the routed netlist: 11 macros passed, and 4 fault
                           runs matched every fail bit to its macro
``check-scan``             PASS 9,740 bits through 16 chains of the routed netlist
``check-monitors``         PASS in the ``mbist``, ``tck`` and ``resets`` runs at 1.25 ns
``handoff-views``          four SDCs, five timing models (each in a session of its own), the
                           abstract and the netlist
``handoff-test``           9,188 flops in chains of 574 to 575, 6 lockup latches; test registers
                           equal to the committed ones
``check-handoff``          SDC read-back PASS 4 of 4 modes; timing models PASS, 5 models, 8,414
                           arcs, 0 outside the tolerance, the largest difference 1.1 ps (SS);
                           abstract PASS, 910 pins, 0 problems
``a1``                     A1 from A0's routed layout: 89 spares used, 179 nets touched (18 of A0's
                           removed), 161 routed anew, layers M2 to M7 and V1 to V6 changed;
                           ``a1_compare`` PASS, every untouched net's wires equal to A0's
``a1-check-floorplan``     13 passed, 0 failed on A1's placed view
``a1-check-scan``          PASS 9,762 bits through 16 chains of A1's netlist; 9,198 flops in chains
                           of 574 to 576, 12 lockup latches
``a1-check-bist``          PASS on A1's netlist: 11 macros passed, and 4 fault runs matched every
                           fail bit to its macro
``a1-handoff-views``       A1's four SDCs, five timing models, abstract and netlist
``signoff-run``            SIGNOFF FAIL on the mutant item alone, above
``handoff-ir``             VDD 1.40% and VSS 1.83% at 1.25 times the workload (limit 3.0%); equal
                           to the committed ``handoff/idmap/idmap_ir.txt``
``a1-signoff-run``         SIGNOFF FAIL on the mutant item alone, above
=========================  =========================================================================

1 GHz grade
-----------

``make signoff GRADE=idmap_1g`` on its fresh clone ran from 04:14 to 05:28 UTC, 74 minutes,
alone on the machine. A0's whole sign-off ran from 04:23 to 04:52 and A1's from 04:56 to 05:28.

Sign-off of revision A0
~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      12 of 12 items passed, 9 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 34 s
   PASS  grid         7 of 7 items passed, 42 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  lvs          7 of 7 items passed, 192 s
   PASS  crossings    13 of 13 items passed, 299 s
   PASS  equiv        6 of 6 items passed, 346 s
   PASS  bench        17 of 17 items passed, 647 s
   PASS  parasitics   3 of 3 items passed, 657 s
   PASS  electrical   25 of 25 items passed, 658 s
   PASS  slack        84 of 84 items passed, 662 s
   PASS  corners      17 of 17 items passed, 662 s
   PASS  rtl          6 of 6 items passed, 668 s
   PASS  macros       11 of 11 items passed, 684 s
   PASS  coverage     3 of 3 items passed, 812 s
   PASS  routing      6 of 6 items passed, 853 s
   PASS  drc          3 of 3 items passed, 909 s
   PASS  gatesim      24 of 24 items passed, 918 s
   PASS  power        5 of 5 items passed, 1019 s
   PASS  ir           2 of 2 items passed, 1094 s
   FAIL  mutants      1 of 2 items passed, 1104 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   PASS  constrained  33 of 33 items passed, 1460 s
   PASS  clocks       44 of 44 items passed, 1460 s
   PASS  exceptions   3 of 3 items passed, 1461 s
   PASS  sdc          40 of 40 items passed, 1462 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       15 of 15 items passed, 264 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL idmap_1g (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, levels

The record check compared the run's 21 figures with the ``idmap_1g`` rows, which A0's sign-off
at commit 104d907 wrote, and passed: setup +14.6 ps, hold +13.0 ps, 30.14 mW, 39,708
synthesized cells, 6,911.5 um\ :sup:`2` of cells.

Sign-off of revision A1
~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      12 of 12 items passed, 6 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 40 s
   PASS  grid         7 of 7 items passed, 46 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  structure    7 of 7 items passed, 76 s
   PASS  frozen       7 of 7 items passed, 156 s
   PASS  design       14 of 14 items passed, 157 s
   PASS  lvs          7 of 7 items passed, 236 s
   PASS  crossings    13 of 13 items passed, 330 s
   PASS  parasitics   3 of 3 items passed, 350 s
   PASS  electrical   25 of 25 items passed, 355 s
   PASS  slack        84 of 84 items passed, 358 s
   PASS  corners      17 of 17 items passed, 358 s
   PASS  coverage     3 of 3 items passed, 685 s
   PASS  bench        17 of 17 items passed, 692 s
   PASS  macros       11 of 11 items passed, 769 s
   PASS  drc          3 of 3 items passed, 865 s
   PASS  routing      6 of 6 items passed, 888 s
   PASS  gatesim      24 of 24 items passed, 962 s
   PASS  rtl          6 of 6 items passed, 967 s
   PASS  equiv        6 of 6 items passed, 992 s
   PASS  power        5 of 5 items passed, 1058 s
   PASS  ir           2 of 2 items passed, 1138 s
   FAIL  mutants      1 of 2 items passed, 1157 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   PASS  constrained  33 of 33 items passed, 1583 s
   PASS  clocks       44 of 44 items passed, 1584 s
   PASS  exceptions   3 of 3 items passed, 1584 s
   PASS  sdc          40 of 40 items passed, 1585 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       18 of 18 items passed, 356 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL idmap_1g_a1 (not signed off): 31 passed; failed: mutants; not applicable: antenna, levels

The frozen table held A0's routed layout with 0 cells added, removed or moved and 181 nets
rerouted. The record check compared the run's figures with the ``idmap_1g_a1`` rows and passed:
setup +13.3 ps, hold +12.9 ps, 30.16 mW, 6,911.5 um\ :sup:`2` of cells. The faults check passed
all 18 faults, and the mutant item left the same seven survivors as the 800 MHz grade's A1.

Own checks
~~~~~~~~~~

=========================  =========================================================================
Step                       Summary
=========================  =========================================================================
``route``                  synthesis at 1.0 ns to A0's routed layout and its GDS
``equivalence``            placed netlist against the RTL: EQUIVALENT, with ``scan_en`` held low
``check``                  13 floorplan and scan targets passed; SLVT 5.1% of the placed netlist's
                           44,209 instances (2,268); spares PASS on the placed layout
``check-slvt``             SLVT 2.6% of the final netlist's 46,272 instances (1,205), at most 25%
``check-spares``           PASS 41 full modules, 943 cells, 103.42 um\ :sup:`2`, 0.60% of the core;
                           utilization 57.90% with the spares and 57.30% without; every logic cell
                           within 16.1 um of a free spare of each type (limit 16.5 um)
``check-reset-x``          core clock period 1.000 ns; PASS on the RTL and on the routed netlist
``check-bist``             PASS on the RTL and on the routed netlist: 11 macros passed, and 4 fault
                           runs matched every fail bit to its macro
``check-scan``             PASS 9,740 bits through 16 chains of the routed netlist
``check-monitors``         PASS in the ``mbist``, ``tck`` and ``resets`` runs at 1.0 ns
``handoff-views``          four SDCs, five timing models (each in a session of its own), the
                           abstract and the netlist
``handoff-test``           9,188 flops in chains of 574 to 575, 6 lockup latches; test registers
                           equal to the committed ones
``check-handoff``          SDC read-back PASS 4 of 4 modes; timing models PASS, 5 models, 8,414
                           arcs, 0 outside the tolerance, the largest difference 0.9 ps (SS);
                           abstract PASS, 910 pins, 0 problems
``a1``                     A1 from A0's routed layout: 97 spares used, 181 nets touched (14 of A0's
                           removed), 167 routed anew, layers M2 to M7 and V1 to V6 changed;
                           ``a1_compare`` PASS, every untouched net's wires equal to A0's
``a1-check-floorplan``     13 passed, 0 failed on A1's placed view
``a1-check-scan``          PASS 9,762 bits through 16 chains of A1's netlist; 9,198 flops in chains
                           of 574 to 576, 12 lockup latches
``a1-check-bist``          PASS on A1's netlist: 11 macros passed, and 4 fault runs matched every
                           fail bit to its macro
``a1-handoff-views``       A1's four SDCs, five timing models, abstract and netlist
``signoff-run``            SIGNOFF FAIL on the mutant item alone, above
``handoff-ir``             VDD 1.52% and VSS 2.33% at 1.25 times the workload (limit 3.0%); equal
                           to the committed ``handoff/idmap_1g/idmap_ir.txt``
``a1-signoff-run``         SIGNOFF FAIL on the mutant item alone, above
=========================  =========================================================================

Built views
-----------

The GDS, netlist, DEF and parasitics are rebuilt by make, not committed. A0's files of each
grade equal those of A0's landing, built on fresh clones of commit 104d907 for A0's sign-off
(:doc:`spares_a0`), byte for byte; the GDS is written without dates. A1's files equal those of
the builds that :doc:`revision_a1` records and that its committed hand-off views came from
(SHA-256):

====================================  ================================================================
File                                  SHA-256
====================================  ================================================================
``build/idmap/flow/6_final.v``        dfbe7d0a0fc6854119b13bd5e63ddadf3e65a77860b61d20cce394474e19097e
``build/idmap/flow/6_final.spef``     3e4e86ee9d1076a8e840a994be2a0b40954f46e49dfe10a788a7e28481d0fdc9
``build/idmap/flow/6_final.def``      251ccf7aea7803348165c8c6d4be41268fc3614683caaa121cf125f03ee1e1f1
``build/idmap/flow/6_final.gds``      e4bfd4a7db6b9cf809fb83330e1125bf33edfc802cf95d218929265bafb5cddb
``build/idmap/a1/7_a1.v``             628eb5307becfb1b601e70de4920cb20871da148cea6ba08ceac3b54484a3955
``build/idmap/a1/7_a1.spef``          2d530aea4a857ba8ecf029900d74cf4306a4c44830a083737ea93208c18c5743
``build/idmap/a1/7_a1.def``           96ff772750f9ad31fd1a45f7cc7356042aee01c97a9ada3573beec09138af3ce
``build/idmap/a1/7_a1.gds``           59032ce6036bbb8097498b596232d10bb5199b4bad91ee4616fe62c8876bd11e
``build/idmap_1g/flow/6_final.v``     5ce6058acc1f5b899c916b40dc404663488d735f64eecd04b833451083168e83
``build/idmap_1g/flow/6_final.spef``  f934f771e8840a70f801d6867c6642b7ce74ace6fd17e58c36f4fb671624b036
``build/idmap_1g/flow/6_final.def``   cfa7545d44be12ea3f2ab6bf684ac13c4fa7bddbe38f9738766fcc2f484bea3d
``build/idmap_1g/flow/6_final.gds``   774c6aafd5a3116de221e063c0609cad52499cd99efefc268632ebf976f37768
``build/idmap_1g/a1/7_a1.v``          12186b7e5cd01b84ea1af64f9e5182bb75b262efd60f33ecc8403a7f31717e06
``build/idmap_1g/a1/7_a1.spef``       ae612afac8caf809a8abcb7252c705edaa430ff682e06c63ccdd15281974febf
``build/idmap_1g/a1/7_a1.def``        fd3dfe312c59e34f7072cbbbdecf9f6e5cd38d0f42ab3e02dd81e8c5e5a351c3
``build/idmap_1g/a1/7_a1.gds``        9c37c3f8dc77eb923517dddd6f2d892f469e1128c23193c0ba575cf6280ddc3a
====================================  ================================================================

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 994c54c, with an empty home folder and ``CI=true``, ran
from 02:34 to 03:07 UTC beside the 800 MHz release build and passed: "11 passed, 0 failed". The
release commit ebaca61 changes only the log name of one session of A1's stage from there, which
CI does not run. The same script on a clean clone of commit 630efbb, which is the release commit
with this record, the README and two documents added, ran from 05:37 to 06:02 UTC, alone on the
machine, and passed "11 passed, 0 failed". The commits after the release commit change
documents and run records only.

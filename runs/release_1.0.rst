Release 1.0
===========

Version 1.0 of the block is commit f61c046. A fresh clone of that commit, beside a copy of the
locked limits, was built and judged by ``make signoff`` alone: synthesis to GDS, the own checks,
the hand-off views and their checks, the whole sign-off command and the hand-off IR figures. It
ran from 04:46 to 05:36 and took 49 minutes 45 seconds. All twelve steps passed. A second fresh
clone of the same commit built the layout and the hand-off views and ran
``signoff run signoff/idmap.toml --release``.

The block is not signed off. The sign-off command ends with SIGNOFF OPEN, because the mutant
score stays below its bar, and that item stands on the pending list. Every other check passed,
the record check among them. All 143 figures of the report equal those of the fourth whole run
(commit 0d49572), except the bench's simulation time (3.43 s against 3.15 s).

A first release build, of commit e8255ce, also passed its twelve steps, but its ``--release``
run failed the faults check on the two register-file monitor faults: "the command prints
'monitors: FAIL' without the fault too". In a copy where the monitor runs had not yet been made,
make echoed the monitor loop, whose text holds that phrase. Commit f61c046 keeps the loop out of
make's echo, and both runs were repeated from it.

Sign-off command
----------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      12 of 12 items passed, 5 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   PASS  grid         7 of 7 items passed, 34 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  design       14 of 14 items passed, 67 s
   PASS  lvs          7 of 7 items passed, 140 s
   PASS  equiv        6 of 6 items passed, 700 s
   PASS  macros       11 of 11 items passed, 777 s
   PASS  crossings    13 of 13 items passed, 864 s
   PASS  parasitics   3 of 3 items passed, 897 s
   PASS  electrical   25 of 25 items passed, 899 s
   PASS  slack        84 of 84 items passed, 901 s
   PASS  corners      17 of 17 items passed, 901 s
   PASS  rtl          6 of 6 items passed, 1195 s
   PASS  routing      6 of 6 items passed, 1231 s
   PASS  coverage     3 of 3 items passed, 1270 s
   PASS  power        5 of 5 items passed, 1369 s
   PASS  bench        17 of 17 items passed, 1419 s
   PASS  ir           2 of 2 items passed, 1577 s
   PASS  gatesim      24 of 24 items passed, 2075 s
   PASS  drc          3 of 3 items passed, 2082 s
   PASS  clocks       44 of 44 items passed, 2108 s
   PASS  exceptions   3 of 3 items passed, 2108 s
   PASS  constrained  33 of 33 items passed, 2108 s
   PASS  sdc          40 of 40 items passed, 2110 s
   OPEN  mutants      1 of 2 items passed, 2284 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       13 of 13 items passed, 191 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN idmap (not signed off): 30 passed; open: mutants; not applicable: frozen, antenna, levels

Own checks
----------

Each step of ``make signoff`` and its summary line:

=======================  ===========================================================================
Step                     Summary
=======================  ===========================================================================
``route``                synthesis to the routed layout and its GDS
``equivalence``          placed netlist against the RTL: EQUIVALENT, with ``scan_en`` held low
``check``                floorplan and scan targets passed; SLVT is 0.7% of instances
``check-reset-x``        PASS on the RTL and on the routed netlist: no unknown value on
                         ``l2_req_ready``, ``axi_rready`` or ``tap_tdo`` from cycle 8 to 90
``check-bist``           PASS on the RTL and on the routed netlist: 11 macros passed, and 4 fault runs
                         matched every fail bit to its macro
``check-scan``           PASS 9,740 bits through 16 chains of the routed netlist
``check-monitors``       PASS in the ``mbist``, ``tck`` and ``resets`` runs
``handoff-views``        four SDCs, five timing models, the abstract and the netlist
``handoff-test``         chain and test-register descriptions, equal to the committed ones
``check-handoff``        SDC read-back PASS 4 of 4 modes; timing models PASS, 5 models, 8,414 arcs,
                         0 outside the tolerance; abstract PASS, 910 pins, 0 problems
``signoff-run``          SIGNOFF OPEN, above
``handoff-ir``           IR figures written, equal to the committed ``handoff/idmap_ir.txt``
=======================  ===========================================================================

Exit criterion 2 on the release build: every chain shifts in simulation of the routed netlist
(``check-scan`` above), and memory BIST passes on all eleven macros in simulation of the routed
netlist through the TAP. The BIST check read this status for each macro in its clean run, with
MBIST_STATUS at 0000000000001100 (done and pass) after two polls:

==========  =================================  ======
Status bit  Macro                              Result
==========  =================================  ======
4           ``u_reorder_buffer.u_rob_0.u_ram``  pass
5           ``u_reorder_buffer.u_rob_1.u_ram``  pass
6           ``u_reorder_buffer.u_rob_2.u_ram``  pass
7           ``u_reorder_buffer.u_rob_3.u_ram``  pass
8           ``u_reorder_buffer.u_rob_4.u_ram``  pass
9           ``u_reorder_buffer.u_rob_5.u_ram``  pass
10          ``u_reorder_buffer.u_rob_6.u_ram``  pass
11          ``u_reorder_buffer.u_rob_7.u_ram``  pass
12          ``u_slot_store.u_slot_store.u_ram``  pass
13          ``u_write_staging.u_wstage_0.u_ram``  pass
14          ``u_write_staging.u_wstage_1.u_ram``  pass
==========  =================================  ======

Built views
-----------

The GDS, netlist and parasitics are rebuilt by make, not committed. Their checksums in the
release build (SHA-256):

===========================  ================================================================
File                         SHA-256
===========================  ================================================================
``build/flow/6_final.v``     0547231f306441331e5b59b18dbb3cd3c4c97083005bc47d22804024ff203653
``build/flow/6_final.spef``  9f488177732efb9b97c831c954aa325a3775ac12173d1608c515b91fed237ddb
``build/flow/6_final.def``   144912ec5f471ec2a594248a6c58e554f2b344d4d0d1d3bcd34247392f5cbe17
``build/flow/6_final.gds``   ad55de8322a766985654fbe2188644ecfc9dd1303f1419a458978aec4439725e
===========================  ================================================================

The netlist, parasitics and DEF equal those of the fourth whole run and of the first release
build, each built in another clone. The GDS of the first release build differed from the fourth
run's in 1,356 bytes, all in the dates that the stream writer puts into the library and cell
headers, so its checksum changes with each build.
The committed text views in ``handoff/`` equal the ones this build wrote (the ``rebuilt``
check, and ``make handoff-ir`` for the IR figures).

Release bars
------------

``signoff run signoff/idmap.toml --release`` on commit f61c046 ended with these lines, the last
its verdict:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2322 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   PASS  faults       13 of 13 items passed, 217 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL idmap (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, levels

With the release bars nothing may stay open, so the mutant item that stands on the pending list
fails there. Every other check passed, as in the release build.

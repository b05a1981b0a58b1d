Release 1.3
===========

Release 1.3 is revision B0 of both grades, built from commit 05e5ac0. Its RTL is A1's with 168
clock gates, and its layout was built anew with the gates as branch points
(:doc:`revision_b0`). The commits after 05e5ac0 add records, documents, the pending rows and
fixes to two own checks' fault handling, and change nothing that the layout or the sign-off
reads from the design.

For each grade a fresh clone of 05e5ac0, beside a copy of the locked limits and with an empty
home folder, was built and judged by ``make signoff GRADE=... SIGNOFF_CORES=10``, without
``--release`` and without ``--record``. The 1 GHz clone ran its own checks beside the 800 MHz
grade's run and started its whole sign-off only when that had ended, so the two whole sign-offs
did not overlap. Neither grade is **signed off**.

800 MHz grade
-------------

``make signoff`` ran from 20:30 to 21:46 UTC, 76 minutes, the whole sign-off from 21:08. It ended
with "13 passed, 3 failed": ``check-spares``, ``check-handoff`` and ``signoff-run`` failed, and
every other own check passed (route, equivalence, check, check-slvt, check-reset-x, check-bist,
check-scan, check-monitors, check-gates, handoff-views, handoff-test, power-groups,
handoff-ir).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      12 of 12 items passed, 22 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 46 s
   PASS  grid         7 of 7 items passed, 67 s
   PASS  size         2 of 2 items passed, 78 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  design       14 of 14 items passed, 107 s
   PASS  lvs          7 of 7 items passed, 281 s
   ERROR rtl          0 of 1 items passed, 549 s
   PASS  macros       11 of 11 items passed, 615 s
   PASS  parasitics   3 of 3 items passed, 681 s
   PASS  electrical   25 of 25 items passed, 682 s
   PASS  slack        84 of 84 items passed, 693 s
   PASS  corners      17 of 17 items passed, 697 s
   PASS  equiv        6 of 6 items passed, 698 s
   PASS  crossings    13 of 13 items passed, 710 s
   PASS  bench        17 of 17 items passed, 856 s
   PASS  coverage     3 of 3 items passed, 1074 s
   PASS  routing      6 of 6 items passed, 1208 s
   PASS  drc          3 of 3 items passed, 1754 s
   PASS  exceptions   3 of 3 items passed, 1756 s
   PASS  constrained  33 of 33 items passed, 1758 s
   PASS  clocks       44 of 44 items passed, 1758 s
   PASS  sdc          40 of 40 items passed, 1761 s
   PASS  gatesim      24 of 24 items passed, 1878 s
   OPEN  mutants      1 of 2 items passed, 1937 s
   PASS  power        5 of 5 items passed, 1940 s
   PASS  ir           2 of 2 items passed, 2044 s
   ERROR faults       16 of 19 items passed, 406 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   FAIL  record       16 of 21 items passed, 0 s
   SIGNOFF FAIL idmap (not signed off): 27 passed; failed: rtl, faults, record; open: mutants

Figures: ``power_mw`` 14.845 (goal at most 20.1, A1 23.72), worst setup +103.8 ps (func, capture
and mbist at SS), worst hold +13.0 ps (shift at FF), port skew 10.6 ps, IR drop 1.21%,
39,654 synthesized cells, 46,983 placed, 0 router violations.

The three failed checks:

- ``rtl``: the check's reader keeps the register arrays that per-entry gated blocks write (the
  drain's list links, the staging strobes, the R intake's burst state, the queues and the
  counters) as memories with write ports on several clocks, which it can't lower to flip-flops,
  and its fallback reader does not take SystemVerilog. It is pending as a tool limit; the
  netlist equivalence against the RTL passed (``make equivalence``).
- ``faults``: three own checks fail on the clean copy. ``check-spares`` and ``check-models``
  fail on B0's layout itself (two spare modules far from an ungated leaf, one port's setup arc
  in the timing models), and ``power_table_truncated`` found no sign-off power table, because
  a fault's copy of the build leaves the sign-off command's folders out. The last was mended
  after the release commit (the rule now copies the figures beside the flow's tables).
- ``record``: ``runs/signoff.csv`` still holds release 1.2's figures, and B0's power, setup
  slack, cell area, wire length and excepted endpoints differ from them by design. A run with
  ``--record`` was not made.

Checksums of the 800 MHz results (sha256):

.. code-block:: text

   0432288615d49188cca42636a307a641a121bfca5fd4ee413b7c5b5212663499  synth/idmap.v
   9caf74f2da421364b609ce0279adb655de7bb0438bfcb7f0eff109bfe9690d4d  flow/6_final.v
   a3178bf26be7a5fdb369e7eb24e54128c8307d92fb0c845876bdc888619d74d8  flow/6_final.def
   964400294b5b516869b212eda690b75ecc4ba73430817f29cb2686701c4a9b5d  flow/6_final.gds

The DEF equals that of the development build of the same sources at four threads, so the flow
gives one layout whatever its thread count.

1 GHz grade
-----------

The clone's build and own checks ran from 20:32 to 21:06 UTC, beside the 800 MHz grade's build,
as ``make signoff`` with every step but ``signoff-run`` and ``handoff-ir``. Those two ran from
21:46, once the 800 MHz run had ended, to 22:33 UTC. The steps ended with 13 passed and 1 failed
(``check-spares``), and then ``signoff-run`` failed and ``handoff-ir`` passed. Every other own
check passed, ``check-handoff`` among them.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      12 of 12 items passed, 7 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 38 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  grid         7 of 7 items passed, 55 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  design       14 of 14 items passed, 114 s
   PASS  lvs          7 of 7 items passed, 230 s
   PASS  crossings    13 of 13 items passed, 314 s
   ERROR rtl          0 of 1 items passed, 384 s
   PASS  equiv        6 of 6 items passed, 619 s
   PASS  parasitics   3 of 3 items passed, 720 s
   PASS  electrical   25 of 25 items passed, 722 s
   PASS  slack        84 of 84 items passed, 737 s
   PASS  corners      17 of 17 items passed, 739 s
   PASS  bench        17 of 17 items passed, 743 s
   PASS  coverage     3 of 3 items passed, 1184 s
   PASS  macros       11 of 11 items passed, 1402 s
   PASS  drc          3 of 3 items passed, 1449 s
   PASS  routing      6 of 6 items passed, 1780 s
   PASS  gatesim      24 of 24 items passed, 1849 s
   OPEN  mutants      1 of 2 items passed, 1878 s
   PASS  power        5 of 5 items passed, 1878 s
   PASS  ir           2 of 2 items passed, 1980 s
   PASS  exceptions   3 of 3 items passed, 2111 s
   PASS  clocks       44 of 44 items passed, 2112 s
   PASS  constrained  33 of 33 items passed, 2112 s
   PASS  sdc          40 of 40 items passed, 2114 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   ERROR faults       17 of 19 items passed, 592 s
   FAIL  record       17 of 21 items passed, 0 s
   SIGNOFF FAIL idmap_1g (not signed off): 27 passed; failed: rtl, faults, record; open: mutants

Figures: ``power_mw`` 18.326 (goal at most 25.6, A1 30.16), worst setup +26.2 ps (func, capture
and mbist at SS), worst hold +12.2 ps (func, capture and shift at FF), port skew 25.5 ps against
6.5 ps in release 1.2, IR drop 1.51%, 40,188 synthesized cells, 47,239 placed, 0 router
violations. The port skew grew because many port registers now sit behind gates, whose branches
the tree builder balances against the free ones only coarsely. It stays within the clocks
check's 30 ps.

The failed checks are those of the 800 MHz grade, with ``spare_module_removed`` and
``power_table_truncated`` as the faults that fail on the clean copy; the timing models pass
here.

Checksums of the 1 GHz results (sha256):

.. code-block:: text

   bf3d6ceb309e89881fb0f606279bd0d6b12cc155c623aa210f797bd70de9889a  synth/idmap.v
   e4621617a5b72965afb915af879b23e0c6c6658fc135bbfa20c77ca03187d045  flow/6_final.v
   35ec274bd32863a1e22ec1f30d0d26bec25f8a157401e58321bb3f0f575bf573  flow/6_final.def
   1e1d26d3a4c7acdfe4bcf9267d376762785b8d458f99c1345ad348955ae0c443  flow/6_final.gds

Not run
-------

No run with ``--release`` was made in this release, for want of time. A run with ``--record``
over the checks whose figures moved (placement, routing, slack, power, constrained, exceptions)
was started on both clones at 22:36 UTC; its first four checks passed, and it had not ended when
the release landed, so ``runs/signoff.csv`` still holds release 1.2's figures and the record
check compares B0 with them. The fault
``gate_test_enable_low`` was added to the configuration after the release commit, and was seen
to fail the scan shift by hand (3,040 of 9,730 shifted bits wrong at 800 MHz). A faults-only run
of the 800 MHz clone with the mended power rule passed ``power_table_truncated``.

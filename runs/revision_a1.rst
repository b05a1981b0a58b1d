Revision A1, the metal-only change
==================================

Revision A1 is revision A0 with the time-out of core-register reads, made on A0's routed
database without moving or adding a cell. The change is described in the specification and the
interface specification (Read time-out in revision A1). Its RTL, reference model and testbench
are patches in ``eco/``, which ``make a1-src`` applies to a copy in ``build/a1_src``.
``make a1 GRADE=...`` then builds A1 in ``build/GRADE/a1`` from a copy of A0's routed layout,
and never builds or changes A0's files. Run twice from the committed files, it gave the same
DEF, netlist and chain file in both grades.

Stage
-----

Synthesis of the patched RTL with the released script and settings gives A1's reference netlist
(``files.synth``). The changed registers' fan-in cones are found by comparing it with A0's
netlist, and they are synthesized again onto the spare cells' types alone. Each new gate takes
the nearest free spare of its type, the gates of A0 that lose every load are disconnected with
their inputs tied low, and they stay in place. The ten new flip-flops (``read_wait_count[9:0]``)
take spare ``SDFHx1`` cells, their clock from the nearest leaf net of the ``fab_clk`` tree and
their scan enable from the nearest net of its tree. Nets that their spares can't drive within the
slew limit get spare buffers, and hold is mended with spare hold buffers. Only the touched nets
are then routed, in a session that starts from A0's DEF and holds every other net as special
wiring, and their wires are spliced into A0's DEF.

Two attempts failed on the way and were mended. The first equivalence check failed on
``ahb_hreadyout`` and ``ahb_hresp``, because a net of A0 that matched a new net only on random
vectors had been used for it. A net of A0 now stands in for a new one only where the two are
proved equal over every value of their cones' inputs (up to 20 of them). Synthesis of the
patched RTL also built eight drain registers' cones differently, and the first script took
them as changed, which cost -248 ps at 1 GHz. A cone that wide counts as unchanged now, and the
equivalence check judges it.

Results
-------

The figures come from the stage's log (``build/GRADE/a1/7_a1.log``) and from the sign-off
command's checks of A1's configuration run on the layout alone
(``signoff run signoff/GRADE_a1.toml --only frozen,placement,routing,drc,lvs,parasitics,slack,electrical,equiv,structure``
and ``--only gatesim,goals,frozen``).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - 
     - 800 MHz
     - 1 GHz
   * - Patch
     - 62 gates, 10 new registers, 18 changed or new register inputs
     - 60 gates, 10 new registers, 18 changed or new register inputs
   * - Spares used
     - 89: SDFHx1 10, DLLx1 6, NAND2 17, NOR2 7, INV 6, AND2 4, OR2 12, XOR2 1, AO22 4,
       AOI22 7, OAI22 3, AO21 4, BUFx2 8 (one of them for hold)
     - 97: SDFHx1 10, DLLx1 6, NAND2 18, NOR2 10, INV 6, AND2 8, OR2 9, AO22 5, AOI22 6,
       OAI22 4, AO21 1, BUFx2 14
   * - Gates of A0 disconnected and tied
     - 18
     - 14
   * - Nets touched, routed again
     - 179 (18 of A0's removed), 161 routed, 0 router markers
     - 181 (14 removed), 167 routed, 0 router markers
   * - Layers whose shapes changed
     - M2 to M7 and V1 to V6; M1, M8 and M9 unchanged
     - M2 to M7 and V1 to V6; M1, M8 and M9 unchanged
   * - Frozen figures
     - cells added, removed, resized and moved 0, nets rerouted 179
     - cells added, removed, resized and moved 0, nets rerouted 181
   * - Scan chains
     - 574 to 576 flops (chains 3 to 7 at 576), 12 lockup latches
     - 574 to 576 flops, 12 lockup latches
   * - ``clk`` latency at SS, A0 to A1
     - mean 332.5 to 332.7 ps, largest shift at a flop of A0 +3.2 ps
     - mean 353.4 to 354.6 ps, largest shift +6.7 ps
   * - ``fab_clk`` latency at SS, A0 to A1
     - mean 355.1 to 362.1 ps, largest shift +14.9 ps (``u_core_reset_sync.stage1``)
     - mean 365.4 to 369.5 ps, largest shift +7.3 ps
   * - Worst setup, hold (sign-off)
     - +33.0 ps, +13.4 ps (A0 +27.8, +13.4)
     - +13.3 ps, +12.9 ps (A0 +14.6, +13.0)
   * - Sign-off checks on the layout
     - frozen, placement, routing, DRC, LVS, parasitics, slack, electrical, equivalence,
       structure and gate-level simulation passed
     - the same checks passed

Every net that the stage did not touch has the same wires as in A0, and the components, pins
and supply wiring are equal line for line (``make a1-compare``, which fails when one wire is
changed). The ``fab_clk`` leaf net that took eight new flip-flops was routed again as a whole,
which moved the latency of ``u_core_reset_sync.stage1`` by +14.9 ps at 800 MHz. The flow's own
constraints then read -2.2 ps hold on that flop's path from ``scan_mode``, a path that the
sign-off modes hold by case analysis; sign-off hold passes in every mode.

Five of the new flip-flops fill chains 5 to 7, where the ``fab_clk`` flops are, as far as balance
allows, and the other five join chains 2, 3 and 4 between spare lockup latches at each change of
clock. On A1's final netlist every chain shifts (9,762 bits through 16 chains) and memory BIST
passes on all 11 macros through the TAP, in both grades (``make a1-check-scan``,
``a1-check-bist``). The gate-level runs of the sign-off command, the ``registers`` run with its
time-out cases among them, pass 24 of 24 in both grades.

The floorplan and scan check read A0's lockups as clocked by the flop before them only while
both sat on one clock net, which holds before the clock tree. On a routed layout it failed A0's
own six lockups as well as A1's, so it now follows both clocks back through the tree's buffers.
It also can't read routed wires, so it is given A1 without fill and wires
(``7_a1_placed.def``). It passes on A1, and it fails with one used spare flop left off its chain
(the planted fault ``a1_spare_off_chain``).

A1's hand-off views stand in ``handoff/idmap_a1`` and ``handoff/idmap_1g_a1``, and the pictures
``idmap_a1_spares.png`` and ``idmap_1g_a1_spares.png`` show the spares that A1 uses in red.

Whole sign-off of the 800 MHz grade
-----------------------------------

The whole sign-off command ran once on A1 of the 800 MHz grade, in the working tree at commit
2e4a78b rather than on a fresh clone, at eight jobs with ``--record`` (00:00 to 00:57 UTC). It
ended with SIGNOFF FAIL, 29 passed, failed: faults, open: mutants.

.. code-block:: text

   PASS  rebuilt      12 of 12 items passed, 12 s
   PASS  frozen       7 of 7 items passed, 220 s
   PASS  equiv        6 of 6 items passed, 678 s
   PASS  slack        84 of 84 items passed, 1077 s
   PASS  bench        17 of 17 items passed, 1375 s
   PASS  gatesim      24 of 24 items passed, 1587 s
   OPEN  mutants      1 of 2 items passed, 1886 s
   PASS  goals        9 of 9 items passed, 0 s
   FAIL  faults       16 of 18 items passed, 635 s
           fail short_chain: the command exited with 0 and did not print 'scan_shift: FAIL'
           fail crossed_chain_links: the command exited with 0 and did not print 'chain_description: FAIL'
           note: the project is over 3 GB, so its copies lack 193 built files of over 1 MB; a fault's needs = [paths] adds some
   SIGNOFF FAIL idmap_a1 (not signed off): 29 passed; failed: faults; open: mutants; not applicable: antenna, levels, record

Every other check passed: worst setup +33.0 ps and hold +13.4 ps, power 23.7 mW on the sustained
run, the frozen table with 0 cells added, removed or moved and 179 nets rerouted, and A1's three
planted faults. The two faults that failed are A0's, planted in A0's chain file. The working
tree's build folder holds both grades and their A1 builds and is far over 3 GB, so the sign-off
command's copies of the project lacked the large built files, and make rebuilt the layout from
synthesis over each planted fault before the check ran. The same faults passed on A0's fresh
clones, where nothing was left out. This is a fault of the run's setting, not of the checks, but
it stays a failure until A1's whole sign-off passes on fresh clones.

Whole sign-off of the 1 GHz grade
---------------------------------

To keep the copies whole, the 1 GHz grade's A1 ran on a clone of commit 4b6b37f beside a copy of
the locked limits, with the working tree's 1 GHz build copied in without its sign-off and IR
folders (1.5 GB), so nothing was rebuilt. The whole sign-off command ran there with
``--record`` at ten jobs (00:59 to 01:45 UTC) and ended with SIGNOFF OPEN, 30 passed, open:
mutants. Every check passed, the faults 18 of 18 among them, with worst setup +13.3 ps and hold
+12.9 ps, power 30.2 mW, and the frozen table and goals at 0 cells added, removed or moved and
181 nets rerouted. That the two faults which failed at 800 MHz pass here shows the cause given
above.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 206 s
   PASS  slack        84 of 84 items passed, 970 s
   PASS  gatesim      24 of 24 items passed, 1260 s
   PASS  equiv        6 of 6 items passed, 1302 s
   OPEN  mutants      1 of 2 items passed, 1534 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       18 of 18 items passed, 403 s
   SIGNOFF OPEN idmap_1g_a1 (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, record

Chain faults in a project over 3 GB
-----------------------------------

Past 3 GB the sign-off command copies a built file of over 1 MB into a fault's copy only if the
run reads it or the fault names it under ``needs``. A1's configurations read A1's netlist and
layout, not A0's synthesized netlist or A0's stage databases, so in the working tree's copies
make found A0's layout out of date and built it again from synthesis, over the chain list that
``short_chain`` and ``crossed_chain_links`` had planted. Both faults now name the files their
checks read under ``needs``, and hold the planted list with make's ``-o``, so nothing is built
over it; the chain description's built file is removed first, since a file held by ``-o`` makes
nothing after it again. With that change (commit 994c54c), the faults check alone
(``signoff run signoff/idmap_a1.toml --only faults``) ran in the working tree, still far over
3 GB, and passed:

.. code-block:: text

   PASS  faults       18 of 18 items passed, 390 s
           note: the project is over 3 GB, so its copies lack 193 built files of over 1 MB; a fault's needs = [paths] adds some

A first build of A1 from scratch, in a fresh clone, also showed that A0's timing session,
which runs after A1's final session there, wrote its log over A1's and failed the stage's
summary, though A1's database, netlist and parasitics were whole. A0's session now writes a log
of its own (commit ebaca61).

What was not run
----------------

The whole sign-offs of A1 in both grades on clones built from scratch, under the release bars,
are in :doc:`release_1.2`. ``scripts/scan_lengths.tcl`` finds lockups by the
name ``scan_lockup_*``, so A1's stage writes its own chain lengths for the shift run.

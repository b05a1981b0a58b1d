RTL equivalence of revision B0 with A1
======================================

Revision B0 must behave exactly as A1 with every clock gate taken as a plain wire, because each
register keeps its own load condition and reset and a gate only saves power. The check reads
A1's RTL (``rtl/`` of commit c7986fa, with the read time-out) and the RTL under test, flattens
both with Yosys with the ``clock_gate`` wrapper replaced by a wire (``scripts/clock_gate_wire.sv``),
maps the word arrays to flip-flops, and turns the register files' ports into ports of the top, so
that their inputs are compared too. Registers are paired by name, after the name map below.
``equiv_struct``, ``equiv_simple -seq 1`` and ``equiv_induct`` then prove every pair.

The script stops before the proof when a named flip-flop of either side has no partner, and
after it fails on any unproved register or point, a reference flip-flop without a proof point, or
a pair on different clocks. You run it with ``make rtl-equivalence``. It runs outside CI, on one
thread.

Name map
--------

B0's gates on the slot lists moved the per-ID and per-link arrays of A1 into registers of their
own inside generate blocks, so the two sides name them differently. A1's ``head``, ``tail``,
``nonempty`` and ``next`` are word arrays, which Yosys names ``head[45]`` once mapped to
flip-flops. In B0 the same word is ``id_group[11].id_entry[1].entry_head``, four IDs to a group,
and a link is ``link_group[G].link_entry[M].entry_next``, eight to a group.

The script renames each wire of the revised side that matches
``<scope>.<kind>_group[G].<kind>_entry[M].entry_<field>`` to ``<scope>.<field>[G * N + M]``,
where N is the number of entries that the generate loop has per group, counted from the
elaborated names. It fails if a loop's entries don't count from zero, if the widths differ, or if
two entries would take one name. An entry whose word the reference does not have is left alone.
The free maps are such a case, because both sides still name the packed vector ``free_map``,
which pairs them. The other units' generate blocks (drain, write staging, request intake, AXI
issue) kept their arrays' names, so they need no map. The map of the run below holds 640 wires,
written to ``name_map.txt`` in the output folder.

Run on B0
---------

Without the map, the 3,712 flip-flops of the lists had no partner and the 34 points that read
them (``held_head``, ``pop_successor``, ``pop_last``, ``append_fresh`` and ``held_listed`` of both
lists) could not be proved. With the map every named flip-flop of both sides is paired, and all
points are proved. The run took B0's RTL at commit 610c244 (RTL as on branch b0 at b0ab872).

.. code-block:: text

   rtl_equivalence: 640 revised wires renamed after the reference's array words
   rtl_equivalence: Of those cells 12055 are proven and 0 are unproven.
   rtl_equivalence: 1374 registers proved (9268 flip-flops), 0 unproved (0 flip-flops), 0 on another clock, 0 named flip-flops without a proof point, 195 unnamed, 0 named revised flip-flops without a partner, 121 unnamed, 0 other points unproved, 2870 s
   rtl_equivalence: PASS

==================================  ==============  ============
Figure                              Before the map  With the map
==================================  ==============  ============
Registers proved                    734             1,374
Flip-flops proved                   5,556           9,268
Reference flip-flops without proof  3,712           0
Other points unproved               34              0
Points proved                       8,309           12,055
Verdict                             FAIL            PASS
Time                                1,489 s         2,870 s
==================================  ==============  ============

``equiv_simple`` proved 8,277 points in 221 s. ``equiv_induct`` needed two time steps for the
other 3,775 and took 2,591 s, so you should allow about 50 minutes for a run. The planted run
below ran beside it on a second thread.

The unnamed flip-flops are read address stages that Yosys makes for the word arrays. They are no
proof point of their own and stay free in the cones that read them. The reference has 74 more
than B0 (195 against 121), which are the address stages of A1's list arrays, since B0's lists are
no longer word arrays.

Planted faults
--------------

A proof with gates as wires can't see a gate's enable at all. What it catches is a register that
leaves its load condition to its gate. Fault ``burst_state_without_valid`` takes ``r_valid`` out
of the load condition of the read response's burst state, so that with its gate as a wire each
ID's state loads whenever ``r_id`` matches. It was planted in a copy of ``rtl/`` and run with
``make rtl-equivalence RTL_EQUIVALENCE_DIR=... RTL_FILES=...``.

``equiv_simple`` left 4,031 points to ``equiv_induct``, against 3,775 on the clean run. The 256
more are exactly the burst state's flip-flops (64 IDs of ``beat_count``, ``stray_burst`` and
``error_burst``, 4 bits each). The induction failed at every step up to the fourth, and
``equiv_induct`` then went on to try the points one at a time, where the burst state's points
fail:

.. code-block:: text

   Proving induction step 4. (21756164 clauses over 8097058 variables)
   Proof for induction step failed. Trying to prove individual $equiv from workset.
   Trying to prove $equiv for \u_allocator.u_read_lists.next[49] [6]: success!
   Trying to prove $equiv for \u_read_response.stray_burst[0]: failed.
   Trying to prove $equiv for \u_read_response.beat_count[27] [1]: failed.

The four induction steps took about 35 minutes, and the pass then tries about 50 points a
minute, so a faulty run takes about two and a quarter hours in all. When this record was written,
after 86 minutes, the pass had tried 2,061 of the 4,031 points. It had proved 1,954 and failed
106, every one of them in the burst state (67 bits of ``beat_count``, 26 of ``stray_burst`` and
13 of ``error_burst``). The script's own FAIL line on this fault is still to be seen.

Fault ``list_tail_renamed`` gives B0's tail entries a name that the map does not know. The check
stops after 57 s, before the proof:

.. code-block:: text

   rtl_equivalence: 512 revised wires renamed after the reference's array words
   rtl_equivalence: reference u_allocator.u_read_lists.tail[0] has no partner (7 flip-flops)
   rtl_equivalence: 896 named reference flip-flops without a partner, 195 unnamed
   rtl_equivalence: revised u_allocator.u_read_lists.id_group[0].id_entry[0].entry_last has no partner (7 flip-flops)
   rtl_equivalence: 896 named revised flip-flops without a partner, 121 unnamed
   rtl_equivalence: FAIL some named flip-flops have no partner on the other side

The closed gate check (``make check-gates``) covers the other half, a gate whose enable is
narrower than its register's load condition or lacks its reset term.

Earlier run with trial gates
----------------------------

Before the units' gates were in the RTL, a run took the RTL of commit c1b8b69 with three trial
gates that were not committed, and proved 1,374 registers (9,268 flip-flops) in 1,129 s. Its
planted run did not end before the gates landed and is replaced by the one above.

What was not checked
--------------------

* The register files' own gates are wires on both sides, so their enables are not compared
  here. The register files' inputs are.
* The TAP's asynchronously reset flip-flops are compared as synchronous ones, on both sides.
* Unnamed flip-flops (the read address stages) are neither paired nor counted as failures.
* The proof is register by register from equal states. It says nothing about reset values.
* The runs above used the script at commit 610c244. Commit 740addb moved the pairing into a
  Yosys step of its own, with the same proof commands, and its own run on B0 also gave PASS
  with the same counts in 2,334 s.

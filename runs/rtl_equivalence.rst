RTL equivalence of revision B0 with A1
======================================

Revision B0 must behave exactly as A1 with every clock gate taken as a plain wire, because each
register keeps its own load condition and reset and a gate only saves power. The check reads
A1's RTL (``rtl/`` of commit c7986fa, with the read time-out) and the RTL under test, flattens
both with Yosys with the ``clock_gate`` wrapper replaced by a wire (``scripts/clock_gate_wire.sv``),
maps the word arrays to flip-flops, and turns the register files' ports into ports of the top, so
that their inputs are compared too. Registers are paired by name. ``equiv_struct``,
``equiv_simple -seq 1`` and ``equiv_induct`` then prove every pair, and the script fails on any
unproved register, a named flip-flop without a proof point, or a register on another clock.

You run it with ``make rtl-equivalence``. It runs outside CI, on one thread.

Run on B0 with trial gates
--------------------------

The units' gates were not yet in the RTL, so the run took the RTL of commit c1b8b69 with three
trial gates in the working tree, which were not committed: the R intake register, the burst
state per ID of the read response (enable ``r_valid || !gate_rst_n``), and one gate per link
entry of both slot lists, 258 gates in all.

.. code-block:: text

   rtl_equivalence: Of those cells 12055 are proven and 0 are unproven.
   rtl_equivalence: 1374 registers proved (9268 flip-flops), 0 unproved (0 flip-flops), 0 on another clock, 0 named flip-flops without a proof point, 195 unnamed, 0 other points unproved, 1129 s
   rtl_equivalence: PASS

``equiv_simple`` proved 9,043 points in 291 s, and ``equiv_induct`` the other 3,009 in 809 s. The 195 unnamed flip-flops are read address stages that Yosys makes for the word
arrays. They are no proof point of their own and stay free in the cones that read them.

Planted fault
-------------

A proof with gates as wires can't see a gate's enable at all. What it catches is a register that
leaves its load condition to its gate. The fault took ``else if (r_valid)`` out of the burst
state block of the read response, so that with its gate as a wire the register loads every cycle.

The planted run had not ended when this record was written. Its ``equiv_simple`` step left
3,265 points to ``equiv_induct``, against 3,009 on the clean run. The 256 more are exactly the
burst state's flip-flops (64 IDs of ``beat_count``, ``stray_burst`` and ``error_burst``, 4 bits
each), but the script's verdict on the fault is still to be seen, so the check has not yet been
seen to fail.

.. code-block:: text

   clean run:   Proved 9043 previously unproven $equiv cells.  (equiv_simple)
   planted run: Proved 8787 previously unproven $equiv cells.  (equiv_simple)

The closed gate check (``make check-gates``) covers the other half, a gate whose enable is
narrower than its register's load condition or lacks its reset term.

What was not checked
--------------------

* The register files' own gates are wires on both sides, so their enables are not compared
  here. The register files' inputs are.
* The TAP's asynchronously reset flip-flops are compared as synchronous ones, on both sides.
* A register that exists only in B0 has no partner and is not reported.
* The proof is register by register from equal states. It says nothing about reset values.

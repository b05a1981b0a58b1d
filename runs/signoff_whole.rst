Whole sign-off runs of the routed design
=======================================

Each run took a fresh clone of the repository, built it with ``make`` from synthesis to the
routed GDS, ran the project's own checks, and then the whole sign-off command in all four modes
(func, shift, capture, mbist) at SS, TT and FF on extracted parasitics.

First run
---------

Commit 2e902b7, through ``make signoff``. Twenty-five checks passed, among them slack (84 of 84
items), clocks, electrical, equivalence, RTL match, gate simulation, power and IR drop.

.. code-block:: text

   ERROR drc          0 of 1 items passed, 57 s
           error run: files.gds: there is no file build/flow/6_final.gds
   ERROR faults       4 of 5 items passed, 43 s
           error turned_macro: the command fails without the fault: make[2]: *** [tools/pnr.mk:90: check-floorplan] Error 1
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for idmap: run once with --record, and commit it
   OPEN  mutants      1 of 2 items passed, 1158 s
   SIGNOFF FAIL idmap (not signed off): 25 passed; failed: drc, lvs, faults, record; open: mutants

The sign-off target asked only for the DEF, so the GDS was never streamed and DRC and LVS had no
file. The planted floorplan fault could not be judged because the floorplan check already failed
on the clean copy, on its scan-enable item, which did not follow the inverter pairs that timing
repair puts on the scan-enable tree. The fixes were to make the sign-off target depend on the
netlist and the GDS, and to let the check follow inverter pairs. The record check needs a first
run with ``--record``.

Second run
----------

Commit ed73030, with ``--record``, after the own checks (equivalence, floorplan and scan, the
four-state reset run, BIST through the TAP and the scan shift, each passed).

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 165 s
   PASS  slack        84 of 84 items passed, 816 s
   PASS  routing      6 of 6 items passed, 1107 s
   PASS  drc          3 of 3 items passed, 1451 s
   PASS  power        5 of 5 items passed, 1514 s
   PASS  gatesim      22 of 22 items passed, 1517 s
   PASS  ir           2 of 2 items passed, 1582 s
   OPEN  mutants      1 of 2 items passed, 1730 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
   PASS  clocks       44 of 44 items passed, 2211 s
   PASS  faults       5 of 5 items passed, 66 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN idmap (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record

The only open item is the mutant score, which stands on the pending list. The sign-off command
wrote ``runs/signoff.csv`` in this run; that file is its output and is committed as written.

===============================  =================  ==================
Figure                           First run          Second run
===============================  =================  ==================
Setup slack, worst (ps)          +95.8              +95.8 (capture, SS)
Hold slack, worst (ps)           +12.1              +5.6 (shift, FF)
Clock latency, skew (ps)         --                 368, 39
Power, sustained workload (mW)   23.7               23.7
IR drop, worst rail              within limit       1.56%
Router markers, DRC markers      0, --              0, 0
Cells in the final layout        --                 45,015 (39,341 logic)
Utilization of the core          --                 57.1%
===============================  =================  ==================

Worst paths by mode at SS (setup) and FF (hold), in ps:

==========  =========  =========
Mode        Setup      Hold
==========  =========  =========
func        +108.5     +12.1
capture     +95.8      +12.1
mbist       +108.5     +12.1
shift       +4320.1    +5.6
==========  =========  =========

Third run
---------

Commit c806092, a fresh clone built by ``make signoff SIGNOFF_ARGS=--record`` from synthesis to
GDS, after the flow's constraints gained the hold check between the core and fabric clocks
(:doc:`layout_timing`, Crossing hold in the flow) and the bench its twelfth run, ``tck``. All own
checks passed first (equivalence, floorplan and scan, the four-state reset run, BIST through the
TAP and the scan shift on the routed netlist, and the register-file monitors). The whole run took
40 minutes.

.. code-block:: text

   PASS  design       14 of 14 items passed, 82 s
   PASS  bench        17 of 17 items passed, 790 s
   PASS  slack        84 of 84 items passed, 950 s
   PASS  gatesim      24 of 24 items passed, 1171 s
   PASS  drc          3 of 3 items passed, 1192 s
   PASS  ir           2 of 2 items passed, 1196 s
   OPEN  mutants      1 of 2 items passed, 1369 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
   PASS  clocks       44 of 44 items passed, 2181 s
   PASS  faults       7 of 7 items passed, 69 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN idmap (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, record

The lock check had nothing to compare in a clone outside the project's own folder; it passes in
the project's folder (``--only lock,design,bench,coverage,mutants`` at d119652). The sign-off command
rewrote ``runs/signoff.csv`` in this run, and it is committed as written.

===============================  ==================  ==================
Figure                           Second run          Third run
===============================  ==================  ==================
Setup slack, worst (ps)          +95.8 (capture, SS) +82.0 (capture, SS)
Hold slack, worst (ps)           +5.6 (shift, FF)    +12.0 (every mode, FF)
Clock latency, skew (ps)         368, 39             352, 37
Power, sustained workload (mW)   23.7                23.7
IR drop, worst rail              1.56%               1.61% (VSS)
Router markers, DRC markers      0, 0                0, 0
Cells in the final layout        45,015              45,123 (39,341 logic)
Utilization of the core          57.1%               57.1%
===============================  ==================  ==================

Worst paths of the third run by mode at SS (setup) and FF (hold), in ps:

==========  =========  =========
Mode        Setup      Hold
==========  =========  =========
func        +83.2      +12.0
capture     +82.0      +12.0
mbist       +83.2      +12.0
shift       +4354.0    +12.0
==========  =========  =========

Fourth run
----------

Commit 0d49572, a fresh clone built by ``make signoff SIGNOFF_ARGS=--record`` from synthesis to
GDS, after two fixes to the clock crossings that bench tests with a stopped or slow core clock
called for (:doc:`crossings_slow_clock`), the fourth round of bench tests, and the hand-off views.
The own checks passed first (equivalence, floorplan and SLVT share, the four-state reset run,
BIST through the TAP and the scan shift on the routed netlist, the register-file monitors), and
so did the hand-off checks of the constraints and timing models. The abstract check failed,
because ``make signoff`` had not yet streamed the GDS that it reads; the target now builds the
layout to GDS first (6424a91), and the check passed on the same files afterwards. The sign-off
command ran from 02:52 to 03:33.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      12 of 12 items passed, 5 s
   PASS  bench        17 of 17 items passed, 1146 s
   PASS  slack        84 of 84 items passed, 1076 s
   PASS  ir           2 of 2 items passed, 1093 s
   PASS  drc          3 of 3 items passed, 1720 s
   PASS  gatesim      24 of 24 items passed, 1781 s
   OPEN  mutants      1 of 2 items passed, 2168 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   PASS  clocks       44 of 44 items passed, 2318 s
   PASS  faults       13 of 13 items passed, 179 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN idmap (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, record

The lock check passed, since this clone sat beside a copy of the locked limits. The sign-off
command rewrote ``runs/signoff.csv`` in this run, and it is committed as written.

===============================  ==================  ==================
Figure                           Third run           Fourth run
===============================  ==================  ==================
Setup slack, worst (ps)          +82.0 (capture, SS) +84.0 (capture, SS)
Hold slack, worst (ps)           +12.0 (every mode)  +12.2 (every mode, FF)
Clock latency, skew (ps)         352, 37             353, 41
Power, sustained workload (mW)   23.7                23.8
IR drop, worst rail              1.61% (VSS)         1.38%
Router markers, DRC markers      0, 0                0, 0
Cells in the final layout        45,123 (39,341)     45,352 (39,308 logic)
Utilization of the core          57.1%               57.2%
Coverage, lines and branches     99.6%, 99.6%        99.8%, 99.8%
Mutants, all and control         22 of 30, 20 of 20  23 of 30, 20 of 20
===============================  ==================  ==================

Worst paths of the fourth run by mode at SS (setup) and FF (hold), in ps:

==========  =========  =========
Mode        Setup      Hold
==========  =========  =========
func        +97.1      +12.2
capture     +84.0      +12.2
mbist       +97.1      +12.2
shift       +4421.8    +12.2
==========  =========  =========

Register-file power
-------------------

The power check of the second run lists each macro on the sustained workload. The power views give
a macro read and written every cycle 1.5 mW, so the figures follow each macro's activity:

===============================  ==============  ==========
Macros                           Each (mW)       Expected
===============================  ==============  ==========
Reorder buffer, 8                0.378 to 0.404  about 0.375
Slot store                       0.752           0.75
Write staging, 2                 1.541, 1.542    1.5
===============================  ==============  ==========

The small excess over the expected figures is the switching power of the nets into the macro pins,
which the views leave to the cells that drive them.

RTL freeze
----------

The RTL was frozen at commit b8f8a85, the RTL that the first three runs built. It changed twice
since, for failing tests (5504658 and 7d29817, :doc:`crossings_slow_clock`). The outline is frozen with it:
a die of 154.602 x 119.070 um (18,408 um\ :sup:`2`) around a core of 150.282 x 114.750 um, sized for
54.0% utilization from the first scan netlist. From here an RTL change needs a reason from a
report, a review or a failing test.

Not checked here
----------------

Power and IR drop rest on the register files' power views (1.5 mW for a macro read and written
every cycle, scaled by its activity) and their typical-only timing, so they are estimates. DRC ran
the flow's deck on 39 of the die's 192 windows, as the command samples them, and does not judge
the markers of rules that stock blocks also break (29,096 in the third run, 28,866 in the
fourth). The kit has no antenna rules, and the
configuration freezes nothing, so those checks did not apply. Utilization grew from 54.0% at the
floorplan to 57.1% in the final layout through the clock trees, port buffers and repair.

Runs
====

Each row is a run of the layout flow that decided something. Setup slack is at SS 0.63 V 100 C and
hold at SS and FF, with 5% OCV and the specification's uncertainty, on estimated wires up to the
clock tree and on extracted wires once routed. The flow's own figures are given, except for hold in
the :doc:`layout_timing` rows, setup in its third row and both in the last rows, which are the
sign-off command's worst over all modes. Area is the standard-cell area, taps included, without the
macros (2,996 um\ :sup:`2`).

===========================  ================  ========  ===  =====  ========  =======  =====
Run                          Stage reached     WNS (ps)  TNS  Hold   Overflow  Markers  Area
===========================  ================  ========  ===  =====  ========  =======  =====
:doc:`outline`               placement         +91.4     0    --     --        --       6,539
:doc:`outline`, tree         clock tree        +62.7     0    +5.6   --        --       --
:doc:`macro_abstract`        trial route, kit  --        --   --     4 edges   1,482    --
:doc:`macro_abstract`        trial route, fix  --        --   --     21 edges  0        --
:doc:`layout_timing`, 1st    routed            +78.8     0    -208   21 edges  0        --
:doc:`layout_timing`, 3rd    routed            +57.2     0    +13.2  --        0        --
:doc:`power_grid`            routed            +109.2    0    +14.0  1 edge    0        6,718
Flow as committed, sign-off  routed            +95.8     0    +5.6   1 edge    0        --
:doc:`eco`, hold 15 ps       ECO on routed     +94.0     0    +15.1  --        0        6,847
:doc:`signoff_whole`, 1st    whole sign-off    +95.8     0    +12.1  --        --       --
:doc:`signoff_whole`, 2nd    whole sign-off    +95.8     0    +5.6   --        0        6,769
:doc:`layout_timing`, 4th    routed            +82.0     0    +12.0  --        0        --
:doc:`signoff_whole`, 3rd    whole sign-off    +82.0     0    +12.0  --        0        6,770
:doc:`signoff_whole`, 4th    whole sign-off    +84.0     0    +12.2  --        0        6,783
:doc:`release_1.0`           release build     +84.0     0    +12.2  --        0        6,783
:doc:`grade_1g_timing`       1 GHz, placed     +52.6     0    --     --        --       --
:doc:`grade_1g_timing`       1 GHz, routed     +13.8     0    -38.2  --        0        --
:doc:`signoff_1g`            1 GHz, sign-off   +15.1     0    +12.7  --        0        6,763
:doc:`release_1.1`           800 MHz, release  +84.0     0    +12.2  --        0        6,783
:doc:`release_1.1`           1 GHz, release    +15.1     0    +12.7  --        0        6,763
:doc:`release_1.1.1`         800 MHz, release  +84.0     0    +12.2  --        0        6,783
:doc:`release_1.1.1`         1 GHz, release    +15.1     0    +12.7  --        0        6,763
:doc:`spares_a0`, 1st        800 MHz, routed   +88.4     0    +12.4  --        --       --
:doc:`spares_a0`, 1st        1 GHz, routed     +23.8     0    +12.7  --        --       --
:doc:`spares_a0`, 2nd        1 GHz, routed     -2.6      --   +14.6  --        --       --
:doc:`spares_a0`, 4th        1 GHz, routed     +9.7      0    +13.3  --        --       --
:doc:`spares_a0`, A0         800 MHz, routed   +30.1     0    +13.7  --        0        --
:doc:`spares_a0`, A0         1 GHz, routed     +15.9     0    +13.1  --        0        --
:doc:`spares_a0`, A0         800 MHz, whole    +27.8     0    +13.4  --        0        6,846
:doc:`spares_a0`, A0         1 GHz, whole      +14.6     0    +13.0  --        0        6,911
:doc:`revision_a1`           800 MHz, A1 ECO   +33.0     0    +13.4  --        0        6,846
:doc:`revision_a1`           1 GHz, A1 ECO     +13.3     0    +12.9  --        0        6,911
:doc:`release_1.2`           800 MHz, A0 rel.  +27.8     0    +13.4  --        0        6,846
:doc:`release_1.2`           800 MHz, A1 rel.  +33.0     0    +13.4  --        0        6,846
:doc:`release_1.2`           1 GHz, A0 rel.    +14.6     0    +13.0  --        0        6,911
:doc:`release_1.2`           1 GHz, A1 rel.    +13.3     0    +12.9  --        0        6,911
:doc:`revision_b0`           800 MHz, base     +44.8     0    +12.8  --        0        --
:doc:`revision_b0`           1 GHz, base       +21.4     0    +10.2  --        0        --
:doc:`revision_b0`           800 MHz, gated    +60.6     0    +12.4  --        0        --
:doc:`revision_b0`           1 GHz, gated      -3.0      --   +11.6  --        0        --
:doc:`revision_b0`           800 MHz, margin   +99.0     0    +10.7  --        0        --
:doc:`revision_b0`           1 GHz, margin     +20.3     0    +12.6  --        0        --
:doc:`release_1.3`           800 MHz, B0 rel.  +103.8    0    +13.0  --        0        7,045
:doc:`release_1.3`           1 GHz, B0 rel.    +26.2     0    +12.2  --        0        7,057
:doc:`revision_b1`           800 MHz, routed   +109.5    0    +14.0  --        0        --
:doc:`revision_b1`           1 GHz, routed     +18.4     0    +10.9  --        0        --
:doc:`revision_b1`           800 MHz, whole    +113.9    0    +13.7  --        0        7,046
:doc:`revision_b1`           1 GHz, whole      +17.2     0    +10.6  --        0        7,083
===========================  ================  ========  ===  =====  ========  =======  =====

The :doc:`signoff_whole` rows are fresh clones built by make and judged by the whole sign-off
command, and their markers count both the router's and DRC's. The row "Flow as committed, sign-off" is the
same layout read by the slack, clocks and electrical checks alone (clock latency 368 ps, skew 39 ps,
port skew 11 ps, clock slew 32 ps). On the :doc:`power_grid` row, with the same mesh, the sign-off command passed placement,
macros, grid, routing, DRC (the deck on 39 of the die's 192 windows, as it samples them), LVS, power
(23.7 mW on the sustained workload) and IR drop (1.36%). The placed picture (``idmap_placed.png``)
is written by ``make picture`` from the placed DEF, and the routed picture (``idmap_routed.png``,
signal wires on M2 to M7 without the M8 and M9 mesh) by ``make picture-routed`` from the final
DEF of the fourth :doc:`signoff_whole` run's layout (commit 0d49572), as is the placed picture. The :doc:`eco` row is a trial of the ECO stage on
that layout with a hold margin of 15 ps. The sign-off command's slack and electrical checks passed
on it, at +94.2 ps setup and +5.6 ps hold.

The 1 GHz rows are the grade ``idmap_1g``, the same RTL and flow with the core clock at 1.0 ns.
The routed row's hold figure is the flow's, on the one path that only the flow's constraints
check (:doc:`grade_1g_timing`); the sign-off row's are the sign-off command's. Its pictures,
``idmap_1g_placed.png`` and ``idmap_1g_routed.png``, are drawn by ``make picture picture-routed
GRADE=idmap_1g`` from that grade's placed and final DEF.

The :doc:`release_1.1` rows are the release builds of commit 9d20cce, one a grade, each on a
fresh clone by ``make signoff``; their layouts equal the 800 MHz release 1.0 layout and the
1 GHz sign-off row's, and their GDS the one built in a second clone.

The :doc:`release_1.1.1` rows are the release builds of commit 3e2864d, one a grade, each on a
fresh clone by ``make signoff``; their layouts, GDS included, equal those of release 1.1.

The :doc:`spares_a0` rows are revision A0, the layouts with spare cells. The routed rows are the
flow's own figures on the way to it. The sign-off rows are the whole sign-off command on fresh
clones of commit 104d907 with ``--record``, whose routed DEF equals the A0 routed rows'. All four
pictures (``idmap_placed.png``, ``idmap_routed.png``, ``idmap_1g_placed.png`` and
``idmap_1g_routed.png``) now show the A0 layouts of that commit, with the spare cells in red.

The :doc:`revision_a1` rows are revision A1, the metal-only change on those layouts, judged by
the sign-off command's layout checks of A1's configurations; the 800 MHz row's area and slacks are
also those of its whole sign-off in the working tree, which failed on two of A0's planted faults
for want of the large built files in its copies, and the 1 GHz row's those of its whole sign-off,
which ended open on the mutant score alone. The pictures ``idmap_a1_spares.png`` and
``idmap_1g_a1_spares.png`` show the spares that A1 uses in red.

The :doc:`revision_b0` rows are revision B0's layouts: the baseline (A1's RTL with release
1.2's flow, sign-off's slacks), every unit gated, and the setup margin after global routing (the
flow's slacks). The :doc:`release_1.3` rows are the release builds of commit 05e5ac0 by
``make signoff``, judged by the whole sign-off.

The :doc:`release_1.2` rows are the release builds of commit ebaca61, one a grade, each on a
fresh clone by ``make signoff`` with ``--release``, which built and judged A0 and then A1; A0's
layouts, GDS included, equal those of the A0 rows above, and A1's those of the A1 rows.

The rounds of the testbench against the sign-off command's mutants are recorded in
:doc:`mutants`. The hand-off timing models of both grades were written again on the release 1.1
layouts after the cause of the 1 GHz model check's misses was found (:doc:`timing_models`).

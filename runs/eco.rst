ECO stage on the routed layout
==============================

The ECO stage mends the last timing and limit misses of the routed layout in place. It reads the
routed database and its extracted parasitics at the slow and fast corners, times them with the
flow's constraints as they stand once the clock tree is built, and repairs only what misses. The
cells that a repair neither adds nor resizes are put back where they stood and locked while the
new cells are legalized. The touched nets lose their wires, and the router draws them again after
an incremental global route. The result is written as ``7_eco`` (database, DEF, netlist,
parasitics and GDS) in ``build/eco``.

You run it with ``make eco``. It is part of neither CI nor ``make route``, and the sign-off
configuration goes on reading the ``6_final`` layout. Point sign-off at ``7_eco`` only once a run
shows a miss that the ECO is needed for.

Margins
-------

An endpoint whose slack falls under its margin counts as a miss. Hold is then repaired to at least
15 ps, the routing stage's own margin, because extraction of the new routes takes back a few
picoseconds, and only the endpoints that miss are padded. Setup is repaired a few cells at a time.
Slew, capacitance and fanout misses are repaired against the libraries' limits.

====================  =======  ==================================================
Variable              Default  Use
====================  =======  ==================================================
``ECO_SETUP_MARGIN``  0 ps     Setup slack that every endpoint must keep
``ECO_HOLD_MARGIN``   0 ps     Hold slack that every endpoint must keep
====================  =======  ==================================================

Runs on the current layout
--------------------------

The stage was run four times on the layout that the committed flow builds, each on its own copy of
``6_final``. With the defaults nothing missed:

.. code-block:: text

   ECO before: slow setup +94.0 ps, hold +37.3 ps
   ECO before: fast setup +326.0 ps, hold +12.3 ps
   ECO before: 0 setup and 0 hold endpoints under 0 ps, 0 slew, 0 capacitance and 0 fanout misses
   ECO: nothing to repair, the routed layout is kept unchanged

Its DEF and netlist equal those of ``6_final`` line for line below the header, and its GDS differs
only in the time stamp. To see the stage act, it was then run with a hold margin of 15 ps, which
twelve endpoints at the fast corner missed:

.. code-block:: text

   [INFO RSZ-0046] Found 12 endpoints with hold violations.
   ECO changes: 9 cells added, 4 resized, 0 removed, 60 nets touched
   ECO changes: 0 shifted cells put back
   [INFO DRT-0199]   Number of violations = 0.
   ECO after: fast setup +326.0 ps, hold +15.1 ps

The nine added cells are BUFx2 hold buffers. The stage lists every added cell in ``7_eco_cells.txt``
with its place, and every resized cell with its old and new master. A hold margin of 20 ps and a
setup margin of 100 ps were tried as well, to show a larger round and the setup branch.

==========================  ========  ==========  ==========  ============
Item                        Defaults  Hold 15 ps  Hold 20 ps  Setup 100 ps
==========================  ========  ==========  ==========  ============
Endpoints under the margin  0         12          570         6
Cells added                 0         9           558         0
Cells resized               0         4           15          6
Nets touched                0         60          2,433       14
Router markers              --        0           0           0
Setup at SS, before (ps)    +94.0     +94.0       +94.0       +94.0
Setup at SS, after (ps)     +94.0     +94.0       +94.0       +101.4
Hold at FF, before (ps)     +12.3     +12.3       +12.3       +12.3
Hold at FF, after (ps)      +12.3     +15.1       +19.3       +12.3
Cells of the start moved    0         0           0           0
==========================  ========  ==========  ==========  ============

A round took about half a minute with four threads, the GDS included, and its detailed routing 2 to
5 s. The run with the defaults took 15 s. The last row comes from comparing the placements of both
DEFs, cell by cell, for every cell that kept its master.

Sign-off of the 15 ps round
---------------------------

The sign-off command's slack and electrical checks were run on the DEF of the 15 ps round
(``-D layout=``, with ``--only slack,electrical``), and both passed, 84 of 84 and 25 of 25 items.
Its figures are set against those of the same checks on ``6_final``.

==============================  ==========  =========
Sign-off figure                 6_final     15 ps ECO
==============================  ==========  =========
Worst setup, all modes (ps)     +95.8       +94.2
Worst hold, all modes (ps)      +5.6        +5.6
Hold, functional, FF (ps)       +12.1       +14.5
Hold, shift, SS (ps)            +12.3       +10.8
Cell area (um\ :sup:`2`)        6,846.0     6,846.7
==============================  ==========  =========

The stage's own figure for hold at FF (+15.1 ps) was 0.6 ps above sign-off's. Hold in shift mode at
SS fell by 1.5 ps, on ``scan_en`` into ``u_control_regs.limit_hold[3]``, and still passed. Its cause
was not traced. The cell area counts every cell but the macros, fill and decap cells.

Cause and fix
-------------

The first hold round padded every endpoint near the margin, not only those under it, and added 775
buffers for the twelve endpoints of the 15 ps run. The stage now pads only the endpoints that miss,
which took nine.

Hold repair also shifts neighbouring cells by a site or two to make room. In the 20 ps run eight
cells that kept their master had moved (``_63267_``, an AO32x1, by 0.054 um), because locking
happens after the repair. The stage now puts every such cell back at its old place and orientation
before it locks it, and the comparison found none moved.

ECO sign-off configuration
--------------------------

``signoff/idmap_eco.toml`` judges an ECO round's layout (``build/eco/7_eco``) with the settings of
the routed layout's configuration (both include ``signoff/idmap_common.toml``), and holds it to the
routed layout it started from by a ``[frozen]`` table: ports, logic apart from buffers and sizes,
the places of the start's cells, the clock tree, pins, pin order and outline. ``make eco-signoff``
runs the round and then the frozen, placement, macros, grid, routing, DRC, LVS, parasitics,
corners, slack, electrical and equivalence checks on it.

On the layout with hold kept between the core and fabric clocks (commit a940f10 and later), a round
with a hold margin of 15 ps:

.. code-block:: text

   ECO before: slow setup +75.6 ps, hold +26.9 ps
   ECO before: fast setup +320.6 ps, hold +11.7 ps
   ECO changes: 8 cells added, 5 resized, 0 removed, 58 nets touched
   ECO after: fast setup +320.6 ps, hold +15.1 ps

The first sign-off of that round passed every check but ``frozen``:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 151 s
           fail placement: 2 changes: hold6613 (was 139.752 13.23 MX, is 140.076 12.69 MX), hold6973 (was 66.15 5.94 R0, is 66.042 5.94 R0)
   PASS  lvs          7 of 7 items passed, 215 s
   PASS  equiv        6 of 6 items passed, 236 s
   PASS  slack        84 of 84 items passed, 407 s
   PASS  routing      6 of 6 items passed, 477 s
   PASS  drc          3 of 3 items passed, 528 s

The two cells are hold buffers of the routing stage that the round resized; the stage lets a
resized cell find a legal place for its new size, and puts back only the cells that keep their
master. The configuration therefore lists the flow's hold buffers (``hold*``) under ``except``,
with that reason; every other cell of the start must keep its place. ``make eco-signoff
ECO_HOLD_MARGIN=15`` then passed all twelve checks:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 115 s
   PASS  equiv        6 of 6 items passed, 160 s
   PASS  lvs          7 of 7 items passed, 170 s
   PASS  slack        84 of 84 items passed, 430 s
   PASS  routing      6 of 6 items passed, 455 s
   PASS  drc          3 of 3 items passed, 484 s
   SIGNOFF PARTIAL idmap (not signed off): 12 passed; not run: ...

The frozen check counted 8 cells added, 5 resized, 2 moved (the two listed hold buffers), none
removed, and 48 nets rerouted. Sign-off read +81.6 ps of setup and +13.9 ps of hold on the round,
against +82.0 ps and +12.0 ps on ``6_final``.

Not checked
-----------

The slew, capacitance and fanout branch has not run, because the layout has no such miss. The
sign-off of a round leaves out the bench, gate-level simulation, power, IR drop and the clocks
check, which an ECO of buffers and sizes does not change in kind; run them with
``signoff run signoff/idmap_eco.toml`` when a round is to be handed off. The routed layout needs
no ECO, so the hand-off is ``6_final``.

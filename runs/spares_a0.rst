Spare cells, revision A0
========================

Revision A0 is release 1.1.1 with spare cells added to the layout of both grades. The RTL, the
sign-off constraints and every target are those of 1.1.1. The spares are created by
``flow/spares.tcl`` in the placement stage, after the chains are stitched and before
legalization, so the chains and their description are those of 1.1.1 apart from the inversion
counts that repair changes. Five layouts of each grade were made on the way. Each was judged at
the routed stage by the flow's own timing and by the worst path of each path class
(``make path-classes``), against the 1.1.1 layouts.

Grid
----

The first grid put 48 modules at the centres of 8 by 6 cells of about 20 um. Each point that
fell in a macro's halo moved clear of it. In the north band the columns met the macro edges, so
each channel between the reorder-buffer pairs got two modules a row, and 22 points had to move.
The grid was then set to the macros. Its columns run at half the pitch of the north macro pairs,
18.8 um, from the west core edge to the east one, so one column runs down the middle of each
channel. A point on a macro is dropped (13 of 54), and one in a halo moves within half a pitch.
That gives 41 modules of 23 cells, 943 cells in all.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (``make check-spares``)
     - 800 MHz
     - 1 GHz
   * - Modules, cells
     - 41, 943
     - 41, 943
   * - Spare area
     - 103.4 um\ :sup:`2`, 0.60% of the core
     - 103.4 um\ :sup:`2`, 0.60% of the core
   * - Utilization with spares, without
     - 57.52%, 56.92%
     - 57.90%, 57.30%
   * - Farthest logic cell from a free spare, by type
     - 14.2 to 16.3 um
     - 15.0 to 16.1 um

The plan's estimate was about 40 modules, under 0.5% of the die and about 15 um to the nearest
spare. The modules take 0.56% of the die (18,408 um\ :sup:`2`), because the grid keeps a point in
every channel, and cells along the west and east edges are up to 16.3 um from one, because the
modules there stand outside the port strips (below). The check fails at 18.6 um when the module
in the middle of the core is removed (the planted fault ``spare_module_removed``).

Timing
------

The first table gives the flow's worst setup and hold slack on extracted wires at the end of
routing, in picoseconds at SS (hold at SS and FF). The 1.1.1 row is that release's layout.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Layout
     - 800 setup
     - 800 hold
     - 1 GHz setup
     - 1 GHz hold
   * - 1.1.1
     - --
     - --
     - +13.8
     - -38.2
   * - 48 modules at cell centres
     - +88.4
     - +12.4
     - +23.8
     - +12.7
   * - 41 modules on the macro pitch
     - +74.2
     - +10.1
     - -2.6
     - +14.6
   * - Port strips kept clear
     - +84.0
     - +10.6
     - +25.6
     - +12.2
   * - Spare clock pins tied
     - +21.8
     - +12.6
     - +9.7
     - +13.3
   * - Setup repair as in capture (A0)
     - +30.1
     - +13.7
     - +15.9
     - +13.1

The path classes of the routed layouts, in the sign-off modes at SS, compare as follows with
1.1.1's (:doc:`grade_1g_timing`, whose routed layouts 1.1.1 kept).

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Class (worst setup slack, ps)
     - 800, 1.1.1
     - 800, A0
     - 1 GHz, 1.1.1
     - 1 GHz, A0
   * - Allocation with its list append
     - +113.3
     - +72.3
     - +39.6
     - +18.8
   * - Drain pick among eight cores
     - +127.9
     - +97.1
     - +39.6
     - +39.2
   * - Reads from the register files
     - +625.7
     - +613.3
     - +379.5
     - +383.5
   * - Buses into the register files
     - +192.6
     - +151.3
     - +87.5
     - +60.8
   * - Event counters
     - +89.4
     - +63.3
     - +42.2
     - +28.0
   * - West inputs
     - +192.8
     - +172.7
     - +65.8
     - +84.3
   * - West outputs
     - +165.2
     - +163.7
     - +91.2
     - +97.4
   * - East inputs
     - +90.6
     - +68.8
     - +13.8
     - +15.9
   * - East outputs
     - +183.0
     - +213.1
     - +40.5
     - +42.9
   * - Core reset from the tester, capture mode
     - +82.1
     - +30.2
     - +11.6
     - +11.2

On the macro-pitch grid the 1 GHz grade's capture class read -15.4 ps, and with the clock pins
tied -16.2 ps.

Three causes were found and mended.

- Port strips. On the macro-pitch grid the edge columns stood among the port buffers of the
  west and east edges. The 1 GHz grade's east inputs, which have 375 ps inside the block, fell
  to -2.6 ps (``axi_rvalid`` into the R data register). The strips along the west and east edges
  over the pins' span, 8.5 um deep, are now kept clear, and their points move out of them. The
  east inputs came back to +25.6 ps.
- Spare clock pins. The kit marks a flip-flop's and a latch's clock pin as a clock pin, not a
  signal, so the first layouts left the spare flip-flops' and latches' clock pins open. The scan
  check found them (a flip-flop neither on a chain nor with a tied clock), and the spare check
  now reads clock pins as inputs. With the pins tied, placement and repair went differently.
- Capture mode. The flow repairs with its own constraints, in which ``scan_mode`` is free. In
  scan capture it is held high, and the 1 GHz grade's reset path from ``rst_n`` into the BIST
  address then read -16.2 ps at SS while the flow's constraints read +26.4 ps on the same
  endpoint. The two differ in which side of the BIST address logic binds (``_47353_`` into an
  ``AO331x1``'s C input in capture, ``_47352_`` into A1 in the flow). In 1.1.1 the same path met
  with +11.8 ps only because an earlier repair had given those gates LVT. Routing now repairs
  setup once more with ``scan_mode`` high and ``scan_en`` low before hold repair, and the path
  reads +11.2 ps.

The flow's constraints no longer time ``rst_n`` into the fabric's reset synchronizer for hold.
Every sign-off mode leaves that path without a hold check, and at 1 GHz the flow had
reported it at -38.2 ps without mending it. Both grades' flow hold reports now end positive.

What the spares cost
--------------------

Both grades meet timing in every class, and the 1 GHz grade's two binding classes, the east
inputs and the core reset in capture, are where they were in 1.1.1 (+15.9 and +11.2 ps against
+13.8 and +11.6). The internal classes lost 26 to 41 ps at 800 MHz and up to 27 ps at 1 GHz, with
none near zero. The 800 MHz grade's core reset in capture fell from +82.1 to +30.2 ps. That
path, ``rst_n`` into the fabric's reset synchronizer bounded to one core period, now starts with
three hold buffers on the ``rst_n`` input (123 ps), which hold repair put there for the reset's
hold paths into the core. It is not mended, since it meets with margin. The SLVT share is 1.2%
at 800 MHz, as in 1.1.1, and 2.6% at 1 GHz, against 4.1%.

Sign-off
--------

Each grade was judged on a fresh clone of commit 104d907 beside a copy of the locked limits. The
clone was built by make (synthesis, layout, hand-off views), and the layouts came out byte for
byte equal to those of the working tree. The whole sign-off command then ran with ``--record``,
one grade at a time, at ten jobs. The release bars followed in the same clones, again one grade
at a time. The project's own checks of ``make signoff`` (equivalence, floorplan and scan,
SLVT share, spares, reset X, BIST through the TAP, scan shift, monitors, hand-off descriptions
and views, and the IR description) ran in each clone beside the other grade's sign-off, and all
passed in both grades.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - 
     - 800 MHz
     - 1 GHz
   * - Whole sign-off
     - SIGNOFF OPEN, 29 passed, open: mutants (21:12 to 21:52 UTC)
     - SIGNOFF OPEN, 29 passed, open: mutants (21:54 to 22:30 UTC)
   * - Release bars
     - SIGNOFF FAIL, 30 passed, failed: mutants, record 21 of 21 (22:33 to 23:22 UTC)
     - SIGNOFF FAIL, 30 passed, failed: mutants, record 21 of 21 (23:22 to 23:58 UTC)
   * - Worst setup
     - +27.8 ps, capture at SS, ``rst_n`` into the fabric's reset synchronizer; func +72.4 ps,
       ``axi_rvalid`` into the R data register
     - +14.6 ps, func, capture and mbist at SS, ``axi_bvalid`` into the B ID register
   * - Worst hold
     - +13.4 ps, FF, ``tap_tdi`` into the TAP's instruction register
     - +13.0 ps, FF, inside the west write-data register
   * - 1.1.1
     - +84.0 ps, +12.2 ps
     - +15.1 ps, +12.7 ps
   * - Port skew, clock skew
     - 11.4 ps, 39.2 ps
     - 6.5 ps, 36.2 ps
   * - Cells placed, cell area
     - 45,553, 6,846.5 um\ :sup:`2`
     - 46,261, 6,911.5 um\ :sup:`2`
   * - Utilization
     - 57.5%
     - 57.9%
   * - Power, sustained run (estimate)
     - 23.7 mW
     - 30.1 mW
   * - Static drop at the workload (estimate)
     - VSS 1.37%, VDD 1.15%
     - VSS 1.73%, VDD 1.25%
   * - Mutants
     - 23 of 30, 20 of 20 in control logic
     - 23 of 30, 20 of 20 in control logic

The lines of the 800 MHz run, in the order they ended (the 1 GHz run's are the same checks with
the same results):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      12 of 12 items passed, 19 s
   PASS  placement    4 of 4 items passed, 51 s
   PASS  grid         7 of 7 items passed, 70 s
   PASS  size         2 of 2 items passed, 85 s
   PASS  structure    7 of 7 items passed, 98 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  lvs          7 of 7 items passed, 391 s
   PASS  rtl          6 of 6 items passed, 788 s
   PASS  macros       11 of 11 items passed, 819 s
   PASS  equiv        6 of 6 items passed, 850 s
   PASS  bench        17 of 17 items passed, 994 s
   PASS  parasitics   3 of 3 items passed, 1118 s
   PASS  electrical   25 of 25 items passed, 1118 s
   PASS  corners      17 of 17 items passed, 1124 s
   PASS  slack        84 of 84 items passed, 1125 s
   PASS  routing      6 of 6 items passed, 1161 s
   PASS  crossings    13 of 13 items passed, 1170 s
   PASS  coverage     3 of 3 items passed, 1174 s
   PASS  power        5 of 5 items passed, 1418 s
   PASS  gatesim      24 of 24 items passed, 1496 s
   PASS  drc          3 of 3 items passed, 1501 s
   PASS  ir           2 of 2 items passed, 1545 s
   OPEN  mutants      1 of 2 items passed, 1689 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   PASS  clocks       44 of 44 items passed, 1946 s
   PASS  constrained  33 of 33 items passed, 1946 s
   PASS  exceptions   3 of 3 items passed, 1946 s
   PASS  sdc          40 of 40 items passed, 1948 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       15 of 15 items passed, 236 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN idmap (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, record

The structure check at first failed on the 41 spare lockup latches, which it takes as latches
like any other. They are listed under ``[[allow]]`` with their reason, beside the scan lockup
latches. The tied inputs and open outputs of the spares needed no entry, and neither the
equivalence checks nor the timing checks needed one. The planted faults now include
``spare_module_removed``, which fails the spare check.

Under the release bars nothing may stay open, so both grades end with SIGNOFF FAIL on the mutant
item alone, as 1.1.1 did. Neither grade is signed off. The 1 GHz grade's setup slack is where it
was. The 800 MHz grade's lost 56 ps, all in the capture
path into the fabric's reset synchronizer described above, and still meets by 27.8 ps.

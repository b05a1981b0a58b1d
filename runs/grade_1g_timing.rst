1 GHz grade: timing at 1.0 ns
=============================

The 1 GHz grade (``idmap_1g``) is the released RTL, outline, floorplan, power grid and flow with
the core period at 1.0 ns. Only the period changed: ``make route GRADE=idmap_1g`` took the
design from synthesis at the new target to the routed layout, at eight threads, in about two
minutes. This record reads where the 250 ps that the period lost were taken from, class of path
by class of path, and what closed them. The 800 MHz figures are from the same commit
(``make route``), whose layout equals the one of release 1.0 (same DEF and netlist checksums).

Synthesis and placement
-----------------------

Synthesis at 1,000 ps met its own estimate of the layout with 1 ps to spare, against 8 ps at
1,250 ps. It gave 39,719 cells where the 800 MHz target gave 39,401, and 0.5% more area
(8,555.5 against 8,511.7 um\ :sup:`2`), because it mapped the long paths with faster and lower
threshold cells. Placement then met the flow's constraints at SS, with scan flip-flops, clock
gates, 5% OCV and the 38 ps uncertainty in, with 52.6 ps to spare, 5.3% of the period. No run
was needed to bring placed timing within the 5% that routing was to start from.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Stage (flow figures, SS)
     - 800 MHz
     - 1 GHz
   * - Synthesis, cells
     - 39,401
     - 39,719
   * - Floorplan utilization
     - 54.04%
     - 54.30%
   * - Placed, worst setup slack
     - +73.2 ps
     - +52.6 ps
   * - Placed, LVT and SLVT share of cells
     - 2.6%, 0.7%
     - 11.2%, 4.9%
   * - Clock tree, worst setup and hold slack
     - +48.7 ps, +15.0 ps
     - +1.7 ps, -41.6 ps
   * - Hold buffers at the clock tree and at routing
     - 1,031 and 870
     - 873 and 456
   * - Routed, worst setup and hold slack
     - +81.9 ps, +11.0 ps
     - +13.8 ps, -38.2 ps

The flow's one hold miss at 1 GHz (-38.2 ps) is the core reset into the first stage of the
fabric side's reset synchronizer, ``rst_n`` to ``u_control_regs.u_core_reset_sync.stage1``. The
flow's constraints keep hold between the core and fabric clocks, for the shift paths, and so
check this path too. No sign-off mode does: shift mode exempts ``rst_n`` into the fabric clock
from hold, since that synchronizer's first stage may take either value, and the other modes
exempt every path between the two clocks. At 1.0 ns its setup side, bounded by one core period
from an input delay of half a period, leaves too little room for hold buffers, which repair
therefore declined. It is left as it is, and the sign-off command's hold check passed on the
routed layout.

Path classes
------------

``make path-classes`` reports the worst setup path of each class, at SS: on the placed design
with the flow's constraints, and on the routed layout with the mode's constraints, the built
tree and the flow's extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 14

   * - Class (worst setup slack, ps)
     - 800 placed
     - 800 routed
     - 1 GHz placed
     - 1 GHz routed
   * - Allocation with its list append (``u_allocator``)
     - +82.2
     - +113.3
     - +84.4
     - +39.6
   * - Drain pick among eight cores (``u_drain``)
     - +73.2
     - +127.9
     - +115.5
     - +39.6
   * - Reads from the register files
     - +498.4
     - +625.7
     - +259.9
     - +379.5
   * - Buses into the register files
     - +188.4
     - +192.6
     - +193.0
     - +87.5
   * - Event counters
     - +100.8
     - +89.4
     - +52.6
     - +42.2
   * - West inputs, 500 ps outside
     - +202.1
     - +192.8
     - +107.4
     - +65.8
   * - West outputs, 500 ps outside
     - +213.8
     - +165.2
     - +116.6
     - +91.2
   * - East inputs, 625 ps outside
     - +131.5
     - +90.6
     - +62.3
     - +13.8
   * - East outputs, 625 ps outside
     - +230.1
     - +183.0
     - +111.8
     - +40.5
   * - Core reset from the tester, capture mode
     - --
     - +82.1
     - --
     - +11.6
   * - Core and fabric clocks in shift, either way
     - --
     - +4,576.2
     - --
     - +4,593.6

Of the 250 ps, the internal classes (allocation, drain, counters) lost 47 to 88 ps each, since
synthesis and repair spent faster cells on them. The ports lost most: their outside budgets stay
in picoseconds, so an east input that had 625 ps inside the block at 800 MHz has 375 ps at
1 GHz, and the worst of them (``axi_rvalid`` into the R data register's enable) ends 13.8 ps
clear. The capture path of the core reset, whose budget is half the period, lost 125 ps of
budget and 70 ps of slack. The reads from the register files and the shift paths kept margin to
spare. The 800 MHz grade's worst sign-off paths, the event counter's increment (+97.1 ps), the
AR queue's output register behind ``axi_arready`` (+97.7 ps) and the core reset in capture
(+84.0 ps), are no longer the worst at 1 GHz: the east inputs are.

Implementation means used
-------------------------

Only the period was changed. Synthesis mapped to the new target with all three thresholds
allowed, and repair after placement, after the tree and after global routing swapped
thresholds and sizes within the flow's settings. The threshold mix in the final netlist is 4.1%
SLVT (``make check-slvt``), well under the 25% bar. No macro, pin or clock skew change was
needed, and the RTL is unchanged, so both grades share it and its latencies in cycles.

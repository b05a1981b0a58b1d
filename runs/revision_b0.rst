Revision B0: baseline and register census
=========================================

Revision B0 is A1's RTL in a new layout. Before any power change, B0 was laid out in both
grades with the release 1.2 flow and settings unchanged (commit 0cce65d, `make route ir`,
4 threads), and judged by the sign-off command with `--only power,slack,clocks,electrical`.
All four checks passed in both grades.

Baseline
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - 800 MHz B0
     - 800 MHz A1 (release 1.2)
     - 1 GHz B0
     - 1 GHz A1 (release 1.2)
   * - Sign-off ``power_mw``, sustained run, typical
     - 23.798
     - 23.72
     - 29.621
     - 30.16
   * - Worst setup, sign-off
     - +44.8 ps
     - +33.0 ps
     - +21.4 ps
     - +13.3 ps
   * - Worst hold, sign-off
     - +12.8 ps
     - +13.4 ps
     - +10.2 ps
     - +12.9 ps
   * - Utilization after placement
     - 54.61%
     -
     - 54.40%
     -
   * - Cells R, L, SL (final)
     - 95.8%, 3.4%, 0.7%
     -
     - 79.4%, 13.6%, 7.0%
     -

At 800 MHz B0 draws 0.08 mW more than A1, within the spread of the layout. At 1 GHz it draws
0.54 mW less than A1 and 0.01 mW more than A0 (29.613 mW), so the difference is the A1 metal
change on the 1 GHz layout rather than the RTL. That change was not traced further. Synthesis
gives 41,325 cells and 9,257 registers at 800 MHz.

Register census
---------------

`make census GRADE=...` synthesizes a generic netlist, runs the sustained workload of the
testbench on it and counts, for each bank, the cycles in which an entry loads. Both grades give
276 banks and 9,257 registers. Over 3,631 core cycles of the 800 MHz run, 74.5% of the registers
sit in banks whose entries load in fewer than 5% of the cycles, and only the register files'
clocks are gated.

.. code-block:: text

   bank                                  entries  bits  width  entry duty
   u_write_staging.strobe_store                64    16   1024   1.56%
   u_allocator.u_read_lists.next              128     7    896   0.17%
   u_allocator.u_write_lists.next             128     7    896   0.17%
   u_drain.core_next                          128     7    896   0.20%
   u_allocator.u_read_lists.head               64     7    448   0.39%
   u_axi_issue.u_w_queue.entry                  2   145    290  50.00%
   u_control_regs.counter                       6    32    192   8.33%
   u_request_intake.queue_addr                  4    40    160  12.50%
   u_read_response.beat_count                  64     2    128   1.56%
   u_drain.l2_ret_data                          1   128    128 100.00%

The clock pins of the low-duty banks are therefore the first lever. A placed and routed trial
with only the allocator's lists and slot pools gated (82 gates, 3,984 flip-flops) read 19.5 mW
in the flow's own power report at 800 MHz, against 23.8 mW for the baseline, with the stock
tree builder (574 clock buffers against 300) and worst setup +59.2 ps after routing. That figure
is the flow's, not the sign-off command's.

Power by group
--------------

`make power-groups GRADE=...` splits the power of the routed baseline (commit ff2a849, built by
`make route ir`) by group. The router's power report reads the final database, its parasitics and
the workload dump of `make ir` over the steady window at the typical corner, and gives each cell's
power. It then silences every register pin but the clock and reads each register again, which
leaves the clock pin's own internal power. The sum is compared with `power_mw` of
`signoff run signoff/GRADE.toml --only power -j 4 --out build/GRADE/signoff/power`, which the
rule runs when the layout changes, and the rule fails beyond 2%. The leakage of every cell is its
own group, so the other groups hold internal and switching power alone.

.. list-table::
   :header-rows: 1

   * - Group
     - 800 MHz (mW)
     - 800 MHz (%)
     - 1 GHz (mW)
     - 1 GHz (%)
     - Lever
   * - Clock tree cells and wires
     - 3.905
     - 16.4
     - 4.814
     - 16.2
     - gates as branch points, smaller tree below them
   * - Register clock pins
     - 8.309
     - 34.9
     - 10.383
     - 34.9
     - clock gating of low-duty banks
   * - Registers, other power
     - 0.855
     - 3.6
     - 1.107
     - 3.7
     - wide beats loaded only when valid
   * - Combinational logic
     - 3.492
     - 14.7
     - 4.381
     - 14.7
     - selects held steady, sizing down after routing
   * - Hold buffers
     - 0.340
     - 1.4
     - 0.354
     - 1.2
     - hold repair by cause
   * - Spares
     - 0.000
     - 0.0
     - 0.000
     - 0.0
     - none, their inputs are tied
   * - Register files
     - 6.903
     - 29.0
     - 8.716
     - 29.3
     - none, fixed by the workload
   * - Leakage, all cells
     - 0.011
     - 0.0
     - 0.024
     - 0.1
     - none
   * - Sum
     - 23.815
     - 100.0
     - 29.779
     - 100.0
     -
   * - Sign-off ``power_mw``
     - 23.798
     -
     - 29.621
     -
     -

The sums lie 0.07% and 0.53% above the sign-off figure. Note that the router's report takes the
activity of an ungated clock net from the constraints (two edges a period), while the sign-off
command takes every net from its own simulation. The gap is largest on the clock tree, which
reads 3.800 and 4.659 mW when the sign-off command's own per-instance power is summed over the
same cells, and the registers read 9.266 and 11.605 mW there. A gated clock net takes its
activity from the dump in both, so the split stays valid once the gates are in.

The clock reaches about 51% of the power at either grade: 34.9% in the registers' clock pins
and about 16% in the tree that drives them. That is the lever of the next step. Since 74.5% of
the registers sit in banks whose entries load in fewer than 5% of the cycles, gating those banks
can take up to about 6.2 mW of the 8.3 mW of clock pins at 800 MHz (7.7 of 10.4 mW at 1 GHz),
less the gates' own power. The target needs 3.7 and 4.0 mW. The register files take 29% and
have no lever here. The data path (registers' other power and combinational logic, 18% together)
and the hold buffers (1.2 to 1.4%) follow, and leakage is below 0.1%.

With the fault ``power_table_truncated`` planted, which cuts the instance table in half, `make
power-table` ends with ``power_groups: FAIL build/idmap/power/instances.tsv line 37356 has 2
fields, not 9``. This was seen in a copy of the project with the 800 MHz tables, not yet through
the sign-off command's fault check.

Recovery by step
----------------

Each step was laid out in both grades and judged by the flow's own power report (the router's,
on the workload dump of the routed netlist, ``make ir``) and, where given, by the sign-off
command with ``--only power,slack,clocks,electrical``. Worst setup and hold are over all modes.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Step (commit, run)
     - 800 MHz power
     - 800 MHz setup / hold
     - 1 GHz power
     - 1 GHz setup / hold
   * - Baseline (ff2a849, sign-off)
     - 23.798 mW
     - +44.8 / +12.8 ps
     - 29.621 mW
     - +21.4 / +10.2 ps
   * - Allocator, write staging, drain, slot store and write response gated, 124 gates
       (a trial layout, sign-off)
     - 16.426 mW
     - +113.6 / +10.0 ps
     - 20.501 mW
     - +0.8 / +13.7 ps
   * - Every unit gated, 168 gates on 8,115 flip-flops (8ec147b, flow)
     - 14.9 mW
     - +60.6 / +12.4 ps
     - 18.5 mW
     - -3.0 / +11.6 ps
   * - Setup repaired with 15 ps of margin over the global routes (376dd9a, flow)
     - 14.9 mW
     - +99.0 / +10.7 ps
     - 18.5 mW
     - +20.3 / +12.6 ps

The trial's own flow figures were 16.4 and 20.6 mW, so gating the remaining units (the intake,
the AXI issue queues, the R intake, the counters, the device order and the BIST sequencer, 44
gates) took another 1.5 mW at 800 MHz and 2.1 mW at 1 GHz. The 1 GHz grade's setup fell to
-3.0 ps after detailed routing on an east input (``axi_arready`` into the AR queue's output
register), which the global routes had shown with a few picoseconds to spare. The flow's setup
repair after global routing now keeps 15 ps of margin, which gave +20.3 ps there and cost no
measurable power.

Two levers of the plan were not taken. The wide return register (``u_drain.l2_ret_data``, 128
bits) and the R beat register already load only on a valid beat, which on the sustained run is
every cycle, so gating them buys nothing. Sizing down after routing was not tried, since the
power goal was met with 20% to spare without it.

Clock tree and hold
-------------------

The tree builder takes each gate as a branch point and builds a subtree below it. Each gate is
first moved to the centre of its registers (12.1 um on average and 53.7 um at most at 800 MHz,
14.3 and 51.1 um at 1 GHz, ``Gates:`` lines of the placement log).

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - 800 MHz baseline
     - 800 MHz B0
     - 1 GHz baseline
     - 1 GHz B0
   * - Tree cells
     - 300
     - 1,100
     - 421
     - 709
   * - Core tree mean latency at SS
     - 360.0 ps
     - 403.6 ps
     - 344.7 ps
     - 349.1 ps
   * - Hold buffers, all
     - 2,024
     - 1,796
     - 1,647
     - 1,434
   * - of them on scan inputs (from a flop or a scan port)
     - 759
     - 319
     - 775
     - 382
   * - of them on register data
     - 1,034
     - 1,112
     - 688
     - 471
   * - of them on ``rst_n``
     - 4
     - 5
     - 3
     - 3

Hold is repaired on the data side alone, by buffers at the loads, and no useful skew is used.
The chains are ordered within a gate's branch first (409 links still cross branches at 800 MHz
and 451 at 1 GHz), which took more than half of the scan-input hold buffers away. The hold
buffers on ``rst_n`` serve the hold checks of its paths into the core in capture, where
``scan_mode`` passes the port to the core's resets. They were kept: the capture class meets
setup by +106.8 ps at 800 MHz and +45.3 ps at 1 GHz with them (path classes, SS), against the
+27.8 ps at which it bound in release 1.2.

Clock gate enables are timed like any data path. Their worst setup at SS, from
``make path-classes``, is +195.2 ps at 800 MHz and +90.9 ps at 1 GHz in function and capture,
and +211.5 and +90.9 ps in BIST mode. The worst is the register files' gate in the slot store,
and among the new gates the list links' gate, whose enable reads the list tail through a
64-way select.

What is open
------------

- The rtl check of the sign-off command can't read the arrays that per-entry gated blocks write,
  and stands pending as a tool limit. Writing those arrays as per-entry registers, as the lists
  already are, would let it read them.
- ``make check-spares`` fails on both routed layouts (two modules a grade farther than 25 um
  from an ungated ``clk`` leaf), and ``make check-handoff`` fails at 800 MHz on the timing
  model's setup of ``axi_awready``, whose register is behind a gate.
- Sizing recovery after routing was not tried.
- The sign-off record (``runs/signoff.csv``) still holds release 1.2's figures.

The whole sign-off of each grade is in :doc:`release_1.3`.

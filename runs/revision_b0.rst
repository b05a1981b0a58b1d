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

What is open
------------

- Power by group (clock tree, register clock pins, registers' other power, combinational
  logic, hold buffers, spares, register files, leakage) is not yet reported for either grade.
- The remaining units are not gated, and the gates' own checks, the RTL equivalence with the
  gates taken as wires, the clock tree with the gates as branch points, the gating checks,
  hold by cause and sizing recovery are not done.
- No whole sign-off of B0 has run.

1 GHz grade: whole sign-off with record
=======================================

A fresh clone of commit 014c3c6, beside a copy of the locked limits, was built and judged by
``make signoff GRADE=idmap_1g SIGNOFF_ARGS=--record`` alone: synthesis at 1.0 ns to GDS, the own
checks, the hand-off views and their checks, the whole sign-off command with ``--record``, and
the hand-off IR figures. It ran from 07:46 to 08:45, 58 minutes 31 seconds, and wrote the
grade's 19 figures under ``idmap_1g`` in ``runs/signoff.csv``. Its layout is the one of
:doc:`grade_1g_timing`, built again from the same inputs.

The verdict was SIGNOFF FAIL, on the coverage check alone, whose item was not yet on the
pending list: coverage can't be measured at 1.0 ns because the ``registers`` run fails without
a fault. The row has since been added. Every other item that did not pass is on that list: the
testbench's ``mbist`` and ``registers`` runs, their gate-level runs, the mutants, and three
planted faults whose own checks fail at 1 GHz without them. All of these follow from one gap of
the testbench at 1.0 ns and one miss of the timing-model check (verification plan, The 1 GHz
grade). Timing, clocks, electrical rules, the layout, IR drop, DRC, LVS, equivalence and the
crossings all passed.

Sign-off command
----------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      12 of 12 items passed, 7 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 30 s
   PASS  grid         7 of 7 items passed, 42 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  design       14 of 14 items passed, 89 s
   PASS  lvs          7 of 7 items passed, 159 s
   PASS  equiv        6 of 6 items passed, 188 s
   PASS  crossings    13 of 13 items passed, 1052 s
   PASS  rtl          6 of 6 items passed, 1154 s
   PASS  macros       11 of 11 items passed, 1196 s
   OPEN  bench        15 of 17 items passed, 1274 s
   PASS  routing      6 of 6 items passed, 1320 s
   ERROR coverage     1 of 2 items passed, 1321 s
   PASS  parasitics   3 of 3 items passed, 1334 s
   PASS  electrical   25 of 25 items passed, 1334 s
   PASS  corners      17 of 17 items passed, 1337 s
   PASS  slack        84 of 84 items passed, 1338 s
   PASS  power        5 of 5 items passed, 1751 s
   PASS  ir           2 of 2 items passed, 1872 s
   OPEN  mutants      0 of 1 items passed, 1910 s
   OPEN  gatesim      20 of 24 items passed, 2175 s
   PASS  drc          3 of 3 items passed, 2204 s
   PASS  exceptions   3 of 3 items passed, 2904 s
   PASS  constrained  33 of 33 items passed, 2904 s
   PASS  clocks       44 of 44 items passed, 2904 s
   PASS  sdc          40 of 40 items passed, 2906 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   OPEN  faults       10 of 13 items passed, 96 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL idmap_1g (not signed off): 25 passed; failed: coverage; open: bench, mutants, gatesim, faults; not applicable: frozen, antenna, levels, record

The failing items, as printed (cut to the first line):

.. code-block:: text

   fail run/test=registers,stuck_macro=u_rob_5,127,41,1: BENCH FAIL: 14034.700 ns cycle 14034:
        MBIST_STATUS 0002 after a start refused as busy, expected 0001
   fail run/test=mbist: BENCH FAIL: 9457.800 ns cycle 9458: l2_req_ready low with nothing in flight
   error run: with no mutant on, run test=registers,stuck_macro=u_rob_5,127,41,1 of idmap_tb does
        not pass on the RTL as Yosys reads it
   fail synth/test=mbist: fails from seed1, seed2, seed3, ones (and final/, and the registers run)
   error bist_last_element_writes: the command fails without the fault
   error gates_closed_in_scan: the command fails without the fault
   error optimistic_model_hold: the command fails without the fault

Worst paths by mode
-------------------

Setup at SS and hold at FF, from the slack check's reports. Functional, capture and BIST modes
share their worst paths, since the east inputs and the allocator's lists bind in all three.

.. list-table::
   :header-rows: 1
   :widths: 12 14 37 37

   * - Mode
     - Setup SS, hold FF (ps)
     - Worst setup path
     - Worst hold path
   * - func
     - +15.1, +12.7
     - ``axi_rvalid`` to ``u_read_response.r_data[0]``
     - ``u_allocator.u_read_lists.next[58][1]`` to ``next[36][1]``
   * - capture
     - +15.1, +12.7
     - ``axi_rvalid`` to ``u_read_response.r_data[0]``
     - as func
   * - mbist
     - +15.1, +12.7
     - ``axi_rvalid`` to ``u_read_response.r_data[0]``
     - as func
   * - shift
     - +4,294.3, +12.7
     - ``scan_en`` to ``u_allocator.u_read_lists.next[54][3]``
     - as func

At TT the worst setup slack is +109.3 ps and at FF +158.7 ps (``axi_wready`` into the W queue's
output register), and the worst hold slack at SS is +37.2 ps (``l2_req_wdata[103]``).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - 1 GHz grade
     - 800 MHz, release 1.0
   * - Worst setup slack, SS
     - +15.1 ps
     - +84.0 ps
   * - Worst hold slack, FF
     - +12.7 ps
     - +12.2 ps
   * - Clock latency, core tree at SS (mean at the port registers)
     - 344.8 ps
     - 351 ps
   * - Clock skew, port skew
     - 37.3 ps, 5.5 ps
     - 41 ps, 5.4 ps
   * - Cells synthesized, placed in the final layout
     - 39,708, 45,089
     - 39,390, 45,352
   * - Utilization of the core, final layout
     - 57.0%
     - 57.2%
   * - Power on the sustained run, typical corner (estimate)
     - 29.6 mW (macros 8.70 mW, leakage 0.03 mW)
     - 23.8 mW
   * - Static drop at the workload, worst rail (estimate)
     - 1.72% (VSS)
     - 1.38% (VSS)
   * - Wire length
     - 306,893 um
     - 305,557 um
   * - DRC and router markers
     - 0 and 0
     - 0 and 0

Register-file power
-------------------

The power check's instance table gives each register file's internal power on the sustained run
at 1.0 ns. Each keeps the energy of an access, 1.875 mW when read and written every cycle, scaled
by its activity: a quarter of it for each reorder-buffer macro, half for the slot store and all
of it for each staging macro, as the specification's power budget counts them. Switching power on the macros' pins comes on
top.

=====================================  ==============  ===========
Instance                               Internal (mW)   Total (mW)
=====================================  ==============  ===========
``u_reorder_buffer.u_rob_0.u_ram``     0.469           0.489
``u_reorder_buffer.u_rob_1`` to ``7``  0.469 each      0.473 to 0.506
``u_slot_store.u_slot_store.u_ram``    0.938           0.940
``u_write_staging.u_wstage_0.u_ram``   1.875           1.921
``u_write_staging.u_wstage_1.u_ram``   1.875           1.926
=====================================  ==============  ===========

Own checks
----------

=======================  ===========================================================================
Step                     Summary
=======================  ===========================================================================
``route``                synthesis at 1.0 ns to the routed layout and its GDS
``equivalence``          placed netlist against the RTL: EQUIVALENT, with ``scan_en`` held low
``check``                floorplan and scan targets, 13 passed; SLVT is 5.2% of the placed netlist
``check-slvt``           PASS, SLVT is 4.1% of the final netlist's instances
``check-reset-x``        PASS on the RTL and on the routed netlist at a core period of 1.000 ns
``check-bist``           PASS on the RTL and on the routed netlist at 1.000 ns: 11 macros passed,
                         and 4 fault runs matched every fail bit to its macro
``check-scan``           PASS 9,740 bits through 16 chains at the 10 ns shift period
``check-monitors``       FAIL: ``tck`` and ``resets`` PASS, ``mbist`` FAIL on the testbench's gap
``handoff-views``        four SDCs, five timing models, the abstract and the netlist
``handoff-test``         chain and test-register descriptions, equal to the committed ones
``check-handoff``        SDC read-back PASS 4 of 4 modes; abstract PASS, 910 pins; timing models
                         FAIL, 8 of 8,414 arcs outside the tolerance, all pessimistic
``signoff-run``          SIGNOFF FAIL on coverage, above
``handoff-ir``           IR figures written: VSS 1.72% at the workload in sign-off, 2.32% at
                         1.25 times it in the flow's analysis; VDD 1.18% and 1.49%
=======================  ===========================================================================

``make signoff`` ended with "10 passed, 3 failed". The register-file power view printed
"core clock period 1.000 ns, 1.875 mW when both ports are clocked every cycle".

The layout picture of this grade is ``idmap_1g_placed.png``, and its routed picture
``idmap_1g_routed.png``, both drawn from the same layout.

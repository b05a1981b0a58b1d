==========================================
Transaction-ID mapper: integration guide
==========================================

``idmap`` is delivered as a flat hard block for ASAP7. It sits between the cluster's L2 on
its west edge and the AXI4 interconnect on its east edge, with its control, test, clock and
reset pins on the south edge. This guide gives what you need to place it in the chip and
connect it. The behaviour at the ports is specified in the interface specification, and the
design itself in the specification.

Speed grades
============

The block comes in two speed grades from one RTL, one floorplan and one flow. They differ only
in the core clock, and each has its own layout and hand-off views. Choose the grade with
``GRADE`` on make's command line.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * -
     - 800 MHz grade
     - 1 GHz grade
   * - ``GRADE``
     - ``idmap`` (the default)
     - ``idmap_1g``
   * - Core clock ``clk``
     - 1.25 ns
     - 1.0 ns
   * - Design description, sign-off configuration
     - ``design.json``, ``signoff/idmap.toml``
     - ``design_1g.json``, ``signoff/idmap_1g.toml``
   * - Build folder
     - ``build/idmap``
     - ``build/idmap_1g``
   * - Committed hand-off views
     - ``handoff/idmap``
     - ``handoff/idmap_1g``
   * - Longest AXI latency at full rate, 496 core cycles
     - 620 ns
     - 496 ns
   * - Worst setup and hold slack in sign-off
     - +113.9 ps, +13.7 ps
     - +17.2 ps, +10.6 ps
   * - Power on the sustained run, an estimate
     - 14.95 mW
     - 18.83 mW

The slacks and the power are those of revision B1's whole sign-off of each grade with
``--record``, release 1.3.1. Both grades have the same pins, the same abstract outline and the
same port budgets in picoseconds, and the same latencies in cycles. Use the views of one grade
together: its GDS, netlist, parasitics, abstract, timing models and constraints come from one
layout.

The 128 slots of each pool cover a round trip of 512 core cycles at one beat per cycle. The
round trip is a slot's life, from a request's acceptance at the west edge to its slot's release,
and about 14 cycles of it are the block's own (specification, Slots and lists). The rest is the
AXI latency that your interconnect and memory add, from each AR handshake to its first R beat and
from WLAST to B. That latency counts in core cycles, so the nanoseconds it may take shrink with
the period. Up to 496 cycles the block keeps full rate. Beyond that the slots run dry, and for
an AXI latency of L cycles the rate falls to about 512 / (L + 14) beats per cycle. The table
gives the rate of a sustained run of line reads and writes with 128 slots in the 800 MHz grade.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - AXI latency (core cycles)
     - At 800 MHz
     - At 1 GHz
     - Beats per cycle
   * - 496
     - 620 ns
     - 496 ns
     - full rate
   * - 504
     - 630 ns
     - 504 ns
     - 0.988
   * - 512
     - 640 ns
     - 512 ns
     - 0.973
   * - 600
     - 750 ns
     - 600 ns
     - 0.834

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Frequency
     - Notes
   * - ``clk``
     - 800 MHz or 1 GHz
     - Core clock, by grade. In scan shift the tester drives it at 100 MHz. Capture runs at speed.
   * - ``fab_clk``
     - 200 MHz
     - Fabric clock for the AHB-Lite port. Asynchronous to ``clk``. 100 MHz from the tester
       in scan shift.
   * - ``tap_tck``
     - 50 MHz
     - TCK in every mode. Asynchronous to both other clocks.

Each port is timed to the clock it belongs to, and no port uses a divided clock. The block crosses
between its clocks internally, by synchronizers and request and acknowledge handshakes, so
you need no relation between the three clocks. Each clock enters on M5 on the south edge,
``clk`` near the middle, and has its own tree inside the block.

The block's constraints assume the external budgets below, counted from the mean arrival of
the clock at the block's port registers (see below). Your chip timing must keep to them.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Ports
     - Input delay, output delay
     - Driver and load assumed
   * - ``l2_*``
     - 500 ps of the 1,250 ps cycle, or of the 1,000 ps cycle at 1 GHz
     - ``BUFx4_ASAP7_75t_R``, 10 fF
   * - ``axi_*``
     - 625 ps, since the interconnect is across the die
     - ``BUFx4_ASAP7_75t_R``, 10 fF
   * - ``ahb_*``
     - 2,500 ps, half the fabric period
     - ``BUFx4_ASAP7_75t_R``, 10 fF
   * - ``tap_*``
     - 10,000 ps, half the TCK period. ``tap_tdo`` changes on the falling edge of TCK, and
       its delay counts from that edge. The release of ``tap_trst_n`` is timed as given under
       Resets.
     - ``BUFx4_ASAP7_75t_R``, 10 fF

Clock latency and port timing
-----------------------------

Each port budget counts from the mean arrival of its clock at the block's port registers, not
from the clock pin. Balance your clock tree to these insertion delays, from the block's clock
pin to the mean of its port registers. They are the same in every mode. The figures of this
section are from revision B1's whole sign-off of each grade with ``--record`` (release 1.3.1),
on the routed block with the sign-off's extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Clock
     - 800 MHz grade, SS, TT and FF (ps)
     - 1 GHz grade, SS, TT and FF (ps)
   * - ``clk``
     - 378, 262, 198
     - 344, 239, 180
   * - ``fab_clk``
     - 380, 259, 191
     - 350, 239, 176
   * - ``tap_tck``
     - 76, 53, 40
     - 76, 53, 40

Inside the block the worst clock skew is 46.7 ps at 800 MHz and 36.7 ps at 1 GHz. The port
registers of one clock lie within 19.9 ps of their mean at 800 MHz and 17.0 ps at 1 GHz, the widest
being those of ``clk`` at SS. The window of each port is its budget above at the maximum, and no
earlier than the clock's mean arrival at the minimum: an input may change at the same edge that
captures it, as long as it changes no earlier than that arrival, and an output holds until then.
The port windows of the 1 GHz grade are the same, with the 1,000 ps core cycle. The block keeps
these hold margins at the ports at FF, functional mode apart from the scan ports:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Ports
     - Inputs, 800 MHz
     - Outputs, 800 MHz
     - Inputs, 1 GHz
     - Outputs, 1 GHz
   * - ``l2_*``
     - 18.9 ps (``l2_req_addr[39]``)
     - 67.6 ps (``l2_ret_valid``)
     - 31.5 ps (``l2_req_wstrb[9]``)
     - 67.8 ps (``l2_ret_tag[2]``)
   * - ``axi_*``
     - 21.6 ps (``axi_rid[3]``)
     - 61.8 ps (``axi_awaddr[14]``)
     - 16.5 ps (``axi_wready``)
     - 54.6 ps (``axi_awaddr[34]``)
   * - ``ahb_*``
     - 16.3 ps (``ahb_haddr[3]``)
     - 54.9 ps (``ahb_hrdata[18]``)
     - 16.7 ps (``ahb_haddr[3]``)
     - 61.1 ps (``ahb_hrdata[8]``)
   * - ``tap_*``
     - 14.1 ps (``tap_tms``)
     - 56.2 ps (``tap_tdo``)
     - 17.5 ps (``tap_tdi``)
     - 53.9 ps (``tap_tdo``)
   * - ``scan_*``, shift mode
     - 17.9 ps (``scan_in[3]``)
     - 63.2 ps (``scan_out[8]``)
     - 10.6 ps (``scan_in[1]``)
     - 72.4 ps (``scan_out[7]``)

The slacks include the 8 ps hold uncertainty. ``make port-margins`` times the same layouts on the
flow's own extracted parasitics, which are those of the hand-off ``idmap.spef``. On B1's routed
layouts it finds the inputs within 3 ps of the table and some outputs far lower, down to 33.8 ps at
``axi_awaddr[14]`` and 34.4 ps at ``scan_out[8]`` at 800 MHz and 29.0 ps at ``axi_awaddr[34]``
at 1 GHz. Flat timing of a chip reads hold inside a block a few picoseconds worse than the block alone,
so keep your own input paths at least 10 ps clear of the clock's mean arrival, and do not count on
the output margins beyond 30 ps at 800 MHz or 25 ps at 1 GHz.

Resets
======

The three resets are active low and independent. Each can be asserted alone, and the
specification states what each does. Assert them as follows:

* ``rst_n`` may be asserted and released asynchronously to ``clk``. The block synchronizes it
  over two stages. Reset the L2 and the AXI interconnect together with the core, because AXI
  resets both sides of an interface together and the transactions in flight are lost. Hold
  ``rst_n`` low for at least four ``clk`` cycles. ``l2_req_ready`` rises within eight cycles
  after the release.
* ``fab_rst_n`` must be released on a ``fab_clk`` edge, as the fabric's own reset is. The
  AHB-Lite slave takes it directly, and the first transfer after the release is served. The
  AHB-Lite master that drives the port must be reset by the same signal.
* ``tap_trst_n`` may be asserted at any time, as IEEE 1149.1 allows, and the TAP reaches a known
  state with TCK stopped. Hold it low at power-up. Release it within the budget of TMS and TDI,
  between a rising edge of TCK and the falling edge that follows, at the port. Sign-off checks
  recovery and removal of every TAP flip-flop against TCK in every mode. The falling-edge TDO
  flip-flop may leave reset at either of the next two falling edges, and it loads its reset
  value at both. With the release so timed, a TAP access in the first TCK cycle after it is
  served.

No order between the resets is required. With ``fab_rst_n`` and ``tap_trst_n`` released, the
control port and the TAP work while the core is still in reset, but a core-domain register then
reads back with an ERROR response. A BIST start made then waits and is served once the core
leaves reset.

West edge: the L2
=================

The L2 must keep these rules:

* It holds an offered transfer, unchanged, until it is taken.
* It sinks read returns and write acknowledgements at once. There is no ready on either, and
  the L2 reserves a fill buffer for each request it issues.
* Every transfer between a line write's first and last beats carries that write's next beat.
* A device read never shares a transfer with a write data beat.
* Device strobes form one naturally aligned group of 1, 2, 4, 8 or 16 bytes.
* It does not issue a read and a write to one normal line at once if it needs them in order.

The L2's credits can assume a request-to-AR or AW latency of at most 4 cycles and a latency
from the last R beat of the next due line to its first return beat of at most 6 cycles,
without contention.

East edge: the AXI4 master
==========================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Value
   * - ID width
     - 6 bits. ID 63 carries all device accesses on both channels. Normal lines use IDs 0 to
       62, hashed from the line address.
   * - Outstanding transactions
     - Up to ``SLOTS`` reads and ``SLOTS`` writes (128 each at the default), several per ID.
       The interconnect must route responses by ID.
   * - Bursts
     - Lines are INCR bursts of four 16-byte beats (AxLEN 3, AxSIZE 4), 64-byte aligned.
       Device accesses are single beats of 1 to 16 bytes, naturally aligned.
   * - AxCACHE
     - 4'b0011 for lines (bufferable, modifiable), 4'b0000 for device accesses.
   * - AxPROT
     - 3'b000.
   * - Write data
     - W beats follow AW order. W may lead its AW and never waits for AWREADY.
   * - ``axi_rready``
     - High outside core reset and BIST.
   * - ``axi_bready``
     - High outside core reset and BIST, apart from at most three cycles at a time.
   * - Responses
     - RRESP[1] or BRESP[1] set is an error and is passed to the L2. A response that matches
       no issued transaction is dropped and counted.
   * - Slave behaviour
     - Any behaviour that AXI4 allows, including a slave that holds ARREADY until an accepted
       write's WLAST, or AWREADY until the write data is in.

Control port
============

The AHB-Lite slave on ``fab_clk`` decodes a 4 KB window with ``ahb_haddr[11:0]``. Connect
``ahb_hsel`` from your fabric decoder and ``ahb_hready`` from the bus. The register map is in
the interface specification. Reads of core-domain registers take wait states. Read the ID
register (32'h1D4A_0100) to find the block, and write SLOT_LIMIT only to throttle traffic.

A read of STATUS or a counter that the core has not answered after 1,024 ``fab_clk`` cycles of
wait (5.12 us at 200 MHz) ends with the ERROR response, so a stopped core clock never stalls the
bus. With ``clk`` at 2 MHz or faster no read is cut short. Treat an ERROR from STATUS or a counter
outside a core reset as "core clock not running", and read again once it runs. The next read is
served with its own register. A fabric reset abandons a read in its wait states, and the next
core-register read waits until the abandoned handshake has ended.

Test
====

Scan
----

Every flip-flop outside the TAP and the unused spare cells is a scan flip-flop on one of 16
chains. The 82 spare flip-flops have their clock, data, scan input and scan enable tied low and
are on no chain. Each chain runs from
``scan_in[k]`` to ``scan_out[k]`` and is 574 or 575 flip-flops long, so a load takes 575 shift
cycles. A few chains pass from ``clk`` flip-flops to ``fab_clk`` flip-flops and back, with a
lockup latch at each change of clock, and the rest are on ``clk`` alone. Which chains cross
depends on the grade's layout, because the chains are stitched in placement order. The TAP's
flip-flops, which are on ``tap_tck``, are on no chain.

The chain description (``idmap_scan_chains.txt``) gives each chain's ports, its length in shift
cycles, its inversion count, its clock segments in shift order and the place of each lockup
latch. It is written from the stitching order and checked link by link against the final
netlist, so it also covers the buffers and inverters that timing repair put on the chains. The
cell order itself is in ``scan_chains.txt``. The table gives the chains of revision B1's layouts,
from each grade's chain description.

.. list-table::
   :header-rows: 1
   :widths: 14 18 15 15 38

   * - Grade
     - Chains
     - Flip-flops
     - Lockup latches
     - Clock segments in shift order
   * - 800 MHz
     - 0 to 4, 8 to 15
     - 574 or 575
     - none
     - ``clk``
   * - 800 MHz
     - 5, 6, 7
     - 574 or 575
     - 2 each, 6 in all
     - ``clk``, ``fab_clk``, ``clk``
   * - 1 GHz
     - 0 to 4, 9 to 15
     - 574 or 575
     - none
     - ``clk``
   * - 1 GHz
     - 5 to 8
     - 574 or 575
     - 2 each, 8 in all
     - ``clk``, ``fab_clk``, ``clk``

Inversion
~~~~~~~~~

The kit's scan flip-flop has only an inverted output, so every flip-flop inverts the bit it
shifts on. Inverter pairs that timing repair added cancel out. A chain with an odd inversion
count therefore delivers the complement of the bit you shifted in, and one with an even count
delivers it unchanged. The description gives the count for each chain. Your pattern tool must
take the count into account when it maps load and unload data to flip-flop states.

Shift
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Signal
     - Shift
     - Notes
   * - ``scan_mode``
     - 1
     - Held high through shift and capture. It opens the register files' clock gates, holds BIST
       off and passes ``rst_n`` straight to the core flip-flops.
   * - ``scan_en``
     - 1
     - Selects the scan inputs and opens every other clock gate, so each shift clocks every
       flip-flop. It is low in capture, so capture tests the gates' enable logic.
   * - ``clk``, ``fab_clk``
     - 100 MHz
     - Both from one tester source, in phase.
   * - ``tap_tck``
     - parked low
     - The TAP takes no part in scan.
   * - ``tap_trst_n``
     - 0
     - Holds the TAP in Test-Logic-Reset.
   * - ``rst_n``, ``fab_rst_n``
     - any
     - Both resets are synchronous, so they do not disturb shifting.

Scan data is launched and captured on the rising edge. Each chain begins and ends on ``clk``
flip-flops, so ``scan_in`` and ``scan_out`` are timed to ``clk`` in the shift constraints.

A lockup latch takes the clock of the flip-flop in front of it and is transparent while that
clock is low. It passes the bit on at the falling edge, half a cycle after the launch, so the
flip-flop behind it on the other clock has half a shift period of hold margin, whatever the
skew between the two clock trees. The latch neither inverts nor adds a shift cycle.

Capture
~~~~~~~

For capture, set ``scan_en`` to 0 with ``scan_mode`` still 1, and pulse ``clk`` and ``fab_clk``
at their functional periods (1.25 ns, or 1.0 ns in the 1 GHz grade, and 5 ns). The block meets the capture constraints at SS
with these periods. Paths between ``clk`` and ``fab_clk`` are timed only as asynchronous
crossings, so pulse one of the two clocks in a capture, or mask the flip-flops that receive a
crossing. ``scan_en`` must settle before the first capture edge, and it is timed to ``clk``.

The resets are synchronous. In scan mode, ``rst_n`` bypasses the reset synchronizer and acts
directly on the core flip-flops, and ``fab_rst_n`` acts on the control port's flip-flops as it
does in function. Hold both high in capture unless a pattern tests the reset paths, in which
case drive them like any other input. Keep ``tap_trst_n`` low throughout.

TAP and memory BIST
-------------------

The TAP is IEEE 1149.1 with a 4-bit instruction register and no boundary scan register.
Capture-IR loads 4'b0001, and Test-Logic-Reset, from ``tap_trst_n`` or from five TCK edges with
TMS high, selects BYPASS. Data registers shift least significant bit first. The test-register
description (``idmap_test_registers.toml``) gives the same content in a form that a tool can
read: every code, each register's length, reset and capture value, and each status field with
the macro instance behind it.

.. list-table::
   :header-rows: 1
   :widths: 20 25 10 45

   * - Instruction
     - Code
     - Length
     - Data register
   * - MBIST_CTRL
     - 4'b1000
     - 1
     - Captures 0. Update-DR with 1 requests a BIST start.
   * - MBIST_STATUS
     - 4'b1001
     - 16
     - Captures the BIST status, below.
   * - BYPASS
     - 4'b1111 and the 13 unused codes
     - 1
     - Captures 0.

All three registers reset to 0 with ``tap_trst_n``. The design has no IDCODE register.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - MBIST_STATUS bits
     - Field
     - Meaning
   * - 0
     - busy
     - A start was refused because traffic was in flight.
   * - 1
     - running
     - The macros are on their BIST ports.
   * - 2
     - done
     - The last run finished.
   * - 3
     - pass
     - The last run finished with no macro failed.
   * - 4 to 11
     - fail
     - ``u_reorder_buffer.u_rob_0.u_ram`` to ``u_reorder_buffer.u_rob_7.u_ram`` failed.
   * - 12
     - fail
     - ``u_slot_store.u_slot_store.u_ram`` failed.
   * - 13, 14
     - fail
     - ``u_write_staging.u_wstage_0.u_ram`` and ``u_write_staging.u_wstage_1.u_ram`` failed.
   * - 15
     - zero
     - Always 0.

The status fields are reset by ``rst_n``. A Test-Logic-Reset while BIST is idle keeps the last
results.

Running BIST
~~~~~~~~~~~~

Run BIST with ``scan_mode`` low, ``clk`` at the grade's core clock and the L2 idle. The run tests all 11
register files together with March C- and takes under a thousand core cycles.

1. Load MBIST_CTRL (4'b1000) into the instruction register.
2. Shift a 1 into MBIST_CTRL and pass through Update-DR.
3. Load MBIST_STATUS (4'b1001).
4. Capture and shift MBIST_STATUS until done or busy reads 1. Polling every 40 TCK cycles or
   so is enough.
5. With done set, pass reads 1 when every macro passed. Otherwise the fail bits name the
   failing macros. Busy means that traffic was in flight and no run took place, so start again
   once the block is idle.

Do not pass through Test-Logic-Reset while a run is wanted, because it aborts the run. An
aborted run leaves running, done and pass at 0.

The TAP works with ``clk`` at any rate from stopped to the grade's core clock. A start made while ``clk`` is
stopped waits and runs once ``clk`` runs. A Test-Logic-Reset is held for the core until the core
acknowledges it, so it aborts a run even if ``clk`` was stopped or slow while it lasted. While
``clk`` is stopped, MBIST_STATUS shows the last status that the core sent, or 0 after
``tap_trst_n``, until ``clk`` runs.

Verification
~~~~~~~~~~~~

The BIST check (``make check-bist``) reads the test-register description and drives the TAP
from it, on the RTL and on the final netlist. It selects all 16 codes and checks the length and
capture value of the register behind each one against the description. It then runs BIST once
with every macro working, and four more times with a coded set of macros forced to read zeros.
Each macro fails in a different combination of these runs, so every fail bit is matched to its
macro by instance name. The check prints the status that the TAP read for each macro. The
table gives the results of ``make check-bist`` on revision B1's routed netlist of each grade, at
the grade's core clock.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run on the final netlist
     - Result in both grades
   * - Codes 0000 to 1111 against the description
     - 16 of 16 as described
   * - BIST with all macros working
     - done, pass, 11 of 11 macros pass, after 2 polls
   * - Four runs with coded macro faults
     - every fail bit on the macro that the description names

Physical data
=============

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Value
   * - Outline
     - A rectangle 1.3 wide by 1 tall, 154.602 x 119.070 um in both grades, as the abstract of
       revision B1 gives it (``make check-abstract``)
   * - West pins
     - M4, in the order request, return, acknowledgement
   * - East pins
     - M4, in the order AW, W, B, AR, R
   * - South pins
     - M5: AHB-Lite, TAP, scan, clocks and resets, ``clk`` near the middle
   * - Routing inside the block
     - M1 to M7 for signals. M8 and M9 carry the block's supply mesh.
   * - Over the block
     - The block uses all layers from M1 to M9, and chip routing must not cross it.
   * - Supply
     - One VDD and one VSS on the M9 straps, fed from bumps on a 50 um grid at
       (25 + 50i, 25 + 50j) um from the block's lower-left corner, VDD where i + j is even

Register-file abstract
----------------------

The layout was placed, routed and checked with a modified copy of the 128x64 register file's
abstract, made at build time. The kit's abstract puts the macro's M4 supply bars 24 nm from its
signal pins, closer than M4's spacing rules allow a wire that reaches a pin beside a bar, so the
router can't close the wires at those pins. The copy trims the supply bars to the span of the
macro's obstruction. Its size, signal pins and obstructions are unchanged. With it the router
leaves no marker on revision B1's layout of either grade. The hand-off GDS leaves the macros
empty, so the real macro's layout decides. You must confirm with the macro's owner that the real
macro keeps its supply metal on M4 clear of the signal pins by at least the span of the
obstruction, as the modified abstract assumes. The 64x64 register file uses the kit's abstract
unchanged.


Power and IR drop
-----------------

The figures in this section are estimates. The register files are abstract views with typical
timing only, and their power is a model that counts 1.5 mW for a macro read and written every
cycle, scaled by its activity.

The block has one VDD and one VSS. You feed them from bumps on a 50 um grid at
(25 + 50i, 25 + 50j) um from the block's lower-left corner, VDD where i + j is even. On the
154.602 x 119.070 um die this gives three bumps per rail. Each bump meets the block's M9 straps
of its rail under its 16 um pad, and the analyses feed each rail at points 2 um apart along
those straps.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Bump (um)
     - Rail
     - Feed points
     - Straps under the pad
   * - (25, 25)
     - VDD
     - 18
     - 2 M9 straps
   * - (75, 75)
     - VDD
     - 18
     - 2 M9 straps
   * - (125, 25)
     - VDD
     - 18
     - 2 M9 straps
   * - (25, 75)
     - VSS
     - 27
     - 3 M9 straps
   * - (75, 25)
     - VSS
     - 18
     - 2 M9 straps
   * - (125, 75)
     - VSS
     - 18
     - 2 M9 straps

At its peak workload, full-rate line reads and writes together, the block draws 14.95 mW at
the typical corner and 0.7 V in revision B1's whole sign-off of the 800 MHz grade with
``--record`` (release 1.3.1). That is 21.4 mA, drawn from VDD and returned through VSS. At 1.25
times the workload it is 18.8 mW, or 26.9 mA a rail, in the flow's own analysis.

The static drop limit is 3% of the supply per rail at 1.25 times the workload. The block is flat
and fed straight from the bumps, so the whole limit is the share of the block's grid. Drop in
the package and the bumps is your share. The sign-off run checks the drop at the workload
against 2.4%, and the flow's own analysis of the final layout gives it at both scales. The
table gives both for revision B1's layout of the 800 MHz grade: the sign-off rows from its
whole sign-off with ``--record``, and the flow rows from ``make handoff-ir`` after it.

.. list-table::
   :header-rows: 1
   :widths: 12 28 12 12 12 12 12

   * - Rail
     - Analysis
     - Scale
     - Current (mA)
     - Drop (mV)
     - Drop
     - Limit
   * - VDD
     - sign-off
     - 1.00
     - 21.4
     - 5.38
     - 0.77%
     - 2.4%
   * - VDD
     - flow
     - 1.00
     - 21.4
     - 5.64
     - 0.81%
     - 2.4%
   * - VDD
     - flow
     - 1.25
     - 26.9
     - 7.05
     - 1.01%
     - 3.0%
   * - VSS
     - sign-off
     - 1.00
     - 21.4
     - 8.39
     - 1.20%
     - 2.4%
   * - VSS
     - flow
     - 1.00
     - 21.4
     - 9.25
     - 1.32%
     - 2.4%
   * - VSS
     - flow
     - 1.25
     - 26.9
     - 11.60
     - 1.65%
     - 3.0%

The flow's analysis (``make ir``) takes the final database with its extracted parasitics and
the switching activity of the workload simulated on the final netlist, over the same steady
window that the testbench measures. It then scales every instance's power by 1.25 and solves
both rails again. At the workload it agrees with the sign-off run to within 0.3 mV on VDD and
0.9 mV on VSS at 800 MHz, and within 0.2 and 1.1 mV at 1 GHz. The worst VSS point of the
sign-off run is the write-staging macro in the south-east corner, at (148, 16) um, about 63 um
from the nearest VSS bump at (125, 75) um, while a VDD bump sits 25 um from it, in both grades.
The hand-off view ``idmap_ir.txt`` of each grade holds these figures with the bump map.
``make handoff-ir`` writes it again after a sign-off run.

In the 1 GHz grade a register file keeps the energy of an access, so read and written every cycle
it counts 1.875 mW. In revision B1's whole sign-off of that grade with ``--record`` the block
draws 18.83 mW at the workload, 26.9 mA a rail. At 1.25 times the workload it is 23.8 mW, or
34.0 mA, in the flow's own analysis. The table gives that run's drops and those of
``make handoff-ir`` after it:

.. list-table::
   :header-rows: 1
   :widths: 12 28 12 12 12 12 12

   * - Rail
     - Analysis
     - Scale
     - Current (mA)
     - Drop (mV)
     - Drop
     - Limit
   * - VDD
     - sign-off
     - 1.00
     - 26.9
     - 6.72
     - 0.96%
     - 2.4%
   * - VDD
     - flow
     - 1.25
     - 34.0
     - 8.65
     - 1.24%
     - 3.0%
   * - VSS
     - sign-off
     - 1.00
     - 26.9
     - 10.60
     - 1.51%
     - 2.4%
   * - VSS
     - flow
     - 1.25
     - 34.0
     - 14.60
     - 2.09%
     - 3.0%

Spare cells
===========

Both grades carry spare cells for a fix on the metal masks alone. They stand in 41 modules on a
grid of 18.8 by 19.1 um over the rows, named ``spare_<row>_<column>_<n>``. The grid's columns run
along both core edges and down the middle of each channel between the north macros. A module
that would fall on a macro is left out, and one in a macro's halo or in the port strips along
the west and east edges moves clear of it. The grid is laid out for a reach of 16.5 um, and on
revision B1's layouts every logic cell is within 16.1 um of a free spare of each type at 800 MHz
and within 16.4 um at 1 GHz (``make check-spares``). Each module holds these 24 cells:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - ``SDFHx1``
     - 2
     - Scan flip-flops, the chains' type
   * - ``DLLx1``
     - 1
     - Lockup latch, the chains' type
   * - ``ICGx1``
     - 1
     - Clock gate on a ``clk`` leaf, for new flip-flops
   * - ``INVx1``, ``BUFx2``
     - 2 each
     - Inverters and buffers
   * - ``HB1xp67``
     - 1
     - Hold buffer
   * - ``NAND2xp5``, ``NOR2xp33``
     - 2 each
     - Two-input gates
   * - ``AND2x2``, ``OR2x2``, ``XOR2xp5``, ``XNOR2xp5``, ``AO22x1``, ``AOI22xp5``, ``OAI22xp5``,
       ``AO21x1``, ``HAxp5``
     - 1 each
     - Complex gates and a half adder
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - Ties for the module's inputs

The inputs of the flip-flops, the latch, the clock gate and the one-input cells are tied low, apart
from the clock gate's clock pin (see Clocks for new flip-flops), and the inputs of the wider gates
high. Every output is left open. The logic gates and ties are marked ``dont_touch`` in the
database, so no repair step resizes or removes them. The 984 cells take 114.2 um2, 0.66% of the
core, in both grades (``make check-spares``). A spare that a revision puts to use joins the logic,
and a used spare flip-flop must be on a scan chain, so the scan checks leave out only a spare
flip-flop whose clock pin is tied and a spare clock gate with no load.

Clocks for new flip-flops
-------------------------

Most core registers take their clock through a clock gate. A gated leaf, a clock net behind a
gate, toggles only while its gate is open, so a new flip-flop on it would stop with the gate. A
time-out counter on a gated leaf of the control port, for example, would not count while a read
holds the bus. A metal fix must therefore clock a new flip-flop in one of two ways:

* From an ungated leaf of its clock, a net that reaches the clock pins of flip-flops or latches
  from the clock port through buffers and inverters alone. The register files' gates count as
  gates.
* From the module's spare ``ICGx1``, whose clock pin is already on an ungated ``clk`` leaf beside
  the module, with its enable moved to the new logic's load condition and its test enable to
  ``scan_en``, as every gate of the core has. Its enable and test enable are tied low, so it
  passes no edge until then.

``make check-spares`` reports, for every module, the distance from its spare flip-flops to the
nearest pin of an ungated leaf of ``clk``, ``fab_clk`` and ``tap_tck``, measured along the tracks.
For ``clk``, the module's own spare gate counts as such a pin. It also checks that every free
spare gate's clock pin is on an ungated ``clk`` net. It fails when a module is more than 25 um
from an ungated leaf of a clock that it serves, which is one with a register, gated or not,
within 25 um of the module. The limit is the spare reach
of 16.5 um, which is up to 23.3 um along the tracks, with a little added. A 25 um stub adds about
3.6 fF to the leaf and under 3 ps to the new flip-flop's clock. On revision B1's layouts the
farthest module that the check judges is 24.6 um from an ungated ``fab_clk`` leaf at 800 MHz
(``spare_0_5``) and 23.9 um from an ungated ``tap_tck`` leaf at 1 GHz (``spare_0_3``), and every
free spare gate's clock pin is on an ungated ``clk`` net in both.

Hand-off views
==============

``make handoff`` runs the flow to the final layout and collects the views in
``build/GRADE/handoff``. ``make handoff-views`` writes the constraints, timing models, abstract
and netlist alone, each in a session of its own from the final database. The small text views
are also committed, the 800 MHz grade's in ``handoff/idmap`` and the 1 GHz grade's in
``handoff/idmap_1g``, and ``make handoff-refresh`` copies them there from the grade's build.
Every view below exists once for each grade, under the same name in the grade's folder. The sign-off run checks that the committed copies of the abstract, timing
models, constraints, chain description and test-register description equal the built ones.
The IR view is made from the sign-off run's own report, after it, so make only reports a
difference for it. The GDS, netlist and parasitics are not committed, since make rebuilds them
exactly, and the release record gives their checksums.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``idmap.gds``
     - The routed layout. The register-file macros are empty cells, to be filled from the
       kit's macro views at chip level.
   * - ``idmap.lef``
     - The abstract: outline, pins with their layers, and every layer from M1 to M9 blocked
       over the whole block.
   * - ``idmap_func_ss.lib``, ``idmap_func_tt.lib``, ``idmap_func_ff.lib``
     - Timing models of the functional mode at SS, TT and FF.
   * - ``idmap_shift_ss.lib``, ``idmap_shift_ff.lib``
     - Timing models of scan shift at SS and FF.
   * - ``idmap_func.sdc``, ``idmap_shift.sdc``, ``idmap_capture.sdc``, ``idmap_mbist.sdc``
     - The constraints of each mode, self-contained.
   * - ``idmap.v``
     - The final netlist, with scan flip-flops and lockup latches.
   * - ``idmap.spef``
     - Extracted parasitics of the routed block.
   * - ``scan_chains.txt``
     - The cells of each chain in shift order, as the flow stitched them.
   * - ``idmap_scan_chains.txt``
     - The chain description: each chain's ports, length, inversion count, clock segments and
       lockup latches, written from the stitching order and checked link by link against the
       final netlist (``make handoff-chains``).
   * - ``idmap_test_registers.toml``
     - The test-register description, written from the RTL (``make handoff-registers``) and
       read by the BIST check through the TAP, which builds its scans from it.
   * - ``idmap_ir.txt``
     - The IR figures and bump map of Power and IR drop, marked as estimates
       (``make handoff-ir``, after a sign-off run).

Constraints
-----------

Each mode's SDC is written from the final database after the clock tree. The mode's source
constraints are read and written back with every helper call resolved to numbers and leaf
objects, and no file is sourced, so any timer can read them. Each port budget counts from the
clock arrival at one named register clock pin (``-reference_pin``), the register nearest the
mean arrival of its clock. The files therefore apply to the block's own netlist and
parasitics, for example in flat timing of the chip with the block read in by ``read_spef
-path``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - SDC
     - Use at chip level
   * - ``idmap_func.sdc``
     - Functional timing of the block in the chip, and the port budgets that the chip must keep
       in function. ``scan_mode`` and ``scan_en`` are held low and BIST is idle.
   * - ``idmap_shift.sdc``
     - Scan chain timing through ``scan_in`` and ``scan_out``, with ``clk`` and ``fab_clk``
       at 100 MHz from the tester and ``scan_mode`` high.
   * - ``idmap_capture.sdc``
     - At-speed capture with the functional periods, ``scan_mode`` high and ``scan_en`` low.
   * - ``idmap_mbist.sdc``
     - Memory BIST at speed, with every macro on its BIST port.

Timing models
-------------

The models are written from the final database with its extracted parasitics, one mode and
corner per session, because a session with several corners gives the fast model the slow
clock-to-output delays. Each is written from its mode's SDC without ``set_driving_cell``, so
its arcs assume an ideal input drive and carry no driver delay. The inputs of a gate that
carry one signal are timed one by one, as the sign-off timer times them. The first line of each file
names the mode that it represents. No model is written for capture or BIST. Time those modes
on the netlist and parasitics with their SDC.

Note the following when you use a model:

* Its arcs count from the block's ``clk``, ``fab_clk`` and ``tap_tck`` pins and include the
  block's own clock tree. An input therefore has a large hold requirement. In revision B1's
  ``idmap_func_ss.lib``, for example, ``l2_req_addr[10]`` needs 201.0 ps after the clock edge at
  ``clk`` in the 800 MHz grade and 119.1 ps in the 1 GHz grade, for a rising input at zero clock
  and input slew.
* Its setup and hold checks already contain the block's 5% derates. Its delay arcs
  (clock to output) do not, so apply the chip's 5% OCV derate to them as to any cell.
* ``rst_n`` in function is bounded by a maximum delay that ignores clock latency. A model
  can't hold such a bound, and its setup figure for this input is optimistic by about the clock
  tree's latency. At SS the functional model of revision B1 reads 303.5 ps more setup slack on
  ``rst_n`` than the routed block in the 800 MHz grade and 287.1 ps more in the 1 GHz grade
  (``make check-models``). Drive it as the asynchronous reset described under Resets.

Checks
------

Three checks judge the views as they stand in the grade's ``build/GRADE/handoff``. Each was seen to fail on a
planted fault. The results are those of revision B1's views in both grades, from its own checks
(``make check-handoff``), and the planted faults fail in the faults check of each grade's whole
sign-off with ``--record`` (release 1.3.1).

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Target
     - What it compares
     - Result on revision B1's views
   * - ``make check-sdc``
     - Reads each mode's SDC in a fresh timing session against the final netlist. Any message
       after the read, a sourced file or a helper call fails it.
     - 4 of 4 modes read cleanly, 3 clocks each, in both grades. Fails on a misspelt port.
   * - ``make check-models``
     - Times every port of the routed block (final netlist, its parasitics, the mode's SDC) and
       of each model in a wrapper netlist, with the same port constraints. The setup and hold
       slack of each port must agree, with the model at most 2 ps optimistic and 10 ps
       pessimistic.
     - 5 models, 8,424 arcs within the tolerance in each grade. The largest difference is
       0.7 ps at SS, TT and FF at 800 MHz, and 1.2, 0.8 and 0.5 ps at 1 GHz, with no arc more
       than 0.3 ps optimistic. Fails on a hold arc made 30 ps optimistic.
   * - ``make check-abstract``
     - Holds the abstract to the final DEF and GDS: size, pin names and count, pin layers,
       edges and shapes, and blocked layers.
     - 154.602 x 119.07 um, 910 pins: 347 on M4 at the west edge, 432 on M4 at the east
       edge, 129 on M5 at the south edge, and VDD and VSS in 42 shapes on M9, in both grades.
       M1 to M9 are blocked. Fails on a pin moved to M3.

In ``make check-models`` the port delays count from the clock ports rather than from the
reference registers, because a model has no inner pins. Its slacks are therefore not the
sign-off's port slacks, and negative hold slacks there are expected. ``make check-handoff``
runs all three checks.

The test registers are those of the interface specification. The IR figures are the static
drop per rail from the grade's sign-off run and the flow's analysis at the peak workload, and
they are estimates.

A chip-level DRC or LVS must read the kit's macro views as well, because the GDS leaves the
macros empty.

Open items
==========

* The block is not signed off in either grade. Revision B1's whole sign-off of the 800 MHz
  grade with ``--record`` (release 1.3.1) ends with SIGNOFF OPEN, because the bench catches 24
  of 30 drawn mutants against the 26 asked. Every other check passed, the planted faults of the
  own checks among them. The six survivors and why no test at the ports sees them are in the
  verification plan (Mutants and coverage).
* The whole sign-off of the 1 GHz grade with ``--record`` ends the same way, SIGNOFF OPEN on
  the same 24 of 30 mutants and the same six survivors, with every other check passed.
* The register files' layout rests on the modified 128x64 abstract described under
  Register-file abstract. Confirm the supply clearance with the macro's owner.
* Power and IR drop are estimates, because the macros are abstract views with typical-only
  timing and a power model.
* No timing model is delivered for capture or BIST. Time those modes on the netlist and
  parasitics with their SDC. Apply your OCV derate to the models' delay arcs.
* The clock crossings are checked in zero-delay simulation and by the sign-off command's
  crossing check. Metastability is argued, not simulated. A read request cleared while both
  resets are asserted with ``clk`` slow relies on the core reset lasting at least four
  ``clk`` cycles.
* The BIST hold before a run has no time-out. It relies on the core clock running and the intake
  emptying.

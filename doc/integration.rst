==========================================
Transaction-ID mapper: integration guide
==========================================

``idmap`` is delivered as a flat hard block for ASAP7. It sits between the cluster's L2 on
its west edge and the AXI4 interconnect on its east edge, with its control, test, clock and
reset pins on the south edge. This guide gives what you need to place it in the chip and
connect it. The behaviour at the ports is specified in the interface specification, and the
design itself in the specification.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Frequency
     - Notes
   * - ``clk``
     - 800 MHz
     - Core clock. In scan shift the tester drives it at 100 MHz. Capture runs at speed.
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

The block's timing model assumes the external budgets below, counted from the mean clock
arrival at the block's clock pin. Your chip timing must keep to them.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Ports
     - Input delay, output delay
     - Driver and load assumed
   * - ``l2_*``
     - 500 ps of the 1,250 ps cycle
     - ``BUFx4_ASAP7_75t_R``, 10 fF
   * - ``axi_*``
     - 625 ps, since the interconnect is across the die
     - ``BUFx4_ASAP7_75t_R``, 10 fF
   * - ``ahb_*``
     - 2,500 ps, half the fabric period
     - ``BUFx4_ASAP7_75t_R``, 10 fF
   * - ``tap_*``
     - 10,000 ps, half the TCK period. ``tap_tdo`` changes on the falling edge of TCK, and
       its delay counts from that edge.
     - ``BUFx4_ASAP7_75t_R``, 10 fF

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
* ``tap_trst_n`` is asynchronous, as IEEE 1149.1 requires. The TAP reaches a known state with
  TCK stopped. Hold it low at power-up.

No order between the resets is required. With ``fab_rst_n`` and ``tap_trst_n`` released, the
control port and the TAP work while the core is still in reset, but a core-domain register then
reads back with an ERROR response.

West edge: the L2
=================

The L2 must keep these rules:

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
     - High outside core reset and BIST, apart from a few cycles at a time.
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

Test
====

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Port
     - Use
   * - ``scan_mode``
     - High in all test modes. Bypasses the reset synchronizer, opens the clock gates and
       holds BIST off. Tie it low in function.
   * - ``scan_en``
     - High to shift.
   * - ``scan_in[k]``, ``scan_out[k]``
     - Chain k, for k from 0 to 15.

The 16 chains are balanced to within two flip-flops and stitched by placement. Core and
fabric flip-flops share chains, with a lockup latch wherever a chain passes from one clock to
the other. The TAP's flip-flops are on no chain. Shift ``clk`` and ``fab_clk`` at 100 MHz from
the tester and capture at the functional periods. The chain description gives one line per
chain: the chain, its scan input and output, and its cells in shift order. Every scan
flip-flop stores the inverse of its scan input, because the kit's scan flip-flop has only an
inverted output. The lockup latches neither invert nor add a shift cycle.

TAP and memory BIST
-------------------

The TAP is IEEE 1149.1 with a 4-bit instruction register. It offers BYPASS (4'b1111 and every
unused code), MBIST_CTRL (4'b1000) and MBIST_STATUS (4'b1001). It has no boundary scan
register. It can stay off the chip's boundary chain, or sit in it as a BYPASS segment.

To test the 11 macros, shift 1 into MBIST_CTRL and poll MBIST_STATUS until done or busy is
set. Pass is bit 3, and bits 14 to 4 name a failing macro. Run BIST with ``scan_mode`` low,
``clk`` at 800 MHz and the L2 idle. Busy means that traffic was in flight and no run took
place.

Physical data
=============

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Value
   * - Outline
     - A rectangle 1.3 wide by 1 tall, 154.602 x 119.070 um from the first scan netlist. The
       abstract gives the final figure.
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
     - One VDD and one VSS, fed from bumps on a 50 um grid at (25 + 50i, 25 + 50j) um from the
       block's lower-left corner, VDD where i + j is even

Power and IR drop
-----------------

The figures here are estimates, because the macros have only abstract views and typical
timing.

The block draws about 25 mW at its peak workload, which is full-rate line reads and writes
together. The 11 macros account for 6.75 mW of it. The static IR drop limit is 3% per rail at
1.25 times that workload, which is 2.4% at the workload itself. The block is flat and fed
straight from its bumps. It takes the whole 2.4% for its grid, from the bump pads to
the cells. Drop in the package and the bumps is the chip's share. The block's sign-off reports
give the drop it reaches.

Hand-off views
==============

``make handoff`` runs the flow to the final layout and collects the views in
``build/handoff``. ``make handoff-views`` writes the constraints, timing models, abstract and
netlist alone, each in a session of its own from the final database. The small text views are
also committed in ``handoff/``, and ``make handoff-refresh`` copies them there from
``build/handoff``. The sign-off run checks that the committed copies equal the built ones.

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
     - The chain description, as described under Scan.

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
its arcs assume an ideal input drive and carry no driver delay. The first line of each file
names the mode that it represents. No model is written for capture or BIST. Time those modes
on the netlist and parasitics with their SDC.

Note the following when you use a model:

* Its arcs count from the block's ``clk``, ``fab_clk`` and ``tap_tck`` pins and include the
  block's own clock tree. An input therefore has a large hold requirement, for example
  225 ps after the clock edge at ``clk`` for ``l2_req_addr[10]`` in ``idmap_func_ss.lib``.
* Its setup and hold checks already contain the block's 5% derates. Its delay arcs
  (clock to output) do not, so apply the chip's 5% OCV derate to them as to any cell.
* ``rst_n`` in function and ``tap_trst_n`` in every mode are bounded by a maximum delay that
  ignores clock latency. A model can't hold such a bound, and its setup figure for these two
  inputs is optimistic by the clock tree's latency (291 ps for ``rst_n`` at SS). Drive them as
  the asynchronous resets described under Resets.

Checks
------

Three checks judge the views as they stand in ``build/handoff``. Each was seen to fail on a
planted fault.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Target
     - What it compares
     - Result at commit 2be81b9
   * - ``make check-sdc``
     - Reads each mode's SDC in a fresh timing session against the final netlist. Any message
       after the read, a sourced file or a helper call fails it.
     - 4 of 4 modes read cleanly, 3 clocks each, in 11 s. Fails on a misspelt port.
   * - ``make check-models``
     - Times every port of the routed block (final netlist, its parasitics, the mode's SDC) and
       of each model in a wrapper netlist, with the same port constraints. The setup and hold
       slack of each port must agree, with the model at most 2 ps optimistic and 10 ps
       pessimistic.
     - 5 models, 8,414 arcs within the tolerance, in 81 s. The largest difference is 5.8 ps
       at SS, 4.0 ps at TT and 2.7 ps at FF, all on the hold of ``axi_rvalid``, where the
       model is pessimistic. Fails on a hold arc made 30 ps optimistic.
   * - ``make check-abstract``
     - Holds the abstract to the final DEF and GDS: size, pin names and count, pin layers,
       edges and shapes, and blocked layers.
     - 154.602 x 119.07 um, 910 pins: 347 on M4 at the west edge, 432 on M4 at the east
       edge, 129 on M5 at the south edge, and VDD and VSS in 42 shapes on M9. M1 to M9 are
       blocked. Runs in 3 s. Fails on a pin moved to M3.

In ``make check-models`` the port delays count from the clock ports rather than from the
reference registers, because a model has no inner pins. Its slacks are therefore not the
sign-off's port slacks, and negative hold slacks there are expected. ``make check-handoff``
runs all three checks.

The test registers are those of the interface specification. The IR figures are the static
drop per rail from the block's sign-off run at the peak workload, and they are estimates.

A chip-level DRC or LVS must read the kit's macro views as well, because the GDS leaves the
macros empty.

====================================================
Transaction-ID mapper: ports, registers and ordering
====================================================

This document gives what you see at the ports and registers of ``idmap``, fully enough to
verify the block from it. It describes revision B1 of release 1.3.1. The revisions are listed
in the specification (Revisions). Each port is sampled
and driven on the rising edge of its clock, except ``tap_tdo``, which changes on the falling
edge of TCK. A handshake completes at a rising edge at which valid and ready are both high.
Outputs that carry a payload hold their last value while their valid is low. Only the valids,
the readies, ``ahb_hreadyout``, ``ahb_hresp`` and ``tap_tdo`` have defined values when idle.

Ports
=====

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - Core clock, 800 MHz, or 1 GHz in the 1 GHz grade. 100 MHz from the tester in scan shift.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous to ``clk``. It passes a two-stage synchronizer.
   * - ``fab_clk``
     - in
     - 1
     - Fabric clock for the AHB-Lite port, 200 MHz. 100 MHz from the tester in scan shift.
   * - ``fab_rst_n``
     - in
     - 1
     - Fabric reset, active low, released on a ``fab_clk`` edge.
   * - ``tap_tck``
     - in
     - 1
     - TCK, 50 MHz in every mode.
   * - ``tap_trst_n``
     - in
     - 1
     - TAP reset, active low. Asserted asynchronously and released against TCK, as the
       integration guide gives (Resets).
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Also opens the clock gates of the core registers, so a shift clocks
       every flip-flop. Held low in function and capture.
   * - ``scan_mode``
     - in
     - 1
     - Test mode. Bypasses the reset synchronizer, opens the register files' clock gates and
       holds BIST off. Held low in function.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - One input and one output per scan chain.

West request channel
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Use
   * - ``l2_req_valid``
     - in
     - 1
     - The L2 offers a transfer.
   * - ``l2_req_ready``
     - out
     - 1
     - The block takes the transfer. Driven from a flip-flop.
   * - ``l2_req_cmd``
     - in
     - 1
     - The transfer carries a command.
   * - ``l2_req_write``
     - in
     - 1
     - The command is a write.
   * - ``l2_req_device``
     - in
     - 1
     - The command is a device access.
   * - ``l2_req_addr``
     - in
     - 40
     - Byte address. Bits 5 to 0 are ignored for a line and bits 3 to 0 for a device access.
   * - ``l2_req_core``
     - in
     - 3
     - Issuing core.
   * - ``l2_req_tag``
     - in
     - 5
     - The L2's tag, returned with the read data or the acknowledgement.
   * - ``l2_req_data``
     - in
     - 1
     - The transfer carries a write data beat.
   * - ``l2_req_wdata``
     - in
     - 128
     - Write data beat.
   * - ``l2_req_wstrb``
     - in
     - 16
     - Byte strobes of the beat, or the byte selection of a device read.

West read return and write acknowledgement
------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Use
   * - ``l2_ret_valid``
     - out
     - 1
     - A read data beat is returned. There is no ready, and the L2 always takes it.
   * - ``l2_ret_core``, ``l2_ret_tag``
     - out
     - 3, 5
     - Core and tag of the read.
   * - ``l2_ret_data``
     - out
     - 128
     - Read data beat, as received on R.
   * - ``l2_ret_last``
     - out
     - 1
     - Last beat of the line, or the only beat of a device read.
   * - ``l2_ret_error``
     - out
     - 1
     - Some beat of the line's R burst had an error response.
   * - ``l2_wack_valid``
     - out
     - 1
     - A write is acknowledged, for one cycle. There is no ready.
   * - ``l2_wack_core``, ``l2_wack_tag``
     - out
     - 3, 5
     - Core and tag of the write.
   * - ``l2_wack_error``
     - out
     - 1
     - The write's B response had an error (BRESP[1]).

East AXI4 master
----------------

The five channels carry the usual AXI4 signals. Each of AW, W and AR leaves from an output
register at the east edge with a two-entry queue in front of it. A valid stays high until its
handshake, with its payload unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Use
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1
     - Write address handshake.
   * - ``axi_awid``, ``axi_awaddr``
     - out
     - 6, 40
     - ID and address, as given under IDs and AXI fields.
   * - ``axi_awlen``, ``axi_awsize``, ``axi_awburst``
     - out
     - 8, 3, 2
     - Burst shape.
   * - ``axi_awcache``, ``axi_awprot``
     - out
     - 4, 3
     - Memory attributes.
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1
     - Write data handshake.
   * - ``axi_wdata``, ``axi_wstrb``, ``axi_wlast``
     - out
     - 128, 16, 1
     - Write data beat, its strobes and the last beat of the burst.
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1
     - Write response handshake.
   * - ``axi_bid``, ``axi_bresp``
     - in
     - 6, 2
     - Response ID and status.
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1
     - Read address handshake.
   * - ``axi_arid``, ``axi_araddr``, ``axi_arlen``, ``axi_arsize``, ``axi_arburst``,
       ``axi_arcache``, ``axi_arprot``
     - out
     - as AW
     - As on AW.
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1
     - Read data handshake.
   * - ``axi_rid``, ``axi_rdata``, ``axi_rresp``, ``axi_rlast``
     - in
     - 6, 128, 2, 1
     - Read data beat.

AHB-Lite control port
---------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Use
   * - ``ahb_hsel``
     - in
     - 1
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 12
     - Byte address. Bits 11 to 2 select the register, and bits 1 and 0 are ignored.
   * - ``ahb_htrans``
     - in
     - 2
     - Transfer type. IDLE and BUSY get a zero-wait OKAY.
   * - ``ahb_hwrite``
     - in
     - 1
     - Write.
   * - ``ahb_hsize``
     - in
     - 3
     - Ignored. Each access is treated as a 32-bit word.
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data.
   * - ``ahb_hready``
     - in
     - 1
     - The previous transfer on the bus has ended.
   * - ``ahb_hreadyout``
     - out
     - 1
     - Low for wait states. High when idle and in reset.
   * - ``ahb_hresp``
     - out
     - 1
     - ERROR when high. Low when idle.
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data.

Test access port
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Use
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1
     - Sampled on the rising edge of TCK.
   * - ``tap_tdo``
     - out
     - 1
     - Changes on the falling edge of TCK. Low outside Shift-IR and Shift-DR.

Requests
========

Transfers
---------

A transfer carries a command when ``l2_req_cmd`` is high and a write data beat when
``l2_req_data`` is high. Both may be high. A write command always carries its first data
beat. A line write (``l2_req_device`` low) has three more beats, and a device write has only
its one beat. A read command may share a transfer with a data beat of the line write in
progress.

The L2 must keep these rules, which the block relies on:

* The L2 holds an offered transfer, unchanged, until it is taken.
* Every transfer between a line write's first and last beats carries that write's next beat,
  so the three transfers after the write command all have ``l2_req_data`` high. Because of
  this rule, transfers that carry only a read can't use up the room that the block reserves
  for the reads riding on the write's beats.
* A device read never shares a transfer with a write data beat. Its ``l2_req_wstrb`` is then
  its own byte selection.
* Device strobes form one naturally aligned group of 1, 2, 4, 8 or 16 bytes. Other patterns
  are not allowed, and the outcome is undefined.
* The L2 does not issue a read and a write to one normal line at once if it needs them in
  order.

``l2_req_ready`` is computed from the room in the command queue and in write staging, and it
does not depend on an AXI ready in the same cycle. A transfer that carries a beat of an accepted
line write is never refused, and that holds through a BIST start. A write command is accepted
only when staging has room for its four beats and the command queue has room for the write and
for three reads that may ride on its later beats. Ready is therefore low whenever that room is
missing, even for a transfer that would carry only a read. It is also low during a core reset,
during a BIST hold or run, and while a waiting device access or a full pool has filled the
queue. With no line write open, the port takes at most two commands in four cycles, so one-beat
device accesses move at most half a beat a cycle.

IDs and AXI fields
------------------

A normal line takes the ID
``h = addr[11:6] ^ addr[17:12] ^ addr[23:18] ^ addr[29:24] ^ addr[35:30] ^ {2'b00, addr[39:36]}``,
with 63 replaced by 62. All device accesses take ID 63 on both channels. Requests leave on AR
and on AW in the order in which they were accepted.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Field
     - Line
     - Device access
   * - AxADDR
     - ``{addr[39:6], 6'b0}``
     - ``{addr[39:4], i}``, where i is the index of the lowest set strobe
   * - AxLEN
     - 3
     - 0
   * - AxSIZE
     - 4 (16 bytes)
     - log2 of the number of set strobes
   * - AxBURST
     - INCR (2'b01)
     - INCR (2'b01)
   * - AxCACHE
     - 4'b0011
     - 4'b0000
   * - AxPROT
     - 3'b000
     - 3'b000
   * - WSTRB
     - each beat's ``l2_req_wstrb``
     - the device strobes
   * - WDATA
     - each beat as given
     - the beat as given, byte lanes in place
   * - WLAST
     - on the fourth beat
     - on the only beat

For example, a device read with strobes 16'h00F0 goes out with ARADDR[3:0] = 4 and ARSIZE = 2,
and touches bytes 4 to 7 only.

W beats leave in AW order, since AXI4 has no WID. A W beat may leave before its AW
handshake, and W does not wait for AWREADY. A slave may accept W before AW or hold WREADY
until the AW arrives.

Ready outputs
-------------

``axi_rready`` is high except during a core reset and a BIST run. R does not wait, because
each outstanding read owns a slot with room for its line. ``axi_bready`` is high except during
a core reset and a BIST run, and for at most three cycles at a time while matched responses
wait for the slot store's read port.

Responses
=========

R
-

An R beat is matched to the head slot of its ID's read list. A count per ID gives the beat
number. R beats of different IDs may interleave in any way, and each burst's beats land in
its own slot. RLAST ends the burst and removes the slot from the list.

A response is a stray when its ID's list is empty, or when the head slot's AR handshake did
not happen at an edge before the edge at which the first beat is taken. A beat taken at the
same edge as that AR handshake is therefore a stray. The decision is made on the first beat of
a burst and holds until RLAST. The rest of a stray burst is dropped too, even if the head
is issued in the meantime. A stray burst is counted once in STRAYS. A stray carries no data
to the west, and a stray on ID 63 does not end a device read.

A read returns with ``l2_ret_error`` on each of its beats (four for a line, one for a device
read) if any beat of its burst had RRESP[1] set. The data is returned as received.

B
-

A B response is matched to the head slot of its ID's write list in the cycle after it is
taken, by the same rule. A matched B removes the slot from the list, and its acknowledgement
leaves once the write's record has been read from the slot store. A stray B is dropped and
counted in STRAYS. ``l2_wack_error`` is BRESP[1].

Returns to the west
===================

A read line is four beats in four consecutive cycles, with ``l2_ret_last`` on the fourth, and
no other line comes between its beats. A device read returns one beat with
``l2_ret_last`` high and the whole 128-bit beat as received. Each core gets its reads, device
reads included, in the order their commands were accepted. Among cores with a due line, the
drain picks round-robin, and lines of four beats go out back to back. A device read may be
followed by one cycle with no beat while matched B responses fill their queue (see Where
requests meet). Two device reads of one core leave with at least one cycle between them in
which that core gets no beat. Other cores' beats may fill it.

``l2_wack_valid`` is high for one cycle per write, line or device, with the write's core and
tag. Acknowledgements follow B order, and there is no other order among writes.

Latencies
=========

The bounds hold without contention. The bench's ``device`` run measures them as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 57 15

   * - Figure
     - Counted as
     - Bound
   * - ``request_latency_cycles``
     - ``clk`` edges from the edge at which a request is accepted to the first edge at which
       its ``axi_arvalid`` or ``axi_awvalid`` is sampled high
     - at most 4
   * - ``return_latency_cycles``
     - ``clk`` edges from the edge at which the last R beat of the next due line is accepted
       to the edge at which that line's first ``l2_ret_valid`` is sampled high
     - at most 6

Registers
=========

The registers are 32 bits wide on the AHB-Lite port. Unmapped offsets read 0 with OKAY.
Writes to read-only or unmapped offsets are ignored with OKAY. ID, SLOT_LIMIT, unmapped offsets
and ignored writes are answered with no wait state.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 10 54

   * - Offset
     - Name
     - Access
     - Domain
     - Contents
   * - 0x000
     - ID
     - RO
     - fabric
     - 32'h1D4A_0100
   * - 0x004
     - STATUS
     - RO
     - core
     - [7:0] read slots in use, [15:8] write slots in use, [16] BIST running. Other bits 0.
   * - 0x008
     - SLOT_LIMIT
     - RW
     - fabric
     - [7:0] slot limit, reset value ``SLOTS``. Other bits read 0. The core uses
       clamp(value, 1, ``SLOTS``) for each pool separately.
   * - 0x010
     - READ_LINES
     - RO
     - core
     - Normal read commands allocated.
   * - 0x014
     - WRITE_LINES
     - RO
     - core
     - Normal write commands allocated.
   * - 0x018
     - DEVICE_READS
     - RO
     - core
     - Device reads allocated.
   * - 0x01C
     - DEVICE_WRITES
     - RO
     - core
     - Device writes allocated.
   * - 0x020
     - ERRORS
     - RO
     - core
     - Matched R bursts with an error, each counted once, plus matched B responses with an
       error.
   * - 0x024
     - STRAYS
     - RO
     - core
     - Stray R bursts plus stray B responses. A stray with an error counts here only.

The counters are 32 bits and wrap. They and STATUS reset with the core only. An R burst and a B
response that reach ERRORS or STRAYS in one cycle are both counted. A read slot leaves STATUS
one cycle after the drain reads its line's last beat, and a write slot in the cycle after its
acknowledgement.

A read of a core-domain register crosses to the core by a request and acknowledge handshake
and takes wait states (``ahb_hreadyout`` low). A write of SLOT_LIMIT completes at once in the
fabric register. The value is then sent to the core by the handshake, with the data held in
flip-flops that change only while request and acknowledge are both low. After either reset the
current fabric value is sent to the core again. A read of SLOT_LIMIT right after a write of it
returns the new value.

Any access to a core-domain register (STATUS or a counter, read or write) during a core reset
ends with an ERROR response of two cycles, as AHB-Lite requires. So does a read whose value
the core sampled while in reset. ID and SLOT_LIMIT are served normally. The fabric sees
``rst_n`` through a two-stage synchronizer. An access whose address phase comes within three
``fab_clk`` cycles after ``rst_n`` falls or rises is therefore handled as before the change.
At the fall a write may end OKAY, and a read may be served or end with ERROR after its wait
states. At the rise the access may still end with the ERROR.

Core-register reads are served with ``clk`` at any rate from 2 MHz to the grade's core clock
(800 MHz or 1 GHz), whatever its relation to ``fab_clk``. A read that a stopped or slower core
clock can't answer in time ends with ERROR, as described next. A fabric reset abandons a read in
its wait states, and the next read returns its own register. The handshake of the abandoned read
still runs to its end, because the core may take the request long after the reset, and its value
is dropped. A core-register read after the reset waits for that.

Read time-out
-------------

A core-register read that the core has not answered in time ends with an ERROR response, so a
stopped or very slow ``clk`` doesn't hang the fabric bus.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Core-register read with ``clk`` at 2 MHz (500 ns) or faster
     - Served, never cut short
   * - Core-register read that gets no answer within 1,024 wait states (``clk`` stopped, or
       slower than 2 MHz)
     - ERROR response after 1,024 wait states
   * - Core-register read after one that timed out
     - Waits for the earlier request's handshake to end, then sends its own. Served once
       ``clk`` runs, and ERROR after 1,024 wait states while it does not

The slave counts the wait states of each core-register read in ``fab_clk`` cycles. The count
starts at zero with each read, runs only while the read waits, and is cleared by ``fab_rst_n``.
A read whose answer has arrived by the end of its 1,024th wait state is served with OKAY. One
without an answer by then, 5.12 us into its wait at 200 MHz, ends with the two-cycle ERROR
response. ``ahb_hreadyout`` is then low for 1,025 cycles, the last of them with ``ahb_hresp``
high, and ``ahb_hrdata`` is not defined. The time-out is a fixed value and has no register.

The time-out does not withdraw the read's request to the core. Its four-phase handshake ends
whenever ``clk`` runs, and its answer is dropped, as after a fabric reset. The next core-register
read waits for that handshake before it sends its own request. With ``clk`` still stopped it
therefore also ends with ERROR after 1,024 wait states, and once ``clk`` runs it is served with
its own register.

In the cycle in which a read times out, no request starts (``read_start`` is blocked) and the
slave drops its claim on the answer in flight (``read_owned`` clears, with priority over every
set). A handshake that ends in that cycle therefore can't start a request for the read that is
ending, whose answer the next read would otherwise take as its own.

With ``clk`` at 2 MHz (a 500 ns period) or faster, no read is ever cut short. The longest wait is
that of the first read after a fabric reset that met a request in flight, which the
specification derives (Clocks and resets, Read time-out).

Test access port and memory BIST
================================

The instruction register has 4 bits. Capture-IR loads 4'b0001, and Test-Logic-Reset selects
BYPASS. Data registers shift LSB first.

.. list-table::
   :header-rows: 1
   :widths: 18 12 10 60

   * - Instruction
     - Code
     - Length
     - Data register
   * - BYPASS
     - 4'b1111 and every unused code
     - 1
     - Captures 0.
   * - MBIST_CTRL
     - 4'b1000
     - 1
     - Captures 0. Update-DR with 1 requests a BIST start.
   * - MBIST_STATUS
     - 4'b1001
     - 16
     - Loaded at Capture-DR: [0] busy, [1] running, [2] done, [3] pass, [14:4] fail per
       macro, [15] 0.

The fail bits are in this order: bits 4 to 11 for ``u_rob_0`` to ``u_rob_7``, bit 12 for
``u_slot_store``, and bits 13 and 14 for ``u_wstage_0`` and ``u_wstage_1``. Pass means done
with no macro failed.

Busy is set only by a refused start. Running is high while the macros are on their BIST ports,
which is the march and three cycles after it, and not during the hold before it. Done and pass
are set at the end of a run. A start clears busy, done, pass and the fail bits. A start that
arrives while a start is being served (hold or march) is ignored. An abort leaves running,
done and pass at 0. Test-Logic-Reset, whether from ``tap_trst_n`` or from five TCK edges with
TMS high, aborts a start being served, in its hold or its march. A TAP driver must not pass
through it while a run is wanted. A Test-Logic-Reset while BIST is idle keeps the last results.

To run BIST, shift MBIST_CTRL with 1 and poll MBIST_STATUS until done or busy is set. A run
takes under a thousand core cycles.

The TAP and the BIST handshakes work with ``clk`` at any rate from stopped to the grade's core clock (800 MHz or 1 GHz), as while a
tester drives the TAP with the core clock gated off or in PLL bypass. While ``clk`` is stopped, a
start waits and runs once ``clk`` runs. A Test-Logic-Reset is remembered until the core has taken
it, so it aborts a run even when the TAP has left the state before a slow or stopped core clock
could see it. A start counts as taken from the first rising ``clk`` edge after its launch (one
edge later in silicon). A Test-Logic-Reset before that edge cancels it, and the last results are
kept. One after it aborts it. MBIST_STATUS is a copy that the core refreshes, so with ``clk``
stopped it reads as it stood when ``clk`` stopped, or 0 after ``tap_trst_n``, until ``clk`` runs.

Request channel at a start
--------------------------

A start reaches the core through a two-stage synchronizer. Count rising edges of ``clk`` from the
rising TCK edge at which the TAP launches the start, which is the second one after the edge that
enters Update-DR or, after a Test-Logic-Reset, the first TCK edge after the TAP has seen the core's
acknowledge of the reset flag fall, if that is later. That edge comes less than six ``clk``
periods plus six TCK periods after the TCK edge that leaves Test-Logic-Reset, and in silicon the
synchronizers can add up to two of each. The table gives ``l2_req_ready`` at those edges when
no slot is in use as the core takes the start. In zero-delay simulation the counts are exact. In
silicon the synchronizer can add one edge to all of them.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - ``clk`` edge
   * - Last edge at which a transfer can be taken
     - 4, or the last beat of a line write whose beats are still owed then
   * - ``l2_req_ready`` first low
     - the edge after that
   * - ``l2_req_ready`` high again after a start refused as busy
     - the latest of edge 12, the edge of the last transfer with a command plus 12, and the edge
       of the last transfer with only a write data beat plus 11
   * - ``l2_req_ready`` high again after a run
     - 785 edges after it was first low

A start that finds a slot in use is refused at once and leaves ``l2_req_ready`` alone. While a
line write's beats are still owed the start waits for them, and the write's slot then makes it
end as busy. For example, a line write taken at edge 2 with its beats at edges 3 to 5 and no
riding reads keeps ready high to edge 5, and ready is low from edge 6 and high again at edge 16.

Where requests meet
===================

The table gives the outcome wherever two requests or events can meet on one address, slot,
list or resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A read and a write to one normal line
     - Their order is free. The L2 must not issue such a pair if it needs an order.
   * - Two accesses to one line on one channel
     - They share an ID, so AXI keeps them in issue order.
   * - An append and a pop on one ID list in one cycle
     - Both take effect. On a list of one entry, the result is exactly the appended slot.
       The appended slot can't be the popped one, since it has not yet been issued.
   * - A slot freed in a cycle
     - It is back in the free map at the end of that cycle and is not handed out in the
       cycle it is freed. A read slot is freed one cycle after the drain reads its last beat,
       and a write slot with its acknowledgement.
   * - The drain and the cycle in which a line's last beat is written
     - The complete bit is set in that cycle, and the drain can pick the line from the next
       cycle on.
   * - Slot store reads by the drain and by a B lookup in one cycle
     - There is one read port. Matched B responses wait in a two-entry queue. The drain goes
       first, except in the cycle after one of its picks while the queue is full, when the B
       lookup goes first. ``axi_bready`` drops while the queue has no room, for at most three
       cycles at a time.
   * - A slot store read and write of one word in one cycle (read slot n and write slot n
       share word n)
     - Not allowed. The design detects the address match and holds the write in a two-entry
       queue until the read port leaves the word. Allocation stalls only while both entries
       are held.
   * - A device access while the other channel has device accesses outstanding
     - It waits at allocation until the other channel has none outstanding, and holds the
       request channel behind it. A device access is outstanding from its allocation to its
       matched response, even while it waits in an AXI queue.
   * - A device access while its own channel has device accesses outstanding
     - No wait. ID 63 keeps them in order on that channel.
   * - R beats of different IDs interleaved
     - Allowed in any pattern. Each burst's beats land in its own slot in beat order.
   * - An R or B error response
     - The read returns with ``l2_ret_error`` on each of its beats and the data as received, or
       the acknowledgement carries ``l2_wack_error``. ERRORS counts the burst or B once. The
       slot is freed as usual.
   * - A stray R burst or stray B
     - Dropped, counted once in STRAYS, and not written into any slot. A beat taken at the
       same edge as the AR or AW handshake of the head slot is a stray.
   * - A stray burst under way when a read on its ID is allocated or issued
     - The burst is still dropped to RLAST. The read's own burst follows it and is matched
       normally.
   * - A slot limit written below the slots in use
     - Nothing is revoked. The pool allocates again when its in-use count falls below the
       limit. An open line write completes, because the data lane does not wait for a slot.
   * - A slot limit written as 0, or above ``SLOTS``
     - The core uses 1, or ``SLOTS``.
   * - A fabric reset while the core captures the slot limit
     - The handshake runs to its end, the held data changes only while request and
       acknowledge are both low, and the core takes the old value whole. The fabric then
       sends its reset value (``SLOTS``) again.
   * - A BIST start while any slot is in use
     - Busy is reported at once, and ``l2_req_ready`` is left alone.
   * - A BIST start that meets a request in flight with no slot yet in use
     - Ready is dropped, and the west register, the command queue and the allocation stage
       empty. If a slot is then in use, busy is reported and ready returns. Otherwise the
       run starts.
   * - A BIST start while a line write's beats are still owed
     - Ready is not lowered until the write's last beat is in, and the intake does not read
       empty before then. The start ends as busy, because the write holds a slot.
   * - A BIST start while a start is being served
     - Ignored. The run goes on.
   * - A core reset alone, in mid-traffic
     - All slots, lists, queues and staged beats are lost, and a BIST run is aborted.
       ``l2_req_ready``, ``axi_rready``, ``axi_bready`` and all valid outputs are low from
       the fourth ``clk`` edge after ``rst_n`` falls to the third edge after it rises. The L2
       and the interconnect are reset with the core. With nothing in flight,
       ``l2_req_ready`` rises within eight cycles after the reset ends, and the first
       transfer it takes is served normally. In the first few ``fab_clk`` cycles after the
       reset ends, the core's slot limit is ``SLOTS`` until the fabric value arrives.
   * - An AHB access during a core reset
     - An access to STATUS or a counter ends with ERROR. ID and SLOT_LIMIT are served. An
       access within three ``fab_clk`` cycles after either edge of ``rst_n`` is handled as
       Registers gives.
   * - A core reset while the core captures the slot limit
     - The core drops the value and asks for the limit again when it leaves reset, so the
       fabric sends its current value again.
   * - A BIST start during a core reset
     - It waits and is served once the core leaves reset, with the edges of Request channel at
       a start counted from the rise of ``rst_n``: a transfer taken at edge 4 makes it end as
       busy, and otherwise it runs.
   * - A Test-Logic-Reset during a core reset
     - There is nothing to abort, because the reset clears the BIST sequencer. A start that
       waits for the reset to end is cancelled.
   * - A read of MBIST_STATUS during a core reset
     - The core answers the TAP's status requests with the values that the reset gives, so
       MBIST_STATUS reads 0 once such an answer has reached the TAP. The results of the last
       run are lost.
   * - A fabric reset alone, in mid-traffic
     - The registers return to their reset values and traffic goes on. The slot limit
       becomes ``SLOTS``.
   * - An AHB access in the first ``fab_clk`` cycle after ``fab_rst_n`` rises
     - Served. A core-register access waits until a handshake that the reset met has ended
       and the core's acknowledge reads low, which takes about six ``fab_clk`` cycles with
       ``clk`` at 800 MHz. A core-register read that has waited 1,024 cycles
       ends with ERROR, which can happen only with ``clk`` stopped or slower than 2 MHz.
   * - A core-register read whose answer arrives in its 1,024th wait state
     - Served with OKAY. The time-out acts only on a read without an answer.
   * - A handshake that ends in the cycle in which the waiting read times out
     - The read ends with ERROR and no request starts for it. The next read sends its own
       request and returns its own register.
   * - A TAP reset alone, in mid-traffic
     - The TAP enters Test-Logic-Reset and a BIST run is aborted, with the macros returned to
       function and the request channel released. Traffic goes on.
   * - A TAP access in the first TCK cycle after ``tap_trst_n`` rises
     - Served, when the release is timed to TCK as the integration guide gives (Resets). The
       TAP leaves Test-Logic-Reset on the first rising edge with TMS low, and an IR scan can
       start at once.

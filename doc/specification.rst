=======================================================
Transaction-ID mapper and read reorder buffer: the plan
=======================================================

The design
==========

``idmap`` sits between the L2 of an eight-core cluster and the AXI4 interconnect. It takes
line requests from the L2 on its west edge, gives each one an AXI ID and a slot, and issues
it on the AXI4 master port on its east edge. Read data comes back in any order that AXI
allows, waits in the reorder buffer, and goes back to each core in the order that core
issued its reads, one whole line at a time. A write is acknowledged as soon as its B
response arrives.

The block is built flat in ASAP7 in two speed grades from one RTL, ``idmap`` at 800 MHz and
``idmap_1g`` at 1 GHz (see Speed grades). It holds about 48,000 standard cells and
11 two-port register-file macros, and it carries full scan, memory BIST of all macros and
an IEEE 1149.1 TAP. A control port on AHB-Lite holds identification, status, a slot limit
and event counters.

This document describes revision B1 of release 1.3.1. Its RTL is that of revision A1, with the
time-out of core-register reads, with clock gating of the core registers, and with the repairs
of B0 listed under Revisions.

The ports, the registers and the outcome of every case in which requests meet on one
address or resource are given in the interface specification. This document describes how
the block works and how it is built. The notes for chip integration are in the integration
guide, and the test plan is in the verification plan.

Sizes and names
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Top module and sign-off level
     - ``idmap``
   * - Sizing parameter
     - ``SLOTS`` slots in each of the read and write pools, 128 by default, allowed from
       96 to 128. It moves both pools together. The macros keep 128 words whatever its value.
   * - Clocks
     - ``clk`` core, 800 MHz (1 GHz in the 1 GHz grade); ``fab_clk`` fabric, 200 MHz;
       ``tap_tck`` TCK, 50 MHz. The three are asynchronous to each other.
   * - Resets, active low
     - ``rst_n`` core, ``fab_rst_n`` fabric, ``tap_trst_n`` TAP
   * - Modes
     - ``func``, ``shift``, ``capture``, ``mbist``
   * - Port prefixes
     - ``l2_`` west, ``axi_`` east, ``ahb_`` control, ``tap_`` test access, ``scan_`` scan

Revisions
---------

Each grade has four revisions. The repository builds B1. Revisions A0 and A1 are rebuilt from
release 1.2's commit, ebaca61, and B0 from release 1.3's commit, 05e5ac0, with ``make signoff
GRADE=...``.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Revision
     - Release
     - Contents
   * - A0
     - 1.2 (ebaca61)
     - Release 1.2's RTL, with spare cells in its layout. A core-register read holds its wait
       states until the core answers.
   * - A1
     - 1.2 (ebaca61)
     - A0 with the core-register read time-out, made on the metal masks alone
   * - B0
     - 1.3 (05e5ac0)
     - A1's RTL with clock gating, in a new layout. Its behaviour at the ports and registers
       equals A1's.
   * - B1
     - 1.3.1
     - B0 repaired, in a new layout. A stream of device reads or of R error events no longer
       holds ``axi_bready`` low for more than three cycles, and ERRORS and STRAYS take an R and
       a B event in one cycle. A BIST start made during a core reset waits and is served after
       it. The release of ``tap_trst_n`` is timed against TCK. Each spare module's clock gate
       stands on a ``clk`` leaf.

Function
========

Requests
--------

The L2 sends commands and write data over one valid/ready channel with two lanes. A transfer
can carry one command and one write data beat. A line write carries its first beat with its
command, and its other three beats ride on the next three transfers. A read command can
share a transfer with a beat of the write in progress, which lets full-rate line reads and
line writes together fit in one transfer per cycle.

A normal request names a 64-byte line. A device request names one 16-byte beat and selects
its bytes with strobes, which must form one naturally aligned group. The AXI address and
size of a device read follow from the strobes. A device read therefore touches only the bytes
that were asked for.

Commands pass from the west input register into a command queue of four entries. The queue
is bypassed when it is empty. ``l2_req_ready`` is a register computed from the room in the
queue and in write staging. No AXI ready reaches it in the same cycle. A transfer that
carries a beat of an accepted line write is never refused. To keep that promise, a write
command is accepted only when staging has room for its four beats and the queue has room for
the write and for three reads that may ride on its later beats. This matters because a
write issued on AW whose data stalls can deadlock a slave that orders AW, W and AR (it may
hold ARREADY until WLAST). With the reservation left out, the protocol model finds a riding
read that has no room in the queue.

IDs
---

Every device access uses ID 63 on both channels. A normal line takes a 6-bit XOR fold of
address bits 39 to 6, with 63 folded onto 62. Two accesses to one line on one channel
therefore share an ID and keep their order. The order between a read and a write to the
same normal line is free, and the L2 must not issue such a pair if it needs an order.

Because AXI orders reads and writes separately, the block orders device accesses itself. A
device access counts as outstanding from its allocation, which is the point where order is
fixed, until its response. A device read is allocated only while no device write is outstanding,
and a device write only while no device read is outstanding. A device access that waits
holds the request channel behind it. Because the hold is taken at allocation, a device
access that sits in an AXI queue still orders the next one.

Slots and lists
---------------

Reads and writes each have a pool of ``SLOTS`` slots. A read keeps its slot until the drain
has read the last beat of its line. A write keeps its slot until its acknowledgement is
sent. The round trip is a slot's life, from its request's acceptance at the west edge to the
slot's release. At one line every four cycles in each direction, 128 slots cover a round trip
of 4 x 128 = 512 cycles each way, with reads and writes running at full rate together.

About 14 cycles of the round trip are the block's own. For a read they are 4 from acceptance to
the AR handshake, 3 for the later beats of the R burst and 7 from the last R beat to the slot's
release (see Pipeline and latencies). The rest is the AXI latency from the AR handshake to the
first R beat, or from WLAST to B, which the integrator sets. The integration guide gives the
rate against it (Speed grades).

Each pool has a free map and one prefetched free slot. The prefetch picks the lowest free
slot of the registered map one cycle ahead. Allocation is then a register read and not a
128-bit search. A slot that is freed in a cycle is back in the map at the end of that cycle
and can be prefetched from the next cycle on, but not in the cycle it is freed.

Each AXI ID on each channel has a list of its outstanding slots in issue order, held in
flip-flops as a head, a tail and a next pointer per slot. Allocation appends to the tail,
and each R burst or B response pops the head. A response thus finds its slot without a
search. An append and a pop on one list in one cycle both take effect. When the list holds
one entry, the result is exactly the appended slot.

Each core also has a list of its read slots in issue order, with a complete bit per slot.

Responses
---------

An R beat is registered at the east edge and matched in the next cycle to the head slot of
its ID's read list. A count per ID gives the beat number, which lets R beats of different IDs
interleave freely. The last beat of a burst pops the head and sets the slot's complete bit.

A response is a stray when its ID's list is empty, or when the head slot has not yet been
issued. A slot counts as issued for a response taken at clock edge E only if its AR or AW
handshake happened at an edge before E. The issued state is therefore updated one cycle
after the handshake, from a registered copy of it, to match the cycle that the R and B
intake registers add. The decision is taken once, on the first beat of an R burst, and
holds until RLAST, and the rest of a stray burst is dropped too. A B response is matched the
same way, in the cycle after it is taken.

Returns
-------

A read line is due when it heads its core's list and its complete bit is set. The drain
picks among the due cores round-robin in one cycle, once the line in progress has read its
last beat. Lines of four beats therefore leave back to back. A line leaves in four consecutive
cycles without another line in between. A device read returns one beat. The slot
returns to the free map one cycle after the drain reads its last beat.

A write acknowledgement leaves once its B response is matched and its record (core and tag)
has been read from the slot store. Matched B responses wait for the slot store's read port in a
queue of two entries. Acknowledgements follow B order.

The R and B channels send their error and stray events to the counters separately, and ERRORS
and STRAYS add both in one cycle. No response waits for the counters.

Pipeline and latencies
======================

The two fixed latencies are those that the L2's credits assume. They hold without
contention and are measured by the bench's ``device`` run, which counts clock edges as the
interface specification defines.

.. list-table:: Request path
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Work
   * - 1
     - The request is held in the west input register.
   * - 2
     - The line address is hashed to an ID, the prefetched slot is taken, the slot joins its
       ID list and core list, the record goes to the slot store's write queue, and the command
       loads the issue register.
   * - 3
     - The command crosses the die to the AXI output register.
   * - 3 or 4
     - ARVALID or AWVALID is high. The bound is 4 cycles.

.. list-table:: Return path
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Work
   * - 1
     - The last R beat of the next due line is held in the R intake register.
   * - 2
     - The ID's head slot is looked up, the beat is written into the reorder buffer, the slot
       is marked complete and the line becomes due.
   * - 3
     - The drain picks the core and addresses the reorder buffer and the slot store.
   * - 4
     - The first beat and its core and tag are loaded into the west return register.
   * - 5
     - The beat is valid at the west edge. The bound is 6 cycles.

Memories
========

All 11 macros are two-port register files with a typical timing view only. Each sits behind
a wrapper that holds its BIST multiplexers and comparator and gates its read and write
clocks with their enables, which also keeps macro power in proportion to use. The kit's
behavioural models have the wrong ports, and the project uses models of its own.

.. list-table::
   :header-rows: 1
   :widths: 22 18 36 24

   * - Instances
     - Macro
     - Use
     - Accesses at full rate
   * - ``u_rob_0`` to ``u_rob_7``
     - ``fakeregfile_128x64``
     - Line storage. The slot is the address and beat k is held in pair k.
     - each written and read one cycle in four
   * - ``u_slot_store``
     - ``fakeregfile_128x64``
     - Per slot number, the read slot's record (core and tag) in bits 7 to 0 and the write
       slot's record in bits 39 to 32, each written through the write mask.
     - written one cycle in two, read one cycle in two
   * - ``u_wstage_0``, ``u_wstage_1``
     - ``fakeregfile_64x64``
     - Write staging, 16 lines of four beats, one beat per word, low and high halves.
       Strobes are held in flip-flops.
     - written and read every cycle

A read and a write of one word in one cycle must not happen in any macro, because the
macro gives no defined result. The reorder buffer can't meet this case, since the drain
reads only complete slots and the R intake writes only incomplete ones. The slot store can,
because read slot n and write slot n share word n (for example, the drain reads word 5 for
read slot 5 while write slot 5 is allocated). Its writes therefore pass through a two-entry
queue. The head is written in the next cycle unless the read port addresses the same word,
and then it waits. Reads are not delayed, and allocation stalls only while both entries
are held. The drain has the read port ahead of the B lookup, except in the cycle after one of
its picks while the queue of matched B responses is full. Device reads can make the drain pick
in every cycle, and without that exception they would hold B responses back for as long as they
last. A pick after a line's last beat never waits, so lines still leave back to back.

Clocks and resets
=================

The three clocks are asynchronous to each other. Registers that the core logic uses cross
from the fabric by a request and acknowledge handshake, with their data held in flip-flops
without reset that change only while request and acknowledge are both low. The BIST start
and the BIST results cross between TCK and the core the same way. The TAP's Test-Logic-Reset
flag crosses to the core as a level that the TAP keeps until the core acknowledges it, and a
BIST start is launched only after the core has seen the flag fall. A Test-Logic-Reset of one
TCK cycle therefore aborts a run even while the core clock is slow or stopped, and the abort
takes effect when the core clock runs again. Each synchronizer and
clock gate is a wrapper module. No port uses a divided clock, and each port is timed to the
clock it belongs to.

A group of core registers that loads under one condition takes its clock from a clock gate
(``clock_gate``, an ``ICGx1``). Each register keeps its own load condition and reset, and the
gate's enable covers both for every register behind it, so a gate saves power and never decides
a value. The reset term of an enable comes from the last flip-flop of the core reset
synchronizer, ahead of its ``scan_mode`` bypass, and no port reaches the enable of a gate on
``clk``. The test enable of these gates is ``scan_en``. The register files' gates take the port
enables and open with ``scan_mode``.

Core flip-flops have a synchronous reset from ``rst_n`` after a two-stage synchronizer, or
none. The AHB-Lite slave takes ``fab_rst_n`` directly as a synchronous reset, because the
fabric releases it on a ``fab_clk`` edge. The first transfer after a fabric reset is then
served. The TAP's flip-flops reset asynchronously from ``tap_trst_n``, as IEEE 1149.1
requires, and the TAP is in a known state without TCK running. They stay off the scan
chains. The release of ``tap_trst_n`` is timed to TCK, as the integration guide gives (Resets).

Each reset can be asserted alone, and no port accepts a transfer while the logic behind it
is in reset.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - What it does alone
   * - ``rst_n``
     - Empties all slots and lists, the command queue, write staging and the drain, and
       aborts a BIST run. While it lasts, ``l2_req_ready``, ``axi_rready``, ``axi_bready``
       and all valid outputs are low. STATUS and the counters return to zero. The slot limit
       in the core returns to ``SLOTS``, and the fabric sends its value again shortly after
       the reset ends. An AHB access to a core-domain register during the reset ends with an
       ERROR response. The L2 and the AXI interconnect must be reset with the core, because
       AXI resets both sides of an interface together.
   * - ``fab_rst_n``
     - Returns the AHB-Lite registers to their reset values while traffic goes on. The reset
       value of SLOT_LIMIT is sent to the core. The first transfer after the reset is served.
       A register-read or slot-limit handshake that the reset meets runs to its end, and a
       read's value is dropped. A core-register access then waits for that. The wait ends
       with ERROR after 1,024 ``fab_clk`` cycles, which only a ``clk`` slower than 2 MHz
       allows.
   * - ``tap_trst_n``
     - Puts the TAP in Test-Logic-Reset with BYPASS selected and aborts a BIST run in
       progress. The macros return to function and the request channel is released. Traffic
       goes on.

Read time-out
-------------

A core-register read that the core has not answered after 1,024 ``fab_clk`` cycles of wait
(5.12 us) ends with the two-cycle ERROR response, so a stopped ``clk`` doesn't hang the fabric
bus. A 10-bit counter in the AHB-Lite slave counts the wait states of the read in progress. It
is held at zero outside a read's wait, so it restarts with each read, and ``fab_rst_n`` clears
it. The value is fixed and has no register. The time-out came in revision A1 as 10 flip-flops
and a few dozen gates in the ``fab_clk`` domain, made from spare cells, and B0 has the same
logic in its RTL.

The time-out does not withdraw the request. Its handshake ends whenever ``clk`` runs, and its
answer is dropped through ``read_owned``, the flag that already drops the answer to a request
that a fabric reset left behind. A later core-register read waits for that handshake, as every
read does, and then sends its own request. In the cycle of a time-out ``read_start`` is blocked
and ``read_owned`` is cleared, so the clear has priority over every set. Without the block, a
handshake that ended in that cycle would start an owned request for the read that is ending,
and the next read would take its answer as its own. An access during a core reset keeps its
immediate ERROR, a slot-limit write is posted as before, and the BIST hold still has no
time-out.

A read is never cut short while its longest wait fits within the time-out. The longest wait is
that of the first read after a fabric reset that met a request in flight. The reset's request
must be taken and acknowledged, its acknowledge must fall, and the read's own request must be
taken and acknowledged. Each of these three half-handshakes passes a two-stage synchronizer and
a register on each side, which takes up to three ``clk`` and three ``fab_clk`` cycles, so the
wait is about 9 ``clk`` and 9 ``fab_clk`` cycles. The limit below follows from it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``clk``
     - Longest wait, 9 x T\ :sub:`clk` + 9 x 5 ns
     - Against 1,024 x 5 ns = 5.12 us
   * - 500 ns (2 MHz), the stated bound
     - 4.55 us (909 cycles)
     - Served
   * - 564 ns
     - 5.12 us
     - The edge
   * - 625 ns (1.6 MHz)
     - 5.67 us
     - Can end with ERROR

A core-register read is therefore never cut short with ``clk`` at 2 MHz or faster.

Test
====

Scan
----

All flip-flops outside the TAP are on 16 scan chains, which are ordered by placement
and balanced to within two flip-flops of each other. Core and fabric flip-flops share
chains, with a lockup latch (``DLLx1_ASAP7_75t_R``) wherever a chain passes from one clock
to the other. No chain ends on the first stage of a synchronizer. Scan flip-flops
(``SDFH``) replace plain ones after the floorplan, and the chains are stitched by location
after the first global placement. Chain order therefore costs functional timing nothing.
``scan_mode`` bypasses the reset synchronizer, opens the register files' clock gates and holds
BIST off. ``scan_en`` opens every other clock gate, so a shift clocks every flip-flop, and
capture, with ``scan_en`` low, tests the gates' enable logic. Shift runs at 100 MHz on ``clk``
and ``fab_clk`` from the tester. Capture runs at speed, with the functional periods. The chain order is delivered with the hand-off views.

Memory BIST
-----------

Memory BIST runs March C- with solid backgrounds on all 11 macros together at the grade's core
clock, 800 MHz or 1 GHz. The
elements are: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0. A read of address
a + 1 overlaps the write of address a on the two ports, and an idle cycle between elements
keeps the last write of one element and the first read of the next off the same word. The
64-word staging macros take part for addresses 0 to 63. Pass or fail is reported per macro.

You start BIST through the TAP. The start then drops ``l2_req_ready``, lets the west
register, the command queue and the allocation stage empty, and checks the pools. If no slot
is then in use, the run starts, and otherwise busy is reported and ready comes back. A start
that finds a slot already in use reports busy at once and leaves ready alone. The start
never lowers ready while a line write accepted at the west edge still has beats to come, and
the intake does not read empty while such a write is open. The write then completes and the
start ends as busy. While the run lasts, the request channel is held not ready and
``axi_rready`` and ``axi_bready`` are low.

Test access port
----------------

The TAP is IEEE 1149.1 with a 4-bit instruction register, BYPASS and the two memory BIST
data registers. TDO changes on the falling edge of TCK. The instruction codes and the data
register layouts are given in the interface specification.

Protocol model check
====================

Ordering and the reuse of slots are the block's main job, and the protocol was
model-checked in Murphi before the allocator, the ID lists, device order and the drain were
written. ``make model`` runs both models (outside CI). Each finishes well within five
minutes.

The message model covers L2 requests, AXI responses in any order that AXI allows (per-ID
order only, R beats of different IDs interleaved, W ahead of or behind its AW), device order,
per-core drain order, strays, a slot limit lowered at any moment and a BIST start at any
moment. It runs against two slaves: one that answers in any legal order, and one that holds
ARREADY while an accepted AW lacks its WLAST and holds AWREADY until its W burst is in. A
message that a state does not expect is an error. It checks slot ownership, that each
returned beat carries its own line's data in order, per-core return order, that device
accesses are performed in issue order, that W beats follow AW order, that strays are dropped
and real responses are not, that a BIST run finds the channel and staging empty, that write
beats are not refused, and deadlock.

The pipeline model runs cycle by cycle with all tables of the allocator: free maps,
prefetched slots, per-ID head, tail and next pointers, issued state, per-core lists,
complete bits, the AXI queues, the R and B intake registers, the drain and the slot store's
write queue. It has only the stalls and bypasses that this plan states. It checks that no
slot is given out twice or while it is being freed, that each list holds its slots in issue
order after each cycle (including an append and a pop on one list in one cycle), that R beats
land in their own slot, that no macro word is read and written in one cycle, that the drain
and the B lookup find their records written, and deadlock.

What the models found
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Finding
     - Decision
   * - A BIST start that arrives after a line write's command is accepted, but before the
       write holds a slot, finds no slot in use and dropped ``l2_req_ready`` while the
       write's later beats were still owed.
     - The start never lowers ready while a line write has beats to come, and the intake
       does not read empty until the write is complete. The start then ends as busy.
   * - A stray R beat taken at the same clock edge as the AR handshake of a read on that ID
       was judged against the head after the handshake. The stray's data was then written
       into the new read's slot.
     - A slot counts as issued for a response taken at edge E only if its handshake was at
       an edge before E. The same rule holds for B.
   * - W held back until its AW handshake deadlocks against a slave that waits for WLAST
       before it accepts AW.
     - W leaves staging in command order once its write holds a slot, without waiting for
       the AW handshake.
   * - Without room reserved for the reads that ride on a line write's beats, a riding read
       finds the queue full (four requests in flight are enough).
     - The write command is accepted only with that room, as described under Requests.

Faults seeded into each model (a missing device hold, a stray test that ignores the issued
state, W waiting for AW, BIST with slots in use, no rider reservation) were each found,
which shows that the checks can fail.

What the models leave out
-------------------------

Both models run at the smallest size at which requests collide: two cores with two tags
each, two slots per pool and lines of two beats, with one riding read per line write. The
message model allows three L2 requests in flight and has two normal IDs and the device ID. It
explores about 4.0 million states in under two minutes. The pipeline model allows two
requests in flight and has one normal ID and the device ID. It explores about 1.5 million
states in about three minutes. With three requests in flight it ran past five minutes, and
with two slots per pool a third request makes no list longer.

The rider reservation matters only with four requests in flight (a cause of a stall, the
stalled command, the write and its rider). The message model was run once at that size
(``IN_FLIGHT`` set to 4, 21.6 million states in about 17 minutes on one thread), and it
passed. It found the fault
when the reservation was removed. ``make model`` does not repeat that run.

Neither model has error responses, which set a flag and change no state, or resets. The
pipeline model carries no write data. The message model lets any due core go first, and
neither model checks that no core is starved. These cases are left to the testbench.

Floorplan and clocking
======================

Outline
-------

The outline is a rectangle 1.3 wide by 1 tall at 54% utilization, where utilization counts
cells, taps and macros over the core area. It is fixed from the first scan netlist and frozen
with the RTL. The floorplan script derives it from the netlist it reads and prints each step.
The table gives the plan's estimate and the figures from the first scan netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Planned
     - First scan netlist
   * - Macros, 9 x 8.36 x 33.6 + 2 x 8.36 x 28.0 um
     - 2,996 um\ :sup:`2`
     - 2,996 um\ :sup:`2`
   * - Standard cells, counting scan flip-flops at their own size
     - about 6,300 um\ :sup:`2` (48,000 cells)
     - 6,226 um\ :sup:`2`
   * - Taps, one per 25 um of row
     - not counted
     - about 2,550
   * - Core area, (cells + taps + macros) / 0.54
     - about 17,200 um\ :sup:`2`
     - 17,245 um\ :sup:`2`
   * - Core at 1.3 : 1
     - about 150 x 115 um
     - 150.282 x 114.750 um
   * - Die, with a 2.16 um margin on each side
     - about 154 x 119 um
     - 154.602 x 119.070 um

Macro rows
----------

The macro pins sit on the left edge on M4. The eight reorder-buffer macros stand in a row
along the north edge as four facing pairs, each pair sharing one pin channel. The west
macro of each pair is mirrored (MY). The backs of neighbouring pairs are three sites
(0.162 um) apart. Across the 150.282 um core, each pair gets (150.282 - 3 x 0.162) / 4 =
37.449 um, which leaves a pin channel of 37.449 - 2 x 8.36 = 20.729 um, or 20.682 um on the
site grid. After a 2.16 um halo on each side, 16.362 um of rows remain in the channel, against
the minimum of 14 um, a margin of 2.36 um. The floorplan stops if the channel falls below
14 um.

The slot store stands at the west end of the south edge, mirrored, and the two staging
macros stand at the east end as a facing pair next to W. Macros are R0 or MY only, with
halos, on the row and track grid.

Between the rows, a band of 114.75 - 2 x 33.6 = 47.55 um, or 43.2 um inside the halos, carries
the logic and the 128-bit buses that cross the die. The request intake, allocator, lists and
drain sit in the west half, next to the L2 pins. The AXI registers and the R and B intake
sit in the east half.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 15 35 35

   * - Edge
     - Layer
     - Order
     - Count
   * - West
     - M4
     - request, return, acknowledgement
     - 198 + 139 + 10 = 347, about 0.33 um apart over 114.75 um
   * - East
     - M4
     - AW, W, B, AR, R
     - 68 + 147 + 10 + 68 + 139 = 432, about 0.27 um apart
   * - South
     - M5
     - AHB-Lite, TAP, scan, clocks and resets, ``clk`` near the middle
     - 86 + 5 + 34 + 6 = 131

Clock structure
---------------

Each clock has its own tree from its south-edge pin. ``clk`` enters near the middle of the
south edge, from where the tree reaches both halves of the band and both macro rows evenly. The
macro clocks are gated in their wrappers by the port enables, and the gates sit beside the
macros. The gates of the core registers are the branch points of the ``clk`` tree, each placed
near its registers. Scan shift drives ``clk`` and ``fab_clk`` from the tester at 100 MHz through
the same trees.

Timing budgets
==============

The budgets below are for the SS corner at 0.63 V and 100 C with 5% OCV. Hold is also
checked at FF. The uncertainty is 38 ps for setup and 8 ps for hold. The macros have only a
typical view, and their timing is derated by 10% at all corners, and their pins need 50 ps of
hold.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Boundary
     - External delay
     - Internal budget, after uncertainty
   * - Register to register, ``clk``
     - none
     - 1,250 - 38 = 1,212 ps
   * - West inputs and outputs
     - 500 ps
     - 1,250 - 500 - 38 = 712 ps
   * - East inputs and outputs
     - 625 ps
     - 1,250 - 625 - 38 = 587 ps
   * - AHB-Lite, ``fab_clk``
     - 2,500 ps
     - 5,000 - 2,500 - 38 = 2,462 ps
   * - TAP inputs, ``tap_tck``
     - 10,000 ps
     - 20,000 - 10,000 - 38 = 9,962 ps
   * - ``tap_tdo``
     - 10,000 ps, against the falling edge
     - 9,962 ps from the falling launch edge

Each west and east port meets a register at the edge, and the 712 ps and 587 ps budgets hold
only the wire to the pin. W in particular leaves from an output register, because a path from
a staging macro (about 240 ps derated clock to output, 100 to 150 ps of gated clock latency
and 110 to 140 um of wire) fits the 587 ps only with a margin between +80 and -10 ps.

TDO changes on the falling edge of TCK and is sampled on the next rising edge, so its output
delay is set against the falling edge. Set against the rising edge, the same half period
would leave no time at all. Crossings between the clocks are bounded by a maximum delay
without clock latency and have no hold check. No exception inside one clock is used.

After placement, with scan flip-flops, clock gates, OCV and uncertainty in, the worst slack at
SS must be no worse than -62 ps (5% of the period), so that the clock tree and repair can
close the rest. SLVT cells are at most 25% of instances.

Speed grades
------------

The 1 GHz grade is the same RTL, outline, floorplan and flow with ``clk`` at 1.0 ns in the
functional, capture and BIST modes. Every other limit stays as above. The west and east budgets
stay in picoseconds, because they come from the wires outside the block, so the internal budget
of a port path shrinks by the full 250 ps. The AHB-Lite, TAP and shift budgets do not change.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Boundary, 1 GHz grade
     - External delay
     - Internal budget, after uncertainty
   * - Register to register, ``clk``
     - none
     - 1,000 - 38 = 962 ps
   * - West inputs and outputs
     - 500 ps
     - 1,000 - 500 - 38 = 462 ps
   * - East inputs and outputs
     - 625 ps
     - 1,000 - 625 - 38 = 337 ps
   * - Core reset in capture mode
     - 500 ps, half the period
     - 1,000 - 500 - 38 = 462 ps

Placed timing must be no worse than -50 ps at SS in this grade. Crossing and reset bounds are one
core period, 1,000 ps. The latencies stay in cycles, so the request path takes at most 4 ns and
the return path at most 6 ns, and the 128 slots cover a round trip of 512 cycles, which is
512 ns in this grade against 640 ns at 800 MHz. A register file keeps its energy per access, so
read and written every cycle it counts 1.875 mW at 1 GHz, and the macros draw
8 x 0.469 + 0.938 + 2 x 1.875 = 8.44 mW on the sustained run.

Power and IR drop
=================

The figures in this section are estimates, because the macros have only abstract views.

The peak workload is full-rate line reads and writes together, which is the testbench's
sustained run, and it is also the activity used for power. A macro read and written every
cycle counts as 1.5 mW, scaled by its activity. The reorder-buffer macros are each used one
cycle in four and the staging macros every cycle. The macros then draw
8 x 0.375 + 0.75 + 2 x 1.5 = 6.75 mW. Sign-off therefore uses a build-time copy of each macro
view with its timing unchanged, leakage and pin energy at zero, and clock-pin energy that
makes a macro clocked on both ports every cycle draw 1.5 mW. The block as a whole is
estimated at about 25 mW, or about 1.5 W/mm\ :sup:`2` over the core.

The static drop limit is 3% per rail at 1.25 times the peak workload. Drop scales with
current, and this is 3% / 1.25 = 2.4% at the workload itself, which is the figure that
sign-off checks. The block is flat and fed straight from the bumps. The whole 2.4% is
therefore the share of the block's grid, from the bump pads to the cells. The package and the bumps above them are
the chip's share.

VDD and VSS bumps alternate on a 50 um grid at (25 + 50i, 25 + 50j) um from the lower-left
corner, VDD where i + j is even. On the 154.602 x 119.070 um die this gives three bumps per
rail, each carrying about a third of 25 mW / 0.7 V = 36 mA. The grid has M1 and M2 rails, M5
and M6 straps over the core and the macros, and a mesh on M8 and M9, which must be dense for
this current density. Signals route on M1 to M7.

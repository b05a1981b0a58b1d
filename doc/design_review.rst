=======================================
Transaction-ID mapper: design review
=======================================

The plan was checked against the requirements before design work began. Concrete cases
were worked through it and its budgets were recomputed, and only faults shown by a failing
case are listed. A second review of the plan added cases (1) to (5).
The protocol model check added M-1 and M-2. Each fault below is fixed in the plan, and the
specification and the interface specification describe the fixed design. The last column
names the testbench run (``+test=NAME``), the own script or the sign-off check that covers the
case.

Findings of the first review
============================

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-01
     - high
     - A line write goes out on AW, and the reads behind it fill the pipeline and stall the
       request channel, so the write's later beats can't enter. A slave that holds ARREADY
       until WLAST then deadlocks. Slot exhaustion or a waiting device read stalls it the
       same way.
     - Command queue after the west register. A beat of an accepted write is never refused,
       and a write is accepted only with staging room for four beats and queue room for itself
       and three riding reads.
     - ``collisions``, with a slave that serves one transaction at a time and holds ARREADY
       until WLAST, reads riding on every beat, and a watchdog
   * - DR-02
     - high
     - One pool of 128 slots for reads and writes needed about 254 slots at full rate with a
       500-cycle round trip, and each direction ran at about half rate.
     - Separate read and write pools of ``SLOTS`` each. Write records use the high half of
       the slot store word, and no macro is added.
     - ``workload``, 0.99 beats per cycle each way with slots held about 500 cycles
   * - DR-03
     - high
     - A device write waits in the AW queue while AWREADY is low, and a device read behind it
       goes out on AR and reaches the device first.
     - A device access is outstanding from allocation to its response, and the hold is taken
       at allocation.
     - ``device``, a device write then a device read with AWREADY low 20 cycles, and the
       roles swapped, with an assertion on ID 63
   * - DR-04
     - medium
     - A 4-byte device read at offset 4 went out as a 16-byte read and cleared a read-to-clear
       register at offset 8.
     - Device strobes form one aligned group, and ARADDR[3:0] and ARSIZE follow from them.
     - ``device``, read at offset 4 of a model with a read-to-clear register at 8
   * - DR-05
     - high
     - With the slot limit set to 1 during a line write, a read riding on beat 1 waits for a
       slot and holds the channel, so the write never completes.
     - The data lane does not wait for a slot (DR-01's queue). The limit is clamped to 1 to
       ``SLOTS``.
     - ``collisions``, limit set to 1 between a write's command and its second beat
   * - DR-06
     - high
     - With TCK parked and TRST low, a TAP reset through a TCK synchronizer left the TAP and
       the BIST start unknown, and X reached ``l2_req_ready``. After TRST the TAP lingered in
       Test-Logic-Reset and missed a standard TMS sequence.
     - The TAP's flip-flops reset asynchronously from ``tap_trst_n`` and stay off the scan
       chains.
     - Four-state reset script (TCK at 0, TRST low, no X on ``l2_req_ready``,
       ``axi_rready``, ``tap_tdo``). ``mbist``, an IR scan from the first TCK edge after TRST,
       and TRST with TCK parked after a start (the run aborts and none follows)
   * - DR-07
     - high
     - The first AHB transfer after ``fab_rst_n`` rose was dropped but answered OKAY, and a
       short fabric reset during a pending core-register write left a stale acknowledge.
     - The AHB slave takes ``fab_rst_n`` directly. After a fabric reset, core-register
       accesses wait until the core's acknowledge reads low.
     - ``resets``, a slot limit written and read back in the first ``fab_clk`` cycle after
       the reset, repeated after a one-cycle fabric reset during a pending access
   * - DR-08
     - medium
     - A BIST start in the same cycle as a read in the west register found no slot in use.
       The read then took a slot while BIST owned the macros.
     - On a start, drop ready, let the intake empty, then check the slots and start or
       report busy.
     - ``mbist``, start swept over core cycles around a read and a line write
   * - DR-09
     - medium
     - A stray burst on an ID with an empty list: a read allocated on that ID mid-burst took
       the stray's later beats, and its real data was dropped.
     - A stray is decided once on the first beat and held until RLAST, and it is counted per
       burst.
     - ``errors``, a stray burst 2 cycles before, at and after a read on that ID is allocated
   * - DR-10
     - high
     - TDO changes on the falling edge of TCK, but its output delay was set against the rising
       edge, leaving about -190 ps.
     - TDO launches from a falling-edge flip-flop, and its output delay is set against the
       falling edge.
     - Timing report to ``tap_tdo`` in every mode. ``mbist`` samples TDO on the rising edge
   * - DR-11
     - medium
     - AXI ready, arriving at 625 ps on the east, had to reach ``l2_req_ready`` on the west in
       the same cycle across 150 um.
     - ``l2_req_ready`` is a register computed from queue room, with two-entry queues before
       each AXI output register.
     - Timing shows no path from ``axi_*ready`` to ``l2_req_*``. ``ordering``, random AXI
       ready stalls with no request lost or duplicated
   * - DR-12
     - medium
     - The build-time macro power view still counted leakage and pin energy, about 11.5 mW of
       macros against 6.75 mW.
     - The view's leakage and pin energy are zero, and its clock-pin energy gives 1.5 mW for a
       macro clocked on both ports every cycle.
     - Sign-off power on the ``workload`` run: 1.5 mW per staging macro, about 0.375 mW per
       reorder-buffer macro
   * - DR-13
     - medium
     - W driven straight from the staging macros left between +80 and -10 ps of the 587 ps
       east budget.
     - W leaves from an output register with a queue for WREADY, and the staging pair stands
       at the east end of the south row.
     - Timing to ``axi_wdata*`` at SS after the clock tree, with the derated macro view

Cases of the second review
==========================

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 30 22

   * - Case
     - Severity
     - Failing case
     - Status and fix
     - Test or run
   * - (1)
     - medium
     - A device read that shares a transfer with a write beat has no strobes of its own.
     - Settled by an L2 rule: a device read never shares a transfer with a write beat.
     - The bench's L2 driver asserts the rule in all runs
   * - (2)
     - high
     - Read-only transfers between a line write's beats could use up the queue room reserved
       for its riding reads.
     - Settled by an L2 rule: every transfer between a line write's first and last beats
       carries its next beat.
     - The bench's L2 driver asserts the rule in all runs. ``collisions``
   * - (3)
     - medium
     - A fabric reset while the core captures the slot limit could give the core a mixed
       value.
     - Fixed: the crossing data is held in flip-flops without reset that change only while
       request and acknowledge are both low, and the current value is sent again after either
       reset.
     - ``registers``, a fabric reset during a pending limit write
   * - (4)
     - high
     - A BIST start in the middle of a line write could hang the channel.
     - Fixed: busy at once if any slot is in use, with ready untouched. M-1 covers the case
       in which no slot is yet in use.
     - ``mbist``, start with slots in use, and the start sweep around a line write
   * - (5)
     - high
     - The slot store read and written at one word in one cycle (for example, the drain reads
       word 5 for read slot 5 while write slot 5 is allocated) gives undefined data.
     - Fixed: the match is detected, and the write waits in a two-entry queue. Reads are not
       delayed.
     - ``collisions``, drain against allocation and B lookup against allocation on one word.
       The pipeline model

Faults found by the protocol models
===================================

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - M-1
     - high
     - A BIST start arrives after a line write's command is accepted but before the write
       holds a slot. No slot is in use, so the start dropped ``l2_req_ready`` while the write's
       later beats were still owed, breaking the rule that such beats are never refused.
     - The start never lowers ready while a line write has beats to come, and the intake does
       not read empty until the write is complete. The start then ends as busy.
     - ``mbist``, the start swept over the cycles after a line write's command, with a read
       riding on each later beat and the never-refused check on
   * - M-2
     - medium
     - A stray R beat is taken at the same clock edge as the AR handshake of a read on its ID.
       The lookup in the next cycle saw the head as issued and wrote the stray's data into the
       read's slot. The same holds for B and AW.
     - A slot counts as issued for a response taken at edge E only if its handshake was at an
       edge before E. The issued state is updated one cycle after the handshake.
     - ``errors``, a stray presented at the handshake edge, for R and for B. The pipeline
       model with the issued state set at the handshake edge fails at once

Review of the 1 GHz speed grade
===============================

The plan for a second speed grade of the released block, with the same RTL, outline and
targets and the core clock at 1.0 ns, was read against the requirements, the released
implementation and the grade's limits. Findings SG-01 to SG-05 are fixed in the plan as below.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - SG-01
     - high
     - The sustained run holds each slot for about 480 core cycles. At 1.0 ns a memory round
       trip that stays near 600 ns (about 610 cycles) runs the 128 slots dry and gives about
       0.84 beats per cycle, while the testbench still reports 1.000.
     - The covered round trip is fixed in cycles (four a slot, 512 cycles), so the 1 GHz grade
       covers 512 ns. The integration guide states the covered round trip of each grade in ns
       and the rate for a longer trip. The sustained run keeps its latency in cycles.
     - ``workload`` at 1.0 ns (1.000 read and write beats per cycle, goals 0.99); the table of
       covered round trips in the integration guide, Speed grades
   * - SG-02
     - high
     - Timing models with the OCV derate in their delay arcs as well as in their checks would
       count the 5% twice on the 350 ps clock path (about 20 ps) and fail the model check on
       good models.
     - Item withdrawn. The checks of a model carry the derate, and its delay arcs take the
       chip's derate like any cell's.
     - None beyond the model check as released (``make check-models``)
   * - SG-03
     - high
     - The SLVT share was counted on the placed netlist only. Repair after the clock tree and
       after routing can swap more cells to SLVT, so a final layout over 25% could be released
       unseen.
     - ``make check-slvt`` counts the final netlist of each grade in ``make signoff``, and the
       release record gives both counts.
     - ``check-slvt`` in ``make signoff`` of each grade, and the planted fault
       ``slvt_netlist`` (every regular cell of the final netlist made SLVT), which the faults
       check of each grade runs
   * - SG-04
     - high
     - The own simulations, the register-file power view and the crossing and reset bounds of
       the SDC had the 1.25 ns period written in. At 1 GHz the IR figure at 1.25 times the
       workload would read about 20% low, and BIST would be checked at 800 MHz.
     - The grade's design description gives the core period, and make passes it to every SDC
       (``CLOCK_PERIOD_PS``), simulation (``+period_ns``) and power view. Each own check prints
       the period it ran at. A register file keeps its energy per access, so it counts 1.5 mW at
       800 MHz and 1.875 mW at 1 GHz.
     - The period line of ``check-reset-x``, ``check-bist``, ``check-monitors``, the workload
       run and the power view in the 1 GHz release record (Release 1.1)
   * - SG-05
     - medium
     - The ``[[rebuilt]]`` patterns of the released configuration (``handoff/idmap_*.lib``)
       would also match a 1 GHz view named ``handoff/idmap_1g_func_ss.lib``, and the 800 MHz
       sign-off would fail on unequal lists.
     - Each grade's views lie in a folder of their own (``handoff/idmap`` and
       ``handoff/idmap_1g``), compared by that grade's own ``[[rebuilt]]`` entries.
     - The rebuilt check of each grade's whole sign-off in the release record (Release 1.1)

Findings of release 1.1's own sign-off
======================================

Two items that the whole sign-off of the 1 GHz grade in release 1.1 found in its records.
Neither changes the RTL, the constraints or a layout.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R11-01
     - high
     - The testbench's start with slots in use (``mbist`` and ``registers`` runs) gave four
       reads 300 core cycles of slave latency. At 1.0 ns they returned before the TAP's IR and
       DR scans at 50 MHz reached the core, so the start found free slots and ran, as the
       interface specification says, and the bench, which expects a refusal, failed. Gate-level
       runs, coverage, mutants and two monitor faults failed with it.
     - The slave holds the four reads until the refusal has been read, at any period, and the
       bench asserts that all four are still outstanding when it judges the refusal. The other
       waits in core cycles that stand for TCK or fabric time were read for the same fault
       (verification plan, Waits and their margins).
     - ``mbist`` and ``registers`` at 1.25 ns and 1.0 ns, with the slow and stopped core clock
       cases of ``registers`` and ``tck``; the planted fault ``busy_start_accepted`` (a start
       accepted with slots in use), which the faults check of each grade runs at its period
   * - R11-02
     - medium
     - The 1 GHz timing models held 8 of 8,414 hold arcs 10.9 to 16.2 ps more pessimistic than
       the routed block, against the model check's 10 ps.
     - The cause is one AO32 arc (A2 and A3 on one net, on the paths from ``axi_rid[3]``,
       ``axi_rid[4]`` and ``ahb_hwdata[7]``). The model writer and the sign-off timer use the
       same input slew (47.9 ps), load (0.530 fF) and table point (44.7 ps at SS), but the
       layout tool took a further 16.0 ps off the min delay for inputs that switch together.
       The view sessions now time such inputs one by one, as the sign-off timer does. The
       tolerance is unchanged.
     - ``make check-models`` at both grades: every arc within 1.5 ps of the routed block, the
       most optimistic 0.2 ps (before: 16.2 ps pessimistic at 1 GHz, 7.4 ps at 800 MHz)

Review of release 1.2
=====================

The plan for release 1.2, spare cells in revision A0 and a time-out of core-register reads
added as a metal-only change in revision A1, was read against the requirements, the released
implementation and the released interface specification. The findings below are fixed in the
plan.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - ECO-01
     - high
     - The released chains hold ``fab_clk`` flip-flops only in chains 5 to 7 (575, 574 and 574
       flops, the others 574 or 575). All 11 new ``fab_clk`` flip-flops there would give 579,
       578 and 577 against 574, a spread of 5, and the spare mix had no lockup latch to put
       them anywhere else.
     - One lockup latch (``DLLx1``) in each spare module. The new flip-flops fill chains 5 to 7
       as far as balance allows, and the rest join neighbouring chains between spare lockup
       latches at each change of clock.
     - ``make a1``: chains of 574 to 576 flops with 12 lockups in both grades, five new flops
       in chains 5 to 7 and five in chains 2 to 4. The floorplan and scan check on A1, scan
       shift through every chain of A1's final netlist (``make a1-check-scan``), and A1's
       chain description in ``handoff/GRADE_a1``
   * - ECO-02
     - high
     - Read A times out with ``clk`` stopped, and its request stays high. Read B waits behind
       it. ``clk`` runs again, and A's handshake ends in the cycle in which B times out.
       ``read_start`` then sets ``read_request``, ``read_owned`` and ``read_select`` for B
       while B ends with ERROR, because ``read_start`` outranks every clear of ``read_owned``
       but the fabric reset. Read C of another register then takes B's answer with OKAY.
     - In a time-out cycle ``read_start`` is blocked and ``read_owned`` is cleared with
       priority. The interface specification states it (Read time-out in revision A1).
     - ``registers`` in A1's testbench: ``clk`` restarted at each of the last 32 cycles of B's
       wait, so that A's handshake ends in each of B's last 16 cycles, and read C checked
       against the reference model. The planted fault ``a1_start_in_timeout`` (``read_start``
       not blocked) fails it
   * - ECO-03
     - medium
     - Spare ``SDFHx1`` flip-flops created after the first global placement meet scan
       stitching, which stops on a scan flip-flop with neither clock. Created later, the CI
       floorplan and scan check fails all of them as off the chains and not driven from
       ``scan_en``, and the integration guide still says that every flip-flop outside the TAP
       is on a chain.
     - Spares are created after stitching, before detailed placement. The scan scripts and
       checks leave out a spare flip-flop whose clock pin is tied, and only such a one, so a
       used spare must be on a chain. The integration guide states the unused spares.
     - ``make place check`` of both grades on A0 (82 spare flops with a tied clock left out).
       The check on A1's placed view passes, and the planted fault ``a1_spare_off_chain``, a
       used spare left off its chain, fails it
   * - ECO-04
     - medium
     - The plan's bound of about 1.6 MHz fails for the first read after a fabric reset that
       met a request in flight. Its wait covers three half-handshakes, about 9 ``clk`` and
       9 ``fab_clk`` cycles. At 625 ns that is about 5.67 us, over the 5.12 us time-out, so
       the read ends with ERROR.
     - The specification states 2 MHz, derived from that case (Clocks and resets, Read
       time-out in revision A1).
     - ``registers`` in A1's testbench: fabric resets in a read with ``clk`` at 500 ns, after
       which every next read is served; with ``clk`` stopped, ERROR after 1,024 ``fab_clk``
       cycles
   * - ECO-05
     - medium
     - An incremental route on a routed database also moves neighbouring wires and clock
       trunks, and the patch sits by the south-edge AHB pins beside the ``clk`` pin, while the
       1 GHz grade has +15.1 ps setup and +12.7 ps hold. A ``[frozen]`` table that holds only
       M8 and M9 would not show it.
     - Only the changed nets are routed, in a session where every other net is held as special
       wiring, and their wiring is spliced into A0's DEF. A1's goals cap ``nets_rerouted`` at
       the touched-net count that the ECO script reports.
     - ``make a1-compare``: every untouched net's wires equal A0's in both grades, and the
       clock latencies of A0 and A1 are compared. ``signoff run --only slack,electrical`` and
       the other layout checks pass on A1 of both grades (+33.0 and +13.3 ps setup, +13.4 and
       +12.9 ps hold), and the frozen figures are 0 cells added, removed or moved with 179 and
       181 nets rerouted. A1's whole sign-off of both grades in the release 1.2 build passed
       every check but the mutant item, the frozen table and goals among them

Review of release 1.3
=====================

The plan for revision B0, A1's RTL with its power recovered by clock gating, was read against
the requirements, the census of the registers and the power of the B0 baseline by group. The
findings below are fixed in the plan. Figures name their runs in the run record of revision B0.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - PR-01
     - high
     - In capture, ``scan_mode`` takes ``rst_n`` straight to the core's resets, and that path
       already binds. With the reset term of each gate's enable taken from it, the enable is
       checked at the gate's earlier clock with a longer setup, about -40 ps at 800 MHz and
       -60 ps at 1 GHz.
     - The reset term of every gate on ``clk`` is ``gate_rst_n``, the last flip-flop of the
       core reset synchronizer ahead of its ``scan_mode`` bypass, and no port reaches a gate's
       enable.
     - ``make path-classes`` on the routed layouts at SS: gate enables in capture +195.2 ps
       (800 MHz) and +90.9 ps (1 GHz), the reset from the tester +106.8 and +45.3 ps. The
       sign-off command's gating checks run in every mode and corner.
   * - PR-02
     - high
     - With a floor of eight registers a gate, the 1-to-7-bit fields of the lists, the drain
       and the R intake stay ungated, and gating saves at most about 7%.
     - No floor on a group's width. Groups share a registered enable: 4 IDs of list state,
       8 list links, 16 free-map slots, 8 drain slots, 4 R-intake IDs, one queue entry.
     - The census and the power by group before any change; ``power_mw`` of a routed trial
       with the allocator and the write side gated (16.43 mW at 800 MHz, 20.50 mW at 1 GHz)
   * - PR-03
     - medium
     - A wrong enable is in both sides of the netlist equivalence, and a gate of the R intake's
       burst state without its reset term passes the bench.
     - Each register keeps its load condition and reset. The closed gate check asserts that no
       register changes behind a closed gate, and the RTL with gates as wires is proved equal to
       A1's.
     - ``make check-gates``: 24 of 24 runs pass, and all 24 fail with the fault
       ``gate_without_reset``. ``make rtl-equivalence``: see its run record.
   * - PR-04
     - medium
     - Hold mended by clock skew breaks the port skew, and the scan links' hold buffers cost
       functional timing where a chain crosses gate branches.
     - Hold is repaired on the data side only (the router's hold repair inserts buffers at the
       loads). Chains are ordered within a gate branch first. No useful skew is used.
     - ``make hold-causes``: scan-input hold buffers 759 to 319 (800 MHz) and 775 to 382
       (1 GHz) against the baseline, allocation class at SS +167.7 and +90.9 ps; port skew
       in the release builds 10.6 ps (800 MHz, 11.4 in A0) and 25.5 ps (1 GHz, 6.5 in A0),
       within the clocks check's 30 ps, the 1 GHz rise from port registers behind gates
   * - PR-05
     - medium
     - A metal fix on B0 made as A1's was would clock a new flip-flop from the nearest leaf,
       which may be gated.
     - One ``ICGx1`` joins each spare module, with its clock pin on ``clk``, so that the tree
       builder hangs it on an ungated leaf beside the module. A new flip-flop takes its clock
       from an ungated leaf or from the module's spare gate, and the spares check reports each
       module's distance to an ungated leaf of each clock.
     - ``make check-spares`` on revision B1's routed layouts passes in both grades, with all
       41 spare gates on ungated ``clk`` nets and every module within 24.6 um (800 MHz) and
       23.9 um (1 GHz) of an ungated leaf of each clock it serves. On B0, whose spare gates had
       a tied clock, it failed on two modules in each grade (27 to 39 um). The planted fault
       ``spare_module_removed`` fails it.

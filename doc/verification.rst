========================================
Transaction-ID mapper: verification plan
========================================

The block is verified at four levels: a model check of the protocol before the RTL, a
self-checking top-level testbench against a reference model, the project's own scripts for
what the sign-off command does not measure, and the sign-off command itself on RTL and
netlists. The testbench and the reference model were written from the specification and the
interface specification by someone other than the RTL's authors.

Testbench
=========

The testbench (top module ``idmap_tb``) instantiates the block once, as ``dut``, and drives
every port from bench models:

* an L2 driver that keeps the L2 rules of the interface specification and asserts them on
  its own transfers,
* an AXI4 slave with a memory of configurable latency, random ready stalls, out-of-order
  responses across IDs, interleaved R beats, error and stray injection, a mode that serves
  one transaction at a time and holds ARREADY until WLAST, holds that park the reads it has
  taken without answering them (all of them, or the line reads alone) and that keep B
  responses back, and a device model with a read-to-clear register at offset 8,
* an AHB-Lite master on ``fab_clk``,
* a TAP driver on ``tap_tck`` that samples TDO on the rising edge, with TCK that the bench can
  park low between any two edges,
* for the project's own monitor check only, a monitor bound to each of the 11 register files
  by its model's module name (below).

Every run applies each clock at its own period (``clk`` 1.25 ns, or 1.0 ns in the 1 GHz grade,
``fab_clk`` 5 ns, ``tap_tck`` 20 ns) and every reset at its level. The ``registers`` and ``tck`` runs also stop ``clk`` at
either level or run it at 80 or 320 ns for a while, and a time watchdog of 3 ms bounds every
run. Each run has a watchdog, prints its progress, and ends with
``BENCH PASS``. A ``BENCH FAIL``, an ``$error``, a failed assertion or a time-out fails it. The
bench never sizes itself to ``SLOTS``, reaches inside the design, uses DPI or writes files.
The register-file monitors, which read the macros' ports, are compiled only into the own
monitor check, never into the bench that the sign-off command runs.

The runs build in Verilator and also run in the project's four-state simulator. Sign-off
reruns them on the netlists from random and all-ones starts, so no output is judged before
reset has acted, and no macro word is read before it is written.

Reference model
---------------

The reference model (``model/idmap_ref.sv``) works at transaction level. It predicts every
return (core, tag, data, error, last and the order per core), every acknowledgement, every AXI
request (ID, address, length, size, burst, cache, protection, strobes and data), the counters
and the register reads, and it holds the latency bounds. The bench compares the block's outputs
with it in every cycle, valid or not, so idle values and ready behaviour are checked too.

Register-file monitors
----------------------

``make check-monitors`` compiles the bench with ``tb/macro_monitor.sv``, which binds a monitor
to each register file's model, and runs ``mbist``, ``tck`` and ``resets`` with ``+monitors``.
Two windows use the monitors:

* March window, around two full BIST runs in the ``mbist`` run and each start of the ``tck`` run:
  every access of each register file must follow March C- as the specification gives it (up w0,
  up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0 over 128 words, or 64 for the staging
  files), with solid data and a full write mask, the reads of an element after the last write
  of the one before, each write after the read of its own word, and no other access. When the
  window closes each file must have seen exactly five reads and five writes of every word, so a
  run repeated or cut short fails too.
* Clock window, over the scan-mode traffic of the ``resets`` run: both port clocks of each file
  must rise on every core clock edge, since ``scan_mode`` opens every clock gate.

With ``+monitors`` the bench fails a window that fewer than 11 monitors report, so a monitor
that is not bound fails rather than passing unseen. Without it the windows check nothing. Two
planted faults show that each window can fail (see Own scripts), and at commit 7e0cb17, when
the monitors were briefly part of the sign-off bench, its mutants run saw them catch a write
enable stuck on in the last element and a write clock gate whose test enable was stuck low.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Run
     - What it checks
     - Figures
   * - ``workload``
     - Sustained full-rate line reads and writes together, with a memory latency that holds
       each slot close to 500 cycles. It measures throughput over a steady window and gives
       the activity for power (DR-02, DR-12).
     - ``read_beats_per_cycle``, ``write_beats_per_cycle``, at least 0.99 each
   * - ``ordering``
     - R beats of different IDs interleaved, responses out of order across IDs, per-core
       return order, same-line order, and random AXI ready stalls with no request lost or
       duplicated (DR-11).
     -
   * - ``device``
     - First the request and return latencies of lone reads, line writes and device accesses
       without contention. Then device order both ways with AWREADY or ARREADY held low for 20
       cycles (DR-03), strobes to ARADDR and ARSIZE against the read-to-clear register
       (DR-04), and device accesses that wait.
     - ``request_latency_cycles`` at most 4, ``return_latency_cycles`` at most 6
   * - ``errors``
     - Error responses, stray bursts 2 cycles before, at and after a read on their ID is
       allocated (DR-09), strays presented at the AR or AW handshake edge (M-2), and the
       ERRORS and STRAYS counters. Last, a line read is held at the slave in every read slot
       at once (``SLOTS`` reads, as SLOT_LIMIT reads after reset), and each burst is then
       answered with one SLVERR beat, so every slot must return its line with
       ``l2_ret_error`` on all four beats.
     -
   * - ``resets``
     - Each reset alone in mid-traffic, and an access in the first cycle after each ends
       (DR-07); traffic and a core reset in scan mode, with the clock window open.
     -
   * - ``registers``
     - Every AHB-Lite register, ERROR during a core reset, the slot-limit crossing, and a
       fabric reset during a pending limit write (second review, case 3). Core registers read
       with ``clk`` at 80 and 320 ns, a read that holds wait states while ``clk`` is stopped,
       ``clk`` stopped at each of its edges over the first 15 ns of a read, and a one-cycle
       fabric reset at every
       ``fab_clk`` cycle of a read with ``clk`` slow, after which the next read must return its
       own register. With ``+stuck_macro``, BIST on a stuck bit in ``u_rob_5`` reports done with
       that fail bit alone at every status read, a start refused as busy clears it, and the next
       run reports it again.
     -
   * - ``mbist``
     - BIST through the TAP on all 11 macros passing, with the March window on the first and
       last runs, the start swept over core cycles around a read and a line write (DR-08,
       M-1), a start with four reads parked at the slave reporting busy at once (case 4), a
       status scan during a run, aborts by TRST, by TMS and by a core reset, and an IR scan from
       the first TCK edge after TRST (DR-06). The sweep also crosses a line write
       without riding reads, and ``l2_req_ready`` is checked at every edge of each start against
       the reference model.
     -
   * - ``collisions``
     - Slot store reads and writes meeting on one word (drain against allocation and B lookup
       against allocation, case 5), a freed slot chosen again, and an append and a pop on a
       one-entry list. Then the slave that holds ARREADY until WLAST, with reads riding on
       every write beat (DR-01), the slot limit set to 1 between a line write's command and
       its second beat (DR-05), and riders reserved behind a device read that waits.
     -
   * - ``random``
     - Long random mixed traffic with random stalls and slot-limit changes, against the
       reference model.
     -
   * - ``tck``
     - TCK parked low for longer than a run. At each of the five edges from Update-DR of
       MBIST_CTRL to the acknowledge's return, the start runs once (one full run closes R) and
       passes; TRST while parked after a start aborts the run, MBIST_STATUS reads 0 and no full
       run follows; status scans parked at each of eight edges while a run ends read running
       (always, once Capture-DR came before the stop) or done with pass, and show done within
       three scans. With ``clk`` stopped low or high or at 80 or 320 ns: a start waits for a
       stopped ``clk`` and runs once, TRST or TMS in a start handshake starts no run, and TRST or
       TMS during a run, alone or cutting a status scan, aborts it. The next start then runs once
       and passes. Last, after a passing run at full speed, a start with four reads parked at
       the slave and ``clk`` at 80 or 320 ns must read busy within ten MBIST_STATUS polls
       40 TCK cycles apart, and only the last result before that.
     -
   * - ``backpressure``
     - B responses against a drain that picks in every cycle. The slave holds every R and B
       while 120 device reads, for cores 0 to 7 in turn, and 30 line writes reach it (fewer
       device reads if ``SLOTS`` is smaller). It then returns the reads in issue order, one
       single-beat burst a cycle, and offers a B every cycle from five cycles later. This
       runs once with OKAY and once with SLVERR on every R and B. Eight stray R bursts and
       eight stray B responses follow, one a cycle on each channel. Last, one line read per
       core is held with 11 device reads behind it and released while 40 writes get their B
       responses. ERRORS and STRAYS are read after each part, so an R and a B event in one
       cycle must both count.
     - Longest stretch of ``axi_bready`` low, at most 3 cycles, in each part
   * - ``bist_in_reset``
     - A BIST start made during a core reset. With ``rst_n`` low, the TAP loads MBIST_CTRL,
       shifts a 1 through Update-DR and spends four TCK cycles in Run-Test/Idle. 1,000 ``clk``
       cycles after ``rst_n`` rises, MBIST_STATUS is polled every 40 TCK cycles, at most 40
       times, as the integration guide's Running BIST describes. With no slot in use, the
       poll must end with done and pass after exactly one run, which held ``l2_req_ready``
       low. Busy fails the run. The same start is then made with ``rst_n`` released at each
       ``clk`` cycle from 8 before to 6 after the TCK edge that launches it, and each is polled
       and judged alike.
     -

Every run also checks that a transfer carrying a beat of an accepted line write is never
refused, through BIST starts included. It also bounds ``axi_bready`` as the interface
specification does (Ready outputs). Outside a core reset and the bench's BIST windows it may be
low for at most three cycles in a row, and a run fails with the length of each longer stretch.
A core reset counts here from the fall of ``rst_n`` to the fifth ``clk`` edge after it rises.
Each run prints its longest stretch at its end.

The ``backpressure`` and ``bist_in_reset`` runs fail on revision B0's RTL as released (commit
841403f) at 1.25 and 1.0 ns, in the sign-off command's simulator and in the project's own.
There ``axi_bready`` stays low for 118 cycles in the first two parts of ``backpressure`` and 89
in the last, and MBIST_STATUS reads 0000 at all 40 polls. With only the drain's change of the
current RTL, the SLVERR part and the strays still fail (118 and 10 cycles). Counters that add
one R or B event a cycle instead of both fail the counter checks, and a slot check that leaves
reset at 'in use' makes ``bist_in_reset`` read busy.

The three parts of ``tck`` were each seen to fail in the project's simulator on a copy of the
RTL with one fault: a BIST engine that ignores the TAP's reset failed the TRST part (MBIST_STATUS
read 000c, and a full run followed); a start request that is not cleared at launch failed the
parked starts (three and four runs for one start); and a status copy that stops refreshing once
it holds done failed the status scans (000c captured during a run).

The core clock cases of ``tck`` failed on the RTL before the TAP kept its reset flag until the
core acknowledged it: six of the eight aborts with ``clk`` stopped or slow went on to a full run
and read 000c. The fabric reset sweep of ``registers`` failed on the RTL before a fabric reset let a
handshake in flight finish. A one-cycle fabric reset 44 or 45 ``fab_clk`` cycles into a
WRITE_LINES read with ``clk`` at 80 ns, or 188 or 189 cycles into it at 320 ns, made the next
READ_LINES read return the WRITE_LINES value. The core captured the cut read just before the
next read started, and the fabric took that acknowledge as the answer to the new request. A copy of the RTL whose intake reads empty while a
line write's last beat is still in the west register fails the ``mbist`` ready check at four
steps of the sweep.

Waits and their margins
-----------------------

The bench is one for both grades, so only ``clk`` changes its period between them, while
``fab_clk`` and TCK keep 5 and 20 ns. A wait for something that the TAP or the fabric does is
therefore an event that the bench sees, a count of that clock's edges or a time, each with a
watchdog. A count of ``clk`` cycles stands where it covers the other clock's part at least twice
over at 1.0 ns, or where it counts the core's own work, such as a run of about 780 ``clk`` cycles.

The start with slots in use needed this most. It used to give four reads 300 cycles of slave
latency, while the start takes about 350 ns of TCK scans to reach the core. The start came 20 ns
before the first R beat at 1.25 ns and 56 ns after it at 1.0 ns, where it then ran. The slave
now parks the four reads after their AR until the bench has read the refusal, and the bench
fails the run unless all four are still outstanding at the slave, with no beat returned, when
it judges MBIST_STATUS. The planted fault of ``make check-busy-start`` (Own scripts) fails both
runs at both periods.

The table gives each wait across clocks with what it left to spare before the change, or what
it measured. A negative figure means that the event came too late. The waits of the slow and
stopped ``clk`` cases count TCK edges, ``fab_clk`` edges or cycles of the slow clock itself, so
they do not depend on the grade.

.. list-table::
   :header-rows: 1
   :widths: 28 28 14 14 16

   * - Wait (run)
     - What must have happened
     - At 1.0 ns
     - At 1.25 ns
     - Now
   * - 300 cycles of read latency at a start with slots in use (``mbist``, ``registers``)
     - The start reaches the core before a read returns
     - -56 ns
     - +20 ns
     - Reads parked until the refusal is read
   * - 100 cycles, a status scan and a STATUS read before a TMS reset (``mbist``)
     - Test-Logic-Reset while the run goes on
     - -13 ns, so no abort was tried
     - +160 ns
     - Reset once R closes, +705 and +900 ns, checked at Test-Logic-Reset
   * - Hold 40 to 200 cycles after Select-DR (``mbist``)
     - The start launched six TCK periods after Select-DR
     - 124 cycles, in the window
     - 99 cycles, in the window
     - Six TCK periods and 2 to 8 cycles
   * - Twelve ``clk`` stops 1.25 ns apart in a read (``registers``)
     - A stop at each ``clk`` edge of the first three ``fab_clk`` cycles
     - One edge in five missed
     - Every edge
     - One stop a ``clk`` period over 15 ns, 15 and 12 stops
   * - 16 cycles into a core reset (``registers``, ``resets``)
     - The fabric has taken the reset before an access that must end with ERROR
     - +7.2 ns
     - +9.5 ns
     - 16 cycles and 3 ``fab_clk`` edges
   * - 40 cycles after a slot limit is written (every run that sets one)
     - The limit has crossed to the core, seen to take up to 23 ns, before the monitor bounds
       the pools with it
     - +19 ns
     - +27 ns
     - 40 cycles and 80 ns
   * - 100 or 300 cycles after a start, then a status scan (``mbist``, ``tck``, ``registers``)
     - Capture-DR inside the run
     - +464 ns, +263 ns
     - +647 ns, +387 ns
     - Kept
   * - 200 cycles after a start, then a STATUS read, TRST or a core reset (``mbist``, ``tck``)
     - The run under way, about 30 cycles after the scan, and still going at the read
     - +570 ns
     - +716 ns
     - Kept
   * - 20 or 40 cycles after a core reset ends, then a STATUS read (``registers``, ``mbist``)
     - The fabric sees the core running, 8 to 12 ns after ``rst_n`` rises
     - +16 ns, +29 ns
     - +18 ns, +39 ns
     - Kept

The ``resets`` run gives a fabric reset 300 cycles to bring ``SLOTS`` back to the core, which it
does 23 ns after the reset ends. The aborts wait 60 to 1,500 cycles after a TAP reset, and the
core takes the reset within 4 cycles. A start shows running within 31 cycles of its scan, well
inside the 400 cycles after which a poll takes it as refused. These waits are kept. The 100
cycles before a parked status scan in ``tck`` put its Capture-DR about 260 cycles into the run
at 1.25 ns and 310 at 1.0 ns, and the 1,500 cycles of a parked TCK outlast a run at any period.

Tests from the model check
--------------------------

Each counterexample of the protocol models is a test case:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - Stimulus and expected outcome
     - Run
   * - BIST start while a line write is open (M-1)
     - A line write's command at cycle N and the start reaching the core at N + 1 to N + 3,
       with a read riding on each later beat. Ready stays high on every beat, the start
       reports busy, and the write and reads complete.
     - ``mbist``
   * - Stray at the handshake edge (M-2)
     - A read allocated on ID x, and a stray R beat on ID x taken at the edge of that read's
       AR handshake. The stray is counted once, and the read returns its real data. The same
       with a stray B at a write's AW handshake edge.
     - ``errors``
   * - Slot store word met by the drain and an allocation
     - Read slot n completes at edge E, and a write is allocated write slot n in the next
       cycle, when the drain reads word n. Both records come back intact.
     - ``collisions``
   * - Append and pop on a one-entry list
     - The head's B (or last R beat) is matched in the cycle in which the next access on the
       same ID is allocated. The second access is matched to its own response.
     - ``collisions``
   * - Rider reservation
     - A device read waiting for an outstanding device write while a line write is accepted
       with three riding reads. Every beat is accepted and every request completes.
     - ``collisions``

Own scripts
===========

The project's own scripts cover what the sign-off command does not measure. Each was seen to
fail once on a planted fault, which the sign-off configuration records.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Check
     - What it checks
     - Planted fault
   * - Four-state reset run (``make check-reset-x``)
     - With TCK at 0 and TRST low through the release of ``fab_rst_n`` and then ``rst_n``, no
       X on any of the 11 control outputs once its own reset has acted (DR-06).
       ``l2_req_ready``, ``l2_ret_valid``, ``l2_wack_valid``, ``axi_awvalid``, ``axi_wvalid``,
       ``axi_arvalid``, ``axi_rready`` and ``axi_bready`` are checked from the third ``clk``
       edge, after the two synchronizer stages and the output register. ``ahb_hreadyout`` and
       ``ahb_hresp`` are checked from the first ``fab_clk`` edge, and ``tap_tdo`` from the fall
       of TRST. Runs on the RTL and the final routed netlist.
     - TDO without TRST; the AR output queue without its reset
   * - BIST through the TAP (``make check-bist``)
     - Reads the test-register description and builds its scans from it: every instruction
       code against its register's length and capture value, a clean BIST run on all 11
       macros, and four runs with coded sets of macros reading zeros, so that each fail bit is
       matched to its macro. On the RTL and the final routed netlist.
     - A stuck macro bit; a wrong status code in the description; two fail bits swapped
   * - Scan shift (``make check-scan``)
     - A pattern shifted through every chain of the final routed netlist, in the order of the chain
       description, comes out intact.
     - A chain one flip-flop short
   * - SLVT share (``make synth``, ``make check``, ``make check-slvt``)
     - SLVT cells are at most 25% of instances, in the synthesized, placed and final netlists
       of each grade.
     - Every regular cell of the final netlist made SLVT
   * - Busy BIST start (``make check-busy-start``)
     - The ``mbist`` run and the ``registers`` run with a stuck bit, on the RTL at the grade's
       core period: a start with four reads parked at the slave is refused as busy, leaves
       ``l2_req_ready`` alone and clears the results.
     - A start accepted with slots in use
   * - Register-file monitors (``make check-monitors``)
     - The ``mbist``, ``tck`` and ``resets`` runs with a monitor on each register file: March
       C- order in BIST runs, and port clocks on every edge in scan mode (above).
     - Writes in March C-'s last element; clock gates closed in scan mode
   * - Floorplan and scan targets (``make check-floorplan``)
     - Utilization, keep-outs, pin sides, macro orientation, chain balance and routing layers
       of the placed design.
     - A turned reorder-buffer macro
   * - Chain description (``make handoff-chains``)
     - Each link of each chain, as the description gives it, exists in the final netlist
       through any buffers and inverters, with the clock of each flip-flop traced to its port.
     - Two chain links crossed
   * - Hand-off constraints (``make check-sdc``)
     - Each mode's self-contained SDC reads back in a fresh timing session against the final
       netlist without a message.
     - A misspelt port
   * - Timing models (``make check-models``)
     - Each model's port setup and hold against the routed block's own timing at its corner,
       within 2 ps optimistic and 10 ps pessimistic.
     - A hold arc made 30 ps optimistic
   * - Abstract (``make check-abstract``)
     - Size, pins, pin layers and edges, and blocked layers of the abstract against the final
       DEF and GDS.
     - A pin moved to M3
   * - TRST release (``make check-trst``)
     - In each mode at the slow and fast corners, on the routed netlist with its parasitics,
       every set and clear pin that ``tap_trst_n`` reaches (53) has a recovery and a removal
       check against TCK with a finite slack. The slacks themselves are the sign-off's. The
       two-cycle recovery of the TDO flip-flop rests on an assertion in the TAP controller that
       Test-Logic-Reset leads only to itself or to Run-Test/Idle, which the ``tck`` and
       ``mbist`` runs fail when Test-Logic-Reset is made to lead to Shift-DR.
     - TRST bounded by a maximum delay with no hold check, as an asynchronous input

Each own simulation runs at the grade's core period and prints it: the four-state reset run
and BIST through the TAP take it as ``+period_ns`` and fail without it, the monitor runs and the
workload behind the IR figures pass it to the testbench, and the scan shift prints its 10 ns
shift period.

The 1 GHz grade
===============

Every check above and the sign-off command run for each grade, ``make signoff
GRADE=idmap_1g`` for the 1 GHz one, with the testbench at ``+period_ns=1.0``. The RTL is one for
both grades, so coverage and mutants in CI run at 800 MHz alone, while CI runs the bench at both
periods.

The testbench passes every run at 1.0 ns as it does at 1.25 ns, in the sign-off command and in
the project's simulator, since its waits across clocks no longer rest on the core period (Waits
and their margins). Release 1.1 was built with the bench before that change, whose start with slots
in use ran at 1.0 ns and failed the ``mbist`` and ``registers`` runs, so that build left the
grade's bench, gate-level runs, coverage, mutants and the own monitor check open. The own
monitor check passes its three runs at 1.0 ns, and each of its two planted faults turns that
into a fail (``mbist`` and ``tck`` for writes in the last element, ``resets`` for clock gates
closed in scan mode). In the release 1.1.1 build the
sign-off command passed the bench, the gate-level runs on both netlists and coverage at 1.0 ns,
and its faults check passed all 14 planted faults at that period.

The own timing-model check failed at 1 GHz in release 1.1 on 8 of its 8,414 arcs, input hold
arcs 10.9 to 16.2 ps more pessimistic than the routed block. The layout tool timed one AO32 cell
on those paths, with two inputs on one net, as switching together, which the sign-off timer does
not. The models are now written with such inputs timed one by one, and every arc of both grades
lies within 1.5 ps of the routed block, none more than 0.2 ps optimistic (Timing models and the
sign-off timer, in the run records).

Sign-off
========

The sign-off command checks the testbench on RTL and netlists, coverage, mutants,
equivalence, clock-domain crossings,
timing in every mode at SS and FF with extracted parasitics, port budgets, electrical rules,
the layout, the power grid and static IR drop, and DRC and LVS. The timing reports cover
DR-10 (``tap_tdo``), DR-11 (no path from an AXI ready to ``l2_req_ready``) and DR-13
(``axi_wdata``). The power run on the ``workload`` window covers DR-12.

CI runs the testbench through the sign-off command at both periods, and for each grade the flow through
placement, the equivalence check of the placed netlist, the early sign-off check of the placed
design, and the floorplan and SLVT checks. ``make signoff`` rebuilds the final layout from a clean
checkout and runs the whole sign-off with the own scripts.

Mutants and coverage
--------------------

The sign-off command draws mutants of the RTL from the first landing whose testbench passes,
and reruns the bench against each. The bench must catch 26 of 30 drawn over all modules and
14 of 20 drawn in control logic. A mutant counts as caught when some output differs in some
cycle, valid or not, which is why the bench checks idle values and ready behaviour as well as
transactions. A survivor is answered with a better test, never with a change to the design.

On the current RTL the bench catches 24 of 30 mutants over all modules and 20 of 20 in control
logic. One more mutant in each draw was proved equivalent and replaced. The mutant check takes
about 12 minutes on four threads. Two parts of the runs catch mutants that the rest of the bench
misses:

* The starts refused with ``clk`` at 80 and 320 ns in ``tck`` catch a status request that
  toggles on every TCK edge (``tap_controller.sv`` 261). A core clock whose period is an even
  number of TCK periods then samples the request at the same level every time, so the core
  never answers, and MBIST_STATUS still reads the last run's done and pass (000c) after ten
  polls.
* The line reads in every read slot in ``errors`` catch the error flag of one of the 128
  per-slot copies stuck at 0 (``drain.sv`` 338), whichever slot it is. ``backpressure`` catches
  it only in the slots that its 120 device reads use.

The figure misses the bar by two, and the item stands on the pending list. Each of the six
survivors changes no output that the interface specification defines, so 24 of 30 is the most
that a better test can reach on this draw. The reasons below come from the RTL and are not
proved. Each survivor was also made by hand in a copy of the RTL and run through all 12 runs at
1.25 ns with a probe bound to the block's outputs, which the committed bench does not contain.
No output changed in any cycle except where the table says.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Survivor
     - Why no test at the ports sees it
   * - ``control_regs.sv`` 269: the register-read select loaded in every fabric cycle
     - The select then follows the address of the last AHB transfer. A read starts its request
       while the bus is stalled in its wait states, and the core samples the select before the
       read can end, so an answered read always returns its own register. The select moves under
       a request only after its read has ended by a time-out or a fabric reset, and that answer
       is dropped. The mutant breaks only the crossing rule (held while request or acknowledge
       is high), which matters for metastability and not in zero-delay simulation.
   * - ``clock_gate.sv`` 9: the test enable of the R intake's burst-state gate 8 stuck at 1
     - The gate is always open. Every register behind it keeps its own load condition and
       reset, so only power changes.
   * - ``slot_pool.sv`` 91: the write pool's refill request stuck at 1
     - The free map's gates open in every cycle. A map entry still changes only when a refill
       takes it or its slot is freed, so only power changes.
   * - ``mbist.sv`` 248: the finish count's compare inverted for the hold register alone
     - The hold register falls in the first FINISH cycle instead of the fourth. The intake is
       held by the hold or the running flag, and the running flag is high through FINISH and
       falls in the same cycle as before, so ``l2_req_ready`` does not change. The sequencer's
       clock gate is open through FINISH anyway.
   * - ``tap_controller.sv`` 201: the settle not restarted by a Test-Logic-Reset from TMS
     - After such a reset the TAP may release its reset flag on the edge that leaves
       Test-Logic-Reset instead of three edges later, and ask for a status two edges sooner. The
       flag is still released only on the core's acknowledge, and a start launches only once the
       core has seen the flag fall, so no start and no abort changes. Only the phase of the
       status handshake moves. In the probe run this changed which of two values MBIST_STATUS
       read just after TRST with ``clk`` stopped, 0 or the running status from before the stop.
       The testbench accepts either, because TRST clears the TAP's copy and the core can't
       answer until ``clk`` runs.
   * - ``tap_controller.sv`` 198: the settle one edge shorter
     - The TAP then reads its acknowledge synchronizers from the second edge after the one that
       leaves Test-Logic-Reset instead of the third. Both synchronizer stages have been loaded after the reset by then,
       so no sample from before TCK stopped is used, and the reset flag and the status copy
       change at most one edge sooner.

The runs cover 99.8% of the RTL's lines (928 of 930) and 98.6% of its branches (477 of 484),
measured by the sign-off command at 1.25 ns.

Protocol model check
====================

``make model`` runs both Murphi models outside CI, in under six minutes on two threads. The
specification describes what they check, what they found and what they leave out. The seeded
faults below show that each model can fail:

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Seeded fault
     - Found as
     - Model
   * - Device read allocated while a device write is outstanding
     - device access out of issue order
     - message
   * - Stray decision without the issued test
     - stray taken for a read
     - message
   * - W waits for the AW handshake
     - deadlock, against the in-order slave
     - message
   * - BIST run with slots in use
     - staged write data overwritten
     - message
   * - No room reserved for riding reads
     - command queue overflow, at four requests in flight
     - message
   * - Issued state set at the handshake edge itself
     - stray taken for a read
     - pipeline
   * - Pop and append on a one-entry list losing the append
     - list differs from issue order
     - pipeline
   * - Slot store write not held back on a read of its word
     - word read and written in one cycle
     - pipeline

The models leave error responses, resets, starvation and the full sizes to the testbench.

Revision A1
===========

Revision A1 added the read time-out of the interface specification (Read time-out). In release
1.2 its changes to the RTL, the reference model and the testbench were patches to A0's sources,
applied to a copy at build time. Since revision B0 the time-out is in the RTL, and the testbench
and reference model are A1's as released. The cases below are A1's additions to the testbench.

Testbench cases
---------------

A1's testbench keeps every case of A0's with its expectation. None of them holds a read for
1,024 cycles: the longest wait, a read after a fabric reset with ``clk`` at 320 ns, is at most
9 x 320 + 9 x 5 = 2,925 ns, or 585 cycles. The ``registers`` run adds the cases below at its end.
The bench's AHB-Lite master counts the cycles in which ``ahb_hreadyout`` is low, so a read that
times out must show exactly 1,025, the 1,024 wait states and the ERROR response's first cycle.
The reference model holds the time-out, the 2 MHz bound and the longest wait of 9 ``clk`` and
9 ``fab_clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Expected
   * - READ_LINES read with ``clk`` stopped low, then WRITE_LINES once ``clk`` runs
     - ERROR after 1,024 wait states, then WRITE_LINES with its own value, not the late
       READ_LINES answer
   * - The same with ``clk`` stopped high, and 40 ``fab_clk`` cycles for the late handshake
       to end before a DEVICE_READS read
     - ERROR, then DEVICE_READS with its own value
   * - READ_LINES, DEVICE_READS and STATUS with ``clk`` stopped, then WRITE_LINES once it runs
     - Three ERROR responses after 1,024 wait states each, then WRITE_LINES served, and every
       counter as the reference model has it
   * - ECO-02: read A times out with ``clk`` stopped, and ``clk`` restarts 32 to 1 ``fab_clk``
       cycles before read B's time-out, counted from B's address phase, one cycle later at
       each step. In B's last wait cycle ``clk`` drops to 80 ns. Read C follows B.
     - B served with its own DEVICE_READS value, or ERROR after 1,024 wait states. Once B has
       timed out at one restart, it times out at every later one, and the sweep must show
       both outcomes. C returns its own WRITE_LINES value at every step.
   * - ECO-04: a fabric reset at 63 points of a WRITE_LINES read with ``clk`` at 500 ns (every
       cycle of the first 40, then every 16th up to 408), and a READ_LINES read in the first
       cycle after each reset
     - Every READ_LINES read served with its own value. The longest wait must exceed the
       model's 9 x 500 + 9 x 5 ns less two ``clk`` periods (709 cycles), which shows that the
       sweep met a request in flight at its worst.
   * - ECO-04 with ``clk`` stopped: a fabric reset 4 cycles into a read, then READ_LINES in
       the first cycle after it, and again once ``clk`` runs
     - ERROR after 1,024 wait states, then served

The ECO-02 sweep drops ``clk`` to 80 ns in B's last wait cycle because the bench's master does
not pipeline a transfer behind an ERROR response. With ``clk`` at its own period, a request
started at B's time-out would end within three ``fab_clk`` cycles, before the master presents
C, and its answer would be lost unseen. At 80 ns it is still in flight when C begins, so C
returns B's register if the time-out cycle starts a request. Whether the sweep reaches each of
B's last 16 cycles can't be seen at the ports. A simulation of the sweep with a probe on the
slave's handshake, which the committed bench does not contain, put the end of A's handshake at
each cycle from 28 cycles before B's time-out to the time-out itself, and after it, at both
core periods. The bench itself asserts that B is served at the early restarts and times out at
the late ones.

Planted faults
--------------

A1's configurations (``signoff/idmap_a1.toml``, ``signoff/idmap_1g_a1.toml``) plant two faults
in the patched copy, and each must fail the bench. Each was shown on a copy of the project with
the fault planted, by the testbench of the sign-off command at 1.25 ns:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Fault
     - Change
     - Result
   * - ``a1_timeout_disabled``
     - The time-out never fires.
     - ``registers`` fails, held at the first read with ``clk`` stopped until its 3 ms
       watchdog. 16 of 17 items pass.
   * - ``a1_start_in_timeout``
     - ``read_start`` is not blocked in a time-out cycle.
     - ``registers`` fails in the ECO-02 sweep with ``clk`` restarted 3 cycles before B's
       time-out, where C returns B's DEVICE_READS value (0000000c) with OKAY. 16 of 17 items
       pass.

The same copy without a fault passes all 17 items (``make a1-bench-only``).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - A0 (``make bench``, each grade)
     - A1 (``make a1-bench``, each grade)
   * - Testbench items
     - 17 of 17 at 1.25 and 1.0 ns
     - 17 of 17 at 1.25 and 1.0 ns
   * - Simulated time of ``registers``
     - 1.21 ms
     - 1.98 ms at 1.25 ns, 1.97 ms at 1.0 ns (watchdog 3 ms)
   * - Coverage, lines and branches
     - 99.8% and 99.8%
     - 99.8% and 99.8% at both periods
   * - Mutants over all modules (26 of 30 asked)
     - 23 of 30 at both periods
     - 23 of 30 at both periods
   * - Mutants in control logic (14 of 20 asked)
     - 20 of 20 at both periods
     - 20 of 20 at both periods

The A1 figures come from ``make a1-bench GRADE=idmap`` and ``make a1-bench GRADE=idmap_1g`` on
commit c4f2ad1, and the A0 figures from the release 1.1.1 build. A1's draw equals A0's, with the
register-read select at its new line, and no mutant falls in the time-out logic. Every verdict
is A0's but one: the core side's request synchronizer stuck at 0, which hung the bench in A0,
now fails a run, since the read ends with ERROR. The seven survivors are A0's, for the reasons
given under Mutants and coverage. The mutant bar is therefore missed in A1 as in A0, and the
item stands on the pending list for both A1 configurations. With those rows a second
``make a1-bench GRADE=idmap`` ends with the mutant check open and the same figures.
``make bench-only`` passed A0's testbench on the unchanged RTL after these runs, 17 of 17 at
1.25 ns.

Since the draw missed the new logic, a second draw was made at 1.25 ns for review
(``--seed 2``, mutants alone). It caught 25 of 30 over all modules and 16 of 20 in control
logic, and its one mutant in the time-out logic, ``read_timeout`` inverted, failed the
``latency`` run. Its survivors all lie in A0's logic, which the two revisions share: the R
intake's burst flags after a core reset and its popped ID, a staging count's reset value, the
reorder buffer's beat select and the slot-limit synchronizer.

Weaknesses
----------

* The sign-off draw places no mutant in the time-out logic, and the review draw one, so
  mainly the two planted faults and the cases above show that the bench sees it. A mutant that
  drops ``fab_rst_n`` from the counter's clear would change nothing at the ports, since a
  fabric reset also clears the read's wait and the counter clears one cycle later.
* The ECO-02 sweep depends on the 80 ns drop. At full speed, only a pipelined master would
  catch a request started in a time-out cycle.
* The ECO-04 sweep starts each cut read just after a ``clk`` edge and does not sweep the phase
  of the request against ``clk``. Its longest wait, 898 cycles at 500 ns, lies within 11 cycles
  of the derived bound of 909.
* A1's testbench runs in the sign-off command's simulator: on the RTL, and in A1's whole
  sign-off on A1's synthesized and final netlists, where its gate-level runs pass 24 of 24 and
  its faults check 18 of 18 in both grades (the record of release 1.2). It has not run in the
  four-state simulator; on A1's final netlists that simulator runs only the scan shift and the
  memory BIST through the TAP.

What is not yet run
===================

The rider reservation at four requests in flight was checked by a single model run that
``make model`` does not repeat. The TAP handshakes are checked in zero-delay simulation only;
their synchronizers' behaviour under metastability is argued, not simulated.

Revision B0: clock gates
========================

Revision B0 adds 168 clock gates on ``clk`` that clock 8,115 of the 9,257 registers. A gate
never decides a value, because each register keeps its own load condition and reset. Two own
checks hold that rule, since the testbench and the netlist equivalence can't: a gate with a
narrow enable is in both sides of the netlist proof, and the bench misses some such faults
(design review PR-03).

Closed gate check
-----------------

``make check-gates`` elaborates the RTL with Yosys, lists the flip-flops behind every
``clock_gate`` (``scripts/gate_registers.py``) and binds a check to each of them from outside the
bench (``scripts/gate_check.sv``). It runs the RTL with every gate taken as a wire, so each
register is clocked as in A1, and at each edge at which the gate's enable and test enable are both
low it requires the register's value after the edge to equal its value before it. Every run of
the testbench (12 runs) runs at 1.25 ns and at 1.0 ns. A run passes when its last bench
line is ``BENCH PASS``, no ``GATE FAIL`` is printed and its summary counts no change while closed.
A missing summary, a crash or an empty register list fails the check. ``make signoff`` runs it.

In scan mode the core reset bypasses its synchronizer, while the gates' reset term stays on the
synchronizer's last flip-flop (design review PR-01). For the two edges after ``rst_n`` changes in
scan mode, a register may therefore take its reset behind a closed gate in this check, and in
silicon it takes it two edges later, when the gate opens on the synchronized reset. The check
counts those edges apart and does not judge them. They occur only in the ``resets`` run, which
drives traffic and resets in scan mode (3,433 edges of registers). A tester that pulses
``rst_n`` for fewer than three ``clk`` cycles in scan mode with ``scan_en`` low leaves the gated
registers unreset.

All 24 runs passed on revision B1's RTL and bench (``make check-gates`` in the release build of
1.3.1), with 3.5 to 256 million closed register edges a run.
The planted fault ``gate_without_reset`` takes ``!gate_rst_n`` out of the read response's burst
state gates. The testbench still passes with it, and the check then fails all 24 runs, with 192
changes while closed in each run (``beat_count`` cleared by the first reset while its gate is
closed) and 193 in ``resets``, whose extra one is the core reset in mid-burst of PR-03.

RTL equivalence with A1
-----------------------

``make rtl-equivalence`` proves B0's RTL (``rtl/`` of commit 05e5ac0), each gate taken as a wire,
equal to A1's RTL (``rtl/`` of commit c7986fa) register by register with Yosys. The run record
gives its result. The proof sees no enable, so it catches a register that leaves its load
condition to its gate, and the closed gate check catches a narrow enable. Revision B1 changes
behaviour at the ports, so the proof is not repeated for it. B1's rewrite of the arrays that
several gates write into per-entry registers was proved module by module against the RTL before it, gates
as wires and every flip-flop paired, with each register on the same gate output (the run record
of revision B1).

Mutants in the gating logic
---------------------------

On B0's RTL the sign-off command's draw caught 22 of 30 mutants over all modules and 18 of 20 in
control logic. Three survivors are in the gates' enables: a test enable stuck at 1, and the free
map's and the intake stage's request terms stuck at 1. Each holds a gate open more often, which
changes power and no register value, so neither the testbench nor the closed gate check can see
it, and no own check covers it. The survivors on the current RTL and their reasons are given
under Mutants and coverage.


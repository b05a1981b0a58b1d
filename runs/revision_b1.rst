Revision B1: repair of B0
=========================

Revision B1 is B0 with three faults mended in the RTL and the constraints, laid out anew in both
grades. Each grade was built with ``make route`` from the commits of this record (8 threads),
its own checks were run step by step as ``make signoff`` runs them, and the whole sign-off ran
with ``--record`` (``make signoff-run SIGNOFF_CORES=10 SIGNOFF_ARGS=--record``), one grade after
the other.

B responses held back
---------------------

``axi_bready`` stayed low for up to about ``SLOTS`` cycles in two cases. The drain picks in
every cycle while device reads of several cores are due, since a device read has one beat, and
each pick took the slot store's only read port from the queue of matched B responses. The B
intake also held ``axi_bready`` low while error or stray events were owed to the counters, which
took one merged event a cycle, so a stream of R error events never let an owed B event drain.

The drain now gives the read port to a full B queue in the cycle after one of its picks. Only
back-to-back picks, which follow device reads alone, can starve the queue, and a pick after a
line's last beat never waits, so lines still leave back to back. The first trial yielded
whenever the queue was full; it left a bubble between lines that the ordering run's bubble check
found at both periods, and was replaced. The R and B channels now send their events to the
counters apart, and ERRORS and STRAYS add both in one cycle, so the B intake no longer waits
for the counters. An exhaustive search of the B intake's state (queue count, taken response,
ready, and the drain's picks, with any ``axi_bvalid`` and match) gives at most three cycles of
``axi_bready`` low outside a core reset and BIST, the figure that the interface specification
now states. After a device read the drain may leave one return cycle idle, and the bench's
bubble check allows that one cycle after a single-beat return.

BIST start during a core reset
------------------------------

The BIST start acknowledge had no reset and followed the TAP's request during a core reset,
while the sequencer's reset dropped the start, so the TAP saw its handshake end and the start was
lost. The acknowledge may now fall but not rise during a core reset, so the start waits and is
served once the core leaves reset. The registered slot check leaves reset at 'free', the state
that the reset gives, so that start runs. The other requests that the core acknowledges during
its reset were read in the RTL: a status request is answered with the reset values, a
Test-Logic-Reset finds the sequencer already cleared, a core-register read ends with ERROR, and
a slot limit taken then is sent again, because the core asks for it when it leaves reset. The
interface specification's Where requests meet gives each.

TRST release
------------

The constraints bounded ``tap_trst_n`` by a maximum delay with no hold check, on the unstated
ground that TMS holds the TAP in Test-Logic-Reset, so no mode checked the release against TCK.
It now has the budget of TMS and TDI, 0 to 10 ns from a rising edge of TCK, and the 52
rising-edge TAP flip-flops get recovery and removal checks in every mode. The falling-edge TDO
flip-flop may leave reset at either falling edge after the window and loads its reset value at
both, so its recovery is checked one cycle later, backed by an assertion that Test-Logic-Reset
leads only to itself or to Run-Test/Idle (the ``tck`` and ``mbist`` runs fail it when
Test-Logic-Reset is made to lead to Shift-DR). The first choice, a window of 5 ns after a
falling edge, failed the sign-off's ``sdc`` check, whose budget for ``tap_*`` inputs is 0 to
10 ns. The crossing entry for TRST was removed after a crossings run passed without it.

Other changes in B1
-------------------

* The four-state reset check watches all eleven control outputs, each from the edge at which
  its own reset acts.
* Every register array written from several gated clocks is one register per entry in its
  generate block, so the sign-off's RTL reader lowers it. Each changed module was proved equal
  to its previous RTL with Yosys, gates as wires and every flip-flop paired by name, and every
  register was found on the same gate output (drain 1,832 points, write staging 2,419, R intake
  676, request intake 779, issue queues 2,245, control port 522, slot store 803). The proof
  scripts were run from the build folder and are not kept in the repository.
* Each spare module's clock gate has its clock pin on ``clk``, so the tree builder hangs it on
  an ungated leaf beside the module. The scan checks count a gate with no load as a spare.
* The bench parks a read in every slot and answers it with SLVERR, and makes BIST starts that
  are refused with a slow core clock.

Tests before and after
----------------------

Each run below was made on B0's RTL as released (commit 841403f) and on B1's, at 1.25 and
1.0 ns, in the sign-off command's bench and in the project's simulator.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run or check
     - B0
     - B1
   * - ``backpressure``, device reads with OKAY
     - ``axi_bready`` low 118 cycles
     - 3 cycles
   * - ``backpressure``, device reads and B with SLVERR
     - 118 cycles
     - 3 cycles
   * - ``backpressure``, stray R and B one a cycle
     - 10 cycles
     - 3 cycles at most
   * - ``backpressure``, line reads ahead of device reads
     - 89 cycles
     - 3 cycles
   * - ``bist_in_reset``
     - MBIST_STATUS 0000 at all 40 polls
     - 000c at the first poll (done, pass)
   * - ``make check-trst``, old and new constraints on one layout
     - 53 pins without recovery or removal checks, 0 of 8 sessions
     - PASS 8 of 8
   * - Four-state reset run, planted fault ``ar_queue_without_reset``
     - PASS printed (three outputs watched)
     - ``reset_x: FAIL axi_arvalid unknown at 88 of 88 checks``
   * - Sign-off ``rtl``
     - can't read the arrays ($mem_v2)
     - see below
   * - Sign-off ``mutants``, all modules
     - 22 of 30
     - 24 of 30

Layout and sign-off
-------------------

Both layouts closed with no router violation. The whole sign-off of each grade ended with
SIGNOFF OPEN, every check passed but the mutant score, which stands on the pending list. The
800 MHz grade's run took 2,080 s at ``-j 10`` while CI ran beside it, and the 1 GHz grade's
about 55 minutes after it.

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 1214 s
   PASS  slack        96 of 96 items passed, 531 s
   PASS  clocks       44 of 44 items passed, 1882 s
   PASS  sdc          40 of 40 items passed, 1885 s
   OPEN  mutants      1 of 2 items passed, 1973 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  faults       22 of 22 items passed, 872 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN idmap (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, record

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 934 s
   PASS  slack        96 of 96 items passed, 484 s
   PASS  clocks       44 of 44 items passed, 2051 s
   PASS  sdc          40 of 40 items passed, 2053 s
   OPEN  mutants      1 of 2 items passed, 2080 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  faults       22 of 22 items passed, 600 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN idmap_1g (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, record

The 1 GHz grade's setup margin is 9 ps thinner than B0's, on the east input ``axi_arready`` into
the AR queue's output register, whose budget of 625 ps outside leaves 375 ps inside; it meets.

.. list-table::
   :header-rows: 1

   * - Figure
     - 800 MHz B1
     - 800 MHz B0
     - 1 GHz B1
     - 1 GHz B0
   * - Worst setup, sign-off, every mode
     - +113.9 ps (func, capture and mbist at SS, ``axi_rvalid`` into the R data register)
     - +103.8 ps
     - +17.2 ps (func, capture and mbist at SS, ``axi_arready`` into the AR queue)
     - +26.2 ps
   * - Worst hold, sign-off
     - +13.7 ps (FF, every mode)
     - +13.0 ps
     - +10.6 ps (FF, every mode)
     - +12.2 ps
   * - TRST recovery and removal, worst (``make check-trst``)
     - +9,804.5 ps and +18.0 ps
     - not checked
     - +9,816.1 ps and +18.7 ps
     - not checked
   * - Port skew at SS
     - 19.9 ps
     - 10.6 ps
     - 17.0 ps
     - 25.5 ps
   * - Sign-off ``power_mw``
     - 14.954 mW
     - 14.845 mW
     - 18.829 mW
     - 18.326 mW
   * - Clock tree cells and wires (``make power-groups``)
     - 1.825 mW, 882 cells
     - 1.685 mW, 1,100 cells
     - 2.285 mW, 1,129 cells
     - 1.908 mW, 709 cells
   * - Hold buffers
     - 1,648, 0.364 mW
     - 1,796, 0.395 mW
     - 1,743, 0.435 mW
     - 1,434, 0.345 mW
   * - Spares, clock gates now on ``clk``
     - 0.011 mW
     - not reported
     - 0.014 mW
     - not reported
   * - Static IR drop at the workload
     - 1.20% (VSS)
     - 1.21%
     - 1.51% (VSS)
     - 1.51%
   * - Cells synthesized, final (SLVT)
     - 39,851, 46,941 (0.6%)
     - 39,665, 46,994 (1.5%)
     - 40,359, 47,557 (5.0%)
     - 40,199, 47,250 (4.9%)
   * - Scan lockups
     - 6
     - 10
     - 8
     - 8

The flow's own final figures were +109.5 ps setup and +14.0 ps hold at 800 MHz, and +18.4 ps
and +10.9 ps at 1 GHz. Every own check passed in both grades: the equivalence of the placed
netlist (EQUIVALENT), the floorplan and scan targets (14 of 14), the SLVT share, the spares, the
TRST release (8 of 8 sessions), the four-state reset run, BIST through the TAP, the scan shift
(9,732 bits, 190 gates held open, 41 spare gates left out), the register-file monitors, the
closed-gate check (24 runs), the hand-off views (sdc, 5 models and 8,424 arcs, abstract) and the
power groups (+0.32% and +1.00% against sign-off).

What failed or went unchecked
-----------------------------

* The mutant score stays open, 24 of 30 over all modules against 26. The six survivors are
  reasoned in the verification plan, not proved; the sign-off's prover tried each and hit its
  time limit.
* On the first B1 layout three own checks failed on the design change itself and were mended in
  the checks: the floorplan check and the scan shift run took the spare gates, now clocked and
  with nothing behind them, for gates of flip-flops, and the floorplan check's trace from each
  gate's test enable back to ``scan_en`` stopped at a ``CKINVDCx20`` pair that placement repair
  had put on the test-enable tree. Both checks pass on B1, and ``gate_test_enable_low`` still
  fails the shift run (3,041 of 9,732 bits wrong).
* ``make rtl-equivalence`` was not run for B1, whose RTL differs from A1's at the ports. It
  now reads B0's RTL from commit 05e5ac0 and stays B0's record.
* The module proofs of the per-entry rewrite ran from scripts in the build folder, which are not
  kept; their results are given above.
* Both sign-offs ran in the working build of the commits named here, not on fresh clones; CI ran
  on a clean clone of commit 76f204f at the same time.

# idmap: transaction-ID mapper and read reorder buffer

`idmap` sits between the L2 of an eight-core cluster and the AXI4 interconnect. It takes line
requests from the L2 on its west edge, gives each one an AXI ID and a slot, and issues it on an
AXI4 master with 6-bit IDs on its east edge. Read data waits in a reorder buffer of eight
two-port register files and goes back to each core in that core's issue order, a whole line at a
time. Writes are acknowledged when their B response arrives. An AHB-Lite port on the fabric clock
holds the slot limit, status and event counters, and an IEEE 1149.1 TAP starts a March C- memory
BIST of all eleven macros. The block is built flat in ASAP7 for 800 MHz, with full scan.

![The placed block: reorder buffer along the north edge, slot store and write staging along the south edge](runs/idmap_placed.png)

The routed layout, signal wires on M2 to M7 ([runs/idmap_routed.png](runs/idmap_routed.png)), is
committed beside it.

## Release 1.0

Version 1.0 is commit f61c046, tagged `v1.0`. A clean checkout of it, built and judged by
`make signoff` alone in 50 minutes, passed all twelve steps: the layout to GDS, equivalence, the
floorplan and scan targets, the four-state reset run, BIST through the TAP and the scan shift on
the routed netlist, the register-file monitors, the hand-off views and their checks, the
sign-off command and the IR figures ([runs/release_1.0.rst](runs/release_1.0.rst)).

- Closed: timing in every mode at SS, TT and FF, clocks, electrical rules, placement, routing,
  the power grid, IR drop, DRC, LVS, equivalence, crossings, the testbench on the RTL and both
  netlists, coverage, the planted faults and the record. Exit criterion 2 holds on the release
  build: every chain shifts and BIST passes on all eleven macros in simulation of the routed
  netlist through the TAP. The hand-off views of exit criterion 3 are delivered and checked.
- Open: the mutant score, 23 of 30 against 26. The sign-off command therefore ends with SIGNOFF
  OPEN, 30 checks passed, and `signoff run signoff/idmap.toml --release`, where nothing may stay
  open, ends with "SIGNOFF FAIL idmap (not signed off): 30 passed; failed: mutants". The block is
  **not signed off**, and the item stands in [signoff/pending](signoff/pending).
- Estimates: power and IR drop, since the macros are abstract views with typical-only timing.

The release record lists every check's line, the own checks' summaries, the status that the
TAP read for each macro and the checksums of the GDS, netlist and parasitics.

## Targets and results

The figures come from the release build of commit f61c046
([runs/release_1.0.rst](runs/release_1.0.rst)). All 143 figures of its sign-off report equal
those of the fourth whole sign-off run, on a fresh clone of commit 0d49572
([runs/signoff_whole.rst](runs/signoff_whole.rst)), except the bench's simulation time. The RTL
changed twice after its freeze at b8f8a85, for two clock-crossing faults that bench tests with a
stopped or slow core clock found ([runs/crossings_slow_clock.rst](runs/crossings_slow_clock.rst)).
The design is **not signed off**: the sign-off command ends with SIGNOFF OPEN, 30 checks passed,
because the mutant score is below its bar (23 of 30 against 26, after four rounds of tests; the
seven survivors and why no test at the ports sees them are in
[doc/verification.rst](doc/verification.rst)).

| Target | Specification | Measured |
|---|---|---|
| Core clock, setup | 800 MHz at SS 0.63 V 100 C, 5% OCV, 38 ps uncertainty | +84.0 ps worst slack over all modes (capture, SS) |
| Hold, SS and FF | 8 ps uncertainty | +12.2 ps worst slack (FF, every mode) |
| Other clocks | fabric 200 MHz, TCK 50 MHz, scan shift 100 MHz | met, 84 of 84 slack items in func, shift, capture and mbist |
| Port budgets | west 500 ps, east 625 ps, AHB-Lite and TAP half their periods | met, port skew 5.4 ps |
| Vt mix | SLVT at most 25% of instances | 0.7% of the placed netlist's instances |
| Outline | 1.3 wide by 1 tall, 54% utilization | 154.602 x 119.070 um (1.298), 18,408 um2 (goal at most 18,409), 54.0% at the floorplan, 57.2% in the final layout |
| Layers | signals on M1 to M7, supply on M8 and M9 | routing check passed, 0 router markers |
| Static IR drop | 3% at 1.25 times the peak workload (2.4% at the workload) | 1.38% (VSS) at the workload in sign-off, 1.84% at 1.25 times in the flow's analysis, estimates |
| Throughput, sustained run | 0.99 beats per cycle each way | 1.000 read, 1.000 write |
| Request to AR/AW | at most 4 cycles | 4 |
| Last R beat to first return beat | at most 6 cycles | 5 |
| Size | about 48,000 cells, an estimate | 39,390 synthesized at `SLOTS` = 128, the largest allowed; 45,352 in the final layout |
| Scan | 16 chains within 2 flops, lockups where a chain changes clock | 574 to 575 flops, 6 lockup latches; every chain shifts in simulation of the final netlist |
| Memory BIST | all 11 macros at speed through the TAP | passes on the final netlist, each fail bit matched to its macro; March C- order checked at each macro's pins in the own monitor check |
| DRC and LVS | no marker beyond a stock block's | 0 DRC markers, LVS 7 of 7 |
| Power, sustained run | (no limit) | 23.8 mW, an estimate |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.8% of branches |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 23 of 30 (open), 20 of 20 |

Power and IR drop rest on the register files' abstract and typical-only views, so they are
estimates. What is open stands in [signoff/pending](signoff/pending). Known weaknesses:

- The mutant bar (above) is missed; two of the survivors show only at the register files' pins,
  which the sign-off bench may not watch, and the own monitor check (`make check-monitors`)
  catches both. Four times the sign-off command's default time-outs (`patience`) decided none of
  the seven, since the proofs' CPU limits did not change with it.
- The clock crossings are checked in zero-delay simulation with the core clock stopped, slow and
  at speed; metastability is argued, not simulated.
- An ECO round's sign-off (`make eco-signoff`) leaves out the bench, gate-level simulation, power,
  IR drop and clock checks; no ECO was needed, so the hand-off is the routed layout itself.
- The layout uses a build-time copy of the 128x64 register file's abstract with its M4 supply
  bars trimmed to the span of its obstruction, since the kit's abstract puts them 24 nm from the
  signal pins and gave 1,482 router markers ([runs/macro_abstract.rst](runs/macro_abstract.rst)).
  Size, signal pins and obstructions are unchanged. A chip team must confirm with the macro's
  owner that the real macro keeps that clearance.
- No timing model is written for capture or BIST, and the models' delay arcs carry no OCV derate.
- Synthesis puts a tie cell on each constant macro pin, which could be shared.
- The protocol models run at reduced sizes (three and two requests in flight) and leave out error
  responses, resets and four-beat lines.
- The BIST hold before a run has no time-out, and a core-register read waits while the core clock
  is stopped; both rely on the core clock running.

## Using it

The test command, which CI runs, is

    make ci

It runs the testbench, coverage and mutants on the RTL, the flow through placement with scan
stitched, the equivalence proof of the placed netlist against the RTL, the early sign-off of the
placed design and the floorplan and scan check. `make signoff` rebuilds the layout from a clean
checkout to GDS and runs the own checks and the whole sign-off (`SIGNOFF_ARGS=--record` rewrites
runs/signoff.csv). `make handoff` builds the hand-off views in build/handoff: GDS, netlist,
parasitics, abstract, timing models (function at SS, TT and FF, scan shift at SS and FF), one
self-contained SDC a mode, the chain and test-register descriptions and the IR figures. The
small text views are committed in handoff/ and checked by `make check-handoff` and by the
sign-off command ([doc/integration.rst](doc/integration.rst), Hand-off views). `make eco` runs the ECO
stage on the routed database, `make eco-signoff` judges its result against the routed layout it
started from ([runs/eco.rst](runs/eco.rst)), and `make model` runs the protocol models.

The project needs the installed `signoff` command, which is its sign-off, and the four tools that
[tools/README.rst](tools/README.rst) names for synthesis, placement and routing, four-state
simulation and equivalence. The sign-off command brings its own open tools. The protocol models
need Debian's `rumur`.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, with its floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): ports, registers, and the outcome wherever requests meet.
- [doc/integration.rst](doc/integration.rst): what chip integration needs.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the test that covers each.
- [doc/verification.rst](doc/verification.rst): the test plan.
- [runs/runs.rst](runs/runs.rst): the table of runs and a record of each run that decided something.

## Folders

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file, with SRAMs, clock gates and synchronizers behind wrappers |
| models/ | behavioural models of the two register-file macros |
| model/ | the transaction-level reference model and the two protocol models |
| tb/ | the self-checking top-level testbench |
| constraints/ | the SDC of each mode (func, shift, capture, mbist) and of the flow |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, stream-out and ECO scripts |
| tools/ | everything that names the four tools |
| scripts/ | the project's own checks and their testbenches |
| signoff/ | the sign-off configurations (routed layout, ECO round, and the settings they share), the locked limits and the open items |
| tests/ | planted faults that show each own check failing |
| handoff/ | the committed text views of the hand-off, each naming its generator |
| runs/ | the runs table, run records and the layout picture |

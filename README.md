# idmap: transaction-ID mapper and read reorder buffer

`idmap` sits between the L2 of an eight-core cluster and the AXI4 interconnect. It takes line
requests from the L2 on its west edge, gives each one an AXI ID and a slot, and issues it on an
AXI4 master with 6-bit IDs on its east edge. Read data waits in a reorder buffer of eight
two-port register files and goes back to each core in that core's issue order, a whole line at a
time. Writes are acknowledged when their B response arrives. An AHB-Lite port on the fabric clock
holds the slot limit, status and event counters, and an IEEE 1149.1 TAP starts a March C- memory
BIST of all eleven macros. The block is built flat in ASAP7, with full scan, in two speed grades
from one RTL: `idmap` at 800 MHz and `idmap_1g` at 1 GHz.

![The placed block: reorder buffer along the north edge, slot store and write staging along the south edge](runs/idmap_placed.png)

The picture is the 800 MHz grade's placed layout. Its routed layout
([runs/idmap_routed.png](runs/idmap_routed.png)) and the 1 GHz grade's placed and routed layouts
([runs/idmap_1g_placed.png](runs/idmap_1g_placed.png),
[runs/idmap_1g_routed.png](runs/idmap_1g_routed.png)) are committed beside it.

## Release 1.3.1

Release 1.3.1 is revision B1 of both grades: B0 with three faults mended, in a new layout
([runs/revision_b1.rst](runs/revision_b1.rst)).

- `axi_bready` is low for at most three cycles at a time outside a core reset and BIST. A stream
  of device reads held it low for up to about `SLOTS` cycles, because the drain took the slot
  store's read port in every cycle, and so did a stream of R error events, because B waited for
  owed counter events. The drain now leaves the port to a full queue of B responses in the cycle
  after a pick, and ERRORS and STRAYS take an R and a B event in one cycle.
- A BIST start made during a core reset waits and runs once the core leaves reset. It was lost.
- The release of `tap_trst_n` is timed against TCK within the budget of TMS and TDI, with
  recovery and removal checks on every TAP flip-flop in every mode. It was bounded only by a
  maximum delay.

B1 also brings the four-state reset check to all eleven control outputs, makes every register
array that several clock gates write one register per entry (so the sign-off's RTL check now
reads the RTL and passes), puts each spare module's clock gate on an ungated `clk` leaf (so the
spares check passes), and adds bench runs (`backpressure`, `bist_in_reset`) and checks that fail
on B0's RTL and pass on B1's. The documents give the corrected reset count, the round trip as a
slot's life with the rate against the AXI latency, and the rules that were missing.

Each grade was built with `make route` from commit 76f204f, its own checks were run as
`make signoff` runs them, and the whole sign-off ran with `--record`, one grade after the other
([runs/revision_b1.rst](runs/revision_b1.rst)). Both end with SIGNOFF OPEN: every check passed
but the mutant score, which is on the pending list (24 of 30 over all modules against 26, 20 of
20 in control logic). Neither grade is **signed off**.

| Figure | 800 MHz B1 | 800 MHz B0 | 1 GHz B1 | 1 GHz B0 |
|---|---|---|---|---|
| Sign-off verdict | OPEN, 29 passed | FAIL, 27 passed | OPEN, 29 passed | FAIL, 27 passed |
| Worst setup, sign-off, every mode | +113.9 ps | +103.8 ps | +17.2 ps | +26.2 ps |
| Worst hold, sign-off (FF) | +13.7 ps | +13.0 ps | +10.6 ps | +12.2 ps |
| Port skew at SS (limit 62.5 and 50 ps) | 19.9 ps | 10.6 ps | 17.0 ps | 25.5 ps |
| Sign-off `power_mw`, sustained run (goal 20.1 and 25.6 mW) | 14.954 mW | 14.845 mW | 18.829 mW | 18.326 mW |
| Static IR drop at the workload (limit 2.4%) | 1.20% (VSS) | 1.21% | 1.51% (VSS) | 1.51% |
| Cells, synthesized | 39,851 | 39,665 | 40,359 | 40,199 |
| Cells, final layout (SLVT share) | 46,941 (0.6%) | 46,994 (1.5%) | 47,557 (5.0%) | 47,250 (4.9%) |
| Utilization at the floorplan, after placement | 54.5%, 57.0% | 54.5% | 54.8%, 57.2% | 54.7% |
| Clock tree cells, core tree latency at SS | 882, 377.6 ps | 1,100, 403.6 ps | 1,129, 343.8 ps | 709, 349.1 ps |
| Hold buffers | 1,648 | 1,796 | 1,743 | 1,434 |
| Scan chains | 16 of 574 to 575, 6 lockups | 10 lockups | 16 of 574 to 575, 8 lockups | 8 lockups |
| Coverage, lines and branches | 99.8%, 98.6% | passed | the same RTL | the same RTL |

The power of the 41 spare gates, now clocked, is 0.011 mW at 800 MHz (the spares group of
`make power-groups`). What stays open in 1.3.1:

- The mutant score, 24 of 30 against 26. The six survivors are reasoned, not proved: two hold a
  clock gate open, which changes power and no value, and four change nothing that the interface
  specification defines at the ports in any bench run ([tb/pending](tb/pending),
  [doc/verification.rst](doc/verification.rst), Mutants and coverage).
- `make rtl-equivalence` stays a record of B0: B1's RTL differs from A1's at the ports, so the
  proof that the clock gates change no behaviour is not repeated for B1. The closed-gate check
  (every bench run at both periods), the module-by-module proofs of the per-entry rewrite and the
  sign-off's RTL check stand for B1.
- Sizing recovery after routing was not done, since the power goal is met without it.

## Release 1.3

Release 1.3 is revision B0 of both grades: the RTL of revision A1, with the core-register read
time-out, and a new layout whose power on the sustained run is recovered by clock gating
([runs/revision_b0.rst](runs/revision_b0.rst)). 168 clock gates in the RTL clock 8,115 of the
9,257 registers. Each register keeps its own load condition and reset, so a gate only saves power;
the own closed-gate check holds that in every bench run at both periods, and the RTL with the
gates as wires is compared with A1's RTL by `make rtl-equivalence`. Revisions A0 and A1 are
rebuilt from release 1.2's commit, ebaca61, with `make signoff GRADE=...`.

For each grade `make signoff` on a fresh clone of commit 05e5ac0 built B0 and ran its own checks
and the whole sign-off, one grade's sign-off after the other
([runs/release_1.3.rst](runs/release_1.3.rst)). Both end with SIGNOFF FAIL, 27 checks passed, on
three checks: `rtl` (the check's reader can't lower the arrays that per-entry gated blocks write,
pending as a tool limit, with the netlist equivalence standing in), `faults` (own checks that
fail on B0's layout itself, below) and `record` (the recorded figures are still release 1.2's;
no `--record` run was made). The mutant score stays open. The power goal is met in both grades:
14.845 mW at 800 MHz (37% below A1) and 18.326 mW at 1 GHz (39% below A1). Timing closes in
every mode with more margin than 1.2 (+103.8 and +26.2 ps setup), and hold is positive at FF
(+13.0 and +12.2 ps). Neither grade is **signed off**.

| Figure | 800 MHz B0 | 800 MHz A1 | 1 GHz B0 | 1 GHz A1 |
|---|---|---|---|---|
| Sign-off `power_mw`, sustained run (goal 20.1 and 25.6 mW) | 14.845 mW | 23.72 mW | 18.326 mW | 30.16 mW |
| Clock tree cells and wires | 1.685 mW | 3.905 mW (B0 baseline) | 1.908 mW | 4.814 mW (B0 baseline) |
| Register clock pins | 1.479 mW | 8.309 mW | 1.849 mW | 10.383 mW |
| Registers' other power | 0.852 mW | 0.855 mW | 1.137 mW | 1.107 mW |
| Combinational logic | 3.552 mW | 3.492 mW | 4.504 mW | 4.381 mW |
| Hold buffers | 0.395 mW | 0.340 mW | 0.345 mW | 0.354 mW |
| Register files | 6.909 mW | 6.903 mW | 8.714 mW | 8.716 mW |
| Leakage | 0.018 mW | 0.011 mW | 0.042 mW | 0.024 mW |
| Worst setup, sign-off | +103.8 ps | +33.0 ps | +26.2 ps | +13.3 ps |
| Worst hold, sign-off | +13.0 ps | +13.4 ps | +12.2 ps | +12.9 ps |
| Cells, synthesized | 39,665 | 39,390 (A0) | 40,199 | 39,708 (A0) |
| Cells, final layout (SLVT share) | 46,994 (1.5%) | 45,553 (1.2%) | 47,250 (4.9%) | 46,261 (2.6%) |
| Utilization at placement | 54.5% | 54.0% | 54.7% | 54.3% |
| Clock tree cells, core tree latency at SS | 1,100, 403.6 ps | 300, 360.0 ps (B0 baseline) | 709, 349.1 ps | 421, 344.7 ps (B0 baseline) |
| Hold buffers | 1,796 | 2,024 (B0 baseline) | 1,434 | 1,647 (B0 baseline) |
| Scan chains | 16 of 574 to 575, 10 lockups | 574 to 576, 12 lockups | 16 of 574 to 575, 8 lockups | 574 to 576, 12 lockups |

The groups are the flow's power report of the final layout, which sums to within 0.3% (800 MHz)
and 0.9% (1 GHz) of sign-off's `power_mw` (`make power-groups`, in `make signoff`). The A1
columns of the power groups, the tree and the hold buffers are those of B0's baseline, A1's RTL
laid out with release 1.2's flow (commit ff2a849), whose power is within 0.1 mW of A1's at
800 MHz and 0.5 mW below it at 1 GHz. The figures of B0 come from `make signoff` on a fresh clone
of commit 05e5ac0 ([runs/release_1.3.rst](runs/release_1.3.rst)).

What 1.3 adds to 1.2:

- A1's read time-out in the RTL; the bench and reference model are A1's as released, and the
  head builds B0 alone.
- Clock gates on `clk` in the allocator's lists and slot pools, the write staging, the drain, the
  slot store, the responses, the intake and issue queues, the counters, the device order and the
  BIST sequencer, grouped by a shared registered enable. Their reset term comes from the core
  reset synchronizer's last stage ahead of its scan bypass, and their test enable is `scan_en`.
- Each gate starts at the centre of its registers; chains are ordered within a gate's branch
  first; setup is repaired with 15 ps of margin after global routing.
- Own checks: the closed-gate check with its planted fault, the RTL equivalence with A1, power by
  group with a planted fault, hold buffers by cause, path classes of the gate enables, and the
  spares' distance to an ungated leaf. One `ICGx1` joins every spare module.

What stays open in 1.3:

- `make check-spares` fails on the routed layouts of both grades: two modules in each lie 27 to
  39 um from the nearest ungated `clk` leaf, over the check's 25 um
  ([doc/integration.rst](doc/integration.rst), Clocks for new flip-flops).
- `make check-handoff` fails at 800 MHz on one port: the timing models put the setup of
  `axi_awready`, whose register is behind a clock gate, 2.1 to 5.7 ps above the routed block's at
  TT and FF, beyond the check's 2 ps. The 1 GHz grade's models pass.
- `make rtl-equivalence` passes on B0's RTL (1,374 registers, 9,268 flip-flops, 12,055 points
  proved, [runs/rtl_equivalence.rst](runs/rtl_equivalence.rst)) and has been seen to fail on a
  renamed list entry, but its run on a planted load-condition fault had not ended.
- The mutant score is 22 of 30 against 26, with 18 of 20 in control logic; three survivors only
  hold a gate open, which no check at the ports or on values can see (tb/pending).
- Sizing recovery after routing was not done, since the goal was met without it.
- In scan mode a reset pulse on `rst_n` shorter than three `clk` cycles with `scan_en` low leaves
  the gated registers unreset, because the gates open on the synchronized reset
  ([doc/verification.rst](doc/verification.rst), Closed gate check).

## Release 1.2

Version 1.2 is commit ebaca61: revision A0 (spare cells) and revision A1 (the
core-register read time-out, as a metal-only change on A0) of both grades. For each grade one
`make signoff SIGNOFF_ARGS=--release` on a fresh clone of that commit built A0 to GDS and A1
from A0's routed layout, ran the own checks of both, and then the whole sign-off of A0 and of A1
under the release bars, one grade after the other, in 89 and 74 minutes
([runs/release_1.2.rst](runs/release_1.2.rst)). CI passed 11 of 11 on a clean clone of the
commit before it and of one after it with the release record. Every check of all four runs passed but the
mutant score, which the release bars do not excuse and which stands on the pending list; every
own check passed. A0's GDS, DEF, netlist and parasitics came out byte for byte equal to those
of A0's landing (commit 104d907). Neither revision of either grade is **signed off**.

| Grade, revision | Verdict under the release bars | Checks passed | Worst setup | Worst hold |
|---|---|---|---|---|
| 800 MHz, A0 | SIGNOFF FAIL, on the mutants alone | 30, faults 15 of 15, record 21 of 21 | +27.8 ps | +13.4 ps |
| 800 MHz, A1 | SIGNOFF FAIL, on the mutants alone | 31, faults 18 of 18, record 21 of 21 | +33.0 ps | +13.4 ps |
| 1 GHz, A0 | SIGNOFF FAIL, on the mutants alone | 30, faults 15 of 15, record 21 of 21 | +14.6 ps | +13.0 ps |
| 1 GHz, A1 | SIGNOFF FAIL, on the mutants alone | 31, faults 18 of 18, record 21 of 21 | +13.3 ps | +12.9 ps |

What 1.2 adds to 1.1.1:

- 41 spare modules of 23 cells in each grade, 943 cells and 103.4 um2 (0.60% of the core), with
  every logic cell within 16.5 um of a free spare of each type.
- Revision A1: 89 (800 MHz) and 97 (1 GHz) spares used, 179 and 181 nets touched and rerouted,
  only M2 to M7 and V1 to V6 changed, no cell added, removed or moved, and 16 chains of 574 to
  576 flops with 12 lockups.
- A1's RTL, reference-model and testbench patches in eco/ (at ebaca61), its own sign-off configuration per
  grade with a `[frozen]` table, and its hand-off views in handoff/GRADE_a1.
- `make signoff` builds and judges A1 after A0.

## Release 1.2, revision A0: spare cells

Release 1.2 gives each grade two layouts. Revision A0 is the design of release 1.1.1 with spare
cells added to its layout, so that a late fix can be made on the metal masks alone; its RTL,
sign-off constraints and targets are those of 1.1.1. Revision A1, a metal-only change on A0's
routed database, follows.

- 41 spare modules of 23 cells (two scan flip-flops, a lockup latch, a hold buffer, buffers,
  inverters, gates and a half adder, with their own tie cells) stand on a grid of 18.8 by
  19.1 um, clear of the macros, their halos and the port strips. They take 943 cells and
  103.4 um2, 0.60% of the core, and every logic cell is within 16.5 um of a free spare of each
  type (`make check-spares`). Utilization of the final layout is 57.5% with the spares and 56.9%
  without at 800 MHz, and 57.9% and 57.3% at 1 GHz. The integration guide lists them
  ([doc/integration.rst](doc/integration.rst), Spare cells).
- Unused spare flip-flops have their clock tied and stay off the scan chains. Stitching and the
  scan checks leave out such a flip-flop, and only such a one.
- The flow repairs setup once more as scan capture sees it, and no longer times `rst_n` into the
  fabric's reset synchronizer for hold, a path that every sign-off mode exempts. The flow's hold
  report now ends positive in both grades.
- Each grade was judged by the whole sign-off command on a fresh clone of commit 104d907 with
  `--record`, one at a time, and then with `--release`
  ([runs/spares_a0.rst](runs/spares_a0.rst)). Both end as 1.1.1 did, with SIGNOFF OPEN on the
  mutant score alone (29 checks passed), and SIGNOFF FAIL on it alone under the release bars
  (30 passed, the record check among them). The project's own checks passed in both clones.
  Neither grade is **signed off**.

| Grade | Worst setup | Worst hold | 1.1.1 setup, hold |
|---|---|---|---|
| 800 MHz | +27.8 ps (capture, `rst_n` into the fabric's reset synchronizer, SS); +72.4 ps in func | +13.4 ps (FF) | +84.0 ps, +12.2 ps |
| 1 GHz | +14.6 ps (func, capture and mbist, `axi_bvalid` into the B ID register, SS) | +13.0 ps (FF) | +15.1 ps, +12.7 ps |

## Release 1.2, revision A1: core-register read time-out as a metal-only change

Revision A1 ends a core-register read that has waited 1,024 `fab_clk` cycles with the ERROR
response, so that a stopped core clock no longer hangs the fabric bus; below 2 MHz, or with
`clk` stopped, a read may end so ([doc/interface.rst](doc/interface.rst), Read time-out). A0's RTL, flow and settings stay as they are. The RTL, reference model and
testbench changes are patches in eco/ of commit ebaca61, which make applies to a copy there, and `make a1
GRADE=...` builds A1 from A0's routed database in `build/GRADE/a1`
([runs/revision_a1.rst](runs/revision_a1.rst)). A1 has its own sign-off configuration in each
grade (`signoff/idmap_a1.toml`, `signoff/idmap_1g_a1.toml`) with the grade's limits, a
`[frozen]` table that holds A0's cells, fill, ports, pins, outline and M8 and M9 supply mesh,
and goals of no cell added, removed or moved and no more nets rerouted than the stage touched.

| Grade | Spares used | Nets touched | Chains | Worst setup, hold |
|---|---|---|---|---|
| 800 MHz | 89 of 861 (10 flip-flops, 6 lockup latches, 73 gates and buffers) | 179 | 574 to 576 flops, 12 lockups | +33.0 ps, +13.4 ps |
| 1 GHz | 97 of 861 (10 flip-flops, 6 lockup latches, 81 gates and buffers) | 181 | 574 to 576 flops, 12 lockups | +13.3 ps, +12.9 ps |

The layout checks of A1's configurations (frozen, placement, routing, DRC, LVS, parasitics,
slack, electrical, equivalence, structure) and its gate-level runs pass in both grades, with
every untouched net's wires equal to A0's. A1's bench, coverage and mutants on the patched copy
give 17 of 17, 99.8% of lines and branches, and 23 of 30 with 20 of 20 in control logic at both
periods, the same as A0 ([doc/verification.rst](doc/verification.rst)). A1's whole sign-off in
each grade, on the release build, is in the release note above.

## Release 1.1.1

Version 1.1.1 is commit 3e2864d. Its RTL, constraints and layouts are those of
release 1.1, and each grade's netlist, parasitics, DEF and GDS came out byte for byte equal to
1.1's. Each grade was built and judged from a clean checkout by `make signoff`, then judged
against the release bars by `signoff run signoff/GRADE.toml --release` in the same checkout
([runs/release_1.1.1.rst](runs/release_1.1.1.rst)). What changed:

- The testbench's BIST start with slots in use parks four reads at the slave until the refusal
  has been read, and fails unless they are still outstanding then, so it holds at any core
  period. Its other waits across clocks were read for the same fault, and the TMS abort of the
  `mbist` run, which had tested no abort at 1.0 ns, was fixed with them
  ([doc/verification.rst](doc/verification.rst), Waits and their margins). A planted fault, a
  start accepted with slots in use, fails the `mbist` and `registers` runs at both periods
  (`make check-busy-start`), and CI runs the bench at both periods.
- The timing models time the inputs of a gate that carry one signal one by one, as the sign-off
  timer does, so every arc of both grades lies within 1.5 ps of the routed block
  ([runs/timing_models.rst](runs/timing_models.rst)). The models of both grades were written
  again.

Both grades now end the same way. Everything is closed except the mutant score, 23 of 30 against
26 with the same seven survivors at both periods, so the sign-off command ends with SIGNOFF OPEN
and the release bars with SIGNOFF FAIL on the mutants alone. Neither grade is **signed off**.

- 800 MHz grade: worst slacks +84.0 ps setup (capture, SS) and +12.2 ps hold (FF), as in 1.1.
- 1 GHz grade: worst slacks +15.1 ps setup and +12.7 ps hold, as in 1.1. The bench passes every
  run at 1.0 ns, and the gate-level runs, coverage (99.8% of lines and branches), the own monitor
  check, every planted fault and the timing models pass.

## Release 1.1

Version 1.1 is commit 9d20cce. It adds the 1 GHz grade beside the 800 MHz one.
Each grade was built and judged from a clean checkout of that commit by `make signoff`, and
judged against the release bars by `signoff run signoff/GRADE.toml --release` on a second clean
checkout; both GDS files came out byte for byte equal in the two checkouts
([runs/release_1.1.rst](runs/release_1.1.rst)). The RTL is unchanged, so the 800 MHz
grade's layout is the one of release 1.0, built again with the same DEF and netlist. What
changed for both grades: the core period of every constraint, own simulation and power view
comes from the grade, each grade builds into `build/GRADE` with its views in `handoff/GRADE`, the
SLVT share of the final netlist is counted in `make signoff`, the GDS is written without dates
so that two builds give the same file, and the open items stand in one list, tb/pending.

In that release the 800 MHz grade ended as in 1.0, open on the mutant score alone. The 1 GHz grade
closed timing at 1.0 ns (setup +15.1 ps, hold +12.7 ps) and every physical check by the
implementation alone, but ended open on the bench, coverage, mutants, gate-level runs and faults,
all from the bench's busy start at 1.0 ns, and on the own timing-model check. Release 1.1.1
closes all of these but the mutant score.

## Release 1.0

Version 1.0 is commit f61c046: the 800 MHz grade alone. A clean checkout of it,
built and judged by `make signoff` alone in 50 minutes, passed all twelve steps and ended with
SIGNOFF OPEN, 30 checks passed, the mutant score open
([runs/release_1.0.rst](runs/release_1.0.rst)).

## Targets and results, 800 MHz grade

This section and the next give release 1.2's revision A0. Revision B0's figures are in the
release 1.3 section above and its record.

The figures come from revision A0's whole sign-off with `--record` on a fresh clone of commit
104d907, and its own checks in the same clone ([runs/spares_a0.rst](runs/spares_a0.rst), which
also has the path classes). Rows that A0 did not change, such as the bench's figures, equal those
of 1.1.1 ([runs/release_1.1.1.rst](runs/release_1.1.1.rst)). Release 1.2's build of A0 gave the
same layout and figures ([runs/release_1.2.rst](runs/release_1.2.rst)); revision A1's figures
are in its section above.

| Target | Specification | Measured |
|---|---|---|
| Core clock, setup | 800 MHz at SS 0.63 V 100 C, 5% OCV, 38 ps uncertainty | +27.8 ps worst slack over all modes (capture, SS); +72.4 ps in func |
| Hold, SS and FF | 8 ps uncertainty | +13.4 ps worst slack (FF, every mode) |
| Other clocks | fabric 200 MHz, TCK 50 MHz, scan shift 100 MHz | met, 84 of 84 slack items in func, shift, capture and mbist |
| Port budgets | west 500 ps, east 625 ps, AHB-Lite and TAP half their periods | met, port skew 11.4 ps |
| Vt mix | SLVT at most 25% of instances | 0.7% of the placed netlist, 1.2% of the final netlist |
| Outline | 1.3 wide by 1 tall, 54% utilization | 154.602 x 119.070 um (1.298), 18,408 um2 (goal at most 18,409), 54.0% at the floorplan, 57.5% in the final layout with the spares, 56.9% without |
| Layers | signals on M1 to M7, supply on M8 and M9 | routing check passed, 0 router markers |
| Static IR drop | 3% at 1.25 times the peak workload (2.4% at the workload) | 1.37% (VSS) at the workload in sign-off, an estimate |
| Throughput, sustained run | 0.99 beats per cycle each way | 1.000 read, 1.000 write |
| Request to AR/AW | at most 4 cycles | 4 |
| Last R beat to first return beat | at most 6 cycles | 5 |
| Size | about 48,000 cells, an estimate | 39,390 synthesized at `SLOTS` = 128, the largest allowed; 45,553 in the final layout, 943 of them spares |
| Scan | 16 chains within 2 flops, lockups where a chain changes clock | 574 to 575 flops, 6 lockup latches; every chain shifts in simulation of the final netlist |
| Memory BIST | all 11 macros at speed through the TAP | passes on the final netlist, each fail bit matched to its macro; March C- order checked at each macro's pins in the own monitor check |
| DRC and LVS | no marker beyond a stock block's | 0 DRC markers, LVS 7 of 7 |
| Power, sustained run | (no limit) | 23.7 mW, an estimate |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.8% of branches |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 23 of 30 (open), 20 of 20 |

## Targets and results, 1 GHz grade

The figures come from revision A0's whole sign-off with `--record` on a fresh clone of commit
104d907, and its own checks in the same clone ([runs/spares_a0.rst](runs/spares_a0.rst)). The
placed timing and bench rows, which A0 did not change, come from 1.1.1's release build
([runs/release_1.1.1.rst](runs/release_1.1.1.rst), [runs/grade_1g_timing.rst](runs/grade_1g_timing.rst)).
Release 1.2's build of A0 gave the same layout and figures
([runs/release_1.2.rst](runs/release_1.2.rst)). Every target other than the core clock is the
800 MHz grade's.

| Target | Specification | Measured |
|---|---|---|
| Core clock, setup | 1 GHz at SS 0.63 V 100 C, 5% OCV, 38 ps uncertainty, in func, capture and mbist | +14.6 ps worst slack (`axi_bvalid` into the B ID register, func, capture and mbist, SS) |
| Hold, SS and FF | 8 ps uncertainty | +13.0 ps worst slack (FF, every mode) |
| Other clocks | fabric 200 MHz, TCK 50 MHz, scan shift 100 MHz | met, 84 of 84 slack items |
| Port budgets | west 500 ps, east 625 ps, AHB-Lite and TAP half their periods | met, port skew 6.5 ps |
| Placed timing | within about 5% of the period before routing | +52.6 ps at placement (flow figure) |
| Vt mix | SLVT at most 25% of instances | 4.8% of the placed netlist, 2.6% of the final netlist |
| Outline | the released one, 54% utilization | 154.602 x 119.070 um, 18,408 um2; 54.3% at the floorplan (0.3 points over, from 0.5% more synthesized area), 57.9% in the final layout with the spares, 57.3% without |
| Layers | signals on M1 to M7, supply on M8 and M9 | routing check passed, 0 router markers |
| Static IR drop | 3% at 1.25 times the peak workload (2.4% at the workload) | 1.73% (VSS) at the workload in sign-off, an estimate |
| Throughput, sustained run | 0.99 beats per cycle each way | 1.000 read, 1.000 write |
| Request to AR/AW | at most 4 cycles | 4 |
| Last R beat to first return beat | at most 6 cycles | 5 |
| Size | about 48,000 cells, an estimate | 39,708 synthesized; 46,261 in the final layout, 943 of them spares |
| Scan | 16 chains within 2 flops, lockups where a chain changes clock | 574 to 575 flops, 6 lockup latches; every chain shifts in simulation of the final netlist |
| Memory BIST | all 11 macros at speed through the TAP | passes at 1.0 ns on the final netlist, each fail bit matched to its macro |
| DRC and LVS | no marker beyond a stock block's | 0 DRC markers, LVS 7 of 7 |
| Power, sustained run | (no limit) | 30.1 mW, an estimate (macros 8.7 mW at 1.875 mW each when read and written every cycle) |
| Testbench | every run passes | 17 of 17 items on the RTL, 24 of 24 on the synthesized and final netlists |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.8% of branches |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 23 of 30 (open), 20 of 20; the draw and the seven survivors of the 800 MHz grade |

Power and IR drop rest on the register files' abstract and typical-only views, so they are
estimates. What is open stands in [tb/pending](tb/pending). Known weaknesses:

- The mutant bar is missed in both grades; two of the 800 MHz survivors show only at the
  register files' pins, which the sign-off bench may not watch, and the own monitor check
  (`make check-monitors`) catches both. Four times the sign-off command's default time-outs
  (`patience`) decided none of the seven, since the proofs' CPU limits did not change with it.
- The testbench's status scans during a BIST run rely on a run lasting about 780 core cycles
  against the 13 TCK periods a scan takes to reach Capture-DR, which holds down to a core period
  of about 0.4 ns; the clock-stop sweep of the `registers` run stops `clk` at each of its edges
  over the first 15 ns of a register read, about half of it
  ([doc/verification.rst](doc/verification.rst), Waits and their margins).
- The timing models, like the sign-off timer, time the inputs of a gate that carry one signal
  one by one. The layout tool reads such an AO32 arc on the paths from `axi_rid[3]`,
  `axi_rid[4]` and `ahb_hwdata[7]` up to 16 ps faster when its two inputs switch together
  ([runs/timing_models.rst](runs/timing_models.rst)).
- The 1 GHz grade's setup margin is thin (+14.6 ps) on the east inputs, whose outside budget of
  625 ps leaves 375 ps inside the block.
- In revision A0 the 800 MHz grade's worst setup path, `rst_n` into the fabric's reset
  synchronizer in scan capture, starts with three hold buffers that hold repair put on the
  `rst_n` input for the reset's hold paths into the core. It meets by 27.8 ps, against 84.0 ps in
  1.1.1 ([runs/spares_a0.rst](runs/spares_a0.rst)).
- Spare modules stand 18.8 by 19.1 um apart, so a logic cell can be up to 16.5 um from the
  nearest spare of a type, against the 15 um that the plan estimated, and they take 0.56% of the
  die against an estimate of under 0.5%.
- The clock crossings are checked in zero-delay simulation with the core clock stopped, slow and
  at speed; metastability is argued, not simulated.
- An ECO round's sign-off (`make eco-signoff`) leaves out the bench, gate-level simulation, power,
  IR drop and clock checks; no ECO was needed in either grade, so the hand-off is the routed
  layout itself.
- The layout uses a build-time copy of the 128x64 register file's abstract with its M4 supply
  bars trimmed to the span of its obstruction, since the kit's abstract puts them 24 nm from the
  signal pins and gave 1,482 router markers ([runs/macro_abstract.rst](runs/macro_abstract.rst)).
  Size, signal pins and obstructions are unchanged. A chip team must confirm with the macro's
  owner that the real macro keeps that clearance.
- No timing model is written for capture or BIST, and the models' delay arcs carry no OCV derate.
- Synthesis puts a tie cell on each constant macro pin, which could be shared.
- The protocol models run at reduced sizes (three and two requests in flight) and leave out error
  responses, resets and four-beat lines.
- The BIST hold before a run has no time-out. In revision A0 a core-register read waits while the
  core clock is stopped, and relies on it running; revision A1 ends such a read with ERROR after
  1,024 fabric cycles.
- Revision A1's testbench shows the time-out logic only through its own cases and two planted
  faults, since no mutant of the sign-off command's draw lands in it. Its ECO-02 sweep catches a
  start left unblocked only because it slows `clk` to 80 ns at the end of the second read's wait
  ([doc/verification.rst](doc/verification.rst)).
- `scripts/scan_lengths.tcl` finds lockups by their name, so revision A1's stage writes its own
  chain lengths for the shift run.
- In revision A1 of the 800 MHz grade the rerouted `fab_clk` leaf net moved the fabric reset
  synchronizer's first stage 14.9 ps later, and the flow's own constraints read -2.2 ps hold on
  its path from `scan_mode`, which the sign-off modes hold by case analysis; sign-off hold passes
  in every mode (+13.4 ps).
- Release 1.2 was judged only under the release bars (`SIGNOFF_ARGS=--release`), so its record
  shows the mutant item as failed, not as open; and for eleven minutes the 800 MHz grade's A1
  sign-off ran beside a stopped earlier attempt of the 1 GHz grade's A0 sign-off
  ([runs/release_1.2.rst](runs/release_1.2.rst)).

## Using it

The test command, which CI runs, is

    make ci

It runs the testbench, coverage and mutants on the RTL, the testbench again at the 1 GHz grade's
period, and for each grade the flow through
placement with scan stitched, the equivalence proof of the placed netlist against the RTL, the
early sign-off of the placed design and the floorplan and scan check.

`GRADE` selects the speed grade of every other target: `idmap`, the default, at 800 MHz, or
`idmap_1g` at 1 GHz. Each grade builds into `build/GRADE`. `make signoff` rebuilds the 800 MHz
grade's revision B1 from a clean checkout to GDS, runs the own checks and then the whole
sign-off; `make signoff GRADE=idmap_1g` does the same for the 1 GHz grade. `SIGNOFF_ARGS`
passes options to the sign-off run: `--release` judges them against the release bars, and `--record`
rewrites the grade's rows of runs/signoff.csv. Run one grade's sign-off at a time. `make path-classes` and `make port-margins` report a grade's worst setup path
of each class and its hold margins at the ports. `make handoff` builds the hand-off views in build/GRADE/handoff: GDS, netlist,
parasitics, abstract, timing models (function at SS, TT and FF, scan shift at SS and FF), one
self-contained SDC a mode, the chain and test-register descriptions and the IR figures. The
small text views are committed in handoff/GRADE and checked by `make check-handoff` and by the
sign-off command ([doc/integration.rst](doc/integration.rst), Hand-off views). `make eco` runs the ECO
stage on the routed database, `make eco-signoff` judges its result against the routed layout it
started from ([runs/eco.rst](runs/eco.rst)), and `make model` runs the protocol models.

Revisions A0 and A1 of release 1.2 and B0 of release 1.3 are not built by this commit. To
rebuild A0 and A1, check out release 1.2's commit, ebaca61, and run `make signoff GRADE=idmap` or
`GRADE=idmap_1g` there: it builds A0, then A1 from A0's routed layout, and judges both. B0 is
rebuilt the same way from release 1.3's commit, 05e5ac0.

Clock gating brought its own checks: `make check-gates` (no register changes behind a closed
clock gate, every bench run at both core periods, in `make signoff`), `make rtl-equivalence`
(B0's RTL from its commit, with the gates as wires, against A1's RTL, outside CI), `make power-groups` (power by group of the
routed layout against the sign-off figure, in `make signoff`), `make hold-causes` (the routed
layout's hold buffers by cause) and `make census` (the registers' load duty on the sustained
run). Revision B1 adds `make check-trst` (recovery and removal checks of every TAP flip-flop that
`tap_trst_n` clears, in each mode at the slow and fast corners, in `make signoff`).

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
| tb/ | the self-checking top-level testbench, as released, and the list of open items (tb/pending) |
| constraints/ | the SDC of each mode (func, shift, capture, mbist) and of the flow |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, stream-out and ECO scripts |
| tools/ | everything that names the four tools |
| scripts/ | the project's own checks and their testbenches |
| signoff/ | the sign-off configurations of each grade (routed layout, ECO round, and the settings they share) and the locked limits |
| tests/ | planted faults that show each own check failing |
| handoff/ | the committed text views of each grade's hand-off (handoff/idmap, handoff/idmap_1g), each naming its generator |
| runs/ | the runs table, run records and the layout pictures |

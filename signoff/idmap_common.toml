# Settings that both speed grades, and the routed layout and an ECO round's layout of each, share.
# The including file gives the grade's limits, design description and [vars]: build (the grade's
# build folder), handoff (its committed hand-off views), views (the built ones), grade and
# clock_period_ps.

# Modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/idmap_func.sdc"]
vars = { CLOCK_PERIOD_PS = "$clock_period_ps" }

[[mode]]
name = "shift"
sdc = ["constraints/idmap_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/idmap_capture.sdc"]
vars = { CLOCK_PERIOD_PS = "$clock_period_ps" }

[[mode]]
name = "mbist"
sdc = ["constraints/idmap_mbist.sdc"]
vars = { CLOCK_PERIOD_PS = "$clock_period_ps" }

# Register files: the project's models, power views made at build time from the kit's Liberty
# with the same timing, and the layout's own 128x64 abstract
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
lib = "$build/views/fakeregfile_128x64.lib"
lef = "$build/views/fakeregfile_128x64.lef"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]
lib = "$build/views/fakeregfile_64x64.lib"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, lockup latches and the chains are put in after placement; the RTL ties scan_out low"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk and fab_clk"

[[allow]]
what = "latch"
names = ["spare_*_20"]
reason = "the lockup latch of each spare module, unused, with its clock and data tied low; a metal-only revision may put it on a scan chain"

[[allow]]
what = "constant_output"
names = ["axi_arburst", "axi_awburst", "axi_arprot", "axi_awprot", "axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]", "axi_arcache[2]", "axi_arcache[3]", "axi_awcache[2]", "axi_awcache[3]"]
reason = "every burst is INCR with AxPROT 000; bursts are of one or four beats, and AxCACHE is 0011 or 0000"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every control access is a 32-bit word access, SEQ and NONSEQ are served alike, and SLOT_LIMIT holds the only writable bits, [7:0]"

[[allow]]
what = "unread_input"
names = ["axi_bresp[0]", "axi_rresp[0]", "l2_req_addr[0]", "l2_req_addr[1]", "l2_req_addr[2]", "l2_req_addr[3]"]
reason = "an error is RESP[1], so OKAY and EXOKAY are alike; line requests are 64-byte aligned and a device access takes its byte offset from the strobes"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_synchronizer.stage1"]
modes = ["func", "mbist"]
reason = "the core reset enters only the two-stage reset synchronizer; the core flops take its output as a synchronous reset"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "scan mode passes rst_n from the tester, timed on the test clock, straight to the core flops as a synchronous reset; the fabric side still takes it through its two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_synchronizer.stage2", "u_control_regs.read_request", "u_control_regs.read_acknowledge", "u_control_regs.limit_request", "u_control_regs.limit_acknowledge", "u_control_regs.limit_needed", "u_tap_controller.mbist_start_request", "u_tap_controller.mbist_status_request", "u_tap_controller.tap_logic_reset", "u_mbist.tap_reset_acknowledge", "u_mbist.mbist_start_acknowledge", "u_mbist.mbist_status_acknowledge"]
reason = "the core reset state, the requests and acknowledges of the register, slot-limit and BIST handshakes, and the TAP's reset flag and its acknowledge, each a single flop into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control_regs.read_select", "u_control_regs.read_data", "u_control_regs.read_in_reset", "u_control_regs.limit_hold", "u_mbist.mbist_status"]
reason = "held until the handshake's synchronized request or acknowledge lets the other side take it"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
reason = "TRST clears the TAP flops asynchronously, as IEEE 1149.1 requires; TMS holds the TAP in Test-Logic-Reset while TRST is released, so no flop changes on that edge"

# Activity for power: the steady window of the sustained run. The rails are fed at the bumps, VDD
# and VSS alternating on a 50 um grid from (25, 25) um, on the M9 straps under each 16 um pad.
# The feed points are generated by scripts/bump_sources.tcl from the placed DEF.
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
sources.VDD = [["M9", 29.360, 17.000], ["M9", 29.360, 19.000], ["M9", 29.360, 21.000], ["M9", 29.360, 23.000], ["M9", 29.360, 25.000], ["M9", 29.360, 27.000], ["M9", 29.360, 29.000], ["M9", 29.360, 31.000], ["M9", 29.360, 33.000], ["M9", 22.160, 17.000], ["M9", 22.160, 19.000], ["M9", 22.160, 21.000], ["M9", 22.160, 23.000], ["M9", 22.160, 25.000], ["M9", 22.160, 27.000], ["M9", 22.160, 29.000], ["M9", 22.160, 31.000], ["M9", 22.160, 33.000], ["M9", 79.760, 67.000], ["M9", 79.760, 69.000], ["M9", 79.760, 71.000], ["M9", 79.760, 73.000], ["M9", 79.760, 75.000], ["M9", 79.760, 77.000], ["M9", 79.760, 79.000], ["M9", 79.760, 81.000], ["M9", 79.760, 83.000], ["M9", 72.560, 67.000], ["M9", 72.560, 69.000], ["M9", 72.560, 71.000], ["M9", 72.560, 73.000], ["M9", 72.560, 75.000], ["M9", 72.560, 77.000], ["M9", 72.560, 79.000], ["M9", 72.560, 81.000], ["M9", 72.560, 83.000], ["M9", 130.160, 17.000], ["M9", 130.160, 19.000], ["M9", 130.160, 21.000], ["M9", 130.160, 23.000], ["M9", 130.160, 25.000], ["M9", 130.160, 27.000], ["M9", 130.160, 29.000], ["M9", 130.160, 31.000], ["M9", 130.160, 33.000], ["M9", 122.960, 17.000], ["M9", 122.960, 19.000], ["M9", 122.960, 21.000], ["M9", 122.960, 23.000], ["M9", 122.960, 25.000], ["M9", 122.960, 27.000], ["M9", 122.960, 29.000], ["M9", 122.960, 31.000], ["M9", 122.960, 33.000]]
sources.VSS = [["M9", 32.960, 67.000], ["M9", 32.960, 69.000], ["M9", 32.960, 71.000], ["M9", 32.960, 73.000], ["M9", 32.960, 75.000], ["M9", 32.960, 77.000], ["M9", 32.960, 79.000], ["M9", 32.960, 81.000], ["M9", 32.960, 83.000], ["M9", 25.760, 67.000], ["M9", 25.760, 69.000], ["M9", 25.760, 71.000], ["M9", 25.760, 73.000], ["M9", 25.760, 75.000], ["M9", 25.760, 77.000], ["M9", 25.760, 79.000], ["M9", 25.760, 81.000], ["M9", 25.760, 83.000], ["M9", 18.560, 67.000], ["M9", 18.560, 69.000], ["M9", 18.560, 71.000], ["M9", 18.560, 73.000], ["M9", 18.560, 75.000], ["M9", 18.560, 77.000], ["M9", 18.560, 79.000], ["M9", 18.560, 81.000], ["M9", 18.560, 83.000], ["M9", 76.160, 17.000], ["M9", 76.160, 19.000], ["M9", 76.160, 21.000], ["M9", 76.160, 23.000], ["M9", 76.160, 25.000], ["M9", 76.160, 27.000], ["M9", 76.160, 29.000], ["M9", 76.160, 31.000], ["M9", 76.160, 33.000], ["M9", 68.960, 17.000], ["M9", 68.960, 19.000], ["M9", 68.960, 21.000], ["M9", 68.960, 23.000], ["M9", 68.960, 25.000], ["M9", 68.960, 27.000], ["M9", 68.960, 29.000], ["M9", 68.960, 31.000], ["M9", 68.960, 33.000], ["M9", 126.560, 67.000], ["M9", 126.560, 69.000], ["M9", 126.560, 71.000], ["M9", 126.560, 73.000], ["M9", 126.560, 75.000], ["M9", 126.560, 77.000], ["M9", 126.560, 79.000], ["M9", 126.560, 81.000], ["M9", 126.560, 83.000], ["M9", 119.360, 67.000], ["M9", 119.360, 69.000], ["M9", 119.360, 71.000], ["M9", 119.360, 73.000], ["M9", 119.360, 75.000], ["M9", 119.360, 77.000], ["M9", 119.360, 79.000], ["M9", 119.360, 81.000], ["M9", 119.360, 83.000]]

# Own checks, each seen to fail on a planted fault in the grade's build or hand-off views
[[fault]]
name = "slvt_netlist"
build = "tclsh tests/faults/slvt_netlist.tcl $build"
command = "make check-slvt GRADE=$grade"
says = "slvt_share: FAIL"
needs = ["$build/flow/6_final.v"]

[[fault]]
name = "tdo_without_trst"
build = "tclsh tests/faults/tdo_without_trst.tcl"
command = "make check-reset-x GRADE=$grade"
says = "reset_x: FAIL"

[[fault]]
name = "ar_queue_without_reset"
build = "tclsh tests/faults/ar_queue_without_reset.tcl"
command = "make check-reset-x GRADE=$grade"
says = "reset_x: FAIL axi_arvalid"

[[fault]]
name = "stuck_macro_bit"
build = "tclsh tests/faults/stuck_macro_bit.tcl"
command = "make check-bist GRADE=$grade HANDOFF_COMMITTED=$handoff"
says = "bist_tap: FAIL"

# The two chain faults plant into the chain list of the routed layout, which make would otherwise
# build again in a copy of a project past 3 GB, where the sign-off command copies only the large
# files that a run reads or a fault needs. needs copies them and what the check reads, and -o holds
# the planted files as they are. A file held by -o makes nothing after it again, so the built chain
# description is removed first, and make writes it anew from the planted list.
[[fault]]
name = "short_chain"
build = "tclsh tests/faults/short_chain.tcl $build"
command = "make -o $build/flow/scan_chains.txt -o $build/flow/6_final.v check-scan GRADE=$grade"
says = "scan_shift: FAIL"
needs = ["$build/flow/scan_chains.txt", "$build/flow/6_final.v"]

[[fault]]
name = "gate_test_enable_low"
build = "tclsh tests/faults/gate_test_enable_low.tcl $build"
command = "make -o $build/flow/scan_chains.txt -o $build/flow/6_final.v check-scan GRADE=$grade"
says = "scan_shift: FAIL"
needs = ["$build/flow/scan_chains.txt", "$build/flow/6_final.v"]

[[fault]]
name = "turned_macro"
build = "tclsh tests/faults/turned_macro.tcl $build"
command = "make check-floorplan GRADE=$grade"
says = "FAIL macro-orientation"
needs = ["$build/flow/3_place.def", "$build/flow/1_floorplan.def", "$build/flow/scan_chains.txt"]

[[fault]]
name = "spare_module_removed"
build = "tclsh tests/faults/spare_module_removed.tcl $build"
command = "make check-spares GRADE=$grade"
says = "spares: FAIL"
needs = ["$build/flow/6_final.def"]

[[fault]]
name = "busy_start_accepted"
build = "tclsh tests/faults/busy_start_accepted.tcl"
command = "make check-busy-start GRADE=$grade"
says = "busy_start: FAIL"

# The core-register read time-out, each seen to fail the bench
[[fault]]
name = "timeout_disabled"
build = "tclsh tests/faults/timeout_disabled.tcl"
fails = "bench"

[[fault]]
name = "start_in_timeout"
build = "tclsh tests/faults/start_in_timeout.tcl"
fails = "bench"

[[fault]]
name = "bist_last_element_writes"
build = "tclsh tests/faults/bist_last_element_writes.tcl"
command = "make check-monitors GRADE=$grade"
says = "monitors: FAIL"

[[fault]]
name = "gates_closed_in_scan"
build = "tclsh tests/faults/gates_closed_in_scan.tcl"
command = "make check-monitors GRADE=$grade"
says = "monitors: FAIL"

# A clock gate whose enable lacks the reset term, at both core periods
[[fault]]
name = "gate_without_reset"
build = "tclsh tests/faults/gate_without_reset.tcl"
command = "make check-gates GRADE=$grade"
says = "gates: FAIL"

[[fault]]
name = "wrong_status_code"
build = "tclsh tests/faults/wrong_status_code.tcl $handoff"
command = "make check-bist GRADE=$grade HANDOFF_COMMITTED=$handoff"
says = "bist_tap: FAIL"

[[fault]]
name = "swapped_fail_bits"
build = "tclsh tests/faults/swapped_fail_bits.tcl $handoff"
command = "make check-bist GRADE=$grade HANDOFF_COMMITTED=$handoff"
says = "bist_tap: FAIL"

[[fault]]
name = "crossed_chain_links"
build = "tclsh tests/faults/crossed_chain_links.tcl $build"
command = "rm -f $build/handoff/idmap_scan_chains.txt && make -o $build/flow/scan_chains.txt -o $build/flow/6_final.def handoff-chains GRADE=$grade"
says = "chain_description: FAIL"
needs = ["$build/flow/scan_chains.txt", "$build/flow/6_final.v", "$build/flow/6_final.def"]

# Power by group, read from the flow's tables and the sign-off power report as they stand
[[fault]]
name = "power_table_truncated"
build = "tclsh tests/faults/power_table_truncated.tcl $build"
command = "make power-table GRADE=$grade"
says = "power_groups: FAIL"
needs = ["$build/power/instances.tsv", "$build/power/registers.tsv", "$build/power/signoff_report.json", "$build/power/signoff_instances.tsv"]

# Hand-off views: constraints, timing models and abstract
[[fault]]
name = "sdc_unmatched_port"
build = "tclsh tests/faults/sdc_unmatched_port.tcl $build"
command = "make check-sdc GRADE=$grade"
says = "sdc_readback: FAIL"
needs = ["$build/flow/6_final.v", "$build/handoff/idmap_func.sdc", "$build/handoff/idmap_shift.sdc", "$build/handoff/idmap_capture.sdc", "$build/handoff/idmap_mbist.sdc"]

[[fault]]
name = "optimistic_model_hold"
build = "tclsh tests/faults/optimistic_model_hold.tcl $build"
command = "make check-models GRADE=$grade"
says = "model_arcs: FAIL"
needs = ["$build/flow/6_final.v", "$build/flow/6_final.spef", "$build/handoff/idmap_func.sdc", "$build/handoff/idmap_shift.sdc", "$build/handoff/idmap_func_ss.lib", "$build/handoff/idmap_func_tt.lib", "$build/handoff/idmap_func_ff.lib", "$build/handoff/idmap_shift_ss.lib", "$build/handoff/idmap_shift_ff.lib"]

[[fault]]
name = "abstract_pin_layer"
build = "tclsh tests/faults/abstract_pin_layer.tcl $build"
command = "make check-abstract GRADE=$grade"
says = "abstract: FAIL"
needs = ["$build/handoff/idmap.lef", "$build/flow/6_final.def", "$build/flow/6_final.gds"]

# Hand-off views of the grade, each compared with the grade's committed ones
[[rebuilt]]
committed = "$handoff/idmap_*.sdc"
built = "$views/idmap_*.sdc"

[[rebuilt]]
committed = "$handoff/idmap_*.lib"
built = "$views/idmap_*.lib"

[[rebuilt]]
committed = "$handoff/idmap.lef"
built = "$views/idmap.lef"

[[rebuilt]]
committed = "$handoff/idmap_scan_chains.txt"
built = "$views/idmap_scan_chains.txt"

[[rebuilt]]
committed = "$handoff/idmap_test_registers.toml"
built = "$views/idmap_test_registers.toml"

# Static IR drop estimate

set results $::env(IR_DIR)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# Take typical cells and the macro power views that count 1.5 mW a busy macro
foreach library [concat $::env(TYPICAL_LIBS) $::env(MACRO_POWER_LIBS)] {
  read_liberty $library
}
read_db $::env(IR_DB)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 the resistance of the extraction rules, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_propagated_clock [all_clocks]
if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
  read_spef $::env(IR_SPEF)
} else {
  estimate_parasitics -placement
}

# Take the activity of the workload's steady window where a dump is given. Without one, every
# input switches a fifth of the cycles, which is short of the workload's own activity.
if {[info exists ::env(IR_VCD)] && $::env(IR_VCD) ne ""} {
  lassign $::env(IR_WINDOW_PS) begin end
  read_vcd -scope $::env(IR_VCD_SCOPE) -nets -begin_time $begin -end_time $end $::env(IR_VCD)
} else {
  set_power_activity -input -activity 0.2
}
report_power

# Read the feed points: the M9 straps of each rail under its bumps' pads
set channel [open $::env(IR_SOURCES)]
set text [read $channel]
close $channel
set volts 0.7
foreach net {VDD VSS} {
  if {![regexp "sources\\.$net = \\\[(\[^\n\]*)\\\]" $text -> points]} {
    error "no feed points for $net in $::env(IR_SOURCES)"
  }
  set file [open $results/ir_$net.vsrc w]
  foreach {match x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points] {
    puts $file "$x, $y, 2, $volts"
  }
  close $file
}

# Solve both rails at the workload, then with every instance at 1.25 times its power
set block [ord::get_db_block]
set corner [sta::cmd_corner]
foreach scale {1.00 1.25} {
  if {$scale != 1.0} {
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set power [lindex [sta::instance_power [sta::find_instance $name] $corner] 3]
      if {$power > 0} {
        set_pdnsim_inst_power -inst $name -power [expr {$scale * $power}]
      }
    }
  }
  foreach net {VDD VSS} {
    puts "IR scale $scale net $net"
    analyze_power_grid -net $net -vsrc $results/ir_$net.vsrc
  }
}

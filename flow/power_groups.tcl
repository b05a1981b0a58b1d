# Power by group

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# Take typical cells and the macro power views that count 1.5 mW a busy macro
foreach library [concat $::env(TYPICAL_LIBS) $::env(MACRO_POWER_LIBS)] {
  read_liberty $library
}
read_db $::env(POWER_DB)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

# Annotate the workload's steady window
lassign $::env(POWER_WINDOW_PS) begin end
read_vcd -scope $::env(POWER_VCD_SCOPE) -nets -begin_time $begin -end_time $end $::env(POWER_VCD)
report_power -digits 4

# Write every leaf cell with its class and power
set results $::env(POWER_DIR)
set corner [sta::cmd_corner]
set table [open $results/instances.tsv.new w]
puts $table [join {instance cell liberty macro sequential clock_tree internal_w switching_w leakage_w} \t]
set registers {}
foreach inst [get_cells *] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  set macro [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
  if {[$inst liberty_cell] eq "NULL"} {
    puts $table [join [list $name $cell 0 $macro 0 0 0 0 0] \t]
    continue
  }
  set sequential [get_property [$inst liberty_cell] is_sequential]

  # Count a cell on the clock tree when one of its outputs carries a clock, as a clock gate does
  set clock_tree 0
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      set clock_tree 1
    }
  }
  if {$sequential && !$clock_tree && !$macro} {
    lappend registers $inst
  }
  lassign [sta::instance_power $inst $corner] internal switching leakage
  puts $table [join [list $name $cell 1 $macro $sequential $clock_tree $internal $switching $leakage] \t]
}
close $table
puts "Power: [llength [get_cells *]] cells written, [llength $registers] registers"

# Collect the other register pins by their duty
# All are collected before the first change, because each change makes the next read of an
# activity propagate the whole design again.
set silenced 0
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      continue
    }
    lappend by_duty([lindex [get_property $pin activity] 1]) $pin
    incr silenced
  }
}

# Silence them at their own duty, so that a register draws only its clock pin's internal power
# The duty is kept because a clock pin's energy can depend on the state of D and Q.
foreach duty [array names by_duty] {
  set_power_activity -pins $by_duty($duty) -activity 0 -duty $duty
}
puts "Power: $silenced register pins silenced at [array size by_duty] duties"

# Count the pins that kept an activity
set active 0
foreach duty [array names by_duty] {
  foreach pin $by_duty($duty) {
    if {[lindex [get_property $pin activity] 0] != 0} {
      incr active
      puts "Power: still active [get_full_name $pin] [get_property $pin activity]"
    }
  }
}
if {$active > 0} {
  error "$active register pins kept their activity, so the clock pins' power would include them"
}

# Write each register's clock-pin power
set clocked [open $results/registers.tsv.new w]
puts $clocked [join {instance cell clock_pin_internal_w switching_w} \t]
foreach inst $registers {
  lassign [sta::instance_power $inst $corner] internal switching
  puts $clocked [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] $internal $switching] \t]
}
close $clocked

# Keep the tables only when both are whole
file rename -force $results/instances.tsv.new $results/instances.tsv
file rename -force $results/registers.tsv.new $results/registers.tsv
puts "Power: tables written to $results"

# TRST release checks

set results $::env(FLOW_DIR)
set mode $::env(TRST_MODE)
set corner $::env(TRST_CORNER)
set sdc $::env(TRST_CONSTRAINTS)/idmap_$mode.sdc
set label "$mode $corner"
puts "trst_timing: $label, $results/6_final.v with $sdc"

# Fail with a verdict line, so that a check that can't run is never taken for a pass
proc fail {text} {
  puts "trst_timing: FAIL $::label, $text"
  exit 1
}

# Stop at a missing input
foreach path [list $results/6_final.v $results/6_final.spef $sdc] {
  if {![file exists $path]} {
    fail "$path is missing"
  }
}

# Read the routed netlist at one corner, macros last
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
switch $corner {
  slow {set libraries $::env(SLOW_LIBS)}
  fast {set libraries $::env(FAST_LIBS)}
  default {fail "no corner named $corner"}
}
foreach library [concat $libraries $::env(MACRO_LIBS)] {
  read_liberty $library
}
read_verilog $results/6_final.v
link_design idmap

# Time the built tree on the extracted wires
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

# Find the set and clear pins that tap_trst_n reaches. The search runs through disabled arcs and
# constants, so a pin that the mode's case analysis cuts off still counts and fails below.
set port [get_ports -quiet tap_trst_n]
if {[llength $port] != 1} {
  fail "no port tap_trst_n"
}
foreach pin [all_registers -async_pins] {
  set async([get_full_name $pin]) $pin
}
set reached {}
foreach pin [sta::find_fanout_pins [list [sta::get_port_pin $port]] 1 0 0 0 1 1] {
  set name [get_full_name $pin]
  if {[info exists async($name)]} {
    lappend reached $name
  }
}
set reached [lsort $reached]
if {[llength $reached] == 0} {
  fail "tap_trst_n reaches no set or clear pin"
}
puts "trst_timing: $label, tap_trst_n reaches [llength $reached] set and clear pins"

# Take the worst finite slack of a pin's recovery or removal checks against tap_tck, or nothing
proc worst_check {pin role} {
  set side [expr {$role eq "recovery" ? "max" : "min"}]
  set worst {}
  foreach end [find_timing_paths -path_delay $side -to $pin -endpoint_path_count 4 -group_path_count 4] {
    if {![$end is_check] || [$end check_role] ne $role || [$end is_unconstrained]} continue
    set clock [$end target_clk]
    if {$clock eq "NULL" || [get_name $clock] ne "tap_tck"} continue
    set slack [sta::time_sta_ui [$end slack]]
    if {abs($slack) >= 1e6} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Check every pin for both checks and keep the worst of each
set missing 0
foreach role {recovery removal} {
  set worst($role) {}
  set worst_pin($role) {}
  set lacking($role) 0
}
foreach name $reached {
  set pin $async($name)
  foreach role {recovery removal} {
    set slack [worst_check $pin $role]
    if {$slack eq ""} {
      if {$lacking($role) < 5} {
        puts "trst_timing: $label, $name has no $role check against tap_tck"
      }
      incr lacking($role)
      incr missing
    } elseif {$worst($role) eq "" || $slack < $worst($role)} {
      set worst($role) $slack
      set worst_pin($role) $name
    }
  }
}

# Report the worst slack of each check
foreach role {recovery removal} {
  if {$worst($role) ne ""} {
    puts [format "trst_timing: %s, worst %s %+.1f ps at %s" $label $role $worst($role) $worst_pin($role)]
  }
}
set count [llength $reached]
if {$missing} {
  fail [format "%d pins, %d without a recovery check and %d without a removal check against tap_tck" \
    $count $lacking(recovery) $lacking(removal)]
}
puts [format "trst_timing: PASS %s, %d pins, recovery %+.1f ps, removal %+.1f ps" \
  $label $count $worst(recovery) $worst(removal)]

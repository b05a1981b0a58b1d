# Hold buffers by cause

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]
puts "hold_causes: reading $::env(HOLD_DEF)"

# Tell whether an instance is a buffer that the hold repair inserted
proc hold_buffer {inst} {
  return [string match hold* [$inst getName]]
}

# Walk back through hold buffers to the driver that they delay
proc source_of {inst} {
  for {set depth 0} {$depth < 200 && [hold_buffer $inst]} {incr depth} {
    set net [[$inst findITerm A] getNet]
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "none"
    }
    set inst [$driver getInst]
  }
  if {[string match input* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        foreach bterm [[$iterm getNet] getBTerms] {
          return "port [$bterm getName]"
        }
      }
    }
  }
  return "cell [[$inst getMaster] getName]"
}

# Walk forward through hold buffers to the pins that they protect
proc sinks_of {inst} {
  set found {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    lappend found "output port"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    if {[hold_buffer $sink]} {
      lappend found {*}[sinks_of $sink]
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set master [[$sink getMaster] getName]
    if {[$sink isBlock]} {
      lappend found "register file $pin"
    } elseif {[string match SDF* $master] && $pin eq "SI"} {
      lappend found "scan input"
    } elseif {[string match SDF* $master] && $pin eq "SE"} {
      lappend found "scan enable"
    } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
      lappend found "register data"
    } elseif {[string match DLL* $master]} {
      lappend found "lockup latch"
    } elseif {[string match ICG* $master]} {
      lappend found "clock gate enable"
    } else {
      lappend found "logic"
    }
  }
  return $found
}

# Class each buffer chain once, from its first buffer
set buffers 0
array set buffers_of {}
foreach inst [$block getInsts] {
  if {![hold_buffer $inst]} {
    continue
  }
  incr buffers
  set source [source_of $inst]
  if {[regexp {^port (scan_in|[a-z0-9]+_)} $source -> prefix]} {
    set from "port $prefix*"
  } elseif {[string match "port *" $source]} {
    set from $source
  } else {
    set from "register or logic"
  }
  set to [lsort -unique [sinks_of $inst]]
  if {[llength $to] != 1} {
    set to [list "mixed: [join $to {, }]"]
  }
  set cause "$from -> [lindex $to 0]"
  incr buffers_of($cause)
}
puts "hold_causes: $buffers hold buffers"
foreach cause [lsort [array names buffers_of]] {
  puts [format "hold_causes: %6d  %s" $buffers_of($cause) $cause]
}
if {$buffers == 0} {
  puts "hold_causes: FAIL no hold buffer found, so the naming of the hold repair has changed"
  exit 1
}

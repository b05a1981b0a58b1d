#!/usr/bin/env tclsh
# Test register description

lassign $argv rtl_dir target
if {$target eq ""} {
  puts "test_registers: usage: test_registers.tcl RTL_DIR TARGET"
  exit 1
}

proc fail {message} {
  puts "test_registers: FAIL $message"
  exit 1
}

proc read_module {name} {
  set path [file join $::rtl_dir $name.sv]
  if {[catch {open $path} channel]} {
    fail "can't read $path"
  }
  set text [read $channel]
  close $channel
  return $text
}

# Instruction codes, capture value and register widths from the TAP
set tap [read_module tap_controller]
set codes [dict create]
foreach {match width name value} [regexp -all -inline -line {^\s*localparam\s+logic\s+\[(\d+):0\]\s+(\w+)\s*=\s*\d+'b([01]+);} $tap] {
  dict set codes $name $value
}
foreach name {IR_CAPTURE BYPASS MBIST_CTRL MBIST_STATUS} {
  if {![dict exists $codes $name]} {
    fail "tap_controller names no code $name"
  }
}
if {![regexp -line {^\s*logic\s+\[(\d+):0\]\s+instruction;} $tap -> ir_high]} {
  fail "tap_controller has no instruction register"
}
if {![regexp -line {^\s*logic\s+\[(\d+):0\]\s+status_shift;} $tap -> status_high]} {
  fail "tap_controller has no status register"
}
if {![regexp {status_shift <= \{1'b0, status_copy\};} $tap]} {
  fail "tap_controller no longer captures the status as {1'b0, status_copy}"
}
foreach name [dict keys $codes] {
  if {$name ni {IR_CAPTURE BYPASS MBIST_CTRL MBIST_STATUS}} {
    fail "tap_controller has a code $name that the description does not cover"
  }
}
set ir_length [expr {$ir_high + 1}]
set status_length [expr {$status_high + 1}]
puts "test_registers: instruction register of $ir_length bits, [dict size $codes] codes"

# Status bits, least significant first
set bist [read_module mbist]
if {![regexp {mbist_status <= \{([^\}]*)\};} $bist -> concatenation]} {
  fail "mbist has no status concatenation"
}
set status_names [lreverse [lmap word [split $concatenation ,] {string trim $word}]]
if {![regexp -line {^\s*logic\s+\[(\d+):0\]\s+fail;} $bist -> fail_high]} {
  fail "mbist has no fail vector"
}

# Follow each bit of the top's bist_fail down to its macro
proc instances {text} {
  set found {}
  foreach {match module name} [regexp -all -inline -line {^\s*(\w+)\s+(?:#\s*\(.*)?(u_\w+)\s*\($} $text] {
    set start [string first $match $text]
    set end [string first "\n  );" $text $start]
    lappend found [list $module $name [string range $text $start $end]]
  }
  return $found
}

proc bits_of {expression width} {
  if {[regexp {^bist_fail\[(\d+):(\d+)\]$} $expression -> high low]} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend bits $bit
    }
    return $bits
  }
  if {[regexp {^bist_fail\[(\d+)\]$} $expression -> bit]} {
    return [list $bit]
  }
  if {$expression eq "bist_fail"} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend bits $bit
    }
    return $bits
  }
  fail "can't read the fail connection $expression"
}

proc macros_of {module path top_bits} {
  set text [read_module $module]
  set result {}
  foreach instance [instances $text] {
    lassign $instance type name body
    if {[string match fakeregfile_* $type]} {
      if {[llength $top_bits] != 1} {
        fail "$path holds a macro but carries [llength $top_bits] fail bits"
      }
      return [list [list [lindex $top_bits 0] $path.$name $type]]
    }
    if {![regexp {\.bist_fail\s*\(\s*([^)]*?)\s*\)} $body -> expression]} {
      continue
    }
    if {![regexp -line {^\s*output\s+logic\s+(?:\[(\d+):0\]\s+)?bist_fail\y} [read_module $type] -> high]} {
      continue
    }
    set width [expr {$high eq "" ? 1 : $high + 1}]
    set local [bits_of $expression [llength $top_bits]]
    set mapped [lmap bit $local {lindex $top_bits $bit}]
    if {[llength $mapped] != $width} {
      fail "$path.$name takes [llength $mapped] fail bits into a port of $width"
    }
    set result [concat $result [macros_of $type [string trimleft $path.$name .] $mapped]]
  }
  return $result
}

set top_bits {}
for {set bit 0} {$bit <= $fail_high} {incr bit} {
  lappend top_bits $bit
}
set macros [lsort -integer -index 0 [macros_of idmap {} $top_bits]]
if {[llength $macros] != $fail_high + 1 || [lsort -unique -integer [lmap item $macros {lindex $item 0}]] ne $top_bits} {
  fail "[llength $macros] macros found for [expr {$fail_high + 1}] fail bits"
}

# Fields of the status register
set fields {}
set position 0
foreach name $status_names {
  set name [regsub {^bist_} $name {}]
  if {$name eq "fail"} {
    foreach item $macros {
      lassign $item bit macro type
      lappend fields [list fail_$bit [expr {$position + $bit}] [expr {$position + $bit}] $macro $type]
    }
    incr position [llength $macros]
  } else {
    lappend fields [list $name $position $position {} {}]
    incr position
  }
}
if {$position != $status_length - 1} {
  fail "the status holds $position bits and a zero, the register $status_length"
}

# Field meanings
set meaning [dict create \
  busy "a start was refused because traffic was in flight" \
  running "the macros are on their BIST ports" \
  done "the last run finished" \
  pass "the last run finished with no macro failed"]

proc binary {value length} {
  return 0b[format %0${length}b $value]
}

# Write the description
set channel [open $target.new w]
puts $channel "# Generated by scripts/test_registers.tcl from $rtl_dir/tap_controller.sv, mbist.sv and the macro hierarchy"
puts $channel "#"
puts $channel "# Data registers shift least significant bit first. Codes and values are binary (0b) or"
puts $channel "# hexadecimal (0x). Every code not listed with its own register selects BYPASS. The TAP has no"
puts $channel "# IDCODE and no boundary scan register."
puts $channel ""
puts $channel "\[instruction_register\]"
puts $channel "length = $ir_length"
puts $channel "capture = 0b[dict get $codes IR_CAPTURE]"
puts $channel "reset_instruction = \"BYPASS\""
puts $channel "reset_by = \"tap_trst_n low, or Test-Logic-Reset\""
foreach name {MBIST_CTRL MBIST_STATUS BYPASS} {
  puts $channel ""
  puts $channel "\[\[instruction\]\]"
  puts $channel "name = \"$name\""
  puts $channel "code = 0b[dict get $codes $name]"
  puts $channel "register = \"$name\""
}
set named [lmap name {MBIST_CTRL MBIST_STATUS BYPASS} {scan [dict get $codes $name] %b}]
for {set code 0} {$code < (1 << $ir_length)} {incr code} {
  if {$code in $named} continue
  puts $channel ""
  puts $channel "\[\[instruction\]\]"
  puts $channel "name = \"unused\""
  puts $channel "code = [binary $code $ir_length]"
  puts $channel "register = \"BYPASS\""
}

puts $channel ""
puts $channel "\[\[register\]\]"
puts $channel "name = \"BYPASS\""
puts $channel "length = 1"
puts $channel "reset = 0b0"
puts $channel "capture = 0b0"
puts $channel ""
puts $channel "\[\[register\]\]"
puts $channel "name = \"MBIST_CTRL\""
puts $channel "length = 1"
puts $channel "reset = 0b0"
puts $channel "capture = 0b0"
puts $channel ""
puts $channel "\[\[field\]\]"
puts $channel "register = \"MBIST_CTRL\""
puts $channel "name = \"start\""
puts $channel "lsb = 0"
puts $channel "msb = 0"
puts $channel "access = \"write\""
puts $channel "meaning = \"Update-DR with 1 requests a BIST start\""
puts $channel ""
puts $channel "\[\[register\]\]"
puts $channel "name = \"MBIST_STATUS\""
puts $channel "length = $status_length"
puts $channel "reset = 0x[format %0[expr {($status_length + 3) / 4}]X 0]"
puts $channel "capture = \"status\""
foreach field $fields {
  lassign $field name lsb msb macro type
  puts $channel ""
  puts $channel "\[\[field\]\]"
  puts $channel "register = \"MBIST_STATUS\""
  puts $channel "name = \"$name\""
  puts $channel "lsb = $lsb"
  puts $channel "msb = $msb"
  puts $channel "access = \"read\""
  puts $channel "reset = 0"
  puts $channel "reset_by = \"rst_n\""
  if {$macro ne {}} {
    puts $channel "macro = \"$macro\""
    puts $channel "macro_type = \"$type\""
    puts $channel "meaning = \"the macro failed the last run\""
  } else {
    puts $channel "meaning = \"[dict get $meaning $name]\""
  }
}
puts $channel ""
puts $channel "\[\[field\]\]"
puts $channel "register = \"MBIST_STATUS\""
puts $channel "name = \"zero\""
puts $channel "lsb = $position"
puts $channel "msb = $position"
puts $channel "access = \"read\""
puts $channel "reset = 0"
puts $channel "meaning = \"always 0\""

puts $channel ""
puts $channel "\[bist\]"
puts $channel "algorithm = \"March C-\""
puts $channel "start_register = \"MBIST_CTRL\""
puts $channel "start_value = 0b1"
puts $channel "status_register = \"MBIST_STATUS\""
puts $channel "finished_fields = \[\"done\", \"busy\"\]"
puts $channel "result_field = \"pass\""
puts $channel "core_cycles_at_most = 1000"
puts $channel "macros = [llength $macros]"
close $channel
file rename -force $target.new $target

foreach field $fields {
  lassign $field name lsb msb macro type
  puts "test_registers: MBIST_STATUS\[$lsb\] $name $macro"
}
puts "test_registers: wrote $target"

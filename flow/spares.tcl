# Spare cells

# Modules of one fixed mix stand on a grid over the rows. Its columns run along both core edges
# and, at half the pitch of the north macro pairs, down the middle of each channel between them.
# A grid point on a macro is dropped, and one in a halo moves to the nearest clear point within
# half a pitch. Inputs are tied, apart from the clock gate's clock pin, and outputs stay free. The gates are dont_touch, but the flops, the
# latch and the clock gate are not, because the clock tree builder stops on a dont_touch flop.
set spare_pitch 20.0
set spare_mix {SDFHx1 SDFHx1 INVx1 INVx1 BUFx2 BUFx2 HB1xp67 NAND2xp5 NAND2xp5 NOR2xp33 NOR2xp33
  AND2x2 OR2x2 XOR2xp5 XNOR2xp5 AO22x1 AOI22xp5 OAI22xp5 AO21x1 HAxp5 DLLx1 ICGx1}
set spare_row_width 3.3
set spare_halo 2.16

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# Count the rows of one module's stack
set module_rows 1
set cursor_x 0.0
foreach type [concat $spare_mix TIELOx1 TIEHIx1] {
  set width [expr {[[$db findMaster ${type}_ASAP7_75t_R] getWidth] / double($dbu)}]
  if {$cursor_x + $width > $spare_row_width + 1e-6} {
    incr module_rows
    set cursor_x 0.0
  }
  set cursor_x [expr {$cursor_x + $width}]
}

# Collect the macros, and the keep-outs: macros grown by their halo and by half a module
set module_half_width [expr {$spare_row_width / 2.0}]
set module_half_height [expr {$module_rows * $row_height / 2.0}]
set macro_boxes {}
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    lappend keep_outs [list \
      [expr {[$box xMin] / double($dbu) - $spare_halo - $module_half_width}] \
      [expr {[$box yMin] / double($dbu) - $spare_halo - $module_half_height}] \
      [expr {[$box xMax] / double($dbu) + $spare_halo + $module_half_width}] \
      [expr {[$box yMax] / double($dbu) + $spare_halo + $module_half_height}]]
  }
}

# Keep the port strips along the west and east edges clear as well, since the port buffers and
# the first registers behind them stand there, and a module among them lengthens port paths that
# have little margin. A point in a strip moves to the nearest point clear of it.
set port_depth 8.5
foreach side {west east} {
  set low 1e9
  set high -1e9
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {($side eq "west" && $x < $core_x0) || ($side eq "east" && $x > $core_x1)} {
      set low [expr {min($low, [$box yMin] / double($dbu))}]
      set high [expr {max($high, [$box yMax] / double($dbu))}]
    }
  }
  if {$low < $high} {
    set x0 [expr {$side eq "west" ? $core_x0 - 1.0 : $core_x1 - $port_depth - $module_half_width}]
    set x1 [expr {$side eq "west" ? $core_x0 + $port_depth + $module_half_width : $core_x1 + 1.0}]
    lappend keep_outs [list $x0 [expr {$low - $module_half_height}] $x1 [expr {$high + $module_half_height}]]
    puts [format "Spares: %s port strip %.1f um deep from %.1f to %.1f um kept clear" $side $port_depth $low $high]
  }
}

proc spare_inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Find the nearest clear point, trying rings of growing radius
proc spare_clear_point {x y limit} {
  if {![spare_inside $x $y $::keep_outs]} {
    return [list $x $y]
  }
  set step 0.5
  for {set radius $step} {$radius <= $limit} {set radius [expr {$radius + $step}]} {
    set best {}
    set best_distance 1e9
    for {set angle 0} {$angle < 360} {incr angle 10} {
      set px [expr {$x + $radius * cos($angle * 3.14159265 / 180.0)}]
      set py [expr {$y + $radius * sin($angle * 3.14159265 / 180.0)}]
      if {$px - $::module_half_width < $::core_x0 || $px + $::module_half_width > $::core_x1
          || $py - $::module_half_height < $::core_y0 || $py + $::module_half_height > $::core_y1} {
        continue
      }
      if {![spare_inside $px $py $::keep_outs]} {
        return [list $px $py]
      }
    }
  }
  return {}
}

# Lay out the grid
set columns [expr {max(1, round(($core_x1 - $core_x0) / $spare_pitch))}]
set grid_rows [expr {max(1, round(($core_y1 - $core_y0) / $spare_pitch))}]
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $grid_rows}]
set limit [expr {min($pitch_x, $pitch_y) / 2.0}]

# Make a net for one tie cell's output
proc spare_tie {name master} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      [$inst findITerm [$mterm getName]] connect $net
    }
  }
  return [list $inst $net]
}

# Build and place each module
set spare_clock_net [[$block findBTerm clk] getNet]
set modules 0
set moved 0
set dropped 0
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column <= $columns} {incr column} {
    set x [expr {$core_x0 + $column * $pitch_x}]
    set x [expr {min(max($x, $core_x0 + $module_half_width), $core_x1 - $module_half_width)}]
    set y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
    set point [expr {[spare_inside $x $y $macro_boxes] ? {} : [spare_clear_point $x $y $limit]}]
    if {$point eq {}} {
      incr dropped
      continue
    }
    if {[lindex $point 0] != $x || [lindex $point 1] != $y} {
      incr moved
    }
    lassign $point x y
    set prefix spare_${row}_${column}
    set cells {}
    set index 0
    foreach type $spare_mix {
      lappend cells [odb::dbInst_create $block [$db findMaster ${type}_ASAP7_75t_R] ${prefix}_$index]
      incr index
    }
    lassign [spare_tie ${prefix}_$index TIELOx1_ASAP7_75t_R] low low_net
    incr index
    lassign [spare_tie ${prefix}_$index TIEHIx1_ASAP7_75t_R] high high_net

    # Tie sequential and one-input cells low, and the inputs of wider gates high. The clock gate's
    # enable and test enable are tied low, but its clock pin joins clk, so that the tree builder
    # hangs it on a leaf beside the module and a new flip-flop can take its clock from the gate.
    foreach inst $cells {
      set master [$inst getMaster]
      set inputs {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
          lappend inputs [$mterm getName]
        }
      }
      set net [expr {[$master isSequential] || [llength $inputs] == 1 ? $low_net : $high_net}]
      foreach pin $inputs {
        if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R" && $pin eq "CLK"} {
          [$inst findITerm $pin] connect $spare_clock_net
        } else {
          [$inst findITerm $pin] connect $net
        }
      }
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
    }
    lappend cells $low $high
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    $low_net setDoNotTouch 1
    $high_net setDoNotTouch 1

    # Stack the module in rows about its point, for the legalizer to settle
    set left [expr {$x - $module_half_width}]
    set cursor_x $left
    set cursor_y [expr {floor(($y - $module_half_height - $core_y0) / $row_height) * $row_height + $core_y0}]
    foreach inst $cells {
      set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
      if {$cursor_x + $width > $left + $spare_row_width + 1e-6} {
        set cursor_x $left
        set cursor_y [expr {$cursor_y + $row_height}]
      }
      set site_x [expr {$core_x0 + round(($cursor_x - $core_x0) / $site_width) * $site_width}]
      $inst setLocation [expr {round($site_x * $dbu)}] [expr {round($cursor_y * $dbu)}]
      $inst setPlacementStatus PLACED
      set cursor_x [expr {$cursor_x + $width}]
    }
    incr modules
  }
}
puts [format "Spares: %d modules of %d cells in %d rows on a grid of %d columns and %d rows, %.1f x %.1f um, %d moved out of halos, %d dropped on macros" \
  $modules [expr {[llength $spare_mix] + 2}] $module_rows [expr {$columns + 1}] $grid_rows $pitch_x $pitch_y $moved $dropped]

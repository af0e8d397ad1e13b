# WIDE-METAL SPACING
# Lines of the layer wider than min_width must keep spacing to their neighbours where the two
# run side by side for more than run (the kit's TM2.bR for TopMetal2). Supply straps, rings
# and pins are measured, in microns, and every fault is written out. Returns the fault count.
proc check_wide_spacing {layer_name min_width spacing run channel} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set shapes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name} {
          lappend shapes [list [$net getName] [expr {[$wire xMin] / $units}] \
            [expr {[$wire yMin] / $units}] [expr {[$wire xMax] / $units}] \
            [expr {[$wire yMax] / $units}]]
        }
      }
    }
  }
  if {![llength $shapes]} {
    puts $channel "$layer_name wide spacing: FAIL, the layer holds no supply shape"
    return 1
  }
  set widest 0.0
  set faults 0
  set count [llength $shapes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] net_a ax0 ay0 ax1 ay1
    set width_a [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
    set widest [expr {max($widest, $width_a)}]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $shapes $j] net_b bx0 by0 bx1 by1
      set width_b [expr {min($bx1 - $bx0, $by1 - $by0)}]
      if {max($width_a, $width_b) <= $min_width} {
        continue
      }
      set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
      set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
      if {($run_x > $run && $gap_y > 0 && $gap_y < $spacing) ||
          ($run_y > $run && $gap_x > 0 && $gap_x < $spacing)} {
        incr faults
        puts $channel [format "  %s %.2f %.2f %.2f %.2f and %s %.2f %.2f %.2f %.2f: %.2f um apart" \
          $net_a $ax0 $ay0 $ax1 $ay1 $net_b $bx0 $by0 $bx1 $by1 [expr {max($gap_x, $gap_y)}]]
      }
    }
  }
  puts $channel [format "%s wide spacing: %s, %d shapes, widest %.2f um, %d pairs wider than %.1f um closer than %.1f um over %.0f um" \
    $layer_name [expr {$faults ? "FAIL" : "pass"}] $count $widest $faults $min_width $spacing $run]
  return $faults
}

# MACRO SUPPLY PINS
# For every supply pin of every hard macro, the pin shapes that a via of its own net lands on.
# A pin with no such shape is a fault, and one with some shapes left over is listed as partial.
proc report_macro_supplies {channel} {
  set block [ord::get_db_block]
  set vias {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          continue
        }
        set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
        dict lappend vias $net_name [list [[$via getBottomLayer] getName] [$wire xMin] \
          [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  set faults 0
  puts $channel [format "%-44s %-10s %-4s %9s" instance pin net connected]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        puts $channel [format "%-44s %-10s %-4s %9s  FAIL, on no net" [$inst getName] $pin - -]
        incr faults
        continue
      }
      set net_name [$net getName]
      set nearby {}
      foreach via [expr {[dict exists $vias $net_name] ? [dict get $vias $net_name] : {}}] {
        lassign $via layer x0 y0 x1 y1
        if {$x1 > [$box xMin] && $x0 < [$box xMax] && $y1 > [$box yMin] && $y0 < [$box yMax]} {
          lappend nearby $via
        }
      }
      set shapes 0
      set reached 0
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        incr shapes
        set layer_name [$layer getName]
        foreach via $nearby {
          lassign $via via_layer x0 y0 x1 y1
          if {$via_layer eq $layer_name && $x1 > [$rect xMin] && $x0 < [$rect xMax] &&
              $y1 > [$rect yMin] && $y0 < [$rect yMax]} {
            incr reached
            break
          }
        }
      }
      set verdict [expr {$reached == $shapes ? "" : $reached ? "  partial" : "  FAIL"}]
      if {!$reached} {
        incr faults
      }
      puts $channel [format "%-44s %-10s %-4s %4d/%-4d%s" [$inst getName] $pin $net_name \
        $reached $shapes $verdict]
    }
  }
  puts $channel "macro supply pins: [expr {$faults ? "FAIL, $faults pins off the grid" : "pass"}]"
  return $faults
}

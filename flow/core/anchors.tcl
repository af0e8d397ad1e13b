# PARTIAL-SUM CAPTURE
# The capture register of a partial sum has one input net from the tile's pin and one output
# net into the four-way sum, so wirelength leaves it anywhere along the 2.7 mm between them.
# Run 11 placed some at the top of u_tile0, and the sum's first gate beside them then drove the
# long wire within the adder's own cycle. The registers are therefore held in the combine band,
# level with their pins and one column a tile, while global placement runs, so that the sum
# logic gathers beside them and the long wire lies between a tile's register and the capture.
namespace eval anchors {
  variable held {}
}

proc anchors::hold_captures {block tiles band_left band_right} {
  variable held
  set units [$block getDbUnitsPerMicron]
  set column [expr {($band_right - $band_left) / [llength $tiles]}]
  set site [expr {round(0.48 * $units)}]
  set row [expr {round(3.78 * $units)}]
  set core [$block getCoreArea]
  set index 0
  foreach tile $tiles {
    foreach iterm [$tile getITerms] {
      if {![string match ps_data* [[$iterm getMTerm] getName]]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst eq $tile || ![$load isInputSignal] || ![[$inst getMaster] isSequential]} {
          continue
        }
        set x [expr {round(($band_left + ($index + 0.5) * $column) * $units)}]
        set x [expr {[$core xMin] + $site * round(double($x - [$core xMin]) / $site)}]
        set y_row [expr {[$core yMin] + $row * round(double($y - [$core yMin]) / $row)}]
        $inst setLocation $x $y_row
        $inst setPlacementStatus FIRM
        lappend held $inst
      }
    }
    incr index
  }
  if {[llength $held] == 0} {
    utl::error FLW 90 "no partial-sum capture register found behind the tiles' ps_data pins"
  }
  utl::info FLW 91 "[llength $held] partial-sum capture registers held in the combine band"
}

proc anchors::release {} {
  variable held
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# SRAM READ REGISTERS
# Each weight SRAM's selected half of a read is registered beside it (doc/plan.rst, BU-6), but
# the registers have one input from the SRAM and one output into the merge in the west band,
# so wirelength leaves them anywhere between. Run 13 placed SRAM 3's half words 740 to 1,820 um
# west of its pins, where the read missed setup by 0.439 ns. Each such register is held
# outside its SRAM's pin edge, beyond the halo, at the mean x of the SRAM outputs that reach
# its D input, one row further out for each register already held at that x, while global
# placement runs. Holding the beams' staged words there too (1,024 registers) took four times
# the A_DOUT wires out of each SRAM's pin row, and global routing overflowed there (run 14).
# Each pattern is a regular expression on the register's name.
proc anchors::sram_sources {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match RM_IHPSG13* [$master getName]]} {
      lappend found $iterm
    } elseif {$depth > 1 && ![$master isSequential] && ![$master isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[anchors::sram_sources [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

proc anchors::hold_sram_reads {block halo pattern} {
  variable held
  set units [$block getDbUnitsPerMicron]
  set site [expr {round(0.48 * $units)}]
  set row [expr {round(3.78 * $units)}]
  set core [$block getCoreArea]
  set count 0
  set taken {}
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set sources [anchors::sram_sources [[$inst findITerm D] getNet] 3]
    if {![llength $sources]} {
      utl::error FLW 99 "no SRAM output found within three gates of [$inst getName]/D"
    }
    set macro [[lindex $sources 0] getInst]
    set box [$macro getBBox]
    set x 0
    set y 0
    foreach iterm $sources {
      set pin [$iterm getBBox]
      set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0 / [llength $sources]}]
      set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0 / [llength $sources]}]
    }
    set x [expr {[$core xMin] + $site * round(($x - [$core xMin]) / $site)}]
    set key [list $macro $x]
    dict incr taken $key
    set offset [expr {round($halo * $units) + (1 + [dict get $taken $key]) * $row}]
    if {$y < ([$box yMin] + [$box yMax]) / 2.0} {
      set y [expr {[$box yMin] - $offset}]
    } else {
      set y [expr {[$box yMax] + $offset}]
    }
    set y [expr {[$core yMin] + $row * round(double($y - [$core yMin]) / $row)}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
    incr count
  }
  if {$count == 0} {
    utl::error FLW 99 "no SRAM read register matches $pattern"
  }
  utl::info FLW 99 "$count SRAM read registers ($pattern) held beside their SRAMs"
}

# BROADCAST REGISTERS
# Each broadcast bit reaches all four tiles, so its register adds the same wire wherever it
# stands along the row. Left free, the registers gathered over u_tile1 and u_tile2 between the
# words they select from, and their nets and repeaters overflowed the north band there. Bit b is
# held above its pin on tile b mod 4, in a few rows above the sparse strip.
proc anchors::hold_broadcast {block tiles lift rows} {
  variable held
  set units [$block getDbUnitsPerMicron]
  set site [expr {round(0.48 * $units)}]
  set row [expr {round(3.78 * $units)}]
  set core [$block getCoreArea]
  set base [expr {[[[lindex $tiles 0] getBBox] yMax] + round($lift * $units)}]
  set count 0
  foreach mterm [[[lindex $tiles 0] getMaster] getMTerms] {
    set name [$mterm getName]
    if {![regexp {^bc_data\[(\d+)\]$} $name -> bit]} {
      continue
    }
    set tile [lindex $tiles [expr {$bit % [llength $tiles]}]]
    set iterm [$tile findITerm $name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      if {![$driver isOutputSignal] || ![[$inst getMaster] isSequential]} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set x [expr {[$core xMin] + $site * round(double($x - [$core xMin]) / $site)}]
      set y [expr {$base + $row * ($count % $rows)}]
      set y [expr {[$core yMin] + $row * round(double($y - [$core yMin]) / $row)}]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend held $inst
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 95 "no broadcast register found ahead of the tiles' bc_data pins"
  }
  utl::info FLW 96 "$count broadcast registers held above their tiles"
}

# PARTIAL-SUM REPEATERS
# A partial sum crosses the tiles east of its own on Metal5, and no cell can stand over a tile.
# Repair's repeaters, spaced for the wire, were legalized into the bands far off the wire's line
# (run 12 at global route: one buffer driving 0.75 pF, -2.2 ns), so each net gets one repeater
# in every tile channel it crosses, level with its pin, before repair looks at it.
proc anchors::channel_repeaters {block tiles master_name} {
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set site [expr {round(0.48 * $units)}]
  set row [expr {round(3.78 * $units)}]
  set core [$block getCoreArea]
  set channels {}
  foreach left [lrange $tiles 0 end-1] right [lrange $tiles 1 end] {
    lappend channels [expr {([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2}]
  }
  set count 0
  set index 0
  foreach tile [lrange $tiles 0 end-1] {
    foreach iterm [$tile getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match ps_data* $pin] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set loads [lmap load [$net getITerms] {expr {$load eq $iterm ? [continue] : $load}}]
      if {![llength $loads]} {
        continue
      }
      set box [$iterm getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set y [expr {[$core yMin] + $row * round(double($y - [$core yMin]) / $row)}]
      set name [string map {[ _ ] {}} "[$tile getName]_$pin"]
      set feed $net
      foreach x [lrange $channels $index end] {
        set x [expr {[$core xMin] + $site * round(double($x - [$core xMin]) / $site - 3)}]
        set buffer [odb::dbInst_create $block $master psrep_${name}_$x]
        set out [odb::dbNet_create $block psnet_${name}_$x]
        [$buffer findITerm A] connect $feed
        [$buffer findITerm X] connect $out
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set feed $out
        incr count
      }
      foreach load $loads {
        $load disconnect
        $load connect $feed
      }
    }
    incr index
  }
  utl::info FLW 97 "$count partial-sum repeaters in the tile channels"
}

# SETTINGS
set root [file normalize [file join [file dirname [info script]] ..]]
set tile_database [expr {[file exists $root/build/gsbf_tile/3_place.odb] ? "build/gsbf_tile/3_place.odb" : "build/gsbf_tile/3_1_global_place.odb"}]
if {[info exists ::env(TILE_PLACED)]} {
  set tile_database $::env(TILE_PLACED)
}
set tile_floorplan [expr {[info exists ::env(TILE_FLOORPLAN)] ? $::env(TILE_FLOORPLAN) : "build/gsbf_tile/2_1_floorplan.odb"}]
set core_database [expr {[info exists ::env(CORE_PLACED)] ? $::env(CORE_PLACED) : "build/gsbf_core/3_place.odb"}]
set core_floorplan [expr {[info exists ::env(CORE_FLOORPLAN)] ? $::env(CORE_FLOORPLAN) : "build/gsbf_core/2_1_floorplan.odb"}]

# The tile's placed cells may exceed its target by one point. Its outline is sized for the
# expected placed area, and the repair growth moves from run to run by less than that. The
# core's outline follows from the tiles and SRAMs, so its own cells are held only below what
# routes: a final 68% has routed clean on four layers and 74% has not, and the clock tree and
# the repairs after it add about 4 points. Below its target, or off the planned aspect, the core
# fails unless the miss stands in the pending list.
set tile_placed_tolerance 1.0                   ;# points over the target
set core_placed_bar_pct 64.0
set sizing_tolerance 0.5                        ;# points, from rounding the outline to rows and sites
set tile_channel_um 30.0                        ;# at most, between neighbouring tiles
set sram_channel_um 100.0                       ;# at least, between facing SRAM rows or columns
set output_sram_reach_um 300.0                  ;# output SRAM channel to the east edge
set sram_halo_um 0.0                            ;# the flow's, at the core

set core_aspect_target 1.6
set core_aspect_tolerance 0.1
set core_placed_floor_tolerance 1.0             ;# points under the target
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]

set passed 0
set failed 0
set listed 0

proc result {level item ok text} {
  global passed failed
  if {$ok} {
    incr passed
    puts [format "PASS  %-10s %-24s %s" $level $item $text]
  } else {
    incr failed
    puts [format "FAIL  %-10s %-24s %s" $level $item $text]
  }
}

# A miss that stands in the pending list under its own key is reported as listed, not failed.
proc pending_reason {key} {
  if {![file readable $::pending_file]} {
    error "cannot read the pending list $::pending_file"
  }
  set channel [open $::pending_file]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    if {[regexp {^(\S+)\s+(.*)$} $line -> row reason] && $row eq $key} {
      return $reason
    }
  }
  return ""
}

proc judged {level item ok text key} {
  global listed
  if {$ok} {
    result $level $item 1 $text
    return
  }
  set reason [pending_reason $key]
  if {$reason eq ""} {
    result $level $item 0 "$text, and no pending row $key"
    return
  }
  incr listed
  puts [format "LIST  %-10s %-24s %s (pending as %s)" $level $item $text $key]
}

proc note {level item text} {
  puts [format "N/A   %-10s %-24s %s" $level $item $text]
}

proc some {names} {
  set count [llength $names]
  if {$count > 6} {
    return "[join [lrange $names 0 5] {, }] and [expr {$count - 6}] more"
  }
  return [join $names {, }]
}

proc load {path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  return $database
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc area_um2 {block box} {
  set units [$block getDbUnitsPerMicron]
  return [expr {double([$box dx]) * [$box dy] / $units / $units}]
}

proc has_pins {master names} {
  foreach name $names {
    if {[$master findMTerm $name] eq "NULL"} {
      return 0
    }
  }
  return 1
}

proc is_flop {master} {
  return [expr {[has_pins $master CLK] && ([has_pins $master Q] || [has_pins $master Q_N]) && ![has_pins $master GCLK]}]
}

proc is_scan_flop {master} {
  return [expr {[is_flop $master] && [has_pins $master {SCD SCE}]}]
}

proc is_placed_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}}]
}

proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    if {[is_placed_cell $inst]} {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set units [$block getDbUnitsPerMicron]
  return [expr {$area / $units / $units}]
}

# Extra area of the scan flops over the plain flops that they replaced.
proc scan_growth {database block} {
  set growth 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_scan_flop $master]} {
      continue
    }
    regsub {^sg13g2_s} [$master getName] sg13g2_ plain_name
    set plain [$database findMaster $plain_name]
    if {$plain eq "NULL"} {
      set plain [$database findMaster sg13g2_dfrbpq_1]
    }
    set growth [expr {$growth + double([$master getWidth]) * [$master getHeight] - double([$plain getWidth]) * [$plain getHeight]}]
  }
  set units [$block getDbUnitsPerMicron]
  return [expr {$growth / $units / $units}]
}

# Union area of rectangles {x0 y0 x1 y1} in microns, by coordinate compression.
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

proc box_um {block box {grow 0.0}} {
  return [list [expr {[microns $block [$box xMin]] - $grow}] [expr {[microns $block [$box yMin]] - $grow}] \
    [expr {[microns $block [$box xMax]] + $grow}] [expr {[microns $block [$box yMax]] + $grow}]]
}

proc clip {box limit} {
  lassign $box x0 y0 x1 y1
  lassign $limit lx0 ly0 lx1 ly1
  set x0 [expr {max($x0, $lx0)}]
  set y0 [expr {max($y0, $ly0)}]
  set x1 [expr {min($x1, $lx1)}]
  set y1 [expr {min($y1, $ly1)}]
  if {$x1 <= $x0 || $y1 <= $y0} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

# The die edge that a port's pins lie on, or an empty string.
proc pin_edge {block bterm} {
  set die [$block getDieArea]
  set edges {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {
        lappend edges west
      } elseif {[$box xMax] >= [$die xMax]} {
        lappend edges east
      } elseif {[$box yMin] <= [$die yMin]} {
        lappend edges south
      } elseif {[$box yMax] >= [$die yMax]} {
        lappend edges north
      } else {
        lappend edges inside
      }
    }
  }
  set edges [lsort -unique $edges]
  return [expr {[llength $edges] == 1 ? [lindex $edges 0] : [join $edges +]}]
}

proc signal_bterms {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend found $bterm
    }
  }
  return $found
}

# The side of an instance that its signal pins face.
proc pin_side {block inst} {
  set box [$inst getBBox]
  set sums {west 0 east 0 south 0 north 0}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
    set distances [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
      south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    dict incr sums $nearest
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $sums] 0]
}

proc top_layer_of {limits key} {
  set channel [open $limits]
  set text [read $channel]
  close $channel
  if {![regexp -line "^$key\\s*=\\s*\"(\\w+)\"" $text -> layer]} {
    error "$limits gives no $key"
  }
  return $layer
}

proc routing_level {database name} {
  set layer [[$database getTech] findLayer $name]
  if {$layer eq "NULL"} {
    error "the technology has no layer $name"
  }
  return [$layer getRoutingLevel]
}

# The clock port behind a register's clock pin, through buffers, inverters and clock gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input ""
    foreach pin {A CLK} {
      set candidate [$driver findITerm $pin]
      if {$candidate ne "NULL"} {
        set input $candidate
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# What a scan net feeds next, through buffers, inverters and lockup latches: a list of
# {port NAME}, {flop INSTANCE} or {block INSTANCE PIN}.
proc chain_targets {net} {
  set targets {}
  set nets [list $net]
  for {set depth 0} {[llength $nets] && $depth < 8} {incr depth} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend targets [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        set name [$master getName]
        if {[is_scan_flop $master]} {
          if {$pin eq "SCD"} {
            lappend targets [list flop $inst]
          }
        } elseif {[$master isBlock]} {
          if {[string match scan_in* $pin]} {
            lappend targets [list block $inst $pin]
          }
        } elseif {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] ||
                  ([string match sg13g2_dll* $name] && $pin eq "D")} {
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
              lappend further [$other getNet]
            }
          }
        }
      }
    }
    set nets $further
  }
  return $targets
}

# Each chain from its scan input port: {output flops domains last fault}. A hardened block
# counts with the lengths of its own chains.
proc trace_chains {block blocks} {
  set chains {}
  set seen {}
  set inputs {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
      lappend inputs [list [$bterm getName] $bterm]
    }
  }
  foreach pair [lsort -dictionary -index 0 $inputs] {
    lassign $pair name bterm
    set net [$bterm getNet]
    set flops 0
    set domains {}
    set last ""
    set output ""
    set fault ""
    while {$net ne "NULL"} {
      set targets [chain_targets $net]
      if {[llength $targets] != 1} {
        set fault [expr {[llength $targets] ? "forks after [$net getName]" : "stops after [$net getName]"}]
        break
      }
      lassign [lindex $targets 0] kind inst pin
      if {$kind eq "port"} {
        set output $inst
        break
      }
      set key [expr {$kind eq "block" ? "[$inst getName]/$pin" : [$inst getName]}]
      if {[dict exists $seen $key]} {
        set fault "meets $key twice"
        break
      }
      dict set seen $key 1
      set last [$inst getName]
      if {$kind eq "flop"} {
        incr flops
        set source [clock_source [$inst findITerm CLK]]
        set out [expr {[[$inst getMaster] findMTerm Q] ne "NULL" ? "Q" : "Q_N"}]
        set net [[$inst findITerm $out] getNet]
      } else {
        regexp {\[(\d+)\]} $pin -> bit
        incr flops [lindex [dict get $blocks [[$inst getMaster] getName]] $bit]
        set source [clock_source [$inst findITerm clk]]
        set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
      }
      if {$source ni $domains} {
        lappend domains $source
      }
    }
    dict set chains $name [list $output $flops $domains $last $fault]
  }
  return [list $chains $seen]
}

# UTILIZATION
# The area left to a level's own cells: the core less its macros, the SRAM halos and the
# channels between tiles.
proc free_area {block} {
  set core [$block getCoreArea]
  set core_box [box_um $block $core]
  set reserved {}
  set tiles {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set halo [expr {[string match RM_* [$master getName]] ? $::sram_halo_um : 0.0}]
    set box [clip [box_um $block [$inst getBBox] $halo] $core_box]
    if {[llength $box]} {
      lappend reserved $box
    }
    if {[$master getName] eq "gsbf_tile"} {
      lappend tiles [box_um $block [$inst getBBox]]
    }
  }
  set tiles [lsort -real -index 0 $tiles]
  for {set i 0} {$i < [llength $tiles] - 1} {incr i} {
    lassign [lindex $tiles $i] x0 y0 x1 y1
    lassign [lindex $tiles [expr {$i + 1}]] u0 v0 u1 v1
    if {$u0 > $x1} {
      lappend reserved [list $x1 [expr {max($y0, $v0)}] $u0 [expr {min($y1, $v1)}]]
    }
  }
  return [expr {[area_um2 $block $core] - [union_area $reserved]}]
}

# The tile's outline is sized from its own cells times the expected growth to placement, so
# its floorplan must meet the target with that growth. The core's outline follows from the
# tiles and SRAMs, so it may come out below the target.
proc check_utilization {level database floorplan target setting placed_bar growth {sized_from_cells 1} {placed_floor 0.0} {pending_key ""}} {
  global sizing_tolerance
  result $level utilization/setting [expr {[string is double -strict $setting] && $setting == $target}] \
    "the flow sizes the floorplan at '$setting'%, target $target%"
  if {$sized_from_cells} {
    set known [expr {[string is double -strict $growth] && $growth >= 1.0 && $growth <= 1.3}]
    result $level utilization/growth $known \
      "the flow sizes the outline for '$growth' times the synthesized area, 1.0 to 1.3 expected"
    if {!$known} {
      set growth 1.0
    }
  }
  set block [[$database getChip] getBlock]
  set free [free_area $block]
  set cells [cell_area $block]
  set percent [expr {100.0 * $cells / $free}]
  set scan_points [expr {100.0 * [scan_growth $database $block] / $free}]
  set text [format "%.1f%% (%.0f um2 of cells in %.0f um2, %.1f points of it from scan flops), %.1f%% to %.1f%%" \
    $percent $cells $free $scan_points $placed_floor $placed_bar]
  if {$pending_key eq ""} {
    result $level utilization/placed [expr {$percent >= $placed_floor && $percent <= $placed_bar}] $text
  } else {
    judged $level utilization/placed [expr {$percent >= $placed_floor && $percent <= $placed_bar}] $text $pending_key
  }

  if {![file exists $floorplan]} {
    result $level utilization/floorplan 0 "no floorplan database $floorplan"
    return
  }
  set sized [load $floorplan]
  set sized_block [[$sized getChip] getBlock]
  set sized_percent [expr {100.0 * $growth * [cell_area $sized_block] / [free_area $sized_block]}]
  set low [expr {$sized_from_cells ? $target - $sizing_tolerance : 0.0}]
  result $level utilization/floorplan [expr {$sized_percent >= $low && $sized_percent <= $target + $sizing_tolerance}] \
    [format "the floorplan's cells times %.3f fill %.1f%% of it, target %.1f%% %s %.1f" $growth \
    $sized_percent $target [expr {$sized_from_cells ? "within" : "or less, plus"}] $sizing_tolerance]
  odb::dbDatabase_destroy $sized
}

# ASPECT
proc check_aspect {level database target tolerance pending_key} {
  set block [[$database getChip] getBlock]
  set die [$block getDieArea]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  judged $level aspect [expr {abs($aspect - $target) <= $tolerance}] \
    [format "die %.1f x %.1f um, aspect %.2f, target %.1f within %.1f" [microns $block [$die dx]] \
    [microns $block [$die dy]] $aspect $target $tolerance] $pending_key
}

# PIN SIDES
proc check_pins {level database rules} {
  set block [[$database getChip] getBlock]
  set wrong {}
  set unruled {}
  set count 0
  foreach bterm [signal_bterms $block] {
    set name [$bterm getName]
    set side ""
    foreach {pattern wanted} $rules {
      if {[string match $pattern $name]} {
        set side $wanted
        break
      }
    }
    if {$side eq ""} {
      lappend unruled $name
      continue
    }
    incr count
    set edge [pin_edge $block $bterm]
    if {$edge ne $side} {
      lappend wrong "$name on [expr {$edge eq "" ? "no edge" : $edge}], not $side"
    }
  }
  result $level pins/sides [expr {![llength $wrong]}] [expr {[llength $wrong] ? [some $wrong] : "$count ports on their edges"}]
  result $level pins/known [expr {![llength $unruled]}] [expr {[llength $unruled] ? "no edge is planned for [some $unruled]" : "every port has a planned edge"}]
}

# MACROS AND KEEP-OUTS
proc check_no_macros {level database} {
  set block [[$database getChip] getBlock]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]
  result $level macros/none [expr {![llength $macros]}] [expr {[llength $macros] ? "unplanned macros [some $macros]" : "no macro, as planned"}]
  note $level keep-outs "no macro, so no halo to hold"
}

proc rows_of {block insts axis} {
  set index [expr {$axis eq "y" ? 1 : 0}]
  set rows {}
  foreach inst $insts {
    set key [lindex [box_um $block [$inst getBBox]] $index]
    set key [format %.1f $key]
    dict lappend rows $key $inst
  }
  return $rows
}

proc check_core_macros {level database} {
  global tile_channel_um sram_channel_um output_sram_reach_um sram_halo_um
  set block [[$database getChip] getBlock]
  set die [box_um $block [$block getDieArea]]
  set weight {}
  set output {}
  set tiles {}
  set other {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    if {[$master getName] eq "gsbf_tile"} {
      lappend tiles $inst
    } elseif {[string match RM_IHPSG13_1P_256x64* [$master getName]] && [string match *weight* [$inst getName]]} {
      lappend weight $inst
    } elseif {[string match RM_IHPSG13_1P_256x64* [$master getName]] && [string match *out* [$inst getName]]} {
      lappend output $inst
    } else {
      lappend other [$inst getName]
    }
  }
  result $level macros/known [expr {![llength $other] && [llength $weight] == 4 && [llength $output] == 4 && [llength $tiles] == 4}] \
    "[llength $weight] weight SRAMs, [llength $output] output SRAMs, [llength $tiles] tiles[expr {[llength $other] ? ", unplanned [some $other]" : ""}]"

  # Weight SRAMs: one row facing south, or two rows facing each other across the channel.
  set rows [rows_of $block $weight y]
  set keys [lsort -real [dict keys $rows]]
  set wrong {}
  if {[llength $keys] == 1} {
    foreach inst [dict get $rows [lindex $keys 0]] {
      if {[pin_side $block $inst] ne "south"} {
        lappend wrong "[$inst getName] faces [pin_side $block $inst] ([$inst getOrient])"
      }
    }
    set channel_text "one row"
  } elseif {[llength $keys] == 2} {
    foreach key $keys wanted {north south} {
      foreach inst [dict get $rows $key] {
        if {[pin_side $block $inst] ne $wanted} {
          lappend wrong "[$inst getName] faces [pin_side $block $inst] ([$inst getOrient]), not $wanted"
        }
      }
    }
    set lower_top [tcl::mathfunc::max {*}[lmap inst [dict get $rows [lindex $keys 0]] {lindex [box_um $block [$inst getBBox]] 3}]]
    set gap [expr {[lindex $keys 1] - $lower_top}]
    if {$gap < $sram_channel_um} {
      lappend wrong [format "channel %.1f um, under %.0f" $gap $sram_channel_um]
    }
    set channel_text [format "two rows, channel %.1f um" $gap]
  } else {
    lappend wrong "in [llength $keys] rows"
    set channel_text ""
  }
  result $level macros/weight_srams [expr {![llength $wrong]}] [expr {[llength $wrong] ? [some $wrong] : "pins face the logic, $channel_text"}]

  # Output SRAMs: rotated, in two columns facing each other near the east edge.
  set columns [rows_of $block $output x]
  set keys [lsort -real [dict keys $columns]]
  set wrong {}
  if {[llength $keys] == 2} {
    foreach key $keys wanted {east west} {
      foreach inst [dict get $columns $key] {
        if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
          lappend wrong "[$inst getName] is not rotated ([$inst getOrient])"
        } elseif {[pin_side $block $inst] ne $wanted} {
          lappend wrong "[$inst getName] faces [pin_side $block $inst], not $wanted"
        }
      }
    }
    set west_right [tcl::mathfunc::max {*}[lmap inst [dict get $columns [lindex $keys 0]] {lindex [box_um $block [$inst getBBox]] 2}]]
    set gap [expr {[lindex $keys 1] - $west_right}]
    set reach [expr {[lindex $die 2] - [lindex $keys 1]}]
    if {$gap < $sram_channel_um} {
      lappend wrong [format "channel %.1f um, under %.0f" $gap $sram_channel_um]
    }
    if {$reach > $output_sram_reach_um} {
      lappend wrong [format "channel %.1f um from the east edge, over %.0f" $reach $output_sram_reach_um]
    }
    set text [format "rotated, facing across %.1f um, %.1f um from the east edge" $gap $reach]
  } else {
    lappend wrong "in [llength $keys] columns, not two"
  }
  result $level macros/output_srams [expr {![llength $wrong]}] [expr {[llength $wrong] ? [some $wrong] : $text}]

  # Tiles: one row, unmirrored, u_tile0 to u_tile3 from west to east, narrow channels.
  set wrong {}
  set ordered [lsort -real -index 0 [lmap inst $tiles {list [lindex [box_um $block [$inst getBBox]] 0] $inst}]]
  set previous ""
  set index 0
  foreach pair $ordered {
    set inst [lindex $pair 1]
    set box [box_um $block [$inst getBBox]]
    if {[$inst getOrient] ne "R0"} {
      lappend wrong "[$inst getName] is [$inst getOrient]"
    }
    if {![string match *u_tile$index [$inst getName]]} {
      lappend wrong "[$inst getName] stands at place $index"
    }
    if {$previous ne ""} {
      if {abs([lindex $box 1] - [lindex $previous 1]) > 0.01} {
        lappend wrong "[$inst getName] is off the row"
      }
      set gap [expr {[lindex $box 0] - [lindex $previous 2]}]
      if {$gap > $tile_channel_um} {
        lappend wrong [format "%.1f um channel before %s" $gap [$inst getName]]
      }
    }
    set previous $box
    incr index
  }
  result $level macros/tiles [expr {![llength $wrong] && [llength $tiles] == 4}] [expr {[llength $wrong] ? [some $wrong] : "one row, channels of $tile_channel_um um at most"}]

  # Halos: no standard cell within the flow's halo of an SRAM.
  set inside {}
  set srams [concat $weight $output]
  foreach inst [$block getInsts] {
    if {![is_placed_cell $inst]} {
      continue
    }
    set box [box_um $block [$inst getBBox]]
    foreach sram $srams {
      if {[llength [clip $box [box_um $block [$sram getBBox] [expr {$sram_halo_um - 0.01}]]]]} {
        lappend inside "[$inst getName] by [$sram getName]"
        break
      }
    }
  }
  result $level keep-outs [expr {![llength $inside]}] [expr {[llength $inside] ? "[llength $inside] cells in SRAM halos: [some $inside]" : "no cell within $sram_halo_um um of an SRAM"}]
}

# SCAN
proc check_scan {level database chains_planned blocks} {
  set block [[$database getChip] getBlock]
  set plain {}
  set scan 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_scan_flop $master]} {
      incr scan
    } elseif {[is_flop $master]} {
      lappend plain [$inst getName]
    }
  }
  result $level scan/flops [expr {![llength $plain] && $scan}] [expr {[llength $plain] ? "[llength $plain] plain flops: [some $plain]" : "$scan flops, every one a scan flop"}]

  lassign [trace_chains $block $blocks] chains seen
  set complete 0
  set faults {}
  set lengths {}
  set mixed {}
  set ends {}
  set lengths_by_input {}
  dict for {input chain} $chains {
    lassign $chain output flops domains last fault
    if {$fault ne "" || $output eq ""} {
      lappend faults "$input [expr {$fault eq "" ? "reaches no scan output" : $fault}]"
      continue
    }
    incr complete
    lappend lengths "$input:$flops"
    lappend lengths_by_input $flops
    if {[llength $domains] != 1} {
      lappend mixed "$input ([join $domains +])"
    }
    if {[regexp {first_stage|_reset\.stages[^.]*\[0} $last]} {
      lappend ends "$input ends on $last"
    }
  }
  result $level scan/chains [expr {$complete == $chains_planned && [dict size $chains] == $chains_planned && ![llength $faults]}] \
    "$complete of $chains_planned chains stitched[expr {[llength $faults] ? ", [some $faults]" : ""}] ([join $lengths { }])"
  set missing {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop [$inst getMaster]] && ![dict exists $seen [$inst getName]]} {
      lappend missing [$inst getName]
    }
  }
  result $level scan/coverage [expr {![llength $missing]}] [expr {[llength $missing] ? "[llength $missing] scan flops on no chain: [some $missing]" : "every scan flop is on a chain"}]
  result $level scan/domains [expr {![llength $mixed] && $complete}] [expr {[llength $mixed] ? "chains mix clocks: [some $mixed]" : $complete ? "no chain mixes clocks" : "no stitched chain to judge"}]
  result $level scan/ends [expr {![llength $ends]}] [expr {[llength $ends] ? [some $ends] : "no chain ends on a synchronizer's first stage"}]

  # A port's old net that keeps its RTL tie-off is written out as a second driver of the port.
  set stale {}
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      continue
    }
    foreach net [$block getNets] {
      if {[string map {\\ {}} [$net getName]] eq [$bterm getName] && $net ne [$bterm getNet]} {
        lappend stale "[$bterm getName] (driven by [join [lmap iterm [$net getITerms] {[$iterm getInst] getName}] {, }])"
      }
    }
  }
  result $level scan/outputs [expr {![llength $stale]}] [expr {[llength $stale] ? "old nets of the name remain: [some $stale]" : "each scan output has one net"}]

  # The enable reaches every scan flop.
  set loose {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop [$inst getMaster]]} {
      continue
    }
    set net [[$inst findITerm SCE] getNet]
    for {set depth 0} {$net ne "NULL" && ![llength [$net getBTerms]] && $depth < 32} {incr depth} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      set net [expr {$driver ne "" && [$driver findITerm A] ne "NULL" ? [[$driver findITerm A] getNet] : "NULL"}]
    }
    if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "scan_en"} {
      lappend loose [$inst getName]
    }
  }
  result $level scan/enable [expr {![llength $loose]}] [expr {[llength $loose] ? "[llength $loose] scan flops not on scan_en: [some $loose]" : "scan_en reaches every scan flop"}]
  return $chains
}

# ROUTING LAYERS
proc check_layers {level database limits setting} {
  set block [[$database getChip] getBlock]
  set top [top_layer_of $limits top_layer]
  set top_supply [top_layer_of $limits top_supply_layer]
  set top_level [routing_level $database $top]
  set supply_level [routing_level $database $top_supply]

  set high_pins {}
  foreach bterm [signal_bterms $block] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend high_pins "[$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  result $level layers/pins [expr {![llength $high_pins]}] [expr {[llength $high_pins] ? [some $high_pins] : "every signal pin on $top or below"}]

  set high_wires {}
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          set layer [$wire getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $supply_level} {
            lappend high_wires "[$net getName] on [$layer getName]"
            break
          }
        }
      }
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_wires "[$net getName] on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
  result $level layers/wires [expr {![llength $high_wires]}] [expr {[llength $high_wires] ? [some [lsort -unique $high_wires]] : "signals on $top and supplies on $top_supply or below ($routed signal nets routed)"}]

  # The flow's own setting, which global and detailed routing take.
  if {![regexp {^(\w+)-(\w+)$} $setting -> low high]} {
    result $level layers/flow 0 "the flow's signal routing layers were not given (got '$setting')"
  } else {
    result $level layers/flow [expr {[routing_level $database $high] <= $top_level}] "the flow routes signals on $setting"
  }
}

# LEVELS
# A check that stops with an error counts as failed, and the others still run.
proc guarded {level name args} {
  if {[catch {uplevel 1 $args} message]} {
    result $level $name 0 "could not run: [lindex [split $message \n] 0]"
    return {}
  }
  return $message
}

proc setting {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

cd $root
set tile_chains {}

if {[file exists $tile_database]} {
  set tile [load $tile_database]
  puts "gsbf_tile: $tile_database"
  guarded gsbf_tile utilization check_utilization gsbf_tile $tile $tile_floorplan 54.0 \
    [setting TILE_UTILIZATION] [expr {54.0 + $tile_placed_tolerance}] [setting TILE_PLACED_GROWTH]
  guarded gsbf_tile pins check_pins gsbf_tile $tile {bc_* north fd_* south ps_* east clk west rst_n west tile_q* west scan_* west}
  guarded gsbf_tile macros check_no_macros gsbf_tile $tile
  set tile_chains [guarded gsbf_tile scan check_scan gsbf_tile $tile 2 {}]
  guarded gsbf_tile layers check_layers gsbf_tile $tile signoff/gsbf_tile.limits.toml [setting TILE_ROUTING_LAYERS]
} else {
  result gsbf_tile database 0 "no placed database $tile_database"
}

# The core is held to its plan once it has been placed.
if {[file exists $core_database]} {
  set core [load $core_database]
  puts "gsbf_core: $core_database"
  set halo [setting CORE_MACRO_HALO]
  result gsbf_core keep-outs/setting [string is double -strict $halo] "the flow keeps '$halo' um around each SRAM"
  if {[string is double -strict $halo]} {
    set sram_halo_um $halo
  }
  guarded gsbf_core utilization check_utilization gsbf_core $core $core_floorplan 52.0 \
    [setting CORE_UTILIZATION] $core_placed_bar_pct 1.0 0 [expr {52.0 - $core_placed_floor_tolerance}] \
    core_utilization
  guarded gsbf_core aspect check_aspect gsbf_core $core $core_aspect_target $core_aspect_tolerance core_aspect
  guarded gsbf_core pins check_pins gsbf_core $core {smp_* south bo_* east ahb_* west clk west hclk west rst_n west hresetn west scan_* west test_mode west}
  guarded gsbf_core macros check_core_macros gsbf_core $core
  set lengths [lmap {name chain} $tile_chains {lindex $chain 1}]
  guarded gsbf_core scan check_scan gsbf_core $core 6 [list gsbf_tile $lengths]
  guarded gsbf_core layers check_layers gsbf_core $core signoff/gsbf_core.limits.toml [setting CORE_ROUTING_LAYERS]
} else {
  note gsbf_core database "no placed database $core_database yet"
}

puts "floorplan check: $passed passed, $failed failed, $listed listed as pending"
if {$failed} {
  exit 1
}

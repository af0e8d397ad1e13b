set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports
file mkdir $reports
set_thread_count $::env(THREADS)

proc read_kit {corner} {
  set corner_name [string toupper $corner]
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_liberty $::env(LIB_$corner_name)
  foreach lib $::env(MACRO_LIBS_$corner_name) {
    read_liberty $lib
  }
}

proc read_design {database} {
  read_kit slow
  read_db $database
  read_constraints $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing
}

# Metal2 carries most pin access, so global routing leaves it two thirds empty. Metal3 and
# Metal4 are left at 0.15, since the tile has no Metal5 to take the long wires.
proc set_routing {} {
  set_routing_layers -signal $::env(ROUTING_LAYERS)
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.15
  set_global_routing_layer_adjustment Metal4 0.15
}

# A name in the SDC that matches nothing stops the stage. OpenSTA only warns about these, so
# its warnings of that kind are turned into errors while the file is read.
set ::unmatched_warnings {101 143 349 351 353 354 355 356 357 359 361 363 366}

proc read_constraints {sdc} {
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    if {$id in $::unmatched_warnings} {
      utl::error FLW 1 "$message (an SDC name that matches nothing)"
    }
    ::sta::sta_warn_plain $id $message
  }
  set failed [catch {read_sdc $sdc} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} {
    error $message
  }
}

proc check_constraints {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
      -generated_clocks]} {
    utl::error FLW 2 "check_setup found unconstrained endpoints, unclocked registers or loops"
  }
}

# Every supply pin must be on VDD or VSS, since a cell added after global_connect is not.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        incr open
        if {$open <= 20} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    utl::error FLW 3 "$open supply pins are not on their supply net"
  }
}

# Macros (hard blocks) must be fixed, inside the core, on the placement grid and apart.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set bad 0
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "illegal macro $name: not fixed"
      incr bad
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "illegal macro $name: outside the core"
      incr bad
    }
    if {([$box xMin] - [$core xMin]) % $site_width} {
      puts "illegal macro $name: off the site grid"
      incr bad
    }
    foreach {other other_corners} $boxes {
      lassign $other_corners x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        puts "illegal macro $name: overlaps $other"
        incr bad
      }
    }
    lappend boxes $name $corners
  }
  if {$bad} {
    utl::error FLW 4 "$bad macro placement faults"
  }
}

proc standard_cell_area {} {
  set block [ord::get_db_block]
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  return [expr {double($area) / [$block getDbUnitsPerMicron] ** 2}]
}

proc report_utilization {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set units [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $units ** 2}]
  set cell_area [standard_cell_area]
  set line [format "%-16s cells %7d  cell area %10.1f um2  core %10.1f um2  utilization %5.1f%%" \
    $stage [llength [$block getInsts]] $cell_area $core_area [expr {100 * $cell_area / $core_area}]]
  puts $line
  return $line
}

proc save_stage {name} {
  write_db $::out_dir/$name.odb
}

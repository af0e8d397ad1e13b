# Procedures shared by the core's ECO stages (flow/core/eco.tcl, flow/core/eco_final.tcl
# and flow/core/eco_close.tcl).

# NET AND CELL NAMES
# The tree stage named the SRAMs' clock buffers and nets after the SRAM instances and kept the
# backslashes of their escaped brackets in front of underscores, which the SPEF reader refuses.
proc fix_names {} {
  set block [ord::get_db_block]
  foreach object [concat [$block getNets] [$block getInsts]] {
    set name [$object getName]
    if {[string first "\\_" $name] >= 0} {
      $object rename [string map {"\\_" "_"} $name]
    }
  }
}

# STATES AND ROUTING OF CHANGES
# Every net whose pins were added, resized or moved loses its wires and is routed again, and
# cells that repair leaves alone are locked while the new ones are legalized.
proc net_states {} {
  set states {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set states [$net getName] [lsort $pins]
  }
  return $states
}

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

# The global router's layers as in the global-route stage, with TopMetal1 open but empty
proc start_repair {} {
  set_routing_layers -signal Metal2-TopMetal1
  set_global_routing_layer_adjustment TopMetal1 1.0
  global_route -start_incremental
}

# Fanout repair splits a net behind the weakest buffer it may use and leaves that buffer's own
# net to a later pass. On the SRAM write data this left a buf_1 driving 800 um of wire and five
# diodes, so the two smallest buffers and the delay cells are kept out of repair, and repair
# runs again until a pass changes nothing.
proc repair_loads {} {
  set weak {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
    sg13g2_dlygate4sd3_1}
  set_dont_use $weak
  set_max_transition $::env(MAX_SLEW) [current_design]
  unset_case_analysis [get_ports scan_en]
  for {set pass 0} {$pass < $::env(ECO_REPAIR_PASSES)} {incr pass} {
    set cells [cell_states]
    repair_design -cap_margin $::env(ECO_MARGIN) -slew_margin $::env(ECO_MARGIN)
    if {[cell_states] eq $cells} {
      break
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  unset_dont_use $weak
}

# Legalizing and routing the changes
proc route_changes {cells_before nets_before} {
  set block [ord::get_db_block]
  if {[cell_states] eq $cells_before && ![llength $::edge_nets]} {
    global_route -end_incremental
    set_routing_layers -signal Metal2-Metal5
    return {0 0 0}
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation]] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set nets 0
  dict for {name pins} [net_states] {
    set net [$block findNet $name]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins ||
        $net in $::edge_nets} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr nets
    }
  }
  set ::edge_nets {}
  set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
  set changed [expr {[dict size $cells_before] - [llength $locked]}]
  global_connect
  # The global route kept 9 GCells of overflow, so the incremental route is allowed to end with
  # congestion after a few iterations rather than fail.
  global_route -end_incremental -allow_congestion -congestion_iterations 10 -verbose
  set_routing_layers -signal Metal2-Metal5
  detailed_route -save_guide_updates -droute_end_iter 64 -verbose 1 \
    -output_drc $::reports/eco_drc.rpt
  return [list $added $changed $nets]
}
# LATE REGISTERS
# The register leaves its leaf net for a net of its own behind one ECO_LATE_BUFFER beside it, so
# that it captures later by that buffer's delay. PREFIX names the list in messages and TAG
# starts the new buffer's and net's names.
proc late_clock {inst_name prefix tag} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ECO_LATE_BUFFER)]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $inst_name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 126 "$prefix names $inst_name, which is not in the design"
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 127 "$prefix names $inst_name, which has no connected CLK pin"
  }
  set feed [$iterm getNet]
  set name [string map {. _ / _ [ _ ] _ \\ {}} $inst_name]
  set buffer [odb::dbInst_create $block $master clkbuf_${tag}_$name]
  set net [odb::dbNet_create $block clknet_${tag}_$name]
  $net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  $iterm connect $net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  return "$inst_name: behind [$master getName] on [$feed getName]"
}

# ANTENNAS
# The rerouted nets can break the antenna rule again, and each round reroutes the nets that got
# a diode. A diode is a load like any other, so a round can take a net past the fanout limit of
# eight or its load limit, and repair follows every round. Reports go to PREFIX_antenna_N.txt;
# the result is the nets routed again by repair, the cells added and changed, and the router's
# violation count after the last route (-1 if no round routed).
proc antenna_rounds {prefix} {
  set repaired_nets 0
  set added 0
  set changed 0
  set violations -1
  for {set round 0} {$round < $::env(ANTENNA_ROUNDS)} {incr round} {
    if {![check_antennas -report_file $::reports/${prefix}_antenna_$round.txt]} {
      break
    }
    repair_antennas -iterations 1 -ratio_margin 30
    detailed_placement
    global_connect
    detailed_route -save_guide_updates -droute_end_iter 64 -verbose 1 \
      -output_drc $::reports/${prefix}_drc.rpt
    set violations [detailed_route_num_drvs]

    set cells [cell_states]
    set nets [net_states]
    start_repair
    # Repair after a round works on placement estimates. Its global-route trees, read back from
    # the saved guides, can miss pins (RSZ-0074), and repair refuses to start while the diodes
    # wait for an estimate (EST-0104).
    estimate_parasitics -placement
    repair_loads
    lassign [route_changes $cells $nets] round_added round_changed round_nets
    puts "antenna round $round: $round_added cells added, $round_changed changed,\
      $round_nets nets routed again"
    incr added $round_added
    incr changed $round_changed
    incr repaired_nets $round_nets
    if {$round_nets} {
      set violations [detailed_route_num_drvs]
    }
  }
  return [list $repaired_nets $added $changed $violations]
}

# FILL
# No decap cells, since after routing they can break spacing to the wires.
proc fill_and_check {} {
  check_placement -verbose
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
  check_supplies
}

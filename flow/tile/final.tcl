source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/tile/backend.tcl
set ::clock_tree_built 1
read_corners $out_dir/5_2_route.odb

# TIMING ECO
# A few port buffers' nets were routed far longer than their global routes, and came out over the
# load limit and late. Sign-off found one constant output's buffer 0.4% over the slew limit. Loads and timing are repaired once more on the routed tile's extracted
# parasitics. Every net whose cells were added, resized or moved loses its wires and is routed
# again, and cells that repair leaves alone are locked while the new ones are legalized.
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

foreach corner $corners {
  read_spef -corner $corner $out_dir/5_2_route_$corner.spef
}
set nets_before [net_states]
set cells_before [cell_states]
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
# Fanout repair splits a net behind the weakest buffer that it may use and leaves that buffer's
# own net to a later pass. On the tall tile this put the quadrant inputs' taps behind a buf_1
# driving 184 fF at 1.16 ns of slew and took setup from -0.291 to -0.868 ns, so the two
# smallest buffers and the delay cells are kept out of load and setup repair, as in the core's
# ECO. Hold repair needs the delay cells and gets them back.
set weak {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
  sg13g2_dlygate4sd3_1}
set_dont_use $weak
repair_design -cap_margin $::env(ECO_MARGIN) -slew_margin $::env(ECO_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
unset_dont_use $weak
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]

set block [ord::get_db_block]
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
set eco_nets 0
dict for {name pins} [net_states] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr eco_nets
  }
}
puts "timing ECO: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells added,\
  [expr {[dict size $cells_before] - [llength $locked]}] changed, $eco_nets nets to route again"
global_connect
global_route -end_incremental
detailed_route -save_guide_updates -verbose 1 -output_drc $reports/final_drc_eco.rpt

# ANTENNA BUFFERS
# A long run on one layer into a gate can stay over the antenna ratio after every round of
# diodes, because the router joins the new diode from a layer above the run. A buffer halfway
# between the driver and that gate splits the run. Every other cell is locked while the buffer
# is legalized, so that no other wire has to move.
proc violating_pins {report} {
  set channel [open $report]
  set pins {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[string match *VIOLATED* $line]} {
      dict set pins $pin $net
    }
  }
  close $channel
  return $pins
}

file delete {*}[glob -nocomplain $reports/final_drc_?.rpt $reports/final_antenna_*.txt]
set units [$block getDbUnitsPerMicron]
set antenna_buffers 0
for {set round 1} {$round <= $::env(ANTENNA_BUFFER_ROUNDS)} {incr round} {
  if {![check_antennas -report_file $reports/final_antenna_$round.txt]} {
    break
  }
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  dict for {pin net_name} [violating_pins $reports/final_antenna_$round.txt] {
    set net [$block findNet $net_name]
    set sink [$block findITerm $pin]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      utl::error FLW 60 "$net_name has no driving cell to buffer from"
    }
    lassign [$driver getAvgXY] -> driver_x driver_y
    lassign [$sink getAvgXY] -> sink_x sink_y
    set name antenna_buffer_[incr antenna_buffers]
    insert_buffer -buffer_cell sg13g2_buf_2 -net $net_name -load_pins [get_pins $pin] \
      -location [list [expr {($driver_x + $sink_x) / 2.0 / $units}] \
      [expr {($driver_y + $sink_y) / 2.0 / $units}]] -buffer_name $name -net_name ${name}_net
    foreach changed [list $net [$sink getNet]] {
      if {[$changed getWire] ne "NULL"} {
        odb::dbWire_destroy [$changed getWire]
      }
    }
    puts "antenna buffer $name on $net_name before $pin"
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  global_route -end_incremental
  detailed_route -save_guide_updates -verbose 1 -output_drc $reports/final_drc_$round.rpt
}
set antenna_nets [check_antennas -report_file $reports/final_antenna.txt]
check_placement -verbose
check_supplies

# FILL
# Decap cells are left out, because after routing they can break spacing to the wires.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies

# OUTPUTS
save_stage 6_final
write_def $out_dir/6_final.def
write_verilog -remove_cells $fillers $out_dir/6_final.v

# PARASITICS
extract_corners 6_final

# TIMING
report_clock_tree final
report_corners final
set drc_report $reports/final_drc_eco.rpt
if {$antenna_buffers} {
  set drc_report $reports/final_drc_[expr {$round - 1}].rpt
}
set channel [open $drc_report]
set drc_markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set line "antenna buffers $antenna_buffers, nets over the antenna ratio $antenna_nets"
append line ", router DRC markers $drc_markers"
set channel [open $reports/final_summary.txt a]
puts $channel $line
close $channel
puts $line

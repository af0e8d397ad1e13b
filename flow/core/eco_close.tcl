source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/core/corners.tcl
set ::clock_tree_built 1
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
read_corners $out_dir/$from.odb
set block [ord::get_db_block]

source $::env(FLOW_DIR)/core/eco_common.tcl
fix_names

# CLOSING ECO ROUND
# The second ECO repairs on the extraction of the first ECO's result, but the nets that it
# changes, and the nets of its antenna rounds and last changes, are timed on placement estimates
# until they are routed. The closing round reads the extraction of the database before it, so
# that the only nets on estimates are the ones that it changes itself. Where that extraction
# reads setup below 0 at the slow corner or hold below 0 at the fast one, or a path from the
# ports in ECO_CLOSE_LATE_PORTS below ECO_CLOSE_PORT_SLACK, the round clocks late capture
# registers found by a timing query. Where setup or hold is still below 0, it then repairs setup
# to ECO_SETUP_MARGIN, as the ECOs before it, and hold to ECO_CLOSE_HOLD_MARGIN. A met result
# gets no repair, since a repair towards the margin changes cells that its own routing can then
# take below 0. Antenna rounds follow, and the router's antenna check ends the round.
remove_fillers
set ::edge_nets {}
set nets_before [net_states]
set cells_before [cell_states]
start_repair
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/${from}_$corner.spef
}
set before [timing_summary "before the closing round, extraction of $from"]
puts [join $before \n]
set ports [get_ports $::env(ECO_CLOSE_LATE_PORTS)]
proc port_slack {ports} {
  set worst 1e9
  foreach path [find_timing_paths -from $ports -path_delay max -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
set short [expr {[sta::worst_slack -corner slow -max] < 0 || [sta::worst_slack -corner fast -min] < 0}]
set port_short [expr {[port_slack $ports] < $::env(ECO_CLOSE_PORT_SLACK)}]
set repaired [expr {$short || $port_short}]

# SRAM OUTPUTS
# The SRAMs' Liberty holds each A_DOUT pin to 64 fF, and the one cell that each pin drives is
# most of that load. Repair timed that cell's input on placement estimates and could size it up
# past the limit, so repair leaves the nets at the SRAM outputs and the cells on them alone
# (dont_touch, taken off again once repair ends).
set kept {}
foreach inst [$block getInsts] {
  if {![string match RM_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    lappend kept $net
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        lappend kept [$other getInst]
      }
    }
  }
}
if {![llength $kept]} {
  utl::error FLW 133 "no net at an SRAM's A_DOUT pin found"
}
foreach object $kept {
  $object setDoNotTouch 1
}
puts "left alone by repair: [llength $kept] nets and cells at SRAM outputs"

# LATE CAPTURE REGISTERS
# A register of the RTL at the end of a path that the extraction reads below
# ECO_CLOSE_LATE_SLACK, or of a path from a port in ECO_CLOSE_LATE_PORTS below
# ECO_CLOSE_PORT_SLACK, is clocked one ECO_LATE_BUFFER later (useful skew, as in the ECOs
# before), where each of its data inputs has ECO_CLOSE_LATE_HOLD of hold in both modes and the
# paths that it launches have ECO_CLOSE_LATE_SETUP of setup. The registers are found by this
# timing query, at most ECO_CLOSE_LATE_MAX of each kind, the worst first. The SRAMs'
# read paths into the staging words cross the core on a string of wire buffers whose delay
# repair misjudges on estimates, while a clock buffer beside the register is timed well.
set late_lines {}
set late_names {}
set late_summary {}
set after {}
if {$repaired} {
  set candidates {}
  foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max $::env(ECO_CLOSE_LATE_SLACK) -sort_by_slack] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    set name [get_full_name $cell]
    if {[string match *_reg $name] && [list $name slack] ni $candidates} {
      lappend candidates [list $name slack]
    }
  }
  foreach path [find_timing_paths -from $ports -path_delay max -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max $::env(ECO_CLOSE_PORT_SLACK) -sort_by_slack] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    set name [get_full_name $cell]
    if {[string match *_reg $name] && [list $name slack] ni $candidates} {
      lappend candidates [list $name port]
    }
  }
  unset_case_analysis [get_ports scan_en]
  set taken {slack 0 port 0}
  foreach candidate $candidates {
    lassign $candidate name kind
    if {[dict get $taken $kind] >= $::env(ECO_CLOSE_LATE_MAX) || $name in $late_names} {
      continue
    }
    set cell [get_cells $name]
    set hold 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_full_name $pin] eq "$name/CLK"} {
        continue
      }
      set slack [get_property $pin slack_min]
      if {$slack ne "INF" && $slack < $hold} {
        set hold $slack
      }
    }
    set launch 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack < $launch} {
        set launch $slack
      }
    }
    if {$hold < $::env(ECO_CLOSE_LATE_HOLD) || $launch < $::env(ECO_CLOSE_LATE_SETUP)} {
      puts [format "%s: not clocked later, hold %.3f ns, launched setup %.3f ns" $name $hold $launch]
      continue
    }
    set line [late_clock $name ECO_CLOSE_LATE late_$to]
    dict incr taken $kind
    lappend late_names $name
    lappend late_lines [format "%s, hold %.3f ns, launched setup %.3f ns" $line $hold $launch]
  }
  set_case_analysis 0 [get_ports scan_en]
  puts [join $late_lines \n]
  if {[llength $late_lines]} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
      read_spef -corner $corner $out_dir/${from}_$corner.spef
    }
    set late_summary [timing_summary "with the late registers, extraction of $from"]
    puts [join $late_summary \n]
  }

  if {[sta::worst_slack -corner slow -max] < 0 || [sta::worst_slack -corner fast -min] < 0} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
      -max_passes $::env(ECO_SETUP_PASSES) -skip_buffer_removal -skip_gate_cloning
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $::env(ECO_CLOSE_HOLD_MARGIN) -max_buffer_percent 30
    set_case_analysis 0 [get_ports scan_en]
    set after [timing_summary "after repair, changed nets on placement estimates"]
    puts [join $after \n]
  }
}
foreach object $kept {
  $object setDoNotTouch 0
}
lassign [route_changes $cells_before $nets_before] added changed eco_nets
puts "closing round: $added cells added, $changed changed, $eco_nets nets routed again"
set violations -1
if {$eco_nets} {
  set violations [detailed_route_num_drvs]
}

# ANTENNAS AND FILL (flow/core/eco_common.tcl)
lassign [antenna_rounds $to] repaired_nets round_added round_changed round_violations
incr added $round_added
incr changed $round_changed
if {$round_violations >= 0} {
  set violations $round_violations
}
set antenna_nets [check_antennas -report_file $reports/${to}_antenna.txt]
fill_and_check

# REPORTS
set lines [list "# Generated by flow/core/eco_close.tcl from $from.odb" {*}$before \
  "late registers: [llength $late_lines]" {*}$late_lines {*}$late_summary \
  "timing change: [expr {$repaired ? "made" : "none"}] (setup or hold below 0, or a port path\
    below $::env(ECO_CLOSE_PORT_SLACK) ns, at the start)" \
  {*}$after \
  "closing round: $added cells added, $changed changed, $eco_nets nets routed again" \
  "repair after antenna rounds: $repaired_nets nets routed again" \
  "routing violations: [expr {$violations < 0 ? "none routed" : $violations}]" \
  "antenna violations: $antenna_nets" [report_utilization $to]]
set channel [open $reports/$to.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
save_stage $to

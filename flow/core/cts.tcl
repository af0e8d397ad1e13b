source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/core/corners.tcl
read_corners $out_dir/3_place.odb
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder puts every macro on a tree of its own, which clocked SRAMs well before the
# registers around them. The SRAMs leave the clock net here and join the register tree below.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[string match RM_* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm A_CLK]
    lappend sram_clocks $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}

# CLOCK TREES
# The kit's fanout limit of 8 binds the tree as well. The clock gates start subtrees of their
# own, which the builder balances against the register tree and the tiles' insertion delay.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -balance_levels -repair_clock_nets
report_cts -out_file $reports/cts_tree.txt

# Each SRAM gets a buffer of its own beside its clock pin, fed from the input of the nearest
# leaf buffer on the same clock, so that it sits level with the registers of that leaf.
proc root_net {net} {
  for {set depth 0} {$depth < 500} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL" || [llength [$driver getITerms]] > 4} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $inst [root_net $output]
      break
    }
  }
}
set hung 0
foreach {iterm source} $sram_clocks {
  set sram [$iterm getInst]
  lassign [$sram getLocation] sram_x sram_y
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  # The output SRAMs' read data goes straight to the output register behind its clock gate,
  # which the builder clocks about a nanosecond before the register tree's leaves. They are
  # fed from the net into that gate instead, so that the read path keeps its cycle.
  set best ""
  foreach {pattern gate_name} $::env(SRAM_GATE_TAPS) {
    if {[string match $pattern [$sram getName]]} {
      set best [$block findInst $gate_name]
      set best_distance 0
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 51 "no clock gate named in SRAM_GATE_TAPS for [$sram getName]"
  } elseif {$best ne ""} {
    set feed [[$best findITerm CLK] getNet]
  }
  foreach {leaf root} [expr {$best eq "" ? $leaves : {}}] {
    if {$root ne $source} {
      continue
    }
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set roots [lsort -unique [lmap {leaf root} $leaves {set root}]]
    utl::error FLW 50 "no leaf buffer on $source for [$sram getName], leaves on: [lrange $roots 0 9]"
  }
  if {![info exists feed]} {
    set feed [[$best findITerm A] getNet]
  }
  set name [string map {. _ [ _ ] _ \\ {}} [$sram getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  unset feed
  [$buffer findITerm X] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  incr hung
  puts [format "%s on %s, fed beside %s (%.0f um away)" [$sram getName] $source [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
global_connect

# PROPAGATED CLOCKS
# The port budgets count from the mean arrival at the registers, so the constraints are read
# again once the tree exists.
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt
report_clock_latency > $reports/cts_latency.txt
puts [join [timing_summary "after the tree, before repair"] \n]

# TIMING REPAIR
# Hold is repaired with the scan enable free, so that the shift paths are repaired as well.
repair_timing -setup -repair_tns 100 -max_passes 10000
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
set tiles [get_cells u_tile*]
group_path -name tile_inputs -to $tiles
group_path -name tile_outputs -from $tiles
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} \
  -digits 3 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins fanout} \
  -digits 3 > $reports/cts_hold.txt
report_clock_skew > $reports/cts_skew.txt
set summary [list "# Generated by flow/core/cts.tcl" "SRAM clocks on the register tree: $hung"]
lappend summary [report_utilization cts]
lappend summary {*}[timing_summary "after the tree and repair"]
set channel [open $reports/cts_summary.txt w]
puts $channel [join $summary "\n"]
close $channel
puts [join $summary "\n"]
save_stage 4_cts

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/core/corners.tcl
read_corners $out_dir/3_place.odb
set block [ord::get_db_block]

# SRAM READ DATA
# Run 10's sign-off read up to 85 fF on A_DOUT nets against the SRAMs' 64 fF, where the flow
# had left them: repair does not split a macro's long two-pin net. Each A_DOUT net whose pins
# span more than SRAM_DOUT_BUFFER_UM gets a buffer beside the SRAM's pin (BU-3).
set dbu [$block getDbUnitsPerMicron]
set dout_master [[ord::get_db] findMaster $::env(SRAM_DOUT_BUFFER)]
set dout_buffers 0
foreach inst [$block getInsts] {
  if {![string match RM_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x0 $pin_x
    set x1 $pin_x
    set y0 $pin_y
    set y1 $pin_y
    foreach load [$net getITerms] {
      lassign [[$load getInst] getLocation] x y
      set x0 [expr {min($x0, $x)}]
      set x1 [expr {max($x1, $x)}]
      set y0 [expr {min($y0, $y)}]
      set y1 [expr {max($y1, $y)}]
    }
    if {($x1 - $x0 + $y1 - $y0) <= $::env(SRAM_DOUT_BUFFER_UM) * $dbu} {
      continue
    }
    set buffer [odb::dbInst_create $block $dout_master sram_dout_buf_$dout_buffers]
    set pin_net [odb::dbNet_create $block sram_dout_$dout_buffers]
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm X] connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    incr dout_buffers
  }
}
utl::info FLW 89 "SRAM read data: $dout_buffers A_DOUT nets buffered beside their pins"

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

# REGIONS AND TAPS
# Run 10's single tree spread its registers' arrivals over 2 ns: the builder's H-tree placed
# its branch points over the tiles, legalisation moved them into the channels, and the branch
# to weight SRAMs 2 and 3 zigzagged across u_tile2. The sinks are now split into regions that
# hold no macro (north band in two halves, south band, the east columns, the tiles' clock
# pins), each region has a tap buffer of its own, and the builder makes a tree below each tap.
source $::env(FLOW_DIR)/core/clock_trunk.tcl
set clock_port_net [[$block findBTerm clk] getNet]
trunk::build_grid
trunk::assign_regions $clock_port_net $::env(CTS_SPOT_REACH)
trunk::make_taps $::env(CTS_TRUNK_BUFFER)
foreach tap $trunk::taps {
  [$trunk::tap_inst($tap) findITerm A] connect $clock_port_net
}

# CLOCK TREES
# The kit's fanout limit of 8 binds the tree as well. Each region's tap net gets a tree, and
# so does each clock gate's output and the AHB clock.
set tree_nets {}
foreach tap $trunk::taps {
  if {$trunk::tap_kind($tap) eq "region" && [llength $trunk::tap_sinks($tap)] > $::env(CTS_CLUSTER_SIZE)} {
    lappend tree_nets clknet_tap_$tap
  }
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk ne "NULL"} {
      lappend tree_nets [$gclk getName]
    }
  }
}
lappend tree_nets [[[$block findBTerm hclk] getNet] getName]
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets
report_cts -out_file $reports/cts_tree.txt

# FAR SINKS
# The builder's clusters took in outliers: run 11 clocked the AHB reset synchronizer from a
# leaf 320 um away, at 173 ps of slew against the 150 ps limit (typical), and run 13 clocked
# u_regs.u_request_sync's first stage on clk at 201.6 ps. A register or clock gate farther than
# CTS_LEAF_REACH (CTS_CLK_REACH on clk) from its leaf buffer gets a buffer halfway along. The AHB clock is not balanced
# against clk, so there the extra stage costs nothing; on clk it comes before the trunk is
# measured, and the hold and setup repair after the tree see its delay. Macros keep their leaf.
proc split_far_sinks {port reach master_name} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set nets [list [[$block findBTerm $port] getNet]]
  set split 0
  for {set depth 0} {[llength $nets] && $depth < 16} {incr depth} {
    set next {}
    foreach net $nets {
      set driver ""
      set far {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
          set out [[$inst findITerm X] getNet]
          if {$out ne "NULL"} {
            lappend next $out
          }
          continue
        }
        if {$driver eq "" || [[$inst getMaster] isBlock]} {
          continue
        }
        lassign [[$driver getInst] getLocation] dx dy
        lassign [$inst getLocation] x y
        if {abs($x - $dx) + abs($y - $dy) > $reach * $units} {
          lappend far [list $iterm $x $y $dx $dy]
        }
      }
      foreach sink $far {
        lassign $sink iterm x y dx dy
        set name [string map {. _ [ _ ] _ \\ {}} [[$iterm getInst] getName]]
        set buffer [odb::dbInst_create $block $master clkbuf_far_$name]
        set far_net [odb::dbNet_create $block clknet_far_$name]
        $far_net setSigType CLOCK
        $iterm disconnect
        $iterm connect $far_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $far_net
        $buffer setLocation [expr {($x + $dx) / 2}] [expr {($y + $dy) / 2}]
        $buffer setPlacementStatus PLACED
        incr split
      }
    }
    set nets $next
  }
  utl::info FLW 94 "$port: $split sinks beyond $reach um of their leaf get a buffer of their own"
}
split_far_sinks hclk $::env(CTS_LEAF_REACH) sg13g2_buf_8
if {$::env(CTS_CLK_REACH) > 0} {
  split_far_sinks clk $::env(CTS_CLK_REACH) sg13g2_buf_8
}

# TRUNK
# With the trees built, each tap's latency to its registers is measured (a tile's includes the
# tile view's clock-tree path), and the trunk's chains are sized so that the taps' mean arrivals
# agree, less a planned offset for some. The trunk is checked once more after legalisation.
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement
trunk::measure_taps [trunk::tile_insertion $::env(MACRO_LIBS_SLOW) slow] \
  [trunk::tile_insertion $::env(MACRO_LIBS_FAST) fast]
set trunk::offsets $::env(CTS_TAP_OFFSETS)
set trunk_lines [trunk::build_trunk $clock_port_net $::env(CTS_STAGE_LENGTH) \
  $::env(CTS_WIRE_DELAY) $::env(CTS_PAD_DELAY) $::env(CTS_TRUNK_TOLERANCE) $::env(CTS_TRUNK_BUFFER) \
  $::env(CTS_CLUSTER_SIZE)]
puts [join $trunk_lines \n]
detailed_placement
trunk::trim $::env(CTS_TRUNK_TOLERANCE) $::env(CTS_PAD_DELAY) $::env(CTS_TRUNK_BUFFER)
detailed_placement
set trunk_lines [trunk::report]
puts [join $trunk_lines \n]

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
    # A global route of run 14 clocked weight SRAM 3 at 4.29 ns and its AHB half-word
    # registers, behind their clock gate, at 3.58 ns: the read's 5.45 ns clock-to-output then
    # left no room for the skew. A weight SRAM is fed SRAM_CLOCK_LIFT buffer levels above its leaf, so that
    # it is clocked ahead of the registers that take its reads; its own inputs have nanoseconds
    # to spare (doc/plan.rst, BU-6).
    for {set level 0} {$level < $::env(SRAM_CLOCK_LIFT)} {incr level} {
      set up ""
      foreach driver [$feed getITerms] {
        if {[$driver isOutputSignal]} {
          set up [$driver getInst]
        }
      }
      if {$up eq "" || ![string match sg13g2_buf* [[$up getMaster] getName]]} {
        break
      }
      set feed [[$up findITerm A] getNet]
    }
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

# OUTPUT SRAM CLOCKS
# Fed from the net into the output register's gate, the output SRAMs were clocked about 0.3 ns
# before the registers' mean arrival in run 16, and their enables, behind bo_ready and its
# budget from that mean, missed by 0.28 ns while their reads into the output register had
# 0.56 ns to spare. Each is delayed by buffers at its pin until it is clocked SRAM_GATE_LAG ns
# after the mean at the slow corner.
set mean_arrival [mean_clock_arrival clk slow]
set delay_master [[ord::get_db] findMaster $::env(SRAM_GATE_BUFFER)]
set delay_lines {}
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set gated 0
  foreach {pattern gate_name} $::env(SRAM_GATE_TAPS) {
    if {[string match $pattern [$sram getName]]} {
      set gated 1
    }
  }
  if {!$gated} {
    continue
  }
  set iterm [$sram findITerm A_CLK]
  set pin [get_pins "[$sram getName]/A_CLK"]
  set name [string map {. _ [ _ ] _ \\ {}} [$sram getName]]
  set pin_x [[$iterm getBBox] xMin]
  set pin_y [[$iterm getBBox] yMin]
  set count 0
  while 1 {
    sta::worst_slack_cmd max
    set late [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
    set arrival [expr {[dict get $late {clk slow rise}] * 1e9}]
    if {$arrival >= $mean_arrival + $::env(SRAM_GATE_LAG) || $count == $::env(SRAM_GATE_BUFFERS_MAX)} {
      break
    }
    set feed [$iterm getNet]
    set buffer [odb::dbInst_create $block $delay_master clkdelay_sram_${name}_$count]
    set net [odb::dbNet_create $block clknet_sram_${name}_$count]
    $net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    $iterm connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    incr count
  }
  lappend delay_lines [format "%s: %d delay buffers, clocked at %.3f ns against the mean of %.3f ns" \
    [$sram getName] $count $arrival $mean_arrival]
}
puts [join $delay_lines \n]
global_connect
detailed_placement
estimate_parasitics -placement

report_clock_skew > $reports/cts_skew.txt
report_clock_latency > $reports/cts_latency.txt
puts [join [timing_summary "after the tree, before repair"] \n]

# TIMING REPAIR
# Hold is repaired with the scan enable free, so that the shift paths are repaired as well. As
# in placement repair, buf_1 is kept out.
set_dont_use sg13g2_buf_1
repair_timing -setup -repair_tns 100 -max_passes 10000

# Setup repair strung 14 buf_1 rebuffers, each driving the next, on the slot issue's path in
# run 17 (1.6 ns of its 6.8 ns). Every rebuffer that drives only another rebuffer goes, with
# that one, and repair runs again without buffering.
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
    lappend chained [$inst getName] [[lindex $loads 0] getName]
  }
}
set chained [lsort -unique $chained]
puts "rebuffers in chains: [llength $chained]"
if {[llength $chained]} {
  remove_buffers {*}$chained
  repair_timing -setup -repair_tns 100 -max_passes 10000 -skip_buffering
}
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
set summary [list "# Generated by flow/core/cts.tcl" "SRAM clocks on the register tree: $hung" \
  "A_DOUT nets buffered beside the SRAM: $dout_buffers"]
lappend summary {*}$trunk_lines {*}$delay_lines
lappend summary [report_utilization cts]
lappend summary {*}[timing_summary "after the tree and repair"]
set channel [open $reports/cts_summary.txt w]
puts $channel [join $summary "\n"]
close $channel
puts [join $summary "\n"]
save_stage 4_cts

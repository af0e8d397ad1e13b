# Procedures of the core's clock tree stage (flow/core/cts.tcl): the clock's sinks are split
# into regions that hold no macro, each region gets a tree of its own from a tap buffer, and a
# trunk of buffer chains through the free channels joins the taps to the port. The chains are
# lengthened until every region's registers, the tiles' registers included, see the same mean
# arrival at the slow corner.

namespace eval trunk {
  variable grid_um 10.0
  variable nx 0
  variable ny 0
  variable x0 0
  variable y0 0
  variable free
  variable taps {}
  variable tap_inst
  variable tap_kind
  variable tap_sinks
  variable chain_stages
  variable chain_path
  variable chain_source
  variable chain_pads
  variable latency
  variable latency_fast
  variable corner_ratio 1.0
  variable offsets {}
}

proc trunk::block {} {
  return [ord::get_db_block]
}

proc trunk::to_um {value} {
  return [expr {$value / double([[trunk::block] getDbUnitsPerMicron])}]
}

proc trunk::to_dbu {value} {
  return [expr {round($value * [[trunk::block] getDbUnitsPerMicron])}]
}

proc trunk::center {inst} {
  set box [$inst getBBox]
  return [list [trunk::to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [trunk::to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc trunk::iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [trunk::to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [trunk::to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# FREE GRID
# Cells of 10 um whose centre lies inside the core and outside every macro (tiles widened by
# 2 um) and every hard placement blockage (which the floorplan draws round the SRAMs with their
# halo).
proc trunk::build_grid {} {
  variable grid_um
  variable nx
  variable ny
  variable x0
  variable y0
  variable free
  array unset free
  set block [trunk::block]
  set core [$block getCoreArea]
  set x0 [trunk::to_um [$core xMin]]
  set y0 [trunk::to_um [$core yMin]]
  set nx [expr {int(([trunk::to_um [$core xMax]] - $x0) / $grid_um)}]
  set ny [expr {int(([trunk::to_um [$core yMax]] - $y0) / $grid_um)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[trunk::to_um [$box xMin]] - 2}] [expr {[trunk::to_um [$box yMin]] - 2}] \
        [expr {[trunk::to_um [$box xMax]] + 2}] [expr {[trunk::to_um [$box yMax]] + 2}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [trunk::to_um [$box xMin]] [trunk::to_um [$box yMin]] \
        [trunk::to_um [$box xMax]] [trunk::to_um [$box yMax]]]
    }
  }
  for {set i 0} {$i < $nx} {incr i} {
    set x [expr {$x0 + ($i + 0.5) * $grid_um}]
    for {set j 0} {$j < $ny} {incr j} {
      set y [expr {$y0 + ($j + 0.5) * $grid_um}]
      set open 1
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
          set open 0
          break
        }
      }
      if {$open} {
        set free($i,$j) 1
      }
    }
  }
  utl::info FLW 80 "clock trunk grid: $nx x $ny cells of $grid_um um, [array size free] free"
}

proc trunk::cell_of {x y} {
  variable grid_um
  variable x0
  variable y0
  return [list [expr {int(($x - $x0) / $grid_um)}] [expr {int(($y - $y0) / $grid_um)}]]
}

proc trunk::cell_xy {cell} {
  variable grid_um
  variable x0
  variable y0
  lassign [split $cell ,] i j
  return [list [expr {$x0 + ($i + 0.5) * $grid_um}] [expr {$y0 + ($j + 0.5) * $grid_um}]]
}

# The free cell nearest to a point, searched in growing squares.
proc trunk::nearest_free {x y} {
  variable free
  lassign [trunk::cell_of $x $y] i j
  for {set r 0} {$r < 400} {incr r} {
    set best ""
    for {set di -$r} {$di <= $r} {incr di} {
      foreach dj [list -$r $r] {
        foreach {a b} [list [expr {$i + $di}] [expr {$j + $dj}] [expr {$i + $dj}] [expr {$j + $di}]] {
          if {[info exists free($a,$b)]} {
            lassign [trunk::cell_xy $a,$b] cx cy
            set d [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $d < $best_d} {
              set best $a,$b
              set best_d $d
            }
          }
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  utl::error FLW 81 "no free grid cell near $x $y"
}

# Breadth-first distances in grid steps from one cell over the free cells, and the parent of
# each cell, so that a path can be read back from any cell to the start.
proc trunk::bfs {start dist_var parent_var} {
  variable free
  upvar $dist_var dist
  upvar $parent_var parent
  array unset dist
  array unset parent
  set dist($start) 0
  set queue [list $start]
  set head 0
  while {$head < [llength $queue]} {
    set cell [lindex $queue $head]
    incr head
    lassign [split $cell ,] i j
    set d [expr {$dist($cell) + 1}]
    foreach next [list [expr {$i + 1}],$j [expr {$i - 1}],$j $i,[expr {$j + 1}] $i,[expr {$j - 1}]] {
      if {[info exists free($next)] && ![info exists dist($next)]} {
        set dist($next) $d
        set parent($next) $cell
        lappend queue $next
      }
    }
  }
}

proc trunk::path_to {parent_var cell} {
  upvar $parent_var parent
  set path [list $cell]
  while {[info exists parent($cell)]} {
    set cell $parent($cell)
    lappend path $cell
  }
  return $path
}

# REGIONS
# Sinks above the tile row west of its east edge are the north band, split at the median into
# two halves; sinks below it the south band; sinks east of the row one region per column
# between the output SRAMs; the tiles' clock pins a tap each; clock gates close together a tap
# for each group. Sinks in the channels between the tiles or west of the row join the nearest
# region within reach, else a spot tap of their own.
proc trunk::assign_regions {net reach} {
  variable taps
  variable tap_kind
  variable tap_sinks
  set block [trunk::block]
  set tiles {}
  set columns {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "gsbf_tile"} {
      lappend tiles $inst
    }
  }
  set row_x0 1e9
  set row_y0 1e9
  set row_x1 -1e9
  set row_y1 -1e9
  foreach tile $tiles {
    set box [$tile getBBox]
    set row_x0 [expr {min($row_x0, [trunk::to_um [$box xMin]])}]
    set row_y0 [expr {min($row_y0, [trunk::to_um [$box yMin]])}]
    set row_x1 [expr {max($row_x1, [trunk::to_um [$box xMax]])}]
    set row_y1 [expr {max($row_y1, [trunk::to_um [$box yMax]])}]
  }
  # The east columns lie between the output SRAMs east of the tile row.
  set edges [list $row_x1]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "gsbf_tile"} {
      set box [$inst getBBox]
      if {[trunk::to_um [$box xMin]] >= $row_x1} {
        lappend edges [trunk::to_um [$box xMin]] [trunk::to_um [$box xMax]]
      }
    }
  }
  set edges [lsort -real -unique $edges]
  set bounds {}
  foreach edge $edges {
    lappend bounds $edge
  }
  lappend bounds 1e9

  set north {}
  set items {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "gsbf_tile"} {
      set tap tile_[string map {u_tile ""} [$inst getName]]
      lappend taps $tap
      set tap_kind($tap) tile
      set tap_sinks($tap) [list $iterm]
      continue
    }
    lassign [trunk::center $inst] x y
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      if {$x >= $row_x1} {
        set band east
      } elseif {$y >= $row_y1} {
        set band north
      } elseif {$y < $row_y0} {
        set band south
      } else {
        set band channel
      }
      lappend gates [list $iterm $x $y $band]
      continue
    }
    if {$x >= $row_x1} {
      # column index: the number of SRAM edges to the west, halved
      set k 0
      foreach edge [lrange $bounds 1 end] {
        if {$x >= $edge} {
          incr k
        }
      }
      set region east_[expr {$k / 2}]
    } elseif {$y >= $row_y1} {
      set region north
      lappend north $x
    } elseif {$y < $row_y0} {
      set region south
    } else {
      set region spot
    }
    lappend items [list $iterm $region $x $y]
  }
  set split [lindex [lsort -real $north] [expr {[llength $north] / 2}]]
  set regions {}
  set spots {}
  foreach item $items {
    lassign $item iterm region x y
    if {$region eq "north"} {
      set region [expr {$x < $split ? "north_0" : "north_1"}]
    }
    if {$region eq "spot"} {
      lappend spots [list $iterm $x $y]
      continue
    }
    dict lappend regions $region [list $iterm $x $y]
  }
  # Spot sinks: the nearest region whose sinks' box lies within reach, else a group of their own.
  set boxes {}
  dict for {region members} $regions {
    set xs [lmap m $members {lindex $m 1}]
    set ys [lmap m $members {lindex $m 2}]
    dict set boxes $region [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }
  set groups {}
  foreach spot $spots {
    lassign $spot iterm x y
    set best ""
    dict for {region box} $boxes {
      lassign $box bx0 by0 bx1 by1
      set d [expr {max($bx0 - $x, 0, $x - $bx1) + max($by0 - $y, 0, $y - $by1)}]
      if {$d <= $reach && ($best eq "" || $d < $best_d)} {
        set best $region
        set best_d $d
      }
    }
    if {$best ne ""} {
      dict lappend regions $best $spot
      continue
    }
    set joined 0
    for {set g 0} {$g < [llength $groups]} {incr g} {
      lassign [lindex $groups $g 0] gx gy
      if {abs($gx - $x) + abs($gy - $y) <= $reach / 2.0} {
        lset groups $g [concat [lindex $groups $g] [list [list $x $y $iterm]]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list [list $x $y $iterm]]
    }
  }
  set g 0
  foreach group $groups {
    dict set regions spot_$g [lmap m $group {list [lindex $m 2] [lindex $m 0] [lindex $m 1]}]
    incr g
  }
  # Clock gates are grouped apart, since their registers sit a gate and a tree below them: the
  # trunk then balances the gated registers with the rest.
  set groups {}
  foreach gate $gates {
    lassign $gate iterm x y band
    set joined 0
    for {set g 0} {$g < [llength $groups]} {incr g} {
      lassign [lindex $groups $g 0] gx gy gi gband
      if {$gband eq $band && abs($gx - $x) + abs($gy - $y) <= $reach / 2.0} {
        lset groups $g [concat [lindex $groups $g] [list [list $x $y $iterm]]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list [list $x $y $iterm $band]]
    }
  }
  set g 0
  foreach group $groups {
    dict set regions gates_[lindex $group 0 3]_$g \
      [lmap m $group {list [lindex $m 2] [lindex $m 0] [lindex $m 1]}]
    incr g
  }
  dict for {region members} $regions {
    lappend taps $region
    set tap_kind($region) region
    set tap_sinks($region) [lmap m $members {lindex $m 0}]
  }
  foreach tap $taps {
    utl::info FLW 82 "clock tap $tap: [llength $tap_sinks($tap)] sinks"
  }
}

# Each tap is a buffer at its sinks' centre (beside the pin for a tile) on a new net.
proc trunk::make_taps {buffer_master} {
  variable taps
  variable tap_inst
  variable tap_kind
  variable tap_sinks
  set block [trunk::block]
  set master [[ord::get_db] findMaster $buffer_master]
  foreach tap $taps {
    set xs {}
    set ys {}
    foreach iterm $tap_sinks($tap) {
      lassign [trunk::iterm_center $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [trunk::cell_xy [trunk::nearest_free $x $y]] cx cy
    set inst [odb::dbInst_create $block $master clktap_$tap]
    set net [odb::dbNet_create $block clknet_tap_$tap]
    $net setSigType CLOCK
    foreach iterm $tap_sinks($tap) {
      $iterm disconnect
      $iterm connect $net
    }
    [$inst findITerm X] connect $net
    $inst setLocation [trunk::to_dbu $cx] [trunk::to_dbu $cy]
    $inst setPlacementStatus PLACED
    set tap_inst($tap) $inst
  }
}

# Clock sinks below a net: register and tile clock pins, through buffers, inverters and gates.
proc trunk::sink_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set mterm [[$iterm getMTerm] getName]
      if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
        set out [[$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      } elseif {$mterm in {CLK clk}} {
        lappend pins "[$inst getName]/$mterm"
      }
    }
  }
  return $pins
}

proc trunk::arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Mean latency from a tap's input to its registers at the slow corner; for a tile, to the tile's
# clock pin plus the mean of the tile view's clock-tree-path arcs.
proc trunk::arrival_fast {pin} {
  return [get_property [get_pins $pin] arrival_min_rise]
}

# Mean latency from a tap's input to its registers at the slow and the fast corner; for a tile,
# to the tile's clock pin plus the mean of the tile view's clock-tree-path arcs.
proc trunk::measure_taps {tile_slow tile_fast} {
  variable taps
  variable tap_inst
  variable tap_kind
  variable latency
  variable latency_fast
  foreach tap $taps {
    set input "[$tap_inst($tap) getName]/A"
    set pins [trunk::sink_pins [[$tap_inst($tap) findITerm X] getNet]]
    set slow 0.0
    set fast 0.0
    foreach pin $pins {
      set slow [expr {$slow + [trunk::arrival $pin]}]
      set fast [expr {$fast + [trunk::arrival_fast $pin]}]
    }
    set slow [expr {$slow / [llength $pins]}]
    set fast [expr {$fast / [llength $pins]}]
    if {$tap_kind($tap) eq "tile"} {
      set slow [expr {$slow + $tile_slow}]
      set fast [expr {$fast + $tile_fast}]
    }
    set latency($tap) [expr {$slow - [trunk::arrival $input]}]
    set latency_fast($tap) [expr {$fast - [trunk::arrival_fast $input]}]
  }
}

# The figure the trunk balances: the mean of a tap's slow arrival and its fast arrival scaled
# to the slow corner, less its planned offset. Pads are nearly all cell delay and long chains
# carry wire delay, which scale differently between the corners, so balancing one corner alone
# left 0.46 ns between taps at the other.
proc trunk::blended {tap} {
  variable tap_inst
  variable latency
  variable latency_fast
  variable corner_ratio
  set input "[$tap_inst($tap) getName]/A"
  set slow [expr {[trunk::arrival $input] + $latency($tap)}]
  set fast [expr {[trunk::arrival_fast $input] + $latency_fast($tap)}]
  return [expr {($slow + $fast / $corner_ratio) / 2.0 - [trunk::offset $tap]}]
}

proc trunk::set_corner_ratio {} {
  variable taps
  variable tap_inst
  variable latency
  variable latency_fast
  variable corner_ratio
  set slow 0.0
  set fast 0.0
  foreach tap $taps {
    set input "[$tap_inst($tap) getName]/A"
    set slow [expr {$slow + [trunk::arrival $input] + $latency($tap)}]
    set fast [expr {$fast + [trunk::arrival_fast $input] + $latency_fast($tap)}]
  }
  set corner_ratio [expr {$fast / $slow}]
}

# CHAINS
# A chain from the net SOURCE along PATH (grid cells from the source's end to the load's end)
# into the input ITERM: PADS buffers a grid cell apart at the start (the surplus stacked on the
# last cell of a short path), whose delay each is nearly fixed, then STAGES buffers evenly along
# the rest of the path.
proc trunk::build_chain {name source path stages pads iterm master} {
  variable chain_source
  set block [trunk::block]
  set chain_source($name) $source
  set old_insts {}
  set old_nets {}
  foreach inst [$block getInsts] {
    if {[string match "clktrunk_${name}_*" [$inst getName]]} {
      lappend old_insts $inst
      lappend old_nets [[$inst findITerm X] getNet]
    }
  }
  $iterm disconnect
  foreach inst $old_insts {
    odb::dbInst_destroy $inst
  }
  foreach net $old_nets {
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set cells [llength $path]
  set start [expr {min($pads, $cells - 1)}]
  set previous $source
  for {set k 1} {$k <= $pads + $stages} {incr k} {
    if {$k <= $pads} {
      set index [expr {min($k, $cells - 1)}]
    } else {
      set step [expr {($cells - 1 - $start) / double($stages + 1)}]
      set index [expr {min($cells - 1, $start + int(round(($k - $pads) * $step)))}]
    }
    lassign [trunk::cell_xy [lindex $path $index]] x y
    set inst [odb::dbInst_create $block $master clktrunk_${name}_$k]
    set net [odb::dbNet_create $block clknet_trunk_${name}_$k]
    $net setSigType CLOCK
    [$inst findITerm A] connect $previous
    [$inst findITerm X] connect $net
    $inst setLocation [trunk::to_dbu [expr {$x - 2}]] [trunk::to_dbu [expr {$y - 2}]]
    $inst setPlacementStatus PLACED
    set previous $net
  }
  $iterm connect $previous
}

# A tile view's clock-tree-path arcs: the mean of its minimum and maximum rise.
proc trunk::tile_insertion {libs corner} {
  foreach lib $libs {
    if {![string match *gsbf_tile_${corner}*.lib $lib]} {
      continue
    }
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set values {}
    foreach {match kind value} [regexp -all -inline \
      {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text] {
      lappend values $value
    }
    if {[llength $values] != 2} {
      utl::error FLW 83 "the tile's $corner view $lib gives [llength $values] clock-tree-path rise values, not 2"
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
  }
  utl::error FLW 84 "no $corner view of the tile among $libs"
}

# TRUNK
# The hub is the free cell where the slowest tap, counting its own latency and the wire to it,
# is fastest. The port feeds the hub through a chain, the hub feeds one chain for each tap, and
# the chains grow until the taps' mean arrivals agree within the tolerance.
# A tap's planned offset from the common arrival: the first pattern in OFFSETS that matches.
proc trunk::offset {tap} {
  variable offsets
  foreach {pattern value} $offsets {
    if {[string match $pattern $tap]} {
      return $value
    }
  }
  return 0.0
}

proc trunk::build_trunk {port_net stage_um delay_per_um pad_delay tolerance master max_fanout} {
  variable taps
  variable tap_inst
  variable latency
  variable chain_stages
  variable chain_path
  variable chain_pads
  variable free
  variable grid_um
  set block [trunk::block]
  foreach tap $taps {
    lassign [trunk::center $tap_inst($tap)] x y
    trunk::bfs [trunk::nearest_free $x $y] ::trunk::dist_$tap ::trunk::parent_$tap
  }
  set hub ""
  foreach cell [array names free] {
    set worst ""
    foreach tap $taps {
      if {![info exists ::trunk::dist_${tap}($cell)]} {
        set worst ""
        break
      }
      set cost [expr {$latency($tap) - [trunk::offset $tap] + [set ::trunk::dist_${tap}($cell)] * $grid_um * $delay_per_um}]
      if {$worst eq "" || $cost > $worst} {
        set worst $cost
      }
    }
    if {$worst ne "" && ($hub eq "" || $worst < $hub_cost)} {
      set hub $cell
      set hub_cost $worst
    }
  }
  if {$hub eq ""} {
    utl::error FLW 85 "no free cell reaches every clock tap"
  }
  lassign [trunk::cell_xy $hub] hub_x hub_y
  utl::info FLW 86 [format "clock hub at %.0f %.0f um, slowest tap estimated at %.3f ns" $hub_x $hub_y $hub_cost]

  # Hub buffers: one root and enough leaves for the kit's fanout limit.
  set master_object [[ord::get_db] findMaster $master]
  set hubs [expr {int(ceil([llength $taps] / double($max_fanout)))}]
  set root [odb::dbInst_create $block $master_object clkhub_root]
  set root_net [odb::dbNet_create $block clknet_hub_root]
  $root_net setSigType CLOCK
  [$root findITerm X] connect $root_net
  $root setLocation [trunk::to_dbu $hub_x] [trunk::to_dbu $hub_y]
  $root setPlacementStatus PLACED
  set hub_nets {}
  for {set h 0} {$h < $hubs} {incr h} {
    set inst [odb::dbInst_create $block $master_object clkhub_$h]
    set net [odb::dbNet_create $block clknet_hub_$h]
    $net setSigType CLOCK
    [$inst findITerm A] connect $root_net
    [$inst findITerm X] connect $net
    $inst setLocation [trunk::to_dbu [expr {$hub_x + 6 * ($h + 1)}]] [trunk::to_dbu $hub_y]
    $inst setPlacementStatus PLACED
    lappend hub_nets $net
  }

  # Port to hub.
  set bterm [$block findBTerm [$port_net getName]]
  set port_xy {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set port_xy [list [trunk::to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [trunk::to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  trunk::bfs $hub ::trunk::dist_hub ::trunk::parent_hub
  set port_path [trunk::path_to ::trunk::parent_hub [trunk::nearest_free {*}$port_xy]]
  set port_stages [expr {max(0, int(ceil(([llength $port_path] - 1) * $grid_um / $stage_um)) - 1)}]
  trunk::build_chain port $port_net $port_path $port_stages 0 [$root findITerm A] $master_object
  utl::info FLW 87 "port chain: [expr {([llength $port_path] - 1) * $grid_um}] um, $port_stages buffers"

  # Hub to taps. Each chain first gets buffers at most a stage length apart along its path;
  # the taps then get pads until each meets the slowest tap's mean arrival.
  set index 0
  foreach tap $taps {
    set chain_path($tap) [trunk::path_to ::trunk::parent_$tap $hub]
    set length [expr {([llength $chain_path($tap)] - 1) * $grid_um}]
    set chain_stages($tap) [expr {max(0, int(ceil($length / $stage_um)) - 1)}]
    set chain_pads($tap) 0
    set source($tap) [lindex $hub_nets [expr {$index / $max_fanout}]]
    incr index
    trunk::build_chain $tap $source($tap) $chain_path($tap) $chain_stages($tap) 0 \
      [$tap_inst($tap) findITerm A] $master_object
  }
  set target ""
  estimate_parasitics -placement
  trunk::set_corner_ratio
  for {set round 1} {$round <= 10} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    foreach tap $taps {
      set arrival($tap) [trunk::blended $tap]
      lappend arrivals $arrival($tap)
    }
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}$arrivals]
    }
    set changed 0
    foreach tap $taps {
      set deficit [expr {$target - $arrival($tap)}]
      if {[info exists frozen($tap)] || abs($deficit) <= $tolerance ||
          ($deficit < 0 && $chain_pads($tap) == 0)} {
        continue
      }
      # A single pad that overshot in each direction: keep the closer of the two counts.
      if {[info exists last_pads($tap)] && abs($chain_pads($tap) - $last_pads($tap)) == 1 &&
          ($deficit > 0) != ($last_deficit($tap) > 0)} {
        set frozen($tap) 1
        if {abs($last_deficit($tap)) < abs($deficit)} {
          set chain_pads($tap) $last_pads($tap)
          trunk::build_chain $tap $source($tap) $chain_path($tap) $chain_stages($tap) \
            $chain_pads($tap) [$tap_inst($tap) findITerm A] $master_object
          set changed 1
        }
        continue
      }
      set slope $pad_delay
      if {[info exists last_pads($tap)] && $last_pads($tap) != $chain_pads($tap)} {
        set slope [expr {($arrival($tap) - $last_arrival($tap)) / ($chain_pads($tap) - $last_pads($tap))}]
        set slope [expr {min(0.2, max(0.03, $slope))}]
      }
      set last_pads($tap) $chain_pads($tap)
      set last_arrival($tap) $arrival($tap)
      set last_deficit($tap) $deficit
      set step [expr {int(round($deficit / $slope))}]
      if {$step == 0} {
        set step [expr {$deficit > 0 ? 1 : -1}]
      }
      set chain_pads($tap) [expr {max(0, $chain_pads($tap) + $step)}]
      trunk::build_chain $tap $source($tap) $chain_path($tap) $chain_stages($tap) $chain_pads($tap) \
        [$tap_inst($tap) findITerm A] $master_object
      set changed 1
    }
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    utl::info FLW 88 [format "trunk round %d: taps' mean arrivals within %.3f ns of each other" $round $spread]
    if {!$changed} {
      break
    }
  }
  return [trunk::report]
}

# After legalisation: one more pass of pads towards the mean of the taps' arrivals.
proc trunk::trim {tolerance pad_delay master} {
  variable chain_source
  variable taps
  variable tap_inst
  variable latency
  variable chain_stages
  variable chain_pads
  variable chain_path
  set master_object [[ord::get_db] findMaster $master]
  estimate_parasitics -placement
  set arrivals {}
  foreach tap $taps {
    set arrival($tap) [trunk::blended $tap]
    lappend arrivals $arrival($tap)
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  foreach tap $taps {
    set deficit [expr {$target - $arrival($tap)}]
    if {abs($deficit) <= $tolerance} {
      continue
    }
    set pads [expr {max(0, $chain_pads($tap) + int(round($deficit / $pad_delay)))}]
    if {$pads != $chain_pads($tap)} {
      set chain_pads($tap) $pads
      trunk::build_chain $tap $chain_source($tap) $chain_path($tap) $chain_stages($tap) $pads \
        [$tap_inst($tap) findITerm A] $master_object
    }
  }
}

proc trunk::report {} {
  variable chain_pads
  variable taps
  variable tap_inst
  variable latency
  variable latency_fast
  variable chain_stages
  variable tap_sinks
  estimate_parasitics -placement
  set lines {}
  set slows {}
  set fasts {}
  foreach tap $taps {
    set input "[$tap_inst($tap) getName]/A"
    set slow [expr {[trunk::arrival $input] + $latency($tap) - [trunk::offset $tap]}]
    set fast [expr {[trunk::arrival_fast $input] + $latency_fast($tap)}]
    lappend slows $slow
    lappend fasts $fast
    lappend lines [format "%-16s %4d sinks  chain %2d + %2d pads  latency %.3f / %.3f ns  mean arrival %.3f / %.3f ns  offset %+.2f ns" \
      $tap [llength $tap_sinks($tap)] $chain_stages($tap) $chain_pads($tap) $latency($tap) \
      $latency_fast($tap) [expr {$slow + [trunk::offset $tap]}] $fast [trunk::offset $tap]]
  }
  lappend lines [format "taps' mean arrivals less offsets, slow corner %.3f to %.3f ns, fast corner %.3f to %.3f ns (placement parasitics)" \
    [tcl::mathfunc::min {*}$slows] [tcl::mathfunc::max {*}$slows] \
    [tcl::mathfunc::min {*}$fasts] [tcl::mathfunc::max {*}$fasts]]
  return $lines
}

# RESET TREE
# Fanout repair split the core reset behind buf_1 and buf_2 cells strung across the die, and run
# 11 took 5.5 ns from the synchronizer to the pointing words' reset pins (recovery -0.13 ns). A
# net with more than a few hundred loads gets a buffer tree here instead: its loads are split in
# two along the longer side of their bounding box until each group has at most eight, a buffer
# stands at the load nearest each group's centre, and the buffers are grouped the same way up to
# the driver. Each level has a buffer of its own, the leaves the smallest. The tiles' reset
# pins stay on the driver's net, since a group that joined a tile pin to far registers sent the
# reset to u_tile3 by way of the east columns (-0.39 ns at the tree stage).
namespace eval reset_tree {}

proc reset_tree::split {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [reset_tree::split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [reset_tree::split [lrange $sorted $half end] $limit]]
}

proc reset_tree::build {net masters limit} {
  set block [ord::get_db_block]
  set name [$net getName]
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend points [list $iterm $x $y]
  }
  set level 0
  set buffers 0
  while {[llength $points] > $limit} {
    set master [[ord::get_db] findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
    set next {}
    set index 0
    foreach group [reset_tree::split $points $limit] {
      set cx 0.0
      set cy 0.0
      foreach point $group {
        set cx [expr {$cx + [lindex $point 1]}]
        set cy [expr {$cy + [lindex $point 2]}]
      }
      set cx [expr {$cx / [llength $group]}]
      set cy [expr {$cy / [llength $group]}]
      set nearest [lindex [lsort -real -index 0 [lmap point $group {
        list [expr {abs([lindex $point 1] - $cx) + abs([lindex $point 2] - $cy)}] {*}[lrange $point 1 2]
      }]] 0]
      lassign $nearest -> x y
      set inst [odb::dbInst_create $block $master rsttree_${name}_${level}_$index]
      set group_net [odb::dbNet_create $block rstnet_${name}_${level}_$index]
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $group_net
      }
      [$inst findITerm X] connect $group_net
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend next [list [$inst findITerm A] $x $y]
      incr index
      incr buffers
    }
    set points $next
    incr level
  }
  foreach point $points {
    [lindex $point 0] connect $net
  }
  utl::info FLW 92 "$name: $buffers buffers in $level levels"
}

proc reset_tree::build_all {min_loads masters limit} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set resets 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
        incr resets
      }
    }
    if {$resets >= $min_loads} {
      lappend nets $net
    }
  }
  if {[llength $nets] == 0} {
    utl::error FLW 93 "no reset net with $min_loads or more reset pins"
  }
  foreach net $nets {
    reset_tree::build $net $masters $limit
  }
}

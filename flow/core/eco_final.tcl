source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/core/corners.tcl
set ::clock_tree_built 1
read_corners $out_dir/5_3_eco.odb
set block [ord::get_db_block]

source $::env(FLOW_DIR)/core/eco_common.tcl
fix_names

# SECOND TIMING ECO
# The first ECO repairs on the routed core's extraction, but the nets that it changes are timed
# on global-route estimates until they are routed. In run 19 it repaired setup to +0.060 ns,
# and the extraction of its own result read -0.139 ns on the slot issue's paths into the phase
# accumulators (16 endpoints, TNS -0.94 ns), where repair had resized and added buffers on a
# path of 25 stages. This round repeats setup and hold repair on the extraction of the first
# ECO's routed result, so that only the few nets it changes now rest on estimates.
remove_fillers
set ::edge_nets {}
set nets_before [net_states]
set cells_before [cell_states]

# Repair reads the extracted parasitics of the nets it leaves alone and placement estimates of
# the nets it changes: the guides saved by the first ECO's routing rounds can miss pins, and
# global-route estimates then stop repair (RSZ-0074, run 19).
start_repair

# LATE REGISTERS
# Each register that ECO_LATE_CELLS names leaves its leaf net for a net of its own behind one
# ECO_LATE_BUFFER beside it, as in the first ECO, so that it captures later by that buffer's
# delay (reasons in core.mk; late_clock in flow/core/eco_common.tcl). It is added ahead of
# repair, so that hold repair sees it.
set late_lines {}
foreach inst_name $::env(ECO_LATE_CELLS) {
  lappend late_lines [late_clock $inst_name ECO_LATE_CELLS late_final]
}
puts [join $late_lines \n]

estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/5_3_eco_$corner.spef
}
puts [join [timing_summary "before the second ECO, extracted parasitics"] \n]

repair_loads
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
  -max_passes $::env(ECO_SETUP_PASSES) -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30

# HOLD AT MACRO PINS
# repair_timing -hold leaves some macro input pins short of hold (RSZ-0064) although their
# setup has room: bo_ready reaches the output SRAMs' enables through one a21o, since the RTL
# holds every other term in a register. These pins have a window, not a budget: bo_ready may
# change from the mean clock edge to 4.64 ns after it, and every hold cell costs setup. The
# count of cells in front of each pin named by ECO_HOLD_PINS is chosen from its slacks before
# any is added, which rest on the first ECO's extraction, and from the delay of a routed cell:
# ECO_HOLD_CELL_FAST of hold gained and ECO_HOLD_CELL_SLOW of setup lost. Timing the new cells
# on placement estimates read run 20's enables 0.07 ns short on hold and 0.24 ns long on setup.
# The count is the smallest that meets ECO_HOLD_PIN_MARGIN, or, where the window is too narrow
# for both margins, the one that leaves the larger of the two shortfalls smallest.
set hold_master [[ord::get_db] findMaster $::env(ECO_HOLD_CELL)]
set gain $::env(ECO_HOLD_CELL_FAST)
set cost $::env(ECO_HOLD_CELL_SLOW)
set hold_margin $::env(ECO_HOLD_PIN_MARGIN)
set setup_margin $::env(ECO_HOLD_SETUP_MARGIN)
set hold_cells 0
set hold_lines {}
foreach pin [get_pins $::env(ECO_HOLD_PINS)] {
  set pin_name [get_full_name $pin]
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]

  # count
  set count 0
  set best [expr {min($hold - $hold_margin, $setup - $setup_margin)}]
  for {set n 1} {$n <= $::env(ECO_HOLD_CELLS_MAX)} {incr n} {
    if {$hold + ($n - 1) * $gain >= $hold_margin} {
      break
    }
    set floor [expr {min($hold + $n * $gain - $hold_margin, $setup - $n * $cost - $setup_margin)}]
    if {$floor > $best} {
      set best $floor
      set count $n
    }
  }

  # cells, each beside the pin
  for {set n 0} {$n < $count} {incr n} {
    set iterm [$block findITerm $pin_name]
    set feed [$iterm getNet]
    set name [string map {. _ / _ [ _ ] _} $pin_name]
    set cell [odb::dbInst_create $block $hold_master holddelay_${name}_$n]
    set net [odb::dbNet_create $block holdnet_${name}_$n]
    $iterm disconnect
    [$cell findITerm A] connect $feed
    [$cell findITerm X] connect $net
    $iterm connect $net
    $cell setLocation [[$iterm getBBox] xMin] [[$iterm getBBox] yMin]
    $cell setPlacementStatus PLACED
    incr hold_cells
  }
  lappend hold_lines [format "%s: %d cells, from hold %.3f and setup %.3f ns, expected %.3f and %.3f ns" \
    $pin_name $count $hold $setup [expr {$hold + $count * $gain}] [expr {$setup - $count * $cost}]]
}
set_case_analysis 0 [get_ports scan_en]
puts [join $hold_lines \n]

# SIZED CELLS
# Cells that ECO_SIZE_CELLS names take the given master after repair (reasons in core.mk). A
# cell is named as a register of the RTL (its name ends in _reg), or as load:MACRO/PIN, the one
# buffer that the net at that macro output drives. Names that synthesis or repair number are
# refused, since another layout numbers its cells otherwise.
proc macro_pin {pin_name prefix} {
  lassign [split $pin_name /] macro_name port
  set macro [[ord::get_db_block] findInst $macro_name]
  if {$macro eq "NULL"} {
    set macro [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $macro_name]]
  }
  if {$macro eq "NULL" || [set iterm [$macro findITerm $port]] eq "NULL"} {
    utl::error FLW 122 "$prefix names $pin_name, which is not a macro pin"
  }
  return [list $macro $iterm]
}

proc pin_load {pin_name prefix} {
  lassign [macro_pin $pin_name $prefix] macro iterm
  set net [$iterm getNet]
  set loads {}
  if {$net ne "NULL"} {
    foreach other [$net getITerms] {
      if {$other ne $iterm && [$other isInputSignal]} {
        lappend loads [$other getInst]
      }
    }
  }
  if {[llength $loads] != 1} {
    utl::error FLW 130 "$prefix names the load of $pin_name, whose net has [llength $loads] loads"
  }
  return [lindex $loads 0]
}
proc size_cell {inst_name master_name prefix} {
  if {[string match load:* $inst_name]} {
    set inst [pin_load [string range $inst_name 5 end] $prefix]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      utl::error FLW 131 "$prefix names $inst_name, whose load [$inst getName] is no buffer"
    }
    set inst_name "$inst_name ([$inst getName])"
  } elseif {[string match *_reg $inst_name]} {
    set inst [[ord::get_db_block] findInst $inst_name]
  } else {
    utl::error FLW 132 "$prefix names $inst_name, which is neither a register nor load:MACRO/PIN"
  }
  if {$inst eq "NULL"} {
    utl::error FLW 124 "$prefix names $inst_name, which is not in the design"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 125 "$prefix names $master_name, which is not a cell of the library"
  }
  set line "$inst_name: [[$inst getMaster] getName] to $master_name"
  $inst swapMaster $master
  return $line
}
set size_lines {}
foreach {inst_name master_name} $::env(ECO_SIZE_CELLS) {
  lappend size_lines [size_cell $inst_name $master_name ECO_SIZE_CELLS]
}
puts [join $size_lines \n]

# DIODES AT MACRO INPUTS
# The global-route stage puts a diode beside every tile input, but the router may join it
# through Metal3 while the net leaves the tile pin on a long Metal2 riser, which the strict
# antenna deck then holds to the tile's gate alone: in runs 19 and 21 u_tile1's bc_data[123]
# rose 104 um on Metal2 and read 256.4. An SRAM pin that a far tie cell drives gets no diode
# at all. Each pin in ECO_DIODE_PINS, on a tile or an SRAM, gets a diode just outside the
# macro's edge that holds the pin, at the pin's x on the top or bottom edge and at its y on
# a side edge, and its net is routed again.
# The place just outside the macro's edge nearest to the pin, for a cell of the given master
proc beside_pin {macro iterm master} {
  set box [$iterm getBBox]
  set edge [$macro getBBox]
  set gap [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set to_top [expr {[$edge yMax] - [$box yMax]}]
  set to_bottom [expr {[$box yMin] - [$edge yMin]}]
  set to_left [expr {[$box xMin] - [$edge xMin]}]
  set to_right [expr {[$edge xMax] - [$box xMax]}]
  set to_row [expr {min($to_top, $to_bottom)}]
  if {$to_left < $to_row && $to_left <= $to_right} {
    return [list [expr {[$edge xMin] - $gap - [$master getWidth]}] [$box yMin]]
  } elseif {$to_right < $to_row} {
    return [list [expr {[$edge xMax] + $gap}] [$box yMin]]
  } elseif {$to_top <= $to_bottom} {
    return [list [$box xMin] [expr {[$edge yMax] + $gap}]]
  }
  return [list [$box xMin] [expr {[$edge yMin] - $gap - [$master getHeight]}]]
}


set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_lines {}
foreach pin_name $::env(ECO_DIODE_PINS) {
  lassign [macro_pin $pin_name ECO_DIODE_PINS] macro iterm
  lassign [beside_pin $macro $iterm $diode_master] x y
  set name [string map {. _ / _ [ _ ] _} $pin_name]
  set prefix [expr {[[$macro getMaster] getName] eq "gsbf_tile" ? "tilediode" : "sramdiode"}]
  set diode [odb::dbInst_create $block $diode_master ${prefix}_$name]
  [$diode findITerm A] connect [$iterm getNet]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  lappend diode_lines "$pin_name: diode on [[$iterm getNet] getName]"
}
puts [join $diode_lines \n]
global_connect

lassign [route_changes $cells_before $nets_before] added changed eco_nets
puts "second ECO: $added cells added, $changed changed, $eco_nets nets routed again"
set violations 0
if {$eco_nets} {
  set violations [detailed_route_num_drvs]
}

# ANTENNAS AND FILL (flow/core/eco_common.tcl)
lassign [antenna_rounds eco_final] repaired_nets round_added round_changed round_violations
incr added $round_added
incr changed $round_changed
if {$round_violations >= 0} {
  set violations $round_violations
}
# LAST CHANGES
# Changes made on the routed result of the rounds above, without repair, so that only their
# own nets are routed again (reasons in core.mk): registers clocked one ECO_LATE_BUFFER later
# (ECO_LAST_LATE_CELLS), cells sized (ECO_LAST_SIZE_CELLS), and macro pins tied by a tie cell
# of their own beside the pin (ECO_TIE_PINS). A tied pin leaves a net whose tie cell the
# synthesis placed far from the pin. That net keeps its tie cell and any diode, and no gate:
# destroying them made the detailed router's pin access crash (signal 11) in run 27b.
set nets_before [net_states]
set cells_before [cell_states]
start_repair
set last_lines {}
foreach inst_name $::env(ECO_LAST_LATE_CELLS) {
  lappend last_lines [late_clock $inst_name ECO_LAST_LATE_CELLS late_last]
}
foreach {inst_name master_name} $::env(ECO_LAST_SIZE_CELLS) {
  lappend last_lines [size_cell $inst_name $master_name ECO_LAST_SIZE_CELLS]
}
foreach pin_name $::env(ECO_TIE_PINS) {
  lassign [macro_pin $pin_name ECO_TIE_PINS] macro iterm
  set old_net [$iterm getNet]
  set tie_term NULL
  set others {}
  foreach other [$old_net getITerms] {
    if {$other eq $iterm} {
      continue
    }
    if {[[[$other getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
      set tie_term $other
    } elseif {[[[$other getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      lappend others [$other getInst]
    } else {
      utl::error FLW 128 "ECO_TIE_PINS names $pin_name, whose net also reaches\
        [[$other getInst] getName]"
    }
  }
  if {$tie_term eq "NULL"} {
    utl::error FLW 129 "ECO_TIE_PINS names $pin_name, whose net has no tie cell"
  }
  set old_tie [$tie_term getInst]
  set tie_master [$old_tie getMaster]
  set name [string map {. _ / _ [ _ ] _} $pin_name]
  set tie [odb::dbInst_create $block $tie_master tie_$name]
  set net [odb::dbNet_create $block tienet_$name]
  $iterm disconnect
  $iterm connect $net
  [$tie findITerm [[$tie_term getMTerm] getName]] connect $net
  $tie setLocation {*}[beside_pin $macro $iterm $tie_master]
  $tie setPlacementStatus PLACED
  lappend last_lines "$pin_name: [$tie_master getName] beside the pin, in place of\
    [$old_tie getName] on [$old_net getName]"
}
puts [join $last_lines \n]
lassign [route_changes $cells_before $nets_before] last_added last_changed last_nets
incr added $last_added
incr changed $last_changed
if {$last_nets} {
  set violations [detailed_route_num_drvs]
}

set antenna_nets [check_antennas -report_file $reports/eco_final_antenna.txt]
fill_and_check

# REPORTS
set lines [list "# Generated by flow/core/eco_final.tcl" \
  "late registers: [llength $late_lines]" {*}$late_lines \
  "hold cells at macro pins: $hold_cells" {*}$hold_lines \
  "cells sized: [llength $size_lines]" {*}$size_lines \
  "diodes at macro inputs: [llength $diode_lines]" {*}$diode_lines \
  "last changes: [llength $last_lines], $last_nets nets routed again" {*}$last_lines \
  "second ECO: $added cells added, $changed changed, $eco_nets nets routed again" \
  "repair after antenna rounds: $repaired_nets nets routed again" \
  "routing violations: $violations" "antenna violations: $antenna_nets" \
  [report_utilization eco_final]]
set channel [open $reports/eco_final.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
save_stage 5_4_eco

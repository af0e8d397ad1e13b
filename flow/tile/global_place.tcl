source $::env(FLOW_DIR)/common.tcl
read_design $out_dir/2_3_pdn.odb

# PLACEMENT REGIONS
# The history file takes a band across the middle of the core, the first half of the beam units
# the band above it and the second half the band below, in the order of their partial-sum pins.
# Each unit's broadcast registers join its band, so that the southern units take the long
# wire from the north pins on the input side, where the path has no logic. Each band gets its
# share of the core height by cell area, the history band more by the spread factor, since its
# read multiplexers need more wiring than any other logic. The strips left at the north and
# south edges take the rest, the feed registers and the port buffers.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set names [lmap inst [$block getInsts] {$inst getName}]
set unit_names [lsearch -all -inline -regexp $names {^g_unit\\?\[[0-9]+\\?\]\.}]
set unit_count [llength [lsort -unique [lmap name $unit_names {regsub {\..*} $name {}}]]]
set broadcast_count [llength [lsearch -all -regexp $names {^broadcast\\?\[[0-9]+\\?\]_reg$}]]
set broadcast_bits [expr {$broadcast_count / $unit_count}]
set members {history {} north {} south {}}
set areas {history 0 north 0 south 0 rest 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_history.* $name]} {
    set band history
  } elseif {[regexp {^g_unit\\?\[([0-9]+)\\?\]\.} $name -> unit]} {
    set band [expr {$unit < $unit_count / 2 ? "north" : "south"}]
  } elseif {[regexp {^broadcast\\?\[([0-9]+)\\?\]_reg$} $name -> bit]} {
    set band [expr {$bit / $broadcast_bits < $unit_count / 2 ? "north" : "south"}]
  } else {
    set band rest
  }
  set master [$inst getMaster]
  dict incr areas $band [expr {[$master getWidth] * [$master getHeight]}]
  if {$band ne "rest"} {
    dict lappend members $band $inst
  }
}
dict for {band cells} $members {
  if {![llength $cells]} {
    utl::error FLW 30 "no cells found for the $band region"
  }
}

dict set areas history [expr {$::env(HISTORY_SPREAD) * [dict get $areas history]}]
set total_area [tcl::mathop::+ {*}[dict values $areas]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [expr {[$core dy] / $row_height}]
set strip_rows [expr {int(round($rows * [dict get $areas rest] / $total_area / 2))}]
set top [expr {[$core yMax] - $strip_rows * $row_height}]
foreach band {north history south} {
  set band_rows [expr {int(round($rows * [dict get $areas $band] / $total_area))}]
  set bottom [expr {$top - $band_rows * $row_height}]
  set region [odb::dbRegion_create $block $band]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$core xMin] $bottom [$core xMax] $top
  set group [odb::dbGroup_create $region $band]
  foreach inst [dict get $members $band] {
    $group addInst $inst
  }
  odb::dbStringProperty_create $block "${band}_region" \
    [list [$core xMin] $bottom [$core xMax] $top]
  puts [format "region %-8s %6d cells, y %.2f to %.2f um" $band \
    [llength [dict get $members $band]] [expr {double($bottom) / $units}] [expr {double($top) / $units}]]
  set top $bottom
}

# The placer packs each band to the one target density and leaves the spare room at the band's
# edges, so a taller history band alone leaves the read multiplexers as dense as before. A
# partial blockage over the band takes a share of its sites, which holds the history cells to
# HISTORY_DENSITY wherever they land. The placer charges the blockage to the other bands too
# and raises their target to about 0.89 (GPL-0302), which left them no more congested.
lassign [[odb::dbStringProperty_find $block history_region] getValue] x0 y0 x1 y1
set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
$blockage setMaxDensity [expr {100.0 * $::env(HISTORY_DENSITY) / $::env(PLACE_DENSITY)}]
puts [format "history band held to %.2f, %.1f%% of its sites open" $::env(HISTORY_DENSITY) \
  [$blockage getMaxDensity]]

# GLOBAL PLACEMENT
# Timing-driven mode stopped in its resizer on this design (RSZ-2008, wire step options empty),
# so placement is driven by wire length and routability, and timing is repaired after it.
global_placement -density $::env(PLACE_DENSITY) -routability_driven

# The bands only guide global placement. The detailed placer takes every region as a fence,
# and repair buffers for the bands' nets land inside them, so the regions go now. Their boxes
# stay as block properties for the congestion check.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
odb::dbBlockage_destroy $blockage

# SCAN CHAINS
# Two chains on the RTL's own scan ports, stitched in placement order. The RTL ties the outputs
# low, through a buffer from synthesis, so that tie-off goes first and leaves the port's net
# without a driver.
proc remove_tie_off {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return
    }
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_tielo"} {
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
      }
      return
    }
    if {![string match sg13g2_buf_* $master]} {
      utl::error FLW 31 "[$net getName] is driven by [$driver getName] ($master), not a tie-off"
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    if {[llength [$input getITerms]] > 1} {
      return
    }
    set net $input
  }
}

foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    remove_tie_off [$bterm getNet]
  }
}
set_dft_config -max_chains 2 -clock_mixing no_mix -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern {scan_in[{}]} -scan_out_name_pattern {scan_out[{}]}
report_dft_config
tee -quiet -file $reports/scan_chains.txt {report_dft_plan -verbose}
execute_dft_plan

# Port buffers come after stitching, so that the scan ports get theirs too. Stitching leaves
# the scan outputs' old nets behind with nothing on them, and those go. The tall tile's routed
# tile took the buf_1 port buffers of its five single-bit control inputs (reset, scan enable,
# feed valid and the quadrant bits, each with thousands of loads) over their 300 fF limit, and
# the final repair left them, so an input with more loads than the fanout limit gets a buf_4
# (1.2 pF). Giving every input a buf_4 crowded the north strip's 448 broadcast buffers and
# overflowed global routing there (116 GCells).
set wide_inputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ne "clk" &&
      [llength [$net getITerms]] > 8} {
    lappend wide_inputs [$bterm getName]
  }
}
buffer_ports
set strong [[ord::get_db] findMaster sg13g2_buf_4]
set unbuffered {}
foreach name $wide_inputs {
  set buffer ""
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
      set buffer $inst
    }
  }
  if {$buffer eq ""} {
    lappend unbuffered $name
  } else {
    $buffer swapMaster $strong
  }
}
utl::info FLW 103 "wide inputs: [llength $wide_inputs] ($wide_inputs), without a port buffer:\
  [llength $unbuffered] ($unbuffered)"
global_connect
set empty_nets {}
foreach net [$block getNets] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]] && ![$net isSpecial]} {
    lappend empty_nets $net
  }
}
foreach net $empty_nets {
  odb::dbNet_destroy $net
}

# CHECKS
estimate_parasitics -placement
check_constraints
check_supplies
check_macros
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

report_utilization global_place
save_stage 3_1_global_place

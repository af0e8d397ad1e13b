source $::env(FLOW_DIR)/common.tcl

read_kit slow
read_verilog $out_dir/1_synth.v
link_design $design
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# MACROS BY QUERY
proc macros_of {master_pattern name_pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] &&
        [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 20 "[llength $found] instances match $name_pattern of $master_pattern, not $count"
  }
  set by_name [lsort -dictionary -index 0 [lmap inst $found {list [$inst getName] $inst}]]
  return [lmap pair $by_name {lindex $pair 1}]
}

set tiles [macros_of gsbf_tile u_tile* 4]
set weight_srams [macros_of RM_IHPSG13_1P_256x64* *weight_mem* 4]
set output_srams [macros_of RM_IHPSG13_1P_256x64* *out_buffer* 4]
foreach inst $tiles index {0 1 2 3} {
  if {[$inst getName] ne "u_tile$index"} {
    utl::error FLW 21 "tile [$inst getName] where u_tile$index is expected"
  }
}

set tile_master [[lindex $tiles 0] getMaster]
set sram_master [[lindex $weight_srams 0] getMaster]
set tile_width [expr {double([$tile_master getWidth]) / $units}]
set tile_height [expr {double([$tile_master getHeight]) / $units}]
set sram_long [expr {double([$sram_master getWidth]) / $units}]
set sram_short [expr {double([$sram_master getHeight]) / $units}]

# UNIT AREAS
# Cell area by unit from synthesis, without ABC's buffers. The synchronizers and the top's
# glue are counted with the west band.
set channel [open $out_dir/reports/synth_units.txt]
set unit_area {}
foreach line [split [read $channel] \n] {
  if {[regexp {^(gsbf_\w+)\s+\d+\s+\d+\s+\d+\s+\d+\s+[\d.]+\s+([\d.]+)$} $line -> unit area]} {
    dict set unit_area $unit $area
  }
}
close $channel
proc band_area {units_in_band} {
  upvar unit_area unit_area
  set sum 0.0
  foreach unit $units_in_band {
    if {![dict exists $unit_area $unit]} {
      utl::error FLW 22 "synthesis reports no area for $unit"
    }
    set sum [expr {$sum + [dict get $unit_area $unit]}]
  }
  return $sum
}
set south_cells [band_area gsbf_sample_in]
set west_cells [band_area {gsbf_ahb_slave gsbf_regs gsbf_core}]
set north_cells [band_area {gsbf_pointing gsbf_weight_mem}]
set combine_cells [band_area gsbf_combine]
set output_cells [band_area gsbf_out_buffer]

# OUTLINE
# Utilization is the own cell area over the free area, which is the core less the tile
# footprints, the tile channels and the SRAMs with their halos. Each band is sized for its
# units at the target from the synthesized areas above, and never below the width that its
# pins and wiring need:
#
#   x: west band Bw | 4 tiles, 3 channels c | combine band Bc | halo a, SRAM, halo a |
#      output channel Co | halo a, SRAM, halo a
#   y: south band Hs | tiles | north band Hn | weight SRAMs with their channel Cw
#
#   Bw = west / (u h)            Hs = south / (u (Bw + 4 w + 3 c))
#   Bc = combine / (u h)         Co = output / (u (2 L + 4 a)), at least 100 um
#
# with u the target, w x h a tile and L x S an SRAM. Neighbouring SRAMs stand 2 a apart, so
# that their halos touch. The weight SRAMs are one row of four (4 L + 8 a wide, S + a high)
# where the core reaches the row's width, else a 2 x 2 block over the middle of the tile row,
# whose rows face each other across Cw = 100 um between their halos (2 S + 3 a + Cw high).
# The north band then takes the pointing and weight memory cells, less what fits beside the
# SRAMs, and the output columns (2 L + 4 a) set a lower bound on the height.
#
# The broadcast also sets a floor for the north band. Every bc_data bit runs along the band
# to all four tiles, and the tiles block Metal2 to Metal4, so the band must hold one level
# track for each bit on Metal3 and Metal5 at the global router's derating (half of Metal3
# and 85% of Metal5 usable), Hn >= 0.42 um x bits / 1.35, with a quarter more for the band's
# own wiring. The weight SRAMs' pin rows share the band, so its setting can ask for more.
#
# The tile row, the SRAMs with their halos, the output channel and the broadcast band are
# fixed, so the free area has a floor of about 1.0 to 1.1 mm2 with tiles of 650 to 700 um by
# 1350 to 1390 um, whichever way the weight SRAMs stand. Own cells under about 0.55 mm2 leave
# the core below the target, and the outline then follows from the geometry alone. The
# figure is written to reports/floorplan.txt.
set target [expr {$::env(UTILIZATION) / 100.0}]
set halo $::env(MACRO_HALO)
set tile_channel $::env(TILE_CHANNEL)
set sram_channel $::env(SRAM_CHANNEL)
set site_width 0.48
set row_height 3.78
proc across {value} {
  return [expr {$::site_width * ceil($value / $::site_width - 1e-6)}]
}
proc along {value} {
  return [expr {$::row_height * ceil($value / $::row_height - 1e-6)}]
}

set tile_channel [expr {$site_width * floor($tile_channel / $site_width + 1e-6)}]
set tile_row [expr {4 * $tile_width + 3 * $tile_channel}]
set west_band [across [expr {max($::env(WEST_BAND_MIN), $west_cells / ($target * $tile_height))}]]
set combine_band [across [expr {max($::env(COMBINE_BAND_MIN), $combine_cells / ($target * $tile_height))}]]
set column_height [expr {2 * $sram_long + 4 * $halo}]
set output_channel [across [expr {max($sram_channel, $output_cells / ($target * $column_height))}]]
set south_band [along [expr {max($::env(SOUTH_BAND_MIN), $south_cells / ($target * ($west_band + $tile_row)))}]]
set output_width [expr {4 * $halo + 2 * $sram_short + $output_channel}]
set logic_width [expr {$west_band + $tile_row + $combine_band}]
set core_width [across [expr {$logic_width + $output_width}]]
set row_of_four [expr {$core_width >= 4 * $sram_long + 8 * $halo}]
switch $::env(WEIGHT_ARRANGEMENT) {
  row {
    if {!$row_of_four} {
      utl::error FLW 27 "a row of four weight SRAMs needs [expr {4 * $sram_long + 8 * $halo}] um, the core is $core_width um wide"
    }
  }
  block {set row_of_four 0}
  auto {}
  default {utl::error FLW 28 "weight SRAM arrangement $::env(WEIGHT_ARRANGEMENT) is not row, block or auto"}
}

# The weight SRAMs and their halos, placed at y = 0 of the block. The north band sits under
# them, and the free area beside them counts against the north cells.
if {$row_of_four} {
  set weight_height [expr {$sram_short + $halo}]
  set weight_width [expr {4 * $sram_long + 8 * $halo}]
  set beside [expr {$logic_width * $weight_height - 4 * ($sram_long + 2 * $halo) * $weight_height}]
} else {
  set weight_height [expr {2 * $sram_short + 3 * $halo + $sram_channel}]
  set weight_width [expr {2 * $sram_long + 4 * $halo}]
  set beside [expr {$logic_width * $weight_height - 2 * ($sram_long + 2 * $halo) * \
    ($sram_short + $halo) - 2 * ($sram_long + 2 * $halo) * ($sram_short + 2 * $halo)}]
}
set broadcast_bits [llength [lmap mterm [$tile_master getMTerms] {
  expr {[string match bc_* [$mterm getName]] ? 1 : [continue]}}]]
set broadcast_band [expr {1.25 * 0.42 * $broadcast_bits / 1.35}]
set north_band [along [expr {max($::env(NORTH_BAND_MIN), $broadcast_band, \
  ($north_cells / $target - $beside) / $logic_width)}]]
set stack [expr {$south_band + $tile_height + $north_band + $weight_height}]
if {$row_of_four} {
  set core_height [along [expr {max($stack, $column_height + $weight_height)}]]
} else {
  set core_height [along [expr {max($stack, $column_height)}]]
}
set north_band [expr {$core_height - $south_band - $tile_height - $weight_height}]

set margin_x [across $::env(CORE_MARGIN)]
set margin_y [along $::env(CORE_MARGIN)]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] \
  [expr {$margin_y + $core_height}]]

# TRACKS
# The platform's make_tracks.tcl, with the cell grid's pitches (0.48 um across and 0.42 um
# along the rows) on Metal1 to Metal5, since its own pitches miss the cell pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACRO PLACEMENT
# Coordinates below are in the core, snapped to the site grid.
# A macro that would pass the core's top edge goes down by rows.
proc place_at {inst x y orientation} {
  set master [$inst getMaster]
  set height [expr {double($orientation in {R90 R270 MXR90 MYR90} ? [$master getWidth] : \
    [$master getHeight]) / $::units}]
  set y [expr {$::row_height * round($y / $::row_height)}]
  while {$y + $height > $::core_height + 1e-6} {
    set y [expr {$y - $::row_height}]
  }
  set x [expr {$::margin_x + $::site_width * round($x / $::site_width)}]
  set y [expr {$::margin_y + $y}]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $::units)}] [expr {round($y * $::units)}]
  $inst setPlacementStatus FIRM
}

# Weight SRAMs. In a 2 x 2 block the southern pair is mirrored, so that both rows face the
# channel between them, which holds the read and staging registers.
set weight_base [expr {$core_height - $weight_height}]
set row_start [expr {$west_band + ($tile_row - $weight_width) / 2 + $halo}]
if {$row_of_four} {
  set row_start [expr {($core_width - $weight_width) / 2 + $halo}]
  foreach inst $weight_srams index {0 1 2 3} {
    place_at $inst [expr {$row_start + $index * ($sram_long + 2 * $halo)}] \
      [expr {$core_height - $sram_short}] R0
  }
} else {
  foreach inst $weight_srams index {0 1 2 3} {
    set x [expr {$row_start + ($index % 2) * ($sram_long + 2 * $halo)}]
    if {$index < 2} {
      place_at $inst $x [expr {$weight_base + $halo}] MX
    } else {
      place_at $inst $x [expr {$core_height - $sram_short}] R0
    }
  }
}

# Output SRAMs. R90 faces east and MXR90 faces west, and both put A_DOUT[j] at the same
# height, so each bo_data bit has its bank multiplexer and read register between a facing
# pair. The low SRAMs sit in the south half and the high ones in the north half.
set column_x [expr {$logic_width + $halo}]
set column_y [expr {($core_height - $column_height) / 2 + $halo}]
if {$row_of_four} {
  set column_y [expr {$halo}]
}
foreach inst $output_srams {
  if {![regexp {sram(\d)_(low|high)} [$inst getName] -> bank half]} {
    utl::error FLW 23 "output SRAM [$inst getName] names no bank and half"
  }
  set x [expr {$bank ? $column_x + $sram_short + 2 * $halo + $output_channel : $column_x}]
  set y [expr {$half eq "low" ? $column_y : $column_y + $sram_long + 2 * $halo}]
  place_at $inst $x $y [expr {$bank ? "MXR90" : "R90"}]
}

# ROWS AND KEEP-OUTS
# Rows are cut around the SRAMs with their halo before the tiles are placed, and then under
# the tiles alone, whose edges hold only pins. The halos are hard blockages as well, and the
# tile channels soft ones, which keep the global placer out but let repair put repeaters
# there.
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst $tiles index {0 1 2 3} {
  place_at $inst [expr {$west_band + $index * ($tile_width + $tile_channel)}] $south_band R0
}
cut_rows
proc um {value} {
  return [expr {double($value) / $::units}]
}
set core [$block getCoreArea]
foreach inst [concat $weight_srams $output_srams] {
  set box [$inst getBBox]
  create_blockage -region [list [expr {max([um [$core xMin]], [um [$box xMin]] - $halo)}] \
    [expr {max([um [$core yMin]], [um [$box yMin]] - $halo)}] \
    [expr {min([um [$core xMax]], [um [$box xMax]] + $halo)}] \
    [expr {min([um [$core yMax]], [um [$box yMax]] + $halo)}]]
}
foreach left [lrange $tiles 0 2] right [lrange $tiles 1 3] {
  create_blockage -soft -region [list [um [[$left getBBox] xMax]] [um [[$left getBBox] yMin]] \
    [um [[$right getBBox] xMin]] [um [[$right getBBox] yMax]]]
}

# The broadcast turns down into the tiles' north pins through the strip above the row, and the
# pointing logic packed there overflowed it in global routing. A partial blockage keeps the
# strip's cell density low, so the logic moves up under the weight SRAMs.
set row_box [[lindex $tiles 0] getBBox]
set last_box [[lindex $tiles end] getBBox]
create_blockage -max_density $::env(NORTH_STRIP_DENSITY) -region [list [um [$row_box xMin]] \
  [um [$row_box yMax]] [um [$last_box xMax]] [expr {[um [$row_box yMax]] + $::env(NORTH_STRIP)}]]

# PINS
suppress_message PPL 70

# South and north edges take Metal2, east and west Metal3, on the tracks nearest the wanted
# place and at least four tracks apart.
set die [$block getDieArea]
proc place_edge {edge wanted {keep_out {}}} {
  upvar block block units units die die
  set layer [expr {$edge in {north south} ? "Metal2" : "Metal3"}]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set low [expr {[lindex $tracks 0] + 20 * $pitch}]
  set high [expr {[lindex $tracks end] - 20 * $pitch}]
  set next $low
  foreach pair [lsort -real -index 1 $wanted] {
    lassign $pair name position
    set track [expr {[lindex $tracks 0] + $pitch * round(($position * $units - [lindex $tracks 0]) / $pitch)}]
    set track [expr {max($track, $next)}]
    foreach interval $keep_out {
      lassign $interval low_end high_end
      if {$track >= $low_end && $track <= $high_end} {
        set track [expr {$track + $pitch * ceil(double($high_end - $track) / $pitch + 1e-6)}]
      }
    }
    if {$track > $high} {
      utl::error FLW 24 "pins do not fit the $edge edge at $name"
    }
    set next [expr {$track + 4 * $pitch}]
    set along_edge [expr {double($track) / $units}]
    switch $edge {
      south {set location [list $along_edge [um [$die yMin]]]; set size {0.2 0.8}}
      north {set location [list $along_edge [um [$die yMax]]]; set size {0.2 0.8}}
      west {set location [list [um [$die xMin]] $along_edge]; set size {0.8 0.2}}
      east {set location [list [um [$die xMax]] $along_edge]; set size {0.8 0.2}}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
  }
}

proc pin_center {iterm axis} {
  set box [$iterm getBBox]
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

proc ports {pattern} {
  set found [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
    expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}}]]
  if {![llength $found]} {
    utl::error FLW 25 "no port matches $pattern"
  }
  return $found
}

# Sample pins. Element e = 8 y + x sits in beat e / 32 at bits 4 (e mod 32) + 3 to
# 4 (e mod 32), so bit b carries x = (b / 4) mod 8 and local row y mod 4 = b / 32. Beat 0 goes
# to u_tile0 or u_tile2 and beat 1 to u_tile1 or u_tile3, at the same feed bit, so each pin is
# placed midway between the two feed pins that it reaches.
set wanted {}
foreach name [ports smp_data*] {
  regexp {\[(\d+)\]} $name -> bit
  set x [expr {($bit / 4) % 8}]
  set feed_bit [expr {16 * ($bit / 32) + 4 * ($x % 4) + $bit % 4}]
  set pair [expr {$x < 4 ? {0 1} : {2 3}}]
  set sum 0.0
  foreach index $pair {
    set sum [expr {$sum + [pin_center [[lindex $tiles $index] findITerm "fd_data\[$feed_bit\]"] x]}]
  }
  lappend wanted [list $name [expr {$sum / 2}]]
}
set middle [expr {([pin_center [[lindex $tiles 1] findITerm fd_valid] x] + \
  [pin_center [[lindex $tiles 2] findITerm fd_valid] x]) / 2}]
lappend wanted [list smp_valid $middle] [list smp_first [expr {$middle + 1}]]
place_edge south $wanted

# Beam pins. Each bo_data bit leaves at the height of the A_DOUT pins that feed it, the
# status pins between the low and high SRAMs. The wires cross the eastern SRAMs on Metal5,
# whose tracks over their supply pins carry the grid's stacked vias, so the pins keep off the
# heights of those supply pins (with 1 um to spare).
set keep_out {}
foreach inst $output_srams {
  if {[$inst getOrient] ne "MXR90"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      foreach geometry [$iterm getGeometries] {
        set rect [lindex $geometry 1]
        lappend keep_out [list [expr {[$rect yMin] - $units}] [expr {[$rect yMax] + $units}]]
      }
    }
  }
}
set keep_out [lsort -integer -index 0 $keep_out]
set wanted {}
foreach name [ports bo_data*] {
  regexp {\[(\d+)\]} $name -> bit
  set half [expr {$bit < 64 ? "low" : "high"}]
  set sram [lindex [lmap inst $output_srams {
    expr {[string match *sram0_$half* [$inst getName]] ? $inst : [continue]}}] 0]
  lappend wanted [list $name [pin_center [$sram findITerm "A_DOUT\[[expr {$bit % 64}]\]"] y]]
}
set middle [expr {[um [$die yMin]] + $margin_y + $column_y + $sram_long + $halo}]
foreach name [concat bo_valid bo_last [ports bo_frame*] bo_ready] {
  lappend wanted [list $name $middle]
}
place_edge east $wanted $keep_out

# West pins, spread around the middle of the tile row in the order of the list.
set west_names [concat [ports ahb_*] hclk hresetn clk rst_n test_mode scan_en [ports scan_in*] \
  [ports scan_out*]]
set start [expr {[um [$die yMin]] + $margin_y + $south_band + $tile_height / 2 - \
  0.84 * [llength $west_names]}]
set wanted {}
foreach name $west_names {
  lappend wanted [list $name [expr {$start + 1.68 * [llength $wanted]}]]
}
place_edge west $wanted

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 26 "ports without a place: $unplaced"
}

# TIE CELLS
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tiehi/L_HI]

# REPORT
proc free_area {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set area [expr {double([$core dx]) * [$core dy]}]
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      set area [expr {$area - double([$box getDX]) * [$box getDY]}]
    }
  }
  foreach inst $::tiles {
    set box [$inst getBBox]
    set area [expr {$area - double([$box getDX]) * [$box getDY]}]
  }
  set area [expr {$area - 3 * $::tile_channel * $::tile_height * $::units ** 2}]
  return [expr {$area / $::units ** 2}]
}
check_macros
set free [free_area]
set own_cells [standard_cell_area]
set lines {}
lappend lines "# Generated by flow/core/floorplan.tcl"
lappend lines [format "die %.2f x %.2f um, core %.2f x %.2f um, aspect %.2f" \
  $die_width $die_height $core_width $core_height [expr {$core_width / $core_height}]]
lappend lines [format "weight SRAMs %s, tile %.2f x %.2f um, channels %.2f um" \
  [expr {$row_of_four ? "in a row of four" : "in a 2 x 2 block"}] $tile_width $tile_height $tile_channel]
lappend lines [format "bands: west %.2f, south %.2f, north %.2f, combine %.2f, output channel %.2f um" \
  $west_band $south_band $north_band $combine_band $output_channel]
lappend lines [format "free area %.0f um2, own cells %.0f um2, utilization %.1f%% (target %.0f%%)" \
  $free $own_cells [expr {100 * $own_cells / $free}] [expr {100 * $target}]]
lappend lines [format "own cells at the target would fill %.0f um2, %.0f um2 less than the free area" \
  [expr {$own_cells / $target}] [expr {$free - $own_cells / $target}]]
set channel [open $reports/floorplan.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

save_stage 2_1_floorplan

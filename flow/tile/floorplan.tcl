source $::env(FLOW_DIR)/common.tcl

read_kit slow
read_verilog $out_dir/1_synth.v
link_design $design
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
check_constraints

# OUTLINE
# The core holds the expected placed cell area at the target utilization, with the height
# about twice the width so that the beam units fit in two stacks of bands on either side of
# the history file. The placed area is the synthesized area times the growth that scan, port
# buffers and repair gave the last placed tile.
set utilization [expr {$::env(UTILIZATION) / 100.0}]
set growth $::env(PLACED_GROWTH)
set aspect $::env(ASPECT_RATIO)
set site_width 0.48
set row_height 3.78
set margin_x [expr {$site_width * ceil($::env(CORE_MARGIN) / $site_width)}]
set margin_y [expr {$row_height * ceil($::env(CORE_MARGIN) / $row_height)}]
set synthesized_area [standard_cell_area]
set placed_area [expr {$synthesized_area * $growth}]
set core_area [expr {$placed_area / $utilization}]
set core_width [expr {$site_width * round(sqrt($core_area / $aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] \
  [expr {$margin_y + $core_height}]]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height \
  $core_width $core_height]
puts [format "cell area: synthesized %.1f um2, expected placed %.1f um2 (%.1f%% of the core)" \
  $synthesized_area $placed_area [expr {100 * $placed_area / ($core_width * $core_height)}]]

# TRACKS
# Every layer up to Metal5 gets the cell grid in both directions (0.48 um sites, rows of nine
# 0.42 um tracks). The platform's make_tracks.tcl misses it on Metal1 to Metal4.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing

# PINS
# Each edge gets its ports spread evenly in the given order, on the layer that runs across
# that edge. The partial sums run from north to south in beam-unit order, so that every
# unit's sums leave beside the band it is placed in.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}

proc take_ports {patterns} {
  upvar ports ports
  set taken {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lsearch -all -inline -glob $ports $pattern]]
    if {![llength $matched]} {
      utl::error FLW 10 "no port matches $pattern"
    }
    lappend taken {*}$matched
    set ports [lsearch -all -inline -not -glob $ports $pattern]
  }
  return $taken
}

suppress_message PPL 70

# Pins are spread evenly over the edge, or packed around its middle with a pitch in tracks.
proc spread_pins {names edge {pitch 0}} {
  upvar block block units units
  set die [$block getDieArea]
  set layer [expr {$edge in {north south} ? "Metal2" : "Metal3"}]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {north south}} {
    set tracks [$grid getGridX]
    set size {0.2 0.8}
    set low [expr {[$die xMin] + 10 * $units}]
    set high [expr {[$die xMax] - 10 * $units}]
  } else {
    set tracks [$grid getGridY]
    set size {0.8 0.2}
    set low [expr {[$die yMin] + 10 * $units}]
    set high [expr {[$die yMax] - 10 * $units}]
  }
  set usable {}
  foreach track $tracks {
    if {$track >= $low && $track <= $high} {
      lappend usable $track
    }
  }
  set count [llength $names]
  if {[llength $usable] < 2 * $count} {
    utl::error FLW 11 "$count pins do not fit the $edge edge"
  }

  # East and west are filled from the north end down.
  if {$edge in {east west}} {
    set usable [lreverse $usable]
  }
  set step [expr {double([llength $usable]) / $count}]
  set start [expr {$step / 2}]
  if {$pitch > 0} {
    set step $pitch
    set start [expr {([llength $usable] - $pitch * ($count - 1)) / 2}]
  }
  set index 0
  foreach name $names {
    set track [lindex $usable [expr {int($start + $index * $step)}]]
    set along [expr {double($track) / $units}]
    switch $edge {
      north {set location [list $along [expr {double([$die yMax]) / $units}]]}
      south {set location [list $along [expr {double([$die yMin]) / $units}]]}
      east {set location [list [expr {double([$die xMax]) / $units}] $along]}
      west {set location [list [expr {double([$die xMin]) / $units}] $along]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

spread_pins [take_ports {bc_*}] north
spread_pins [take_ports {fd_valid fd_data*}] south

set partial_sums {}
foreach name [take_ports {ps_*}] {
  regexp {\[(\d+)\]} $name -> bit
  lappend partial_sums [list $bit $name]
}
spread_pins [lmap pair [lsort -integer -index 0 $partial_sums] {lindex $pair 1}] east

# The clock and the reset reach the whole tile, so the west pins are packed around the middle
# of the edge, 24 tracks (10 um) apart, with the clock in the middle.
spread_pins [concat [take_ports {scan_out* scan_in*}] [take_ports {clk}] \
  [take_ports {rst_n scan_en tile_q*}]] west 24

if {[llength $ports]} {
  utl::error FLW 12 "ports without an edge: $ports"
}

# TIE CELLS
# Synthesis left one tie cell of each kind, which is copied next to each load here.
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tiehi/L_HI]

report_utilization floorplan
save_stage 2_1_floorplan

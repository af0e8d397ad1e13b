source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/core/supply_checks.tcl

read_kit slow
read_db $out_dir/2_2_scan.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# SUPPLY NETS
# The SRAM's periphery (VDD!) and its array (VDDARRAY!) both take the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc names_of {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] &&
        [string match $name_pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {![llength $found]} {
    utl::error FLW 30 "no instance matches $name_pattern of $master_pattern"
  }
  return $found
}

# define_pdn_grid takes -instances as regular expressions, so each name is matched whole.
proc exactly {names} {
  lmap name $names {
    regsub -all {[^A-Za-z0-9_]} $name {\\&} escaped
    string cat ^ $escaped $
  }
}

proc orientation_of {names orientations} {
  lmap name $names {
    expr {[[[ord::get_db_block] findInst $name] getOrient] in $orientations ? $name : [continue]}
  }
}

set tiles [names_of gsbf_tile u_tile*]
set weight_srams [names_of RM_IHPSG13_1P_256x64* *weight_mem*]
set output_srams [names_of RM_IHPSG13_1P_256x64* *out_buffer*]

# CORE GRID
# Rails on Metal1, upright TopMetal1 and level TopMetal2 over the whole core, out to the die
# edge where the chip's ring meets them. TopMetal2 stays at or below 5 um wide, so that the
# kit's wide-metal spacing (TM2.bR) never applies between straps.
set tm1_width $::env(TM1_WIDTH)
set tm1_pitch $::env(TM1_PITCH)
set tm2_width $::env(TM2_WIDTH)
set tm2_pitch $::env(TM2_PITCH)
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
  -offset [expr {$tm1_pitch / 4}] -spacing [expr {$tm1_pitch / 2 - $tm1_width}] -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch \
  -offset [expr {$tm2_pitch / 4}] -spacing [expr {$tm2_pitch / 2 - $tm2_width}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# TILES
# Level Metal5 straps cross the tiles' upright Metal4 supply pins and meet TopMetal1 above.
set strap_width $::env(TILE_STRAP_WIDTH)
set strap_pitch $::env(TILE_STRAP_PITCH)
define_pdn_grid -name tiles -macro -instances [exactly $tiles] -grid_over_boundary
add_pdn_stripe -grid tiles -layer Metal5 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}] -spacing [expr {$strap_pitch / 2 - $strap_width}]
add_pdn_connect -grid tiles -layers {Metal4 Metal5}
add_pdn_connect -grid tiles -layers {Metal5 TopMetal1}

# SRAMS
# VDD! covers y 0 to 38.8 um of the macro and VDDARRAY! y 45.5 to 118.8 um, so each band
# gets its own VDD strap, and VSS!, which runs the full height, gets one in each band too.
# The weight SRAMs are crossed by level Metal5 straps. The output SRAMs are turned by 90
# degrees, so their Metal4 pins run east to west, parallel to Metal5, and they get upright
# TopMetal1 straps with stacked vias down to Metal4 instead, in place of the core's own
# TopMetal1 over them. These vias sit on the supply pins only, and the floorplan keeps the
# bo_data pins off them, so the Metal5 tracks between the supply pins stay free for bo_data
# and the write data across the columns. Strap offsets count from the placed macro's lower
# left corner, so each orientation has a grid of its own.
set sram_strap $::env(SRAM_STRAP_WIDTH)
set sram_height [expr {double([[[$block findInst [lindex $weight_srams 0]] getMaster] getHeight]) / $units}]
set bands {VDD 19.4 VSS 42.1 VDD 62.0 VSS 82.0 VDD 102.0}
set halo $::env(MACRO_HALO)
foreach {group orientation layer} [list $weight_srams R0 Metal5 $weight_srams MX Metal5 \
    $output_srams R90 TopMetal1 $output_srams MXR90 TopMetal1] {
  set names [orientation_of $group $orientation]
  if {![llength $names]} {
    continue
  }
  set grid sram_$orientation
  if {$layer eq "Metal5"} {
    define_pdn_grid -name $grid -macro -instances [exactly $names] -grid_over_boundary
  } else {
    define_pdn_grid -name $grid -macro -instances [exactly $names] -grid_over_boundary \
      -halo [list $halo 0 $halo 0]
  }
  foreach {net center} $bands {
    if {$orientation in {MX R90}} {
      set center [expr {$sram_height - $center}]
    }
    add_pdn_stripe -grid $grid -layer $layer -width $sram_strap -nets $net -number_of_straps 1 \
      -pitch $sram_height -offset [expr {$center - $sram_strap / 2}]
  }
  if {$layer eq "Metal5"} {
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
  } else {
    add_pdn_connect -grid $grid -layers {Metal4 TopMetal1}
    add_pdn_connect -grid $grid -layers {TopMetal1 TopMetal2}
  }
}

pdngen

# SUPPLY PINS
# The block's supply pins are the strap ends on the die edge, TopMetal2 on the east and west
# and TopMetal1 on the north and south, where the chip's ring joins them.
set die [$block getDieArea]
set pin_length [expr {round($::env(SUPPLY_PIN_LENGTH) * $units)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set count 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      set x0 [$wire xMin]
      set y0 [$wire yMin]
      set x1 [$wire xMax]
      set y1 [$wire yMax]
      set ends {}
      if {$layer eq "TopMetal2"} {
        if {$x0 <= [$die xMin]} {
          lappend ends [list $x0 $y0 [expr {$x0 + $pin_length}] $y1]
        }
        if {$x1 >= [$die xMax]} {
          lappend ends [list [expr {$x1 - $pin_length}] $y0 $x1 $y1]
        }
      } elseif {$layer eq "TopMetal1"} {
        if {$y0 <= [$die yMin]} {
          lappend ends [list $x0 $y0 $x1 [expr {$y0 + $pin_length}]]
        }
        if {$y1 >= [$die yMax]} {
          lappend ends [list $x0 [expr {$y1 - $pin_length}] $x1 $y1]
        }
      }
      foreach end $ends {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$wire getTechLayer] {*}$end
        $bpin setPlacementStatus FIRM
        incr count
      }
    }
  }
  puts "$net_name: $count supply pins on the die edge"
  if {!$count} {
    utl::error FLW 31 "no strap of $net_name reaches the die edge"
  }
}

# CHECKS
set report $reports/pdn.txt
set channel [open $report w]
puts $channel "# Generated by flow/core/pdn.tcl"
set faults [check_wide_spacing TopMetal2 5.0 5.0 50.0 $channel]
incr faults [report_macro_supplies $channel]
close $channel
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
if {$faults} {
  utl::error FLW 32 "$faults supply faults, see $report"
}

save_stage 2_3_pdn

source $::env(FLOW_DIR)/common.tcl
read_design $out_dir/2_3_pdn.odb
source $::env(FLOW_DIR)/core/routing.tcl

# GLOBAL PLACEMENT
# Plain wirelength-driven placement. The timing-driven mode stops in its own rebuffering on
# this netlist (RSZ-2008), and the routability mode's router sees Metal5 closed over every
# macro (see global_route.tcl), so it inflates the cells without end.
source $::env(FLOW_DIR)/core/anchors.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tiles [lmap index {0 1 2 3} {$block findInst u_tile$index}]
set band_right [[$block getCoreArea] xMax]
foreach inst [$block getInsts] {
  if {[string match *out_buffer* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set band_right [expr {min($band_right, [[$inst getBBox] xMin])}]
  }
}
anchors::hold_captures $block $tiles [expr {double([[[lindex $tiles end] getBBox] xMax]) / $units}] \
  [expr {double($band_right) / $units - $::env(MACRO_HALO)}]
anchors::hold_sram_reads $block $::env(MACRO_HALO) $::env(SRAM_READ_REGISTERS)
if {$::env(BROADCAST_ROWS) > 0} {
  anchors::hold_broadcast $block $tiles $::env(BROADCAST_LIFT) $::env(BROADCAST_ROWS)
}

global_placement -density $::env(PLACE_DENSITY)
anchors::release

# The strip above the tiles is held sparse for global placement only. Legalization treats the
# partial blockage as a full one, and the tiles' antenna diodes must sit there later.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
source $::env(FLOW_DIR)/core/stitch.tcl

buffer_ports
global_connect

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

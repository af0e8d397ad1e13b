source $::env(FLOW_DIR)/common.tcl
read_design $out_dir/2_2_scan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Rails on Metal1 and upright straps on Metal4, which are also the block's supply pins. The
# core crosses the straps with its Metal5 grid, so nothing of the grid lies above Metal4.
set width $::env(STRAP_WIDTH)
set pitch $::env(STRAP_PITCH)
define_pdn_grid -name tile -voltage_domains CORE -pins Metal4
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile -layer Metal4 -width $width -pitch $pitch -offset [expr {$pitch / 4}] \
  -spacing [expr {$pitch / 2 - $width}]
add_pdn_connect -grid tile -layers {Metal1 Metal4}
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 2_3_pdn

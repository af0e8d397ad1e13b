source $::env(FLOW_DIR)/common.tcl
set corner $::env(CORNER)
read_kit $corner
read_db $::env(TILE_DATABASE)
set views $::env(VIEW_DIR)

# PHYSICAL VIEW
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/gsbf_tile.lef
  exit
}

# TIMING VIEW
# The tile once its clock tree is built, so that the core's tree is balanced against the tile's
# insertion delay while the tile is routed. One corner a session, without driving cells or
# derates.
# The SDC is read at global level, so the global commands are the ones replaced.
foreach command {set_driving_cell set_timing_derate} {
  rename ::$command ""
  proc ::$command {args} {}
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name gsbf_tile_$corner -cell_name gsbf_tile $views/gsbf_tile_$corner.lib

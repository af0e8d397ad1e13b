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

# INSERTION
# The tile's port budgets count from the mean clock arrival at its registers (its SDC), so the
# core's trunk balances each tile by that mean. The view's clock-tree-path arcs give only the
# earliest and the latest register: on run 19's tile at the slow corner 1.283 and 1.592 ns, whose
# middle, which the trunk took until then, lies 0.097 ns before the mean of 1.534 ns.
set channel [open $views/gsbf_tile_${corner}_insertion.txt w]
puts $channel "# Written by flow/core/tile_views.tcl: mean clock arrival at the tile's registers, $corner corner, ns"
puts $channel [format %.6f [mean_clock_arrival clk]]
close $channel

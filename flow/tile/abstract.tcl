source $::env(FLOW_DIR)/common.tcl
set corner $::env(CORNER)
read_kit $corner
read_db $out_dir/3_place.odb

# PHYSICAL VIEW
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  exit
}

# TIMING VIEW
# The view is written without driving cells, which write_timing_model would count into every
# arc, and without derates, which the core applies to the tile's arcs itself.
foreach command {set_driving_cell set_timing_derate} {
  rename ::sta::$command ::sta::${command}_kept
  proc ::sta::$command {args} {}
}
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $out_dir/${design}_$corner.lib

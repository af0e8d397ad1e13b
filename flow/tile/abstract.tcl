source $::env(FLOW_DIR)/common.tcl
set corner $::env(CORNER)
read_kit $corner
read_db $out_dir/6_final.odb

# PHYSICAL VIEW
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  exit
}

# TIMING VIEW
# Each view is written in a session of its own with one corner loaded, since with several the
# fast view takes the slow clock-to-output. It is written without driving cells, which
# write_timing_model would count into every arc, and without derates, which the core applies
# to the tile's arcs itself. The clock-tree arcs stay, so that the core sees the tile's
# insertion delay.
read_spef $out_dir/6_final_$corner.spef
# The SDC is read at global level, so the global commands are the ones replaced.
foreach command {set_driving_cell set_timing_derate} {
  rename ::$command ""
  proc ::$command {args} {}
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $out_dir/${design}_$corner.lib

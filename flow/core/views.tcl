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
# One corner a session, since with several loaded the fast view takes the slow clock-to-output.
# The view is written without driving cells, which write_timing_model would count into every
# arc, and without derates, which the chip top applies itself.
# The SDC is read at global level, so the global commands are the ones replaced.
foreach command {set_driving_cell set_timing_derate} {
  rename ::$command ""
  proc ::$command {args} {}
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/${design}_$corner.spef
read_spef $out_dir/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $out_dir/${design}_$corner.lib

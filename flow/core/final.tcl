source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/core/corners.tcl
set ::clock_tree_built 1
read_corners $out_dir/$::env(FINAL_FROM).odb

# NAMES
# Brackets inside a flattened instance or net name stand escaped in the database, and only the
# ports' bits stand plain. A name that lost its escapes gets them back here.
set block [ord::get_db_block]
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
set escaped 0
foreach object [concat [$block getNets] [$block getInsts]] {
  set name [$object getName]
  if {[regexp {(^|[^\\])[][]} $name] && $name ni $ports} {
    set plain [string map {"\\\[" "\[" "\\\]" "\]"} $name]
    $object rename [string map {"\[" "\\\[" "\]" "\\\]"} $plain]
    incr escaped
  }
}
puts "names escaped again: $escaped"

# HAND-OFF
global_connect
check_supplies
save_stage 6_final
write_def $out_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} \
  $out_dir/6_final.v
write_sdc $out_dir/6_final.sdc

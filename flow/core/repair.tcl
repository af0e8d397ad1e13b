source $::env(FLOW_DIR)/common.tcl
read_design $out_dir/3_1_global_place.odb
source $::env(FLOW_DIR)/core/routing.tcl

source $::env(FLOW_DIR)/core/reset_tree.tcl
reset_tree::build_all $::env(RESET_TREE_LOADS) {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} 8
source $::env(FLOW_DIR)/core/anchors.tcl
set block [ord::get_db_block]
anchors::channel_repeaters $block [lmap index {0 1 2 3} {$block findInst u_tile$index}] \
  $::env(PARTIAL_SUM_REPEATER)
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Slew, capacitance and the kit's fanout limit of 8. The broadcast bits each reach four tiles
# across the row, and the reset and the scan enable reach everything. repair_design leaves a
# net under case analysis alone, so the scan enable is freed while it runs.
# The kit allows 2.5 ns of slew, so the long nets across the die were left as single buf_1
# loads of 0.1 to 0.2 pF. Repair works to the flow's own slew target from here on, which
# buffers them along their length.
# Fanout trees of buf_1 put five 0.4 ns stages on the slot issue in run 17, so buf_1 is kept
# out of repair.
set_dont_use sg13g2_buf_1
unset_case_analysis [get_ports scan_en]
set_max_transition $::env(MAX_SLEW) [current_design]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
report_utilization repair_design

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 10000
report_tns
report_wns

global_connect
check_supplies
report_utilization repair_timing
save_stage 3_2_repair

source $::env(FLOW_DIR)/common.tcl
read_design $out_dir/3_1_global_place.odb
source $::env(FLOW_DIR)/core/routing.tcl
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Slew, capacitance and the kit's fanout limit of 8. The broadcast bits each reach four tiles
# across the row, and the reset and the scan enable reach everything. repair_design leaves a
# net under case analysis alone, so the scan enable is freed while it runs.
# The kit allows 2.5 ns of slew, so the long nets across the die were left as single buf_1
# loads of 0.1 to 0.2 pF. Repair here works to 0.75 ns, which buffers them along their length.
unset_case_analysis [get_ports scan_en]
set_max_transition 0.75 [current_design]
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

source $::env(FLOW_DIR)/common.tcl
read_design $out_dir/3_1_global_place.odb
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Slew, capacitance and the kit's fanout limit of 8, which the reset, the scan enable and the
# history bits exceed many times over. repair_design leaves a net under case analysis alone, so
# the scan enable is freed while it runs and tied to 0 again for timing.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
report_utilization repair_design

# SETUP REPAIR
# Repair aims above zero slack, since legalization moves cells and lengthens wires after it.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
report_tns
report_wns

global_connect
check_supplies
report_utilization repair_timing
save_stage 3_2_repair

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/tile/backend.tcl
read_corners $out_dir/3_place.odb

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree as well, so leaf clusters take at most 8 sinks.
# Left to choose, the builder takes sg13g2_buf_16 for every level, which added 35,000 um2.
estimate_parasitics -placement
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_buffer sg13g2_buf_4 -sink_clustering_enable \
  -sink_clustering_size $::env(CLUSTER_SIZE) -distance_between_buffers $::env(BUFFER_DISTANCE) \
  -repair_clock_nets
detailed_placement
report_utilization clock_tree

# PROPAGATED CLOCK
# The SDC is read again with the tree built, so that the clock is propagated and the port
# budgets count from the registers' mean clock arrival at each corner.
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
report_clock_tree cts_before_repair

# TIMING REPAIR
# The scan enable is freed while timing is repaired, as in placement repair, so that the shift
# paths into the scan inputs get their hold buffers too.
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
estimate_parasitics -placement
report_clock_tree cts
report_corners cts
save_stage 4_cts

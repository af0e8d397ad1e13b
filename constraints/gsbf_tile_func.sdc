# CLOCK
create_clock -name clk -period 7.142 [get_ports clk]
set_clock_uncertainty -setup 0.215 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode: the scan flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# The clock port gets the driver too. The tile's timing views must be written without it on
# the clock, because write_timing_model counts a clock driver into every arc.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
# Every budget port meets a register on both sides of the boundary. The core keeps 60% of
# the period for its inputs to the tile and 55% for the tile's outputs.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Broadcast, north edge
set_input_delay {*}$core_clock -max 4.285 [get_ports bc_data*]
set_input_delay {*}$core_clock -min 0.0 [get_ports bc_data*]

# Sample feed, south edge
set_input_delay {*}$core_clock -max 4.285 [get_ports {fd_valid fd_data*}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {fd_valid fd_data*}]

# Partial sums, east edge
set_output_delay {*}$core_clock -max 3.928 [get_ports ps_data*]
set_output_delay {*}$core_clock -min 0.0 [get_ports ps_data*]

# Reset from the core synchronizer
# The reset fans out to every flop on both sides of the boundary, so it splits the period
# evenly between the core and the tile.
set_input_delay {*}$core_clock -max 3.571 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]

# Scan chains
set_input_delay {*}$core_clock -max 4.285 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 3.928 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]

# QUADRANT TIE-OFFS
# tile_qx and tile_qy are tied at the core and never switch, so no clock launches them.
# One period bounds their paths into the tap and phase adders.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports {tile_qx tile_qy}]
# A tied input has no hold requirement.
set_false_path -hold -from [get_ports {tile_qx tile_qy}]

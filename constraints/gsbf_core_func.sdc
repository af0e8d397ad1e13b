# CLOCKS
create_clock -name clk -period 7.142 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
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
# Functional mode: the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
# The clock ports get the driver too. The core's timing views must be written without it on
# the clocks, because write_timing_model counts a clock driver into every arc.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# SAMPLE INPUT, SOUTH EDGE
set_input_delay {*}$core_clock -max 3.2 [get_ports smp_*]
set_input_delay {*}$core_clock -min 0.0 [get_ports smp_*]

# BEAM OUTPUT, EAST EDGE
set beam_outputs [get_ports {bo_valid bo_data* bo_last bo_frame*}]
set_input_delay {*}$core_clock -max 4.64 [get_ports bo_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports bo_ready]
set_output_delay {*}$core_clock -max 4.64 $beam_outputs
set_output_delay {*}$core_clock -min 0.0 $beam_outputs

# AHB-LITE, WEST EDGE
set bus_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$fabric_clock -max 8.0 $bus_inputs
set_input_delay {*}$fabric_clock -min 0.0 $bus_inputs
set_output_delay {*}$fabric_clock -max 8.0 $bus_outputs
set_output_delay {*}$fabric_clock -min 0.0 $bus_outputs

# SCAN CHAINS
# Chains 0 to 4 hold clk flops and chain 5 the hclk flops. Each port has 40% of its
# clock's period outside.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$core_clock -max 2.857 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 2.857 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$fabric_clock -max 8.0 [get_ports {scan_in[5]}]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports {scan_in[5]}]
set_output_delay {*}$fabric_clock -max 8.0 [get_ports {scan_out[5]}]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports {scan_out[5]}]

# CLOCK CROSSINGS
# clk and hclk are asynchronous. The request and the held address, write data and
# direction enter the core through its request synchronizer. One core period bounds them,
# so the held words settle before the synchronized request selects them.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The acknowledge, the core-ready level and the held read data return through the AHB
# side's synchronizers, with the same bound.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# RESETS
# rst_n is asynchronous at the pin and meets only the first stage of the clk reset
# synchronizer. It is timed from clk at zero delay only so that the synchronizer's first
# stage is a constrained endpoint. One core period bounds its wire.
set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
set_max_delay 7.142 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous pin has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# hresetn asserts the hclk reset synchronizer at once. One core period bounds its wire.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports hresetn]
# An asynchronous pin has no hold requirement.
set_false_path -hold -from [get_ports hresetn]

# Karst-DLY scan shift mode

source /opt/signoff/sdc.tcl

# Shift clocks
create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name clk_fab -period 50.0 [get_ports clk_fab]
set_clock_uncertainty -setup 1.5 [get_clocks {clk_core clk_fab}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_fab}]

# Propagate the built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift holds the SRAM enables low, bypasses the reset synchronizers and opens every clock gate
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]
set_max_fanout 8 [current_design]

# Core chains and core ports
set core_edge [at_mean_arrival clk_core]
set core_inputs [get_ports {seq_desc_data[*] seq_desc_valid seq_tx_start scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {seq_desc_ready dly_valid dly_index[*] dly_delay[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 20.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 20.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# Fabric chain and fabric ports
set fab_edge [at_mean_arrival clk_fab]
set fab_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*] scan_in[7]}]
set fab_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[7]}]
set_input_delay {*}$fab_edge -max 20.0 $fab_inputs
set_input_delay {*}$fab_edge -min 0.0 $fab_inputs
set_output_delay {*}$fab_edge -max 20.0 $fab_outputs
set_output_delay {*}$fab_edge -min 0.0 $fab_outputs

# With test_mode high the reset pins drive the flip-flops directly, and the tester holds them through the shift
set reset_inputs [get_ports {rst_core_n rst_fab_n}]
set_max_delay 25.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Each chain keeps to one clock, so the two shift clocks only meet on functional paths
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]

# Functional paths from fabric to core in shift
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

# Karst-DLY functional mode

source /opt/signoff/sdc.tcl

# Core clock, 120 MHz (release 3.0)
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Fabric clock
create_clock -name clk_fab -period 25.0 [get_ports clk_fab]
set_clock_uncertainty -setup 0.75 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fab]

# Propagate the built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Store read, two cycles from the access edge
# The node store macro takes longer than one core period from clock to data out at the slow corner, so each bank
# is accessed at most every other cycle and its word is loaded two cycles after the access edge. The registers
# behind the macro's output load only in that cycle, and the next access edge comes no earlier than the load.
# The simulation model of the macro holds the word wrong until 1.5 periods after its edge, so a register that
# took it one cycle early would fail the testbench.
set store_dout [get_pins {u_node_store.u_bank*.u_macro/A_DOUT[*]}]
set_multicycle_path -setup 2 -through $store_dout
set_multicycle_path -hold 1 -through $store_dout

# Test inputs stay low in functional mode, which closes the SRAM and scan paths of shift
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]
set_max_fanout 8 [current_design]

# Line descriptors and transmit start
set core_edge [at_mean_arrival clk_core]
set seq_inputs [get_ports {seq_desc_data[*] seq_desc_valid seq_tx_start}]
set_input_delay {*}$core_edge -max 5.0 $seq_inputs
set_input_delay {*}$core_edge -min 0.0 $seq_inputs
set_output_delay {*}$core_edge -max 5.0 [get_ports seq_desc_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports seq_desc_ready]

# Delay bus
set dly_outputs [get_ports {dly_valid dly_index[*] dly_delay[*]}]
set_output_delay {*}$core_edge -max 5.6 $dly_outputs
set_output_delay {*}$core_edge -min 0.0 $dly_outputs

# AHB-Lite slave
set fab_edge [at_mean_arrival clk_fab]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fab_edge -max 10.0 $ahb_inputs
set_input_delay {*}$fab_edge -min 0.0 $ahb_inputs
set_output_delay {*}$fab_edge -max 11.0 $ahb_outputs
set_output_delay {*}$fab_edge -min 0.0 $ahb_outputs

# Scan ports, idle in this mode
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 5.0 $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max 5.0 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay {*}$fab_edge -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fab_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fab_edge -max 11.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fab_edge -min 0.0 [get_ports {scan_out[7]}]

# Resets are asserted at any time and released through the synchronizers, so only a bound on the wire is kept
set reset_inputs [get_ports {rst_core_n rst_fab_n}]
set_max_delay 5.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Core to fabric: synchronized acknowledge and levels, and the response word held behind them
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]

# Fabric to core: synchronized request and the payload held behind it
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

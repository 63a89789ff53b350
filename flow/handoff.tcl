# Hand-off views of one corner

# Load only this corner, because with several loaded every timing model takes the slow clock-to-output
set timing_corners [list $::env(VIEW_CORNER)]
source [file join [file dirname [info script]] views.tcl]
set ::clock_tree_built 1
read_def $::env(INPUT_DEF)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Extract the routed wires with the platform's rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $::env(VIEW_DIR)/karst_dly_$::env(VIEW_CORNER).spef
read_spef $::env(VIEW_DIR)/karst_dly_$::env(VIEW_CORNER).spef

# Write the timing model of this corner
write_timing_model -library_name karst_dly_$::env(VIEW_CORNER) $::env(VIEW_DIR)/karst_dly_$::env(VIEW_CORNER).lib
puts "handoff: wrote the $::env(VIEW_CORNER) timing model and parasitics"

# Write the abstract and the netlist once, with the slow corner
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/karst_dly.lef
  write_verilog $::env(VIEW_DIR)/karst_dly.v
  puts "handoff: wrote the abstract and the netlist"
}

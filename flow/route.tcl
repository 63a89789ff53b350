# Karst-DLY routing

set timing_corners {slow fast}
source [file join [file dirname [info script]] views.tcl]
set ::clock_tree_built 1
load_stage $::env(INPUT_DEF)
keep_port_buffers
unset_case_analysis [get_ports $scan_enable_port]
tighten_scan_inputs
set_dont_use $logic_dont_use
set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $route_layer_bottom-$signal_layer_top
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set block [ord::get_db_block]

# Keep back part of each layer's capacity for the detailed router. Metal2 carries most pin access beside
# the SRAMs and the dense lanes, so it keeps the most.
foreach {layer share} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Route globally. A route that overflows stops the stage with its congestion report.
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
foreach corner $timing_corners {
  puts [format "route: global route at %s, setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Repair what the routed wires broke, and hold below its margin, then route the touched nets again
if {[worst_slack -max] < 0 || [worst_slack -min] < $routed_hold_margin} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -skip_last_gasp
  repair_timing -hold -hold_margin $routed_hold_margin
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Repair antennas on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
check_placement -verbose

# Fill the rows with plain filler cells before detailed routing, so that the router sees them. Decap cells
# are left out, because they break the kit's Metal1 spacing rule.
filler_placement $filler_cells
connect_supplies

# Route in detail
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $droute_iterations -verbose 1
set violations [router_violations $report_dir/route_drc.rpt]
puts "route: $violations router violations left"

# Tie the supplies of the diodes and repeaters that routing added
connect_supplies

# Save the routed design before extraction, which drops the router's patches
save_stage $::env(STAGE_DEF)

# Report timing on extracted wires. The timer sees an extraction only once it is read back as SPEF.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $report_dir/route.spef
read_spef $report_dir/route.spef

set summary [open $report_dir/route_summary.txt w]
foreach corner $timing_corners {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  puts [format "route: extracted at %s, setup %.3f ns, hold %.3f ns" $corner $setup $hold]
  puts $summary [format "setup_%s_ns %.3f" $corner $setup]
  puts $summary [format "hold_%s_ns %.3f" $corner $hold]
  report_checks -corner $corner -path_delay max -group_path_count 3 -format full_clock_expanded > $report_dir/route_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 3 -format full_clock_expanded > $report_dir/route_hold_$corner.rpt
}
puts $summary [format "tns_ns %.3f" [total_negative_slack -max]]
puts $summary "router_violations $violations"
close $summary
check_antennas
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical.rpt

# Karst-DLY repair and detailed placement

source [file join [file dirname [info script]] views.tcl]
load_stage $::env(INPUT_DEF)
set_dont_use $logic_dont_use
set_routing_layers -signal $route_layer_bottom-$signal_layer_top
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Put a buffer on every port but the clocks, so that no port meets logic directly. The buffering command
# skips inputs under case analysis, so those get theirs one by one. Outputs tied to a constant never switch.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in {clk_core clk_fab}} continue
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^sg13g2_buf_\d+$} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  if {[$bterm getIoType] ne "INPUT"} {
    if {[llength $loads] == 1 && [string match sg13g2_tie* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    error "place: output [$bterm getName] is not driven by a port buffer"
  }
  set name "port_[string map {[ _ ] _} [$bterm getName]]"
  insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name $name -net_name ${name}_net
  puts "place: buffered input [$bterm getName]"
}

# Repair slew, load and fan-out, then add the spare cells and legalize
estimate_parasitics -placement
repair_design
source $flow_dir/spares.tcl
detailed_placement
check_placement -verbose

# Repair setup on the placed wires where it misses. Skip the repair otherwise, because its finishing
# pass also pads hold against ideal clocks, which the clock tree will change.
estimate_parasitics -placement
if {[worst_slack -max] < 0} {
  repair_timing -setup -skip_last_gasp
  detailed_placement
  check_placement -verbose
}

# Tie the supplies of the new buffers
connect_supplies

# Report setup at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
report_design_area > $report_dir/place_area.rpt
set wns [worst_slack -max]
set tns [total_negative_slack -max]
puts [format "place: worst setup slack %.3f ns, total %.3f ns" $wns $tns]
set summary [open $report_dir/place_summary.txt w]
puts $summary [format "wns_ns %.3f" $wns]
puts $summary [format "tns_ns %.3f" $tns]
close $summary

save_stage $::env(STAGE_DEF)

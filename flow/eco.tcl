# Karst-DLY metal-only ECO

set timing_corners {slow fast}
source [file join [file dirname [info script]] views.tcl]
set ::clock_tree_built 1
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Refuse a base layout other than the released one
set base_def $::env(INPUT_DEF)
set base_sum [lindex [exec sha256sum $base_def] 0]
set record [open $::env(ECO_BASE_SUM) r]
set released [lindex [split [string trim [read $record]]] 0]
close $record
if {$base_sum ne $released} {
  error "eco: $base_def has checksum $base_sum, not the released $released"
}
puts "eco: base $base_def matches the released checksum $released"

load_stage $base_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc plain_name {object} { string map {\\ ""} [$object getName] }
proc timing_pin {iterm} { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# Note every cell with its master, place and orientation, and every net's wire
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Read the routed nets of a DEF, each with its text
proc def_nets {def_file} {
  set in [open $def_file r]
  set text [read $in]
  close $in
  set first [string first "\nNETS " $text]
  set last [string first "\nEND NETS" $text]
  if {$first < 0 || $last < 0} { error "eco: no NETS section in $def_file" }
  set nets {}
  foreach entry [lrange [split [string map [list "\n    - " \x01] [string range $text $first $last]] \x01] 1 end] {
    dict set nets [lindex [split $entry] 0] $entry
  }
  return $nets
}

# Time a state of the layout on its own extraction at both corners
proc report_extracted {tag} {
  global report_dir timing_corners
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $report_dir/$tag.spef
  read_spef $report_dir/$tag.spef
  set figures {}
  foreach corner $timing_corners {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts [format "eco: %s at %s, setup %.3f ns, hold %.3f ns" $tag $corner $setup $hold]
    dict set figures setup_$corner $setup
    dict set figures hold_$corner $hold
    report_checks -corner $corner -path_delay max -group_path_count 3 -format full_clock_expanded > $report_dir/${tag}_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 3 -format full_clock_expanded > $report_dir/${tag}_hold_$corner.rpt
  }
  dict set figures tns [total_negative_slack -max]
  return $figures
}

# Keep a pin's clock arrival at each corner, midway between its early and late edges
proc clock_arrivals {iterm} {
  set pin [timing_pin $iterm]
  set arrivals {}
  foreach corner $::timing_corners {
    lappend arrivals [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  }
  return $arrivals
}

set before [report_extracted base]

# Changes that the patch may make: take spare cells, make nets, and move pins. A cell other than a spare
# may only have an input moved to another net.
set eco_nets {}
set eco_cells {}
set eco_moves {}
proc eco_spare {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || ![string match ${::spare_prefix}* $name]} { error "eco: $name is not a spare cell" }
  if {$name in $::eco_cells} { error "eco: spare $name is taken twice" }
  lappend ::eco_cells $name
  $inst setDoNotTouch 0
  return $inst
}
proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
  set net [odb::dbNet_create $::block $name]
  lappend ::eco_nets $name
  return $net
}
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [plain_name $inst] has no pin $pin" }
  set spare [expr {[$inst getName] in $::eco_cells}]
  if {!$spare && ![$iterm isInputSignal]} { error "eco: [plain_name $inst]/$pin is not a spare's pin or an input" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    if {[$old getName] ni $::eco_nets} { lappend ::eco_nets [$old getName] }
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  if {[$net getName] ni $::eco_nets} { lappend ::eco_nets [$net getName] }
  lappend ::eco_moves [list [plain_name $inst]/$pin [expr {$old eq "NULL" ? "open" : [plain_name $old]}] [plain_name $net]]
}

# Apply the patch, with the global routes of the untouched nets kept
global_route -start_incremental
source $::env(ECO_PATCH)
foreach name $eco_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts "eco: [llength $eco_cells] spare cells taken, [llength $eco_moves] pins moved, [llength $eco_nets] nets to route"

# Hold the kit's fanout limit on every changed net
foreach name $eco_nets {
  set loads 0
  foreach iterm [[$block findNet $name] getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
  if {$loads > $clock_fanout_limit} { error "eco: net $name has $loads loads" }
}

# Route the changed nets in detail
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $droute_iterations -verbose 1
set violations [router_violations $report_dir/eco_drc.rpt]
puts "eco: $violations router violations left"
connect_supplies
set wiring_faults [tool_wiring_faults]
puts "eco: $wiring_faults wiring faults"
save_stage $::env(STAGE_DEF)

# Count what moved: no cell may differ, and only the changed nets may have new wires
set cell_changes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name]} {
    puts "eco: cell [plain_name $inst] added"
    incr cell_changes
  } elseif {[dict get $cells_before $name] ne $now} {
    puts "eco: cell [plain_name $inst] changed from [dict get $cells_before $name] to $now"
    incr cell_changes
  }
}
set cell_changes [expr {$cell_changes + [dict size $cells_before] - [llength [$block getInsts]]}]
set base_nets [def_nets $base_def]
set patched_nets [def_nets $::env(STAGE_DEF)]
set rerouted {}
dict for {name text} $patched_nets {
  if {$name in $eco_nets || [string map {\\ ""} $name] in $eco_nets} continue
  if {![dict exists $base_nets $name] || [dict get $base_nets $name] ne $text} { lappend rerouted $name }
}
puts "eco: $cell_changes cells changed, [llength $rerouted] other nets rerouted [lrange $rerouted 0 9]"

# Report wire length of the changed nets
set wire_total 0.0
set summary [open $report_dir/eco_nets.rpt w]
foreach name $eco_nets {
  set net [$block findNet $name]
  set length 0.0
  set wire [$net getWire]
  if {$wire ne "NULL"} { set length [um [$wire getLength]] }
  set wire_total [expr {$wire_total + $length}]
  puts $summary [format "%-50s %4d pins %8.1f um" [plain_name $net] [llength [$net getITerms]] $length]
}
close $summary
puts [format "eco: %d nets routed again, %.0f um of wire" [llength $eco_nets] $wire_total]

# Time the patched layout and write the summary
set after [report_extracted eco]
set summary [open $report_dir/eco_summary.txt w]
foreach key [dict keys $after] {
  puts $summary [format "%-14s %8.3f %8.3f" $key [dict get $before $key] [dict get $after $key]]
}
puts $summary "spare_cells [llength $eco_cells]"
puts $summary "pins_moved [llength $eco_moves]"
puts $summary "nets_routed [llength $eco_nets]"
puts $summary "other_nets_rerouted [llength $rerouted]"
puts $summary "cells_changed $cell_changes"
puts $summary "router_violations $violations"
puts $summary "wiring_faults $wiring_faults"
close $summary
set moves [open $report_dir/eco_moves.rpt w]
foreach move $eco_moves { puts $moves [join $move "  "] }
close $moves
check_antennas
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.rpt
if {$cell_changes || $violations || $wiring_faults || [llength $rerouted]} {
  error "eco: $cell_changes cells changed, $violations router violations, $wiring_faults wiring faults, [llength $rerouted] other nets rerouted"
}

# Karst-DLY clock balance and clock slew on the routed layout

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
set dbu [$block getDbUnitsPerMicron]

proc read_extraction {} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $::report_dir/balance.spef
  read_spef $::report_dir/balance.spef
}

proc report_slack {tag} {
  foreach corner $::timing_corners {
    puts [format "balance: %s at %s, setup %.3f ns, hold %.3f ns" $tag $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

# Start an edit of the routed layout: the fillers go, and the global routes of the untouched nets stay
proc eco_begin {} {
  remove_fillers
  global_route -start_incremental
  set ::eco_masters {}
  foreach inst [$::block getInsts] { dict set ::eco_masters [$inst getName] [[$inst getMaster] getName] }
}

# End it: only new and resized cells move, the nets on their pins are routed again, and the layout is
# filled, saved and extracted once more
proc eco_end {} {
  set changed 0
  set nets {}
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_masters $name] && [dict get $::eco_masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $::report_dir/balance_drc.rpt -droute_end_iter $::droute_iterations -verbose 1
  set violations [router_violations $::report_dir/balance_drc.rpt]
  filler_placement $::filler_cells
  connect_supplies
  puts "balance: $changed cells new or resized, [dict size $nets] nets routed again, $violations router violations left"
  if {$violations} { error "balance: the router left $violations violations" }

  # Save before extraction, which drops the patches that the router has just made
  save_stage $::env(STAGE_DEF)
  read_extraction
}

read_extraction
report_slack routed

# Find the port registers of a clock, by the leaf that drives their clock pins
proc port_leaves {clock} {
  set leaves {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[regexp {^(clk_|rst_|scan_|test_mode)} $name]} continue
    if {[get_property $port direction] eq "input"} {
      set found [get_fanout -from $port -endpoints_only -flat]
    } else {
      set found [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $found {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell ref_name] eq $::clock_gate_cell} continue
      set clock_pin [get_pins -quiet "[get_full_name $cell]/CLK"]
      if {$clock_pin eq "" || $clock ni [lmap each [get_property $clock_pin clocks] { get_full_name $each }]} continue
      set driver ""
      foreach iterm [[[[$::block findInst [get_full_name $cell]] findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
      }
      if {$driver eq ""} { error "balance: no clock driver at [get_full_name $clock_pin]" }
      dict set leaves $driver [get_full_name $clock_pin] $clock_pin
    }
  }
  return $leaves
}
proc mean_arrival {pins edge} {
  set arrivals [lmap pin $pins { get_property $pin arrival_${edge}_rise }]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
# A leaf's distance from the latest leaf, the larger of slow and fast, where a slow one counts a third,
# as the spreads of release 1.1 do. A leaf that would pass the latest by more than the margin widens the
# spread of every other leaf, and is refused.
proc leaf_cost {pins latest_slow latest_fast} {
  set slow [expr {([mean_arrival $pins max] - $latest_slow) / $::port_balance_slow_share}]
  set fast [expr {[mean_arrival $pins min] - $latest_fast}]
  if {$slow > $::port_balance_past || $fast > $::port_balance_past} { return 1e9 }
  expr {max(abs($slow), abs($fast))}
}
proc report_ports {tag leaves} {
  dict for {clock by_leaf} $leaves {
    set pins [concat {*}[lmap pins [dict values $by_leaf] { dict values $pins }]]
    foreach edge {max min} corner {slow fast} {
      set arrivals [lmap pin $pins { get_property $pin arrival_${edge}_rise }]
      puts [format "balance: %s %s port registers at %s, mean %.3f ns, spread %.3f ns over %d registers on %d leaves" \
        $tag $clock $corner [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] [llength $pins] \
        [dict size $by_leaf]]
    }
  }
}

# Find the clock buffers whose register clock pins read over the slew aim on the extraction
proc worst_pin_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {![get_property $pin is_register_clock]} { return -1.0 }
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {![string is double -strict $slew]} { error "balance: no slew at [get_full_name $pin]" }
      if {$slew > $worst} { set worst $slew }
    }
  }
  return $worst
}
set over {}
set worst_before 0.0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_buf_([124])$} [[$inst getMaster] getName] -> strength]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set slew [worst_pin_slew $net]
  if {$slew > $worst_before} { set worst_before $slew }
  if {$slew > $clock_slew_aim} { lappend over $inst sg13g2_buf_[expr {2 * $strength}] }
}
puts [format "balance: %d clock buffers with pin slew over %.3f ns at slow, worst %.3f ns" \
  [expr {[llength $over] / 2}] $clock_slew_aim $worst_before]

# Bring the port registers of each clock together. The tree step balances on wires from placement, which
# leaves the registers at the ports, at both edges of the die, up to 0.3 ns apart after routing. Each leaf of
# port registers gets delay buffers ahead of it, one at a time and timed on the extraction, while each one
# brings it nearer the latest leaf at both corners, and the chip's clock budget then sees one arrival.
set leaves {}
foreach clock {clk_core clk_fab} { dict set leaves $clock [port_leaves $clock] }
report_ports before $leaves

# One edit of the routed layout takes the slew repair, the delay buffers and any hold repair, so that the
# router's patches are saved once
eco_begin
foreach {inst master} $over { replace_cell [get_cells [$inst getName]] $master }
set added 0
set leaf_before {}
set leaf_buffers {}
dict for {clock by_leaf} $leaves {
  dict for {leaf pins} $by_leaf {
    dict set leaf_before $leaf [list [mean_arrival [dict values $pins] max] [mean_arrival [dict values $pins] min]]
  }
}
dict for {clock by_leaf} $leaves {
  set pins_of_leaf [lmap pins [dict values $by_leaf] { dict values $pins }]
  set latest_slow [tcl::mathfunc::max {*}[lmap pins $pins_of_leaf { mean_arrival $pins max }]]
  set latest_fast [tcl::mathfunc::max {*}[lmap pins $pins_of_leaf { mean_arrival $pins min }]]
  dict for {leaf pins} $by_leaf {
    set pins [dict values $pins]
    set cost [leaf_cost $pins $latest_slow $latest_fast]
    set count 0
    while {$count < $port_balance_most} {
      set driver [$block findInst $leaf]
      set input [expr {[$driver findITerm A] ne "NULL" ? [$driver findITerm A] : [$driver findITerm CLK]}]
      set parent [$input getNet]
      lassign [$driver getLocation] x y
      set new [insert_buffer -buffer_cell $clock_chain_buffer \
        -load_pins [get_pins "$leaf/[[$input getMTerm] getName]"] -buffer_name port_balance_$added \
        -net_name port_balance_${added}_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
      set buffer [$block findInst [get_full_name $new]]
      if {$buffer eq "NULL"} { error "balance: the buffer ahead of $leaf is not in the design" }
      set buffered [[$buffer findITerm X] getNet]
      $buffered setSigType CLOCK
      set next [leaf_cost $pins $latest_slow $latest_fast]
      if {$next >= $cost} {
        $input disconnect
        $input connect $parent
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffered
        break
      }
      set cost $next
      incr count
      incr added
    }
    dict set leaf_buffers $leaf $count
  }
}
puts "balance: $added delay buffers ahead of early port register leaves"

# Repair hold where the later clocks took it below the margin
if {[worst_slack -min] < $balance_hold_margin} {
  repair_timing -hold -hold_margin $balance_hold_margin
}
if {$added || [llength $over] || [dict size $::eco_masters] != [llength [$block getInsts]]} {
  eco_end
} else {
  filler_placement $filler_cells
  connect_supplies
  save_stage $::env(STAGE_DEF)
}
report_ports after $leaves
report_slack balanced

# Report each leaf of port registers, before and after
set leaf_report [open $report_dir/balance_ports.rpt w]
puts $leaf_report "clock     leaf                                      registers buffers  before slow  fast  after slow  fast"
dict for {clock by_leaf} $leaves {
  dict for {leaf pins} $by_leaf {
    lassign [dict get $leaf_before $leaf] slow fast
    puts $leaf_report [format "%-9s %-42s %9d %7d  %10.3f %5.3f  %10.3f %5.3f" $clock $leaf [dict size $pins] \
      [dict get $leaf_buffers $leaf] $slow $fast [mean_arrival [dict values $pins] max] [mean_arrival [dict values $pins] min]]
  }
}
close $leaf_report

set summary [open $report_dir/balance_summary.txt w]
foreach corner $timing_corners {
  puts $summary [format "setup_%s_ns %.3f" $corner [worst_slack -max -corner $corner]]
  puts $summary [format "hold_%s_ns %.3f" $corner [worst_slack -min -corner $corner]]
}
puts $summary [format "tns_ns %.3f" [total_negative_slack -max]]
close $summary
check_antennas
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/balance_electrical.rpt

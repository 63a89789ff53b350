# Karst-DLY clock tree and timing repair

set timing_corners {slow fast}
source [file join [file dirname [info script]] views.tcl]
load_stage $::env(INPUT_DEF)
keep_port_buffers
set_dont_use $logic_dont_use
set_routing_layers -signal $route_layer_bottom-$signal_layer_top
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc plain_name {object} { string map {\\ ""} [$object getName] }

# Place the coarse gates in a row just inside the core above the clk_core pin, so that each gated branch
# starts at the root
set root_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
set core [$block getCoreArea]
set coarse_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell && [regexp {^u_cg_[a-z]+\.} [plain_name $inst]]} {
    lappend coarse_gates $inst
  }
}
if {[llength $coarse_gates] != 4} { error "cts: expected four coarse gates, found [llength $coarse_gates]" }
set gate_pitch [expr {round($coarse_gate_pitch * $dbu)}]
set gate_y [expr {[$core yMin] + round($coarse_gate_rise * $dbu)}]
set gate_x [expr {$root_x - 3 * $gate_pitch / 2}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $coarse_gates] {
  $inst setLocation $gate_x $gate_y
  $inst setPlacementStatus PLACED
  puts [format "cts: %s moved to %.1f %.1f" [plain_name $inst] [um $gate_x] [um $gate_y]]
  incr gate_x $gate_pitch
}
detailed_placement
foreach inst $coarse_gates { $inst setPlacementStatus FIRM }

# Take the SRAM clock pins off their gated nets, so that the tree builder does not balance them with the
# registers, and note the coarse gate that each one hangs under
set sram_branch {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm A_CLK]
  set net [$clock_pin getNet]
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getInst] in $coarse_gates} { set gate [$iterm getInst] }
  }
  if {$gate eq ""} { error "cts: [plain_name $inst] is not clocked straight from a coarse gate" }
  $clock_pin disconnect
  dict set sram_branch $inst $gate
}
puts "cts: [dict size $sram_branch] SRAM clock pins taken off the tree"

# Build the leaf level. Every register clock pin hangs on a fine clock gate or on a leaf buffer, each with at
# most 8 clock pins within a short span, so that gated and ungated registers sit at the same depth and the
# tree above treats gates and leaf buffers alike. A group is split in halves across its longer side until it
# fits, and its gate or buffer goes to its centre.
set tree_nets {}
foreach port {clk_core clk_fab} { lappend tree_nets [[$block findBTerm $port] getNet] }
foreach gate $coarse_gates { lappend tree_nets [[$gate findITerm GCLK] getNet] }
set span_limit [expr {round($leaf_span_limit * $dbu)}]
proc split_group {pins fanout} {
  set xs [lmap pin $pins { lindex [$pin getAvgXY] 1 }]
  set ys [lmap pin $pins { lindex [$pin getAvgXY] 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $fanout && $width + $height <= $::span_limit} { return [list $pins] }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [$a getAvgXY] $axis] - [lindex [$b getAvgXY] $axis]}}} $axis] $pins]
  set half [expr {[llength $sorted] / 2}]
  concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $fanout] [split_group [lrange $sorted $half end] $fanout]
}
proc place_at_centre {inst pins} {
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  $inst setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $inst setPlacementStatus PLACED
}
proc move_pins {pins net} {
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
}

# Copy each fine gate whose registers lie too far apart or load it too much, one copy for each further
# group, on the same clock, enable and test enable. The gate cell comes in one size, and eight clock pins on
# it read about 145 ps of slew at typical after routing, so a gate keeps at most four.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gate_copies 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $gate_master || $inst in $coarse_gates} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  set pins {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} { lappend pins $iterm }
  }
  if {![llength $pins]} continue
  set groups [split_group $pins $gate_fanout_limit]
  place_at_centre $inst [lindex $groups 0]
  set part 1
  foreach group [lrange $groups 1 end] {
    set name "[$inst getName]_part_$part"
    set copy [odb::dbInst_create $block $gate_master $name]
    foreach pin {CLK GATE SCE} { [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet] }
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    move_pins $group $net
    place_at_centre $copy $group
    incr part
    incr gate_copies
  }
}
puts "cts: $gate_copies fine clock gates copied for registers that lie apart"

# Hang the ungated registers of clk_core on leaf buffers. clk_fab has no new gates and keeps the builder's
# own leaves.
set leaf_master [[ord::get_db] findMaster $leaf_buffer]
set leaf_count 0
set leaf_pins 0
foreach net [lreplace $tree_nets 1 1] {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] getMaster] eq $gate_master} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {![get_property $pin is_register_clock]} { error "cts: [plain_name [$iterm getInst]] is on a clock net but no register" }
    lappend registers $iterm
  }
  if {![llength $registers]} continue
  foreach group [split_group $registers $clock_fanout_limit] {
    set name "clkleaf_$leaf_count"
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set leaf_net [odb::dbNet_create $block ${name}_net]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf_net
    move_pins $group $leaf_net
    place_at_centre $buffer $group
    incr leaf_count
    incr leaf_pins [llength $group]
  }
}
connect_supplies
detailed_placement
puts "cts: $leaf_count leaf buffers for $leaf_pins ungated register clock pins"

# Build the trees above the gates and leaf buffers, which the builder leaves as they are: first behind the
# coarse gates, then from the clock ports, so that the port trees see the delay behind each coarse gate and
# balance the branches. The kit's fanout limit of 8 binds clock nets too, so the clusters hold 8 sinks at most.
# The store gate clocks only the two store banks, whose pins are off the tree by now, so a gate net without
# loads gets no tree here and its SRAM feeds are hung on it below.
set gated_tree_nets [lmap net [lrange $tree_nets 2 end] { expr {[llength [$net getITerms]] > 1 ? [$net getName] : [continue]} }]
clock_tree_synthesis -clk_nets $gated_tree_nets \
  -sink_clustering_size $clock_fanout_limit {*}[tool_cts_options]
clock_tree_synthesis -clk_nets [lmap net [lrange $tree_nets 0 1] { $net getName }] \
  -sink_clustering_size $clock_fanout_limit {*}[tool_cts_options]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrival of a pin at the slow corner, midway between its early and late edge
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  expr {($late + $early) / 2.0}
}

# Timing pin of an instance pin in the database
proc timing_pin {iterm} { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr count } }
  return $count
}

# Delay the clk_core tree to the late arrival at the port registers of the last release. With most registers gated
# at the leaves the builder's tree is faster than before, which would move the chip's clock budget and shorten
# the SRAM clock advance. The buffers go on the trunk behind the port buffer, ahead of every gate and branch.
set core_port_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [regexp {^(clk_|rst_|scan_|test_mode)} $name]} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set found [get_fanout -from [get_ports $name] -endpoints_only -flat]
  } else {
    set found [get_fanin -to [get_ports $name] -startpoints_only -flat]
  }
  foreach pin $found {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $clock_gate_cell} continue
    set clock_pin [get_pins -quiet "[get_full_name $cell]/CLK"]
    if {$clock_pin eq "" || "clk_core" ni [lmap clock [get_property $clock_pin clocks] { get_full_name $clock }]} continue
    dict set core_port_pins [get_full_name $clock_pin] $clock_pin
  }
}
proc core_port_mean {} {
  set arrivals [lmap pin [dict values $::core_port_pins] { get_property $pin arrival_max_rise }]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
set trunk_before [core_port_mean]
set trunk_added 0
set port_net [[$block findBTerm clk_core] getNet]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set trunk_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set trunk_y [expr {[[$block getCoreArea] yMin] + 5 * $::dbu}]
while {[core_port_mean] < $core_port_arrival - $clock_chain_step / 2} {
  set trunk_name "clk_core_trunk_$trunk_added"
  insert_buffer -buffer_cell $trunk_buffer -net [$port_net getName] -buffer_name $trunk_name \
    -net_name ${trunk_name}_net -location [list [um $trunk_x] [um $trunk_y]]
  estimate_parasitics -placement
  incr trunk_added
}
puts [format "cts: %d trunk buffers on clk_core, %d port registers at %.3f ns, were %.3f ns, target %.3f ns" \
  $trunk_added [dict size $core_port_pins] [core_port_mean] $trunk_before $core_port_arrival]

# Find the registers that drive each SRAM's address, data and mask pins, and their mean clock arrival,
# against which the SRAM clock's advance is reported. They are measured before any SRAM clock is hung.
set sram_target {}
set sram_launch {}
dict for {sram gate} $sram_branch {
  set launch {}
  foreach iterm [$sram getITerms] {
    if {![regexp {^A_(ADDR|DIN|BM)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach start [get_fanin -to [timing_pin $iterm] -flat -startpoints_only] {
      if {[get_property $start is_register_clock]} { dict set launch [get_full_name $start] $start }
    }
  }
  if {![dict size $launch]} { error "cts: no register drives [plain_name $sram]" }
  set launch_arrival [expr {[tcl::mathop::+ {*}[lmap pin [dict values $launch] { arrival $pin }]] / [dict size $launch]}]
  dict set sram_target $sram [list $launch_arrival [dict size $launch]]
  dict set sram_launch $sram [dict values $launch]
}
foreach gate $coarse_gates {
  puts [format "cts: %s clock in %.3f ns, gated clock out %.3f ns" [plain_name $gate] \
    [arrival [timing_pin [$gate findITerm CLK]]] [arrival [timing_pin [$gate findITerm GCLK]]]]
}

# Remove the clock buffers that a moved pin leaves without loads, walking back towards the root
proc prune_unloaded {net} {
  while {[load_count $net] == 0 && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![regexp {^sg13g2_buf_\d+$} [[$driver getMaster] getName]]} return
    set input [[$driver findITerm A] getNet]
    puts "cts: removed [plain_name $driver], left without loads"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Move each SRAM branch's gate to the output of the clock port's own buffer, and put the delay that the
# tree builder placed ahead of it behind it instead, one buffer at a time, so that the gate output is early
# while its registers keep their arrival. Sign-off wants a lone buffer on every port, so whatever the
# builder hung on a clock port's net beside its buffer moves to that buffer's output first, and the buffer
# moves beside its pin, so that no long wire between them needs an antenna diode.
set sram_gates [lsort -unique [dict values $sram_branch]]
set registers_at {}
foreach gate $sram_gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} { set subtree_pin $iterm }
  }
  dict set registers_at $gate [list $subtree_pin [arrival [timing_pin $subtree_pin]]]
}
set port_root {}
foreach port {clk_core clk_fab} {
  set root_buffer ""
  set others {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {$root_buffer eq "" && [regexp {^sg13g2_buf_\d+$} [[[$iterm getInst] getMaster] getName]]} {
      set root_buffer [$iterm getInst]
    } else {
      lappend others $iterm
    }
  }
  if {$root_buffer eq ""} { error "cts: the clock port $port drives no buffer" }
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  $root_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + round($coarse_gate_rise * $dbu)}]
  $root_buffer setPlacementStatus PLACED
  set root_net [[$root_buffer findITerm X] getNet]
  dict set port_root $port $root_net
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $root_net
    puts "cts: [plain_name [$iterm getInst]] moved from $port to its port buffer"
  }
}
set root_net [dict get $port_root clk_core]
foreach gate $sram_gates {
  set gate_in [$gate findITerm CLK]
  set old_net [$gate_in getNet]
  if {$old_net eq $root_net} continue
  $gate_in disconnect
  $gate_in connect $root_net
  prune_unloaded $old_net
}
estimate_parasitics -placement
foreach gate $sram_gates {
  lassign [dict get $registers_at $gate] subtree_pin before
  set added 0
  while {[arrival [timing_pin $subtree_pin]] < $before - $clock_chain_step / 2} {
    set chain_name "[string map {. _} [plain_name $gate]]_delay_$added"
    lassign [[$gate findITerm GCLK] getAvgXY] found x y
    insert_buffer -buffer_cell $clock_chain_buffer -net [[[$gate findITerm GCLK] getNet] getName] \
      -buffer_name $chain_name -net_name ${chain_name}_net -location [list [um $x] [um $y]]
    estimate_parasitics -placement
    incr added
  }
  puts [format "cts: %s on the port buffer, %d delay buffers behind it, registers at %.3f ns, were %.3f ns" \
    [plain_name $gate] $added [arrival [timing_pin $subtree_pin]] $before]
}

# Feed the SRAM clock pins of each branch from the gate output, through one buffer beside the gate and
# then a chain of buffers spaced along the way to each pin, so that the branch's register tree carries no
# extra load
set feed_master [[ord::get_db] findMaster $sram_feed_buffer]
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set hop [expr {$sram_clock_hop * $dbu}]
set feed_net {}
foreach gate $sram_gates {
  set name "sram_clock_feed_[string map {. _} [plain_name $gate]]"
  set feed [odb::dbInst_create $block $feed_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$feed findITerm A] connect [[$gate findITerm GCLK] getNet]
  [$feed findITerm X] connect $net
  $feed setLocation {*}[$gate getLocation]
  $feed setPlacementStatus PLACED
  dict set feed_net $gate $net
}
set sram_hung {}
dict for {sram gate} $sram_branch {
  lassign [[$sram findITerm A_CLK] getAvgXY] found pin_x pin_y
  lassign [[[$gate findITerm GCLK] getInst] getLocation] x y
  set hops [expr {1 + int((abs($x - $pin_x) + abs($y - $pin_y)) / $hop)}]
  set suffix [string map {. _ [ _ ] _} [plain_name $sram]]
  set net [dict get $feed_net $gate]
  for {set step 1} {$step <= $hops} {incr step} {
    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_${suffix}_$step"]
    set next [odb::dbNet_create $block "sram_clock_${suffix}_${step}_net"]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $next
    set share [expr {double($step) / ($hops + 1)}]
    $buffer setLocation [expr {round($x + ($pin_x - $x) * $share)}] [expr {round($y + ($pin_y - $y) * $share)}]
    $buffer setPlacementStatus PLACED
    set net $next
  }
  [$sram findITerm A_CLK] connect $net
  dict set sram_hung $sram $hops
}
connect_supplies
detailed_placement
estimate_parasitics -placement

# Delay the register tree of each SRAM branch behind its gate, after the SRAM feed, until every SRAM of the
# branch has the least advance. Small gates at the leaves leave the register tree shallow, and the SRAM clock
# would then come too close to its registers for hold at the fast corner.
proc least_advance {gate} {
  set least ""
  dict for {sram branch_gate} $::sram_branch {
    if {$branch_gate ne $gate} continue
    set pins [dict get $::sram_launch $sram]
    set launch [expr {[tcl::mathop::+ {*}[lmap pin $pins { arrival $pin }]] / [llength $pins]}]
    set advance [expr {$launch - [arrival [timing_pin [$sram findITerm A_CLK]]]}]
    if {$least eq "" || $advance < $least} { set least $advance }
  }
  return $least
}
foreach gate $sram_gates {
  set added 0
  set name [string map {. _} [plain_name $gate]]
  while {[least_advance $gate] < $sram_advance_least} {
    if {$added == $sram_advance_buffers_most} { error "cts: [plain_name $gate] misses the least SRAM advance" }
    set gated_net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "sram_clock_feed_$name"} continue
      lappend loads [timing_pin $iterm]
    }
    lassign [[$gate findITerm GCLK] getAvgXY] found x y
    insert_buffer -buffer_cell $clock_chain_buffer -net [$gated_net getName] -load_pins $loads \
      -buffer_name ${name}_advance_$added -net_name ${name}_advance_${added}_net -location [list [um $x] [um $y]]
    estimate_parasitics -placement
    incr added
  }
  puts [format "cts: %s has %d advance buffers ahead of its registers, least SRAM advance %.3f ns" \
    [plain_name $gate] $added [least_advance $gate]]
}
connect_supplies
detailed_placement
estimate_parasitics -placement

# Report the advance of each SRAM clock pin at the slow corner
set advance_report [open $report_dir/cts_sram_advance.rpt w]
dict for {sram hops} $sram_hung {
  set pins [dict get $sram_launch $sram]
  set launch_count [llength $pins]
  set launch_arrival [expr {[tcl::mathop::+ {*}[lmap pin $pins { arrival $pin }]] / $launch_count}]
  set clock_arrival [arrival [timing_pin [$sram findITerm A_CLK]]]
  set line [format "cts: %-44s over %d buffers, %4d registers at %.3f ns, SRAM clock %.3f ns, advance %.3f ns" \
    [plain_name $sram] $hops $launch_count $launch_arrival $clock_arrival [expr {$launch_arrival - $clock_arrival}]]
  puts $line
  puts $advance_report $line
}
close $advance_report

# Time against the built tree. Port budgets count from the mean arrival, so the constraints are read again,
# and scan_en is left free so that the shift paths get hold repair too.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports $scan_enable_port]
tighten_scan_inputs
estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew.rpt
foreach corner $timing_corners {
  puts [format "cts: before repair at %s, setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Repair slew and load of the new nets, then setup, then hold with a wider margin at the SRAM clock pins,
# where the kit's models ask up to 1.05 ns of hold
repair_design
repair_timing -setup -skip_last_gasp
foreach sram [dict keys $sram_hung] {
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin}] [timing_pin [$sram findITerm A_CLK]]
}
set before_hold {}
foreach inst [$block getInsts] { dict set before_hold $inst 1 }
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
connect_supplies

# Count the hold buffers against the cap on cell area
set hold_area 0.0
set hold_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $before_hold $inst]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
puts [format "cts: %d hold buffers, %.0f um2, %.2f%% of cell area %.0f um2" $hold_count $hold_area $hold_share $cell_area]

# Report both corners
estimate_parasitics -placement
set summary [open $report_dir/cts_summary.txt w]
foreach corner $timing_corners {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  puts [format "cts: after repair at %s, setup %.3f ns, hold %.3f ns" $corner $setup $hold]
  puts $summary [format "setup_%s_ns %.3f" $corner $setup]
  puts $summary [format "hold_%s_ns %.3f" $corner $hold]
  report_checks -corner $corner -path_delay max -group_path_count 3 -format full_clock_expanded > $report_dir/cts_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 3 -format full_clock_expanded > $report_dir/cts_hold_$corner.rpt
}
puts $summary [format "tns_ns %.3f" [total_negative_slack -max]]
puts $summary [format "hold_buffers %d" $hold_count]
puts $summary [format "hold_buffer_pct %.2f" $hold_share]
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt

save_stage $::env(STAGE_DEF)

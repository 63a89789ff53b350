# CTRL.MUTE metal patch

set patch_report [open $report_dir/eco_patch.rpt w]
proc note {text} {
  puts "eco: $text"
  puts $::patch_report $text
}
proc net_of {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco: [plain_name $inst]/$pin is open" }
  return $net
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "eco: net [plain_name $net] has no driving cell"
}
proc master_of {inst} { [$inst getMaster] getName }
proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
  lassign [centre_of $a] ax ay
  lassign [centre_of $b] bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}
}
proc is_repeater {inst} { regexp {^sg13g2_(buf|inv)_\d+$} [master_of $inst] }

# Note the box of every routed signal net
set wire_boxes {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set box [[$net getWire] getBBox]
  lappend wire_boxes [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc box_of {object} {
  set box [$object getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Find a net of another cell whose Metal1 or Metal2 wire or first via lies on a signal pin of a spare.
# Reaching such a pin would move that net's wire.
proc pin_cover {inst} {
  set own {}
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] ne "NULL"} { lappend own [$iterm getNet] }
    lappend pins [box_of $iterm]
  }
  set cell [box_of $inst]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach entry $::wire_boxes {
    set net [lindex $entry 0]
    if {![overlap [lrange $entry 1 end] $cell] || $net in $own} continue
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      set layer [expr {[$shape isVia] ? [[$shape getTechVia] getName] : [[$shape getTechLayer] getName]}]
      if {![regexp {^(Metal1|Metal2|Via1)} $layer]} continue
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      foreach pin $pins {
        if {[overlap $box $pin]} { return [plain_name $net] }
      }
    }
  }
  return ""
}

# Find the free spare cell of a kind nearest to a cell, in the groups of the given regions, whose pins are clear
# of other nets' wires
proc nearest_spare {regions kind anchor} {
  set candidates {}
  foreach inst [$::block getInsts] {
    if {![regexp "^${::spare_prefix}(\\w+)_\\d+_${kind}\$" [$inst getName] -> region]} continue
    if {$region ni $regions || [$inst getName] in $::eco_cells} continue
    lappend candidates [list $inst [distance $inst $anchor]]
  }
  foreach candidate [lsort -real -index 1 $candidates] {
    lassign $candidate inst length
    set cover [pin_cover $inst]
    if {$cover ne ""} {
      note "[plain_name $inst] passed over, a pin lies under the wire of $cover"
      continue
    }
    note [format "%s, %.0f um from %s" [plain_name $inst] $length [plain_name $anchor]]
    return [eco_spare [$inst getName]]
  }
  error "eco: no free $kind with clear pins in $regions"
}

# Find LOAD_LOCK, its hold multiplexer and the CTRL write enable
set lock_net [net_of u_table_ctrl.load_lock]
set lock_flop [driver_of $lock_net]
set lock_mux [driver_of [pin_net $lock_flop D]]
if {[master_of $lock_mux] ne "sg13g2_mux2_1" || [pin_net $lock_mux A0] ne $lock_net} {
  error "eco: load_lock is not held by a multiplexer"
}
if {[plain_name [pin_net $lock_mux A1]] ne "u_ahb_slave.req_wdata\[32\]"} {
  error "eco: load_lock does not take write-data bit 0"
}
set ctrl_write [pin_net $lock_mux S]
set write_bit [net_of {u_ahb_slave.req_wdata[33]}]
note "load_lock [plain_name $lock_flop], CTRL write enable [plain_name $ctrl_write]"

# Take the flip-flop and its two multiplexers from the groups beside load_lock. table_ctrl was placed in the
# channel between the store banks, so those groups are the channel's.
set near_lock {store_channel west}
set mute_flop [nearest_spare $near_lock flop $lock_flop]
set scan_mux [nearest_spare $near_lock mux2 $mute_flop]
set hold_mux [nearest_spare $near_lock mux2 $mute_flop]
set mute_net [eco_net u_table_ctrl.mute]
eco_connect $mute_flop Q $mute_net

# Hold MUTE unless CTRL is written
set hold_net [eco_net u_table_ctrl.mute_hold]
eco_connect $hold_mux A0 $mute_net
eco_connect $hold_mux A1 $write_bit
eco_connect $hold_mux S $ctrl_write
eco_connect $hold_mux X $hold_net

# Put MUTE on load_lock's chain, just ahead of it, and clear it with load_lock's reset
set chain_net [pin_net $lock_flop SCD]
set scan_enable [pin_net $lock_flop SCE]
set next_net [eco_net u_table_ctrl.mute_next]
eco_connect $scan_mux A0 $hold_net
eco_connect $scan_mux A1 $chain_net
eco_connect $scan_mux S $scan_enable
eco_connect $scan_mux X $next_net
eco_connect $mute_flop D $next_net
eco_connect $lock_flop SCD $mute_net
note "scan: [plain_name $chain_net] -> mute -> [plain_name $lock_flop], select [plain_name $scan_enable]"

# Find the nets of a repeater tree from its first net down
proc tree_nets {net} {
  set nets {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [is_repeater [$iterm getInst]]} { lappend queue [pin_net [$iterm getInst] X] }
    }
  }
  return $nets
}
proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr count } }
  return $count
}

# Take the net of a tree nearest a cell that still has room under the kit's fanout limit of 8
proc nearest_with_room {nets inst} {
  set best ""
  set best_distance 1e12
  foreach net $nets {
    if {[input_count $net] >= $::clock_fanout_limit} continue
    foreach iterm [$net getITerms] {
      set length [distance [$iterm getInst] $inst]
      if {$length < $best_distance} {
        set best $net
        set best_distance $length
      }
    }
  }
  if {$best eq ""} { error "eco: no net with room for [plain_name $inst]" }
  return $best
}

# Clear MUTE with load_lock's reset, from the nearest branch of that reset tree
set reset_root [pin_net $lock_flop RESET_B]
while {[is_repeater [driver_of $reset_root]]} { set reset_root [pin_net [driver_of $reset_root] A] }
set reset_net [nearest_with_room [tree_nets $reset_root] $mute_flop]
eco_connect $mute_flop RESET_B $reset_net
note "reset: [plain_name $reset_net] of the tree from [plain_name $reset_root]"

# Clock MUTE from the nearest leaf of the ungated core clock that has room under the fanout limit
set root_net [[$block findBTerm clk_core] getNet]
set leaves {}
set queue [list $root_net]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst] && [string match clkbuf* [$inst getName]]} {
      lappend queue [pin_net $inst X]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  if {$sinks && [string match clknet_leaf_* [$net getName]] && $sinks < $clock_fanout_limit} { lappend leaves $net }
}
set leaf ""
set leaf_distance 1e12
foreach net $leaves {
  foreach iterm [$net getITerms] {
    set length [distance [$iterm getInst] $mute_flop]
    if {$length < $leaf_distance} {
      set leaf $net
      set leaf_distance $length
    }
  }
}
if {$leaf eq ""} { error "eco: no leaf of clk_core with room" }
set leaf_sinks [llength [$leaf getITerms]]
eco_connect $mute_flop CLK $leaf
note [format "clock: leaf %s, %d pins, nearest pin %.0f um from the flip-flop" [plain_name $leaf] $leaf_sinks $leaf_distance]

# Fold MUTE into read-data bit 1 while CTRL is selected. The answer register loads in DECIDE and
# STORE_CAPTURE, which differ in step bit 2, so MUTE is taken only with that bit low.
set answer_flop [driver_of [net_of {u_table_ctrl.ans_rdata[1]}]]
set answer_mux [driver_of [pin_net $answer_flop D]]
if {[master_of $answer_mux] ne "sg13g2_mux2_1" || [pin_net $answer_mux A0] ne [net_of {u_table_ctrl.ans_rdata[1]}]} {
  error "eco: ans_rdata\[1\] is not held by a multiplexer"
}
set select_low [net_of {u_table_ctrl.register_select[0]}]
set select_high [net_of {u_table_ctrl.register_select[1]}]
set ctrl_selected ""
foreach iterm [$select_low getITerms] {
  set inst [$iterm getInst]
  if {[master_of $inst] eq "sg13g2_nor2_1" && [lsort [list [pin_net $inst A] [pin_net $inst B]]] eq [lsort [list $select_low $select_high]]} {
    set ctrl_selected [pin_net $inst Y]
  }
}
if {$ctrl_selected eq ""} { error "eco: no decode of the CTRL read select" }
set step_high [net_of {u_table_ctrl.step[2]}]
set read_value [pin_net $answer_mux A1]
set both_net [eco_net u_table_ctrl.mute_read_n]
set taken_net [eco_net u_table_ctrl.mute_read]
set value_n_net [eco_net u_table_ctrl.read_bit1_n]
set value_net [eco_net u_table_ctrl.read_bit1]
set read_nand [nearest_spare $near_lock nand2 $mute_flop]
set read_nor [nearest_spare $near_lock nor2 $mute_flop]
set read_aoi [nearest_spare $near_lock aoi21 $mute_flop]
set read_inv [nearest_spare $near_lock inv $mute_flop]
eco_connect $read_nand A $ctrl_selected
eco_connect $read_nand B $mute_net
eco_connect $read_nand Y $both_net
eco_connect $read_nor A $both_net
eco_connect $read_nor B $step_high
eco_connect $read_nor Y $taken_net
eco_connect $read_aoi A1 $taken_net
eco_connect $read_aoi A2 $taken_net
eco_connect $read_aoi B1 $read_value
eco_connect $read_aoi Y $value_n_net
eco_connect $read_inv A $value_n_net
eco_connect $read_inv Y $value_net
eco_connect $answer_mux A1 $value_net
note "read-back: [plain_name $answer_mux]/A1 takes [plain_name $read_value] or MUTE with [plain_name $ctrl_selected]"

# Find the beat strobe from the dly_valid register, and the loads in out_stage that it reaches
set valid_flop [driver_of [[$block findBTerm dly_valid] getNet]]
while {[is_repeater $valid_flop]} { set valid_flop [driver_of [pin_net $valid_flop A]] }
set strobe_start [driver_of [pin_net $valid_flop D]]
while {[is_repeater $strobe_start]} { set strobe_start [driver_of [pin_net $strobe_start A]] }
set strobe_net [pin_net $strobe_start Q]
proc out_stage_only {iterm {depth 3}} {
  set inst [$iterm getInst]
  if {[string match u_out_stage.* [plain_name $inst]]} { return 1 }
  if {![is_repeater $inst]} { incr depth -1 }
  if {$depth < 0 || [$iterm isOutputSignal] || [regexp {^sg13g2_(s?df|dl|s?lgcp)} [master_of $inst]]} { return 0 }
  set outputs {}
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend outputs [$pin getNet] }
  }
  if {![llength $outputs]} { return 0 }
  foreach net $outputs {
    if {[llength [$net getBTerms]]} { return 0 }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      if {![out_stage_only $load $depth]} { return 0 }
    }
  }
  return 1
}
set gated_loads {}
foreach iterm [$strobe_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  if {[[$iterm getMTerm] getName] eq "SCD"} continue
  if {[out_stage_only $iterm]} { lappend gated_loads $iterm }
}
if {![llength $gated_loads]} { error "eco: the beat strobe [plain_name $strobe_net] reaches no load in out_stage" }
note "gate: [plain_name $strobe_net] feeds [llength $gated_loads] loads that reach only out_stage"

# Gate the strobe beside its out_stage loads: beat_valid and not MUTE
set strobe_nor [nearest_spare lane_strip nor2 [[lindex $gated_loads 0] getInst]]
set strobe_inv [nearest_spare lane_strip inv $strobe_nor]
set strobe_n_net [eco_net u_out_stage.beat_valid_n]
set taken_net [eco_net u_out_stage.beat_taken]
eco_connect $strobe_inv A $strobe_net
eco_connect $strobe_inv Y $strobe_n_net
foreach iterm $gated_loads {
  eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $taken_net
}
eco_connect $strobe_nor A $strobe_n_net
eco_connect $strobe_nor Y $taken_net

# Repeat MUTE with one spare buffer in the store channel, one in the centre column and one in a lane tile
# channel, each the buffer of its region nearest the gate. A hop of up to 1 mm loads a small buffer with under
# 0.2 pF, which gives about 1.1 ns of transition at the slow corner against the kit's 2.5 ns.
set hop_most 1000.0
set driver $mute_flop
set driver_net $mute_net
set index 0
foreach regions {store_channel centre {tile0_channel tile1_channel tile2_channel tile3_channel}} {
  set repeater [nearest_spare $regions buf $strobe_nor]
  set hop [distance $repeater $driver]
  if {$hop > $hop_most} { error "eco: a hop of $hop um to [plain_name $repeater]" }
  set out_net [eco_net u_table_ctrl.mute_hop$index]
  eco_connect $repeater A $driver_net
  eco_connect $repeater X $out_net
  note [format "repeater %s, hop of %.0f um" [plain_name $repeater] $hop]
  set driver $repeater
  set driver_net $out_net
  incr index
}
set hop [distance $strobe_nor $driver]
if {$hop > $hop_most} { error "eco: a hop of $hop um to the gate" }
eco_connect $strobe_nor B $driver_net
note [format "gate %s, hop of %.0f um" [plain_name $strobe_nor] $hop]

# Release the tie nets that lost all their loads
foreach name $eco_nets {
  set net [$block findNet $name]
  if {![string match ${spare_prefix}*_net $name]} continue
  set loads 0
  foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
  note "tie net [plain_name $net] keeps $loads inputs"
}
close $patch_report

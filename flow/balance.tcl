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

# Extract as sign-off does, from the saved layout in a process of OpenROAD's own (the layout tool's own
# extraction reads other coupling capacitance, and took the clock arrival up to 0.03 ns from sign-off's), and
# read each corner's copy with its capacitance scaled, so that the clock arrival that this stage balances is
# the one that sign-off and the clock check read
proc read_extraction {def_file} {
  set spef $::report_dir/balance.spef
  if {[catch {exec env INPUT_DEF=$def_file SPEF_OUT=$spef $::env(EXTRACT_TOOL) -threads $::env(EXTRACT_THREADS) \
      -no_splash -exit $::flow_dir/extract.tcl > $::report_dir/balance_extract.log 2>@1} message]} {
    error "balance: the extraction of $def_file failed: $message"
  }
  dict for {corner scale} $::corner_cap_scale {
    set in [open $spef r]
    set out [open $::report_dir/balance_$corner.spef w]
    set found 0
    while {[gets $in line] >= 0} {
      if {!$found && [regexp {^\*C_UNIT 1 PF$} $line]} {
        set line "*C_UNIT $scale PF"
        set found 1
      }
      puts $out $line
    }
    close $in
    close $out
    if {!$found} { error "balance: no capacitance unit of 1 PF in the extraction" }
    read_spef -corner $corner $::report_dir/balance_$corner.spef
  }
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
  set ::eco_nets {}
  set ::eco_moved {}
  set ::eco_mirrored {}
  foreach inst [$::block getInsts] { dict set ::eco_masters [$inst getName] [[$inst getMaster] getName] }
}

# End it: only new and resized cells move, the nets on their pins and the nets whose pins changed are routed
# again, and the layout is filled, saved and extracted once more
proc eco_end {} {
  set changed 0
  set nets $::eco_nets
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_masters $name] && [dict get $::eco_masters $name] eq [[$inst getMaster] getName]
        && ![dict exists $::eco_moved $name]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] 1 }
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  # A moved cell listed as mirrored is turned about its vertical axis after legalizing, in its own footprint,
  # which brings its pins on the other side nearer the cells that they reach
  foreach name [dict keys $::eco_mirrored] {
    set inst [$::block findInst $name]
    lassign [$inst getLocation] x y
    $inst setOrient [dict get {R0 MY MX R180 MY R0 R180 MX} [$inst getOrient]]
    $inst setLocation $x $y
  }
  set routed 0
  foreach name [dict keys $nets] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} continue
    incr routed
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $::report_dir/balance_drc.rpt -droute_end_iter $::droute_iterations -verbose 1
  set violations [router_violations $::report_dir/balance_drc.rpt]
  filler_placement $::filler_cells
  connect_supplies
  puts "balance: $changed cells new or resized, $routed nets routed again, $violations router violations left"
  if {$violations} { error "balance: the router left $violations violations" }

  # Save before extraction, which drops the patches that the router has just made
  save_stage $::env(STAGE_DEF)
  read_extraction $::env(STAGE_DEF)
}

read_extraction $::env(INPUT_DEF)
report_slack routed

# The clock arrival of a pin at one corner, as the mean of its early and late arrival of the rising edge, as
# sign-off and the clock check take it, each corner on its own
proc corner_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 6 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "balance: no rising clock arrival at [get_full_name $pin] at $corner: $text"
  }
  expr {($early + $late) / 2.0}
}

# The clock input pin of a clock buffer, gate or register, and the cell that drives a net (or NULL)
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  error "balance: [$inst getName] has no clock input"
}
proc driver_of {net} {
  if {$net eq "NULL"} { return NULL }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}
proc is_buffer {inst} { expr {[lsearch -exact $::port_balance_sizes [[$inst getMaster] getName]] >= 0} }
proc is_gate {inst} { expr {[[$inst getMaster] getName] eq $::clock_gate_cell} }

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
      set driver [driver_of [[[$::block findInst [get_full_name $cell]] findITerm CLK] getNet]]
      if {$driver eq "NULL"} { error "balance: no clock driver at [get_full_name $clock_pin]" }
      dict set leaves [$driver getName] [get_full_name $clock_pin] $clock_pin
    }
  }
  return $leaves
}

# Arrival of every leaf at both corners, by one register of each, and the figures of each clock and corner.
# Each corner's window is its aim wide below the latest leaf; the score adds, over all leaves, the square of
# each leaf's distance below its window in aims, so that zero meets every aim and each leaf brought nearer
# counts, and a mean outside its share of the tolerance is refused.
proc leaf_arrivals {{clocks {}} {only {}}} {
  set result {}
  dict for {clock by_leaf} $::leaves {
    if {[llength $clocks] && $clock ni $clocks} continue
    dict for {leaf pins} $by_leaf {
      if {[llength $only] && $leaf ni $only} continue
      set pin [lindex [dict values $pins] 0]
      dict set result $clock $leaf [list [corner_arrival $pin slow] [corner_arrival $pin fast]]
    }
  }
  return $result
}
proc score {arrivals} {
  set total 0.0
  set figures {}
  dict for {clock by_leaf} $arrivals {
    foreach corner {slow fast} index {0 1} {
      set values [lmap pair [dict values $by_leaf] { lindex $pair $index }]
      set latest [tcl::mathfunc::max {*}$values]
      set spread [expr {$latest - [tcl::mathfunc::min {*}$values]}]
      lassign [dict get $::port_arrival_1_1 $clock $corner] reference_mean reference_spread
      set aim [expr {$reference_spread * $::port_spread_share}]
      set penalty 0.0
      foreach value $values {
        set penalty [expr {$penalty + (max(0.0, $latest - $aim - $value) / $aim) ** 2}]
      }
      # The leaves are weighed by their registers for the mean
      set sum 0.0
      set count 0
      dict for {leaf pair} $by_leaf {
        set registers [dict size [dict get $::leaves $clock $leaf]]
        set sum [expr {$sum + $registers * [lindex $pair $index]}]
        incr count $registers
      }
      set mean [expr {$sum / $count}]
      set tolerance [expr {(0.1 + 0.05 * $reference_mean) * $::port_mean_share}]
      if {$::port_balance_hold_mean && abs($mean - $reference_mean) > $tolerance} { set penalty [expr {$penalty + 1e6}] }
      set total [expr {$total + $penalty}]
      dict set figures $clock $corner [list $spread $aim $mean $penalty]
    }
  }
  list $total $figures
}

# The worst slew at the input pins on a net, at slow
proc worst_input_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {![string is double -strict $slew]} { error "balance: no slew at [get_full_name $pin]" }
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr count } }
  return $count
}

# Find the clock buffers whose register clock pins read over the slew aim on the extraction
proc worst_pin_slew {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {![get_property $pin is_register_clock]} { return -1.0 }
  }
  worst_input_slew $net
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

# The moves that bring the port register leaves of a clock together, each tried on the extraction and undone:
#  size    a leaf buffer, or a clock buffer up to port_balance_levels above a leaf, one size up or down,
#          within the slew aim;
#  delay   a delay buffer ahead of a gate leaf (a gated branch: no delay buffer goes on an ungated one);
#  input   a leaf, gate or buffer, that takes another net of its own gated clock nearby as its input, within
#          the fanout limit, so that it starts later or earlier than on its own net;
#  place   a clock cell or a register set at a new place, x and y in um and "mirrored" if it is to be turned
#          about its vertical axis, which the legalizer then fits to the rows, and its nets are routed again
#          (written by hand only: the search does not time wires that are not routed)
# A resized cell keeps its pins, so the extraction still holds for it; a new or moved pin has no wire yet,
# and the round's routing and extraction show what it really does.
proc master_area {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}
# A clock cell runs in the idle window when no clock gate lies between it and its clock port: the coarse gates
# are closed there (runs/power_1_1.rst), so only the root branches and their fine gates' inputs toggle
proc idle_running {inst} {
  set net [[clock_input $inst] getNet]
  if {$net eq "NULL"} { return 0 }
  string match "port:*" [net_domain $net]
}
# The clock buffer area that a move adds in the branches that run at idle, where the search may add no more
# than port_balance_idle_area in all, so that the idle power stays as it was (the fifth attempt's sizes raised
# it by 0.05 mW)
proc move_idle_area {move} {
  lassign $move kind name arg
  set inst [$::block findInst $name]
  switch $kind {
    size {
      if {![idle_running $inst]} { return 0.0 }
      expr {[master_area $arg] - [master_area [[$inst getMaster] getName]]}
    }
    delay {
      if {![idle_running $inst]} { return 0.0 }
      master_area $arg
    }
    default { return 0.0 }
  }
}
proc within_idle_area {move} {
  set added [move_idle_area $move]
  expr {$added <= 0.0 || $::idle_growth + $added <= $::port_balance_idle_area + 1e-6}
}
proc move_apply {move} {
  lassign $move kind name arg
  set inst [$::block findInst $name]
  switch $kind {
    size {
      set was [[$inst getMaster] getName]
      if {[idle_running $inst]} {
        set ::idle_growth [expr {$::idle_growth + [master_area $arg] - [master_area $was]}]
      }
      replace_cell [get_cells $name] $arg
      return [list size $name $was]
    }
    delay {
      set input [clock_input $inst]
      set parent [$input getNet]
      lassign [$inst getLocation] x y
      # Named by the count of delay buffers kept, so that a replay names them as the search did
      set index [expr {$::balance_buffers + 1}]
      set new [insert_buffer -buffer_cell $arg -load_pins [get_pins "$name/[[$input getMTerm] getName]"] \
        -buffer_name port_balance_$index -net_name port_balance_${index}_net \
        -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]]
      set buffer [$::block findInst [get_full_name $new]]
      if {$buffer eq "NULL"} { error "balance: the buffer ahead of $name is not in the design" }
      # The tool appends a number to the names that it is given: the buffer and its net take the given names
      # back, so that a listed move can name them
      if {[$buffer getName] ne "port_balance_$index"} { $buffer rename port_balance_$index }
      set buffered [[$buffer findITerm X] getNet]
      if {[$buffered getName] ne "port_balance_${index}_net"} { $buffered rename port_balance_${index}_net }
      $buffered setSigType CLOCK
      if {[idle_running $buffer]} { set ::idle_growth [expr {$::idle_growth + [master_area $arg]}] }
      return [list undelay $name [$buffer getName] [$parent getName]]
    }
    place {
      lassign [$inst getLocation] was_x was_y
      lassign $arg x y mirrored
      $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
      $inst setPlacementStatus PLACED
      dict set ::eco_moved $name 1
      if {$mirrored eq "mirrored"} { dict set ::eco_mirrored $name 1 }
      return [list place $name [list [expr {double($was_x) / $::dbu}] [expr {double($was_y) / $::dbu}]]]
    }
    input {
      set input [clock_input $inst]
      set was [[$input getNet] getName]
      $input disconnect
      $input connect [$::block findNet $arg]
      return [list input $name $was]
    }
    undelay {
      # Undo of a delay buffer: arg is the buffer, and the parent net follows it
      lassign $move kind name buffer_name parent_name
      set input [clock_input $inst]
      set buffer [$::block findInst $buffer_name]
      if {[idle_running $buffer]} {
        set ::idle_growth [expr {$::idle_growth - [master_area [[$buffer getMaster] getName]]}]
      }
      set buffered [[$buffer findITerm X] getNet]
      $input disconnect
      $input connect [$::block findNet $parent_name]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffered
      return {}
    }
  }
}

# Keep a move: apply it, list it, and have the nets whose pins it moved routed again
proc keep_move {round move} {
  set undo [move_apply $move]
  lappend ::balance_moves [concat $round $move]
  if {[lindex $move 0] eq "delay"} { incr ::balance_buffers }
  if {[lindex $move 0] eq "input"} {
    dict set ::eco_nets [lindex $undo 2] 1
    dict set ::eco_nets [lindex $move 2] 1
  }
  return $undo
}

# The moves to try on a leaf that is early (later) or late (sooner)
proc leaf_moves {leaf direction} {
  set moves {}
  set inst [$::block findInst $leaf]
  set sizes $::port_balance_sizes
  set step [expr {$direction eq "later" ? -1 : 1}]
  if {[is_buffer $inst]} {
    set index [expr {[lsearch -exact $sizes [[$inst getMaster] getName]] + $step}]
    # Leaves stay below the tree's own size
    if {$index >= 0 && $index < [llength $sizes] - 1} { lappend moves [list size $leaf [lindex $sizes $index]] }
  }
  # The clock buffers above the leaf, up to port_balance_levels and short of its gate or port, each of which
  # moves the whole subtree below it, but none above an SRAM clock pin or a coarse gate: the SRAM feeds and
  # their branches stay as they are
  set levels [expr {$::current_round <= $::port_balance_wide_rounds ? 1000 : $::port_balance_levels}]
  foreach name [lrange [ancestors $inst] 0 [expr {$levels - 1}]] {
    set above [$::block findInst $name]
    if {![is_buffer $above] || [dict exists $::protected $name]} break
    set index [expr {[lsearch -exact $sizes [[$above getMaster] getName]] + $step}]
    if {$index >= 0 && $index < [llength $sizes]} { lappend moves [list size $name [lindex $sizes $index]] }
  }
  # The last round takes only new sizes, which its extraction times as they will be routed
  if {$::last_round} { return $moves }
  if {[is_gate $inst] && $direction eq "later"} {
    foreach cell $::port_balance_delay_cells { lappend moves [list delay $leaf $cell] }
  }
  # Other clock nets of the same gated clock within reach, driven by a buffer with room for one more load
  set own [[clock_input $inst] getNet]
  if {![dict exists $::net_domain [$own getName]]} { return $moves }
  # A leaf that its input net's driver drives alone stays, so that no buffer is left without loads
  if {[load_count $own] < 2} { return $moves }
  set own_domain [dict get $::net_domain [$own getName]]
  set output [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
  lassign [$inst getLocation] x y
  set reach [expr {$::port_balance_reach * $::dbu}]
  set near {}
  foreach other $::clock_buffers {
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance > $reach} continue
    set net [[$other findITerm X] getNet]
    if {[dict exists $::protected [$other getName]]} continue
    if {$net eq "NULL" || [$net getName] in [list [$own getName] [$output getName]]} continue
    if {[load_count $net] >= $::clock_fanout_limit || [below $net $inst]} continue
    if {![dict exists $::net_domain [$net getName]] || [dict get $::net_domain [$net getName]] ne $own_domain} continue
    # The search times a moved pin without its new wire, so a leaf only takes a net that already passes near
    # it: the distance to the net's nearest cell stays within port_balance_pin_reach (the fifth attempt moved a
    # gate onto a net over 100 um away, and routed it came out the latest leaf of its clock)
    set nearest [expr {abs($ox - $x) + abs($oy - $y)}]
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] px py
      set nearest [expr {min($nearest, abs($px - $x) + abs($py - $y))}]
    }
    if {$nearest > $::port_balance_pin_reach * $::dbu} continue
    lappend near [list $nearest [$net getName]]
  }
  foreach entry [lrange [lsort -integer -index 0 $near] 0 $::port_balance_inputs-1] {
    lappend moves [list input $leaf [lindex $entry 1]]
  }
  return $moves
}

# The clock cells above an instance, nearest first, and the leaves that a move can move: those below the cell
# whose load the move changes (a resized cell's or a moved input's driver), each in its own subtree
proc ancestors {inst} {
  set found {}
  set driver [driver_of [[clock_input $inst] getNet]]
  while {$driver ne "NULL"} {
    lappend found [$driver getName]
    if {![is_buffer $driver]} break
    set driver [driver_of [[clock_input $driver] getNet]]
  }
  return $found
}
proc move_roots {move} {
  lassign $move kind name arg
  set inst [$::block findInst $name]
  set roots [lrange [ancestors $inst] 0 0]
  if {$kind eq "input"} {
    set driver [driver_of [$::block findNet $arg]]
    if {$driver ne "NULL"} { lappend roots [$driver getName] }
  }
  return $roots
}
proc affected_leaves {clock roots} {
  set found {}
  dict for {leaf pins} [dict get $::leaves $clock] {
    set chain [concat $leaf [ancestors [$::block findInst $leaf]]]
    foreach root $roots {
      if {$root in $chain} {
        lappend found $leaf
        break
      }
    }
  }
  return $found
}

# Whether a net lies below an instance in the tree, where taking it as the instance's input would close a loop
proc below {net inst} {
  set driver [driver_of $net]
  while {$driver ne "NULL"} {
    if {[$driver getName] eq [$inst getName]} { return 1 }
    if {![is_buffer $driver]} { return 0 }
    set driver [driver_of [[clock_input $driver] getNet]]
  }
  return 0
}

# The gated clock that each clock net carries: the clock gate or port that it comes from through buffers.
# A leaf may only take a net of its own gated clock as its input, so that every register keeps its gate.
proc net_domain {net} {
  set name [$net getName]
  if {[dict exists $::net_domain $name]} { return [dict get $::net_domain $name] }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    set domain "port:[join [lmap bterm [$net getBTerms] { $bterm getName }] ,]"
  } elseif {[is_buffer $driver]} {
    set domain [net_domain [[clock_input $driver] getNet]]
  } else {
    set domain "cell:[$driver getName]"
  }
  dict set ::net_domain $name $domain
  return $domain
}
proc index_clock_nets {} {
  set ::clock_buffers {}
  set ::net_domain {}
  set ::protected {}
  foreach inst [$::block getInsts] {
    set guarded 0
    if {[is_gate $inst] && [regexp {^u_cg_[a-z]+\\?\.} [$inst getName]]} { set guarded 1 }
    if {[[$inst getMaster] getType] eq "BLOCK"} { set guarded 1 }
    if {!$guarded} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial]} continue
      set driver [driver_of $net]
      while {$driver ne "NULL" && [is_buffer $driver] && ![dict exists $::protected [$driver getName]]} {
        dict set ::protected [$driver getName] 1
        set driver [driver_of [[clock_input $driver] getNet]]
      }
    }
  }
  foreach inst [$::block getInsts] {
    if {![is_buffer $inst] && ![is_gate $inst]} continue
    set net [[clock_input $inst] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    net_domain $net
    if {![is_buffer $inst]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    # Only nets that feed clock buffers, gates and register clock pins may take a leaf
    set plain 1
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master getType] ne "CORE" && [$master getType] ne "CORE_TIEHIGH"} { set plain 0 }
    }
    if {!$plain} continue
    net_domain $output
    lappend ::clock_buffers $inst
  }
}

# The nets whose slew a move may raise: the leaf's or buffer's own output and the net at its input
proc move_nets {move} {
  lassign $move kind name arg
  set inst [$::block findInst $name]
  set nets [list [[clock_input $inst] getNet]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  if {$kind eq "input"} { lappend nets [$::block findNet $arg] }
  return $nets
}

# One round of the search: at each step the clock and corner whose spread is furthest over its aim is taken,
# every move is tried on the leaves nearest both of its ends, and the move that lowers the score most is kept
proc size_direction {move} {
  lassign $move kind name master
  set now [lsearch -exact $::port_balance_sizes [[[$::block findInst $name] getMaster] getName]]
  expr {[lsearch -exact $::port_balance_sizes $master] > $now ? "up" : "down"}
}
proc balance_round {round} {
  set ::resized {}
  set arrivals [leaf_arrivals]
  lassign [score $arrivals] current figures
  set kept 0
  # A clock and corner whose step failed is passed over for the rest of the round, so that the next one is
  # taken up (the fifth and sixth attempts ended their rounds on the first failed step, and left the others)
  set spent {}
  while {$kept < $::port_balance_moves} {
    # The clocks and corners whose spread is over its aim, the largest penalty first
    set pairs {}
    dict for {clock by_corner} $figures {
      dict for {corner figure} $by_corner {
        lassign $figure spread aim mean penalty
        if {$spread > $aim && "$clock $corner" ni $spent} { lappend pairs [list $penalty $clock $corner] }
      }
    }
    set gains {}
    foreach pair [lsort -real -decreasing -index 0 $pairs] {
      lassign $pair penalty clock corner
      set gains [pair_gains $arrivals $current $clock $corner]
      if {[llength $gains]} break
    }
    if {![llength $gains]} break
    # The best move is kept, and with it the next best on other leaves and subtrees, which move apart. A cell
    # resized in one direction in a round is not resized back in it. If the step as a whole does not lower the
    # score, it is undone and the best move alone is tried; if that does not lower it either, the clock and
    # corner are passed over for the rest of the round.
    set before $current
    set ranked [lsort -real -decreasing -index 0 $gains]
    set ranked [lmap entry $ranked {
      lassign $entry gain move
      if {[lindex $move 0] eq "size" && [dict exists $::resized [lindex $move 1]] &&
          [dict get $::resized [lindex $move 1]] ne [size_direction $move]} continue
      set entry
    }]
    if {![llength $ranked]} {
      lappend spent "$clock $corner"
      continue
    }
    set improved 0
    foreach most [list $::port_balance_per_step 1] {
      set taken {}
      set undos {}
      set step_moves {}
      foreach entry $ranked {
        lassign $entry gain move touched
        if {[llength $step_moves] >= $most} break
        set apart 1
        foreach name $touched { if {$name in $taken} { set apart 0 } }
        if {!$apart || ![within_idle_area $move]} continue
        lappend taken {*}$touched
        set direction [expr {[lindex $move 0] eq "size" ? [size_direction $move] : ""}]
        lappend undos [keep_move $round $move]
        lappend step_moves [list $move $gain $direction]
      }
      set arrivals [leaf_arrivals]
      lassign [score $arrivals] current figures
      if {$current < $before - $::port_balance_least_gain} {
        set improved 1
        break
      }
      # Undo the step, last move first, and take it off the list
      foreach undo [lreverse $undos] { move_apply $undo }
      set ::balance_moves [lrange $::balance_moves 0 end-[llength $step_moves]]
      foreach pair $step_moves {
        if {[lindex $pair 0 0] eq "delay"} { incr ::balance_buffers -1 }
      }
      puts [format "balance: round %d, a step of %d moves gave %.4f against %.4f and was undone" $round \
        [llength $step_moves] $current $before]
      set arrivals [leaf_arrivals]
      lassign [score $arrivals] current figures
    }
    if {!$improved} {
      lappend spent "$clock $corner"
      continue
    }
    foreach pair $step_moves {
      lassign $pair move gain direction
      if {[lindex $move 0] eq "size"} { dict set ::resized [lindex $move 1] $direction }
      incr kept
      puts [format "balance: round %d move %d on %s at %s: %s, gain %.4f" $round $kept $clock $corner $move $gain]
    }
    puts [format "balance: round %d after %d moves, score %.4f" $round $kept $current]
  }
  dict for {clock by_corner} $figures {
    dict for {corner figure} $by_corner {
      lassign $figure spread aim mean
      puts [format "balance: round %d %s at %s: mean %.3f ns, spread %.3f ns against an aim of %.3f" \
        $round $clock $corner $mean $spread $aim]
    }
  }
  return $kept
}

# Every move on the leaves nearest both ends of one clock and corner, tried and undone, with what it gains
proc pair_gains {arrivals current clock corner} {
  set index [expr {$corner eq "slow" ? 0 : 1}]
  set order [lsort -real -index 1 [lmap {leaf pair} [dict get $arrivals $clock] { list $leaf [lindex $pair $index] }]]
  set candidates {}
  foreach entry [lrange $order 0 [expr {$::port_balance_ends - 1}]] { dict set candidates [lindex $entry 0] later }
  foreach entry [lrange $order end-[expr {$::port_balance_ends - 1}] end] { dict set candidates [lindex $entry 0] sooner }
  set gains {}
  set tried {}
  dict for {leaf direction} $candidates {
    foreach move [leaf_moves $leaf $direction] {
      if {[dict exists $tried $move]} continue
      dict set tried $move 1
      if {![within_idle_area $move]} continue
      set slew_before [tcl::mathfunc::max {*}[lmap net [move_nets $move] { worst_input_slew $net }]]
      set roots [move_roots $move]
      set undo [move_apply $move]
      if {[catch {
        set slew_after [tcl::mathfunc::max {*}[lmap net [move_nets $move] { worst_input_slew $net }]]
        if {$slew_after <= max($slew_before, $::clock_slew_aim)} {
          set trial_arrivals $arrivals
          set moved [affected_leaves $clock [concat $roots [move_roots $move]]]
          if {[llength $moved]} {
            dict for {leaf_moved pair} [dict get [leaf_arrivals [list $clock] $moved] $clock] {
              dict set trial_arrivals $clock $leaf_moved $pair
            }
          }
          lassign [score $trial_arrivals] trial
          if {$trial < $current - $::port_balance_least_gain} {
            lappend gains [list [expr {$current - $trial}] $move [concat $leaf $roots [move_roots $move]]]
          }
        }
      } message]} {
        puts "balance: move $move refused: $message"
      }
      move_apply $undo
    }
  }
  return $gains
}

proc report_ports {tag} {
  dict for {clock by_leaf} $::leaves {
    set pins [concat {*}[lmap pins [dict values $by_leaf] { dict values $pins }]]
    foreach corner {slow fast} {
      set arrivals [lmap pin $pins { corner_arrival $pin $corner }]
      puts [format "balance: %s %s port registers at %s, mean %.3f ns, spread %.3f ns over %d registers on %d leaves" \
        $tag $clock $corner [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] [llength $pins] \
        [dict size $by_leaf]]
    }
  }
}

# Bring the port registers of each clock together. The tree step balances on wires from placement, which
# leaves the registers at the ports, at both edges of the die, up to 0.3 ns apart after routing.
set leaves {}
foreach clock {clk_core clk_fab} { dict set leaves $clock [port_leaves $clock] }
report_ports before
set leaf_before [leaf_arrivals]
set balance_buffers 0
set idle_growth 0.0
set net_domain {}
set balance_moves {}

# The search takes about an hour, so the flow replays the moves that it found, round by round, from the
# committed list that it wrote for this routed layout; without a list (make balance-search) it searches
set base [lindex [exec sha256sum $::env(INPUT_DEF)] 0]
set replay [expr {[info exists ::env(BALANCE_MOVES)] && $::env(BALANCE_MOVES) ne ""}]
set rounds $port_balance_rounds
set replay_rounds 0
if {$replay} {
  set listed {}
  set in [open $::env(BALANCE_MOVES) r]
  while {[gets $in line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[regexp {^base (\S+)$} $line -> listed_base]} continue
    if {[regexp {^rounds (\d+)$} $line -> rounds]} continue
    lappend listed $line
  }
  close $in
  if {![info exists listed_base] || $listed_base ne $base} {
    error "balance: the moves in $::env(BALANCE_MOVES) were found for another routed layout; run make balance-search"
  }
  set replay_rounds $rounds
  # A search may go on from the listed rounds (BALANCE_CONTINUE), up to the search's own count of rounds
  if {[info exists ::env(BALANCE_CONTINUE)] && $::env(BALANCE_CONTINUE) ne ""} { set rounds $port_balance_rounds }
  puts "balance: replaying [llength $listed] moves in $replay_rounds rounds from $::env(BALANCE_MOVES)"
}

# Each round is one edit of the routed layout; the first also takes the slew repair
set edited 0
set rounds_run 0
for {set round 1} {$round <= $rounds} {incr round} {
  set last_round [expr {$round == $rounds}]
  set current_round $round
  set rounds_run $round
  eco_begin
  if {$round == 1} {
    foreach {inst master} $over { replace_cell [get_cells [$inst getName]] $master }
  }
  if {$round <= $replay_rounds} {
    set kept 0
    foreach line $listed {
      if {[lindex $line 0] != $round} continue
      keep_move $round [lrange $line 1 end]
      incr kept
    }
  } else {
    index_clock_nets
    puts "balance: round $round: [llength $::clock_buffers] clock buffers may take a leaf, [dict size $::protected] above SRAMs and coarse gates stay"
    set kept [balance_round $round]
    puts [format "balance: round %d, clock buffer area added at idle so far %.1f um2" $round $::idle_growth]
  }
  # A leaf that took another input may leave a clock buffer without loads: it goes, and so does a buffer above
  # it that then drives nothing
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![is_buffer $inst]} continue
      set net [[$inst findITerm X] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [load_count $net] > 0} continue
      set input_net [[clock_input $inst] getNet]
      dict set ::eco_nets [$input_net getName] 1
      puts "balance: [$inst getName] drives nothing and is taken out"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  if {[worst_slack -min] < $balance_hold_margin} {
    repair_timing -hold -hold_margin $balance_hold_margin
  }
  if {$kept || ($round == 1 && [llength $over]) || [dict size $::eco_masters] != [llength [$block getInsts]]} {
    eco_end
    set edited 1
  } else {
    break
  }
}
if {!$edited} {
  filler_placement $filler_cells
  connect_supplies
  save_stage $::env(STAGE_DEF)
}
report_ports after
report_slack balanced
set counts {}
foreach move $balance_moves { dict incr counts [lindex $move 1] }
puts "balance: moves kept by kind: $counts"
puts [format "balance: clock buffer area added in the branches that run at idle %.1f um2, at most %.1f" \
  $idle_growth $port_balance_idle_area]

# Report each leaf of port registers, before and after, and each move
set leaf_after [leaf_arrivals]
set leaf_report [open $report_dir/balance_ports.rpt w]
puts $leaf_report "clock     leaf                                      registers cell             before slow  fast  after slow  fast"
dict for {clock by_leaf} $leaves {
  dict for {leaf pins} $by_leaf {
    lassign [dict get $leaf_before $clock $leaf] slow fast
    lassign [dict get $leaf_after $clock $leaf] slow_after fast_after
    puts $leaf_report [format "%-9s %-42s %9d %-16s %10.3f %5.3f  %10.3f %5.3f" $clock $leaf [dict size $pins] \
      [[[$block findInst $leaf] getMaster] getName] $slow $fast $slow_after $fast_after]
  }
}
puts $leaf_report "\nround move"
foreach move $balance_moves { puts $leaf_report $move }
close $leaf_report

# The list of moves, which make balance-search commits as flow/balance_moves.txt
set list_out [open $report_dir/balance_moves.txt w]
puts $list_out "# Karst-DLY balance moves, one per line: round, kind (size, input, delay, place), cell, and its new size, input"
puts $list_out "# net, delay buffer or place. Written by the balance stage's search (make balance-search, flow/balance.tcl) for"
puts $list_out "# the routed layout whose sha256 is the base; the balance stage replays them round by round."
puts $list_out "base $base"
puts $list_out "rounds $rounds_run"
foreach move $balance_moves { puts $list_out $move }
close $list_out

set summary [open $report_dir/balance_summary.txt w]
foreach corner $timing_corners {
  puts $summary [format "setup_%s_ns %.3f" $corner [worst_slack -max -corner $corner]]
  puts $summary [format "hold_%s_ns %.3f" $corner [worst_slack -min -corner $corner]]
}
puts $summary [format "tns_ns %.3f" [total_negative_slack -max]]
close $summary
check_antennas
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/balance_electrical.rpt

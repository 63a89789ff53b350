# Floorplan and scan check on a placed database

source [file join [file dirname [info script]] views.tcl]
read_def $::env(INPUT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
source $flow_dir/trace.tcl

proc um {value} { expr {double($value) / $::dbu} }
proc plain_name {object} { string map {\\ ""} [$object getName] }
proc problem {text} {
  puts "check: FAIL $text"
  incr ::failures
}

# Measure utilization, cells and macros over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "check: utilization %.1f%%, target %.1f%% within %.1f" $utilization $utilization_pct $utilization_margin_pct]
if {abs($utilization - $utilization_pct) > $utilization_margin_pct} {
  problem [format "utilization %.1f%% is not near %.1f%%" $utilization $utilization_pct]
}

# Check each macro's orientation, pin edge, halo and keep-out
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
puts "check: [llength $macros] macros"
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { lappend cells $inst }
}
foreach inst $macros {
  set name [plain_name $inst]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    problem "macro $name has orientation $orient, where only R0 and MX are allowed"
    continue
  }

  # Find the edge that holds the signal pins
  set box [$inst getBBox]
  set low 0
  set high 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {[$pin yMax] - [$box yMin] < [$box yMax] - [$pin yMin]} { incr low } else { incr high }
  }
  if {$low && $high} { problem "macro $name has signal pins on both long edges" }
  set pin_edge [expr {$low ? "bottom" : "top"}]
  set wanted [expr {[regexp {u_bank0\.|u_near\.} $name] ? "top" : "bottom"}]
  if {$pin_edge ne $wanted} { problem "macro $name faces its pins $pin_edge, away from its channel" }

  # Check the recorded halo by its deepest side. OpenROAD keeps a halo as a box with ordered sides, which
  # can swap the deep side with its opposite, so the pin edge itself is checked by the blockages below.
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    problem "macro $name has no halo"
  } elseif {[um [tcl::mathfunc::max [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]] < $macro_pin_halo - 0.001} {
    problem "macro $name has no halo side of $macro_pin_halo um"
  }

  # Check the keep-out along the pin edge
  set x0 [$box xMin]
  set x1 [$box xMax]
  set reach [expr {round($macro_pin_halo * $dbu)}]
  if {$pin_edge eq "bottom"} {
    set y0 [expr {[$box yMin] - $reach}]
    set y1 [$box yMin]
  } else {
    set y0 [$box yMax]
    set y1 [expr {[$box yMax] + $reach}]
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= $x0 && [$area xMax] >= $x1 && [$area yMin] <= $y0 && [$area yMax] >= $y1} { set covered 1 }
  }
  if {!$covered} { problem "macro $name has no placement blockage over the $macro_pin_halo um along its pin edge" }
  set inside 0
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} { incr inside }
  }
  if {$inside} { problem "macro $name has $inside cells inside the keep-out of its pin edge" }
}

# Check the pin edges
set die [$block getDieArea]
proc edge_of {bterm} {
  set box [$bterm getBBox]
  set die $::die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set sides {
  {^ahb_} west
  {^seq_} west
  {^dly_} east
  {^(clk_|rst_)} south
  {^(test_mode|scan_)} south
}
set misplaced 0
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_ports
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side} $sides {
    if {[regexp $pattern $name]} { set wanted $side; break }
  }
  set found [edge_of $bterm]
  if {$wanted eq "" || $found ne $wanted} {
    problem "port $name lies on the $found edge, not [expr {$wanted eq "" ? "a known one" : $wanted}]"
    incr misplaced
  }
}
puts "check: $signal_ports signal ports, $misplaced off their edges"

# Hold the routing layers of the settings and the database to the specification's limits
set limits_channel [open $::env(LIMITS_FILE)]
set limits_text [read $limits_channel]
close $limits_channel
if {![regexp {top_layer\s*=\s*"(\w+)"} $limits_text -> limit_signal] || ![regexp {top_supply_layer\s*=\s*"(\w+)"} $limits_text -> limit_supply]} {
  problem "no routing limits in $::env(LIMITS_FILE)"
} else {
  set tech [ord::get_db_tech]
  set top_signal [[$tech findLayer $limit_signal] getRoutingLevel]
  set top_supply [[$tech findLayer $limit_supply] getRoutingLevel]
  if {[[$tech findLayer $signal_layer_top] getRoutingLevel] > $top_signal} {
    problem "settings route signals up to $signal_layer_top, above $limit_signal"
  }
  foreach layer $grid_layers {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_supply} { problem "settings put the grid on $layer, above $limit_supply" }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply : $top_signal}]
        if {$level > $limit} { problem "port [$bterm getName] has a pin on [[$box getTechLayer] getName]" }
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > $top_supply} { problem "supply [$net getName] has a wire on [$layer getName]"; break }
      }
    }
  }
  puts "check: signals up to $signal_layer_top, grid on $grid_layers, limits $limit_signal and $limit_supply"
}

# Trace each clock gate's test enable to scan_en, through buffers or inverter pairs
set gates 0
foreach inst $cells {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  incr gates
  lassign [input_port [$inst findITerm SCE]] source inversions
  if {$source ne $scan_enable_port || $inversions % 2} {
    problem "clock gate [plain_name $inst] takes its test enable from '$source' with $inversions inversions, not $scan_enable_port"
  }
}
puts "check: $gates clock gates"
if {$gates == 0} { problem "no clock gate found" }

# Count cells outside the approved list
set barred [concat $removed_cells $clock_tree_cells sg13g2_lgcp_1]
set outside 0
foreach inst $cells {
  if {[[$inst getMaster] getName] in $barred} {
    if {$outside < 5} { problem "cell [plain_name $inst] is a [[$inst getMaster] getName]" }
    incr outside
  }
}
puts "check: $outside cells outside the approved list"

# Walk each scan chain from scan_in to scan_out
set scan_masters [dict values [dict create {*}$scan_pairs]]
set scan_flops 0
foreach inst $cells {
  if {[[$inst getMaster] getName] in $scan_masters} { incr scan_flops }
}
set chained 0
set chain_count 0
foreach {chain clock} $scan_chains {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    problem "chain $chain has no scan_in or scan_out port"
    continue
  }
  set net [$in_term getNet]
  set length 0
  set clocks {}
  set ended 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      puts "check: chain $chain at [$net getName] reaches [lmap load $loads { plain_name [lindex $load 1] }]"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set ended [expr {$object eq $out_term}]
      break
    }
    incr length
    dict set clocks [clock_port [$object findITerm CLK]] 1
    set net [[$object findITerm Q] getNet]
  }
  if {!$ended || $length == 0} {
    problem "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\] (stopped after $length)"
    continue
  }
  incr chain_count
  incr chained $length
  if {[dict keys $clocks] ne [list $clock]} { problem "chain $chain runs on [dict keys $clocks], not $clock alone" }
  puts "check: chain $chain, $length flip-flops on [dict keys $clocks]"
}
puts "check: $chain_count chains hold $chained of $scan_flops scan flip-flops"
if {$chain_count != [llength $scan_chains] / 2} { problem "[expr {[llength $scan_chains] / 2}] chains wanted, $chain_count found" }
if {$chained != $scan_flops} { problem "[expr {$scan_flops - $chained}] scan flip-flops lie on no chain" }

if {$failures} {
  puts "check: FAIL ($failures problems)"
  exit 1
}
puts "check: PASS"
exit 0

# Constraints, macros and supplies after global placement

source [file join [file dirname [info script]] views.tcl]
set failures 0

proc problem {text} {
  puts "ci-check: FAIL $text"
  incr ::failures
}

# Note every query in the constraints that finds nothing
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::unchecked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::unchecked_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "QUERY $args" }
    return $found
  }]
}
load_stage $::env(INPUT_DEF)
foreach query $unmatched { problem "constraint matches nothing: $query" }
puts "ci-check: constraints read, [llength $unmatched] queries without a match"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Look for unconstrained endpoints
estimate_parasitics -placement
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
set findings 0
foreach line [split $text "\n"] {
  if {[string trim $line] eq ""} continue
  incr findings
  if {$findings <= 10} { problem "timing setup: $line" }
}
if {$findings > 10} { problem "timing setup: [expr {$findings - 10}] more lines in the log" }
puts "ci-check: timing setup checked, $findings lines of findings"

# Check that macros are fixed, inside the core, on the manufacturing grid, at R0 or MX and apart
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { problem "macro $name is [$inst getPlacementStatus], not fixed" }
  if {[$inst getOrient] ni {R0 MX}} { problem "macro $name has orientation [$inst getOrient]" }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { problem "macro $name at $x $y is off the manufacturing grid" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    problem "macro $name lies outside the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      problem "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "ci-check: [llength $macros] macros checked"
if {[llength $macros] != 10} { problem "expected 10 macros, found [llength $macros]" }

# Check that every supply pin is on its net and each net reaches the grid
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {$open_pins < 10} { problem "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net" }
      incr open_pins
    }
  }
}
if {$open_pins > 10} { problem "$open_pins supply pins in all are off their nets" }
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} result] || $result == 0} {
    problem "supply $net_name fails the grid check: $result"
  } else {
    puts "ci-check: supply $net_name reaches the grid"
  }
}

if {$failures} {
  puts "ci-check: FAIL ($failures problems)"
  exit 1
}
puts "ci-check: PASS"
exit 0

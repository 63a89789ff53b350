# Clock leaf of the ECO flip-flop at one corner

set timing_corners [list $::env(LEAF_CORNER)]
source [file join [file dirname [info script]] views.tcl]
set ::clock_tree_built 1
load_stage $::env(INPUT_DEF)
read_spef $::env(INPUT_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Report the leaf's wire and the clock arrival at each of its sinks, midway between the early and late edges
set net [$block findNet $::env(LEAF_NET)]
if {$net eq "NULL"} { error "leaf: no net $::env(LEAF_NET)" }
set length [expr {[$net getWire] eq "NULL" ? 0.0 : [[$net getWire] getLength] / double($dbu)}]
puts [format "leaf: %s %s, %d pins, %.1f um of wire" $::env(LEAF_TAG) $::env(LEAF_CORNER) [llength [$net getITerms]] $length]
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  puts [format "leaf: %s %s %s/%s arrival %.4f ns" $::env(LEAF_TAG) $::env(LEAF_CORNER) \
    [string map {\\ ""} [[$iterm getInst] getName]] [[$iterm getMTerm] getName] $arrival]
}

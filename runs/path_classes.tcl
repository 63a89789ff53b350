# Worst setup paths by class
# Groups the failing and near endpoints of a placed or routed DEF by their start and end register groups, and
# prints each group's worst slack with the cell count and logic depth of its worst path, on wires estimated from
# the placement or on the extraction given as SPEF. Written for the release 3.0 measurement; run from the
# project's root with the layout tool:
#   INPUT_DEF=build/karst_dly/place.def SLACK_BELOW=0.8 <layout tool> -exit runs/path_classes.tcl
#   INPUT_DEF=build/karst_dly/route.def SPEF=build/karst_dly/reports/route.spef <layout tool> -exit runs/path_classes.tcl

source [file join [file dirname [info script]] .. flow views.tcl]
load_stage $::env(INPUT_DEF)
if {[info exists ::env(SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set slack_below 0.8
if {[info exists ::env(SLACK_BELOW)]} { set slack_below $::env(SLACK_BELOW) }

# Name a register group: the instance path without bit indices and generated suffixes
proc group_name {pin} {
  set name [get_full_name $pin]
  regsub {/[^/]*$} $name {} name
  regsub -all {\\} $name {} name
  regsub {\$_[A-Z0-9_]+_?$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[]} name
  regsub -all {\.g_[a-z_]+\[\]} $name {} name
  return $name
}

# Collect the worst path of each endpoint below the bound
set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max $slack_below]
puts "path-classes: [llength $paths] endpoints below +$slack_below ns"
array set worst {}
foreach path $paths {
  set slack [get_property $path slack]
  set start [group_name [get_property $path startpoint]]
  set end [group_name [get_property $path endpoint]]
  set key "$start -> $end"
  if {[info exists worst($key)] && [lindex $worst($key) 0] <= $slack} {
    lappend count($key) 1
    continue
  }
  lappend count($key) 1

  # Count the cells of the path, and the logic depth without buffers and inverters
  set cells 0
  set depth 0
  set previous {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst eq "" || [get_full_name $inst] eq $previous} continue
    set previous [get_full_name $inst]
    incr cells
    set master [get_property $inst ref_name]
    if {![regexp {^sg13g2_(buf|inv|dly)} $master]} { incr depth }
  }
  set worst($key) [list $slack $cells $depth]
}

# Print the groups, worst first
set rows {}
foreach key [array names worst] {
  lappend rows [concat $worst($key) [llength $count($key)] [list $key]]
}
puts [format "%8s %6s %6s %9s  %s" slack cells depth endpoints "start group -> end group"]
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack cells depth endpoints key
  puts [format "%8.3f %6d %6d %9d  %s" $slack $cells $depth $endpoints $key]
}

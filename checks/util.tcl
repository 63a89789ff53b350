# Core utilization

source [file join [file dirname [info script]] common.tcl]

run_check util {
  if {![info exists ::env(UTIL_TARGET_PCT)] || $::env(UTIL_TARGET_PCT) eq ""} { set check_name util-latest }
  set input [require_env CHECK_INPUT]
  if {![string match *.def $input]} { fail - "$input is not a layout database" }
  read_kit_views typ
  read_design $input

  # Sum cells and macros, fill and decap aside
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  if {$core_area <= 0.0} { fail - "$input has no core area" }
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set figure [format "%.1f%%" $utilization]
  say [format "core %.0f um2 (%.1f by %.1f um), cells %.0f um2, macros %.0f um2" \
    $core_area [um [$core dx]] [um [$core dy]] $cell_area $macro_area]

  # Judge the floorplan alone. Later stages only report, because repair adds cells inside a fixed outline.
  if {$check_name eq "util-latest"} {
    say "utilization $figure, reported only"
    pass $figure
  }
  set target [require_env UTIL_TARGET_PCT]
  set tolerance [require_env UTIL_TOLERANCE_PCT]
  say "utilization $figure, target $target% within $tolerance"
  if {abs($utilization - $target) > $tolerance} { fail $figure "utilization, not within $tolerance of $target%" }
  pass $figure
}

# Outline and utilization

source [file join [file dirname [info script]] common.tcl]

# Width and height of a block abstract, in database units
proc abstract_size {path dbu} {
  set channel [open [require_file $path] r]
  set text [read $channel]
  close $channel
  if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height]} {
    fail - "no SIZE line in $path"
  }
  if {[regexp {\n\s*ORIGIN\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $text -> x y] && ($x != 0 || $y != 0)} {
    fail - "$path has its origin at $x $y, not at 0 0"
  }
  list [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]
}

run_check util {
  if {![info exists ::env(UTIL_MOST_PCT)] || $::env(UTIL_MOST_PCT) eq ""} { set check_name util-latest }
  set input [require_env CHECK_INPUT]
  if {![string match *.def $input]} { fail - "$input is not a layout database" }
  read_kit_views typ
  read_design $input

  # Sum cells and macros, fill and decap aside
  set core [$block getCoreArea]
  set die [$block getDieArea]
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
  say [format "die %.2f by %.2f um, core %.2f by %.2f um at %.2f %.2f, %.0f um2" \
    [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] [um [$core xMin]] [um [$core yMin]] $core_area]
  say [format "cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

  # Report later stages only, because repair adds cells inside the fixed outline
  if {$check_name eq "util-latest"} {
    say "utilization $figure, reported only"
    pass $figure
  }

  # Compare the outline with the frozen one to the database unit
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  lassign [abstract_size [require_env UTIL_ABSTRACT] $dbu] die_width die_height
  lassign [require_env UTIL_FROZEN_CORE] frozen_width frozen_height
  set core_width [expr {round($frozen_width * $dbu)}]
  set core_height [expr {round($frozen_height * $dbu)}]
  set aspect [require_env UTIL_ASPECT]
  if {[format %.2f [expr {double($core_width) / $core_height}]] != $aspect} {
    fail - "the frozen core $frozen_width by $frozen_height um is not at aspect $aspect"
  }
  set wanted [dict create \
    "die width" [list [$die dx] $die_width] \
    "die height" [list [$die dy] $die_height] \
    "die corner" [list "[$die xMin] [$die yMin]" "0 0"] \
    "core width" [list [$core dx] $core_width] \
    "core height" [list [$core dy] $core_height] \
    "core corner" [list "[$core xMin] [$core yMin]" \
      "[expr {($die_width - $core_width) / 2}] [expr {($die_height - $core_height) / 2}]"]]
  set differences {}
  dict for {item pair} $wanted {
    lassign $pair found frozen
    if {$found eq $frozen} continue
    if {[llength $found] == 1} {
      set step [expr {[string match *width $item] ? $site_width : $row_height}]
      set unit [expr {[string match *width $item] ? "site" : "row"}]
      set count [expr {double($found - $frozen) / $step}]
      if {abs($count) != 1} { append unit s }
      lappend differences [format "%s %+.3f um (%+g %s)" $item [um [expr {$found - $frozen}]] $count $unit]
    } else {
      lappend differences "$item at [lmap value $found {um $value}] um, frozen at [lmap value $frozen {um $value}] um"
    }
  }
  if {[llength $differences]} {
    fail $figure "outline differs from the frozen outline: [join $differences {, }]"
  }
  say [format "outline equal to the frozen one: die %.2f by %.2f um, core %.2f by %.2f um, aspect %s" \
    [um $die_width] [um $die_height] [um $core_width] [um $core_height] $aspect]

  # Hold the starting utilization in the frozen outline to its bound
  set most [require_env UTIL_MOST_PCT]
  set freeze [require_env UTIL_FREEZE_PCT]
  say "starting utilization $figure, $freeze% at RTL freeze, at most $most%"
  if {$utilization > $most} { fail $figure "starting utilization over $most% in the frozen outline" }
  pass $figure
}

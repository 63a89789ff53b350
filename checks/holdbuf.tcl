# Area of hold buffers

source [file join [file dirname [info script]] common.tcl]

run_check holdbuf {
  set input [require_env CHECK_INPUT]
  set most_pct [require_env HOLDBUF_MOST_PCT]
  if {![string match *.def $input]} { fail - "$input is not a layout database" }
  read_kit_views typ
  set classes [read_cell_classes $cell_liberty]
  read_design $input

  # Sum the cells and the hold buffers. Hold repair names each buffer it adds hold followed by a number.
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  set by_master {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {^hold\d+$} [plain_name $inst]]} continue
    if {![is_repeater $classes [$master getName]]} {
      fail - "[plain_name $inst] has a hold repair name but is a [$master getName]"
    }
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr by_master [$master getName]
  }
  if {$cell_area == 0.0} { fail - "no standard cells in $input" }
  if {$hold_count == 0} { fail - "no hold buffers found to classify (no instance named hold<N>)" }

  # Report by master
  dict for {master count} $by_master {
    say "$count $master"
  }
  set share [expr {100.0 * $hold_area / $cell_area}]
  set figure [format "%.2f%%" $share]
  say [format "%d hold buffers, %.1f um2 of %.1f um2 of standard cells (%s, under %s%% wanted)" \
    $hold_count $hold_area $cell_area $figure $most_pct]
  if {$share >= $most_pct} { fail $figure "of cell area in hold buffers, not under $most_pct%" }
  pass $figure
}

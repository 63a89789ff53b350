# Power of activity windows

source [file join [file dirname [info script]] common.tcl]

run_check power {
  set input [require_env CHECK_INPUT]
  set scope [require_env POWER_SCOPE]
  set windows [require_env POWER_WINDOWS]
  set out_dir [require_env CHECK_OUT]
  read_kit_views typ
  read_design $input
  read_sdc [require_file [require_env FUNC_SDC]]
  set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
  say [read_parasitics $spef $out_dir/typ.spef]

  foreach {window saif} $windows {
    read_saif -scope $scope [require_file $saif]

    # Count the pins that the window's activity reached
    report_activity_annotation > $out_dir/$window.annotation
    set channel [open $out_dir/$window.annotation]
    set annotation [read $channel]
    close $channel
    if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $annotation -> missing]} {
      fail - "no annotation counts for the $window window"
    }

    # Read the total of each group of the power report
    report_power -format json -digits 6 > $out_dir/$window.power.json
    set channel [open $out_dir/$window.power.json]
    set report [read $channel]
    close $channel
    set figures {}
    foreach group {Sequential Combinational Clock Macro Pad Total} {
      set pattern [string map [list GROUP $group] {"GROUP"\s*:\s*\{[^\}]*"total"\s*:\s*([-+.0-9eE]+)}]
      if {![regexp $pattern $report -> total]} {
        fail - "no $group total in the $window power report"
      }
      lappend figures $total
    }
    puts [format "WINDOW %s %s %d %d" $window [join $figures " "] $annotated $missing]
  }
  pass [expr {[llength $windows] / 2}]
}

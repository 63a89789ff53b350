# Clock report at each corner

source [file join [file dirname [info script]] common.tcl]

# Time each corner in a run of its own, because a pin's arrival is read for one corner at a time
proc run_corners {} {
  set tool [require_env CHECK_TOOL]
  set figures {}
  set problems {}
  foreach corner [require_env CHECK_CORNERS] {
    set ::env(CHECK_CORNER) $corner
    say "timing the $corner corner"
    set status [catch {exec {*}$tool -no_splash -exit [file normalize [info script]] 2>@1} output]
    set result ""
    foreach line [split $output \n] {
      if {[string match "$::check_name: *" $line]} { puts $line }
      if {[regexp {^CORNER (\S+) (\S+) (\S+) (\S+) (.*)$} $line -> name advance hold room verdict]} {
        set result [list $advance $hold $room $verdict]
      }
      if {[regexp {^FAIL \S+ \S+ (.*)$} $line -> reason]} { say "$corner run failed: $reason" }
    }
    if {$result eq ""} { fail - "the $corner run gave no result (exit $status)" }
    lassign $result advance hold room verdict
    dict set figures $corner [list $advance $hold $room]
    if {$verdict ne "ok"} { lappend problems "$corner: $verdict" }
  }
  set least_advance [tcl::mathfunc::min {*}[lmap pair [dict values $figures] { lindex $pair 0 }]]
  set least_hold [tcl::mathfunc::min {*}[lmap pair [dict values $figures] { lindex $pair 1 }]]
  set least_room [tcl::mathfunc::min {*}[lmap pair [dict values $figures] { lindex $pair 2 }]]
  set figure [format "%.3fns" $least_advance]
  say [format "least SRAM clock advance %.3f ns, least room to its window's edge %.3f ns, worst hold slack at SRAM pins %.3f ns" \
    $least_advance $least_room $least_hold]
  if {[llength $problems]} { fail $figure [join $problems "; "] }
  pass $figure
}

# Take the nominal arrival, midway between the early and late edges
proc arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc timing_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Worst slack of the paths that the options select
proc path_slack {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { fail - "no path $args" }
  get_property [lindex $ends 0] slack
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

# Find the clock sinks of a port and its widest clock net
proc clock_sinks {classes port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail - "no clock port $port" }
  set queue [list [$bterm getNet]]
  set seen {}
  set sinks {}
  set widest 0
  set repeaters 0
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set follow [is_repeater $classes $master]
      if {$follow} { incr repeaters }
      if {[dict exists $classes $master] && [dict get $classes $master kind] eq "gate" \
            && [[$iterm getMTerm] getName] eq [dict get $classes $master clock]} {
        set follow 1
      }
      if {!$follow} {
        lappend sinks $iterm
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  list $sinks $widest $repeaters
}

proc run_corner {corner} {
  global block classes
  set input [require_env CHECK_INPUT]
  set widest_allowed [require_env CLOCK_FANOUT_MOST]
  read_kit_views $corner
  set classes [read_cell_classes $::cell_liberty]
  read_design $input

  # Time the built tree with the functional constraints
  set ::clock_tree_built 1
  read_sdc [require_file [require_env FUNC_SDC]]
  set spef_variable CHECK_SPEF_[string toupper $corner]
  set spef [expr {[info exists ::env($spef_variable)] ? $::env($spef_variable) : ""}]
  say "$corner: [read_parasitics $spef [file join [require_env CHECK_OUT] $corner.spef]]"
  set problems {}

  # Find each clock's sinks, and see that a tree drives them
  set clock_of {}
  foreach port [require_env CHECK_CLOCKS] {
    lassign [clock_sinks $classes $port] sinks widest repeaters
    if {![llength $sinks]} { fail - "clock $port reaches no register" }
    if {$widest > $widest_allowed || $repeaters == 0} {
      lappend problems "no built tree on $port (a clock net drives $widest loads)"
    }
    set registers {}
    set macros {}
    foreach iterm $sinks {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        lappend macros $iterm
      } elseif {[dict exists $classes $master] && [dict get $classes $master kind] eq "flop"} {
        lappend registers $iterm
        dict set clock_of $inst $port
      }
    }
    set arrivals [lmap iterm $registers { arrival [timing_pin $iterm] }]
    if {![llength $arrivals]} { fail - "clock $port reaches no flip-flop" }
    say [format "%s: %s insertion delay %.3f to %.3f ns, mean %.3f, over %d flip-flops and %d SRAM clock pins, widest clock net %d loads" \
      $corner $port [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals] \
      [llength $registers] [llength $macros] $widest]
  }

  # Find the registers at the data ports
  set port_registers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [regexp {^(clk_|rst_|scan_|test_mode)} $name]} continue
    if {[$bterm getIoType] eq "INPUT"} {
      foreach pin [get_fanout -from [get_ports $name] -endpoints_only -flat] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[dict exists $clock_of $inst]} { dict set port_registers $inst 1 }
      }
    } else {
      foreach pin [get_fanin -to [get_ports $name] -startpoints_only -flat] {
        if {![get_property $pin is_register_clock]} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[dict exists $clock_of $inst]} { dict set port_registers $inst 1 }
      }
    }
  }
  if {![dict size $port_registers]} { fail - "no register found at the data ports" }
  foreach port [lsort -unique [dict values $clock_of]] {
    set arrivals {}
    foreach inst [dict keys $port_registers] {
      if {[dict get $clock_of $inst] ne $port} continue
      set master [[$inst getMaster] getName]
      lappend arrivals [arrival [timing_pin [$inst findITerm [dict get $classes $master clock]]]]
    }
    if {![llength $arrivals]} continue
    set average [mean $arrivals]
    set spread [tcl::mathfunc::max {*}[lmap value $arrivals { expr {abs($value - $average)} }]]
    say [format "%s: %s skew %.3f ns over %d port registers, at most %.3f ns from their mean %.3f" $corner $port \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] [llength $arrivals] $spread $average]
  }

  # Measure the clock advance of each SRAM and the window that its paths allow. The low edge is the
  # advance at which each launching flip-flop, wired straight to the pin, would just meet the pin's hold,
  # or at which the read through A_DOUT would just meet setup. The high edge is where setup on the enables
  # or hold after the read would be used up.
  set least_advance 1e9
  set least_room 1e9
  set worst_hold 1e9
  set srams 0
  set q_arrival {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr srams
    set clock_pin [$inst findITerm A_CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { fail - "[plain_name $inst] has no clock" }
    set launch {}
    set hold 1e9
    set enable_setup 1e9
    set direct 1e9
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {![regexp {^A_(ADDR|DIN|BM|MEN|WEN|REN)} $pin_name -> group] || [$iterm getNet] eq "NULL"} continue
      set pin [timing_pin $iterm]
      set slack [get_property $pin slack_min]
      if {$slack < 1e9} { set hold [expr {min($hold, $slack)}] }
      if {$group in {MEN WEN REN}} {
        set enable_setup [expr {min($enable_setup, [get_property $pin slack_max])}]
        continue
      }
      set required -1e9
      foreach edge {rise fall} {
        set edge_slack [get_property $pin slack_min_$edge]
        if {$edge_slack < 1e9} {
          set required [expr {max($required, [get_property $pin arrival_min_$edge] - $edge_slack)}]
        }
      }
      foreach start [get_fanin -to $pin -startpoints_only -flat] {
        if {![get_property $start is_register_clock]} continue
        set name [get_full_name $start]
        dict set launch $name [arrival $start]
        if {![dict exists $q_arrival $name]} {
          set earliest 1e9
          foreach output [get_pins -of_objects [get_cells -of_objects $start] -filter "direction == output"] {
            foreach edge {rise fall} { set earliest [expr {min($earliest, [get_property $output arrival_min_$edge])}] }
          }
          dict set q_arrival $name $earliest
        }
        if {$required > -1e9} { set direct [expr {min($direct, [dict get $q_arrival $name] - $required)}] }
      }
    }
    if {![dict size $launch]} { fail - "no register drives [plain_name $inst]" }
    if {$hold >= 1e9 || $direct >= 1e9} { fail - "no hold check at the pins of [plain_name $inst]" }
    if {$enable_setup >= 1e9} { fail - "no setup check at the enables of [plain_name $inst]" }
    set read_setup [path_slack -from [timing_pin $clock_pin] -path_delay max]
    set read_hold [path_slack -from [timing_pin $clock_pin] -path_delay min]
    set sram_arrival [arrival [timing_pin $clock_pin]]
    set launch_arrival [mean [dict values $launch]]
    set advance [expr {$launch_arrival - $sram_arrival}]
    set low [expr {$advance - min($direct, $read_setup)}]
    set high [expr {$advance + min($enable_setup, $read_hold)}]
    set room [expr {min($advance - $low, $high - $advance)}]
    say [format "%s: %-36s clock %.3f ns, %3d registers at %.3f ns, advance %.3f ns in %.3f to %.3f, hold slack %.3f ns" \
      $corner [plain_name $inst] $sram_arrival [dict size $launch] $launch_arrival $advance $low $high $hold]
    set least_advance [expr {min($least_advance, $advance)}]
    set least_room [expr {min($least_room, $room)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
    if {$room < 0.0} { lappend problems [format "the clock advance of %s lies outside its window" [plain_name $inst]] }
  }
  if {$srams == 0} { fail - "no SRAM in $input" }
  if {$least_advance <= 0.0} { lappend problems [format "an SRAM clock lags its registers by %.3f ns" [expr {-$least_advance}]] }
  if {$worst_hold < 0.0} { lappend problems [format "hold fails by %.3f ns at an SRAM pin" [expr {-$worst_hold}]] }
  set verdict [expr {[llength $problems] ? [join $problems ", "] : "ok"}]
  puts [format "CORNER %s %.3f %.3f %.3f %s" $corner $least_advance $worst_hold $least_room $verdict]
  exit 0
}

run_check clocks {
  if {[info exists ::env(CHECK_CORNER)] && $::env(CHECK_CORNER) ne ""} {
    run_corner $::env(CHECK_CORNER)
  }
  run_corners
}

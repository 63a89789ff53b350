# Clock report at each corner

source [file join [file dirname [info script]] common.tcl]

# Time each corner in a run of its own, because a pin's arrival is read for one corner at a time
proc run_corners {} {
  set tool [require_env CHECK_TOOL]
  set figures {}
  set problems {}
  set ports {}
  set gates {}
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
      if {[regexp {^PORTS (\S+) (\S+) (\S+) (\S+) (\d+)$} $line -> name clock average skew count]} {
        dict set ports $name $clock [list $average $skew $count]
      }
      if {[regexp {^GATES (\S+) (\S+) (\S+) (.*)$} $line -> name clock branch values]} {
        dict set gates $name $clock $branch $values
      }
      if {[regexp {^FAIL \S+ \S+ (.*)$} $line -> reason]} { say "$corner run failed: $reason" }
    }
    if {$result eq ""} { fail - "the $corner run gave no result (exit $status)" }
    lassign $result advance hold room verdict
    dict set figures $corner [list $advance $hold $room]
    if {$verdict ne "ok"} { lappend problems "$corner: $verdict" }
  }
  set problems [concat $problems [compare_reference $ports]]

  # Tabulate the arrival by clock gate
  set columns "%-6s %-9s %-11s %7s %8s %9s %7s %8s %9s %8s"
  say [format $columns corner clock branch gated mean_ns spread_ns ungated mean_ns spread_ns apart_ns]
  dict for {corner clocks} $gates {
    dict for {clock branches} $clocks {
      dict for {branch values} $branches { say [format $columns $corner $clock $branch {*}$values] }
    }
  }
  set least_advance [tcl::mathfunc::min {*}[lmap pair [dict values $figures] { lindex $pair 0 }]]
  set least_hold [tcl::mathfunc::min {*}[lmap pair [dict values $figures] { lindex $pair 1 }]]
  set least_room [tcl::mathfunc::min {*}[lmap pair [dict values $figures] { lindex $pair 2 }]]
  set figure [format "%.3fns" $least_advance]
  say [format "least SRAM clock advance %.3f ns, least room to its window's edge %.3f ns, worst hold slack at SRAM pins %.3f ns" \
    $least_advance $least_room $least_hold]

  # Only report the findings while a reference is written
  if {[info exists ::env(CLOCK_REFERENCE_WRITE)] && $::env(CLOCK_REFERENCE_WRITE) eq "1"} {
    foreach problem $problems { say "not judged while writing the reference: $problem" }
    pass reference
  }
  if {[llength $problems]} { fail $figure [join $problems "; "] }
  pass $figure
}

# Tell the parasitics of a corner: sign-off's, given as a SPEF, or those that the check extracts
proc parasitics_kind {corner} {
  set variable CHECK_SPEF_[string toupper $corner]
  expr {[info exists ::env($variable)] && $::env($variable) ne "" ? "signoff" : "extracted"}
}

proc parasitics_source {corner} {
  if {[parasitics_kind $corner] eq "extracted"} { return "parasitics extracted by the check" }
  file tail $::env(CHECK_SPEF_[string toupper $corner])
}

# Read the reference: a note and the figures of each kind of parasitics and corner
proc read_reference {path} {
  set notes {}
  set figures {}
  set in [open [require_file $path] r]
  set number 0
  while {[gets $in line] >= 0} {
    incr number
    if {[regexp {^# (signoff|extracted) (\S+): (.*)$} $line -> kind corner note]} {
      dict set notes $kind $corner $note
      continue
    }
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(signoff|extracted) (\S+) (\S+) ([-.0-9]+) ([.0-9]+) (\d+)$} $line -> kind corner clock average skew count]} {
      close $in
      fail - "$path:$number: line not understood"
    }
    dict set figures $kind $corner $clock [list $average $skew $count]
  }
  close $in
  list $notes $figures
}

# Write the arrival at the port registers as the reference of later releases. The figures of each corner go
# under the kind of parasitics that this run used, and those of the other kind are kept.
proc write_reference {path ports} {
  set notes {}
  set figures {}
  if {[file isfile $path]} { lassign [read_reference $path] notes figures }
  set input [require_env CHECK_INPUT]
  dict for {corner clocks} $ports {
    set kind [parasitics_kind $corner]
    dict set notes $kind $corner "[file tail [file dirname $input]]/[file tail $input] with [parasitics_source $corner]"
    dict set figures $kind $corner $clocks
  }
  set out [open $path w]
  puts $out "# [require_env CLOCK_REFERENCE_LABEL] clock arrival at the port registers"
  puts $out "# Written by make clock-reference (checks/clocks.tcl), with sign-off's parasitics and with those that the"
  puts $out "# check extracts, each compared only with a run on the same kind"
  foreach kind {signoff extracted} {
    if {![dict exists $notes $kind]} continue
    dict for {corner note} [dict get $notes $kind] { puts $out "# $kind $corner: $note" }
  }
  puts $out "# parasitics corner clock mean_ns spread_ns registers"
  foreach kind {signoff extracted} {
    if {![dict exists $figures $kind]} continue
    dict for {corner clocks} [dict get $figures $kind] {
      dict for {clock values} $clocks { puts $out "$kind $corner $clock [join $values { }]" }
    }
  }
  close $out
  say "reference written to $path"
}

# Hold the mean arrival at the port registers of each clock and corner to the reference on the same kind of
# parasitics, within a fixed tolerance plus a share of the reference mean, and the spread to no wider than the
# reference's. Both sides are compared at the 1 ps resolution of the reference file. A release that is not held
# to the reference gets the same lines, reported only.
proc compare_reference {ports} {
  set path [require_env CLOCK_REFERENCE]
  if {[info exists ::env(CLOCK_REFERENCE_WRITE)] && $::env(CLOCK_REFERENCE_WRITE) eq "1"} {
    write_reference $path $ports
  }
  set tolerance [require_env CLOCK_ARRIVAL_TOLERANCE_NS]
  set share [require_env CLOCK_ARRIVAL_SHARE_PCT]
  lassign [read_reference $path] notes reference

  set problems {}
  foreach corner [require_env CHECK_CORNERS] {
    set kind [parasitics_kind $corner]
    if {![dict exists $notes $kind $corner]} { fail - "no reference at $corner with $kind parasitics in $path" }
    say "$corner: this run with [parasitics_source $corner], against the reference from [dict get $notes $kind $corner]"
    foreach clock [require_env CHECK_CLOCKS] {
      if {![dict exists $ports $corner $clock]} { fail - "no port register arrival of $clock at $corner" }
      if {![dict exists $reference $kind $corner $clock]} {
        fail - "no reference arrival of $clock at $corner with $kind parasitics in $path"
      }
      lassign [dict get $ports $corner $clock] average skew count
      lassign [dict get $reference $kind $corner $clock] reference_average reference_skew reference_count
      set allowed [expr {$tolerance + $share / 100.0 * $reference_average}]
      set moved [expr {$average - $reference_average}]
      say [format "%s: %s port registers at mean %.3f ns against %.3f (%+.3f of %.3f allowed), spread %.3f ns against %.3f, %d registers against %d" \
        $corner $clock $average $reference_average $moved $allowed $skew $reference_skew $count $reference_count]
      if {abs($moved) > $allowed} {
        lappend problems [format "%s: %s mean arrival at the port registers moved %+.3f ns from the reference, over %.3f" \
          $corner $clock $moved $allowed]
      }
      if {$skew > $reference_skew} {
        lappend problems [format "%s: %s spread at the port registers %.3f ns, wider than the reference's %.3f" \
          $corner $clock $skew $reference_skew]
      }
    }
  }
  if {[require_env CLOCK_REFERENCE_JUDGED] ne "1"} {
    foreach problem $problems { say "reported, not judged: $problem" }
    return {}
  }
  return $problems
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

# Find the clock sinks of a port, the clock gates above each sink and the widest clock net
proc clock_sinks {classes port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail - "no clock port $port" }
  set queue [list [list [$bterm getNet] {}]]
  set seen {}
  set sinks {}
  set gates_above {}
  set widest 0
  set repeaters 0
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net gates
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
      set below $gates
      if {[dict exists $classes $master] && [dict get $classes $master kind] eq "gate" \
            && [[$iterm getMTerm] getName] eq [dict get $classes $master clock]} {
        set follow 1
        lappend below $inst
      }
      if {!$follow} {
        lappend sinks $iterm
        dict set gates_above $inst $gates
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [list [$output getNet] $below] }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  list $sinks $widest $repeaters $gates_above
}

# Tell the four coarse gates of the top level by name
proc coarse_gate {inst} {
  string match u_cg_* [plain_name $inst]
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
  set gate_bounds [require_env CLOCK_GATE_APART_NS]
  if {[catch {dict get $gate_bounds $corner} gate_apart_most] || ![string is double -strict $gate_apart_most]} {
    fail - "no bound for gated against ungated flip-flops at $corner in CLOCK_GATE_APART_NS"
  }
  set spef_variable CHECK_SPEF_[string toupper $corner]
  set spef [expr {[info exists ::env($spef_variable)] ? $::env($spef_variable) : ""}]
  say "$corner: [read_parasitics $spef [file join [require_env CHECK_OUT] $corner.spef]]"
  set problems {}

  # Find each clock's sinks, and see that a tree drives them
  set clock_of {}
  set gate_rows {}
  foreach port [require_env CHECK_CLOCKS] {
    lassign [clock_sinks $classes $port] sinks widest repeaters gates_above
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
    set arrivals {}
    set behind {}
    set branches {}
    foreach iterm $registers {
      set value [arrival [timing_pin $iterm]]
      lappend arrivals $value
      set branch $port
      set kind ungated
      foreach gate [dict get $gates_above [$iterm getInst]] {
        dict lappend behind $gate $value
        if {[coarse_gate $gate]} {
          set branch [lindex [split [plain_name $gate] .] 0]
        } else {
          set kind gated
        }
      }
      dict lappend branches [list $branch $kind] $value
    }
    if {![llength $arrivals]} { fail - "clock $port reaches no flip-flop" }
    say [format "%s: %s insertion delay %.3f to %.3f ns, mean %.3f, over %d flip-flops and %d SRAM clock pins, widest clock net %d loads" \
      $corner $port [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals] \
      [llength $registers] [llength $macros] $widest]

    # Spread of the flip-flops behind each clock gate
    set widest_range 0.0
    set widest_gate ""
    set fine_count 0
    dict for {gate values} $behind {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set kind [expr {[coarse_gate $gate] ? "coarse" : "fine"}]
      lappend gate_rows [list $port $kind [plain_name $gate] [[$gate getMaster] getName] [llength $values] $low $high [mean $values]]
      if {$kind eq "coarse"} {
        say [format "%s: %s coarse gate %s: %d flip-flops at %.3f to %.3f ns, range %.3f, mean %.3f" \
          $corner $port [plain_name $gate] [llength $values] $low $high [expr {$high - $low}] [mean $values]]
        continue
      }
      incr fine_count
      if {$high - $low >= $widest_range} {
        set widest_range [expr {$high - $low}]
        set widest_gate [plain_name $gate]
      }
    }
    if {$fine_count} {
      say [format "%s: %s %d fine gates, widest range %.3f ns behind %s" $corner $port $fine_count $widest_range $widest_gate]
    }

    # Compare the flip-flops behind fine gates with those behind leaf buffers, on each branch of a coarse gate
    # and on the port's own, because the branches need not share one insertion delay
    foreach branch [lsort -unique [lmap key [dict keys $branches] { lindex $key 0 }]] {
      set figures {}
      foreach kind {gated ungated} {
        if {[dict exists $branches [list $branch $kind]]} {
          set values [dict get $branches [list $branch $kind]]
          lappend figures [llength $values] [format %.3f [mean $values]] \
            [format %.3f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
        } else {
          lappend figures 0 - -
        }
      }
      lassign $figures gated_count gated_mean gated_spread ungated_count ungated_mean ungated_spread
      set apart -
      if {$gated_count && $ungated_count} { set apart [format %+.3f [expr {$gated_mean - $ungated_mean}]] }
      say [format "%s: %s branch %s: %d flip-flops behind fine gates at mean %s ns, spread %s, %d behind leaf buffers at mean %s ns, spread %s, apart %s of %.3f allowed" \
        $corner $port $branch $gated_count $gated_mean $gated_spread $ungated_count $ungated_mean $ungated_spread $apart $gate_apart_most]
      puts "GATES $corner $port $branch $figures $apart"
      if {$apart ne "-" && abs($apart) > $gate_apart_most} {
        lappend problems [format "%s flip-flops behind fine gates lie %s ns from those behind leaf buffers on the branch %s, over %.3f" \
          $port $apart $branch $gate_apart_most]
      }
    }
  }

  # Write the spread by gate
  set report_path [file join [require_env CHECK_OUT] gates_$corner.txt]
  set report [open $report_path w]
  puts $report [format "%-8s %-6s %-40s %-16s %6s %8s %8s %8s %8s" clock kind gate cell flops min_ns max_ns range_ns mean_ns]
  foreach row [lsort -index 0 [lsort -index 1 [lsort -index 2 $gate_rows]]] {
    lassign $row port kind name master count low high average
    puts $report [format "%-8s %-6s %-40s %-16s %6d %8.3f %8.3f %8.3f %8.3f" $port $kind $name $master $count $low $high \
      [expr {$high - $low}] $average]
  }
  close $report
  say "$corner: [llength $gate_rows] clock gates in $report_path"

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
    set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    say [format "%s: %s skew %.3f ns over %d port registers, at most %.3f ns from their mean %.3f" $corner $port \
      $skew [llength $arrivals] $spread $average]
    puts [format "PORTS %s %s %.3f %.3f %d" $corner $port $average $skew [llength $arrivals]]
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

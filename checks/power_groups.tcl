# Power by unit, clock gate and clock-tree level

source [file join [file dirname [info script]] common.tcl]

# Register groups that are named in the report, by instance name
set named_groups {
  "column heads" {u_resid_dec*.u_predict.heads\[*}
  "staging-queue entries" {u_corner_wr.g_queue\[*\].u_queue.entry_*}
  "window rings" {u_resid_dec*.u_window.ring\[*}
}

# Other groups behind a coarse gate alone are listed from this size on
set group_least_flops 101

proc coarse_gate {inst} {
  string match u_cg_* [plain_name $inst]
}

# Name the kind of a clock gate. The clock-tree step names each copy of a gate after it with _part_N, and a
# gate of the clock_gate wrapper is its u_icg cell. Synthesis names the gates that it infers itself.
proc gate_kind {inst} {
  set name [plain_name $inst]
  if {[coarse_gate $inst]} { return "coarse gates" }
  if {[regexp {_part_[0-9]+$} $name]} { return "gate copies" }
  if {[string match *.u_icg $name]} { return "RTL gates" }
  return "inferred gates"
}

proc timing_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Take the nominal arrival of one edge, midway between the early and late arrivals
proc arrival {pin edge} {
  set late [get_property $pin arrival_max_$edge]
  set early [get_property $pin arrival_min_$edge]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    fail - "no clock arrival at [get_full_name $pin]"
  }
  expr {($late + $early) / 2.0}
}

proc milliwatts {watts} { format %.3f [expr {$watts * 1e3}] }

# Name the row of a flip-flop or clock cell by the nearest gate above it
proc gate_row {domain port} {
  if {$domain eq ""} { return "$port, no gate" }
  if {[coarse_gate $domain]} { return "[plain_name $domain], no fine gate" }
  set above [lindex [dict get $::clock_cells $domain] 3]
  if {$above eq ""} { return "[gate_kind $domain] on $port" }
  return "[gate_kind $domain] under [plain_name $above]"
}

proc range_text {values} {
  if {![llength $values]} { return "-" }
  set low [format %.3f [tcl::mathfunc::min {*}$values]]
  set high [format %.3f [tcl::mathfunc::max {*}$values]]
  if {$low eq $high} { return $low }
  return "$low to $high"
}

# Write a table as aligned text: a header row, then rows
proc write_table {channel title header rows} {
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
  }
  puts $channel "\n$title\n"
  foreach row [linsert $rows 0 $header] {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-${width}s" $cell]
    }
    puts $channel [string trimright [join $cells "  "]]
  }
}

# Read a window's activity and see that it reaches every pin
proc read_activity {window saif} {
  read_saif -scope [require_env POWER_SCOPE] [require_file $saif]
  report_activity_annotation > $::out_dir/$window.annotation
  set channel [open $::out_dir/$window.annotation]
  set annotation [read $channel]
  close $channel
  if {![regexp -line {^unannotated\s+(\d+)} $annotation -> missing]} { fail - "no annotation counts for the $window window" }

  # The report leaves out the annotated count when no pin has activity
  if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated]} { set annotated 0 }
  set coverage [expr {100.0 * $annotated / max($annotated + $missing, 1)}]
  if {$coverage < 99.9} {
    fail - [format "only %.1f%% of pins have activity in the %s window, so %s was not traced on this netlist" $coverage $window $saif]
  }
  return $coverage
}

# Take the power of every instance in a window. The standard-cell total must match the idle-power check's on
# the same activity within 1%.
proc window_power {window saif} {
  set coverage [read_activity $window $saif]
  set scene [sta::cmd_scene]
  foreach inst $::instances {
    set ::power($window,$inst) [lindex [sta::instance_power $::sta_of($inst) $scene] 3]
  }

  # Design totals come as internal, switching, leakage and total of the design, registers, logic, clock tree and macros
  set ::design_power($window) [sta::design_power $scene]
  set cells [expr {[lindex $::design_power($window) 3] - [lindex $::design_power($window) 19]}]
  set reference [dict get $::reference_cells $window]
  set apart [expr {100.0 * abs($cells - $reference) / max($reference, 1e-12)}]
  say [format "%s window: %s, %.1f%% of pins annotated, standard cells %s mW against %s mW from the idle-power check (%.2f%% apart)" \
    $window [file tail $saif] $coverage [milliwatts $cells] [milliwatts $reference] $apart]
  if {$apart > 1.0} {
    fail [format %smW [milliwatts $cells]] "in the $window window against [milliwatts $reference] mW from the idle-power check, more than 1% apart"
  }
}

# Read the idle-power check's power log: the design that it read and each window's standard-cell power
proc read_reference {path} {
  set channel [open [require_file $path]]
  set text [read $channel]
  close $channel
  if {![regexp -line {^power: (?:layout|netlist) (\S+): (\d+) instances$} $text -> design count]} {
    fail - "$path names no design"
  }
  set cells {}
  set pattern {^WINDOW (\w+) (?:[-+.0-9eE]+ ){3}([-+.0-9eE]+) [-+.0-9eE]+ ([-+.0-9eE]+) \d+ \d+$}
  foreach {-> window macro total} [regexp -all -inline -line $pattern $text] {
    dict set cells $window [expr {$total - $macro}]
  }
  foreach window {load idle} {
    if {![dict exists $cells $window]} { fail - "$path holds no power of the $window window" }
  }
  list $design $count $cells
}

run_check power-groups {
  set input [require_env CHECK_INPUT]
  set netlist [require_file [require_env POWER_NETLIST]]
  set load_saif [require_file [require_env POWER_LOAD_SAIF]]
  set idle_saif [require_file [require_env POWER_IDLE_SAIF]]
  set out_dir [require_env CHECK_OUT]
  file mkdir $out_dir
  lassign [read_reference [require_env POWER_REFERENCE]] reference_design reference_count reference_cells
  read_kit_views typ
  set classes [read_cell_classes $cell_liberty]
  read_design $input

  # Refuse activity that the idle-power check made on another design
  if {$reference_count != [llength [$block getInsts]]} {
    fail - "the activity was made on $reference_design with $reference_count instances, not on $input with [llength [$block getInsts]]"
  }
  say "activity made by the idle-power check on $reference_design, [milliwatts [dict get $reference_cells load]] mW full load,\
    [milliwatts [dict get $reference_cells idle]] mW idle"

  # Hold the netlist to the layout, pin by pin. Bus connections of the SRAMs are passed over.
  if {$design_kind eq "layout"} {
    set listed {}
    array unset connections
    set name ""
    set channel [open $netlist]
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*(sg13g2_\w+|RM_\w+)\s+\\?(\S+)\s*\(} $line -> master name]} { dict set listed $name $master }
      if {$name eq ""} continue
      foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*\\?([^\s(){},]+)\s*\)} $line] {
        set connections($name/$pin) $net
      }
      if {[string match "*);*" $line]} { set name "" }
    }
    close $channel
    set differ 0
    set compared 0
    set connected 0
    foreach inst [$block getInsts] {
      set name [plain_name $inst]
      if {![dict exists $listed $name] || [dict get $listed $name] ne [[$inst getMaster] getName]} { incr differ }
      foreach iterm [$inst getITerms] {
        if {[set net [$iterm getNet]] eq "NULL" || [$net isSpecial]} continue
        incr connected
        set key $name/[[$iterm getMTerm] getName]
        if {![info exists connections($key)]} continue
        incr compared
        if {$connections($key) ne [plain_name $net]} { incr differ }
      }
    }
    array unset connections
    if {$differ || [dict size $listed] != [llength [$block getInsts]] || $compared < 0.9 * $connected} {
      fail - "netlist $netlist and layout $input differ: $differ cells or pins unmatched, [dict size $listed] netlist cells,\
        $compared of $connected layout pins compared"
    }
    say "netlist $netlist holds the same [dict size $listed] cells and $compared pin connections"
  }
  read_sdc [require_file [require_env FUNC_SDC]]
  set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
  say [read_parasitics $spef $out_dir/typ.spef]

  # Match the layout's instances to the timer's
  foreach cell [get_cells *] {
    set sta_cell([get_full_name $cell]) $cell
  }
  set instances [$block getInsts]
  foreach inst $instances {
    set name [plain_name $inst]
    if {![info exists sta_cell($name)]} { fail - "no timing instance for $name" }
    set sta_of($inst) $sta_cell($name)
  }
  array unset sta_cell

  # Walk the clock tree from each clock port
  set clock_ports [require_env POWER_CLOCKS]
  set clock_cells {}
  set sinks {}
  set macro_clock_pins {}
  set loads_of {}
  foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail - "no clock port $port" }
    set queue [list [list [$bterm getNet] $port 0 "" 0]]
    while {[llength $queue]} {
      set queue [lassign $queue item]
      lassign $item net parent depth domain inverted
      dict set loads_of $parent [expr {[llength [$net getITerms]] - ($parent eq $port ? 0 : 1)}]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
          lappend macro_clock_pins [list $iterm $parent $port $depth $inverted]
          continue
        }
        if {![dict exists $classes $master]} { fail - "clock net [$net getName] reaches $master, which no Liberty cell describes" }
        set kind [dict get $classes $master kind]
        if {$kind eq "flop" && $pin eq [dict get $classes $master clock]} {
          dict set sinks $inst [list $parent $port $depth $domain $inverted]
          continue
        }
        if {$kind eq "gate" && $pin eq [dict get $classes $master clock]} {
          set below_domain $inst
          set below_inverted $inverted
        } elseif {[is_repeater $classes $master]} {
          set below_domain $domain
          set below_inverted [expr {$inverted ^ [string match "*!*" [dict get $classes $master function]]}]
        } else {
          fail - "clock net [$net getName] drives pin $pin of [plain_name $inst], neither a clock pin nor a repeater"
        }
        dict set clock_cells $inst [list $parent $port [expr {$depth + 1}] $domain $below_inverted]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $inst [expr {$depth + 1}] $below_domain $below_inverted]
          }
        }
      }
    }
  }
  set gates {}
  set coarse_gates {}
  foreach inst [dict keys $clock_cells] {
    if {[dict get $classes [[$inst getMaster] getName] kind] ne "gate"} continue
    lappend gates $inst
    if {[coarse_gate $inst]} { lappend coarse_gates $inst }
  }
  if {![dict size $sinks] || ![llength $gates] || ![llength $coarse_gates]} {
    fail - "the clock tree holds [dict size $sinks] flip-flops, [llength $gates] clock gates and [llength $coarse_gates] coarse gates"
  }
  say "[dict size $clock_cells] clock cells, [llength $gates] clock gates ([llength $coarse_gates] coarse), [dict size $sinks] clocked flip-flops, [llength $macro_clock_pins] SRAM clock pins"

  # Sort every instance into register, clock tree, logic or macro
  foreach inst $instances {
    set master [[$inst getMaster] getName]
    if {[dict exists $clock_cells $inst]} {
      set class($inst) clock
    } elseif {[[$inst getMaster] isBlock]} {
      set class($inst) macro
    } elseif {[dict exists $classes $master] && [dict get $classes $master kind] eq "flop"} {
      set class($inst) register
    } else {
      set class($inst) logic
    }
  }

  # Give a clock cell the unit of the flip-flops behind it, when they all share one
  foreach inst $instances {
    if {[regexp {^([^.]+)\.} [plain_name $inst] -> unit] && ![dict exists $clock_cells $inst]} { set unit_of($inst) $unit }
  }
  set units_behind {}
  dict for {flop sink} $sinks {
    set unit [expr {[info exists unit_of($flop)] ? $unit_of($flop) : "(top level)"}]
    set cell [lindex $sink 0]
    while {[dict exists $clock_cells $cell]} {
      dict set units_behind $cell $unit 1
      set cell [lindex [dict get $clock_cells $cell] 0]
    }
  }
  foreach cell [dict keys $clock_cells] {
    set units [expr {[dict exists $units_behind $cell] ? [dict keys [dict get $units_behind $cell]] : {}}]
    set unit_of($cell) [expr {[llength $units] == 1 ? [lindex $units 0] : "(shared clock tree)"}]
  }

  # Give every other cell the unit of the nearest unit cell that it drives, else of the nearest that drives it
  set queue {}
  foreach inst $instances {
    if {[info exists unit_of($inst)] && $unit_of($inst) ne "(shared clock tree)"} { lappend queue $inst }
  }
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        set driver [driver_iterm $net]
        if {$driver eq ""} continue
        set source [$driver getInst]
        if {[info exists unit_of($source)]} continue
        set unit_of($source) $unit_of($inst)
        lappend next $source
      }
    }
    set queue $next
  }
  set queue [array names unit_of]
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        foreach load [$net getITerms] {
          set target [$load getInst]
          if {[info exists unit_of($target)]} continue
          set unit_of($target) $unit_of($inst)
          lappend next $target
        }
      }
    }
    set queue $next
  }
  set top_cells 0
  foreach inst $instances {
    if {![info exists unit_of($inst)]} {
      set unit_of($inst) "(top level)"
      incr top_cells
    }
  }
  say "units given to every cell, $top_cells cells outside any unit (fillers, spares and ties among them)"

  # Take the power of both windows with ideal clocks, as the idle-power check does
  window_power load $load_saif
  set scene [sta::cmd_scene]

  # Read each gate's enable duty, and the share of cycles in which its output clock runs
  set clock_period {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_period [get_full_name $source] [get_property $clock period]
    }
  }
  foreach gate $gates {
    set output_pin [timing_pin [$gate findITerm GCLK]]
    lassign [get_property $output_pin activity] density duty origin
    if {$origin ne "saif"} { fail - "no activity on [get_full_name $output_pin] ($origin)" }
    set gate_duty($gate) [lindex [get_property [timing_pin [$gate findITerm GATE]] activity] 1]
    set period [dict get $clock_period [lindex [dict get $clock_cells $gate] 1]]
    set open_share($gate) [expr {$density * $period * 1e-9 / 2.0}]
  }

  # Find the share of cycles in which each flip-flop with a hold multiplexer loads
  foreach inst $instances {
    if {$class($inst) ne "register"} continue
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
    }
    set data_pin [$inst findITerm D]
    if {$data_pin eq "NULL" || [set data [$data_pin getNet]] eq "NULL" || [set driver [driver_iterm $data]] eq ""} continue
    set mux [$driver getInst]
    if {![string match sg13g2_mux2_* [[$mux getMaster] getName]]} continue
    set select [lindex [get_property [timing_pin [$mux findITerm S]] activity] 1]
    if {[[$mux findITerm A0] getNet] in $outputs} {
      set load_share($inst) $select
    } elseif {[[$mux findITerm A1] getNet] in $outputs} {
      set load_share($inst) [expr {1.0 - $select}]
    } else {
      continue
    }
    set hold_mux($inst) $mux
  }
  say "[array size load_share] flip-flops hold through a multiplexer"
  window_power idle $idle_saif

  # Check the split against the power report's own groups
  foreach window {load idle} {
    foreach group {register clock logic macro} { set sum($window,$group) 0.0 }
    foreach inst $instances {
      set sum($window,$class($inst)) [expr {$sum($window,$class($inst)) + $power($window,$inst)}]
    }
    set reported [dict create register [lindex $design_power($window) 7] logic [lindex $design_power($window) 11] \
      clock [lindex $design_power($window) 15] macro [lindex $design_power($window) 19]]
    set cells($window) [expr {[lindex $design_power($window) 3] - [lindex $design_power($window) 19]}]
    foreach group {register clock logic macro} {
      set apart [expr {abs($sum($window,$group) - [dict get $reported $group])}]
      if {$apart > 0.005 * $cells($window)} {
        fail - [format "%s window: %s power %.3f mW against %.3f mW in the power report's group" \
          $window $group [expr {$sum($window,$group) * 1e3}] [expr {[dict get $reported $group] * 1e3}]]
      }
    }
    say [format "%s window: standard cells %s mW (registers %s, clock tree %s, logic %s), macros %s mW" $window \
      [milliwatts $cells($window)] [milliwatts $sum($window,register)] [milliwatts $sum($window,clock)] \
      [milliwatts $sum($window,logic)] [milliwatts $sum($window,macro)]]
  }

  # Hold every data pin of the flip-flops still, so that their internal power is the clock pin's alone. The
  # power tool adds a clock pin's table without a state condition to the table of the matching state, so a
  # flip-flop that keeps its value is counted at about twice the cell's clock-pin energy.
  read_activity load $load_saif
  set still {}
  foreach inst $instances {
    if {$class($inst) ne "register"} continue
    set clock_pin [dict get $classes [[$inst getMaster] getName] clock]
    foreach iterm [$inst getITerms] {
      if {!([$iterm isInputSignal] || [$iterm isOutputSignal]) || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getMTerm] getName] eq $clock_pin} continue
      set pin [timing_pin $iterm]
      dict lappend still [format %.2f [lindex [get_property $pin activity] 1]] $pin
    }
  }
  dict for {duty pins} $still {
    set_power_activity -pins $pins -density 0 -duty $duty
  }
  set clocked_flops 0
  set clock_pin_sum 0.0
  set cycle_energy_sum 0.0
  foreach inst $instances {
    if {$class($inst) ne "register"} continue
    set clock_pin_power($inst) [lindex [sta::instance_power $sta_of($inst) $scene] 0]
    set clock_pin_sum [expr {$clock_pin_sum + $clock_pin_power($inst)}]
    set clock_density [lindex [get_property [timing_pin [$inst findITerm [dict get $classes [[$inst getMaster] getName] clock]]] activity] 0]
    if {[dict exists $sinks $inst]} {
      set period [dict get $clock_period [lindex [dict get $sinks $inst] 1]]
      set clocked_share($inst) [expr {$clock_density * $period * 1e-9 / 2.0}]
    }
    if {$clock_density > 0} {
      incr clocked_flops
      set cycle_energy_sum [expr {$cycle_energy_sum + $clock_pin_power($inst) / ($clock_density / 2.0)}]
    }
  }
  set cycle_energy [expr {$clocked_flops ? $cycle_energy_sum / $clocked_flops * 1e12 : 0.0}]
  say [format "clock pins of all flip-flops: %s mW in the full-load window, %d flip-flops clocked, %.4f pJ a clocked cycle on average" \
    [milliwatts $clock_pin_sum] $clocked_flops $cycle_energy]
  if {$clocked_flops == 0} { fail - "no flip-flop is clocked in the full-load window" }

  # Add up the power behind each clock gate, directly and through the gates below it
  foreach gate $gates {
    foreach key {flops_direct flops_all flop_direct flop_all tree_direct tree_all} {
      set behind($gate,$key) 0
    }
  }
  dict for {flop sink} $sinks {
    set domain [lindex $sink 3]
    if {$domain ne ""} {
      incr behind($domain,flops_direct)
      set behind($domain,flop_direct) [expr {$behind($domain,flop_direct) + $power(load,$flop)}]
    }
    set cell [lindex $sink 0]
    while {[dict exists $clock_cells $cell]} {
      if {[info exists behind($cell,flops_all)]} {
        incr behind($cell,flops_all)
        set behind($cell,flop_all) [expr {$behind($cell,flop_all) + $power(load,$flop)}]
      }
      set cell [lindex [dict get $clock_cells $cell] 0]
    }
  }
  dict for {inst row} $clock_cells {
    set domain [expr {[info exists behind($inst,tree_direct)] ? $inst : [lindex $row 3]}]
    if {$domain ne ""} { set behind($domain,tree_direct) [expr {$behind($domain,tree_direct) + $power(load,$inst)}] }
    set cell $inst
    while {[dict exists $clock_cells $cell]} {
      if {[info exists behind($cell,tree_all)]} { set behind($cell,tree_all) [expr {$behind($cell,tree_all) + $power(load,$inst)}] }
      set cell [lindex [dict get $clock_cells $cell] 0]
    }
  }

  # Share each leaf's power among the clock pins that it drives
  dict for {flop sink} $sinks {
    set leaf [lindex $sink 0]
    set leaf_share($flop) [expr {[dict exists $clock_cells $leaf] ? $power(load,$leaf) / [dict get $loads_of $leaf] : 0.0}]
  }

  # Sort the flip-flops into register groups
  foreach flop [dict keys $sinks] {
    set name [plain_name $flop]
    set group [regsub -all {[0-9]+} [regsub {\$_[A-Z0-9_]+$} $name ""] "*"]
    foreach {title pattern} $named_groups {
      if {[string match $pattern $name]} { set group $title }
    }
    dict lappend members $group $flop
  }
  set group_rows {}
  set group_names {}
  foreach {title pattern} $named_groups {
    if {![dict exists $members $title]} { fail - "no flip-flop matches the $title ($pattern)" }
    lappend group_names $title
  }
  dict for {group flops} $members {
    if {$group in $group_names || [llength $flops] < $group_least_flops} continue
    set coarse_only 1
    foreach flop $flops {
      set domain [lindex [dict get $sinks $flop] 3]
      if {$domain eq "" || ![coarse_gate $domain]} { set coarse_only 0 }
    }
    if {$coarse_only} { lappend group_names $group }
  }
  set totals [dict create flops 0 clock_pin 0.0 leaf 0.0 mux 0.0 unloaded 0.0]
  foreach group $group_names {
    set count 0
    set pin_sum 0.0
    set flop_sum 0.0
    set leaf_sum 0.0
    set mux_sum 0.0
    set sources {}
    set leaves {}
    set group_gates {}
    set clocked_sum 0.0
    set held 0
    set load_sum 0.0
    set unloaded_sum 0.0
    foreach flop [dict get $members $group] {
      lassign [dict get $sinks $flop] leaf port depth domain
      incr count
      dict set sources [gate_row $domain $port] 1
      dict set leaves $leaf 1
      if {$domain ne "" && ![coarse_gate $domain]} { dict set group_gates $domain 1 }
      if {[info exists clocked_share($flop)]} { set clocked_sum [expr {$clocked_sum + $clocked_share($flop)}] }
      set pin_sum [expr {$pin_sum + $clock_pin_power($flop)}]
      set flop_sum [expr {$flop_sum + $power(load,$flop)}]
      set leaf_sum [expr {$leaf_sum + $leaf_share($flop)}]
      if {[info exists hold_mux($flop)]} {
        incr held
        set mux_sum [expr {$mux_sum + $power(load,$hold_mux($flop))}]
        set load_sum [expr {$load_sum + $load_share($flop)}]
        set unloaded_sum [expr {$unloaded_sum + (1.0 - $load_share($flop)) * ($clock_pin_power($flop) + $leaf_share($flop))}]
      }
    }
    set load_text -
    if {$held} { set load_text [format %.4f [expr {$load_sum / $held}]] }
    set clocked_text [format %.4f [expr {$clocked_sum / $count}]]
    lappend group_rows [list $group $count [join [dict keys $sources] ", "] [dict size $leaves] [dict size $group_gates] $clocked_text \
      [milliwatts $pin_sum] [milliwatts $leaf_sum] [milliwatts $flop_sum] $held [milliwatts $mux_sum] $load_text [milliwatts $unloaded_sum]]
    if {[dict exists $named_groups $group]} {
      foreach {key value} [list flops $count clock_pin $pin_sum leaf $leaf_sum mux $mux_sum unloaded $unloaded_sum] {
        dict set totals $key [expr {[dict get $totals $key] + $value}]
      }
    }
    say [format "%s: %d flip-flops, %d fine gates, clocked in %s of cycles, clock pins %s mW, leaf tree %s mW, loads in %s of cycles" \
      $group $count [dict size $group_gates] $clocked_text [milliwatts $pin_sum] [milliwatts $leaf_sum] $load_text]
  }

  # Sum flip-flops, gates and tree by the nearest gate above them
  set source_rows {}
  set row_names {}
  set row_flops {}
  set row_gates {}
  set row_tree {}
  dict for {flop sink} $sinks {
    lassign $sink leaf port depth domain
    set row [gate_row $domain $port]
    dict lappend row_flops $row $flop
    if {$row ni $row_names} { lappend row_names $row }
  }
  dict for {inst cell} $clock_cells {
    lassign $cell parent port depth domain
    if {$inst in $gates} {
      set row [gate_row $inst $port]
      dict lappend row_gates $row $inst
    } else {
      set row [gate_row $domain $port]
      dict lappend row_tree $row $inst
    }
    if {$row ni $row_names} { lappend row_names $row }
  }
  foreach key {flops gates tree idle} { set source_total($key) 0.0 }
  foreach row $row_names {
    foreach key {flops gates tree} {
      set members_of($key) [expr {[dict exists [set row_$key] $row] ? [dict get [set row_$key] $row] : {}}]
    }
    foreach window {load idle} {
      foreach key {flops gates tree} {
        set row_sum($window,$key) 0.0
        foreach inst $members_of($key) { set row_sum($window,$key) [expr {$row_sum($window,$key) + $power($window,$inst)}] }
      }
    }
    set pin_sum 0.0
    foreach flop $members_of(flops) { set pin_sum [expr {$pin_sum + $clock_pin_power($flop)}] }
    set duties {}
    set opens {}
    foreach gate $members_of(gates) {
      lappend duties $gate_duty($gate)
      lappend opens $open_share($gate)
    }
    foreach key {flops gates tree} {
      set source_total($key) [expr {$source_total($key) + $row_sum(load,$key)}]
      set source_total(idle) [expr {$source_total(idle) + $row_sum(idle,$key)}]
    }
    lappend source_rows [list $row [llength $members_of(gates)] [llength $members_of(flops)] [range_text $duties] \
      [range_text $opens] [milliwatts $pin_sum] [milliwatts $row_sum(load,flops)] [milliwatts $row_sum(load,gates)] \
      [milliwatts $row_sum(load,tree)] [milliwatts [expr {$row_sum(load,flops) + $row_sum(load,gates) + $row_sum(load,tree)}]] \
      [milliwatts [expr {$row_sum(idle,flops) + $row_sum(idle,gates) + $row_sum(idle,tree)}]]]
    say [format "%s: %d gates, %d flip-flops, enable duty %s, %s mW at full load" $row [llength $members_of(gates)] \
      [llength $members_of(flops)] [range_text $duties] [lindex $source_rows end end-1]]
  }
  set source_rows [lsort -real -decreasing -index end-1 $source_rows]
  set gate_tree_sum [expr {$source_total(gates) + $source_total(tree)}]
  if {abs($gate_tree_sum - $sum(load,clock)) > 1e-9 + 1e-6 * $sum(load,clock)} {
    fail - "gates and tree by source add up to [milliwatts $gate_tree_sum] mW, not the clock tree's [milliwatts $sum(load,clock)] mW"
  }
  lappend source_rows [list total [llength $gates] [dict size $sinks] - - [milliwatts $clock_pin_sum] [milliwatts $source_total(flops)] \
    [milliwatts $source_total(gates)] [milliwatts $source_total(tree)] [milliwatts [expr {$source_total(flops) + $gate_tree_sum}]] \
    [milliwatts $source_total(idle)]]
  set unclocked 0
  set unclocked_sum 0.0
  foreach inst $instances {
    if {$class($inst) ne "register" || [dict exists $sinks $inst]} continue
    incr unclocked
    set unclocked_sum [expr {$unclocked_sum + $power(load,$inst)}]
  }
  say [format "%d flip-flops without a clock (spares), %s mW" $unclocked [milliwatts $unclocked_sum]]

  # List every clock gate for the gate list
  set gate_rows {}
  foreach gate $gates {
    lassign [dict get $clock_cells $gate] parent port depth domain
    set kind [dict get {"coarse gates" coarse "RTL gates" RTL "inferred gates" inferred "gate copies" copy} [gate_kind $gate]]
    lappend gate_rows [list [plain_name $gate] $kind $port $depth \
      [expr {$domain eq "" ? "-" : [plain_name $domain]}] $behind($gate,flops_direct) $behind($gate,flops_all) \
      [format %.3f $gate_duty($gate)] [format %.3f $open_share($gate)] [format %.2f [expr {$power(load,$gate) * 1e6}]] \
      [format %.2f [expr {$power(idle,$gate) * 1e6}]] [milliwatts $behind($gate,flop_direct)] [milliwatts $behind($gate,tree_direct)] \
      [milliwatts [expr {$behind($gate,flop_all) + $behind($gate,tree_all)}]]]
  }
  set gate_rows [lsort -real -decreasing -index end $gate_rows]

  # Sum the gates by kind, each with the registers and tree down to the next gate
  set kind_rows {}
  set kind_total 0.0
  set kind_count 0
  foreach kind {"coarse gates" "RTL gates" "inferred gates" "gate copies"} {
    set kind_gates {}
    foreach gate $gates {
      if {[gate_kind $gate] eq $kind} { lappend kind_gates $gate }
    }
    if {![llength $kind_gates]} continue
    set kind_flops 0
    set duties {}
    set open_sum 0.0
    foreach key {gate_load gate_idle registers tree} { set kind_sum($key) 0.0 }
    foreach gate $kind_gates {
      incr kind_flops $behind($gate,flops_direct)
      lappend duties $gate_duty($gate)
      set open_sum [expr {$open_sum + $open_share($gate) * $behind($gate,flops_direct)}]
      set kind_sum(gate_load) [expr {$kind_sum(gate_load) + $power(load,$gate)}]
      set kind_sum(gate_idle) [expr {$kind_sum(gate_idle) + $power(idle,$gate)}]
      set kind_sum(registers) [expr {$kind_sum(registers) + $behind($gate,flop_direct)}]
      set kind_sum(tree) [expr {$kind_sum(tree) + $behind($gate,tree_direct) - $power(load,$gate)}]
    }
    set kind_total [expr {$kind_total + $kind_sum(gate_load)}]
    incr kind_count [llength $kind_gates]
    set open_text [expr {$kind_flops ? [format %.4f [expr {$open_sum / $kind_flops}]] : "-"}]
    lappend kind_rows [list $kind [llength $kind_gates] $kind_flops [format %.1f [expr {double($kind_flops) / [llength $kind_gates]}]] \
      [range_text $duties] $open_text [milliwatts $kind_sum(gate_load)] [milliwatts $kind_sum(gate_idle)] \
      [milliwatts $kind_sum(registers)] [milliwatts $kind_sum(tree)] \
      [milliwatts [expr {$kind_sum(gate_load) + $kind_sum(registers) + $kind_sum(tree)}]]]
    say [format "%s: %d gates, %d flip-flops, enable duty %s, gates %s mW at full load, %s mW idle" $kind [llength $kind_gates] $kind_flops \
      [range_text $duties] [milliwatts $kind_sum(gate_load)] [milliwatts $kind_sum(gate_idle)]]
  }
  if {$kind_count != [llength $gates] || abs($kind_total - $source_total(gates)) > 1e-9 + 1e-6 * $source_total(gates)} {
    fail - "the gates by kind count $kind_count gates and [milliwatts $kind_total] mW, not [llength $gates] and [milliwatts $source_total(gates)] mW"
  }

  # Sum power by unit and class
  foreach inst $instances {
    set unit $unit_of($inst)
    dict set unit_names $unit 1
    foreach window {load idle} {
      set key $window,$unit,$class($inst)
      set unit_sum($key) [expr {([info exists unit_sum($key)] ? $unit_sum($key) : 0.0) + $power($window,$inst)}]
    }
  }
  set unit_rows {}
  foreach unit [dict keys $unit_names] {
    set row [list $unit]
    foreach window {load idle} {
      set total($window) 0.0
      foreach group {register clock logic} {
        set value [expr {[info exists unit_sum($window,$unit,$group)] ? $unit_sum($window,$unit,$group) : 0.0}]
        if {$window eq "load"} { lappend row [milliwatts $value] }
        set total($window) [expr {$total($window) + $value}]
      }
    }
    foreach window {load idle} {
      lappend row [milliwatts $total($window)] [format %.1f [expr {100.0 * $total($window) / $cells($window)}]]
    }
    lappend unit_rows $row
  }
  set unit_rows [lsort -real -decreasing -index 4 $unit_rows]
  lappend unit_rows [list total [milliwatts $sum(load,register)] [milliwatts $sum(load,clock)] [milliwatts $sum(load,logic)] \
    [milliwatts $cells(load)] 100.0 [milliwatts $cells(idle)] 100.0]

  # Sort the clock cells by what they drive: gates, leaves of flip-flops, cells ahead of gates, the rest
  foreach inst [dict keys $clock_cells] { set drives($inst) {} }
  foreach gate $gates { set is_gate($gate) 1 }
  dict for {flop sink} $sinks {
    set leaf [lindex $sink 0]
    if {[dict exists $clock_cells $leaf]} { dict set drives($leaf) flop 1 }
  }
  dict for {inst cell} $clock_cells {
    set parent [lindex $cell 0]
    if {[dict exists $clock_cells $parent] && [info exists is_gate($inst)]} { dict set drives($parent) gate 1 }
  }
  set role_names {"clock gates" "leaf repeaters" "repeaters ahead of gates" "other repeaters"}
  foreach role $role_names {
    set role_count($role) 0
    foreach window {load idle} { set role_power($role,$window) 0.0 }
  }
  foreach inst [dict keys $clock_cells] {
    if {[info exists is_gate($inst)]} {
      set role "clock gates"
    } elseif {[dict exists $drives($inst) flop]} {
      set role "leaf repeaters"
    } elseif {[dict exists $drives($inst) gate]} {
      set role "repeaters ahead of gates"
    } else {
      set role "other repeaters"
    }
    incr role_count($role)
    foreach window {load idle} { set role_power($role,$window) [expr {$role_power($role,$window) + $power($window,$inst)}] }
  }
  set role_rows {}
  set role_total 0.0
  foreach role $role_names {
    lappend role_rows [list $role $role_count($role) [milliwatts $role_power($role,load)] [milliwatts $role_power($role,idle)]]
    set role_total [expr {$role_total + $role_power($role,load)}]
    say [format "%s: %d cells, %s mW at full load, %s mW idle" $role $role_count($role) \
      [milliwatts $role_power($role,load)] [milliwatts $role_power($role,idle)]]
  }
  if {abs($role_total - $sum(load,clock)) > 1e-9 + 1e-6 * $sum(load,clock)} {
    fail - "the clock tree by role adds up to [milliwatts $role_total] mW, not [milliwatts $sum(load,clock)] mW"
  }

  # Time the built tree for the clock tree by level, and take the total with its clock slews
  set_propagated_clock [all_clocks]
  read_activity propagated $load_saif
  set propagated_cells [expr {[lindex [sta::design_power $scene] 3] - [lindex [sta::design_power $scene] 19]}]
  say [format "load window with propagated clock slews: standard cells %s mW" [milliwatts $propagated_cells]]
  dict for {inst row} $clock_cells {
    lassign $row parent port depth domain inverted
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output [timing_pin $iterm] }
    }
    set key $port,$depth
    lappend level_arrivals($key) [arrival $output [expr {$inverted ? "fall" : "rise"}]]
    set kind [expr {[dict get $classes [[$inst getMaster] getName] kind] eq "gate" ? "gates" : "repeaters"}]
    dict incr level_kinds($key) $kind
    foreach window {load idle} {
      set level_power($key,$window) [expr {([info exists level_power($key,$window)] ? $level_power($key,$window) : 0.0) + $power($window,$inst)}]
    }
  }
  dict for {flop sink} $sinks {
    lassign $sink leaf port depth domain inverted
    lappend sink_arrivals($port,$depth) [arrival [timing_pin [$flop findITerm [dict get $classes [[$flop getMaster] getName] clock]]] \
      [expr {$inverted ? "fall" : "rise"}]]
  }
  foreach item $macro_clock_pins {
    lassign $item iterm parent port depth inverted
    lappend macro_arrivals($port,$depth) [arrival [timing_pin $iterm] [expr {$inverted ? "fall" : "rise"}]]
  }
  set level_rows {}
  foreach port $clock_ports {
    set depth 1
    while {[info exists level_arrivals($port,$depth)]} {
      set key $port,$depth
      set repeaters [expr {[dict exists $level_kinds($key) repeaters] ? [dict get $level_kinds($key) repeaters] : 0}]
      set level_gates [expr {[dict exists $level_kinds($key) gates] ? [dict get $level_kinds($key) gates] : 0}]
      if {![info exists sink_arrivals($key)]} { set sink_arrivals($key) {} }
      if {![info exists macro_arrivals($key)]} { set macro_arrivals($key) {} }
      lappend level_rows [list $port $depth $repeaters $level_gates [milliwatts $level_power($key,load)] [milliwatts $level_power($key,idle)] \
        [range_text $level_arrivals($key)] [llength $sink_arrivals($key)] [range_text $sink_arrivals($key)] \
        [llength $macro_arrivals($key)] [range_text $macro_arrivals($key)]]
      incr depth
    }
    if {$depth == 1} { fail - "no clock cell on $port" }
  }
  set level_total 0.0
  foreach row $level_rows { set level_total [expr {$level_total + [lindex $row 4] / 1e3}] }
  if {abs($level_total - $sum(load,clock)) > 1e-6 + 0.001 * $sum(load,clock)} {
    fail - "the clock tree by level adds up to [milliwatts $level_total] mW, not [milliwatts $sum(load,clock)] mW"
  }

  # Write the report
  set report [file join $out_dir power_groups.rpt]
  set channel [open $report w]
  puts $channel "Power by unit, clock gate and clock-tree level of [file normalize $input], typical corner"
  puts $channel "Activity: load [file normalize $load_saif], idle [file normalize $idle_saif]"
  puts $channel "Parasitics: [expr {$spef eq {} ? {extracted here from the routed wires} : [file normalize $spef]}]"
  puts $channel "Power in mW with ideal clocks, as the idle-power check computes it, whose standard-cell totals these equal:"
  puts $channel "[milliwatts $cells(load)] mW against [milliwatts [dict get $reference_cells load]] mW at full load,\
    [milliwatts $cells(idle)] mW against [milliwatts [dict get $reference_cells idle]] mW idle."
  puts $channel "With propagated clock slews the full-load window's standard-cell power is [milliwatts $propagated_cells] mW."
  set split_rows {}
  foreach window {load idle} {
    lappend split_rows [list $window [milliwatts $sum($window,register)] [milliwatts $sum($window,clock)] [milliwatts $sum($window,logic)] \
      [milliwatts $cells($window)] [milliwatts $sum($window,macro)]]
  }
  write_table $channel "Standard-cell power by window" {window registers clock_tree logic standard_cells macros} $split_rows
  write_table $channel "Power by top unit (clock cells go to the unit of all the flip-flops that they drive)" \
    {unit registers clock_tree logic load_total load_% idle_total idle_%} $unit_rows
  write_table $channel "Flip-flops by the nearest clock gate above them (tree = clock cells between that gate and the next)" \
    {source gates flops enable_duty open_cycles clock_pins registers gates_mW tree load_total idle_total} $source_rows
  write_table $channel "Clock gates by kind (flops and power down to the next gate; open_cycles weighted by flip-flops)" \
    {kind gates flops flops_per_gate enable_duty open_cycles gates_load gates_idle registers tree load_total} $kind_rows
  puts $channel [format "\nThe %d clocked flip-flops spend %s mW in their clock pins, %.4f pJ a clocked cycle on average." \
    $clocked_flops [milliwatts $clock_pin_sum] $cycle_energy]
  write_table $channel "Register groups, full-load window (named groups, then groups of $group_least_flops or more behind a coarse gate alone)" \
    {group flops source leaves fine_gates clocked clock_pins leaf_tree registers hold_muxes muxes_mW load_share without_load} $group_rows
  puts $channel "\nclocked is the mean share of cycles in which a flip-flop's clock pin runs, leaf_tree each flip-flop's share of"
  puts $channel "its leaf cell and net (its gate, where a gate drives it), load_share the mean share of cycles in which a"
  puts $channel "flip-flop with a hold multiplexer loads, and without_load the clock-pin and leaf power of those flip-flops in"
  puts $channel "the cycles without a load."
  puts $channel [format "The named groups hold %d flip-flops, %s mW of clock pins, %s mW of leaf tree and %s mW of hold multiplexers;\
    %s mW of clock pins and leaf tree is spent in cycles without a load." [dict get $totals flops] [milliwatts [dict get $totals clock_pin]] \
    [milliwatts [dict get $totals leaf]] [milliwatts [dict get $totals mux]] [milliwatts [dict get $totals unloaded]]]
  write_table $channel "Clock tree by role (a repeater that drives a flip-flop is a leaf)" {role cells load_mW idle_mW} $role_rows
  write_table $channel "Clock tree by level (level 1 follows the port; arrival in ns at typical with propagated clocks)" \
    {clock level repeaters gates load_mW idle_mW output_arrival flops flop_clock_arrival srams sram_clock_arrival} $level_rows
  close $channel
  say "report written to $report"

  # Write the gate list
  set gate_list [file join $out_dir clock_gates.rpt]
  set channel [open $gate_list w]
  puts $channel "Clock gates of [file normalize $input], full-load window, typical corner"
  write_table $channel "Every clock gate (gate power in uW, others in mW; direct = down to the next gate)" \
    {gate kind clock level above flops_direct flops_all enable_duty open_cycles load_uW idle_uW registers_direct tree_direct behind_all} \
    $gate_rows
  close $channel
  say "gate list written to $gate_list"
  pass [format "%smW full load, %smW idle, equal to the idle-power check's" [milliwatts $cells(load)] [milliwatts $cells(idle)]]
}

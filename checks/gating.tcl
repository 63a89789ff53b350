# Share of flip-flops behind clock gates

source [file join [file dirname [info script]] common.tcl]

run_check gating {
  set input [require_env CHECK_INPUT]
  set least_pct [require_env GATING_LEAST_PCT]
  read_kit_views typ
  set classes [read_cell_classes $cell_liberty]
  read_design $input

  # Trace a clock net back to a clock gate or a port, once for each net
  proc clock_source {classes net} {
    if {[dict exists $::sources $net]} { return [dict get $::sources $net] }
    set source [list none [$net getName]]
    if {[llength [$net getBTerms]]} {
      set source [list port [[lindex [$net getBTerms] 0] getName]]
    } elseif {[set driver [driver_iterm $net]] ne ""} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $classes $master] && [dict get $classes $master kind] eq "gate"} {
        set source [list gate [plain_name $inst]]
      } elseif {[string match sg13g2_tie* $master]} {
        set source [list tied [plain_name $inst]]
      } elseif {[is_repeater $classes $master]} {
        set input [[$inst findITerm [lindex [dict get $classes $master inputs] 0]] getNet]
        if {$input ne "NULL"} { set source [clock_source $classes $input] }
      } else {
        set source [list other "$master [plain_name $inst]"]
      }
    }
    dict set ::sources $net $source
    return $source
  }
  set sources {}

  # Trace every flip-flop
  set flops 0
  set gated 0
  set ungated {}
  set gates {}
  set spares 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $classes $master] || [dict get $classes $master kind] ne "flop"} continue
    set clock_net [[$inst findITerm [dict get $classes $master clock]] getNet]
    if {$clock_net eq "NULL"} { fail - "clock pin of [plain_name $inst] is not connected" }
    lassign [clock_source $classes $clock_net] kind source

    # Leave out spare flip-flops, whose clock is tied off until a metal fix uses them
    if {$kind eq "tied"} {
      incr spares
      continue
    }
    incr flops
    switch $kind {
      gate {
        incr gated
        dict incr gates $source
      }
      port { dict lappend ungated $source [plain_name $inst] }
      default { fail - "clock of [plain_name $inst] comes from no gate or port: $source" }
    }
  }
  if {$flops == 0} { fail - "no flip-flops in $input" }

  # Report by clock source
  say "$gated flip-flops behind [dict size $gates] clock gates, $spares spare flip-flops with a tied clock left out"
  dict for {port names} $ungated {
    say "[llength $names] flip-flops straight on $port, such as [join [lrange $names 0 2] ", "]"
  }
  set share [expr {100.0 * $gated / $flops}]
  set figure [format "%.1f%%" $share]
  say "$gated of $flops flip-flops gated ($figure, at least $least_pct% wanted)"
  if {$share < $least_pct} { fail $figure "of flip-flops gated, under $least_pct%" }
  pass $figure
}

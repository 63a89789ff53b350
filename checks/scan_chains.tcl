# Scan chains of a netlist, for the shift simulation

source [file join [file dirname [info script]] common.tcl]

run_check scan-chains {
  set input [require_env CHECK_INPUT]
  set out_dir [require_env CHECK_OUT]
  file mkdir $out_dir
  read_kit_views typ
  set classes [read_cell_classes $cell_liberty]
  read_design $input

  # Find the scan flip-flops
  set scan_flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $classes $master]} continue
    set class [dict get $classes $master]
    if {[dict get $class kind] eq "flop" && "SCD" in [dict get $class inputs] && "SCE" in [dict get $class inputs]} {
      dict set scan_flops $inst 1
    }
  }
  if {![dict size $scan_flops]} { fail - "no scan flip-flops in $input" }
  say "[dict size $scan_flops] scan flip-flops"

  # Find the shift inputs and scan outputs that a net reaches, with the inversions on the way
  proc chain_loads {classes net} {
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
      set queue [lassign $queue entry]
      lassign $entry net inversions
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found [list port $bterm $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD" && [dict exists $::scan_flops $inst]} {
          lappend found [list flop $inst $inversions]
        } elseif {[is_repeater $classes $master]} {
          set output [[$inst findITerm [dict get $classes $master outputs]] getNet]
          set inverting [string match !* [string map {( "" " " ""} [dict get $classes $master function]]]
          if {$output ne "NULL"} { lappend queue [list $output [expr {$inversions + $inverting}]] }
        }
      }
    }
    return $found
  }

  # Walk each chain from its input port to its output port
  set plusargs {}
  set chained 0
  foreach {chain clock} $scan_chains {
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} { fail - "no scan_in or scan_out port for chain $chain" }
    set net [$in_term getNet]
    set length 0
    set inversions 0
    set ended 0
    while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
      set loads [chain_loads $classes $net]
      if {[llength $loads] != 1} {
        fail - "chain $chain forks or stops at net [$net getName] after $length flip-flops ([llength $loads] shift loads)"
      }
      lassign [lindex $loads 0] kind object steps
      incr inversions $steps
      if {$kind eq "port"} {
        if {$object ne $out_term} { fail - "chain $chain ends at [$object getName]" }
        set ended 1
        break
      }
      incr length

      # Follow the flip-flop output that carries the chain
      set master [[$object getMaster] getName]
      set next {}
      foreach pin [dict get $classes $master outputs] {
        set output [[$object findITerm $pin] getNet]
        if {$output ne "NULL" && [llength [chain_loads $classes $output]]} { lappend next $pin $output }
      }
      if {[llength $next] != 2} { fail - "chain $chain leaves [plain_name $object] on [expr {[llength $next] / 2}] outputs" }
      lassign $next pin net
      if {$pin ne [lindex [dict get $classes $master outputs] 0]} { incr inversions }
    }
    if {!$ended || $length == 0} { fail - "chain $chain does not reach scan_out\[$chain\]" }
    say "chain $chain on $clock: $length flip-flops, [expr {$inversions % 2 ? "inverting" : "not inverting"}]"
    lappend plusargs "+chain_length_$chain=$length" "+chain_invert_$chain=[expr {$inversions % 2}]"
    incr chained $length
  }
  if {$chained != [dict size $scan_flops]} {
    fail $chained "of [dict size $scan_flops] scan flip-flops on the chains"
  }

  # Write the netlist and the chain lengths
  set netlist $input
  if {$design_kind eq "layout"} {
    set netlist $out_dir/netlist.v
    write_verilog $netlist
    say "netlist written to $netlist"
  }
  set channel [open $out_dir/chains.f w]
  puts $channel [file normalize $netlist]
  puts $channel [join $plusargs \n]
  close $channel
  pass "$chained"
}

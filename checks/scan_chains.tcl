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

  # Find the scan-enable nets, from the port through buffers and inverter pairs. Repair has split the tree
  # with inverters, so only the nets of the port's own polarity count.
  set enable_port [$block findBTerm $scan_enable_port]
  if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} { fail - "no $scan_enable_port port" }
  set enable_tree {}
  set queue [list [list [$enable_port getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {[dict exists $enable_tree $net]} continue
    dict set enable_tree $net $inverted
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {![is_repeater $classes $master]} continue
      set output [[[$iterm getInst] findITerm [dict get $classes $master outputs]] getNet]
      set inverting [string match *!* [dict get $classes $master function]]
      if {$output ne "NULL"} { lappend queue [list $output [expr {$inverted ^ $inverting}]] }
    }
  }
  set enable_nets [dict filter $enable_tree value 0]
  set enables 0
  dict for {inst flag} $scan_flops {
    set net [[$inst findITerm SCE] getNet]
    if {$net ne "NULL" && [dict exists $enable_nets $net]} { incr enables }
  }
  say "[dict size $enable_nets] scan-enable nets reach $enables of [dict size $scan_flops] shift enables"

  # Tell a two-input multiplexer that passes A1 while S is high
  proc is_scan_mux {classes master} {
    if {![dict exists $classes $master]} { return 0 }
    set class [dict get $classes $master]
    expr {[lsort [dict get $class inputs]] eq {A0 A1 S} && [llength [dict get $class outputs]] == 1
      && [string map {" " ""} [dict get $class function]] in {(!S*A0)+(S*A1) (S*A1)+(!S*A0)}}
  }

  # Find the shift inputs and scan outputs that a net reaches, with the inversions on the way. A plain
  # flip-flop is a shift load only behind a multiplexer that the scan-enable nets switch to A1.
  proc chain_loads {classes net} {
    set found {}
    set queue [list [list $net 0 0]]
    set seen {}
    while {[llength $queue]} {
      set queue [lassign $queue entry]
      lassign $entry net inversions muxed
      if {[dict exists $seen $net,$muxed]} continue
      dict set seen $net,$muxed 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found [list port $bterm $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" && [dict exists $::scan_flops $inst]} {
          lappend found [list flop $inst $inversions]
        } elseif {$muxed && $pin eq "D" && [dict exists $classes $master]
                  && [dict get $classes $master kind] eq "flop" && "SCD" ni [dict get $classes $master inputs]} {
          lappend found [list muxed $inst $inversions]
        } elseif {[is_repeater $classes $master]} {
          set output [[$inst findITerm [dict get $classes $master outputs]] getNet]
          set inverting [string match !* [string map {( "" " " ""} [dict get $classes $master function]]]
          if {$output ne "NULL"} { lappend queue [list $output [expr {$inversions + $inverting}] $muxed] }
        } elseif {!$muxed && $pin eq "A1" && [is_scan_mux $classes $master]} {
          set select [[$inst findITerm S] getNet]
          set output [[$inst findITerm [dict get $classes $master outputs]] getNet]
          if {$select ne "NULL" && [dict exists $::enable_nets $select] && $output ne "NULL"} {
            lappend queue [list $output $inversions 1]
          }
        }
      }
    }
    return $found
  }

  # Walk each chain from its input port to its output port
  set plusargs {}
  set chained 0
  set scan_chained 0
  foreach {chain clock} $scan_chains {
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} { fail - "no scan_in or scan_out port for chain $chain" }
    set net [$in_term getNet]
    set length 0
    set muxed 0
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
      if {$kind eq "muxed"} { incr muxed }

      # Follow the flip-flop output that carries the chain
      set master [[$object getMaster] getName]
      set next {}
      foreach pin [dict get $classes $master outputs] {
        set output [[$object findITerm $pin] getNet]
        if {$output ne "NULL" && [llength [chain_loads $classes $output]]} { lappend next $pin $output }
      }
      if {![llength $next]} {
        fail - "chain $chain stops at [plain_name $object], whose output reaches no shift input, switched scan multiplexer or scan output"
      }
      if {[llength $next] != 2} { fail - "chain $chain leaves [plain_name $object] on [expr {[llength $next] / 2}] outputs" }
      lassign $next pin net
      if {$pin ne [lindex [dict get $classes $master outputs] 0]} { incr inversions }
    }
    if {!$ended || $length == 0} { fail - "chain $chain does not reach scan_out\[$chain\]" }
    set behind [expr {$muxed ? " ($muxed behind a scan multiplexer)" : ""}]
    say "chain $chain on $clock: $length flip-flops$behind, [expr {$inversions % 2 ? "inverting" : "not inverting"}]"
    lappend plusargs "+chain_length_$chain=$length" "+chain_invert_$chain=[expr {$inversions % 2}]"
    incr chained $length
    incr scan_chained [expr {$length - $muxed}]
  }
  if {$scan_chained != [dict size $scan_flops]} {
    fail $scan_chained "of [dict size $scan_flops] scan flip-flops on the chains"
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

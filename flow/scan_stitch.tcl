# Scan chains by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values [dict create {*}$scan_pairs]]
set band_height 60.0

source $flow_dir/trace.tcl

# Sort the scan flip-flops by clock
set domain {}
set members {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} { error "scan: [$inst getName] reaches no clock port" }
  dict set domain $inst $port
  dict lappend members $port $inst
}

# Keep each synchronizer's second stage right behind its first, so that no chain ends on a first stage.
# A first stage takes another clock's register or a constant, and feeds one flip-flop of its own clock.
set second_of {}
set is_second {}
dict for {inst port} $domain {
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} continue
  set source [source_inst $data]
  if {$source eq ""} continue
  set foreign [expr {[dict exists $domain $source] && [dict get $domain $source] ne $port}]
  set constant [string match *tie* [[$source getMaster] getName]]
  if {!$foreign && !$constant} continue
  set readers {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set reader [$iterm getInst]
    if {$reader eq $inst || [$iterm isOutputSignal]} continue
    lappend readers $reader
  }
  set second [lindex $readers 0]
  if {[llength $readers] == 1 && [dict exists $domain $second] && [dict get $domain $second] eq $port} {
    dict set second_of $inst $second
    dict set is_second $second 1
    puts "scan: [$inst getName] keeps [$second getName] behind it"
  }
}

# Order flip-flops along bands that turn at each edge
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($::band_height * $::dbu))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc net_of_port {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# End each chain on a flip-flop that the reset clears, so that scan_out is known after reset in every mode
proc has_reset {inst} {
  if {[dict exists $::second_of $inst] || [dict exists $::is_second $inst]} { return 0 }
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL"} { return 0 }
  set net [$pin getNet]
  if {$net eq "NULL"} { return 0 }
  set source [source_inst $net]
  expr {$source ne "" && ![string match *tie* [[$source getMaster] getName]]}
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Cut each clock's order into its chains
set tie_nets {}
set stitched 0
foreach port [lsort -unique [dict values $domain]] {
  set chains {}
  foreach {chain clock} $scan_chains {
    if {$clock eq $port} { lappend chains $chain }
  }
  if {![llength $chains]} { error "scan: no chain for clock $port" }
  set order {}
  foreach inst [serpentine [dict get $members $port]] {
    if {[dict exists $is_second $inst]} continue
    lappend order $inst
    if {[dict exists $second_of $inst]} { lappend order [dict get $second_of $inst] }
  }
  set count [llength $order]
  set start 0
  set segments {}
  foreach chain $chains {
    set index [lsearch $chains $chain]
    set stop [expr {($index + 1) * $count / [llength $chains]}]
    if {[dict exists $second_of [lindex $order [expr {$stop - 1}]]]} { incr stop }
    lappend segments [lrange $order $start [expr {$stop - 1}]]
    set start $stop
  }

  # Move the last reset flip-flop of each chain to its end
  set ends {}
  for {set k 0} {$k < [llength $segments]} {incr k} {
    set segment [lindex $segments $k]
    set end ""
    for {set at [expr {[llength $segment] - 1}]} {$at >= 0} {incr at -1} {
      if {[has_reset [lindex $segment $at]]} {
        set end [lindex $segment $at]
        lset segments $k [concat [lreplace $segment $at $at] [list $end]]
        break
      }
    }
    lappend ends $end
  }

  # Borrow the nearest spare reset flip-flop for a chain that has none, from a chain that has more than one
  for {set k 0} {$k < [llength $segments]} {incr k} {
    if {[lindex $ends $k] ne ""} continue
    set last [lindex $segments $k end]
    set best ""
    foreach other [lsearch -all -not -exact $ends ""] {
      foreach inst [lrange [lindex $segments $other] 0 end-1] {
        if {![has_reset $inst]} continue
        if {$best eq "" || [distance $inst $last] < [distance $best $last]} {
          set best $inst
          set from $other
        }
      }
    }
    if {$best eq ""} { error "scan: no flip-flop with a reset to end chain [lindex $chains $k] on" }
    set donor [lindex $segments $from]
    lset segments $from [lreplace $donor [lsearch -exact $donor $best] [lsearch -exact $donor $best]]
    lset segments $k [concat [lindex $segments $k] [list $best]]
    lset ends $k $best
    puts "scan: chain [lindex $chains $k] ends on [$best getName], taken from chain [lindex $chains $from]"
  }

  # Wire the chains
  foreach chain $chains segment $segments {
    set previous [net_of_port "scan_in\[$chain\]"]
    foreach flop $segment {
      set shift_in [$flop findITerm SCD]
      $shift_in disconnect
      $shift_in connect $previous
      set previous [[$flop findITerm Q] getNet]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
      $scan_out disconnect
      lappend tie_nets $tied
    }
    $scan_out connect $previous
    puts "scan: chain $chain on $port holds [llength $segment] flip-flops"
    incr stitched [llength $segment]
  }
}
puts "scan: $stitched flip-flops stitched, [dict size $second_of] synchronizer pairs kept together"

# Remove the ties that held the scan outputs low
foreach net [lsort -unique $tie_nets] {
  if {[llength [$net getBTerms]] > 0} continue
  set loads 0
  foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
  if {$loads > 0} continue
  foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
  odb::dbNet_destroy $net
}

# Netlist tracing

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::clock_gate_cell} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]
}

# Find the input port behind a pin through buffers and inverters, with the count of inversions
proc input_port {iterm} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    foreach bterm [$net getBTerms] { return [list [$bterm getName] $inversions] }
    set driver [driver_inst $net]
    if {$driver eq "" || ![is_repeater $driver]} break
    if {[string match *inv* [[$driver getMaster] getName]]} { incr inversions }
    set iterm [$driver findITerm A]
  }
  return [list "" $inversions]
}

# Find the scan inputs and scan outputs that a net reaches through buffers and inverters
proc chain_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $inst]} {
        lappend queue [[output_iterm $inst] getNet]
      }
    }
  }
  return $found
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 1 }
  regexp {^sg13g2_(s?df|slgcp|lgcp|dl)} [$master getName]
}

# Find the cell behind a net through buffers and inverters, or nothing for a port
proc source_inst {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_inst $net]
    if {$driver eq "" || ![is_repeater $driver]} { return $driver }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

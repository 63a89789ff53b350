# Common procs of the checks

set checks_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $checks_dir]
source $project_dir/flow/settings.tcl

proc say {text} {
  puts "$::check_name: $text"
}

proc pass {figure} {
  puts "PASS $::check_name $figure"
  exit 0
}

proc fail {figure reason} {
  puts "FAIL $::check_name $figure $reason"
  exit 1
}

# Run a check body. Any Tcl or tool error in it ends as a failure, never as a pass.
proc run_check {name body} {
  set ::check_name $name
  if {[catch {uplevel #0 $body} message options]} {
    set first [lindex [split $message \n] 0]
    puts stderr [dict get $options -errorinfo]
    fail - "did not run: $first"
  }
  fail - "ended without a result"
}

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail - "no $name given" }
  return $::env($name)
}

proc require_file {path} {
  if {![file isfile $path]} { fail - "missing file $path" }
  return $path
}

proc um {value} { expr {double($value) / $::dbu} }
proc plain_name {object} { string map {\\ ""} [$object getName] }

# Read the kit views of one corner. The whole cell library is read, so that a cell outside the approved
# list can still be named.
proc read_kit_views {corner} {
  global kit_ref sram_masters corners
  set found 0
  foreach {name cell_suffix macro_suffix} $corners {
    if {$name ne $corner} continue
    set found 1
    read_lef [require_file $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
    read_lef [require_file $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
    foreach master $sram_masters {
      read_lef [require_file $kit_ref/sg13g2_sram/lef/$master.lef]
    }
    set ::cell_liberty [require_file $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib]
    read_liberty $::cell_liberty
    foreach master $sram_masters {
      read_liberty [require_file $kit_ref/sg13g2_sram/lib/${master}_$macro_suffix.lib]
    }
  }
  if {!$found} { fail - "no corner $corner in the flow settings" }
  say "views of the $corner corner read"
}

# Read a netlist or a layout
proc read_design {path} {
  require_file $path
  if {[string match *.def $path]} {
    read_def $path
    set ::design_kind layout
  } elseif {[regexp {\.s?v$} $path]} {
    read_verilog $path
    link_design $::design_top
    set ::design_kind netlist
  } else {
    fail - "$path is neither a DEF nor a Verilog netlist"
  }
  set ::block [ord::get_db_block]
  if {$::block eq "NULL"} { fail - "$path holds no design" }
  set ::dbu [$::block getDbUnitsPerMicron]
  say "$::design_kind $path: [llength [$::block getInsts]] instances"
}

# Classify the Liberty cells by kind, inputs, clock pin and output function
proc read_cell_classes {path} {
  set channel [open $path r]
  set classes {}
  set depth 0
  set cell ""
  set pin ""
  while {[gets $channel line] >= 0} {
    if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
      dict set classes $cell [dict create kind logic inputs {} outputs {} clock "" function ""]
    }
    if {$cell ne ""} {
      if {$depth == 2} { regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin }
      if {[regexp {^\s*latch\s*\(} $line]} {
        dict set classes $cell kind latch
      } elseif {[regexp {^\s*(statetable\s*\(|clock_gating_integrated_cell)} $line]} {
        if {[dict get $classes $cell kind] ne "latch"} { dict set classes $cell kind gate }
      } elseif {[regexp {^\s*ff\s*\(} $line] && [dict get $classes $cell kind] eq "logic"} {
        dict set classes $cell kind flop
      }
      if {$pin ne "" && $depth == 3} {
        if {[regexp {^\s*direction\s*:\s*"?(\w+)"?} $line -> direction]} {
          if {$direction in {input output}} {
            dict set classes $cell ${direction}s [concat [dict get $classes $cell ${direction}s] $pin]
          }
        }
        if {[regexp {^\s*clock\s*:\s*true} $line]} { dict set classes $cell clock $pin }
        if {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} { dict set classes $cell function $function }
      }
    }
    set bare [regsub -all {"[^"]*"} $line ""]
    incr depth [expr {[regexp -all {\{} $bare] - [regexp -all {\}} $bare]}]
    if {$depth <= 2} { set pin "" }
    if {$depth <= 1} { set cell "" }
  }
  close $channel
  if {$depth != 0} { fail - "$path: braces do not balance" }
  if {[dict size $classes] < 60} { fail - "$path: only [dict size $classes] cells read" }
  return $classes
}

# Tell buffers and inverters
proc is_repeater {classes master} {
  if {![dict exists $classes $master]} { return 0 }
  set class [dict get $classes $master]
  if {[dict get $class kind] ne "logic" || [llength [dict get $class inputs]] != 1} { return 0 }
  set input [lindex [dict get $class inputs] 0]
  expr {[string map {" " ""} [dict get $class function]] in [list $input "!$input" "($input)" "(!$input)" "!($input)"]}
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Find the buffers, inverters and clock gates that the clock ports reach
proc clock_network {classes ports} {
  set members {}
  set queue {}
  foreach port $ports {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail - "no clock port $port" }
    lappend queue [$bterm getNet]
  }
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![dict exists $classes $master]} continue
      set class [dict get $classes $master]
      set follow 0
      if {[is_repeater $classes $master]} {
        set follow 1
      } elseif {[dict get $class kind] eq "gate" && [[$iterm getMTerm] getName] eq [dict get $class clock]} {
        set follow 1
      }
      if {!$follow} continue
      dict set members $inst 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return $members
}

# Read parasitics from a given SPEF, else extract them from a fully routed layout, else estimate them from
# placement. An extraction is written to a SPEF and read back, because some timers keep their estimates
# until a SPEF is read.
proc read_parasitics {spef scratch} {
  if {$spef ne ""} {
    read_spef [require_file $spef]
    return "parasitics from $spef"
  }
  if {$::design_kind ne "layout"} { return "no parasitics, pin loads only" }
  source [require_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
  set routed 0
  set unrouted 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted } else { incr routed }
  }
  if {!$routed || $unrouted} {
    estimate_parasitics -placement
    return "parasitics estimated from placement, $unrouted of [expr {$routed + $unrouted}] nets without wires"
  }
  extract_parasitics -ext_model_file [require_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules]
  file mkdir [file dirname $scratch]
  write_spef $scratch
  read_spef $scratch
  return "parasitics extracted from the routed wires"
}

# Approved kit views

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out_dir [lindex $argv 0]
file mkdir $out_dir

proc fail {message} {
  puts "setup: FAIL $message"
  exit 1
}

# Drop every Liberty cell group named in removed, counting braces outside strings
proc strip_liberty {source target removed} {
  set in [open $source r]
  set out [open $target w]
  set depth 0
  set skip_depth -1
  set found {}
  set kept {}
  while {[gets $in line] >= 0} {
    if {$skip_depth < 0 && [regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
      if {$name in $removed} {
        lappend found $name
        set skip_depth $depth
      } else {
        lappend kept $name
      }
    }
    set bare [regsub -all {"[^"]*"} $line ""]
    set opened [regexp -all {\{} $bare]
    set closed [regexp -all {\}} $bare]
    if {$skip_depth < 0} {
      puts $out $line
    }
    incr depth [expr {$opened - $closed}]
    if {$skip_depth >= 0 && $depth <= $skip_depth} {
      set skip_depth -1
    }
  }
  close $in
  close $out
  if {$depth != 0} { fail "$source: braces do not balance" }
  return [list $found $kept]
}

# Drop every LEF macro named in removed
proc strip_lef {source target removed} {
  set in [open $source r]
  set out [open $target w]
  set skipping ""
  set found {}
  set kept {}
  while {[gets $in line] >= 0} {
    if {$skipping eq "" && [regexp {^MACRO\s+(\S+)} $line -> name]} {
      if {$name in $removed} {
        lappend found $name
        set skipping $name
        continue
      }
      lappend kept $name
    }
    if {$skipping ne ""} {
      if {[regexp "^END\\s+$skipping\\s*\$" $line]} { set skipping "" }
      continue
    }
    puts $out $line
  }
  close $in
  close $out
  if {$skipping ne ""} { fail "$source: macro $skipping has no end" }
  return [list $found $kept]
}

proc require_all {what found removed kept} {
  foreach cell $removed {
    if {$cell ni $found} { fail "$what: $cell is not in the kit view, so the list is stale" }
  }
  if {[llength $kept] < 60} { fail "$what: only [llength $kept] cells left" }
  puts "setup: $what: removed [llength $found], kept [llength $kept]"
}

# Write the Liberty of each corner
foreach {corner cell_suffix macro_suffix} $corners {
  set source $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib
  set target $out_dir/sg13g2_stdcell_$cell_suffix.lib
  lassign [strip_liberty $source $target $removed_cells] found kept
  require_all [file tail $target] $found $removed_cells $kept
  foreach cell [concat $clock_tree_cells $clock_gate_cell] {
    if {$cell ni $kept} { fail "$target lacks $cell" }
  }
}

# Write the cell LEF
set source $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set target $out_dir/sg13g2_stdcell.lef
lassign [strip_lef $source $target $removed_cells] found kept
require_all [file tail $target] $found $removed_cells $kept

# Copy the technology LEF so that every tool reads the same file
file copy -force $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef $out_dir/sg13g2_tech.lef
puts "setup: done in $out_dir"

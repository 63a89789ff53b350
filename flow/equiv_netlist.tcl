# Netlist without scan outputs for the equivalence check

source [file join [file dirname [info script]] views.tcl]
if {[info exists ::env(INPUT_DEF)]} {
  read_def $::env(INPUT_DEF)
} else {
  read_verilog $::env(INPUT_NETLIST)
  link_design $design_top
}

# Drop the scan outputs, which the RTL ties low and the chains drive after stitching
set dropped 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr dropped
  }
}
if {$dropped != 8} { error "equiv: expected 8 scan outputs, found $dropped" }

write_verilog $::env(NETLIST)
puts "equiv: wrote $::env(NETLIST) without $dropped scan outputs"

# Karst-DLY final views

source [file join [file dirname [info script]] views.tcl]
set ::clock_tree_built 1
load_stage $::env(INPUT_DEF)

# Check the routed design once more
connect_supplies
check_placement -verbose

# Count cell area and the hold buffers against the cap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
puts [format "finish: cell area %.0f um2, %d hold buffers of %.0f um2, %.2f%% of cell area" \
  $cell_area $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]

# List the switching ports that meet anything but one buffer
set bare {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set loads [$net getITerms]
  set master [expr {[llength $loads] ? [[[[lindex $loads 0] getInst] getMaster] getName] : ""}]
  if {[llength $loads] == 1 && ([regexp {^sg13g2_buf_\d+$} $master] || [string match sg13g2_tie* $master])} continue
  lappend bare [$bterm getName]
}
puts "finish: [llength $bare] ports without a lone buffer [lrange $bare 0 9]"

# Write the final database and netlist
write_def $::env(FINAL_DEF)
write_verilog $::env(FINAL_NETLIST)
puts "finish: wrote $::env(FINAL_DEF) and $::env(FINAL_NETLIST)"

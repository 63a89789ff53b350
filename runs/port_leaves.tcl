# Clock arrival of each register at the data ports, with the cell that drives its clock pin, on one corner's
# parasitics. Written for the release 2.0 clock tree record; run from the project's root:
#   CHECK_INPUT=final.def CORNER=slow SPEF=slow.spef OUT=ports_slow.txt openroad -no_splash -exit runs/port_leaves.tcl
# With RESIZE_CELL and RESIZE_MASTERS it also times PROBE_PINS with that cell at each size, on the same
# parasitics (no routing changes), one line a size.
source [file join [file dirname [info script]] .. checks common.tcl]
set ::check_name port-leaves
set corner [require_env CORNER]
read_kit_views $corner
read_design [require_env CHECK_INPUT]
set ::clock_tree_built 1
read_sdc [file join $project_dir constraints karst_dly_func.sdc]
read_spef [require_file [require_env SPEF]]

proc nominal_arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# The registers that a data port reaches or that drive one, as the clock check finds them
set registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [regexp {^(clk_|rst_|scan_|test_mode)} $name]} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set pins [get_fanout -from [get_ports $name] -endpoints_only -flat]
  } else {
    set pins [lmap pin [get_fanin -to [get_ports $name] -startpoints_only -flat] {
      expr {[get_property $pin is_register_clock] ? $pin : [continue]} }]
  }
  foreach pin $pins { dict set registers [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1 }
}
set out [open [require_env OUT] w]
puts $out "# clock arrival_ns register leaf leaf_cell ($corner)"
set count 0
foreach inst [dict keys $registers] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  if {[[$inst getMaster] getName] eq $clock_gate_cell} continue
  set leaf "-"
  set leaf_cell "-"
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [[$iterm getInst] getName]
      set leaf_cell [[[$iterm getInst] getMaster] getName]
    }
  }
  set pin [get_pins "[$inst getName]/CLK"]
  set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
  puts $out [format "%s %.4f %s %s %s" [join $clocks ,] [nominal_arrival $pin] [$inst getName] $leaf $leaf_cell]
  incr count
}
close $out
say "$count port registers written to $::env(OUT)"

if {[info exists ::env(RESIZE_CELL)] && $::env(RESIZE_CELL) ne ""} {
  foreach master [require_env RESIZE_MASTERS] {
    replace_cell [get_cells $::env(RESIZE_CELL)] $master
    say "$corner $::env(RESIZE_CELL) as $master: [lmap probe [require_env PROBE_PINS] { format %.3f [nominal_arrival [get_pins $probe]] }]"
  }
}
exit 0

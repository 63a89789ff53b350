# Views for the layout steps

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set kit_dir $::env(KIT_DIR)

# Read technology, cells and SRAMs
read_lef $kit_dir/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}

# Read the slow corner through placement, and the fast one as well where a stage names both in timing_corners
if {![info exists timing_corners]} { set timing_corners slow }
if {[llength $timing_corners] > 1} { define_corners {*}$timing_corners }
foreach {corner cell_suffix macro_suffix} $corners {
  if {$corner ni $timing_corners} continue
  set corner_option [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
  read_liberty {*}$corner_option $kit_dir/sg13g2_stdcell_$cell_suffix.lib
  foreach master $sram_masters {
    read_liberty {*}$corner_option $kit_ref/sg13g2_sram/lib/${master}_$macro_suffix.lib
  }
}

# Options that only the layout tool in use takes, from its hook file in tools/
proc tool_cts_options {} { return {} }
proc tool_wiring_faults {} { error "the layout tool in use has no check of the wiring by metal" }
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

# Count the markers in a detailed router's report
proc router_violations {report} {
  if {![file exists $report]} { error "no router report $report" }
  set count 0
  set in [open $report r]
  while {[gets $in line] >= 0} {
    if {[string match "violation type*" [string trim $line]]} { incr count }
  }
  close $in
  return $count
}

# Load a stage's database, the functional constraints and the platform's wire values
proc load_stage {def_file} {
  read_def $def_file
  read_sdc $::env(FUNC_SDC)
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  hold_spares
}

# Tie every cell's supply pins, the SRAM array supply included. The DEF keeps no connection rules, so
# each stage that adds cells sets them again before global_connect.
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

# Keep repairs off the wire between each port and its lone buffer. Clock ports are left to the tree builder.
proc keep_port_buffers {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in {clk_core clk_fab}} continue
    $net setDoNotTouch 1
  }
}

# Time the scan inputs earlier than the constraints do, for hold repair alone. On their long nets from the
# south edge the flow's extraction read hold 0.1 ns better than sign-off's minimum-RC corner did.
proc tighten_scan_inputs {} {
  set_input_delay {*}[at_mean_arrival clk_core] -min [expr {-$::scan_input_hold_margin}] \
    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
  set_input_delay {*}[at_mean_arrival clk_fab] -min [expr {-$::scan_input_hold_margin}] [get_ports {scan_in[7]}]
}

# Keep the spare logic cells and their tie nets from repair. Spare flip-flops stay free, because the tree
# builder stops on a flip-flop that it may not touch.
proc hold_spares {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ${::spare_prefix}* [$inst getName]]} continue
    incr count
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { [$iterm getNet] setDoNotTouch 1 }
    }
    if {![string match *_flop [$inst getName]]} { $inst setDoNotTouch 1 }
  }
  return $count
}

# Write a stage's database
proc save_stage {def_file} {
  write_def $def_file
  puts "saved $def_file"
}

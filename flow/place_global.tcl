# Karst-DLY global placement

source [file join [file dirname [info script]] views.tcl]
load_stage $::env(INPUT_DEF)
set_dont_use $logic_dont_use
set_routing_layers -signal $route_layer_bottom-$signal_layer_top

# Hold each interpolation lane to its guide region: its registers, and the logic that feeds only them.
# DEF keeps regions but not their groups, so the members are named here, just before the step that
# needs them. A region keeps other cells out, so a lane's whole cone must join it.
source $flow_dir/trace.tcl
set block [ord::get_db_block]
set lane_of {}
set pending {}
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\[(\d+)\]\.u_interp_lane\.} [string map {\\ ""} [$inst getName]] -> lane]} {
    dict set lane_of $inst $lane
    lappend pending $inst
  }
}
while {[llength $pending]} {
  set pending [lassign $pending inst]
  set lane [dict get $lane_of $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [driver_inst $net]
    if {$driver eq "" || [dict exists $lane_of $driver] || [is_sequential $driver]} continue
    set own 1
    foreach output [$driver getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      if {[llength [[$output getNet] getBTerms]]} { set own 0 }
      foreach load [[$output getNet] getITerms] {
        if {$load eq $output} continue
        set reader [$load getInst]
        if {![dict exists $lane_of $reader] || [dict get $lane_of $reader] != $lane} { set own 0 }
      }
    }
    if {$own} {
      dict set lane_of $driver $lane
      lappend pending $driver
    }
  }
}
foreach region [$block getRegions] {
  if {![regexp {^lane_(\d+)$} [$region getName] -> lane]} continue
  set group [odb::dbGroup_create $region [$region getName]]
  set held 0
  dict for {inst member_lane} $lane_of {
    if {$member_lane != $lane} continue
    $group addInst $inst
    incr held
  }
  if {$held == 0} { error "place: lane $lane has no interp_lane cells" }
  puts "place: lane $lane guide holds $held cells"
}

# Spread the cells, timing-driven
global_placement -timing_driven -density $place_density

# Stitch the chains by location
source $flow_dir/scan_stitch.tcl

save_stage $::env(STAGE_DEF)

# Karst-DLY floorplan

source [file join [file dirname [info script]] views.tcl]
read_verilog $::env(SYNTH_NETLIST)
link_design $design_top
read_sdc $::env(FUNC_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }
proc plain_name {inst} { string map {\\ ""} [$inst getName] }
proc snap {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

# Count the area that the core must hold, scan flip-flops included
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set scan_twin [dict create {*}$scan_pairs]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_twin [$master getName]]} {
    set twin [$db findMaster [dict get $scan_twin [$master getName]]]
    set scan_growth [expr {$scan_growth + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
  }
}
set needed [expr {$cell_area + $scan_growth + $macro_area}]
puts [format "floorplan: cells %.0f um2, scan growth %.0f um2, macros %.0f um2" $cell_area $scan_growth $macro_area]

# Size the core from the starting utilization and aspect ratio, unless the outline is frozen
foreach lib [$db getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} break
}
set site_width [um [$site_master getWidth]]
set row_height [um [$site_master getHeight]]
if {[llength $frozen_core]} {
  lassign $frozen_core core_width core_height
} else {
  set core_area [expr {$needed / ($utilization_pct / 100.0)}]
  set core_width [snap [expr {sqrt($core_area * $aspect_ratio)}] $site_width]
  set core_height [snap [expr {$core_area / $core_width}] $row_height]
}
set core_x0 [snap $core_space $site_width]
set core_y0 [snap $core_space $row_height]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]
puts [format "floorplan: core %.2f x %.2f um, %.3f mm2, starting utilization %.1f%%" \
  $core_width $core_height [expr {$core_width * $core_height / 1e6}] \
  [expr {100.0 * $needed / ($core_width * $core_height)}]]
initialize_floorplan -site $site -die_area "0 0 $die_x1 $die_y1" -core_area "$core_x0 $core_y0 $core_x1 $core_y1"

# Lay tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Find the SRAMs by master and name
proc find_macros {master_name pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {[regexp $pattern [plain_name $inst] -> index]} {
      dict set found [expr {$index eq "" ? 0 : $index}] $inst
    }
  }
  return $found
}
set store_master [lindex $sram_masters 0]
set buffer_master [lindex $sram_masters 1]
set bank0 [dict get [find_macros $store_master {u_bank0\.}] 0]
set bank1 [dict get [find_macros $store_master {u_bank1\.}] 0]
set near [find_macros $buffer_master {g_buf\[(\d+)\]\.u_near\.}]
set far [find_macros $buffer_master {g_buf\[(\d+)\]\.u_far\.}]
set lanes [lsort -integer [dict keys $near]]
if {[llength $lanes] != 4 || [lsort -integer [dict keys $far]] ne $lanes} {
  error "floorplan: expected near and far buffers of four lanes, found [dict keys $near] and [dict keys $far]"
}

# Face each SRAM's pins to its channel: find the long edge that holds its signal pins in the LEF
proc pin_edge {master} {
  set low 0
  set high 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    if {[$box yMax] < [$master getHeight] / 2} { incr low } else { incr high }
  }
  if {$low && $high} { error "floorplan: [$master getName] has signal pins on both long edges" }
  expr {$low ? "bottom" : "top"}
}
set store_width [um [[$bank0 getMaster] getWidth]]
set store_height [um [[$bank0 getMaster] getHeight]]
set buffer_width [um [[[dict get $near 0] getMaster] getWidth]]
set buffer_height [um [[[dict get $near 0] getMaster] getHeight]]

proc put_macro {inst x y facing} {
  set pins_low [expr {[pin_edge [$inst getMaster]] eq "bottom"}]
  set orient [expr {($facing eq "up") == $pins_low ? "MX" : "R0"}]
  set x [snap_down $x 0.01]
  set y [snap_down $y 0.01]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM

  # Record the halo as left, bottom, right and top distances on the placed macro
  set side [expr {round($::macro_side_halo * $::dbu)}]
  set pin [expr {round($::macro_pin_halo * $::dbu)}]
  if {$facing eq "up"} {
    odb::dbBox_create $inst $side $side $side $pin
  } else {
    odb::dbBox_create $inst $side $pin $side $side
  }
  puts [format "floorplan: %-40s %s at %.2f %.2f, pins %s" [plain_name $inst] $orient $x $y $facing]
  lappend ::placed $inst $facing
}
set placed {}

# Split the core into columns from west to east, the centre column and lane strip sharing what the macros leave
set store_x [expr {$core_x0 + $west_strip}]
set spare [expr {$core_width - $west_strip - $store_width - $buffer_width}]
set centre_width [expr {$spare * $centre_column / ($centre_column + $lane_strip)}]
set buffer_x [expr {$store_x + $store_width + $centre_width}]
set lane_x [expr {$buffer_x + $buffer_width}]
puts [format "floorplan: west strip %.0f, store %.0f, centre %.0f, buffers %.0f, lane strip %.0f um" \
  $west_strip $store_width $centre_width $buffer_width [expr {$core_x1 - $lane_x}]]

# Stack the store banks, bank 0 below with pins up and bank 1 above with pins down
set store_stack [expr {2 * $store_height + $store_channel}]
set store_y [expr {$core_y0 + ($core_height - $store_stack) / 2.0}]
put_macro $bank0 $store_x $store_y up
put_macro $bank1 $store_x [expr {$store_y + $store_height + $store_channel}] down

# Stack four lane tiles, each with its near buffer below and its far buffer above the channel
set tile_height [expr {2 * $buffer_height + $buffer_channel}]
set tile_gap [expr {($core_height - 4 * $tile_height) / 5.0}]
if {$tile_gap < 2 * $macro_side_halo} { error "floorplan: the core is too short for four lane tiles" }
set tile_bottom {}
foreach lane $lanes {
  set y [expr {$core_y0 + $tile_gap * ($lane + 1) + $tile_height * $lane}]
  lappend tile_bottom $y
  put_macro [dict get $near $lane] $buffer_x $y up
  put_macro [dict get $far $lane] $buffer_x [expr {$y + $buffer_height + $buffer_channel}] down
}

# Block the halos and cut the rows under the SRAMs
foreach {inst facing} $placed {
  set box [$inst getBBox]
  set below [expr {$facing eq "up" ? $macro_side_halo : $macro_pin_halo}]
  set above [expr {$facing eq "up" ? $macro_pin_halo : $macro_side_halo}]
  set x0 [expr {max([um [$box xMin]] - $macro_side_halo, $core_x0)}]
  set x1 [expr {min([um [$box xMax]] + $macro_side_halo, $core_x1)}]
  set y0 [expr {max([um [$box yMin]] - $below, $core_y0)}]
  set y1 [expr {min([um [$box yMax]] + $above, $core_y1)}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
}
cut_rows -halo_width_x $macro_side_halo -halo_width_y $macro_side_halo

# Mark a guide region for each interpolation lane beside its tile, east of the buffer column, and leave
# a strip by the east pins for out_stage
foreach lane $lanes y $tile_bottom {
  set region [odb::dbRegion_create $block lane_$lane]
  set x0 [expr {round(($lane_x + $macro_side_halo + $lane_guide_margin) * $dbu)}]
  set x1 [expr {round(($core_x1 - $out_stage_strip) * $dbu)}]
  set y0 [expr {round(max($y - $tile_gap / 2.0, $core_y0) * $dbu)}]
  set y1 [expr {round(min($y + $tile_height + $tile_gap / 2.0, $core_y1) * $dbu)}]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType INCLUSIVE
}

# Place every signal pin where the released abstract has it, so that the block drops into the chip in place
# of the last release. The release 1.0 pins were placed by the data flow: AHB and sequencer west, the delay
# bus east beside its lanes, clocks, resets and test south.
set abstract [open [file join $flow_dir .. $released_abstract] r]
set pin_name ""
set pin_shapes {}
while {[gets $abstract line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN { set pin_name [lindex $words 1]; set pin_use ""; set pin_layer "" }
    USE { set pin_use [lindex $words 1] }
    LAYER { set pin_layer [lindex $words 1] }
    RECT {
      if {$pin_name ne "" && $pin_use eq "SIGNAL" && ![dict exists $pin_shapes $pin_name]} {
        dict set pin_shapes $pin_name [list $pin_layer {*}[lrange $words 1 4]]
      }
    }
    END { if {[lindex $words 1] eq $pin_name} { set pin_name "" } }
  }
}
close $abstract
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $pin_shapes $name]} { error "floorplan: $name has no pin in $released_abstract" }
  lassign [dict get $pin_shapes $name] layer x0 y0 x1 y1
  place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] -placed_status
}
puts "floorplan: [dict size $pin_shapes] signal pins placed as in $released_abstract"

# Swap in scan flip-flops and tie the clock-gate test enables
source $flow_dir/scan_swap.tcl

save_stage $::env(STAGE_DEF)

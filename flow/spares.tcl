# Spare cells

# Spare groups are spread over the logic regions, which are found from the placed macros: the west strip,
# the channel between the store banks, the centre column, the channel of each lane tile and the lane strip.
# Each region gets one group for every $spare_logic_per_group um2 of the cells placed in it, on a grid whose
# pitch shares the region's area among its groups. Every input is tied low through a tie cell and every
# output is left open, so that a later fix needs only metal.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Find the store banks and the corner buffers
set store {}
set buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq [lindex $sram_masters 0]} { lappend store [$inst getBBox] }
  if {$master eq [lindex $sram_masters 1]} { lappend buffers [$inst getBBox] }
}
if {[llength $store] != 2 || [llength $buffers] != 8} {
  error "spares: found [llength $store] store banks and [llength $buffers] corner buffers"
}
proc by_bottom {a b} { expr {[$a yMin] - [$b yMin]} }
set store [lsort -command by_bottom $store]
set buffers [lsort -command by_bottom $buffers]

# Name the regions, each a box in database units
set store_x0 [[lindex $store 0] xMin]
set store_x1 [[lindex $store 0] xMax]
set buffer_x0 [[lindex $buffers 0] xMin]
set buffer_x1 [[lindex $buffers 0] xMax]
set regions [list \
  west [list [$core xMin] [$core yMin] $store_x0 [$core yMax]] \
  store_channel [list $store_x0 [[lindex $store 0] yMax] $store_x1 [[lindex $store 1] yMin]] \
  centre [list $store_x1 [$core yMin] $buffer_x0 [$core yMax]] \
  lane_strip [list $buffer_x1 [$core yMin] [$core xMax] [$core yMax]]]
for {set tile 0} {$tile < 4} {incr tile} {
  set near [lindex $buffers [expr {2 * $tile}]]
  set far [lindex $buffers [expr {2 * $tile + 1}]]
  lappend regions tile${tile}_channel [list $buffer_x0 [$near yMax] $buffer_x1 [$far yMin]]
}

# Measure the logic placed in each region
set logic {}
dict for {name box} $regions { dict set logic $name 0.0 }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  lassign [$inst getLocation] x y
  dict for {name box} $regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      dict set logic $name [expr {[dict get $logic $name] + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
      break
    }
  }
}

# Make one group at a point: its cells in a row, legalized later, and two tie cells for the 15 inputs
# because the kit allows a fanout of 8
proc add_spare_group {prefix x y} {
  global block spare_cells
  set low {}
  set members {}
  foreach tie {0 1} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] ${prefix}_tie$tie]
    set net [odb::dbNet_create $block ${prefix}_tie${tie}_net]
    [$inst findITerm L_LO] connect $net
    lappend low $net
    lappend members $inst
  }
  set tied 0
  foreach {kind master} $spare_cells {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$kind]
    lappend members $inst
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
      $iterm connect [lindex $low [expr {$tied / 8}]]
      incr tied
    }
  }
  set offset 0
  foreach inst $members {
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    incr offset [[$inst getMaster] getWidth]
  }
  return $tied
}

# Spread the groups over each region
set groups 0
set report [open $report_dir/spares.rpt w]
dict for {name box} $regions {
  lassign $box x0 y0 x1 y1
  set width [expr {double($x1 - $x0) / $dbu}]
  set height [expr {double($y1 - $y0) / $dbu}]
  set count [expr {max(1, int(round([dict get $logic $name] / $spare_logic_per_group)))}]
  set pitch [expr {sqrt($width * $height / $count)}]
  set columns [expr {max(1, min($count, int(round($width / $pitch))))}]
  set rows [expr {int(ceil(double($count) / $columns))}]
  for {set index 0} {$index < $count} {incr index} {
    set column [expr {$index % $columns}]
    set row [expr {$index / $columns}]
    set x [expr {round($x0 + ($column + 0.5) * ($x1 - $x0) / double($columns))}]
    set y [expr {round($y0 + ($row + 0.5) * ($y1 - $y0) / double($rows))}]
    add_spare_group ${spare_prefix}${name}_$index $x $y
    incr groups
  }
  set line [format "spares: %-14s %8.0f um2 of logic, %2d groups at a pitch of %4.0f um" \
    $name [dict get $logic $name] $count $pitch]
  puts $line
  puts $report $line
}

# Count the spare area against the cell area
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match ${spare_prefix}* [$inst getName]]} { set spare_area [expr {$spare_area + $area}] }
}
set line [format "spares: %d groups, %.0f um2, %.2f%% of cell area %.0f um2" $groups $spare_area \
  [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts $line
puts $report $line
close $report
connect_supplies
hold_spares

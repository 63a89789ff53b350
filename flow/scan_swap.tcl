# Scan flip-flops and clock-gate test enables

set db [ord::get_db]
set block [ord::get_db_block]
set scan_twin [dict create {*}$scan_pairs]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} { error "scan: port $scan_enable_port has no net" }

# Swap each flip-flop for its scan twin, keeping name, place and nets
set swapped 0
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $scan_twin $master_name]} { lappend flops $inst }
}
foreach inst $flops {
  set twin [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }

  # Shift each flip-flop's own output back in until the chains are stitched
  set output [$scan_flop findITerm Q]
  if {[$output getNet] eq "NULL"} {
    set own [odb::dbNet_create $block "${name}_scan_q"]
    $output connect $own
  }
  [$scan_flop findITerm SCD] connect [$output getNet]
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flip-flops swapped for scan twins"

# Tie every clock gate's test enable to scan_en
set rewired 0
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  incr gates
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} continue
  if {$net ne "NULL"} {
    $test_enable disconnect
    lappend ties $net
  }
  $test_enable connect $scan_enable
  incr rewired
}
puts "scan: $gates clock gates, $rewired test enables moved to $scan_enable_port"

# Remove tie cells left without loads
set removed 0
foreach net [lsort -unique $ties] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
  foreach driver $drivers {
    odb::dbInst_destroy $driver
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "scan: $removed idle tie cells removed"

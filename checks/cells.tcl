# Approved cell list

source [file join [file dirname [info script]] common.tcl]

run_check cells {
  set input [require_env CHECK_INPUT]
  set clock_ports [require_env CHECK_CLOCKS]
  read_kit_views typ
  set classes [read_cell_classes $cell_liberty]
  read_design $input

  # Give the reason for refusing a master
  proc refusal {classes master} {
    if {![dict exists $classes $master]} { return "not a kit cell" }
    set class [dict get $classes $master]
    set kind [dict get $class kind]
    set inputs [llength [dict get $class inputs]]
    if {[string match *dlygate* $master]} { return "delay cell" }
    if {$kind in {latch gate} && $master ne "sg13g2_slgcp_1"} { return "latch" }
    if {$kind eq "logic" && $inputs > 3} { return "gate of $inputs inputs" }
    return ""
  }

  # List the kit cells that the rules refuse
  set refused {}
  dict for {master class} $classes {
    if {[refusal $classes $master] ne ""} { lappend refused $master }
  }
  say "refused by rule: [join [lsort $refused] " "], and 16x buffers and inverters off the clock tree"

  # Classify every instance by its master
  set clock_tree [clock_network $classes $clock_ports]
  say "clock tree from $clock_ports: [dict size $clock_tree] buffers, inverters and gates"
  set checked 0
  set tree_checked 0
  set outside 0
  set tree_outside 0
  set by_master {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      if {$name ni $sram_masters} {
        incr outside
        dict lappend by_master "$name (macro not in the design)" [plain_name $inst]
      }
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} continue
    incr checked
    set in_tree [dict exists $clock_tree $inst]
    if {$in_tree} { incr tree_checked }
    set reason [refusal $classes $name]
    if {$reason eq "" && !$in_tree && [string match *_16 $name] && [is_repeater $classes $name]} {
      set reason "16x drive off the clock tree"
    }
    if {$reason eq ""} continue
    incr outside
    if {$in_tree} { incr tree_outside }
    dict lappend by_master "$name ($reason)" [plain_name $inst]
  }
  if {$checked == 0} { fail - "no standard cells in $input" }

  # Report by master
  dict for {master names} $by_master {
    say "$master: [llength $names], such as [join [lrange $names 0 2] ", "]"
  }
  say "$design_kind: $outside of $checked cells outside the approved list"
  say "clock tree: $tree_outside of $tree_checked cells outside the approved list"
  if {$outside} { fail $outside "instances outside the approved list" }
  pass 0
}

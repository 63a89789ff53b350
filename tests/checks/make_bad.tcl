# Bad layouts for the checks' self-test

source [file join [file dirname [info script]] .. .. checks common.tcl]

run_check bad {
  set fault [require_env BAD_FAULT]
  set output [require_env BAD_OUTPUT]
  read_kit_views typ
  set classes [read_cell_classes $cell_liberty]
  read_design [require_env CHECK_INPUT]
  set db [ord::get_db]

  proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} { fail - "no master $name" }
    return $found
  }

  proc cell_of {pattern master_name} {
    foreach inst [$::block getInsts] {
      if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [plain_name $inst]]} { return $inst }
    }
    fail - "no $master_name named $pattern"
  }

  # Place a new cell on top of another, which is enough for the checks that read it
  proc add_cell {master_name name beside} {
    set inst [odb::dbInst_create $::block [master $master_name] $name]
    $inst setLocation {*}[$beside getLocation]
    $inst setPlacementStatus PLACED
    return $inst
  }

  switch $fault {
    cells {
      # Swap a data buffer for a delay cell and a data inverter for a 16x one, and add four refused cells
      [cell_of rebuffer* sg13g2_buf_1] swapMaster [master sg13g2_dlygate4sd3_1]
      [cell_of rebuffer* sg13g2_inv_1] swapMaster [master sg13g2_inv_16]
      set beside [cell_of * sg13g2_nand2_1]
      foreach refused {sg13g2_a22oi_1 sg13g2_dlhq_1 sg13g2_lgcp_1 sg13g2_mux4_1} {
        add_cell $refused bad_$refused $beside
      }
      say "6 cells outside the approved list put in"
    }
    gating {
      # Bypass every clock gate with a buffer from its clock input
      set bypassed 0
      foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $classes $master_name] || [dict get $classes $master_name kind] ne "gate"} continue
        set clock [[$inst findITerm CLK] getNet]
        set gated [[$inst findITerm GCLK] getNet]
        [$inst findITerm GCLK] disconnect
        set bypass [add_cell sg13g2_buf_8 bad_bypass_$bypassed $inst]
        [$bypass findITerm A] connect $clock
        [$bypass findITerm X] connect $gated
        incr bypassed
      }
      say "$bypassed clock gates bypassed"
    }
    holdbuf_area {
      # Add hold buffers worth 9% of the cell area
      set cell_area 0.0
      foreach inst [$block getInsts] {
        set cell [$inst getMaster]
        if {[$cell isBlock] || [$cell getType] eq "CORE_SPACER"} continue
        set cell_area [expr {$cell_area + [um [$cell getWidth]] * [um [$cell getHeight]]}]
      }
      set buffer [master sg13g2_buf_8]
      set each [expr {[um [$buffer getWidth]] * [um [$buffer getHeight]]}]
      set count [expr {int(ceil(0.09 * $cell_area / (1.0 - 0.09) / $each))}]
      set beside [cell_of * sg13g2_nand2_1]
      for {set index 0} {$index < $count} {incr index} {
        add_cell sg13g2_buf_8 hold[expr {9000000 + $index}] $beside
      }
      say "$count hold buffers added"
    }
    holdbuf_none {
      # Rename every hold buffer, so that none can be found
      set renamed 0
      foreach inst [$block getInsts] {
        if {[regexp {^hold(\d+)$} [plain_name $inst] -> number]} {
          $inst rename "kept$number"
          incr renamed
        }
      }
      if {$renamed == 0} { fail - "no hold buffers to rename" }
      say "$renamed hold buffers renamed"
    }
    util_site {
      # Widen the die, and every row that ends at the core's east edge, by one site
      set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
      set east [[$block getCoreArea] xMax]
      set die [$block getDieArea]
      $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $site_width}] [$die yMax]]
      set widened 0
      foreach row [$block getRows] {
        set site [$row getSite]
        set box [$row getBBox]
        if {[$box xMax] != $east} continue
        odb::dbRow_create $block bad_site_$widened $site [$box xMax] [$box yMin] [$row getOrient] \
          [$row getDirection] 1 $site_width
        incr widened
      }
      say "die and $widened rows one site wider"
    }
    util_row {
      # Add one row above the top row and raise the die by its height
      set top ""
      foreach row [$block getRows] {
        if {$top eq "" || [[$row getBBox] yMin] > [[$top getBBox] yMin]} { set top $row }
      }
      set site [$top getSite]
      set box [$top getBBox]
      set orient [expr {[$top getOrient] eq "R0" ? "MX" : "R0"}]
      odb::dbRow_create $block bad_row $site [$box xMin] [$box yMax] $orient [$top getDirection] \
        [$top getSiteCount] [$site getWidth]
      set die [$block getDieArea]
      $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + [$site getHeight]}]]
      say "one row added above [$top getName], die one row taller"
    }
    util_full {
      # Add flip-flops until the cells and macros fill 56% of the core
      set core [$block getCoreArea]
      set filled 0.0
      foreach inst [$block getInsts] {
        set cell [$inst getMaster]
        if {[$cell getType] eq "CORE_SPACER"} continue
        set filled [expr {$filled + double([$cell getWidth]) * [$cell getHeight]}]
      }
      set flop [master sg13g2_dfrbpq_2]
      set flop_area [expr {double([$flop getWidth]) * [$flop getHeight]}]
      set count [expr {int(ceil((0.56 * [$core dx] * [$core dy] - $filled) / $flop_area))}]
      if {$count <= 0} { fail - "the core is already 56% full" }
      set beside [cell_of * sg13g2_nand2_1]
      for {set added 0} {$added < $count} {incr added} {
        add_cell sg13g2_dfrbpq_2 bad_full_$added $beside
      }
      say "$count flip-flops added"
    }
    clocks {
      # Clock the first store bank late, six buffers behind the register that drives its first address bit
      set sram [cell_of u_node_store.u_bank0.u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist]
      set net [[$sram findITerm {A_ADDR[0]}] getNet]
      set register ""
      for {set depth 0} {$depth < 20 && $register eq ""} {incr depth} {
        set driver [[driver_iterm $net] getInst]
        set driver_master [[$driver getMaster] getName]
        if {[dict get $classes $driver_master kind] eq "flop"} {
          set register $driver
        } else {
          set net [[$driver findITerm [lindex [dict get $classes $driver_master inputs] 0]] getNet]
        }
      }
      if {$register eq ""} { fail - "no register found behind A_ADDR\[0\]" }
      set clock [[$register findITerm CLK] getNet]
      [$sram findITerm A_CLK] disconnect
      for {set step 0} {$step < 6} {incr step} {
        set buffer [add_cell sg13g2_buf_1 bad_late_clock_$step $register]
        [$buffer findITerm A] connect $clock
        set clock [odb::dbNet_create $block bad_late_clock_net_$step]
        [$buffer findITerm X] connect $clock
      }
      [$sram findITerm A_CLK] connect $clock
      say "[plain_name $sram] clocked six buffers behind [plain_name $register]"
    }
    gate_delay {
      # Clock the flip-flops behind every fine gate two small buffers later
      set delayed 0
      foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $classes $master_name] || [dict get $classes $master_name kind] ne "gate"} continue
        if {[string match u_cg_* [plain_name $inst]]} continue
        set clock [[$inst findITerm GCLK] getNet]
        if {$clock eq "NULL"} continue
        set loads {}
        foreach iterm [$clock getITerms] {
          if {![$iterm isOutputSignal]} { lappend loads $iterm }
        }
        foreach iterm $loads { $iterm disconnect }
        for {set step 0} {$step < 2} {incr step} {
          set buffer [add_cell sg13g2_buf_1 bad_gate_delay_${delayed}_$step $inst]
          [$buffer findITerm A] connect $clock
          set clock [odb::dbNet_create $block bad_gate_delay_net_${delayed}_$step]
          [$buffer findITerm X] connect $clock
        }
        foreach iterm $loads { $iterm connect $clock }
        incr delayed
      }
      if {$delayed == 0} { fail - "no fine clock gate found" }
      say "two buffers put after each of $delayed fine clock gates"
    }
    typ_parasitics {
      # Write the typical parasitics of the good layout, for a bad netlist made from its own
      set found [read_parasitics {} $output]
      if {![file isfile $output]} { fail - "no typical parasitics written, $found" }
      say "typical $found, written to $output"
      pass $fault
    }
    default { fail - "no fault $fault" }
  }
  write_def $output
  pass $fault
}

# Hand-off views against the block's own port timing

source [file join [file dirname [info script]] common.tcl]

# Port interfaces: name, direction, ports
set interfaces {
  seq_in  input  seq_*
  seq_out output seq_*
  dly_out output dly_*
  ahb_in  input  ahb_*
  ahb_out output ahb_*
}

# The model and sign-off may part by 0.1 ns, for the model's table interpolation, the clock reconvergence credit
# that the model can't carry, and the layout tool's extraction against sign-off's. On top of that comes 5% of
# the clock's mean arrival, because sign-off derates the reference register's arrival for the input budgets.
set tolerance_ns 0.1
set reference_share 0.05

# Read the worst setup and hold slack of each interface, and the mean clock arrival of each clock, from the
# sign-off run's timing facts of one corner. Every slack line is the worst path to one endpoint.
proc signoff_figures {facts} {
  set in [open [require_file $facts] r]
  set figures {}
  set references {}
  set number 0
  set ended 0
  while {[gets $in line] >= 0} {
    incr number
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      slack {
        if {[llength $fields] != 7} { fail - "$facts line $number: unparsed slack line" }
        lassign $fields - side role on_port slack end start
        if {$side ni {max min} || $on_port ni {0 1} || ![string is double -strict $slack]} {
          fail - "$facts line $number: unparsed slack line"
        }
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        foreach {name direction pattern} $::interfaces {
          set port [expr {$direction eq "input" ? $start : ($on_port ? $end : "")}]
          if {[string first / $port] >= 0 || ![string match $pattern $port]} continue
          if {![dict exists $figures $name $check] || $slack < [dict get $figures $name $check]} {
            dict set figures $name $check $slack
          }
        }
      }
      reference {
        if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
          fail - "$facts line $number: unparsed reference line"
        }
        lassign $fields - clock pin arrival
        if {[dict exists $references $clock]} { fail - "$facts: two reference registers for $clock" }
        dict set references $clock $arrival
      }
      end { set ended 1 }
    }
  }
  close $in
  if {!$ended} { fail - "$facts ends early" }
  foreach {name direction pattern} $::interfaces {
    foreach check {setup hold} {
      if {![dict exists $figures $name $check]} { fail - "no sign-off $check slack for $name in $facts" }
    }
  }
  list $figures $references
}

# Worst slack of the paths that start or end at some ports
proc worst_slack {option ports side} {
  set worst ""
  foreach path [find_timing_paths $option $ports -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc run_corner {corner} {
  global kit_ref corners interfaces tolerance_ns reference_share
  set out_dir [require_env CHECK_OUT]
  file mkdir $out_dir
  if {[set at [lsearch -exact $corners $corner]] < 0 || $at % 3} { fail - "no corner $corner in the flow settings" }
  set signoff_corner [lindex $corners $at+1]

  # Read the technology, the abstract and the model of this corner, with the cells that drive the ports
  read_lef [require_file $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
  read_lef [require_file [require_env VIEWS_LEF]]
  read_liberty [require_file $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_$signoff_corner.lib]
  set model [require_file [require_env VIEWS_LIB_[string toupper $corner]]]
  read_liberty $model
  say "$corner: model $model"

  # Write a top that holds the block alone, each pin on a port of its own name
  set master [[ord::get_db] findMaster $::design_top]
  if {$master eq "NULL"} { fail - "the abstract has no macro $::design_top" }
  set buses {}
  set directions {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set index ""
    regexp {^(\w+)\[(\d+)\]$} $name -> name index
    dict lappend buses $name {*}$index
    dict set directions $name [string tolower [$mterm getIoType]]
  }
  set top_file $out_dir/top_$corner.v
  set out [open $top_file w]
  puts $out "module views_top ([join [dict keys $buses] {, }]);"
  dict for {name indices} $buses {
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    puts $out "  [dict get $directions $name] $range$name;"
  }
  puts $out "  $::design_top u_block ([join [lmap name [dict keys $buses] { format ".%s(%s)" $name $name }] {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $top_file
  link_design views_top

  # Match the model's pins to the abstract's
  set model_pins [lsort [lmap pin [get_lib_pins */$::design_top/*] { get_name $pin }]]
  set abstract_pins [lsort [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    $mterm getName
  }]]
  if {$model_pins ne $abstract_pins} { fail - "the $corner model and the abstract have different pins" }
  say "$corner: [llength $abstract_pins] signal pins alike in the abstract and the model"

  # Read the block's constraints, as the chip must time it
  lassign [signoff_figures [require_env SIGNOFF_DIR]/timing/func/$signoff_corner/sta.tsv] figures references
  source [require_file [require_env FUNC_SDC]]

  # The model holds the block's own derates, so the top adds none
  set_timing_derate -early 1.0 -cell_delay
  set_timing_derate -late 1.0 -cell_delay
  set_timing_derate -early 1.0 -net_delay
  set_timing_derate -late 1.0 -net_delay

  # Bring each clock to the block that much ahead of the top's ports. The budgets count from the mean clock
  # arrival at the block's registers, and with ideal clocks the timer would put the model's whole clock-tree
  # spread on every path in its place.
  set_propagated_clock [all_clocks]
  foreach clock [lsort [dict keys $references]] {
    set arrival [dict get $references $clock]
    set_assigned_delay -net -from [get_ports $clock] -to [get_pins u_block/$clock] [expr {-$arrival}]
    say [format "%s: %s reaches the block %.3f ns ahead, its mean arrival at sign-off" $corner $clock $arrival]
  }
  foreach clock {clk_core clk_fab} {
    if {![dict exists $references $clock]} { fail - "no mean arrival of $clock at sign-off" }
  }

  # Compare each interface's worst slack with sign-off's
  set problems {}
  foreach {name direction pattern} $interfaces {
    set ports [get_ports $pattern -filter "direction == $direction"]
    if {![llength $ports]} { fail - "no $direction ports $pattern at the top" }
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set clock [expr {[string match ahb_* $name] ? "clk_fab" : "clk_core"}]
    set allowed [expr {$tolerance_ns + $reference_share * [dict get $references $clock]}]
    foreach {check side} {setup max hold min} {
      set slack [worst_slack $option $ports $side]
      if {$slack eq ""} { fail - "no $check path at the $name ports" }
      set signed_off [dict get $figures $name $check]
      set apart [expr {$slack - $signed_off}]
      say [format "%s: %-7s %-5s model %7.3f ns, sign-off %7.3f ns, apart %+.3f ns of %.3f" \
        $corner $name $check $slack $signed_off $apart $allowed]
      if {$slack < 0.0} { lappend problems [format "%s %s %s slack %.3f ns" $corner $name $check $slack] }
      if {abs($apart) > $allowed} {
        lappend problems [format "%s %s %s differs from sign-off by %+.3f ns" $corner $name $check $apart]
      }
    }
  }
  set verdict [expr {[llength $problems] ? [join $problems ", "] : "ok"}]
  puts "CORNER $corner $verdict"
  exit 0
}

# Check the layout that the views came from against the one that sign-off timed, found by its path in the report
proc same_layout {} {
  set report [require_file [require_env SIGNOFF_DIR]/report.json]
  set layout [require_file [require_env VIEWS_LAYOUT]]
  set in [open $report r]
  set text [read $in]
  close $in
  set key "\"[require_env VIEWS_LAYOUT]\": \""
  set at [string first $key $text]
  if {$at < 0} { fail - "$report names no [require_env VIEWS_LAYOUT]" }
  set signed_off [string range $text [expr {$at + [string length $key]}] [expr {$at + [string length $key] + 63}]]
  set built [lindex [exec sha256sum $layout] 0]
  if {$built ne $signed_off} { fail - "sign-off timed another layout than $layout" }
  say "sign-off timed the same layout, $layout"
}

# Time each corner in a run of its own, because one model stands for the block at a time
proc run_corners {} {
  same_layout
  set tool [require_env CHECK_TOOL]
  set problems {}
  foreach corner [require_env CHECK_CORNERS] {
    set ::env(CHECK_CORNER) $corner
    say "timing the $corner model"
    set status [catch {exec {*}$tool -no_splash -exit [file normalize [info script]] 2>@1} output]
    set verdict ""
    foreach line [split $output \n] {
      if {[string match "$::check_name: *" $line]} { puts $line }
      regexp {^CORNER \S+ (.*)$} $line -> verdict
      if {[regexp {^FAIL \S+ \S+ (.*)$} $line -> reason]} { lappend problems "$corner: $reason" }
    }
    if {$verdict eq "" && ![llength $problems]} { fail - "the $corner run gave no result (exit $status)" }
    if {$verdict ni {"" ok}} { lappend problems $verdict }
  }
  if {[llength $problems]} { fail - [join $problems "; "] }
  pass "[join [require_env CHECK_CORNERS] { and }] models within tolerance of sign-off"
}

run_check views {
  if {[info exists ::env(CHECK_CORNER)] && $::env(CHECK_CORNER) ne ""} {
    run_corner $::env(CHECK_CORNER)
  }
  run_corners
}

# Continuous integration steps

set log_dir build/ci
file mkdir $log_dir
set threads 8
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}

set rtl_files [exec python3 -c {import json; print(" ".join(json.load(open("design.json"))["files"]))}]
set kit_sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
set kit_cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
set lint_files [concat $rtl_files [list $kit_sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
  $kit_sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $kit_sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $kit_cells/sg13g2_udp.v $kit_cells/sg13g2_stdcell.v]]
set lint [list verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL \
  --top-module karst_dly]

# Each step: lane, name, command, and whether it must fail. The two lanes run side by side, each step of a
# lane after the one before it: the function lane needs no layout, and the layout lane builds its own.
set steps [list \
  [list function model_selftest [list python3 -m unittest discover -s model -t .] pass] \
  [list function model_refill [list python3 -m model.refill] pass] \
  [list layout kit_views [list make setup] pass] \
  [list function elaborate_lanes_4 [concat $lint -GLANES=4 $lint_files] pass] \
  [list function elaborate_lanes_2 [concat $lint -GLANES=2 $lint_files] pass] \
  [list function elaborate_lanes_3 [concat $lint -GLANES=3 $lint_files] fail] \
  [list function signoff_function [list signoff run signoff/karst_dly_120.toml -j $threads --only lock,design,bench,coverage,mutants \
    --out build/ci/signoff] pass] \
  [list layout flow_to_placement [list make ci-flow THREADS=$threads] pass] \
  [list layout equivalence [list make equiv THREADS=$threads] pass] \
  [list layout signoff_early [list make early THREADS=$threads] pass] \
  [list layout project_checks_selftest [list make check-selftest THREADS=$threads CHECK_THREADS=5] pass] \
  [list function sram_model [list make check-sram-model] pass] \
  [list function reset_store [list make check-reset-store check-reset-store-selftest] pass] \
  [list function mute_reset_standin [list make check-mute-reset check-mute-reset-selftest] pass] \
  [list function function_standin [list make function-standin THREADS=$threads] pass] \
]

# Without a lane named, run both lanes, each as a process of its own, and add up what they found
if {![info exists ::env(CI_LANE)]} {
  set start [clock seconds]
  set channels {}
  foreach lane {function layout} {
    lappend channels $lane [open "|env CI_LANE=$lane tclsh [info script] 2>@1" r]
  }
  set passed 0
  set failed 0
  foreach {lane channel} $channels {
    set text [read $channel]
    set status [catch {close $channel} message]
    puts [string trimright $text]
    if {![regexp -line {^(\d+) passed, (\d+) failed$} $text -> lane_passed lane_failed]} {
      puts "ci: the $lane lane ended without its count: $message"
      incr failed
      continue
    }
    incr passed $lane_passed
    incr failed $lane_failed
    if {$status && !$lane_failed} {
      puts "ci: the $lane lane exited with an error: $message"
      incr failed
    }
  }
  puts "ci: both lanes in [expr {[clock seconds] - $start}] s"
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}
set steps [lmap step $steps { expr {[lindex $step 0] eq $::env(CI_LANE) ? [lrange $step 1 end] : [continue]} }]
if {![llength $steps]} {
  puts "ci: no step in lane $::env(CI_LANE)"
  exit 1
}

set passed 0
set failed 0
foreach step $steps {
  lassign $step name command expect
  set log $log_dir/$name.log
  puts "ci: $::env(CI_LANE): $name ..."
  flush stdout
  set start [clock seconds]
  set status [catch {exec {*}$command >& $log} message]
  set seconds [expr {[clock seconds] - $start}]

  # Judge the step by its exit status, and the LANES = 3 step also by its message
  set ok [expr {$expect eq "pass" ? !$status : $status}]
  if {$ok && [string match *elaborate_lanes_3 $name]} {
    set text [read [set channel [open $log]]]
    close $channel
    set ok [regexp {LANES must be 2 or 4} $text]
  }
  if {$ok && [string match signoff_* $name]} {
    set text [read [set channel [open $log]]]
    close $channel
    set ok [regexp -line {^SIGNOFF (PASS|OPEN|PARTIAL)} $text]
  }
  if {$ok} {
    incr passed
    puts "ci: $::env(CI_LANE): $name passed in $seconds s"
  } else {
    incr failed
    puts "ci: $::env(CI_LANE): $name FAILED in $seconds s (expected to $expect), last lines of $log:"
    puts [exec tail -15 $log]
  }
  flush stdout
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]

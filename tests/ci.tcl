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

# Each step: name, command, and whether it must fail
set steps [list \
  [list model_selftest [list python3 -m unittest discover -s model -t .] pass] \
  [list model_refill [list python3 -m model.refill] pass] \
  [list kit_views [list make setup] pass] \
  [list elaborate_lanes_4 [concat $lint -GLANES=4 $lint_files] pass] \
  [list elaborate_lanes_2 [concat $lint -GLANES=2 $lint_files] pass] \
  [list elaborate_lanes_3 [concat $lint -GLANES=3 $lint_files] fail] \
  [list signoff_function [list signoff run signoff/karst_dly.toml -j $threads --only lock,design,bench,coverage,mutants \
    --out build/ci/signoff] pass] \
  [list flow_to_placement [list make ci-flow THREADS=$threads] pass] \
  [list equivalence [list make equiv THREADS=$threads] pass] \
  [list signoff_early [list make early THREADS=$threads] pass] \
  [list project_checks_selftest [list make check-selftest THREADS=$threads] pass] \
  [list sram_model [list make check-sram-model] pass] \
]

set passed 0
set failed 0
foreach step $steps {
  lassign $step name command expect
  set log $log_dir/$name.log
  puts "ci: $name ..."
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
    puts "ci: $name passed in $seconds s"
  } else {
    incr failed
    puts "ci: $name FAILED in $seconds s (expected to $expect), last lines of $log:"
    puts [exec tail -15 $log]
  }
  flush stdout
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]

# Karst-DLY synthesis (gatesyn)

lassign $argv out_dir
source $::env(FLOW_SETTINGS)
set kit_dir $::env(KIT_DIR)
set rtl_files $::env(RTL_FILES)
file mkdir $out_dir

set_thread_count $synth_threads

# Read the approved views at the slow corner, macros last
read_liberty $kit_dir/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
  read_liberty $kit_ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_lef $kit_dir/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
set_dont_use $logic_dont_use

# Keep register names and polarity for the checks against the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Gate register enables with the scan-ready clock gate
set_clock_gating -cells $clock_gate_cell -max_bits 8

# Read the design and its functional constraints
read_rtl -top $design_top {*}$rtl_files
link_design $design_top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $synth_effort -stages $out_dir/stages
write_hints $out_dir/hints
report_results
report_cell_usage > $out_dir/synth_cells.rpt
report_design_area > $out_dir/synth_area.rpt
report_checks -path_count 5 > $out_dir/synth_timing.rpt
write_netlist $out_dir/synth.v

# Views for the layout steps

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set kit_dir $::env(KIT_DIR)

# Read technology, cells and SRAMs
read_lef $kit_dir/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}

# Read the slow corner for setup through placement
read_liberty $kit_dir/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
  read_liberty $kit_ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# Load a stage's database, the functional constraints and the platform's wire values
proc load_stage {def_file} {
  read_def $def_file
  read_sdc $::env(FUNC_SDC)
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# Write a stage's database
proc save_stage {def_file} {
  write_def $def_file
  puts "saved $def_file"
}

# Karst-DLY extraction of a saved layout, as sign-off makes it, in a process of its own: every cut layer
# with its resistance, the kit's extraction rules, and one SPEF at nominal capacitance

source [file join [file dirname [info script]] settings.tcl]
set kit_dir $::env(KIT_DIR)
read_lef $kit_dir/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
read_def $::env(INPUT_DEF)
dict for {layer ohms} $cut_resistances { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $::env(SPEF_OUT)

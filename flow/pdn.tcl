# Karst-DLY power grid

source [file join [file dirname [info script]] views.tcl]
load_stage $::env(INPUT_DEF)

# Connect the supply nets
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid of Metal1 rails and pinned TopMetal1 straps
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_top_width -pitch $strap_top_pitch -offset [expr {$strap_top_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Strap Metal5 over the SRAMs alone, across their Metal4 supply pins. Metal5 straps over the rows left rail
# vias without a way up, so the rows reach TopMetal1 directly.
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

save_stage $::env(STAGE_DEF)

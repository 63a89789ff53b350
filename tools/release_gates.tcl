# RTL in generic gates for the release proof (gatesyn)

lassign $argv out_file
source $::env(FLOW_SETTINGS)
set_thread_count $::env(THREADS)

# Read the cell and SRAM models, macros last
foreach library $::env(EQUIV_LIBS) {
  read_liberty $library
}

# Keep register names and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
read_rtl -top $design_top {*}$::env(RTL_FILES)
link_design $design_top

# Keep the registers that nothing reads as well. The proof pairs every register of one release with its
# namesake in the other, and a register missing on one side leaves the clock gate before it unpaired.
set_dont_touch [all_registers]
puts "release-gates: [llength [all_registers]] registers and macros held under dont_touch"

# Write the design at the first stage in single-bit gates and stop there
synthesize -dump blast=$out_file -stop_after blast
puts "release-gates: written to $out_file"

# Copy the functional constraints without the delay-bus budget and with a query that finds nothing

lassign $argv source target
set in [open $source r]
set out [open $target w]
set dropped 0
while {[gets $in line] >= 0} {
  if {[string match {*$dly_outputs*} $line] && [string match set_output_delay* $line]} {
    incr dropped
    continue
  }
  puts $out $line
}
puts $out "set_input_delay 1.0 -clock clk_core \[get_ports seq_desc_strobe\]"
close $in
close $out
if {$dropped != 2} {
  puts "spoil_constraints: expected two delay-bus budgets in $source, found $dropped"
  exit 1
}
puts "spoil_constraints: wrote $target"

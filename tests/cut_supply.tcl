# Copy a placed DEF with the SRAM array supply left off its net

lassign $argv source target
set in [open $source r]
set out [open $target w]
set cut 0
while {[gets $in line] >= 0} {
  if {[regexp {^\s*-\s+VDD\s} $line] && [string first "( * VDDARRAY! )" $line] >= 0} {
    set line [string map {"( * VDDARRAY! ) " ""} $line]
    incr cut
  }
  puts $out $line
}
close $in
close $out
if {$cut != 1} {
  puts "cut_supply: no VDDARRAY! connection found in $source"
  exit 1
}
puts "cut_supply: VDDARRAY! left off VDD in $target"

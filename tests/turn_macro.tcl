# Copy a placed DEF with its first SRAM turned R90

lassign $argv source target
set in [open $source r]
set out [open $target w]
set turned ""
while {[gets $in line] >= 0} {
  if {$turned eq "" && [regexp {^(\s*-\s+(\S+)\s+RM_IHPSG13_\S+.*\)\s+)(N|FS)(\s.*)$} $line -> head name orient tail]} {
    set line "${head}W$tail"
    set turned $name
  }
  puts $out $line
}
close $in
close $out
if {$turned eq ""} {
  puts "turn_macro: no SRAM found in $source"
  exit 1
}
puts "turn_macro: $turned turned to R90 in $target"

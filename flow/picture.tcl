# Picture of a layout

source [file join [file dirname [info script]] views.tcl]
read_def $::env(INPUT_DEF)

# Draw cells, macros, regions and pins, without the supply wires
set hidden {}
foreach control {"Nets/Power" "Nets/Ground" "Instances/Physical/*"} {
  lappend hidden -display_option [list $control false]
}
set image [file normalize $::env(IMAGE)]
file delete $image
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $width {*}$hidden $image
if {![file exists $image]} {
  puts "picture: FAIL no image written"
  exit 1
}
puts "picture: wrote $image"

# Port registers that global placement pulls toward their logic in the
# spine are clocked by far branches of the tree and set the spread of the
# port registers' clock arrival. Each interface's registers outside its box
# move to the nearest point inside it before the chains are stitched, and
# so does the logic between its ports and those registers: left between
# the port and the control registers that also feed it, the load input's
# valid ran 160 um south and back to the enables of 128 data registers in
# the box, and the estimate output's ready 90 um to its clock gate's
# enable, both over their budgets. The registers' other inputs, which come
# from registers, then carry the distance within a whole clock period.
source [file join [file dirname [info script]] port_registers.tcl]

foreach {name box} $port_boxes {
  lassign $box pattern x_low y_low x_high y_high
  set moved 0
  set registers [interface_registers $pattern]
  set logic [interface_logic $pattern $registers]
  foreach inst [concat $registers $logic] {
    lassign [$inst getLocation] x y
    set x_um [expr {$x / double($dbu)}]
    set y_um [expr {$y / double($dbu)}]
    set new_x [expr {min(max($x_um, $x_low), $x_high)}]
    set new_y [expr {min(max($y_um, $y_low), $y_high)}]
    if {$new_x != $x_um || $new_y != $y_um} {
      $inst setLocation [expr {round($new_x * $dbu)}] [expr {round($new_y * $dbu)}]
      incr moved
    }
  }
  puts "port registers: $name, [llength $registers] registers and [llength $logic] logic cells, $moved moved into their box"
}

source [file join [file dirname [info script]] post_global_place.tcl]

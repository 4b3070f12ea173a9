# The ungated port registers get a clock net of their own, driven from
# their centre, so that the tree builder gives them one compact subtree
# instead of a long last stage from a branch point in the spine. Its buffer must not be on the tree
# builder's list, which would take the net for a built tree and skip clk.
source [file join [file dirname [info script]] .. common pre_cts.tcl]
source [file join [file dirname [info script]] port_registers.tcl]

set root_net [[$block findBTerm clk] getNet]
set clock_pins {}
set sum_x 0.0
set sum_y 0.0
foreach {name box} $port_boxes {
  lassign $box pattern
  foreach inst [interface_registers $pattern] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] ne $root_net} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend clock_pins [get_pins "[$inst getName]/CLK"]
  }
}
if {[llength $clock_pins] < 10} {
  error "port clock: only [llength $clock_pins] ungated port registers"
}
set x [expr {$sum_x / [llength $clock_pins] / $dbu}]
set y [expr {$sum_y / [llength $clock_pins] / $dbu}]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $clock_pins -location [list $x $y] \
  -buffer_name clkport_root -net_name clkport_net
puts [format "port clock: %d ungated port registers on clkport_net, driven at (%.1f, %.1f)" \
  [llength $clock_pins] $x $y]

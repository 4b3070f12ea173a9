# chains 0 to 7 continue from the last node, and the net that joined that
# node's scan output to the top's port keeps the port's name once the port
# has moved to the chain's end. It is renamed, since the netlist would
# otherwise drive the port twice.
source [file join [file dirname [info script]] .. common post_global_place.tcl]

set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [$bterm getNet]
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $ports $name] && [dict get $ports $name] ne $net} {
    $net rename "[string map {[ _ ] {}} $name]_link"
    puts "scan stitch: net $name renamed"
  }
}

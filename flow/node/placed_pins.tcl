read_db $::env(PIN_TOP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# table
set where {}
set table [open $::env(PIN_TABLE)]
foreach line [lrange [split [string trim [read $table]] "\n"] 2 end] {
  lassign [split $line ,] slot name direction layer r0_edge r0_x r0_y my_edge my_x my_y
  dict set where $name [dict create R0 [list $r0_x $r0_y] MY [list $my_x $my_y]]
}
close $table
if {![dict size $where]} {
  error "no pins in $::env(PIN_TABLE)"
}

# every pin of every node where the table puts it
set faults 0
set nodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "deq_node"} {
    continue
  }
  incr nodes
  set orient [$inst getOrient]
  set origin [$inst getBBox]
  if {$orient ni {R0 MY}} {
    puts "placed_pins: FAIL [$inst getName] is placed $orient, which the table does not cover"
    incr faults
    continue
  }
  set found 0
  set away 0
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![dict exists $where $name]} {
      continue
    }
    incr found
    lassign [dict get $where $name $orient] x y
    set box [$iterm getBBox]
    set actual_x [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$origin xMin]) / $dbu}]
    set actual_y [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$origin yMin]) / $dbu}]
    if {abs($actual_x - $x) > 0.0015 || abs($actual_y - $y) > 0.0015} {
      incr away
    }
  }
  puts "placed_pins: [$inst getName] $orient at [expr {[$origin xMin] / double($dbu)}] [expr {[$origin yMin] / double($dbu)}], $found pins of the table, $away away from it"
  if {$away || $found != [dict size $where]} {
    puts "placed_pins: FAIL [$inst getName] does not match the table"
    incr faults
  }
}
if {!$nodes} {
  puts "placed_pins: FAIL no deq_node in the top"
  incr faults
}

if {$faults} {
  puts "placed_pins: FAIL $faults faults"
  exit 1
}
puts "placed_pins: PASS"

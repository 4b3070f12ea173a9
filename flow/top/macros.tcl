set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set nodes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "deq_node"} {
    dict set nodes [$inst getName] $inst
  }
}
if {[lsort [dict keys $nodes]] ne {u_node0 u_node1 u_node2 u_node3 u_node4 u_node5 u_node6 u_node7}} {
  error "expected deq_node instances u_node0 to u_node7, found [dict keys $nodes]"
}

# two columns flush with the core's west and east edges, pins facing the
# spine between them. Rows of nodes stand on a 0.192 um pitch, which puts
# every node pin on the top's M4 and M6 tracks.
set channel 2.16
set south 1.92
set node_master [[dict get $nodes u_node0] getMaster]
set width [expr {[$node_master getWidth] / double($dbu)}]
set height [expr {[$node_master getHeight] / double($dbu)}]
set pitch [expr {ceil(($height + $channel) / 0.192 - 1e-6) * 0.192}]
set core [$block getCoreArea]
set west [expr {[$core xMin] / double($dbu)}]
set east [expr {[$core xMax] / double($dbu) - $width}]
if {$east - $west - $width < 20.0} {
  error "the spine is [expr {$east - $west - $width}] um wide between the node columns"
}
if {$south + 3 * $pitch + $height > [$core yMax] / double($dbu)} {
  error "four node pitches do not fit the core's height"
}

# ring order, down the west column and up the mirrored east column
for {set row 0} {$row < 4} {incr row} {
  set west_node [dict get $nodes u_node$row]
  set east_node [dict get $nodes u_node[expr {7 - $row}]]
  set y [expr {$south + (3 - $row) * $pitch}]
  place_macro -macro_name [$west_node getName] -location [list $west $y] -orientation R0 -exact
  place_macro -macro_name [$east_node getName] -location [list $east $y] -orientation MY -exact
  $west_node setPlacementStatus FIRM
  $east_node setPlacementStatus FIRM
}

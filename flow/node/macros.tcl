set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# the four memories by master and path
proc memory {block master_name path} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $path [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name at $path, found [llength $found]"
  }
  return [lindex $found 0]
}

set ch0 [memory $block fakeram_256x128 *u_ch0*]
set ch1 [memory $block fakeram_256x128 *u_ch1*]
set rs0 [memory $block fakeram_256x64 *u_rs0*]
set rs1 [memory $block fakeram_256x64 *u_rs1*]

# two columns flush with the west and south core edges, CH over RS, with
# the pins turned east (MY) towards the logic and the spine edge. The channel
# between the columns carries the west column's pins and their hold buffers.
set channel 8.64
set west [expr {[$core xMin] / double($dbu)}]
set south [expr {[$core yMin] / double($dbu)}]
set column_width [expr {[[$rs0 getMaster] getWidth] / double($dbu)}]
set rs_height [expr {[[$rs0 getMaster] getHeight] / double($dbu)}]
set east [expr {$west + $column_width + $channel}]

# CH's lowest read pin is 0.048 um above its edge, so CH stands 0.96 um
# (20 M4 tracks) above RS, whose M4 obstruction would otherwise leave that
# pin's wire short of its spacing
set stack [expr {$south + $rs_height + 0.96}]

foreach {inst x y} [list $rs0 $west $south \
                         $ch0 $west $stack \
                         $rs1 $east $south \
                         $ch1 $east $stack] {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
  $inst setPlacementStatus FIRM
}

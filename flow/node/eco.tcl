source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched {}
set added {}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc mark_nets {inst} {
  upvar 1 touched touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

remove_fillers
global_route -start_incremental

# SRAM leaves
# The tree's hook hangs both SRAMs of a pair on the nearest leaf, whose
# BUFx12 then drives the pair's clock pins and wire besides its flops and
# misses the 60 ps clock slew limit at TT. Their drivers are doubled.
set leaf_cell [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set driver [[[$inst findITerm clk] getNet] getFirstOutput]
  set leaf [$driver getInst]
  if {[[$leaf getMaster] getName] ne "BUFx12_ASAP7_75t_L"} {
    continue
  }
  $leaf swapMaster $leaf_cell
  mark_nets $leaf
  lappend added $leaf
  puts "eco: [$leaf getName] on the clock of [$inst getName] is now BUFx24"
}

# An SRAM clock pin more than 15 um from its leaf driver gets a buffer
# beside the driver, so that the leaf's flops do not see the branch to it.
# The SRAM is then clocked about 15 ps later, against at least 16 ps of
# hold slack at its inputs at FF and 180 ps of setup slack on its paths.
set sram_index 0
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set driver [[$pin getNet] getFirstOutput]
  lassign [pin_location $driver] driver_x driver_y
  lassign [pin_location $pin] pin_x pin_y
  if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) <= 15.0 * $dbu} {
    continue
  }
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [list [sta::find_pin "[$inst getName]/clk"]] \
    -location [list [expr {$driver_x / double($dbu) - 2.0}] [expr {$driver_y / double($dbu)}]] \
    -buffer_name eco_sram_clock_$sram_index -net_name eco_sram_clock_net_$sram_index
  set buffer [[[$pin getNet] getFirstOutput] getInst]
  if {[[$buffer getMaster] getName] ne "BUFx8_ASAP7_75t_L"} {
    error "eco: no new buffer drives [$inst getName]/clk"
  }
  mark_nets $buffer
  lappend added $buffer
  puts "eco: [$inst getName] clocked through [$buffer getName]"
  incr sram_index
}

# test mode tree
# test_mode reaches every clock gate's SE pin from one buffer, across the
# whole node, with up to 0.350 ns of slew at SS against 0.32. Each group of
# gates within 40 um gets a buffer of its own.
proc se_groups {pins limit} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [pin_location $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] < 2 || ($width <= $limit && $height <= $limit)} {
    return [list $pins]
  }
  set axis [expr {$width > $height ? 0 : 1}]
  set keyed {}
  foreach pin $pins {
    lappend keyed [list [lindex [pin_location $pin] $axis] $pin]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [se_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [se_groups [lrange $sorted $half end] $limit]]
}

set gate_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  dict lappend gate_nets [$net getName] [$inst findITerm SE]
}
set group_index 0
dict for {name pins} $gate_nets {
  if {[llength $pins] < 8} {
    continue
  }
  dict set touched $name [$block findNet $name]
  foreach group [se_groups $pins [expr {40.0 * $dbu}]] {
    set sum_x 0
    set sum_y 0
    set loads {}
    foreach pin $group {
      lassign [pin_location $pin] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend loads [sta::find_pin "[[$pin getInst] getName]/SE"]
    }
    set x [expr {$sum_x / double([llength $group]) / $dbu}]
    set y [expr {$sum_y / double([llength $group]) / $dbu}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -location [list $x $y] \
      -buffer_name eco_test_mode_$group_index -net_name eco_test_mode_net_$group_index
    set buffer [[[[lindex $group 0] getNet] getFirstOutput] getInst]
    if {[[$buffer getMaster] getName] ne "BUFx4_ASAP7_75t_L"} {
      error "eco: no new buffer drives [[[lindex $group 0] getInst] getName]/SE"
    }
    mark_nets $buffer
    lappend added $buffer
    puts "eco: [llength $group] SE pins of $name get [$buffer getName] at [format {%.1f %.1f} $x $y]"
    incr group_index
  }
}

global_connect

# legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# reroute
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

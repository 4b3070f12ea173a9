set block [ord::get_db_block]

# clock nets below a root, through the tree's buffers
proc tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match CLKBUF* $master]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend found {*}[tree_nets [$output getNet]]
    }
  }
  return $found
}

# each memory hangs on the nearest leaf of its old net's tree, a leaf being
# a net that clocks registers
foreach entry $::memory_clocks {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    error "post cts: clock net $net_name of $inst_name is gone"
  }
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best NULL
  set best_distance 0
  foreach net [tree_nets $root] {
    set driver NULL
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[string match *DF* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$driver eq "NULL" || $registers == 0} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    set best $root
  }
  $pin connect $best
  puts "post cts: $inst_name clocked from [$best getName]"
}

# port budgets follow the built tree, so the constraints are read again
# before timing repair
set ::clock_tree_built 1
source $::env(DEQ_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# The nodes cover most of the die, so the tree builder's branch points often
# land on a node and its buffers are legalized into the spine up to 150 um
# from their sinks. A sink farther than this from its driver gets a buffer
# of its own group beside it.
set far_limit 40.0
set far_group 30.0
set leaf_buffer BUFx8_ASAP7_75t_L
set node_buffer BUFx12_ASAP7_75t_L

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [expr {$pin eq "clk"}]
  }
  return [expr {$pin eq "CLK" && ([string match SDF* $name] || [string match DFF* $name] || [string match ICG* $name])}]
}

# nets that drive clock pins, with a buffer or a clock gate as driver
set clock_nets {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || ![is_clock_sink $iterm]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_master [[[$driver getInst] getMaster] getName]
    if {[string match BUF* $driver_master] || [string match ICG* $driver_master]} {
      dict set clock_nets [$net getName] $net
    }
  }
}

# groups of far sinks, split along the longer side until each fits
proc far_groups {sinks limit} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [pin_location $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || ($width <= $limit && $height <= $limit)} {
    return [list $sinks]
  }
  set axis [expr {$width > $height ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [pin_location $sink] $axis] $sink]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [far_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [far_groups [lrange $sorted $half end] $limit]]
}

set inserted 0
dict for {name net} $clock_nets {
  set driver [$net getFirstOutput]
  lassign [pin_location $driver] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![is_clock_sink $iterm]} {
      continue
    }
    lassign [pin_location $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit * $dbu} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    continue
  }
  foreach group [far_groups $far [expr {$far_group * $dbu}]] {
    set sum_x 0
    set sum_y 0
    set pins {}
    set cell $leaf_buffer
    foreach iterm $group {
      lassign [pin_location $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set cell $node_buffer
      }
    }
    set x [expr {$sum_x / double([llength $group]) / $dbu}]
    set y [expr {$sum_y / double([llength $group]) / $dbu}]
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
      -buffer_name clkleaf_$inserted -net_name clkleaf_net_$inserted
    incr inserted
    puts "clock leaves: [llength $group] far sinks of $name get a $cell at [format {%.1f %.1f} $x $y]"
  }
}
puts "clock leaves: $inserted buffers inserted"

# Port registers of clk: those that a data input or output of clk reaches
# through logic cells, as sign-off counts them. Sign-off holds each within
# 45.2 ps of the mean clock arrival of every register at every corner.
#
# port_clock_groups delays the branches that serve port registers alone
# (the port registers' own net of closure_pre_cts.tcl, and each clock gate
# whose registers are mostly port registers) until their port registers'
# mean arrival at SS is within half a buffer of the target after the mean.
# port_clock_rehook, which the top's post-tree script calls after the far
# sinks have their buffers, takes only the port registers that are still
# more than port_window from the mean, such as the estimate output's skid
# and ready registers, which the routed closure top had 90 ps late on a leaf
# buffer 45 um away that served two groups of sinks 93 um apart, and hangs
# each on a leaf net of its own branch (the same clock gate, or none) whose
# driver is within port_far of it, whose registers' mean arrival is within
# port_window of the mean, and that is nearest the target, measuring again
# after each move and undoing a move that did not bring the register
# port_gain nearer the mean. Every move is judged by the distance from the
# mean, which sign-off holds, not from the target. The far sinks' own leaf
# nets (clkleaf_*) take no register: in the clean clone of the flow's
# earlier version three load registers moved from 11 ps before the mean
# onto one, estimated 36 ps after the mean and routed 74 ps after it. No
# leaf takes more than port_leaf_moves registers, since the earlier version
# hung 30 registers within 11 ps of the mean on one leaf, whose clock pins
# then had the design's worst slew (59.9 ps against 60) and arrived up to
# 33 ps after the mean. An early register with no such leaf gets up to two
# delay buffers of its own ahead of its clock pin.
set ::port_target 15e-12
set ::port_window 25e-12
set ::port_leaf_moves 4
set ::port_far 30.0
set ::port_gain 5e-12

proc port_clock_sink {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]] &&
    [[$iterm getMTerm] getName] eq "CLK"}]
}

# registers whose data pins the ports reach, or whose outputs reach the
# ports, through logic cells
proc port_clock_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {clk ctl_clk} || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set direction [string tolower [$bterm getIoType]]
    set nets [list [$bterm getNet]]
    set seen {}
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
          continue
        }
        dict set seen [$net getName] 1
        if {$direction eq "input"} {
          set iterms {}
          foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
              lappend iterms $iterm
            }
          }
        } else {
          set driver [$net getFirstOutput]
          set iterms [expr {$driver eq "NULL" ? {} : [list $driver]}]
        }
        foreach iterm $iterms {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} {
            continue
          }
          if {[$master isSequential]} {
            set pin [[$iterm getMTerm] getName]
            if {$direction eq "output" || $pin eq "D"} {
              dict set found [$inst getName] $inst
            }
            continue
          }
          foreach other [$inst getITerms] {
            if {($direction eq "input" && [$other isOutputSignal]) ||
                ($direction eq "output" && [$other isInputSignal])} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return [dict values $found]
}

# the branch's source: the first driver up the tree that is not a buffer
proc port_clock_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# nets below a net through buffers
proc port_clock_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend found {*}[port_clock_nets $output]
    }
  }
  return $found
}

proc port_clock_slow {inst} {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk slow]} {
    return ""
  }
  return [dict get $times clk slow]
}

proc port_clock_distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# the port registers' arrival at SS against the mean of every register
proc port_clock_report {label} {
  lassign [::clock_arrival::measure clk] name pins means
  set mean [dict get $means slow]
  set worst_late ""
  set worst_early ""
  set late 0.0
  set early 0.0
  set count 0
  foreach inst [port_clock_registers] {
    set arrival [port_clock_slow $inst]
    if {$arrival eq ""} {
      continue
    }
    incr count
    if {$arrival - $mean > $late} {
      set late [expr {$arrival - $mean}]
      set worst_late [$inst getName]
    }
    if {$arrival - $mean < $early} {
      set early [expr {$arrival - $mean}]
      set worst_early [$inst getName]
    }
  }
  puts [format "port clock, %s: %d port registers from %.1f (%s) to %+.1f ps (%s) of the mean at SS (placement estimate)" \
    $label $count [expr {$early * 1e12}] $worst_early [expr {$late * 1e12}] $worst_late]
}


proc port_clock_rehook {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [::clock_arrival::measure clk] name pins means
  set mean [dict get $means slow]
  set target [expr {$mean + $::port_target}]
  set registers [port_clock_registers]
  if {[llength $registers] < 100} {
    error "port clock: only [llength $registers] port registers of clk"
  }
  set moved 0
  set kept 0
  set delayed 0
  set undone 0
  set taken {}
  foreach inst $registers {
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    set arrival [port_clock_slow $inst]
    if {$arrival eq "" || abs($arrival - $mean) <= $::port_window} {
      continue
    }
    set off [expr {abs($arrival - $mean)}]
    set driver [$net getFirstOutput]
    # leaf nets of the same branch near the register, by their registers'
    # mean arrival
    set best NULL
    set best_target 0
    set best_off 0
    foreach candidate [port_clock_nets [port_clock_source $net]] {
      set candidate_name [$candidate getName]
      if {$candidate eq $net || [string match clkleaf_* $candidate_name] ||
          ([dict exists $taken $candidate_name] && [dict get $taken $candidate_name] >= $::port_leaf_moves)} {
        continue
      }
      set candidate_driver [$candidate getFirstOutput]
      if {$candidate_driver eq "NULL" ||
          ![string match BUF* [[[$candidate_driver getInst] getMaster] getName]] ||
          [port_clock_distance $candidate_driver $clock_pin] > $::port_far * $dbu} {
        continue
      }
      set times {}
      foreach iterm [$candidate getITerms] {
        if {[$iterm isInputSignal] && [port_clock_sink $iterm]} {
          set time [port_clock_slow [$iterm getInst]]
          if {$time ne ""} {
            lappend times $time
          }
        }
      }
      if {![llength $times]} {
        continue
      }
      set candidate_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set candidate_off [expr {abs($candidate_mean - $mean)}]
      set candidate_target [expr {abs($candidate_mean - $target)}]
      if {$candidate_off > $::port_window || $candidate_off > $off - $::port_gain} {
        continue
      }
      if {$best eq "NULL" || $candidate_target < $best_target} {
        set best $candidate
        set best_target $candidate_target
        set best_off $candidate_off
      }
    }
    if {$best ne "NULL"} {
      set from [$net getName]
      $clock_pin disconnect
      $clock_pin connect $best
      # the leaf's new load, before the next register is placed on it
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set now [port_clock_slow $inst]
      if {$now eq ""} {
        error "port clock: [$inst getName] has no arrival of clk on [$best getName]"
      }
      if {abs($now - $mean) > $off - $::port_gain} {
        # the new leaf is no nearer the mean once loaded: back to the old one
        $clock_pin disconnect
        $clock_pin connect $net
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        incr undone
        puts [format "port clock: %s stays on %s (%+.1f ps from the mean), %s would give %+.1f ps" \
          [$inst getName] $from [expr {($arrival - $mean) * 1e12}] [$best getName] \
          [expr {($now - $mean) * 1e12}]]
        continue
      }
      incr moved
      dict incr taken [$best getName]
      # a leaf left without sinks loses its buffer
      set sinks 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr sinks
        }
      }
      if {$sinks == 0 && $driver ne "NULL"} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        estimate_parasitics -placement
        sta::worst_slack_cmd max
      }
      puts [format "port clock: %s from %s (%+.1f ps from the mean) to %s (%+.1f ps)" \
        [$inst getName] $from [expr {($arrival - $mean) * 1e12}] \
        [$best getName] [expr {($now - $mean) * 1e12}]]
    } elseif {$arrival < $mean} {
      # an early register with no leaf nearer the mean gets delay buffers
      # of its own ahead of its clock pin
      set first $inst
      set pin CLK
      set added 0
      while {$arrival < $mean - $::port_window && $added < 2} {
        lassign [$first getLocation] x y
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins "[$first getName]/$pin"] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name clkport_delay -net_name clkport_delay_net
        set first [[[[$first findITerm $pin] getNet] getFirstOutput] getInst]
        set pin A
        incr added
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set arrival [port_clock_slow $inst]
        if {$arrival eq ""} {
          error "port clock: [$inst getName] has no arrival of clk after its delay buffer"
        }
      }
      incr delayed
      puts [format "port clock: %s on %s gets %d delay buffers, now %+.1f ps from the mean" \
        [$inst getName] [$net getName] $added [expr {($arrival - $mean) * 1e12}]]
    } else {
      incr kept
      puts [format "port clock: %s stays on %s, %+.1f ps from the mean, no leaf nearer it" \
        [$inst getName] [$net getName] [expr {($arrival - $mean) * 1e12}]]
    }
  }
  puts "port clock: [llength $registers] port registers, $moved moved to another leaf, $undone moves undone, $delayed delayed, $kept left more than [expr {$::port_window * 1e12}] ps from the mean"
}

# registers below a clock net, through the tree's buffers
proc port_clock_below {net} {
  set found {}
  foreach below [port_clock_nets $net] {
    foreach iterm [$below getITerms] {
      if {[$iterm isInputSignal] && [port_clock_sink $iterm]} {
        lappend found [$iterm getInst]
      }
    }
  }
  return $found
}

# the mean arrival at SS of a group's registers, after the target; empty
# for registers of ctl_clk
proc port_clock_offset {registers} {
  lassign [::clock_arrival::measure clk] name pins means
  set sum 0.0
  set count 0
  foreach inst $registers {
    set arrival [port_clock_slow $inst]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count - [dict get $means slow] - $::port_target}]
}

# delay buffers ahead of each branch that serves port registers alone
proc port_clock_groups {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set delay_buffer BUFx12_ASAP7_75t_L
  set step 24e-12
  set ports {}
  foreach inst [port_clock_registers] {
    dict set ports [$inst getName] 1
  }
  # groups: {name first-cell input-pin registers}
  set groups {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match clkport_root* $name]} {
      set below [port_clock_below [[$inst findITerm Y] getNet]]
      lappend groups [list $name $inst A $below]
    } elseif {[string match ICG* $master]} {
      set below [port_clock_below [[$inst findITerm GCLK] getNet]]
      set port_below {}
      foreach register $below {
        if {[dict exists $ports [$register getName]]} {
          lappend port_below $register
        }
      }
      if {[llength $below] >= 16 && [llength $port_below] >= 0.75 * [llength $below]} {
        lappend groups [list $name $inst CLK $port_below]
      }
    }
  }
  foreach group $groups {
    lassign $group name first pin registers
    set offset [port_clock_offset $registers]
    if {$offset eq ""} {
      # a branch of ctl_clk
      continue
    }
    puts [format "port clock: %s, %d port registers, %+.1f ps from the target" \
      $name [llength $registers] [expr {$offset * 1e12}]]
    set added 0
    while {$offset < -$step / 2 && $added < 12} {
      lassign [$first getLocation] x y
      insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins "[$first getName]/$pin"] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clkport_delay -net_name clkport_delay_net
      set first [[[[$first findITerm $pin] getNet] getFirstOutput] getInst]
      set pin A
      incr added
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set offset [port_clock_offset $registers]
      puts [format "port clock: %s, delay buffer %d, %+.1f ps from the target" \
        $name $added [expr {$offset * 1e12}]]
    }
  }
}

# cells and nets of a functional ECO on a routed database, with every base
# cell left where it is

set ::eco_added {}
set ::eco_touched {}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "rpwr_hold: no instance $name"
  }
  return $inst
}

proc net {name} {
  set found [[ord::get_db_block] findNet $name]
  if {$found eq "NULL"} {
    error "rpwr_hold: no net $name"
  }
  return $found
}

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::eco_touched [$net getName] $net
  }
}

proc new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "rpwr_hold: net $name exists already"
  }
  set created [odb::dbNet_create [ord::get_db_block] $name]
  touch $created
  return $created
}

proc is_new {inst} {
  return [expr {[lsearch -exact $::eco_added $inst] >= 0}]
}

proc is_repeater {inst} {
  return [string match {[BI][UN][FV]*} [[$inst getMaster] getName]]
}

proc output_net {name} {
  set net [[[find_inst $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "rpwr_hold: $name drives nothing"
  }
  return $net
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc instance_place {name} {
  return [[find_inst $name] getLocation]
}

# a signal after the buffers that the flow put on it (input and hold
# buffers), so that new loads see the delay that the old ones see
proc deepest {net} {
  set deepest $net
  while {1} {
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && ![is_new $inst]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set deepest $net
      }
    }
  }
  return $deepest
}

proc deepest_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "rpwr_hold: no port $port"
  }
  return [deepest [$bterm getNet]]
}

# an existing inverter's output on a net, or a new inverter
proc inverted {net name} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]] && ![is_new $inst]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  add_cell $name INVx1_ASAP7_75t_R [list A $net Y [new_net "${name}_net"]]
  return [net "${name}_net"]
}

# nets of a signal's tree through buffers and inverters, as {net polarity}
# with polarity 1 for the true value
proc net_tree {net polarity} {
  set todo [list [list $net $polarity]]
  set tree {}
  while {[llength $todo]} {
    set todo [lassign $todo entry]
    lassign $entry net polarity
    lappend tree $entry
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [is_new $inst] || ![is_repeater $inst]} {
        continue
      }
      set flip [string match INV* [[$inst getMaster] getName]]
      lappend todo [list [[$inst findITerm Y] getNet] [expr {$polarity ^ $flip}]]
    }
  }
  return $tree
}

# a flop's tree, from its inverting output
proc output_tree {name} {
  return [net_tree [output_net $name] 0]
}

# the net of a reset tree at the given polarity whose driver lies nearest
# to a place, among those that already reach the module's cells
proc reset_net {tree polarity pattern place} {
  lassign $place x y
  set best NULL
  set best_distance 0
  foreach entry $tree {
    lassign $entry net net_polarity
    if {$net_polarity != $polarity} {
      continue
    }
    set reaches 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match $pattern [[$iterm getInst] getName]]} {
        set reaches 1
      }
    }
    if {!$reaches} {
      continue
    }
    lassign [pin_place [$net getFirstOutput]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "rpwr_hold: no reset net at polarity $polarity reaches $pattern"
  }
  return $best
}

# functional pins of other cells that read a flop's state, within instances
# matching a pattern, as {iterm polarity}
proc read_pins {flop pattern} {
  set pins {}
  foreach entry [output_tree $flop] {
    lassign $entry net polarity
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![is_new $inst] && ![is_repeater $inst]
          && [[$iterm getMTerm] getName] ni {SI SE} && [string match $pattern [$inst getName]]} {
        lappend pins [list $iterm $polarity]
      }
    }
  }
  return $pins
}

proc add_cell {name master_name connections} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "rpwr_hold: no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "rpwr_hold: cannot create $name"
  }
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "rpwr_hold: $master_name has no pin $pin"
    }
    $iterm connect $net
    touch $net
  }
  lappend ::eco_added $inst
  return $inst
}

proc move_pin {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
  puts "rpwr_hold: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] now on [$net getName]"
}

# a first place for each new cell: a seed where one is given, else the
# mean of the pins it joins over placed cells, repeated so that cells among
# new cells alone follow
proc place_new_cells {{seeds {}}} {
  foreach inst $::eco_added {
    if {[dict exists $seeds $inst]} {
      lassign [dict get $seeds $inst] x y
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
    }
  }
  for {set round 0} {$round < 4} {incr round} {
    foreach inst $::eco_added {
      if {[dict exists $seeds $inst]} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} {
            continue
          }
          lassign [pin_place $other] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count} {
        $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
        $inst setPlacementStatus PLACED
      }
    }
  }
  foreach inst $::eco_added {
    if {[$inst getPlacementStatus] eq "NONE"} {
      error "rpwr_hold: no place found for [$inst getName]"
    }
  }
}

proc by_place {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  if {$ay != $by} {
    return [expr {$ay < $by ? -1 : 1}]
  }
  return [expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}]
}

# the root of a clock net through buffers: its clock port, or "" behind a
# clock gate
proc clock_root {net} {
  for {set depth 0} {$depth < 48 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [[$net getFirstOutput] getInst]
    if {![is_repeater $driver]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# the release's scan flops on leaves of the register tree that the tree
# builder makes for a clock beside the macros' (its leaves are
# clknet_leaf_*_<clock>_regs). Leaves behind a clock gate, of the top's
# port registers or of far sinks (clkleaf_*) are left out, since their
# arrival is set apart from the tree's.
proc register_flops {clock} {
  set roots {}
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_new $inst] || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    set name [$leaf getName]
    if {![dict exists $roots $name]} {
      dict set roots $name [expr {[string match "clknet_leaf_*_${clock}_regs" $name] ? [clock_root $leaf] : ""}]
    }
    if {[dict get $roots $name] eq $clock} {
      lappend flops $inst
    }
  }
  if {![llength $flops]} {
    error "rpwr_hold: no scan flop on the register tree of $clock"
  }
  return $flops
}

# Each new flop joins the chain of the nearest release flop on the register
# tree of its clock, just ahead of it, on that flop's leaf and with its scan
# enable. The scan path into the new flop then has the timing of the one it
# replaces, and the path out of it has no skew.
proc insert_ahead {flop candidates} {
  set limit 18
  lassign [$flop getLocation] x y
  set next NULL
  set best 0
  foreach inst $candidates {
    set sinks [expr {[llength [[[$inst findITerm CLK] getNet] getITerms]] - 1}]
    if {$sinks >= $limit} {
      continue
    }
    lassign [$inst getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$next eq "NULL" || $distance < $best} {
      set next $inst
      set best $distance
    }
  }
  if {$next eq "NULL"} {
    error "rpwr_hold: no scan flop with room on its leaf near [$flop getName]"
  }
  set scan_in [$next findITerm SI]
  set previous [$scan_in getNet]
  set enable [[$next findITerm SE] getNet]
  set leaf [[$next findITerm CLK] getNet]
  [$flop findITerm SI] connect $previous
  [$flop findITerm SE] connect $enable
  [$flop findITerm CLK] connect $leaf
  touch $previous
  touch $enable
  touch $leaf
  move_pin $scan_in [[$flop findITerm QN] getNet]
  puts "rpwr_hold: [$flop getName] ahead of [$next getName] on [$leaf getName]"
  return $next
}

# every placed base cell locked while the new cells are legalized
proc legalize_new_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $::eco_added {
    puts [format "rpwr_hold: %s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
      {*}[lmap value [$inst getLocation] {microns $value}]]
  }
}

proc reroute_touched {} {
  dict for {name net} $::eco_touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "rpwr_hold: [dict size $::eco_touched] nets to route"
}

# the next scan flop or scan output after a flop, searched through the
# buffers on its output, which may also serve its logic
proc scan_successor {flop} {
  set todo [list [[$flop findITerm QN] getNet]]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        return [list port [$port getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match SDFH* [[$inst getMaster] getName]]
          && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && ([string match BUF* $master] || [string match HB* $master])} {
        lappend todo [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  error "rpwr_hold: the scan path from [$flop getName] ends"
}

# the scan output that a flop's scan path reaches
proc chain_output {flop} {
  for {set step 0} {$step < 100000} {incr step} {
    lassign [scan_successor $flop] kind next
    if {$kind eq "port"} {
      return $next
    }
    set flop $next
  }
  error "rpwr_hold: the scan path from [$flop getName] does not end"
}

# the release's chain list with each new flop counted in the chain that it
# joined; a chain's first flop changes where a new flop went ahead of it
proc update_chains {base path insertions} {
  set added {}
  set firsts {}
  foreach {flop next} $insertions {
    dict incr added [chain_output $flop]
    dict set firsts [$next getName] [$flop getName]
  }
  set source [open $base]
  set lines [split [string trimright [read $source] "\n"] "\n"]
  close $source
  set listing [open $path w]
  foreach line $lines {
    lassign $line clock input output count first last
    if {[dict exists $added $output]} {
      incr count [dict get $added $output]
      while {[dict exists $firsts $first]} {
        set first [dict get $firsts $first]
      }
      puts "rpwr_hold: chain to $output now $count flops"
      dict unset added $output
    }
    puts $listing [join [list $clock $input $output $count $first $last] " "]
  }
  close $listing
  if {[dict size $added]} {
    error "rpwr_hold: [dict keys $added] not in $base"
  }
}

proc report_change {base_cells} {
  set masters {}
  foreach inst $::eco_added {
    dict incr masters [[$inst getMaster] getName]
  }
  puts "rpwr_hold: [llength $::eco_added] cells added to $base_cells, [dict size $::eco_touched] nets touched"
  dict for {master count} $masters {
    puts "rpwr_hold:   $count $master"
  }
}

# the release's extracted parasitics on every net it had, placement
# estimates on the new ones
proc annotate {spef {estimates 1}} {
  set kept [file join $::env(RESULTS_DIR) rpwr_hold_kept.spef]
  keep_untouched $spef $kept
  if {$estimates} {
    estimate_parasitics -placement
  }
  read_spef -corner slow $kept
  read_spef -corner fast $kept
}

# a copy of the SPEF without the nets that the ECO changed, which keep
# their placement estimates
proc keep_untouched {spef kept} {
  set names {}
  dict for {name net} $::eco_touched {
    dict set names [string map {\\ {}} $name] 1
  }
  set source [open $spef]
  set target [open $kept w]
  set skipped {}
  set skip 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*([0-9]+) (\S+)$} $line -> index name]
        && [dict exists $names [string map {\\ {}} $name]]} {
      dict set skipped "*$index" 1
    } elseif {[regexp {^\*D_NET (\S+)} $line -> id]} {
      set skip [dict exists $skipped $id]
    }
    if {!$skip} {
      puts $target $line
    }
    if {$skip && $line eq "*END"} {
      set skip 0
    }
  }
  close $source
  close $target
  puts "rpwr_hold: [dict size $skipped] changed nets left to placement estimates"
}

# the hold slack of a pin, over both corners
proc hold_slack {pin} {
  set worst ""
  foreach path [find_timing_paths -to $pin -path_delay min -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Hold at the new flops, at the flops that read them (the patterns) and at
# every flop input on a changed net, on the release's parasitics and
# estimates of the changed nets, to a small margin. A buffer goes before
# each input under it, in rounds until none is. The stock repair is not
# used, because it estimates every net again and so misses the clock tree's
# real skew, or, on the release's parasitics alone, takes the changed nets
# as bare and adds buffers on the release's own paths.
proc repair_new_hold {spef margin patterns} {
  set count 0
  for {set round 0} {$round < 6} {incr round} {
    annotate $spef
    set short {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      set inputs {}
      if {[is_new $inst]} {
        set inputs {D SI}
      } else {
        foreach pattern $patterns {
          if {[string match $pattern [$inst getName]]} {
            set inputs {D}
          }
        }
        foreach name {D SI} {
          if {[dict exists $::eco_touched [[[$inst findITerm $name] getNet] getName]]} {
            lappend inputs $name
          }
        }
      }
      foreach name $inputs {
        set pin [sta::find_pin "[$inst getName]/$name"]
        set slack [hold_slack $pin]
        if {$slack ne "" && $slack < $margin} {
          lappend short [list $inst $name $slack]
        }
      }
    }
    if {![llength $short]} {
      return
    }
    foreach entry $short {
      lassign $entry inst name slack
      set iterm [$inst findITerm $name]
      lassign [pin_place $iterm] x y
      set buffer_name "eco_hold_delay_$count"
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list [sta::find_pin "[$inst getName]/$name"]] \
        -location [list [microns $x] [microns $y]] \
        -buffer_name $buffer_name -net_name "${buffer_name}_net"
      set buffer [[[$iterm getNet] getFirstOutput] getInst]
      if {![string match BUFx2* [[$buffer getMaster] getName]]} {
        error "rpwr_hold: no new buffer drives [$inst getName]/$name"
      }
      set buffer_name [$buffer getName]
      lappend ::eco_added $buffer
      foreach buffer_pin [$buffer getITerms] {
        touch [$buffer_pin getNet]
      }
      puts [format "rpwr_hold: %s before %s/%s at %.1f ps of hold" $buffer_name [$inst getName] $name $slack]
      incr count
    }
    legalize_new_cells
  }
  error "rpwr_hold: hold at the new flops still under $margin ps after $round rounds"
}

# setup and hold at each corner on the paths into the new flops and into
# the flops of the given patterns, and the new flops' clock slews
proc report_new_paths {patterns} {
  set pins {}
  foreach pattern $patterns {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $pattern [$inst getName]] && [$inst findITerm D] ne "NULL"} {
        lappend pins [sta::find_pin "[$inst getName]/D"]
      }
    }
  }
  foreach inst $::eco_added {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D SI}} {
        lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      set pin [sta::find_pin "[$inst getName]/CLK"]
      puts [format "rpwr_hold: clock slew %s %.1f ps, worst corner" [$inst getName] \
        [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
    }
  }
  foreach corner {slow fast} {
    report_checks -path_delay max -to $pins -corner $corner -format end -group_path_count 5
    report_checks -path_delay min -to $pins -corner $corner -format end -group_path_count 5
  }
  report_checks -path_delay max -to $pins -corner slow -format full_clock_expanded -fields {fanout cap slew}
  report_checks -path_delay min -to $pins -corner fast -format full_clock_expanded -fields {fanout cap slew}
  report_checks -path_delay min -corner fast -format end -group_path_count 5
  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4
}

set block [ord::get_db_block]

# The chains were stitched by location before the tree, and neighbouring
# flops on different clock gates' branches are now clocked up to 150 ps
# apart, more than hold repair can mend on 7,000 shift paths. Each chain
# keeps its flops and its ends, and is walked again leaf net by leaf net,
# latest leaf first, so that a link captures later than it launches only
# between flops of one leaf.
set ::clock_tree_built 1
source $::env(DEQ_SDC)
estimate_parasitics -placement

# far sinks first, so that the chains are walked over the final leaves
source [file join [file dirname [info script]] clock_leaves.tcl]
estimate_parasitics -placement

# the closure flow's port registers on far or late leaves move to nearer
# ones (flow/top/port_clock.tcl, which closure_post_cts.tcl sources)
if {[info commands port_clock_rehook] ne ""} {
  port_clock_rehook
  estimate_parasitics -placement
}

# clock arrival of every scan flop at the fast corner, where hold binds,
# and at the slow corner, where the port registers' skew is judged
sta::worst_slack_cmd max
set arrivals {}
set slow_arrivals {}
set slow_by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [sta::find_pin "[$inst getName]/CLK"]
  foreach {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    dict set arrivals [$inst getName] [dict get $corners fast]
    dict set slow_arrivals [$inst getName] [dict get $corners slow]
    dict lappend slow_by_clock $clock [dict get $corners slow]
  }
}
set clock_means {}
dict for {clock times} $slow_by_clock {
  dict set clock_means $clock [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}]
}

# input pin that the output port's path starts from, behind its buffers
proc port_entry {bterm} {
  set entry $bterm
  set net [$bterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $entry
    }
    set entry [[$driver getInst] findITerm A]
    set net [$entry getNet]
  }
}

proc walk_leaf {members x y} {
  set order {}
  while {[llength $members]} {
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $members]} {incr index} {
      lassign [[lindex $members $index] getLocation] member_x member_y
      set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set inst [lindex $members $best]
    lappend order $inst
    lassign [$inst getLocation] x y
    set members [lreplace $members $best $best]
  }
  return $order
}

# the chain as stitched, traced back from its output port
proc scan_driver {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
}

set report {}
foreach chain $::env(SCAN_CHAINS) {
  lassign $chain clock input output
  set out_port [$block findBTerm $output]
  if {$out_port eq "NULL"} {
    error "post cts: no port $output"
  }
  set entry [port_entry $out_port]
  set flops {}
  set inst [scan_driver [$entry getNet]]
  while {$inst ne "NULL"} {
    set flops [linsert $flops 0 $inst]
    set head [[$inst findITerm SI] getNet]
    set inst [scan_driver $head]
    if {[llength $flops] > 100000} {
      error "post cts: chain to $output loops"
    }
  }
  if {![llength $flops]} {
    error "post cts: no flop drives $output"
  }
  set first [lindex $flops 0]

  # leaves, latest first
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ranked {}
  dict for {leaf members} $leaves {
    set times {}
    foreach inst $members {
      if {![dict exists $arrivals [$inst getName]]} {
        error "post cts: [$inst getName] is not clocked"
      }
      lappend times [dict get $arrivals [$inst getName]]
    }
    set latest [tcl::mathfunc::max {*}$times]
    lappend ranked [list $latest $members]
  }
  # The last flop drives the output port, so it must be clocked near the
  # clock's mean arrival. The last leaf is the one nearest the port among
  # those whose mean slow arrival is within 15 ps of it, walked back from
  # the port.
  set chain_mean [dict get $clock_means $clock]
  set port_box [$out_port getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set last_leaf -1
  set last_score 0
  for {set index 0} {$index < [llength $ranked]} {incr index} {
    set members [lindex $ranked $index 1]
    set times {}
    set nearest -1
    foreach inst $members {
      lappend times [dict get $slow_arrivals [$inst getName]]
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
    set offset [expr {abs([::tcl::mathop::+ {*}$times] / [llength $times] - $chain_mean)}]
    set score [expr {$offset <= 15e-12 ? $nearest : 1e12 + $offset * 1e12}]
    if {$last_leaf < 0 || $score < $last_score} {
      set last_leaf $index
      set last_score $score
    }
  }
  set final_members [lindex $ranked $last_leaf 1]
  set ranked [lreplace $ranked $last_leaf $last_leaf]

  set order {}
  lassign [$first getLocation] x y
  foreach entry_leaf [lsort -real -decreasing -index 0 $ranked] {
    set walked [walk_leaf [lindex $entry_leaf 1] $x $y]
    lappend order {*}$walked
    lassign [[lindex $walked end] getLocation] x y
  }
  lappend order {*}[lreverse [walk_leaf $final_members $port_x $port_y]]
  if {[string match *meta* [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
  }

  # links, and the port from the new last flop
  set previous $head
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $entry disconnect
  $entry connect $previous
  lappend report [list $clock $input $output [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts "post cts: chain to $output walked over [dict size $leaves] clock leaves, mean [format %.1f [expr {$chain_mean * 1e12}]] ps, last leaf [format %.1f [expr {$last_score / double([$block getDbUnitsPerMicron])}]] um from the port"
}

# buffers left without loads on the old links
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
}
puts "post cts: $removed scan link buffers removed"

set listing [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
foreach line $report {
  puts $listing [join $line " "]
}
close $listing

source [file join [file dirname [info script]] repair_limits.tcl]
source [file join [file dirname [info script]] .. common post_cts.tcl]

# chains by location, after global placement. SCAN_CHAINS holds
# one {clock input output} for each chain, where input is a scan input port,
# or "-" for a chain that continues from whatever drives its output port now.
# Flops whose names match SCAN_EXCLUDE stay out of every chain.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::scan_exclude {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set ::scan_exclude $::env(SCAN_EXCLUDE)
}

# source port of a clock pin, through buffers and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set next NULL
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

proc excluded {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# scan flops by clock
set flops {}
set left_out 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[excluded [$inst getName]]} {
    incr left_out
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan stitch: no clock port found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

set chains $::env(SCAN_CHAINS)
dict for {clock members} $flops {
  set count 0
  foreach chain $chains {
    if {[lindex $chain 0] eq $clock} {
      incr count
    }
  }
  if {$count == 0} {
    error "scan stitch: [llength $members] flops on $clock and no chain for it"
  }
}

# serpentine through strips of 16 rows, starting at the east end
proc serpentine {members} {
  set strip 4.32
  set strips {}
  foreach member $members {
    dict lappend strips [expr {int([lindex $member 2] / $strip)}] $member
  }
  set order {}
  set turn 0
  foreach key [lsort -integer [dict keys $strips]] {
    set row [lsort -real -index 1 [dict get $strips $key]]
    if {!$turn} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set turn [expr {!$turn}]
  }
  return $order
}

# the flow buffers ports before the chains exist, so the scan ports get
# their buffers here, placed at the pin and legalized with the rest
proc port_buffer {block port name} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  set box [$port getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# a chain must not end on a synchronizer's first stage
proc last_stage_allowed {inst} {
  return [expr {![string match *meta* [$inst getName]]}]
}

proc output_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "scan stitch: [$inst getName] has no output net"
  }
  return $net
}

set report {}
dict for {clock members} $flops {
  set members [lsort -real -index 2 $members]
  set clock_chains {}
  foreach chain $chains {
    if {[lindex $chain 0] eq $clock} {
      lappend clock_chains $chain
    }
  }
  set total [llength $members]
  set count [llength $clock_chains]

  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $clock_chains $index] - input output
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set order {}
    foreach member [serpentine [lrange $members $first $last]] {
      lappend order [lindex $member 0]
    }

    set end [expr {[llength $order] - 1}]
    while {$end >= 0 && ![last_stage_allowed [lindex $order $end]]} {
      incr end -1
    }
    if {$end < 0} {
      error "scan stitch: chain to $output has no flop that may end it"
    }
    set tail [lindex $order $end]
    set order [concat [lreplace $order $end $end] [list $tail]]

    # chain input
    regexp {\[([0-9]+)\]} $output -> index_name
    set out_port [$block findBTerm $output]
    if {$out_port eq "NULL"} {
      error "scan stitch: no port $output"
    }
    if {$input eq "-"} {
      set head [$out_port getNet]
    } else {
      set in_port [$block findBTerm $input]
      if {$in_port eq "NULL"} {
        error "scan stitch: no port $input"
      }
      set head [$in_port getNet]
    }
    if {$head eq "NULL"} {
      error "scan stitch: no net at the head of the chain to $output"
    }

    # links
    if {$input ne "-"} {
      set buffer [port_buffer $block $in_port scan_in_buffer_$index_name]
      [$buffer findITerm A] connect $head
      set head [odb::dbNet_create $block scan_in_buffered_$index_name]
      [$buffer findITerm Y] connect $head
    }
    set previous $head
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [output_net $inst]
    }

    # the output port leaves its tie cell for the last flop's buffer
    set old [$out_port getNet]
    $out_port disconnect
    set buffer [port_buffer $block $out_port scan_out_buffer_$index_name]
    [$buffer findITerm A] connect $previous
    set buffered [odb::dbNet_create $block scan_out_buffered_$index_name]
    [$buffer findITerm Y] connect $buffered
    $out_port connect $buffered
    if {$old ne "NULL" && $old ne $head && [llength [$old getBTerms]] == 0} {
      set loads 0
      set ties {}
      foreach iterm [$old getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          lappend ties [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old
      }
    }

    lappend report [list $clock $input $output [llength $order] [[lindex $order 0] getName] [$tail getName]]
  }
}

# chain list for the shift simulation and the run record
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach line $report {
  puts $listing [join $line " "]
}
close $listing
foreach line $report {
  puts "scan stitch: [lindex $line 0] [lindex $line 1] -> [lindex $line 2], [lindex $line 3] flops"
}
puts "scan stitch: $left_out flops left out by name"

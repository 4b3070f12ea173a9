# The tree builder balances the port registers' own net as one sink of clk,
# so their subtree arrives about 40 ps before the other registers, which
# takes that time from the input ports' budgets. Delay buffers go ahead of
# its root until the port registers' mean arrival at SS is within half a
# buffer of 25 ps after the mean of every register, before the chains are
# walked by arrival. The 25 ps are for the load input's enable, which runs
# from s_axis_load_tvalid through the load unit's control logic to 128 data
# registers and took 59 ps more than its budget with the registers clocked
# at the mean; the skew limit is 45 ps.
set ::clock_tree_built 1
source $::env(DEQ_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set delay_buffer BUFx12_ASAP7_75t_L
set step 24.0
set late_target 25.0

set roots {}
foreach inst [$block getInsts] {
  if {[string match clkport_root* [$inst getName]]} {
    lappend roots $inst
  }
}
if {[llength $roots] != 1} {
  error "port clock: [llength $roots] roots of the port registers' net"
}
set root [lindex $roots 0]

# clock pins of the registers below the root, through the tree's buffers
set clock_pins {}
set nets [list [[$root findITerm Y] getNet]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend clock_pins [get_pins "[$inst getName]/CLK"]
      } elseif {[string match BUF* [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend next $output
        }
      }
    }
  }
  set nets $next
}
if {[llength $clock_pins] < 10} {
  error "port clock: only [llength $clock_pins] registers below [$root getName]"
}

proc port_offset {clock_pins} {
  lassign [::clock_arrival::measure clk] name pins means
  set sum 0.0
  foreach pin $clock_pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set sum [expr {$sum + [dict get $times clk slow]}]
  }
  set mean [expr {$sum / [llength $clock_pins]}]
  return [expr {[sta::time_sta_ui [dict get $means slow]] - [sta::time_sta_ui $mean]}]
}

set first $root
set added 0
set offset [port_offset $clock_pins]
puts [format "port clock: %d registers, %.1f ps before the mean of every register" \
  [llength $clock_pins] $offset]
while {$offset > $step / 2 - $late_target && $added < 12} {
  lassign [$first getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins "[$first getName]/A"] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clkport_delay -net_name clkport_delay_net
  set first [[[[$first findITerm A] getNet] getFirstOutput] getInst]
  incr added
  estimate_parasitics -placement
  set offset [port_offset $clock_pins]
  puts [format "port clock: delay buffer %d, %.1f ps before the mean" $added $offset]
}

source [file join [file dirname [info script]] post_cts.tcl]

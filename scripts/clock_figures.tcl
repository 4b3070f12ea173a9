# usage: CLOCK_LIBS='...' CLOCK_ODB=... CLOCK_SPEF=... CLOCK_CORNER=SS|FF \
#          openroad -exit -no_init -no_splash scripts/clock_figures.tcl
# (scripts/clock_figures.sh runs it for both corners). Prints the clock
# arrivals of doc/integration.rst, section Insertion delay and Placement:
# the rising edge's arrival from the clock port, propagated, without the
# derates, in mode func, at the nodes' clk pins, at the top's registers
# of clk and of ctl_clk, and each node's corner and orientation. The nodes'
# views stand for the nodes. Every line that it prints starts with
# 'figure', and it ends with 'figures: done'; an input that is missing or a
# group with no pin is an error.
foreach name {CLOCK_LIBS CLOCK_ODB CLOCK_SPEF CLOCK_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock figures: $name is not set"
  }
}
foreach lib $::env(CLOCK_LIBS) {
  if {![file exists $lib]} {
    error "clock figures: no library $lib"
  }
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)
read_spef $::env(CLOCK_SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. constraints deq_top.sdc]
source [file join [file dirname [info script]] .. constraints deq_top_nodes.sdc]
read_spef $::env(CLOCK_SPEF)
set_timing_derate -early 1.0
set_timing_derate -late 1.0
sta::worst_slack_cmd max

proc arrival {pin clock} {
  set best ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
      set time [$path arrival]
      if {$best eq "" || $time > $best} {
        set best $time
      }
    }
  }
  $paths finish
  return $best
}

proc group {label pins clock} {
  set times {}
  foreach pin $pins {
    set time [arrival $pin $clock]
    if {$time ne ""} {
      lappend times [expr {$time * 1e12}]
    }
  }
  if {![llength $times]} {
    error "clock figures: no arrival of $clock at $label"
  }
  set sorted [lsort -real $times]
  puts [format "figure %s %s: %d pins, min %.1f, mean %.1f, max %.1f ps" $::env(CLOCK_CORNER) $label \
    [llength $times] [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $sorted end]]
}

set block [ord::get_db_block]
set node_pins {}
set clk_registers {}
set ctl_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin [sta::find_pin "[$inst getName]/clk"]
    lappend node_pins $pin
    lassign [$inst getLocation] x y
    set time [arrival $pin clk]
    puts [format "figure %s node %s: corner %.3f, %.3f um, %s, clk %.1f ps" $::env(CLOCK_CORNER) \
      [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$inst getOrient] [expr {$time * 1e12}]]
    continue
  }
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set pin [sta::find_pin "[$inst getName]/CLK"]
  if {$pin eq "NULL" || $pin eq ""} {
    continue
  }
  if {[arrival $pin clk] ne ""} {
    lappend clk_registers $pin
  } elseif {[arrival $pin ctl_clk] ne ""} {
    lappend ctl_registers $pin
  }
}
if {[llength $node_pins] != 8} {
  error "clock figures: [llength $node_pins] nodes, not 8"
}
group "clk at the nodes' clk pins" $node_pins clk
group "clk at the top's registers" $clk_registers clk
group "ctl_clk at the top's registers" $ctl_registers ctl_clk

# the port registers of clk as sign-off counts them (flow/top/port_clock.tcl)
# against the mean of sign-off's clock arrival script, midway between early
# and late, the five furthest from it
source [file join [file dirname [info script]] .. flow top port_clock.tcl]
lassign [::clock_arrival::measure clk] name pins means
set corner_name [lindex [dict keys $means] 0]
if {[dict size $means] != 1} {
  error "clock figures: [dict size $means] corners loaded, not 1"
}
set mean [dict get $means $corner_name]
set offsets {}
foreach inst [port_clock_registers] {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk $corner_name]} {
    continue
  }
  lappend offsets [list [$inst getName] [expr {([dict get $times clk $corner_name] - $mean) * 1e12}]]
}
if {[llength $offsets] < 100} {
  error "clock figures: only [llength $offsets] port registers of clk"
}
set by_size [lsort -decreasing -command {apply {{a b} {
  expr {abs([lindex $a 1]) < abs([lindex $b 1]) ? -1 : abs([lindex $a 1]) > abs([lindex $b 1]) ? 1 : 0}}}} $offsets]
set sorted [lsort -real -index 1 $offsets]
puts [format "figure %s port registers of clk: %d, mean of all registers %.1f ps, from %+.1f to %+.1f ps of it" \
  $::env(CLOCK_CORNER) [llength $offsets] [expr {$mean * 1e12}] [lindex $sorted 0 1] [lindex $sorted end 1]]
foreach entry [lrange $by_size 0 4] {
  puts [format "figure %s port register %s: %+.1f ps" $::env(CLOCK_CORNER) {*}$entry]
}
puts "figures: done"

# usage: AGREE_* settings from scripts/view_agreement.sh, then sta -no_init -exit view_agreement.tcl

set kind $::env(AGREE_KIND)
set mode $::env(AGREE_MODE)
set corner $::env(AGREE_CORNER)
set block deq_node

proc fail {text} {
  puts "error: $text"
  exit 1
}

# run a command with its messages captured, so that warnings can be judged
proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    append text "Error: $message\n"
  }
  return $text
}

proc problems {text} {
  regexp -all -inline -line {^(?:Warning|Error).*$} $text
}

# inputs
set liberty $::env(AGREE_LIBERTY)
set netlists $::env(AGREE_NETLISTS)
set top_spef $::env(AGREE_TOP_SPEF)
set node_spef $::env(AGREE_NODE_SPEF)
set inputs [concat $liberty $netlists [list $top_spef] $::env(AGREE_SDC)]
if {$kind eq "flat"} {
  lappend inputs $node_spef $::env(AGREE_NODE_SDC)
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
puts "run: $kind $mode $corner"

# libraries, netlists and link
foreach library $liberty {
  if {[catch {read_liberty $library} message]} {
    fail "liberty $library: $message"
  }
}
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} {
  fail "library time unit is [sta::unit_scale time] s, and the constraints need ps"
}
foreach netlist $netlists {
  if {[catch {read_verilog $netlist} message]} {
    fail "verilog $netlist: $message"
  }
}
set text [captured {link_design deq_top}]
if {[regexp -line {^Error.*$} $text line]} {
  fail "link: $line"
}
set unlinked 0
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  if {[$instance liberty_cell] eq "NULL"} {
    incr unlinked
  }
}
$iterator finish
if {$unlinked} {
  fail "$unlinked unlinked cells"
}
set nodes [lsort [lmap cell [get_cells -quiet -filter "ref_name == $block" *] {get_full_name $cell}]]
if {![llength $nodes]} {
  fail "no instance of $block"
}
foreach node $nodes {
  set leaf [expr {[[get_cells $node] liberty_cell] ne "NULL"}]
  if {$leaf != ($kind eq "view")} {
    fail "$node is [expr {$leaf ? {a library cell} : {a netlist}}] in the $kind run"
  }
}
puts "$block instances: [join $nodes { }]"

# parasitics
set text [captured [list read_spef $top_spef]]
if {$kind eq "flat"} {
  foreach node $nodes {
    append text [captured [list read_spef -path $node $node_spef]]
  }
}
set messages [problems $text]
if {[llength $messages]} {
  fail "[llength $messages] messages while reading parasitics, first: [lindex $messages 0]"
}
set text [captured {report_parasitic_annotation}]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "no parasitic annotation report"
}
puts "parasitics: $unannotated unannotated and $partial partially annotated drivers"

# constraints
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1

# The port budgets count from the top's own registers in both runs, so the
# nodes stay out of the mean clock arrival. The views would otherwise add
# each node's clock pin as a register and move the reference pin.
rename ::sta::all_registers ::sta::top_all_registers
proc ::sta::all_registers {args} {
  set kept {}
  foreach object [::sta::top_all_registers {*}$args] {
    set name [get_full_name $object]
    set inside 0
    foreach node $::nodes {
      if {$name eq $node || [string match $node/* $name]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend kept $object
    }
  }
  return $kept
}

set text ""
foreach sdc $::env(AGREE_SDC) {
  append text [captured [list source $sdc]]
}
rename ::sta::all_registers {}
rename ::sta::top_all_registers ::sta::all_registers
set messages [problems $text]
if {[llength $messages]} {
  fail "sdc: [lindex $messages 0]"
}

# the node's macro derates on the flat fakeram instances, as in the flat
# timing check
if {$kind eq "flat"} {
  set file [open $::env(AGREE_NODE_SDC)]
  set lines [regexp -all -inline -line {^\s*set_timing_derate\s.*get_lib_cells.*$} [read $file]]
  close $file
  if {![llength $lines]} {
    fail "no macro derates in $::env(AGREE_NODE_SDC)"
  }
  foreach line $lines {
    if {[catch {eval $line} message]} {
      fail "macro derate: $message"
    }
  }
}
set_propagated_clock [all_clocks]

# Leaf pins that carry the paths through a node pin. In the flat run these
# are the loads inside the node for an input and the loads outside it for an
# output, so every path through them crosses the node's edge.
proc edge_pins {node pin direction} {
  if {$::kind eq "view"} {
    return [list $pin]
  }
  set found {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {![$other is_leaf] && ![$other is_top_level_port]} {
      continue
    }
    if {![$other is_load]} {
      continue
    }
    set inside [string match $node/* [get_full_name $other]]
    if {$inside == ($direction eq "input")} {
      lappend found $other
    }
  }
  $iterator finish
  return $found
}

proc number {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return [format %.1f $value]
}

if {[info exists ::env(AGREE_EXTRA)] && $::env(AGREE_EXTRA) ne ""} {
  puts "extra: $::env(AGREE_EXTRA)"
  source $::env(AGREE_EXTRA)
}

set worst [sta::worst_slack_cmd max]
if {abs($worst) > 1e-3} {
  fail "no timed setup paths"
}
puts "setup wns: [format %.1f [sta::time_sta_ui $worst]]"
foreach name [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $name ,] clock pin
  puts "port budgets of $clock count from $pin"
}

# node pins by class
set checked 0
foreach node $nodes {
  set iterator [[get_cells $node] pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    set port [$pin port_name]
    set class [regsub {\[\d+\]$} $port {}]
    set direction [get_property $pin direction]
    if {$class in {clk VDD VSS} || $direction ni {input output}} {
      continue
    }
    incr checked
    set key [list $class $direction]
    lappend members($key) [get_full_name $pin]
    foreach leaf [edge_pins $node $pin $direction] {
      lappend leaves($key) $leaf
      set owner($key,[get_full_name $leaf]) [get_full_name $pin]
    }
  }
  $iterator finish
}
if {!$checked} {
  fail "no pins on the node instances"
}

# clock at the node pins
set clocks {}
foreach node $nodes {
  set pin [get_pins $node/clk]
  set loads [edge_pins $node $pin input]
  if {![llength $loads]} {
    fail "no clock load behind $node/clk"
  }
  set leaf [lindex $loads 0]
  lappend clocks [list $node [get_full_name $leaf] \
    [number [get_property $leaf arrival_max_rise]] [number [get_property $leaf arrival_min_rise]] \
    [number [get_property $leaf slew_max]]]
}

# Worst paths of each class from one search over all its pins. Pin slacks
# are taken from paths rather than from the pins' own slack, because the
# latter carries the endpoint's reconvergence credit over to every path into
# it and reads high where the launch clocks differ.
set count $::env(AGREE_PATH_COUNT)
set table [open $::env(AGREE_TABLE) w]
set report [open $::env(AGREE_PATHS) w]
set found 0
foreach key [lsort [array names members]] {
  lassign $key class direction
  foreach pin $members($key) {
    set own($pin,setup) none
    set own($pin,hold) none
  }
  foreach {check min_max} {setup max hold min} {
    set slack none
    set pin [lindex $members($key) 0]
    set leaf ""
    set start ""
    set end ""
    set role ""
    set slew none
    set ends {}
    set where [expr {$kind eq "view" && $direction eq "input" ? "-to" : "-through"}]
    # up to eight paths an endpoint, so that pins sharing one keep a path each
    if {[info exists leaves($key)]} {
      set ends [find_timing_paths $where $leaves($key) -path_delay $min_max \
        -group_path_count $count -endpoint_path_count 8 -sort_by_slack]
    }
    foreach path_end $ends {
      set value [get_property $path_end slack]
      if {abs($value) > 1e20} {
        continue
      }
      foreach point [[$path_end path] pins] {
        set name [get_full_name $point]
        if {[info exists owner($key,$name)]} {
          set crossed $owner($key,$name)
          if {$own($crossed,$check) eq "none" || $value < $own($crossed,$check)} {
            set own($crossed,$check) $value
          }
          if {$slack eq "none" || $value < $slack} {
            set slack $value
            set pin $crossed
            set leaf $point
            set start [get_full_name [get_property $path_end startpoint]]
            set end [get_full_name [get_property $path_end endpoint]]
            set role [$path_end check_role]
          }
          break
        }
      }
    }
    if {$slack ne "none"} {
      incr found
      if {$role eq ""} {
        set role output
      }
      set slew [number [get_property $leaf slew_$min_max]]
      sta::redirect_string_begin
      report_checks $where $leaf -path_delay $min_max -format full_clock_expanded \
        -fields {slew cap input_pins} -digits 1
      puts $report "== $class $direction $check $kind $mode $corner $pin\n[sta::redirect_string_end]"
      set leaf [get_full_name $leaf]
    }
    puts $table [join [list $kind $mode $corner $class $direction $check [number $slack] \
      $pin $leaf $slew $role $start $end] \t]
  }
}

# each pin's own worst slack among those paths
set pins [open $::env(AGREE_PINS) w]
foreach key [lsort [array names members]] {
  lassign $key class direction
  foreach pin $members($key) {
    puts $pins [join [list $kind $mode $corner $pin $class $direction \
      [number $own($pin,setup)] [number $own($pin,hold)]] \t]
  }
}
close $pins

foreach entry $clocks {
  puts $table [join [concat [list $kind $mode $corner clock] $entry] \t]
}
close $table
close $report
if {!$found} {
  fail "no timed path crosses a node pin"
}
puts "classes: [array size members], timed: $found"
exit 0

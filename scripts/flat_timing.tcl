# usage: FLAT_* settings from scripts/flat_timing.sh, then sta -no_init -exit flat_timing.tcl

set design $::env(FLAT_DESIGN)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
namespace eval flat {
  variable run "$::design $::mode $::corner"
  variable report [open $::env(FLAT_REPORT) w]
  variable failures {}
  variable blocks {}
}

proc note {text} {
  puts $text
  puts $flat::report $text
  flush $flat::report
}

proc fail {text} {
  lappend flat::failures $text
  note "error: $text"
}

proc finish {} {
  if {[llength $flat::failures]} {
    note "FAIL $flat::run: [join $flat::failures {; }]"
    close $flat::report
    exit 1
  }
  note "PASS $flat::run"
  close $flat::report
  exit 0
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

proc first_lines {text count} {
  set lines [split [string trimright $text] "\n"]
  set shown [lrange $lines 0 [expr {$count - 1}]]
  if {[llength $lines] > $count} {
    lappend shown "... [expr {[llength $lines] - $count}] more"
  }
  return [join $shown "\n"]
}

proc format_slack {seconds} {
  if {abs($seconds) > 1e-3} {
    return none
  }
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# inputs
set spef $::env(FLAT_SPEF)
set block_spef $::env(FLAT_BLOCK_SPEF)
set inputs [concat $::env(FLAT_LIBERTY) $::env(FLAT_NETLISTS) [list $spef $::env(FLAT_SDC)]]
if {$block_spef ne ""} {
  lappend inputs $block_spef $::env(FLAT_DERATE_SDC)
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
if {[llength $flat::failures]} {
  finish
}
note "run: $flat::run"
foreach file [concat $::env(FLAT_NETLISTS) [list $spef $block_spef]] {
  if {$file ne ""} {
    note "input: $file ([clock format [file mtime $file] -format {%Y-%m-%d %H:%M} -gmt 1] UTC)"
  }
}
note "sdc: $::env(FLAT_SDC) (SIGNOFF_MODE $mode)"

# libraries
foreach library $::env(FLAT_LIBERTY) {
  if {[catch {read_liberty $library} message]} {
    fail "liberty $library: $message"
    finish
  }
}
note "liberty: [llength $::env(FLAT_LIBERTY)] files"

# the constraints are written in ps and fF, which the first library sets
set time_unit [sta::unit_scale time]
set cap_unit [sta::unit_scale capacitance]
if {abs($time_unit / 1e-12 - 1) > 1e-6 || abs($cap_unit / 1e-15 - 1) > 1e-6} {
  fail "library units are $time_unit s and $cap_unit F, and the constraints need ps and fF"
  finish
}

# netlists and link
foreach netlist $::env(FLAT_NETLISTS) {
  if {[catch {read_verilog $netlist} message]} {
    fail "verilog $netlist: $message"
    finish
  }
}
set text [captured [list link_design $design]]
if {[regexp -line {^Error.*$} $text line]} {
  fail "link: $line"
  finish
}
# outputs without a net (the clock tree's dummy loads) have nothing to annotate
set unlinked {}
set floating {}
set leaves 0
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  incr leaves
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
  }
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin net] eq "NULL" && [get_property $pin direction] eq "output"} {
      dict set floating [get_full_name $pin] 1
    }
  }
  $pins finish
}
$iterator finish
if {[llength $unlinked]} {
  note [first_lines [join $unlinked "\n"] 10]
  fail "[llength $unlinked] unlinked cells"
  finish
}
note "linked $design: $leaves cells"

if {$block_spef ne ""} {
  set block $::env(FLAT_BLOCK)
  set flat::blocks [lsort [lmap cell [get_cells -quiet -filter "ref_name == $block"] {get_full_name $cell}]]
  if {![llength $flat::blocks]} {
    fail "no instance of $block in $design"
    finish
  }
  note "$block instances: [join $flat::blocks { }]"
}

# parasitics
set text [captured [list read_spef $spef]]
foreach instance $flat::blocks {
  append text [captured [list read_spef -path $instance $block_spef]]
}
set problems [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
if {[llength $problems]} {
  note [first_lines [join $problems "\n"] 20]
  fail "[llength $problems] messages while reading parasitics"
}
set text [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "no parasitic annotation report"
  finish
}
note "parasitics: $unannotated unannotated and $partial partially annotated drivers"
# A driver whose net reaches no other leaf pin and no port has no wire,
# and extraction writes no net for it (an ECO leaves such a driver where
# it takes its only load away and removes no base cell). It is counted
# apart; a driver with a load and no parasitics fails the check.
proc flat::loads {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    return -1
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1} {
    return -1
  }
  # every pin of the net through the hierarchy: leaf pins and top ports
  set count 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {![$other is_hierarchical] && [get_full_name $other] ne [get_full_name $pin]} {
      incr count
    }
  }
  $pins finish
  return $count
}
set missing {}
set unloaded {}
set unconnected 0
set start [string first "unannotated drivers." $text]
set end [string first "partially unannotated drivers." $text]
set listed [string range $text $start $end]
foreach name [regexp -all -inline -line {^ \S.*$} $listed] {
  set name [string trim $name]
  if {[dict exists $floating $name]} {
    incr unconnected
  } elseif {[flat::loads $name] == 0} {
    lappend unloaded $name
  } else {
    lappend missing $name
  }
}
set counted [expr {$unconnected + [llength $unloaded] + [llength $missing]}]
if {$counted != $unannotated} {
  fail "the annotation report lists $counted of $unannotated drivers"
}
if {$unconnected} {
  note "parasitics: $unconnected unannotated drivers have no net"
}
if {[llength $unloaded]} {
  note "parasitics: [llength $unloaded] unannotated drivers have no load"
  note [first_lines [join $unloaded "\n"] 10]
}
if {[llength $missing]} {
  note [first_lines [join $missing "\n"] 20]
  fail "[llength $missing] drivers without parasitics"
}
if {$partial} {
  set listed [string range $text [string first "\n" $text $end] end]
  note [first_lines [string trim $listed "\n"] 20]
  fail "$partial drivers with partial parasitics"
}

# constraints
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1

# the top's port budgets count from its own registers, as in the
# hierarchical sign-off where each node is a block without registers, so
# the nodes' registers stay out of the mean clock arrival while the
# constraints are read
if {[llength $flat::blocks]} {
  rename ::sta::all_registers ::sta::flat_all_registers
  proc ::sta::all_registers {args} {
    set kept {}
    foreach object [::sta::flat_all_registers {*}$args] {
      set name [get_full_name $object]
      set inside 0
      foreach instance $flat::blocks {
        if {[string match $instance/* $name]} {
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
}
set text [captured [list source $::env(FLAT_SDC)]]
if {[llength $flat::blocks]} {
  rename ::sta::all_registers {}
  rename ::sta::flat_all_registers ::sta::all_registers
}
set problems [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
foreach problem $problems {
  fail "sdc: $problem"
}
if {[llength $problems]} {
  finish
}

# the fakeram views are typical only and take a wider derate. The top's
# constraints set none on library cells, so the block's lines are applied.
if {$block_spef ne ""} {
  set file [open $::env(FLAT_SDC)]
  set constraints [read $file]
  close $file
  if {![regexp -line {^\s*set_timing_derate\s.*get_lib_cells} $constraints]} {
    set file [open $::env(FLAT_DERATE_SDC)]
    set lines [regexp -all -inline -line {^\s*set_timing_derate\s.*get_lib_cells.*$} [read $file]]
    close $file
    if {![llength $lines]} {
      fail "no macro derates in $::env(FLAT_DERATE_SDC)"
    }
    foreach line $lines {
      if {[catch {eval $line} message]} {
        fail "macro derate: $message"
      }
      note "derate from [file tail $::env(FLAT_DERATE_SDC)]: [string trim $line]"
    }
  }
}
set_propagated_clock [all_clocks]

foreach name [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $name ,] clock pin
  note "port budgets of $clock count from $pin"
}

# figures
set figures {}
foreach {side min_max} {setup max hold min} {
  set wns($side) [sta::worst_slack_cmd $min_max]
  set tns [sta::total_negative_slack_cmd $min_max]
  set count [sta::endpoint_violation_count $min_max]
  lappend figures "${side}_wns=[format_slack $wns($side)]" \
    "${side}_tns=[format %.1f [sta::time_sta_ui $tns]]" "${side}_violators=$count"
}
note "figures: [join $figures { }]"

# worst paths
set count $::env(FLAT_PATHS)
foreach {side min_max} {setup max hold min} {
  set ends [find_timing_paths -path_delay $min_max -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack]
  foreach end [lrange $ends 0 [expr {$count - 1}]] {
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    set slack [format %.1f [get_property $end slack]]
    note "worst $side $slack $from -> $to"
  }
}
sta::redirect_string_begin
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count $count -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 1
puts $flat::report [sta::redirect_string_end]

# verdict
foreach side {setup hold} {
  if {abs($wns($side)) > 1e-3} {
    fail "no timed $side paths"
  } elseif {$wns($side) < 0} {
    fail "negative $side slack"
  }
}
finish

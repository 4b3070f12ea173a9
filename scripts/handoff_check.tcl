# run through ORFS's 'run' target with the level's configuration, with
# CHECK_DIR (the hand-off), CHECK_STEP (views or a mode) and CHECK_DESIGN

set folder $::env(CHECK_DIR)
set design $::env(CHECK_DESIGN)
set step $::env(CHECK_STEP)
set faults 0

proc fail {text} {
  puts "handoff_check: FAIL $::design $::step: $text"
  incr ::faults
}

# the kit's Liberty warns of its own timing groups on output pins
suppress_message STA 1212

if {$step eq "views"} {
  # LEF
  read_lef $::env(TECH_LEF)
  read_lef [file join $folder $design.lef]
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    fail "$design.lef has no macro $design"
  } else {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set signals {}
    set supplies {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        set layers {}
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
          }
        }
        dict set supplies [$mterm getName] [lsort -unique $layers]
      } else {
        lappend signals [$mterm getName]
      }
    }
    puts "handoff_check: $design.lef [expr {[$master getWidth] / double($dbu)}] by [expr {[$master getHeight] / double($dbu)}] um, [llength $signals] signal pins, supplies $supplies"
    foreach net {VDD VSS} {
      if {![dict exists $supplies $net]} {
        fail "$design.lef has no supply pin $net"
      } elseif {$design eq "deq_node" && "M6" ni [dict get $supplies $net]} {
        fail "$design.lef has no M6 shape on $net"
      }
    }
  }

  # Liberty, with the LEF's pins
  foreach corner {slow fast typical} {
    read_liberty [file join $folder ${design}_$corner.lib]
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {$cell eq ""} {
      fail "${design}_$corner.lib has no cell $design"
      continue
    }
    set missing 0
    foreach name $signals {
      if {[$cell find_liberty_port $name] eq "NULL"} {
        incr missing
      }
    }
    puts "handoff_check: ${design}_$corner.lib read, $missing of the LEF's [llength $signals] signal pins missing"
    if {$missing || ![llength $signals]} {
      fail "${design}_$corner.lib and $design.lef differ in pins"
    }
  }
} else {
  # the other leaf pins and ports on a driver's net, through the hierarchy:
  # a driver with none has no wire, and extraction writes no net for it (an
  # ECO leaves such a driver where it takes its only load away)
  proc loads {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      return -1
    }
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

  # netlist, constraints of the mode and parasitics, at the slow corner
  set libs $::env(WC_NLDM_LIB_FILES)
  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) [lsearch -all -inline -not $::env(ADDITIONAL_LEFS) */deq_node.lef]]
  if {$design eq "deq_node"} {
    lappend libs {*}$::env(FAKERAM_LIBS)
  } else {
    lappend libs [file join $folder deq_node_slow.lib]
    lappend lefs [file join $folder deq_node.lef]
  }
  foreach lib $libs {
    read_liberty $lib
  }
  foreach lef $lefs {
    read_lef $lef
  }
  read_verilog [file join $folder $design.v]
  link_design $design

  puts "handoff_check: reading ${design}_$step.sdc"
  read_sdc [file join $folder ${design}_$step.sdc]
  puts "handoff_check: read ${design}_$step.sdc, [llength [all_clocks]] clocks"
  if {![llength [all_clocks]]} {
    fail "${design}_$step.sdc defines no clock"
  }

  if {$step eq "func"} {
    foreach corner {slow fast typical} {
      read_spef -name $corner [file join $folder ${design}_$corner.spef]
      with_output_to_variable text [list report_parasitic_annotation -name $corner -report_unannotated]
      set loose 0
      set unloaded 0
      set bare 0
      foreach line [split $text "\n"] {
        if {[regexp {^\s+(\S+)$} $line -> name]} {
          # the netlist leaves the outputs of the tree's dummy loads open,
          # and an open pin's net reads as NULL here
          set pins [get_pins -quiet $name]
          if {[llength $pins] && [lsearch -all -inline -not -exact [get_nets -quiet -of_objects $pins] NULL] eq ""} {
            incr loose
          } elseif {[llength $pins] == 1 && [loads $pins] == 0} {
            incr unloaded
          } else {
            incr bare
          }
        }
      }
      if {![regexp {Found (\d+) unannotated drivers} $text -> count] || $count != $bare + $loose + $unloaded} {
        fail "the annotation report of ${design}_$corner.spef was not understood"
      }
      puts "handoff_check: ${design}_$corner.spef read, $bare driven nets without parasitics, $loose unconnected drivers, $unloaded drivers without a load"
      if {$bare} {
        fail "${design}_$corner.spef leaves $bare nets without parasitics"
      }
    }
  }
}

if {$faults} {
  exit 1
}
puts "handoff_check: PASS $design $step"

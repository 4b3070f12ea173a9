# registers of each stream interface of clk that meet its ports through
# buffers, inverters and at most one logic cell, with the box beside the interface's pins
# at the north end that they are placed in (um). The boxes lie in the
# strip between the node columns' north edge and the core edge, the load
# input's over the west column and the spine, the estimate output's beside
# the ring exit. The interface's control registers, whose logic spans the
# spine, are left where placement puts them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set middle [expr {[[$block getDieArea] dx] / 2.0 / $dbu}]
set port_boxes [list \
  load [list s_axis_load_* [expr {$middle - 57.5}] 736.0 [expr {$middle - 7.5}] 773.0] \
  estimate [list m_axis_est_* [expr {$middle + 12.5}] 736.0 [expr {$middle + 72.5}] 773.0]]

proc interface_registers {pattern} {
  set registers {}
  foreach direction {input output} {
    set registers [dict merge $registers [walk_to_registers $pattern $direction]]
  }
  if {[dict size $registers] < 10} {
    error "port registers: only [dict size $registers] registers behind $pattern"
  }
  return [dict values $registers]
}

# forward from inputs and backward from outputs, through buffers,
# inverters and one logic cell, to the first registers
proc walk_to_registers {pattern direction} {
  set block [ord::get_db_block]
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [string tolower [$bterm getIoType]] eq $direction} {
      lappend nets [list [$bterm getNet] 0]
    }
  }
  set seen {}
  set registers {}
  while {[llength $nets]} {
    set next {}
    foreach entry $nets {
      lassign $entry net depth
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
        set iterms [$net getFirstOutput]
        if {$iterms eq "NULL"} {
          set iterms {}
        }
      }
      foreach iterm $iterms {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
          dict set registers [$inst getName] $inst
          continue
        }
        set level $depth
        if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
          incr level
        }
        if {$level > 1} {
          continue
        }
        foreach other [$inst getITerms] {
          if {($direction eq "input" && [$other isOutputSignal]) ||
              ($direction eq "output" && [$other isInputSignal])} {
            lappend next [list [$other getNet] $level]
          }
        }
      }
    }
    set nets $next
  }
  return $registers
}

# the logic on the paths between an interface's ports and its port
# registers: cells in the forward cone of its inputs and the backward cone
# of the registers' data inputs, and in the backward cone of its outputs
# and the forward cone of the registers' outputs, through logic cells only
proc is_stop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

proc forward_cone {nets} {
  set seen {}
  set cells {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_stop $inst] || [dict exists $cells [$inst getName]]} {
          continue
        }
        dict set cells [$inst getName] $inst
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal]} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $cells
}

proc backward_cone {nets} {
  set seen {}
  set cells {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[is_stop $inst] || [dict exists $cells [$inst getName]]} {
        continue
      }
      dict set cells [$inst getName] $inst
      foreach other [$inst getITerms] {
        if {[$other isInputSignal]} {
          lappend next [$other getNet]
        }
      }
    }
    set nets $next
  }
  return $cells
}

proc interface_logic {pattern registers} {
  set block [ord::get_db_block]
  set in_nets {}
  set out_nets {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    if {[string tolower [$bterm getIoType]] eq "input"} {
      lappend in_nets [$bterm getNet]
    } else {
      lappend out_nets [$bterm getNet]
    }
  }
  set data_nets {}
  set q_nets {}
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin in {CLK SI SE}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend data_nets [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        lappend q_nets [$iterm getNet]
      }
    }
  }
  set cells {}
  set forward [forward_cone $in_nets]
  dict for {name inst} [backward_cone $data_nets] {
    if {[dict exists $forward $name]} {
      dict set cells $name $inst
    }
  }
  set backward [backward_cone $out_nets]
  dict for {name inst} [forward_cone $q_nets] {
    if {[dict exists $backward $name]} {
      dict set cells $name $inst
    }
  }
  return [dict values $cells]
}

# usage: CHECK_ODB=placed.odb CHECK_LEVEL=node|top MAX_ROUTING_LAYER=M6
#        [MACRO_ROWS_HALO_X=um MACRO_ROWS_HALO_Y=um] openroad -exit -no_init check_floorplan.tcl

set misses {}
proc miss {item text} {
  lappend ::misses $item
  puts "check_floorplan: MISS $item: $text"
}
proc ok {item text} {
  puts "check_floorplan: ok   $item: $text"
}
proc give_up {text} {
  puts "check_floorplan: FAIL $text"
  exit 1
}

set required {CHECK_ODB CHECK_LEVEL MAX_ROUTING_LAYER}
if {[info exists ::env(CHECK_LEVEL)] && $::env(CHECK_LEVEL) eq "node"} {
  lappend required MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y
}
foreach name $required {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set level $::env(CHECK_LEVEL)
if {$level ni {node top}} {
  give_up "unknown level $level"
}
if {![file readable $::env(CHECK_ODB)]} {
  give_up "cannot read $::env(CHECK_ODB)"
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check_floorplan: $level from $::env(CHECK_ODB)"

# limits for each level
if {$level eq "node"} {
  set top_layer M6
  set utilization_band {50.0 56.0}
  set aspect_band {1.6 1.8}
  set column_gap_limit 10.0
  set unscanned_allowed {}
} else {
  set top_layer M7
  set channel_limit 10.0
  set unscanned_allowed {u_reset/*}
}

# routing layers
set setting $::env(MAX_ROUTING_LAYER)
set limit_layer [$tech findLayer $top_layer]
if {$setting ne $top_layer} {
  miss layers "MAX_ROUTING_LAYER is $setting, the plan's top signal layer is $top_layer"
} else {
  ok layers "MAX_ROUTING_LAYER $setting"
}

# pins
set high_pins {}
set off_edge {}
set supply_off_layer {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  if {!$supply} {
    incr signal_pins
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {!$supply && [$layer getRoutingLevel] > [$limit_layer getRoutingLevel]} {
        lappend high_pins "[$bterm getName] on [$layer getName]"
      }
      if {$level eq "node" && $supply && [$layer getName] ne "M6"} {
        lappend supply_off_layer "[$bterm getName] on [$layer getName]"
      }
      if {$level eq "node" && !$supply && [$box xMax] != [$die xMax]} {
        lappend off_edge [$bterm getName]
      }
    }
  }
}
if {[llength $high_pins]} {
  miss pin_layers "[llength $high_pins] signal pins above $top_layer, first [lindex $high_pins 0]"
} else {
  ok pin_layers "$signal_pins signal pins, none above $top_layer"
}

if {$level eq "node"} {
  # area and shape
  set cell_area 0.0
  set macro_area 0.0
  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
      lappend macros $inst
      continue
    }
    lappend cells $inst
    set name [$master getName]
    if {[string match FILL* $name] || [string match DECAP* $name] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set cell_area [expr {$cell_area + $size}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set figure [format "%.1f%% (cells and taps %.1f um2, macros %.1f um2, core %.1f um2), band %s-%s%%" \
    $utilization $cell_area $macro_area $core_area {*}$utilization_band]
  if {$utilization < [lindex $utilization_band 0] || $utilization > [lindex $utilization_band 1]} {
    miss utilization $figure
  } else {
    ok utilization $figure
  }

  set aspect [expr {double([$die dy]) / [$die dx]}]
  set figure [format "%.3f (%.3f x %.3f um), band %s-%s" $aspect [um [$die dx]] [um [$die dy]] {*}$aspect_band]
  if {$aspect < [lindex $aspect_band 0] || $aspect > [lindex $aspect_band 1]} {
    miss aspect $figure
  } else {
    ok aspect $figure
  }

  # memories by master and path
  set memory {}
  foreach {key master_name path} {
    ch0 fakeram_256x128 *u_channel_mem?u_ch0?*
    ch1 fakeram_256x128 *u_channel_mem?u_ch1?*
    rs0 fakeram_256x64  *u_residual_mem?u_rs0?*
    rs1 fakeram_256x64  *u_residual_mem?u_rs1?*
  } {
    set found {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq $master_name && [string match $path [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      miss macros "[llength $found] instances of $master_name at $path"
      continue
    }
    dict set memory $key [lindex $found 0]
  }
  if {[llength $macros] != 4} {
    miss macros "[llength $macros] macros, the plan has four"
  }

  if {[dict size $memory] == 4} {
    set box {}
    foreach key {ch0 ch1 rs0 rs1} {
      dict set box $key [[dict get $memory $key] getBBox]
    }
    set west [um [expr {[[dict get $box rs0] xMin] - [$core xMin]}]]
    set gap [um [expr {[[dict get $box rs1] xMin] - [[dict get $box rs0] xMax]}]]
    set columns [expr {[[dict get $box ch0] xMin] == [[dict get $box rs0] xMin] &&
                       [[dict get $box ch1] xMin] == [[dict get $box rs1] xMin]}]
    set stacked [expr {[[dict get $box ch0] yMin] >= [[dict get $box rs0] yMax] &&
                       [[dict get $box ch1] yMin] >= [[dict get $box rs1] yMax]}]
    set figure [format "west column %.2f um from the core edge, columns %.2f um apart" $west $gap]
    if {!$columns || !$stacked} {
      miss macro_columns "not CH0 over RS0 and CH1 over RS1 in two columns, $figure"
    } elseif {$west > $::env(MACRO_ROWS_HALO_X) || $gap < 0 || $gap > $column_gap_limit} {
      miss macro_columns "$figure, limits $::env(MACRO_ROWS_HALO_X) and $column_gap_limit um"
    } else {
      ok macro_columns $figure
    }
  }

  # memory pins turned east, towards the logic
  set west_pins {}
  foreach inst $macros {
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[[$iterm getBBox] xMin] < $middle} {
        lappend west_pins "[$inst getName]/[[$iterm getMTerm] getName] ([$inst getOrient])"
      }
    }
  }
  if {[llength $west_pins]} {
    miss macro_pins "[llength $west_pins] macro signal pins in a west half, first [lindex $west_pins 0]"
  } else {
    ok macro_pins "every macro signal pin in the east half of its macro"
  }

  # nothing placed within a macro's halo
  set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
  set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
  set intruders {}
  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach cell $cells {
      if {![$cell isPlaced]} {
        continue
      }
      set other [$cell getBBox]
      if {[$other xMin] < $x1 && $x0 < [$other xMax] && [$other yMin] < $y1 && $y0 < [$other yMax]} {
        lappend intruders "[$cell getName] by [$inst getName]"
      }
    }
  }
  set figure "halo $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um"
  if {$halo_x <= 0 || $halo_y <= 0} {
    miss halos "no halo set"
  } elseif {[llength $intruders]} {
    miss halos "[llength $intruders] cells within the $figure, first [lindex $intruders 0]"
  } else {
    ok halos "no cell within the $figure"
  }

  # ports on the spine edge, supply on the M6 straps
  if {[llength $off_edge]} {
    miss pin_edge "[llength $off_edge] signal pins off the east edge, first [lindex $off_edge 0]"
  } else {
    ok pin_edge "every signal pin on the east edge"
  }
  if {[llength $supply_off_layer]} {
    miss supply_pins "[llength $supply_off_layer] supply pin shapes off M6, first [lindex $supply_off_layer 0]"
  } else {
    ok supply_pins "every supply pin on M6"
  }
} else {
  # west column down, east column up and mirrored
  set nodes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "deq_node"} {
      dict set nodes [$inst getName] $inst
    }
  }
  if {[lsort [dict keys $nodes]] ne {u_node0 u_node1 u_node2 u_node3 u_node4 u_node5 u_node6 u_node7}} {
    miss nodes "deq_node instances [lsort [dict keys $nodes]]"
  } else {
    set node0 [[dict get $nodes u_node0] getBBox]
    set node7 [[dict get $nodes u_node7] getBBox]
    set wrong {}
    set channels {}
    for {set row 0} {$row < 4} {incr row} {
      foreach {name column orient} [list u_node$row $node0 R0 u_node[expr {7 - $row}] $node7 MY] {
        set inst [dict get $nodes $name]
        if {[[$inst getBBox] xMin] != [$column xMin]} {
          lappend wrong "$name out of its column"
        }
        if {[$inst getOrient] ne $orient} {
          lappend wrong "$name is [$inst getOrient], not $orient"
        }
      }
      if {$row == 0} {
        continue
      }
      foreach {upper lower} [list u_node[expr {$row - 1}] u_node$row u_node[expr {8 - $row}] u_node[expr {7 - $row}]] {
        set channel [um [expr {[[[dict get $nodes $upper] getBBox] yMin] - [[[dict get $nodes $lower] getBBox] yMax]}]]
        lappend channels [format "%.2f" $channel]
        if {$channel < 0 || $channel > $channel_limit} {
          lappend wrong [format "channel %s to %s is %.2f um" $upper $lower $channel]
        }
      }
    }
    set spine [um [expr {[$node7 xMin] - [$node0 xMax]}]]
    if {$spine <= 0} {
      lappend wrong "columns overlap"
    }
    set figure [format "channels %s um (limit %s), spine %.2f um" [join [lsort -unique -real $channels] ", "] \
      $channel_limit $spine]
    if {[llength $wrong]} {
      miss nodes "[join $wrong {; }]; $figure"
    } else {
      ok nodes "two columns of four, east column MY, $figure"
    }
  }
}

# scan flops
set flops {}
set plain {}
set exempt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} {
    continue
  }
  if {[string match SDF* $name]} {
    lappend flops $inst
    continue
  }
  set allowed 0
  foreach pattern $unscanned_allowed {
    if {[string match $pattern [$inst getName]]} {
      set allowed 1
    }
  }
  if {$allowed} {
    incr exempt
  } else {
    lappend plain "[$inst getName] ($name)"
  }
}
if {[llength $plain]} {
  miss scan_flops "[llength $plain] flops without scan, first [lindex $plain 0]"
} else {
  set figure "[llength $flops] scan flops and no other flop"
  if {$exempt} {
    set figure "[llength $flops] scan flops and $exempt other flops, all in $unscanned_allowed"
  }
  ok scan_flops $figure
}

# chains, traced from each scan input through buffers and inverters, of
# which hold repair can put dozens on one link
proc scan_sinks {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found out $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found si $iterm
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> bit]} {
      lappend found block [$inst findITerm scan_out\[$bit\]]
    } elseif {$depth < 64 && [regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_sinks [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

set self_looped 0
foreach flop $flops {
  set si [[$flop findITerm SI] getNet]
  if {$si ne "NULL" && $si eq [[$flop findITerm QN] getNet]} {
    incr self_looped
  }
}
set inputs {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    lappend inputs $bterm
  }
}
set chains {}
set on_chains 0
foreach input $inputs {
  set net [$input getNet]
  set length 0
  set steps 0
  set end ""
  while {$net ne "NULL" && [incr steps] <= [llength $flops] + 100} {
    set sinks [scan_sinks $net 0]
    if {[llength $sinks] != 2} {
      break
    }
    lassign $sinks kind sink
    if {$kind eq "out"} {
      set end [$sink getName]
      break
    }
    if {$kind eq "si"} {
      incr length
      set sink [[$sink getInst] findITerm QN]
    }
    set net [$sink getNet]
  }
  if {$end ne "" && $steps > 1} {
    lappend chains "[$input getName]:$length"
    incr on_chains $length
  }
}
set figure "[llength $chains] of [llength $inputs] chains, $on_chains of [llength $flops] scan flops on them"
if {$self_looped} {
  miss scan_chains "unstitched, $self_looped scan flops take their own output on SI; $figure"
} elseif {[llength $chains] != [llength $inputs] || $on_chains != [llength $flops]} {
  miss scan_chains $figure
} else {
  ok scan_chains "$figure ([join $chains { }])"
}

# misses listed in signoff/pending as floorplan-LEVEL.ITEM leave the check
# open; a listed row that no miss matches fails, so the list stays true
set listed {}
if {[file exists signoff/pending]} {
  set pending [open signoff/pending]
  foreach line [split [read $pending] "\n"] {
    if {[regexp "^floorplan-$level\\.(\\S+)" $line -> item]} {
      lappend listed $item
    }
  }
  close $pending
}
set unlisted {}
foreach item $misses {
  if {$item ni $listed} {
    lappend unlisted $item
  }
}
set stale {}
foreach item $listed {
  if {$item ni $misses} {
    lappend stale $item
  }
}
if {[llength $stale]} {
  puts "check_floorplan: FAIL $level, pending rows with no miss: [join $stale { }]"
  exit 1
}
if {[llength $unlisted]} {
  puts "check_floorplan: FAIL $level, [llength $unlisted] misses: [join $unlisted { }]"
  exit 1
}
if {[llength $misses]} {
  puts "check_floorplan: OPEN $level, listed in signoff/pending: [join $misses { }]"
  exit 0
}
puts "check_floorplan: PASS $level"

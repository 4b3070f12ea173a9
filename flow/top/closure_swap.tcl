# run through ORFS's 'run' target in FLOW_VARIANT=closure_eco after the
# round of flow/top/closure_eco.tcl, which writes 6_1_fill.odb and its own
# extraction (eco_routed.spef). The stock steps 6_report and gds then
# finish the variant again.
#
# The round routes every signal net again, and that moved the reset's row
# lines into the spine's clock gates by up to 29 ps against the round's
# own estimate (u_reset/row_line[3][3] into u_stage4's skid gate read
# -18.9 ps at SS in sign-off, in commit f5b5d49). Cells on functional
# setup paths under the margin here take their SLVT twin, which has the
# same footprint and pins, so the placement and every wire stay as routed.
# A swap that leaves a hold path through the cell under the hold margin,
# with the nodes' clock-to-output taken faster as in the round, is undone.
# Hold paths still under the margin then get slower twins where setup
# allows.

source $::env(SCRIPTS_DIR)/load.tcl

# the round's database, unless 6_1_fill.odb is this step's earlier output
set fill [file join $::env(RESULTS_DIR) 6_1_fill.odb]
set routed [file join $::env(RESULTS_DIR) 6_1_routed.odb]
set mark [file join $::env(RESULTS_DIR) swap.sha256]
set earlier 0
if {[file exists $mark] && [file exists $routed]} {
  set handle [open $mark]
  set earlier [expr {[string trim [read $handle]] eq [lindex [exec sha256sum $fill] 0]}]
  close $handle
}
if {!$earlier} {
  file copy -force $fill $routed
}
load_design 6_1_routed.odb 6_1_fill.sdc

set spef [file join $::env(RESULTS_DIR) eco_routed.spef]
read_spef -corner slow $spef
read_spef -corner fast $spef

set block [ord::get_db_block]

# margins (ps)
set setup_margin 10.0
set hold_margin 5.0
set early_derate 0.95
set node_early_derate [expr {0.96 * $early_derate}]
set max_swaps 200

proc worst {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

# instances that drive the data path of a path end, from its endpoint back
# to the launching register's clock pin
proc data_drivers {path_end} {
  set found {}
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      break
    }
    if {[$iterm isOutputSignal] && ![$master isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc hold_through {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    foreach path_end [find_timing_paths -through $pin -path_delay min -group_path_count 1] {
      set slack [sta::time_sta_ui [$path_end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# functional mode for setup
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
puts [format "swap: before, setup %.2f ps in func" [worst max]]

set swapped {}
set undone 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set ends [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  if {![llength $ends]} {
    break
  }
  set candidates {}
  foreach path_end $ends {
    foreach inst [data_drivers $path_end] {
      set name [[$inst getMaster] getName]
      if {[string match ICG* $name] || ![regexp {_ASAP7_75t_[LR]$} $name]} {
        continue
      }
      dict set candidates [$inst getName] $inst
    }
  }
  set count 0
  dict for {inst_name inst} $candidates {
    if {[llength $swapped] >= $max_swaps} {
      break
    }
    set from [[$inst getMaster] getName]
    regsub {_ASAP7_75t_[LR]$} $from {_ASAP7_75t_SL} to
    set faster [[ord::get_db] findMaster $to]
    if {$faster eq "NULL"} {
      continue
    }
    set slower [$inst getMaster]
    $inst swapMaster $faster

    # hold through the cell in every mode
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    set_timing_derate -early -cell_delay $node_early_derate [get_cells u_node*]
    set hold [hold_through $inst]
    set_timing_derate -early -cell_delay $early_derate [get_cells u_node*]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    if {$hold ne "" && $hold < $hold_margin} {
      $inst swapMaster $slower
      incr undone
      puts [format "swap: %s stays %s, hold through it %.2f ps as %s" $inst_name $from $hold $to]
      continue
    }
    lappend swapped [list $inst_name $from $to]
    incr count
    puts [format "swap: %s %s to %s" $inst_name $from $to]
  }
  puts [format "swap: pass %d, %d path ends under %.1f ps, %d cells to SLVT, setup now %.2f ps" \
    $pass [llength $ends] $setup_margin $count [worst max]]
  if {$count == 0} {
    break
  }
}

set setup_func [worst max]
puts [format "swap: %d cells to SLVT, %d undone for hold; setup %.2f ps in func" \
  [llength $swapped] $undone $setup_func]

proc setup_through {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    foreach path_end [find_timing_paths -through $pin -path_delay max -group_path_count 1] {
      set slack [sta::time_sta_ui [$path_end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# hold paths under the margin, in every mode: their cells take the next
# slower flavor (SLVT to LVT, LVT to RVT) where setup through the cell keeps
# the setup margin in func. The reroute left scan paths of one hold buffer
# at under a picosecond, and a hold buffer is already RVT, so the
# launching flop is among the cells.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_timing_derate -early -cell_delay $node_early_derate [get_cells u_node*]
puts [format "swap: before, hold %.2f ps in every mode" [worst min]]
set slowed {}
set kept 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set ends [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $hold_margin]
  if {![llength $ends]} {
    break
  }
  set candidates {}
  foreach path_end $ends {
    foreach inst [data_drivers $path_end] {
      set name [[$inst getMaster] getName]
      if {[string match ICG* $name] || ![regexp {_ASAP7_75t_(SL|L)$} $name]} {
        continue
      }
      dict set candidates [$inst getName] $inst
    }
  }
  set count 0
  dict for {inst_name inst} $candidates {
    set from [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_SL$} $from]} {
      regsub {_ASAP7_75t_SL$} $from {_ASAP7_75t_L} to
    } else {
      regsub {_ASAP7_75t_L$} $from {_ASAP7_75t_R} to
    }
    set slower [[ord::get_db] findMaster $to]
    if {$slower eq "NULL"} {
      continue
    }
    set faster [$inst getMaster]
    $inst swapMaster $slower

    # setup through the cell in func
    set_timing_derate -early -cell_delay $early_derate [get_cells u_node*]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    set setup [setup_through $inst]
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    set_timing_derate -early -cell_delay $node_early_derate [get_cells u_node*]
    if {$setup ne "" && $setup < $setup_margin} {
      $inst swapMaster $faster
      incr kept
      puts [format "swap: %s stays %s, setup through it %.2f ps as %s" $inst_name $from $setup $to]
      continue
    }
    lappend slowed [list $inst_name $from $to]
    incr count
    puts [format "swap: %s %s to %s" $inst_name $from $to]
  }
  puts [format "swap: hold pass %d, %d path ends under %.1f ps, %d cells slower, hold now %.2f ps" \
    $pass [llength $ends] $hold_margin $count [worst min]]
  if {$count == 0} {
    break
  }
}
set hold_all [worst min]
set_timing_derate -early -cell_delay $early_derate [get_cells u_node*]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
puts [format "swap: %d cells to SLVT, %d cells slower, %d kept for setup; setup %.2f ps in func, hold %.2f ps in every mode" \
  [llength $swapped] [llength $slowed] $kept [worst max] $hold_all]

check_placement -verbose
orfs_write_db $fill
set handle [open $mark w]
puts $handle [lindex [exec sha256sum $fill] 0]
close $handle

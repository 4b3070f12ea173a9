# run through ORFS's 'run' target in FLOW_VARIANT=eco3, on a copy of the
# second ECO variant's 6_final.odb, .sdc and .spef. The stock steps
# 6_report and gds then finish the variant from 6_1_fill.odb.
#
# A third round on the routed and extracted top, for what the sign-off and
# flat timing of the second round found:
# - nine pins over the 320 ps transition limit at SS, up to 349 ps. The
#   second round's repair_design buffered 450 nets, but with no parasitics
#   estimated for the nets that it changed (EST-0027: it fell back to wire
#   load models), so it judged each new net without its wire. The flow's
#   own extraction of that round reads the same 349 ps as sign-off's.
# - flat timing read -2.1 ps of setup into u_node0/scan_in[1], which the
#   node's view reads at +55.8 ps: the pin's transition was 255 ps, and the
#   view's setup at the pin does not follow a slow input edge as the
#   node's own first cells do.
#
# - the second round's reroute of every net moved transitions on nets that
#   it did not change by up to 40% (u_node7/cin_data[197]: 253 ps on the
#   first round's parasitics, 341 ps after the second round's reroute).
#
# - the same reroute moved a net's capacitance by half with its wires
#   unchanged, from its neighbours: u_node7/cin_data[129], 141 um on M5,
#   20.1 fF after the second round and 29.7 fF after a first try of this
#   round. The long buses into the nodes run side by side on M5.
#
# So this round works on the extracted parasitics themselves, and leaves
# no long net near the limit. Every net whose transition at SS exceeds 60%
# of the limit and whose pins lie more than 100 um apart (half the
# perimeter of their box) gets a buffer halfway from its driver to its
# loads, which shortens both parts to half. A shorter net whose
# transition exceeds 75% of the limit (70% at a node's input pin) and
# whose driver is an inverter or a buffer of the top gets a driver of
# larger drive strength in the same flavor; that keeps the net's pins and
# wires, so the extracted parasitics stay valid. What is left over the
# repair margin (nets driven from inside a node, or by a logic cell) goes
# to repair_design as before. Hold and setup are then repaired to the same
# margins as in the second round, and every signal net is routed again
# (a reroute of only the changed nets stops with DRT-1231). Last, the
# routed and written top is extracted with the flow's rules, and the
# step's log gives its worst transition and every pin over 95% of the
# limit.
#
# The new buffers and their nets take names of their own
# (eco3_long_buf*, eco3_long_net*): with one prefix for both, a buffer and
# its net had the same name, which the Verilog netlist cannot hold.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_sdc $::env(DEQ_NODES_SDC)

set spef [file join $::env(RESULTS_DIR) 6_final.spef]
read_spef -corner slow $spef
read_spef -corner fast $spef

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# margins, in the constraints' units (ps)
set limit 320.0
set long_share 0.60
set long_um 100.0
set hot_share 0.75
set hot_share_node 0.70
set long_buffer BUFx4f_ASAP7_75t_L
set slew_margin 20
set routed_share 0.95
set setup_margin 10.0
set hold_margin 10.0
# as in the second round: the nodes' clock-to-output at FF taken 4% faster
# in this step's own timing only
set early_derate 0.95
set node_early_derate [expr {0.96 * $early_derate}]

# the larger driver of each inverter and buffer, same flavor
set upsize {
  INVx1 INVx6 INVx2 INVx6 INVx3 INVx6 INVx4 INVx6 INVx5 INVx8
  BUFx2 BUFx8 BUFx3 BUFx8 BUFx4 BUFx8 BUFx4f BUFx8 BUFx5 BUFx8 BUFx6f BUFx10
}

# pins of every signal net, with each pin's cell, master and place
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# a master's name without its flavor
proc unflavored {name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $name {} name
  return $name
}

# the worst transition at SS over the input pins of the top and of the
# nodes, with each pin's net
proc hot_pins {limit share share_node} {
  set hot {}
  foreach pin [get_pins -hierarchical * -filter "direction==input"] {
    set slew [get_property $pin slew_max_rise]
    if {$slew eq ""} {
      continue
    }
    set fall [get_property $pin slew_max_fall]
    if {$fall > $slew} {
      set slew $fall
    }
    set name [get_full_name $pin]
    set bound [expr {[string match {u_node[0-9]/*} $name] && [llength [split $name /]] == 2 ?
      $share_node * $limit : $share * $limit}]
    if {$slew > $bound} {
      lappend hot [list $name $slew]
    }
  }
  return $hot
}

proc slew_summary {tag limit} {
  set worst 0.0
  set over 0
  foreach pin [get_pins -hierarchical * -filter "direction==input"] {
    foreach slew [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] {
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
    set slew [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {$slew ne "" && ($slew > $limit || $fall > $limit)} {
      incr over
    }
  }
  puts [format "eco3: %s: worst input transition %.1f ps, %d pins over %.0f ps" $tag $worst $over $limit]
}

slew_summary "extracted, before the round" $limit
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

set before [net_pins]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# the worst transition at SS on each net, over its input pins, whether a
# node's input pin is among them, and the net
proc net_slews {} {
  set nets {}
  foreach pin [get_pins -hierarchical * -filter "direction==input"] {
    set slew [get_property $pin slew_max_rise]
    if {$slew eq ""} {
      continue
    }
    set fall [get_property $pin slew_max_fall]
    if {$fall > $slew} {
      set slew $fall
    }
    set name [get_full_name $pin]
    set node [expr {[string match {u_node[0-9]/*} $name] && [llength [split $name /]] == 2}]
    set net [get_nets -of_objects $pin]
    set key [get_full_name $net]
    if {[dict exists $nets $key]} {
      lassign [dict get $nets $key] worst has_node
      if {$slew > $worst} {
        set worst $slew
      }
      dict set nets $key [list $worst [expr {$has_node || $node}] $net]
    } else {
      dict set nets $key [list $slew $node $net]
    }
  }
  return $nets
}

# half the perimeter of the box of a net's pins, in um, and the centre of
# its loads
proc net_span {net} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  set lx 0.0
  set ly 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      continue
    }
    lappend xs $x
    lappend ys $y
    if {[$iterm isInputSignal]} {
      set lx [expr {$lx + $x}]
      set ly [expr {$ly + $y}]
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2 || $loads == 0} {
    return {0.0 0 0}
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  return [list $span [expr {$lx / $loads}] [expr {$ly / $loads}]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set resized {}
set buffered {}
set left {}
dict for {name row} [net_slews] {
  lassign $row slew has_node sta_net
  set net [sta::sta_to_db_net $sta_net]
  set out [$net getFirstOutput]
  lassign [net_span $net] span load_x load_y
  set driver_name [expr {$out eq "NULL" ? "a port" : "[[$out getInst] getName], [[[$out getInst] getMaster] getName]"}]
  # long nets: a buffer halfway
  if {$slew > $long_share * $limit && $span > $long_um} {
    if {$out eq "NULL"} {
      lappend left "$name [format %.1f $slew] (driven by a port)"
      continue
    }
    lassign [$out getAvgXY] ok drv_x drv_y
    set x [expr {($drv_x + $load_x) / 2.0 / $dbu}]
    set y [expr {($drv_y + $load_y) / 2.0 / $dbu}]
    set inst [insert_buffer -net $sta_net -buffer_cell $long_buffer \
      -location [list $x $y] -buffer_name eco3_long_buf -net_name eco3_long_net]
    puts [format "eco3: %s at %.1f ps over %.1f um from %s: buffer at (%.1f, %.1f)" \
      $name $slew $span $driver_name $x $y]
    dict set buffered $name 1
    continue
  }
  set bound [expr {$has_node ? $hot_share_node * $limit : $hot_share * $limit}]
  if {$slew <= $bound} {
    continue
  }
  if {$out eq "NULL"} {
    lappend left "$name [format %.1f $slew] (driven by a port)"
    continue
  }
  set inst [$out getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base flavor]
      || ![dict exists $upsize $base]} {
    lappend left "$name [format %.1f $slew] (driven by $driver_name)"
    continue
  }
  set larger [[ord::get_db] findMaster "[dict get $upsize $base]_ASAP7_75t_$flavor"]
  if {$larger eq "NULL"} {
    lappend left "$name [format %.1f $slew] (no larger $base in $flavor)"
    continue
  }
  puts [format "eco3: %s at %.1f ps over %.1f um: %s %s to %s" $name $slew $span \
    [$inst getName] $master [$larger getName]]
  $inst swapMaster $larger
  dict set resized [$inst getName] 1
}
puts "eco3: [dict size $buffered] long nets buffered halfway, [dict size $resized] drivers of shorter nets sized up"
foreach row $left {
  puts "eco3: net left to repair_design: $row"
}

# what is still over the limit less the margin
repair_design -slew_margin $slew_margin -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

# hold, with the nodes' clock-to-output taken faster
set_timing_derate -early -cell_delay $node_early_derate [get_cells u_node*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set_timing_derate -early -cell_delay $early_derate [get_cells u_node*]
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_check_types -max_slew -violators

# legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# every signal net is routed again from the global routes, as in the
# second round
set after [net_pins]
set changed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    incr changed
  }
}
puts "eco3: $changed nets changed"
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco3_route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco3_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
# the constraints are unchanged: the derate and the nodes' limit above are
# this step's own
file copy -force [file join $::env(RESULTS_DIR) 6_final.sdc] [file join $::env(RESULTS_DIR) 6_1_fill.sdc]

# the routed top, extracted as the final report does, to read the round's
# result here. This comes after the database is written, because the
# extraction drops the router's patches from the database in memory.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set routed_spef [file join $::env(RESULTS_DIR) eco3_routed.spef]
write_spef $routed_spef
read_spef -corner slow $routed_spef
read_spef -corner fast $routed_spef
slew_summary "routed and extracted" $limit
foreach row [hot_pins $limit $routed_share $routed_share] {
  puts [format "eco3: routed: %s at %.1f ps, over 95%% of the limit" {*}$row]
}
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# run through ORFS's 'run' target in FLOW_VARIANT=closure_eco, on a copy
# of the routed closure variant's 6_final.odb, .sdc and .spef. The stock
# steps 6_report and gds then finish the variant from 6_1_fill.odb.
#
# The one round after routing works on the routed top's own extraction.
# Routing moves transitions on long nets by up to 40% from the estimates
# that repair worked from, because the buses into the nodes run side by
# side on M5, so a long net near the limit gets a buffer halfway and a
# shorter one a larger driver, which keeps its wires. Slow clock sinks get
# an SLVT driver, which keeps its footprint. Hold is then repaired to the
# flow's margin, and every signal net is routed again, since a reroute of
# only the changed nets stopped with DRT-1231 in earlier rounds.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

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
# clock sinks slower than this at SS get a faster driver, against the
# 60 ps limit at TT
set clock_slew_slow 62.0
# the nodes' clock-to-output at FF taken 4% faster in this step's own
# timing, a margin for the views' typical-only memory model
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
  puts [format "eco: %s: worst input transition %.1f ps, %d pins over %.0f ps" $tag $worst $over $limit]
}

# the same cell in the SLVT flavor, or "" where the kit has none
proc slvt_master {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} faster]} {
    return ""
  }
  set found [[ord::get_db] findMaster $faster]
  if {$found eq "NULL"} {
    return ""
  }
  return $found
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

slew_summary "extracted, before the round" $limit
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

set before [net_pins]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# slow clock sinks
set swapped {}
foreach reg [all_registers -edge_triggered -cells] {
  set pin [get_pins -quiet "[get_full_name $reg]/CLK"]
  if {$pin eq ""} {
    continue
  }
  set slew [get_property $pin slew_max_rise]
  if {$slew eq "" || $slew <= $clock_slew_slow} {
    continue
  }
  set out [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$out eq "NULL" || [dict exists $swapped [[$out getInst] getName]]} {
    continue
  }
  set driver [$out getInst]
  dict set swapped [$driver getName] 1
  set faster [slvt_master [$driver getMaster]]
  if {$faster eq ""} {
    puts "eco: [$driver getName] has no SLVT flavor"
    continue
  }
  puts [format "eco: %s %s to %s, clock sink %s at %.1f ps" [$driver getName] \
    [[$driver getMaster] getName] [$faster getName] [get_full_name $pin] $slew]
  $driver swapMaster $faster
}

# long and hot nets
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
  if {$slew > $long_share * $limit && $span > $long_um} {
    if {$out eq "NULL"} {
      lappend left "$name [format %.1f $slew] (driven by a port)"
      continue
    }
    lassign [$out getAvgXY] ok drv_x drv_y
    set x [expr {($drv_x + $load_x) / 2.0 / $dbu}]
    set y [expr {($drv_y + $load_y) / 2.0 / $dbu}]
    insert_buffer -net $sta_net -buffer_cell $long_buffer \
      -location [list $x $y] -buffer_name eco_long_buf -net_name eco_long_net
    puts [format "eco: %s at %.1f ps over %.1f um from %s: buffer at (%.1f, %.1f)" \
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
  puts [format "eco: %s at %.1f ps over %.1f um: %s %s to %s" $name $slew $span \
    [$inst getName] $master [$larger getName]]
  $inst swapMaster $larger
  dict set resized [$inst getName] 1
}
puts "eco: [dict size $swapped] clock drivers to SLVT, [dict size $buffered] long nets buffered halfway, [dict size $resized] drivers sized up"
foreach row $left {
  puts "eco: net left to repair_design: $row"
}

repair_design -slew_margin $slew_margin -cap_margin 10

# The new and resized cells are legalized before timing repair, so that it
# judges its own nets with their wires. On the
# extracted parasitics alone it judged them without wire (EST-0027), and
# hold buffers that it put on the load input's paths read 100 ps of setup
# short once routed.
proc legalize_changes {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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
}

# placement estimates for the new and changed nets, the extracted
# parasitics again for the rest. Global-route estimates fail here, since
# the incremental router holds routes of the changed nets alone and repair
# stops with RSZ-0074 on the others.
proc annotate {spef} {
  estimate_parasitics -placement
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4
}

legalize_changes $masters
global_route -end_incremental
annotate $spef

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

# hold, with the nodes' clock-to-output taken faster
set_timing_derate -early -cell_delay $node_early_derate [get_cells u_node*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set_timing_derate -early -cell_delay $early_derate [get_cells u_node*]
legalize_changes $masters
global_connect

# every signal net routed again from the global routes
set after [net_pins]
set changed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    incr changed
  }
}
puts "eco: $changed nets changed"
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
annotate $spef
report_check_types -max_slew -violators
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
# the derate above is this step's own, and the constraints are unchanged
file copy -force [file join $::env(RESULTS_DIR) 6_final.sdc] [file join $::env(RESULTS_DIR) 6_1_fill.sdc]

# the routed top extracted as the final report does. This comes after the
# database is written, because the extraction drops the router's patches
# from the database in memory.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set routed_spef [file join $::env(RESULTS_DIR) eco_routed.spef]
write_spef $routed_spef
read_spef -corner slow $routed_spef
read_spef -corner fast $routed_spef
slew_summary "routed and extracted" $limit
foreach row [hot_pins $limit $routed_share $routed_share] {
  puts [format "eco: routed: %s at %.1f ps, over 95%% of the limit" {*}$row]
}
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# run through ORFS's 'run' target, so that the stage's environment is set.
# REPORT_STAGE names the database in RESULTS_DIR (4_cts, 5_1_grt or
# 6_final), and the figures go to REPORTS_DIR/report_STAGE in mode func.

set stage $::env(REPORT_STAGE)
set out [file join $::env(REPORTS_DIR) report_$stage]
file mkdir $out

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db [file join $::env(RESULTS_DIR) $stage.odb]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
source $::env(DEQ_SDC)

# parasitics of the stage
switch -glob $stage {
  4_* {
    estimate_parasitics -placement
  }
  5_1_* {
    source $::env(FASTROUTE_TCL)
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  default {
    foreach corner {slow fast} {
      read_spef -corner $corner [file join $::env(RESULTS_DIR) $stage.spef]
    }
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set figures [open [file join $out figures.txt] w]
proc figure {name value} {
  puts $::figures [format "%-32s %s" $name $value]
  puts [format "%-32s %s" $name $value]
}
proc ps {seconds} {
  return [format "%.1f" [sta::time_sta_ui $seconds]]
}

# cells and area
set cells 0
set cell_area 0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set type [$master getType]
  if {[$master isBlock] || $type eq "CORE_WELLTAP"} {
    set fixed_area [expr {$fixed_area + $size}]
  } elseif {![string match FILL* [$master getName]] && ![string match DECAP* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $size}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
figure stage $stage
figure placed_cells $cells
figure cell_area_um2 [format "%.1f" $cell_area]
figure utilization_pct [format "%.1f" [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]

# slack at both corners
foreach corner {slow fast} {
  figure setup_wns_${corner}_ps [format "%.1f" [sta::worst_slack -corner $corner -max]]
  figure setup_tns_${corner}_ps [format "%.1f" [sta::total_negative_slack -corner $corner -max]]
  figure hold_wns_${corner}_ps [format "%.1f" [sta::worst_slack -corner $corner -min]]
  figure hold_tns_${corner}_ps [format "%.1f" [sta::total_negative_slack -corner $corner -min]]
}

# clock arrival at the nodes' clk pins against the top's own flops, and the
# nodes' flops behind their pins by the views' insertion delay
lassign [::clock_arrival::measure clk] - registers means
foreach corner {slow fast} {
  set times {}
  dict for {pin corners} $registers {
    if {[dict exists $corners $corner]} {
      lappend times [dict get $corners $corner]
    }
  }
  figure flops_clk_mean_${corner}_ps [ps [dict get $means $corner]]
  figure flops_clk_range_${corner}_ps "[ps [tcl::mathfunc::min {*}$times]] to [ps [tcl::mathfunc::max {*}$times]]"
  set pins {}
  foreach pin [get_pins u_node*/clk] {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    lappend pins [ps [dict get $arrival clk $corner]]
  }
  figure node_clk_pins_${corner}_ps [join $pins " "]
}
foreach corner {slow fast} {
  set view [open [lindex [lsearch -all -inline [set ::env([string toupper $corner]_LIB_FILES)] *deq_node*] 0]]
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} [read $view] -> latency
  close $view
  figure node_view_insertion_${corner}_ps $latency
}

# paths across the node edge, setup and hold at both corners
set node_inputs {}
set node_outputs {}
foreach pin [get_pins -of_objects [get_cells u_node*]] {
  set name [get_full_name $pin]
  if {[string match */clk $name] || [string match */scan_* $name] || [string match */test_mode $name]} {
    continue
  }
  switch [get_property $pin direction] {
    input {lappend node_inputs $pin}
    output {lappend node_outputs $pin}
  }
}
foreach corner {slow fast} {
  foreach {side delay} {setup max hold min} {
    foreach {direction option pins} [list into -to $node_inputs out_of -through $node_outputs] {
      set ends [find_timing_paths -corner $corner -path_delay $delay $option $pins -group_path_count 1]
      set slack none
      if {[llength $ends]} {
        set slack [ps [[lindex $ends 0] slack]]
      }
      figure node_${direction}_${side}_${corner}_ps $slack
    }
  }
}
close $figures

report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > [file join $out setup_paths.txt]
report_checks -corner fast -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > [file join $out hold_paths.txt]
report_checks -corner slow -path_delay max -through $node_outputs -group_path_count 3 \
  -fields {fanout cap slew} -digits 1 > [file join $out node_out_setup.txt]
report_checks -corner fast -path_delay min -to $node_inputs -group_path_count 3 \
  -fields {fanout cap slew} -digits 1 > [file join $out node_in_hold.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $out electrical.txt]

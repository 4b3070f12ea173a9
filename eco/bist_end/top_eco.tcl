# run through ORFS's 'run' target in FLOW_VARIANT=bist_end of the closure
# configuration, on a copy of the routed top of release 1.1 (ECO
# rpwr_hold's 6_final.odb and .sdc, after its flavor swaps), with release
# 1.1's node views. The stock steps 6_report and gds then finish the
# variant from 6_1_fill.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
# ECO rpwr_hold's procs, whose messages carry its name
source [file join [file dirname [info script]] .. rpwr_hold eco_common.tcl]
# its hold buffers are named apart from the first ECO's, which the top
# already holds
proc repair_new_hold [info args repair_new_hold] \
  [string map {eco_hold_delay_ eco_bist_end_hold_} [info body repair_new_hold]]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set base_cells [llength [$block getInsts]]

proc only_flop {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "bist_end: [llength $found] flops match $pattern"
  }
  return [lindex $found 0]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# nets that the change reads
# bist_active's next state becomes (accept | active & ~end) out of reset,
# so that it falls one cycle after bist_end. The end flop's inverting
# output gives ~end directly.
set active [only_flop {u_bridge/bist_active$*}]
set ending [only_flop {u_bridge/bist_end$*}]
set active_true [inverted [output_net [$active getName]] u_bridge/eco_bist_active]
set ending_n [output_net [$ending getName]]
set accept [deepest [net bist_accept]]
set next_pin [$active findITerm D]
set place [pin_place $next_pin]
set reset [reset_net [net_tree [net core_rst_n] 1] 1 u_bridge/* $place]
puts "bist_end: [$active getName] from [$active_true getName], [$ending_n getName], [$accept getName], reset [$reset getName]"

# next state
set seeds {}
dict set seeds [add_cell u_bridge/eco_bist_active_hold AO21x1_ASAP7_75t_R \
  [list A1 $active_true A2 $ending_n B $accept Y [new_net u_bridge/bist_active_kept]]] $place
dict set seeds [add_cell u_bridge/eco_bist_active_next AND2x2_ASAP7_75t_R \
  [list A [net u_bridge/bist_active_kept] B $reset Y [new_net u_bridge/bist_active_next]]] $place
set old_next [$next_pin getNet]
move_pin $next_pin [net u_bridge/bist_active_next]
if {[llength [$old_next getITerms]] == 1} {
  puts "bist_end: [$old_next getName] now drives nothing, its cone stays in place"
}

place_new_cells $seeds
legalize_new_cells
# 3 ps of hold margin, under the release's own worst hold, so that no
# release path is repaired
repair_new_hold [file join $::env(RESULTS_DIR) 6_final.spef] 3.0 {u_bridge/bist_active*}
check_placement -verbose
annotate [file join $::env(RESULTS_DIR) 6_final.spef]
report_new_paths {u_bridge/bist_active*}
# a trial at placement: the placed database, for the logic checks alone
if {[info exists ::env(BIST_END_PLACE_ONLY)]} {
  orfs_write_db $::env(RESULTS_DIR)/bist_end_placed.odb
  exit
}

# routing of every signal net, as in ECO rpwr_hold, whose route of the
# changed nets alone stopped with DRT-1231 on this top
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "bist_end: every signal net to route"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/bist_end_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

update_chains $::env(RESULTS_DIR)/release_scan_chains.txt $::env(RESULTS_DIR)/scan_chains.txt {}
report_change $base_cells
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# the routed top extracted as the final report does, for the flavor swaps
# and this step's own figures. This comes after the database is written,
# because the extraction drops the router's patches from the database in
# memory.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set routed_spef [file join $::env(RESULTS_DIR) eco_routed.spef]
write_spef $routed_spef
read_spef -corner slow $routed_spef
read_spef -corner fast $routed_spef
report_new_paths {u_bridge/bist_active*}

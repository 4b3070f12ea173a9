# run through ORFS's 'run' target with ABSTRACT_CORNER (slow, fast or typical)
# and ABSTRACT_DIR. It writes the node's timing view for that corner alone,
# from the routed node and its extracted parasitics, and its LEF with the
# slow view. ABSTRACT_STAGE=3_place gives early views from placement.

set corner $::env(ABSTRACT_CORNER)
set key [dict get {slow WC fast BC typical TC} $corner]_NLDM_LIB_FILES
foreach lib [concat $::env($key) $::env(FAKERAM_LIBS)] {
  read_liberty $lib
}
set stage 6_final
if {[info exists ::env(ABSTRACT_STAGE)]} {
  set stage $::env(ABSTRACT_STAGE)
}
read_db [file join $::env(RESULTS_DIR) $stage.odb]

# functional constraints without the port driver, which the top times itself
set ::env(SIGNOFF_MODE) func
set ::env(DEQ_ABSTRACT) 1
set ::clock_tree_built [expr {$stage ne "3_place"}]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "3_place"} {
  estimate_parasitics -placement
} else {
  read_spef [file join $::env(RESULTS_DIR) $stage.spef]
}
source $::env(DEQ_SDC)

# the port loads that the constraints set are timed only once the
# parasitics are read again
if {$stage ne "3_place"} {
  read_spef [file join $::env(RESULTS_DIR) $stage.spef]
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name deq_node_$corner -cell_name deq_node \
  [file join $::env(ABSTRACT_DIR) deq_node_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $::env(ABSTRACT_DIR) deq_node.lef]
}

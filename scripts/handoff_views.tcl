# run through ORFS's 'run' target with the level's configuration.
# HANDOFF_STEP=sdc writes the constraints of HANDOFF_MODE as read at all
# three corners, HANDOFF_STEP=model the top's timing view and LEF at
# HANDOFF_CORNER.

set design $::env(DESIGN_NAME)
set out $::env(HANDOFF_OUT)
set spef_dir $::env(HANDOFF_SPEF_DIR)

# the memories have a typical view alone, which serves every corner
proc corner_libs {corner} {
  set libs $::env([dict get {slow WC fast BC typical TC} $corner]_NLDM_LIB_FILES)
  if {$::env(DESIGN_NAME) eq "deq_node"} {
    return [concat $libs $::env(FAKERAM_LIBS)]
  }
  return [concat $libs [file join $::env(HANDOFF_NODE_VIEWS) deq_node_$corner.lib]]
}

switch $::env(HANDOFF_STEP) {
  sdc {
    # the reference pin that at_mean_arrival picks is nearest the mean
    # arrival at every loaded corner, so one file serves all three
    set corners {slow fast typical}
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
      }
    }
    read_db $::env(HANDOFF_ODB)
    foreach corner $corners {
      read_spef -corner $corner [file join $spef_dir ${design}_$corner.spef]
    }

    set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
    set ::clock_tree_built 1
    foreach sdc $::env(HANDOFF_SDC) {
      source $sdc
    }
    set path [file join $out ${design}_$::env(HANDOFF_MODE).sdc]
    write_sdc -no_timestamp $path

    # write_sdc lists the derates of library cells, one for each corner's
    # library, in an order that changes from run to run. They are sorted
    # in their places, so that the same database gives the same file.
    set sdc [open $path]
    set lines [split [read $sdc] "\n"]
    close $sdc
    set places [lsearch -all -regexp $lines {^set_timing_derate .*\[get_lib_cells }]
    set sorted [lsort [lmap place $places {lindex $lines $place}]]
    foreach place $places line $sorted {
      lset lines $place $line
    }
    set sdc [open $path w]
    puts -nonewline $sdc [join $lines "\n"]
    close $sdc
  }

  model {
    set corner $::env(HANDOFF_CORNER)
    foreach lib [corner_libs $corner] {
      read_liberty $lib
    }
    read_db $::env(HANDOFF_ODB)

    # functional constraints less the port drivers, because
    # write_timing_model would count a driver into every arc and the
    # integration times its own
    set sdc [open [file join $out ${design}_func.sdc]]
    set lines [lsearch -all -inline -not -regexp [split [read $sdc] "\n"] {^\s*set_driving_cell\M}]
    close $sdc
    set model_sdc [file join $::env(HANDOFF_WORK) ${design}_model_$corner.sdc]
    set sdc [open $model_sdc w]
    puts $sdc [join $lines "\n"]
    close $sdc
    read_sdc $model_sdc
    read_spef [file join $spef_dir ${design}_$corner.spef]

    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${design}_$corner -cell_name $design \
      [file join $out ${design}_$corner.lib]
    if {$corner eq "slow"} {
      write_abstract_lef -bloat_occupied_layers [file join $out $design.lef]
    }
  }

  default {
    error "unknown step $::env(HANDOFF_STEP)"
  }
}

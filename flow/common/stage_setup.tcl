source $::env(PLATFORM_DIR)/setRC.tcl

# write_sdc leaves out set_timing_derate, so each stage takes the derates
# again from the constraints file
set constraints [open $::env(DEQ_SDC)]
foreach line [split [read $constraints] "\n"] {
  set line [string trim $line]
  if {[string match "set_timing_derate *" $line]} {
    eval $line
  }
}
close $constraints

# clock wires are estimated on M5, where the tree is routed, and not at the
# platform's average of all layers
set_wire_rc -clock -layer M5

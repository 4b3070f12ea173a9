# run through ORFS's 'run' target with VIEW_CORNER (slow, fast or typical)
# and VIEW_DIR. It writes the node's timing model for that corner at every
# pair of clock and data transitions of the sweep, which
# flow/node/merge_views.py joins into one view, and the cells on each port
# for the pins' limits. VIEW_STAGE=3_place takes the placed node.

set corner $::env(VIEW_CORNER)
set key [dict get {slow WC fast BC typical TC} $corner]_NLDM_LIB_FILES
foreach lib [concat $::env($key) $::env(FAKERAM_LIBS)] {
  read_liberty $lib
}
set sweep_dir [file join $::env(VIEW_DIR) sweep]
file mkdir $sweep_dir
set stream [open [file join $sweep_dir libraries_$corner.txt] w]
puts $stream [join [concat $::env($key) $::env(FAKERAM_LIBS)] \n]
close $stream
set stage 6_final
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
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

# the model's checks and clock arcs are scalars at the transitions set here,
# so the sweep spans what the top may drive: the pins' 320 ps limit for
# data, and its clock tree's slews for clk
set data [all_inputs -no_clocks]
foreach clock_slew $::env(VIEW_CLOCK_SLEWS) {
  foreach data_slew $::env(VIEW_DATA_SLEWS) {
    set_input_transition $clock_slew [get_ports clk]
    set_input_transition $data_slew $data
    write_timing_model -library_name deq_node_$corner -cell_name deq_node \
      [file join $sweep_dir deq_node_${corner}_c${clock_slew}_d${data_slew}.lib]
  }
}

# The model is written with the derates set aside, and it gives the
# latest clock-to-output alone, which makes hold at the top optimistic. So
# the checks and the clock-to-output are measured again at one point of the
# sweep, with the constraints' derates and without, from a clock at zero
# delay on every port, with no uncertainty and no port load, and
# merge_views.py moves each table by the derates' share and puts the
# earliest clock-to-output into the fast view. The share changes little
# across the sweep, and a measure per point would take twenty times as long.
set period [get_property [get_clocks clk] period]
set_clock_uncertainty 0 [get_clocks clk]
set_input_delay 0 -clock clk $data
set_output_delay 0 -clock clk [all_outputs]
set_load 0 [all_outputs]
lassign $::env(VIEW_MEASURE_SLEWS) clock_slew data_slew
set_input_transition $clock_slew [get_ports clk]
set_input_transition $data_slew $data

proc worst_slack {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc measure {stream tag period inputs outputs} {
  foreach port $inputs {
    foreach edge {rise fall} {
      set setup [worst_slack -${edge}_from $port -path_delay max]
      set hold [worst_slack -${edge}_from $port -path_delay min]
      if {$setup ne "" && $hold ne ""} {
        puts $stream [format "%s check %s %s %.5f %.5f" $tag [get_name $port] $edge \
          [expr {$period - $setup}] [expr {-$hold}]]
      }
    }
  }
  foreach port $outputs {
    foreach edge {rise fall} {
      set late [worst_slack -${edge}_to $port -path_delay max]
      set early [worst_slack -${edge}_to $port -path_delay min]
      if {$late ne "" && $early ne ""} {
        puts $stream [format "%s output %s %s %.5f %.5f" $tag [get_name $port] $edge \
          [expr {$period - $late}] $early]
      }
    }
  }
}

set stream [open [file join $sweep_dir margins_$corner.txt] w]
puts $stream "point $clock_slew $data_slew"
measure $stream derated $period $data [all_outputs]
unset_timing_derate
measure $stream plain $period $data [all_outputs]
close $stream

# cells behind each port: the loads of an input, the driver of an output
set stream [open [file join $sweep_dir ports_$corner.txt] w]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  set cells {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {($direction eq "input" && [$iterm isInputSignal]) ||
        ($direction eq "output" && [$iterm isOutputSignal])} {
      lappend cells "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$cells eq ""} {
    error "views: port $name reaches no cell"
  }
  puts $stream "$name $direction [lsort -unique $cells]"
}
close $stream

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $::env(VIEW_DIR) deq_node.lef]
}

# units are ps and fF (asap7)

# sign-off sets SIGNOFF_MODE to func or shift. The flow leaves the scan
# controls free, so that shift paths get hold repair as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "deq_top.sdc: unknown mode $mode"
}

# clk
set clk_period 904.2
if {$mode eq "shift"} {
  set clk_period 10000.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# ctl_clk
set ctl_period 10000.0
create_clock -name ctl_clk -period $ctl_period [get_ports ctl_clk]
set_clock_uncertainty -setup 27.0 [get_clocks ctl_clk]
set_clock_uncertainty -hold 8.0 [get_clocks ctl_clk]

# scan controls
if {$mode eq "func"} {
  # scan shift off in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # test mode off in functional mode, so clock gates follow their enables
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "shift"} {
  # every scan flop takes its scan input in shift mode
  set_case_analysis 1 [get_ports scan_en]
  # clock gates held open in shift mode
  set_case_analysis 1 [get_ports test_mode]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_ctl [at_mean_arrival ctl_clk]

set load_budget 410.0
set estimate_budget 360.0
set register_budget 4500.0
if {$mode eq "shift"} {
  set load_budget [expr {0.4 * $clk_period}]
  set estimate_budget [expr {0.4 * $clk_period}]
  set register_budget [expr {0.4 * $ctl_period}]
}

# load input
set load_in [get_ports {s_axis_load_tdata* s_axis_load_tvalid s_axis_load_tlast s_axis_load_tuser*}]
set load_out [get_ports s_axis_load_tready]
set_input_delay {*}$on_clk -max $load_budget $load_in
set_input_delay {*}$on_clk -min 0.0 $load_in
set_output_delay {*}$on_clk -max $load_budget $load_out
set_output_delay {*}$on_clk -min 0.0 $load_out

# estimate output
set estimate_in [get_ports m_axis_est_tready]
set estimate_out [get_ports {m_axis_est_tdata* m_axis_est_tvalid m_axis_est_tlast m_axis_est_tuser*}]
set_input_delay {*}$on_clk -max $estimate_budget $estimate_in
set_input_delay {*}$on_clk -min 0.0 $estimate_in
set_output_delay {*}$on_clk -max $estimate_budget $estimate_out
set_output_delay {*}$on_clk -min 0.0 $estimate_out

# register port
set register_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_out [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$on_ctl -max $register_budget $register_in
set_input_delay {*}$on_ctl -min 0.0 $register_in
set_output_delay {*}$on_ctl -max $register_budget $register_out
set_output_delay {*}$on_ctl -min 0.0 $register_out

# scan ports, chain 8 on ctl_clk
set scan_clk_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set scan_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$on_clk -max [expr {0.4 * $clk_period}] [concat $scan_clk_in $scan_controls]
set_input_delay {*}$on_clk -min 0.0 [concat $scan_clk_in $scan_controls]
set_output_delay {*}$on_clk -max [expr {0.4 * $clk_period}] $scan_clk_out
set_output_delay {*}$on_clk -min 0.0 $scan_clk_out
set_input_delay {*}$on_ctl -max [expr {0.4 * $ctl_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$on_ctl -min 0.0 [get_ports {scan_in[8]}]
set_input_delay {*}$on_ctl -max [expr {0.4 * $ctl_period}] -add_delay $scan_controls
set_input_delay {*}$on_ctl -min 0.0 -add_delay $scan_controls
set_output_delay {*}$on_ctl -max [expr {0.4 * $ctl_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$on_ctl -min 0.0 [get_ports {scan_out[8]}]

# flow mode only: scan_en and test_mode are held by case analysis in both
# sign-off modes, so no path starts at them there. The flow leaves them free
# for the hold repair of the shift paths, and this keeps it from repairing
# their die-long nets to the core clock.
if {$mode eq "flow"} {
  set_false_path -from $scan_controls
}

# resets
set_input_delay {*}$on_clk 0.0 [get_ports rst_n]
set_input_delay {*}$on_ctl 0.0 [get_ports ctl_rst_n]

# rst_n and ctl_rst_n are asynchronous and reach only the async pins of
# their synchronizers. The delay is held to one clk period, and removal is
# left untimed because each synchronizer releases on its own clock.
set_max_delay -ignore_clock_latency 904.2 -from [get_ports {rst_n ctl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]

# register bridge crossing
# request, acknowledge and the reset state cross through deq_sync, and the
# handshake holds address and data stable, so each path is bounded to one
# clk period and hold between the unrelated clocks is not timed
set_max_delay -ignore_clock_latency 904.2 -from [get_clocks clk] -to [get_clocks ctl_clk]
# as above, in the other direction
set_max_delay -ignore_clock_latency 904.2 -from [get_clocks ctl_clk] -to [get_clocks clk]
# hold across the bridge, clk to ctl_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctl_clk]
# hold across the bridge, ctl_clk to clk
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks clk]

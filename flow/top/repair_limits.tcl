# hold repair at the top needs more buffers than the tool's default of 20%
# of the instances, which ran out at 7,171 (RSZ-0060), mainly on the load
# bus, whose first registers are clocked after the mean arrival
if {[info commands repair_timing_helper_stock] eq ""} {
  rename repair_timing_helper repair_timing_helper_stock
  proc repair_timing_helper {args} {
    repair_timing_helper_stock -max_buffer_percent 60 {*}$args
  }
}

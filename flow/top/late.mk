# repair margins
export SETUP_SLACK_MARGIN = 10
# 10 ps at the top, where the 11,800 hold buffers of a 20 ps margin did not
# fit the tool's buffer limit
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100
# the first pass left 165 pins up to 0.48 ns against the 0.32 ns limit on
# the long spine nets, where the routed wires came out slower than the
# estimates that repair works from
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# the stock stage reports time paths from every register, which does not
# end once the clock gates' test enable is free, so report_late.tcl reports
export SKIP_REPORT_METRICS = 1

# clock tree
# The nodes take a macro tree of their own, and the tree builder delays the
# top's register tree by the clk insertion delay in the nodes' Liberty
# views, so that the spine's flops are clocked with the nodes' own flops.
# The top's hook after the tree walks the scan chains again by clock leaf
# and then runs the shared one.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(COMMON_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_DIR)/post_cts.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/repair_limits.tcl

# finishing
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_rc.tcl
export ADDITIONAL_GDS = $(NODE_GDS)

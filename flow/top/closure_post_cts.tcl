# The tree builder balances the port registers' own net as one sink of clk,
# and a clock gate's branch by its own sinks, so the port registers' subtrees
# arrive up to 40 ps before the other registers, which takes that time from
# the input ports' budgets. Delay buffers go ahead of each branch that
# serves port registers alone until their mean arrival at SS is within half
# a buffer of 15 ps after the mean of every register
# (flow/top/port_clock.tcl), before the chains are walked by arrival. The
# sign-off limit is 45.2 ps either side of the mean; the 15 ps are for the
# inputs into the port registers, the load input's enable and the estimate
# output's ready into its clock gate. The top's post-tree script then takes
# the port registers left more than 25 ps from the mean to leaves nearer it.
set ::clock_tree_built 1
source $::env(DEQ_SDC)
estimate_parasitics -placement

source [file join [file dirname [info script]] port_clock.tcl]
port_clock_report before
port_clock_groups
estimate_parasitics -placement
port_clock_report delayed

source [file join [file dirname [info script]] post_cts.tcl]
estimate_parasitics -placement
port_clock_report after

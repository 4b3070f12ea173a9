# run through ORFS's 'run' target in FLOW_VARIANT=eco4, on a copy of the
# third ECO variant's 6_final.odb and .sdc. The stock steps 6_report and gds
# then finish the variant from 6_1_fill.odb.
#
# A fourth round that changes cells' flavor only, for what flat timing
# across the hierarchy (scripts/flat_timing.sh) found on the third round:
# func SS setup -3.7 ps from u_bridge/node_reg_req[3] through place9921 (a
# BUFx2, LVT, driving 17.3 fF into node 3's pin) and u_bridge/_1968_ into
# the enable of node 3's u_mbist/u_bist_gate clock gate, which the nodes'
# views read at +24.9 ps or better. With these two cells in SLVT, a
# probe of the same flat timing read that path at +20.3 ps and left hold
# as it was (func FF +2.6 ps). An SLVT cell has the footprint and the pins
# of its LVT and RVT twins, so the placement and every wire stay as
# routed, and no net is routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]

# instance, master expected, master wanted
set swaps {
  place9921 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
  u_bridge/_1968_ INVx1_ASAP7_75t_R INVx1_ASAP7_75t_SL
}

foreach {name from to} $swaps {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco4: no instance $name"
  }
  set master [[$inst getMaster] getName]
  if {$master ne $from} {
    error "eco4: $name is $master, not $from"
  }
  set faster [[ord::get_db] findMaster $to]
  if {$faster eq "NULL"} {
    error "eco4: no master $to"
  }
  $inst swapMaster $faster
  puts "eco4: $name $from to $to"
}

check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file join $::env(RESULTS_DIR) 6_final.sdc] [file join $::env(RESULTS_DIR) 6_1_fill.sdc]

# run through ORFS's 'run' target in FLOW_VARIANT=rpwr_hold, on a copy of
# the routed node of release 1.0 (the eco variant's 6_final.odb and .sdc).
# The stock steps 6_report and gds then finish the variant from
# 6_1_fill.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join [file dirname [info script]] eco_common.tcl]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set base_cells [llength [$block getInsts]]

remove_fillers
global_route -start_incremental

# nets that the change reads
set request [deepest_net reg_req]
set write [deepest_net reg_write]
set ack_n [output_net u_regs/reg_ack\$_SDFF_PN0_]
foreach bit {0 1 2 3 4 5 6 7} {
  set address($bit) [deepest_net "reg_addr\[$bit\]"]
}
set anchor [instance_place u_regs/reg_ack\$_SDFF_PN0_]
set reset_tree [output_tree reset_n\$_DFF_P_]
set reset [reset_net $reset_tree 1 u_regs/* $anchor]
set reset_n [reset_net $reset_tree 0 u_regs/* $anchor]

# load and read decode
# rpwr_select is a read out of reset at address 0x04 or 0x05 with the
# handshake's request not yet acknowledged, apart from the request itself.
# The request arrives last, through its hold buffers, and joins in one gate
# of its own, so that the release's paths from it see a single new load.
# reg_addr[0] then tells the two addresses apart.
add_cell u_regs/eco_address_high NOR3x1_ASAP7_75t_R \
  [list A $address(7) B $address(6) C $address(5) Y [new_net u_regs/rpwr_address_high]]
add_cell u_regs/eco_address_low NOR3x1_ASAP7_75t_R \
  [list A $address(4) B $address(3) C $address(1) Y [new_net u_regs/rpwr_address_low]]
add_cell u_regs/eco_read NOR2x1_ASAP7_75t_R \
  [list A $write B $reset_n Y [new_net u_regs/rpwr_read]]
add_cell u_regs/eco_select AND5x1_ASAP7_75t_R \
  [list A [net u_regs/rpwr_address_high] B [net u_regs/rpwr_address_low] C $address(2) \
     D $ack_n E [net u_regs/rpwr_read] Y [new_net u_regs/rpwr_select]]
add_cell u_regs/eco_request AND2x2_ASAP7_75t_R \
  [list A [net u_regs/rpwr_select] B $request Y [new_net u_regs/rpwr_access]]
set address_zero_n [inverted $address(0) u_regs/eco_address_zero]
add_cell u_regs/eco_load NAND2x2_ASAP7_75t_R \
  [list A [net u_regs/rpwr_access] B $address_zero_n Y [new_net u_regs/rpwr_load_n]]
add_cell u_regs/eco_keep AO21x2_ASAP7_75t_R \
  [list A1 [net u_regs/rpwr_access] A2 $address_zero_n B $reset_n Y [new_net u_regs/rpwr_keep_n]]
add_cell u_regs/eco_high NAND2x1_ASAP7_75t_R \
  [list A [net u_regs/rpwr_access] B $address(0) Y [new_net u_regs/rpwr_high_n]]

# hold register and flag
# next state ~((load_n | sum_n) & (keep_n | hold_n)): the sum on a load, the
# old value otherwise, 0 in reset
set flops {}
for {set bit 0} {$bit < 9} {incr bit} {
  set sum_n [output_net "u_residual/rpwr_sum\\\[[expr {32 + $bit}]\\\]\$_SDFFE_PN0P_"]
  add_cell "u_regs/eco_hold_next_$bit" OAI22x1_ASAP7_75t_R \
    [list A1 [net u_regs/rpwr_load_n] A2 $sum_n B1 [net u_regs/rpwr_keep_n] \
       B2 [new_net "u_regs/rpwr_hold_n\[$bit\]"] Y [new_net "u_regs/rpwr_hold_next\[$bit\]"]]
  lappend flops [add_cell "u_regs/rpwr_hold\\\[$bit\\\]\$_SDFFE_PN0P_" SDFHx1_ASAP7_75t_L \
    [list D [net "u_regs/rpwr_hold_next\[$bit\]"] QN [net "u_regs/rpwr_hold_n\[$bit\]"]]]
}
add_cell u_regs/eco_held_next OAI21x1_ASAP7_75t_R \
  [list A1 [net u_regs/rpwr_keep_n] A2 [new_net u_regs/rpwr_held_n] B [net u_regs/rpwr_load_n] \
     Y [new_net u_regs/rpwr_held_next]]
lappend flops [add_cell u_regs/rpwr_held\$_SDFFE_PN0P_ SDFHx1_ASAP7_75t_L \
  [list D [net u_regs/rpwr_held_next] QN [net u_regs/rpwr_held_n]]]

# RPWR_HI read data
# The release reads rpwr_sum[40:32] into reg_rdata[8:0] at one pin a bit
# and nowhere else in u_regs, so each such pin moves to the hold register,
# through a new inverter where it took the true value.
for {set bit 0} {$bit < 9} {incr bit} {
  set sinks [read_pins "u_residual/rpwr_sum\\\[[expr {32 + $bit}]\\\]\$_SDFFE_PN0P_" u_regs/*]
  if {[llength $sinks] != 1} {
    error "rpwr_hold: rpwr_sum\[[expr {32 + $bit}]\] reaches u_regs at [llength $sinks] pins"
  }
  lassign [lindex $sinks 0] pin polarity
  if {$polarity} {
    add_cell "u_regs/eco_hold_true_$bit" INVx1_ASAP7_75t_R \
      [list A [net "u_regs/rpwr_hold_n\[$bit\]"] Y [new_net "u_regs/rpwr_hold\[$bit\]"]]
    move_pin $pin [net "u_regs/rpwr_hold\[$bit\]"]
  } else {
    move_pin $pin [net "u_regs/rpwr_hold_n\[$bit\]"]
  }
}

# bit 31 reads the flag on RPWR_HI, where the release reads 0. Its OR sits
# on the path from the request into reg_rdata, so it is the one SLVT cell.
set rdata31 [find_inst "u_regs/reg_rdata\\\[31\\\]\$_SDFFE_PN0P_"]
set rdata31_next [[$rdata31 findITerm D] getNet]
add_cell u_regs/eco_held_high NOR2x1_ASAP7_75t_R \
  [list A [net u_regs/rpwr_high_n] B [net u_regs/rpwr_held_n] Y [new_net u_regs/rpwr_held_high]]
add_cell u_regs/eco_rdata_flag OR2x2_ASAP7_75t_SL \
  [list A $rdata31_next B [net u_regs/rpwr_held_high] Y [new_net u_regs/rpwr_rdata_next31]]
move_pin [$rdata31 findITerm D] [net u_regs/rpwr_rdata_next31]

# scan and clock of the new flops
place_new_cells
set candidates [register_flops clk]
set insertions {}
foreach flop $flops {
  lappend insertions $flop [insert_ahead $flop $candidates]
}

legalize_new_cells
# 3 ps of hold margin, under the release's own worst hold of 3.5 ps at FF
# in the node, so that no release path is repaired
repair_new_hold [file join $::env(RESULTS_DIR) 6_final.spef] 3.0 {u_regs/reg_rdata*}
check_placement -verbose
annotate [file join $::env(RESULTS_DIR) 6_final.spef]
report_new_paths {u_regs/reg_rdata*}
if {[info exists ::env(RPWR_HOLD_PLACE_ONLY)]} {
  exit
}

# routing of the new and changed nets alone
reroute_touched
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/rpwr_hold_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

update_chains $::env(RESULTS_DIR)/release_scan_chains.txt $::env(RESULTS_DIR)/scan_chains.txt $insertions
report_change $base_cells
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

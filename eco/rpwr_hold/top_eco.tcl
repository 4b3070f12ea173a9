# run through ORFS's 'run' target in FLOW_VARIANT=rpwr_hold of the closure
# configuration, on a copy of the routed top of release 1.0 (closure_eco's
# 6_final.odb and .sdc, after its flavor swaps), with the node's views after
# its own ECO. The stock steps 6_report and gds then finish the variant
# from 6_1_fill.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join [file dirname [info script]] eco_common.tcl]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set base_cells [llength [$block getInsts]]

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# nets that the change reads
# The request's word and its write flag are held in core_addr and
# core_write on the early clock of their gate, and their inverting outputs
# are read after the hold buffers that the release's own paths to flops on
# the ungated clock have. The state machine is one-hot after synthesis,
# and core_state[2] is CORE_DECODE: the read data's clock gate enable
# (load_rdata) reads it and core_state[1], CORE_BUS_REQ, and nothing else
# of the state.
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  set address_n($bit) [deepest [output_net "u_bridge/core_addr\\\[$bit\\\]\$_DFF_P_"]]
}
set write_n [deepest [output_net u_bridge/core_write\$_DFF_P_]]
set decode [deepest [output_net "u_bridge/core_state\\\[2\\\]\$_DFF_P_"]]
set decode [inverted $decode u_bridge/eco_decode]
# The read data's mux puts CORE_BUS_REQ ahead of CORE_DECODE, so the flag's
# decode excludes it by core_state[1]'s inverting output: the two bits are
# never high together, but equivalence is judged from every start state.
set bus_req_n [deepest [output_net "u_bridge/core_state\\\[1\\\]\$_DFF_P_"]]
set reset_tree [net_tree [net core_rst_n] 1]

# load and read decode
# rpwr_select is a read of the top's word 0x005 or 0x006 (target 15).
# core_addr[1:0] tells the two words apart, and the state joins once the
# word is decoded. The reset, which arrives late on its
# tree, joins only in the gates that drive the hold register, and the read
# of RPWR_HI takes none, as core_rdata has no reset.
add_cell u_bridge/eco_word_zero_high AND5x1_ASAP7_75t_R \
  [list A $address_n(11) B $address_n(10) C $address_n(9) D $address_n(8) E $address_n(7) \
     Y [new_net u_bridge/rpwr_word_zero_high]]
add_cell u_bridge/eco_word_zero_low AND4x1_ASAP7_75t_R \
  [list A $address_n(6) B $address_n(5) C $address_n(4) D $address_n(3) \
     Y [new_net u_bridge/rpwr_word_zero_low]]
add_cell u_bridge/eco_target NOR3x1_ASAP7_75t_R \
  [list A $address_n(15) B $address_n(14) C $address_n(13) Y [new_net u_bridge/rpwr_target]]
add_cell u_bridge/eco_word_two NOR2x1_ASAP7_75t_R \
  [list A $address_n(12) B $address_n(2) Y [new_net u_bridge/rpwr_word_two]]
add_cell u_bridge/eco_select AND5x2_ASAP7_75t_R \
  [list A [net u_bridge/rpwr_word_zero_high] B [net u_bridge/rpwr_word_zero_low] \
     C [net u_bridge/rpwr_target] D [net u_bridge/rpwr_word_two] E $write_n \
     Y [new_net u_bridge/rpwr_select]]
set address0 [inverted $address_n(0) u_bridge/eco_address_zero]
set address1 [inverted $address_n(1) u_bridge/eco_address_one]
add_cell u_bridge/eco_low_word AND3x1_ASAP7_75t_R \
  [list A [net u_bridge/rpwr_select] B $address0 C $address_n(1) Y [new_net u_bridge/rpwr_low_word_early]]
add_cell u_bridge/eco_high_word AND3x1_ASAP7_75t_R \
  [list A [net u_bridge/rpwr_select] B $address_n(0) C $address1 Y [new_net u_bridge/rpwr_high_word_early]]

# The request's word comes from its gate's clock tree, about 100 ps ahead
# of the register tree's leaves at FF, and every path from it to the new
# flops passes one of the two word decodes. Two buffers after each hold
# them all, where hold repair at the flops takes about two buffers a flop.
foreach word {low high} {
  add_cell u_bridge/eco_${word}_word_delay_0 BUFx2_ASAP7_75t_R \
    [list A [net u_bridge/rpwr_${word}_word_early] Y [new_net u_bridge/rpwr_${word}_word_delayed]]
  add_cell u_bridge/eco_${word}_word_delay_1 BUFx2_ASAP7_75t_R \
    [list A [net u_bridge/rpwr_${word}_word_delayed] Y [new_net u_bridge/rpwr_${word}_word]]
}
add_cell u_bridge/eco_low_access AND2x2_ASAP7_75t_R \
  [list A [net u_bridge/rpwr_low_word] B $decode Y [new_net u_bridge/rpwr_low_access]]
add_cell u_bridge/eco_high NAND3x1_ASAP7_75t_R \
  [list A [net u_bridge/rpwr_high_word] B $decode C $bus_req_n Y [new_net u_bridge/rpwr_high_n]]

# the pins at which the release reads rpwr_total[43:32] into core_rdata, one
# a bit within u_bridge, and the hold register's places beside them
set reads {}
for {set bit 0} {$bit < 12} {incr bit} {
  set sinks [read_pins "u_rpwr/rpwr_total\\\[[expr {32 + $bit}]\\\]\$_SDFFE_PN0P_" u_bridge/*]
  if {[llength $sinks] != 1} {
    error "rpwr_hold: rpwr_total\[[expr {32 + $bit}]\] reaches u_bridge at [llength $sinks] pins"
  }
  lassign [lindex $sinks 0] pin polarity
  if {!$polarity} {
    error "rpwr_hold: the read pin of rpwr_total\[[expr {32 + $bit}]\] takes its inverse"
  }
  dict set reads $bit [list $pin [$pin getNet] [pin_place $pin]]
}
set rdata31 [find_inst "u_bridge/core_rdata\\\[31\\\]\$_DFFE_PP_"]
dict set reads held [list [$rdata31 findITerm D] NULL [pin_place [$rdata31 findITerm D]]]

# The read mux has some of those pins by the residual power sums, 200 um
# down the spine from the rest, so the hold register's enables are driven
# in groups of pins within 60 um of each other, each by gates of its own.
set groups {}
dict for {bit read} $reads {
  lassign [lindex $read 2] x y
  set joined 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] group_x group_y members
    if {abs($group_x - $x) + abs($group_y - $y) <= 60.0 * [[ord::get_db_block] getDbUnitsPerMicron]} {
      lset groups $index 2 [concat $members [list $bit]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend groups [list $x $y [list $bit]]
  }
}

# hold register and flag
# next state (load & total) | (keep & hold): the total on a load, the old
# value otherwise, 0 in reset. The total is taken from the net that reached
# the read pin, which the release buffered down the spine, and the hold
# register's true value from the inverter that the read pin now takes.
#
# A group more than 100 um from the read data's bit 31, by which the
# access is decoded, takes the access through a repeater half way: driven
# straight over the 200 um, the far group's enables saw 339 ps of
# transition at SS against the 320 ps limit, and the wire was the worst
# setup path before the flavor swaps.
set flops {}
set seeds {}
lassign [pin_place [$rdata31 findITerm D]] access_x access_y
for {set index 0} {$index < [llength $groups]} {incr index} {
  lassign [lindex $groups $index] x y members
  set access [net u_bridge/rpwr_low_access]
  if {abs($access_x - $x) + abs($access_y - $y) > 100.0 * [[ord::get_db_block] getDbUnitsPerMicron]} {
    set repeater [add_cell u_bridge/eco_low_access_$index BUFx4f_ASAP7_75t_R \
      [list A $access Y [new_net u_bridge/rpwr_low_access_$index]]]
    dict set seeds $repeater [list [expr {($access_x + $x) / 2}] [expr {($access_y + $y) / 2}]]
    set access [net u_bridge/rpwr_low_access_$index]
    puts "rpwr_hold: repeater [$repeater getName] for group $index"
  }
  set reset [reset_net $reset_tree 1 * [list $x $y]]
  set reset_n [inverted $reset u_bridge/eco_reset_$index]
  set load [new_net u_bridge/rpwr_load_$index]
  set keep [new_net u_bridge/rpwr_keep_$index]
  dict set seeds [add_cell u_bridge/eco_load_$index AND2x2_ASAP7_75t_R \
    [list A $access B $reset Y $load]] [list $x $y]
  dict set seeds [add_cell u_bridge/eco_keep_$index NOR2x2_ASAP7_75t_R \
    [list A $access B $reset_n Y $keep]] [list $x $y]
  puts "rpwr_hold: enables [$load getName], [$keep getName] for [llength $members] bits"

  foreach bit $members {
    lassign [dict get $reads $bit] pin total place
    if {$bit eq "held"} {
      set flop [add_cell u_bridge/rpwr_held\$_SDFFE_PN0P_ SDFHx1_ASAP7_75t_L \
        [list D [new_net u_bridge/rpwr_held_next] QN [new_net u_bridge/rpwr_held_n]]]
      dict set seeds [add_cell u_bridge/eco_held_true INVx1_ASAP7_75t_R \
        [list A [net u_bridge/rpwr_held_n] Y [new_net u_bridge/rpwr_held]]] $place
      dict set seeds [add_cell u_bridge/eco_held_next AO21x1_ASAP7_75t_R \
        [list A1 $keep A2 [net u_bridge/rpwr_held] B $load Y [net u_bridge/rpwr_held_next]]] $place
      lappend flops $flop
      dict set seeds $flop $place
      continue
    }
    set flop [add_cell "u_bridge/rpwr_hold\\\[$bit\\\]\$_SDFFE_PN0P_" SDFHx1_ASAP7_75t_L \
      [list D [new_net "u_bridge/rpwr_hold_next\[$bit\]"] QN [new_net "u_bridge/rpwr_hold_n\[$bit\]"]]]
    dict set seeds [add_cell "u_bridge/eco_hold_true_$bit" INVx1_ASAP7_75t_R \
      [list A [net "u_bridge/rpwr_hold_n\[$bit\]"] Y [new_net "u_bridge/rpwr_hold\[$bit\]"]]] $place
    dict set seeds [add_cell "u_bridge/eco_hold_next_$bit" AO22x1_ASAP7_75t_R \
      [list A1 $load A2 $total B1 $keep B2 [net "u_bridge/rpwr_hold\[$bit\]"] \
         Y [net "u_bridge/rpwr_hold_next\[$bit\]"]]] $place
    lappend flops $flop
    dict set seeds $flop $place

    # RPWR_HI read data: the read pin moves to the hold register
    move_pin $pin [net "u_bridge/rpwr_hold\[$bit\]"]
  }
}

# bit 31 reads the flag on RPWR_HI, where the release reads 0
set rdata31_next [[$rdata31 findITerm D] getNet]
set place [pin_place [$rdata31 findITerm D]]
dict set seeds [add_cell u_bridge/eco_held_high NOR2x1_ASAP7_75t_R \
  [list A [net u_bridge/rpwr_high_n] B [net u_bridge/rpwr_held_n] Y [new_net u_bridge/rpwr_held_high]]] $place
dict set seeds [add_cell u_bridge/eco_rdata_flag OR2x2_ASAP7_75t_R \
  [list A $rdata31_next B [net u_bridge/rpwr_held_high] Y [new_net u_bridge/rpwr_rdata_next31]]] $place
move_pin [$rdata31 findITerm D] [net u_bridge/rpwr_rdata_next31]

# places, scan and clock of the new flops
# The hold register sits at the read data pins that it feeds, so that only
# the total's existing wires reach it from the sums.
place_new_cells $seeds
set candidates [register_flops clk]
set insertions {}
foreach flop $flops {
  lappend insertions $flop [insert_ahead $flop $candidates]
}

legalize_new_cells
# 3 ps of hold margin, under the release's own worst hold of 3.5 ps at FF
# in the node, so that no release path is repaired
repair_new_hold [file join $::env(RESULTS_DIR) 6_final.spef] 3.0 {u_bridge/core_rdata*}
check_placement -verbose
annotate [file join $::env(RESULTS_DIR) 6_final.spef]
report_new_paths {u_bridge/core_rdata*}
# a trial at placement: the placed database, for the logic checks alone
if {[info exists ::env(RPWR_HOLD_PLACE_ONLY)]} {
  orfs_write_db $::env(RESULTS_DIR)/rpwr_hold_placed.odb
  exit
}

# routing of every signal net as in the release's own round
# (flow/top/closure_eco.tcl), with RPWR_HOLD_REROUTE=all, or of the new and
# changed nets alone. The latter stopped with DRT-1231 in the router's
# third pass on this top, so the make target takes the former and then
# the release's flavor swaps.
if {[info exists ::env(RPWR_HOLD_REROUTE)] && $::env(RPWR_HOLD_REROUTE) eq "all"} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "rpwr_hold: every signal net to route"
} else {
  reroute_touched
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/rpwr_hold_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

update_chains $::env(RESULTS_DIR)/release_scan_chains.txt $::env(RESULTS_DIR)/scan_chains.txt $insertions
report_change $base_cells
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# the routed top extracted as the final report does, for the flavor swaps
# and this step's own figures. This comes after the database is written,
# because the extraction drops the router's patches from the database in
# memory.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set routed_spef [file join $::env(RESULTS_DIR) eco_routed.spef]
write_spef $routed_spef
read_spef -corner slow $routed_spef
read_spef -corner fast $routed_spef
report_new_paths {u_bridge/core_rdata*}

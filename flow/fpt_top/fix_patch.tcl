# Layout patch of the top: the register file's response and writes enabled by first_n
#
# The RTL change (ahb_regfile, reset_sync, fpt_top) gates the response and the write enable of
# the register file with first_n of the hclk reset synchronizer, which is
# test_mode ? hresetn : ~in_reset. in_reset is a flop beside the synchronizer's chain, set at once
# by hresetn and cleared at the first hclk edge after the release. In the routed top, which was
# laid out from the RTL before the change (top_layout.patch), that is:
#
#   in_reset    a DFFASRHQNx1 with its tie-low cell, placed in fill beside the chain's flops on
#               their row. SETN on the chain's reset net, RESETN on the tie-high net of stage[1]'s
#               SETN, the clock from stage[0]'s leaf. Its QN is ~in_reset.
#   in_reset_q  = INV(QN)
#   first_func  = NOR2(in_reset_q, test_mode)                     ~in_reset with test_mode low
#   first_n     = AO22(host_reset_n, test_mode, first_func, first_func)
#                 host_reset_n is hresetn with test_mode high, so this is
#                 test_mode ? hresetn : ~in_reset
#   respond     = AND2(first_n, reset_n | access_in_reset)        into the gate of hresp and hreadyout
#   access_n    = NAND2(access_valid, first_n)                    in place of ~access_valid in the
#                                                                 two gates of the write enables
#
# The five gates go on spare cells (eco_spares.tcl). The flop and its tie cell are new cells: the
# top has no spare flops. They take the place of two fill cells, whose rest fix_eco.tcl fills
# again; no other cell moves.
#
# The nets are those of the layout's netlist, which the flow writes with the same names in each
# run from the same sources. Each edit first checks that the pin it moves or reads is on the net
# that it expects, and that the fill cells it replaces stand where it expects them, so that a
# layout from other sources stops the stage. The equivalence check of sign-off compares the
# result with the changed RTL's synthesis.

proc fix_expect {inst_name pin net_name} {
  set net [eco_pin_net $inst_name $pin]
  if {[$net getName] ne $net_name && [$net getName] ne [string map {[ \\[ ] \\]} $net_name]} {
    error "ECO: $inst_name/$pin is on [$net getName], not on $net_name"
  }
}

# A fill cell that the patch removes, with its cell and place (dbu)
proc fix_expect_fill {inst_name master_name x y} {
  set inst [eco_find Inst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: no fill cell $inst_name"
  }
  set found [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {$found ne [list $master_name $x $y]} {
    error "ECO: $inst_name is $found, not $master_name at $x $y"
  }
  return $inst
}

# The nets that the patch reads, each checked at one of its pins
fix_expect {u_host_reset_sync/stage[0]$_DFF_PN0_} CLK clknet_1_0__leaf_spine_hclk_registers_12_net
fix_expect {u_host_reset_sync/stage[0]$_DFF_PN0_} RESETN net1020
fix_expect {u_host_reset_sync/stage[1]$_DFF_PN0_} RESETN net1020
fix_expect {u_host_reset_sync/stage[1]$_DFF_PN0_} SETN net128
fix_expect u_host_reset_sync/_6_ Y host_reset_n
fix_expect u_host_reset_sync/_6_ A1 net1020
fix_expect u_host_reset_sync/_6_ A2 spine_test_mode_20_net
fix_expect u_regfile/_2897_ Y u_regfile/_1417_
fix_expect u_regfile/_2898_ Y u_regfile/_1418_
fix_expect {u_regfile/access_valid$_DFFE_PP_} QN u_regfile/_0025_
# The pins that it moves
fix_expect u_regfile/_2899_ B u_regfile/_1417_
fix_expect u_regfile/_2649_ C u_regfile/_0025_
fix_expect u_regfile/_2476_ C u_regfile/_0025_
# The fill that it replaces: two cells on the chain's row (y 3.240 um, R0), right of the tie
# cell of stage[1]
set fix_row_y 3240
set fix_span [list 613224 615600]
set fix_removed_fill {}
foreach {name master x} {FILLER_8_11346 DECAPx10_ASAP7_75t_L 613224 FILLER_8_11368 DECAPx10_ASAP7_75t_L 614412} {
  fix_expect_fill $name $master $x $fix_row_y
  lappend fix_removed_fill $name
}

set test_mode [eco_net spine_test_mode_20_net]
set host_reset [eco_net host_reset_n]

# The flop and its tie cell
foreach name $fix_removed_fill {
  odb::dbInst_destroy [eco_find Inst $name]
}
set fix_new_cells {}
proc fix_add_cell {name master_name x} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient R0
  $inst setLocation $x $::fix_row_y
  $inst setPlacementStatus PLACED
  lappend ::fix_new_cells $name
  return $inst
}
proc fix_connect_cell {inst pin net} {
  [$inst findITerm $pin] connect $net
  lappend ::eco_touched_nets $net
}
set flop [fix_add_cell {u_host_reset_sync/g_first.in_reset$_DFF_PN1_} DFFASRHQNx1_ASAP7_75t_L 613224]
set tie [fix_add_cell fix_in_reset_tie TIELOx1_ASAP7_75t_L 614628]
set low [eco_add_net fix_in_reset_low]
set first_q [eco_add_net fix_first_q]
fix_connect_cell $tie L $low
fix_connect_cell $flop D $low
fix_connect_cell $flop CLK [eco_net clknet_1_0__leaf_spine_hclk_registers_12_net]
fix_connect_cell $flop SETN [eco_net net1020]
fix_connect_cell $flop RESETN [eco_net net128]
fix_connect_cell $flop QN $first_q

# Gates from the leaves, as eco_spares.tcl expects
eco_add_gate fix_in_reset INVx1_ASAP7_75t_L
eco_add_gate fix_first_func NOR2x1_ASAP7_75t_L
eco_add_gate fix_first AO22x1_ASAP7_75t_L
eco_add_gate fix_respond AND2x2_ASAP7_75t_L
eco_add_gate fix_access NAND2x1_ASAP7_75t_L

set in_reset [eco_add_net fix_in_reset_q]
set first_func [eco_add_net fix_first_func]
set first [eco_add_net fix_first_n]
set respond [eco_add_net fix_respond]
set access [eco_add_net fix_access_n]

eco_connect fix_in_reset A $first_q
eco_connect fix_in_reset Y $in_reset

eco_connect fix_first_func A $in_reset
eco_connect fix_first_func B $test_mode
eco_connect fix_first_func Y $first_func

eco_connect fix_first A1 $host_reset
eco_connect fix_first A2 $test_mode
eco_connect fix_first B1 $first_func
eco_connect fix_first B2 $first_func
eco_connect fix_first Y $first

eco_connect fix_respond A $first
eco_connect fix_respond B [eco_net u_regfile/_1417_]
eco_connect fix_respond Y $respond

eco_connect fix_access A [eco_net u_regfile/_1418_]
eco_connect fix_access B $first
eco_connect fix_access Y $access

eco_move_pin u_regfile/_2899_ B $respond
eco_move_pin u_regfile/_2649_ C $access
eco_move_pin u_regfile/_2476_ C $access

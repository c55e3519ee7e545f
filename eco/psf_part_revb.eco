# generated-by: scripts/eco_plan.py psf_part from the release 1.0 netlist and DEF of the level
# Revision B change list, applied by flow/eco_apply.tcl. Lines:
#   cell INSTANCE MASTER FUNCTION   a spare cell that the change uses
#   expect NET INSTANCE PIN         a 1.0 net and its driver, checked before any change
#   net NAME                        a new net
#   connect INSTANCE PIN NET        the pin leaves its old net and joins NET

# sources in the 1.0 netlist
expect net6882 u_out_fifo.out_valid$_DFFE_PP0P_ Q  # out_valid before its output buffer
expect net6784 input6784 X  # out_ready after its input buffer
expect net6877 u_out_fifo.out_data[63]$_DFFE_PP_ Q  # out_data[63], flags[1], before its output buffer
expect _25903_ _51549_ Y  # REG_WRITE to CTRL (address 0x000) being served
expect u_ring_node.held_fields[17] u_ring_node.held_fields[17]$_DFFE_PP_ Q  # command data bit 1, CLEAR_UNRESOLVED
expect _02900_ _28546_ Y  # REG_READ of STATUS (address 0x001) being served
expect _03618_ _29264_ X  # next read data bit 9, the D input of u_cfg.cmd_rdata[9]$_DFFE_PP_

# unresolved result taken at the result port
cell spare_36_mux2_1 sg13g2_mux2_1 out_valid and out_ready
net eco_result_taken
connect spare_36_mux2_1 S net6882
connect spare_36_mux2_1 A1 net6784
connect spare_36_mux2_1 X eco_result_taken
# spare_36_mux2_1 A0 stays on spare_36_low
cell spare_36_nand2_1 sg13g2_nand2_1 result taken and flags[1], inverted
net eco_unresolved_result_n
connect spare_36_nand2_1 A eco_result_taken
connect spare_36_nand2_1 B net6877
connect spare_36_nand2_1 Y eco_unresolved_result_n
cell spare_36_inv_1 sg13g2_inv_1 unresolved result
net eco_unresolved_result
connect spare_36_inv_1 A eco_unresolved_result_n
connect spare_36_inv_1 Y eco_unresolved_result

# STATUS[9] register beside the configuration unit
cell spare_29_sdfrbp_1 sg13g2_sdfrbp_1 STATUS[9] UNRESOLVED register
cell spare_37_buf_1 sg13g2_buf_1 eco_unresolved_result repeater 1
net eco_unresolved_result_1
connect spare_37_buf_1 A eco_unresolved_result
connect spare_37_buf_1 X eco_unresolved_result_1
cell spare_39_buf_1 sg13g2_buf_1 eco_unresolved_result repeater 2
net eco_unresolved_result_2
connect spare_39_buf_1 A eco_unresolved_result_1
connect spare_39_buf_1 X eco_unresolved_result_2
cell spare_28_buf_1 sg13g2_buf_1 eco_unresolved_result repeater 3
net eco_unresolved_result_3
connect spare_28_buf_1 A eco_unresolved_result_2
connect spare_28_buf_1 X eco_unresolved_result_3
cell spare_29_nand2_1 sg13g2_nand2_1 CLEAR_UNRESOLVED written, inverted
cell spare_17_buf_1 sg13g2_buf_1 eco_clear_bit repeater 1
net eco_clear_bit_1
connect spare_17_buf_1 A u_ring_node.held_fields[17]
connect spare_17_buf_1 X eco_clear_bit_1
net eco_clear_n
connect spare_29_nand2_1 A _25903_
connect spare_29_nand2_1 B eco_clear_bit_1
connect spare_29_nand2_1 Y eco_clear_n
cell spare_29_mux2_1 sg13g2_mux2_1 UNRESOLVED kept unless cleared
net eco_unresolved
net eco_unresolved_kept
connect spare_29_mux2_1 S eco_clear_n
connect spare_29_mux2_1 A1 eco_unresolved
connect spare_29_mux2_1 X eco_unresolved_kept
# spare_29_mux2_1 A0 stays on its cluster's low net
cell spare_29_nor2_1 sg13g2_nor2_1 UNRESOLVED next state, inverted
net eco_unresolved_next_n
connect spare_29_nor2_1 A eco_unresolved_result_3
connect spare_29_nor2_1 B eco_unresolved_kept
connect spare_29_nor2_1 Y eco_unresolved_next_n
cell spare_29_inv_1 sg13g2_inv_1 UNRESOLVED next state
net eco_unresolved_next
connect spare_29_inv_1 A eco_unresolved_next_n
connect spare_29_inv_1 Y eco_unresolved_next
expect net4662 rebuffer4662 X  # core reset of the configuration unit, as on u_cfg.ctrl_enable$_DFFE_PP0P_
connect spare_29_sdfrbp_1 D eco_unresolved_next
connect spare_29_sdfrbp_1 RESET_B net4662
# into the scan chain ahead of u_loader.back_busy$_DFFE_PP0P_, on its clock leaf, which reaches the clock port through
# buffers alone
expect clknet_leaf_370_clk clkbuf_leaf_370_clk X  # clock leaf of u_loader.back_busy$_DFFE_PP0P_
expect net678 rebuffer678 X  # scan enable of u_loader.back_busy$_DFFE_PP0P_
expect u_win_in.queue_count[3] u_win_in.queue_count[3]$_DFF_PP0_ Q  # scan data into u_loader.back_busy$_DFFE_PP0P_
connect spare_29_sdfrbp_1 CLK clknet_leaf_370_clk
connect spare_29_sdfrbp_1 SCE net678
connect spare_29_sdfrbp_1 SCD u_win_in.queue_count[3]
connect u_loader.back_busy$_DFFE_PP0P_ SCD eco_unresolved
connect spare_29_sdfrbp_1 Q eco_unresolved

# STATUS[9] on a read of STATUS
cell spare_28_mux2_1 sg13g2_mux2_1 read data bit 9
net eco_rdata_9
connect spare_28_mux2_1 S _02900_
connect spare_28_mux2_1 A0 _03618_
connect spare_28_mux2_1 A1 eco_unresolved
connect spare_28_mux2_1 X eco_rdata_9
connect u_cfg.cmd_rdata[9]$_DFFE_PP_ D eco_rdata_9

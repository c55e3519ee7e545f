# generated-by: scripts/eco_plan.py psf_top from the release 1.0 netlist and DEF of the level
# Revision B change list, applied by flow/eco_apply.tcl. Lines:
#   cell INSTANCE MASTER FUNCTION   a spare cell that the change uses
#   expect NET INSTANCE PIN         a 1.0 net and its driver, checked before any change
#   net NAME                        a new net
#   connect INSTANCE PIN NET        the pin leaves its old net and joins NET

# sources in the 1.0 netlist
expect _00923_ _05021_ Y  # REG_READ of ID (address 0x000) being taken
expect _00927_ _05025_ Y  # next read data bit 0, the D input of u_regs.cmd_rdata[0]$_DFFE_PP0P_
expect _00929_ _05027_ Y  # next read data bit 1, the D input of u_regs.cmd_rdata[1]$_DFFE_PP0P_

# ID bit 0 reads 0: the cluster's tie-low takes bit 0 while ID is read
cell spare_8_mux2_1 sg13g2_mux2_1 read data bit 0, ID bit 0 low
net eco_rdata_0
connect spare_8_mux2_1 S _00923_
connect spare_8_mux2_1 A0 _00927_
# spare_8_mux2_1 A1 stays on spare_8_low, the net of spare_8_tie
connect spare_8_mux2_1 X eco_rdata_0
connect u_regs.cmd_rdata[0]$_DFFE_PP0P_ D eco_rdata_0

# ID bit 1 reads 1: bit 1 is forced high while ID is read
cell spare_8_nor2_1 sg13g2_nor2_1 read data bit 1 or ID read, inverted
net eco_rdata_1_n
connect spare_8_nor2_1 A _00929_
connect spare_8_nor2_1 B _00923_
connect spare_8_nor2_1 Y eco_rdata_1_n
cell spare_8_inv_1 sg13g2_inv_1 read data bit 1, ID bit 1 high
net eco_rdata_1
connect spare_8_inv_1 A eco_rdata_1_n
connect spare_8_inv_1 Y eco_rdata_1
connect u_regs.cmd_rdata[1]$_DFFE_PP0P_ D eco_rdata_1

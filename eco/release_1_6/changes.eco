# release 1.6 on the routed top of release 1.5: MBIST_RESULT bit 20, DONE, from spare group n03 beside the
# configuration unit, and revision 0x04. Nets are named by the instance whose pin drives them, never by a
# synthesis net number.

# revision 0x04: bits 0 and 1 go from 1 to 0 and bit 2 from 0 to 1, each bit's loads onto the other tie of its pair
loads u_config.u_revision.g_bit[0].high u_config.u_revision.g_bit[0].low
loads u_config.u_revision.g_bit[1].high u_config.u_revision.g_bit[1].low
loads u_config.u_revision.g_bit[2].low u_config.u_revision.g_bit[2].high

# the inverted reset: inverter 0 of the group on the reset buffer that drives the result register's reset terms
cut spare_n03_inv_0/A
connect spare_n03_inv_0/A load_slew21873/Y
net eco_done_reset_n
connect spare_n03_inv_0/Y eco_done_reset_n

# the state bit: done_n by inverter 1 from the flop's QN; NAND2 0 gives done | load, from done_n and the inverted
# load-or-reset of the result register (the inverter _20475_ that feeds every result bit's OA33); NAND2 1 gives
# D = NOT((done | load) AND NOT reset), so that QN, the bit, is (done | load) AND NOT reset, a synchronous reset to 0
net eco_done
connect spare_n03_sdff_0/QN eco_done
cut spare_n03_inv_1/A
connect spare_n03_inv_1/A eco_done
net eco_done_n
connect spare_n03_inv_1/Y eco_done_n
cut spare_n03_nand2_0/A
connect spare_n03_nand2_0/A eco_done_n
cut spare_n03_nand2_0/B
connect spare_n03_nand2_0/B _20475_/Y
net eco_done_next_or
connect spare_n03_nand2_0/Y eco_done_next_or
cut spare_n03_nand2_1/A
connect spare_n03_nand2_1/A eco_done_next_or
cut spare_n03_nand2_1/B
connect spare_n03_nand2_1/B eco_done_reset_n
net eco_done_d
connect spare_n03_nand2_1/Y eco_done_d
cut spare_n03_sdff_0/D
connect spare_n03_sdff_0/D eco_done_d

# the flop's clock: the register tree's leaf net of the finish register, which no clock gate drives; the scan
# pins SI and SE stay on the group's tie
cut spare_n03_sdff_0/CLK
connect spare_n03_sdff_0/CLK clknet_leaf_25_clk

# the read path: response data bit 20 was NOT X, where X is the OA331 _20075_ of bit 20's read terms; it becomes
# NOT ((sel_n | done_n) AND X) by the group's OAI21, where sel_n, from the OR2 _20005_, is low only in a cycle that
# answers a read of MBIST_RESULT (it gates bit 19's result term the same way)
cut spare_n03_oai21_0/A1
connect spare_n03_oai21_0/A1 _20005_/Y
cut spare_n03_oai21_0/A2
connect spare_n03_oai21_0/A2 eco_done_n
cut spare_n03_oai21_0/B
connect spare_n03_oai21_0/B _20075_/Y
cut u_config.response[20]$_DFF_P_/D
net eco_response_20
connect spare_n03_oai21_0/Y eco_response_20
connect u_config.response[20]$_DFF_P_/D eco_response_20

# Release 1.3's new registers at the east end of the register file took their reset from
# eco_saturation_cell_468, about 560 um away, so the clear arc of irq_enable[2] reached the slave's irq
# 0.221 ns late at the slow corner. Each moves to the core reset leaf nearest to it, which then drives 9 pins.
eco_connect [eco_inst {u_regfile.irq_enable\[2\]$_DFFE_PN0P_}] RESET_B [eco_net core_reset_tree_0_252_net]
eco_connect [eco_inst {u_regfile.irq_status\[2\]$_DFF_PN0_}] RESET_B [eco_net core_reset_tree_0_238_net]
eco_connect [eco_inst {u_regfile.saturation_count\[0\]$_DFFE_PN0P_}] RESET_B [eco_net core_reset_tree_0_251_net]

# existing registers whose next state the patch changes, for states that the equivalence check treats as
# free: the read data and response registers decode the new target_count register as well
u_regfile.response_data[[]*
u_regfile.response_error*
u_regfile.response_valid*
u_regfile.command_busy*
u_axi_slave.irq$*

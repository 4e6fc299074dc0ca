# write-back count gating
u_engine.saturation$_DFF_PN0_

# loop indices step on every NEXT, so their clock gates take a new enable
u_engine.index_c*
u_engine.index_k*
u_engine.loop_again*

# ID version byte
u_regfile.response_data[[]8]*

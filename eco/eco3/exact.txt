# Endpoints whose cones the chip patch copies whole, since the formal check of
# the cut netlists found a copied cone that differed from the new synthesis
# in a pattern that the random simulation had not given (one a register)
u_regressor.u_count[*]$_DFFE_PN0P_/D
u_soft_mapper.eq_wr_llr[*]$_SDFFCE_PN1P_/D
u_soft_mapper.eq_wr_llr[*]$_SDFFCE_PN0P_/D
u_reciprocal.denominator[*]$_SDFFCE_PN0P_/D
u_reciprocal.result[*]$_DFFE_PP_/D
u_phase_loop.operand_b_im[*]$_DFFE_PP_/D
u_phase_loop.detect[*]$_SDFFCE_PN0P_/D
u_phase_loop.detect[*]$_SDFFCE_PN1P_/D

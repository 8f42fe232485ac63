# spare flop of the ECO and the register that it implements
spare_60_flop_0 u_control.error_unmapped$_SDFFE_PP0P_

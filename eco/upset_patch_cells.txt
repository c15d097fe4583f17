# Functions that synthesis may use for each patch module: those that the spare
# clusters beside its loads hold (specification, "Release 1.3 on the spares")
upset_agree nand2_2 nor2_2 mux2_2 inv_2 buf_4
upset_flag_line o21ai_2 a21oi_2 nand2_2 nor2_2 inv_2 dfrtp_1 buf_4

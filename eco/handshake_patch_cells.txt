# Functions that synthesis may use for each patch module: those that the spare
# cluster beside the APB side's handshake registers holds (specification,
# "Release 1.4 on the spares")
line_view_apb nand2_2 nor2_2 inv_2 dfrtp_1 buf_4

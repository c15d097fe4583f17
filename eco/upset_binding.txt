# Binding of the patch's ports to release 1.2's final netlist, by domain:
#   DOMAIN PORT net NET...      an existing net (any one of equal nets, the nearest is taken)
#   DOMAIN PORT pin CELL/PIN    a pin that the output takes over from its old net
#   DOMAIN PORT clock NAME      the clock a spare flip-flop must already have
#   DOMAIN PORT register NAME   the RTL register that a patch flip-flop makes
#   DOMAIN MODULE clusters ...  the spare clusters from which a module's gates are taken
# Equal nets are buffered copies of one signal. Each was found by random
# simulation of the 1.2 netlist against the signal's RTL definition, and the
# equivalence checks of the rewired netlist prove them.

# Line side: the copies of CONTROL, its reset, CLEAR, the STATUS address and
# hold_data bit 2
line clk clock clk_line
line rst_n net net8451 net11658 net8384 net8425 net8965
line control_copies[0] net u_line_registers.u_control.copy_0\[0\]
line control_copies[1] net u_line_registers.u_control.copy_0\[1\]
line control_copies[2] net u_line_registers.u_control.copy_1\[0\]
line control_copies[3] net u_line_registers.u_control.copy_1\[1\]
line control_copies[4] net u_line_registers.u_control.copy_2\[0\]
line control_copies[5] net u_line_registers.u_control.copy_2\[1\]
line clear net net8310 net8296 net11535 net8311 net8309 net8320 net8308 net8301 net8302 net8295 net8753 net8299 net8297 net8298 net8319 net8318
line status_select net _01475_ net10992
line read_data net _01493_
line read_data_status pin u_line_registers.hold_data\[2\]$_DFF_P_/D
line upset register u_line_registers.upset
line upset_agree clusters spare_line_registers_0 spare_engine1_9
line upset_flag_line clusters spare_line_registers_1

# APB side: the copies of bit 0 of the CONTROL copy, its reset, the ERROR write
# decode (PWRITE at its port, since its input buffer is a drive of 1 with eight
# loads; the ERROR address; the local access decode, which equals the bus decode
# wherever the address is ERROR), PWDATA bit 1, and the CONFIG select of PRDATA
# bit 1, whose pin on the a22oi of that bit's read logic the patch takes over
apb clk clock clk_apb
apb rst_n net net11337 net11339 net5325 net5326
apb copies[0] net u_registers.u_control_copy.copy_0\[0\]
apb copies[1] net u_registers.u_control_copy.copy_1\[0\]
apb copies[2] net u_registers.u_control_copy.copy_2\[0\]
apb apb_write net apb_pwrite
apb error_address net net4017
apb access_decode net net10280
apb write_data_1 net net313
apb config_select net net4018
apb config_or_upset pin _32158_/A2
apb upset register u_registers.error_upset
apb upset_agree_bit clusters spare_registers_0 spare_engine2_9 spare_registers_1
apb upset_flag_apb clusters spare_registers_1 spare_engine2_9 spare_registers_2 spare_registers_0

# Spares whose output the routed base has shut in (no access point for the
# router beside fixed metal): found by the ECO's route session
apb avoid spares spare_registers_0_nand2_0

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

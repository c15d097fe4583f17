# Revision 0x14: bits 0 and 1 move from the HI to the LO output of their ties,
# bit 2 from LO to HI
move_pin u_registers.u_revision_tie_0 HI LO
move_pin u_registers.u_revision_tie_1 HI LO
move_pin u_registers.u_revision_tie_2 LO HI

# Request fields without reset: each copy's reset pin leaves the APB domain's
# reset for the high tie of the spare cluster among them
connect_pin {u_registers.u_request_fields.copy_0\[0\]$_DFF_PP0_} RESET_B spare_registers_0_high
connect_pin {u_registers.u_request_fields.copy_0\[1\]$_DFF_PP0_} RESET_B spare_registers_0_high
connect_pin {u_registers.u_request_fields.copy_0\[2\]$_DFF_PP0_} RESET_B spare_registers_0_high
connect_pin {u_registers.u_request_fields.copy_0\[3\]$_DFF_PP0_} RESET_B spare_registers_0_high
connect_pin {u_registers.u_request_fields.copy_0\[4\]$_DFF_PP0_} RESET_B spare_registers_0_high
connect_pin {u_registers.u_request_fields.copy_0\[5\]$_DFF_PP0_} RESET_B spare_registers_0_high
connect_pin {u_registers.u_request_fields.copy_0\[6\]$_DFF_PP0_} RESET_B spare_registers_0_high
connect_pin {u_registers.u_request_fields.copy_1\[0\]$_DFF_PP0_} RESET_B spare_registers_0_high
connect_pin {u_registers.u_request_fields.copy_1\[1\]$_DFF_PP0_} RESET_B spare_registers_0_high
connect_pin {u_registers.u_request_fields.copy_1\[2\]$_DFF_PP0_} RESET_B spare_registers_0_high
connect_pin {u_registers.u_request_fields.copy_1\[3\]$_DFF_PP0_} RESET_B spare_registers_0_high
connect_pin {u_registers.u_request_fields.copy_1\[4\]$_DFF_PP0_} RESET_B spare_registers_0_high
connect_pin {u_registers.u_request_fields.copy_1\[5\]$_DFF_PP0_} RESET_B spare_registers_0_high
connect_pin {u_registers.u_request_fields.copy_1\[6\]$_DFF_PP0_} RESET_B spare_registers_0_high
connect_pin {u_registers.u_request_fields.copy_2\[0\]$_DFF_PP0_} RESET_B spare_registers_0_high
connect_pin {u_registers.u_request_fields.copy_2\[1\]$_DFF_PP0_} RESET_B spare_registers_0_high
connect_pin {u_registers.u_request_fields.copy_2\[2\]$_DFF_PP0_} RESET_B spare_registers_0_high
connect_pin {u_registers.u_request_fields.copy_2\[3\]$_DFF_PP0_} RESET_B spare_registers_0_high
connect_pin {u_registers.u_request_fields.copy_2\[4\]$_DFF_PP0_} RESET_B spare_registers_0_high
connect_pin {u_registers.u_request_fields.copy_2\[5\]$_DFF_PP0_} RESET_B spare_registers_0_high
connect_pin {u_registers.u_request_fields.copy_2\[6\]$_DFF_PP0_} RESET_B spare_registers_0_high

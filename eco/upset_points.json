[
  {"replaces": "u_line_registers.control[0]", "vote_of": ["u_line_registers.u_control.copy_0[0]", "u_line_registers.u_control.copy_1[0]", "u_line_registers.u_control.copy_2[0]"]},
  {"replaces": "u_line_registers.control[1]", "vote_of": ["u_line_registers.u_control.copy_0[1]", "u_line_registers.u_control.copy_1[1]", "u_line_registers.u_control.copy_2[1]"]},
  {"replaces": "u_registers.control_copy[0]", "vote_of": ["u_registers.u_control_copy.copy_0[0]", "u_registers.u_control_copy.copy_1[0]", "u_registers.u_control_copy.copy_2[0]"]},
  {"replaces": "u_registers.control_copy[1]", "vote_of": ["u_registers.u_control_copy.copy_0[1]", "u_registers.u_control_copy.copy_1[1]", "u_registers.u_control_copy.copy_2[1]"]},
  {"splits": "u_line_registers.u_apb_reset_sync.stage[1]", "vote_of": ["u_line_registers.u_apb_reset_sync.stage[1]", "u_line_registers.u_apb_reset_sync.stage_1[1]", "u_line_registers.u_apb_reset_sync.stage_2[1]"]},
  {"splits": "u_registers.u_line_reset_sync.stage[1]", "vote_of": ["u_registers.u_line_reset_sync.stage[1]", "u_registers.u_line_reset_sync.stage_1[1]", "u_registers.u_line_reset_sync.stage_2[1]"]},
  {"root_at": "u_line_registers.acknowledge/RESET_B"},
  {"root_at": "u_registers.request/RESET_B"}
]

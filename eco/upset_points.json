[
  {"replaces": "u_line_registers.control[0]", "vote_of": ["u_line_registers.u_control.copy_0[0]", "u_line_registers.u_control.copy_1[0]", "u_line_registers.u_control.copy_2[0]"]},
  {"replaces": "u_line_registers.control[1]", "vote_of": ["u_line_registers.u_control.copy_0[1]", "u_line_registers.u_control.copy_1[1]", "u_line_registers.u_control.copy_2[1]"]},
  {"replaces": "u_registers.control_copy[0]", "vote_of": ["u_registers.u_control_copy.copy_0[0]", "u_registers.u_control_copy.copy_1[0]", "u_registers.u_control_copy.copy_2[0]"]},
  {"replaces": "u_registers.control_copy[1]", "vote_of": ["u_registers.u_control_copy.copy_0[1]", "u_registers.u_control_copy.copy_1[1]", "u_registers.u_control_copy.copy_2[1]"]},
  {"replaces": "u_registers.request", "vote_of": ["u_registers.u_request_toggle.copy_0", "u_registers.u_request_toggle.copy_1", "u_registers.u_request_toggle.copy_2"]},
  {"replaces": "u_registers.request_address[0]", "vote_of": ["u_registers.u_request_fields.copy_0[3]", "u_registers.u_request_fields.copy_1[3]", "u_registers.u_request_fields.copy_2[3]"]},
  {"replaces": "u_registers.request_address[1]", "vote_of": ["u_registers.u_request_fields.copy_0[4]", "u_registers.u_request_fields.copy_1[4]", "u_registers.u_request_fields.copy_2[4]"]},
  {"replaces": "u_registers.request_address[2]", "vote_of": ["u_registers.u_request_fields.copy_0[5]", "u_registers.u_request_fields.copy_1[5]", "u_registers.u_request_fields.copy_2[5]"]},
  {"replaces": "u_registers.request_address[3]", "vote_of": ["u_registers.u_request_fields.copy_0[6]", "u_registers.u_request_fields.copy_1[6]", "u_registers.u_request_fields.copy_2[6]"]},
  {"replaces": "u_registers.request_write", "vote_of": ["u_registers.u_request_fields.copy_0[2]", "u_registers.u_request_fields.copy_1[2]", "u_registers.u_request_fields.copy_2[2]"]},
  {"replaces": "u_registers.request_data[0]", "vote_of": ["u_registers.u_request_fields.copy_0[0]", "u_registers.u_request_fields.copy_1[0]", "u_registers.u_request_fields.copy_2[0]"]},
  {"replaces": "u_registers.request_data[1]", "vote_of": ["u_registers.u_request_fields.copy_0[1]", "u_registers.u_request_fields.copy_1[1]", "u_registers.u_request_fields.copy_2[1]"]},
  {"replaces": "u_registers.line_wait", "vote_of": ["u_registers.u_transfer_state.copy_0[11]", "u_registers.u_transfer_state.copy_1[11]", "u_registers.u_transfer_state.copy_2[11]"]},
  {"replaces": "u_registers.wait_cycles[0]", "vote_of": ["u_registers.u_transfer_state.copy_0[3]", "u_registers.u_transfer_state.copy_1[3]", "u_registers.u_transfer_state.copy_2[3]"]},
  {"replaces": "u_registers.wait_cycles[1]", "vote_of": ["u_registers.u_transfer_state.copy_0[4]", "u_registers.u_transfer_state.copy_1[4]", "u_registers.u_transfer_state.copy_2[4]"]},
  {"replaces": "u_registers.wait_cycles[2]", "vote_of": ["u_registers.u_transfer_state.copy_0[5]", "u_registers.u_transfer_state.copy_1[5]", "u_registers.u_transfer_state.copy_2[5]"]},
  {"replaces": "u_registers.wait_cycles[3]", "vote_of": ["u_registers.u_transfer_state.copy_0[6]", "u_registers.u_transfer_state.copy_1[6]", "u_registers.u_transfer_state.copy_2[6]"]},
  {"replaces": "u_registers.wait_cycles[4]", "vote_of": ["u_registers.u_transfer_state.copy_0[7]", "u_registers.u_transfer_state.copy_1[7]", "u_registers.u_transfer_state.copy_2[7]"]},
  {"replaces": "u_registers.wait_cycles[5]", "vote_of": ["u_registers.u_transfer_state.copy_0[8]", "u_registers.u_transfer_state.copy_1[8]", "u_registers.u_transfer_state.copy_2[8]"]},
  {"replaces": "u_registers.wait_cycles[6]", "vote_of": ["u_registers.u_transfer_state.copy_0[9]", "u_registers.u_transfer_state.copy_1[9]", "u_registers.u_transfer_state.copy_2[9]"]},
  {"replaces": "u_registers.wait_cycles[7]", "vote_of": ["u_registers.u_transfer_state.copy_0[10]", "u_registers.u_transfer_state.copy_1[10]", "u_registers.u_transfer_state.copy_2[10]"]},
  {"replaces": "u_registers.user_in_flight", "vote_of": ["u_registers.u_transfer_state.copy_0[2]", "u_registers.u_transfer_state.copy_1[2]", "u_registers.u_transfer_state.copy_2[2]"]},
  {"replaces": "u_registers.resend_pending", "vote_of": ["u_registers.u_transfer_state.copy_0[1]", "u_registers.u_transfer_state.copy_1[1]", "u_registers.u_transfer_state.copy_2[1]"]},
  {"replaces": "u_registers.abandoned", "vote_of": ["u_registers.u_transfer_state.copy_0[0]", "u_registers.u_transfer_state.copy_1[0]", "u_registers.u_transfer_state.copy_2[0]"]},
  {"replaces": "u_registers.apb_pready", "vote_of": ["u_registers.u_answer.copy_0[1]", "u_registers.u_answer.copy_1[1]", "u_registers.u_answer.copy_2[1]"]},
  {"replaces": "u_registers.apb_pslverr", "vote_of": ["u_registers.u_answer.copy_0[0]", "u_registers.u_answer.copy_1[0]", "u_registers.u_answer.copy_2[0]"]},
  {"replaces": "u_line_registers.acknowledge", "vote_of": ["u_line_registers.u_acknowledge.copy_0", "u_line_registers.u_acknowledge.copy_1", "u_line_registers.u_acknowledge.copy_2"]},
  {"splits": "u_line_registers.u_apb_reset_sync.stage[1]", "vote_of": ["u_line_registers.u_apb_reset_sync.stage[1]", "u_line_registers.u_apb_reset_sync.stage_1[1]", "u_line_registers.u_apb_reset_sync.stage_2[1]"]},
  {"splits": "u_registers.u_line_reset_sync.stage[1]", "vote_of": ["u_registers.u_line_reset_sync.stage[1]", "u_registers.u_line_reset_sync.stage_1[1]", "u_registers.u_line_reset_sync.stage_2[1]"]},
  {"splits": "u_line_registers.u_request_sync.stage[2]", "vote_of": ["u_line_registers.u_request_sync.stage[2]", "u_line_registers.u_request_sync.stage_1[2]", "u_line_registers.u_request_sync.stage_2[2]"]},
  {"splits": "u_registers.u_acknowledge_sync.stage[2]", "vote_of": ["u_registers.u_acknowledge_sync.stage[2]", "u_registers.u_acknowledge_sync.stage_1[2]", "u_registers.u_acknowledge_sync.stage_2[2]"]},
  {"root_at": "u_line_registers.u_request_sync.stage[0]/RESET_B"},
  {"root_at": "u_registers.u_acknowledge_sync.stage[0]/RESET_B"}
]

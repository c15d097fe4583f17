[
  {"name": "u_line_registers.u_control", "copies": ["copy_0", "copy_1", "copy_2"], "bits": 2},
  {"name": "u_line_registers.u_acknowledge", "copies": ["copy_0", "copy_1", "copy_2"], "bits": 0},
  {"name": "u_registers.u_control_copy", "copies": ["copy_0", "copy_1", "copy_2"], "bits": 2},
  {"name": "u_registers.u_request_toggle", "copies": ["copy_0", "copy_1", "copy_2"], "bits": 0},
  {"name": "u_registers.u_request_fields", "copies": ["copy_0", "copy_1", "copy_2"], "bits": 7},
  {"name": "u_registers.u_transfer_state", "copies": ["copy_0", "copy_1", "copy_2"], "bits": 12},
  {"name": "u_registers.u_answer", "copies": ["copy_0", "copy_1", "copy_2"], "bits": 2},
  {"name": "u_line_reset", "copies": ["stage", "stage_1", "stage_2"], "bits": 2},
  {"name": "u_apb_reset", "copies": ["stage", "stage_1", "stage_2"], "bits": 2},
  {"name": "u_line_registers.u_apb_reset_sync", "copies": ["stage", "stage_1", "stage_2"], "bits": 2},
  {"name": "u_registers.u_line_reset_sync", "copies": ["stage", "stage_1", "stage_2"], "bits": 2},
  {"name": "u_line_registers.u_request_sync", "copies": ["stage", "stage_1", "stage_2"], "bits": 3},
  {"name": "u_registers.u_acknowledge_sync", "copies": ["stage", "stage_1", "stage_2"], "bits": 3}
]

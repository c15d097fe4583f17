[
  {"name": "u_line_registers.u_control", "copies": ["copy_0", "copy_1", "copy_2"], "bits": 2},
  {"name": "u_registers.u_control_copy", "copies": ["copy_0", "copy_1", "copy_2"], "bits": 2},
  {"name": "u_line_reset", "copies": ["stage", "stage_1", "stage_2"], "bits": 2},
  {"name": "u_apb_reset", "copies": ["stage", "stage_1", "stage_2"], "bits": 2},
  {"name": "u_line_registers.u_apb_reset_sync", "copies": ["stage", "stage_1", "stage_2"], "bits": 2},
  {"name": "u_registers.u_line_reset_sync", "copies": ["stage", "stage_1", "stage_2"], "bits": 2}
]

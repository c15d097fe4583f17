{
  "top": "fec_decoder",
  "files": [
    "rtl/fec_gf_pkg.sv",
    "rtl/fec_clock_gate.sv",
    "rtl/fec_sync_2ff.sv",
    "rtl/fec_sync_3ff.sv",
    "rtl/fec_reset_sync.sv",
    "rtl/fec_voted_register.sv",
    "rtl/fec_sram_2p.sv",
    "rtl/fec_pipe_delay.sv",
    "rtl/fec_syndrome.sv",
    "rtl/fec_solver.sv",
    "rtl/fec_chien.sv",
    "rtl/fec_bch_decoder.sv",
    "rtl/fec_inner_fifo.sv",
    "rtl/fec_row_tags.sv",
    "rtl/fec_port0_arbiter.sv",
    "rtl/fec_engine.sv",
    "rtl/fec_marker_search.sv",
    "rtl/fec_descrambler.sv",
    "rtl/fec_input_stage.sv",
    "rtl/fec_delay_lines.sv",
    "rtl/fec_output_stage.sv",
    "rtl/fec_line_registers.sv",
    "rtl/fec_apb_registers.sv",
    "rtl/fec_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_line", "period_ns": 12.8, "target_ns": 12.8},
    {"port": "clk_apb", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_line_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_apb_n", "active": "low", "sync": false}],
  "bench": {
    "top": "fec_decoder_tb",
    "files": ["tb/fec_decoder_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=heavy",
      "+test=lock",
      "+test=nocorrect +test_mode=1",
      "+test=port0",
      "+test=port0_deadline",
      "+test=port0_engines",
      "+test=reset_line +verilator+rand+reset+2 +verilator+seed+61",
      "+test=reset_apb +verilator+rand+reset+2 +verilator+seed+62",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+63",
      "+test=apb_meet",
      "+test=clock_stop"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_line_words_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

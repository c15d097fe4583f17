# Antequera-FEC braided BCH-BCH decoder, flat block, long-life grade on sky130hd.
# The specification's limits. Implementation paths and lists belong in signoff/fec_decoder.toml.

kind = "block"
kit = "sky130hd"
cells = 76000                      # ceiling: twice the planned 38,000 standard cells

[limits]
ir_drop_pct = 2.5                  # static drop per rail

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0   # per SRAM, an estimate for IR analysis

[timing]
max_slew_ns = 0.9                  # data nets; clock nets are held to 0.45 ns in the SDC

# Corners: setup at ss 1.60 V 100 C (with the aging derate in the SDC), hold at ss and ff unaged.
[[corner]]
name = "ss_100C_1v60"
role = "slow"
[[corner]]
name = "tt_025C_1v80"
role = "typical"
[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# Clocks. Line clock from the CDR (line rate / 32); APB clock asynchronous to it; scan shift at 25 MHz.
[[timing.clock]]
name = "clk_line"
modes = ["func"]
period_ns = 12.8
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# Port budgets. Deserializer bus and its slip/lock outputs (west), decoded output (east), APB (south).
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 5.8]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Any other port in functional mode (scan ports) gets half the line period.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Scan shift: the tester takes half the 40 ns shift period on every port.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Drivers and loads at the block boundary, every mode.
[[timing.port]]
name = "clk_*"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

# Sustained workload: one line word per cycle, no stalls.
[[goal]]
figure = "bench_line_words_per_kcycle"
min = 1000

# Outline fixed at RTL freeze: 2878.85 x 2056.32 um, 1.4:1, long side east-west,
# from 46% utilization of cells and SRAMs over the core.
[[goal]]
figure = "die_area_um2"
min = 5919300
max = 5920400

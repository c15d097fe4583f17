#!/usr/bin/env python3
"""Check in a short four-state simulation of the final netlist that no control output is unknown after reset."""

import argparse
import os
import random
import sys

import gate_sim

LINE_CONTROLS = ["rx_slip", "rx_lock", "dec_valid", "dec_sof"]
APB_CONTROLS = ["apb_pready", "apb_pslverr"]
RESET_LINE_CYCLES = 20
RUN_LINE_CYCLES = 3000
ID_VALUE = 0x46454314
CONTROL_RESET = 0x1

BENCH = """`timescale 1ns/1ps
module four_state_tb;
  reg clk_line = 1'b0;
  reg clk_apb = 1'b0;
  reg rst_line_n = 1'b0;
  reg rst_apb_n = 1'b0;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [15:0] scan_in = 16'h0;
  reg [31:0] rx_data = 32'h0;
  reg [11:0] apb_paddr = 12'h0;
  reg apb_psel = 1'b0;
  reg apb_penable = 1'b0;
  reg apb_pwrite = 1'b0;
  reg [31:0] apb_pwdata = 32'h0;
  wire [15:0] scan_out;
  wire rx_slip;
  wire rx_lock;
  wire [31:0] dec_data;
  wire dec_valid;
  wire dec_sof;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  fec_decoder dut (
{connections}
  );
{quiet}

  always #6.4 clk_line = ~clk_line;
  always #10 clk_apb = ~clk_apb;

  integer line_unknown = 0;
  integer apb_unknown = 0;
  integer read_faults = 0;
  reg checking = 1'b0;
  reg [31:0] word;
  integer seed = {seed};

  // Known data on the line bus every cycle
  always @(negedge clk_line) begin
    rx_data <= $random(seed);
  end

  always @(negedge clk_line) begin
    if (checking && ^{{{line_controls}}} === 1'bx) begin
      line_unknown = line_unknown + 1;
      if (line_unknown <= 5) begin
        $display("UNKNOWN line control at %0t: {line_format}", $time, {line_controls});
      end
    end
  end

  always @(negedge clk_apb) begin
    if (checking && ^{{{apb_controls}}} === 1'bx) begin
      apb_unknown = apb_unknown + 1;
      if (apb_unknown <= 5) begin
        $display("UNKNOWN APB control at %0t: {apb_format}", $time, {apb_controls});
      end
    end
  end

  task apb_read(input [11:0] address, output [31:0] data);
    integer waited;
    begin
      @(posedge clk_apb);
      apb_paddr <= address;
      apb_pwrite <= 1'b0;
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      @(posedge clk_apb);
      apb_penable <= 1'b1;
      waited = 0;
      @(posedge clk_apb);
      while (apb_pready !== 1'b1 && waited < 400) begin
        waited = waited + 1;
        @(posedge clk_apb);
      end
      data = apb_prdata;
      if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
        read_faults = read_faults + 1;
        $display("APB read of %h ended with pready %b pslverr %b", address, apb_pready, apb_pslverr);
      end
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end
  endtask

  initial begin
    repeat ({reset_cycles}) @(posedge clk_line);
    checking = 1'b1;
    @(negedge clk_apb);
    rst_apb_n = 1'b1;
    @(negedge clk_line);
    rst_line_n = 1'b1;
    repeat (20) @(posedge clk_line);
    apb_read(12'h000, word);
    if (word !== 32'h{id_value:08x}) begin
      read_faults = read_faults + 1;
      $display("ID read %h, expected {id_value:08x}", word);
    end
    apb_read(12'h004, word);
    if (word !== 32'h{control_reset:08x}) begin
      read_faults = read_faults + 1;
      $display("CONTROL read %h, expected {control_reset:08x}", word);
    end
    repeat ({run_cycles}) @(posedge clk_line);
    $display("RESULT line controls unknown in %0d cycles, APB controls unknown in %0d cycles, %0d read faults",
             line_unknown, apb_unknown, read_faults);
    if (line_unknown == 0 && apb_unknown == 0 && read_faults == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL");
    end
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="fec_decoder")
    parser.add_argument("--simulator", required=True, help="command with {filelist} and {top}")
    parser.add_argument("--work", required=True, help="work folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", help="report file")
    parser.add_argument("--id", type=lambda text: int(text, 16), default=ID_VALUE,
                        help="ID that the netlist reads, in hex (release 1.1 netlists read 46454301)")
    args = parser.parse_args()

    try:
        ports, _, instances = gate_sim.read_netlist(args.netlist, args.top)
    except (gate_sim.NetlistError, OSError) as error:
        sys.exit("four_state_sim: %s" % error)
    missing = [name for name in LINE_CONTROLS + APB_CONTROLS if name not in ports]
    if missing:
        sys.exit("four_state_sim: the netlist has no port %s" % ", ".join(missing))

    bench = BENCH.format(
        connections=gate_sim.port_connections(ports),
        quiet="\n".join(gate_sim.sram_quiet(instances, "dut")),
        line_controls=", ".join(LINE_CONTROLS), apb_controls=", ".join(APB_CONTROLS),
        line_format=" ".join("%s %%b" % name for name in LINE_CONTROLS),
        apb_format=" ".join("%s %%b" % name for name in APB_CONTROLS),
        seed=random.Random(args.seed).randrange(1, 1 << 30), reset_cycles=RESET_LINE_CYCLES,
        run_cycles=RUN_LINE_CYCLES, id_value=args.id, control_reset=CONTROL_RESET)
    os.makedirs(args.work, exist_ok=True)
    bench_path = os.path.join(args.work, "four_state_tb.sv")
    with open(bench_path, "w") as out:
        out.write(bench)

    try:
        status, output = gate_sim.run(args.simulator, args.work, args.netlist, bench_path, "four_state_tb")
    except gate_sim.NetlistError as error:
        sys.exit("four_state_sim: %s" % error)
    results = [line for line in output.splitlines()
               if line.startswith(("UNKNOWN", "RESULT", "FOUR STATE", "APB read", "ID read", "CONTROL read"))]
    passed = status == 0 and "FOUR STATE PASS" in results

    lines = ["Four-state simulation of the final netlist: both resets low for %d line cycles, "
             "then %d line cycles with random line data and reads of ID and CONTROL"
             % (RESET_LINE_CYCLES, RUN_LINE_CYCLES)]
    lines.append("checked from the end of the minimum reset length on: %s" % " ".join(LINE_CONTROLS + APB_CONTROLS))
    lines += results
    if status != 0:
        lines.append("simulator exit %d; see %s/simulation.log" % (status, args.work))
    lines.append("PASS" if passed else "FAIL")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    print(text, end="")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()

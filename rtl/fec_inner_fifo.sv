// Inner FIFO: circular register file of 20 words, one clock gate per entry
module fec_inner_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic [31:0] write_word,
  output logic [31:0] read_word
);

  localparam int DEPTH = 20;

  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [31:0] entry [DEPTH];
  logic [31:0] read_low;
  logic [31:0] read_high;

  // One word in every cycle. The entry read in cycle t was written at the end
  // of cycle t - 19, and is overwritten one cycle after it is read.
  // The read pointer follows the write pointer in every cycle, so an upset of
  // either changes the delay only until the entries written since have been read.
  logic [4:0] next_write_pointer;

  assign next_write_pointer = (write_pointer == 5'(DEPTH - 1)) ? 5'd0 : write_pointer + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd1;
    end else begin
      write_pointer <= next_write_pointer;
      read_pointer <= (next_write_pointer == 5'(DEPTH - 1)) ? 5'd0 : next_write_pointer + 5'd1;
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
    logic        gated_clk;
    logic [31:0] stored_word;

    fec_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_pointer == 5'(index)),
      .test_enable (scan_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_word <= write_word;
    end

    assign entry[index] = stored_word;
  end

  // Entries 16 to 19 come from a small mux beside the 16-entry one
  assign read_low = entry[{1'b0, read_pointer[3:0]}];
  assign read_high = entry[5'd16 + {3'd0, read_pointer[1:0]}];
  assign read_word = (read_pointer[4] && read_pointer[3:2] == 2'd0) ? read_high : read_low;

endmodule

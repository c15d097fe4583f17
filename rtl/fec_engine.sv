// One decoding iteration: the inner decode of every channel row, then the outer
// decode of every data row, on a window of 64 channel rows held in two SRAMs
// (bank 0 even positions, bank 1 odd ones, address {row, position[3:1]}).
// Words go into the inner decoder and a 20-word FIFO and are written into the
// window once, corrected. Port 1 reads the outer codewords and the outgoing
// words, and port 0 carries the inner writes, undo writes and outer commits.
//
// Every cycle is derived from the row and position on in_*, and every port
// operation is decided one cycle ahead and registered at the macro pins. With
// e the cycle in which the engine receives word (j, p), e13 = e(j, 13),
// E = e(r + 28, 13) for data row r, and L = MASK_LATENCY:
//
//   e                 word into the inner decoder and the FIFO
//   e + L             inner mask out of the decoder
//   e + 19            mask delayed to meet the FIFO read, write registers loaded
//   e + 20            inner write of (j, p), port 0, bank p[0]
//   e13 + L + 1       inner result, delayed to e13 + 19
//   e13 + 21          undo writes of a failed row may issue, inner count out
//   e13 + 24          last undo write at the latest
//   e(r + 28, c)      outer read of position c of data row r, port 1, bank c[0]
//   e(r + 28, c) + 2  read data at the capture flops
//   e(r + 28, c) + 22 - L   word into the outer decoder
//   E + 23            outer result
//   E + 24            codeword queued, its first commit read may issue
//   e(j + 32, p) - 3  outgoing read of (j, p), port 1, bank p[0]
//   e(j + 32, p)      word (j, p) on out_*
module fec_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        flush,
  input  logic        correct_enable,
  input  logic [31:0] in_word,
  input  logic [3:0]  in_position,
  input  logic [5:0]  in_row,
  input  logic        in_valid,
  output logic [31:0] out_word,
  output logic [3:0]  out_position,
  output logic [5:0]  out_row,
  output logic        out_valid,
  output logic [2:0]  corrected_increment,
  output logic [2:0]  outer_corrected_increment,
  output logic        dropped_commit
);

  // Both decoders are fed so that their masks come out in the same cycles
  // whatever the decoder latency, which is checked against its output below
  localparam int MASK_LATENCY = fec_gf_pkg::MASK_LATENCY;
  localparam int OUTER_DELAY = 22 - MASK_LATENCY;

  // Position p - steps, with the number of rows it goes back
  function automatic logic [3:0] position_back(logic [3:0] position, int steps);
    return 4'((int'(position) + 28 - steps) % 14);
  endfunction

  function automatic logic [5:0] rows_back(logic [3:0] position, int steps);
    return 6'((steps + 13 - int'(position)) / 14);
  endfunction

  logic        last_position;
  logic [32:0] row_tags;
  logic [32:0] live_tags;

  // Row tags
  fec_row_tags u_row_tags (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .flush       (flush),
    .row_start   (in_position == 4'd0),
    .row_valid   (in_valid),
    .tags        (row_tags)
  );

  // Tags as they stand after a flush in this cycle. In the cycle of position
  // 0 the new row is not shifted in yet, so bit k is the row k + 1 rows back.
  assign live_tags = flush ? '0 : row_tags;
  assign last_position = in_position == 4'd13;

  // Inner decoder
  logic [31:0] inner_mask;
  logic [3:0]  inner_mask_position;
  logic        inner_mask_valid;
  logic        decoder_result_valid;
  logic        decoder_success;
  logic [1:0]  decoder_count;
  logic        inner_result_valid;
  logic        inner_success;
  logic [1:0]  inner_count;

  /* verilator lint_off PINCONNECTEMPTY */
  fec_bch_decoder u_inner_decoder (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_word          (in_word),
    .in_position      (in_position),
    .in_active        (1'b1),
    .in_enable        (in_valid && correct_enable),
    .flush            (flush),
    .out_mask         (inner_mask),
    .out_position     (inner_mask_position),
    .out_mask_valid   (inner_mask_valid),
    .out_result_valid (decoder_result_valid),
    .out_success      (decoder_success),
    .out_count        (decoder_count),
    .out_marked_words ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Inner result delayed to e13 + 19
  if (MASK_LATENCY < 18) begin : gen_result_delay
    fec_pipe_delay #(
      .WIDTH  (3),
      .STAGES (18 - MASK_LATENCY)
    ) u_result_delay (
      .clk       (clk),
      .rst_n     (rst_n),
      .clear     (flush),
      .in_valid  (decoder_result_valid),
      .in_data   ({decoder_success, decoder_count}),
      .out_valid (inner_result_valid),
      .out_data  ({inner_success, inner_count})
    );
  end else begin : gen_result_direct
    assign inner_result_valid = decoder_result_valid;
    assign {inner_success, inner_count} = {decoder_success, decoder_count};
  end

  // Inner FIFO and mask delay
  logic [31:0] fifo_word;
  logic [31:0] delayed_mask;
  logic        delayed_mask_valid;

  fec_inner_fifo u_inner_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .write_word  (in_word),
    .read_word   (fifo_word)
  );

  fec_pipe_delay #(
    .WIDTH  (32),
    .STAGES (19 - MASK_LATENCY)
  ) u_mask_delay (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (flush),
    .in_valid  (inner_mask_valid),
    .in_data   (inner_mask),
    .out_valid (delayed_mask_valid),
    .out_data  (delayed_mask)
  );

  // Inner write of the next cycle, for the word received 19 cycles ago
  logic [3:0]  write_position;
  logic [5:0]  write_row;
  logic        write_valid;
  logic [31:0] write_mask;
  logic        write_bank;
  logic        write_row_start;

  // The write position is the input position less 5, modulo 14, so its bank
  // is the other parity and it is 0 when the input is at position 5. Both are
  // taken from the input directly, because they steer the whole port-0
  // decision.
  assign write_position = position_back(in_position, 19);
  assign write_bank = !in_position[0];
  assign write_row_start = in_position == 4'd5;
  assign write_row = in_row - rows_back(in_position, 19);
  assign write_valid = (in_position >= 4'd1 && in_position <= 4'd4) ? live_tags[2] : live_tags[1];
  assign write_mask = delayed_mask_valid ? delayed_mask : '0;

  // Outer read of the next cycle: position c of data row r from channel row
  // r + 2c. Position 0 starts a codeword, decoded only when all 14 of its
  // channel rows are valid.
  logic        outer_codeword_enable;
  logic        outer_read_enable;
  logic [3:0]  outer_read_position;
  logic [5:0]  outer_read_row;
  logic        outer_rows_valid;

  always_comb begin
    outer_rows_valid = correct_enable;
    for (int c = 0; c < 14; c++) begin
      outer_rows_valid = outer_rows_valid && live_tags[27 - 2 * c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outer_codeword_enable <= 1'b0;
    end else if (flush) begin
      outer_codeword_enable <= 1'b0;
    end else if (last_position) begin
      outer_codeword_enable <= outer_rows_valid;
    end
  end

  assign outer_read_position = last_position ? 4'd0 : in_position + 4'd1;
  assign outer_read_row = last_position ? in_row - 6'd27 : in_row - 6'd26 + {1'b0, in_position, 1'b0};
  assign outer_read_enable = last_position ? outer_rows_valid : outer_codeword_enable && !flush;

  // Outgoing read of the next cycle: the word four positions ahead of the
  // input, 32 rows back
  logic [3:0] outgoing_position;
  logic [5:0] outgoing_row;
  logic       outgoing_enable;

  assign outgoing_position = (in_position < 4'd10) ? in_position + 4'd4 : in_position - 4'd10;
  assign outgoing_row = (in_position < 4'd10) ? in_row - 6'd32 : in_row - 6'd31;
  assign outgoing_enable = (in_position == 4'd0 || in_position >= 4'd10) ? live_tags[31] : live_tags[32];

  // Port 1 of both banks. The outer read takes the bank of the next input
  // position and the outgoing read the other one.
  logic [1:0]      port1_enable;
  logic [1:0][8:0] port1_address;
  logic            outgoing_bank;

  assign outgoing_bank = in_position[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port1_enable <= '0;
      port1_address <= '0;
    end else begin
      port1_enable[outgoing_bank] <= outgoing_enable;
      port1_address[outgoing_bank] <= {outgoing_row, outgoing_position[3:1]};
      port1_enable[!outgoing_bank] <= outer_read_enable;
      port1_address[!outgoing_bank] <= {outer_read_row, outer_read_position[3:1]};
    end
  end

  // Port 0
  logic [1:0]       port0_enable;
  logic [1:0]       port0_write;
  logic [1:0][8:0]  port0_address;
  logic [1:0][31:0] port0_write_data;
  logic [1:0][31:0] port0_read_data;
  logic [1:0][31:0] port1_read_data;
  logic [31:0]      outer_mask;
  logic [3:0]       outer_mask_position;
  logic             outer_mask_valid;
  logic             outer_result_valid;
  logic             outer_success;
  logic [1:0]       outer_count;
  logic [5:0]       outer_mask_row;
  logic             undo_pending;
  logic [5:0]       undo_row;

  // The mask of position c of data row r comes out in cycle e(r + 28, c) + 22,
  // with input row r + 29 for c up to 5 and r + 30 after.
  assign outer_mask_row = (in_position >= 4'd8) ? in_row - 6'd29 : in_row - 6'd30;

  fec_port0_arbiter u_port0_arbiter (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .flush                     (flush),
    .write_valid               (write_valid),
    .write_row                 (write_row),
    .write_position            (write_position),
    .write_bank                (write_bank),
    .write_row_start           (write_row_start),
    .write_word                (fifo_word),
    .write_mask                (write_mask),
    .inner_result_valid        (inner_result_valid),
    .inner_success             (inner_success),
    .inner_count               (inner_count),
    .outer_mask_valid          (outer_mask_valid),
    .outer_mask_position       (outer_mask_position),
    .outer_mask                (outer_mask),
    .outer_mask_row            (outer_mask_row),
    .outer_result_valid        (outer_result_valid),
    .outer_success             (outer_success),
    .outer_count               (outer_count),
    .outgoing_row              (outgoing_row),
    .outgoing_position         (outgoing_position),
    .port0_enable              (port0_enable),
    .port0_write               (port0_write),
    .port0_address             (port0_address),
    .port0_write_data          (port0_write_data),
    .port0_read_data           (port0_read_data),
    .corrected_increment       (corrected_increment),
    .outer_corrected_increment (outer_corrected_increment),
    .dropped_commit            (dropped_commit),
    .undo_pending              (undo_pending),
    .undo_row                  (undo_row)
  );

  // Window banks
  fec_sram_2p u_bank0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .port0_enable     (port0_enable[0]),
    .port0_write      (port0_write[0]),
    .port0_address    (port0_address[0]),
    .port0_write_data (port0_write_data[0]),
    .port0_read_data  (port0_read_data[0]),
    .port1_enable     (port1_enable[0]),
    .port1_address    (port1_address[0]),
    .port1_read_data  (port1_read_data[0])
  );

  fec_sram_2p u_bank1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .port0_enable     (port0_enable[1]),
    .port0_write      (port0_write[1]),
    .port0_address    (port0_address[1]),
    .port0_write_data (port0_write_data[1]),
    .port0_read_data  (port0_read_data[1]),
    .port1_enable     (port1_enable[1]),
    .port1_address    (port1_address[1]),
    .port1_read_data  (port1_read_data[1])
  );

  // Port 1 read pipelines: issue, macro access, capture
  logic [2:0] outer_read_stage_valid;
  logic [2:0] outer_read_stage_bank;
  logic [2:0] outgoing_stage_valid;
  logic [2:0] outgoing_stage_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outer_read_stage_valid <= '0;
      outer_read_stage_bank <= '0;
      outgoing_stage_valid <= '0;
      outgoing_stage_bank <= '0;
    end else if (flush) begin
      outer_read_stage_valid <= '0;
      outgoing_stage_valid <= '0;
    end else begin
      outer_read_stage_valid <= {outer_read_stage_valid[1:0], outer_read_enable};
      outer_read_stage_bank <= {outer_read_stage_bank[1:0], outer_read_position[0]};
      outgoing_stage_valid <= {outgoing_stage_valid[1:0], outgoing_enable};
      outgoing_stage_bank <= {outgoing_stage_bank[1:0], outgoing_bank};
    end
  end

  // Outer decoder, fed so that its result comes out in cycle E + 23
  logic        outer_word_enable;
  logic [31:0] outer_word;
  logic [3:0]  outer_word_position;

  fec_pipe_delay #(
    .WIDTH  (32),
    .STAGES (OUTER_DELAY - 2)
  ) u_outer_delay (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (flush),
    .in_valid  (outer_read_stage_valid[2]),
    .in_data   (port1_read_data[outer_read_stage_bank[2]]),
    .out_valid (outer_word_enable),
    .out_data  (outer_word)
  );

  assign outer_word_position = position_back(in_position, OUTER_DELAY);

  /* verilator lint_off PINCONNECTEMPTY */
  fec_bch_decoder u_outer_decoder (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_word          (outer_word),
    .in_position      (outer_word_position),
    .in_active        (1'b1),
    .in_enable        (outer_word_enable),
    .flush            (flush),
    .out_mask         (outer_mask),
    .out_position     (outer_mask_position),
    .out_mask_valid   (outer_mask_valid),
    .out_result_valid (outer_result_valid),
    .out_success      (outer_success),
    .out_count        (outer_count),
    .out_marked_words ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Outgoing words. The window keeps no labels, so they are taken from the
  // input, which carries row j + 32 at the same position.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_word <= '0;
      out_position <= '0;
      out_row <= '0;
      out_valid <= 1'b0;
    end else begin
      out_position <= last_position ? 4'd0 : in_position + 4'd1;
      out_row <= last_position ? in_row - 6'd31 : in_row - 6'd32;
      out_valid <= outgoing_stage_valid[2] && !flush;
      out_word <= (outgoing_stage_valid[2] && !flush) ? port1_read_data[outgoing_stage_bank[2]] : '0;
    end
  end

  // Decoder latency as assumed above. The checks wait for rst_n, because a
  // start state that is only cleared at the first clock edge would otherwise
  // be checked at that edge. They skip the flush cycle, because the flush drops
  // the mask and result still held there while HUNT may already have given
  // the input a new alignment.
  always_ff @(posedge clk) begin
    if (rst_n && !flush && inner_mask_valid) begin
      assert (inner_mask_position == position_back(in_position, MASK_LATENCY))
      else $error("fec_engine: inner mask of position %0d arrived with input position %0d", inner_mask_position, in_position);
    end
    if (rst_n && !flush && outer_result_valid) begin
      assert (in_position == 4'd8)
      else $error("fec_engine: outer result arrived with input position %0d", in_position);
    end
  end

  // Inner writes and undo writes of a row come before its first outer read
  always_ff @(posedge clk) begin
    if (rst_n && outer_read_enable) begin
      assert (!write_valid || (write_row - outer_read_row) inside {[6'd1 : 6'd32]})
      else $error("fec_engine: outer read of row %0d before its inner writes", outer_read_row);
      assert (!(undo_pending && undo_row == outer_read_row))
      else $error("fec_engine: outer read of row %0d with undo writes queued", outer_read_row);
    end
  end

endmodule

// Braided BCH-BCH FEC decoder, block top
module fec_decoder #(
  parameter int ENGINES = 3
) (
  // Line side
  input  logic        clk_line,
  input  logic        rst_line_n,
  input  logic [31:0] rx_data,
  output logic        rx_slip,
  output logic        rx_lock,
  output logic [31:0] dec_data,
  output logic        dec_valid,
  output logic        dec_sof,

  // APB
  input  logic        clk_apb,
  input  logic        rst_apb_n,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan insertion connects the chains; the RTL leaves the inputs open.
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // Resets. The three synchronizer outputs of each domain also reach the other
  // domain's register block, which synchronizes each again, votes, and uses the
  // result only as a synchronous clear.
  /* verilator lint_off SYNCASYNCNET */
  logic line_reset_n;
  logic apb_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic [2:0] line_reset_copy_n;
  logic [2:0] apb_reset_copy_n;

  fec_reset_sync u_line_reset (
    .clk         (clk_line),
    .rst_async_n (rst_line_n),
    .test_mode   (test_mode),
    .rst_sync_n  (line_reset_n),
    .rst_copy_n  (line_reset_copy_n)
  );

  fec_reset_sync u_apb_reset (
    .clk         (clk_apb),
    .rst_async_n (rst_apb_n),
    .test_mode   (test_mode),
    .rst_sync_n  (apb_reset_n),
    .rst_copy_n  (apb_reset_copy_n)
  );

  // Stream: index 0 from the input stage, index k + 1 from engine k
  logic [31:0] stream_word     [ENGINES + 1];
  logic [3:0]  stream_position [ENGINES + 1];
  logic [5:0]  stream_row      [ENGINES + 1];
  logic        stream_valid    [ENGINES + 1];

  logic        flush;
  logic        lock_loss;
  logic        marker_error;
  logic [1:0]  lock_state;
  logic [4:0]  alignment_offset;
  logic        correct_enable;
  logic        hunt_request;

  // Input stage
  fec_input_stage u_input (
    .clk          (clk_line),
    .rst_n        (line_reset_n),
    .rx_data      (rx_data),
    .hunt_request (hunt_request),
    .out_word     (stream_word[0]),
    .out_position (stream_position[0]),
    .out_row      (stream_row[0]),
    .out_valid    (stream_valid[0]),
    .flush        (flush),
    .rx_slip      (rx_slip),
    .rx_lock      (rx_lock),
    .lock_loss    (lock_loss),
    .marker_error (marker_error),
    .state        (lock_state),
    .offset       (alignment_offset)
  );

  // Iteration engines
  logic [ENGINES-1:0][2:0] corrected_increment;
  logic [ENGINES-1:0][2:0] outer_corrected_increment;
  logic [ENGINES-1:0]      dropped_commit;

  for (genvar k = 0; k < ENGINES; k++) begin : gen_engine
    fec_engine u_engine (
      .clk                       (clk_line),
      .rst_n                     (line_reset_n),
      .scan_enable               (scan_en),
      .flush                     (flush),
      .correct_enable            (correct_enable),
      .in_word                   (stream_word[k]),
      .in_position               (stream_position[k]),
      .in_row                    (stream_row[k]),
      .in_valid                  (stream_valid[k]),
      .out_word                  (stream_word[k + 1]),
      .out_position              (stream_position[k + 1]),
      .out_row                   (stream_row[k + 1]),
      .out_valid                 (stream_valid[k + 1]),
      .corrected_increment       (corrected_increment[k]),
      .outer_corrected_increment (outer_corrected_increment[k]),
      .dropped_commit            (dropped_commit[k])
    );
  end

  // Interleaver delay lines
  logic [31:0] data_word;
  logic [3:0]  data_position;
  logic [5:0]  data_row;
  logic        data_valid;

  fec_delay_lines u_delay_lines (
    .clk          (clk_line),
    .rst_n        (line_reset_n),
    .scan_enable  (scan_en),
    .flush        (flush),
    .in_word      (stream_word[ENGINES]),
    .in_position  (stream_position[ENGINES]),
    .in_row       (stream_row[ENGINES]),
    .in_valid     (stream_valid[ENGINES]),
    .out_word     (data_word),
    .out_position (data_position),
    .out_row      (data_row),
    .out_valid    (data_valid)
  );

  // Output stage
  logic failed_codeword;

  fec_output_stage u_output (
    .clk             (clk_line),
    .rst_n           (line_reset_n),
    .flush           (flush),
    .in_word         (data_word),
    .in_position     (data_position),
    .in_row          (data_row),
    .in_valid        (data_valid),
    .dec_data        (dec_data),
    .dec_valid       (dec_valid),
    .dec_sof         (dec_sof),
    .failed_codeword (failed_codeword)
  );

  // Register blocks and their handshake
  logic [2:0]  request;
  logic [20:0] request_fields;
  logic [2:0]  acknowledge;
  logic [31:0] hold_data;

  fec_line_registers #(
    .ENGINES (ENGINES)
  ) u_line_registers (
    .clk                       (clk_line),
    .rst_n                     (line_reset_n),
    .scan_enable               (scan_en),
    .apb_reset_copy_n          (apb_reset_copy_n),
    .request                   (request),
    .request_fields            (request_fields),
    .acknowledge               (acknowledge),
    .hold_data                 (hold_data),
    .correct_enable            (correct_enable),
    .hunt_request              (hunt_request),
    .corrected_increment       (corrected_increment),
    .outer_corrected_increment (outer_corrected_increment),
    .dropped_commit            (dropped_commit),
    .failed_codeword           (failed_codeword),
    .lock_loss                 (lock_loss),
    .marker_error              (marker_error),
    .lock_state                (lock_state),
    .alignment_offset          (alignment_offset),
    .row_valid                 (stream_valid[0]),
    .flush                     (flush)
  );

  fec_apb_registers #(
    .ENGINES (ENGINES)
  ) u_registers (
    .clk               (clk_apb),
    .rst_n             (apb_reset_n),
    .line_reset_copy_n (line_reset_copy_n),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .request           (request),
    .request_fields    (request_fields),
    .acknowledge       (acknowledge),
    .hold_data         (hold_data)
  );

  assign scan_out = 16'h0000;

endmodule

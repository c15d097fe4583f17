// Unit test of the input stage: frame search at every offset, lock rules,
// descrambling, and the cycle of every output against a window-by-window model
`timescale 1ns / 1ps

module fec_input_stage_tb;

  localparam logic [31:0] MARKER = 32'h1ACF_FC1D;
  localparam int HUNT = 0;
  localparam int VERIFY = 1;
  localparam int LOCK = 2;
  localparam int FRAMES = 64;
  localparam int HISTORY = 16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] rx_data = '0;
  logic        hunt_request = 1'b0;
  logic [31:0] out_word;
  logic [3:0]  out_position;
  logic [5:0]  out_row;
  logic        out_valid;
  logic        flush;
  logic        rx_slip;
  logic        rx_lock;
  logic        lock_loss;
  logic        marker_error;
  logic [1:0]  state;
  logic [4:0]  offset;

  always #5 clk = !clk;

  fec_input_stage dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .rx_data      (rx_data),
    .hunt_request (hunt_request),
    .out_word     (out_word),
    .out_position (out_position),
    .out_row      (out_row),
    .out_valid    (out_valid),
    .flush        (flush),
    .rx_slip      (rx_slip),
    .rx_lock      (rx_lock),
    .lock_loss    (lock_loss),
    .marker_error (marker_error),
    .state        (state),
    .offset       (offset)
  );

  // Scrambler words from the Python reference
  logic [31:0] prbs_words [223];
  string       prbs_file;

  initial begin
    if (!$value$plusargs("prbs=%s", prbs_file)) begin
      prbs_file = "tests/cases/unit_input/prbs_words.hex";
    end
    $readmemh(prbs_file, prbs_words);
  end

  // Line stream of the current test
  int          line_offset;
  int          frame_start;
  int          false_marker_at;
  logic [31:0] marker_flips [FRAMES];
  int          hunt_from;
  int          hunt_until;

  function automatic logic [31:0] payload(int k);
    logic [31:0] x;
    x = 32'(k) * 32'h9E37_79B1;
    return x ^ (x >> 15) ^ 32'h5A5A_0000;
  endfunction

  function automatic int frame_word(int k);
    return ((k - frame_start) % 224 + 224) % 224;
  endfunction

  function automatic int frame_number(int k);
    return k < frame_start ? -1 : (k - frame_start) / 224;
  endfunction

  function automatic logic [31:0] marker_sent(int k);
    int f;
    f = frame_number(k);
    return (f >= 0 && f < FRAMES) ? MARKER ^ marker_flips[f] : MARKER;
  endfunction

  // Word as the receiver should deliver it: marker slots as sent, others plain
  function automatic logic [31:0] plain_word(int k);
    return frame_word(k) == 29 ? marker_sent(k) : payload(k);
  endfunction

  function automatic logic [31:0] transmitted(int k);
    int after_marker;
    if (k == false_marker_at) begin
      return MARKER;
    end
    if (frame_word(k) == 29) begin
      return marker_sent(k);
    end
    after_marker = (frame_word(k) - 29 + 224) % 224;
    return payload(k) ^ prbs_words[after_marker - 1];
  endfunction

  function automatic logic [31:0] rx_word(int n);
    logic [63:0] pair;
    if (n < 0) begin
      return '0;
    end
    pair = {transmitted(n + 1), transmitted(n)};
    return pair[line_offset +: 32];
  endfunction

  // Window-by-window model of the specification. Window m is decided with the
  // HUNT bit as sampled at edge m + 3; its word is expected after edge m + 4 and
  // the state it leaves after edge m + 5.
  int   model_state;
  int   model_offset;
  logic model_verify_hit;
  int   model_miss;
  int   model_position;
  int   model_row;
  logic model_valid;

  logic        expect_stream [HISTORY];
  logic [31:0] expect_word [HISTORY];
  int          expect_position [HISTORY];
  int          expect_row [HISTORY];
  logic        expect_valid [HISTORY];
  logic        expect_status [HISTORY];
  int          expect_state [HISTORY];
  int          expect_offset [HISTORY];
  logic        expect_slip [HISTORY];
  logic        expect_flush [HISTORY];
  logic        expect_error [HISTORY];

  task automatic model_reset();
    model_state = HUNT;
    model_offset = 0;
    model_verify_hit = 1'b0;
    model_miss = 0;
    model_position = 0;
    model_row = 0;
    model_valid = 1'b0;
    for (int i = 0; i < HISTORY; i++) begin
      expect_stream[i] = 1'b0;
      expect_status[i] = 1'b0;
    end
  endtask

  task automatic model_window(int m, logic hunt);
    logic [63:0] window;
    logic        found;
    int          found_offset;
    int          state_before;
    logic        take;
    logic [31:0] word;
    logic        slot;
    logic        error;
    int          ones;
    int          after_marker;
    logic        valid;
    int          e;

    window = {rx_word(m), rx_word(m - 1)};
    found = 1'b0;
    found_offset = 0;
    for (int s = 31; s >= 0; s--) begin
      if (window[s +: 32] == MARKER) begin
        found = 1'b1;
        found_offset = s;
      end
    end

    state_before = model_state;
    take = model_state == HUNT && !hunt && found;
    if (take) begin
      model_offset = found_offset;
      model_position = 1;
      model_row = 2;
    end else if (model_position == 13) begin
      model_position = 0;
      model_row = (model_row + 1) % 64;
    end else begin
      model_position++;
    end
    word = window[model_offset +: 32];
    slot = model_position == 1 && model_row % 16 == 2;
    ones = $countones(word ^ MARKER);
    error = 1'b0;

    if (hunt) begin
      model_state = HUNT;
    end else if (model_state == HUNT) begin
      if (take) begin
        model_state = VERIFY;
        model_verify_hit = 1'b0;
      end
    end else if (slot && model_state == VERIFY) begin
      if (ones > 2) begin
        model_state = HUNT;
      end else if (model_verify_hit) begin
        model_state = LOCK;
        model_miss = 0;
      end else begin
        model_verify_hit = 1'b1;
      end
    end else if (slot && model_state == LOCK) begin
      error = ones != 0;
      if (ones <= 2) begin
        model_miss = 0;
      end else if (model_miss == 3) begin
        model_state = HUNT;
      end else begin
        model_miss++;
      end
    end

    valid = state_before == LOCK && (model_position == 0 || model_valid);
    model_valid = valid;
    after_marker = (14 * (model_row % 16) + model_position - 29 + 224) % 224;
    if (after_marker != 0) begin
      word = word ^ prbs_words[after_marker - 1];
    end

    e = (m + 4) % HISTORY;
    expect_stream[e] = 1'b1;
    expect_word[e] = valid ? word : '0;
    expect_position[e] = model_position;
    expect_row[e] = model_row;
    expect_valid[e] = valid;

    e = (m + 5) % HISTORY;
    expect_status[e] = 1'b1;
    expect_state[e] = model_state;
    expect_offset[e] = model_offset;
    expect_slip[e] = take;
    expect_flush[e] = state_before == LOCK && model_state != LOCK;
    expect_error[e] = error;
  endtask

  // Checks and event counts
  int errors = 0;
  int checked_words;
  int slips;
  int lock_rises;
  int losses;
  int marker_errors;
  logic previous_lock;

  task automatic fail(string what, int n);
    errors++;
    if (errors <= 20) begin
      $display("FAIL offset %0d edge %0d: %s", line_offset, n, what);
    end
  endtask

  task automatic check_edge(int n);
    int e;
    int k;
    e = (n + HISTORY) % HISTORY;
    if (expect_stream[e]) begin
      if (out_word !== expect_word[e] || out_valid !== expect_valid[e]
          || 32'(out_position) != expect_position[e] || 32'(out_row) != expect_row[e]) begin
        fail($sformatf("stream %h %0d %0d %b, model %h %0d %0d %b", out_word, out_position, out_row, out_valid,
                       expect_word[e], expect_position[e], expect_row[e], expect_valid[e]), n);
      end
      expect_stream[e] = 1'b0;
    end
    if (expect_status[e]) begin
      if (32'(state) != expect_state[e] || 32'(offset) != expect_offset[e] || rx_lock !== (expect_state[e] == LOCK)
          || rx_slip !== expect_slip[e] || flush !== expect_flush[e] || lock_loss !== expect_flush[e]
          || marker_error !== expect_error[e]) begin
        fail($sformatf("status %0d %0d %b %b %b %b, model %0d %0d %b %b %b", state, offset, rx_lock, rx_slip, flush,
                       marker_error, expect_state[e], expect_offset[e], expect_slip[e], expect_flush[e],
                       expect_error[e]), n);
      end
      expect_status[e] = 1'b0;
    end

    // Independent of the model: a valid word is the plain word sent five edges earlier.
    if (out_valid) begin
      k = n - 4 - (line_offset == 0 ? 1 : 0);
      if (out_word !== plain_word(k) || 32'(out_position) != frame_word(k) % 14
          || 32'(out_row) % 16 != frame_word(k) / 14) begin
        fail($sformatf("word %h at %0d/%0d, sent word %0d is %h at %0d", out_word, out_row, out_position, k,
                       plain_word(k), frame_word(k)), n);
      end
      checked_words++;
    end
    slips += 32'(rx_slip);
    lock_rises += 32'(rx_lock && !previous_lock);
    losses += 32'(lock_loss);
    marker_errors += 32'(marker_error);
    previous_lock = rx_lock;
  endtask

  task automatic run(int cycles);
    rst_n = 1'b0;
    rx_data = '0;
    hunt_request = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    model_reset();
    checked_words = 0;
    slips = 0;
    lock_rises = 0;
    losses = 0;
    marker_errors = 0;
    previous_lock = 1'b0;
    for (int n = 0; n < cycles; n++) begin
      rx_data = rx_word(n);
      hunt_request = n >= hunt_from && n < hunt_until;
      @(posedge clk);
      #1;
      model_window(n - 3, hunt_request);
      check_edge(n);
      @(negedge clk);
    end
  endtask

  task automatic clear_stream(int start);
    frame_start = start;
    false_marker_at = -1;
    hunt_from = -1;
    hunt_until = -1;
    for (int f = 0; f < FRAMES; f++) begin
      marker_flips[f] = '0;
    end
  endtask

  task automatic expect_counts(string name, int want_slips, int want_locks, int want_losses, int want_errors);
    if (slips != want_slips || lock_rises != want_locks || losses != want_losses || marker_errors != want_errors) begin
      fail($sformatf("%s: %0d slips, %0d locks, %0d losses, %0d marker errors, expected %0d %0d %0d %0d", name, slips,
                     lock_rises, losses, marker_errors, want_slips, want_locks, want_losses, want_errors), 0);
    end
    if (checked_words == 0 && want_locks > 0) begin
      fail($sformatf("%s: no valid word checked", name), 0);
    end
    $display("%s offset %2d: %0d valid words checked", name, line_offset, checked_words);
  endtask

  initial begin
    // Search and lock at every offset
    for (int o = 0; o < 32; o++) begin
      line_offset = o;
      clear_stream(7 * o + 3);
      run(224 * 6);
      expect_counts("acquire", 1, 1, 0, 0);
    end

    // Lock rules: verify hits with 2 and 1 bad bits, LOCK kept through three
    // misses, lost at the fourth, a miss in VERIFY, then lock again.
    line_offset = 5;
    clear_stream(40);
    marker_flips[1] = 32'h0000_0011;
    marker_flips[2] = 32'h0100_0000;
    marker_flips[4] = 32'h8000_0001;
    marker_flips[5] = 32'h0000_0700;
    marker_flips[6] = 32'h0001_0101;
    marker_flips[7] = 32'hF000_0000;
    marker_flips[9] = 32'h0000_000E;
    marker_flips[10] = 32'h0007_0000;
    marker_flips[11] = 32'h1111_1111;
    marker_flips[12] = 32'h0000_7000;
    marker_flips[14] = 32'h0E00_0000;
    run(224 * 19);
    expect_counts("lock rules", 3, 2, 1, 8);

    // A false marker in HUNT fails verification, then the real one is found.
    line_offset = 0;
    clear_stream(300);
    false_marker_at = 60;
    run(224 * 5);
    expect_counts("false marker", 2, 1, 0, 0);

    // The HUNT bit drops lock and holds the search until it is cleared.
    line_offset = 17;
    clear_stream(10);
    hunt_from = 224 * 5;
    hunt_until = 224 * 7;
    run(224 * 11);
    expect_counts("hunt request", 2, 2, 1, 0);

    if (errors == 0) begin
      $display("fec_input_stage_tb: 35 passed, 0 failed");
      $display("PASS");
    end else begin
      $display("fec_input_stage_tb: %0d errors", errors);
      $error("fec_input_stage_tb failed");
    end
    $finish;
  end

endmodule

// Unit testbench of the BCH decoder core, on vectors from gen_decoder_vectors.py

module fec_bch_decoder_tb;

  localparam int MASK_LATENCY = fec_gf_pkg::MASK_LATENCY;
  localparam int WORDS = 14;
  localparam int CASE_LINES = 30;
  localparam int MAX_CASES = 2000;
  localparam int MAX_LINES = 1 + MAX_CASES * CASE_LINES;
  localparam int DRAIN_CYCLES = 40;
  localparam int CYCLE_LIMIT = MAX_CASES * 40;

  typedef struct {
    int          cycle;
    logic [3:0]  position;
    logic [31:0] mask;
  } mask_expectation_t;

  typedef struct {
    int          cycle;
    logic [16:0] result;
    bit          inconsistent;
  } result_expectation_t;

  logic        clk;
  logic        rst_n;
  logic [31:0] in_word;
  logic [3:0]  in_position;
  logic        in_active;
  logic        in_enable;
  logic        flush;
  logic [31:0] out_mask;
  logic [3:0]  out_position;
  logic        out_mask_valid;
  logic        out_result_valid;
  logic        out_success;
  logic [1:0]  out_count;
  logic [13:0] out_marked_words;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  fec_bch_decoder dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_word          (in_word),
    .in_position      (in_position),
    .in_active        (in_active),
    .in_enable        (in_enable),
    .flush            (flush),
    .out_mask         (out_mask),
    .out_position     (out_position),
    .out_mask_valid   (out_mask_valid),
    .out_result_valid (out_result_valid),
    .out_success      (out_success),
    .out_count        (out_count),
    .out_marked_words (out_marked_words)
  );

  logic [31:0]         vectors [MAX_LINES];
  mask_expectation_t   mask_queue [$];
  result_expectation_t result_queue [$];

  int cycle;
  int case_count;
  int case_index;
  int word_index;
  int gap_left;
  bit flush_driven;
  int error_count;
  int masks_checked;
  int results_checked;
  int successes_checked;
  int failures_checked;
  int inconsistent_checked;
  int masks_flushed;
  int results_flushed;
  int flushes;
  int skipped;

  function automatic int case_base(int index);
    return 1 + index * CASE_LINES;
  endfunction

  task automatic report_error(string message);
    error_count++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  task automatic check_outputs();
    mask_expectation_t   mask_expected;
    result_expectation_t result_expected;

    if ($isunknown({out_mask_valid, out_result_valid, out_mask, out_position})) begin
      report_error("unknown output");
    end

    if (out_mask_valid) begin
      if (mask_queue.size() == 0) begin
        report_error($sformatf("unexpected mask of position %0d", out_position));
      end else begin
        mask_expected = mask_queue.pop_front();
        if (mask_expected.cycle != cycle
            || mask_expected.position != out_position
            || mask_expected.mask != out_mask) begin
          report_error($sformatf("mask of position %0d is %08x, expected position %0d mask %08x in cycle %0d",
                                 out_position, out_mask, mask_expected.position,
                                 mask_expected.mask, mask_expected.cycle));
        end
        masks_checked++;
      end
    end else begin
      if (out_mask != '0) begin
        report_error("mask not zero while not valid");
      end
      if (mask_queue.size() > 0 && mask_queue[0].cycle <= cycle) begin
        report_error($sformatf("missing mask of position %0d", mask_queue[0].position));
        void'(mask_queue.pop_front());
      end
    end

    if (out_result_valid) begin
      if (result_queue.size() == 0) begin
        report_error("unexpected result");
      end else begin
        result_expected = result_queue.pop_front();
        if (result_expected.cycle != cycle
            || result_expected.result != {out_marked_words, out_count, out_success}) begin
          report_error($sformatf("result %05x, expected %05x in cycle %0d%s",
                                 {out_marked_words, out_count, out_success},
                                 result_expected.result, result_expected.cycle,
                                 result_expected.inconsistent ? " (D = 0, S5 not S1^5)" : ""));
        end
        results_checked++;
        if (result_expected.result[0]) begin
          successes_checked++;
        end else begin
          failures_checked++;
        end
        if (result_expected.inconsistent) begin
          inconsistent_checked++;
        end
      end
    end else if (result_queue.size() > 0 && result_queue[0].cycle <= cycle) begin
      report_error("missing result");
      void'(result_queue.pop_front());
    end
  endtask

  task automatic drive_idle();
    in_active = 1'b0;
    in_word = $urandom;
    in_position = 4'($urandom_range(0, WORDS - 1));
    in_enable = 1'($urandom);
    flush = 1'b0;
  endtask

  task automatic drive_inputs();
    logic        enable;
    logic        flush_requested;
    logic [3:0]  flush_position;
    int          base;
    int          start;

    if (case_index >= case_count) begin
      drive_idle();
      return;
    end
    if (word_index == 0 && gap_left > 0) begin
      gap_left--;
      drive_idle();
      return;
    end

    base = case_base(case_index);
    enable = vectors[base][0];
    flush_requested = vectors[base][8];
    flush_position = vectors[base][15:12];
    in_active = 1'b1;
    in_position = 4'(word_index);
    in_word = vectors[base + 1 + word_index];
    in_enable = word_index == 0 ? enable : 1'($urandom);

    if (word_index == 0) begin
      if (enable) begin
        start = cycle;
        for (int position = 0; position < WORDS; position++) begin
          mask_queue.push_back('{cycle: start + position + MASK_LATENCY,
                                 position: 4'(position),
                                 mask: vectors[base + 1 + WORDS + position]});
        end
        result_queue.push_back('{cycle: start + WORDS - 1 + MASK_LATENCY + 1,
                                 result: vectors[base + 1 + 2 * WORDS][16:0],
                                 inconsistent: vectors[base][16]});
      end else begin
        skipped++;
      end
    end

    if (flush_requested && flush_position == 4'(word_index)) begin
      flush = 1'b1;
      flush_driven = 1'b1;
      flushes++;
    end else begin
      flush = 1'b0;
    end

    word_index++;
    if (word_index == WORDS) begin
      word_index = 0;
      case_index++;
      if (case_index < case_count) begin
        gap_left = int'(vectors[case_base(case_index)][7:4]);
      end
    end
  endtask

  initial begin
    string path;

    rst_n = 1'b0;
    in_word = '0;
    in_position = '0;
    in_active = 1'b0;
    in_enable = 1'b0;
    flush = 1'b0;
    cycle = 0;
    case_index = 0;
    word_index = 0;
    flush_driven = 1'b0;
    error_count = 0;
    masks_checked = 0;
    results_checked = 0;
    successes_checked = 0;
    failures_checked = 0;
    inconsistent_checked = 0;
    masks_flushed = 0;
    results_flushed = 0;
    flushes = 0;
    skipped = 0;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/unit_decoder/vectors.hex";
    end
    vectors[0] = 'x;
    $readmemh(path, vectors);
    if ($isunknown(vectors[0]) || vectors[0] == 0 || vectors[0] > MAX_CASES) begin
      $fatal(1, "no test vectors in %s", path);
    end
    case_count = int'(vectors[0]);
    gap_left = int'(vectors[case_base(0)][7:4]);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Inputs change and outputs are checked at the falling edge. A flush
    // drops every codeword whose position 0 was driven in or before the
    // flush cycle. Outputs shown in the flush cycle itself are still checked.
    while (case_index < case_count || mask_queue.size() > 0 || result_queue.size() > 0) begin
      @(negedge clk);
      check_outputs();
      drive_inputs();
      if (flush_driven) begin
        masks_flushed += mask_queue.size();
        results_flushed += result_queue.size();
        mask_queue.delete();
        result_queue.delete();
        flush_driven = 1'b0;
      end
      cycle++;
      if (cycle > CYCLE_LIMIT) begin
        $fatal(1, "cycle limit reached");
      end
    end

    repeat (DRAIN_CYCLES) begin
      @(negedge clk);
      check_outputs();
      drive_inputs();
      cycle++;
    end

    $display("cases %0d (not decoded %0d, flushes %0d)", case_count, skipped, flushes);
    $display("masks checked %0d, dropped by flush %0d", masks_checked, masks_flushed);
    $display("results checked %0d (success %0d, failure %0d), dropped by flush %0d",
             results_checked, successes_checked, failures_checked, results_flushed);
    $display("results with D = 0 and S5 not S1^5 checked %0d", inconsistent_checked);
    if (error_count != 0 || results_checked == 0 || successes_checked == 0 || failures_checked == 0
        || inconsistent_checked == 0) begin
      $fatal(1, "FAIL: %0d errors", error_count);
    end
    $display("PASS");
    $finish;
  end

endmodule

// Unit testbench of one iteration engine
`timescale 1ns / 1ps

module fec_engine_tb;

  localparam int MAX_CYCLES = 4096;
  localparam int MAX_CODEWORDS = 512;
  localparam int ENGINE_DELAY = 448;
  localparam int ROWS_AFTER_FLUSH = 30;

  localparam int COMMITTED = 0;
  localparam int DEADLINE_DROP = 1;
  localparam int FULL_DROP = 2;
  localparam int FLUSHED = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        flush = 1'b0;
  logic        correct_enable = 1'b1;
  logic [31:0] in_word = '0;
  logic [3:0]  in_position = '0;
  logic [5:0]  in_row = '0;
  logic        in_valid = 1'b0;
  logic [31:0] out_word;
  logic [3:0]  out_position;
  logic [5:0]  out_row;
  logic        out_valid;
  logic [2:0]  corrected_increment;
  logic [2:0]  outer_corrected_increment;
  logic        dropped_commit;

  always #6.4 clk = !clk;

  fec_engine dut (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .scan_enable               (1'b0),
    .flush                     (flush),
    .correct_enable            (correct_enable),
    .in_word                   (in_word),
    .in_position               (in_position),
    .in_row                    (in_row),
    .in_valid                  (in_valid),
    .out_word                  (out_word),
    .out_position              (out_position),
    .out_row                   (out_row),
    .out_valid                 (out_valid),
    .corrected_increment       (corrected_increment),
    .outer_corrected_increment (outer_corrected_increment),
    .dropped_commit            (dropped_commit)
  );

  logic [47:0] stream [MAX_CYCLES];
  logic [35:0] expected [MAX_CYCLES];
  logic [22:0] port0_expected [MAX_CYCLES];
  logic [19:0] port1_expected [MAX_CYCLES];
  logic [31:0] counts [5];
  logic [39:0] codewords [MAX_CODEWORDS];
  int          commit_at [MAX_CYCLES];
  int          drop_at [MAX_CYCLES];
  int          outcome_count [4];
  int          outcome_errors;
  int          deadline_errors;
  int          deadlines_checked;
  int          late_deadline_drops;
  int          flush_index;
  int          last_flush [MAX_CYCLES];
  int          rows_after_flush;
  int          stale_rows;
  string       case_folder;
  int          cycles;
  int          index;
  int          errors;
  int          port_errors;
  int          checked_valid;
  int          inner_flips;
  int          outer_flips;
  int          dropped;
  int          undo_writes;
  int          commit_writes;
  int          merged_writes;
  bit          running;

  // Stimulus, one stream word a cycle
  always @(posedge clk) begin
    if (running) begin
      if (index < cycles) begin
        in_word <= stream[index][31:0];
        in_position <= stream[index][35:32];
        in_row <= stream[index][41:36];
        in_valid <= stream[index][42];
        correct_enable <= stream[index][43];
        flush <= stream[index][44];
      end
      index <= index + 1;
    end
  end

  // Word and labels 448 cycles after the input
  always @(posedge clk) begin
    if (running && index > ENGINE_DELAY && index <= cycles) begin
      automatic int source = index - ENGINE_DELAY - 1;
      automatic logic [31:0] word = expected[source][31:0];
      automatic logic valid = expected[source][32];
      if (out_valid !== valid || out_word !== word
          || (valid && (out_position !== stream[source][35:32] || out_row !== stream[source][41:36]))) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: row %0d position %0d: got valid %b word %08x, expected valid %b word %08x",
                   source + ENGINE_DELAY, stream[source][41:36], stream[source][35:32],
                   out_valid, out_word, valid, word);
        end
      end
      if (valid) begin
        checked_valid++;
      end

      // A row whose position 0 came in before a flush must never leave as valid after it
      if (last_flush[source + ENGINE_DELAY - 1] >= source - int'(stream[source][35:32]) && out_valid === 1'b1) begin
        stale_rows++;
        if (stale_rows <= 10) begin
          $display("cycle %0d: row %0d position %0d came in before the flush in cycle %0d, yet leaves as valid",
                   source + ENGINE_DELAY, stream[source][41:36], stream[source][35:32],
                   last_flush[source + ENGINE_DELAY - 1]);
        end
      end
      if (flush_index >= 0 && source > flush_index && stream[source][35:32] == 4'd0) begin
        rows_after_flush++;
      end
    end
  end

  function automatic string describe(int number);
    logic [39:0] entry = codewords[number];
    return $sformatf("codeword of data row %0d (first correction at position %0d, %0d flips)",
                     entry[7:0], entry[19:16], entry[9:8]);
  endfunction

  // Commit or drop of each queued codeword in the cycle the model gives
  always @(posedge clk) begin
    if (running && index > 0 && index <= cycles) begin
      automatic int source = index - 1;
      if (commit_at[source] >= 0) begin
        if (outer_corrected_increment !== 3'(codewords[commit_at[source]][9:8])) begin
          outcome_errors++;
          $display("cycle %0d: %s is committed in the model, not here", source, describe(commit_at[source]));
        end
      end else if (outer_corrected_increment !== 3'd0) begin
        outcome_errors++;
        $display("cycle %0d: commit of %0d flips that the model does not make", source, outer_corrected_increment);
      end
      if (drop_at[source] >= 0) begin
        if (dropped_commit !== 1'b1) begin
          outcome_errors++;
          $display("cycle %0d: %s is dropped in the model, not here", source, describe(drop_at[source]));
        end
      end else if (dropped_commit !== 1'b0) begin
        outcome_errors++;
        $display("cycle %0d: drop that the model does not make", source);
      end
    end
  end

  // Both ports of both banks, cycle by cycle
  always @(posedge clk) begin
    if (running && index > 0 && index <= cycles) begin
      automatic int source = index - 1;
      automatic logic free_bank = !stream[source][32];
      automatic logic reserved_bank = stream[source][32];
      automatic logic [22:0] seen;
      automatic logic [19:0] seen_port1;
      seen[2:0] = {dropped_commit, dut.port0_enable[free_bank],
                   dut.port0_enable[free_bank] && dut.port0_write[free_bank]};
      seen[3] = 1'b0;
      seen[12:4] = dut.port0_enable[free_bank] ? dut.port0_address[free_bank] : 9'd0;
      seen[13] = dut.port0_enable[reserved_bank] && dut.port0_write[reserved_bank];
      seen[22:14] = dut.port0_enable[reserved_bank] ? dut.port0_address[reserved_bank] : 9'd0;
      if (seen !== port0_expected[source]) begin
        errors++;
        port_errors++;
        if (port_errors <= 10) begin
          $display("cycle %0d: port 0 seen %06x, expected %06x", source, seen, port0_expected[source]);
        end
      end
      seen_port1[0] = dut.port1_enable[reserved_bank];
      seen_port1[9:1] = seen_port1[0] ? dut.port1_address[reserved_bank] : 9'd0;
      seen_port1[10] = dut.port1_enable[free_bank];
      seen_port1[19:11] = seen_port1[10] ? dut.port1_address[free_bank] : 9'd0;
      if (seen_port1 !== port1_expected[source]) begin
        errors++;
        port_errors++;
        if (port_errors <= 10) begin
          $display("cycle %0d: port 1 seen %05x, expected %05x", source, seen_port1, port1_expected[source]);
        end
      end
    end
  end

  // Deadline countdown of each held codeword
  // The arbiter's own assertion looks at a countdown only when it reaches zero
  // with the codeword still held, which a codeword committed in time never does,
  // so we hold every countdown, every cycle, to the number of cycles until the
  // outgoing path reads the word of the first write. A codeword that has made
  // its first write can still be held after that read, with its countdown run
  // on below zero, so the distance is signed and compared in nine bits.
  always @(posedge clk) begin
    if (running) begin
      for (int entry = 0; entry < 2; entry++) begin
        if (dut.u_port0_arbiter.entry_valid[entry]) begin
          automatic logic [8:0] first = dut.u_port0_arbiter.entry_address[entry][0];
          automatic int position = int'({first[2:0], dut.u_port0_arbiter.entry_bank[entry][0]});
          automatic int rows_ahead = int'(6'(first[8:3] - dut.u_port0_arbiter.outgoing_row));
          automatic int distance = (rows_ahead * 14 + position
                                    - int'(dut.u_port0_arbiter.outgoing_position) + 896) % 896;
          if (distance > 448) begin
            distance -= 896;
          end
          deadlines_checked++;
          if (dut.u_port0_arbiter.entry_countdown[entry] !== 9'(distance)) begin
            deadline_errors++;
            if (deadline_errors <= 10) begin
              $display("cycle %0d: entry %0d counts %0d cycles to its deadline, the outgoing read of row %0d position %0d is %0d cycles away",
                       index - 1, entry, dut.u_port0_arbiter.entry_countdown[entry], first[8:3], position, distance);
            end
          end
        end
      end
    end
  end

  // No unknown control output after reset
  always @(posedge clk) begin
    if (running && $isunknown({out_valid, out_position, out_row, corrected_increment,
                               outer_corrected_increment, dropped_commit, dut.port0_enable, dut.port1_enable})) begin
      errors++;
      $display("cycle %0d: unknown control output", index - 1);
    end
  end

  // Counts and port 0 activity
  always @(posedge clk) begin
    if (running) begin
      inner_flips += int'(corrected_increment);
      outer_flips += int'(outer_corrected_increment);
      dropped += int'(dropped_commit);
      for (int bank = 0; bank < 2; bank++) begin
        if (dut.port0_enable[bank] && dut.port0_write[bank]) begin
          if (dut.u_port0_arbiter.port0_merge[bank]) begin
            merged_writes++;
          end
        end
      end
      undo_writes += int'(dut.u_port0_arbiter.undo_issue);
      commit_writes += int'(dut.u_port0_arbiter.commit_issue && dut.u_port0_arbiter.commit_is_write);
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", case_folder)) begin
      $fatal(1, "no +case=FOLDER given");
    end
    for (int i = 0; i < MAX_CYCLES; i++) begin
      stream[i] = 'x;
    end
    $readmemh({case_folder, "/stream.hex"}, stream);
    $readmemh({case_folder, "/expected.hex"}, expected);
    $readmemh({case_folder, "/port0.hex"}, port0_expected);
    $readmemh({case_folder, "/port1.hex"}, port1_expected);
    $readmemh({case_folder, "/counts.hex"}, counts);
    cycles = int'(counts[0]);
    if (cycles <= ENGINE_DELAY || cycles > MAX_CYCLES || $isunknown(stream[cycles - 1])
        || $isunknown(counts[4]) || counts[4] > MAX_CODEWORDS) begin
      $fatal(1, "unusable vectors in %s", case_folder);
    end

    // Outcomes by cycle
    for (int i = 0; i < MAX_CYCLES; i++) begin
      commit_at[i] = -1;
      drop_at[i] = -1;
    end
    if (counts[4] > 0) begin
      $readmemh({case_folder, "/codewords.hex"}, codewords, 0, int'(counts[4]) - 1);
    end
    for (int number = 0; number < int'(counts[4]); number++) begin
      automatic int when = int'(codewords[number][39:24]);
      automatic int outcome = int'(codewords[number][21:20]);
      outcome_count[outcome]++;
      if (outcome == COMMITTED) begin
        commit_at[when] = number;
      end else if (outcome != FLUSHED) begin
        drop_at[when] = number;
      end
      if (outcome == DEADLINE_DROP && codewords[number][19:16] != 4'd0) begin
        late_deadline_drops++;
      end
    end
    // Latest flush at or before each cycle
    flush_index = -1;
    for (int i = 0; i < MAX_CYCLES; i++) begin
      if (i < cycles && stream[i][44]) begin
        flush_index = i;
      end
      last_flush[i] = flush_index;
    end

    index = 0;
    #1 rst_n = 1'b0;
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    running = 1'b1;
    wait (index > cycles);
    @(posedge clk);

    $display("checked %0d valid words and the ports in %0d cycles, %0d mismatches (%0d on the ports)",
             checked_valid, cycles, errors, port_errors);
    $display("inner flips %0d (expected %0d), outer flips %0d (expected %0d), dropped commits %0d (expected %0d)",
             inner_flips, counts[1], outer_flips, counts[2], dropped, counts[3]);
    $display("undo writes %0d, commit writes %0d, writes merged at the pins %0d",
             undo_writes, commit_writes, merged_writes);
    $display("codewords in the model %0d: committed %0d, dropped at the deadline %0d (%0d with a first correction at position 1 or later), dropped with the queue full %0d, flushed %0d",
             counts[4], outcome_count[COMMITTED], outcome_count[DEADLINE_DROP], late_deadline_drops,
             outcome_count[FULL_DROP], outcome_count[FLUSHED]);
    $display("codeword outcomes that differ from the model %0d", outcome_errors);
    $display("deadline countdowns checked %0d, off the outgoing read %0d", deadlines_checked, deadline_errors);
    if (flush_index >= 0) begin
      $display("rows checked after the last flush %0d, words from before a flush left as valid %0d",
               rows_after_flush, stale_rows);
      if (rows_after_flush < ROWS_AFTER_FLUSH) begin
        errors++;
        $display("fewer than %0d rows checked after the last flush", ROWS_AFTER_FLUSH);
      end
    end
    errors += outcome_errors + stale_rows + deadline_errors;
    if (outcome_count[COMMITTED] > 0 && deadlines_checked == 0) begin
      errors++;
      $display("no deadline countdown was checked");
    end
    if (inner_flips != int'(counts[1]) || outer_flips != int'(counts[2]) || dropped != int'(counts[3])) begin
      errors++;
      $display("count mismatch");
    end
    if (checked_valid == 0) begin
      errors++;
      $display("no valid word was checked");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule

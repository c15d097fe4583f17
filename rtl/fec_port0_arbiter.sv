// Port 0 of both window banks: inner writes, undo writes and the outer
// correction commits. Every cycle we decide the operation of the next cycle and
// register it at the macro pins. The bank of the word in the inner-write stage
// is reserved for that write, and the other bank goes first to the oldest undo
// write for it, then to the next read or write of the codeword at the head of
// the commit queue.
//
// To keep the decision short, each queued codeword carries its own deadline
// countdown, the SRAM address of every correction, and its next operation,
// all worked out before the cycle that uses them.
module fec_port0_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,

  // Inner write issued in the next cycle, with its bank and row start
  // decoded straight from the input position
  input  logic             write_valid,
  input  logic [5:0]       write_row,
  input  logic [3:0]       write_position,
  input  logic             write_bank,
  input  logic             write_row_start,
  input  logic [31:0]      write_word,
  input  logic [31:0]      write_mask,

  // Inner decoder result, in the cycle before the next row's first inner
  // write is decided
  input  logic             inner_result_valid,
  input  logic             inner_success,
  input  logic [1:0]       inner_count,

  // Outer decoder masks, with the data row of the mask in this cycle, and result
  input  logic             outer_mask_valid,
  input  logic [3:0]       outer_mask_position,
  input  logic [31:0]      outer_mask,
  input  logic [5:0]       outer_mask_row,
  input  logic             outer_result_valid,
  input  logic             outer_success,
  input  logic [1:0]       outer_count,

  // Word read on port 1 by the outgoing path in the next cycle, for the
  // deadline assertion only
  input  logic [5:0]       outgoing_row,
  input  logic [3:0]       outgoing_position,

  output logic [1:0]       port0_enable,
  output logic [1:0]       port0_write,
  output logic [1:0][8:0]  port0_address,
  output logic [1:0][31:0] port0_write_data,
  input  logic [1:0][31:0] port0_read_data,

  output logic [2:0]       corrected_increment,
  output logic [2:0]       outer_corrected_increment,
  output logic             dropped_commit,

  output logic             undo_pending,
  output logic [5:0]       undo_row
);

  // A first write at position c is due 29 c + 16 cycles after the codeword
  // is queued. The countdown is loaded one lower, so that it reaches zero in
  // the cycle that decides the operation of that outgoing read's cycle, and
  // the drop is registered from the count before.
  function automatic logic [8:0] deadline_count(logic [3:0] position);
    return 9'(29 * int'(position) + 15);
  endfunction

  // Undo words of the row in the inner-write stage
  logic [5:0]       capture_row;
  logic [1:0]       capture_valid;
  logic             capture_overflow;
  logic [1:0][3:0]  capture_position;
  logic [1:0][31:0] capture_word;

  // Undo writes of the last failed row
  logic [1:0]       undo_valid;
  logic [1:0][3:0]  undo_position;
  logic [1:0][31:0] undo_word;

  // Inner result of the row leaving the write stage
  logic             inner_passed;
  logic             inner_failed;
  logic [1:0]       inner_flips;

  // Outer masks of the codeword being decoded
  logic [1:0]       staging_count;
  logic [2:0]       staging_bank;
  logic [2:0][8:0]  staging_address;
  logic [2:0][31:0] staging_mask;
  logic [8:0]       staging_deadline;

  // Commit queue of two codewords. A slot word holds the mask until the
  // word's read data arrives, then the corrected word. The next operation
  // of an entry is a read or a write of slot entry_slot, and entry_final
  // marks the last slot.
  logic [1:0]            entry_valid;
  logic [1:0][1:0]       entry_count;
  logic [1:0][1:0]       entry_flips;
  logic [1:0][2:0]       entry_bank;
  logic [1:0][2:0][8:0]  entry_address;
  logic [1:0][2:0][31:0] entry_word;
  logic [1:0]            entry_write;
  logic [1:0][1:0]       entry_slot;
  logic [1:0]            entry_final;
  logic [1:0]            entry_operation_bank;
  logic [1:0]            entry_written;
  logic [1:0][8:0]       entry_countdown;
  logic [1:0]            entry_drop;
  logic                  head;

  // Commit reads issued in this cycle and the two cycles before
  logic [2:0]       read_age_valid;
  logic [2:0]       read_age_entry;
  logic [2:0][1:0]  read_age_slot;

  logic [1:0][31:0] port0_data;
  logic [1:0]       port0_merge;

  // Next state
  logic [5:0]       capture_row_next;
  logic [1:0]       capture_valid_next;
  logic             capture_overflow_next;
  logic [1:0][3:0]  capture_position_next;
  logic [1:0][31:0] capture_word_next;
  logic [1:0]       undo_valid_next;
  logic [5:0]       undo_row_next;
  logic [1:0][3:0]  undo_position_next;
  logic [1:0][31:0] undo_word_next;
  logic             inner_passed_next;
  logic             inner_failed_next;
  logic [1:0]       inner_flips_next;
  logic [1:0]       staging_count_next;
  logic [2:0]       staging_bank_next;
  logic [2:0][8:0]  staging_address_next;
  logic [2:0][31:0] staging_mask_next;
  logic [8:0]       staging_deadline_next;
  logic [1:0]            entry_valid_next;
  logic [1:0][1:0]       entry_count_next;
  logic [1:0][1:0]       entry_flips_next;
  logic [1:0][2:0]       entry_bank_next;
  logic [1:0][2:0][8:0]  entry_address_next;
  logic [1:0][2:0][31:0] entry_word_next;
  logic [1:0]            entry_write_next;
  logic [1:0][1:0]       entry_slot_next;
  logic [1:0]            entry_final_next;
  logic [1:0]            entry_operation_bank_next;
  logic [1:0]            entry_written_next;
  logic [1:0][8:0]       entry_countdown_next;
  logic [1:0]            entry_drop_next;
  logic                  head_next;
  logic [2:0]       read_age_valid_next;
  logic [2:0]       read_age_entry_next;
  logic [2:0][1:0]  read_age_slot_next;
  logic [1:0]       port0_enable_next;
  logic [1:0]       port0_write_next;
  logic [1:0][8:0]  port0_address_next;
  logic [1:0][31:0] port0_data_next;
  logic [1:0]       port0_merge_next;
  logic [2:0]       corrected_increment_next;
  logic [2:0]       outer_corrected_increment_next;
  logic             dropped_commit_next;

  // Decision helpers
  logic             reserved_bank;
  logic             free_bank;
  logic             row_boundary;
  logic             marked;
  logic             undo_load;
  logic [1:0][1:0]  capture_match;
  logic [1:0][1:0]  undo_held_match;
  logic [1:0][1:0]  bank_undo_match;
  logic [1:0]       bank_undo_issue;
  logic             undo_issue;
  logic             undo_issue_slot;
  logic [1:0]       entry_held;
  logic [1:0][8:0]  entry_operation_address;
  logic [1:0][31:0] entry_operation_word;
  logic [1:0]       following_bank;
  logic [1:0]       entry_ready;
  logic [1:0][1:0]  head_commit_ready;
  logic [1:0]       bank_commit_issue;
  logic [1:0]       entry_merge;
  logic [1:0]       fresh_merge;
  logic             first_head;
  logic             arrival;
  logic             insert_entry;
  logic             insert_into_held;
  logic             fresh;
  logic             commit_entry;
  logic             commit_issue;
  logic             commit_is_write;
  logic [1:0]       commit_slot;
  logic             commit_final;
  logic [8:0]       commit_address;
  logic [31:0]      commit_data;
  logic             commit_merge;
  logic [1:0]       commit_count;
  logic [1:0]       staging_slot;
  logic             read_data_bank;

  assign reserved_bank = write_bank;
  assign free_bank = !write_bank;

  // Next operation of each held entry, from its own registers. An entry is
  // ready when a write does not follow its last read directly. Which bank is
  // free comes from the input position, so every choice that depends on it is
  // worked out for both banks and picked at the end.
  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      entry_operation_address[entry] = entry_address[entry][0];
      following_bank[entry] = entry_bank[entry][0];
      for (int slot = 1; slot < 3; slot++) begin
        if (entry_slot[entry] == 2'(slot)) begin
          entry_operation_address[entry] = entry_address[entry][slot];
        end
        if (!(entry_final[entry] && !entry_write[entry]) && entry_slot[entry] + 2'd1 == 2'(slot)) begin
          following_bank[entry] = entry_bank[entry][slot];
        end
      end
      entry_ready[entry] = !(entry_write[entry] && read_age_valid[0] && read_age_entry[0] == 1'(entry));
      entry_merge[entry] = read_age_valid[1] && read_age_entry[1] == 1'(entry)
                           && read_age_slot[1] == entry_slot[entry];
      fresh_merge[entry] = read_age_valid[1] && read_age_entry[1] == 1'(entry) && read_age_slot[1] == 2'd0;
    end

    for (int bank = 0; bank < 2; bank++) begin
      for (int slot = 0; slot < 2; slot++) begin
        capture_match[bank][slot] = capture_valid[slot] && capture_position[slot][0] == 1'(bank);
        undo_held_match[bank][slot] = undo_valid[slot] && undo_position[slot][0] == 1'(bank);
      end
    end
  end

  always_comb begin
    capture_row_next = capture_row;
    capture_valid_next = capture_valid;
    capture_overflow_next = capture_overflow;
    capture_position_next = capture_position;
    capture_word_next = capture_word;
    undo_valid_next = undo_valid;
    undo_row_next = undo_row;
    undo_position_next = undo_position;
    undo_word_next = undo_word;
    inner_passed_next = inner_result_valid && inner_success;
    inner_failed_next = inner_result_valid && !inner_success;
    inner_flips_next = inner_result_valid ? inner_count : inner_flips;
    staging_count_next = staging_count;
    staging_bank_next = staging_bank;
    staging_address_next = staging_address;
    staging_mask_next = staging_mask;
    staging_deadline_next = staging_deadline;
    entry_count_next = entry_count;
    entry_flips_next = entry_flips;
    entry_bank_next = entry_bank;
    entry_address_next = entry_address;
    entry_word_next = entry_word;
    entry_write_next = entry_write;
    entry_slot_next = entry_slot;
    entry_final_next = entry_final;
    entry_operation_bank_next = entry_operation_bank;
    entry_written_next = entry_written;
    corrected_increment_next = 3'd0;
    outer_corrected_increment_next = 3'd0;
    dropped_commit_next = 1'b0;
    undo_issue = 1'b0;
    undo_issue_slot = 1'b0;
    insert_entry = 1'b0;
    insert_into_held = 1'b0;
    read_data_bank = 1'b0;
    staging_slot = 2'd0;

    row_boundary = write_row_start;
    marked = write_valid && write_mask != '0;

    // Read data of the commit read issued two cycles ago
    for (int slot = 0; slot < 3; slot++) begin
      if (read_age_valid[2] && read_age_slot[2] == 2'(slot)) begin
        read_data_bank = entry_bank[read_age_entry[2]][slot];
        entry_word_next[read_age_entry[2]][slot] =
          entry_word[read_age_entry[2]][slot] ^ port0_read_data[read_data_bank];
      end
    end

    for (int entry = 0; entry < 2; entry++) begin
      entry_operation_word[entry] = entry_word_next[entry][0];
      for (int slot = 1; slot < 3; slot++) begin
        if (entry_slot[entry] == 2'(slot)) begin
          entry_operation_word[entry] = entry_word_next[entry][slot];
        end
      end
    end

    // Inner result, used as the next row reaches the write stage. The undo
    // load is taken from the registered result alone, which keeps the input
    // position out of the undo choice.
    undo_load = inner_failed;
    if (inner_failed) begin
      undo_valid_next = capture_valid;
      undo_row_next = capture_row;
      undo_position_next = capture_position;
      undo_word_next = capture_word;
    end
    if (inner_passed) begin
      corrected_increment_next = {1'b0, inner_flips};
    end

    // Original words that the inner write changes
    if (row_boundary) begin
      capture_row_next = write_row;
      capture_valid_next = {1'b0, marked};
      capture_overflow_next = 1'b0;
      capture_position_next[0] = write_position;
      capture_word_next[0] = write_word;
    end else if (marked) begin
      if (!capture_valid[0]) begin
        capture_valid_next[0] = 1'b1;
        capture_position_next[0] = write_position;
        capture_word_next[0] = write_word;
      end else if (!capture_valid[1]) begin
        capture_valid_next[1] = 1'b1;
        capture_position_next[1] = write_position;
        capture_word_next[1] = write_word;
      end else begin
        capture_overflow_next = 1'b1;
      end
    end

    // Undo writes first, oldest first. The choice is made from the slot bits
    // alone, so it does not wait for the word multiplexers.
    for (int bank = 0; bank < 2; bank++) begin
      bank_undo_match[bank] = undo_load ? capture_match[bank] : undo_held_match[bank];
      bank_undo_issue[bank] = bank_undo_match[bank] != 2'b00;
    end
    undo_issue = bank_undo_issue[free_bank];
    undo_issue_slot = !bank_undo_match[free_bank][0];
    if (undo_issue) begin
      undo_valid_next[undo_issue_slot] = 1'b0;
    end

    // Deadline: a codeword whose first write has not issued when the outgoing
    // path reads that word is dropped in that cycle
    entry_held = entry_valid & ~entry_drop;
    first_head = head ^ entry_drop[head];
    dropped_commit_next = entry_drop != 2'b00;

    // New codeword, dropped when two are held
    arrival = outer_result_valid && outer_success && staging_count != 2'd0;
    if (arrival) begin
      if (entry_held == 2'b11) begin
        dropped_commit_next = 1'b1;
      end else begin
        insert_entry = entry_held[first_head] ? !first_head : first_head;
        insert_into_held = entry_held[insert_entry];
        entry_count_next[insert_entry] = staging_count;
        entry_flips_next[insert_entry] = outer_count;
        entry_bank_next[insert_entry] = staging_bank;
        entry_address_next[insert_entry] = staging_address;
        entry_word_next[insert_entry] = staging_mask;
        entry_write_next[insert_entry] = 1'b0;
        entry_slot_next[insert_entry] = 2'd0;
        entry_final_next[insert_entry] = staging_count == 2'd1;
        entry_operation_bank_next[insert_entry] = staging_bank[0];
        entry_written_next[insert_entry] = 1'b0;
      end
    end

    // Next operation of the head codeword: reads in position order, then the
    // writes, the first of them at least two cycles after the last read. A
    // codeword queued into an empty queue starts with its first read at once.
    commit_entry = first_head;
    fresh = arrival && !entry_held[first_head];
    if (fresh) begin
      commit_is_write = 1'b0;
      commit_slot = 2'd0;
      commit_final = staging_count == 2'd1;
      commit_count = staging_count;
      commit_address = staging_address[0];
      commit_data = staging_mask[0];
      commit_merge = fresh_merge[commit_entry];
    end else begin
      commit_is_write = entry_write[commit_entry];
      commit_slot = entry_slot[commit_entry];
      commit_final = entry_final[commit_entry];
      commit_count = entry_count[commit_entry];
      commit_address = entry_operation_address[commit_entry];
      commit_data = entry_operation_word[commit_entry];
      commit_merge = entry_merge[commit_entry];
    end
    // Readiness is worked out for either head and either free bank, and
    // picked last, so that the head choice does not wait for the wide
    // multiplexers it also steers.
    for (int candidate = 0; candidate < 2; candidate++) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (arrival && !entry_held[candidate]) begin
          head_commit_ready[candidate][bank] = staging_bank[0] == 1'(bank);
        end else begin
          head_commit_ready[candidate][bank] = entry_held[candidate] && entry_ready[candidate]
                                               && entry_operation_bank[candidate] == 1'(bank);
        end
      end
    end
    for (int bank = 0; bank < 2; bank++) begin
      bank_commit_issue[bank] = !bank_undo_issue[bank] && head_commit_ready[first_head][bank];
    end
    commit_issue = bank_commit_issue[free_bank];

    head_next = first_head;
    entry_valid_next = entry_held;
    if (arrival && entry_held != 2'b11) begin
      entry_valid_next[insert_entry] = 1'b1;
    end
    if (commit_issue) begin
      if (commit_is_write && commit_final) begin
        entry_valid_next[commit_entry] = 1'b0;
        outer_corrected_increment_next = {1'b0, entry_flips[commit_entry]};
        head_next = !commit_entry;
      end else if (!commit_is_write && commit_final) begin
        entry_write_next[commit_entry] = 1'b1;
        entry_slot_next[commit_entry] = 2'd0;
        entry_final_next[commit_entry] = commit_count == 2'd1;
      end else begin
        entry_write_next[commit_entry] = commit_is_write;
        entry_slot_next[commit_entry] = commit_slot + 2'd1;
        entry_final_next[commit_entry] = commit_slot + 2'd2 == commit_count;
      end
      if (fresh) begin
        entry_operation_bank_next[commit_entry] = staging_count == 2'd1 ? staging_bank[0] : staging_bank[1];
      end else begin
        entry_operation_bank_next[commit_entry] = following_bank[commit_entry];
      end
      if (commit_is_write) begin
        entry_written_next[commit_entry] = 1'b1;
      end
    end

    // Deadline countdowns
    for (int entry = 0; entry < 2; entry++) begin
      entry_countdown_next[entry] = entry_countdown[entry] - 9'd1;
      entry_drop_next[entry] = entry_countdown[entry] == 9'd1;
    end
    if (arrival && entry_held != 2'b11) begin
      entry_countdown_next[insert_entry] = staging_deadline;
      entry_drop_next[insert_entry] = 1'b0;
    end
    entry_drop_next = entry_drop_next & entry_valid_next & ~entry_written_next;

    // Outer masks in position order, with their window addresses
    if (outer_mask_valid) begin
      if (outer_mask_position == 4'd0) begin
        staging_count_next = 2'd0;
      end
      staging_slot = staging_count_next;
      if (outer_mask != '0 && staging_count_next != 2'd3) begin
        staging_bank_next[staging_slot] = outer_mask_position[0];
        staging_address_next[staging_slot] = {outer_mask_row + {1'b0, outer_mask_position, 1'b0},
                                              outer_mask_position[3:1]};
        staging_mask_next[staging_slot] = outer_mask;
        if (staging_slot == 2'd0) begin
          staging_deadline_next = deadline_count(outer_mask_position);
        end
        staging_count_next = staging_count_next + 2'd1;
      end
    end

    read_age_valid_next = {read_age_valid[1:0], commit_issue && !commit_is_write};
    read_age_entry_next = {read_age_entry[1:0], commit_entry};
    read_age_slot_next = {read_age_slot[1:0], commit_slot};
    // Read data still on its way to a dropped codeword must not reach a new
    // one queued in its place. A codeword that ends with its last write needs
    // no such clear, because its last read lands at the latest in the first
    // cycle its entry can be refilled, and the refill wins.
    for (int age = 1; age < 3; age++) begin
      if (entry_drop[read_age_entry_next[age]]) begin
        read_age_valid_next[age] = 1'b0;
      end
    end

    // Port registers
    for (int bank = 0; bank < 2; bank++) begin
      if (1'(bank) == reserved_bank) begin
        port0_enable_next[bank] = write_valid;
        port0_write_next[bank] = 1'b1;
        port0_address_next[bank] = {write_row, write_position[3:1]};
        port0_data_next[bank] = write_word ^ write_mask;
        port0_merge_next[bank] = 1'b0;
      end else if (bank_undo_issue[bank]) begin
        port0_enable_next[bank] = 1'b1;
        port0_write_next[bank] = 1'b1;
        port0_address_next[bank] = {undo_row_next, undo_position_next[!bank_undo_match[bank][0]][3:1]};
        port0_data_next[bank] = undo_word_next[!bank_undo_match[bank][0]];
        port0_merge_next[bank] = 1'b0;
      end else begin
        port0_enable_next[bank] = bank_commit_issue[bank];
        port0_write_next[bank] = commit_is_write;
        port0_address_next[bank] = commit_address;
        port0_data_next[bank] = commit_data;
        port0_merge_next[bank] = commit_merge;
      end
    end

    // Flush drops every pending operation and count
    if (flush) begin
      capture_valid_next = '0;
      undo_valid_next = '0;
      inner_passed_next = 1'b0;
      inner_failed_next = 1'b0;
      staging_count_next = 2'd0;
      entry_valid_next = '0;
      entry_drop_next = '0;
      read_age_valid_next = '0;
      port0_enable_next = '0;
      port0_merge_next = '0;
      corrected_increment_next = 3'd0;
      outer_corrected_increment_next = 3'd0;
      dropped_commit_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_row <= '0;
      capture_valid <= '0;
      capture_overflow <= 1'b0;
      capture_position <= '0;
      undo_valid <= '0;
      undo_row <= '0;
      undo_position <= '0;
      inner_passed <= 1'b0;
      inner_failed <= 1'b0;
      inner_flips <= '0;
      staging_count <= '0;
      staging_bank <= '0;
      staging_address <= '0;
      staging_deadline <= '0;
      entry_valid <= '0;
      entry_count <= '0;
      entry_flips <= '0;
      entry_bank <= '0;
      entry_address <= '0;
      entry_write <= '0;
      entry_slot <= '0;
      entry_final <= '0;
      entry_operation_bank <= '0;
      entry_written <= '0;
      entry_countdown <= '0;
      entry_drop <= '0;
      head <= 1'b0;
      read_age_valid <= '0;
      read_age_entry <= '0;
      read_age_slot <= '0;
      port0_enable <= '0;
      port0_write <= '0;
      port0_address <= '0;
      port0_merge <= '0;
      corrected_increment <= '0;
      outer_corrected_increment <= '0;
      dropped_commit <= 1'b0;
    end else begin
      capture_row <= capture_row_next;
      capture_valid <= capture_valid_next;
      capture_overflow <= capture_overflow_next;
      capture_position <= capture_position_next;
      undo_valid <= undo_valid_next;
      undo_row <= undo_row_next;
      undo_position <= undo_position_next;
      inner_passed <= inner_passed_next;
      inner_failed <= inner_failed_next;
      inner_flips <= inner_flips_next;
      staging_count <= staging_count_next;
      staging_bank <= staging_bank_next;
      staging_address <= staging_address_next;
      staging_deadline <= staging_deadline_next;
      entry_valid <= entry_valid_next;
      entry_count <= entry_count_next;
      entry_flips <= entry_flips_next;
      entry_bank <= entry_bank_next;
      entry_address <= entry_address_next;
      entry_write <= entry_write_next;
      entry_slot <= entry_slot_next;
      entry_final <= entry_final_next;
      entry_operation_bank <= entry_operation_bank_next;
      entry_written <= entry_written_next;
      entry_countdown <= entry_countdown_next;
      entry_drop <= entry_drop_next;
      head <= head_next;
      read_age_valid <= read_age_valid_next;
      read_age_entry <= read_age_entry_next;
      read_age_slot <= read_age_slot_next;
      port0_enable <= port0_enable_next;
      port0_write <= port0_write_next;
      port0_address <= port0_address_next;
      port0_merge <= port0_merge_next;
      corrected_increment <= corrected_increment_next;
      outer_corrected_increment <= outer_corrected_increment_next;
      dropped_commit <= dropped_commit_next;
    end
  end

  // Word registers are only read behind their valid bits
  always_ff @(posedge clk) begin
    capture_word <= capture_word_next;
    undo_word <= undo_word_next;
    staging_mask <= staging_mask_next;
    entry_word <= entry_word_next;
    port0_data <= port0_data_next;
  end

  // A write two cycles after its read takes the read data straight from the
  // capture flops beside the macro, the only logic in front of the din pins.
  for (genvar bank = 0; bank < 2; bank++) begin : gen_write_data
    assign port0_write_data[bank] = port0_data[bank] ^ (port0_read_data[bank] & {32{port0_merge[bank]}});
  end

  assign undo_pending = undo_valid != 2'b00;

  // The checks below wait for rst_n. A start state that is only cleared at
  // the first clock edge would otherwise be checked at that edge.

  // A failed inner decode never marks more than two words
  always_ff @(posedge clk) begin
    if (rst_n && undo_load) begin
      assert (!capture_overflow)
      else $error("fec_port0_arbiter: failed inner row %0d changed more than two words", capture_row);
    end
  end

  // The queue holds two codewords at most
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (insert_into_held !== 1'b1)
      else $error("fec_port0_arbiter: codeword queued over a held one");
    end
  end

  // The inner result comes with the next row's first write, unless a flush
  // drops it in a cycle whose input may already follow a new alignment
  always_ff @(posedge clk) begin
    if (rst_n && !flush && (inner_passed || inner_failed)) begin
      assert (row_boundary)
      else $error("fec_port0_arbiter: inner result of row %0d away from the row boundary", capture_row);
    end
  end

  // Undo writes finish long before the next row's
  always_ff @(posedge clk) begin
    if (rst_n && undo_load) begin
      assert (undo_valid == 2'b00)
      else $error("fec_port0_arbiter: undo writes of row %0d still queued", undo_row);
    end
  end

  // The countdown reaches zero in the cycle before the outgoing path reads
  // the word of the first write. This holds while the row labels run on
  // without a jump, which is the case whenever a codeword is queued.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (rst_n && !flush && entry_valid[entry] && entry_countdown[entry] == 9'd0) begin
        assert (entry_address[entry][0] == {outgoing_row, outgoing_position[3:1]}
                && entry_bank[entry][0] == outgoing_position[0])
        else $error("fec_port0_arbiter: deadline of entry %0d does not meet the outgoing read", entry);
      end
    end
  end

endmodule

// Unit test of the two register blocks and their handshake: register map,
// counters and CLEAR, timeout with a stopped line clock, each reset alone and
// both together in every cycle of a transfer, and accesses right after a reset
`timescale 1ns / 1ps

module fec_registers_tb;

  localparam int ENGINES = 2;
  localparam logic [31:0] BLOCK_ID = 32'h4645_4312;
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] COMMAND = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] CORRECTED_BITS = 12'h010;
  localparam logic [11:0] DROPPED0 = 12'h020;
  localparam logic [11:0] ERROR = 12'h030;
  localparam logic [11:0] CONFIG = 12'h034;

  // Clocks: the line clock can be stopped low for the timeout test.
  logic clk_line = 1'b0;
  logic clk_apb = 1'b0;
  logic line_clock_on = 1'b1;

  always begin
    #6.4;
    clk_line = line_clock_on ? !clk_line : 1'b0;
  end

  always #10 clk_apb = !clk_apb;

  // Resets
  logic rst_line_n = 1'b0;
  logic rst_apb_n = 1'b0;
  logic line_reset_n;
  logic apb_reset_n;
  logic [2:0] line_reset_copy_n;
  logic [2:0] apb_reset_copy_n;

  fec_reset_sync u_line_reset (
    .clk         (clk_line),
    .rst_async_n (rst_line_n),
    .test_mode   (1'b0),
    .rst_sync_n  (line_reset_n),
    .rst_copy_n  (line_reset_copy_n)
  );

  fec_reset_sync u_apb_reset (
    .clk         (clk_apb),
    .rst_async_n (rst_apb_n),
    .test_mode   (1'b0),
    .rst_sync_n  (apb_reset_n),
    .rst_copy_n  (apb_reset_copy_n)
  );

  // APB and line-side signals
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  bit          written;
  bit          reset_seen;
  bit          done_after_reset;

  logic [2:0]  request;
  logic [20:0] request_fields;
  logic [2:0]  acknowledge;
  logic [31:0] hold_data;
  logic        correct_enable;
  logic        hunt_request;

  logic [ENGINES-1:0][2:0] corrected_increment = '0;
  logic [ENGINES-1:0][2:0] outer_corrected_increment = '0;
  logic [ENGINES-1:0]      dropped_commit = '0;
  logic                    failed_codeword = 1'b0;
  logic                    lock_loss = 1'b0;
  logic                    marker_error = 1'b0;

  fec_line_registers #(
    .ENGINES (ENGINES)
  ) u_line_registers (
    .clk                       (clk_line),
    .rst_n                     (line_reset_n),
    .scan_enable               (1'b0),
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
    .lock_state                (2'd2),
    .alignment_offset          (5'd19),
    .row_valid                 (1'b1),
    .flush                     (1'b0)
  );

  fec_apb_registers #(
    .ENGINES (ENGINES)
  ) u_registers (
    .clk               (clk_apb),
    .rst_n             (apb_reset_n),
    .line_reset_copy_n (line_reset_copy_n),
    .apb_paddr         (paddr),
    .apb_psel          (psel),
    .apb_penable       (penable),
    .apb_pwrite        (pwrite),
    .apb_pwdata        (pwdata),
    .apb_prdata        (prdata),
    .apb_pready        (pready),
    .apb_pslverr       (pslverr),
    .request           (request),
    .request_fields    (request_fields),
    .acknowledge       (acknowledge),
    .hold_data         (hold_data)
  );

  // Bookkeeping
  int tests = 0;
  int failures = 0;
  int caught = 0;

  // Values taken by the line copy of CONTROL while watched
  logic watch_control = 1'b0;
  logic seen_control [4];

  always @(posedge clk_line) begin
    if (watch_control) begin
      seen_control[{hunt_request, correct_enable}] = 1'b1;
    end
  end

  task automatic check(logic condition, string what);
    tests++;
    if (!condition) begin
      failures++;
      if (failures <= 30) begin
        $display("FAIL at %0t ns: %s", $time, what);
      end
    end
  endtask

  // Bus rules, checked at every APB edge once the first reset is over
  logic bus_checks = 1'b0;

  always @(posedge clk_apb) begin
    if (bus_checks && !(psel && penable && pready && !pwrite) && prdata !== '0) begin
      failures++;
      $display("FAIL at %0t ns: prdata %h outside a read's last cycle", $time, prdata);
    end
    if (bus_checks && pslverr !== 1'b0 && pready !== 1'b1) begin
      failures++;
      $display("FAIL at %0t ns: pslverr without pready", $time);
    end
  end

  // Line-side events and their expected counts
  logic events_on = 1'b0;
  int   expected_count [4 + ENGINES];

  task automatic clear_expected();
    for (int i = 0; i < 4 + ENGINES; i++) begin
      expected_count[i] = 0;
    end
  endtask

  always @(posedge clk_line or negedge rst_line_n) begin
    if (!rst_line_n) begin
      corrected_increment <= '0;
      outer_corrected_increment <= '0;
      dropped_commit <= '0;
      failed_codeword <= 1'b0;
      lock_loss <= 1'b0;
      marker_error <= 1'b0;
      clear_expected();
    end else if (events_on) begin
      for (int k = 0; k < ENGINES; k++) begin
        corrected_increment[k] <= 3'($urandom_range(0, 3));
        outer_corrected_increment[k] <= 3'($urandom_range(0, 3));
        dropped_commit[k] <= ($urandom_range(0, 7) == 0);
      end
      failed_codeword <= ($urandom_range(0, 3) == 0);
      lock_loss <= ($urandom_range(0, 9) == 0);
      marker_error <= ($urandom_range(0, 4) == 0);
    end else begin
      corrected_increment <= '0;
      outer_corrected_increment <= '0;
      dropped_commit <= '0;
      failed_codeword <= 1'b0;
      lock_loss <= 1'b0;
      marker_error <= 1'b0;
    end
  end

  // The inputs as the line registers see them, counted once per line cycle
  always @(posedge clk_line) begin
    if (line_reset_n) begin
      for (int k = 0; k < ENGINES; k++) begin
        expected_count[0] += 32'(corrected_increment[k]) + 32'(outer_corrected_increment[k]);
        expected_count[4 + k] += 32'(dropped_commit[k]);
      end
      expected_count[1] += 32'(failed_codeword);
      expected_count[2] += 32'(lock_loss);
      expected_count[3] += 32'(marker_error);
    end
  end

  // APB master
  logic [31:0] read_data;
  logic        slave_error;
  int          wait_cycles;

  task automatic transfer(logic write, logic [11:0] address, logic [31:0] data);
    @(posedge clk_apb);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge clk_apb);
    #1;
    penable = 1'b1;
    wait_cycles = 1;
    forever begin
      @(posedge clk_apb);
      if (pready) begin
        break;
      end
      wait_cycles++;
      if (wait_cycles > 2000) begin
        check(1'b0, "transfer never completes");
        break;
      end
    end
    read_data = prdata;
    slave_error = pslverr;
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] value, string what);
    transfer(1'b0, address, '0);
    check(!slave_error && read_data == value, $sformatf("%s: read %h err %b, expected %h", what, read_data,
                                                         slave_error, value));
  endtask

  task automatic wait_line(int cycles);
    repeat (cycles) @(posedge clk_line);
  endtask

  task automatic read_counters(string what);
    for (int i = 0; i < 4 + ENGINES; i++) begin
      logic [11:0] address;
      address = i < 4 ? CORRECTED_BITS + 12'(4 * i) : DROPPED0 + 12'(4 * (i - 4));
      read_expect(address, 32'(expected_count[i]), $sformatf("%s counter %0d", what, i));
    end
  endtask

  task automatic reset_both();
    rst_line_n = 1'b0;
    rst_apb_n = 1'b0;
    repeat (8) @(posedge clk_apb);
    rst_line_n = 1'b1;
    rst_apb_n = 1'b1;
    repeat (4) @(posedge clk_apb);
  endtask

  initial begin
    clear_expected();
    reset_both();
    bus_checks = 1'b1;

    // Register map
    transfer(1'b0, ID, '0);
    check(read_data == BLOCK_ID && !slave_error && wait_cycles == 1, "ID with no wait state");
    read_expect(CONFIG, ENGINES, "CONFIG");
    read_expect(ID | 12'h003, BLOCK_ID, "ID with address bits 1:0 set");
    read_expect(CONTROL, 32'h1, "CONTROL after reset");
    read_expect(STATUS, (32'd19 << 4) | 32'd2, "STATUS");
    transfer(1'b0, COMMAND, '0);
    check(read_data == '0 && !slave_error && wait_cycles == 1, "COMMAND read");
    transfer(1'b0, 12'h040, '0);
    check(slave_error && wait_cycles == 1, "undefined offset read");
    transfer(1'b1, 12'h038, 32'hFFFF_FFFF);
    check(slave_error && wait_cycles == 1, "undefined offset write");
    transfer(1'b0, DROPPED0 + 12'(4 * ENGINES), '0);
    check(slave_error && read_data == '0, "DROPPED_COMMITS of an engine that is not built");
    transfer(1'b1, ID, 32'h0);
    check(!slave_error && wait_cycles == 1, "write to ID");
    transfer(1'b1, STATUS, 32'hFFFF_FFFF);
    check(!slave_error && wait_cycles == 1, "write to STATUS");
    read_expect(STATUS, (32'd19 << 4) | 32'd2, "STATUS after a write");

    // CONTROL reaches the line domain
    transfer(1'b1, CONTROL, 32'hFFFF_FFFE);
    check(!slave_error, "CONTROL write");
    check(correct_enable == 1'b0 && hunt_request == 1'b1, "CONTROL line copy after write");
    read_expect(CONTROL, 32'h2, "CONTROL read back");
    transfer(1'b1, CONTROL, 32'h1);

    // Counters and CLEAR
    events_on = 1'b1;
    wait_line(500);
    events_on = 1'b0;
    wait_line(4);
    read_counters("after events");
    transfer(1'b1, COMMAND, 32'h1);
    check(!slave_error, "CLEAR");
    clear_expected();
    read_counters("after CLEAR");

    // Timeout with the line clock stopped, then the late acknowledge
    @(negedge clk_line);
    line_clock_on = 1'b0;
    transfer(1'b0, CONTROL, '0);
    check(slave_error && read_data == '0 && wait_cycles == 256, $sformatf("timeout after %0d cycles", wait_cycles));
    read_expect(ERROR, 32'h1, "ERROR.TIMEOUT set");
    transfer(1'b0, STATUS, '0);
    check(slave_error && wait_cycles == 1, "line access while the timed-out handshake is busy");
    read_expect(ID, BLOCK_ID, "ID while the handshake is busy");
    line_clock_on = 1'b1;
    wait_line(20);
    read_expect(CONTROL, 32'h1, "CONTROL after the late acknowledge");
    transfer(1'b1, ERROR, 32'h1);
    read_expect(ERROR, 32'h0, "ERROR cleared");

    // Line reset alone, in every cycle of a CONTROL write
    for (int delay = 0; delay < 12; delay++) begin
      logic expect_value_b;
      transfer(1'b1, CONTROL, 32'h2);
      events_on = 1'b1;
      fork
        transfer(1'b1, CONTROL, 32'h3);
        begin
          repeat (delay) @(posedge clk_apb);
          #3;
          rst_line_n = 1'b0;
          repeat (8) @(posedge clk_line);
          #1;
          seen_control = '{default: 1'b0};
          watch_control = 1'b1;
          rst_line_n = 1'b1;
        end
      join
      events_on = 1'b0;
      expect_value_b = !slave_error;
      caught += 32'(slave_error);
      wait (rst_line_n);
      transfer(1'b0, CONTROL, '0);
      while (slave_error) begin
        transfer(1'b0, CONTROL, '0);
      end
      watch_control = 1'b0;
      check(expect_value_b || !seen_control[3], $sformatf("line reset at %0d: a write that ended with an error reached the line domain", delay));
      check(read_data == (expect_value_b ? 32'h3 : 32'h2),
            $sformatf("line reset at %0d: CONTROL %h after a write that ended with error %b", delay, read_data,
                      !expect_value_b));
      check(correct_enable == read_data[0] && hunt_request == read_data[1], "CONTROL line copy after line reset");
      wait_line(4);
      read_counters($sformatf("line reset at %0d", delay));
    end

    check(caught > 0 && caught < 12, $sformatf("line reset caught %0d of 12 writes", caught));
    caught = 0;

    // An access during the line reset ends at once, one after it waits for the resend.
    rst_line_n = 1'b0;
    repeat (3) @(posedge clk_apb);
    transfer(1'b0, CONTROL, '0);
    check(slave_error && wait_cycles == 1, "line access during line reset");
    repeat (3) @(posedge clk_apb);
    rst_line_n = 1'b1;
    transfer(1'b0, CONTROL, '0);
    check(!slave_error || wait_cycles == 1, "line access just after line reset");
    read_expect(CONTROL, 32'h3, "CONTROL resent after line reset");

    // APB reset alone, in every cycle of a CONTROL write, after an odd or even
    // number of earlier writes; counters keep running.
    for (int delay = 0; delay < 24; delay++) begin
      for (int earlier = 0; earlier <= delay % 2; earlier++) begin
        transfer(1'b1, CONTROL, 32'h2);
      end
      events_on = 1'b1;
      fork
        begin
          transfer(1'b1, CONTROL, 32'h3);
          done_after_reset = rst_apb_n && reset_seen;
        end
        begin
          reset_seen = 1'b0;
          repeat (delay) @(posedge clk_line);
          #2;
          rst_apb_n = 1'b0;
          reset_seen = 1'b1;
          repeat (6) @(posedge clk_apb);
          #1;
          rst_apb_n = 1'b1;
        end
      join
      events_on = 1'b0;
      caught += 32'(slave_error);
      // Completed before the reset: the reset restores the reset value
      written = !slave_error && done_after_reset;
      wait (rst_apb_n);
      wait_line(4);
      // A write whose setup phase the slave sampled while held in reset is served
      // after the release; one caught by the reset ends with an error.
      read_expect(CONTROL, written ? 32'h3 : 32'h1, $sformatf("CONTROL after APB reset at %0d", delay));
      check(correct_enable == 1'b1 && hunt_request == written, "CONTROL line copy after APB reset");
      read_counters($sformatf("APB reset at %0d", delay));
    end

    check(caught > 0 && caught < 24, $sformatf("APB reset caught %0d of 24 writes", caught));

    // A transfer in the first cycle after the APB reset is served.
    @(posedge clk_apb);
    #1;
    rst_apb_n = 1'b0;
    repeat (6) @(posedge clk_apb);
    #15;
    rst_apb_n = 1'b1;
    transfer(1'b0, ID, '0);
    check(read_data == BLOCK_ID && !slave_error, "ID read in the first cycle after APB reset");
    read_expect(CONTROL, 32'h1, "CONTROL read right after APB reset");

    // Both resets together in every cycle of a CONTROL write
    for (int delay = 0; delay < 10; delay++) begin
      transfer(1'b1, CONTROL, 32'h2);
      fork
        begin
          transfer(1'b1, CONTROL, 32'h0);
          done_after_reset = rst_apb_n && reset_seen;
        end
        begin
          reset_seen = 1'b0;
          repeat (delay) @(posedge clk_apb);
          #4;
          rst_apb_n = 1'b0;
          rst_line_n = 1'b0;
          reset_seen = 1'b1;
          repeat (8) @(posedge clk_line);
          repeat (6) @(posedge clk_apb);
          #1;
          rst_apb_n = 1'b1;
          rst_line_n = 1'b1;
        end
      join
      written = !slave_error && done_after_reset;
      wait (rst_apb_n);
      clear_expected();
      wait_line(6);
      transfer(1'b0, CONTROL, '0);
      while (slave_error) begin
        transfer(1'b0, CONTROL, '0);
      end
      check(read_data == (written ? 32'h0 : 32'h1), $sformatf("both resets at %0d: CONTROL %h", delay, read_data));
      read_counters($sformatf("both resets at %0d", delay));
    end

    $display("fec_registers_tb: %0d passed, %0d failed", tests - failures, failures);
    if (failures != 0) begin
      $error("fec_registers_tb failed");
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule

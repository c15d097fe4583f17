// Unit test of the two register blocks and their handshake: register map,
// counters and CLEAR, timeout with a stopped line clock, each reset alone and
// both together in every cycle of a transfer, the order of the two releases,
// accesses right after a reset, and the upset flag over the line copies of
// CONTROL
`timescale 1ns / 1ps

// The run list builds the bench once for each number of engines.
`ifndef REGISTERS_TB_ENGINES
`define REGISTERS_TB_ENGINES 2
`endif

module fec_registers_tb;

  localparam int ENGINES = `REGISTERS_TB_ENGINES;
  // ID holds the block name and the revision byte. The bench checks the upset
  // flag, which releases from 1.3 on have, and takes the exact ID from its
  // first read.
  localparam logic [23:0] BLOCK_NAME = 24'h46_4543;
  localparam logic [7:0]  FIRST_REVISION = 8'h13;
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
  logic [31:0] block_id;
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

  // Request fields as qualified data
  // The fields are recorded at each launch, the APB edge at which the request
  // toggles to a new request (not the withdrawal while the line domain is seen
  // in reset). Until the line side has served that request, every copy must
  // hold the launched value, and in its access cycle the line side must vote
  // exactly that value, whatever rst_apb_n does in between.
  logic [6:0] launched_fields;
  bit         launched = 1'b0;
  bit         fields_pending = 1'b0;
  int         launches = 0;
  int         field_faults = 0;
  int         access_faults = 0;

  task automatic field_fault(string what);
    failures++;
    field_faults++;
    if (field_faults <= 10) begin
      $display("FAIL at %0t ns: %s", $time, what);
    end
  endtask

  always @(posedge clk_apb) begin
    if (apb_reset_n && u_registers.line_active && u_registers.next_request !== u_registers.request_toggle) begin
      launched_fields = u_registers.next_fields;
      launched = 1'b1;
      fields_pending = 1'b1;
      launches++;
    end
  end

  always @(posedge clk_line) begin
    if (line_reset_n && fields_pending && request_fields !== {3{launched_fields}}) begin
      field_fault($sformatf("request field copies %h before the line side served the launch of %h",
                            request_fields, launched_fields));
    end
    if (line_reset_n && launched && u_line_registers.access) begin
      if (u_line_registers.voted_fields !== launched_fields) begin
        access_faults++;
        field_fault($sformatf("line access took fields %h, the launch sent %h", u_line_registers.voted_fields,
                              launched_fields));
      end
      fields_pending = 1'b0;
    end
  end

  // Line accesses of CONTROL, and the last value written by one
  int         control_reads_served = 0;
  int         control_writes_served = 0;
  logic [1:0] control_served;

  always @(posedge clk_line) begin
    if (line_reset_n && u_line_registers.access && u_line_registers.request_address == 4'(CONTROL >> 2)) begin
      if (u_line_registers.request_write) begin
        control_writes_served++;
        control_served = u_line_registers.request_data;
      end else begin
        control_reads_served++;
      end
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

  // Order of the two releases
  // Traffic runs and a counter read leaves its count in the hold register.
  // Both resets are then held past their minimum, rst_apb_n is released lead
  // ns before rst_line_n (after it for a negative lead), and a CONTROL access
  // is set up in the given clk_apb cycle after the later release. It must end
  // with PSLVERR, or with OKAY once the line domain has served it: a read then
  // returns 0x1, and a write of 0x2 is in the line copy when it completes.
  localparam logic [1:0] ORDER_WRITE_VALUE = 2'b10;
  localparam real        RESET_HOLD_NS = 200.0;

  int order_okay;
  int order_refused;

  task automatic release_order_case(input real lead, input real release_phase, input int setup_cycle,
                                    input bit write);
    string      what;
    int         reads_before;
    int         writes_before;
    bit         accepted;
    logic [1:0] line_control;

    what = $sformatf("rst_apb_n %0.1f ns before rst_line_n, CONTROL %s in cycle %0d after the later release",
                     lead, write ? "write" : "read", setup_cycle);

    // Counter value in the hold register
    events_on = 1'b1;
    wait_line(30);
    transfer(1'b0, CORRECTED_BITS, '0);
    check(!slave_error && read_data > 32'h1, $sformatf("%s: CORRECTED_BITS before the resets read %h err %b", what,
                                                        read_data, slave_error));

    // Both resets past their minimum, released in the given order
    @(posedge clk_apb);
    #3;
    rst_line_n = 1'b0;
    rst_apb_n = 1'b0;
    #(RESET_HOLD_NS);
    @(posedge clk_apb);
    #(release_phase);
    if (lead >= 0.0) begin
      rst_apb_n = 1'b1;
      #(lead);
      rst_line_n = 1'b1;
    end else begin
      rst_line_n = 1'b1;
      #(-lead);
      rst_apb_n = 1'b1;
    end

    // Access in the given cycle after the later release
    repeat (setup_cycle - 1) @(posedge clk_apb);
    reads_before = control_reads_served;
    writes_before = control_writes_served;
    transfer(write, CONTROL, 32'(ORDER_WRITE_VALUE));
    accepted = !slave_error;
    line_control = {hunt_request, correct_enable};
    events_on = 1'b0;
    if (!accepted) begin
      order_refused++;
    end else if (write) begin
      order_okay++;
      check(control_writes_served > writes_before && control_served == ORDER_WRITE_VALUE &&
            line_control == ORDER_WRITE_VALUE,
            $sformatf("%s: OKAY after %0d cycles with line CONTROL %b and %0d line writes", what, wait_cycles,
                      line_control, control_writes_served - writes_before));
    end else begin
      order_okay++;
      check(read_data == 32'h1 && control_reads_served > reads_before,
            $sformatf("%s: OKAY after %0d cycles with %h and %0d line reads", what, wait_cycles, read_data,
                      control_reads_served - reads_before));
    end

    // CONTROL afterwards: the write if it was accepted, else the reset value
    transfer(1'b0, CONTROL, '0);
    while (slave_error) begin
      transfer(1'b0, CONTROL, '0);
    end
    check(read_data == (write && accepted ? 32'(ORDER_WRITE_VALUE) : 32'h1),
          $sformatf("%s: CONTROL %h afterwards", what, read_data));
    check({hunt_request, correct_enable} == read_data[1:0], $sformatf("%s: line CONTROL afterwards", what));
  endtask

  // Leads in tenths of a clk_apb cycle, from first to last
  task automatic release_order_sweep(input int first, input int last, input string what);
    int failures_before;
    failures_before = failures;
    order_okay = 0;
    order_refused = 0;
    for (int tenths = first; tenths <= last; tenths++) begin
      for (int setup_cycle = 1; setup_cycle <= 4; setup_cycle++) begin
        for (int access = 0; access < 4; access++) begin
          release_order_case(2.0 * tenths, access < 2 ? 2.0 : 12.0, setup_cycle, access[0]);
        end
      end
    end
    $display("%s: %0d accesses OKAY, %0d PSLVERR, %0d failed checks", what, order_okay, order_refused,
             failures - failures_before);
  endtask

  // APB reset in a CLEAR or a CONTROL write
  // With the counters at rest and nonzero and CONTROL at 0x2, rst_apb_n falls
  // the given line cycles and phase after the setup phase of a CLEAR or of a
  // CONTROL write of 0x1. Every counter must then be cleared, or every one
  // kept, in all 32 bits, and the line copy of CONTROL may only take the old
  // value or the new one (0x1 is also the value sent after the reset).
  int clear_kept;
  int clear_done;

  task automatic apb_reset_in_write(input bit clear, input int line_cycles, input real phase);
    string       what;
    logic [31:0] kept_value [4 + ENGINES];
    logic [31:0] value;
    bit          kept;
    bit          zero;
    bit          done_before;

    what = $sformatf("APB reset %0d line cycles and %0.1f ns into a %s", line_cycles, phase,
                     clear ? "CLEAR" : "CONTROL write");
    write_control(2'b10);
    events_on = 1'b1;
    wait_line(100);
    events_on = 1'b0;
    wait_line(4);
    for (int i = 0; i < 4 + ENGINES; i++) begin
      kept_value[i] = 32'(expected_count[i]);
      check(kept_value[i] != 32'h0, $sformatf("%s: counter %0d is zero before the reset", what, i));
    end

    seen_control = '{default: 1'b0};
    watch_control = 1'b1;
    fork
      begin
        transfer(1'b1, clear ? COMMAND : CONTROL, 32'h1);
        done_before = !reset_seen;
      end
      begin
        reset_seen = 1'b0;
        repeat (2) @(posedge clk_apb);
        repeat (line_cycles) @(posedge clk_line);
        #(phase);
        rst_apb_n = 1'b0;
        reset_seen = 1'b1;
        #(RESET_HOLD_NS);
        rst_apb_n = 1'b1;
      end
    join
    check(!(done_before && slave_error), $sformatf("%s: PSLVERR before the reset", what));
    wait (rst_apb_n);
    wait_line(4);
    transfer(1'b0, CONTROL, '0);
    while (slave_error) begin
      transfer(1'b0, CONTROL, '0);
    end
    check(read_data == 32'h1, $sformatf("%s: CONTROL %h after the reset", what, read_data));
    watch_control = 1'b0;
    check(!seen_control[0] && !seen_control[3], $sformatf("%s: line CONTROL took 0x0 %b or 0x3 %b", what,
                                                         seen_control[0], seen_control[3]));

    kept = 1'b1;
    zero = 1'b1;
    for (int i = 0; i < 4 + ENGINES; i++) begin
      logic [11:0] address;
      address = i < 4 ? CORRECTED_BITS + 12'(4 * i) : DROPPED0 + 12'(4 * (i - 4));
      transfer(1'b0, address, '0);
      value = slave_error ? 32'hDEAD_0000 : read_data;
      kept = kept && value == kept_value[i];
      zero = zero && value == 32'h0;
    end
    if (clear) begin
      check(kept || zero, $sformatf("%s: counters neither all kept nor all cleared", what));
      check(zero || !done_before, $sformatf("%s: counters kept after a CLEAR that completed before it", what));
      clear_kept += 32'(kept);
      clear_done += 32'(zero);
    end else begin
      check(kept, $sformatf("%s: counters changed", what));
    end
    if (zero) begin
      clear_expected();
    end
  endtask

  // Upset flag over the line copies of CONTROL, UPSET in STATUS bit 2. The APB
  // copy of CONTROL has no flag, and ERROR bit 1 reads 0 whatever its copies do.
  localparam int LINE_SIDE = 0;
  localparam int APB_SIDE = 1;
  localparam int FLAG_EDGES = 2;

  logic [1:0] flip_value;
  logic [1:0] stuck_mask = 2'b00;
  logic [1:0] stuck_bits = 2'b00;
  logic       control_steady = 1'b0;
  logic [1:0] steady_value;

  // The voted line copy must not move while a single copy is wrong.
  always @(correct_enable or hunt_request) begin
    if (control_steady) begin
      check({hunt_request, correct_enable} === steady_value,
            $sformatf("line CONTROL moved to %b%b while one copy was wrong", hunt_request, correct_enable));
    end
  end

  function automatic string side_name(input int side);
    return side == APB_SIDE ? "APB CONTROL copy" : "line CONTROL";
  endfunction

  function automatic bit copies_agree(input int side);
    if (side == APB_SIDE) begin
      return u_registers.u_control_copy.copy_0 === u_registers.u_control_copy.copy_1 &&
             u_registers.u_control_copy.copy_0 === u_registers.u_control_copy.copy_2;
    end
    return u_line_registers.u_control.copy_0 === u_line_registers.u_control.copy_1 &&
           u_line_registers.u_control.copy_0 === u_line_registers.u_control.copy_2;
  endfunction

  task automatic side_edge(input int side);
    if (side == APB_SIDE) begin
      @(posedge clk_apb);
    end else begin
      @(posedge clk_line);
    end
  endtask

  // A force keeps its expression alive, so the flipped value is taken into
  // flip_value first and left alone until the release.
  task automatic force_copy(input int side, input int copy, input int index);
    case (side * 3 + copy)
      0: begin
        flip_value = u_line_registers.u_control.copy_0 ^ (2'b01 << index);
        force u_line_registers.u_control.copy_0 = flip_value;
      end
      1: begin
        flip_value = u_line_registers.u_control.copy_1 ^ (2'b01 << index);
        force u_line_registers.u_control.copy_1 = flip_value;
      end
      2: begin
        flip_value = u_line_registers.u_control.copy_2 ^ (2'b01 << index);
        force u_line_registers.u_control.copy_2 = flip_value;
      end
      3: begin
        flip_value = u_registers.u_control_copy.copy_0 ^ (2'b01 << index);
        force u_registers.u_control_copy.copy_0 = flip_value;
      end
      4: begin
        flip_value = u_registers.u_control_copy.copy_1 ^ (2'b01 << index);
        force u_registers.u_control_copy.copy_1 = flip_value;
      end
      default: begin
        flip_value = u_registers.u_control_copy.copy_2 ^ (2'b01 << index);
        force u_registers.u_control_copy.copy_2 = flip_value;
      end
    endcase
  endtask

  // The bits of stuck_mask are held at stuck_bits, and the other bit follows
  // the next copy, as a copy with one flip-flop stuck would.
  task automatic stick_copy(input int side, input int copy);
    case (side * 3 + copy)
      0: force u_line_registers.u_control.copy_0 = (u_line_registers.u_control.copy_1 & ~stuck_mask) | (stuck_bits & stuck_mask);
      1: force u_line_registers.u_control.copy_1 = (u_line_registers.u_control.copy_2 & ~stuck_mask) | (stuck_bits & stuck_mask);
      2: force u_line_registers.u_control.copy_2 = (u_line_registers.u_control.copy_0 & ~stuck_mask) | (stuck_bits & stuck_mask);
      3: force u_registers.u_control_copy.copy_0 = (u_registers.u_control_copy.copy_1 & ~stuck_mask) | (stuck_bits & stuck_mask);
      4: force u_registers.u_control_copy.copy_1 = (u_registers.u_control_copy.copy_2 & ~stuck_mask) | (stuck_bits & stuck_mask);
      default: force u_registers.u_control_copy.copy_2 = (u_registers.u_control_copy.copy_0 & ~stuck_mask) | (stuck_bits & stuck_mask);
    endcase
  endtask

  task automatic release_copy(input int side, input int copy);
    case (side * 3 + copy)
      0: release u_line_registers.u_control.copy_0;
      1: release u_line_registers.u_control.copy_1;
      2: release u_line_registers.u_control.copy_2;
      3: release u_registers.u_control_copy.copy_0;
      4: release u_registers.u_control_copy.copy_1;
      default: release u_registers.u_control_copy.copy_2;
    endcase
  endtask

  // Forced just after an edge and released before the next, so the copy keeps
  // the flipped value until it reloads the vote.
  task automatic flip_copy(input int side, input int copy, input int index);
    side_edge(side);
    #1;
    force_copy(side, copy, index);
    #3;
    release_copy(side, copy);
  endtask

  // Line edges until the flag reads 1, checked against the bound
  task automatic expect_flag_set(input string what);
    int edges;
    edges = 0;
    while (u_line_registers.upset !== 1'b1 && edges <= FLAG_EDGES) begin
      @(posedge clk_line);
      #1;
      edges++;
    end
    check(u_line_registers.upset === 1'b1 && edges <= FLAG_EDGES,
          $sformatf("%s: UPSET %b after %0d edges", what, u_line_registers.upset, edges));
  endtask

  function automatic logic [31:0] status_value(input logic flag);
    return (32'd19 << 4) | {29'd0, flag, 2'd2};
  endfunction

  task automatic expect_flag(input logic flag, input string what);
    read_expect(STATUS, status_value(flag), {what, ": STATUS"});
    read_expect(ERROR, 32'h0, {what, ": ERROR"});
  endtask

  task automatic clear_flag();
    transfer(1'b1, COMMAND, 32'h1);
    check(!slave_error, "CLEAR");
    clear_expected();
  endtask

  // Writes of 1 to ERROR bit 1, alone and with every bit, change nothing.
  task automatic write_error_bit_1(input logic flag, input string what);
    transfer(1'b1, ERROR, 32'h2);
    check(!slave_error, {what, ": ERROR write of 2"});
    expect_flag(flag, {what, ", after a write of 2 to ERROR"});
    transfer(1'b1, ERROR, 32'hFFFF_FFFF);
    check(!slave_error, {what, ": ERROR write of all ones"});
    expect_flag(flag, {what, ", after a write of all ones to ERROR"});
  endtask

  task automatic write_control(input logic [1:0] value);
    transfer(1'b1, CONTROL, 32'(value));
    check(!slave_error, "CONTROL write");
  endtask

  task automatic pulse_reset(input bit line, input bit apb);
    rst_line_n = !line;
    rst_apb_n = !apb;
    repeat (8) @(posedge clk_line);
    repeat (6) @(posedge clk_apb);
    #1;
    rst_line_n = 1'b1;
    rst_apb_n = 1'b1;
    repeat (4) @(posedge clk_apb);
    transfer(1'b0, CONTROL, '0);
    while (slave_error) begin
      transfer(1'b0, CONTROL, '0);
    end
  endtask

  // One flipped line copy: the flag sets within two edges, holds over
  // refreshes, reads, writes elsewhere and writes to ERROR, and only CLEAR
  // takes it back. Nothing else changes.
  task automatic flip_case(input int copy, input int index);
    string what;
    logic [1:0] control_value;

    what = $sformatf("line CONTROL copy %0d bit %0d flipped", copy, index);
    control_value = {hunt_request, correct_enable};
    check(u_line_registers.upset === 1'b0, {what, ": the flag set before the flip"});
    steady_value = control_value;
    control_steady = 1'b1;
    flip_copy(LINE_SIDE, copy, index);
    expect_flag_set(what);
    check(copies_agree(LINE_SIDE), {what, ": copies still differ"});
    expect_flag(1'b1, what);
    read_expect(CONTROL, 32'(control_value), {what, ": CONTROL"});
    read_counters(what);

    // A read of ERROR may carry write data, which it must ignore.
    wait_line(700);
    expect_flag(1'b1, {what, ", held"});
    transfer(1'b0, ERROR, 32'hFFFF_FFFF);
    check(read_data == 32'h0, $sformatf("%s: ERROR read with write data %h", what, read_data));
    transfer(1'b1, ID, 32'hFFFF_FFFF);
    transfer(1'b1, STATUS, 32'hFFFF_FFFF);
    transfer(1'b1, CONFIG, 32'hFFFF_FFFF);
    expect_flag(1'b1, {what, ", after reads and writes elsewhere"});
    transfer(1'b1, COMMAND, 32'h0);
    write_error_bit_1(1'b1, what);

    clear_flag();
    expect_flag(1'b0, {what, ", after CLEAR"});
    read_expect(CONTROL, 32'(control_value), {what, ": CONTROL at the end"});
    control_steady = 1'b0;
  endtask

  // The flag set in the cycle of CLEAR stays set, and CLEAR still acts.
  task automatic clear_meets_flip(input int copy, input int index);
    string what;
    int edges;

    what = $sformatf("line CONTROL copy %0d bit %0d flipped in the cycle of CLEAR", copy, index);
    events_on = 1'b1;
    wait_line(50);
    events_on = 1'b0;
    wait_line(4);
    fork
      clear_flag();
      begin
        edges = 0;
        @(posedge clk_line);
        #1;
        while (u_line_registers.clear !== 1'b1 && edges < 100) begin
          @(posedge clk_line);
          #1;
          edges++;
        end
        check(u_line_registers.clear === 1'b1, {what, ": no clear seen"});
        force_copy(LINE_SIDE, copy, index);
        #3;
        release_copy(LINE_SIDE, copy);
        @(posedge clk_line);
        #1;
        check(u_line_registers.upset === 1'b1, {what, ": CLEAR won"});
      end
    join
    expect_flag(1'b1, what);
    read_counters(what);
    clear_flag();
    expect_flag(1'b0, {what, ", after the next CLEAR"});
  endtask

  // A line copy stuck against its register sets the flag again after every
  // CLEAR. One stuck at the register's value shows only once software writes
  // the other value.
  task automatic stuck_case(input int copy, input int index);
    string what;
    logic [1:0] control_value;

    control_value = {hunt_request, correct_enable};
    what = $sformatf("line CONTROL copy %0d bit %0d stuck at %b", copy, index, !control_value[index]);
    stuck_mask = 2'b01 << index;
    stuck_bits = ~control_value;
    steady_value = control_value;
    control_steady = 1'b1;
    @(posedge clk_line);
    #1;
    stick_copy(LINE_SIDE, copy);
    expect_flag_set(what);
    for (int round = 0; round < 3; round++) begin
      clear_flag();
      expect_flag(1'b1, $sformatf("%s, clear %0d", what, round));
      wait_line(20);
    end
    read_expect(CONTROL, 32'(control_value), {what, ": CONTROL"});
    @(posedge clk_line);
    #1;
    release_copy(LINE_SIDE, copy);
    @(posedge clk_line);
    #1;
    check(copies_agree(LINE_SIDE), {what, ": copies differ after the release"});
    clear_flag();
    expect_flag(1'b0, {what, ", released and cleared"});
    control_steady = 1'b0;

    what = $sformatf("line CONTROL copy %0d bit %0d stuck at %b", copy, index, control_value[index]);
    stuck_bits = control_value;
    @(posedge clk_line);
    #1;
    stick_copy(LINE_SIDE, copy);
    wait_line(700);
    clear_flag();
    expect_flag(1'b0, {what, ", hidden"});
    write_control(control_value ^ stuck_mask);
    expect_flag_set({what, ", after the other value was written"});
    expect_flag(1'b1, {what, ", after the other value was written"});
    read_expect(CONTROL, 32'(control_value ^ stuck_mask), {what, ": CONTROL after the write"});
    check({hunt_request, correct_enable} === (control_value ^ stuck_mask), {what, ": line CONTROL after the write"});
    write_control(control_value);
    clear_flag();
    expect_flag(1'b0, {what, ", written back and cleared"});
    @(posedge clk_line);
    #1;
    release_copy(LINE_SIDE, copy);
    @(posedge clk_line);
    #1;
    check(copies_agree(LINE_SIDE), {what, ": copies differ after the release"});
  endtask

  // The line reset clears the flag, and the APB reset leaves it set.
  task automatic reset_case();
    string what;

    what = "line flag";
    flip_copy(LINE_SIDE, 1, 0);
    expect_flag_set(what);
    pulse_reset(1'b0, 1'b1);
    expect_flag(1'b1, {what, " over the APB reset"});
    pulse_reset(1'b1, 1'b0);
    expect_flag(1'b0, {what, " after the line reset"});
  endtask

  // One flipped copy of the APB copy of CONTROL: its copies agree again at the
  // next edge, neither STATUS bit 2 nor ERROR bit 1 sets, and writes of 1 to
  // ERROR bit 1 change nothing.
  task automatic apb_flip_case(input int copy, input int index);
    string what;
    logic [1:0] control_value;

    what = $sformatf("APB CONTROL copy %0d bit %0d flipped", copy, index);
    control_value = {hunt_request, correct_enable};
    steady_value = control_value;
    control_steady = 1'b1;
    flip_copy(APB_SIDE, copy, index);
    @(posedge clk_apb);
    #1;
    check(copies_agree(APB_SIDE), {what, ": copies still differ"});
    repeat (FLAG_EDGES) @(posedge clk_line);
    #1;
    check(u_line_registers.upset === 1'b0, {what, ": the line flag set"});
    expect_flag(1'b0, what);
    read_expect(CONTROL, 32'(control_value), {what, ": CONTROL"});
    wait_line(700);
    write_error_bit_1(1'b0, what);
    read_expect(CONTROL, 32'(control_value), {what, ": CONTROL at the end"});
    control_steady = 1'b0;
  endtask

  // A stuck copy of the APB copy of CONTROL: ERROR bit 1 reads 0 while it is
  // stuck against the register, and after the other value is written while it
  // is stuck at the register's value.
  task automatic apb_stuck_case(input int copy, input int index);
    string what;
    logic [1:0] control_value;

    control_value = {hunt_request, correct_enable};
    what = $sformatf("APB CONTROL copy %0d bit %0d stuck at %b", copy, index, !control_value[index]);
    stuck_mask = 2'b01 << index;
    stuck_bits = ~control_value;
    steady_value = control_value;
    control_steady = 1'b1;
    @(posedge clk_apb);
    #1;
    stick_copy(APB_SIDE, copy);
    wait_line(700);
    expect_flag(1'b0, what);
    write_error_bit_1(1'b0, what);
    read_expect(CONTROL, 32'(control_value), {what, ": CONTROL"});
    @(posedge clk_apb);
    #1;
    release_copy(APB_SIDE, copy);
    @(posedge clk_apb);
    #1;
    check(copies_agree(APB_SIDE), {what, ": copies differ after the release"});
    control_steady = 1'b0;

    what = $sformatf("APB CONTROL copy %0d bit %0d stuck at %b", copy, index, control_value[index]);
    stuck_bits = control_value;
    @(posedge clk_apb);
    #1;
    stick_copy(APB_SIDE, copy);
    write_control(control_value ^ stuck_mask);
    expect_flag(1'b0, {what, ", after the other value was written"});
    write_error_bit_1(1'b0, {what, ", after the other value was written"});
    read_expect(CONTROL, 32'(control_value ^ stuck_mask), {what, ": CONTROL after the write"});
    check({hunt_request, correct_enable} === (control_value ^ stuck_mask), {what, ": line CONTROL after the write"});
    write_control(control_value);
    @(posedge clk_apb);
    #1;
    release_copy(APB_SIDE, copy);
    @(posedge clk_apb);
    #1;
    check(copies_agree(APB_SIDE), {what, ": copies differ after the release"});
    expect_flag(1'b0, {what, ", released"});
  endtask

  task automatic upset_cases();
    write_control(2'b01);
    expect_flag(1'b0, "before any flip");
    write_error_bit_1(1'b0, "with no upset");
    for (int copy = 0; copy < 3; copy++) begin
      for (int index = 0; index < 2; index++) begin
        flip_case(copy, index);
        apb_flip_case(copy, index);
      end
    end
    write_control(2'b10);
    flip_case(2, 1);
    clear_meets_flip(0, 1);
    clear_meets_flip(2, 0);
    stuck_case(1, 0);
    stuck_case(2, 1);
    apb_stuck_case(1, 0);
    apb_stuck_case(2, 1);
    write_control(2'b01);
    stuck_case(0, 0);
    stuck_case(1, 1);
    apb_stuck_case(0, 0);
    apb_stuck_case(1, 1);
    reset_case();
  endtask

  initial begin
    $timeformat(-9, 1, "", 0);
    clear_expected();
    reset_both();
    bus_checks = 1'b1;

    // Register map
    transfer(1'b0, ID, '0);
    block_id = read_data;
    check(block_id[31:8] == BLOCK_NAME && block_id[7:0] >= FIRST_REVISION && !slave_error && wait_cycles == 1,
          $sformatf("ID %h with no wait state", block_id));
    read_expect(CONFIG, ENGINES, "CONFIG");
    read_expect(ID | 12'h003, block_id, "ID with address bits 1:0 set");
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
    read_expect(ID, block_id, "ID while the handshake is busy");
    line_clock_on = 1'b1;
    wait_line(20);
    read_expect(CONTROL, 32'h1, "CONTROL after the late acknowledge");
    transfer(1'b1, ERROR, 32'h2);
    read_expect(ERROR, 32'h1, "ERROR.TIMEOUT kept over a write of 1 to bit 1");
    transfer(1'b1, ERROR, 32'h0);
    read_expect(ERROR, 32'h1, "ERROR.TIMEOUT kept over a write of 0");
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
    check(read_data == block_id && !slave_error, "ID read in the first cycle after APB reset");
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

    // Order of the releases after both resets. The access after a release of
    // rst_apb_n 1 to 2.5 cycles ahead must not take the old hold register.
    release_order_sweep(10, 25, "rst_apb_n released 1 to 2.5 cycles first");
    release_order_sweep(-25, -10, "rst_line_n released 1 to 2.5 cycles first");
    release_order_sweep(50, 65, "rst_apb_n released 5 to 6.5 cycles first");

    // APB reset in every line cycle of a CLEAR and of a CONTROL write, at four
    // phases of each
    clear_kept = 0;
    clear_done = 0;
    for (int kind = 0; kind < 2; kind++) begin
      for (int line_cycles = 0; line_cycles < 16; line_cycles++) begin
        for (int phase = 0; phase < 4; phase++) begin
          apb_reset_in_write(kind == 0, line_cycles, 0.5 + 3.2 * phase);
        end
      end
    end
    check(clear_kept > 0 && clear_done > 0, $sformatf("APB reset kept the counters in %0d CLEARs and cleared them in %0d",
                                                      clear_kept, clear_done));
    $display("APB reset in a CLEAR: counters kept %0d times, cleared %0d times", clear_kept, clear_done);
    $display("request fields: %0d launches, %0d faults, %0d of them in the line side's access cycle", launches,
             field_faults, access_faults);
    check(launches > 0, "no launch seen");

    // Upset flag
    upset_cases();

    $display("fec_registers_tb: %0d passed, %0d failed", tests - failures, failures);
    if (failures != 0) begin
      $error("fec_registers_tb failed");
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule

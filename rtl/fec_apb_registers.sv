// APB3 slave and the APB end of the handshake to the line registers. APB
// registers answer with no wait state. A line access holds the bus until the
// acknowledge comes back, the line domain is seen in reset, or 256 cycles pass.
// After any reset, and every 256 cycles, the CONTROL value is sent to the line
// domain again before a line access may start. The handshake state and the bus
// answer are triplicated, and the request goes out as three copies.
module fec_apb_registers #(
  parameter int ENGINES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  line_reset_copy_n,
  /* verilator lint_off UNUSEDSIGNAL */
  // Address bits 1:0 and data bits above the register fields are ignored.
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic [2:0]  request,
  output logic [20:0] request_fields,
  input  logic [2:0]  acknowledge,
  input  logic [31:0] hold_data
);

  localparam logic [23:0] BLOCK_NAME = 24'h46_4543;
  localparam logic [9:0]  ADDRESS_ID = 10'd0;
  localparam logic [9:0]  ADDRESS_CONTROL = 10'd1;
  localparam logic [9:0]  ADDRESS_COMMAND = 10'd2;
  localparam logic [9:0]  ADDRESS_STATUS = 10'd3;
  localparam logic [9:0]  ADDRESS_COUNTERS = 10'd4;
  localparam logic [9:0]  ADDRESS_DROPPED = 10'd8;
  localparam logic [9:0]  ADDRESS_ERROR = 10'd12;
  localparam logic [9:0]  ADDRESS_CONFIG = 10'd13;
  localparam logic [7:0]  TIMEOUT_CYCLES = 8'd255;
  localparam logic [7:0]  REFRESH_CYCLES = 8'd255;

  // Revision ties
  // Each bit of the revision (major in bits 7:4, minor in 3:0, 0x14 for 1.4)
  // is driven by a tie cell of its own, kept through synthesis and layout, so
  // that a metal-only change can move a bit's net to the cell's other output.
  logic [7:0] revision;

  /* verilator lint_off PINCONNECTEMPTY */
  sky130_fd_sc_hd__conb_1 u_revision_tie_0 (.HI (),            .LO (revision[0]));
  sky130_fd_sc_hd__conb_1 u_revision_tie_1 (.HI (),            .LO (revision[1]));
  sky130_fd_sc_hd__conb_1 u_revision_tie_2 (.HI (revision[2]), .LO ());
  sky130_fd_sc_hd__conb_1 u_revision_tie_3 (.HI (),            .LO (revision[3]));
  sky130_fd_sc_hd__conb_1 u_revision_tie_4 (.HI (revision[4]), .LO ());
  sky130_fd_sc_hd__conb_1 u_revision_tie_5 (.HI (),            .LO (revision[5]));
  sky130_fd_sc_hd__conb_1 u_revision_tie_6 (.HI (),            .LO (revision[6]));
  sky130_fd_sc_hd__conb_1 u_revision_tie_7 (.HI (),            .LO (revision[7]));
  /* verilator lint_on PINCONNECTEMPTY */

  // Synchronizers
  logic acknowledge_sync;
  logic line_active;

  fec_sync_3ff u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_async (acknowledge),
    .out_sync (acknowledge_sync)
  );

  // After its own reset this side takes the line domain as running, and learns
  // otherwise within two cycles.
  fec_sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_line_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_async (line_reset_copy_n),
    .out_sync (line_active)
  );

  // line_active comes from this side's own samples two edges after rst_apb_n
  // rises. Until then the handshake counts as busy, so that no request goes out
  // or is taken back on the synchronizer's reset value, and a transfer waits.
  logic [1:0] line_view;
  logic       line_view_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_view <= 2'b00;
    end else begin
      line_view <= {line_view[0], 1'b1};
    end
  end

  assign line_view_ready = line_view[1];

  // Bus phases. setup_previous and setup_held have no reset on purpose. While the
  // reset synchronizer holds the slave, setup_held records a setup phase and keeps
  // it through the access phase, so a transfer that starts in the first cycle after
  // rst_apb_n rises is served, up to two cycles late. A transfer whose setup phase
  // came before the reset leaves both clear and ends with PSLVERR.
  logic setup_phase;
  logic access_phase;
  logic setup_previous;
  logic setup_held;
  logic line_wait;
  logic unanswered;
  logic decode;

  assign setup_phase = apb_psel && !apb_penable;
  assign access_phase = apb_psel && apb_penable;
  assign unanswered = access_phase && !line_wait && !apb_pready;
  assign decode = setup_phase || (unanswered && (setup_previous || setup_held));

  always_ff @(posedge clk) begin
    setup_previous <= setup_phase;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_held <= setup_phase || (setup_held && access_phase);
    end else if (apb_pready || !access_phase) begin
      setup_held <= 1'b0;
    end
  end

  // Address decode
  logic [9:0]  word_address;
  logic        is_control;
  logic        is_command;
  logic        is_status;
  logic        is_counter;
  logic        is_dropped;
  logic        is_local;
  logic        is_line_read;
  logic        line_access;
  logic        known;
  logic        error_timeout;
  logic [31:0] local_read_data;

  assign word_address = apb_paddr[11:2];
  assign is_control = word_address == ADDRESS_CONTROL;
  assign is_command = word_address == ADDRESS_COMMAND;
  assign is_status = word_address == ADDRESS_STATUS;
  assign is_counter = word_address >= ADDRESS_COUNTERS && word_address < ADDRESS_DROPPED;
  assign is_dropped = word_address >= ADDRESS_DROPPED && 32'(word_address) < 32'(ADDRESS_DROPPED) + ENGINES;
  assign is_local = word_address == ADDRESS_ID || word_address == ADDRESS_ERROR || word_address == ADDRESS_CONFIG;
  assign is_line_read = is_control || is_status || is_counter || is_dropped;
  assign line_access = apb_pwrite ? is_control || is_command : is_line_read;
  assign known = is_local || is_line_read || is_command;

  always_comb begin
    local_read_data = 32'd0;
    if (!apb_pwrite) begin
      if (word_address == ADDRESS_ID) begin
        local_read_data = {BLOCK_NAME, revision};
      end else if (word_address == ADDRESS_ERROR) begin
        local_read_data = {31'd0, error_timeout};
      end else if (word_address == ADDRESS_CONFIG) begin
        local_read_data = 32'(ENGINES);
      end
    end
  end

  // Handshake state
  // One upset of this state could otherwise lose or repeat a CLEAR, or answer
  // a transfer that the line side never served, so each register is
  // triplicated and every copy reloads from the voted state.
  logic       request_toggle;
  logic [3:0] request_address;
  logic       request_write;
  logic [1:0] request_data;
  logic       busy;
  logic [7:0] wait_cycles;
  logic       user_in_flight;
  logic       resend_pending;
  logic       abandoned;
  logic [1:0] control_copy;

  logic       launch_resend;
  logic       launch_user;
  logic       user_done;
  logic       timeout;
  logic       line_lost;
  logic       refresh;

  assign busy = request_toggle != acknowledge_sync || !line_view_ready;
  assign line_lost = line_wait && !line_active;
  assign user_done = line_wait && line_active && user_in_flight && !busy;
  assign timeout = line_wait && line_active && !user_done && wait_cycles == TIMEOUT_CYCLES;
  assign launch_user = line_wait && line_active && !user_in_flight && !resend_pending && !busy && !timeout;

  // A resend waits for the answer of a user transfer, which loads the APB copy
  // of a CONTROL write in that cycle.
  assign launch_resend = line_active && resend_pending && !busy && !user_in_flight && !apb_pready;

  // Request
  logic       next_request;
  logic [6:0] next_fields;

  always_comb begin
    next_request = request_toggle;
    next_fields = {request_address, request_write, request_data};
    if (!line_active) begin
      next_request = 1'b0;
    end else if (launch_resend) begin
      next_request = !request_toggle;
      next_fields = {ADDRESS_CONTROL[3:0], 1'b1, control_copy};
    end else if (launch_user) begin
      next_request = !request_toggle;
      next_fields = {apb_paddr[5:2], apb_pwrite, apb_pwdata[1:0]};
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  fec_voted_register #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_toggle (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (1'b1),
    .load_value (next_request),
    .value      (request_toggle),
    .copies     (request),
    .differ     ()
  );

  // The fields have no reset. The line side takes them in its access cycle,
  // which rst_apb_n may meet at any time, so they must hold until a new request.
  fec_voted_register #(
    .WIDTH      (7),
    .RESETTABLE (1'b0)
  ) u_request_fields (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (1'b1),
    .load_value (next_fields),
    .value      ({request_address, request_write, request_data}),
    .copies     (request_fields),
    .differ     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Transfer state
  logic       next_line_wait;
  logic [7:0] next_wait_cycles;
  logic       next_user_in_flight;
  logic       next_resend_pending;
  logic       next_abandoned;

  always_comb begin
    next_user_in_flight = user_in_flight;
    next_resend_pending = resend_pending;
    next_abandoned = abandoned;
    if (!line_active) begin
      next_user_in_flight = 1'b0;
      next_resend_pending = 1'b1;
      next_abandoned = 1'b0;
    end else begin
      if (launch_user) begin
        next_user_in_flight = 1'b1;
      end else if (user_done || timeout) begin
        next_user_in_flight = 1'b0;
      end
      // A late acknowledge may have applied a write that timed out, so the line
      // domain gets this side's copy of CONTROL again. The periodic refresh
      // mends a line copy that an upset or a line reset that this side did not
      // see has left behind.
      if (launch_resend) begin
        next_resend_pending = 1'b0;
      end else if ((abandoned && !busy) || refresh) begin
        next_resend_pending = 1'b1;
      end
      if (timeout) begin
        next_abandoned = 1'b1;
      end else if (!busy) begin
        next_abandoned = 1'b0;
      end
    end
  end

  // Line access wait and its timeout, counted from the setup phase
  always_comb begin
    next_line_wait = line_wait;
    next_wait_cycles = wait_cycles;
    if (decode && line_access && line_active && !abandoned) begin
      next_line_wait = 1'b1;
      next_wait_cycles = setup_phase ? 8'd1 : 8'd2;
    end else if (line_lost || timeout || user_done) begin
      next_line_wait = 1'b0;
    end else if (line_wait) begin
      next_wait_cycles = wait_cycles + 8'd1;
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  fec_voted_register #(
    .WIDTH       (12),
    .RESET_VALUE (12'b0_0000_0000_0_1_0)
  ) u_transfer_state (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (1'b1),
    .load_value ({next_line_wait, next_wait_cycles, next_user_in_flight, next_resend_pending, next_abandoned}),
    .value      ({line_wait, wait_cycles, user_in_flight, resend_pending, abandoned}),
    .copies     (),
    .differ     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Transfer and its answer
  logic        next_pready;
  logic        next_pslverr;
  logic [31:0] next_prdata;

  always_comb begin
    next_pready = 1'b0;
    next_pslverr = 1'b0;
    next_prdata = 32'd0;
    if (decode && !line_access) begin
      next_pready = 1'b1;
      next_pslverr = !known;
      next_prdata = local_read_data;
    end else if (decode && (!line_active || abandoned)) begin
      next_pready = 1'b1;
      next_pslverr = 1'b1;
    end else if (unanswered && !setup_previous && !setup_held) begin
      next_pready = 1'b1;
      next_pslverr = 1'b1;
    end else if (line_lost || timeout) begin
      next_pready = 1'b1;
      next_pslverr = 1'b1;
    end else if (user_done) begin
      next_pready = 1'b1;
      next_prdata = request_write ? 32'd0 : hold_data;
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  fec_voted_register #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_answer (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (1'b1),
    .load_value ({next_pready, next_pslverr}),
    .value      ({apb_pready, apb_pslverr}),
    .copies     (),
    .differ     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_prdata <= 32'd0;
    end else begin
      apb_prdata <= next_prdata;
    end
  end

  // Refresh period
  logic [7:0] refresh_count;

  assign refresh = refresh_count == REFRESH_CYCLES;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_count <= 8'd0;
    end else begin
      refresh_count <= refresh_count + 8'd1;
    end
  end

  // APB registers
  // The copy of CONTROL is triplicated and takes the value that the bus
  // completes with OKAY, which is what software was told, whatever an upset
  // of the request registers did on the way.
  /* verilator lint_off PINCONNECTEMPTY */
  fec_voted_register #(
    .WIDTH       (2),
    .RESET_VALUE (2'b01)
  ) u_control_copy (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (apb_pready && !apb_pslverr && access_phase && apb_pwrite && is_control),
    .load_value (apb_pwdata[1:0]),
    .value      (control_copy),
    .copies     (),
    .differ     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_timeout <= 1'b0;
    end else if (timeout) begin
      error_timeout <= 1'b1;
    end else if (decode && apb_pwrite && word_address == ADDRESS_ERROR && apb_pwdata[0]) begin
      error_timeout <= 1'b0;
    end
  end

endmodule

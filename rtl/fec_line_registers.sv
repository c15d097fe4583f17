// Line side of the register block: CONTROL line copy, counters, and the line end
// of the request and acknowledge handshake. A request seen through the
// synchronizer is served in one cycle: a write updates CONTROL or clears the
// counters, a read copies the selected register into the hold register, and the
// acknowledge toggles. A counter read takes the registered count, which holds
// every event up to the cycle before. The reset of the APB domain only clears
// the acknowledge.
module fec_line_registers #(
  parameter int ENGINES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_enable,
  input  logic [2:0]              apb_reset_copy_n,
  input  logic [2:0]              request,
  input  logic [20:0]             request_fields,
  output logic [2:0]              acknowledge,
  output logic [31:0]             hold_data,
  output logic                    correct_enable,
  output logic                    hunt_request,
  input  logic [ENGINES-1:0][2:0] corrected_increment,
  input  logic [ENGINES-1:0][2:0] outer_corrected_increment,
  input  logic [ENGINES-1:0]      dropped_commit,
  input  logic                    failed_codeword,
  input  logic                    lock_loss,
  input  logic                    marker_error,
  input  logic [1:0]              lock_state,
  input  logic [4:0]              alignment_offset,
  input  logic                    row_valid,
  input  logic                    flush
);

  localparam logic [3:0] ADDRESS_CONTROL = 4'd1;
  localparam logic [3:0] ADDRESS_COMMAND = 4'd2;
  localparam logic [3:0] ADDRESS_STATUS = 4'd3;
  localparam logic [3:0] ADDRESS_COUNTERS = 4'd4;
  localparam int COUNTERS = 4 + ENGINES;

  // Handshake
  // The request and its fields come as three copies, and the acknowledge goes
  // back as three, each voted on the receiving side.
  logic       request_sync;
  logic       apb_active;
  logic       access;
  logic       acknowledge_state;
  logic [6:0] voted_fields;
  logic [3:0] request_address;
  logic       request_write;
  logic [1:0] request_data;

  assign voted_fields = (request_fields[6:0] & request_fields[13:7])
                      | (request_fields[6:0] & request_fields[20:14])
                      | (request_fields[13:7] & request_fields[20:14]);
  assign {request_address, request_write, request_data} = voted_fields;

  fec_sync_3ff u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_async (request),
    .out_sync (request_sync)
  );

  // After its own reset this side takes the APB domain as running, and learns
  // otherwise within two cycles. The request synchronizer has one stage more,
  // so request_sync keeps its reset value until apb_active comes from samples,
  // and no access starts on the reset value.
  fec_sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_apb_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_async (apb_reset_copy_n),
    .out_sync (apb_active)
  );

  assign access = apb_active && request_sync != acknowledge_state;

  /* verilator lint_off PINCONNECTEMPTY */
  fec_voted_register #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_acknowledge (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (!apb_active || access),
    .load_value (apb_active && request_sync),
    .value      (acknowledge_state),
    .copies     (acknowledge),
    .differ     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // CONTROL and COMMAND
  logic [1:0] control;
  logic       clear;
  logic       snapshot;

  assign clear = access && request_write && request_address == ADDRESS_COMMAND && request_data[0];
  assign snapshot = access && !request_write;

  // CONTROL is triplicated, since one upset of it would hold until software
  // writes it again.
  logic control_differ;

  /* verilator lint_off PINCONNECTEMPTY */
  fec_voted_register #(
    .WIDTH       (2),
    .RESET_VALUE (2'b01)
  ) u_control (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (access && request_write && request_address == ADDRESS_CONTROL),
    .load_value (request_data),
    .value      (control),
    .copies     (),
    .differ     (control_differ)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Upset flag
  // Set in any cycle in which the copies of CONTROL differ and held until
  // CLEAR. A set in the cycle of CLEAR wins, so a disagreement in that cycle is
  // not lost. In silicon a copy flipped too late in a cycle for the detector's
  // path is outvoted and corrected before the flag samples it.
  logic upset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upset <= 1'b0;
    end else begin
      upset <= control_differ || (upset && !clear);
    end
  end

  assign correct_enable = control[0];
  assign hunt_request = control[1];

  // Checks start in the first cycle after reset.
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  // Corrected bits of all decoders, added up one cycle ahead of the counter
  localparam int PAIRS = (ENGINES + 1) / 2;

  logic [ENGINES-1:0][2:0] engine_sum;
  logic [PAIRS-1:0][3:0]   pair_sum;
  logic [4:0]              next_increment_sum;
  logic [4:0]              increment_sum;

  for (genvar k = 0; k < ENGINES; k++) begin : gen_engine_sum
    assign engine_sum[k] = corrected_increment[k] + outer_corrected_increment[k];
  end

  for (genvar p = 0; p < PAIRS; p++) begin : gen_pair_sum
    if (2 * p + 1 < ENGINES) begin : gen_both
      assign pair_sum[p] = 4'(engine_sum[2 * p]) + 4'(engine_sum[2 * p + 1]);
    end else begin : gen_single
      assign pair_sum[p] = 4'(engine_sum[2 * p]);
    end
  end

  always_comb begin
    next_increment_sum = 5'd0;
    for (int p = 0; p < PAIRS; p++) begin
      next_increment_sum = next_increment_sum + 5'(pair_sum[p]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment_sum <= 5'd0;
    end else begin
      increment_sum <= next_increment_sum;
    end
  end

  // Counters: corrected bits, failed codewords, lock losses, marker errors, then
  // the dropped commits of each engine
  localparam int SEGMENT_BITS = 4;

  logic [COUNTERS-1:0][4:0]  counter_increment;
  logic [COUNTERS-1:0][31:0] counter_value;

  assign counter_increment[0] = increment_sum;
  assign counter_increment[1] = {4'd0, failed_codeword};
  assign counter_increment[2] = {4'd0, lock_loss};
  assign counter_increment[3] = {4'd0, marker_error};
  for (genvar k = 0; k < ENGINES; k++) begin : gen_dropped
    assign counter_increment[4 + k] = {4'd0, dropped_commit[k]};
  end

  // Each counter adds its increment to its low bits (a byte for the corrected
  // bits, whose increment reaches 24, and four bits for the others) and passes
  // the carry to upper segments of four bits. A segment takes the carry only
  // if every segment below it is all ones, and that condition is kept in
  // registers (full_below) beside the count. We do this because synthesis
  // turns a carry tree written over the whole word back into a ripple chain.
  for (genvar i = 0; i < COUNTERS; i++) begin : gen_counter
    localparam int LOW_BITS = i == 0 ? 8 : 4;
    localparam int SEGMENTS = (32 - LOW_BITS) / SEGMENT_BITS;

    logic                counter_clk;
    logic [31:0]         value;
    logic [SEGMENTS-2:0] full_below;
    logic [LOW_BITS:0]   low_sum;
    logic                low_carry;
    logic [SEGMENTS-1:0] carry_enable;
    logic [31:0]         counted_value;
    logic [SEGMENTS-2:0] counted_full_below;

    assign low_sum = {1'b0, value[LOW_BITS-1:0]} + (LOW_BITS + 1)'(counter_increment[i]);
    assign low_carry = low_sum[LOW_BITS];
    assign carry_enable = {full_below, 1'b1};

    // Upper segments
    always_comb begin
      counted_value[LOW_BITS-1:0] = low_sum[LOW_BITS-1:0];
      for (int s = 0; s < SEGMENTS; s++) begin
        counted_value[LOW_BITS + SEGMENT_BITS * s +: SEGMENT_BITS] =
          value[LOW_BITS + SEGMENT_BITS * s +: SEGMENT_BITS] + SEGMENT_BITS'(low_carry && carry_enable[s]);
      end
    end

    // Segment flags after the count
    // With a carry, segments 0 to s end all ones only if segment 0 was one
    // below that and the segments above it, which take no carry then, were
    // all ones. The carry only selects at the end, which keeps it off the
    // comparisons.
    always_comb begin
      logic upper_ones;
      upper_ones = 1'b1;
      for (int s = 0; s < SEGMENTS - 1; s++) begin
        if (s > 0) begin
          upper_ones = upper_ones && &value[LOW_BITS + SEGMENT_BITS * s +: SEGMENT_BITS];
        end
        if (low_carry) begin
          counted_full_below[s] = value[LOW_BITS +: SEGMENT_BITS] == {{(SEGMENT_BITS - 1){1'b1}}, 1'b0} && upper_ones;
        end else begin
          counted_full_below[s] = full_below[s];
        end
      end
    end

    // The gate also opens while the reset is held, so that a simulation that
    // starts from a random state, where the reset may never change, still
    // clears the counters.
    fec_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear || counter_increment[i] != 5'd0 || !rst_n),
      .test_enable (scan_enable),
      .gated_clk   (counter_clk)
    );

    // CLEAR selects after the adder, so the request path stays short. An
    // increment never reaches the upper segments on a clear.
    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 32'd0;
        full_below <= '0;
      end else if (clear) begin
        value <= 32'(counter_increment[i]);
        full_below <= '0;
      end else begin
        value <= counted_value;
        full_below <= counted_full_below;
      end
    end

    assign counter_value[i] = value;

    // Segment flags match the count
    for (genvar s = 0; s < SEGMENTS - 1; s++) begin : gen_flag_check
      always_ff @(posedge clk) begin
        if (rst_n && checking) begin
          assert (full_below[s] == &value[LOW_BITS + SEGMENT_BITS * (s + 1) - 1:LOW_BITS])
          else $error("fec_line_registers: segment flag %0d of counter %0d does not match the count", s, i);
        end
      end
    end
  end

  // Read into the hold register
  logic [31:0] selected_value;
  logic        hold_clk;

  always_comb begin
    selected_value = 32'd0;
    if (request_address == ADDRESS_CONTROL) begin
      selected_value = {30'd0, control};
    end
    if (request_address == ADDRESS_STATUS) begin
      selected_value = {23'd0, alignment_offset, 1'b0, upset, lock_state};
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (request_address == 4'(ADDRESS_COUNTERS + i)) begin
        selected_value = counter_value[i];
      end
    end
  end

  fec_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (snapshot),
    .test_enable (scan_enable),
    .gated_clk   (hold_clk)
  );

  // The hold register has no reset. The APB side may still be taking a value
  // from it when rst_line_n falls, and a reset here would change that value
  // inside the APB side's setup window.
  always_ff @(posedge hold_clk) begin
    hold_data <= selected_value;
  end

  // No decoder may count before a valid row has entered since the last reset or flush.
  logic valid_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_seen <= 1'b0;
    end else if (flush) begin
      valid_seen <= 1'b0;
    end else if (row_valid) begin
      valid_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (valid_seen || (next_increment_sum == 5'd0 && dropped_commit == '0))
      else $error("fec_line_registers: decoder count with no valid row since reset or flush");
    end
  end

endmodule

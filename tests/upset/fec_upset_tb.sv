// Upset testbench: one bit of `dut` flipped, the unflipped twin `reference` checked against the model's expect.hex in the plain run

`timescale 1ns/1ps

module fec_upset_tb;

  // Register map
  localparam logic [11:0] REG_ID               = 12'h000;
  localparam logic [11:0] REG_CONTROL          = 12'h004;
  localparam logic [11:0] REG_COMMAND          = 12'h008;
  localparam logic [11:0] REG_STATUS           = 12'h00C;
  localparam logic [11:0] REG_CORRECTED_BITS   = 12'h010;
  localparam logic [11:0] REG_FAILED_CODEWORDS = 12'h014;
  localparam logic [11:0] REG_DROPPED_COMMITS  = 12'h020;
  localparam logic [11:0] REG_ERROR            = 12'h030;
  localparam logic [11:0] REG_CONFIG           = 12'h034;

  localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;

  // ID of the release under test, 1.2 unless +id= gives another
  logic [31:0] id_value = 32'h4645_4312;

  // Limits
  localparam int MAX_LINES       = 1 << 18;
  localparam int TIMEOUT_CYCLES  = 256;
  localparam int APB_WAIT_LIMIT  = 2 * TIMEOUT_CYCLES + 64;
  localparam int RELEASE_SEEN    = 3;
  localparam int POLL_CYCLES     = 250;
  localparam real START_NS       = 1.0;
  localparam real FLIP_DELAY_NS  = 1.0;

  // Registers read at the judgement and at the end: CONTROL, STATUS, ERROR, then the counters
  localparam int READ_REGISTERS = 3 + 4 + 4;
  localparam int FIRST_COUNTER  = 3;

  // Ports
  logic        clk_line    = 1'b0;
  logic        rst_line_n  = 1'b1;
  logic [31:0] rx_data     = 32'h0;
  logic        clk_apb     = 1'b0;
  logic        rst_apb_n   = 1'b1;
  logic        test_mode   = 1'b0;
  logic        scan_en     = 1'b0;
  logic [15:0] scan_in     = 16'h0;

  wire         dut_rx_slip,     ref_rx_slip;
  wire         dut_rx_lock,     ref_rx_lock;
  wire  [31:0] dut_dec_data,    ref_dec_data;
  wire         dut_dec_valid,   ref_dec_valid;
  wire         dut_dec_sof,     ref_dec_sof;
  wire  [31:0] dut_apb_prdata,  ref_apb_prdata;
  wire         dut_apb_pready,  ref_apb_pready;
  wire         dut_apb_pslverr, ref_apb_pslverr;
  wire  [15:0] dut_scan_out,    ref_scan_out;

  // APB: a bus for each instance, dut on 0 and the reference on 1, with the same transfers on both
  logic [11:0] apb_paddr   [2] = '{12'h0, 12'h0};
  logic        apb_psel    [2] = '{1'b0, 1'b0};
  logic        apb_penable [2] = '{1'b0, 1'b0};
  logic        apb_pwrite  [2] = '{1'b0, 1'b0};
  logic [31:0] apb_pwdata  [2] = '{32'h0, 32'h0};

  fec_decoder dut (
    .clk_line    (clk_line),
    .rst_line_n  (rst_line_n),
    .rx_data     (rx_data),
    .rx_slip     (dut_rx_slip),
    .rx_lock     (dut_rx_lock),
    .dec_data    (dut_dec_data),
    .dec_valid   (dut_dec_valid),
    .dec_sof     (dut_dec_sof),
    .clk_apb     (clk_apb),
    .rst_apb_n   (rst_apb_n),
    .apb_paddr   (apb_paddr[0]),
    .apb_psel    (apb_psel[0]),
    .apb_penable (apb_penable[0]),
    .apb_pwrite  (apb_pwrite[0]),
    .apb_pwdata  (apb_pwdata[0]),
    .apb_prdata  (dut_apb_prdata),
    .apb_pready  (dut_apb_pready),
    .apb_pslverr (dut_apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (dut_scan_out)
  );

`ifdef UPSET_GATES
  // A netlist has no twin: its outputs are compared with the model alone.
  assign {ref_rx_slip, ref_rx_lock, ref_dec_data, ref_dec_valid, ref_dec_sof} =
         {dut_rx_slip, dut_rx_lock, dut_dec_data, dut_dec_valid, dut_dec_sof};
  assign {ref_apb_prdata, ref_apb_pready, ref_apb_pslverr, ref_scan_out} =
         {dut_apb_prdata, dut_apb_pready, dut_apb_pslverr, dut_scan_out};
`else
  fec_decoder reference (
    .clk_line    (clk_line),
    .rst_line_n  (rst_line_n),
    .rx_data     (rx_data),
    .rx_slip     (ref_rx_slip),
    .rx_lock     (ref_rx_lock),
    .dec_data    (ref_dec_data),
    .dec_valid   (ref_dec_valid),
    .dec_sof     (ref_dec_sof),
    .clk_apb     (clk_apb),
    .rst_apb_n   (rst_apb_n),
    .apb_paddr   (apb_paddr[1]),
    .apb_psel    (apb_psel[1]),
    .apb_penable (apb_penable[1]),
    .apb_pwrite  (apb_pwrite[1]),
    .apb_pwdata  (apb_pwdata[1]),
    .apb_prdata  (ref_apb_prdata),
    .apb_pready  (ref_apb_pready),
    .apb_pslverr (ref_apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (ref_scan_out)
  );
`endif

  // Flip targets of the design under test
  `include "fec_upset_targets.svh"

  // Upset flag of 1.3 on the line side; a netlist's comes with its targets.
  localparam int FLAG_EDGES = 2;

`ifndef UPSET_GATES
  function automatic logic upset_flag_value();
`ifdef UPSET_FLAGS
    return dut.u_line_registers.upset;
`else
    return 1'b0;
`endif
  endfunction
`endif

  // Run settings
  localparam int SCENARIO_NONE       = 0;
  localparam int SCENARIO_WRITE      = 1;
  localparam int SCENARIO_READ       = 2;
  localparam int SCENARIO_CLEAR      = 3;
  localparam int SCENARIO_IDLE_CLEAR = 4;
  localparam int SCENARIO_IDLE_WRITE = 5;

  // A CLEAR that one instance performs and the other does not within this many
  // line cycles is lost or repeated. A line access of dut may wait for a CONTROL
  // refresh that the reference does not, so the two need not meet in one cycle.
  localparam int CLEAR_SLACK = 64;

  string case_name     = "upset";
  real   line_period   = 12.8;
  real   apb_period    = 20.0;
  real   apb_phase     = 1.7;
  int    reset_apb_cycles = 6;
  int    target        = -1;
  int    sram          = -1;
  int    sram_address  = 0;
  int    flip_bit      = 0;
  int    flip_at       = -1;
  int    second_target = -1;
  int    second_bit    = 0;
  int    second_delay  = 4;
  int    scenario      = SCENARIO_NONE;
  int    handshake_step = 0;
  int    handshake_cycle = 3300;
  int    idle_lead     = 300;
  int    judge_cycle   = 0;
  int    judge_margin  = 500;
  int    bound         = 0;
  int    counter_index = -1;
  logic [31:0] counter_weight = 32'h0;
  bit    weight_multiple = 1'b0;
  bit    sticky        = 1'b0;
  bit    strict        = 1'b0;
  int    flag_register = -1;
  int    flag_bit      = 0;
  bit    flag_watch    = 1'b0;
  bit    stuck         = 1'b0;
  int    answer_limit  = -1;
  bit    assertions_on = 1'b0;

  // Vectors. Bit 36 marks a line that the file did not fill.
  logic [36:0] stim_memory   [MAX_LINES];
  logic [36:0] expect_memory [MAX_LINES];
  logic [32:0] regs_memory   [16];
  logic [32:0] config_memory [1];
  int          line_count    = 0;
  int          engines       = 0;
  logic        correct_bit   = 1'b1;
  int          reset_end     = 0;

  // Run state
  int    line_cycle    = 0;
  bit    stim_done     = 1'b0;
  bit    line_stop     = 1'b0;
  bit    finishing     = 1'b0;
  int    errors        = 0;
  bit    plain         = 1'b1;
`ifdef UPSET_GATES
  bit    gates         = 1'b1;
`else
  bit    gates         = 1'b0;
`endif
  bit    check_model   = 1'b0;
  bit    flipped       = 1'b0;
  int    flip_cycle    = -1;
  bit    judged        = 1'b0;
  real   apb_free_at   = -1.0;

  // Comparison of dut with reference
  int    first_mismatch = -1;
  int    last_mismatch  = -1;
  int    mismatches     = 0;
  int    late_mismatches = 0;
  string first_port     = "";
  int    model_mismatches = 0;
  bit    reset_seen     = 1'b0;
  bit    copies_failed  = 1'b0;
  int    wrong_answers  = 0;
  int    dut_clears     = 0;
  int    ref_clears     = 0;
  int    clears_apart_since = -1;
  bit    clear_failed   = 1'b0;

  // Reporting

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ns, line cycle %0d: %s", $realtime, line_cycle, message);
  endtask

  // The simulator completes the time step after $finish, so later calls in it print nothing more.
  task automatic finish_run();
    if (finishing) begin
      return;
    end
    finishing = 1'b1;
    if (errors == 0) begin
      $display("UPSET PASS");
    end else begin
      $display("UPSET FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // Vector files

  function automatic string case_file(input string name);
    return {"tests/cases/", case_name, "/", name};
  endfunction

  task automatic load_vectors();
    int count;

    for (int i = 0; i < MAX_LINES; i++) begin
      stim_memory[i] = {1'b1, 36'h0};
      expect_memory[i] = {1'b1, 36'h0};
    end
    for (int i = 0; i < 16; i++) begin
      regs_memory[i] = {1'b1, 32'h0};
    end
    config_memory[0] = {1'b1, 32'h0};

    $readmemh(case_file("stim.hex"), stim_memory);
    $readmemh(case_file("expect.hex"), expect_memory);
    $readmemh(case_file("regs.hex"), regs_memory);
    $readmemh(case_file("config.hex"), config_memory);

    while (line_count < MAX_LINES && stim_memory[line_count][36] == 1'b0) begin
      line_count++;
    end
    count = 0;
    while (count < MAX_LINES && expect_memory[count][36] == 1'b0) begin
      count++;
    end
    if (line_count == 0 || line_count == MAX_LINES || count != line_count || config_memory[0][32]) begin
      fail($sformatf("case %s: %0d stimulus lines, %0d expected lines", case_name, line_count, count));
      finish_run();
    end
    engines = int'(config_memory[0][7:4]);
    correct_bit = config_memory[0][0];
    if (engines > 4) begin
      fail($sformatf("case %s has %0d engines", case_name, engines));
      finish_run();
    end

    // One line reset at the start, then traffic with the clock running
    while (reset_end < line_count && stim_memory[reset_end][32] == 1'b0) begin
      reset_end++;
    end
    if (reset_end == 0) begin
      fail("the first stimulus line does not hold rst_line_n low");
    end
    for (int m = reset_end; m < line_count; m++) begin
      if (stim_memory[m][33:32] != 2'b11) begin
        fail($sformatf("stim.hex line %0d: a line reset or clock stop after the first reset", m));
        break;
      end
    end
    $display("case %s: %0d line cycles, ENGINES %0d, CORRECT %0d", case_name, line_count, engines, correct_bit);
  endtask

  // Line side

  task automatic note_mismatch(input string port);
    if (!flipped) begin
      fail($sformatf("%s of dut differs from reference with no flip", port));
      return;
    end
    if (!judged) begin
      if (first_mismatch < 0) begin
        first_mismatch = line_cycle;
        first_port = port;
      end
      last_mismatch = line_cycle;
      mismatches++;
    end else begin
      late_mismatches++;
    end
  endtask

  task automatic compare_line(input int m);
    logic [35:0] dut_word;
    logic [35:0] ref_word;
    logic [35:0] want;

    dut_word = {dut_rx_lock, dut_rx_slip, dut_dec_valid, dut_dec_sof, dut_dec_data};
    ref_word = {ref_rx_lock, ref_rx_slip, ref_dec_valid, ref_dec_sof, ref_dec_data};
    if (dut_word !== ref_word) begin
      note_mismatch("line_outputs");
    end
    want = expect_memory[m][35:0];
    if (check_model && ref_word !== want && gates && flipped) begin
      note_mismatch("model");
    end else if (check_model && ref_word !== want) begin
      model_mismatches++;
      if (model_mismatches <= 5) begin
        fail($sformatf("reference at line cycle %0d: expected lock %b slip %b valid %b sof %b data %08h, got lock %b slip %b valid %b sof %b data %08h",
                       m, want[35], want[34], want[33], want[32], want[31:0],
                       ref_word[35], ref_word[34], ref_word[33], ref_word[32], ref_word[31:0]));
      end
    end
  endtask

  // Applies line m at the falling edge before rising edge m and compares the outputs a quarter period after it.
  task automatic run_line();
    logic [35:0] word;

    #(START_NS);
    for (int m = 0; !line_stop; m++) begin
      if (m < line_count) begin
        word = stim_memory[m][35:0];
      end else begin
        word = 36'h3_0000_0000;
        stim_done = 1'b1;
      end
      line_cycle = m;
      rst_line_n = word[32];
      rx_data = word[31:0];
      #(line_period / 2.0);
      clk_line = 1'b1;
      #(line_period / 4.0);
      if (m < line_count) begin
        compare_line(m);
      end
      #(line_period / 4.0);
      clk_line = 1'b0;
    end
  endtask

  task automatic wait_line_cycle(input int m);
    wait (line_cycle >= m);
  endtask

  // APB outputs of both instances at every cycle outside transfers. A transfer is compared by its answer,
  // because a line access may wait for a CONTROL refresh and its wait states are not fixed.
  bit transfer_active = 1'b0;
  int wait_differences = 0;

  bit answer_apart = 1'b0;

  // While the other bus is still in a transfer, a PREADY of dut with no
  // transfer on its own bus is a wrong answer too.
  always @(negedge clk_apb) begin
    #0.1;
    if (!finishing && transfer_active && rst_apb_n === 1'b1) begin
      if (apb_psel[0] === 1'b0 && dut_apb_pready === 1'b1) begin
        note_mismatch("apb_pready_idle");
        if (!answer_apart && flipped) begin
          wrong_answers++;
        end
        answer_apart = 1'b1;
      end else begin
        answer_apart = 1'b0;
      end
    end
    if (!finishing && !transfer_active && rst_apb_n === 1'b1) begin
      if (dut_apb_pready !== ref_apb_pready || dut_apb_pslverr !== ref_apb_pslverr) begin
        note_mismatch("apb_pready_pslverr");
        if (!answer_apart && flipped) begin
          wrong_answers++;
        end
        answer_apart = 1'b1;
      end else begin
        answer_apart = 1'b0;
        if (!judged && dut_apb_prdata !== ref_apb_prdata) begin
          note_mismatch("apb_prdata");
        end
      end
    end
  end

  // Resets and CLEAR inside dut that the reference does not see
  always @(negedge line_reset_probe or negedge apb_reset_probe) begin
    if (flipped && !finishing) begin
      reset_seen = 1'b1;
      $display("dut: a domain reset at line cycle %0d, line %b apb %b", line_cycle, line_reset_probe, apb_reset_probe);
    end
  end

`ifndef UPSET_GATES
  always @(posedge clk_line) begin
    if (!finishing) begin
      if (dut.u_line_registers.clear === 1'b1) begin
        dut_clears++;
      end
      if (reference.u_line_registers.clear === 1'b1) begin
        ref_clears++;
      end
      if (dut_clears == ref_clears) begin
        clears_apart_since = -1;
      end else if (clears_apart_since < 0) begin
        clears_apart_since = line_cycle;
      end else if (line_cycle - clears_apart_since > CLEAR_SLACK && !clear_failed) begin
        clear_failed = 1'b1;
        $display("dut: %0d CLEARs against %0d of the reference at line cycle %0d", dut_clears, ref_clears,
                 line_cycle);
        if (!flipped) begin
          fail("dut and reference differ in their CLEARs with no flip");
        end
      end
    end
  end
`endif

  // APB masters. Each transfer starts on both buses in the same cycle and each bus completes it when its own
  // instance answers, so a flip that adds wait states shows only as a difference in time. Signals change at
  // falling edges of clk_apb, and apb_pready is sampled shortly after a falling edge, where it holds the value
  // of the next rising edge.

  // With bus_rests set, a transfer leaves its address, direction and data on the
  // bus after it ends, which APB allows. A slave that launches from the bus
  // without PSEL then repeats that transfer.
  bit bus_rests = 1'b0;

  task automatic apb_release(input int side);
    apb_psel[side] = 1'b0;
    apb_penable[side] = 1'b0;
    if (!bus_rests) begin
      apb_pwrite[side] = 1'b0;
      apb_paddr[side] = 12'h0;
      apb_pwdata[side] = 32'h0;
    end
  endtask

  function automatic logic [33:0] answer(input int side);
    return side == 0 ? {dut_apb_pready, dut_apb_pslverr, dut_apb_prdata} : {ref_apb_pready, ref_apb_pslverr, ref_apb_prdata};
  endfunction

  // A transfer that gets no answer within the wait limit is dropped.
  task automatic apb_transfer_on(input int side, input logic [11:0] address, input bit write, input logic [31:0] wdata,
                                 output logic [31:0] data, output logic error, output bit answered, output int waits);
    logic [33:0] response;

    apb_psel[side] = 1'b1;
    apb_penable[side] = 1'b0;
    apb_paddr[side] = address;
    apb_pwrite[side] = write;
    apb_pwdata[side] = write ? wdata : 32'h0;
    @(posedge clk_apb);
    @(negedge clk_apb);
    apb_penable[side] = 1'b1;
    #0.1;

    waits = 0;
    answered = 1'b0;
    data = 32'h0;
    error = 1'b0;
    forever begin
      response = answer(side);
      if (response[33] === 1'b1) begin
        answered = 1'b1;
        error = response[32];
        data = response[31:0];
        break;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        break;
      end
      @(negedge clk_apb);
      #0.1;
    end
    @(negedge clk_apb);
    apb_release(side);
  endtask

  task automatic apb_transfer(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                              output logic [31:0] ref_data, output logic ref_error,
                              output logic [31:0] dut_data, output logic dut_error, output bit dut_answered);
    bit ref_answered;
    int dut_waits;
    int ref_waits;

    if ($realtime != apb_free_at) begin
      @(negedge clk_apb);
    end
    transfer_active = 1'b1;
    fork
      apb_transfer_on(0, address, write, wdata, dut_data, dut_error, dut_answered, dut_waits);
      apb_transfer_on(1, address, write, wdata, ref_data, ref_error, ref_answered, ref_waits);
    join
    transfer_active = 1'b0;
    apb_free_at = $realtime;
    compare_answer(address, write, ref_answered, ref_data, ref_error, ref_waits, dut_answered, dut_data, dut_error,
                   dut_waits);
  endtask

  task automatic compare_answer(input logic [11:0] address, input bit write,
                                input bit ref_answered, input logic [31:0] ref_data, input logic ref_error,
                                input int ref_waits, input bit dut_answered, input logic [31:0] dut_data,
                                input logic dut_error, input int dut_waits);
    if (!ref_answered) begin
      fail($sformatf("APB transfer to %03h: the reference never answered", address));
      finish_run();
    end

    // Read data after the judgement is compared read by read, and so is ERROR after a flip of TIMEOUT. A flag
    // that the flip sets may differ in its own bit alone.
    if (!dut_answered || dut_error !== ref_error ||
        (!write && !judged && !(sticky && flag_register < 0 && address[11:2] == REG_ERROR[11:2]) &&
         !(flag_register >= 0 && address[11:2] == read_address(flag_register)[11:2] &&
           flag_difference(dut_data, ref_data)) && dut_data !== ref_data)) begin
      note_mismatch("apb_answer");
      if (flipped) begin
        wrong_answers++;
      end
    end else if (dut_waits != ref_waits && flipped) begin
      wait_differences++;
    end
  endtask

  // Two transfers back to back. Each master starts the second as soon as its
  // own slave has answered the first, so a dut whose first transfer ends early
  // meets the second while its handshake may still be busy with the first.
  task automatic transfer_pair_on(input int side, input logic [11:0] first_address, input bit first_write,
                                  input logic [31:0] first_wdata, input logic [11:0] second_address,
                                  input bit second_write, input logic [31:0] second_wdata,
                                  output logic [31:0] first_data, output logic first_error,
                                  output bit first_answered, output int first_waits, output real first_end,
                                  output logic [31:0] second_data, output logic second_error,
                                  output bit second_answered, output int second_waits);
    apb_transfer_on(side, first_address, first_write, first_wdata, first_data, first_error, first_answered,
                    first_waits);
    first_end = $realtime;
    apb_transfer_on(side, second_address, second_write, second_wdata, second_data, second_error, second_answered,
                    second_waits);
  endtask

  real pair_first_end = -1.0;

  task automatic transfer_pair(input logic [11:0] first_address, input bit first_write,
                               input logic [31:0] first_wdata, input logic [11:0] second_address,
                               input bit second_write, input logic [31:0] second_wdata);
    logic [31:0] dut_data [2];
    logic [31:0] ref_data [2];
    logic        dut_error [2];
    logic        ref_error [2];
    bit          dut_answered [2];
    bit          ref_answered [2];
    int          dut_waits [2];
    int          ref_waits [2];
    real         dut_end;
    real         ref_end;

    if ($realtime != apb_free_at) begin
      @(negedge clk_apb);
    end
    transfer_active = 1'b1;
    fork
      transfer_pair_on(0, first_address, first_write, first_wdata, second_address, second_write, second_wdata,
                       dut_data[0], dut_error[0], dut_answered[0], dut_waits[0], dut_end,
                       dut_data[1], dut_error[1], dut_answered[1], dut_waits[1]);
      transfer_pair_on(1, first_address, first_write, first_wdata, second_address, second_write, second_wdata,
                       ref_data[0], ref_error[0], ref_answered[0], ref_waits[0], ref_end,
                       ref_data[1], ref_error[1], ref_answered[1], ref_waits[1]);
    join
    transfer_active = 1'b0;
    apb_free_at = $realtime;
    pair_first_end = ref_end;
    compare_answer(first_address, first_write, ref_answered[0], ref_data[0], ref_error[0], ref_waits[0],
                   dut_answered[0], dut_data[0], dut_error[0], dut_waits[0]);
    compare_answer(second_address, second_write, ref_answered[1], ref_data[1], ref_error[1], ref_waits[1],
                   dut_answered[1], dut_data[1], dut_error[1], dut_waits[1]);
    if (ref_error[0] !== 1'b0 || ref_error[1] !== 1'b0) begin
      fail($sformatf("reference: transfers to %03h and %03h of the sweep ended with pslverr %b%b", first_address,
                     second_address, ref_error[0], ref_error[1]));
    end
  endtask

  // A transfer whose reference answer must be as given
  task automatic apb_check(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                           input logic [31:0] want, input logic [31:0] mask);
    logic [31:0] ref_data;
    logic [31:0] dut_data;
    logic ref_error;
    logic dut_error;
    bit dut_answered;

    apb_transfer(address, write, wdata, ref_data, ref_error, dut_data, dut_error, dut_answered);
    if (ref_error !== 1'b0 || (!write && ((ref_data ^ want) & mask) != 32'h0)) begin
      fail($sformatf("reference %s %03h: pslverr %b data %08h, expected %08h", write ? "write" : "read",
                     address, ref_error, ref_data, want));
    end
  endtask

  task automatic apb_idle(input int cycles);
    repeat (cycles) @(negedge clk_apb);
  endtask

  function automatic logic [11:0] read_address(input int index);
    case (index)
      0: return REG_CONTROL;
      1: return REG_STATUS;
      2: return REG_ERROR;
      3, 4, 5, 6: return REG_CORRECTED_BITS + 12'(4 * (index - FIRST_COUNTER));
      default: return REG_DROPPED_COMMITS + 12'(4 * (index - FIRST_COUNTER - 4));
    endcase
  endfunction

  function automatic string read_name(input int index);
    case (index)
      0: return "CONTROL";
      1: return "STATUS";
      2: return "ERROR";
      3: return "CORRECTED_BITS";
      4: return "FAILED_CODEWORDS";
      5: return "LOCK_LOSSES";
      6: return "MARKER_ERRORS";
      default: return $sformatf("DROPPED_COMMITS%0d", index - FIRST_COUNTER - 4);
    endcase
  endfunction

  // Every register that holds state, read from both instances
  logic [31:0] ref_value    [READ_REGISTERS];
  logic [31:0] dut_value    [READ_REGISTERS];
  bit          dut_fault    [READ_REGISTERS];
  logic [31:0] judged_ref   [READ_REGISTERS];
  logic [31:0] judged_dut   [READ_REGISTERS];
  bit          judged_fault [READ_REGISTERS];

  task automatic read_all();
    logic ref_error;
    logic dut_error;
    bit dut_answered;

    for (int i = 0; i < FIRST_COUNTER + 4 + engines; i++) begin
      apb_transfer(read_address(i), 1'b0, 32'h0, ref_value[i], ref_error, dut_value[i], dut_error, dut_answered);
      if (ref_error !== 1'b0) begin
        fail($sformatf("reference: %s read ended with pslverr", read_name(i)));
      end
      dut_fault[i] = !dut_answered || dut_error !== 1'b0;
    end
  endtask

  // Reads in traffic: no counter, so that a counter that is off by a flipped bit shows only at the judgement
  int poll_index = 0;

  task automatic poll();
    logic [31:0] ref_data;
    logic [31:0] dut_data;
    logic ref_error;
    logic dut_error;
    bit dut_answered;
    logic [11:0] address;

    case (poll_index % 4)
      0: address = REG_STATUS;
      1: address = REG_CONTROL;
      2: address = REG_ERROR;
      default: address = REG_ID;
    endcase
    poll_index++;
    apb_transfer(address, 1'b0, 32'h0, ref_data, ref_error, dut_data, dut_error, dut_answered);
    if (ref_error !== 1'b0) begin
      fail($sformatf("reference: read of %03h in traffic ended with pslverr", address));
    end
  endtask

  // Handshake of the sweep: the launch is the clk_apb edge at which the reference's user transfer goes out,
  // and the window ends at the edge at which the master sees its answer.
  real handshake_launch   = -1.0;
  real handshake_complete = -1.0;
  real rest_complete      = -1.0;

  function automatic string scenario_name_of(input int which);
    case (which)
      SCENARIO_WRITE: return "write";
      SCENARIO_READ: return "read";
      SCENARIO_CLEAR: return "clear";
      SCENARIO_IDLE_CLEAR: return "idle_clear";
      SCENARIO_IDLE_WRITE: return "idle_write";
      default: return "none";
    endcase
  endfunction

  // The first transfer of the pair is the one whose window the sweep covers.
  task automatic handshake_pair(input logic [11:0] first_address, input bit first_write,
                                input logic [31:0] first_wdata, input logic [11:0] second_address,
                                input bit second_write, input logic [31:0] second_wdata);
    int apb_steps;
    int line_steps;

`ifdef UPSET_GATES
    fail("the handshake sweep runs on RTL only");
    return;
`else
    fork
      begin
        @(posedge reference.u_registers.user_in_flight);
        handshake_launch = $realtime;
      end
    join_none
`endif
    transfer_pair(first_address, first_write, first_wdata, second_address, second_write, second_wdata);
    handshake_complete = pair_first_end - apb_period / 2.0;
    if (handshake_launch < 0.0) begin
      fail("the handshake of the sweep did not launch on the reference");
      return;
    end
    apb_steps = int'((handshake_complete - handshake_launch) / apb_period + 0.5);
    line_steps = 0;
    for (real edge_time = START_NS + line_period / 2.0; edge_time < handshake_complete; edge_time += line_period) begin
      if (edge_time > handshake_launch) begin
        line_steps++;
      end
    end
    $display("HANDSHAKE %s apb_steps=%0d line_steps=%0d launch=%0.1f", scenario_name_of(scenario), apb_steps, line_steps,
             handshake_launch);
  endtask

  // Transfers of each scenario. The one in flight during the flip is followed at
  // once by another. The idle scenarios first leave a transfer on the bus and
  // flip while the bus rests on it.
  task automatic scenario_transfers();
    logic [31:0] control_value;
    logic [31:0] ref_data;
    logic [31:0] dut_data;
    logic ref_error;
    logic dut_error;
    bit dut_answered;

    control_value = {31'h0, ~correct_bit};
    case (scenario)
      SCENARIO_WRITE: handshake_pair(REG_CONTROL, 1'b1, control_value, REG_STATUS, 1'b0, 32'h0);
      SCENARIO_CLEAR: handshake_pair(REG_COMMAND, 1'b1, 32'h1, REG_FAILED_CODEWORDS, 1'b0, 32'h0);
      SCENARIO_READ: handshake_pair(REG_CORRECTED_BITS, 1'b0, 32'h0, REG_COMMAND, 1'b1, 32'h1);
      default: begin
        bus_rests = 1'b1;
        if (scenario == SCENARIO_IDLE_CLEAR) begin
          apb_transfer(REG_COMMAND, 1'b1, 32'h1, ref_data, ref_error, dut_data, dut_error, dut_answered);
        end else begin
          apb_transfer(REG_CONTROL, 1'b1, control_value, ref_data, ref_error, dut_data, dut_error, dut_answered);
        end
        bus_rests = 1'b0;
        if (ref_error !== 1'b0) begin
          fail("reference: the transfer that the bus rests on ended with pslverr");
        end
        rest_complete = $realtime;
        $display("REST %s at line cycle %0d", scenario == SCENARIO_IDLE_CLEAR ? "clear" : "write", line_cycle);
        wait_line_cycle(handshake_cycle);
        transfer_pair(REG_COMMAND, 1'b1, 32'h1, REG_FAILED_CODEWORDS, 1'b0, 32'h0);
      end
    endcase
  endtask

  // Flip

  bit flip_in_apb;

  task automatic wait_flip_edge(input bit in_apb);
    if (in_apb) begin
      @(posedge clk_apb);
    end else begin
      @(posedge clk_line);
    end
  endtask

  task automatic note_flip(input int which, input int index);
    if (which >= 0) begin
      $display("FLIP %s bit %0d at line cycle %0d (%0.1f ns)", target_name(which), index, line_cycle, $realtime);
    end else begin
      $display("FLIP %s word %0d bit %0d at line cycle %0d (%0.1f ns)", sram_name(sram), sram_address, index,
               line_cycle, $realtime);
    end
    if (!flipped) begin
      flipped = 1'b1;
      flip_cycle = line_cycle;
      if (!assertions_on) begin
        $assertoff(0, dut);
      end
    end
  endtask

`ifdef UPSET_GATES
  // Q of the flip-flop is forced to its inverse from just after the clock edge to just after the next one, so
  // the logic behind it, its own D included, sees the flipped value for a cycle and the flip-flop then holds
  // what it loaded. A force on D would act on the whole net, and the copies of a voted register share theirs.
  task automatic apply_flip(input int which, input int index, input bit in_apb);
    #(FLIP_DELAY_NS);
    force_target(which, index);
    note_flip(which, index);
    wait_flip_edge(in_apb);
    #(FLIP_DELAY_NS);
    release_target(which);
  endtask
`else
  // The variable is forced just after the clock edge and released before the next, so it keeps the flipped
  // value until its flip-flop loads again.
  task automatic apply_flip(input int which, input int index, input bit in_apb);
    #(FLIP_DELAY_NS);
    if (which >= 0) begin
      force_target(which, index);
    end else begin
      flip_sram(sram, sram_address, index);
    end
    note_flip(which, index);
    if (which >= 0) begin
      #((in_apb ? apb_period : line_period) / 2.0 - 2.0 * FLIP_DELAY_NS);
      release_target(which);
    end
  endtask
`endif

  // Copies of a triplicated register agree again within their settle cycles of the flip.
  task automatic check_copies(input int which, input bit in_apb);
    int set;
    set = which >= 0 ? target_copy_set(which) : -1;
    if (set < 0) begin
      return;
    end
    // At gate level the force already lasts through the first edge.
    for (int c = gates ? 1 : 0; c < copy_settle_cycles(set); c++) begin
      wait_flip_edge(in_apb);
    end
    #(FLIP_DELAY_NS);
    if (!copies_agree(set)) begin
      copies_failed = 1'b1;
      fail($sformatf("copies of %s disagree %0d cycles after the flip", target_name(which), copy_settle_cycles(set)));
    end
  endtask

  // The flag that watches the flipped copy must be set within FLAG_EDGES edges of the flip.
  task automatic check_flag(input bit in_apb);
    if (!flag_watch) begin
      return;
    end
    // At gate level the force of a single flip already lasts through the first edge.
    for (int c = gates && !stuck ? 1 : 0; c < FLAG_EDGES; c++) begin
      wait_flip_edge(in_apb);
    end
    #(FLIP_DELAY_NS);
    if (upset_flag_value() !== 1'b1) begin
      fail($sformatf("the upset flag is %b %0d edges after the flip of %s", upset_flag_value(), FLAG_EDGES,
                     target_name(target)));
    end
  endtask

  // A stuck copy is held at its flipped value until the bench lets it go after the judgement's clear.
  bit stuck_release = 1'b0;
  bit stuck_done    = 1'b0;

  task automatic hold_stuck(input int which, input bit in_apb);
    #(FLIP_DELAY_NS);
    force_target(which, flip_bit);
    note_flip(which, flip_bit);
    wait (stuck_release);
    wait_flip_edge(in_apb);
    #(FLIP_DELAY_NS);
    release_target(which);
    $display("RELEASE %s at line cycle %0d", target_name(which), line_cycle);
    stuck_done = 1'b1;
  endtask

  task automatic flip_process();
    flip_in_apb = target >= 0 && target_in_apb_domain(target);

    if (scenario == SCENARIO_NONE) begin
      wait_line_cycle(flip_at - 1);
      @(posedge clk_line);
      wait_flip_edge(flip_in_apb);
    end else if (scenario == SCENARIO_IDLE_CLEAR || scenario == SCENARIO_IDLE_WRITE) begin
      wait (rest_complete >= 0.0);
      for (int k = 0; k < handshake_step; k++) begin
        wait_flip_edge(flip_in_apb);
      end
    end else begin
      wait (handshake_launch >= 0.0);
      if (flip_in_apb) begin
        for (int k = 0; k < handshake_step; k++) begin
          @(posedge clk_apb);
        end
      end else begin
        for (int k = 0; k <= handshake_step; k++) begin
          @(posedge clk_line);
        end
      end
    end
    if (stuck) begin
      fork
        hold_stuck(target, flip_in_apb);
        check_flag(flip_in_apb);
      join
      check_copies(target, flip_in_apb);
      return;
    end
    apply_flip(target, flip_bit, flip_in_apb);
    fork
      check_copies(target, flip_in_apb);
      check_flag(flip_in_apb);
    join

    // A second copy of the same register, once the first is mended
    if (second_target >= 0) begin
      bit second_in_apb;
      second_in_apb = target_in_apb_domain(second_target);
      for (int k = 0; k < second_delay; k++) begin
        wait_flip_edge(second_in_apb);
      end
      apply_flip(second_target, second_bit, second_in_apb);
      fork
        check_copies(second_target, second_in_apb);
        check_flag(second_in_apb);
      join
    end
  endtask

  // Assertions of dut come back once the bound has passed, or after the CLEAR for a counter.
  task automatic assertion_window();
    if (assertions_on) begin
      return;
    end
    wait (flipped);
    if (counter_index >= 0 || sticky) begin
      wait (judged);
      wait (stim_done);
    end else begin
      wait_line_cycle(flip_cycle + bound);
    end
    $asserton(0, dut);
  endtask

  // Start of every run: both resets at once, then the APB registers and CONTROL

  task automatic common_start();
    apb_idle(reset_apb_cycles);
    rst_apb_n = 1'b1;
    wait (rst_line_n === 1'b1 && rst_apb_n === 1'b1);
    apb_idle(RELEASE_SEEN + 2);
    apb_check(REG_ID, 1'b0, 32'h0, id_value, 32'hFFFF_FFFF);
    apb_check(REG_CONFIG, 1'b0, 32'h0, 32'(engines), 32'hFFFF_FFFF);
    apb_check(REG_ERROR, 1'b0, 32'h0, 32'h0, 32'hFFFF_FFFF);
    apb_check(REG_CONTROL, 1'b0, 32'h0, CONTROL_RESET, 32'hFFFF_FFFF);
    apb_check(REG_CONTROL, 1'b1, {31'h0, correct_bit}, 32'h0, 32'h0);
    apb_check(REG_CONTROL, 1'b0, 32'h0, {31'h0, correct_bit}, 32'hFFFF_FFFF);
  endtask

  // Traffic until the judgement: reads only, and the transfers of the sweep at
  // their cycle. After these the bus stays idle until the judgement, so that a
  // handshake left in a wrong state is not mended by the next read.
  bit handshake_done = 1'b0;

  task automatic traffic(input int end_cycle);
    int next_poll;
    int scenario_start;

    scenario_start = handshake_cycle;
    if (scenario == SCENARIO_IDLE_CLEAR || scenario == SCENARIO_IDLE_WRITE) begin
      scenario_start -= idle_lead;
    end
    next_poll = line_cycle + POLL_CYCLES;
    while (line_cycle < end_cycle) begin
      if (scenario != SCENARIO_NONE && !handshake_done && next_poll >= scenario_start - 100) begin
        wait_line_cycle(scenario_start);
        scenario_transfers();
        handshake_done = 1'b1;
        wait_line_cycle(end_cycle);
        break;
      end
      if (next_poll >= end_cycle) begin
        wait_line_cycle(end_cycle);
        break;
      end
      wait_line_cycle(next_poll);
      poll();
      next_poll += POLL_CYCLES;
    end
  endtask

  // Judgement and the end of the run

  // A segment flag lets a later carry into its segment or keeps it out, so the
  // count is off by some number of carries there, not by one.
  function automatic bit weight_difference(input logic [31:0] difference);
    if (weight_multiple) begin
      return (difference & (counter_weight - 32'd1)) == 32'd0;
    end
    return difference == counter_weight || difference == -counter_weight;
  endfunction

  // The flag's bit set in dut and clear in the reference, and no other difference
  function automatic bit flag_difference(input logic [31:0] dut_data, input logic [31:0] ref_data);
    return (dut_data ^ ref_data) === (32'h1 << flag_bit) && dut_data[flag_bit] === 1'b1;
  endfunction

  string reasons = "";
  string counts  = "";
  bit    class_b = 1'b0;

  task automatic add_reason(input string reason);
    reasons = reasons == "" ? reason : {reasons, ",", reason};
  endtask

  task automatic judge();
    logic [31:0] difference;

    read_all();
    for (int i = 0; i < FIRST_COUNTER + 4 + engines; i++) begin
      judged_ref[i] = ref_value[i];
      judged_dut[i] = dut_value[i];
      judged_fault[i] = dut_fault[i];
      difference = dut_value[i] - ref_value[i];
      if (dut_fault[i] || $isunknown(dut_value[i])) begin
        add_reason(read_name(i));
      end else if (i == flag_register && !flag_difference(dut_value[i], ref_value[i])) begin
        // The flip set the flag, and nothing clears it before the judgement.
        add_reason({read_name(i), "_flag"});
      end else if (i == flag_register) begin
        class_b = class_b || sticky;
      end else if (dut_value[i] === ref_value[i]) begin
        continue;
      end else if ((i - FIRST_COUNTER == counter_index || (i == 2 && sticky)) && weight_difference(difference)) begin
        class_b = 1'b1;
      end else if (i >= FIRST_COUNTER && counter_index < 0 && !sticky) begin
        // Words that the flip changed are corrected and counted like channel errors.
        counts = {counts, $sformatf("%s%s%s%0d", counts == "" ? "" : ",", read_name(i),
                                    $signed(difference) > 0 ? "+" : "", $signed(difference))};
      end else begin
        add_reason(read_name(i));
      end
    end
    check_error_reserved("");
  endtask

  // ERROR bit 1 is reserved and must read 0 in dut whatever the flip.
  task automatic check_error_reserved(input string when);
    if (!dut_fault[2] && dut_value[2][1] !== 1'b0) begin
      add_reason({"ERROR_bit_1", when});
    end
  endtask

  task automatic end_checks();
    read_all();
    for (int i = 0; i < FIRST_COUNTER + 4 + engines; i++) begin
      if (dut_fault[i] || dut_value[i] !== ref_value[i]) begin
        add_reason({read_name(i), "_after_clear"});
      end
    end
    check_error_reserved("_after_clear");
  endtask

  // Model checks of the plain run: the reference's registers against regs.hex
  task automatic model_difference(input string message, input string name);
    if (plain) begin
      fail(message);
    end else begin
      add_reason(name);
    end
  endtask

  task automatic check_model_registers();
    logic [31:0] want;
    for (int i = FIRST_COUNTER; i < FIRST_COUNTER + 4 + engines; i++) begin
      want = regs_memory[i - FIRST_COUNTER < 4 ? i - FIRST_COUNTER : i - FIRST_COUNTER + 1][31:0];
      if (judge_cycle == 0) begin
        if (ref_value[i] !== want) begin
          model_difference($sformatf("reference: %s is %0d at the end, the model gives %0d", read_name(i),
                                     ref_value[i], want), {read_name(i), "_model"});
        end
      end else if (judged_ref[i] > want || ref_value[i] > want - judged_ref[i]) begin
        fail($sformatf("reference: %s read %0d at the judgement and %0d after the CLEAR, the model gives %0d in all",
                       read_name(i), judged_ref[i], ref_value[i], want));
      end
    end
    if (!(gates && flag_register >= 0) && ref_value[1][2] !== 1'b0) begin
      model_difference($sformatf("reference: STATUS %08h at the end, the upset flag is set", ref_value[1]), "flag_model");
    end
    if (ref_value[2][1] !== 1'b0) begin
      model_difference($sformatf("reference: ERROR %08h at the end, reserved bit 1 is set", ref_value[2]), "ERROR_model");
    end
    if (ref_value[1][1:0] !== 2'd0) begin
      model_difference($sformatf("reference: STATUS %08h at the end, the run ends in HUNT", ref_value[1]), "STATUS_model");
    end
    if (ref_value[0] !== {31'h0, correct_bit}) begin
      model_difference($sformatf("reference: CONTROL %08h at the end", ref_value[0]), "CONTROL_model");
    end
  endtask

  // Registers of dut that still differ from the reference at the end, which no port showed
  task automatic report_latent();
    int count;
    string names;
    count = 0;
    names = "";
    for (int t = 0; t < TARGETS; t++) begin
      if (target_differs(t)) begin
        if (count < 4) begin
          names = {names, count == 0 ? "" : ",", target_name(t)};
        end
        count++;
      end
    end
    for (int s = 0; s < COPY_SETS; s++) begin
      if (!copies_agree(s)) begin
        string members;
        members = "";
        for (int t = 0; t < TARGETS; t++) begin
          if (target_copy_set(t) == s) begin
            members = {members, members == "" ? "" : " ", target_name(t)};
          end
        end
        copies_failed = 1'b1;
        fail($sformatf("copy set %0d (%s) disagrees at the end of the run", s, members));
      end
    end
    $display("LATENT %0d %s", count, names == "" ? "-" : names);
    if (plain && count > 0) begin
      fail("registers of dut differ from the reference with no flip");
    end
  endtask

  task automatic report_flip();
    string class_name;
    int recovery;

    if (reset_seen) begin
      add_reason("reset");
    end
    if (clear_failed || dut_clears != ref_clears) begin
      add_reason("clear");
    end
    if (last_mismatch >= 0 && last_mismatch > (judge_cycle > 0 ? judge_cycle : line_count) - judge_margin) begin
      add_reason("outputs");
    end
    if (late_mismatches > 0) begin
      add_reason("late");
    end
    if (copies_failed) begin
      add_reason("copies");
    end
    class_name = reasons != "" ? "c/d" : class_b ? "b" : "a";
    recovery = last_mismatch >= 0 ? last_mismatch - flip_cycle + 1 : 0;
    $display("UPSET RESULT flip_cycle=%0d first=%0d last=%0d recovery=%0d mismatches=%0d first_port=%s class=%s reasons=%s counts=%s wait_differences=%0d answers=%0d clears=%0d/%0d",
             flip_cycle, first_mismatch, last_mismatch, recovery, mismatches, first_port == "" ? "-" : first_port,
             class_name, reasons == "" ? "-" : reasons, counts == "" ? "-" : counts, wait_differences,
             wrong_answers, dut_clears, ref_clears);
    for (int i = 0; i < FIRST_COUNTER + 4 + engines; i++) begin
      if (judged_fault[i] || judged_dut[i] !== judged_ref[i]) begin
        $display("JUDGED %s dut %08h%s reference %08h", read_name(i), judged_dut[i],
                 judged_fault[i] ? " (no answer or pslverr)" : "", judged_ref[i]);
      end
    end
    if (class_name == "c/d") begin
      fail($sformatf("still wrong at the end of the run: %s", reasons));
    end
    if (answer_limit >= 0 && wrong_answers > answer_limit) begin
      fail($sformatf("%0d wrong APB answers, more than the %0d allowed", wrong_answers, answer_limit));
    end

    // A triplicated register outvotes the flip, so nothing of dut may differ at all.
    if (strict && (mismatches > 0 || counts != "" || wait_differences > 0 || class_b)) begin
      fail($sformatf("a flip of a triplicated register shows: %0d output differences, counts %s, %0d transfers with other wait states",
                     mismatches, counts == "" ? "-" : counts, wait_differences));
    end
  endtask

  // The stuck copy is still held after the judgement's CLEAR, so the flag is
  // set again at once. Once it is let go, a second CLEAR leaves dut as the
  // reference.
  task automatic stuck_checks();
    logic [31:0] ref_data;
    logic [31:0] dut_data;
    logic ref_error;
    logic dut_error;
    bit dut_answered;

    if (flag_register < 0) begin
      fail("a stuck copy needs the flag that watches it");
      return;
    end
    apb_transfer(read_address(flag_register), 1'b0, 32'h0, ref_data, ref_error, dut_data, dut_error, dut_answered);
    if (!dut_answered || dut_error !== 1'b0 || !flag_difference(dut_data, ref_data)) begin
      fail($sformatf("%s reads %08h in dut and %08h in the reference after its clear, with a copy still stuck",
                     read_name(flag_register), dut_data, ref_data));
    end
    stuck_release = 1'b1;
    wait (stuck_done);
    apb_idle(4);
    apb_check(REG_COMMAND, 1'b1, 32'h1, 32'h0, 32'h0);
  endtask

  // A netlist has no twin, so its flag is read at the end: set by a flip that
  // must set it and clear otherwise, set again after CLEAR while a copy is still
  // stuck, and clear after a CLEAR once it is let go. ERROR bit 1 must read 0
  // in every round, also after the writes of 3 to ERROR that go with each CLEAR.
  task automatic gate_flag_checks();
    logic [31:0] ref_data;
    logic [31:0] dut_data;
    logic ref_error;
    logic dut_error;
    bit dut_answered;
    bit want;
    string when;

    for (int round = 0; round < 3; round++) begin
      when = round == 0 ? "at the end" : round == 1 ? "after CLEAR" : "after the last CLEAR";
      want = flipped && flag_register >= 0 && (round == 0 || (round == 1 && stuck));
      apb_transfer(REG_STATUS, 1'b0, 32'h0, ref_data, ref_error, dut_data, dut_error, dut_answered);
      if (!dut_answered || dut_error !== 1'b0 || dut_data[2] !== want) begin
        fail($sformatf("STATUS reads %08h %s, its upset flag must be %b", dut_data, when, want));
      end
      apb_transfer(REG_ERROR, 1'b0, 32'h0, ref_data, ref_error, dut_data, dut_error, dut_answered);
      if (!dut_answered || dut_error !== 1'b0 || dut_data[1] !== 1'b0) begin
        fail($sformatf("ERROR reads %08h %s, its reserved bit 1 must be 0", dut_data, when));
      end
      if (round == 1 && stuck) begin
        stuck_release = 1'b1;
        wait (stuck_done);
        apb_idle(4);
      end
      if (round < 2) begin
        apb_check(REG_COMMAND, 1'b1, 32'h1, 32'h0, 32'h0);
        apb_check(REG_ERROR, 1'b1, 32'h3, 32'h0, 32'h0);
      end
    end
  endtask

  // Main sequence

  initial begin : watchdog
    real limit;
    wait (line_count > 0);
    limit = (line_count + 40000) * line_period;
    #(limit);
    fail($sformatf("watchdog: no verdict after %0.0f ns", limit));
    finish_run();
  end

  initial begin : main
    string scenario_name;

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("id=%h", id_value));
    void'($value$plusargs("target=%d", target));
    void'($value$plusargs("sram=%d", sram));
    void'($value$plusargs("address=%d", sram_address));
    void'($value$plusargs("bit=%d", flip_bit));
    void'($value$plusargs("flip_cycle=%d", flip_at));
    void'($value$plusargs("second_target=%d", second_target));
    void'($value$plusargs("second_bit=%d", second_bit));
    void'($value$plusargs("second_delay=%d", second_delay));
    void'($value$plusargs("step=%d", handshake_step));
    void'($value$plusargs("handshake_cycle=%d", handshake_cycle));
    void'($value$plusargs("judge=%d", judge_cycle));
    void'($value$plusargs("margin=%d", judge_margin));
    void'($value$plusargs("bound=%d", bound));
    void'($value$plusargs("counter=%d", counter_index));
    void'($value$plusargs("weight=%d", counter_weight));
    void'($value$plusargs("weight_multiple=%d", weight_multiple));
    void'($value$plusargs("sticky=%d", sticky));
    void'($value$plusargs("strict=%d", strict));
    void'($value$plusargs("flag_register=%d", flag_register));
    void'($value$plusargs("flag_bit=%d", flag_bit));
    void'($value$plusargs("flag_watch=%d", flag_watch));
    void'($value$plusargs("stuck=%d", stuck));
    void'($value$plusargs("answer_limit=%d", answer_limit));
    void'($value$plusargs("idle_lead=%d", idle_lead));
    void'($value$plusargs("assertions_on=%d", assertions_on));
    scenario_name = "none";
    void'($value$plusargs("handshake=%s", scenario_name));
    case (scenario_name)
      "none": scenario = SCENARIO_NONE;
      "write": scenario = SCENARIO_WRITE;
      "read": scenario = SCENARIO_READ;
      "clear": scenario = SCENARIO_CLEAR;
      "idle_clear": scenario = SCENARIO_IDLE_CLEAR;
      "idle_write": scenario = SCENARIO_IDLE_WRITE;
      default: fail($sformatf("unknown handshake %s", scenario_name));
    endcase
    plain = target < 0 && sram < 0;
    check_model = (plain || gates) && scenario == SCENARIO_NONE;
    while (reset_apb_cycles * apb_period < 8 * line_period) begin
      reset_apb_cycles++;
    end

    load_vectors();
    if (target >= TARGETS || sram >= SRAMS || (target >= 0 && sram >= 0)) begin
      fail($sformatf("no flip target %0d, SRAM %0d", target, sram));
      finish_run();
    end
    if (!plain && ((judge_cycle <= 0 && !gates) || (scenario == SCENARIO_NONE && flip_at < 0))) begin
      fail("a flip run needs +judge and +flip_cycle or +handshake");
      finish_run();
    end
    if (!plain && !gates && (scenario == SCENARIO_NONE ? flip_at : handshake_cycle) >= judge_cycle - bound - judge_margin) begin
      fail($sformatf("the judgement at %0d leaves no room for a bound of %0d after the flip", judge_cycle, bound));
    end
    if (judge_cycle >= line_count) begin
      fail($sformatf("the judgement at %0d is after the %0d lines of case %s", judge_cycle, line_count, case_name));
      finish_run();
    end
    if (target >= 0) begin
      $display("target %0d %s width %0d bit %0d", target, target_name(target), target_width(target), flip_bit);
    end

    fork
      begin
        #(START_NS);
        rst_apb_n = 1'b0;
      end
      begin
        #(apb_phase);
        forever begin
          #(apb_period / 2.0);
          clk_apb = ~clk_apb;
        end
      end
      run_line();
      if (!plain) begin
        flip_process();
        assertion_window();
      end
    join_none

    common_start();
    if (judge_cycle > 0) begin
      traffic(judge_cycle);
      judged = 1'b1;
      judge();
      apb_check(REG_COMMAND, 1'b1, 32'h1, 32'h0, 32'h0);
      apb_check(REG_ERROR, 1'b1, 32'h1, 32'h0, 32'h0);
      if (stuck) begin
        stuck_checks();
      end
    end
    traffic(line_count);
    wait (stim_done);
    judged = 1'b1;
    end_checks();
    if (plain) begin
      if (check_model) begin
        check_model_registers();
      end
      if (reasons != "" || counts != "") begin
        fail($sformatf("dut differs from reference with no flip: %s %s", reasons, counts));
      end
      if (dut_clears != ref_clears) begin
        fail($sformatf("dut performed %0d CLEARs and the reference %0d with no flip", dut_clears, ref_clears));
      end
    end else begin
      if (check_model) begin
        check_model_registers();
      end
      report_flip();
    end
`ifdef UPSET_FLAGS
    if (gates) begin
      gate_flag_checks();
    end
`endif
    report_latent();
    line_stop = 1'b1;
    finish_run();
  end

endmodule

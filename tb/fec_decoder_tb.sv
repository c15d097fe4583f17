// Self-checking top-level testbench of the FEC decoder

`timescale 1ns/1ps

module fec_decoder_tb;

  // Register map
  localparam logic [11:0] REG_ID               = 12'h000;
  localparam logic [11:0] REG_CONTROL          = 12'h004;
  localparam logic [11:0] REG_COMMAND          = 12'h008;
  localparam logic [11:0] REG_STATUS           = 12'h00C;
  localparam logic [11:0] REG_CORRECTED_BITS   = 12'h010;
  localparam logic [11:0] REG_FAILED_CODEWORDS = 12'h014;
  localparam logic [11:0] REG_LOCK_LOSSES      = 12'h018;
  localparam logic [11:0] REG_MARKER_ERRORS    = 12'h01C;
  localparam logic [11:0] REG_DROPPED_COMMITS  = 12'h020;
  localparam logic [11:0] REG_ERROR            = 12'h030;
  localparam logic [11:0] REG_CONFIG           = 12'h034;

  localparam logic [23:0] ID_NAME        = 24'h46_4543;
  localparam logic [7:0]  ID_FIRST_REVISION = 8'h13;
  localparam logic [31:0] CONTROL_RESET  = 32'h0000_0001;
  localparam int          STATUS_UPSET   = 2;
  localparam int          ERROR_RESERVED = 1;
  localparam logic [31:0] STATUS_UNUSED  = 32'hFFFF_FE08;

  // Limits
  localparam int MAX_LINES         = 1 << 18;
  localparam int FRAME_WORDS       = 224;
  localparam int PAYLOAD_WORDS     = 191;
  localparam int MIN_FRAMES        = 20;
  localparam int TIMEOUT_CYCLES    = 256;
  localparam int APB_WAIT_LIMIT    = TIMEOUT_CYCLES + 64;
  localparam int LINE_WAIT_LIMIT   = 16;
  localparam int RESEND_WAIT_LIMIT = 40;
  localparam int RELEASE_SEEN      = 3;
  localparam int RELEASE_SEEN_CYCLES = 6;
  localparam int APB_RELEASE_WAITS = 2;
  localparam int SWEEP_CYCLES      = 12;
  localparam int SCAN_CYCLES       = 64;
  localparam real START_NS         = 1.0;

  // Ports
  logic        clk_line    = 1'b0;
  logic        rst_line_n  = 1'b1;
  logic [31:0] rx_data     = 32'h0;
  wire         rx_slip;
  wire         rx_lock;
  wire  [31:0] dec_data;
  wire         dec_valid;
  wire         dec_sof;
  logic        clk_apb     = 1'b0;
  logic        apb_reset_n = 1'b1;
  logic        mirror_line_reset = 1'b0;
  logic        line_reset_hold = 1'b0;
  wire         rst_apb_n   = apb_reset_n & (rst_line_n | ~mirror_line_reset);
  logic [11:0] apb_paddr   = 12'h0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [31:0] apb_pwdata  = 32'h0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        test_mode   = 1'b0;
  logic        scan_en     = 1'b0;
  logic [15:0] scan_in     = 16'h0;
  wire  [15:0] scan_out;

  fec_decoder dut (
    .clk_line    (clk_line),
    .rst_line_n  (rst_line_n),
    .rx_data     (rx_data),
    .rx_slip     (rx_slip),
    .rx_lock     (rx_lock),
    .dec_data    (dec_data),
    .dec_valid   (dec_valid),
    .dec_sof     (dec_sof),
    .clk_apb     (clk_apb),
    .rst_apb_n   (rst_apb_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run settings
  string test_name   = "workload";
  string case_name   = "";
  real   line_period = 12.8;
  real   apb_period  = 20.0;
  real   apb_phase   = 1.7;
  int    reset_apb_cycles  = 6;
  int    reset_line_cycles = 10;
  int    max_errors  = 5;

  // Vectors. Bit 36 marks a line that the file did not fill.
  logic [36:0] stim_memory   [MAX_LINES];
  logic [36:0] expect_memory [MAX_LINES];
  logic [32:0] regs_memory   [16];
  logic [32:0] config_memory [1];
  int          line_count    = 0;
  int          engines       = 0;
  logic        correct_bit   = 1'b1;
  int          reset_start [$];
  int          reset_end   [$];
  int          stop_start  [$];
  int          stop_end    [$];

  // Line side state
  int    line_cycle    = 0;
  bit    stim_done     = 1'b0;
  bit    line_stop     = 1'b0;
  int    mismatches    = 0;
  int    errors        = 0;
  bit    finishing     = 1'b0;
  int    first_sof     = -1;
  int    last_sof      = -1;
  int    valid_words   = 0;
  int    valid_at_first_sof = 0;
  int    valid_at_last_sof  = 0;
  bit    replay_active = 1'b0;
  int    replay_line   = 0;
  logic [31:0] status_locked = 32'h0;

  // APB side state
  real   apb_free_at   = -1.0;
  logic [31:0] id_value = 32'h0;
  int    line_waits_max = 0;
  int    line_waits_min = 1 << 30;
  logic [31:0] control_value = CONTROL_RESET;
  logic [31:0] counter_seen [16];
  bit    cleared_in_traffic = 1'b0;
  logic [31:0] counter_at_clear [16];

  // Reporting

  // The simulator completes the time step after $finish, so later calls in it print nothing more.
  task automatic finish_run();
    if (finishing) begin
      return;
    end
    finishing = 1'b1;
    if (errors == 0 && mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test %s: %0d errors, %0d output mismatches", test_name, errors, mismatches);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    if (finishing) begin
      return;
    end
    errors++;
    $display("ERROR at %0t ns, line cycle %0d: %s", $realtime, line_cycle, message);
    if (errors >= max_errors) begin
      finish_run();
    end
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
      counter_seen[i] = 32'h0;
      counter_at_clear[i] = 32'h0;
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
    if (line_count == 0 || line_count == MAX_LINES) begin
      fail($sformatf("%s holds %0d lines", case_file("stim.hex"), line_count));
      finish_run();
    end
    if (count != line_count) begin
      fail($sformatf("stim.hex has %0d lines but expect.hex has %0d", line_count, count));
      finish_run();
    end
    if (config_memory[0][32]) begin
      fail($sformatf("%s is missing or empty", case_file("config.hex")));
      finish_run();
    end
    engines = int'(config_memory[0][7:4]);
    correct_bit = config_memory[0][0];
    for (int i = 0; i < 5 + engines; i++) begin
      if (regs_memory[i][32]) begin
        fail($sformatf("%s has fewer than %0d lines", case_file("regs.hex"), 5 + engines));
        finish_run();
        break;
      end
    end
    $display("case %s: %0d line cycles, ENGINES %0d, CORRECT %0d", case_name, line_count, engines, correct_bit);
  endtask

  // The stimulus must obey the vector rules, or the model's prediction does not hold.
  task automatic scan_vectors();
    bit   in_reset  = 1'b0;
    bit   in_stop   = 1'b0;
    int   quiet     = 0;
    logic [35:0] word;

    for (int m = 0; m < line_count; m++) begin
      word = stim_memory[m][35:0];
      if (word[35:34] != 2'b00) begin
        fail($sformatf("stim.hex line %0d: unused control bits set", m));
      end
      if (!word[32] && !in_reset) begin
        reset_start.push_back(m);
        in_reset = 1'b1;
      end
      if (word[32] && in_reset) begin
        reset_end.push_back(m);
        in_reset = 1'b0;
        quiet = 8;
      end
      if (!word[33] && !in_stop) begin
        stop_start.push_back(m);
        in_stop = 1'b1;
      end
      if (word[33] && in_stop) begin
        stop_end.push_back(m);
        in_stop = 1'b0;
      end
      if ((!word[32] || quiet > 0) && word[31:0] != 32'h0) begin
        fail($sformatf("stim.hex line %0d: rx_data is not zero in or just after a line reset", m));
      end
      if (word[32] && quiet > 0) begin
        quiet--;
      end
    end
    if (in_reset) begin
      reset_end.push_back(line_count);
    end
    if (in_stop) begin
      stop_end.push_back(line_count);
    end
    if (reset_start.size() == 0 || reset_start[0] != 0) begin
      fail("the first stimulus line does not hold rst_line_n low");
    end
    foreach (reset_start[i]) begin
      if (reset_end[i] - reset_start[i] < reset_line_cycles) begin
        fail($sformatf("line reset at cycle %0d lasts %0d cycles, below the minimum of %0d",
                       reset_start[i], reset_end[i] - reset_start[i], reset_line_cycles));
      end
    end
  endtask

  // Line side

  task automatic compare_outputs(input int m);
    logic [35:0] want;
    logic [35:0] got;

    want = expect_memory[m][35:0];
    got = {rx_lock, rx_slip, dec_valid, dec_sof, dec_data};
    if (got !== want) begin
      mismatches++;
      $display("MISMATCH line cycle %0d: expected lock %b slip %b valid %b sof %b data %08h, got lock %b slip %b valid %b sof %b data %08h",
               m, want[35], want[34], want[33], want[32], want[31:0], got[35], got[34], got[33], got[32], got[31:0]);
      if (mismatches >= max_errors) begin
        finish_run();
      end
    end
  endtask

  task automatic observe_outputs(input int m);
    if (dec_sof === 1'b1) begin
      if (first_sof < 0) begin
        first_sof = m;
        valid_at_first_sof = valid_words;
      end
      last_sof = m;
      valid_at_last_sof = valid_words;
    end
    if (dec_valid === 1'b1) begin
      valid_words++;
    end
  endtask

  // Applies line m at the falling edge before rising edge m and checks the outputs a quarter period after it.
  // After the last line the clock keeps running with zero data, so that the register block can still be read.
  // Both resets start high and fall at START_NS, so that their asynchronous assertion is an edge the design sees.
  task automatic run_line();
    logic [35:0] word;
    bit running;

    #(START_NS);
    for (int m = 0; !line_stop; m++) begin
      if (m < line_count) begin
        word = stim_memory[m][35:0];
      end else if (replay_active) begin
        word = {4'h3, stim_memory[replay_line][31:0]};
        replay_line = replay_line + 1 < line_count ? replay_line + 1 : reset_end[0];
      end else begin
        word = 36'h3_0000_0000;
        stim_done = 1'b1;
      end
      line_cycle = m;
      rst_line_n = word[32] && !line_reset_hold;
      running = word[33];
      rx_data = word[31:0];
      #(line_period / 2.0);
      if (running) begin
        clk_line = 1'b1;
      end
      #(line_period / 4.0);
      if (m < line_count) begin
        compare_outputs(m);
        observe_outputs(m);
      end
      #(line_period / 4.0);
      clk_line = 1'b0;
    end
  endtask

  task automatic wait_line_cycle(input int m);
    wait (line_cycle >= m);
  endtask

  // APB master. Signals change at falling edges of clk_apb (or at once when asked), and apb_pready is sampled
  // shortly after a falling edge, where it holds the value that the slave presents at the next rising edge.

  task automatic apb_setup(input logic [11:0] address, input bit write, input logic [31:0] data, input bit now);
    if (!now && $realtime != apb_free_at) begin
      @(negedge clk_apb);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? data : 32'h0;
    @(posedge clk_apb);
    @(negedge clk_apb);
    apb_penable = 1'b1;
    #0.1;
  endtask

  task automatic apb_release();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
    apb_free_at = $realtime;
  endtask

  task automatic apb_complete(output logic [31:0] data, output logic error, output int waits);
    waits = 0;
    while (apb_pready !== 1'b1) begin
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB transfer to %03h never completed", apb_paddr));
        finish_run();
      end
      @(negedge clk_apb);
      #0.1;
    end
    data = apb_prdata;
    error = apb_pslverr;
    @(negedge clk_apb);
    apb_release();
  endtask

  task automatic apb_transfer(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error, output int waits, input bit now = 1'b0);
    apb_setup(address, write, wdata, now);
    apb_complete(rdata, error, waits);
  endtask

  function automatic string access_name(input bit write, input logic [11:0] address);
    if (write) begin
      return $sformatf("write %03h", address);
    end
    return $sformatf("read %03h", address);
  endfunction

  function automatic string hold_name(input bit hold);
    if (hold) begin
      return "held";
    end
    return "dropped";
  endfunction

  function automatic bit is_line_register(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return word == REG_CONTROL || word == REG_COMMAND || word == REG_STATUS ||
           (word >= REG_CORRECTED_BITS && word < REG_DROPPED_COMMITS + 12'(4 * engines));
  endfunction

  task automatic note_line_waits(input int waits);
    if (waits > line_waits_max) begin
      line_waits_max = waits;
    end
    if (waits < line_waits_min) begin
      line_waits_min = waits;
    end
  endtask

  // An ordinary access with no reset near it: APB registers and refused offsets answer at once, line
  // registers within the usual handshake time.
  // An APB register answers with no wait state, except in the first cycles after rst_apb_n rises, where the
  // interface description allows the reset synchronizer's release to delay it.
  int apb_release_waits = 0;

  task automatic apb_check(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                           input logic [31:0] want, input logic [31:0] mask, input bit want_error,
                           output logic [31:0] rdata, input int wait_limit = LINE_WAIT_LIMIT);
    logic error;
    int waits;
    string access;

    access = access_name(write, address);
    apb_transfer(address, write, wdata, rdata, error, waits);
    if (error !== want_error) begin
      fail($sformatf("%s: pslverr %b, expected %b", access, error, want_error));
    end
    if (!write && ((rdata ^ want) & mask) !== 32'h0) begin
      fail($sformatf("%s: read %08h, expected %08h (mask %08h)", access, rdata, want, mask));
    end
    if (is_line_register(address) && !want_error && !(write && !(address[11:2] inside {REG_CONTROL[11:2], REG_COMMAND[11:2]}))) begin
      note_line_waits(waits);
      if (waits > wait_limit) begin
        fail($sformatf("%s: %0d wait states", access, waits));
      end
    end else if (waits > apb_release_waits) begin
      fail($sformatf("%s: %0d wait states where %0d are allowed", access, waits, apb_release_waits));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] want, input int wait_limit = LINE_WAIT_LIMIT);
    logic [31:0] rdata;
    apb_check(address, 1'b0, 32'h0, want, 32'hFFFF_FFFF, 1'b0, rdata, wait_limit);
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] rdata, input int wait_limit = LINE_WAIT_LIMIT);
    apb_check(address, 1'b0, 32'h0, 32'h0, 32'h0, 1'b0, rdata, wait_limit);
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] wdata, input bit want_error = 1'b0,
                              input int wait_limit = LINE_WAIT_LIMIT);
    logic [31:0] rdata;
    apb_check(address, 1'b1, wdata, 32'h0, 32'h0, want_error, rdata, wait_limit);
    if (address[11:2] == REG_CONTROL[11:2] && !want_error) begin
      control_value = wdata & 32'h3;
    end
  endtask

  task automatic write_control(input logic [31:0] value, input int wait_limit = LINE_WAIT_LIMIT);
    write_expect(REG_CONTROL, value, 1'b0, wait_limit);
  endtask

  task automatic apb_idle(input int cycles);
    repeat (cycles) @(negedge clk_apb);
  endtask

  // STATUS.UPSET and the reserved ERROR bit 1, where the lock state and TIMEOUT
  // may take any value
  task automatic check_upset_bits(input string what, input int wait_limit = LINE_WAIT_LIMIT);
    logic [31:0] value;
    read_value(REG_STATUS, value, wait_limit);
    if ((value & (STATUS_UNUSED | (32'h1 << STATUS_UPSET))) !== 32'h0) begin
      fail($sformatf("%s: STATUS reads %08h, UPSET and the unused bits must be 0", what, value));
    end
    read_value(REG_ERROR, value);
    if ((value & ~32'h1) !== 32'h0) begin
      fail($sformatf("%s: ERROR reads %08h, bit 1 and the unused bits must be 0", what, value));
    end
  endtask

  int apb_resets = 0;

  always @(negedge rst_apb_n) begin
    apb_resets++;
  end

  // A line access that meets an APB reset. With reset_at >= 0 the bench pulses rst_apb_n in that cycle of the
  // transfer (0 is the setup phase), otherwise the reset comes with rst_line_n. hold keeps the transfer through
  // the reset, or else the master drops it when the reset starts, as a master in the same reset would. Returns
  // at the release, so that the next transfer can start in the first cycle after it.
  localparam int MET_BEFORE  = 0;
  localparam int MET_CAUGHT  = 1;
  localparam int MET_DROPPED = 2;
  localparam int MET_EDGE    = 3;

  task automatic access_across_reset(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                                     input int reset_at, input bit hold,
                                     output int outcome, output logic error, output logic [31:0] rdata);
    int  cycle;
    int  resets_at_sample;
    bit  active;
    bit  reset_begun;
    bit  setup_in_reset;
    bit  ready;

    cycle = 0;
    active = 1'b1;
    reset_begun = 1'b0;
    setup_in_reset = 1'b0;
    resets_at_sample = 0;
    outcome = MET_DROPPED;
    error = 1'b0;
    rdata = 32'h0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? wdata : 32'h0;
    forever begin
      if (cycle == reset_at) begin
        apb_reset_n = 1'b0;
      end
      if (reset_at >= 0 && cycle == reset_at + reset_apb_cycles) begin
        apb_reset_n = 1'b1;
      end
      if (rst_apb_n === 1'b0) begin
        reset_begun = 1'b1;
      end
      if (active && !hold && reset_begun) begin
        apb_release();
        active = 1'b0;
      end
      if (!active && reset_begun && rst_apb_n === 1'b1) begin
        break;
      end
      if (!active && reset_begun && reset_at < 0) begin
        wait (rst_apb_n === 1'b1);
        break;
      end
      if (active && cycle == 1) begin
        apb_penable = 1'b1;
      end
      #0.1;
      // A setup phase that the slave samples while held in reset is served after the release.
      if (cycle == 0 && rst_apb_n === 1'b0) begin
        setup_in_reset = 1'b1;
      end
      ready = active && cycle >= 1 && rst_apb_n === 1'b1 && apb_pready === 1'b1;
      if (ready) begin
        error = apb_pslverr;
        rdata = apb_prdata;
        resets_at_sample = apb_resets;
      end
      @(negedge clk_apb);
      cycle++;
      if (ready) begin
        apb_release();
        active = 1'b0;
        outcome = apb_resets != resets_at_sample ? MET_EDGE : reset_begun && !setup_in_reset ? MET_CAUGHT : MET_BEFORE;
      end
      if (cycle > APB_WAIT_LIMIT) begin
        fail($sformatf("transfer to %03h across a reset never completed", address));
        finish_run();
      end
    end
    apb_free_at = $realtime;
  endtask

  // Checks on the slave outputs at every rising edge of clk_apb. From a random start a reset synchronizer may
  // already hold its output low, and the flops behind it then clear at the first clock edge, not at the
  // assertion, so the outputs are judged from the second edge of a reset on.
  bit apb_reset_acted = 1'b0;
  bit scanning = 1'b0;

  always @(posedge clk_apb) begin
    if (scanning) begin
      // the chains shift through the read data and answer registers
    end else if (!finishing && rst_apb_n === 1'b0 && apb_reset_acted) begin
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0) begin
        fail($sformatf("APB outputs active in reset: pready %b pslverr %b prdata %08h", apb_pready, apb_pslverr, apb_prdata));
      end
    end else if (!finishing && rst_apb_n === 1'b1 && apb_reset_n === 1'b1 && apb_reset_acted) begin
      if (!(apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite) && apb_prdata !== 32'h0) begin
        fail($sformatf("apb_prdata is %08h outside the last cycle of a read", apb_prdata));
      end
    end
    apb_reset_acted = apb_reset_acted || rst_apb_n === 1'b0;
  end

  // Every read of STATUS and ERROR that completes without an error, whoever
  // made it: no upset is injected, so STATUS.UPSET may never read 1, and ERROR
  // bit 1 is reserved and always reads 0.
  int status_reads = 0;
  int error_reads = 0;

  always @(posedge clk_apb) begin
    if (!finishing && rst_apb_n === 1'b1 && apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1 &&
        apb_pslverr === 1'b0) begin
      if (apb_paddr[11:2] == REG_STATUS[11:2]) begin
        status_reads++;
        if (apb_prdata[STATUS_UPSET] !== 1'b0) begin
          fail($sformatf("STATUS reads %08h: UPSET set with no upset", apb_prdata));
        end
      end
      if (apb_paddr[11:2] == REG_ERROR[11:2]) begin
        error_reads++;
        if (apb_prdata[ERROR_RESERVED] !== 1'b0) begin
          fail($sformatf("ERROR reads %08h: reserved bit 1 set", apb_prdata));
        end
      end
    end
  end

  // Register checks

  localparam int COUNTERS = 4;

  function automatic logic [11:0] register_of(input int index);
    case (index)
      0: return REG_CORRECTED_BITS;
      1: return REG_FAILED_CODEWORDS;
      2: return REG_LOCK_LOSSES;
      3: return REG_MARKER_ERRORS;
      4: return REG_STATUS;
      default: return REG_DROPPED_COMMITS + 12'(4 * (index - 5));
    endcase
  endfunction

  function automatic string register_name(input int index);
    case (index)
      0: return "CORRECTED_BITS";
      1: return "FAILED_CODEWORDS";
      2: return "LOCK_LOSSES";
      3: return "MARKER_ERRORS";
      4: return "STATUS";
      default: return $sformatf("DROPPED_COMMITS%0d", index - 5);
    endcase
  endfunction

  // A counter read in traffic never runs backwards and never passes the value that the model gives for the end.
  task automatic poll_counters();
    logic [31:0] value;
    for (int i = 0; i < 5 + engines; i++) begin
      if (i == 4) begin
        continue;
      end
      read_value(register_of(i), value);
      if (value < counter_seen[i]) begin
        fail($sformatf("%s went back from %0d to %0d", register_name(i), counter_seen[i], value));
      end
      if (value > regs_memory[i][31:0] - counter_at_clear[i]) begin
        fail($sformatf("%s read %0d in traffic, above the %0d that the model leaves for the rest of the run",
                       register_name(i), value, regs_memory[i][31:0] - counter_at_clear[i]));
      end
      counter_seen[i] = value;
    end
  endtask

  task automatic check_end_registers();
    logic [31:0] value;
    logic [31:0] want;

    for (int i = 0; i < 5 + engines; i++) begin
      want = regs_memory[i][31:0];
      read_value(register_of(i), value);
      if (i >= 5) begin
        $display("DROPPED_COMMITS engine %0d: %0d (model %0d)", i - 5, value, want);
      end
      if (cleared_in_traffic && i != 4) begin
        // After a CLEAR in traffic only the events after it remain, so the end value is bounded.
        if (value > want - counter_at_clear[i]) begin
          fail($sformatf("%s is %0d after a CLEAR, above %0d", register_name(i), value, want - counter_at_clear[i]));
        end
      end else if (value !== want) begin
        fail($sformatf("%s is %08h at the end, the model gives %08h", register_name(i), value, want));
      end
    end
  endtask

  // Start of every run: both resets at once, then the APB registers and CONTROL
  task automatic common_start();
    logic [31:0] value;

    apb_idle(reset_apb_cycles);
    apb_reset_n = 1'b1;
    wait (rst_line_n === 1'b1 && rst_apb_n === 1'b1);
    apb_idle(RELEASE_SEEN + 2);

    // The block name, and a revision from 1.3 on, the first release with STATUS.UPSET. Later reads must
    // return the same ID.
    read_value(REG_ID, id_value);
    if (id_value[31:8] !== ID_NAME || id_value[7:0] < ID_FIRST_REVISION) begin
      fail($sformatf("ID reads %08h, expected %06h in bits 31:8 and a revision of %02h or above", id_value, ID_NAME,
                     ID_FIRST_REVISION));
    end
    read_value(REG_CONFIG, value);
    if (value !== 32'(engines)) begin
      fail($sformatf("CONFIG reads %08h, the vectors were made for %0d engines", value, engines));
      finish_run();
    end
    read_expect(REG_ERROR, 32'h0);
    read_expect(REG_CONTROL, CONTROL_RESET, RESEND_WAIT_LIMIT);
    write_control({31'h0, correct_bit});
    read_expect(REG_CONTROL, {31'h0, correct_bit});
  endtask

  task automatic common_end();
    wait (stim_done);
    check_end_registers();
    read_expect(REG_ERROR, 32'h0);
    check_upset_bits("end of the run");
  endtask

  // Model runs: the line data is the test, and the counters are also read in traffic.
  task automatic run_model_test();
    common_start();
    while (line_cycle < line_count - 2000) begin
      wait_line_cycle(line_cycle + 1500);
      poll_counters();
      check_upset_bits("in traffic, after CONTROL refreshes");
    end
    common_end();
    read_expect(REG_CONTROL, {31'h0, correct_bit});
  endtask

  // Throughput over whole frames between the first and last start of frame
  task automatic report_throughput();
    int frames;
    int cycles;
    int words;
    longint figure;

    cycles = last_sof - first_sof;
    frames = cycles / FRAME_WORDS;
    words = valid_at_last_sof - valid_at_first_sof;
    if (first_sof < 0 || frames < MIN_FRAMES) begin
      fail($sformatf("only %0d frames were delivered, %0d are needed for the throughput", frames, MIN_FRAMES));
      return;
    end
    if (cycles % FRAME_WORDS != 0) begin
      fail($sformatf("starts of frame %0d cycles apart, not a whole number of frames", cycles));
    end
    figure = (longint'(words) * FRAME_WORDS * 1000 + longint'(PAYLOAD_WORDS) * cycles / 2) / (longint'(PAYLOAD_WORDS) * cycles);
    $display("delivered %0d payload words in %0d frames (%0d cycles)", words, frames, cycles);
    $display("FIGURE line_words_per_kcycle %0d", figure);
  endtask

  // rst_line_n alone: a line access met by the reset, a refused write inside it, and an access in the first
  // clk_apb cycle after it ends.
  task automatic run_reset_line_test();
    logic [31:0] rdata;
    logic error;
    int waits;
    int writes_inside;

    common_start();
    writes_inside = 0;
    for (int w = 1; w < reset_start.size(); w++) begin
      int k;
      k = (w - 1) % SWEEP_CYCLES;

      // Access in flight, reset k cycles after its setup phase
      approach_line_reset(w, k);
      apb_transfer(REG_CONTROL, 1'b0, 32'h0, rdata, error, waits, 1'b1);
      if (error === 1'b0 && rdata !== control_value) begin
        fail($sformatf("CONTROL read across a line reset returned %08h", rdata));
      end
      $display("line reset %0d cycles into a CONTROL read: pslverr %b after %0d wait states", k, error, waits);

      // Write inside the reset, once the APB side has seen it. It must have no effect.
      if (rst_line_n === 1'b1) begin
        wait (rst_line_n === 1'b0);
        apb_idle(RELEASE_SEEN);
        apb_transfer(REG_CONTROL, 1'b1, {31'h0, ~control_value[0]}, rdata, error, waits);
        if (error !== 1'b1 || waits != 0) begin
          fail($sformatf("CONTROL write in a line reset: pslverr %b after %0d wait states, expected an error at once", error, waits));
        end
        if (rst_line_n !== 1'b0) begin
          fail("the line reset is too short for a write inside it");
        end
        writes_inside++;
      end

      // First cycle after the release
      wait_line_release(w);
      read_control_after_line_reset(START_NS + reset_end[w] * line_period, control_value);
      read_expect(REG_ID, id_value);
      check_upset_bits($sformatf("after line reset %0d", w));
      read_expect(REG_ERROR, 32'h0);
    end
    if (reset_start.size() < 2 || writes_inside == 0) begin
      fail($sformatf("%0d line resets in traffic, %0d of them with a write inside", reset_start.size() - 1, writes_inside));
    end
    common_end();
  endtask

  // Judges a line access that met a reset: before it, the access is an ordinary one; a held transfer caught by
  // it ends with an error.
  task automatic judge_met(input string what, input int outcome, input logic error, input logic [31:0] rdata,
                           input bit write, input logic [31:0] want);
    if (outcome == MET_BEFORE && (error !== 1'b0 || (!write && rdata !== want))) begin
      fail($sformatf("%s, completed before the reset: pslverr %b data %08h", what, error, rdata));
    end
    if (outcome == MET_CAUGHT && error !== 1'b1) begin
      fail($sformatf("%s, caught by the reset: completed without an error", what));
    end
  endtask

  // rst_apb_n alone, swept over the cycles of a line access, after an odd and an even number of writes
  task automatic run_reset_apb_test();
    logic [31:0] rdata;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic error;
    int outcome;
    string what;

    common_start();
    for (int round = 0; round < 4 * SWEEP_CYCLES; round++) begin
      int k;
      bit hold;
      bit write;
      k = round / 4;
      hold = round % 2 == 1;
      write = round % 3 == 0;
      if (line_cycle > line_count - 400) begin
        fail($sformatf("the stimulus ended after %0d of %0d APB resets", round, 4 * SWEEP_CYCLES));
        break;
      end

      // Earlier writes, odd or even in number
      for (int i = 0; i < 1 + (round / 2) % 2; i++) begin
        write_control(CONTROL_RESET);
      end
      read_value(REG_CORRECTED_BITS, count_before);

      // Line access met by the reset k cycles after its setup phase
      @(negedge clk_apb);
      access_across_reset(REG_CONTROL, write, CONTROL_RESET, k, hold, outcome, error, rdata);
      what = $sformatf("APB reset %0d cycles into a %s (%s)", k, access_name(write, REG_CONTROL), hold_name(hold));
      judge_met(what, outcome, error, rdata, write, control_value);
      $display("%s: outcome %0d, pslverr %b", what, outcome, error);
      control_value = CONTROL_RESET;

      // First cycle after the release: an APB register at once, or CONTROL after the resend
      if (round % 4 == 2) begin
        apb_release_waits = APB_RELEASE_WAITS;
        read_expect(REG_ID, id_value);
        apb_release_waits = 0;
      end else begin
        read_expect(REG_CONTROL, CONTROL_RESET, RESEND_WAIT_LIMIT);
      end
      read_expect(REG_ERROR, 32'h0);
      check_upset_bits($sformatf("after %s", what), RESEND_WAIT_LIMIT);
      read_value(REG_CORRECTED_BITS, count_after, RESEND_WAIT_LIMIT);
      if (count_after < count_before) begin
        fail($sformatf("CORRECTED_BITS went back from %0d to %0d over an APB reset", count_before, count_after));
      end
    end
    common_end();
  endtask

  // Waits until the APB side is idle a few cycles ahead of a line reset of the vectors.
  task automatic approach_line_reset(input int window, input int cycles_before);
    real assert_time;
    assert_time = START_NS + reset_start[window] * line_period;
    if ($realtime > assert_time - (cycles_before + 1) * apb_period) begin
      fail($sformatf("line reset %0d at cycle %0d comes too soon after the previous one for the APB checks",
                     window, reset_start[window]));
    end else begin
      #(assert_time - (cycles_before + 1) * apb_period - $realtime);
    end
    @(negedge clk_apb);
  endtask

  // Waits for the end of line reset window, or returns at once if it has passed.
  task automatic wait_line_release(input int window);
    real release_time;
    release_time = START_NS + reset_end[window] * line_period;
    if ($realtime < release_time) begin
      #(release_time - $realtime);
    end
    if (rst_line_n !== 1'b1) begin
      wait (rst_line_n === 1'b1);
    end
  endtask

  // After a line reset the APB side sees the release through its synchronizers, and until then it refuses line
  // accesses at once. Later accesses wait for the CONTROL resend and succeed.
  task automatic read_control_after_line_reset(input real release_time, input logic [31:0] want);
    logic [31:0] rdata;
    logic error;
    int waits;
    real setup_time;

    forever begin
      setup_time = $realtime;
      apb_transfer(REG_CONTROL, 1'b0, 32'h0, rdata, error, waits, 1'b1);
      if (error === 1'b0) begin
        break;
      end
      if (waits != 0) begin
        fail($sformatf("CONTROL read after a line reset refused after %0d wait states", waits));
      end
      if (setup_time > release_time + RELEASE_SEEN_CYCLES * apb_period) begin
        fail($sformatf("CONTROL read refused %0.1f ns after the line reset ended", setup_time - release_time));
        break;
      end
    end
    if (error === 1'b0 && rdata !== want) begin
      fail($sformatf("CONTROL read after a line reset returned %08h, expected %08h", rdata, want));
    end
    $display("line reset ended at %0.1f ns: CONTROL read accepted from %0.1f ns after it, %0d wait states",
             release_time, setup_time - release_time, waits);
  endtask

  // Both resets together: rst_apb_n follows rst_line_n, whose windows the vectors give.
  task automatic run_reset_both_test();
    logic [31:0] rdata;
    logic error;
    int waits;
    int outcome;
    string what;

    mirror_line_reset = 1'b1;
    common_start();
    for (int w = 1; w < reset_start.size(); w++) begin
      int k;
      bit hold;
      bit write;
      k = (w - 1) % SWEEP_CYCLES;
      hold = (w - 1) / 2 % 2 == 0;
      write = w % 3 == 0;

      // Line access in flight when both resets start
      approach_line_reset(w, k);
      access_across_reset(REG_CONTROL, write, CONTROL_RESET, -1, hold, outcome, error, rdata);
      what = $sformatf("both resets %0d cycles into a %s (%s)", k, access_name(write, REG_CONTROL), hold_name(hold));
      judge_met(what, outcome, error, rdata, write, control_value);
      control_value = CONTROL_RESET;

      // First cycle after the release: an APB register at once, or CONTROL once the line reset is seen to end
      wait_line_release(w);
      $display("%s: outcome %0d", what, outcome);
      if (w % 4 < 2) begin
        apb_transfer(REG_ID, 1'b0, 32'h0, rdata, error, waits, 1'b1);
        if (error !== 1'b0 || waits > APB_RELEASE_WAITS || rdata !== id_value) begin
          fail($sformatf("ID read in the first cycle after both resets: pslverr %b, %0d wait states, %08h", error, waits, rdata));
        end
      end
      read_control_after_line_reset(START_NS + reset_end[w] * line_period, CONTROL_RESET);
      read_expect(REG_ERROR, 32'h0);
      check_upset_bits($sformatf("after %s", what));
    end
    if (reset_start.size() < 2) begin
      fail("the vectors hold no line reset in traffic");
    end
    common_end();
    release_order_after_stream();
  endtask

  // Both resets once more for each step after the stream, with rst_apb_n released 1 to 2.5 clk_apb cycles ahead
  // of rst_line_n in tenths of a cycle. The stream is sent again with no model behind it, so that the block locks
  // and a counter read leaves a count in the hold register before each pair of resets. A CONTROL read set up 1 to
  // 4 cycles after rst_line_n rises must end with PSLVERR or read the reset value, never the old count.
  localparam int ORDER_STEPS       = 16;
  localparam int ORDER_RESET_LINES = 16;
  localparam int ORDER_COUNT_LINES = 4000;

  task automatic release_order_after_stream();
    logic [31:0] count;
    logic [31:0] rdata;
    logic error;
    int waits;
    int limit;
    int start;
    int setup_cycle;
    int refused;
    real lead;
    real release_time;

    mirror_line_reset = 1'b0;
    replay_line = reset_end[0];
    replay_active = 1'b1;
    refused = 0;
    for (int step = 0; step < ORDER_STEPS; step++) begin
      lead = apb_period * (1.0 + 0.1 * step);
      setup_cycle = 1 + step % 4;

      // Count in the hold register
      count = 32'h0;
      limit = line_cycle + ORDER_COUNT_LINES;
      while (count <= 32'h1 && line_cycle < limit) begin
        wait_line_cycle(line_cycle + 100);
        read_value(REG_CORRECTED_BITS, count);
      end
      if (count <= 32'h1) begin
        fail($sformatf("CORRECTED_BITS still reads %0d %0d cycles into the replayed stream", count, ORDER_COUNT_LINES));
        break;
      end

      // Both resets from one line cycle boundary, rst_apb_n released lead ns ahead of rst_line_n
      start = line_cycle + 2;
      wait_line_cycle(start - 1);
      #(START_NS + start * line_period - 0.5 - $realtime);
      line_reset_hold = 1'b1;
      #0.5;
      apb_reset_n = 1'b0;
      release_time = START_NS + (start + ORDER_RESET_LINES) * line_period;
      #(release_time - lead - $realtime);
      apb_reset_n = 1'b1;
      #(lead - 0.5);
      line_reset_hold = 1'b0;
      wait (rst_line_n === 1'b1);

      // CONTROL read in the given cycle after rst_line_n rises
      repeat (setup_cycle) @(negedge clk_apb);
      apb_transfer(REG_CONTROL, 1'b0, 32'h0, rdata, error, waits, 1'b1);
      if (error === 1'b0 && rdata !== CONTROL_RESET) begin
        fail($sformatf("CONTROL read %0d cycles after both resets, rst_apb_n released %0.1f ns first, returned %08h after %0d wait states",
                       setup_cycle, lead, rdata, waits));
      end
      refused += int'(error === 1'b1);
      read_control_after_line_reset(release_time, CONTROL_RESET);
      read_expect(REG_ERROR, 32'h0);
      check_upset_bits($sformatf("after both resets with rst_apb_n released %0.1f ns first", lead));
    end
    replay_active = 1'b0;
    $display("both resets with rst_apb_n released 1 to 2.5 cycles first: %0d CONTROL reads, %0d with PSLVERR",
             ORDER_STEPS, refused);
  endtask

  // Requests that meet on one register: counters against events and CLEAR, CONTROL writes against reads,
  // refused offsets and read-only registers.
  task automatic run_apb_meet_test();
    logic [31:0] rdata;
    logic [31:0] value;
    logic error;
    int waits;

    common_start();

    // Register map
    read_expect(REG_ID | 12'h003, id_value);
    read_expect(REG_CONFIG | 12'h001, 32'(engines));
    apb_check(REG_COMMAND, 1'b0, 32'h0, 32'h0, 32'hFFFF_FFFF, 1'b0, rdata, LINE_WAIT_LIMIT);
    for (int i = engines; i < 4; i++) begin
      apb_check(REG_DROPPED_COMMITS + 12'(4 * i), 1'b0, 32'h0, 32'h0, 32'hFFFF_FFFF, 1'b1, rdata);
      apb_check(REG_DROPPED_COMMITS + 12'(4 * i), 1'b1, 32'hFFFF_FFFF, 32'h0, 32'h0, 1'b1, rdata);
    end
    for (int i = 0; i < 6; i++) begin
      logic [11:0] address;
      address = i == 0 ? 12'h038 : i == 1 ? 12'h03C : i == 2 ? 12'h040 : i == 3 ? 12'h100 : i == 4 ? 12'h800 : 12'hFFE;
      apb_check(address, 1'b0, 32'h0, 32'h0, 32'hFFFF_FFFF, 1'b1, rdata);
      apb_check(address, 1'b1, 32'h0000_0003, 32'h0, 32'h0, 1'b1, rdata);
    end
    write_expect(REG_ID, 32'h0);
    write_expect(REG_CONFIG, 32'h0);
    read_expect(REG_ID, id_value);
    read_expect(REG_CONFIG, 32'(engines));
    write_expect(REG_ERROR, 32'hFFFF_FFFF);
    read_expect(REG_ERROR, 32'h0);
    write_expect(REG_ERROR, 32'h2);
    read_expect(REG_ERROR, 32'h0);
    write_expect(REG_STATUS, 32'hFFFF_FFFF);
    for (int i = 0; i < COUNTERS; i++) begin
      write_expect(register_of(i), 32'hFFFF_FFFF);
    end
    read_expect(REG_CONTROL, {31'h0, correct_bit});
    write_control({30'h3FFF_FFFF, 1'b0, correct_bit});
    read_expect(REG_CONTROL, {31'h0, correct_bit});
    check_upset_bits("after CONTROL writes");

    // Counters read back to back in traffic
    while (line_cycle < line_count / 2) begin
      poll_counters();
      if (rx_lock === 1'b1 && status_locked == 32'h0) begin
        read_value(REG_STATUS, status_locked);
        if (status_locked[1:0] != 2'd2) begin
          fail($sformatf("STATUS reads %08h while rx_lock is high", status_locked));
        end
      end
      apb_idle(7);
    end
    if (status_locked == 32'h0) begin
      fail("the stream never locked in the first half of the run");
    end

    // CLEAR in traffic, right after a read of every counter
    poll_counters();
    for (int i = 0; i < 16; i++) begin
      counter_at_clear[i] = counter_seen[i];
      counter_seen[i] = 32'h0;
    end
    cleared_in_traffic = 1'b1;
    write_expect(REG_COMMAND, 32'h1);
    while (line_cycle < line_count - 600) begin
      poll_counters();
      write_control({31'h0, correct_bit});
      read_expect(REG_CONTROL, {31'h0, correct_bit});
      check_upset_bits("after a CONTROL write in traffic");
      apb_idle(13);
    end

    common_end();

    // After the stream: CONTROL writes and reads alternate with distinct values, back to back
    for (int i = 0; i < 4; i++) begin
      value = 32'(i ^ 1);
      write_control(value);
      read_expect(REG_CONTROL, value);
      check_upset_bits($sformatf("after a CONTROL write of %0d", value));
    end
    write_control(32'h2);
    write_control(32'h0);
    read_expect(REG_CONTROL, 32'h0);
    write_control(32'h3);
    read_value(REG_STATUS, value);
    if (value[1:0] != 2'd0) begin
      fail($sformatf("STATUS state %0d while CONTROL.HUNT is set", value[1:0]));
    end
    write_control({31'h0, correct_bit});

    // Refreshes of CONTROL with the bus idle
    apb_idle(600);
    check_upset_bits("after CONTROL refreshes with the bus idle");

    // CLEAR with no traffic, and writes to the counters. CONTROL is read back after each COMMAND write, with
    // values on both sides that differ in their low bits, so that a COMMAND write that also reached CONTROL
    // shows.
    write_control(32'h2);
    write_expect(REG_COMMAND, 32'h1);
    read_expect(REG_CONTROL, 32'h2);
    write_control({31'h0, correct_bit});
    for (int i = 0; i < 5 + engines; i++) begin
      if (i != 4) begin
        read_expect(register_of(i), 32'h0);
        write_expect(register_of(i), 32'h5A5A_5A5A);
        read_expect(register_of(i), 32'h0);
      end
    end
    write_expect(REG_COMMAND, 32'hFFFF_FFFE);
    read_expect(REG_CONTROL, {31'h0, correct_bit});
    apb_transfer(REG_COMMAND, 1'b0, 32'h0, rdata, error, waits);
    if (error !== 1'b0 || rdata !== 32'h0) begin
      fail($sformatf("COMMAND read: pslverr %b, %08h", error, rdata));
    end

    hunt_while_locked();
  endtask

  // Steps clk_line for a number of cycles and checks that the given outputs stay low.
  task automatic expect_quiet_line(input int cycles, input bit allow_lock);
    repeat (cycles) begin
      @(posedge clk_line);
      #(line_period / 4.0);
      if ((!allow_lock && rx_lock !== 1'b0) || rx_slip !== 1'b0 || dec_valid !== 1'b0 || dec_sof !== 1'b0 || dec_data !== 32'h0) begin
        fail($sformatf("outputs not idle while CONTROL.HUNT is set: lock %b slip %b valid %b sof %b data %08h",
                       rx_lock, rx_slip, dec_valid, dec_sof, dec_data));
        break;
      end
    end
  endtask

  // The stream of the run is sent again, with no model behind it, and the block locks on it. CONTROL.HUNT then
  // takes the lock away: one loss is counted, the pipeline is flushed and no search is made until HUNT clears.
  task automatic hunt_while_locked();
    logic [31:0] losses;
    logic [31:0] value;
    int limit;
    bit slipped;

    replay_line = reset_end[0];
    replay_active = 1'b1;
    limit = line_cycle + 6 * FRAME_WORDS;
    slipped = 1'b0;
    while (rx_lock !== 1'b1 && line_cycle < limit) begin
      @(posedge clk_line);
      #(line_period / 4.0);
      slipped = slipped || rx_slip === 1'b1;
    end
    if (rx_lock !== 1'b1 || !slipped) begin
      fail($sformatf("no lock on the replayed stream (rx_slip seen %b)", slipped));
      return;
    end
    read_expect(REG_STATUS, status_locked);
    read_value(REG_LOCK_LOSSES, losses);

    write_control({30'h0, 1'b1, correct_bit});
    if (rx_lock !== 1'b0) begin
      fail("rx_lock still high after CONTROL.HUNT was written");
    end
    expect_quiet_line(2 * FRAME_WORDS, 1'b0);
    read_value(REG_STATUS, value);
    if (value[1:0] != 2'd0) begin
      fail($sformatf("STATUS reads %08h while CONTROL.HUNT is set", value));
    end
    read_expect(REG_LOCK_LOSSES, losses + 1);

    write_control({31'h0, correct_bit});
    limit = line_cycle + 5 * FRAME_WORDS;
    slipped = 1'b0;
    while (rx_lock !== 1'b1 && line_cycle < limit) begin
      @(posedge clk_line);
      #(line_period / 4.0);
      slipped = slipped || rx_slip === 1'b1;
    end
    if (rx_lock !== 1'b1 || !slipped) begin
      fail($sformatf("no lock after CONTROL.HUNT was cleared (rx_slip seen %b)", slipped));
    end
    read_expect(REG_STATUS, status_locked);
    read_expect(REG_LOCK_LOSSES, losses + 1);
    $display("CONTROL.HUNT in LOCK: one loss counted, relocked at cycle %0d with STATUS %08h", line_cycle, status_locked);
  endtask

  // clk_line stops in a line access: the access times out, the handshake stays busy until the late
  // acknowledge after the clock restarts.
  task automatic run_clock_stop_test();
    logic [31:0] rdata;
    logic error;
    int waits;
    int refused;
    int stop_cycles;

    common_start();
    if (stop_start.size() == 0) begin
      fail("the vectors never stop clk_line");
      return;
    end
    stop_cycles = stop_end[0] - stop_start[0];
    if (stop_cycles * line_period < (TIMEOUT_CYCLES + 40) * apb_period) begin
      fail($sformatf("clk_line stops for %0d cycles only, too short for the timeout", stop_cycles));
    end

    // Access started just before the clock stops
    wait_line_cycle(stop_start[0] - 1);
    apb_transfer(REG_STATUS, 1'b0, 32'h0, rdata, error, waits);
    if (error !== 1'b1 || waits + 1 < TIMEOUT_CYCLES - 1 || waits + 1 > TIMEOUT_CYCLES + 2) begin
      fail($sformatf("access with clk_line stopped: pslverr %b after %0d cycles, expected an error after %0d",
                     error, waits + 1, TIMEOUT_CYCLES));
    end
    $display("access with clk_line stopped ended with pslverr %b after %0d clk_apb cycles", error, waits + 1);
    read_expect(REG_ERROR, 32'h1);
    write_expect(REG_ERROR, 32'h0);
    read_expect(REG_ERROR, 32'h1);
    write_expect(REG_ERROR, 32'h2);
    read_expect(REG_ERROR, 32'h1);

    // Busy: every line access is refused at once
    apb_check(REG_CONTROL, 1'b1, 32'h0, 32'h0, 32'h0, 1'b1, rdata);
    apb_check(REG_CORRECTED_BITS, 1'b0, 32'h0, 32'h0, 32'hFFFF_FFFF, 1'b1, rdata);
    read_expect(REG_ID, id_value);
    if (line_cycle >= stop_end[0]) begin
      fail("clk_line restarted before the busy handshake was checked");
    end

    // Late acknowledge after the restart
    wait_line_cycle(stop_end[0]);
    refused = 0;
    forever begin
      apb_transfer(REG_CONTROL, 1'b0, 32'h0, rdata, error, waits);
      if (error === 1'b0) begin
        break;
      end
      if (waits != 0) begin
        fail($sformatf("line access refused after %0d wait states while the handshake was busy", waits));
      end
      refused++;
      if (refused > 40) begin
        fail("the handshake stayed busy after clk_line restarted");
        break;
      end
      apb_idle(1);
    end
    if (rdata !== control_value) begin
      fail($sformatf("CONTROL reads %08h after the late acknowledge, the last write was %08h", rdata, control_value));
    end
    $display("line accesses refused %0d times after clk_line restarted", refused);
    check_upset_bits("after clk_line restarted");
    write_expect(REG_ERROR, 32'h1);
    read_expect(REG_ERROR, 32'h0);
    common_end();
  endtask

  // Scan test, then both resets at their minimum length, as a tester leaves the
  // block: the chains shift with both clocks running, scan_en and test_mode fall,
  // and the block must come out of the resets as after power-up.
  task automatic scan_then_reset();
    logic [31:0] rdata;
    logic error;
    int waits;
    real release_time;

    scanning = 1'b1;
    scan_en = 1'b1;
    repeat (SCAN_CYCLES) begin
      @(negedge clk_apb);
      scan_in = 16'($urandom);
    end
    @(negedge clk_apb);
    scan_en = 1'b0;
    scan_in = 16'h0;
    test_mode = 1'b0;

    line_reset_hold = 1'b1;
    apb_reset_n = 1'b0;
    wait (rst_line_n === 1'b0);
    repeat (2) @(posedge clk_apb);
    scanning = 1'b0;
    repeat (reset_line_cycles) @(posedge clk_line);
    apb_idle(reset_apb_cycles);
    line_reset_hold = 1'b0;
    apb_reset_n = 1'b1;
    wait (rst_line_n === 1'b1);
    release_time = $realtime;

    // First cycle after the release
    apb_transfer(REG_ID, 1'b0, 32'h0, rdata, error, waits, 1'b1);
    if (error !== 1'b0 || waits > APB_RELEASE_WAITS || rdata !== id_value) begin
      fail($sformatf("ID read in the first cycle after scan test and reset: pslverr %b, %0d wait states, %08h",
                     error, waits, rdata));
    end
    read_control_after_line_reset(release_time, CONTROL_RESET);
    read_expect(REG_ERROR, 32'h0);
    check_upset_bits("after scan test and both resets");
    for (int i = 0; i < 5 + engines; i++) begin
      if (i != 4) begin
        read_expect(register_of(i), 32'h0);
      end
    end
    $display("scan test of %0d cycles, then both resets: registers at their reset values", SCAN_CYCLES);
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
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("period_ns=%f", line_period));
    void'($value$plusargs("apb_period_ns=%f", apb_period));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("test_mode=%b", test_mode));
    reset_apb_cycles = 6;
    while (reset_apb_cycles * apb_period < 8 * line_period) begin
      reset_apb_cycles++;
    end
    reset_line_cycles = 8;
    while (reset_line_cycles * line_period < 6 * apb_period) begin
      reset_line_cycles++;
    end
    $display("test %s, clk_line %0.3f ns, clk_apb %0.3f ns, test_mode %b", test_name, line_period, apb_period, test_mode);

    load_vectors();
    scan_vectors();

    fork
      begin
        #(START_NS);
        apb_reset_n = 1'b0;
      end
      begin
        #(apb_phase);
        forever begin
          #(apb_period / 2.0);
          clk_apb = ~clk_apb;
        end
      end
      run_line();
    join_none

    case (test_name)
      "workload", "heavy", "lock", "nocorrect", "port0", "port0_deadline", "port0_engines": run_model_test();
      "reset_line": run_reset_line_test();
      "reset_apb": run_reset_apb_test();
      "reset_both": run_reset_both_test();
      "apb_meet": run_apb_meet_test();
      "clock_stop": run_clock_stop_test();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (test_mode === 1'b1) begin
      scan_then_reset();
    end
    if (test_name == "workload") begin
      report_throughput();
    end
    $display("STATUS.UPSET read 0 in %0d STATUS reads, ERROR bit 1 read 0 in %0d ERROR reads", status_reads, error_reads);
    if (status_reads == 0 || error_reads == 0) begin
      fail("the run read STATUS or ERROR too seldom to judge STATUS.UPSET and ERROR bit 1");
    end
    if (line_waits_max > 0) begin
      $display("line accesses took %0d to %0d wait states", line_waits_min, line_waits_max);
    end
    line_stop = 1'b1;
    finish_run();
  end

endmodule

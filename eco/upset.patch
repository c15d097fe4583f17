diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-23 15:02:30.912154597 +0000
+++ b/design.json	2026-12-23 18:14:47.682981534 +0000
@@ -6,6 +6,7 @@
     "rtl/fec_sync_2ff.sv",
     "rtl/fec_sync_3ff.sv",
     "rtl/fec_reset_sync.sv",
+    "rtl/fec_voted_register.sv",
     "rtl/fec_sram_2p.sv",
     "rtl/fec_pipe_delay.sv",
     "rtl/fec_syndrome.sv",
@@ -45,6 +46,7 @@
       "+test=nocorrect +test_mode=1",
       "+test=port0",
       "+test=port0_deadline",
+      "+test=port0_engines",
       "+test=reset_line +verilator+rand+reset+2 +verilator+seed+61",
       "+test=reset_apb +verilator+rand+reset+2 +verilator+seed+62",
       "+test=reset_both +verilator+rand+reset+2 +verilator+seed+63",
diff -ruN a/rtl/fec_apb_registers.sv b/rtl/fec_apb_registers.sv
--- a/rtl/fec_apb_registers.sv	2026-12-23 15:02:30.910430072 +0000
+++ b/rtl/fec_apb_registers.sv	2026-12-23 16:26:29.210230747 +0000
@@ -1,14 +1,15 @@
 // APB3 slave and the APB end of the handshake to the line registers. APB
 // registers answer with no wait state. A line access holds the bus until the
 // acknowledge comes back, the line domain is seen in reset, or 256 cycles pass.
-// After any reset the CONTROL value is sent to the line domain again before a
-// line access may start.
+// After any reset, and every 256 cycles, the CONTROL value is sent to the line
+// domain again before a line access may start. The handshake state and the bus
+// answer are triplicated, and the request goes out as three copies.
 module fec_apb_registers #(
   parameter int ENGINES = 2
 ) (
   input  logic        clk,
   input  logic        rst_n,
-  input  logic        line_reset_n,
+  input  logic [2:0]  line_reset_copy_n,
   /* verilator lint_off UNUSEDSIGNAL */
   // Address bits 1:0 and data bits above the register fields are ignored.
   input  logic [11:0] apb_paddr,
@@ -20,11 +21,9 @@
   output logic [31:0] apb_prdata,
   output logic        apb_pready,
   output logic        apb_pslverr,
-  output logic        request,
-  output logic [3:0]  request_address,
-  output logic        request_write,
-  output logic [1:0]  request_data,
-  input  logic        acknowledge,
+  output logic [2:0]  request,
+  output logic [20:0] request_fields,
+  input  logic [2:0]  acknowledge,
   input  logic [31:0] hold_data
 );
 
@@ -38,6 +37,7 @@
   localparam logic [9:0]  ADDRESS_ERROR = 10'd12;
   localparam logic [9:0]  ADDRESS_CONFIG = 10'd13;
   localparam logic [7:0]  TIMEOUT_CYCLES = 8'd255;
+  localparam logic [7:0]  REFRESH_CYCLES = 8'd255;
 
   // Synchronizers
   logic acknowledge_sync;
@@ -57,7 +57,7 @@
   ) u_line_reset_sync (
     .clk      (clk),
     .rst_n    (rst_n),
-    .in_async (line_reset_n),
+    .in_async (line_reset_copy_n),
     .out_sync (line_active)
   );
 
@@ -130,11 +130,18 @@
   end
 
   // Handshake state
+  // One upset of this state could otherwise lose or repeat a CLEAR, or answer
+  // a transfer that the line side never served, so each register is
+  // triplicated and every copy reloads from the voted state.
+  logic       request_toggle;
+  logic [3:0] request_address;
+  logic       request_write;
+  logic [1:0] request_data;
   logic       busy;
+  logic [7:0] wait_cycles;
   logic       user_in_flight;
   logic       resend_pending;
   logic       abandoned;
-  logic [7:0] wait_cycles;
   logic [1:0] control_copy;
 
   logic       launch_resend;
@@ -142,65 +149,126 @@
   logic       user_done;
   logic       timeout;
   logic       line_lost;
+  logic       refresh;
 
-  assign busy = request != acknowledge_sync;
+  assign busy = request_toggle != acknowledge_sync;
   assign line_lost = line_wait && !line_active;
   assign user_done = line_wait && line_active && user_in_flight && !busy;
   assign timeout = line_wait && line_active && !user_done && wait_cycles == TIMEOUT_CYCLES;
-  assign launch_resend = line_active && resend_pending && !busy;
   assign launch_user = line_wait && line_active && !user_in_flight && !resend_pending && !busy && !timeout;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      request <= 1'b0;
-      request_address <= 4'd0;
-      request_write <= 1'b0;
-      request_data <= 2'b00;
-    end else if (!line_active) begin
-      request <= 1'b0;
+  // A resend waits for the answer of a user transfer, which loads the APB copy
+  // of a CONTROL write in that cycle.
+  assign launch_resend = line_active && resend_pending && !busy && !user_in_flight && !apb_pready;
+
+  // Request
+  logic       next_request;
+  logic [6:0] next_fields;
+
+  always_comb begin
+    next_request = request_toggle;
+    next_fields = {request_address, request_write, request_data};
+    if (!line_active) begin
+      next_request = 1'b0;
     end else if (launch_resend) begin
-      request <= !request;
-      request_address <= ADDRESS_CONTROL[3:0];
-      request_write <= 1'b1;
-      request_data <= control_copy;
+      next_request = !request_toggle;
+      next_fields = {ADDRESS_CONTROL[3:0], 1'b1, control_copy};
     end else if (launch_user) begin
-      request <= !request;
-      request_address <= apb_paddr[5:2];
-      request_write <= apb_pwrite;
-      request_data <= apb_pwdata[1:0];
+      next_request = !request_toggle;
+      next_fields = {apb_paddr[5:2], apb_pwrite, apb_pwdata[1:0]};
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      user_in_flight <= 1'b0;
-      resend_pending <= 1'b1;
-      abandoned <= 1'b0;
-    end else if (!line_active) begin
-      user_in_flight <= 1'b0;
-      resend_pending <= 1'b1;
-      abandoned <= 1'b0;
+  fec_voted_register #(
+    .WIDTH       (1),
+    .RESET_VALUE (1'b0)
+  ) u_request_toggle (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .load       (1'b1),
+    .load_value (next_request),
+    .value      (request_toggle),
+    .copies     (request)
+  );
+
+  fec_voted_register #(
+    .WIDTH       (7),
+    .RESET_VALUE (7'd0)
+  ) u_request_fields (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .load       (1'b1),
+    .load_value (next_fields),
+    .value      ({request_address, request_write, request_data}),
+    .copies     (request_fields)
+  );
+
+  // Transfer state
+  logic       next_line_wait;
+  logic [7:0] next_wait_cycles;
+  logic       next_user_in_flight;
+  logic       next_resend_pending;
+  logic       next_abandoned;
+
+  always_comb begin
+    next_user_in_flight = user_in_flight;
+    next_resend_pending = resend_pending;
+    next_abandoned = abandoned;
+    if (!line_active) begin
+      next_user_in_flight = 1'b0;
+      next_resend_pending = 1'b1;
+      next_abandoned = 1'b0;
     end else begin
       if (launch_user) begin
-        user_in_flight <= 1'b1;
+        next_user_in_flight = 1'b1;
       end else if (user_done || timeout) begin
-        user_in_flight <= 1'b0;
+        next_user_in_flight = 1'b0;
       end
       // A late acknowledge may have applied a write that timed out, so the line
-      // domain gets this side's copy of CONTROL again.
+      // domain gets this side's copy of CONTROL again. The periodic refresh
+      // mends a line copy that an upset or a line reset that this side did not
+      // see has left behind.
       if (launch_resend) begin
-        resend_pending <= 1'b0;
-      end else if (abandoned && !busy) begin
-        resend_pending <= 1'b1;
+        next_resend_pending = 1'b0;
+      end else if ((abandoned && !busy) || refresh) begin
+        next_resend_pending = 1'b1;
       end
       if (timeout) begin
-        abandoned <= 1'b1;
+        next_abandoned = 1'b1;
       end else if (!busy) begin
-        abandoned <= 1'b0;
+        next_abandoned = 1'b0;
       end
     end
   end
 
+  // Line access wait and its timeout, counted from the setup phase
+  always_comb begin
+    next_line_wait = line_wait;
+    next_wait_cycles = wait_cycles;
+    if (decode && line_access && line_active && !abandoned) begin
+      next_line_wait = 1'b1;
+      next_wait_cycles = setup_phase ? 8'd1 : 8'd2;
+    end else if (line_lost || timeout || user_done) begin
+      next_line_wait = 1'b0;
+    end else if (line_wait) begin
+      next_wait_cycles = wait_cycles + 8'd1;
+    end
+  end
+
+  /* verilator lint_off PINCONNECTEMPTY */
+  fec_voted_register #(
+    .WIDTH       (12),
+    .RESET_VALUE (12'b0_0000_0000_0_1_0)
+  ) u_transfer_state (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .load       (1'b1),
+    .load_value ({next_line_wait, next_wait_cycles, next_user_in_flight, next_resend_pending, next_abandoned}),
+    .value      ({line_wait, wait_cycles, user_in_flight, resend_pending, abandoned}),
+    .copies     ()
+  );
+  /* verilator lint_on PINCONNECTEMPTY */
+
   // Transfer and its answer
   logic        next_pready;
   logic        next_pslverr;
@@ -229,41 +297,58 @@
     end
   end
 
+  /* verilator lint_off PINCONNECTEMPTY */
+  fec_voted_register #(
+    .WIDTH       (2),
+    .RESET_VALUE (2'b00)
+  ) u_answer (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .load       (1'b1),
+    .load_value ({next_pready, next_pslverr}),
+    .value      ({apb_pready, apb_pslverr}),
+    .copies     ()
+  );
+  /* verilator lint_on PINCONNECTEMPTY */
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      apb_pready <= 1'b0;
-      apb_pslverr <= 1'b0;
       apb_prdata <= 32'd0;
     end else begin
-      apb_pready <= next_pready;
-      apb_pslverr <= next_pslverr;
       apb_prdata <= next_prdata;
     end
   end
 
-  // Line access wait and its timeout, counted from the setup phase
+  // Refresh period
+  logic [7:0] refresh_count;
+
+  assign refresh = refresh_count == REFRESH_CYCLES;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      line_wait <= 1'b0;
-      wait_cycles <= 8'd0;
-    end else if (decode && line_access && line_active && !abandoned) begin
-      line_wait <= 1'b1;
-      wait_cycles <= setup_phase ? 8'd1 : 8'd2;
-    end else if (line_lost || timeout || user_done) begin
-      line_wait <= 1'b0;
-    end else if (line_wait) begin
-      wait_cycles <= wait_cycles + 8'd1;
+      refresh_count <= 8'd0;
+    end else begin
+      refresh_count <= refresh_count + 8'd1;
     end
   end
 
   // APB registers
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      control_copy <= 2'b01;
-    end else if (user_done && request_write && request_address == ADDRESS_CONTROL[3:0]) begin
-      control_copy <= request_data;
-    end
-  end
+  // The copy of CONTROL is triplicated and takes the value that the bus
+  // completes with OKAY, which is what software was told, whatever an upset
+  // of the request registers did on the way.
+  /* verilator lint_off PINCONNECTEMPTY */
+  fec_voted_register #(
+    .WIDTH       (2),
+    .RESET_VALUE (2'b01)
+  ) u_control_copy (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .load       (apb_pready && !apb_pslverr && access_phase && apb_pwrite && is_control),
+    .load_value (apb_pwdata[1:0]),
+    .value      (control_copy),
+    .copies     ()
+  );
+  /* verilator lint_on PINCONNECTEMPTY */
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/fec_decoder.sv b/rtl/fec_decoder.sv
--- a/rtl/fec_decoder.sv	2026-12-23 15:02:30.910821275 +0000
+++ b/rtl/fec_decoder.sv	2026-12-23 16:26:36.066152785 +0000
@@ -34,25 +34,30 @@
   output logic [15:0] scan_out
 );
 
-  // Resets. Each synchronized reset also reaches the other domain's register
-  // block, which synchronizes it again and uses it only as a synchronous clear.
+  // Resets. The three synchronizer outputs of each domain also reach the other
+  // domain's register block, which synchronizes each again, votes, and uses the
+  // result only as a synchronous clear.
   /* verilator lint_off SYNCASYNCNET */
   logic line_reset_n;
   logic apb_reset_n;
   /* verilator lint_on SYNCASYNCNET */
+  logic [2:0] line_reset_copy_n;
+  logic [2:0] apb_reset_copy_n;
 
   fec_reset_sync u_line_reset (
     .clk         (clk_line),
     .rst_async_n (rst_line_n),
     .test_mode   (test_mode),
-    .rst_sync_n  (line_reset_n)
+    .rst_sync_n  (line_reset_n),
+    .rst_copy_n  (line_reset_copy_n)
   );
 
   fec_reset_sync u_apb_reset (
     .clk         (clk_apb),
     .rst_async_n (rst_apb_n),
     .test_mode   (test_mode),
-    .rst_sync_n  (apb_reset_n)
+    .rst_sync_n  (apb_reset_n),
+    .rst_copy_n  (apb_reset_copy_n)
   );
 
   // Stream: index 0 from the input stage, index k + 1 from engine k
@@ -153,11 +158,9 @@
   );
 
   // Register blocks and their handshake
-  logic        request;
-  logic [3:0]  request_address;
-  logic        request_write;
-  logic [1:0]  request_data;
-  logic        acknowledge;
+  logic [2:0]  request;
+  logic [20:0] request_fields;
+  logic [2:0]  acknowledge;
   logic [31:0] hold_data;
 
   fec_line_registers #(
@@ -166,11 +169,9 @@
     .clk                       (clk_line),
     .rst_n                     (line_reset_n),
     .scan_enable               (scan_en),
-    .apb_reset_n               (apb_reset_n),
+    .apb_reset_copy_n          (apb_reset_copy_n),
     .request                   (request),
-    .request_address           (request_address),
-    .request_write             (request_write),
-    .request_data              (request_data),
+    .request_fields            (request_fields),
     .acknowledge               (acknowledge),
     .hold_data                 (hold_data),
     .correct_enable            (correct_enable),
@@ -190,23 +191,21 @@
   fec_apb_registers #(
     .ENGINES (ENGINES)
   ) u_registers (
-    .clk             (clk_apb),
-    .rst_n           (apb_reset_n),
-    .line_reset_n    (line_reset_n),
-    .apb_paddr       (apb_paddr),
-    .apb_psel        (apb_psel),
-    .apb_penable     (apb_penable),
-    .apb_pwrite      (apb_pwrite),
-    .apb_pwdata      (apb_pwdata),
-    .apb_prdata      (apb_prdata),
-    .apb_pready      (apb_pready),
-    .apb_pslverr     (apb_pslverr),
-    .request         (request),
-    .request_address (request_address),
-    .request_write   (request_write),
-    .request_data    (request_data),
-    .acknowledge     (acknowledge),
-    .hold_data       (hold_data)
+    .clk               (clk_apb),
+    .rst_n             (apb_reset_n),
+    .line_reset_copy_n (line_reset_copy_n),
+    .apb_paddr         (apb_paddr),
+    .apb_psel          (apb_psel),
+    .apb_penable       (apb_penable),
+    .apb_pwrite        (apb_pwrite),
+    .apb_pwdata        (apb_pwdata),
+    .apb_prdata        (apb_prdata),
+    .apb_pready        (apb_pready),
+    .apb_pslverr       (apb_pslverr),
+    .request           (request),
+    .request_fields    (request_fields),
+    .acknowledge       (acknowledge),
+    .hold_data         (hold_data)
   );
 
   assign scan_out = 16'h0000;
diff -ruN a/rtl/fec_inner_fifo.sv b/rtl/fec_inner_fifo.sv
--- a/rtl/fec_inner_fifo.sv	2026-12-23 15:02:30.911173817 +0000
+++ b/rtl/fec_inner_fifo.sv	2026-12-23 15:02:31.083312665 +0000
@@ -17,13 +17,19 @@
 
   // One word in every cycle. The entry read in cycle t was written at the end
   // of cycle t - 19, and is overwritten one cycle after it is read.
+  // The read pointer follows the write pointer in every cycle, so an upset of
+  // either changes the delay only until the entries written since have been read.
+  logic [4:0] next_write_pointer;
+
+  assign next_write_pointer = (write_pointer == 5'(DEPTH - 1)) ? 5'd0 : write_pointer + 5'd1;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       write_pointer <= 5'd0;
       read_pointer <= 5'd1;
     end else begin
-      write_pointer <= (write_pointer == 5'(DEPTH - 1)) ? 5'd0 : write_pointer + 5'd1;
-      read_pointer <= (read_pointer == 5'(DEPTH - 1)) ? 5'd0 : read_pointer + 5'd1;
+      write_pointer <= next_write_pointer;
+      read_pointer <= (next_write_pointer == 5'(DEPTH - 1)) ? 5'd0 : next_write_pointer + 5'd1;
     end
   end
 
diff -ruN a/rtl/fec_line_registers.sv b/rtl/fec_line_registers.sv
--- a/rtl/fec_line_registers.sv	2026-12-23 15:02:30.911264597 +0000
+++ b/rtl/fec_line_registers.sv	2026-12-23 16:26:53.158739679 +0000
@@ -11,12 +11,10 @@
   input  logic                    clk,
   input  logic                    rst_n,
   input  logic                    scan_enable,
-  input  logic                    apb_reset_n,
-  input  logic                    request,
-  input  logic [3:0]              request_address,
-  input  logic                    request_write,
-  input  logic [1:0]              request_data,
-  output logic                    acknowledge,
+  input  logic [2:0]              apb_reset_copy_n,
+  input  logic [2:0]              request,
+  input  logic [20:0]             request_fields,
+  output logic [2:0]              acknowledge,
   output logic [31:0]             hold_data,
   output logic                    correct_enable,
   output logic                    hunt_request,
@@ -39,9 +37,21 @@
   localparam int COUNTERS = 4 + ENGINES;
 
   // Handshake
-  logic request_sync;
-  logic apb_active;
-  logic access;
+  // The request and its fields come as three copies, and the acknowledge goes
+  // back as three, each voted on the receiving side.
+  logic       request_sync;
+  logic       apb_active;
+  logic       access;
+  logic       acknowledge_state;
+  logic [6:0] voted_fields;
+  logic [3:0] request_address;
+  logic       request_write;
+  logic [1:0] request_data;
+
+  assign voted_fields = (request_fields[6:0] & request_fields[13:7])
+                      | (request_fields[6:0] & request_fields[20:14])
+                      | (request_fields[13:7] & request_fields[20:14]);
+  assign {request_address, request_write, request_data} = voted_fields;
 
   fec_sync_3ff u_request_sync (
     .clk      (clk),
@@ -57,21 +67,23 @@
   ) u_apb_reset_sync (
     .clk      (clk),
     .rst_n    (rst_n),
-    .in_async (apb_reset_n),
+    .in_async (apb_reset_copy_n),
     .out_sync (apb_active)
   );
 
-  assign access = apb_active && request_sync != acknowledge;
+  assign access = apb_active && request_sync != acknowledge_state;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      acknowledge <= 1'b0;
-    end else if (!apb_active) begin
-      acknowledge <= 1'b0;
-    end else if (access) begin
-      acknowledge <= request_sync;
-    end
-  end
+  fec_voted_register #(
+    .WIDTH       (1),
+    .RESET_VALUE (1'b0)
+  ) u_acknowledge (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .load       (!apb_active || access),
+    .load_value (apb_active && request_sync),
+    .value      (acknowledge_state),
+    .copies     (acknowledge)
+  );
 
   // CONTROL and COMMAND
   logic [1:0] control;
@@ -81,13 +93,21 @@
   assign clear = access && request_write && request_address == ADDRESS_COMMAND && request_data[0];
   assign snapshot = access && !request_write;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      control <= 2'b01;
-    end else if (access && request_write && request_address == ADDRESS_CONTROL) begin
-      control <= request_data;
-    end
-  end
+  // CONTROL is triplicated, since one upset of it would hold until software
+  // writes it again.
+  /* verilator lint_off PINCONNECTEMPTY */
+  fec_voted_register #(
+    .WIDTH       (2),
+    .RESET_VALUE (2'b01)
+  ) u_control (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .load       (access && request_write && request_address == ADDRESS_CONTROL),
+    .load_value (request_data),
+    .value      (control),
+    .copies     ()
+  );
+  /* verilator lint_on PINCONNECTEMPTY */
 
   assign correct_enable = control[0];
   assign hunt_request = control[1];
diff -ruN a/rtl/fec_reset_sync.sv b/rtl/fec_reset_sync.sv
--- a/rtl/fec_reset_sync.sv	2026-12-23 15:02:30.911603062 +0000
+++ b/rtl/fec_reset_sync.sv	2026-12-23 15:57:49.239963181 +0000
@@ -1,12 +1,20 @@
-// Reset synchronizer: asynchronous assertion, release after two clock edges
+// Reset synchronizer: asynchronous assertion, release after two clock edges.
+// Three synchronizers run side by side and their outputs are voted, so that an
+// upset of one stage cannot reset the domain. A flipped stage shifts out by
+// itself within two cycles; no vote sits between the stages. The other domain
+// takes each synchronizer's output on its own and votes there.
 module fec_reset_sync (
   input  logic clk,
   input  logic rst_async_n,
   input  logic test_mode,
-  output logic rst_sync_n
+  output logic       rst_sync_n,
+  output logic [2:0] rst_copy_n
 );
 
   logic [1:0] stage;
+  logic [1:0] stage_1;
+  logic [1:0] stage_2;
+  logic       voted;
 
   always_ff @(posedge clk or negedge rst_async_n) begin
     if (!rst_async_n) begin
@@ -16,7 +24,26 @@
     end
   end
 
+  always_ff @(posedge clk or negedge rst_async_n) begin
+    if (!rst_async_n) begin
+      stage_1 <= 2'b00;
+    end else begin
+      stage_1 <= {stage_1[0], 1'b1};
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_async_n) begin
+    if (!rst_async_n) begin
+      stage_2 <= 2'b00;
+    end else begin
+      stage_2 <= {stage_2[0], 1'b1};
+    end
+  end
+
+  assign voted = (stage[1] && stage_1[1]) || (stage[1] && stage_2[1]) || (stage_1[1] && stage_2[1]);
+
   // Scan test drives the reset straight from the pin.
-  assign rst_sync_n = test_mode ? rst_async_n : stage[1];
+  assign rst_sync_n = test_mode ? rst_async_n : voted;
+  assign rst_copy_n = test_mode ? {3{rst_async_n}} : {stage_2[1], stage_1[1], stage[1]};
 
 endmodule
diff -ruN a/rtl/fec_sync_2ff.sv b/rtl/fec_sync_2ff.sv
--- a/rtl/fec_sync_2ff.sv	2026-12-23 15:02:30.911780875 +0000
+++ b/rtl/fec_sync_2ff.sv	2026-12-23 15:57:49.240426881 +0000
@@ -1,23 +1,43 @@
-// Two-stage synchronizer for a single-bit level
+// Two-stage synchronizer for a single-bit level sent as three copies. Each copy
+// has its own synchronizer and the outputs are voted, so that an upset of one
+// stage, or of one copy at the source, does not reach the output.
 module fec_sync_2ff #(
   parameter logic RESET_VALUE = 1'b0
 ) (
-  input  logic clk,
-  input  logic rst_n,
-  input  logic in_async,
-  output logic out_sync
+  input  logic       clk,
+  input  logic       rst_n,
+  input  logic [2:0] in_async,
+  output logic       out_sync
 );
 
   logic [1:0] stage;
+  logic [1:0] stage_1;
+  logic [1:0] stage_2;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       stage <= {2{RESET_VALUE}};
     end else begin
-      stage <= {stage[0], in_async};
+      stage <= {stage[0], in_async[0]};
     end
   end
 
-  assign out_sync = stage[1];
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stage_1 <= {2{RESET_VALUE}};
+    end else begin
+      stage_1 <= {stage_1[0], in_async[1]};
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stage_2 <= {2{RESET_VALUE}};
+    end else begin
+      stage_2 <= {stage_2[0], in_async[2]};
+    end
+  end
+
+  assign out_sync = (stage[1] && stage_1[1]) || (stage[1] && stage_2[1]) || (stage_1[1] && stage_2[1]);
 
 endmodule
diff -ruN a/rtl/fec_sync_3ff.sv b/rtl/fec_sync_3ff.sv
--- a/rtl/fec_sync_3ff.sv	2026-12-23 15:02:30.911827022 +0000
+++ b/rtl/fec_sync_3ff.sv	2026-12-23 16:26:29.209801743 +0000
@@ -1,23 +1,43 @@
-// Three-stage synchronizer for a single-bit level
+// Three-stage synchronizer for a single-bit level sent as three copies. Each
+// copy has its own synchronizer and the outputs are voted, so that an upset of
+// one stage, or of one copy at the source, does not reach the output.
 module fec_sync_3ff #(
   parameter logic RESET_VALUE = 1'b0
 ) (
-  input  logic clk,
-  input  logic rst_n,
-  input  logic in_async,
-  output logic out_sync
+  input  logic       clk,
+  input  logic       rst_n,
+  input  logic [2:0] in_async,
+  output logic       out_sync
 );
 
   logic [2:0] stage;
+  logic [2:0] stage_1;
+  logic [2:0] stage_2;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       stage <= {3{RESET_VALUE}};
     end else begin
-      stage <= {stage[1:0], in_async};
+      stage <= {stage[1:0], in_async[0]};
     end
   end
 
-  assign out_sync = stage[2];
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stage_1 <= {3{RESET_VALUE}};
+    end else begin
+      stage_1 <= {stage_1[1:0], in_async[1]};
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stage_2 <= {3{RESET_VALUE}};
+    end else begin
+      stage_2 <= {stage_2[1:0], in_async[2]};
+    end
+  end
+
+  assign out_sync = (stage[2] && stage_1[2]) || (stage[2] && stage_2[2]) || (stage_1[2] && stage_2[2]);
 
 endmodule
diff -ruN a/rtl/fec_voted_register.sv b/rtl/fec_voted_register.sv
--- a/rtl/fec_voted_register.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/fec_voted_register.sv	2026-12-23 16:26:29.209386965 +0000
@@ -0,0 +1,50 @@
+// Triplicated register: three copies, a bitwise majority vote, and every copy
+// reloads the voted value in each cycle that does not load a new one, so one
+// flipped copy is outvoted at once and corrected at the next edge.
+module fec_voted_register #(
+  parameter int               WIDTH = 1,
+  parameter logic [WIDTH-1:0] RESET_VALUE = '0
+) (
+  input  logic             clk,
+  input  logic             rst_n,
+  input  logic             load,
+  input  logic [WIDTH-1:0] load_value,
+  output logic [WIDTH-1:0] value,
+  output logic [3*WIDTH-1:0] copies
+);
+
+  logic [WIDTH-1:0] copy_0;
+  logic [WIDTH-1:0] copy_1;
+  logic [WIDTH-1:0] copy_2;
+  logic [WIDTH-1:0] next_value;
+
+  assign value = (copy_0 & copy_1) | (copy_0 & copy_2) | (copy_1 & copy_2);
+  assign copies = {copy_2, copy_1, copy_0};
+  assign next_value = load ? load_value : value;
+
+  // Copies
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      copy_0 <= RESET_VALUE;
+    end else begin
+      copy_0 <= next_value;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      copy_1 <= RESET_VALUE;
+    end else begin
+      copy_1 <= next_value;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      copy_2 <= RESET_VALUE;
+    end else begin
+      copy_2 <= next_value;
+    end
+  end
+
+endmodule
diff -ruN a/tb/fec_decoder_tb.sv b/tb/fec_decoder_tb.sv
--- a/tb/fec_decoder_tb.sv	2026-12-23 15:02:30.911994947 +0000
+++ b/tb/fec_decoder_tb.sv	2026-12-23 18:14:47.683664305 +0000
@@ -1208,7 +1208,7 @@
     join_none
 
     case (test_name)
-      "workload", "heavy", "lock", "nocorrect", "port0", "port0_deadline": run_model_test();
+      "workload", "heavy", "lock", "nocorrect", "port0", "port0_deadline", "port0_engines": run_model_test();
       "reset_line": run_reset_line_test();
       "reset_apb": run_reset_apb_test();
       "reset_both": run_reset_both_test();

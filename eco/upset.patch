diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-23 15:02:30.912154597 +0000
+++ b/design.json	2026-12-23 15:09:32.312798622 +0000
@@ -6,6 +6,7 @@
     "rtl/fec_sync_2ff.sv",
     "rtl/fec_sync_3ff.sv",
     "rtl/fec_reset_sync.sv",
+    "rtl/fec_voted_register.sv",
     "rtl/fec_sram_2p.sv",
     "rtl/fec_pipe_delay.sv",
     "rtl/fec_syndrome.sv",
diff -ruN a/rtl/fec_apb_registers.sv b/rtl/fec_apb_registers.sv
--- a/rtl/fec_apb_registers.sv	2026-12-23 15:02:30.910430072 +0000
+++ b/rtl/fec_apb_registers.sv	2026-12-23 15:57:49.241682126 +0000
@@ -1,14 +1,14 @@
 // APB3 slave and the APB end of the handshake to the line registers. APB
 // registers answer with no wait state. A line access holds the bus until the
 // acknowledge comes back, the line domain is seen in reset, or 256 cycles pass.
-// After any reset the CONTROL value is sent to the line domain again before a
-// line access may start.
+// After any reset, and every 256 cycles, the CONTROL value is sent to the line
+// domain again before a line access may start.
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
@@ -38,6 +38,7 @@
   localparam logic [9:0]  ADDRESS_ERROR = 10'd12;
   localparam logic [9:0]  ADDRESS_CONFIG = 10'd13;
   localparam logic [7:0]  TIMEOUT_CYCLES = 8'd255;
+  localparam logic [7:0]  REFRESH_CYCLES = 8'd255;
 
   // Synchronizers
   logic acknowledge_sync;
@@ -57,7 +58,7 @@
   ) u_line_reset_sync (
     .clk      (clk),
     .rst_n    (rst_n),
-    .in_async (line_reset_n),
+    .in_async (line_reset_copy_n),
     .out_sync (line_active)
   );
 
@@ -142,12 +143,13 @@
   logic       user_done;
   logic       timeout;
   logic       line_lost;
+  logic       refresh;
 
   assign busy = request != acknowledge_sync;
   assign line_lost = line_wait && !line_active;
   assign user_done = line_wait && line_active && user_in_flight && !busy;
   assign timeout = line_wait && line_active && !user_done && wait_cycles == TIMEOUT_CYCLES;
-  assign launch_resend = line_active && resend_pending && !busy;
+  assign launch_resend = line_active && resend_pending && !busy && !user_in_flight;
   assign launch_user = line_wait && line_active && !user_in_flight && !resend_pending && !busy && !timeout;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -187,10 +189,12 @@
         user_in_flight <= 1'b0;
       end
       // A late acknowledge may have applied a write that timed out, so the line
-      // domain gets this side's copy of CONTROL again.
+      // domain gets this side's copy of CONTROL again. The periodic refresh
+      // mends a line copy that an upset of the handshake or a line reset that
+      // this side did not see has left behind.
       if (launch_resend) begin
         resend_pending <= 1'b0;
-      end else if (abandoned && !busy) begin
+      end else if ((abandoned && !busy) || refresh) begin
         resend_pending <= 1'b1;
       end
       if (timeout) begin
@@ -256,15 +260,34 @@
     end
   end
 
-  // APB registers
+  // Refresh period
+  logic [7:0] refresh_count;
+
+  assign refresh = refresh_count == REFRESH_CYCLES;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      control_copy <= 2'b01;
-    end else if (user_done && request_write && request_address == ADDRESS_CONTROL[3:0]) begin
-      control_copy <= request_data;
+      refresh_count <= 8'd0;
+    end else begin
+      refresh_count <= refresh_count + 8'd1;
     end
   end
 
+  // APB registers
+  // The copy of CONTROL is triplicated and takes the value from the bus, which
+  // the master holds until PREADY, so that an upset of the request registers
+  // cannot reach it.
+  fec_voted_register #(
+    .WIDTH       (2),
+    .RESET_VALUE (2'b01)
+  ) u_control_copy (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .load       (user_done && apb_pwrite && is_control),
+    .load_value (apb_pwdata[1:0]),
+    .value      (control_copy)
+  );
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       error_timeout <= 1'b0;
diff -ruN a/rtl/fec_decoder.sv b/rtl/fec_decoder.sv
--- a/rtl/fec_decoder.sv	2026-12-23 15:02:30.910821275 +0000
+++ b/rtl/fec_decoder.sv	2026-12-23 15:58:06.666953850 +0000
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
@@ -166,7 +171,7 @@
     .clk                       (clk_line),
     .rst_n                     (line_reset_n),
     .scan_enable               (scan_en),
-    .apb_reset_n               (apb_reset_n),
+    .apb_reset_copy_n          (apb_reset_copy_n),
     .request                   (request),
     .request_address           (request_address),
     .request_write             (request_write),
@@ -190,23 +195,23 @@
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
+    .request_address   (request_address),
+    .request_write     (request_write),
+    .request_data      (request_data),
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
+++ b/rtl/fec_line_registers.sv	2026-12-23 15:57:49.241096507 +0000
@@ -11,7 +11,7 @@
   input  logic                    clk,
   input  logic                    rst_n,
   input  logic                    scan_enable,
-  input  logic                    apb_reset_n,
+  input  logic [2:0]              apb_reset_copy_n,
   input  logic                    request,
   input  logic [3:0]              request_address,
   input  logic                    request_write,
@@ -57,7 +57,7 @@
   ) u_apb_reset_sync (
     .clk      (clk),
     .rst_n    (rst_n),
-    .in_async (apb_reset_n),
+    .in_async (apb_reset_copy_n),
     .out_sync (apb_active)
   );
 
@@ -81,13 +81,18 @@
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
+  fec_voted_register #(
+    .WIDTH       (2),
+    .RESET_VALUE (2'b01)
+  ) u_control (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .load       (access && request_write && request_address == ADDRESS_CONTROL),
+    .load_value (request_data),
+    .value      (control)
+  );
 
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
diff -ruN a/rtl/fec_voted_register.sv b/rtl/fec_voted_register.sv
--- a/rtl/fec_voted_register.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/fec_voted_register.sv	2026-12-23 15:02:30.918306757 +0000
@@ -0,0 +1,48 @@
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
+  output logic [WIDTH-1:0] value
+);
+
+  logic [WIDTH-1:0] copy_0;
+  logic [WIDTH-1:0] copy_1;
+  logic [WIDTH-1:0] copy_2;
+  logic [WIDTH-1:0] next_value;
+
+  assign value = (copy_0 & copy_1) | (copy_0 & copy_2) | (copy_1 & copy_2);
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

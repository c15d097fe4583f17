Revision 0x13 of ID for the metal-only ECO rehearsal: bit 0 of the revision from the LO to the HI output of its tie, and the bench expects 0x46454313.
--- a/rtl/fec_apb_registers.sv
+++ b/rtl/fec_apb_registers.sv
@@ -40,13 +40,13 @@
   localparam logic [7:0]  REFRESH_CYCLES = 8'd255;
 
   // Revision ties
-  // Each bit of the revision (major in bits 7:4, minor in 3:0, 0x12 for 1.2)
+  // Each bit of the revision (major in bits 7:4, minor in 3:0, 0x13 in this ECO)
   // is driven by a tie cell of its own, kept through synthesis and layout, so
   // that a metal-only change can move a bit's net to the cell's other output.
   logic [7:0] revision;
 
   /* verilator lint_off PINCONNECTEMPTY */
-  sky130_fd_sc_hd__conb_1 u_revision_tie_0 (.HI (),            .LO (revision[0]));
+  sky130_fd_sc_hd__conb_1 u_revision_tie_0 (.HI (revision[0]), .LO ());
   sky130_fd_sc_hd__conb_1 u_revision_tie_1 (.HI (revision[1]), .LO ());
   sky130_fd_sc_hd__conb_1 u_revision_tie_2 (.HI (),            .LO (revision[2]));
   sky130_fd_sc_hd__conb_1 u_revision_tie_3 (.HI (),            .LO (revision[3]));
--- a/tb/fec_decoder_tb.sv
+++ b/tb/fec_decoder_tb.sv
@@ -17,7 +17,7 @@
   localparam logic [11:0] REG_ERROR            = 12'h030;
   localparam logic [11:0] REG_CONFIG           = 12'h034;
 
-  localparam logic [31:0] ID_VALUE      = 32'h4645_4312;
+  localparam logic [31:0] ID_VALUE      = 32'h4645_4313;
   localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;
 
   // Limits

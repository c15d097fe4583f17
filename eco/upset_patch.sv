// The upset flag of release 1.3 as a patch on release 1.2: the same logic as
// the RTL (fec_voted_register's copy detector, the UPSET register of
// fec_line_registers and its read term), cut at nets that the 1.2 netlist
// already has. The binding (upset_binding.txt) names
// those nets, and sign-off's equivalence of the rewired netlist with the RTL
// proves the cut.

// The copies of a 2-bit voted register all agree
module upset_agree (
  input  logic [5:0] control_copies,
  output logic       agree
);

  logic [1:0] copy_0;
  logic [1:0] copy_1;
  logic [1:0] copy_2;

  assign {copy_2, copy_1, copy_0} = control_copies;
  assign agree = copy_0 == copy_1 && copy_0 == copy_2;

endmodule

// Line side: set while the copies differ, cleared by CLEAR, read as STATUS bit 2
module upset_flag_line (
  input  logic clk,
  input  logic rst_n,
  input  logic agree,
  input  logic clear,
  input  logic status_select,
  input  logic read_data,
  output logic read_data_status,
  output logic upset
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upset <= 1'b0;
    end else begin
      upset <= !agree || (upset && !clear);
    end
  end

  assign read_data_status = read_data || (status_select && upset);

endmodule

// Release 1.4's launch hold as a patch on release 1.3: the same logic as the
// RTL (line_view and the busy term of fec_apb_registers), cut at nets that the
// 1.3 netlist already has. The binding (handshake_binding.txt) names those
// nets, and sign-off's equivalence of the rewired netlist with the RTL proves
// the cut.

// APB side: busy until the view of the line reset comes from samples
module line_view_apb (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       high,
  input  logic       busy_handshake,
  output logic [1:0] line_view,
  output logic       busy
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_view <= 2'b00;
    end else begin
      line_view <= {line_view[0], high};
    end
  end

  assign busy = busy_handshake || !line_view[1];

endmodule

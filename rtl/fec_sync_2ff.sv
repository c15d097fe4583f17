// Two-stage synchronizer for a single-bit level sent as three copies. Each copy
// has its own synchronizer and the outputs are voted, so that an upset of one
// stage, or of one copy at the source, does not reach the output.
module fec_sync_2ff #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] in_async,
  output logic       out_sync
);

  logic [1:0] stage;
  logic [1:0] stage_1;
  logic [1:0] stage_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= {2{RESET_VALUE}};
    end else begin
      stage <= {stage[0], in_async[0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1 <= {2{RESET_VALUE}};
    end else begin
      stage_1 <= {stage_1[0], in_async[1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_2 <= {2{RESET_VALUE}};
    end else begin
      stage_2 <= {stage_2[0], in_async[2]};
    end
  end

  assign out_sync = (stage[1] && stage_1[1]) || (stage[1] && stage_2[1]) || (stage_1[1] && stage_2[1]);

endmodule

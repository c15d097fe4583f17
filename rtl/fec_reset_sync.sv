// Reset synchronizer: asynchronous assertion, release after two clock edges.
// Three synchronizers run side by side and their outputs are voted, so that an
// upset of one stage cannot reset the domain. A flipped stage shifts out by
// itself within two cycles; no vote sits between the stages. The other domain
// takes each synchronizer's output on its own and votes there.
module fec_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic       rst_sync_n,
  output logic [2:0] rst_copy_n
);

  logic [1:0] stage;
  logic [1:0] stage_1;
  logic [1:0] stage_2;
  logic       voted;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage_1 <= 2'b00;
    end else begin
      stage_1 <= {stage_1[0], 1'b1};
    end
  end

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage_2 <= 2'b00;
    end else begin
      stage_2 <= {stage_2[0], 1'b1};
    end
  end

  assign voted = (stage[1] && stage_1[1]) || (stage[1] && stage_2[1]) || (stage_1[1] && stage_2[1]);

  // Scan test drives the reset straight from the pin.
  assign rst_sync_n = test_mode ? rst_async_n : voted;
  assign rst_copy_n = test_mode ? {3{rst_async_n}} : {stage_2[1], stage_1[1], stage[1]};

endmodule

// Triplicated register: three copies, a bitwise majority vote, and every copy
// reloads the voted value in each cycle that does not load a new one, so one
// flipped copy is outvoted at once and corrected at the next edge. differ is
// high in any cycle in which the copies do not all agree, which they always do
// without an upset, since they load together.
module fec_voted_register #(
  parameter int               WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit               RESETTABLE = 1'b1
) (
  input  logic             clk,
  /* verilator lint_off UNUSEDSIGNAL */
  // Not used by a register without reset
  input  logic             rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             load,
  input  logic [WIDTH-1:0] load_value,
  output logic [WIDTH-1:0] value,
  output logic [3*WIDTH-1:0] copies,
  output logic             differ
);

  logic [WIDTH-1:0] copy_0;
  logic [WIDTH-1:0] copy_1;
  logic [WIDTH-1:0] copy_2;
  logic [WIDTH-1:0] next_value;

  assign value = (copy_0 & copy_1) | (copy_0 & copy_2) | (copy_1 & copy_2);
  assign copies = {copy_2, copy_1, copy_0};
  assign next_value = load ? load_value : value;
  assign differ = |((copy_0 ^ copy_1) | (copy_0 ^ copy_2));

  // Copies
  if (RESETTABLE) begin : gen_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy_0 <= RESET_VALUE;
      end else begin
        copy_0 <= next_value;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy_1 <= RESET_VALUE;
      end else begin
        copy_1 <= next_value;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy_2 <= RESET_VALUE;
      end else begin
        copy_2 <= next_value;
      end
    end
  end else begin : gen_no_reset
    always_ff @(posedge clk) begin
      copy_0 <= next_value;
    end

    always_ff @(posedge clk) begin
      copy_1 <= next_value;
    end

    always_ff @(posedge clk) begin
      copy_2 <= next_value;
    end
  end

endmodule

// Multiplier of a signed a and a signed or unsigned b, with its operands registered ahead of the product
module split_multiply #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter bit B_SIGNED = 1'b1,
  parameter bit B_HELD = 1'b0
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic        [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;

  logic signed [A_WIDTH-1:0] a_operand;
  logic        [B_WIDTH-1:0] b_operand;
  logic signed [B_WIDTH:0]   b_extended;

  always_ff @(posedge clk) begin
    a_operand <= a;
  end

  // A b that holds from before the first operand to after the last product needs no register.
  if (B_HELD) begin : held_b
    assign b_operand = b;
  end else begin : registered_b
    always_ff @(posedge clk) begin
      b_operand <= b;
    end
  end

  assign b_extended = B_SIGNED ? $signed({b_operand[B_WIDTH-1], b_operand}) : $signed({1'b0, b_operand});

  always_ff @(posedge clk) begin
    product <= PRODUCT_WIDTH'(a_operand * b_extended);
  end

endmodule

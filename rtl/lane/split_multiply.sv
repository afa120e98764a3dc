// Signed multiplier split over two register stages
module split_multiply #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int LOW_WIDTH = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;
  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;

  logic signed [A_WIDTH+HIGH_WIDTH-1:0] high_partial;
  logic signed [A_WIDTH+LOW_WIDTH:0]    low_partial;

  // partial products
  always_ff @(posedge clk) begin
    high_partial <= a * $signed(b[B_WIDTH-1:LOW_WIDTH]);
    low_partial <= a * $signed({1'b0, b[LOW_WIDTH-1:0]});
  end

  // final sum
  always_ff @(posedge clk) begin
    product <= (PRODUCT_WIDTH'(high_partial) <<< LOW_WIDTH) + PRODUCT_WIDTH'(low_partial);
  end

endmodule

// Complex product of 12-bit operands (a or conj(a), times b) from three real products over two stages
module complex_multiply #(
  parameter bit CONJUGATE = 1'b0
) (
  input  logic               clk,
  input  logic signed [11:0] a_real,
  input  logic signed [11:0] a_imag,
  input  logic signed [11:0] b_real,
  input  logic signed [11:0] b_imag,
  output logic signed [24:0] product_real,
  output logic signed [24:0] product_imag
);

  // k1 = br (ar +- ai), k2 = ar (bi - br), k3 = ai (br + bi)
  logic signed [12:0] a_mixed;
  logic signed [12:0] b_difference;
  logic signed [12:0] b_sum;

  assign a_mixed = CONJUGATE ? 13'(a_real) - 13'(a_imag) : 13'(a_real) + 13'(a_imag);
  assign b_difference = 13'(b_imag) - 13'(b_real);
  assign b_sum = 13'(b_real) + 13'(b_imag);

  logic signed [18:0] first_high;
  logic signed [19:0] first_low;
  logic signed [18:0] second_high;
  logic signed [19:0] second_low;
  logic signed [18:0] third_high;
  logic signed [19:0] third_low;

  // partial products on the halves of the raw operand
  always_ff @(posedge clk) begin
    first_high <= a_mixed * $signed(b_real[11:6]);
    first_low <= a_mixed * $signed({1'b0, b_real[5:0]});
    second_high <= b_difference * $signed(a_real[11:6]);
    second_low <= b_difference * $signed({1'b0, a_real[5:0]});
    third_high <= b_sum * $signed(a_imag[11:6]);
    third_low <= b_sum * $signed({1'b0, a_imag[5:0]});
  end

  logic signed [25:0] first;
  logic signed [25:0] second;
  logic signed [25:0] third;

  assign first = (26'(first_high) <<< 6) + 26'(first_low);
  assign second = (26'(second_high) <<< 6) + 26'(second_low);
  assign third = (26'(third_high) <<< 6) + 26'(third_low);

  // combine
  always_ff @(posedge clk) begin
    if (CONJUGATE) begin
      product_real <= 25'(first + third);
    end else begin
      product_real <= 25'(first - third);
    end
    product_imag <= 25'(first + second);
  end

endmodule

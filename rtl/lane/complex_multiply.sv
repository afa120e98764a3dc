// Complex product of 12-bit operands (a or conj(a), times b) from three real products over two stages
module complex_multiply #(
  parameter bit CONJUGATE = 1'b0
) (
  input  logic               clk,
  input  logic               b_clk,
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
  logic        [12:1] b_sum_upper;
  logic signed [11:0] a_real_q;
  logic signed [11:0] a_imag_q;
  logic signed [11:0] b_real_q;

  // pre-added operands
  always_ff @(posedge clk) begin
    a_mixed <= CONJUGATE ? 13'(a_real) - 13'(a_imag) : 13'(a_real) + 13'(a_imag);
    a_real_q <= a_real;
    a_imag_q <= a_imag;
  end

  // b may have a clock of its own, gated where it changes seldom
  always_ff @(posedge b_clk) begin
    b_difference <= 13'(b_imag) - 13'(b_real);
    b_sum_upper <= 12'((13'(b_real) + 13'(b_imag)) >> 1);
    b_real_q <= b_real;
  end

  // A sum and a difference of the same two values have the same bit 0.
  assign b_sum = $signed({b_sum_upper, b_difference[0]});

  logic signed [25:0] first;
  logic signed [25:0] second;
  logic signed [25:0] third;

  // products
  assign first = 26'(a_mixed) * 26'(b_real_q);
  assign second = 26'(b_difference) * 26'(a_real_q);
  assign third = 26'(b_sum) * 26'(a_imag_q);

  always_ff @(posedge clk) begin
    if (CONJUGATE) begin
      product_real <= 25'(first + third);
    end else begin
      product_real <= 25'(first - third);
    end
    product_imag <= 25'(first + second);
  end

endmodule

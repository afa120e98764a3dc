// Steering multiplier for the eight channels of a snapshot.
// One complex multiplier is shared by the channels, one channel a cycle.
// Three real products of pre-added operands are split into 17x8 halves in
// one stage, and the halves are summed into the rounded complex terms in
// the next, which are then saturated.
// The active coefficients switch at a pulse start, in the cycle before
// the first channel reads them.
module steering (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         snapshot_valid,
  input  logic [255:0] snapshot_data,
  input  logic         snapshot_start,
  output logic         snapshot_release,
  input  logic [255:0] coef_active,
  input  logic         commit_pending,
  output logic         pulse_start,
  input  logic         snapshot_done,
  output logic         z_valid,
  output logic [2:0]   z_channel,
  output logic [31:0]  z_data,
  output logic         tag_start,
  output logic         tag_new_dir
);

  logic       busy;
  logic [3:0] issue_step;
  logic       take;
  logic       issue;
  logic [2:0] issue_channel;

  logic        valid1;
  logic        valid2;
  logic        valid3;
  logic [2:0]  channel1;
  logic [2:0]  channel2;
  logic [2:0]  channel3;
  logic        multiplier_enable;
  logic        multiplier_clk;

  logic signed [15:0] x_i;
  logic signed [15:0] x_q;
  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [16:0] x_sum;
  logic signed [16:0] a_difference;
  logic signed [16:0] a_sum;

  logic signed [24:0] first_high;
  logic signed [24:0] first_low;
  logic signed [23:0] second_high;
  logic signed [24:0] second_low;
  logic signed [23:0] third_high;
  logic signed [24:0] third_low;

  logic signed [32:0] first;
  logic signed [32:0] second;
  logic signed [32:0] third;
  logic signed [32:0] rounded_i;
  logic signed [32:0] rounded_q;

  logic signed [17:0] product_i;
  logic signed [18:0] product_q;

  function automatic logic signed [15:0] sat16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7fff;
    end else if (value < -19'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // Issue sequence
  // Step 1 carries pulse_start to the register file, which swaps the
  // coefficient banks at its end. Steps 2 to 9 issue channels 0 to 7. The
  // unit stays busy until the blocking unit has taken channel 7.
  assign take = snapshot_valid & ~busy;
  assign issue = (issue_step >= 4'd2);
  assign issue_channel = 3'(issue_step - 4'd2);
  assign snapshot_release = (issue_step == 4'd9);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      issue_step <= 4'd0;
      pulse_start <= 1'b0;
    end else begin
      if (take) begin
        busy <= 1'b1;
      end else if (snapshot_done) begin
        busy <= 1'b0;
      end
      if (take) begin
        issue_step <= 4'd1;
      end else if (issue_step == 4'd9) begin
        issue_step <= 4'd0;
      end else if (issue_step != 4'd0) begin
        issue_step <= issue_step + 4'd1;
      end
      pulse_start <= take & snapshot_start;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      tag_start <= snapshot_start;
    end
    if (pulse_start) begin
      tag_new_dir <= commit_pending;
    end else if (take) begin
      tag_new_dir <= 1'b0;
    end
  end

  // Stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      z_valid <= 1'b0;
    end else begin
      valid1 <= issue;
      valid2 <= valid1;
      valid3 <= valid2;
      z_valid <= valid3;
    end
  end

  // Multiplier datapath
  assign multiplier_enable = issue | valid1 | valid2 | valid3;

  clock_gate u_multiplier_gate (
    .clk         (clk),
    .enable      (multiplier_enable),
    .test_enable (scan_en),
    .gated_clk   (multiplier_clk)
  );

  always_ff @(posedge multiplier_clk) begin
    x_i <= snapshot_data[32 * issue_channel + 16 +: 16];
    x_q <= snapshot_data[32 * issue_channel +: 16];
    a_i <= coef_active[32 * issue_channel + 16 +: 16];
    a_q <= coef_active[32 * issue_channel +: 16];
    channel1 <= issue_channel;

    first_high <= x_sum * $signed(a_i[15:8]);
    first_low <= x_sum * $signed({1'b0, a_i[7:0]});
    second_high <= a_difference * $signed(x_i[15:8]);
    second_low <= a_difference * $signed({1'b0, x_i[7:0]});
    third_high <= a_sum * $signed(x_q[15:8]);
    third_low <= a_sum * $signed({1'b0, x_q[7:0]});
    channel2 <= channel1;

    product_i <= rounded_i[31:14];
    product_q <= rounded_q[32:14];
    channel3 <= channel2;

    z_data <= {sat16(19'(product_i)), sat16(product_q)};
    z_channel <= channel3;
  end

  // k1 = ai (xi + xq), k2 = xi (aq - ai), k3 = xq (ai + aq), and then
  // i = k1 - k3 and q = k1 + k2. The rounding constant joins the sum of the
  // halves, so only the bits above it are registered. Bit 32 of the i term
  // is never used, and neither is bit 24 of second_high or third_high.
  assign x_sum = 17'(x_i) + 17'(x_q);
  assign a_difference = 17'(a_q) - 17'(a_i);
  assign a_sum = 17'(a_i) + 17'(a_q);
  assign first = (33'(first_high) <<< 8) + 33'(first_low);
  assign second = (33'(second_high) <<< 8) + 33'(second_low);
  assign third = (33'(third_high) <<< 8) + 33'(third_low);
  assign rounded_i = first - third + 33'sd8192;
  assign rounded_q = first + second + 33'sd8192;

endmodule

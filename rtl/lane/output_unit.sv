// The output unit forms y = ((D << 13) - w^H u + 16) >>> 5 from the gate's own
// snapshot at full width and its final weights, one word pair at a time with
// one 16 x 16 multiplier, and sends the sample on res_ while it holds a credit.
module output_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [8:0]  start_gate,
  input  logic        start_last,
  output logic        ready,

  input  logic        word_valid,
  input  logic [1:0]  word_index,
  input  logic [63:0] snapshot_word,
  input  logic [63:0] weight_word,

  input  logic        credit_return,
  output logic        res_valid,
  output logic [8:0]  res_gate,
  output logic        res_last,
  output logic [63:0] res_data
);

  logic        active;
  logic        pending;
  logic [2:0]  credits;
  logic        issue_active;
  logic [2:0]  issue_step;
  logic        issue_final;
  logic        captured_final;

  // issue tags: {valid, imaginary, add, final}
  logic [3:0]  issue_tag;
  logic [3:0]  tag1;
  logic [3:0]  tag2;
  logic        finish;
  logic [29:0] sample_real;
  logic [29:0] sample_imag;
  logic [29:0] result_real;
  logic [29:0] result_imag;
  logic        send;

  assign ready = !active && !pending;
  assign send = pending && credits != 3'd0;

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      pending <= 1'b0;
      credits <= 3'd4;
      issue_active <= 1'b0;
      issue_step <= '0;
      captured_final <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end

      if (word_valid) begin
        issue_active <= 1'b1;
        issue_step <= '0;
        captured_final <= (word_index == 2'd3);
      end else if (issue_active) begin
        issue_step <= issue_step + 3'd1;
        if (issue_step == 3'd7) begin
          issue_active <= 1'b0;
        end
      end

      if (finish) begin
        active <= 1'b0;
        pending <= 1'b1;
      end

      res_valid <= send;
      if (send) begin
        pending <= 1'b0;
      end

      case ({send, credit_return})
        2'b10:   credits <= credits - 3'd1;
        2'b01:   credits <= credits + 3'd1;
        default: credits <= credits;
      endcase
    end
  end

  // Result registers, loaded only when a sample is sent
  // The sequencer holds the gate number and last flag until the unit is ready again.
  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (send || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_gate <= '0;
      res_last <= 1'b0;
      result_real <= '0;
      result_imag <= '0;
    end else begin
      res_gate <= start_gate;
      res_last <= start_last;
      result_real <= sample_real;
      result_imag <= sample_imag;
    end
  end

  assign res_data = {{2{result_real[29]}}, result_real, {2{result_imag[29]}}, result_imag};

  // Datapath
  logic datapath_clk;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (active || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  logic [63:0] snapshot_hold;
  logic [63:0] weight_hold;
  logic        beam_word;

  gated_register #(.WIDTH(64)) u_snapshot_hold (.clk(clk), .enable(word_valid), .test_enable(scan_en), .data(snapshot_word), .value(snapshot_hold));
  gated_register #(.WIDTH(64)) u_weight_hold (.clk(clk), .enable(word_valid), .test_enable(scan_en), .data(weight_word), .value(weight_hold));

  always_ff @(posedge datapath_clk) begin
    if (word_valid) begin
      beam_word <= (word_index == 2'd0);
    end
  end

  // Four products per element: wI uI and wQ uQ go to I, wI uQ and wQ uI to Q.
  logic [31:0] element_u;
  logic [31:0] element_w;
  logic signed [15:0] weight_part;
  logic signed [15:0] snapshot_part;

  assign issue_final = captured_final && issue_step == 3'd7;
  assign issue_tag = {issue_active, issue_step[1], issue_step[1:0] == 2'd3, issue_final};
  assign element_u = issue_step[2] ? snapshot_hold[31:0] : snapshot_hold[63:32];
  // The upper element of word 0 is the beam, which has no weight.
  assign element_w = issue_step[2] ? weight_hold[31:0] : (beam_word ? 32'd0 : weight_hold[63:32]);

  always_comb begin
    case (issue_step[1:0])
      2'd0: begin
        weight_part = $signed(element_w[31:16]);
        snapshot_part = $signed(element_u[31:16]);
      end
      2'd1: begin
        weight_part = $signed(element_w[15:0]);
        snapshot_part = $signed(element_u[15:0]);
      end
      2'd2: begin
        weight_part = $signed(element_w[31:16]);
        snapshot_part = $signed(element_u[15:0]);
      end
      default: begin
        weight_part = $signed(element_w[15:0]);
        snapshot_part = $signed(element_u[31:16]);
      end
    endcase
  end

  logic signed [31:0] product;

  split_multiply #(.A_WIDTH(16), .B_WIDTH(16)) u_multiply (
    .clk     (datapath_clk),
    .a       (weight_part),
    .b       (snapshot_part),
    .product (product)
  );

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1 <= '0;
      tag2 <= '0;
    end else begin
      tag1 <= issue_tag;
      tag2 <= tag1;
    end
  end

  // t accumulation, starting from the beam
  // Seven weighted elements of at most 2^31 and the beam term 2^28 keep t
  // within 35 bits, so y takes 30 and its sign fills the two top bits.
  logic signed [34:0] total_real;
  logic signed [34:0] total_imag;
  logic signed [34:0] rounded_real;
  logic signed [34:0] rounded_imag;

  logic beam_load;

  assign beam_load = active && word_valid && word_index == 2'd0;

  gated_register #(.WIDTH(35)) u_total_real (
    .clk         (clk),
    .enable      (beam_load || (active && tag2[3] && !tag2[2])),
    .test_enable (scan_en),
    .data        (beam_load ? 35'($signed(snapshot_word[63:48])) <<< 13 : total_real - 35'(product)),
    .value       (total_real)
  );

  gated_register #(.WIDTH(35)) u_total_imag (
    .clk         (clk),
    .enable      (beam_load || (active && tag2[3] && tag2[2])),
    .test_enable (scan_en),
    .data        (beam_load ? 35'($signed(snapshot_word[47:32])) <<< 13
                  : (tag2[1] ? total_imag + 35'(product) : total_imag - 35'(product))),
    .value       (total_imag)
  );

  assign rounded_real = (total_real + 35'sd16) >>> 5;
  assign rounded_imag = (total_imag + 35'sd16) >>> 5;
  assign sample_real = rounded_real[29:0];
  assign sample_imag = rounded_imag[29:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish <= 1'b0;
    end else begin
      finish <= tag2[3] && tag2[0];
    end
  end

endmodule

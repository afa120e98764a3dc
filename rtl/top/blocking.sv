// Blocking of the steered channels into the beam d and u0 to u6.
// Each u is formed as soon as its two channels are in, and d from a running
// sum once channel 7 arrives. The four words then leave on the next four
// cycles, before the next snapshot can reach u0. The outgoing word is
// selected from the held words by its index and not registered again: the
// next snapshot's channel 1 overwrites u0 three cycles after the last word
// has left at the earliest.
module blocking (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        z_valid,
  input  logic [2:0]  z_channel,
  input  logic [31:0] z_data,
  input  logic        tag_start,
  input  logic        tag_new_dir,
  output logic        snapshot_done,
  output logic        word_valid,
  output logic [1:0]  word_index,
  output logic [63:0] word_data,
  output logic        word_start,
  output logic        word_new_dir
);

  logic signed [15:0] z_i;
  logic signed [15:0] z_q;
  logic signed [15:0] previous_i;
  logic signed [15:0] previous_q;
  logic signed [18:0] sum_i;
  logic signed [18:0] sum_q;
  logic signed [18:0] total_i;
  logic signed [18:0] total_q;
  logic signed [17:0] difference_i;
  logic signed [17:0] difference_q;
  logic [31:0] beam;
  logic [31:0] blocked [7];

  logic [2:0] emit_step;
  logic       emit;
  logic       channel_clk;
  logic       beam_clk;
  logic       emit_clk;

  function automatic logic signed [15:0] sat16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7fff;
    end else if (value < -19'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  assign z_i = z_data[31:16];
  assign z_q = z_data[15:0];

  // Beam sum and adjacent differences
  assign total_i = sum_i + 19'(z_i) + 19'sd4;
  assign total_q = sum_q + 19'(z_q) + 19'sd4;
  assign difference_i = 18'(previous_i) - 18'(z_i) + 18'sd1;
  assign difference_q = 18'(previous_q) - 18'(z_q) + 18'sd1;

  clock_gate u_channel_gate (
    .clk         (clk),
    .enable      (z_valid),
    .test_enable (scan_en),
    .gated_clk   (channel_clk)
  );

  always_ff @(posedge channel_clk) begin
    previous_i <= z_i;
    previous_q <= z_q;
    if (z_channel == 3'd0) begin
      sum_i <= 19'(z_i);
      sum_q <= 19'(z_q);
    end else begin
      sum_i <= sum_i + 19'(z_i);
      sum_q <= sum_q + 19'(z_q);
    end
  end

  // One gate per blocked word, each in a block of its own so that no tool
  // takes the words for a memory
  for (genvar word = 0; word < 7; word++) begin : g_blocked
    logic        blocked_clk;
    logic [31:0] value;

    clock_gate u_blocked_gate (
      .clk         (clk),
      .enable      (z_valid && z_channel == 3'(word + 1)),
      .test_enable (scan_en),
      .gated_clk   (blocked_clk)
    );

    always_ff @(posedge blocked_clk) begin
      value <= {sat16(19'(difference_i >>> 1)), sat16(19'(difference_q >>> 1))};
    end

    assign blocked[word] = value;
  end

  assign snapshot_done = z_valid & (z_channel == 3'd7);

  // The beam and the tags load with channel 7.
  clock_gate u_beam_gate (
    .clk         (clk),
    .enable      (snapshot_done),
    .test_enable (scan_en),
    .gated_clk   (beam_clk)
  );

  always_ff @(posedge beam_clk) begin
    beam <= {sat16(total_i >>> 3), sat16(total_q >>> 3)};
    word_start <= tag_start;
    word_new_dir <= tag_new_dir;
  end

  // Word emission
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_step <= 3'd0;
      word_valid <= 1'b0;
    end else begin
      if (snapshot_done) begin
        emit_step <= 3'd1;
      end else if (emit_step == 3'd4) begin
        emit_step <= 3'd0;
      end else if (emit_step != 3'd0) begin
        emit_step <= emit_step + 3'd1;
      end
      word_valid <= emit;
    end
  end

  assign emit = (emit_step != 3'd0);

  clock_gate u_emit_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (emit_clk)
  );

  always_ff @(posedge emit_clk) begin
    word_index <= 2'(emit_step - 3'd1);
  end

  always_comb begin
    case (word_index)
      2'd0: word_data = {beam, blocked[0]};
      2'd1: word_data = {blocked[1], blocked[2]};
      2'd2: word_data = {blocked[3], blocked[4]};
      default: word_data = {blocked[5], blocked[6]};
    endcase
  end

  // No channel arrives while words leave
  assert property (@(posedge clk) disable iff (!rst_n) word_valid |-> !z_valid);

endmodule

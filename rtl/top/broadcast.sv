// Blocked snapshot words to the four lanes
module broadcast (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            word_valid,
  input  logic [1:0]      word_index,
  input  logic [63:0]     word_data,
  input  logic            word_start,
  input  logic            word_new_dir,
  output logic [3:0]      snap_valid,
  output logic [3:0][1:0] snap_word,
  output logic [3:0]      snap_start,
  output logic [3:0]      snap_new_dir,
  output logic [3:0][63:0] snap_data
);

  logic        repeat_valid;
  logic [1:0]  repeat_word;
  logic        repeat_start;
  logic        repeat_new_dir;
  logic [63:0] repeat_data;
  logic        repeat_clk;

  // Mid-spine repeater for the east lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      repeat_valid <= 1'b0;
    end else begin
      repeat_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    repeat_start <= word_start;
    repeat_new_dir <= word_new_dir;
  end

  // The word register in front changes only with a valid word, so the
  // gated copies hold the same values as a copy loaded every cycle.
  clock_gate u_repeat_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (repeat_clk)
  );

  always_ff @(posedge repeat_clk) begin
    repeat_word <= word_index;
    repeat_data <= word_data;
  end

  // Lane copies
  // Each lane has its own copy at its pins. The east lanes (2 and 3) take
  // theirs from the repeater and see every word one cycle after the west
  // lanes, which is harmless since a lane needs only the word order.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_valid <= 4'b0000;
    end else begin
      snap_valid <= {repeat_valid, repeat_valid, word_valid, word_valid};
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      snap_start[lane] <= word_start;
      snap_new_dir[lane] <= word_new_dir;
    end
    for (int lane = 2; lane < 4; lane++) begin
      snap_start[lane] <= repeat_start;
      snap_new_dir[lane] <= repeat_new_dir;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_copy
    logic copy_clk;

    clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (lane < 2 ? word_valid : repeat_valid),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      snap_word[lane] <= lane < 2 ? word_index : repeat_word;
      snap_data[lane] <= lane < 2 ? word_data : repeat_data;
    end
  end

endmodule

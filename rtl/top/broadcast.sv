// Blocked snapshot words to the four lanes.
// The two west lanes (0 and 1) face each other across the spine, and so do
// the two east lanes, so each pair takes its words from one copy between
// its pins. The east copy loads from the west one and sees every word one
// cycle after the west lanes, which is harmless since a lane needs only
// the word order.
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

  logic        west_valid;
  logic [1:0]  west_word;
  logic        west_start;
  logic        west_new_dir;
  logic [63:0] west_data;
  logic        west_clk;

  logic        east_valid;
  logic [1:0]  east_word;
  logic        east_start;
  logic        east_new_dir;
  logic [63:0] east_data;
  logic        east_clk;

  // Pair copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      east_valid <= 1'b0;
    end else begin
      west_valid <= word_valid;
      east_valid <= west_valid;
    end
  end

  always_ff @(posedge clk) begin
    west_start <= word_start;
    west_new_dir <= word_new_dir;
    east_start <= west_start;
    east_new_dir <= west_new_dir;
  end

  // The word register in front changes only with a valid word, so the
  // gated copies hold the same values as copies loaded every cycle.
  clock_gate u_west_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  always_ff @(posedge west_clk) begin
    west_word <= word_index;
    west_data <= word_data;
  end

  clock_gate u_east_gate (
    .clk         (clk),
    .enable      (west_valid),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge east_clk) begin
    east_word <= west_word;
    east_data <= west_data;
  end

  assign snap_valid = {east_valid, east_valid, west_valid, west_valid};
  assign snap_word = {east_word, east_word, west_word, west_word};
  assign snap_start = {east_start, east_start, west_start, west_start};
  assign snap_new_dir = {east_new_dir, east_new_dir, west_new_dir, west_new_dir};
  assign snap_data = {east_data, east_data, west_data, west_data};

endmodule

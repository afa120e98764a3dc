// ECO drill: a framing beat (snap_new_dir without snap_start) raises stat_sat for one cycle
`timescale 1ns/10ps

module drill_tb;

  localparam real PERIOD = 40.0;
  localparam int FLAG_DELAY = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic snap_valid = 1'b0;
  logic snap_start = 1'b0;
  logic snap_new_dir = 1'b0;
  logic [1:0] snap_word = 2'd0;
  wire stat_sat;

  always #(PERIOD / 2) clk = ~clk;

  gsc_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .lane_id(2'd0),
    .snap_valid(snap_valid),
    .snap_word(snap_word),
    .snap_start(snap_start),
    .snap_new_dir(snap_new_dir),
    .snap_data(64'd0),
    .sreq_valid(),
    .sreq_kind(),
    .sreq_slot(),
    .sreq_num(),
    .sreq_den(),
    .srsp_valid(1'b0),
    .srsp_kind(1'b0),
    .srsp_slot(2'd0),
    .srsp_mant(12'd0),
    .srsp_exp(6'd0),
    .res_valid(),
    .res_gate(),
    .res_last(),
    .res_data(),
    .res_credit(1'b0),
    .cfg_adapt_en(1'b0),
    .cfg_warm_en(1'b0),
    .cfg_diag_load(4'd0),
    .stat_sat(stat_sat),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(10'd0),
    .scan_out()
  );

  int cycle = 0;
  int flags[$];
  int expected[$];
  int errors = 0;

  // Inputs change a quarter period after the edge
  task automatic beat(input logic start, input logic new_dir, input logic [1:0] word);
    @(posedge clk);
    #(PERIOD / 4);
    snap_valid = 1'b1;
    snap_start = start;
    snap_new_dir = new_dir;
    snap_word = word;
    if (new_dir && !start) begin
      expected.push_back(cycle + FLAG_DELAY);
    end
    @(posedge clk);
    #(PERIOD / 4);
    snap_valid = 1'b0;
    snap_start = 1'b0;
    snap_new_dir = 1'b0;
    snap_word = 2'd0;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && stat_sat === 1'b1) begin
      flags.push_back(cycle);
    end else if (rst_n && stat_sat !== 1'b0) begin
      $display("stat_sat is %b at cycle %0d", stat_sat, cycle);
      errors++;
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    #(PERIOD / 4);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // A proper start of a pulse with a new direction, then plain beats
    beat(1'b1, 1'b1, 2'd0);
    beat(1'b1, 1'b1, 2'd1);
    beat(1'b0, 1'b0, 2'd2);
    repeat (6) @(posedge clk);

    // Framing faults, one alone and two a beat apart
    beat(1'b0, 1'b1, 2'd3);
    repeat (6) @(posedge clk);
    beat(1'b0, 1'b1, 2'd0);
    beat(1'b0, 1'b1, 2'd1);
    repeat (8) @(posedge clk);

    // A new direction without a valid beat is no fault
    @(posedge clk);
    #(PERIOD / 4);
    snap_new_dir = 1'b1;
    @(posedge clk);
    #(PERIOD / 4);
    snap_new_dir = 1'b0;
    repeat (6) @(posedge clk);

    // Two framing beats in consecutive cycles flag two cycles in a row
    @(posedge clk);
    #(PERIOD / 4);
    snap_valid = 1'b1;
    snap_new_dir = 1'b1;
    expected.push_back(cycle + FLAG_DELAY);
    @(posedge clk);
    #(PERIOD / 4);
    expected.push_back(cycle + FLAG_DELAY);
    @(posedge clk);
    #(PERIOD / 4);
    snap_valid = 1'b0;
    snap_new_dir = 1'b0;
    repeat (8) @(posedge clk);

    if (flags != expected) begin
      $display("stat_sat high at cycles %p, expected %p", flags, expected);
      errors++;
    end
    if (errors == 0) begin
      $display("DRILL PASS: stat_sat flagged %0d framing beats at cycles %p", expected.size(), flags);
    end else begin
      $error("DRILL FAIL: %0d errors, %0d of %0d expected flags seen", errors, flags.size(), expected.size());
    end
    $finish;
  end

endmodule

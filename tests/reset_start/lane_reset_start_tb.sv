// Lane reset that starts low, with no edge, from a start state that is not the reset state
`timescale 1ns/1ps

module lane_reset_start_tb;

  localparam real CLK_PERIOD = 6.944;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 200;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  logic        sreq_valid;
  logic        sreq_kind;
  logic [1:0]  sreq_slot;
  logic [26:0] sreq_num;
  logic [26:0] sreq_den;
  logic        res_valid;
  logic [8:0]  res_gate;
  logic        res_last;
  logic [63:0] res_data;
  logic        stat_sat;
  logic [9:0]  scan_out;

  gsc_lane u_lane (
    .clk           (clk),
    .rst_n         (rst_n),
    .lane_id       (2'd0),
    .snap_valid    (1'b0),
    .snap_word     (2'd3),
    .snap_start    (1'b0),
    .snap_new_dir  (1'b0),
    .snap_data     ('0),
    .sreq_valid    (sreq_valid),
    .sreq_kind     (sreq_kind),
    .sreq_slot     (sreq_slot),
    .sreq_num      (sreq_num),
    .sreq_den      (sreq_den),
    .srsp_valid    (1'b0),
    .srsp_kind     (1'b0),
    .srsp_slot     (2'd0),
    .srsp_mant     ('0),
    .srsp_exp      ('0),
    .res_valid     (res_valid),
    .res_gate      (res_gate),
    .res_last      (res_last),
    .res_data      (res_data),
    .res_credit    (1'b0),
    .cfg_adapt_en  (1'b1),
    .cfg_warm_en   (1'b1),
    .cfg_diag_load (4'd0),
    .stat_sat      (stat_sat),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR [%0.3f ns] %s", $realtime, text);
  endfunction

  // Start state
  // Registers start from whatever the simulator draws, as in a two-state run, so a
  // few gated registers with a reset are given values other than their reset values.
  // The reset must clear them although rst_n never falls.
  initial begin
    force u_lane.cfg_diag_load_q = 4'd9;
    force u_lane.u_lane_sequencer.count = 3'd3;
    force u_lane.u_lane_sequencer.head = 2'd2;
    force u_lane.u_lane_sequencer.outstanding = 1'b1;
    force u_lane.u_snap_store.arrival_count = 7'd40;
    #0.1;
    release u_lane.cfg_diag_load_q;
    release u_lane.u_lane_sequencer.count;
    release u_lane.u_lane_sequencer.head;
    release u_lane.u_lane_sequencer.outstanding;
    release u_lane.u_snap_store.arrival_count;
  end

  task automatic expect_value(string name, logic [7:0] value, logic [7:0] reset_value);
    if (value !== reset_value)
      fail($sformatf("%s is %h after the reset, not %h", name, value, reset_value));
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    expect_value("CONTROL.DIAG_LOAD copy", 8'(u_lane.cfg_diag_load_q), 8'd0);
    expect_value("sequencer count", 8'(u_lane.u_lane_sequencer.count), 8'd0);
    expect_value("sequencer head", 8'(u_lane.u_lane_sequencer.head), 8'd0);
    expect_value("request outstanding", 8'(u_lane.u_lane_sequencer.outstanding), 8'd0);
    expect_value("arrival count", 8'(u_lane.u_snap_store.arrival_count), 8'd0);

    // With no snapshot the lane stays silent.
    repeat (IDLE_CYCLES) begin
      @(posedge clk);
      if (sreq_valid !== 1'b0 || res_valid !== 1'b0 || stat_sat !== 1'b0)
        fail($sformatf("idle lane drives sreq_valid %b, res_valid %b, stat_sat %b", sreq_valid, res_valid, stat_sat));
    end

    if (errors == 0)
      $display("RESET START PASS");
    else
      $error("RESET START FAIL: %0d error(s)", errors);
    $finish;
  end

endmodule

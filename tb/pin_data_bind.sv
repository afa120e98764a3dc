// Shadow lanes whose data pins are unknown while their valid is low, bound into the top

`timescale 1ns/1ps

// Each shadow lane takes the same pins as its own lane, except that
// snap_data, srsp_mant and srsp_exp are X (or, with +pin_data=random, a new
// random value every cycle) whenever the valid that goes with them is low.
// Its outputs must match its lane's at every edge.
module pin_data_shadow (
  input logic             clk,
  input logic [3:0]       lane_rst_n,
  input logic [3:0]       snap_valid,
  input logic [3:0][1:0]  snap_word,
  input logic [3:0]       snap_start,
  input logic [3:0]       snap_new_dir,
  input logic [3:0][63:0] snap_data,
  input logic [3:0]       srsp_valid,
  input logic             srsp_kind,
  input logic [1:0]       srsp_slot,
  input logic [11:0]      srsp_mant,
  input logic [5:0]       srsp_exp,
  input logic [3:0]       res_credit,
  input logic             cfg_adapt_en,
  input logic             cfg_warm_en,
  input logic [3:0]       cfg_diag_load,
  input logic             test_mode,
  input logic             scan_en,
  input logic [3:0]       sreq_valid,
  input logic [3:0]       sreq_kind,
  input logic [3:0][1:0]  sreq_slot,
  input logic [3:0][26:0] sreq_num,
  input logic [3:0][26:0] sreq_den,
  input logic [3:0]       res_valid,
  input logic [3:0][8:0]  res_gate,
  input logic [3:0]       res_last,
  input logic [3:0][63:0] res_data,
  input logic [3:0]       stat_sat
);

  initial $display("bound %m");

  bit random_data;

  initial begin
    random_data = $test$plusargs("pin_data=random");
    $display("pin data check: %s data pins while invalid in %m", random_data ? "random" : "unknown");
  end

  // Unknown or random data, renewed away from the clock edge
  logic [3:0][63:0] snap_other;
  logic [11:0]      mant_other;
  logic [5:0]       exp_other;

  always @(negedge clk) begin
    for (int lane = 0; lane < 4; lane++)
      snap_other[lane] <= random_data ? {$urandom, $urandom} : 'x;
    mant_other <= random_data ? 12'($urandom) : 'x;
    exp_other <= random_data ? 6'($urandom) : 'x;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : shadow
    logic [63:0] snap_pin;
    logic [11:0] mant_pin;
    logic [5:0]  exp_pin;

    assign snap_pin = snap_valid[lane] ? snap_data[lane] : snap_other[lane];
    assign mant_pin = srsp_valid[lane] ? srsp_mant : mant_other;
    assign exp_pin = srsp_valid[lane] ? srsp_exp : exp_other;

    logic        sreq_valid_shadow;
    logic        sreq_kind_shadow;
    logic [1:0]  sreq_slot_shadow;
    logic [26:0] sreq_num_shadow;
    logic [26:0] sreq_den_shadow;
    logic        res_valid_shadow;
    logic [8:0]  res_gate_shadow;
    logic        res_last_shadow;
    logic [63:0] res_data_shadow;
    logic        stat_sat_shadow;
    logic [9:0]  scan_out_shadow;

    gsc_lane u_lane (
      .clk           (clk),
      .rst_n         (lane_rst_n[lane]),
      .lane_id       (2'(lane)),
      .snap_valid    (snap_valid[lane]),
      .snap_word     (snap_word[lane]),
      .snap_start    (snap_start[lane]),
      .snap_new_dir  (snap_new_dir[lane]),
      .snap_data     (snap_pin),
      .sreq_valid    (sreq_valid_shadow),
      .sreq_kind     (sreq_kind_shadow),
      .sreq_slot     (sreq_slot_shadow),
      .sreq_num      (sreq_num_shadow),
      .sreq_den      (sreq_den_shadow),
      .srsp_valid    (srsp_valid[lane]),
      .srsp_kind     (srsp_kind),
      .srsp_slot     (srsp_slot),
      .srsp_mant     (mant_pin),
      .srsp_exp      (exp_pin),
      .res_valid     (res_valid_shadow),
      .res_gate      (res_gate_shadow),
      .res_last      (res_last_shadow),
      .res_data      (res_data_shadow),
      .res_credit    (res_credit[lane]),
      .cfg_adapt_en  (cfg_adapt_en),
      .cfg_warm_en   (cfg_warm_en),
      .cfg_diag_load (cfg_diag_load),
      .stat_sat      (stat_sat_shadow),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .scan_in       ('0),
      .scan_out      (scan_out_shadow)
    );

    logic [133:0] outputs;
    logic [133:0] outputs_shadow;

    assign outputs = {sreq_valid[lane], sreq_kind[lane], sreq_slot[lane], sreq_num[lane], sreq_den[lane],
                      res_valid[lane], res_gate[lane], res_last[lane], res_data[lane], stat_sat[lane]};
    assign outputs_shadow = {sreq_valid_shadow, sreq_kind_shadow, sreq_slot_shadow, sreq_num_shadow,
                             sreq_den_shadow, res_valid_shadow, res_gate_shadow, res_last_shadow,
                             res_data_shadow, stat_sat_shadow};

    // Cycles compared, cycles with a valid low, and how often the lane's own
    // data pins moved while their valid was low
    int compared = 0;
    int snap_idle = 0;
    int srsp_idle = 0;
    int snap_moved = 0;
    int srsp_moved = 0;
    logic [63:0] snap_last;
    logic [17:0] srsp_last;

    always_ff @(posedge clk) begin
      compared <= compared + 1;
      snap_idle <= snap_idle + int'(!snap_valid[lane]);
      srsp_idle <= srsp_idle + int'(!srsp_valid[lane]);
      snap_moved <= snap_moved + int'(!snap_valid[lane] && snap_data[lane] !== snap_last);
      srsp_moved <= srsp_moved + int'(!srsp_valid[lane] && {srsp_mant, srsp_exp} !== srsp_last);
      snap_last <= snap_data[lane];
      srsp_last <= {srsp_mant, srsp_exp};
    end

    lane_matches_shadow: assert property (@(posedge clk) outputs_shadow === outputs)
      else $error("lane %0d: outputs %h, shadow %h, with other data on its pins while invalid", lane,
                  $sampled(outputs), $sampled(outputs_shadow));

    final $display("pin data check: %0d cycles compared, %0d and %0d with snap_valid and srsp_valid low, data moved in %0d and %0d of them, in %m",
                   compared, snap_idle, srsp_idle, snap_moved, srsp_moved);
  end

endmodule

bind wragby_gsc pin_data_shadow u_pin_data_shadow (
  .clk           (clk),
  .lane_rst_n    (lane_rst_n),
  .snap_valid    (snap_valid),
  .snap_word     (snap_word),
  .snap_start    (snap_start),
  .snap_new_dir  (snap_new_dir),
  .snap_data     (snap_data),
  .srsp_valid    (srsp_valid),
  .srsp_kind     (srsp_kind),
  .srsp_slot     (srsp_slot),
  .srsp_mant     (srsp_mant),
  .srsp_exp      (srsp_exp),
  .res_credit    (res_credit),
  .cfg_adapt_en  (cfg_adapt_en),
  .cfg_warm_en   (cfg_warm_en),
  .cfg_diag_load (cfg_diag_load),
  .test_mode     (test_mode),
  .scan_en       (scan_en),
  .sreq_valid    (sreq_valid),
  .sreq_kind     (sreq_kind),
  .sreq_slot     (sreq_slot),
  .sreq_num      (sreq_num),
  .sreq_den      (sreq_den),
  .res_valid     (res_valid),
  .res_gate      (res_gate),
  .res_last      (res_last),
  .res_data      (res_data),
  .stat_sat      (stat_sat)
);

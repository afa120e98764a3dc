// Wragby-GSC top: spine units and the four lane partitions.
// Snapshots enter on the west edge, are steered, blocked and broadcast to
// every lane, and the lanes' cancelled samples leave in gate order on the
// east edge. The scalar unit at the spine centre divides for all lanes, and
// the register port on the south edge crosses into clk.
module wragby_gsc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_ready,
  input  logic         pulse_strobe,
  output logic         out_valid,
  output logic [63:0]  out_data,
  output logic [8:0]   out_gate,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [51:0]  scan_in,
  output logic [51:0]  scan_out
);

  logic       core_rst_n;
  logic       port_rst_n;
  logic [3:0] lane_rst_n;

  logic         snapshot_valid;
  logic [255:0] snapshot_data;
  logic         snapshot_start;
  logic         snapshot_release;
  logic         beat_dropped;
  logic         gate_overflow;
  logic         pulse_end;
  logic [8:0]   pulse_last_gate;
  logic         control_take;

  logic [255:0] coef_active;
  logic         commit_pending;
  logic         pulse_start;
  logic         snapshot_done;
  logic         z_valid;
  logic [2:0]   z_channel;
  logic [31:0]  z_data;
  logic         tag_start;
  logic         tag_new_dir;

  logic         word_valid;
  logic [1:0]   word_index;
  logic [63:0]  word_data;
  logic         word_start;
  logic         word_new_dir;

  logic [3:0]       snap_valid;
  logic [3:0][1:0]  snap_word;
  logic [3:0]       snap_start;
  logic [3:0]       snap_new_dir;
  logic [3:0][63:0] snap_data;

  logic [3:0]       sreq_valid;
  logic [3:0]       sreq_kind;
  logic [3:0][1:0]  sreq_slot;
  logic [3:0][26:0] sreq_num;
  logic [3:0][26:0] sreq_den;
  logic [3:0]       srsp_valid;
  logic             srsp_kind;
  logic [1:0]       srsp_slot;
  logic [11:0]      srsp_mant;
  logic [5:0]       srsp_exp;

  logic [3:0]       res_valid;
  logic [3:0][8:0]  res_gate;
  logic [3:0]       res_last;
  logic [3:0][63:0] res_data;
  logic [3:0]       res_credit;

  logic         access;
  logic         access_we;
  logic [9:0]   access_index;
  logic [31:0]  access_wdata;
  logic [31:0]  read_data;
  logic         cfg_adapt_en;
  logic         cfg_warm_en;
  logic [3:0]   cfg_diag_load;
  logic [3:0]   stat_sat;

  // Resets
  reset_control u_reset_control (
    .clk        (clk),
    .reg_clk    (reg_clk),
    .rst_n      (rst_n),
    .reg_rst_n  (reg_rst_n),
    .test_mode  (test_mode),
    .core_rst_n (core_rst_n),
    .port_rst_n (port_rst_n),
    .lane_rst_n (lane_rst_n)
  );

  // West edge
  ingress u_ingress (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .pulse_strobe     (pulse_strobe),
    .in_ready         (in_ready),
    .sample_emitted   (out_valid),
    .snapshot_valid   (snapshot_valid),
    .snapshot_data    (snapshot_data),
    .snapshot_start   (snapshot_start),
    .snapshot_release (snapshot_release),
    .beat_dropped     (beat_dropped),
    .gate_overflow    (gate_overflow),
    .pulse_end        (pulse_end),
    .pulse_last_gate  (pulse_last_gate),
    .control_take     (control_take)
  );

  // Spine
  steering u_steering (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .snapshot_valid   (snapshot_valid),
    .snapshot_data    (snapshot_data),
    .snapshot_start   (snapshot_start),
    .snapshot_release (snapshot_release),
    .coef_active      (coef_active),
    .commit_pending   (commit_pending),
    .pulse_start      (pulse_start),
    .snapshot_done    (snapshot_done),
    .z_valid          (z_valid),
    .z_channel        (z_channel),
    .z_data           (z_data),
    .tag_start        (tag_start),
    .tag_new_dir      (tag_new_dir)
  );

  blocking u_blocking (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .z_valid       (z_valid),
    .z_channel     (z_channel),
    .z_data        (z_data),
    .tag_start     (tag_start),
    .tag_new_dir   (tag_new_dir),
    .snapshot_done (snapshot_done),
    .word_valid    (word_valid),
    .word_index    (word_index),
    .word_data     (word_data),
    .word_start    (word_start),
    .word_new_dir  (word_new_dir)
  );

  broadcast u_broadcast (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .word_valid   (word_valid),
    .word_index   (word_index),
    .word_data    (word_data),
    .word_start   (word_start),
    .word_new_dir (word_new_dir),
    .snap_valid   (snap_valid),
    .snap_word    (snap_word),
    .snap_start   (snap_start),
    .snap_new_dir (snap_new_dir),
    .snap_data    (snap_data)
  );

  scalar_unit u_scalar_unit (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .sreq_valid (sreq_valid),
    .sreq_kind  (sreq_kind),
    .sreq_slot  (sreq_slot),
    .sreq_num   (sreq_num),
    .sreq_den   (sreq_den),
    .srsp_valid (srsp_valid),
    .srsp_kind  (srsp_kind),
    .srsp_slot  (srsp_slot),
    .srsp_mant  (srsp_mant),
    .srsp_exp   (srsp_exp)
  );

  // East edge
  egress u_egress (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .res_valid  (res_valid),
    .res_gate   (res_gate),
    .res_last   (res_last),
    .res_data   (res_data),
    .res_credit (res_credit),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_gate   (out_gate)
  );

  // South edge
  reg_port u_reg_port (
    .reg_clk      (reg_clk),
    .port_rst_n   (port_rst_n),
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .access       (access),
    .access_we    (access_we),
    .access_index (access_index),
    .access_wdata (access_wdata),
    .read_data    (read_data)
  );

  reg_file u_reg_file (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .access          (access),
    .access_we       (access_we),
    .access_index    (access_index),
    .access_wdata    (access_wdata),
    .read_data       (read_data),
    .pulse_start     (pulse_start),
    .commit_pending  (commit_pending),
    .coef_active     (coef_active),
    .beat_dropped    (beat_dropped),
    .gate_overflow   (gate_overflow),
    .pulse_end       (pulse_end),
    .pulse_last_gate (pulse_last_gate),
    .stat_sat        (stat_sat),
    .control_take    (control_take),
    .cfg_adapt_en    (cfg_adapt_en),
    .cfg_warm_en     (cfg_warm_en),
    .cfg_diag_load   (cfg_diag_load)
  );

  // Lanes
  // Lanes 0 and 2 sit south of the spine and 1 and 3 north, with 0 and 1 west.
  gsc_lane u_lane0 (
    .clk           (clk),
    .rst_n         (lane_rst_n[0]),
    .lane_id       (2'd0),
    .snap_valid    (snap_valid[0]),
    .snap_word     (snap_word[0]),
    .snap_start    (snap_start[0]),
    .snap_new_dir  (snap_new_dir[0]),
    .snap_data     (snap_data[0]),
    .sreq_valid    (sreq_valid[0]),
    .sreq_kind     (sreq_kind[0]),
    .sreq_slot     (sreq_slot[0]),
    .sreq_num      (sreq_num[0]),
    .sreq_den      (sreq_den[0]),
    .srsp_valid    (srsp_valid[0]),
    .srsp_kind     (srsp_kind),
    .srsp_slot     (srsp_slot),
    .srsp_mant     (srsp_mant),
    .srsp_exp      (srsp_exp),
    .res_valid     (res_valid[0]),
    .res_gate      (res_gate[0]),
    .res_last      (res_last[0]),
    .res_data      (res_data[0]),
    .res_credit    (res_credit[0]),
    .cfg_adapt_en  (cfg_adapt_en),
    .cfg_warm_en   (cfg_warm_en),
    .cfg_diag_load (cfg_diag_load),
    .stat_sat      (stat_sat[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[21:12]),
    .scan_out      (scan_out[21:12])
  );

  gsc_lane u_lane1 (
    .clk           (clk),
    .rst_n         (lane_rst_n[1]),
    .lane_id       (2'd1),
    .snap_valid    (snap_valid[1]),
    .snap_word     (snap_word[1]),
    .snap_start    (snap_start[1]),
    .snap_new_dir  (snap_new_dir[1]),
    .snap_data     (snap_data[1]),
    .sreq_valid    (sreq_valid[1]),
    .sreq_kind     (sreq_kind[1]),
    .sreq_slot     (sreq_slot[1]),
    .sreq_num      (sreq_num[1]),
    .sreq_den      (sreq_den[1]),
    .srsp_valid    (srsp_valid[1]),
    .srsp_kind     (srsp_kind),
    .srsp_slot     (srsp_slot),
    .srsp_mant     (srsp_mant),
    .srsp_exp      (srsp_exp),
    .res_valid     (res_valid[1]),
    .res_gate      (res_gate[1]),
    .res_last      (res_last[1]),
    .res_data      (res_data[1]),
    .res_credit    (res_credit[1]),
    .cfg_adapt_en  (cfg_adapt_en),
    .cfg_warm_en   (cfg_warm_en),
    .cfg_diag_load (cfg_diag_load),
    .stat_sat      (stat_sat[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:22]),
    .scan_out      (scan_out[31:22])
  );

  gsc_lane u_lane2 (
    .clk           (clk),
    .rst_n         (lane_rst_n[2]),
    .lane_id       (2'd2),
    .snap_valid    (snap_valid[2]),
    .snap_word     (snap_word[2]),
    .snap_start    (snap_start[2]),
    .snap_new_dir  (snap_new_dir[2]),
    .snap_data     (snap_data[2]),
    .sreq_valid    (sreq_valid[2]),
    .sreq_kind     (sreq_kind[2]),
    .sreq_slot     (sreq_slot[2]),
    .sreq_num      (sreq_num[2]),
    .sreq_den      (sreq_den[2]),
    .srsp_valid    (srsp_valid[2]),
    .srsp_kind     (srsp_kind),
    .srsp_slot     (srsp_slot),
    .srsp_mant     (srsp_mant),
    .srsp_exp      (srsp_exp),
    .res_valid     (res_valid[2]),
    .res_gate      (res_gate[2]),
    .res_last      (res_last[2]),
    .res_data      (res_data[2]),
    .res_credit    (res_credit[2]),
    .cfg_adapt_en  (cfg_adapt_en),
    .cfg_warm_en   (cfg_warm_en),
    .cfg_diag_load (cfg_diag_load),
    .stat_sat      (stat_sat[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[41:32]),
    .scan_out      (scan_out[41:32])
  );

  gsc_lane u_lane3 (
    .clk           (clk),
    .rst_n         (lane_rst_n[3]),
    .lane_id       (2'd3),
    .snap_valid    (snap_valid[3]),
    .snap_word     (snap_word[3]),
    .snap_start    (snap_start[3]),
    .snap_new_dir  (snap_new_dir[3]),
    .snap_data     (snap_data[3]),
    .sreq_valid    (sreq_valid[3]),
    .sreq_kind     (sreq_kind[3]),
    .sreq_slot     (sreq_slot[3]),
    .sreq_num      (sreq_num[3]),
    .sreq_den      (sreq_den[3]),
    .srsp_valid    (srsp_valid[3]),
    .srsp_kind     (srsp_kind),
    .srsp_slot     (srsp_slot),
    .srsp_mant     (srsp_mant),
    .srsp_exp      (srsp_exp),
    .res_valid     (res_valid[3]),
    .res_gate      (res_gate[3]),
    .res_last      (res_last[3]),
    .res_data      (res_data[3]),
    .res_credit    (res_credit[3]),
    .cfg_adapt_en  (cfg_adapt_en),
    .cfg_warm_en   (cfg_warm_en),
    .cfg_diag_load (cfg_diag_load),
    .stat_sat      (stat_sat[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[51:42]),
    .scan_out      (scan_out[51:42])
  );

  // The top's own chains are stitched in layout.
  assign scan_out[11:0] = 12'd0;

endmodule

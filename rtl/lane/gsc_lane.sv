// Lane partition of Wragby-GSC: snapshot ring, CG solver for every fourth gate and its samples
module gsc_lane #(
  parameter int MACS_PER_LANE = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  lane_id,

  input  logic        snap_valid,
  input  logic [1:0]  snap_word,
  input  logic        snap_start,
  input  logic        snap_new_dir,
  input  logic [63:0] snap_data,

  output logic        sreq_valid,
  output logic        sreq_kind,
  output logic [1:0]  sreq_slot,
  output logic [26:0] sreq_num,
  output logic [26:0] sreq_den,

  input  logic        srsp_valid,
  input  logic        srsp_kind,
  input  logic [1:0]  srsp_slot,
  input  logic [11:0] srsp_mant,
  input  logic [5:0]  srsp_exp,

  output logic        res_valid,
  output logic [8:0]  res_gate,
  output logic        res_last,
  output logic [63:0] res_data,
  input  logic        res_credit,

  input  logic        cfg_adapt_en,
  input  logic        cfg_warm_en,
  input  logic [3:0]  cfg_diag_load,

  output logic        stat_sat,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // Two and four MACs are built. Three would need a MAC shared between s and
  // the accumulation, and a fifth MAC shortens no pass, so both stop elaboration.
  generate
    if (MACS_PER_LANE != 2 && MACS_PER_LANE != 4) begin : unsupported_macs_per_lane
      gsc_lane_supports_only_two_or_four_macs u_stop ();
    end
  endgenerate

  localparam int ITERATIONS = (MACS_PER_LANE == 2) ? 2 : 3;

  // Chains are stitched in layout.
  assign scan_out = '0;

  // Pin registers

  logic        snap_valid_q;
  logic [1:0]  snap_word_q;
  logic        snap_start_q;
  logic        snap_new_dir_q;
  logic [63:0] snap_data_q;

  logic        srsp_valid_q;
  logic        srsp_kind_q;
  logic [1:0]  srsp_slot_q;
  logic [11:0] srsp_mant_q;
  logic [5:0]  srsp_exp_q;

  logic        res_credit_q;
  logic        cfg_adapt_en_q;
  logic        cfg_warm_en_q;
  logic [3:0]  cfg_diag_load_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_valid_q <= 1'b0;
      snap_word_q <= '0;
      snap_start_q <= 1'b0;
      snap_new_dir_q <= 1'b0;
      srsp_valid_q <= 1'b0;
      srsp_kind_q <= 1'b0;
      srsp_slot_q <= '0;
      res_credit_q <= 1'b0;
    end else begin
      snap_valid_q <= snap_valid;
      snap_word_q <= snap_word;
      snap_start_q <= snap_start;
      snap_new_dir_q <= snap_new_dir;
      srsp_valid_q <= srsp_valid;
      srsp_kind_q <= srsp_kind;
      srsp_slot_q <= srsp_slot;
      res_credit_q <= res_credit;
    end
  end

  // CONTROL of the walk's pulse
  // The top drives the copy of CONTROL that the newest pulse took. These
  // registers follow it only until the walk starts its first gate of a
  // pulse, and then hold that pulse's copy for the rest of its gates,
  // however late they start. The newest copy is always the walk's own
  // pulse's at that first start (plan, Per-pulse CONTROL).
  logic        control_open;
  logic        control_clk;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_open || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_adapt_en_q <= 1'b1;
      cfg_warm_en_q <= 1'b1;
      cfg_diag_load_q <= '0;
    end else begin
      cfg_adapt_en_q <= cfg_adapt_en;
      cfg_warm_en_q <= cfg_warm_en;
      cfg_diag_load_q <= cfg_diag_load;
    end
  end

  // Data pins load only with their valid, the only cycle the lane reads them
  gated_register #(.WIDTH(64)) u_snap_data (
    .clk         (clk),
    .enable      (snap_valid),
    .test_enable (scan_en),
    .data        (snap_data),
    .value       (snap_data_q)
  );

  gated_register #(.WIDTH(18)) u_srsp_data (
    .clk         (clk),
    .enable      (srsp_valid),
    .test_enable (scan_en),
    .data        ({srsp_mant, srsp_exp}),
    .value       ({srsp_mant_q, srsp_exp_q})
  );

  // Units

  logic        sample_request;
  logic [7:0]  sample_address;
  logic        sample_grant;
  logic        pass_request;
  logic [7:0]  pass_address;
  logic        pass_grant;
  logic [63:0] snap_read_data;
  logic [6:0]  arrival_count;
  logic [63:0] first_flags;
  logic [63:0] new_dir_flags;

  snap_store u_snap_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .snap_valid     (snap_valid_q),
    .snap_word      (snap_word_q),
    .snap_start     (snap_start_q),
    .snap_new_dir   (snap_new_dir_q),
    .snap_data      (snap_data_q),
    .sample_request (sample_request),
    .sample_address (sample_address),
    .sample_grant   (sample_grant),
    .pass_request   (pass_request),
    .pass_address   (pass_address),
    .pass_grant     (pass_grant),
    .read_data      (snap_read_data),
    .arrival_count  (arrival_count),
    .first_flags    (first_flags),
    .new_dir_flags  (new_dir_flags)
  );

  logic        mac_start;
  logic [1:0]  mac_slot;
  logic        mac_warm;
  logic [5:0]  mac_ring;
  logic [4:0]  mac_below;
  logic [3:0]  mac_diag_load;
  logic        mac_busy;
  logic        mac_finished;
  logic [26:0] mac_inner_product;
  logic        mac_state_request;
  logic        mac_state_grant;
  logic        mac_state_read;
  logic        mac_state_write;
  logic [5:0]  mac_state_address;
  logic [63:0] mac_state_write_data;
  logic [63:0] state_read_data;
  logic        mac_saturated;

  logic        vec_start;
  logic [1:0]  vec_op;
  logic [1:0]  vec_slot;
  logic [6:0]  vec_gate_index;
  logic [5:0]  vec_ring;
  logic [11:0] vec_mantissa;
  logic [5:0]  vec_exponent;
  logic        vec_keep;
  logic        vec_busy;
  logic        vec_done;
  logic [26:0] vec_energy;
  logic        vec_saturated;

  logic        out_start;
  logic [8:0]  out_gate;
  logic        out_last;
  logic        out_ready;
  logic        sample_word_valid;
  logic [1:0]  sample_word;

  lane_sequencer #(
    .ITERATIONS (ITERATIONS)
  ) u_lane_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .lane_id           (lane_id),
    .cfg_adapt_en      (cfg_adapt_en_q),
    .cfg_warm_en       (cfg_warm_en_q),
    .cfg_diag_load     (cfg_diag_load_q),
    .control_open      (control_open),
    .arrival_count     (arrival_count),
    .first_flags       (first_flags),
    .new_dir_flags     (new_dir_flags),
    .mac_start         (mac_start),
    .mac_slot          (mac_slot),
    .mac_warm          (mac_warm),
    .mac_ring          (mac_ring),
    .mac_below         (mac_below),
    .mac_diag_load     (mac_diag_load),
    .mac_busy          (mac_busy),
    .mac_finished      (mac_finished),
    .mac_inner_product (mac_inner_product),
    .mac_state_request (mac_state_request),
    .mac_state_grant   (mac_state_grant),
    .vec_start         (vec_start),
    .vec_op            (vec_op),
    .vec_slot          (vec_slot),
    .vec_gate_index    (vec_gate_index),
    .vec_ring          (vec_ring),
    .vec_mantissa      (vec_mantissa),
    .vec_exponent      (vec_exponent),
    .vec_keep          (vec_keep),
    .vec_busy          (vec_busy),
    .vec_done          (vec_done),
    .vec_energy        (vec_energy),
    .out_start         (out_start),
    .out_gate          (out_gate),
    .out_last          (out_last),
    .out_ready         (out_ready),
    .sreq_valid        (sreq_valid),
    .sreq_kind         (sreq_kind),
    .sreq_slot         (sreq_slot),
    .sreq_num          (sreq_num),
    .sreq_den          (sreq_den),
    .srsp_valid        (srsp_valid_q),
    .srsp_kind         (srsp_kind_q),
    .srsp_slot         (srsp_slot_q),
    .srsp_mant         (srsp_mant_q),
    .srsp_exp          (srsp_exp_q)
  );

  if (MACS_PER_LANE == 2) begin : serial_macs
    mac_serial u_mac_array (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .start            (mac_start),
      .start_slot       (mac_slot),
      .start_warm       (mac_warm),
      .start_ring       (mac_ring),
      .start_below      (mac_below),
      .start_diag_load  (mac_diag_load),
      .busy             (mac_busy),
      .finished         (mac_finished),
      .inner_product    (mac_inner_product),
      .state_request    (mac_state_request),
      .state_grant      (mac_state_grant),
      .state_read       (mac_state_read),
      .state_write      (mac_state_write),
      .state_address    (mac_state_address),
      .state_write_data (mac_state_write_data),
      .state_read_data  (state_read_data),
      .snap_request     (pass_request),
      .snap_address     (pass_address),
      .snap_grant       (pass_grant),
      .snap_read_data   (snap_read_data),
      .saturated        (mac_saturated)
    );
  end else begin : word_macs
    mac_array u_mac_array (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .start            (mac_start),
      .start_slot       (mac_slot),
      .start_warm       (mac_warm),
      .start_ring       (mac_ring),
      .start_below      (mac_below),
      .start_diag_load  (mac_diag_load),
      .busy             (mac_busy),
      .finished         (mac_finished),
      .inner_product    (mac_inner_product),
      .state_request    (mac_state_request),
      .state_grant      (mac_state_grant),
      .state_read       (mac_state_read),
      .state_write      (mac_state_write),
      .state_address    (mac_state_address),
      .state_write_data (mac_state_write_data),
      .state_read_data  (state_read_data),
      .snap_request     (pass_request),
      .snap_address     (pass_address),
      .snap_grant       (pass_grant),
      .snap_read_data   (snap_read_data),
      .saturated        (mac_saturated)
    );
  end

  logic        weight_read;
  logic        weight_write;
  logic [6:0]  weight_index;
  logic [1:0]  weight_word;
  logic [63:0] weight_write_data;
  logic [63:0] weight_read_data;

  vector_unit u_vector_unit (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .start             (vec_start),
    .op                (vec_op),
    .slot              (vec_slot),
    .gate_index        (vec_gate_index),
    .ring              (vec_ring),
    .mantissa          (vec_mantissa),
    .exponent          (vec_exponent),
    .keep              (vec_keep),
    .busy              (vec_busy),
    .done              (vec_done),
    .energy            (vec_energy),
    .mac_grant         (mac_state_grant),
    .mac_read          (mac_state_read),
    .mac_write         (mac_state_write),
    .mac_address       (mac_state_address),
    .mac_write_data    (mac_state_write_data),
    .state_read_data   (state_read_data),
    .weight_read       (weight_read),
    .weight_write      (weight_write),
    .weight_index      (weight_index),
    .weight_word       (weight_word),
    .weight_write_data (weight_write_data),
    .weight_read_data  (weight_read_data),
    .sample_request    (sample_request),
    .sample_address    (sample_address),
    .sample_grant      (sample_grant),
    .sample_word_valid (sample_word_valid),
    .sample_word       (sample_word),
    .saturated         (vec_saturated)
  );

  weight_store u_weight_store (
    .clk          (clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .read_enable  (weight_read),
    .write_enable (weight_write),
    .index        (weight_index),
    .word         (weight_word),
    .write_data   (weight_write_data),
    .read_data    (weight_read_data)
  );

  output_unit u_output_unit (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (out_start),
    .start_gate    (out_gate),
    .start_last    (out_last),
    .ready         (out_ready),
    .word_valid    (sample_word_valid),
    .word_index    (sample_word),
    .snapshot_word (snap_read_data),
    .weight_word   (state_read_data),
    .credit_return (res_credit_q),
    .res_valid     (res_valid),
    .res_gate      (res_gate),
    .res_last      (res_last),
    .res_data      (res_data)
  );

  // saturation flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_sat <= 1'b0;
    end else begin
      stat_sat <= mac_saturated | vec_saturated;
    end
  end

endmodule

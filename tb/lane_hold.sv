// Lane alone, held back by its result credits: a lane must keep the CONTROL
// value of a pulse for every gate of it, however late a gate starts. The same
// lane then runs one adapting pulse twice, with prompt and with late scalar
// responses, and must give the model's samples both times.

`timescale 1ns/1ps

module lane_hold_bench (
  input  logic clk,
  input  logic run,
  output logic done,
  output int   errors,
  output string first_error
);

  localparam int PULSE_GATES = 40;
  localparam int NEXT_GATES = 20;
  localparam int TAKE_GATE = 17;
  localparam int SNAPSHOT_CYCLES = 120;
  localparam int RESULT_TIMEOUT = 40000;
  localparam int STEP_DELAY = 20;
  localparam int LATE_STEP_DELAY = 150;
  localparam int TIMING_GATES = 44;
  localparam string TIMING_DATA = "tests/extra/lane_hold.hex";
  localparam int TIMING_WORDS = 4 * TIMING_GATES;

  // The lane runs in every run, reset and idle but in its own, so that it
  // looks like the block's lanes to anything that probes every lane.
  logic lane_clk;
  logic rst_n = 1'b1;
  logic timing_phase = 1'b0;
  int   step_delay = STEP_DELAY;

  assign lane_clk = clk;

  initial begin
    #1.0;
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    // Released away from the clock edge, as the top's synchronizer does
    @(negedge clk);
    rst_n = 1'b1;
  end

  logic        snap_valid = 1'b0;
  logic [1:0]  snap_word = '0;
  logic        snap_start = 1'b0;
  logic [63:0] snap_data = '0;
  logic        res_credit = 1'b0;
  logic        cfg_adapt_en = 1'b0;
  logic        cfg_warm_en = 1'b1;
  logic [3:0]  cfg_diag_load = 4'd0;

  logic        sreq_valid;
  logic        sreq_kind;
  logic [1:0]  sreq_slot;
  logic [26:0] sreq_num;
  logic [26:0] sreq_den;
  logic        srsp_valid = 1'b0;
  logic        srsp_kind = 1'b0;
  logic [1:0]  srsp_slot = '0;
  logic [11:0] srsp_mant = 12'd2048;
  logic [5:0]  srsp_exp = 6'd0;
  logic        res_valid;
  logic [8:0]  res_gate;
  logic        res_last;
  logic [63:0] res_data;
  logic        stat_sat;
  logic [9:0]  scan_out;

  // Pin drive
  // The testbench's writes reach the lane 0.1 ns after the edge, as a
  // register's output would. Written at the edge itself, they raced the
  // lane's gated clocks in a two-state simulator, so a register behind a
  // clock gate took the next cycle's value.
  wire         snap_valid_pin;
  wire  [1:0]  snap_word_pin;
  wire         snap_start_pin;
  wire  [63:0] snap_data_pin;
  wire         srsp_valid_pin;
  wire         srsp_kind_pin;
  wire  [1:0]  srsp_slot_pin;
  wire  [11:0] srsp_mant_pin;
  wire  [5:0]  srsp_exp_pin;
  wire         res_credit_pin;
  wire         cfg_adapt_en_pin;
  wire         cfg_warm_en_pin;
  wire  [3:0]  cfg_diag_load_pin;

  assign #0.1 snap_valid_pin = snap_valid;
  assign #0.1 snap_word_pin = snap_word;
  assign #0.1 snap_start_pin = snap_start;
  assign #0.1 snap_data_pin = snap_data;
  assign #0.1 srsp_valid_pin = srsp_valid;
  assign #0.1 srsp_kind_pin = srsp_kind;
  assign #0.1 srsp_slot_pin = srsp_slot;
  assign #0.1 srsp_mant_pin = srsp_mant;
  assign #0.1 srsp_exp_pin = srsp_exp;
  assign #0.1 res_credit_pin = res_credit;
  assign #0.1 cfg_adapt_en_pin = cfg_adapt_en;
  assign #0.1 cfg_warm_en_pin = cfg_warm_en;
  assign #0.1 cfg_diag_load_pin = cfg_diag_load;

  gsc_lane u_lane (
    .clk           (lane_clk),
    .rst_n         (rst_n),
    .lane_id       (2'd0),
    .snap_valid    (snap_valid_pin),
    .snap_word     (snap_word_pin),
    .snap_start    (snap_start_pin),
    .snap_new_dir  (1'b0),
    .snap_data     (snap_data_pin),
    .sreq_valid    (sreq_valid),
    .sreq_kind     (sreq_kind),
    .sreq_slot     (sreq_slot),
    .sreq_num      (sreq_num),
    .sreq_den      (sreq_den),
    .srsp_valid    (srsp_valid_pin),
    .srsp_kind     (srsp_kind_pin),
    .srsp_slot     (srsp_slot_pin),
    .srsp_mant     (srsp_mant_pin),
    .srsp_exp      (srsp_exp_pin),
    .res_valid     (res_valid),
    .res_gate      (res_gate),
    .res_last      (res_last),
    .res_data      (res_data),
    .res_credit    (res_credit_pin),
    .cfg_adapt_en  (cfg_adapt_en_pin),
    .cfg_warm_en   (cfg_warm_en_pin),
    .cfg_diag_load (cfg_diag_load_pin),
    .stat_sat      (stat_sat),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  function automatic void fail(string text);
    errors++;
    if (errors == 1)
      first_error = $sformatf("[%0.3f ns, lane hold] %s", $realtime, text);
    $display("ERROR [%0.3f ns, lane hold] %s", $realtime, text);
  endfunction

  // Step requests are answered after a while with the scalar unit's step,
  // num / den as a 12-bit mantissa and an exponent, so every response carries
  // its own value and the timing phases can be held to the model.
  typedef struct packed {
    logic        kind;
    logic [1:0]  slot;
    logic [11:0] mantissa;
    logic [5:0]  exponent;
    longint      due;
  } step_request_t;

  function automatic int leading_one(logic [26:0] value);
    for (int bit_index = 26; bit_index > 0; bit_index--)
      if (value[bit_index])
        return bit_index;
    return 0;
  endfunction

  function automatic logic [17:0] scalar_step(logic [26:0] numerator, logic [26:0] denominator);
    int lead_numerator;
    int lead_denominator;
    logic [31:0] numerator_top;
    logic [31:0] denominator_top;
    int quotient;
    if (numerator == '0 || denominator == '0)
      return '0;
    lead_numerator = leading_one(numerator);
    lead_denominator = leading_one(denominator);
    numerator_top = 32'(numerator) << (31 - lead_numerator);
    denominator_top = 32'(denominator) << (31 - lead_denominator);
    quotient = int'(numerator_top[31:20]) * 4096 / int'(denominator_top[31:20]);
    if (quotient >= 4096)
      return {12'(quotient >> 1), 6'(lead_numerator - lead_denominator)};
    return {12'(quotient), 6'(lead_numerator - lead_denominator - 1)};
  endfunction

  step_request_t step_queue [$];
  longint        lane_cycle = 0;

  always @(posedge lane_clk) begin
    lane_cycle <= lane_cycle + 1;
    srsp_valid <= 1'b0;
    if (sreq_valid)
      step_queue.push_back('{kind: sreq_kind, slot: sreq_slot, mantissa: scalar_step(sreq_num, sreq_den) >> 6,
                             exponent: 6'(scalar_step(sreq_num, sreq_den)), due: lane_cycle + step_delay});
    if (step_queue.size() > 0 && step_queue[0].due <= lane_cycle) begin
      srsp_valid <= 1'b1;
      srsp_kind <= step_queue[0].kind;
      srsp_slot <= step_queue[0].slot;
      srsp_mant <= step_queue[0].mantissa;
      srsp_exp <= step_queue[0].exponent;
      void'(step_queue.pop_front());
    end
  end

  // Snapshots
  logic [63:0] beam_word [PULSE_GATES];
  logic [63:0] timing_data [TIMING_WORDS + TIMING_GATES / 4];
  bit          credits_held = 1'b1;
  int          results = 0;

  task automatic send_snapshot(bit next_pulse, int gate, bit replay = 1'b0);
    logic [63:0] word;
    for (int index = 0; index < 4; index++) begin
      word = replay ? timing_data[4 * gate + index] : {$urandom, $urandom};
      if (index == 0 && !next_pulse)
        beam_word[gate] = word;
      @(posedge lane_clk);
      snap_valid <= 1'b1;
      snap_word <= 2'(index);
      snap_start <= (gate == 0);
      snap_data <= word;
    end
    @(posedge lane_clk);
    snap_valid <= 1'b0;
    repeat (SNAPSHOT_CYCLES - 5) @(posedge lane_clk);
  endtask

  // Results: every gate of the first pulse ran with ADAPT_EN at 0, so each
  // must be the quiescent beam, D << 8 on I and Q.
  function automatic logic [63:0] quiescent(logic [63:0] word);
    logic signed [15:0] beam_real = word[63:48];
    logic signed [15:0] beam_imag = word[47:32];
    logic signed [31:0] real_part = 32'(beam_real) <<< 8;
    logic signed [31:0] imag_part = 32'(beam_imag) <<< 8;
    return {real_part, imag_part};
  endfunction

  // Results of the timing phases against the model's samples, by gate
  int timing_results = 0;
  int late_phase = 0;

  always @(posedge lane_clk) begin
    if (run && timing_phase && res_valid && timing_results < TIMING_GATES / 4) begin
      if (res_gate != 9'(4 * timing_results))
        fail($sformatf("timing phase %0d: result of gate %0d where gate %0d was due", late_phase, res_gate,
                       4 * timing_results));
      else if (res_data !== timing_data[TIMING_WORDS + timing_results])
        fail($sformatf("gate %0d gave %h with scalar responses after %0d cycles, the model %h", res_gate,
                       res_data, late_phase ? LATE_STEP_DELAY : STEP_DELAY,
                       timing_data[TIMING_WORDS + timing_results]));
      timing_results <= timing_results + 1;
    end
  end

  // Credits go back one a cycle, once the lane is let go.
  int credits_owed = 0;

  always @(posedge lane_clk) begin
    res_credit <= 1'b0;
    if (!rst_n) begin
      credits_owed <= 0;
    end else if (run && !timing_phase && res_valid && results < PULSE_GATES / 4) begin
      if (res_gate != 9'(4 * results))
        fail($sformatf("result of gate %0d where gate %0d was due", res_gate, 4 * results));
      else if (res_data !== quiescent(beam_word[4 * results]))
        fail($sformatf("gate %0d of a pulse that took ADAPT_EN 0 gave %h, not its quiescent beam %h",
                       res_gate, res_data, quiescent(beam_word[4 * results])));
      results <= results + 1;
    end
    if (!credits_held && credits_owed + int'(res_valid) > 0) begin
      res_credit <= 1'b1;
      credits_owed <= credits_owed + int'(res_valid) - 1;
    end else begin
      credits_owed <= credits_owed + int'(res_valid);
    end
  end

  int timing_file;

  initial begin
    done = 1'b0;
    errors = 0;
    first_error = "";
    wait (run && rst_n);
    repeat (4) @(posedge lane_clk);

    // A pulse that takes ADAPT_EN 0, whose results the lane may not send
    // beyond its four credits
    for (int gate = 0; gate < PULSE_GATES; gate++)
      send_snapshot(1'b0, gate);

    // The next pulse takes ADAPT_EN 1 and DIAG_LOAD 3 with its gate 17, as
    // the top drives the pins, while the lane still holds gates of the first
    for (int gate = 0; gate < NEXT_GATES; gate++) begin
      if (gate == TAKE_GATE) begin
        cfg_adapt_en <= 1'b1;
        cfg_diag_load <= 4'd3;
      end
      send_snapshot(1'b1, gate);
    end
    if (results > 4)
      fail($sformatf("the lane sent %0d results on four credits", results));

    // Credits back for the results sent and for every later one
    credits_held = 1'b0;
    fork
      wait (results == PULSE_GATES / 4);
      begin
        repeat (RESULT_TIMEOUT) @(posedge lane_clk);
        fail($sformatf("%0d of %0d results of the first pulse after %0d cycles", results, PULSE_GATES / 4,
                       RESULT_TIMEOUT));
      end
    join_any
    disable fork;
    $display("lane hold: %0d results of the first pulse checked", results);

    // Timing phases: one adapting pulse, cold, first with prompt scalar
    // responses and then, after a reset, with late ones, under which a step
    // result often meets a request still waiting for its response.
    // An entry the file does not reach stays all ones, which the generator
    // never writes.
    timing_file = $fopen(TIMING_DATA, "r");
    if (timing_file == 0)
      fail($sformatf("missing %s", TIMING_DATA));
    else
      $fclose(timing_file);
    foreach (timing_data[index])
      timing_data[index] = '1;
    $readmemh(TIMING_DATA, timing_data);
    foreach (timing_data[index])
      if (timing_data[index] === '1 || $isunknown(timing_data[index])) begin
        fail($sformatf("%s ends before entry %0d", TIMING_DATA, index));
        break;
      end
    for (late_phase = 0; late_phase < 2; late_phase++) begin
      @(negedge lane_clk);
      rst_n = 1'b0;
      step_queue.delete();
      repeat (8) @(posedge lane_clk);
      @(negedge lane_clk);
      rst_n = 1'b1;
      timing_phase = 1'b1;
      timing_results = 0;
      step_delay = late_phase ? LATE_STEP_DELAY : STEP_DELAY;
      cfg_adapt_en <= 1'b1;
      cfg_warm_en <= 1'b0;
      cfg_diag_load <= 4'd3;
      repeat (4) @(posedge lane_clk);
      for (int gate = 0; gate < TIMING_GATES; gate++)
        send_snapshot(1'b1, gate, 1'b1);
      // The first snapshot of another pulse ends this one, so that its last
      // gates find their training sets complete.
      send_snapshot(1'b1, 0, 1'b1);
      fork
        wait (timing_results == TIMING_GATES / 4);
        begin
          repeat (RESULT_TIMEOUT) @(posedge lane_clk);
          fail($sformatf("timing phase %0d: %0d of %0d results after %0d cycles", late_phase, timing_results,
                         TIMING_GATES / 4, RESULT_TIMEOUT));
        end
      join_any
      disable fork;
    end
    $display("lane hold: %0d results matched the model under prompt and late scalar responses", timing_results);
    done = 1'b1;
  end

endmodule

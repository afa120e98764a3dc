// Snapshot ingress at the west pins.
// Beats are registered at the pins and written into one of two snapshot
// buffers, which the steering unit reads channel by channel. We number the
// gates of each pulse, apply the strobe rules, and pace the source with a
// credit of up to two snapshots and a limit on snapshots in flight.
module ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         pulse_strobe,
  output logic         in_ready,
  input  logic         sample_emitted,
  output logic         snapshot_valid,
  output logic [255:0] snapshot_data,
  output logic         snapshot_start,
  input  logic         snapshot_release,
  output logic         beat_dropped,
  output logic         gate_overflow,
  output logic         pulse_end,
  output logic [8:0]   pulse_last_gate,
  output logic         control_take
);

  localparam int SNAPSHOT_INTERVAL = 120;
  localparam int CREDIT_LIMIT = 2;
  localparam int FLIGHT_LIMIT = 32;
  localparam int PULSE_GATES = 512;
  localparam int TAKE_GATE = 17;

  // A lane keeps a pulse's CONTROL only from the copy that is newest when
  // it starts its first gate of the pulse, gate 3 at the latest. That copy
  // is the pulse's own only while its gates 3 to 17 and the first 18 of
  // the next pulse cannot all be in flight at once.
  generate
    if (FLIGHT_LIMIT >= (TAKE_GATE - 2) + (TAKE_GATE + 1)) begin : flight_limit_too_high
      ingress_flight_limit_breaks_the_control_copy u_stop ();
    end
  endgenerate

  logic         valid_pin;
  logic         strobe_pin;
  logic         ready_pin;
  logic         phase_pin;
  logic [127:0] data_pin;

  logic expect_beat1;
  logic transfer_now;
  logic expect_beat1_next;
  logic accept_snapshot;

  logic transfer_seen;
  logic beat0_seen;
  logic beat1_seen;

  logic signed [2:0] credits;
  logic [6:0] credit_timer;
  logic       credit_tick;
  logic [5:0] in_flight;

  logic       started;
  logic       half_pending;
  logic [9:0] gate_count;
  logic [8:0] newest_gate;
  logic       keep;
  logic       discard;
  logic       strobe_drop;

  logic       write_select;
  logic       read_select;
  logic [1:0] buffer_full;
  logic       tag_start [2];

  logic [3:0]   beat_enable;
  logic [3:0]   beat_clk;
  logic         pin_clk;

  // Pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pin <= 1'b0;
      strobe_pin <= 1'b0;
      ready_pin <= 1'b0;
      phase_pin <= 1'b0;
    end else begin
      valid_pin <= in_valid;
      strobe_pin <= pulse_strobe;
      ready_pin <= in_ready;
      phase_pin <= expect_beat1;
    end
  end

  // The data pins load only with a transfer, the only beats the snapshot
  // buffers take a cycle later.
  clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (transfer_now),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    data_pin <= in_data;
  end

  // Ready and beat phase
  // These two registers take in_valid and pulse_strobe straight from the
  // pins through two levels of logic. A ready derived from the pin
  // registers would be a cycle late, and could then neither hold high for
  // a pending beat 1 nor keep the source from starting a snapshot without
  // credit.
  assign transfer_now = in_valid & in_ready;
  assign expect_beat1_next = transfer_now ? (pulse_strobe | ~expect_beat1) : (expect_beat1 & ~pulse_strobe);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_beat1 <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      expect_beat1 <= expect_beat1_next;
      in_ready <= expect_beat1_next | accept_snapshot;
    end
  end

  // Beats seen a cycle after the pins
  assign transfer_seen = valid_pin & ready_pin;
  assign beat0_seen = transfer_seen & (strobe_pin | ~phase_pin);
  assign beat1_seen = transfer_seen & ~strobe_pin & phase_pin;

  // Snapshot credit
  // The timer runs only while a credit is missing, so any window of t
  // cycles holds at most 2 + t/120 snapshots. The credit can fall to -1
  // when a strobe takes a beat 0 in the cycle held open for a pending
  // beat 1, and the timer then pays the debt back first.
  assign credit_tick = (credit_timer == 7'(SNAPSHOT_INTERVAL - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 3'(CREDIT_LIMIT);
      credit_timer <= 7'd0;
    end else begin
      credits <= credits + 3'(credit_tick) - 3'(beat0_seen);
      if (credits == 3'(CREDIT_LIMIT) || credit_tick) begin
        credit_timer <= 7'd0;
      end else begin
        credit_timer <= credit_timer + 7'd1;
      end
    end
  end

  // Snapshots in flight
  // A snapshot counts from its beat 0 until its sample leaves or it is
  // discarded.
  logic flight_clk;

  clock_gate u_flight_gate (
    .clk         (clk),
    .enable      (beat0_seen || sample_emitted || discard || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (flight_clk)
  );

  always_ff @(posedge flight_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 6'd0;
    end else begin
      in_flight <= in_flight + 6'(beat0_seen) - 6'(sample_emitted) - 6'(discard);
    end
  end

  assign accept_snapshot = (credits > $signed({2'b00, beat0_seen})) && (in_flight + 6'(beat0_seen) < 6'(FLIGHT_LIMIT));

  // Pulse and gate numbering
  assign strobe_drop = strobe_pin & half_pending;
  assign keep = beat1_seen & started & ~gate_count[9];
  assign discard = strobe_drop | (beat1_seen & ~keep);

  // Numbering changes only on a beat or the strobe.
  logic numbering_clk;

  clock_gate u_numbering_gate (
    .clk         (clk),
    .enable      (strobe_pin || beat0_seen || beat1_seen || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (numbering_clk)
  );

  always_ff @(posedge numbering_clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      half_pending <= 1'b0;
      gate_count <= 10'd0;
      newest_gate <= 9'd0;
      write_select <= 1'b0;
    end else begin
      if (strobe_pin) begin
        started <= 1'b1;
      end
      if (beat0_seen) begin
        half_pending <= 1'b1;
      end else if (beat1_seen || strobe_pin) begin
        half_pending <= 1'b0;
      end
      if (strobe_pin) begin
        gate_count <= 10'd0;
      end else if (keep) begin
        gate_count <= gate_count + 10'd1;
      end
      if (keep) begin
        newest_gate <= gate_count[8:0];
        write_select <= ~write_select;
      end
    end
  end

  // Status events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_dropped <= 1'b0;
      gate_overflow <= 1'b0;
      pulse_end <= 1'b0;
      control_take <= 1'b0;
    end else begin
      beat_dropped <= strobe_drop & started;
      gate_overflow <= beat1_seen & started & gate_count[9];
      pulse_end <= (strobe_pin && gate_count != 10'd0) || (keep && gate_count == 10'(PULSE_GATES - 1));
      control_take <= keep && gate_count == 10'(TAKE_GATE);
    end
  end

  // The last gate rests at 511 between strobes, so it is loaded only on a
  // strobe or while it still differs from 511.
  logic last_gate_clk;

  clock_gate u_last_gate_gate (
    .clk         (clk),
    .enable      (strobe_pin || pulse_last_gate != 9'(PULSE_GATES - 1) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (last_gate_clk)
  );

  always_ff @(posedge last_gate_clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_last_gate <= 9'd0;
    end else begin
      pulse_last_gate <= strobe_pin ? newest_gate : 9'(PULSE_GATES - 1);
    end
  end

  // Snapshot buffers
  assign beat_enable[0] = beat0_seen & ~write_select;
  assign beat_enable[1] = beat1_seen & ~write_select;
  assign beat_enable[2] = beat0_seen & write_select;
  assign beat_enable[3] = beat1_seen & write_select;

  for (genvar half = 0; half < 4; half++) begin : g_beat
    clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (beat_enable[half]),
      .test_enable (scan_en),
      .gated_clk   (beat_clk[half])
    );

    // One register per half, so that no tool takes the four for a memory
    logic [127:0] beat_word;

    always_ff @(posedge beat_clk[half]) begin
      beat_word <= data_pin;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= 2'b00;
      read_select <= 1'b0;
    end else begin
      if (keep) begin
        buffer_full[write_select] <= 1'b1;
      end
      if (snapshot_release) begin
        buffer_full[read_select] <= 1'b0;
        read_select <= ~read_select;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (keep) begin
      tag_start[write_select] <= (gate_count == 10'd0);
    end
  end

  assign snapshot_valid = buffer_full[read_select];
  assign snapshot_data = read_select ? {g_beat[3].beat_word, g_beat[2].beat_word} : {g_beat[1].beat_word, g_beat[0].beat_word};
  assign snapshot_start = tag_start[read_select];

  // Pacing leaves a free buffer for every snapshot
  assert property (@(posedge clk) disable iff (!rst_n) in_flight <= 6'(FLIGHT_LIMIT));
  assert property (@(posedge clk) disable iff (!rst_n) beat0_seen |-> !buffer_full[write_select]);
  assert property (@(posedge clk) disable iff (!rst_n) beat0_seen |-> (credits > 3'sd0 || strobe_drop));
  assert property (@(posedge clk) disable iff (!rst_n) beat1_seen |-> half_pending);

endmodule

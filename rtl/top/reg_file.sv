// Control and status registers in the clk domain.
// An access from the register port is served in one cycle, and the read
// value is held for the port to pick up. Shadow coefficients are copied
// into the pending bank by a COMMIT write, and the pending bank becomes
// active at the next pulse start.
module reg_file (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         access,
  input  logic         access_we,
  input  logic [9:0]   access_index,
  input  logic [31:0]  access_wdata,
  output logic [31:0]  read_data,
  input  logic         pulse_start,
  output logic         commit_pending,
  output logic [255:0] coef_active,
  input  logic         beat_dropped,
  input  logic         gate_overflow,
  input  logic         pulse_end,
  input  logic [8:0]   pulse_last_gate,
  input  logic [3:0]   stat_sat,
  input  logic         control_take,
  output logic         cfg_adapt_en,
  output logic         cfg_warm_en,
  output logic [3:0]   cfg_diag_load
);

  localparam logic [31:0] BLOCK_ID = 32'h5747_5343;
  localparam logic [31:0] UNITY = 32'h4000_0000;

  localparam logic [9:0] INDEX_ID = 10'h000;
  localparam logic [9:0] INDEX_CONTROL = 10'h001;
  localparam logic [9:0] INDEX_COMMIT = 10'h002;
  localparam logic [9:0] INDEX_STATUS = 10'h003;
  localparam logic [9:0] INDEX_PULSE_COUNT = 10'h004;
  localparam logic [9:0] INDEX_LAST_GATE = 10'h005;
  localparam logic [9:0] INDEX_SHADOW = 10'h010;
  localparam logic [9:0] INDEX_ACTIVE = 10'h020;

  logic [31:0] shadow [8];
  logic [31:0] pending [8];
  logic [31:0] active [8];
  logic        beat_dropped_flag;
  logic        gate_overflow_flag;
  logic        saturated_flag;
  logic [3:0]  saturation_seen;
  logic [15:0] pulse_count;
  logic [8:0]  last_gate;
  logic        control_adapt_en;
  logic        control_warm_en;
  logic [3:0]  control_diag_load;

  logic        write;
  logic        commit_write;
  logic [2:0]  coef_index;
  logic [31:0] read_value;
  logic [2:0]  status_clear;
  logic        shadow_write;
  logic        activate;
  logic        pending_clk;
  logic        active_clk;
  logic        count_clk;
  logic        last_gate_clk;
  logic        read_clk;
  logic        taken_clk;

  assign write = access & access_we;
  assign commit_write = write && access_index == INDEX_COMMIT;
  assign shadow_write = write && access_index[9:3] == INDEX_SHADOW[9:3];
  assign activate = pulse_start && commit_pending;
  assign coef_index = access_index[2:0];
  assign status_clear = (write && access_index == INDEX_STATUS) ? access_wdata[2:0] : 3'b000;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_adapt_en <= 1'b1;
      control_warm_en <= 1'b1;
      control_diag_load <= 4'd0;
    end else if (write && access_index == INDEX_CONTROL) begin
      control_adapt_en <= access_wdata[0];
      control_warm_en <= access_wdata[1];
      control_diag_load <= access_wdata[7:4];
    end
  end

  // CONTROL as the newest pulse took it
  // A pulse takes CONTROL with its gate 17, and every gate of the pulse
  // uses that copy. A write in the same cycle reaches the next pulse.
  clock_gate u_taken_gate (
    .clk         (clk),
    .enable      (control_take),
    .test_enable (scan_en),
    .gated_clk   (taken_clk)
  );

  always_ff @(posedge taken_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_adapt_en <= 1'b1;
      cfg_warm_en <= 1'b1;
      cfg_diag_load <= 4'd0;
    end else begin
      cfg_adapt_en <= control_adapt_en;
      cfg_warm_en <= control_warm_en;
      cfg_diag_load <= control_diag_load;
    end
  end

  // Coefficient banks
  // Each shadow word, the pending bank and the active bank load behind a
  // clock gate of their own. The asynchronous reset to unity stays. Each
  // shadow word is declared in its own block, so that no tool takes the
  // words for a memory.
  for (genvar channel = 0; channel < 8; channel++) begin : g_shadow
    logic        shadow_clk;
    logic [31:0] word;

    clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (shadow_write && coef_index == 3'(channel)),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= UNITY;
      end else begin
        word <= access_wdata;
      end
    end

    assign shadow[channel] = word;
  end

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (commit_write),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int channel = 0; channel < 8; channel++) begin
        pending[channel] <= UNITY;
      end
    end else begin
      for (int channel = 0; channel < 8; channel++) begin
        pending[channel] <= shadow[channel];
      end
    end
  end

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (activate),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int channel = 0; channel < 8; channel++) begin
        active[channel] <= UNITY;
      end
    end else begin
      for (int channel = 0; channel < 8; channel++) begin
        active[channel] <= pending[channel];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else if (commit_write) begin
      commit_pending <= 1'b1;
    end else if (pulse_start) begin
      commit_pending <= 1'b0;
    end
  end

  for (genvar channel = 0; channel < 8; channel++) begin : g_active
    assign coef_active[32 * channel +: 32] = active[channel];
  end

  // STATUS, set wins over clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturation_seen <= 4'b0000;
      beat_dropped_flag <= 1'b0;
      gate_overflow_flag <= 1'b0;
      saturated_flag <= 1'b0;
    end else begin
      saturation_seen <= stat_sat;
      beat_dropped_flag <= beat_dropped | (beat_dropped_flag & ~status_clear[0]);
      gate_overflow_flag <= gate_overflow | (gate_overflow_flag & ~status_clear[1]);
      saturated_flag <= (|saturation_seen) | (saturated_flag & ~status_clear[2]);
    end
  end

  // Pulse counters
  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (pulse_start),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_count <= 16'd0;
    end else begin
      pulse_count <= pulse_count + 16'd1;
    end
  end

  clock_gate u_last_gate_gate (
    .clk         (clk),
    .enable      (pulse_end),
    .test_enable (scan_en),
    .gated_clk   (last_gate_clk)
  );

  always_ff @(posedge last_gate_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_gate <= 9'd511;
    end else begin
      last_gate <= pulse_last_gate;
    end
  end

  // Read
  always_comb begin
    read_value = 32'd0;
    case (access_index)
      INDEX_ID: read_value = BLOCK_ID;
      INDEX_CONTROL: read_value = {24'd0, control_diag_load, 2'b00, control_warm_en, control_adapt_en};
      INDEX_COMMIT: read_value = {31'd0, commit_pending};
      INDEX_STATUS: read_value = {29'd0, saturated_flag, gate_overflow_flag, beat_dropped_flag};
      INDEX_PULSE_COUNT: read_value = {16'd0, pulse_count};
      INDEX_LAST_GATE: read_value = {23'd0, last_gate};
      default: read_value = 32'd0;
    endcase
    if (access_index[9:3] == INDEX_SHADOW[9:3]) begin
      read_value = shadow[coef_index];
    end
    if (access_index[9:3] == INDEX_ACTIVE[9:3]) begin
      read_value = active[coef_index];
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule

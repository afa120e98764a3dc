// Ring of the 64 latest blocked snapshots, with pulse-start flags per ring slot
module snap_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // snapshot words from the pin registers
  input  logic        snap_valid,
  input  logic [1:0]  snap_word,
  input  logic        snap_start,
  input  logic        snap_new_dir,
  input  logic [63:0] snap_data,

  // reads for the sample, ahead of the MAC pass
  input  logic        sample_request,
  input  logic [7:0]  sample_address,
  output logic        sample_grant,

  input  logic        pass_request,
  input  logic [7:0]  pass_address,
  output logic        pass_grant,

  output logic [63:0] read_data,

  // arrivals
  output logic [6:0]  arrival_count,
  output logic [63:0] first_flags,
  output logic [63:0] new_dir_flags
);

  logic [5:0] write_slot;
  logic       read_enable;
  logic [7:0] address;

  assign write_slot = arrival_count[5:0];

  // Snapshot writes win, a read simply waits a cycle.
  assign sample_grant = sample_request & ~snap_valid;
  assign pass_grant = pass_request & ~snap_valid & ~sample_request;
  assign read_enable = sample_grant | pass_grant;

  always_comb begin
    if (snap_valid) begin
      address = {write_slot, snap_word};
    end else if (sample_request) begin
      address = sample_address;
    end else begin
      address = pass_address;
    end
  end

  sram_256x64 u_sram (
    .clk          (clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .write_enable (snap_valid),
    .address      (address),
    .write_data   (snap_data),
    .read_data    (read_data)
  );

  // arrival count
  logic arrival_clk;

  clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      ((snap_valid && snap_word == 2'd3) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_count <= '0;
    end else begin
      arrival_count <= arrival_count + 7'd1;
    end
  end

  // Pulse flags, written by the first word of each snapshot, eight ring slots to a clock gate
  for (genvar k = 0; k < 8; k++) begin : flag_group
    logic       group_clk;
    logic [7:0] first_group;
    logic [7:0] new_dir_group;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((snap_valid && snap_word == 2'd0 && write_slot[5:3] == 3'(k)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        first_group <= '0;
        new_dir_group <= '0;
      end else begin
        first_group[write_slot[2:0]] <= snap_start;
        new_dir_group[write_slot[2:0]] <= snap_start & snap_new_dir;
      end
    end

    assign first_flags[8 * k +: 8] = first_group;
    assign new_dir_flags[8 * k +: 8] = new_dir_group;
  end

endmodule

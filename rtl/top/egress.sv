// Gate-ordered merge of the lane results at the east pins.
// Each lane writes its results into its own four-entry buffer, and a
// credit goes back to the lane whenever an entry leaves. We expect gate e
// next, which can only come from lane e mod 4, and return to gate 0 after
// a result marked last. Since a lane sends only its own gates, an entry
// keeps gate bits 8 to 2, and the gate sent out is the expected one.
module egress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       res_valid,
  input  logic [3:0][8:0]  res_gate,
  input  logic [3:0]       res_last,
  input  logic [3:0][63:0] res_data,
  output logic [3:0]       res_credit,
  output logic             out_valid,
  output logic [63:0]      out_data,
  output logic [8:0]       out_gate
);

  logic [8:2]  entry_gate [4][4];
  logic        entry_last [4][4];
  logic [63:0] entry_data [4][4];
  logic [1:0]  write_pointer [4];
  logic [1:0]  read_pointer [4];
  logic [2:0]  fill [4];

  logic [8:0]  expected;
  logic [1:0]  lane;
  logic [1:0]  head;
  logic        take;
  logic        out_clk;

  // Result buffers, one clock gate per entry
  // Each entry's registers are declared in its own block, so that no tool
  // takes the entries for a memory.
  for (genvar source = 0; source < 4; source++) begin : g_source
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      logic        entry_clk;
      logic [8:2]  gate;
      logic        last;
      logic [63:0] data;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (res_valid[source] && write_pointer[source] == 2'(slot)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        gate <= res_gate[source][8:2];
        last <= res_last[source];
        data <= res_data[source];
      end

      assign entry_gate[source][slot] = gate;
      assign entry_last[source][slot] = last;
      assign entry_data[source][slot] = data;
    end
  end

  // Queue state changes only on a result or a take.
  logic queue_clk;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      ((|res_valid) || take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int source = 0; source < 4; source++) begin
        write_pointer[source] <= 2'd0;
        read_pointer[source] <= 2'd0;
        fill[source] <= 3'd0;
      end
    end else begin
      for (int source = 0; source < 4; source++) begin
        if (res_valid[source]) begin
          write_pointer[source] <= write_pointer[source] + 2'd1;
        end
        if (take && lane == 2'(source)) begin
          read_pointer[source] <= read_pointer[source] + 2'd1;
        end
        fill[source] <= fill[source] + 3'(res_valid[source]) - 3'(take && lane == 2'(source));
      end
    end
  end

  // Merge
  assign lane = expected[1:0];
  assign head = read_pointer[lane];
  assign take = (fill[lane] != 3'd0) && (entry_gate[lane][head] == expected[8:2]);

  logic expected_clk;

  clock_gate u_expected_gate (
    .clk         (clk),
    .enable      (take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (expected_clk)
  );

  always_ff @(posedge expected_clk or negedge rst_n) begin
    if (!rst_n) begin
      expected <= 9'd0;
    end else begin
      expected <= entry_last[lane][head] ? 9'd0 : expected + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      res_credit <= 4'b0000;
    end else begin
      out_valid <= take;
      for (int source = 0; source < 4; source++) begin
        res_credit[source] <= take && lane == 2'(source);
      end
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= entry_data[lane][head];
    out_gate <= expected;
  end

  // A lane never sends more than its credits
  assert property (@(posedge clk) disable iff (!rst_n) res_valid[0] |-> fill[0] != 3'd4);
  assert property (@(posedge clk) disable iff (!rst_n) res_valid[1] |-> fill[1] != 3'd4);
  assert property (@(posedge clk) disable iff (!rst_n) res_valid[2] |-> fill[2] != 3'd4);
  assert property (@(posedge clk) disable iff (!rst_n) res_valid[3] |-> fill[3] != 3'd4);

  // A lane sends only gates of its own number mod 4
  assert property (@(posedge clk) disable iff (!rst_n) res_valid[0] |-> res_gate[0][1:0] == 2'd0);
  assert property (@(posedge clk) disable iff (!rst_n) res_valid[1] |-> res_gate[1][1:0] == 2'd1);
  assert property (@(posedge clk) disable iff (!rst_n) res_valid[2] |-> res_gate[2][1:0] == 2'd2);
  assert property (@(posedge clk) disable iff (!rst_n) res_valid[3] |-> res_gate[3][1:0] == 2'd3);

endmodule

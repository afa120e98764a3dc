// Reset synchronizers and the registered lane resets
module reset_control (
  input  logic       clk,
  input  logic       reg_clk,
  input  logic       rst_n,
  input  logic       reg_rst_n,
  input  logic       test_mode,
  output logic       core_rst_n,
  output logic       port_rst_n,
  output logic [3:0] lane_rst_n
);

  logic core_reset_sync_n;
  logic port_reset_sync_n;
  logic [3:0] lane_reset_n;

  sync_cell u_core_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (1'b1),
    .data_out (core_reset_sync_n)
  );

  sync_cell u_port_reset_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .data_in  (1'b1),
    .data_out (port_reset_sync_n)
  );

  assign core_rst_n = test_mode ? rst_n : core_reset_sync_n;
  assign port_rst_n = test_mode ? reg_rst_n : port_reset_sync_n;

  // One copy per lane, released together one cycle after the core. These
  // stay out of the scan chains, because a chain bit here would reset a
  // whole lane in the middle of a shift.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_reset_n <= 4'b0000;
    end else begin
      lane_reset_n <= 4'b1111;
    end
  end

  assign lane_rst_n = test_mode ? {4{rst_n}} : lane_reset_n;

endmodule

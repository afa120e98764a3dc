// 512 x 64 single-port SRAM, read data registered in the wrapper two cycles after the read
module sram_512x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] array_data;

  // The array is kept idle while scan shifts, whatever the logic drives.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_array (
    .A_CLK       (clk),
    .A_MEN       ((read_enable | write_enable) & ~test_mode),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (array_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // The array's access time at the slow corner (6.42 to 6.73 ns) leaves no room for a register in one
  // 144 MHz cycle, so the register takes the data at the second edge after the read, and the user must
  // leave the array idle in the cycle after a read. The constraints give this path two cycles.
  logic read_issued;
  logic read_done;
  logic read_clk;

  always_ff @(posedge clk) begin
    read_issued <= read_enable & ~test_mode;
    read_done <= read_issued;
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= array_data;
  end

endmodule

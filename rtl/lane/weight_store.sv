// Stored weights of the lane's 128 gates, four words each
module weight_store (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [6:0]  index,
  input  logic [1:0]  word,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  sram_512x64 u_sram (
    .clk          (clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .write_enable (write_enable),
    .address      ({index, word}),
    .write_data   (write_data),
    .read_data    (read_data)
  );

endmodule

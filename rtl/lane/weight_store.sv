// Stored weights of the lane's 128 gates, with the direction epoch of each
module weight_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // weight words
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [6:0]  index,
  input  logic [1:0]  word,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,

  // flags of one gate
  output logic        stored_epoch,
  input  logic        flag_write,
  input  logic        flag_epoch
);

  logic [127:0] epoch_flags;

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

  assign stored_epoch = epoch_flags[index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_flags <= '0;
    end else begin
      for (int j = 0; j < 128; j++) begin
        if (flag_write && index == 7'(j)) begin
          epoch_flags[j] <= flag_epoch;
        end
      end
    end
  end

endmodule

// Stored weights of the lane's 128 gates, with a valid flag and direction epoch each
module weight_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [1:0]  lane_id,

  // weight words
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [6:0]  index,
  input  logic [1:0]  word,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,

  // flags of one gate
  output logic        stored_valid,
  output logic        stored_epoch,
  input  logic        flag_write,
  input  logic        flag_valid,
  input  logic        flag_epoch,

  // end of a pulse reported with the next pulse start
  input  logic        pulse_end,
  input  logic [8:0]  pulse_last
);

  logic [127:0] valid_flags;
  logic [127:0] epoch_flags;
  logic [7:0]   first_cleared;
  logic [127:0] clear_mask;

  sram_512x64 u_sram (
    .clk          (clk),
    .test_mode    (test_mode),
    .read_enable  (read_enable),
    .write_enable (write_enable),
    .address      ({index, word}),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  assign stored_valid = valid_flags[index];
  assign stored_epoch = epoch_flags[index];

  // Gate 4j + lane_id lies above the last gate from index j = first_cleared on.
  always_comb begin
    if (pulse_last < {7'd0, lane_id}) begin
      first_cleared = 8'd0;
    end else begin
      first_cleared = 8'((pulse_last - {7'd0, lane_id}) >> 2) + 8'd1;
    end
    clear_mask = pulse_end ? ({128{1'b1}} << first_cleared) : '0;
  end

  // A clear in the same cycle as a flag write wins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_flags <= '0;
      epoch_flags <= '0;
    end else begin
      for (int j = 0; j < 128; j++) begin
        if (clear_mask[j]) begin
          valid_flags[j] <= 1'b0;
        end else if (flag_write && index == 7'(j)) begin
          valid_flags[j] <= flag_valid;
          epoch_flags[j] <= flag_epoch;
        end
      end
    end
  end

endmodule

// Register port handshake and its crossing between reg_clk and clk.
// The request level, held address and data cross into clk, where the
// register file serves the access in one cycle and raises done. Done
// crosses back and raises reg_ack with the read data. The core reset clears
// only the clk side, so reg_ack changes only on reg_clk.
module reg_port (
  input  logic        reg_clk,
  input  logic        port_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        access,
  output logic        access_we,
  output logic [9:0]  access_index,
  output logic [31:0] access_wdata,
  input  logic [31:0] read_data
);

  logic request_pin;
  logic request_start;
  logic request_level;
  logic done_seen;
  logic request_seen;
  logic done;
  logic answer;
  logic request_clk;
  logic answer_clk;

  // Request side on reg_clk
  // A new request waits until done from the previous one has fallen.
  assign request_start = request_pin & ~request_level & ~reg_ack & ~done_seen;
  assign answer = request_level & done_seen;

  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      request_pin <= 1'b0;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request_pin <= reg_req;
      if (answer) begin
        request_level <= 1'b0;
      end else if (request_start) begin
        request_level <= 1'b1;
      end
      if (answer) begin
        reg_ack <= 1'b1;
      end else if (!request_pin) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Held from the start of a request to the start of the next
  // These load only at a start, not whenever the level is low, because the
  // clk side may still serve a request for two cycles after reg_rst_n has
  // cleared the level.
  clock_gate u_request_gate (
    .clk         (reg_clk),
    .enable      (request_start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    access_we <= reg_we;
    access_index <= reg_addr[11:2];
    access_wdata <= reg_wdata;
  end

  clock_gate u_answer_gate (
    .clk         (reg_clk),
    .enable      (answer),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    reg_rdata <= read_data;
  end

  sync_cell u_done_sync (
    .clk      (reg_clk),
    .rst_n    (port_rst_n),
    .data_in  (done),
    .data_out (done_seen)
  );

  // Service side on clk
  sync_cell u_request_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (request_level),
    .data_out (request_seen)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      done <= 1'b0;
    end else begin
      done <= request_seen;
    end
  end

  assign access = request_seen & ~done;

endmodule

// Scalar request port check, bound into every lane

`timescale 1ns/1ps

module scalar_port_check (
  input logic       clk,
  input logic       rst_n,
  input logic       sreq_valid,
  input logic       sreq_kind,
  input logic [1:0] sreq_slot,
  input logic       srsp_valid
);

  // The bound-bench rule looks for this line from every lane.
  initial $display("bound %m");

  // Request sent and not yet answered
  logic outstanding;
  int   requests = 0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
    end else if (sreq_valid) begin
      outstanding <= 1'b1;
      requests <= requests + 1;
    end else if (srsp_valid) begin
      outstanding <= 1'b0;
    end
  end

  // The top takes a request in every cycle of sreq_valid, so a longer pulse is a second request.
  one_cycle_request: assert property (@(posedge clk) disable iff (!rst_n) sreq_valid |=> !sreq_valid)
    else $error("scalar request of slot %0d, kind %0d held for a second cycle", $past(sreq_slot), $past(sreq_kind));

  one_request_outstanding: assert property (@(posedge clk) disable iff (!rst_n) sreq_valid |-> !outstanding)
    else $error("scalar request of slot %0d, kind %0d sent before the previous one was answered", sreq_slot, sreq_kind);

  final $display("scalar port check: %0d requests checked in %m", requests);

endmodule

bind gsc_lane scalar_port_check u_scalar_port_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .sreq_valid (sreq_valid),
  .sreq_kind  (sreq_kind),
  .sreq_slot  (sreq_slot),
  .srsp_valid (srsp_valid)
);

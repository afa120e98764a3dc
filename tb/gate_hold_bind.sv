// Clock-gate enables of release 3.1, checked as hold conditions on ungated RTL

`timescale 1ns/1ps

// A register block must keep its value at every edge where its gate enable
// is low. The gates are open in reset and in shift, so neither is checked.
module gate_hold_check #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic             test_enable,
  input logic             enable,
  input logic [WIDTH-1:0] state
);

  initial $display("bound %m");

  int checked = 0;

  always_ff @(posedge clk)
    if (rst_n && !test_enable && !enable)
      checked <= checked + 1;

  held_while_idle: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
    !enable |=> state === $past(state))
    else $error("%m: state changed from %h to %h with its gate enable low", $past(state), $sampled(state));

  final $display("gate hold check: %0d idle edges checked in %m", checked);

endmodule

// The b operands of the second MAC's multiplier take s12 at the first advance
// after s12 loads and must hold at every other edge. The check starts at the
// first load of s12, since before it both s12 and the operands are unknown.
module s12_operand_check (
  input logic        clk,
  input logic        rst_n,
  input logic        test_enable,
  input logic        advance,
  input logic        s12_load,
  input logic [36:0] operands
);

  initial $display("bound %m");

  logic s12_seen = 1'b0;
  logic fresh;
  int   checked = 0;
  int   advances = 0;

  always_ff @(posedge clk)
    if (s12_load)
      s12_seen <= 1'b1;

  // Same flag as the gate's own, which the pipeline clock updates only at an advance
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      fresh <= 1'b0;
    else if (advance)
      fresh <= s12_load;

  logic enable;

  assign enable = (advance && fresh) || !rst_n;

  always_ff @(posedge clk)
    if (s12_seen && !test_enable && !enable) begin
      checked <= checked + 1;
      advances <= advances + int'(advance);
    end

  // Not disabled in reset, where the 3.1 gate stays closed.
  held_between_loads: assert property (@(posedge clk) disable iff (!s12_seen || test_enable)
    !enable |=> operands === $past(operands))
    else $error("%m: s12 operands changed from %h to %h away from the advance after an s12 load",
                $past(operands), $sampled(operands));

  final $display("gate hold check: %0d idle edges checked, %0d of them advances, in %m", checked, advances);

endmodule

// The lane's snapshot data and response pin registers are read only under
// their own registered valid.
module pin_read_check (
  input logic       clk,
  input logic       rst_n,
  input logic       snap_valid,
  input logic       snap_write,
  input logic       srsp_valid,
  input logic [3:0] response_load
);

  initial $display("bound %m");

  int snap_checked = 0;
  int srsp_checked = 0;

  always_ff @(posedge clk)
    if (rst_n) begin
      snap_checked <= snap_checked + int'(!snap_valid);
      srsp_checked <= srsp_checked + int'(!srsp_valid);
    end

  snap_data_read_under_valid: assert property (@(posedge clk) disable iff (!rst_n)
    !snap_valid |-> !snap_write)
    else $error("%m: snapshot store written with snap_valid low");

  response_read_under_valid: assert property (@(posedge clk) disable iff (!rst_n)
    !srsp_valid |-> response_load == 4'b0000)
    else $error("%m: scalar response loaded into slots %b with srsp_valid low", $sampled(response_load));

  final $display("gate hold check: %0d snapshot and %0d response idle cycles checked in %m",
                 snap_checked, srsp_checked);

endmodule

// Lane

bind lane_sequencer gate_hold_check #(.WIDTH(38)) u_phase_hold (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_enable (scan_en),
  .enable      (start_gate | pass_dispatch | mac_finished | vector_dispatch | vec_done
                | issue_pending | request_load | srsp_valid
                | mac_start | vec_start | out_start | sreq_valid),
  .state       ({phase[0], phase[1], phase[2], phase[3],
                 iteration[0], iteration[1], iteration[2], iteration[3],
                 request_pending[0], request_pending[1], request_pending[2], request_pending[3],
                 head, count, outstanding, mac_start, vec_start, out_start, sreq_valid})
);

bind snap_store gate_hold_check #(.WIDTH(7)) u_arrival_hold (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_enable (scan_en),
  .enable      (snap_valid && snap_word == 2'd3),
  .state       (arrival_count)
);

bind mac_serial s12_operand_check u_s12_hold (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_enable (scan_en),
  .advance     (advance),
  .s12_load    (s_final && !s3_tag[4]),
  .operands    ({u_a.b_difference, u_a.b_sum_upper, u_a.b_real_q})
);

bind gsc_lane pin_read_check u_pin_read (
  .clk           (clk),
  .rst_n         (rst_n),
  .snap_valid    (snap_valid_q),
  .snap_write    (u_snap_store.u_sram.write_enable),
  .srsp_valid    (srsp_valid_q),
  .response_load ({u_lane_sequencer.slot_registers[3].response_load,
                   u_lane_sequencer.slot_registers[2].response_load,
                   u_lane_sequencer.slot_registers[1].response_load,
                   u_lane_sequencer.slot_registers[0].response_load})
);

// Top ingress

bind ingress gate_hold_check #(.WIDTH(22)) u_numbering_hold (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_enable (scan_en),
  .enable      (strobe_pin || beat0_seen || beat1_seen),
  .state       ({started, half_pending, gate_count, newest_gate, write_select})
);

bind ingress gate_hold_check #(.WIDTH(6)) u_flight_hold (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_enable (scan_en),
  .enable      (beat0_seen || sample_emitted || discard),
  .state       (in_flight)
);

bind ingress gate_hold_check #(.WIDTH(9)) u_last_gate_hold (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_enable (scan_en),
  .enable      (strobe_pin || pulse_last_gate != 9'd511),
  .state       (pulse_last_gate)
);

// Top egress

bind egress gate_hold_check #(.WIDTH(28)) u_queue_hold (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_enable (scan_en),
  .enable      ((|res_valid) || take),
  .state       ({write_pointer[0], write_pointer[1], write_pointer[2], write_pointer[3],
                 read_pointer[0], read_pointer[1], read_pointer[2], read_pointer[3],
                 fill[0], fill[1], fill[2], fill[3]})
);

bind egress gate_hold_check #(.WIDTH(9)) u_expected_hold (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_enable (scan_en),
  .enable      (take),
  .state       (expected)
);

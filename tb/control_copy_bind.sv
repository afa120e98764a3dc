// Per-pulse CONTROL check, bound into the top: every gate with a training set
// starts with the CONTROL value that its pulse took

`timescale 1ns/1ps

module control_copy_check (
  input logic             clk,
  input logic             rst_n,
  input logic             pulse_first,
  input logic             take,
  input logic [5:0]       control,
  input logic [3:0]       lane_start,
  input logic [3:0]       lane_pulse_done,
  input logic [3:0]       lane_training,
  input logic [3:0][5:0]  lane_control
);

  // The bound-bench rule looks for this line.
  initial $display("bound %m");

  // Pulses are numbered from the core reset in the order the ingress keeps
  // their gate 0, and each lane's walk passes them in the same order.
  int pulse;
  int lane_pulse [4];
  logic [5:0] taken [int];
  int checked = 0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse <= -1;
      lane_pulse <= '{default: 0};
      taken.delete();
    end else begin
      if (pulse_first)
        pulse <= pulse + 1;
      if (take)
        taken[pulse] <= control;
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_start[lane] && lane_training[lane]) begin
          checked <= checked + 1;
          if (!taken.exists(lane_pulse[lane]))
            $error("lane %0d started a gate of pulse %0d, which has taken no CONTROL", lane, lane_pulse[lane]);
          else if (lane_control[lane] !== taken[lane_pulse[lane]])
            $error("lane %0d started a gate of pulse %0d with CONTROL %h, where the pulse took %h",
                   lane, lane_pulse[lane], lane_control[lane], taken[lane_pulse[lane]]);
        end
        if (lane_pulse_done[lane])
          lane_pulse[lane] <= lane_pulse[lane] + 1;
      end
    end
  end

  final $display("control copy check: %0d gate starts checked", checked);

endmodule

bind wragby_gsc control_copy_check u_control_copy_check (
  .clk             (clk),
  .rst_n           (core_rst_n),
  .pulse_first     (u_ingress.keep && u_ingress.gate_count == 10'd0),
  .take            (u_reg_file.control_take),
  .control         ({u_reg_file.control_diag_load, u_reg_file.control_warm_en, u_reg_file.control_adapt_en}),
  .lane_start      ({u_lane3.u_lane_sequencer.start_gate, u_lane2.u_lane_sequencer.start_gate,
                     u_lane1.u_lane_sequencer.start_gate, u_lane0.u_lane_sequencer.start_gate}),
  .lane_pulse_done ({u_lane3.u_lane_sequencer.pulse_done, u_lane2.u_lane_sequencer.pulse_done,
                     u_lane1.u_lane_sequencer.pulse_done, u_lane0.u_lane_sequencer.pulse_done}),
  .lane_training   (~{u_lane3.u_lane_sequencer.no_training, u_lane2.u_lane_sequencer.no_training,
                      u_lane1.u_lane_sequencer.no_training, u_lane0.u_lane_sequencer.no_training}),
  .lane_control    ({{u_lane3.cfg_diag_load_q, u_lane3.cfg_warm_en_q, u_lane3.cfg_adapt_en_q},
                     {u_lane2.cfg_diag_load_q, u_lane2.cfg_warm_en_q, u_lane2.cfg_adapt_en_q},
                     {u_lane1.cfg_diag_load_q, u_lane1.cfg_warm_en_q, u_lane1.cfg_adapt_en_q},
                     {u_lane0.cfg_diag_load_q, u_lane0.cfg_warm_en_q, u_lane0.cfg_adapt_en_q}})
);

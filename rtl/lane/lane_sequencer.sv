// The sequencer walks the lane's gates in arrival order and starts each one in
// a free slot once its training set is complete, or once its pulse is known to
// have ended. Up to four gates are in flight. Each moves through load, passes,
// scalar requests and updates, and the oldest waiting gate gets the MAC array,
// the vector unit and the scalar request port first, so samples leave in gate
// order. Pulse boundaries are read from the pulse-start flags of the ring.
module lane_sequencer #(
  parameter int ITERATIONS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  lane_id,

  input  logic        cfg_adapt_en,
  input  logic        cfg_warm_en,
  input  logic [3:0]  cfg_diag_load,
  output logic        control_open,

  // arrivals
  input  logic [6:0]  arrival_count,
  input  logic [63:0] first_flags,
  input  logic [63:0] new_dir_flags,

  // MAC array
  output logic        mac_start,
  output logic [1:0]  mac_slot,
  output logic        mac_warm,
  output logic [5:0]  mac_ring,
  output logic [4:0]  mac_below,
  output logic [3:0]  mac_diag_load,
  input  logic        mac_busy,
  input  logic        mac_finished,
  input  logic [26:0] mac_inner_product,
  input  logic        mac_state_request,
  output logic        mac_state_grant,

  // vector unit
  output logic        vec_start,
  output logic [1:0]  vec_op,
  output logic [1:0]  vec_slot,
  output logic [6:0]  vec_gate_index,
  output logic [5:0]  vec_ring,
  output logic [11:0] vec_mantissa,
  output logic [5:0]  vec_exponent,
  output logic        vec_keep,
  input  logic        vec_busy,
  input  logic        vec_done,
  input  logic [26:0] vec_energy,

  // output unit
  output logic        out_start,
  output logic [8:0]  out_gate,
  output logic        out_last,
  input  logic        out_ready,

  // scalar unit
  output logic        sreq_valid,
  output logic        sreq_kind,
  output logic [1:0]  sreq_slot,
  output logic [26:0] sreq_num,
  output logic [26:0] sreq_den,
  input  logic        srsp_valid,
  input  logic        srsp_kind,
  input  logic [1:0]  srsp_slot,
  input  logic [11:0] srsp_mant,
  input  logic [5:0]  srsp_exp
);

  localparam logic [1:0] OP_LOAD = 2'd0;
  localparam logic [1:0] OP_UPDATE = 2'd1;
  localparam logic [1:0] OP_DIRECTION = 2'd2;
  localparam logic [1:0] OP_SAMPLE = 2'd3;

  typedef enum logic [3:0] {
    FREE,
    LOAD,
    PASS,
    MAC,
    ALPHA,
    UPDATE,
    BETA,
    DIRECTION,
    SAMPLE,
    VECTOR
  } phase_t;

  // Slots
  phase_t      phase [4];
  logic [6:0]  gate_index [4];
  logic [5:0]  ring [4];
  logic [4:0]  below [4];
  logic        quiet [4];
  logic        warm_en [4];
  logic [3:0]  diag_load [4];
  logic        last [4];
  logic [1:0]  iteration [4];
  logic [26:0] num [4];
  logic [26:0] request_value [4];
  logic        request_kind [4];
  logic        request_pending [4];
  logic [11:0] mantissa [4];
  logic [5:0]  exponent [4];

  logic [1:0]  head;
  logic [2:0]  count;
  logic        outstanding;
  logic        keep_flag;

  logic        mac_engaged;
  logic        vec_engaged;

  assign mac_engaged = mac_start | mac_busy;
  assign vec_engaged = vec_start | vec_busy;
  assign mac_state_grant = mac_state_request & ~vec_engaged;
  assign vec_keep = keep_flag;

  function automatic logic [1:0] age(input logic [1:0] slot, input logic [1:0] oldest);
    return slot - oldest;
  endfunction

  // Oldest slot whose bit is set, by age from the head
  function automatic logic [2:0] pick_oldest(input logic [3:0] candidates, input logic [1:0] oldest);
    logic [2:0] choice;
    choice = 3'b000;
    for (int i = 3; i >= 0; i--) begin
      if (candidates[2'(oldest + 2'(i))]) begin
        choice = {1'b1, 2'(oldest + 2'(i))};
      end
    end
    return choice;
  endfunction

  // Start pointer

  typedef enum logic [1:0] {
    CAPTURE,
    FIND,
    DECIDE
  } walk_t;

  walk_t       walk;
  logic [6:0]  base;
  logic [6:0]  next_index;
  logic [8:0]  next_gate;
  logic        pulse_known;
  logic        walk_new_dir;
  logic [9:0]  previous_gates;
  logic [20:0] window;
  logic [6:0]  available;
  logic        found;
  logic [9:0]  found_last;
  logic        target_arrived;

  logic [6:0]   position;
  logic [127:0] doubled_flags;
  logic [127:0] rotated_flags;
  logic [20:0]  ends;
  logic [4:0]   end_index;
  logic [9:0]   end_last;
  logic [4:0]   lookahead;
  logic signed [7:0] available_wide;
  logic [6:0]   base_distance;
  logic         available_base_negative;

  assign base_distance = arrival_count - base;
  assign available_base_negative = base_distance[6];

  // The lane's gates are 4 i + lane_id, so only i is kept.
  assign next_gate = {next_index, lane_id};
  assign control_open = next_index == '0;
  assign position = base + 7'(next_gate);
  assign doubled_flags = {first_flags, first_flags};
  assign rotated_flags = doubled_flags >> (6'(position[5:0] - 6'd3));
  assign available_wide = {available[6], available};

  // Window positions p = i - 3 around the gate: a pulse start flag at p, or gate
  // 511 at p - 1, means the gate's pulse ended with last gate g + p - 1.
  always_comb begin
    for (int i = 0; i < 21; i++) begin
      logic signed [7:0] offset;
      logic inside_pulse;
      logic past_last;
      offset = 8'(i) - 8'sd3;
      if (i < 4) begin
        inside_pulse = next_gate >= 9'(4 - i);
        past_last = 1'b0;
      end else begin
        inside_pulse = next_gate < 9'(515 - i);
        past_last = next_gate == 9'(515 - i);
      end
      ends[i] = (inside_pulse && offset < available_wide && window[i])
                || (past_last && offset - 8'sd1 < available_wide);
    end
    end_index = '0;
    for (int i = 20; i >= 0; i--) begin
      if (ends[i]) begin
        end_index = 5'(i);
      end
    end
    end_last = 10'(next_gate) + 10'(end_index) - 10'd4;
    if (next_gate <= 9'd1) begin
      lookahead = 5'd17;
    end else if (next_gate <= 9'd8) begin
      lookahead = 5'(9'd18 - next_gate);
    end else begin
      lookahead = 5'd9;
    end
  end

  // Training set of the gate at the start pointer
  logic [9:0] effective_last;
  logic [9:0] lower;
  logic [9:0] upper;
  logic [9:0] cap;
  logic       no_training;
  logic [4:0] start_below;
  logic       start_quiet;
  logic       start_gate;
  logic       start_last;
  logic [1:0] tail;

  always_comb begin
    effective_last = found ? found_last : 10'd511;
    lower = (next_gate == 9'd0) ? 10'd0 : 10'(next_gate) - 10'd1;
    upper = (effective_last > 10'(next_gate)) ? effective_last - 10'(next_gate) - 10'd1 : 10'd0;
    no_training = (lower + upper) < 10'd16;
    cap = (upper >= 10'd8) ? 10'd8 : 10'd16 - upper;
    start_below = 5'((lower < cap) ? lower : cap);
    start_quiet = no_training | ~cfg_adapt_en;
    start_last = found && found_last == 10'(next_gate);
    tail = 2'(head + 2'(count));
    start_gate = (walk == DECIDE) && !(found && found_last < 10'(next_gate))
                 && (found || target_arrived) && count != 3'd4;
  end

  // The window, the search result and the pulse base each load in one step
  // of the walk, behind a clock gate of their own that also opens during reset.
  logic window_load;
  logic find_load;
  logic pulse_done;
  logic window_clk;
  logic find_clk;
  logic pulse_clk;

  assign window_load = walk == CAPTURE && pulse_known;
  assign find_load = walk == FIND;
  assign pulse_done = walk == DECIDE && found
                      && (found_last < 10'(next_gate) || (start_gate && 10'(next_gate) + 10'd4 > found_last));

  clock_gate u_window_gate (.clk(clk), .enable(window_load || !rst_n), .test_enable(scan_en), .gated_clk(window_clk));
  clock_gate u_find_gate (.clk(clk), .enable(find_load || !rst_n), .test_enable(scan_en), .gated_clk(find_clk));
  clock_gate u_pulse_gate (.clk(clk), .enable(pulse_done || !rst_n), .test_enable(scan_en), .gated_clk(pulse_clk));

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
      available <= '0;
    end else begin
      window <= rotated_flags[20:0];
      available <= arrival_count - position;
    end
  end

  always_ff @(posedge find_clk or negedge rst_n) begin
    if (!rst_n) begin
      found <= 1'b0;
      found_last <= '0;
      target_arrived <= 1'b0;
    end else begin
      found <= |ends;
      found_last <= end_last;
      target_arrived <= $signed({3'b000, lookahead}) < available_wide;
    end
  end

  always_ff @(posedge pulse_clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
      previous_gates <= '0;
    end else begin
      base <= base + 7'(found_last) + 7'd1;
      previous_gates <= found_last + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk <= CAPTURE;
      next_index <= '0;
      pulse_known <= 1'b0;
      walk_new_dir <= 1'b0;
    end else begin
      case (walk)
        CAPTURE: begin
          if (!pulse_known) begin
            next_index <= '0;
            if (!available_base_negative && arrival_count != base) begin
              walk_new_dir <= new_dir_flags[base[5:0]];
              pulse_known <= 1'b1;
            end
          end else begin
            walk <= FIND;
          end
        end

        FIND: begin
          walk <= DECIDE;
        end

        default: begin
          walk <= CAPTURE;
          if (pulse_done) begin
            pulse_known <= 1'b0;
          end else if (start_gate) begin
            next_index <= next_index + 7'd1;
          end
        end
      endcase
    end
  end

  // Arbitration

  logic [3:0] load_ready;
  logic [3:0] update_ready;
  logic [3:0] direction_ready;
  logic [3:0] sample_ready;
  logic [3:0] vector_ready;
  logic [3:0] pass_ready;
  logic [3:0] request_ready;
  logic [2:0] vector_choice;
  logic [2:0] pass_choice;
  logic [2:0] request_choice;
  logic       vector_dispatch;
  logic       pass_dispatch;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic blocked;
      blocked = 1'b0;
      // A gate loads its stored weights only after the same gate of an older pulse has written them.
      for (int t = 0; t < 4; t++) begin
        if (t != s && phase[t] != FREE && gate_index[t] == gate_index[s]
            && age(2'(t), head) < age(2'(s), head)) begin
          blocked = 1'b1;
        end
      end
      load_ready[s] = (phase[s] == LOAD) && !blocked;
      update_ready[s] = (phase[s] == UPDATE);
      direction_ready[s] = (phase[s] == DIRECTION);
      sample_ready[s] = (phase[s] == SAMPLE) && 2'(s) == head && out_ready;
      pass_ready[s] = (phase[s] == PASS);
      request_ready[s] = request_pending[s];
    end
    vector_ready = load_ready | update_ready | direction_ready | sample_ready;
    vector_choice = pick_oldest(vector_ready, head);
    pass_choice = pick_oldest(pass_ready, head);
    request_choice = pick_oldest(request_ready, head);
    pass_dispatch = !mac_engaged && pass_choice[2];
    vector_dispatch = !vec_engaged && !mac_state_request && !mac_start && !pass_dispatch
                      && vector_choice[2];
  end

  // Scalar requests: a result that arrives while the port is free leaves at once.
  logic       fresh_alpha;
  logic       fresh_beta;
  logic       request_port_free;
  logic       issue_pending;
  logic       issue_alpha;
  logic       issue_beta;

  assign fresh_alpha = mac_finished && iteration[mac_slot] != 2'd0;
  assign fresh_beta = vec_done && vec_op == OP_UPDATE && iteration[vec_slot] != 2'(ITERATIONS);
  assign request_port_free = !outstanding || srsp_valid;
  assign issue_pending = request_port_free && request_choice[2];
  assign issue_alpha = request_port_free && !request_choice[2] && fresh_alpha;
  assign issue_beta = request_port_free && !request_choice[2] && !fresh_alpha && fresh_beta;

  // Slot registers
  // Each field group of a slot has its own clock gate, opened only in the
  // cycle that loads it. Like the other gates of reset registers, each one
  // also opens during reset, so the slots clear even when the reset input
  // starts low and never has an edge.
  logic       mac_first_pass;
  logic [1:0] vector_chosen;
  logic       sample_dispatch;
  logic       request_load;
  logic [26:0] request_num;
  logic [26:0] request_den;

  assign mac_first_pass = mac_finished && iteration[mac_slot] == 2'd0;
  assign vector_chosen = vector_choice[1:0];
  assign sample_dispatch = vector_dispatch && phase[vector_chosen] == SAMPLE;
  assign request_load = issue_pending || issue_alpha || issue_beta;

  for (genvar s = 0; s < 4; s++) begin : slot_registers
    logic start_load;
    logic response_load;
    logic mac_value;
    logic vec_value;
    logic pending_value;
    logic value_load;
    logic num_load;
    logic start_clk;
    logic response_clk;
    logic value_clk;
    logic num_clk;

    assign start_load = start_gate && tail == 2'(s);
    assign response_load = srsp_valid && srsp_slot == 2'(s);
    assign mac_value = mac_finished && mac_slot == 2'(s);
    assign vec_value = vec_slot == 2'(s) && fresh_beta;
    assign pending_value = issue_pending && request_choice[1:0] == 2'(s) && request_kind[s];
    assign value_load = (mac_value && fresh_alpha) || vec_value;
    assign num_load = (mac_value && mac_first_pass) || (vec_value && issue_beta) || pending_value;

    clock_gate u_start_gate (.clk(clk), .enable(start_load || !rst_n), .test_enable(scan_en), .gated_clk(start_clk));
    clock_gate u_response_gate (.clk(clk), .enable(response_load || !rst_n), .test_enable(scan_en), .gated_clk(response_clk));
    clock_gate u_value_gate (.clk(clk), .enable(value_load || !rst_n), .test_enable(scan_en), .gated_clk(value_clk));
    clock_gate u_num_gate (.clk(clk), .enable(num_load || !rst_n), .test_enable(scan_en), .gated_clk(num_clk));

    // gate start
    always_ff @(posedge start_clk or negedge rst_n) begin
      if (!rst_n) begin
        gate_index[s] <= '0;
        ring[s] <= '0;
        below[s] <= '0;
        quiet[s] <= 1'b1;
        warm_en[s] <= 1'b0;
        diag_load[s] <= '0;
        last[s] <= 1'b0;
      end else begin
        gate_index[s] <= next_index;
        ring[s] <= position[5:0];
        below[s] <= start_below;
        quiet[s] <= start_quiet;
        // A gate warm-starts only from the same gate of the pulse just before,
        // and only if its own pulse keeps the direction.
        warm_en[s] <= cfg_warm_en && 10'(next_gate) < previous_gates && !walk_new_dir;
        diag_load[s] <= cfg_diag_load;
        last[s] <= start_last;
      end
    end

    // scalar response
    always_ff @(posedge response_clk or negedge rst_n) begin
      if (!rst_n) begin
        mantissa[s] <= '0;
        exponent[s] <= '0;
      end else begin
        mantissa[s] <= srsp_mant;
        exponent[s] <= srsp_exp;
      end
    end

    // request value of an inner product or an energy
    always_ff @(posedge value_clk or negedge rst_n) begin
      if (!rst_n) begin
        request_value[s] <= '0;
        request_kind[s] <= 1'b0;
      end else if (vec_value) begin
        request_value[s] <= vec_energy;
        request_kind[s] <= 1'b1;
      end else begin
        request_value[s] <= mac_inner_product;
        request_kind[s] <= 1'b0;
      end
    end

    // numerator of the next step
    always_ff @(posedge num_clk or negedge rst_n) begin
      if (!rst_n) begin
        num[s] <= '0;
      end else if (pending_value) begin
        num[s] <= request_value[s];
      end else if (vec_value) begin
        num[s] <= vec_energy;
      end else begin
        num[s] <= mac_inner_product;
      end
    end
  end

  // Command registers, each set behind the gate of its dispatch
  logic pass_clk;
  logic vector_clk;
  logic sample_clk;
  logic request_clk;

  clock_gate u_pass_gate (.clk(clk), .enable(pass_dispatch || !rst_n), .test_enable(scan_en), .gated_clk(pass_clk));
  clock_gate u_vector_gate (.clk(clk), .enable(vector_dispatch || !rst_n), .test_enable(scan_en), .gated_clk(vector_clk));
  clock_gate u_sample_gate (.clk(clk), .enable(sample_dispatch || !rst_n), .test_enable(scan_en), .gated_clk(sample_clk));
  clock_gate u_request_gate (.clk(clk), .enable(request_load || !rst_n), .test_enable(scan_en), .gated_clk(request_clk));

  // MAC pass
  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_slot <= '0;
      mac_warm <= 1'b0;
      mac_ring <= '0;
      mac_below <= '0;
      mac_diag_load <= '0;
    end else begin
      mac_slot <= pass_choice[1:0];
      mac_warm <= iteration[pass_choice[1:0]] == 2'd0;
      mac_ring <= ring[pass_choice[1:0]];
      mac_below <= below[pass_choice[1:0]];
      mac_diag_load <= diag_load[pass_choice[1:0]];
    end
  end

  // vector unit
  always_ff @(posedge vector_clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_op <= OP_LOAD;
      vec_slot <= '0;
      vec_gate_index <= '0;
      vec_ring <= '0;
      vec_mantissa <= '0;
      vec_exponent <= '0;
      keep_flag <= 1'b0;
    end else begin
      vec_slot <= vector_chosen;
      vec_gate_index <= gate_index[vector_chosen];
      vec_ring <= ring[vector_chosen];
      vec_mantissa <= mantissa[vector_chosen];
      vec_exponent <= exponent[vector_chosen];
      case (phase[vector_chosen])
        LOAD: begin
          vec_op <= OP_LOAD;
          keep_flag <= warm_en[vector_chosen] && !quiet[vector_chosen];
        end
        UPDATE: begin
          vec_op <= OP_UPDATE;
          keep_flag <= 1'b0;
        end
        DIRECTION: begin
          vec_op <= OP_DIRECTION;
          keep_flag <= 1'b0;
        end
        default: begin
          vec_op <= OP_SAMPLE;
          keep_flag <= !quiet[vector_chosen];
        end
      endcase
    end
  end

  // output unit
  logic [6:0] out_index;

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_index <= '0;
      out_last <= 1'b0;
    end else begin
      out_index <= gate_index[vector_chosen];
      out_last <= last[vector_chosen];
    end
  end

  assign out_gate = {out_index, lane_id};

  // scalar request
  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      sreq_kind <= 1'b0;
      sreq_slot <= '0;
      request_num <= '0;
      request_den <= '0;
    end else if (issue_pending) begin
      sreq_kind <= request_kind[request_choice[1:0]];
      sreq_slot <= request_choice[1:0];
      if (request_kind[request_choice[1:0]]) begin
        request_num <= request_value[request_choice[1:0]];
        request_den <= num[request_choice[1:0]];
      end else begin
        request_num <= num[request_choice[1:0]];
        request_den <= request_value[request_choice[1:0]];
      end
    end else if (issue_alpha) begin
      sreq_kind <= 1'b0;
      sreq_slot <= mac_slot;
      request_num <= num[mac_slot];
      request_den <= mac_inner_product;
    end else begin
      sreq_kind <= 1'b1;
      sreq_slot <= vec_slot;
      request_num <= vec_energy;
      request_den <= num[vec_slot];
    end
  end

  // Inner products and energies take 27 bits.
  assign sreq_num = request_num;
  assign sreq_den = request_den;

  // Phases and strobes
  // The block below holds its state unless one of these events is true or a
  // strobe is still set, so it takes a clock edge only then.
  logic phase_event;
  logic phase_clk;

  assign phase_event = start_gate | pass_dispatch | mac_finished | vector_dispatch | vec_done
                       | issue_pending | request_load | srsp_valid
                       | mac_start | vec_start | out_start | sreq_valid;

  clock_gate u_phase_gate (.clk(clk), .enable(phase_event || !rst_n), .test_enable(scan_en), .gated_clk(phase_clk));

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        phase[s] <= FREE;
        iteration[s] <= '0;
        request_pending[s] <= 1'b0;
      end
      head <= '0;
      count <= '0;
      outstanding <= 1'b0;
      mac_start <= 1'b0;
      vec_start <= 1'b0;
      out_start <= 1'b0;
      sreq_valid <= 1'b0;
    end else begin
      mac_start <= 1'b0;
      vec_start <= 1'b0;
      out_start <= 1'b0;
      sreq_valid <= 1'b0;

      // gate start
      if (start_gate) begin
        phase[tail] <= LOAD;
        iteration[tail] <= '0;
      end

      // MAC pass
      if (pass_dispatch) begin
        phase[pass_choice[1:0]] <= MAC;
        mac_start <= 1'b1;
      end

      if (mac_finished) begin
        if (iteration[mac_slot] == 2'd0) begin
          iteration[mac_slot] <= 2'd1;
          phase[mac_slot] <= PASS;
        end else begin
          phase[mac_slot] <= ALPHA;
          request_pending[mac_slot] <= !issue_alpha;
        end
      end

      // vector unit
      if (vector_dispatch) begin
        phase[vector_chosen] <= VECTOR;
        vec_start <= 1'b1;
        out_start <= phase[vector_chosen] == SAMPLE;
      end

      if (vec_done) begin
        case (vec_op)
          OP_LOAD: begin
            phase[vec_slot] <= quiet[vec_slot] ? SAMPLE : PASS;
          end
          OP_UPDATE: begin
            if (iteration[vec_slot] == 2'(ITERATIONS)) begin
              phase[vec_slot] <= SAMPLE;
            end else begin
              phase[vec_slot] <= BETA;
              request_pending[vec_slot] <= !issue_beta;
            end
          end
          OP_DIRECTION: begin
            phase[vec_slot] <= PASS;
            iteration[vec_slot] <= iteration[vec_slot] + 2'd1;
          end
          default: begin
            phase[vec_slot] <= FREE;
          end
        endcase
      end

      // head and count
      if (vec_done && vec_op == OP_SAMPLE) begin
        head <= head + 2'd1;
        count <= count - 3'd1 + 3'(start_gate);
      end else begin
        count <= count + 3'(start_gate);
      end

      // scalar request
      if (issue_pending) begin
        request_pending[request_choice[1:0]] <= 1'b0;
      end
      if (request_load) begin
        sreq_valid <= 1'b1;
        outstanding <= 1'b1;
      end else if (srsp_valid) begin
        outstanding <= 1'b0;
      end

      // scalar response
      if (srsp_valid) begin
        if (phase[srsp_slot] == ALPHA && !srsp_kind) begin
          phase[srsp_slot] <= UPDATE;
        end else if (phase[srsp_slot] == BETA && srsp_kind) begin
          phase[srsp_slot] <= DIRECTION;
        end
      end
    end
  end

endmodule

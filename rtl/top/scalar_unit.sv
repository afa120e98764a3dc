// Step sizes for the four lanes.
// Each lane's request is held in its own slot, and a round-robin arbiter
// passes one slot at a time through leading-one detection and
// normalization, and two stages on, to a restoring divider, which forms
// the 13-bit quotient in 13 cycles. The formatted step returns to the requesting lane 17 cycles
// after its slot loads, when the unit is idle.
module scalar_unit (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       sreq_valid,
  input  logic [3:0]       sreq_kind,
  input  logic [3:0][1:0]  sreq_slot,
  input  logic [3:0][26:0] sreq_num,
  input  logic [3:0][26:0] sreq_den,
  output logic [3:0]       srsp_valid,
  output logic             srsp_kind,
  output logic [1:0]       srsp_slot,
  output logic [11:0]      srsp_mant,
  output logic [5:0]       srsp_exp
);

  localparam int QUOTIENT_BITS = 13;

  logic [3:0]  request_valid;
  logic        request_kind [4];
  logic [1:0]  request_slot [4];
  logic [26:0] request_num [4];
  logic [26:0] request_den [4];

  logic [1:0] last_grant;
  logic [1:0] grant_lane;
  logic       grant;

  logic        select_valid;
  logic [1:0]  select_lane;
  logic        select_kind;
  logic [1:0]  select_slot;
  logic [11:0] select_num;
  logic [11:0] select_den;
  logic [5:0]  select_exp;
  logic        select_zero;
  logic [26:0] grant_num;
  logic [26:0] grant_den;
  logic [4:0]  grant_num_position;
  logic [4:0]  grant_den_position;

  logic        lead_valid;
  logic [1:0]  lead_lane;
  logic        lead_kind;
  logic [1:0]  lead_slot;
  logic [11:0] lead_num;
  logic [11:0] lead_den;
  logic [5:0]  lead_exp;
  logic        lead_zero;

  logic        norm_valid;
  logic [1:0]  norm_lane;
  logic        norm_kind;
  logic [1:0]  norm_slot;
  logic [11:0] norm_num;
  logic [11:0] norm_den;
  logic [5:0]  norm_exp;
  logic        norm_zero;

  logic [3:0]  divide_count;
  logic        divide_start;
  logic        divide_done;
  logic        divider_enable;
  logic        divider_clk;
  logic [11:0] remainder;
  logic [12:0] quotient;
  logic [11:0] divisor;
  logic [1:0]  divide_lane;
  logic        divide_kind;
  logic [1:0]  divide_slot;
  logic [5:0]  divide_exp;
  logic        divide_zero;
  logic [12:0] partial;
  logic        quotient_bit;
  logic [12:0] difference;

  logic norm_move;
  logic lead_move;
  logic select_move;
  logic select_clk;
  logic lead_clk;
  logic norm_clk;
  logic start_clk;
  logic response_clk;

  function automatic logic [4:0] leading_one(input logic [31:0] value);
    logic [4:0] position;
    position = 5'd0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (value[bit_index]) begin
        position = 5'(bit_index);
      end
    end
    return position;
  endfunction

  // Request slots
  // A lane's inner products and energies are 27-bit values, so only bits 26
  // to 0 of a request are kept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 4'b0000;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (sreq_valid[lane]) begin
          request_valid[lane] <= 1'b1;
        end else if (grant && grant_lane == 2'(lane)) begin
          request_valid[lane] <= 1'b0;
        end
      end
    end
  end

  // Each slot's registers are declared in its own block, so that no tool
  // takes the slots for a memory.
  for (genvar lane = 0; lane < 4; lane++) begin : g_request
    logic        request_clk;
    logic        kind;
    logic [1:0]  slot;
    logic [26:0] num;
    logic [26:0] den;

    clock_gate u_request_gate (
      .clk         (clk),
      .enable      (sreq_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
      kind <= sreq_kind[lane];
      slot <= sreq_slot[lane];
      num <= sreq_num[lane];
      den <= sreq_den[lane];
    end

    assign request_kind[lane] = kind;
    assign request_slot[lane] = slot;
    assign request_num[lane] = num;
    assign request_den[lane] = den;
  end

  // Pipeline advance
  // Normalized requests wait for the divider, and the stages before them move
  // whenever the next one is empty or moving.
  assign divide_done = (divide_count == 4'(QUOTIENT_BITS));
  assign norm_move = norm_valid & (divide_count == 4'd0 || divide_done);
  assign lead_move = lead_valid & (~norm_valid | norm_move);
  assign select_move = select_valid & (~lead_valid | lead_move);

  // Round-robin arbiter
  always_comb begin
    grant = 1'b0;
    grant_lane = last_grant;
    for (int offset = 4; offset >= 1; offset--) begin
      if (request_valid[2'(last_grant + 2'(offset))]) begin
        grant = 1'b1;
        grant_lane = 2'(last_grant + 2'(offset));
      end
    end
    if (select_valid && !select_move) begin
      grant = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
      select_valid <= 1'b0;
      lead_valid <= 1'b0;
      norm_valid <= 1'b0;
    end else begin
      if (grant) begin
        last_grant <= grant_lane;
      end
      if (grant) begin
        select_valid <= 1'b1;
      end else if (select_move) begin
        select_valid <= 1'b0;
      end
      if (select_move) begin
        lead_valid <= 1'b1;
      end else if (lead_move) begin
        lead_valid <= 1'b0;
      end
      if (lead_move) begin
        norm_valid <= 1'b1;
      end else if (norm_move) begin
        norm_valid <= 1'b0;
      end
    end
  end

  // Selected request, normalized to 12 bits with the top bit set
  assign grant_num = request_num[grant_lane];
  assign grant_den = request_den[grant_lane];
  assign grant_num_position = leading_one(32'(grant_num));
  assign grant_den_position = leading_one(32'(grant_den));

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (grant),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_lane <= grant_lane;
    select_kind <= request_kind[grant_lane];
    select_slot <= request_slot[grant_lane];
    select_num <= 12'((32'(grant_num) << (5'd31 - grant_num_position)) >> 20);
    select_den <= 12'((32'(grant_den) << (5'd31 - grant_den_position)) >> 20);
    select_exp <= 6'(grant_num_position) - 6'(grant_den_position);
    select_zero <= (grant_num == 27'd0) || (grant_den == 27'd0);
  end

  // Pipeline stages to the divider
  clock_gate u_lead_gate (
    .clk         (clk),
    .enable      (select_move),
    .test_enable (scan_en),
    .gated_clk   (lead_clk)
  );

  always_ff @(posedge lead_clk) begin
    lead_lane <= select_lane;
    lead_kind <= select_kind;
    lead_slot <= select_slot;
    lead_num <= select_num;
    lead_den <= select_den;
    lead_exp <= select_exp;
    lead_zero <= select_zero;
  end

  clock_gate u_norm_gate (
    .clk         (clk),
    .enable      (lead_move),
    .test_enable (scan_en),
    .gated_clk   (norm_clk)
  );

  always_ff @(posedge norm_clk) begin
    norm_lane <= lead_lane;
    norm_kind <= lead_kind;
    norm_slot <= lead_slot;
    norm_num <= lead_num;
    norm_den <= lead_den;
    norm_exp <= lead_exp;
    norm_zero <= lead_zero;
  end

  // Restoring divider
  // Iteration 0 runs on the normalized operands as they enter, so the last
  // of the 13 quotient bits is registered 13 cycles later. The remainder is
  // kept without the zero that every step shifts in.
  assign divide_start = norm_move;
  assign partial = divide_start ? {1'b0, norm_num} : {remainder, 1'b0};
  assign difference = partial - {1'b0, (divide_start ? norm_den : divisor)};
  assign quotient_bit = ~difference[12];
  assign divider_enable = divide_start | (divide_count != 4'd0 && !divide_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_count <= 4'd0;
    end else begin
      if (divide_start) begin
        divide_count <= 4'd1;
      end else if (divide_done) begin
        divide_count <= 4'd0;
      end else if (divide_count != 4'd0) begin
        divide_count <= divide_count + 4'd1;
      end
    end
  end

  clock_gate u_divider_gate (
    .clk         (clk),
    .enable      (divider_enable),
    .test_enable (scan_en),
    .gated_clk   (divider_clk)
  );

  always_ff @(posedge divider_clk) begin
    remainder <= quotient_bit ? difference[11:0] : partial[11:0];
    quotient <= {quotient[11:0], quotient_bit};
  end

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (divide_start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    divisor <= norm_den;
    divide_lane <= norm_lane;
    divide_kind <= norm_kind;
    divide_slot <= norm_slot;
    divide_exp <= norm_exp;
    divide_zero <= norm_zero;
  end

  // Step format and response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      srsp_valid <= 4'b0000;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        srsp_valid[lane] <= divide_done && divide_lane == 2'(lane);
      end
    end
  end

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (divide_done),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    srsp_kind <= divide_kind;
    srsp_slot <= divide_slot;
    if (divide_zero) begin
      srsp_mant <= 12'd0;
      srsp_exp <= 6'd0;
    end else if (quotient[12]) begin
      srsp_mant <= quotient[12:1];
      srsp_exp <= divide_exp;
    end else begin
      srsp_mant <= quotient[11:0];
      srsp_exp <= divide_exp - 6'd1;
    end
  end

endmodule

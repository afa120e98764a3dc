// The MAC array runs one pass of a gate over its 16 training snapshots. Two
// complex MACs form s = u^H v for one snapshot while the other two accumulate
// u * s12 for the snapshot before it. The pipeline advances only on a valid
// snapshot word, so a cycle lost to a snapshot write freezes it, and the words
// wait for their s12 in a plain delay line. After the pass the same MACs turn
// the accumulators into R or Q, write them to the state memory and reduce
// their inner product.
module mac_array (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // pass command
  input  logic        start,
  input  logic [1:0]  start_slot,
  input  logic        start_warm,
  input  logic [5:0]  start_ring,
  input  logic [4:0]  start_below,
  input  logic [3:0]  start_diag_load,
  output logic        busy,
  output logic        finished,
  output logic [26:0] inner_product,

  // state memory
  output logic        state_request,
  input  logic        state_grant,
  output logic        state_read,
  output logic        state_write,
  output logic [5:0]  state_address,
  output logic [63:0] state_write_data,
  input  logic [63:0] state_read_data,

  // snapshot memory
  output logic        snap_request,
  output logic [7:0]  snap_address,
  input  logic        snap_grant,
  input  logic [63:0] snap_read_data,

  output logic        saturated
);

  localparam int S_WIDTH = 28;
  localparam int ACC_WIDTH = 31;

  localparam logic [1:0] VECTOR_W = 2'd0;
  localparam logic [1:0] VECTOR_R = 2'd1;
  localparam logic [1:0] VECTOR_P = 2'd2;
  localparam logic [1:0] VECTOR_Q = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    OPERAND,
    RUN,
    REDUCE,
    FLUSH
  } state_t;

  state_t state;

  logic [1:0] slot;
  logic       warm;
  logic [4:0] below;
  logic [3:0] diag_load;

  // operand load
  logic [2:0] operand_count;
  logic       operand_tag1;
  logic       operand_tag2;
  logic [1:0] operand_word1;
  logic [1:0] operand_word2;

  // snapshot reads
  logic [6:0] read_count;
  logic [5:0] read_slot;
  logic [1:0] read_word;
  logic [3:0] read_snapshot;
  logic [4:0] read_tag1;
  logic [4:0] read_tag2;

  // reduction
  logic [3:0] reduce_step;
  logic       reduce_active;
  logic       advance;
  logic       draining;

  // pipeline tags: {valid, reduce, word[1:0]}
  logic [3:0] s1_tag;
  logic [3:0] s2_tag;
  logic [3:0] s3_tag;
  // delay line tags: {valid, first snapshot, last word, word[1:0]}
  logic [4:0] delay_tag [7];
  logic [47:0] delay_word [7];
  logic [4:0] a1_tag;
  logic [4:0] a2_tag;

  logic pipe_clk;

  logic [63:0] operand [4];

  assign busy = (state != IDLE);

  // Control

  assign reduce_active = (state == REDUCE && state_grant) || state == FLUSH;
  assign draining = (state == RUN) && read_count[6] && !read_tag1[4] && !read_tag2[4];
  assign advance = read_tag2[4] || draining || reduce_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      state_request <= 1'b0;
      finished <= 1'b0;
      slot <= '0;
      warm <= 1'b0;
      below <= '0;
      diag_load <= '0;
      operand_count <= '0;
      operand_tag1 <= 1'b0;
      operand_tag2 <= 1'b0;
      operand_word1 <= '0;
      operand_word2 <= '0;
      read_count <= '0;
      read_slot <= '0;
      read_word <= '0;
      read_snapshot <= '0;
      read_tag1 <= '0;
      read_tag2 <= '0;
      reduce_step <= '0;
    end else begin
      finished <= 1'b0;

      operand_tag1 <= (state == OPERAND) && state_grant && !operand_count[2];
      operand_word1 <= operand_count[1:0];
      operand_tag2 <= operand_tag1;
      operand_word2 <= operand_word1;

      read_tag1 <= {snap_request & snap_grant, read_snapshot == 4'd0,
                    read_snapshot == 4'd15 && read_word == 2'd3, read_word};
      read_tag2 <= read_tag1;

      case (state)
        IDLE: begin
          if (start) begin
            state <= OPERAND;
            state_request <= 1'b1;
            slot <= start_slot;
            warm <= start_warm;
            below <= start_below;
            diag_load <= start_diag_load;
            operand_count <= '0;
            read_count <= '0;
            read_word <= '0;
            read_snapshot <= '0;
            // first training slot is g - 1 - nlo, past the guard gates when nlo is 0
            if (start_below == 5'd0) begin
              read_slot <= start_ring + 6'd2;
            end else begin
              read_slot <= start_ring - 6'd1 - 6'(start_below);
            end
          end
        end

        OPERAND: begin
          if (state_grant && !operand_count[2]) begin
            operand_count <= operand_count + 3'd1;
            if (operand_count == 3'd3) begin
              state_request <= 1'b0;
            end
          end
          if (operand_tag2 && operand_word2 == 2'd3) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (snap_request && snap_grant) begin
            read_count <= read_count + 7'd1;
            read_word <= read_word + 2'd1;
            if (read_word == 2'd3) begin
              read_snapshot <= read_snapshot + 4'd1;
              if (5'(read_snapshot) + 5'd1 == below) begin
                read_slot <= read_slot + 6'd4;
              end else begin
                read_slot <= read_slot + 6'd1;
              end
            end
          end
          if (a2_tag[4] && a2_tag[2]) begin
            state <= REDUCE;
            state_request <= 1'b1;
            reduce_step <= '0;
          end
        end

        REDUCE: begin
          if (state_grant) begin
            reduce_step <= reduce_step + 4'd1;
            if (reduce_step == 4'd8) begin
              state <= FLUSH;
              state_request <= 1'b0;
            end
          end
        end

        FLUSH: begin
          reduce_step <= reduce_step + 4'd1;
          if (reduce_step == 4'd10) begin
            state <= IDLE;
            finished <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Snapshot reads
  assign snap_request = (state == RUN) && !read_count[6];
  assign snap_address = {read_slot, read_word};

  // Operand load and reduction writes share the state port.
  logic [63:0] reduced;

  always_comb begin
    state_read = 1'b0;
    state_write = 1'b0;
    state_address = {slot, VECTOR_W, 2'd0};
    state_write_data = reduced;
    if (state == OPERAND && state_grant && !operand_count[2]) begin
      state_read = 1'b1;
      state_address = {slot, warm ? VECTOR_W : VECTOR_P, operand_count[1:0]};
    end else if (state == REDUCE && state_grant) begin
      if (reduce_step[0]) begin
        state_write = 1'b1;
        state_address = {slot, warm ? VECTOR_R : VECTOR_Q, reduce_step[2:1]};
      end else if (warm && reduce_step != 4'd0) begin
        state_write = 1'b1;
        state_address = {slot, VECTOR_P, 2'(reduce_step[3:1] - 3'd1)};
      end
    end
  end

  // Clock gates

  // The gates of domains with reset tags stay open during reset, so the tags
  // clear even when the reset input starts low and never has an edge.
  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (advance || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Operand registers hold v at full width for the reduction, one gate per word.
  for (genvar j = 0; j < 4; j++) begin : operand_bank
    gated_register #(.WIDTH(64)) u_word (
      .clk         (clk),
      .enable      (operand_tag2 && operand_word2 == 2'(j)),
      .test_enable (scan_en),
      .data        (state_read_data),
      .value       (operand[j])
    );
  end

  // S1 inputs: the snapshot word during the pass, the reduced word after it
  logic [47:0] snap_word12;
  logic [63:0] operand_word;
  logic [3:0]  feed_tag;
  logic signed [11:0] s_first_a_real;
  logic signed [11:0] s_first_a_imag;
  logic signed [11:0] s_first_b_real;
  logic signed [11:0] s_first_b_imag;
  logic signed [11:0] s_second_a_real;
  logic signed [11:0] s_second_a_imag;
  logic signed [11:0] s_second_b_real;
  logic signed [11:0] s_second_b_imag;

  assign snap_word12 = {snap_read_data[63:52], snap_read_data[47:36],
                        snap_read_data[31:20], snap_read_data[15:4]};

  always_comb begin
    if (reduce_active) begin
      operand_word = operand[reduce_step[2:1]];
      feed_tag = {reduce_step[0] && reduce_step < 4'd8, 1'b1, reduce_step[2:1]};
      // warm: |R12|^2, cold: P12 . Q12
      s_first_b_real = $signed(reduced[63:52]);
      s_first_b_imag = $signed(reduced[47:36]);
      s_second_b_real = $signed(reduced[31:20]);
      s_second_b_imag = $signed(reduced[15:4]);
      if (warm) begin
        s_first_a_real = $signed(reduced[63:52]);
        s_first_a_imag = $signed(reduced[47:36]);
        s_second_a_real = $signed(reduced[31:20]);
        s_second_a_imag = $signed(reduced[15:4]);
      end else begin
        s_first_a_real = $signed(operand_word[63:52]);
        s_first_a_imag = $signed(operand_word[47:36]);
        s_second_a_real = $signed(operand_word[31:20]);
        s_second_a_imag = $signed(operand_word[15:4]);
      end
      if (reduce_step[2:1] == 2'd0) begin
        s_first_a_real = '0;
        s_first_a_imag = '0;
      end
    end else begin
      operand_word = operand[read_tag2[1:0]];
      feed_tag = {read_tag2[4], 1'b0, read_tag2[1:0]};
      s_first_a_real = $signed(snap_word12[47:36]);
      s_first_a_imag = $signed(snap_word12[35:24]);
      s_second_a_real = $signed(snap_word12[23:12]);
      s_second_a_imag = $signed(snap_word12[11:0]);
      s_second_b_real = $signed(operand_word[31:20]);
      s_second_b_imag = $signed(operand_word[15:4]);
      // The beam term conj(D12) << 9 of the warm pass is d times 512.
      if (read_tag2[1:0] == 2'd0) begin
        s_first_b_real = warm ? 12'sd512 : 12'sd0;
        s_first_b_imag = '0;
      end else begin
        s_first_b_real = $signed(operand_word[63:52]);
        s_first_b_imag = $signed(operand_word[47:36]);
      end
    end
  end

  // s = u^H v
  logic signed [24:0] s_first_real;
  logic signed [24:0] s_first_imag;
  logic signed [24:0] s_second_real;
  logic signed [24:0] s_second_imag;

  complex_multiply #(.CONJUGATE(1'b1)) u_s_first (
    .clk          (pipe_clk),
    .b_clk        (pipe_clk),
    .a_real       (s_first_a_real),
    .a_imag       (s_first_a_imag),
    .b_real       (s_first_b_real),
    .b_imag       (s_first_b_imag),
    .product_real (s_first_real),
    .product_imag (s_first_imag)
  );

  complex_multiply #(.CONJUGATE(1'b1)) u_s_second (
    .clk          (pipe_clk),
    .b_clk        (pipe_clk),
    .a_real       (s_second_a_real),
    .a_imag       (s_second_a_imag),
    .b_real       (s_second_b_real),
    .b_imag       (s_second_b_imag),
    .product_real (s_second_real),
    .product_imag (s_second_imag)
  );

  // s accumulation and s12
  logic signed [S_WIDTH-1:0] s_real;
  logic signed [S_WIDTH-1:0] s_imag;
  logic signed [S_WIDTH-1:0] s_real_next;
  logic signed [S_WIDTH-1:0] s_imag_next;
  logic signed [S_WIDTH-1:0] s_real_base;
  logic signed [S_WIDTH-1:0] s_imag_base;
  logic signed [11:0] s12_real;
  logic signed [11:0] s12_imag;
  logic signed [S_WIDTH-1:0] s_real_scaled;
  logic signed [S_WIDTH-1:0] s_imag_scaled;
  logic        s12_saturated;
  logic        reduce_saturated;
  logic [1:0]  word2;

  assign word2 = s2_tag[1:0];

  always_comb begin
    s_real_base = (word2 == 2'd0) ? '0 : s_real;
    s_imag_base = (word2 == 2'd0) ? '0 : s_imag;
    if (warm && !s2_tag[2]) begin
      // warm pass: s = conj(D12) << 9 - sum conj(U12) W12
      if (word2 == 2'd0) begin
        s_real_next = s_real_base + S_WIDTH'(s_first_real) - S_WIDTH'(s_second_real);
        s_imag_next = s_imag_base + S_WIDTH'(s_first_imag) - S_WIDTH'(s_second_imag);
      end else begin
        s_real_next = s_real_base - S_WIDTH'(s_first_real) - S_WIDTH'(s_second_real);
        s_imag_next = s_imag_base - S_WIDTH'(s_first_imag) - S_WIDTH'(s_second_imag);
      end
    end else begin
      s_real_next = s_real_base + S_WIDTH'(s_first_real) + S_WIDTH'(s_second_real);
      s_imag_next = s_imag_base + S_WIDTH'(s_first_imag) + S_WIDTH'(s_second_imag);
    end
  end

  assign s_real_scaled = warm ? (s_real >>> 9) : (s_real >>> 12);
  assign s_imag_scaled = warm ? (s_imag >>> 9) : (s_imag >>> 12);
  assign s12_saturated = s3_tag[3] && !s3_tag[2] && s3_tag[1:0] == 2'd3
                         && (s_real_scaled != S_WIDTH'(sat12(s_real_scaled))
                             || s_imag_scaled != S_WIDTH'(sat12(s_imag_scaled)));

  always_ff @(posedge pipe_clk) begin
    if (s2_tag[3]) begin
      s_real <= s_real_next;
      s_imag <= s_imag_next;
    end
    if (s3_tag[3] && s3_tag[1:0] == 2'd3) begin
      if (s3_tag[2]) begin
        inner_product <= s_real[S_WIDTH-1] ? '0 : 27'(s_real);
      end else begin
        s12_real <= sat12(s_real_scaled);
        s12_imag <= sat12(s_imag_scaled);
      end
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_tag <= '0;
      s2_tag <= '0;
      s3_tag <= '0;
    end else begin
      s1_tag <= feed_tag;
      s2_tag <= s1_tag;
      s3_tag <= s2_tag;
    end
  end

  // Delay line from the snapshot word to its s12
  always_ff @(posedge pipe_clk) begin
    delay_word[0] <= snap_word12;
    for (int i = 1; i < 7; i++) begin
      delay_word[i] <= delay_word[i - 1];
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 7; i++) begin
        delay_tag[i] <= '0;
      end
      a1_tag <= '0;
      a2_tag <= '0;
    end else begin
      delay_tag[0] <= reduce_active ? 5'd0 : read_tag2;
      for (int i = 1; i < 7; i++) begin
        delay_tag[i] <= delay_tag[i - 1];
      end
      a1_tag <= delay_tag[6];
      a2_tag <= a1_tag;
    end
  end

  // acc += U12 * s12
  logic signed [24:0] a_first_real;
  logic signed [24:0] a_first_imag;
  logic signed [24:0] a_second_real;
  logic signed [24:0] a_second_imag;

  complex_multiply #(.CONJUGATE(1'b0)) u_a_first (
    .clk          (pipe_clk),
    .b_clk        (pipe_clk),
    .a_real       ($signed(delay_word[6][47:36])),
    .a_imag       ($signed(delay_word[6][35:24])),
    .b_real       (s12_real),
    .b_imag       (s12_imag),
    .product_real (a_first_real),
    .product_imag (a_first_imag)
  );

  complex_multiply #(.CONJUGATE(1'b0)) u_a_second (
    .clk          (pipe_clk),
    .b_clk        (pipe_clk),
    .a_real       ($signed(delay_word[6][23:12])),
    .a_imag       ($signed(delay_word[6][11:0])),
    .b_real       (s12_real),
    .b_imag       (s12_imag),
    .product_real (a_second_real),
    .product_imag (a_second_imag)
  );

  // Accumulators by word: the first element of word 0 is the beam and has none.
  // Only one word is accumulated per cycle, so each MAC has one adder pair, and
  // the reduction reads the accumulators through the same select.
  logic signed [ACC_WIDTH-1:0] acc_first_real [1:3];
  logic signed [ACC_WIDTH-1:0] acc_first_imag [1:3];
  logic signed [ACC_WIDTH-1:0] acc_second_real [4];
  logic signed [ACC_WIDTH-1:0] acc_second_imag [4];
  logic signed [ACC_WIDTH-1:0] first_real_current;
  logic signed [ACC_WIDTH-1:0] first_imag_current;
  logic signed [ACC_WIDTH-1:0] second_real_current;
  logic signed [ACC_WIDTH-1:0] second_imag_current;
  logic signed [ACC_WIDTH-1:0] first_real_sum;
  logic signed [ACC_WIDTH-1:0] first_imag_sum;
  logic signed [ACC_WIDTH-1:0] second_real_sum;
  logic signed [ACC_WIDTH-1:0] second_imag_sum;
  logic [1:0] acc_select;
  logic [1:0] reduce_word;

  assign reduce_word = reduce_step[2:1];
  assign acc_select = reduce_active ? reduce_word : a2_tag[1:0];

  always_comb begin
    first_real_current = '0;
    first_imag_current = '0;
    for (int j = 1; j < 4; j++) begin
      if (acc_select == 2'(j)) begin
        first_real_current = acc_first_real[j];
        first_imag_current = acc_first_imag[j];
      end
    end
    second_real_current = acc_second_real[acc_select];
    second_imag_current = acc_second_imag[acc_select];
  end

  assign first_real_sum = (a2_tag[3] ? '0 : first_real_current) + ACC_WIDTH'(a_first_real);
  assign first_imag_sum = (a2_tag[3] ? '0 : first_imag_current) + ACC_WIDTH'(a_first_imag);
  assign second_real_sum = (a2_tag[3] ? '0 : second_real_current) + ACC_WIDTH'(a_second_real);
  assign second_imag_sum = (a2_tag[3] ? '0 : second_imag_current) + ACC_WIDTH'(a_second_imag);

  for (genvar j = 0; j < 4; j++) begin : accumulator_bank
    logic acc_enable;

    assign acc_enable = advance && a2_tag[4] && a2_tag[1:0] == 2'(j);

    gated_register #(.WIDTH(2 * ACC_WIDTH)) u_second (
      .clk         (clk),
      .enable      (acc_enable),
      .test_enable (scan_en),
      .data        ({second_real_sum, second_imag_sum}),
      .value       ({acc_second_real[j], acc_second_imag[j]})
    );

    if (j > 0) begin : beam_free
      gated_register #(.WIDTH(2 * ACC_WIDTH)) u_first (
        .clk         (clk),
        .enable      (acc_enable),
        .test_enable (scan_en),
        .data        ({first_real_sum, first_imag_sum}),
        .value       ({acc_first_real[j], acc_first_imag[j]})
      );
    end
  end

  // Reduction: R = sat16((acc >>> 10) - diag(W, Ld)) or Q = sat16((acc >>> 10) + diag(P, Ld + 3))
  logic [16:0] first_real_reduced;
  logic [16:0] first_imag_reduced;
  logic [16:0] second_real_reduced;
  logic [16:0] second_imag_reduced;

  assign first_real_reduced = reduce_element(first_real_current, operand_word[63:48], warm, diag_load);
  assign first_imag_reduced = reduce_element(first_imag_current, operand_word[47:32], warm, diag_load);
  assign second_real_reduced = reduce_element(second_real_current, operand_word[31:16], warm, diag_load);
  assign second_imag_reduced = reduce_element(second_imag_current, operand_word[15:0], warm, diag_load);

  assign reduce_saturated = reduce_active && !reduce_step[0] && reduce_step < 4'd8
                            && ((reduce_word != 2'd0 && (first_real_reduced[16] || first_imag_reduced[16]))
                                || second_real_reduced[16] || second_imag_reduced[16]);

  always_ff @(posedge pipe_clk) begin
    if (reduce_active && !reduce_step[0]) begin
      if (reduce_word == 2'd0) begin
        reduced[63:32] <= '0;
      end else begin
        reduced[63:32] <= {first_real_reduced[15:0], first_imag_reduced[15:0]};
      end
      reduced[31:0] <= {second_real_reduced[15:0], second_imag_reduced[15:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else begin
      saturated <= (advance && s12_saturated) || reduce_saturated;
    end
  end

  function automatic logic signed [11:0] sat12(input logic signed [S_WIDTH-1:0] value);
    if (value > S_WIDTH'(2047)) begin
      return 12'sd2047;
    end else if (value < -S_WIDTH'(2048)) begin
      return -12'sd2048;
    end else begin
      return 12'(value);
    end
  endfunction

  // Returns the saturation flag above the 16-bit result.
  function automatic logic [16:0] reduce_element(
    input logic signed [ACC_WIDTH-1:0] accumulated,
    input logic [15:0] vector,
    input logic        warm_pass,
    input logic [3:0]  load
  );
    logic signed [21:0] scaled;
    logic signed [15:0] loading;
    logic signed [21:0] sum;
    scaled = 22'(accumulated >>> 10);
    if (load == 4'd0) begin
      loading = '0;
    end else if (warm_pass) begin
      loading = $signed(vector) >>> load;
    end else begin
      loading = $signed(vector) >>> (5'(load) + 5'd3);
    end
    if (warm_pass) begin
      sum = scaled - 22'(loading);
    end else begin
      sum = scaled + 22'(loading);
    end
    if (sum > 22'sd32767) begin
      return {1'b1, 16'h7fff};
    end else if (sum < -22'sd32768) begin
      return {1'b1, 16'h8000};
    end else begin
      return {1'b0, 16'(sum)};
    end
  endfunction

endmodule

// Two-MAC version of the MAC array, which takes one element of a snapshot a
// cycle, so a snapshot needs seven cycles. One MAC forms s = u^H v while the
// other accumulates u * s12 for the snapshot before it. A word is read only
// every other cycle after the first, and its second element is held for the
// next cycle. The pass, the state memory traffic and the reduction follow the
// four-MAC array, with the inner product taken one element a step.
module mac_serial (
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

  // Widths from the largest sums: seven products of at most 2^23 and the beam
  // term 2^20 for s, sixteen such products for an accumulator.
  localparam int S_WIDTH = 27;
  localparam int ACC_WIDTH = 29;
  localparam int DELAY = 10;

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
  logic       read_gap;
  logic [4:0] read_tag1;
  logic [4:0] read_tag2;

  // held second element: {valid, first snapshot, last, word[1:0]}
  logic [4:0]  held_tag;
  logic [23:0] held_element;

  // reduction
  logic [3:0] reduce_step;
  logic       reduce_active;
  logic       advance;
  logic       draining;

  // pipeline tags: {valid, reduce, last, element[2:0]}
  logic [5:0] feed_tag;
  logic [5:0] s1_tag;
  logic [5:0] s2_tag;
  logic [5:0] s3_tag;
  // delay line tags: {valid, first snapshot, last, element[2:0]}
  logic [5:0]  feed_delay_tag;
  logic [5:0]  delay_tag [DELAY];
  logic [23:0] delay_element [DELAY];
  logic [5:0]  a1_tag;
  logic [5:0]  a2_tag;

  logic pipe_clk;

  logic [63:0] operand [4];

  assign busy = (state != IDLE);
  assign read_word = read_count[1:0];

  // The sequencer holds the start command while the array is busy, so the pass reads it as it comes.

  // Control

  assign reduce_active = (state == REDUCE && state_grant) || state == FLUSH;
  assign draining = (state == RUN) && read_count[6] && !read_tag1[4] && !read_tag2[4] && !held_tag[4];
  assign advance = read_tag2[4] || held_tag[4] || draining || reduce_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      state_request <= 1'b0;
      finished <= 1'b0;
      operand_count <= '0;
      operand_tag1 <= 1'b0;
      operand_tag2 <= 1'b0;
      operand_word1 <= '0;
      operand_word2 <= '0;
      read_count <= '0;
      read_slot <= '0;
      read_snapshot <= '0;
      read_gap <= 1'b0;
      read_tag1 <= '0;
      read_tag2 <= '0;
      held_tag <= '0;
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

      // Words 1 to 3 carry two elements, so each is followed by a cycle without a read.
      read_gap <= snap_request && snap_grant && read_word != 2'd0;
      held_tag <= (read_tag2[4] && read_tag2[1:0] != 2'd0) ? read_tag2 : 5'd0;

      case (state)
        IDLE: begin
          if (start) begin
            state <= OPERAND;
            state_request <= 1'b1;
            operand_count <= '0;
            read_count <= '0;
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
            if (read_word == 2'd3) begin
              read_snapshot <= read_snapshot + 4'd1;
              if (5'(read_snapshot) + 5'd1 == start_below) begin
                read_slot <= read_slot + 6'd4;
              end else begin
                read_slot <= read_slot + 6'd1;
              end
            end
          end
          if (a2_tag[5] && a2_tag[3]) begin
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
          if (reduce_step == 4'd11) begin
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
  assign snap_request = (state == RUN) && !read_count[6] && !read_gap;
  assign snap_address = {read_slot, read_word};

  // Operand load and reduction writes share the state port.
  logic [63:0] reduced;

  always_comb begin
    state_read = 1'b0;
    state_write = 1'b0;
    state_address = {start_slot, VECTOR_W, 2'd0};
    state_write_data = reduced;
    if (state == OPERAND && state_grant && !operand_count[2]) begin
      state_read = 1'b1;
      state_address = {start_slot, start_warm ? VECTOR_W : VECTOR_P, operand_count[1:0]};
    end else if (state == REDUCE && state_grant) begin
      if (reduce_step[0]) begin
        state_write = 1'b1;
        state_address = {start_slot, start_warm ? VECTOR_R : VECTOR_Q, reduce_step[2:1]};
      end else if (start_warm && reduce_step != 4'd0) begin
        state_write = 1'b1;
        state_address = {start_slot, VECTOR_P, 2'(reduce_step[3:1] - 3'd1)};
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
  // Bit 0 of each 16-bit part is not kept: the diagonal loading shifts it out
  // and the 12-bit elements start at bit 4.
  for (genvar j = 0; j < 4; j++) begin : operand_bank
    logic [59:0] kept;

    gated_register #(.WIDTH(60)) u_word (
      .clk         (clk),
      .enable      (operand_tag2 && operand_word2 == 2'(j)),
      .test_enable (scan_en),
      .data        ({state_read_data[63:49], state_read_data[47:33], state_read_data[31:17], state_read_data[15:1]}),
      .value       (kept)
    );

    assign operand[j] = {kept[59:45], 1'b0, kept[44:30], 1'b0, kept[29:15], 1'b0, kept[14:0], 1'b0};
  end

  // Element stream
  // Element e of u0..u6 sits in word (e + 1) / 2, in the upper half when e is odd.
  logic [47:0] snap_word12;
  logic [23:0] feed_element;
  logic [23:0] beam_element;

  assign snap_word12 = {snap_read_data[63:52], snap_read_data[47:36],
                        snap_read_data[31:20], snap_read_data[15:4]};
  assign beam_element = snap_word12[47:24];

  gated_register #(.WIDTH(24)) u_held_element (
    .clk         (clk),
    .enable      (read_tag2[4]),
    .test_enable (scan_en),
    .data        (snap_word12[23:0]),
    .value       (held_element)
  );

  always_comb begin
    feed_delay_tag = '0;
    feed_element = held_element;
    if (read_tag2[4]) begin
      if (read_tag2[1:0] == 2'd0) begin
        feed_delay_tag = {1'b1, read_tag2[3], 1'b0, 3'd0};
        feed_element = snap_word12[23:0];
      end else begin
        feed_delay_tag = {1'b1, read_tag2[3], 1'b0, 3'({read_tag2[1:0], 1'b0} - 3'd1)};
        feed_element = snap_word12[47:24];
      end
    end else if (held_tag[4]) begin
      feed_delay_tag = {1'b1, held_tag[3], held_tag[2], 3'({held_tag[1:0], 1'b0})};
    end
  end

  // S1 inputs: the snapshot element during the pass, the reduced element after it
  logic [2:0]  reduce_element_index;
  logic [2:0]  element;
  logic [1:0]  element_word;
  logic [63:0] element_operand;
  logic [23:0] operand_element;
  logic [23:0] reduced_element;
  logic signed [11:0] s_a_real;
  logic signed [11:0] s_a_imag;
  logic signed [11:0] s_b_real;
  logic signed [11:0] s_b_imag;

  assign reduce_element_index = 3'(reduce_step - 4'd2);
  assign element = reduce_active ? reduce_element_index : feed_delay_tag[2:0];
  assign element_word = 2'((4'(element) + 4'd1) >> 1);
  assign element_operand = operand[element_word];
  assign operand_element = pick_element(element_operand, element[0]);
  assign reduced_element = pick_element(reduced, element[0]);

  always_comb begin
    if (reduce_active) begin
      feed_tag = {reduce_step >= 4'd2 && reduce_step <= 4'd8 && state == REDUCE, 1'b1,
                  reduce_step == 4'd8, reduce_element_index};
      // warm: |R12|^2, cold: P12 . Q12
      s_b_real = $signed(reduced_element[23:12]);
      s_b_imag = $signed(reduced_element[11:0]);
      if (start_warm) begin
        s_a_real = $signed(reduced_element[23:12]);
        s_a_imag = $signed(reduced_element[11:0]);
      end else begin
        s_a_real = $signed(operand_element[23:12]);
        s_a_imag = $signed(operand_element[11:0]);
      end
    end else begin
      feed_tag = {feed_delay_tag[5], 1'b0, feed_delay_tag[3:0]};
      s_a_real = $signed(feed_element[23:12]);
      s_a_imag = $signed(feed_element[11:0]);
      s_b_real = $signed(operand_element[23:12]);
      s_b_imag = $signed(operand_element[11:0]);
    end
  end

  // s = u^H v
  logic signed [24:0] s_product_real;
  logic signed [24:0] s_product_imag;

  complex_multiply #(.CONJUGATE(1'b1)) u_s (
    .clk          (pipe_clk),
    .b_clk        (pipe_clk),
    .a_real       (s_a_real),
    .a_imag       (s_a_imag),
    .b_real       (s_b_real),
    .b_imag       (s_b_imag),
    .product_real (s_product_real),
    .product_imag (s_product_imag)
  );

  // The beam term conj(D12) << 9 of the warm pass needs no multiplier. It is
  // held from element 0 of a snapshot until that element reaches the sum.
  logic signed [11:0] beam_real;
  logic signed [11:0] beam_imag;

  gated_register #(.WIDTH(24)) u_beam (
    .clk         (clk),
    .enable      (advance && feed_tag[5] && !feed_tag[4] && feed_tag[2:0] == 3'd0),
    .test_enable (scan_en),
    .data        (beam_element),
    .value       ({beam_real, beam_imag})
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
  logic        warm_pass;

  assign warm_pass = start_warm && !s2_tag[4];

  always_comb begin
    if (s2_tag[2:0] != 3'd0) begin
      s_real_base = s_real;
      s_imag_base = s_imag;
    end else if (warm_pass) begin
      s_real_base = S_WIDTH'(beam_real) <<< 9;
      s_imag_base = -(S_WIDTH'(beam_imag) <<< 9);
    end else begin
      s_real_base = '0;
      s_imag_base = '0;
    end
    // warm pass: s = conj(D12) << 9 - sum conj(U12) W12
    if (warm_pass) begin
      s_real_next = s_real_base - S_WIDTH'(s_product_real);
      s_imag_next = s_imag_base - S_WIDTH'(s_product_imag);
    end else begin
      s_real_next = s_real_base + S_WIDTH'(s_product_real);
      s_imag_next = s_imag_base + S_WIDTH'(s_product_imag);
    end
  end

  assign s_real_scaled = start_warm ? (s_real >>> 9) : (s_real >>> 12);
  assign s_imag_scaled = start_warm ? (s_imag >>> 9) : (s_imag >>> 12);
  assign s12_saturated = s3_tag[5] && !s3_tag[4] && s3_tag[2:0] == 3'd6
                         && (s_real_scaled != S_WIDTH'(sat12(s_real_scaled))
                             || s_imag_scaled != S_WIDTH'(sat12(s_imag_scaled)));

  logic s_final;

  assign s_final = advance && s3_tag[5] && s3_tag[2:0] == 3'd6;

  gated_register #(.WIDTH(2 * S_WIDTH)) u_s_sum (
    .clk         (clk),
    .enable      (advance && s2_tag[5]),
    .test_enable (scan_en),
    .data        ({s_real_next, s_imag_next}),
    .value       ({s_real, s_imag})
  );

  // Negative inner products clamp to zero, so the top bit stays clear.
  gated_register #(.WIDTH(S_WIDTH-1)) u_inner_product (
    .clk         (clk),
    .enable      (s_final && s3_tag[4]),
    .test_enable (scan_en),
    .data        (s_real[S_WIDTH-1] ? '0 : s_real[S_WIDTH-2:0]),
    .value       (inner_product[S_WIDTH-2:0])
  );

  assign inner_product[26:S_WIDTH-1] = '0;

  gated_register #(.WIDTH(24)) u_s12 (
    .clk         (clk),
    .enable      (s_final && !s3_tag[4]),
    .test_enable (scan_en),
    .data        ({sat12(s_real_scaled), sat12(s_imag_scaled)}),
    .value       ({s12_real, s12_imag})
  );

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

  // Delay line from the snapshot element to its s12
  // A ring of ten words: each advance writes one word behind its own clock
  // gate, and the word about to be written holds the element of ten advances ago.
  logic [3:0] delay_pointer;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_pointer <= '0;
    end else begin
      delay_pointer <= (delay_pointer == 4'(DELAY - 1)) ? 4'd0 : delay_pointer + 4'd1;
    end
  end

  for (genvar i = 0; i < DELAY; i++) begin : delay_word
    gated_register #(.WIDTH(24)) u_word (
      .clk         (clk),
      .enable      (advance && delay_pointer == 4'(i)),
      .test_enable (scan_en),
      .data        (feed_element),
      .value       (delay_element[i])
    );
  end

  logic [23:0] delayed_element;

  // The pointer wraps at 9, so values 10 to 15 never occur. Reading words
  // 8 and 9 for all of 8 to 15 keeps every read inside the ring.
  assign delayed_element = delay_pointer[3] ? delay_element[{3'b100, delay_pointer[0]}]
                                            : delay_element[delay_pointer[2:0]];

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DELAY; i++) begin
        delay_tag[i] <= '0;
      end
      a1_tag <= '0;
      a2_tag <= '0;
    end else begin
      delay_tag[0] <= reduce_active ? 6'd0 : feed_delay_tag;
      for (int i = 1; i < DELAY; i++) begin
        delay_tag[i] <= delay_tag[i - 1];
      end
      a1_tag <= delay_tag[DELAY - 1];
      a2_tag <= a1_tag;
    end
  end

  // acc += U12 * s12
  // s12 changes once a snapshot, so the multiplier takes it at the first
  // advance after each load and holds it otherwise. Its gate hangs on clk
  // beside the pipeline gate, not behind it, to keep the b registers at the
  // same clock depth as the rest of the multiplier.
  logic s12_fresh;
  logic s12_operand_clk;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      s12_fresh <= 1'b0;
    end else begin
      s12_fresh <= s_final && !s3_tag[4];
    end
  end

  clock_gate u_s12_operand_gate (
    .clk         (clk),
    .enable      ((advance && s12_fresh) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (s12_operand_clk)
  );

  logic signed [24:0] a_product_real;
  logic signed [24:0] a_product_imag;

  complex_multiply #(.CONJUGATE(1'b0)) u_a (
    .clk          (pipe_clk),
    .b_clk        (s12_operand_clk),
    .a_real       ($signed(delayed_element[23:12])),
    .a_imag       ($signed(delayed_element[11:0])),
    .b_real       (s12_real),
    .b_imag       (s12_imag),
    .product_real (a_product_real),
    .product_imag (a_product_imag)
  );

  // Accumulators by word and half, as in the four-MAC array, behind one adder pair
  logic signed [ACC_WIDTH-1:0] acc_first_real [1:3];
  logic signed [ACC_WIDTH-1:0] acc_first_imag [1:3];
  logic signed [ACC_WIDTH-1:0] acc_second_real [4];
  logic signed [ACC_WIDTH-1:0] acc_second_imag [4];
  logic signed [ACC_WIDTH-1:0] first_real_current;
  logic signed [ACC_WIDTH-1:0] first_imag_current;
  logic signed [ACC_WIDTH-1:0] second_real_current;
  logic signed [ACC_WIDTH-1:0] second_imag_current;
  logic signed [ACC_WIDTH-1:0] real_sum;
  logic signed [ACC_WIDTH-1:0] imag_sum;
  logic [1:0] acc_select;
  logic [1:0] accumulate_word;
  logic       accumulate_first;
  logic [1:0] reduce_word;

  assign reduce_word = reduce_step[2:1];
  assign accumulate_word = 2'((4'(a2_tag[2:0]) + 4'd1) >> 1);
  assign accumulate_first = a2_tag[0];
  assign acc_select = reduce_active ? reduce_word : accumulate_word;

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

  always_comb begin
    if (a2_tag[4]) begin
      real_sum = ACC_WIDTH'(a_product_real);
      imag_sum = ACC_WIDTH'(a_product_imag);
    end else if (accumulate_first) begin
      real_sum = first_real_current + ACC_WIDTH'(a_product_real);
      imag_sum = first_imag_current + ACC_WIDTH'(a_product_imag);
    end else begin
      real_sum = second_real_current + ACC_WIDTH'(a_product_real);
      imag_sum = second_imag_current + ACC_WIDTH'(a_product_imag);
    end
  end

  for (genvar j = 0; j < 4; j++) begin : accumulator_bank
    logic word_enable;

    assign word_enable = advance && a2_tag[5] && accumulate_word == 2'(j);

    gated_register #(.WIDTH(2 * ACC_WIDTH)) u_second (
      .clk         (clk),
      .enable      (word_enable && !accumulate_first),
      .test_enable (scan_en),
      .data        ({real_sum, imag_sum}),
      .value       ({acc_second_real[j], acc_second_imag[j]})
    );

    if (j > 0) begin : beam_free
      gated_register #(.WIDTH(2 * ACC_WIDTH)) u_first (
        .clk         (clk),
        .enable      (word_enable && accumulate_first),
        .test_enable (scan_en),
        .data        ({real_sum, imag_sum}),
        .value       ({acc_first_real[j], acc_first_imag[j]})
      );
    end
  end

  // Reduction: R = sat16((acc >>> 10) - diag(W, Ld)) or Q = sat16((acc >>> 10) + diag(P, Ld + 3))
  logic [63:0] operand_word;
  logic [16:0] first_real_reduced;
  logic [16:0] first_imag_reduced;
  logic [16:0] second_real_reduced;
  logic [16:0] second_imag_reduced;

  assign operand_word = operand[reduce_word];
  assign first_real_reduced = reduce_element(first_real_current, operand_word[63:48], start_warm, start_diag_load);
  assign first_imag_reduced = reduce_element(first_imag_current, operand_word[47:32], start_warm, start_diag_load);
  assign second_real_reduced = reduce_element(second_real_current, operand_word[31:16], start_warm, start_diag_load);
  assign second_imag_reduced = reduce_element(second_imag_current, operand_word[15:0], start_warm, start_diag_load);

  assign reduce_saturated = reduce_active && !reduce_step[0] && reduce_step < 4'd8
                            && ((reduce_word != 2'd0 && (first_real_reduced[16] || first_imag_reduced[16]))
                                || second_real_reduced[16] || second_imag_reduced[16]);

  gated_register #(.WIDTH(64)) u_reduced (
    .clk         (clk),
    .enable      (reduce_active && !reduce_step[0]),
    .test_enable (scan_en),
    .data        ({reduce_word == 2'd0 ? 32'd0 : {first_real_reduced[15:0], first_imag_reduced[15:0]},
                   second_real_reduced[15:0], second_imag_reduced[15:0]}),
    .value       (reduced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else begin
      saturated <= (advance && s12_saturated) || reduce_saturated;
    end
  end

  // {I, Q} at 12 bits of the upper (odd element) or lower half of a word
  function automatic logic [23:0] pick_element(input logic [63:0] word, input logic upper);
    if (upper) begin
      return {word[63:52], word[47:36]};
    end else begin
      return {word[31:20], word[15:4]};
    end
  endfunction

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

// Scan shift through every chain of a gate-level netlist (TOP_LEVEL for wragby_gsc, else gsc_lane)
`timescale 1ns/10ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 52;
`else
  localparam int CHAINS = 10;
`endif
  localparam int MAX_CYCLES = 8192;
  localparam real PERIOD = 40.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // Shift mode, resets held inactive, every functional input quiet
`ifdef TOP_LEVEL
  wragby_gsc dut (
    .clk(clk),
    .rst_n(1'b1),
    .in_valid(1'b0),
    .in_data(128'd0),
    .in_ready(),
    .pulse_strobe(1'b0),
    .out_valid(),
    .out_data(),
    .out_gate(),
    .reg_clk(clk),
    .reg_rst_n(1'b1),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(12'd0),
    .reg_wdata(32'd0),
    .reg_ack(),
    .reg_rdata(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  gsc_lane dut (
    .clk(clk),
    .rst_n(1'b1),
    .lane_id(2'd0),
    .snap_valid(1'b0),
    .snap_word(2'd0),
    .snap_start(1'b0),
    .snap_new_dir(1'b0),
    .snap_data(64'd0),
    .sreq_valid(),
    .sreq_kind(),
    .sreq_slot(),
    .sreq_num(),
    .sreq_den(),
    .srsp_valid(1'b0),
    .srsp_kind(1'b0),
    .srsp_slot(2'd0),
    .srsp_mant(12'd0),
    .srsp_exp(6'd0),
    .res_valid(),
    .res_gate(),
    .res_last(),
    .res_data(),
    .res_credit(1'b0),
    .cfg_adapt_en(1'b0),
    .cfg_warm_en(1'b0),
    .cfg_diag_load(4'd0),
    .stat_sat(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  int out_bit [CHAINS];
  int length [CHAINS];
  bit inverted [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  int checked [CHAINS];
  int wrong [CHAINS];

  // Chain table from the netlist: scan_in bit, scan_out bit, flops, inversion
  task automatic read_chains();
    string path;
    int file, chain, out, flops, flip, found;
    for (int index = 0; index < CHAINS; index++)
      length[index] = -1;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    while (!$feof(file)) begin
      found = $fscanf(file, "%d %d %d %d\n", chain, out, flops, flip);
      if (found != 4)
        $fatal(1, "cannot read a line of %s", path);
      if (chain < 0 || chain >= CHAINS || out < 0 || out >= CHAINS || flops < 1)
        $fatal(1, "chain %0d -> %0d of %0d flops does not fit this level", chain, out, flops);
      out_bit[chain] = out;
      length[chain] = flops;
      inverted[chain] = flip;
    end
    $fclose(file);
    for (int index = 0; index < CHAINS; index++)
      if (length[index] < 0)
        $fatal(1, "scan_in[%0d] is missing from %s", index, path);
  endtask

  // Pattern: 0101..., then 0011..., then a different pseudo-random sequence on
  // each chain. The last phase catches two chains crossed over, which the
  // first two cannot, since every chain gets the same bits there.
  function automatic bit pattern_bit(int chain, int cycle, int phase_length, ref logic [15:0] lfsr);
    if (cycle < phase_length)
      return cycle[0];
    if (cycle < 2 * phase_length)
      return cycle[1];
    if (cycle < 3 * phase_length) begin
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      return lfsr[0];
    end
    return 1'b0;
  endfunction

  initial begin
    int longest, phase_length, pattern_cycles, cycles, failed;
    logic [15:0] lfsr [CHAINS];

    read_chains();
    longest = 0;
    foreach (length[index])
      longest = (length[index] > longest) ? length[index] : longest;
    phase_length = longest + 16;
    pattern_cycles = 3 * phase_length;
    cycles = pattern_cycles + longest + 1;
    if (cycles > MAX_CYCLES)
      $fatal(1, "chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
    foreach (lfsr[index])
      lfsr[index] = 16'hACE1 ^ (16'(index) * 16'h0F3B);
    $display("scan shift: %0d chains, longest %0d, %0d cycles at %0.1f ns", CHAINS, longest, cycles, PERIOD);

    // Drive after each rising edge and sample just before the next one
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = pattern_bit(chain, cycle, phase_length, lfsr[chain]);
        scan_in[chain] = sent[chain][cycle];
      end
      #(PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected, seen;
        int back;
        back = cycle - length[chain];
        if (back < 0 || back >= pattern_cycles)
          continue;
        expected = sent[chain][back] ^ inverted[chain];
        seen = scan_out[out_bit[chain]];
        checked[chain]++;
        if (seen !== expected) begin
          if (wrong[chain] == 0)
            $display("chain %0d: cycle %0d scan_out[%0d] is %b, scan_in of cycle %0d was %b",
                     chain, cycle, out_bit[chain], seen, back, expected);
          wrong[chain]++;
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %3d  checked %4d  wrong %4d", chain, length[chain], checked[chain], wrong[chain]);
      if (wrong[chain] != 0 || checked[chain] != pattern_cycles)
        failed++;
    end
    if (failed != 0)
      $error("scan shift: FAIL on %0d of %0d chains", failed, CHAINS);
    else
      $display("scan shift: pass");
    $finish;
  end

endmodule

// Self-checking top-level testbench of wragby_gsc, playing the cases in tests/cases

`timescale 1ns/1ps

module wragby_gsc_tb;

  localparam int STIMULUS_DEPTH = 4096;
  localparam int EXPECTED_DEPTH = 4096;
  localparam int MAX_ERRORS = 8;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [31:0] ID_VALUE = 32'h5747_5343;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0003;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_SNAP = 8'h01;
  localparam logic [7:0] OP_STROBE = 8'h02;
  localparam logic [7:0] OP_WRITE = 8'h03;
  localparam logic [7:0] OP_READ = 8'h04;
  localparam logic [7:0] OP_IDLE = 8'h05;
  localparam logic [7:0] OP_DRAIN = 8'h06;
  localparam logic [7:0] OP_CORE_RESET = 8'h07;
  localparam logic [7:0] OP_REG_RESET = 8'h08;
  localparam logic [7:0] OP_HALF = 8'h09;
  localparam logic [7:0] OP_READ_DURING_CORE_RESET = 8'h0A;
  localparam logic [7:0] OP_OVERLAP = 8'h0B;
  localparam logic [7:0] OP_RESET_STROBE = 8'h0C;

  // Waits, in clk cycles unless named otherwise
  localparam int READY_TIMEOUT = 20000;
  localparam int SAMPLE_TIMEOUT = 20000;
  localparam int QUIET_CYCLES = 3000;
  localparam int ACK_TIMEOUT = 64;
  localparam int RELEASE_READY_TIMEOUT = 400;
  localparam int DRAIN_SETTLE = 64;

  // Ingress pacing
  localparam int CREDIT_PERIOD = 120;
  localparam int CREDIT_BURST = 2;

  // Clocks
  real period_ns = 8.333;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clk period %0.3f ns", period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The odd offset keeps reg_clk edges away from clk edges at the start.
  initial begin
    #3.7;
    forever #12.5 reg_clk = ~reg_clk;
  end

  // DUT
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  // Both resets fall before the first clock edge. A gate-level start has
  // random register values, and an edge on the reset pins clears the
  // asynchronous ones before any clock can move them.
  initial begin
    #1.0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
  end
  logic in_valid = 1'b0;
  logic [127:0] in_data = '0;
  logic pulse_strobe = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [51:0] scan_in = '0;

  wire in_ready;
  wire out_valid;
  wire [63:0] out_data;
  wire [8:0] out_gate;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [51:0] scan_out;

  wragby_gsc dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_ready     (in_ready),
    .pulse_strobe (pulse_strobe),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_gate     (out_gate),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // A lane of its own for the lane hold run, with its clock off elsewhere
  logic  lane_hold_run = 1'b0;
  logic  lane_hold_done;
  int    lane_hold_errors;
  string lane_hold_first_error;

  lane_hold_bench u_lane_hold (
    .clk         (clk),
    .run         (lane_hold_run),
    .done        (lane_hold_done),
    .errors      (lane_hold_errors),
    .first_error (lane_hold_first_error)
  );

  // Run state
  string test_name = "";
  string case_names[$];
  string case_name = "";
  bit source_gaps = 1'b0;
  int errors = 0;
  string first_error = "";
  longint cycle = 0;
  int record_index = 0;
  bit verbose = 1'b0;
  longint case_start_cycle = 0;
  longint case_budget = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Errors
  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d error(s), first: %s", errors, first_error);
      $error("%s", first_error);
    end
    $finish;
  endtask

  function automatic void report_error(string text);
    string where = $sformatf("[%0.3f ns, case %s, record %0d] %s", $realtime, case_name, record_index, text);
    errors++;
    if (errors == 1)
      first_error = where;
    $display("ERROR %s", where);
  endfunction

  always @(posedge clk)
    if (errors >= MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end

  // Case files
  logic [287:0] stimulus [0:STIMULUS_DEPTH-1];
  logic [95:0] expected [0:EXPECTED_DEPTH-1];
  int expected_count = 0;
  int last_required = -1;

  // Flag of an expected sample that a core reset may have lost
  localparam int FLAG_OPTIONAL = 88;

  // Flags of a pulse with two outcomes: its samples with FLAG_CHOICE, then
  // the other outcome of the same gates with FLAG_OTHER. All gates of the
  // pulse must take one of the two.
  localparam int FLAG_CHOICE = 89;
  localparam int FLAG_OTHER = 90;
  int choice_length [0:EXPECTED_DEPTH-1];
  int choice_start [0:EXPECTED_DEPTH-1];
  int choice_blocks = 0;

  function automatic bit file_exists(string path);
    int descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic void split_names(string text);
    string word = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == " ") begin
        if (word.len() > 0)
          case_names.push_back(word);
        word = "";
      end else begin
        word = {word, text.substr(i, i)};
      end
    end
    if (word.len() > 0)
      case_names.push_back(word);
  endfunction

  // A record past the end of a file stays all ones, which no valid record is.
  // +cases=DIR reads the cases of a patched copy from the project's root.
  function automatic bit load_case(string name);
    string folder = "tests/cases";
    string stimulus_path;
    string expected_path;
    void'($value$plusargs("cases=%s", folder));
    stimulus_path = $sformatf("%s/%s.stim", folder, name);
    expected_path = $sformatf("%s/%s.exp", folder, name);
    if (!file_exists(stimulus_path) || !file_exists(expected_path)) begin
      report_error($sformatf("missing %s or %s", stimulus_path, expected_path));
      return 1'b0;
    end
    for (int i = 0; i < STIMULUS_DEPTH; i++)
      stimulus[i] = '1;
    for (int i = 0; i < EXPECTED_DEPTH; i++)
      expected[i] = '1;
    $readmemh(stimulus_path, stimulus);
    $readmemh(expected_path, expected);

    if (stimulus[STIMULUS_DEPTH-1] !== '1 || expected[EXPECTED_DEPTH-1] !== '1) begin
      report_error($sformatf("case %s is longer than the bench holds", name));
      return 1'b0;
    end

    expected_count = 0;
    last_required = -1;
    choice_blocks = 0;
    while (expected_count < EXPECTED_DEPTH && expected[expected_count] !== '1) begin
      if ($isunknown(expected[expected_count]) || expected[expected_count][87:73] != 0 || expected[expected_count][95:91] != 0
          || expected[expected_count][90:88] inside {3'b011, 3'b101, 3'b110, 3'b111}) begin
        report_error($sformatf("bad record %0d in %s", expected_count, expected_path));
        return 1'b0;
      end
      if (!expected[expected_count][FLAG_OPTIONAL] && !expected[expected_count][FLAG_OTHER])
        last_required = expected_count;
      choice_length[expected_count] = 0;
      expected_count++;
    end

    // Each run of FLAG_CHOICE records must be followed by as many FLAG_OTHER records of the same gates.
    for (int i = 0; i < expected_count; ) begin
      if (expected[i][FLAG_CHOICE]) begin
        int length = 0;
        while (i + length < expected_count && expected[i + length][FLAG_CHOICE])
          length++;
        for (int k = 0; k < length; k++) begin
          if (i + length + k >= expected_count || !expected[i + length + k][FLAG_OTHER]
              || expected[i + length + k][72:64] !== expected[i + k][72:64]) begin
            report_error($sformatf("record %0d in %s: a choice of %0d samples without its other outcome", i, expected_path, length));
            return 1'b0;
          end
          choice_length[i + k] = length;
          choice_start[i + k] = i;
        end
        choice_blocks++;
        i += 2 * length;
      end else if (expected[i][FLAG_OTHER]) begin
        report_error($sformatf("record %0d in %s: other outcome without a choice", i, expected_path));
        return 1'b0;
      end else begin
        i++;
      end
    end
    if (choice_blocks == 0)
      $display("case %s: %0d expected samples, %0d required", name, expected_count, last_required + 1);
    else
      $display("case %s: %0d expected records, %0d pulses with two outcomes", name, expected_count, choice_blocks);
    return 1'b1;
  endfunction

  // Sample monitor
  int expected_index = 0;
  int samples_seen = 0;
  int samples_matched = 0;
  int reads_checked = 0;
  longint last_sample_cycle = 0;
  bit expect_gate_zero = 1'b1;
  logic [8:0] previous_gate = '0;
  int output_pulses = 0;
  localparam int FIGURE_GATE = 32;
  localparam int FIGURE_SPAN = 512;
  longint figure_first_cycle = 0;
  longint figure_last_cycle = 0;

  function automatic bit sample_matches(int index, logic [8:0] gate, logic [63:0] data);
    return expected[index][72:64] === gate && expected[index][63:0] === data;
  endfunction

  // Outcome of the current pulse with two: 0 not yet decided, 1 the first, 2 the other
  int choice_taken = 0;
  int other_outcomes = 0;

  function automatic void check_choice(logic [8:0] gate, logic [63:0] data);
    int length = choice_length[expected_index];
    int start = choice_start[expected_index];
    bit first = sample_matches(expected_index, gate, data);
    bit other = sample_matches(expected_index + length, gate, data);
    if (expected_index == start)
      choice_taken = 0;
    if (!first && !other) begin
      report_error($sformatf("sample %0d: expected gate %0d I %h Q %h or I %h Q %h, got gate %0d I %h Q %h",
                             expected_index, expected[expected_index][72:64], expected[expected_index][63:32],
                             expected[expected_index][31:0], expected[expected_index + length][63:32],
                             expected[expected_index + length][31:0], gate, data[63:32], data[31:0]));
    end else if ((choice_taken == 1 && !first) || (choice_taken == 2 && !other)) begin
      report_error($sformatf("sample %0d: gate %0d takes outcome %0d of its pulse, an earlier gate outcome %0d",
                             expected_index, gate, 3 - choice_taken, choice_taken));
    end else begin
      samples_matched++;
      if (first != other)
        choice_taken = first ? 1 : 2;
    end
    expected_index++;
    if (expected_index == start + length) begin
      if (choice_taken == 2)
        other_outcomes++;
      expected_index += length;
    end
  endfunction

  function automatic void check_sample(logic [8:0] gate, logic [63:0] data);
    if (verbose)
      $display("cycle %0d: sample gate %0d I %h Q %h", cycle, gate, data[63:32], data[31:0]);
    samples_seen++;
    last_sample_cycle = cycle;

    if (expect_gate_zero ? gate !== 9'd0 : (gate !== 9'd0 && gate !== previous_gate + 9'd1))
      report_error($sformatf("gate %0d out of order after gate %0d", gate, previous_gate));
    expect_gate_zero = 1'b0;
    previous_gate = gate;

    // Gates near a pulse edge leave in bursts, so the rate is taken over one whole pulse period.
    if (gate == 9'd0)
      output_pulses++;
    if (output_pulses == 1 && gate == FIGURE_GATE)
      figure_first_cycle = cycle;
    if (output_pulses == 2 && gate == FIGURE_GATE)
      figure_last_cycle = cycle;

    // A lost optional sample means the rest of its pulse is lost too. Two resets with no required
    // sample between them leave one optional run, so the next group may start at any optional gate 0.
    if (expected_index < expected_count && expected[expected_index][88] && !sample_matches(expected_index, gate, data)) begin
      expected_index++;
      while (expected_index < expected_count && expected[expected_index][88] &&
             !(expected[expected_index][72:64] == 9'd0 && sample_matches(expected_index, gate, data)))
        expected_index++;
    end

    if (expected_index < expected_count && expected[expected_index][FLAG_CHOICE]) begin
      check_choice(gate, data);
    end else if (expected_index >= expected_count) begin
      report_error($sformatf("unexpected sample %0d: gate %0d I %h Q %h", samples_seen - 1, gate, data[63:32], data[31:0]));
    end else if (!sample_matches(expected_index, gate, data)) begin
      report_error($sformatf("sample %0d: expected gate %0d I %h Q %h, got gate %0d I %h Q %h",
                             expected_index, expected[expected_index][72:64], expected[expected_index][63:32], expected[expected_index][31:0],
                             gate, data[63:32], data[31:0]));
      expected_index++;
    end else begin
      samples_matched++;
      expected_index++;
    end
  endfunction

  // Checker state
  bit core_checking = 1'b0;
  bit reg_checking = 1'b0;
  bit strobe_since_reset = 1'b0;
  int edges_since_release = 0;
  bit source_beat1 = 1'b0;
  bit mid_snapshot = 1'b0;
  bit beat_taken = 1'b0;
  longint accept_cycles[$];

  always @(rst_n)
    if (verbose)
      $display("%0.3f ns: rst_n %b", $realtime, rst_n);

  always @(reg_rst_n)
    if (verbose)
      $display("%0.3f ns: reg_rst_n %b", $realtime, reg_rst_n);

  always @(negedge rst_n) begin
    strobe_since_reset = 1'b0;
    mid_snapshot = 1'b0;
    expect_gate_zero = 1'b1;
    accept_cycles.delete();
    #0.5;
    if (core_checking && in_ready !== 1'b0)
      report_error("in_ready is not low after rst_n fell");
  end

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      edges_since_release <= 0;
    else if (edges_since_release < 3)
      edges_since_release <= edges_since_release + 1;

  // Credit rule: at most CREDIT_BURST + floor(t / CREDIT_PERIOD) snapshots in any t cycles
  function automatic void check_credit();
    int count = accept_cycles.size();
    longint newest = accept_cycles[count - 1];
    for (int i = 0; i < count - 1; i++) begin
      longint window = newest - accept_cycles[i] + 1;
      if (count - i > CREDIT_BURST + window / CREDIT_PERIOD) begin
        report_error($sformatf("%0d snapshots accepted in %0d cycles", count - i, window));
        break;
      end
    end
  endfunction

  // Ingress checks
  always @(posedge clk) begin
    beat_taken <= in_valid === 1'b1 && in_ready === 1'b1;

    if (core_checking) begin
      if ($isunknown(in_ready))
        report_error("in_ready is unknown");
      else if (rst_n === 1'b0 && in_ready)
        report_error("in_ready high during core reset");
      else if (edges_since_release < 3 && in_ready)
        report_error($sformatf("in_ready high at clk edge %0d after rst_n rose", edges_since_release + 1));

      if (rst_n === 1'b1 && mid_snapshot && in_ready !== 1'b1)
        report_error("in_ready dropped between beat 0 and beat 1");

      // A strobe drops a half snapshot, which then does not count against the credit.
      // The core leaves reset at the second edge after rst_n rises, so the third edge is the first to see a strobe.
      if (rst_n === 1'b1 && pulse_strobe === 1'b1 && edges_since_release >= 2) begin
        if (mid_snapshot)
          void'(accept_cycles.pop_back());
        strobe_since_reset = 1'b1;
        mid_snapshot = 1'b0;
      end

      if (rst_n === 1'b1 && in_valid === 1'b1 && in_ready === 1'b1 && strobe_since_reset) begin
        if (source_beat1) begin
          mid_snapshot = 1'b0;
        end else begin
          mid_snapshot = 1'b1;
          accept_cycles.push_back(cycle);
          if (verbose)
            $display("%0.3f ns, cycle %0d: snapshot %0d accepted", $realtime, cycle, accept_cycles.size() - 1);
          check_credit();
        end
      end
    end
  end

  // Egress checks
  always @(posedge clk) begin
    if (core_checking) begin
      if ($isunknown(out_valid)) begin
        report_error("out_valid is unknown");
      end else if (out_valid) begin
        if (!strobe_since_reset)
          report_error("sample emitted before the first strobe after reset");
        if ($isunknown({out_gate, out_data}))
          report_error($sformatf("sample has unknown bits: gate %b data %h", out_gate, out_data));
        check_sample(out_gate, out_data);
      end
    end
  end

  // Register port checks
  logic previous_ack = 1'b0;
  logic previous_req = 1'b0;
  logic [31:0] previous_rdata = '0;
  bit reset_between_edges = 1'b0;
  bit request_answered = 1'b0;
  bit fresh_request_in_reset = 1'b0;
  realtime last_reg_edge = 0.0;

  // A core reset may make the DUT serve a held request again, so a second acknowledge is then allowed.
  always @(negedge rst_n or negedge reg_rst_n) begin
    reset_between_edges = 1'b1;
    request_answered = 1'b0;
  end

  always @(posedge reg_clk) begin
    last_reg_edge = $realtime;

    if (reg_checking) begin
      if ($isunknown(reg_ack))
        report_error("reg_ack is unknown");
      else if (reg_rst_n === 1'b0 && reg_ack)
        report_error("reg_ack high during register port reset");

      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        report_error("reg_rdata unknown while reg_ack is high");

      if (reg_ack === 1'b1 && previous_ack === 1'b0) begin
        if (previous_req !== 1'b1)
          report_error("reg_ack rose without a request");
        if (request_answered)
          report_error("reg_ack rose twice for one request");
        request_answered = 1'b1;
      end
      if (reg_ack === 1'b0 && previous_ack === 1'b1 && previous_req !== 1'b0 && !reset_between_edges)
        report_error("reg_ack fell while reg_req was high");
      if (reg_ack === 1'b1 && previous_ack === 1'b1 && reg_rdata !== previous_rdata)
        report_error("reg_rdata changed while reg_ack was high");
      if (reg_req === 1'b1 && previous_req === 1'b0)
        request_answered = 1'b0;

      if (rst_n === 1'b0 && reg_req === 1'b1 && previous_req === 1'b0)
        fresh_request_in_reset = 1'b1;
      if (rst_n === 1'b1)
        fresh_request_in_reset = 1'b0;
      if (fresh_request_in_reset && reg_ack === 1'b1)
        report_error("reg_ack high for a request raised during core reset");
    end

    previous_ack = reg_ack;
    previous_req = reg_req;
    previous_rdata = reg_rdata;
    reset_between_edges = 1'b0;
  end

  // reg_ack may move only on a reg_clk edge, or fall with a reset.
  always @(reg_ack)
    if (reg_checking && $realtime != last_reg_edge) begin
      if (reg_ack === 1'b1)
        report_error("reg_ack rose between reg_clk edges");
      else if (reg_ack === 1'b0 && reg_rst_n === 1'b1 && rst_n === 1'b1)
        report_error("reg_ack fell between reg_clk edges outside a reset");
    end

  // Source
  function automatic void source_idle();
    in_valid = 1'b0;
    pulse_strobe = 1'b0;
    in_data = {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  task automatic idle_cycles(int count);
    repeat (count) begin
      source_idle();
      @(negedge clk);
    end
  endtask

  task automatic random_gap(int limit);
    if (source_gaps && $urandom_range(1, 0) == 1)
      idle_cycles($urandom_range(limit, 1));
  endtask

  // Offers one beat from a falling edge and returns on the falling edge after its transfer.
  task automatic offer_beat(logic [127:0] data, bit beat1, bit strobe);
    int waited = 0;
    source_beat1 = beat1;
    forever begin
      in_valid = 1'b1;
      in_data = data;
      pulse_strobe = strobe && in_ready === 1'b1;
      @(negedge clk);
      if (beat_taken)
        break;
      waited++;
      if (waited == READY_TIMEOUT) begin
        report_error($sformatf("beat %0d not taken in %0d cycles", beat1, READY_TIMEOUT));
        break;
      end
    end
    source_idle();
  endtask

  task automatic send_snapshot(logic [255:0] payload, bit strobe, int idle, bit whole);
    idle_cycles(idle);
    random_gap(6);
    offer_beat(payload[127:0], 1'b0, strobe);
    if (whole) begin
      random_gap(4);
      offer_beat(payload[255:128], 1'b1, 1'b0);
    end
  endtask

  task automatic strobe_alone(int idle);
    idle_cycles(idle);
    in_valid = 1'b0;
    pulse_strobe = 1'b1;
    @(negedge clk);
    source_idle();
  endtask

  // Register port
  bit reg_busy = 1'b0;

  int reg_reset_events = 0;

  always @(negedge reg_rst_n)
    reg_reset_events++;

  // Starts on a falling edge of reg_clk. Gives up when reg_rst_n falls, because that reset drops the request.
  task automatic reg_transfer(bit write, logic [11:0] address, logic [31:0] data,
                              output logic [31:0] rdata, output bit completed);
    int waited = 0;
    int resets_at_start = reg_reset_events;
    completed = 1'b0;
    rdata = 'x;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    if (verbose)
      $display("%0.3f ns: %s 0x%h raised", $realtime, write ? "write" : "read", address);
    forever begin
      @(negedge reg_clk);
      if (reg_reset_events != resets_at_start)
        break;
      if (reg_ack === 1'b1) begin
        if (verbose)
          $display("%0.3f ns: acknowledged, data %h", $realtime, reg_rdata);
        rdata = reg_rdata;
        completed = 1'b1;
        break;
      end
      if (rst_n === 1'b1)
        waited++;
      if (waited == ACK_TIMEOUT) begin
        report_error($sformatf("no reg_ack for %s of 0x%h in %0d reg_clk cycles", write ? "write" : "read", address, ACK_TIMEOUT));
        break;
      end
    end

    // The request may stay up a little after the acknowledge, which must then hold.
    if (completed)
      repeat ($urandom_range(2, 0)) begin
        @(negedge reg_clk);
        if (reg_reset_events != resets_at_start)
          break;
      end
    reg_req = 1'b0;

    waited = 0;
    while (completed && reg_ack === 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (completed && reg_ack === 1'b1)
      report_error("reg_ack stuck high after reg_req fell");
    reg_we = $urandom_range(1, 0);
    reg_addr = $urandom();
    reg_wdata = $urandom();
  endtask

  task automatic wait_port_idle();
    while (reg_busy)
      @(negedge reg_clk);
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    wait_port_idle();
    reg_busy = 1'b1;
    @(negedge reg_clk);
    reg_transfer(1'b1, address, data, unused, completed);
    reg_busy = 1'b0;
  endtask

  task automatic register_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] value;
    bit completed;
    wait_port_idle();
    reg_busy = 1'b1;
    @(negedge reg_clk);
    reg_transfer(1'b0, address, 'x, value, completed);
    reg_busy = 1'b0;
    reads_checked++;
    if (completed && (value & mask) !== (expected & mask))
      report_error($sformatf("read 0x%h: expected %h under mask %h, got %h", address, expected, mask, value));
  endtask

  // Background accesses around resets, with reg_busy set by the caller
  task automatic background_read_id();
    logic [31:0] value;
    bit completed;
    @(negedge reg_clk);
    reg_transfer(1'b0, ADDR_ID, 'x, value, completed);
    reads_checked++;
    if (!completed)
      report_error("ID read after a reset was dropped");
    else if (value !== ID_VALUE)
      report_error($sformatf("ID read after a reset returned %h", value));
    reg_busy = 1'b0;
  endtask

  task automatic background_write_control();
    logic [31:0] unused;
    bit completed;
    @(negedge reg_clk);
    reg_transfer(1'b1, ADDR_CONTROL, CONTROL_RESET, unused, completed);
    reg_busy = 1'b0;
  endtask

  bit abandoned_done = 1'b0;

  task automatic background_abandoned_read();
    logic [31:0] unused;
    bit completed;
    @(negedge reg_clk);
    reg_transfer(1'b0, ADDR_CONTROL, 'x, unused, completed);
    abandoned_done = 1'b1;
  endtask

  // Shadow coefficient patterns
  localparam logic [11:0] ADDR_COEF_SHADOW = 12'h040;
  localparam logic [31:0] COEF_RESET = 32'h4000_0000;

  // COEF_SHADOW writes do nothing until a COMMIT, so the bench may test them before a case and put
  // back the reset value. Each channel gets its own pattern, which shows aliased addresses.
  function automatic logic [31:0] shadow_pattern(int step, int channel);
    logic [31:0] pattern = 32'hAAAA_5555 ^ (channel * 32'h0101_0101);
    if (step == 0)
      return pattern;
    if (step == 1)
      return ~pattern;
    return COEF_RESET;
  endfunction

  localparam logic [31:0] HELD_PATTERN = 32'h5A5B_A5A5;

  task automatic shadow_pattern_check();
    logic [31:0] unused;
    bit completed;
    for (int step = 0; step < 3; step++) begin
      for (int c = 0; c < 8; c++)
        register_write(ADDR_COEF_SHADOW + 12'(4 * c), shadow_pattern(step, c));
      for (int c = 0; c < 8; c++)
        register_read(ADDR_COEF_SHADOW + 12'(4 * c), shadow_pattern(step, c), '1);
    end

    // A write raised during a core reset must land once the reset ends.
    access_during_core_reset(12, 1'b1, ADDR_COEF_SHADOW + 12'd12, HELD_PATTERN, unused, completed);
    register_read(ADDR_COEF_SHADOW + 12'd12, HELD_PATTERN, '1);
    register_write(ADDR_COEF_SHADOW + 12'd12, COEF_RESET);
    @(negedge clk);
  endtask

  // Resets
  int core_resets = 0;
  int reg_resets = 0;

  // Access that overlaps the next records, for accesses that meet a pulse start or a status event.
  // A read may return either of two values.
  task automatic overlap_access(int cycles, logic [255:0] payload);
    wait_port_idle();
    reg_busy = 1'b1;
    fork
      begin
        logic [31:0] value;
        bit completed;
        logic [31:0] mask = payload[95:64];
        @(negedge reg_clk);
        reg_transfer(payload[128], payload[43:32], payload[31:0], value, completed);
        if (!payload[128]) begin
          reads_checked++;
          if (completed && (value & mask) !== (payload[31:0] & mask) && (value & mask) !== (payload[127:96] & mask))
            report_error($sformatf("overlapping read 0x%h: expected %h or %h under mask %h, got %h",
                                   payload[43:32], payload[31:0], payload[127:96], mask, value));
        end
        if (!completed)
          report_error($sformatf("overlapping access to 0x%h never completed", payload[43:32]));
        reg_busy = 1'b0;
      end
    join_none
    wait (reg_req === 1'b1);
    @(negedge clk);
    repeat (cycles) @(negedge clk);
  endtask

  // Core reset with pulse_strobe high at one clk edge after rst_n rises
  task automatic reset_strobe(int cycles, int edge_number);
    wait_port_idle();
    core_resets++;
    assert_core_reset();
    source_idle();
    release_core_reset(cycles);
    repeat (edge_number - 1) @(posedge clk);
    @(negedge clk);
    pulse_strobe = 1'b1;
    @(negedge clk);
    pulse_strobe = 1'b0;
  endtask

  task automatic assert_core_reset();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset(int cycles);
    repeat (cycles) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  // A beat is offered from the reset until in_ready takes it. It falls before the first strobe, so the
  // DUT must drop it, and any effect it has shows in the samples.
  task automatic offer_beat_after_reset();
    int waited = 0;
    source_beat1 = 1'b0;
    in_valid = 1'b1;
    in_data = {4{32'hdead_beef}};
    @(negedge clk);
    while (!beat_taken && waited < RELEASE_READY_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (!beat_taken)
      report_error($sformatf("in_ready still low %0d cycles after core reset", RELEASE_READY_TIMEOUT));
    source_idle();
  endtask

  // A write of CONTROL's reset value is hit by every other core reset at a varying point. Its outcome
  // is the same whether it lands before or after the reset.
  task automatic core_reset(int cycles);
    bit write_in_flight = 1'b0;
    core_resets++;
    if (core_resets % 2 == 1 && !reg_busy) begin
      reg_busy = 1'b1;
      write_in_flight = 1'b1;
      fork
        background_write_control();
      join_none
      wait (reg_req === 1'b1);
      repeat (1 + 5 * ((core_resets / 2) % 4)) @(posedge clk);
    end

    assert_core_reset();
    in_valid = 1'b1;
    in_data = {4{32'hdead_beef}};
    release_core_reset(cycles);

    if (!write_in_flight && !reg_busy) begin
      reg_busy = 1'b1;
      fork
        background_read_id();
      join_none
    end
    offer_beat_after_reset();
  endtask

  // Access raised during a core reset
  task automatic access_during_core_reset(int cycles, bit write, logic [11:0] address, logic [31:0] data,
                                          output logic [31:0] value, output bit completed);
    logic [31:0] access_value;
    bit access_completed;
    bit access_done = 1'b0;
    wait_port_idle();
    reg_busy = 1'b1;
    core_resets++;

    assert_core_reset();
    in_valid = 1'b1;
    in_data = {4{32'hdead_beef}};
    fork
      begin
        @(negedge reg_clk);
        reg_transfer(write, address, data, access_value, access_completed);
        access_done = 1'b1;
      end
    join_none
    release_core_reset(cycles);
    offer_beat_after_reset();
    wait (access_done);
    value = access_value;
    completed = access_completed;
    reg_busy = 1'b0;
    @(negedge clk);

    if (!completed)
      report_error($sformatf("%s of 0x%h raised during core reset never completed", write ? "write" : "read", address));
  endtask

  task automatic read_during_core_reset(int cycles, logic [11:0] address, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] value;
    bit completed;
    access_during_core_reset(cycles, 1'b0, address, 'x, value, completed);
    reads_checked++;
    if (completed && (value & mask) !== (expected & mask))
      report_error($sformatf("read of 0x%h raised during core reset: expected %h under mask %h, got %h", address, expected, mask, value));
  endtask

  // Access raised at the first reg_clk edge after a register port reset, with reg_busy set by the caller
  task automatic background_access(logic [255:0] payload);
    logic [31:0] value;
    bit completed;
    logic [31:0] mask = payload[95:64];
    @(negedge reg_clk);
    reg_transfer(payload[128], payload[43:32], payload[31:0], value, completed);
    if (!completed) begin
      report_error($sformatf("access to 0x%h after a reset was dropped", payload[43:32]));
    end else if (!payload[128]) begin
      reads_checked++;
      if ((value & mask) !== (payload[31:0] & mask))
        report_error($sformatf("read 0x%h after a reset: expected %h under mask %h, got %h", payload[43:32], payload[31:0], mask, value));
    end
    reg_busy = 1'b0;
  endtask

  task automatic write_during_core_reset(int cycles, logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    access_during_core_reset(cycles, 1'b1, address, data, unused, completed);
  endtask

  // Read across a register port reset, then a fresh read in the first cycle after it.
  // With payload[130] set, the fresh access is the one the payload gives.
  task automatic reg_reset(int cycles, logic [255:0] payload);
    wait_port_idle();
    reg_busy = 1'b1;
    reg_resets++;
    abandoned_done = 1'b0;
    fork
      background_abandoned_read();
    join_none
    repeat (1 + reg_resets % 6) @(posedge reg_clk);
    #5.0;
    reg_rst_n = 1'b0;
    repeat (cycles > 0 ? cycles : 1) @(posedge reg_clk);
    #5.0;
    reg_rst_n = 1'b1;
    wait (abandoned_done);
    if (payload[130])
      background_access(payload);
    else
      background_read_id();
  endtask

  task automatic reset_both();
    assert_core_reset();
    reg_rst_n = 1'b0;
    source_idle();
    reg_req = 1'b0;
    repeat (8) @(posedge clk);
    core_checking = 1'b1;
    reg_checking = 1'b1;
    #(period_ns / 4.0);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    @(negedge clk);
  endtask

  // Waits
  task automatic wait_quiet(int cycles);
    longint start = cycle;
    while (cycle - last_sample_cycle < cycles || cycle - start < cycles)
      @(negedge clk);
  endtask

  task automatic wait_required(int count);
    int last = -1;
    for (int i = 0; i < count && i < expected_count; i++)
      if (!expected[i][88] && !expected[i][FLAG_OTHER])
        last = i;
    last_sample_cycle = cycle;
    while (expected_index <= last && cycle - last_sample_cycle < SAMPLE_TIMEOUT)
      @(negedge clk);
    if (expected_index <= last) begin
      while (expected_index <= last && expected[expected_index][88])
        expected_index++;
      report_error($sformatf("sample %0d (gate %0d I %h Q %h) never came, %0d of %0d samples left",
                             expected_index, expected[expected_index][72:64], expected[expected_index][63:32], expected[expected_index][31:0],
                             expected_count - expected_index, expected_count));
      expected_index = last + 1;
    end
  endtask

  // The argument counts the expected records that come before this point.
  task automatic drain(int count);
    source_idle();
    wait_required(count);
    idle_cycles(DRAIN_SETTLE);
  endtask

  task automatic finish_case();
    source_idle();
    wait_required(expected_count);
    wait_quiet(QUIET_CYCLES);
    wait_port_idle();
    if (choice_blocks == 0)
      $display("case %s: %0d samples matched, %0d optional absent, %0d reads checked, %0d cycles",
               case_name, samples_matched, expected_count - samples_matched, reads_checked, cycle - case_start_cycle);
    else
      $display("case %s: %0d samples matched, %0d of %0d pulses with the other outcome, %0d reads checked, %0d cycles",
               case_name, samples_matched, other_outcomes, choice_blocks, reads_checked, cycle - case_start_cycle);
  endtask

  // Player
  task automatic play_case();
    logic [287:0] record;
    logic [7:0] op;
    logic [23:0] arg;
    logic [255:0] payload;
    bit done = 1'b0;
    record_index = 0;
    while (!done) begin
      record = stimulus[record_index];
      op = record[287:280];
      arg = record[279:256];
      payload = record[255:0];
      case (op)
        OP_END:
          done = 1'b1;
        OP_SNAP:
          send_snapshot(payload, arg[0], int'(arg[23:8]), 1'b1);
        OP_HALF:
          send_snapshot(payload, arg[0], int'(arg[23:8]), 1'b0);
        OP_STROBE:
          strobe_alone(int'(arg[23:8]));
        OP_WRITE: begin
          register_write(payload[43:32], payload[31:0]);
          @(negedge clk);
        end
        OP_READ: begin
          register_read(payload[43:32], payload[31:0], payload[95:64]);
          @(negedge clk);
        end
        OP_IDLE:
          idle_cycles(int'(arg));
        OP_DRAIN:
          drain(int'(arg));
        OP_CORE_RESET:
          core_reset(int'(arg));
        OP_REG_RESET: begin
          reg_reset(int'(arg), payload);
          @(negedge clk);
        end
        OP_READ_DURING_CORE_RESET:
          if (payload[128])
            write_during_core_reset(int'(arg), payload[43:32], payload[31:0]);
          else
            read_during_core_reset(int'(arg), payload[43:32], payload[31:0], payload[95:64]);
        OP_OVERLAP:
          overlap_access(int'(arg), payload);
        OP_RESET_STROBE:
          reset_strobe(int'(arg[23:8]), int'(arg[7:0]));
        default: begin
          report_error(record === '1 ? "stimulus ends without an END record" : $sformatf("unknown op %h", op));
          done = 1'b1;
        end
      endcase
      if (!done)
        record_index++;
    end
  endtask

  // Runs
  function automatic void choose_cases();
    string single;
    if ($value$plusargs("case=%s", single)) begin
      case_names.push_back(single);
      return;
    end
    case (test_name)
      "workload":     split_names("workload");
      "core_reset":   split_names("core_reset ring_reset");
      "reg_reset":    split_names("reg_reset");
      "direction":    split_names("direction direction_slots");
      "regmap":       split_names("regmap meetings control_take");
      "control":      split_names("control control_w1 control_random control_resets control_direction");
      "ingress":      split_names("ingress permutation");
      "short_pulses": split_names("short_pulses backlog late_gates");
      "numeric":      split_names("saturation zero_den");
      "gaps":         split_names("direction short_pulses saturation core_reset");
      "weights":      split_names("weight_flags gate_overlap clear_race");
      default: ;
    endcase
    if (test_name == "ingress" || test_name == "gaps")
      source_gaps = 1'b1;
  endfunction

  int seed = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    if ($test$plusargs("gaps"))
      source_gaps = 1'b1;
    choose_cases();
    if (test_name == "lane_hold") begin
      #2.0;
      reset_both();
      lane_hold_run = 1'b1;
      wait (lane_hold_done);
      if (lane_hold_errors > 0) begin
        errors += lane_hold_errors;
        if (first_error == "")
          first_error = lane_hold_first_error;
      end
    end else if (case_names.size() == 0) begin
      report_error($sformatf("no cases for +test=%s", test_name));
      finish_run();
    end

    #2.0;
    foreach (case_names[i]) begin
      case_name = case_names[i];
      if (!load_case(case_name))
        break;
      set_budget();
      samples_matched = 0;
      other_outcomes = 0;
      reads_checked = 0;
      expected_index = 0;
      output_pulses = 0;
      figure_first_cycle = 0;
      figure_last_cycle = 0;
      reset_both();
      if (test_name == "regmap")
        shadow_pattern_check();
      play_case();
      finish_case();
      if (errors > 0)
        break;
    end

    if (test_name == "workload" && errors == 0) begin
      if (figure_first_cycle == 0 || figure_last_cycle <= figure_first_cycle)
        report_error($sformatf("the workload gave no gate %0d in its first two pulses", FIGURE_GATE));
      else
        $display("FIGURE gate_cycles %0d", (figure_last_cycle - figure_first_cycle + FIGURE_SPAN / 2) / FIGURE_SPAN);
    end
    finish_run();
  end

  // Watchdog
  function automatic void set_budget();
    longint budget = 50000;
    for (int i = 0; i < STIMULUS_DEPTH && stimulus[i] !== '1; i++) begin
      case (stimulus[i][287:280])
        OP_SNAP, OP_HALF, OP_STROBE:
          budget += 400 + stimulus[i][279:264];
        OP_IDLE, OP_CORE_RESET, OP_REG_RESET, OP_READ_DURING_CORE_RESET, OP_OVERLAP, OP_RESET_STROBE:
          budget += 200 + 4 * stimulus[i][279:256];
        default:
          budget += QUIET_CYCLES + 200;
      endcase
    end
    case_start_cycle = cycle;
    case_budget = budget;
  endfunction

  always @(posedge clk)
    if (case_budget > 0 && cycle - case_start_cycle > case_budget) begin
      report_error($sformatf("watchdog: case still running after %0d cycles", case_budget));
      finish_run();
    end

endmodule

// Same-cycle meetings in the register file, checked where they happen

module reg_file_meetings (
  input logic         clk,
  input logic         rst_n,
  input logic         access,
  input logic         access_we,
  input logic         commit_write,
  input logic         pulse_start,
  input logic         commit_pending,
  input logic [255:0] shadow_bank,
  input logic [255:0] pending_bank,
  input logic [255:0] active_bank,
  input logic [2:0]   status_set,
  input logic [2:0]   status_clear,
  input logic [2:0]   status_flags,
  input logic [31:0]  read_value,
  input logic [31:0]  read_data,
  input logic         control_take,
  input logic         control_write,
  input logic [5:0]   write_value,
  input logic [5:0]   control_value,
  input logic [5:0]   taken_value
);

  int commit_meetings = 0;
  int status_meetings = 0;
  int read_meetings = 0;

  // CONTROL write against the take of CONTROL by a pulse's gate 17: in the
  // cycle before the take, in the take cycle and in the cycle after it
  int take_meetings [3] = '{0, 0, 0};
  logic       take_seen = 1'b0;
  logic [1:0] write_seen = 2'b00;
  logic [5:0] control_before;
  logic [5:0] written_before [2];
  logic [5:0] taken_before;

  logic         commit_met = 1'b0;
  logic [255:0] shadow_before;
  logic [255:0] pending_before;
  logic [2:0]   status_met = '0;
  logic         read_met = 1'b0;
  logic [31:0]  read_before;

  // CONTROL's register layout of the six bits {DIAG_LOAD, WARM_EN, ADAPT_EN}
  function automatic logic [7:0] as_control(logic [5:0] value);
    return {value[5:2], 2'b00, value[1:0]};
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      // COMMIT in the cycle of a pulse start
      if (commit_met) begin
        if (commit_pending !== 1'b1 || active_bank !== pending_before || pending_bank !== shadow_before)
          $error("COMMIT met a pulse start: the start took the older pending bank and the new commit must stay pending");
      end

      // write-one-to-clear in the cycle of a status event
      if ((status_met & ~status_flags) != 3'b000)
        $error("STATUS clear met a status event %b and the flag did not stay set", status_met);

      // read in the cycle of a pulse start
      if (read_met && read_data !== read_before)
        $error("read in a pulse start cycle returned %h, not the value before the start %h", read_data, read_before);
    end

    // The taken copy loads only at a take, and then with CONTROL as it was in
    // the take cycle: the value before a write served in that cycle, and the
    // new value of a write served in the cycle before. A write in the cycle
    // after leaves it as taken.
    if (rst_n && take_seen) begin
      if (taken_value !== control_before)
        $error("take of CONTROL: the taken copy is %h, CONTROL in the take cycle was %h",
               as_control(taken_value), as_control(control_before));
      if (write_seen[1] && taken_value !== written_before[1])
        $error("CONTROL write in the cycle before a take: the taken copy is %h, not the written %h",
               as_control(taken_value), as_control(written_before[1]));
    end else if (rst_n && taken_value !== taken_before) begin
      $error("taken copy of CONTROL changed from %h to %h without a take", as_control(taken_before), as_control(taken_value));
    end

    if (rst_n && control_take && control_write) begin
      take_meetings[1]++;
      $display("%0.3f ns: CONTROL write of %h met the take of CONTROL %h", $realtime,
               as_control(write_value), as_control(control_value));
      if (control_value == write_value)
        $error("CONTROL write met a take with the value CONTROL already held, which shows nothing");
    end
    if (rst_n && control_take && write_seen[0]) begin
      take_meetings[0]++;
      $display("%0.3f ns: CONTROL write one cycle before the take of CONTROL", $realtime);
    end
    if (rst_n && take_seen && control_write) begin
      take_meetings[2]++;
      $display("%0.3f ns: CONTROL write one cycle after the take of CONTROL", $realtime);
    end

    take_seen <= rst_n && control_take;
    write_seen <= {write_seen[0], rst_n && control_write};
    written_before <= '{written_before[0], write_value};
    control_before <= control_value;
    taken_before <= taken_value;

    commit_met <= rst_n && commit_write && pulse_start;
    shadow_before <= shadow_bank;
    pending_before <= pending_bank;
    status_met <= rst_n ? status_set & status_clear : 3'b000;
    read_met <= rst_n && access && !access_we && pulse_start;
    read_before <= read_value;

    if (rst_n && commit_write && pulse_start) begin
      commit_meetings++;
      $display("%0.3f ns: COMMIT met a pulse start", $realtime);
    end
    if (rst_n && (status_set & status_clear) != 3'b000) begin
      status_meetings++;
      $display("%0.3f ns: STATUS clear %b met status event %b", $realtime, status_clear, status_set);
    end
    if (rst_n && access && !access_we && pulse_start) begin
      read_meetings++;
      $display("%0.3f ns: read met a pulse start", $realtime);
    end
  end

  // A run that plays the meeting sweeps must reach every meeting at least once.
  string test_name = "";

  initial
    void'($value$plusargs("test=%s", test_name));

  final begin
    if (test_name == "regmap" && (commit_meetings == 0 || status_meetings == 0 || read_meetings == 0))
      $error("meeting sweeps missed a cycle: commit %0d, status %0d, read %0d", commit_meetings, status_meetings, read_meetings);
    if (test_name == "regmap" && (take_meetings[0] == 0 || take_meetings[1] == 0 || take_meetings[2] == 0))
      $error("CONTROL sweep missed a cycle: write before the take %0d, in its cycle %0d, after it %0d",
             take_meetings[0], take_meetings[1], take_meetings[2]);
  end

endmodule

bind reg_file reg_file_meetings u_meetings (
  .clk            (clk),
  .rst_n          (rst_n),
  .access         (access),
  .access_we      (access_we),
  .commit_write   (commit_write),
  .pulse_start    (pulse_start),
  .commit_pending (commit_pending),
  .shadow_bank    ({shadow[7], shadow[6], shadow[5], shadow[4], shadow[3], shadow[2], shadow[1], shadow[0]}),
  .pending_bank   ({pending[7], pending[6], pending[5], pending[4], pending[3], pending[2], pending[1], pending[0]}),
  .active_bank    (coef_active),
  .status_set     ({|saturation_seen, gate_overflow, beat_dropped}),
  .status_clear   (status_clear),
  .status_flags   ({saturated_flag, gate_overflow_flag, beat_dropped_flag}),
  .read_value     (read_value),
  .read_data      (read_data),
  .control_take   (control_take),
  .control_write  (write && access_index == INDEX_CONTROL),
  .write_value    ({access_wdata[7:4], access_wdata[1:0]}),
  .control_value  ({control_diag_load, control_warm_en, control_adapt_en}),
  .taken_value    ({cfg_diag_load, cfg_warm_en, cfg_adapt_en})
);

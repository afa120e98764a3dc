diff -ruN a/tb/wragby_gsc_tb.sv b/tb/wragby_gsc_tb.sv
--- a/tb/wragby_gsc_tb.sv
+++ b/tb/wragby_gsc_tb.sv
@@ -155,13 +155,10 @@
   logic [287:0] stimulus [0:STIMULUS_DEPTH-1];
   logic [95:0] expected [0:EXPECTED_DEPTH-1];
   int expected_count = 0;
-  int alternative_count = 0;
   int last_required = -1;
 
-  // Flags of an expected sample
+  // Flag of an expected sample that a core reset may have lost
   localparam int FLAG_OPTIONAL = 88;
-  localparam int FLAG_EITHER = 89;
-  localparam int FLAG_ALTERNATIVE = 90;
 
   function automatic bit file_exists(string path);
     int descriptor = $fopen(path, "r");
@@ -187,9 +184,14 @@
   endfunction
 
   // A record past the end of a file stays all ones, which no valid record is.
+  // +cases=DIR reads the cases of a patched copy from the project's root.
   function automatic bit load_case(string name);
-    string stimulus_path = $sformatf("tests/cases/%s.stim", name);
-    string expected_path = $sformatf("tests/cases/%s.exp", name);
+    string folder = "tests/cases";
+    string stimulus_path;
+    string expected_path;
+    void'($value$plusargs("cases=%s", folder));
+    stimulus_path = $sformatf("%s/%s.stim", folder, name);
+    expected_path = $sformatf("%s/%s.exp", folder, name);
     if (!file_exists(stimulus_path) || !file_exists(expected_path)) begin
       report_error($sformatf("missing %s or %s", stimulus_path, expected_path));
       return 1'b0;
@@ -207,52 +209,24 @@
     end
 
     expected_count = 0;
-    alternative_count = 0;
     last_required = -1;
     while (expected_count < EXPECTED_DEPTH && expected[expected_count] !== '1) begin
-      if ($isunknown(expected[expected_count]) || expected[expected_count][87:73] != 0 || expected[expected_count][95:91] != 0) begin
+      if ($isunknown(expected[expected_count]) || expected[expected_count][87:73] != 0 || expected[expected_count][95:89] != 0) begin
         report_error($sformatf("bad record %0d in %s", expected_count, expected_path));
         return 1'b0;
       end
-      if (!alternative_in_place(expected_count)) begin
-        report_error($sformatf("record %0d in %s: a late gate's other outcomes do not follow it", expected_count, expected_path));
-        return 1'b0;
-      end
-      if (expected[expected_count][FLAG_ALTERNATIVE])
-        alternative_count++;
       if (!expected[expected_count][FLAG_OPTIONAL])
         last_required = expected_count;
       expected_count++;
     end
-    $display("case %s: %0d expected samples, %0d required, %0d other outcomes of late gates", name,
-             expected_count - alternative_count, last_required + 1 - alternative_count, alternative_count);
-    return 1'b1;
-  endfunction
-
-  // A late gate's record is required and is followed by its other outcomes, on the same gate.
-  function automatic bit alternative_in_place(int index);
-    logic [95:0] record = expected[index];
-    if (record[FLAG_ALTERNATIVE])
-      return index > 0 && (expected[index - 1][FLAG_EITHER] || expected[index - 1][FLAG_ALTERNATIVE])
-             && record[FLAG_EITHER:FLAG_OPTIONAL] == 0 && expected[index - 1][72:64] == record[72:64];
-    if (record[FLAG_EITHER])
-      return !record[FLAG_OPTIONAL] && index + 1 < EXPECTED_DEPTH && expected[index + 1][FLAG_ALTERNATIVE];
+    $display("case %s: %0d expected samples, %0d required", name, expected_count, last_required + 1);
     return 1'b1;
   endfunction
 
-  function automatic int outcome_count(int index);
-    int count = 1;
-    while (index + count < expected_count && expected[index + count][FLAG_ALTERNATIVE])
-      count++;
-    return count;
-  endfunction
-
   // Sample monitor
   int expected_index = 0;
   int samples_seen = 0;
   int samples_matched = 0;
-  int late_model = 0;
-  int late_other = 0;
   int reads_checked = 0;
   longint last_sample_cycle = 0;
   bit expect_gate_zero = 1'b1;
@@ -297,26 +271,6 @@
 
     if (expected_index >= expected_count) begin
       report_error($sformatf("unexpected sample %0d: gate %0d I %h Q %h", samples_seen - 1, gate, data[63:32], data[31:0]));
-    end else if (expected[expected_index][FLAG_EITHER]) begin
-      int outcomes = outcome_count(expected_index);
-      int matched = -1;
-      for (int i = outcomes - 1; i >= 0; i--)
-        if (sample_matches(expected_index + i, gate, data))
-          matched = i;
-      if (matched == 0) begin
-        late_model++;
-        samples_matched++;
-      end else if (matched > 0) begin
-        late_other++;
-        samples_matched++;
-        if (verbose)
-          $display("cycle %0d: late gate %0d took outcome %0d", cycle, gate, matched);
-      end else begin
-        report_error($sformatf("sample %0d: expected gate %0d I %h Q %h or %0d other outcomes, got gate %0d I %h Q %h",
-                               expected_index, expected[expected_index][72:64], expected[expected_index][63:32], expected[expected_index][31:0],
-                               outcomes - 1, gate, data[63:32], data[31:0]));
-      end
-      expected_index += outcomes;
     end else if (!sample_matches(expected_index, gate, data)) begin
       report_error($sformatf("sample %0d: expected gate %0d I %h Q %h, got gate %0d I %h Q %h",
                              expected_index, expected[expected_index][72:64], expected[expected_index][63:32], expected[expected_index][31:0],
@@ -920,9 +874,7 @@
     wait_quiet(QUIET_CYCLES);
     wait_port_idle();
     $display("case %s: %0d samples matched, %0d optional absent, %0d reads checked, %0d cycles",
-             case_name, samples_matched, expected_count - alternative_count - samples_matched, reads_checked, cycle - case_start_cycle);
-    if (alternative_count > 0)
-      $display("case %s: %0d late gates as the model starts them, %0d otherwise", case_name, late_model, late_other);
+             case_name, samples_matched, expected_count - samples_matched, reads_checked, cycle - case_start_cycle);
   endtask
 
   // Player
@@ -1029,8 +981,6 @@
         break;
       set_budget();
       samples_matched = 0;
-      late_model = 0;
-      late_other = 0;
       reads_checked = 0;
       expected_index = 0;
       output_pulses = 0;

--- a/rtl/lane/vector_unit.sv
+++ b/rtl/lane/vector_unit.sv
@@ -287,6 +287,9 @@
 
   // Multiplier issue: first results (p products) of a word, then its second ones (q products).
   // issue tag: {valid, second, other element}
+  // The second results of word k issue in period k + 1. The update runs on into
+  // period 5 for its energy sum, and its two slots there have no word, so they
+  // issue nothing valid.
   logic [2:0]  issue_tag;
   logic [2:0]  tag1;
   logic [2:0]  tag2;
@@ -300,9 +303,9 @@
     end else if (busy && period <= 3'd3 && phase == 3'd5) begin
       issue_tag = 3'b101;
     end else if (busy && is_update && period >= 3'd1 && phase == 3'd0) begin
-      issue_tag = 3'b110;
+      issue_tag = {period <= 3'd4, 2'b10};
     end else if (busy && is_update && period >= 3'd1 && phase == 3'd1) begin
-      issue_tag = 3'b111;
+      issue_tag = {period <= 3'd4, 2'b11};
     end
     case (issue_tag[1:0])
       2'b00:   issue_value = p_row[63:32];

--- a/rtl/dose_updater.sv
+++ b/rtl/dose_updater.sv
@@ -842,6 +842,7 @@
   logic             head_send;
   logic             last_word;
   logic [31:0]      shot_word;
+  logic [7:0]       shot_class;
   logic [31:0]      empty_word;
 
   // Up to three shots may still arrive after the gate sees room, so room
@@ -884,10 +885,11 @@
   assign wr_seq    = exit_count[11:0];
   assign wr_record = head_record;
 
-  // output words of pass 3
+  // output words of pass 3, the class rounded to the nearest and held at 255 (ECO 1)
   assign last_word  = exit_count[11:0] == job_last_seq;
+  assign shot_class = (&head_record.dose[8:1]) ? 8'hFF : head_record.dose[8:1] + 8'(head_record.dose[0]);
   assign shot_word  = {9'd0, 1'b0, head_record.excluded | (last_word & job_discarded), last_word,
-                       head_record.dose[8:1], exit_count[11:0]};
+                       shot_class, exit_count[11:0]};
   assign empty_word = {9'd0, 1'b1, job_discarded, 1'b1, 8'd0, 12'd0};
   assign out_valid  = head_send | empty_pending;
   assign out_word   = empty_pending ? empty_word : shot_word;

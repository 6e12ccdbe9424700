--- a/rtl/pec_engine.sv
+++ b/rtl/pec_engine.sv
@@ -154,6 +154,7 @@
   logic        protocol_event;
   logic        tile_done;
   logic        engine_idle;
+  logic        header_waiting;
 
   reg_file u_reg_file (
     .clk             (clk),
@@ -167,6 +168,7 @@
     .live_set        (live_set),
     .hold            (hold),
     .engine_idle     (engine_idle),
+    .header_waiting  (header_waiting),
     .excluded_event  (excluded_event),
     .discarded_event (discarded_event),
     .protocol_event  (protocol_event),
@@ -237,6 +239,7 @@
     .excluded_event   (excluded_event),
     .discarded_event  (discarded_event),
     .protocol_event   (protocol_event),
+    .header_waiting   (header_waiting),
     .active           (intake_active)
   );
 
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -20,6 +20,7 @@
 
   // status and events
   input  logic        engine_idle,
+  input  logic        header_waiting,
   input  logic        excluded_event,
   input  logic        discarded_event,
   input  logic        protocol_event,
@@ -136,7 +137,7 @@
     read_value = '0;
     case (xfer_addr)
       REG_CONTROL:     read_value[0]    = hold;
-      REG_STATUS:      read_value[0]    = engine_idle;
+      REG_STATUS:      read_value[1:0]  = {header_waiting, engine_idle};
       REG_EXCLUDED:    read_value[15:0] = excluded_count;
       REG_DISCARDED:   read_value[15:0] = discarded_count;
       REG_PROTOCOL:    read_value[15:0] = protocol_count;
--- a/rtl/shot_intake.sv
+++ b/rtl/shot_intake.sv
@@ -34,6 +34,9 @@
   output logic         discarded_event,
   output logic         protocol_event,
 
+  // status
+  output logic         header_waiting,
+
   output logic         active
 );
 
@@ -147,6 +150,9 @@
   assign take_end       = head_end & in_tile & write_free;
   assign protocol_error = (head_header & in_tile) | ((head_shot | head_end) & ~in_tile);
 
+  // ECO 2: a header at the head that the sequencer does not let open
+  assign header_waiting = head_header & ~in_tile & ~open_allowed;
+
   // A waiting header, a shot with the write slot full and a tile end with a
   // write pending stay at the head.
   assign pop = (head_valid && head.kind == WORD_IDLE)

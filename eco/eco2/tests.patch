--- a/tb/pec_engine_tb.sv
+++ b/tb/pec_engine_tb.sv
@@ -35,7 +35,8 @@
     CMD_RESET_REG,
     CMD_RESET_BOTH,
     CMD_FIGURE,
-    CMD_BURST
+    CMD_BURST,
+    CMD_PASS
   } command_kind_t;
 
   class Command;
@@ -121,6 +122,7 @@
 
   // run settings
   string  test_name;
+  string  next_test;
   string  case_root;
   string  case_folder;
   real    period_ns;
@@ -345,6 +347,9 @@
       command.count = token[1].atoi();
       command.span  = token[2].atoi();
       good = command.count > 0;
+    end else if (token[0] == "pass" && count == 1) begin
+      command.kind = CMD_PASS;
+      good = 1'b1;
     end
 
     if (!good) begin
@@ -947,9 +952,11 @@
     int     index;
     Command command;
     bit     preload;
+    bit     passing;
     logic [63:0] word;
 
-    index = 0;
+    index   = 0;
+    passing = 1'b0;
     while (index < commands.size()) begin
       command = commands[index];
       index++;
@@ -963,7 +970,12 @@
         continue;
       end
 
-      wait_stream();
+      // After a pass, start the next command while the words sent since are still on their way.
+      if (passing) begin
+        passing = 1'b0;
+      end else begin
+        wait_stream();
+      end
 
       // offer the next word during the reset, so that it stands in the first cycle after release
       preload = 1'b0;
@@ -980,7 +992,7 @@
           reg_write_checked(command.addr, command.data);
         end
         CMD_REG_READ: begin
-          reg_read_checked(command.addr, command.data, $sformatf("commands.txt line %0d", command.line));
+          reg_read_checked(command.addr, command.data, $sformatf("%s/commands.txt line %0d", case_folder, command.line));
         end
         CMD_DRAIN: begin
           wait_drained();
@@ -1007,6 +1019,9 @@
           wait_drained();
           check_burst(command.count, command.span);
         end
+        CMD_PASS: begin
+          passing = 1'b1;
+        end
         default: begin
         end
       endcase
@@ -1270,6 +1285,9 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "";
     end
+    if (!$value$plusargs("then=%s", next_test)) begin
+      next_test = "";
+    end
     if (!$value$plusargs("cases=%s", case_root)) begin
       case_root = "tests/cases";
     end
@@ -1342,6 +1360,24 @@
       idle_check();
     end
 
+    // run a second case, from where the first has left the engine
+    if (next_test != "") begin
+      commands.delete();
+      expected_word.delete();
+      expected_flush.delete();
+      expected_line.delete();
+      expect_index = 0;
+      case_folder  = {case_root, "/", next_test};
+      read_case();
+      $display("bench: then %0d commands and %0d expected lines from %s", commands.size(), expected_word.size(), case_folder);
+      if (error_count == 0) begin
+        run_commands();
+        wait_end();
+        $display("bench: %s commands done at cycle %0d", next_test, cycle);
+        idle_check();
+      end
+    end
+
     finish_run();
   end
 

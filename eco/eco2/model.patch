--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -95,8 +95,13 @@
         self.commands.append("drain")
 
     def outstall(self, cycles):
+        self.engine.outstall()
         self.commands.append(f"outstall {cycles}")
 
+    def pass_words(self):
+        self.engine.pass_words()
+        self.commands.append("pass")
+
     def reset(self, kind, cycles=pm.RESET_MIN_CYCLES):
         self.engine.reset(kind != "reg", cycles)
         self.commands.append(f"reset {kind} {cycles}")
--- a/model/pec_model.py
+++ b/model/pec_model.py
@@ -307,6 +307,11 @@
     # later words have been transferred, to cover the intake's input buffering.
     SETTLE_WORDS = 3
 
+    # ECO 2: a tile of this many words or more cannot hand its last word to a
+    # stalled output, because the result queue, the skid word and the port word
+    # hold fewer. Two such tiles closed under one stall keep both banks in use.
+    STALL_HELD_WORDS = 16
+
     def __init__(self, taps=11):
         self.taps = taps
         self.half = half_width(taps)
@@ -324,6 +329,8 @@
         self.waiting_header = None
         self.pending = 0
         self.unsettled = 0
+        self.stall_held = None
+        self.passing = None
 
     # resets as commands
 
@@ -342,6 +349,18 @@
     def drain(self):
         self.pending = 0
         self.unsettled = 0
+        self.stall_held = None
+
+    # Count the tiles that a stall keeps in flight. Only a stall that starts
+    # with no tile pending is followed, since an older tile may have left.
+    def outstall(self):
+        if self.stall_held is None and not self.pending:
+            self.stall_held = 0
+
+    # The next access may be served while the words sent after this point are
+    # still on their way, so only a read that no such word can change is kept.
+    def pass_words(self):
+        self.passing = (self.tile, self.tile_count)
 
     # registers
 
@@ -356,6 +375,8 @@
 
     def reg_write(self, address, data):
         address &= 0xFF
+        if self.passing is not None:
+            raise ModelError("write passed the words ahead of it")
         if address not in WRITABLE:
             return
         if self.unsettled:
@@ -369,6 +390,12 @@
 
     def reg_read(self, address):
         address &= 0xFF
+        if self.passing is not None:
+            tile, closed = self.passing
+            self.passing = None
+            if address != REG_STATUS or self.tile is None or self.tile is not tile or self.tile_count != closed:
+                raise ModelError("read passed words that may change its value")
+            return 0
         if address in WRITABLE:
             return self.registers[address]
         if address in (REG_EXCLUDED, REG_DISCARDED, REG_PROTOCOL) and self.unsettled:
@@ -384,15 +411,29 @@
                 raise ModelError("TILES read while tiles may still be in flight")
             return self.tiles
         if address == REG_STATUS:
-            if self.waiting_header is not None or self.unsettled:
-                raise ModelError("STATUS read while a header waits")
-            if self.tile is not None:
-                return 0
-            if self.pending:
-                raise ModelError("STATUS read while tiles may still be in flight")
-            return 1
+            return self.status()
         return 0
 
+    # ECO 2: STATUS bit 1 is a header that waits at the shot input, on
+    # CONTROL.hold or for a bank, and bit 0 is idle.
+    def status(self):
+        banks_full = self.stall_held is not None and self.stall_held >= 2
+        bank_wait = (banks_full and self.unsettled == self.SETTLE_WORDS
+                     and self.tile is not None and not self.tile.records)
+        if self.waiting_header is not None or bank_wait:
+            if banks_full:
+                return 2
+            if self.pending:
+                raise ModelError("STATUS read while a header waits and tiles may still be in flight")
+            return 3
+        if self.unsettled:
+            raise ModelError("STATUS read while a header may wait for a bank")
+        if self.tile is not None:
+            return 0
+        if self.pending:
+            raise ModelError("STATUS read while tiles may still be in flight")
+        return 1
+
     # shot stream
 
     def word(self, value):
@@ -451,12 +492,14 @@
         self.pending += 1
         self.tiles = (self.tiles + 1) & COUNTER_MASK
         self.tile_count += 1
+        if self.stall_held is not None and len(tile.records) >= self.STALL_HELD_WORDS:
+            self.stall_held += 1
 
 
 # command files
 
 COMMAND_FIELDS = {"reg": 4, "word": 2, "idle": 2, "drain": 1, "outstall": 2, "reset": 3, "figure": 2,
-                  "burst": 3}
+                  "burst": 3, "pass": 1}
 
 
 def run_commands(lines, taps=11):
@@ -471,6 +514,8 @@
         try:
             if COMMAND_FIELDS.get(command) != len(fields):
                 raise ModelError(f"cannot read '{text}'")
+            if engine.passing is not None and command not in ("word", "idle", "reg"):
+                raise ModelError("only a read may pass the words ahead of it")
             if command == "reg" and fields[1] == "W":
                 engine.reg_write(int(fields[2], 16), int(fields[3], 16))
             elif command == "reg" and fields[1] == "R":
@@ -492,8 +537,13 @@
                 int(fields[1], 10)
                 int(fields[2], 10)
                 engine.drain()
-            elif command in ("idle", "outstall"):
+            elif command == "outstall":
+                int(fields[1], 10)
+                engine.outstall()
+            elif command == "idle":
                 int(fields[1], 10)
+            elif command == "pass":
+                engine.pass_words()
         except ValueError as error:
             raise ModelError(f"line {number}: cannot read '{text}' ({error})") from error
         except ModelError as error:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -537,6 +537,127 @@
     engine.reg_write(pm.REG_TARGET, 1)
 
 
+# ECO 2: STATUS bit 1, a header waiting at the shot input
+
+def held_tile(engine, count=pm.Engine.STALL_HELD_WORDS):
+    send_tile(engine, 4, 1, [pm.shot_word(4 * shot, 0, 3, 3, 9) for shot in range(count)])
+
+
+def test_status_shows_a_header_waiting_on_hold():
+    engine = pm.Engine()
+    program(engine)
+    engine.reg_write(pm.REG_CONTROL, 1)
+    assert engine.reg_read(pm.REG_STATUS) == 1
+    engine.word(pm.header_word(1, 1))
+    assert engine.reg_read(pm.REG_STATUS) == 3
+    engine.reg_write(pm.REG_CONTROL, 0)
+    assert engine.reg_read(pm.REG_STATUS) == 0
+    engine.word(pm.end_word())
+    engine.drain()
+    assert engine.reg_read(pm.REG_STATUS) == 1
+
+
+def test_status_on_hold_needs_a_drain():
+    engine = pm.Engine()
+    program(engine)
+    send_tile(engine, 1, 1, [pm.shot_word(0, 0, 15, 15, 9)])
+    engine.reg_write(pm.REG_CONTROL, 1)
+    engine.word(pm.header_word(1, 1))
+    with pytest.raises(pm.ModelError):
+        engine.reg_read(pm.REG_STATUS)
+
+
+def test_status_shows_a_third_header_waiting_for_a_bank():
+    engine = pm.Engine()
+    program(engine)
+    engine.outstall()
+    held_tile(engine)
+    held_tile(engine)
+    engine.word(pm.header_word(1, 1))
+    assert engine.reg_read(pm.REG_STATUS) == 2
+    assert engine.reg_read(pm.REG_STATUS) == 2
+    engine.drain()
+    assert engine.reg_read(pm.REG_STATUS) == 0
+
+
+def test_hold_cleared_while_both_banks_are_in_use():
+    engine = pm.Engine()
+    program(engine)
+    engine.outstall()
+    held_tile(engine)
+    held_tile(engine)
+    engine.reg_write(pm.REG_CONTROL, 1)
+    engine.word(pm.header_word(1, 1))
+    assert engine.reg_read(pm.REG_STATUS) == 2
+    engine.reg_write(pm.REG_CONTROL, 0)
+    assert engine.reg_read(pm.REG_STATUS) == 2
+    with pytest.raises(pm.ModelError):
+        engine.reg_write(pm.REG_TARGET, 1)
+
+
+@pytest.mark.parametrize("case", ["no stall", "stall after a tile", "short tile"])
+def test_bank_wait_needs_two_tiles_held_by_a_stall(case):
+    engine = pm.Engine()
+    program(engine)
+    if case == "stall after a tile":
+        held_tile(engine)
+        engine.outstall()
+    else:
+        if case == "short tile":
+            engine.outstall()
+        held_tile(engine, pm.Engine.STALL_HELD_WORDS - (case == "short tile"))
+    held_tile(engine)
+    engine.word(pm.header_word(1, 1))
+    with pytest.raises(pm.ModelError):
+        engine.reg_read(pm.REG_STATUS)
+
+
+def test_header_inside_a_tile_does_not_wait():
+    engine = pm.Engine()
+    program(engine)
+    engine.word(pm.header_word(1, 1))
+    engine.reg_write(pm.REG_CONTROL, 1)
+    engine.word(pm.header_word(1, 1))
+    assert engine.reg_read(pm.REG_STATUS) == 0
+    assert engine.reg_read(pm.REG_PROTOCOL) == 1
+
+
+def test_core_reset_drops_a_waiting_header():
+    engine = pm.Engine()
+    program(engine)
+    engine.reg_write(pm.REG_CONTROL, 1)
+    engine.word(pm.header_word(1, 1))
+    assert engine.reg_read(pm.REG_STATUS) == 3
+    engine.reset(True, 8)
+    assert engine.reg_read(pm.REG_STATUS) == 1
+    assert engine.reg_read(pm.REG_CONTROL) == 0
+
+
+def test_passed_read_of_status():
+    lines = [
+        f"word {pm.header_word(1, 1):016x}",
+        "reg W 00 00000001",
+        "pass",
+        f"word {pm.header_word(2, 2):016x}",
+        f"word {pm.shot_word(0, 0, 15, 15, 9):016x}",
+        "reg R 01 00000000",
+        "reg R 04 00000001",
+    ]
+    assert pm.run_commands(lines) == ([], [])
+
+    # a read that the passed words can change, a passed write and a passed drain are refused
+    refused = [
+        lines[:3] + [f"word {pm.end_word():016x}", "reg R 01 00000000"],
+        lines[:3] + ["reg R 04 00000000"],
+        lines[:3] + ["reg W 1a 00000001"],
+        lines[:3] + ["drain"],
+        ["pass", "reg R 01 00000001"],
+    ]
+    for case in refused:
+        with pytest.raises(pm.ModelError):
+            pm.run_commands(case)
+
+
 # resets
 
 def test_core_reset_drops_tiles_and_registers():

--- a/model/merbabu_model.py
+++ b/model/merbabu_model.py
@@ -19,6 +19,7 @@
 WINDOW = 0x0010
 WEIGHT_CFG = 0x0020
 LANE_MASK = 0x0030
+EDGE_VETO = 0x0034
 HIT_COUNT = 0x0040
 EVENT_COUNT = 0x0044
 CAND_COUNT = 0x0048
@@ -87,6 +88,7 @@
         self.weight_cfg = [RESET_WEIGHT_CFG] * LAYERS
         self.table = [0] * TABLE_SIZE
         self.lane_mask = 0
+        self.edge_veto = 0
         self.intercept = {}
 
     # field views
@@ -106,7 +108,7 @@
         return bool(self.lane_mask >> lane & 1)
 
     def writable(self, address):
-        if address in (THRESHOLD, LANE_MASK):
+        if address in (THRESHOLD, LANE_MASK, EDGE_VETO):
             return True
         if WINDOW <= address < WINDOW + 4 * LAYERS:
             return True
@@ -124,6 +126,8 @@
             self.threshold = data & 0xFFFF
         elif address == LANE_MASK:
             self.lane_mask = data & ((1 << self.lanes) - 1)
+        elif address == EDGE_VETO:
+            self.edge_veto = data & 0x3
         elif address < WEIGHT_CFG:
             self.window[(address - WINDOW) // 4] = data & 0x000F_FFFF
         elif address < HIT_COUNT:
@@ -139,6 +143,8 @@
             return self.threshold
         if address == LANE_MASK:
             return self.lane_mask
+        if address == EDGE_VETO:
+            return self.edge_veto
         if WINDOW <= address < WEIGHT_CFG:
             return self.window[(address - WINDOW) // 4]
         if WEIGHT_CFG <= address < HIT_COUNT:
@@ -194,6 +200,8 @@
     candidates: list = field(default_factory=list)
     # peaks next to a masked lane's rows, which leave no candidate
     dropped: list = field(default_factory=list)
+    # peaks of a vetoed edge column, which leave no candidate either
+    vetoed: list = field(default_factory=list)
     saturated_updates: int = 0
     # updates in which a sum reached 65535 without any sum overflowing
     borderline_updates: int = 0
@@ -246,10 +254,11 @@
     return {row for row in range(rows) if lane_mask >> (row // 2) & 1}
 
 
-def scan(event, threshold, lane_mask=0):
+def scan(event, threshold, lane_mask=0, edge_veto=0):
     """Find the peaks column by column, then row by row, and format them."""
     rows = len(event.sums[0])
     silent = masked_rows(lane_mask, rows)
+    barred = {column for bit, column in ((1, 0), (2, COLUMNS - 1)) if edge_veto & bit}
     for column in event.touched:
         for row in range(rows):
             if not is_peak(event, column, row, threshold):
@@ -257,6 +266,9 @@
             if silent & {row - 1, row, row + 1}:
                 event.dropped.append((column, row))
                 continue
+            if column in barred:
+                event.vetoed.append((column, row))
+                continue
             total, x, y = centroid(event, column, row)
             number = len(event.peaks)
             event.peaks.append((column, row, x, y, total))
@@ -336,7 +348,7 @@
                     elif borderline:
                         event.borderline_updates += 1
         event.touched = sorted(touched)
-        scan(event, config.threshold, config.lane_mask)
+        scan(event, config.threshold, config.lane_mask, config.edge_veto)
 
         self.count(SAT_COUNT, event.saturated_updates)
         self.count(EVENT_COUNT)
@@ -372,7 +384,7 @@
             return "ERROR", 0
         if write and settings and not stopped:
             return "ERROR", 0
-        if write and address == LANE_MASK and self.engine.slots():
+        if write and address in (LANE_MASK, EDGE_VETO) and self.engine.slots():
             return "ERROR", 0
 
         if write:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -202,7 +202,7 @@
     assert registers.transfer(model.WINDOW + 8, False) == ("OKAY", 0x000B_0000)
     assert registers.transfer(model.ID, True, 1)[0] == "ERROR"
     assert registers.transfer(model.HIT_COUNT, True, 1)[0] == "ERROR"
-    assert registers.transfer(0x0034, False)[0] == "ERROR"
+    assert registers.transfer(0x0038, False)[0] == "ERROR"
     assert registers.transfer(model.THRESHOLD + 2, False)[0] == "ERROR"
     assert registers.transfer(model.THRESHOLD, False, size=1)[0] == "ERROR"
     assert registers.transfer(model.THRESHOLD, False, in_reset=True)[0] == "ERROR"
@@ -324,6 +324,62 @@
 
 
 @check
+def edge_columns_vetoed():
+    # peaks on both edge columns and one column in from each
+    cells = {(0, 4): 50, (1, 4): 60, (0, 12): 50, (0, 20): 50,
+             (31, 4): 50, (30, 4): 60, (31, 12): 50, (31, 20): 50, (15, 8): 50}
+    every = [(0, 12), (0, 20), (1, 4), (15, 8), (30, 4), (31, 12), (31, 20)]
+    assert peaks(cells) == every
+    for edge_veto, barred in ((0, set()), (1, {0}), (2, {31}), (3, {0, 31})):
+        event = grid(cells)
+        model.scan(event, 1, edge_veto=edge_veto)
+        assert event.vetoed == [cell for cell in every if cell[0] in barred], (edge_veto, event.vetoed)
+        kept = [(column, row) for column, row, _, _, _ in event.peaks]
+        assert kept == [cell for cell in every if cell[0] not in barred]
+        numbers = [model.candidate_fields(word)["number"] for word in event.candidates]
+        assert numbers == list(range(len(kept)))
+
+    # a track that peaks in column 1 keeps its window over column 0
+    event = grid({(0, 10): 300, (1, 10): 400, (2, 10): 100})
+    model.scan(event, 1, edge_veto=3)
+    assert event.peaks == [(1, 10, -32, 0, 800)] and event.vetoed == []
+
+
+@check
+def edge_veto_register():
+    registers = model.Registers(model.Config())
+    engine = registers.engine
+    assert registers.transfer(model.EDGE_VETO, False) == ("OKAY", 0)
+    assert registers.transfer(model.EDGE_VETO, True, 0xFFFF_FFFF) == ("OKAY", 0)
+    assert registers.transfer(model.EDGE_VETO, False) == ("OKAY", 3)
+    assert registers.transfer(model.EDGE_VETO, True, 0x0000_0002) == ("OKAY", 0)
+
+    # refused while running, busy or holding an open event, read at any time
+    assert registers.transfer(model.CTRL, True, 1) == ("OKAY", 0)
+    assert registers.transfer(model.EDGE_VETO, True, 1)[0] == "ERROR"
+    assert registers.transfer(model.CTRL, True, 0) == ("OKAY", 0)
+    assert registers.transfer(model.EDGE_VETO, True, 1, idle=False)[0] == "ERROR"
+    assert registers.transfer(model.EDGE_VETO, False, idle=False) == ("OKAY", 2)
+    engine.config.intercept.update({(lane, index): 0 for lane in range(model.LANES) for index in range(256)})
+    engine.accept(Hit(u=100, z=100, layer=0, tag=1).encode())
+    assert registers.transfer(model.EDGE_VETO, True, 1)[0] == "ERROR"
+    assert registers.transfer(model.EDGE_VETO, False) == ("OKAY", 2)
+    engine.accept(Hit(u=100, z=100, layer=0, tag=1, last=True).encode())
+    assert registers.transfer(model.EDGE_VETO, True, 1) == ("OKAY", 0)
+    assert registers.transfer(model.EDGE_VETO, False) == ("OKAY", 1)
+
+
+@check
+def vetoed_peaks_not_counted():
+    engine = single_cell_engine()
+    engine.config.write(model.EDGE_VETO, 1)
+    engine.accept(Hit(u=100, z=100, layer=0, tag=1, last=True).encode())
+    assert engine.events[0].vetoed == [(0, 0)] and engine.candidates == []
+    assert engine.counters[model.CAND_COUNT] == 0
+    assert engine.counters[model.EVENT_COUNT] == 1
+
+
+@check
 def counters_wrap():
     engine = model.Engine(model.Config())
     engine.count(model.SAT_COUNT, 0xFFFF_FFFF)

diff -ru a/model/merbabu_model.py b/model/merbabu_model.py
--- a/model/merbabu_model.py
+++ b/model/merbabu_model.py
@@ -18,6 +18,7 @@
 THRESHOLD = 0x000C
 WINDOW = 0x0010
 WEIGHT_CFG = 0x0020
+LANE_MASK = 0x0030
 HIT_COUNT = 0x0040
 EVENT_COUNT = 0x0044
 CAND_COUNT = 0x0048
@@ -85,6 +86,7 @@
         self.window = [RESET_WINDOW] * LAYERS
         self.weight_cfg = [RESET_WEIGHT_CFG] * LAYERS
         self.table = [0] * TABLE_SIZE
+        self.lane_mask = 0
         self.intercept = {}
 
     # field views
@@ -100,8 +102,11 @@
     def dist_shift(self, layer):
         return self.weight_cfg[layer] >> 8 & 0x1F
 
+    def masked(self, lane):
+        return bool(self.lane_mask >> lane & 1)
+
     def writable(self, address):
-        if address == THRESHOLD:
+        if address in (THRESHOLD, LANE_MASK):
             return True
         if WINDOW <= address < WINDOW + 4 * LAYERS:
             return True
@@ -117,6 +122,8 @@
         data &= 0xFFFF_FFFF
         if address == THRESHOLD:
             self.threshold = data & 0xFFFF
+        elif address == LANE_MASK:
+            self.lane_mask = data & ((1 << self.lanes) - 1)
         elif address < WEIGHT_CFG:
             self.window[(address - WINDOW) // 4] = data & 0x000F_FFFF
         elif address < HIT_COUNT:
@@ -130,6 +137,8 @@
     def read(self, address):
         if address == THRESHOLD:
             return self.threshold
+        if address == LANE_MASK:
+            return self.lane_mask
         if WINDOW <= address < WEIGHT_CFG:
             return self.window[(address - WINDOW) // 4]
         if WEIGHT_CFG <= address < HIT_COUNT:
@@ -154,6 +163,10 @@
         word = self.intercept.get((lane, index))
         if word is None:
             raise UndefinedIntercept(f"lane {lane} index 0x{index:02x} is read but was never written")
+
+        # A masked lane still reads its word, so the word must be defined.
+        if self.masked(lane):
+            return 0
         du = hit.u - (word & 0xFFFF)
         dz = hit.z - (word >> 16)
         au = min(abs(du), MAGNITUDE_MAX)
@@ -179,6 +192,8 @@
     sums: list
     peaks: list = field(default_factory=list)
     candidates: list = field(default_factory=list)
+    # peaks next to a masked lane's rows, which leave no candidate
+    dropped: list = field(default_factory=list)
     saturated_updates: int = 0
     # updates in which a sum reached 65535 without any sum overflowing
     borderline_updates: int = 0
@@ -227,12 +242,21 @@
     return total, divide(x_moment, total), divide(y_moment, total)
 
 
-def scan(event, threshold):
+def masked_rows(lane_mask, rows):
+    return {row for row in range(rows) if lane_mask >> (row // 2) & 1}
+
+
+def scan(event, threshold, lane_mask=0):
     """Find the peaks column by column, then row by row, and format them."""
+    rows = len(event.sums[0])
+    silent = masked_rows(lane_mask, rows)
     for column in event.touched:
-        for row in range(len(event.sums[column])):
+        for row in range(rows):
             if not is_peak(event, column, row, threshold):
                 continue
+            if silent & {row - 1, row, row + 1}:
+                event.dropped.append((column, row))
+                continue
             total, x, y = centroid(event, column, row)
             number = len(event.peaks)
             event.peaks.append((column, row, x, y, total))
@@ -273,6 +297,10 @@
     def clear_counters(self):
         self.counters = dict.fromkeys(COUNTERS, 0)
 
+    def slots(self):
+        """STATUS[19:16]: an open event holds the slot after the last finished event's."""
+        return 1 << len(self.events) % 4 if self.open else 0
+
     def accept(self, word):
         """Take one hit off the link; return the finished event or None."""
         hit = Hit.decode(word)
@@ -308,7 +336,7 @@
                     elif borderline:
                         event.borderline_updates += 1
         event.touched = sorted(touched)
-        scan(event, config.threshold)
+        scan(event, config.threshold, config.lane_mask)
 
         self.count(SAT_COUNT, event.saturated_updates)
         self.count(EVENT_COUNT)
@@ -344,6 +372,8 @@
             return "ERROR", 0
         if write and settings and not stopped:
             return "ERROR", 0
+        if write and address == LANE_MASK and self.engine.slots():
+            return "ERROR", 0
 
         if write:
             if address == CTRL:
@@ -359,20 +389,28 @@
         if address == CTRL:
             return "OKAY", self.run
         if address == STATUS:
-            return "OKAY", self.run | int(idle) << 1
+            return "OKAY", self.engine.slots() << 16 | self.run | int(idle) << 1
         if address in COUNTERS:
             return "OKAY", self.engine.counters[address]
         return "OKAY", config.read(address)
 
 
-def run_case(writes, hits, lanes=LANES):
-    """Apply (address, data) writes from reset, then send the hit words."""
+def run_case(writes, hits, lanes=LANES, masks=None):
+    """Apply (address, data) writes from reset, then send the hit words.
+
+    masks, if given, holds the LANE_MASK of each event, written before the
+    event's first hit.
+    """
     config = Config(lanes)
     for address, data in writes:
         config.write(address, data)
     engine = Engine(config)
+    number = 0
     for word in hits:
-        engine.accept(word)
+        if masks is not None and not engine.open:
+            config.write(LANE_MASK, masks[number])
+        if engine.accept(word):
+            number += 1
     return engine
 
 
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -202,7 +202,7 @@
     assert registers.transfer(model.WINDOW + 8, False) == ("OKAY", 0x000B_0000)
     assert registers.transfer(model.ID, True, 1)[0] == "ERROR"
     assert registers.transfer(model.HIT_COUNT, True, 1)[0] == "ERROR"
-    assert registers.transfer(0x0030, False)[0] == "ERROR"
+    assert registers.transfer(0x0034, False)[0] == "ERROR"
     assert registers.transfer(model.THRESHOLD + 2, False)[0] == "ERROR"
     assert registers.transfer(model.THRESHOLD, False, size=1)[0] == "ERROR"
     assert registers.transfer(model.THRESHOLD, False, in_reset=True)[0] == "ERROR"
@@ -228,6 +228,102 @@
 
 
 @check
+def masked_lane_votes_zero():
+    engine = single_cell_engine()
+    engine.config.write(model.LANE_MASK, 1)
+    for n in range(66):
+        engine.accept(Hit(u=100, z=100, layer=0, tag=1, last=n == 65).encode())
+
+    # lane 0 holds the only voting word, so nothing adds up and nothing saturates
+    event = engine.events[0]
+    assert event.sums[0][0] == 0
+    assert event.touched == [0, 1, 2, 3]
+    assert engine.counters[model.SAT_COUNT] == 0
+    assert engine.counters[model.CAND_COUNT] == 0
+
+    # the masked lane still reads its words
+    del engine.config.intercept[(0, model.intercept_index(0, 1, 3))]
+    try:
+        engine.accept(Hit(u=100, z=100, layer=0, tag=2, last=True).encode())
+    except model.UndefinedIntercept:
+        pass
+    else:
+        raise AssertionError("a masked lane's unwritten word went unnoticed")
+
+
+def track_between_rows_6_and_7(column=10):
+    cells = {}
+    for row, value in zip(range(4, 10), (40, 400, 1000, 1000, 400, 40)):
+        cells[(column, row)] = value
+        cells[(column - 1, row)] = cells[(column + 1, row)] = value // 2
+    return cells
+
+
+@check
+def track_across_masked_lane():
+    # without a mask: one peak, the first of the two equal cells
+    assert peaks(track_between_rows_6_and_7(), threshold=256) == [(10, 6)]
+
+    # lane 3 masked: rows 6 and 7 read 0
+    cells = {cell: v for cell, v in track_between_rows_6_and_7().items() if cell[1] not in (6, 7)}
+    event = grid(cells)
+    model.scan(event, 256)
+    assert [(c, r, y) for c, r, _, y, _ in event.peaks] == [(10, 5, -11), (10, 8, 11)]
+
+    # the rule drops both, and they take no candidate number
+    event = grid(cells)
+    model.scan(event, 256, lane_mask=1 << 3)
+    assert event.peaks == [] and event.candidates == []
+    assert event.dropped == [(10, 5), (10, 8)]
+
+
+@check
+def masked_rows_at_grid_edges():
+    # peaks on every even row of column 4 and every odd row of column 8
+    cells = {(4, r): 50 for r in range(0, 32, 2)}
+    cells.update({(8, r): 50 for r in range(1, 32, 2)})
+    for lane_mask, dropped in ((1, {0, 1, 2}), (1 << 15, {29, 30, 31}), (1 << 7, {13, 14, 15, 16}),
+                               (0b11 << 4, {7, 8, 9, 10, 11, 12})):
+        event = grid(cells)
+        model.scan(event, 1, lane_mask)
+        assert {row for _, row in event.dropped} == dropped, (lane_mask, event.dropped)
+        kept = [(column, row) for column, row, _, _, _ in event.peaks]
+        assert kept == sorted(cell for cell in cells if cell[1] not in dropped)
+        numbers = [model.candidate_fields(word)["number"] for word in event.candidates]
+        assert numbers == list(range(32 - len(dropped)))
+
+
+@check
+def lane_mask_register():
+    registers = model.Registers(model.Config())
+    engine = registers.engine
+    assert registers.transfer(model.LANE_MASK, False) == ("OKAY", 0)
+    assert registers.transfer(model.LANE_MASK, True, 0xFFFF_FFFF) == ("OKAY", 0)
+    assert registers.transfer(model.LANE_MASK, False) == ("OKAY", 0xFFFF)
+    assert registers.transfer(model.LANE_MASK, True, 0x0008) == ("OKAY", 0)
+
+    # refused while running or busy, read at any time
+    assert registers.transfer(model.CTRL, True, 1) == ("OKAY", 0)
+    assert registers.transfer(model.LANE_MASK, True, 0)[0] == "ERROR"
+    assert registers.transfer(model.LANE_MASK, False, idle=False) == ("OKAY", 0x0008)
+    assert registers.transfer(model.CTRL, True, 0) == ("OKAY", 0)
+    assert registers.transfer(model.LANE_MASK, True, 0, idle=False)[0] == "ERROR"
+
+    # refused while an event is open, even stopped and idle
+    engine.config.intercept.update({(lane, index): 0 for lane in range(model.LANES) for index in range(256)})
+    engine.accept(Hit(u=100, z=100, layer=0, tag=1).encode())
+    assert registers.transfer(model.STATUS, False) == ("OKAY", 0x0001_0002)
+    assert registers.transfer(model.LANE_MASK, True, 0)[0] == "ERROR"
+    assert registers.transfer(model.LANE_MASK, False) == ("OKAY", 0x0008)
+
+    # taken once the event's last hit is in
+    engine.accept(Hit(u=100, z=100, layer=0, tag=1, last=True).encode())
+    assert registers.transfer(model.STATUS, False) == ("OKAY", 0x0000_0002)
+    assert registers.transfer(model.LANE_MASK, True, 0) == ("OKAY", 0)
+    assert registers.transfer(model.LANE_MASK, False) == ("OKAY", 0)
+
+
+@check
 def counters_wrap():
     engine = model.Engine(model.Config())
     engine.count(model.SAT_COUNT, 0xFFFF_FFFF)

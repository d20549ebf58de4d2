diff -ruN '--exclude=__pycache__' a/model/Makefile b/model/Makefile
--- a/model/Makefile
+++ b/model/Makefile
@@ -3,7 +3,7 @@
 CASES := ../tests/cases
 SCRATCH := ../build/model/reference
 
-.PHONY: test cases check-cases
+.PHONY: test cases sector-cases check-cases
 
 test:
 	$(PYTHON) -m unittest -v test_psc_model
@@ -12,6 +12,9 @@
 	$(PYTHON) make_cases.py --out $(CASES)
 	$(PYTHON) make_quadrant_cases.py --out $(CASES)
 
+sector-cases:
+	$(PYTHON) make_cases.py --sector --out $(CASES)
+
 check-cases:
 	rm -rf $(SCRATCH)/cases
 	$(PYTHON) make_cases.py --out $(SCRATCH)/cases
diff -ruN '--exclude=__pycache__' a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -14,6 +14,9 @@
 STEP_RESET = 0x03
 STEP_IMAGE = 0x04
 STEP_REVOLUTION = 0x05
+STEP_SECTOR = 0x06
+STEP_SECTOR_DURING = 0x07
+STEP_UPDATES = 0x08
 
 LOAD_END = (1 << 64) - 1
 CHECKS_END = (1 << 32) - 1
@@ -72,23 +75,43 @@
         self.engine.thresholds = list(self.thresholds)
         self.engine.factors = list(self.factors)
 
-    # A step made at once lets the bench go on to the next step without waiting for this walk or pass to end.
-    def spoke(self, azimuth, count, amplitudes, at_once=False):
+    # A step made at once lets the bench go on to the next step without waiting for this walk or pass to end. A
+    # SECTOR_BLANK value given as written during the spoke reaches the register after its header.
+    def spoke(self, azimuth, count, amplitudes, at_once=False, sector_during=None):
         engine = self.engine
         advanced = engine.accept_count(count)
         updates = engine.spoke_updates(azimuth, amplitudes)
         if not updates:
             raise ValueError("%s: azimuth %d walks an empty segment" % (self.name, azimuth))
+        if engine.blanks(azimuth):
+            self.check_blank_shows(azimuth, updates)
+            updates = []
         if advanced:
             self.check_clear_order(updates)
         engine.apply(updates)
         if advanced:
             engine.run_pending_pass()
         self.spoke_stream.extend(model.spoke_words(azimuth, count, amplitudes))
-        self.steps.append(STEP_SPOKE << 32 | int(at_once))
+        if sector_during is None:
+            self.steps.append(STEP_SPOKE << 32 | int(at_once))
+        else:
+            engine.write_sector_blank(sector_during)
+            self.steps.append(STEP_SECTOR_DURING << 32 | sector_during)
         self.octant_spokes.add(model.octant_spoke(azimuth))
         return updates
 
+    # A blanked spoke is seen to be left out only where walking it would raise a level.
+    def check_blank_shows(self, azimuth, updates):
+        if not any(update.level > self.engine.pixel_level(update.x, update.y) for update in updates):
+            raise ValueError("%s: blanked azimuth %d would leave the image as it is" % (self.name, azimuth))
+
+    def sector(self, value):
+        self.engine.write_sector_blank(value)
+        self.steps.append(STEP_SECTOR << 32 | value)
+
+    def counters(self):
+        self.steps.append(STEP_UPDATES << 32 | self.engine.updates_issued % (1 << 32))
+
     # The clear-only pass of an advance runs during that spoke's walk, so the result must not depend on their order.
     def check_clear_order(self, updates):
         results = []
@@ -606,14 +629,113 @@
     return case
 
 
+# SECTOR BLANKING
+# Spokes in a sector carry a stronger echo than those outside, so that a blanked spoke walked by mistake raises
+# levels in the image. Each case walks the azimuths just outside its sector and one far from it.
+SECTOR_COUNT = 30
+OUTSIDE_AMPLITUDE = 96
+INSIDE_AMPLITUDE = 224
+SECTOR_FACTORS = (256, 128, 160) + (256,) * (model.AGES - 3)
+
+
+def sector_edges_case(name, table, first, last, inside, outside):
+    case = Case(name, table)
+    case.sector(model.sector_register(first, last, True))
+    for azimuth in outside:
+        case.spoke(azimuth, SECTOR_COUNT, constant_amplitudes(OUTSIDE_AMPLITUDE))
+    case.counters()
+    for azimuth in inside:
+        case.spoke(azimuth, SECTOR_COUNT, constant_amplitudes(INSIDE_AMPLITUDE))
+    case.counters()
+    case.image()
+    return case
+
+
+# ENABLE set while the sector stays, first between spokes and then during the data beats of a spoke, whose header
+# was judged by the value before. In the last write the header waits at the head of the intake for the clearing of
+# the step before it, and the write lands while it waits.
+def sector_enable_case(table):
+    case = Case("sector_enable", table)
+    off = model.sector_register(2200, 2210, False)
+    on = model.sector_register(2200, 2210, True)
+    strong = constant_amplitudes(INSIDE_AMPLITUDE)
+    case.sector(off)
+    case.spoke(2205, SECTOR_COUNT, strong)
+    case.sector(on)
+    case.spoke(2206, SECTOR_COUNT, strong)
+    case.spoke(2190, SECTOR_COUNT, constant_amplitudes(OUTSIDE_AMPLITUDE))
+    case.counters()
+    case.spoke(2207, SECTOR_COUNT, strong, sector_during=off)
+    case.spoke(2208, SECTOR_COUNT, strong)
+    case.counters()
+    case.spoke(2209, SECTOR_COUNT, strong, sector_during=on)
+    case.spoke(2204, SECTOR_COUNT, strong)
+    case.counters()
+    case.spoke(2195, SECTOR_COUNT + 1, constant_amplitudes(OUTSIDE_AMPLITUDE))
+    case.spoke(2203, SECTOR_COUNT + 2, strong, sector_during=off)
+    case.spoke(2202, SECTOR_COUNT + 2, strong)
+    case.counters()
+    case.image()
+    return case
+
+
+# Blanked spokes that step the revolution count. Their pixels age in the passes like the untouched pixels of
+# azimuth 1210, while those of azimuth 1195 are refreshed.
+def sector_decay_case(table):
+    case = Case("sector_decay", table, factors=SECTOR_FACTORS)
+    inside = (1200, 1203, 1206)
+    for azimuth in (1195,) + inside + (1210,):
+        case.spoke(azimuth, 40, constant_amplitudes(200))
+    case.sector(model.sector_register(1200, 1206, True))
+    case.spoke(1203, 41, constant_amplitudes(255))
+    case.revolution()
+    case.spoke(1195, 41, constant_amplitudes(100))
+    case.spoke(1210, 41, constant_amplitudes(100))
+    case.full_pass()
+    case.image()
+    case.spoke(1200, 42, constant_amplitudes(255))
+    case.spoke(1206, 42, constant_amplitudes(255))
+    case.spoke(1195, 42, constant_amplitudes(100))
+    case.revolution()
+    case.full_pass()
+    case.counters()
+    case.image()
+    return case
+
+
+def sector_cases(table):
+    return [
+        sector_edges_case("sector_octant", table, 690, 712, (690, 700, 712), (689, 713, 3500)),
+        sector_edges_case("sector_boundary", table, 1530, 1540, (1530, 1535, 1536, 1540), (1529, 1541, 500)),
+        sector_edges_case("sector_wrap", table, 4085, 10, (4085, 4093, 2, 10), (4084, 11, 2050)),
+        sector_edges_case("sector_one", table, 3000, 3000, (3000,), (2999, 3001, 1000)),
+        sector_enable_case(table),
+        sector_decay_case(table),
+    ]
+
+
+def write_sector_cases(directory, table):
+    spokes = set()
+    for case in sector_cases(table):
+        spokes |= case.octant_spokes
+        case.write(directory, "Case %s." % case.name)
+    write_hex(os.path.join(directory, "sector_table_load.hex"), load_list(table, segment_addresses(table, spokes)), 16,
+              "Conversion table words of the sector cases, [60:48] address, [38:0] data, ends with all ones.")
+
+
 # MAIN
 
 def main():
     parser = argparse.ArgumentParser()
     root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
     parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
-    directory = parser.parse_args().out
+    parser.add_argument("--sector", action="store_true", help="write the sector blanking cases alone")
+    arguments = parser.parse_args()
+    directory = arguments.out
     os.makedirs(directory, exist_ok=True)
+    if arguments.sector:
+        write_sector_cases(directory, model.real_table())
+        return
     generator = random.Random(SEED)
 
     table = model.real_table()
@@ -667,6 +789,8 @@
         write_hex(os.path.join(directory, name + "_frame.hex"), case.engine.frame(), 8,
                   "Case %s. Expected frame at checkpoint 0, beat n per line." % name)
 
+    write_sector_cases(directory, table)
+
     print("table entries %d, words used %d of %d" % (used - model.INDEX_WORDS, used, model.TABLE_WORDS))
 
 
diff -ruN '--exclude=__pycache__' a/model/psc_model.py b/model/psc_model.py
--- a/model/psc_model.py
+++ b/model/psc_model.py
@@ -190,6 +190,24 @@
     return (y >> 7) << 1 | (x >> 7)
 
 
+# SECTOR BLANKING
+
+SECTOR_BLANK_BITS = 0x8FFF0FFF
+
+
+def sector_register(first, last, enable):
+    return first | last << 16 | int(enable) << 31
+
+
+def sector_fields(value):
+    return value & 0xFFF, (value >> 16) & 0xFFF, bool(value >> 31 & 1)
+
+
+# The sector counts upward from FIRST to LAST modulo 4096, so FIRST above LAST wraps through 0.
+def in_sector(azimuth, first, last):
+    return (azimuth - first) % AZIMUTHS <= (last - first) % AZIMUTHS
+
+
 # BANK MAP
 
 def local_position(x, y):
@@ -243,6 +261,7 @@
         self.pending_clear = False
         self.overruns = 0
         self.updates_issued = 0
+        self.sector_blank = 0
 
     def revolution_register(self):
         return self.cur_rev | self.saved_count << 16
@@ -260,6 +279,16 @@
         self.pending_clear = True
         return True
 
+    # SECTOR BLANKING
+    # A spoke is judged by the register as it stands when its header is taken. A blanked spoke still brings its
+    # count to the revolution rule but issues no update.
+    def write_sector_blank(self, value):
+        self.sector_blank = value & SECTOR_BLANK_BITS
+
+    def blanks(self, azimuth):
+        first, last, enable = sector_fields(self.sector_blank)
+        return enable and in_sector(azimuth, first, last)
+
     # SPOKE
     def spoke_updates(self, azimuth, amplitudes):
         levels = [quantize(amplitude, self.thresholds) for amplitude in amplitudes]
@@ -267,6 +296,8 @@
 
     def spoke(self, azimuth, count, amplitudes):
         advanced = self.accept_count(count)
+        if self.blanks(azimuth):
+            return advanced, []
         updates = self.spoke_updates(azimuth, amplitudes)
         self.apply(updates)
         return advanced, updates
diff -ruN '--exclude=__pycache__' a/model/test_psc_model.py b/model/test_psc_model.py
--- a/model/test_psc_model.py
+++ b/model/test_psc_model.py
@@ -388,6 +388,112 @@
         self.assertTrue(all(runs[1][:sum(runs[1])]))
 
 
+class SectorTest(unittest.TestCase):
+    def walked_sector(self, first, last):
+        azimuths = {first}
+        azimuth = first
+        while azimuth != last:
+            azimuth = (azimuth + 1) % model.AZIMUTHS
+            azimuths.add(azimuth)
+        return azimuths
+
+    def test_register_fields(self):
+        engine = model.Engine()
+        self.assertEqual(engine.sector_blank, 0)
+        engine.write_sector_blank(0xFFFFFFFF)
+        self.assertEqual(engine.sector_blank, 0x8FFF0FFF)
+        engine.write_sector_blank(0x7000F000)
+        self.assertEqual(engine.sector_blank, 0)
+        self.assertEqual(model.sector_register(0x123, 0xABC, True), 0x8ABC0123)
+        self.assertEqual(model.sector_fields(0x8ABC0123), (0x123, 0xABC, True))
+        engine.write_sector_blank(0x8ABC0123)
+        engine.reset()
+        self.assertEqual(engine.sector_blank, 0)
+
+    def test_edges(self):
+        self.assertEqual([model.in_sector(azimuth, 690, 712) for azimuth in (689, 690, 700, 712, 713)],
+                         [False, True, True, True, False])
+        self.assertEqual([model.in_sector(azimuth, 1530, 1540) for azimuth in (1529, 1530, 1535, 1536, 1540, 1541)],
+                         [False, True, True, True, True, False])
+
+    def test_wrap(self):
+        self.assertEqual([model.in_sector(azimuth, 4085, 10) for azimuth in (4084, 4085, 4095, 0, 10, 11, 2050)],
+                         [False, True, True, True, True, False, False])
+
+    def test_first_equal_last(self):
+        for azimuth in (0, 3000, 4095):
+            self.assertEqual({a for a in range(model.AZIMUTHS) if model.in_sector(a, azimuth, azimuth)}, {azimuth})
+
+    def test_whole_circle(self):
+        for first, last in ((0, 4095), (1, 0), (2048, 2047)):
+            self.assertTrue(all(model.in_sector(azimuth, first, last) for azimuth in range(model.AZIMUTHS)))
+
+    def test_sector_counts_upward(self):
+        for first, last in ((0, 0), (5, 4000), (4000, 5), (4095, 0), (0, 4095), (1024, 1023), (511, 512)):
+            self.assertEqual({a for a in range(model.AZIMUTHS) if model.in_sector(a, first, last)},
+                             self.walked_sector(first, last))
+
+    def test_disabled(self):
+        engine = model.Engine(model.real_table())
+        engine.write_sector_blank(model.sector_register(0, 4095, False))
+        self.assertFalse(any(engine.blanks(azimuth) for azimuth in range(model.AZIMUTHS)))
+        _, updates = engine.spoke(100, 5, [200] * model.RANGE_CELLS)
+        self.assertTrue(updates)
+
+    def test_blanked_spoke_keeps_count(self):
+        engine = model.Engine(model.real_table())
+        engine.spoke(100, 5, [200] * model.RANGE_CELLS)
+        issued = engine.updates_issued
+        level = list(engine.level)
+        engine.write_sector_blank(model.sector_register(100, 100, True))
+        advanced, updates = engine.spoke(100, 6, [255] * model.RANGE_CELLS)
+        self.assertTrue(advanced)
+        self.assertEqual(updates, [])
+        self.assertEqual(engine.revolution_register(), 6 << 16 | 1)
+        self.assertTrue(engine.pending_clear)
+        self.assertEqual(engine.updates_issued, issued)
+        self.assertEqual(engine.level, level)
+        _, updates = engine.spoke(101, 6, [255] * model.RANGE_CELLS)
+        self.assertTrue(updates)
+
+    def test_blanked_pixels_decay_as_untouched(self):
+        engine = model.Engine(model.real_table())
+        engine.factors = [256, 128] + [256] * (model.AGES - 2)
+        _, blanked = engine.spoke(100, 5, [200] * model.RANGE_CELLS)
+        _, untouched = engine.spoke(300, 5, [200] * model.RANGE_CELLS)
+        engine.write_sector_blank(model.sector_register(90, 110, True))
+        engine.spoke(100, 6, [255] * model.RANGE_CELLS)
+        engine.run_pending_pass()
+        engine.interval_elapsed()
+        engine.run_pending_pass()
+        for update in blanked + untouched:
+            self.assertEqual(engine.pixel_level(update.x, update.y), 6)
+
+    # The bench writes a value during a spoke after its header, so only the spokes after it see the value.
+    def test_write_during_spoke(self):
+        case = make_cases.Case("during", model.real_table())
+        on = model.sector_register(2200, 2210, True)
+        case.sector(model.sector_register(2200, 2210, False))
+        self.assertTrue(case.spoke(2207, 3, make_cases.constant_amplitudes(200), sector_during=on))
+        self.assertEqual(case.engine.sector_blank, on)
+        self.assertEqual(case.spoke(2208, 3, make_cases.constant_amplitudes(200)), [])
+        self.assertEqual(case.steps[-2], make_cases.STEP_SECTOR_DURING << 32 | on)
+
+    def test_unseen_blank_fails(self):
+        case = make_cases.Case("unseen", model.real_table())
+        case.spoke(100, 3, make_cases.constant_amplitudes(255))
+        case.sector(model.sector_register(100, 100, True))
+        with self.assertRaises(ValueError):
+            case.spoke(100, 3, make_cases.constant_amplitudes(200))
+
+    def test_sector_cases(self):
+        cases = {case.name: case for case in make_cases.sector_cases(model.real_table())}
+        self.assertEqual(sorted(cases), ["sector_boundary", "sector_decay", "sector_enable", "sector_octant",
+                                         "sector_one", "sector_wrap"])
+        decay = [check for check in cases["sector_decay"].checks if check >> 24 == 1]
+        self.assertEqual(sorted({check & 15 for check in decay}), [4, 6, 12])
+
+
 def read_hex(name):
     path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", name)
     with open(path) as lines:
diff -ruN '--exclude=__pycache__' a/rtl/psc_apb_regs.sv b/rtl/psc_apb_regs.sv
--- a/rtl/psc_apb_regs.sv
+++ b/rtl/psc_apb_regs.sv
@@ -21,6 +21,9 @@
   output logic             table_write,
   output logic [12:0]      table_address,
   output logic [38:0]      table_data,
+  output logic [11:0]      sector_first,
+  output logic [11:0]      sector_last,
+  output logic             sector_enable,
 
   input  logic             init_done,
   input  logic             idle,
@@ -50,6 +53,7 @@
   localparam logic [11:0] ADDRESS_BIST_CTRL = 12'h010;
   localparam logic [11:0] ADDRESS_BIST_FAIL_BANKS = 12'h014;
   localparam logic [11:0] ADDRESS_BIST_FAIL_TOP = 12'h018;
+  localparam logic [11:0] ADDRESS_SECTOR_BLANK = 12'h01C;
   localparam logic [11:0] ADDRESS_UPDATES = 12'h020;
   localparam logic [11:0] ADDRESS_WALK_CYCLES = 12'h024;
   localparam logic [11:0] ADDRESS_SWEEP_OVERRUNS = 12'h028;
@@ -104,6 +108,9 @@
       cfg_addr <= '0;
       cfg_data <= '0;
       bist_start <= 1'b0;
+      sector_first <= '0;
+      sector_last <= '0;
+      sector_enable <= 1'b0;
     end else begin
       table_write <= table_request & maintenance_allowed;
       cfg_valid <= write_access & hit_decay_factor;
@@ -114,6 +121,11 @@
       if (write_access & (request_address == ADDRESS_SWEEP_INTERVAL)) begin
         sweep_interval <= request_write_data;
       end
+      if (write_access & (request_address == ADDRESS_SECTOR_BLANK)) begin
+        sector_first <= request_write_data[11:0];
+        sector_last <= request_write_data[27:16];
+        sector_enable <= request_write_data[31];
+      end
       if (write_access & (request_address == ADDRESS_TABLE_DATA_LO)) begin
         table_data_low <= request_write_data;
       end
@@ -222,6 +234,7 @@
         ADDRESS_REVOLUTION: response_read_data = {saved_count, 12'd0, cur_rev};
         ADDRESS_BIST_FAIL_BANKS: response_read_data = bist_fail_banks;
         ADDRESS_BIST_FAIL_TOP: response_read_data = {26'd0, bist_fail_top};
+        ADDRESS_SECTOR_BLANK: response_read_data = {sector_enable, 3'd0, sector_last, 4'd0, sector_first};
         ADDRESS_UPDATES: response_read_data = updates;
         ADDRESS_WALK_CYCLES: response_read_data = walk_cycles;
         ADDRESS_SWEEP_OVERRUNS: response_read_data = {16'd0, overruns};
diff -ruN '--exclude=__pycache__' a/rtl/psc_spoke_intake.sv b/rtl/psc_spoke_intake.sv
--- a/rtl/psc_spoke_intake.sv
+++ b/rtl/psc_spoke_intake.sv
@@ -14,6 +14,9 @@
 
   input  logic          run,
   input  logic [119:0]  thresholds,
+  input  logic [11:0]   sector_first,
+  input  logic [11:0]   sector_last,
+  input  logic          sector_enable,
   output logic          empty,
 
   output logic [3:0]    cur_rev,
@@ -76,6 +79,20 @@
     threshold_copy <= thresholds;
   end
 
+  // SECTOR BLANKING
+  // The sector is judged from the registered port beat, one stage ahead of the FIFO, so that the compare
+  // stays off the header path at the head of the FIFO. Its result rides in bit 13 of the header entry.
+  logic in_sector;
+  logic compare_blanked;
+
+  assign in_sector = (sector_first <= sector_last)
+                   ? (in_data[11:0] >= sector_first) & (in_data[11:0] <= sector_last)
+                   : (in_data[11:0] >= sector_first) | (in_data[11:0] <= sector_last);
+
+  always_ff @(posedge clk) begin
+    compare_blanked <= sector_enable & in_sector;
+  end
+
   // COMPARE STAGE
   logic          compare_valid;
   logic          compare_user;
@@ -128,7 +145,8 @@
 
   assign compare_repeated = (compare_count == rule_count) | (compare_count == rule_count - 16'd1);
   assign compare_advances = rule_known & !compare_repeated;
-  assign compare_word = compare_user ? {compare_count, 3'b000, compare_advances, compare_azimuth} : quantized;
+  assign compare_word = compare_user ? {compare_count, 2'b00, compare_blanked, compare_advances, compare_azimuth}
+                                     : quantized;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -143,7 +161,7 @@
   end
 
   // BEAT FIFO
-  // Entries hold a header as {count, 3'b0, advance, azimuth} or a data beat as eight levels.
+  // Entries hold a header as {count, 2'b0, blanked, advance, azimuth} or a data beat as eight levels.
   logic [33:0]          fifo_data [FIFO_DEPTH];
   logic [FIFO_BITS-1:0] fifo_write_pointer;
   logic [FIFO_BITS-1:0] fifo_read_pointer;
@@ -253,6 +271,8 @@
   // A spoke ends at its 128th data beat. A tlast before that, or a header inside a spoke, drops the
   // partial spoke and its slot is written again by the next one. A waiting header restarts the assembly
   // before it leaves, which keeps the hold off these registers, as no beat behind it can leave first.
+  // A blanked header starts no assembly, so its data beats leave the FIFO unwritten, like the beats of a
+  // dropped spoke.
   logic       assembling;
   logic       assembly_slot;
   logic [6:0] beat;
@@ -282,7 +302,7 @@
       assembly_slot <= 1'b0;
       beat <= '0;
     end else if (header_head) begin
-      assembling <= 1'b1;
+      assembling <= !head_word[13];
       beat <= '0;
     end else if (data_head & assembling & head_last & !last_beat) begin
       assembling <= 1'b0;
diff -ruN '--exclude=__pycache__' a/rtl/ravine_psc.sv b/rtl/ravine_psc.sv
--- a/rtl/ravine_psc.sv
+++ b/rtl/ravine_psc.sv
@@ -172,6 +172,9 @@
   logic             table_write;
   logic [12:0]      table_address;
   logic [38:0]      table_data;
+  logic [11:0]      sector_first;
+  logic [11:0]      sector_last;
+  logic             sector_enable;
   logic             init_done_north;
   logic             idle_north;
   logic [3:0]       cur_rev_north;
@@ -204,6 +207,9 @@
     .table_write        (table_write),
     .table_address      (table_address),
     .table_data         (table_data),
+    .sector_first       (sector_first),
+    .sector_last        (sector_last),
+    .sector_enable      (sector_enable),
     .init_done          (init_done_north),
     .idle               (idle_north),
     .cur_rev            (cur_rev_north),
@@ -271,6 +277,9 @@
     .s_axis_spoke_tlast  (s_axis_spoke_tlast),
     .run                 (intake_run),
     .thresholds          (thresholds),
+    .sector_first        (sector_first),
+    .sector_last         (sector_last),
+    .sector_enable       (sector_enable),
     .empty               (intake_empty),
     .cur_rev             (cur_rev),
     .saved_count         (saved_count),
diff -ruN '--exclude=__pycache__' a/tb/psc_tb_cases.svh b/tb/psc_tb_cases.svh
--- a/tb/psc_tb_cases.svh
+++ b/tb/psc_tb_cases.svh
@@ -6,6 +6,9 @@
   localparam int STEP_RESET = 3;
   localparam int STEP_IMAGE = 4;
   localparam int STEP_REVOLUTION = 5;
+  localparam int STEP_SECTOR = 6;
+  localparam int STEP_SECTOR_DURING = 7;
+  localparam int STEP_UPDATES = 8;
 
   logic [8:0] case_registers [31];
   logic [63:0] case_spokes [CASE_SPOKES * SPOKE_WORDS];
@@ -264,6 +267,8 @@
           if (value !== argument)
             fail($sformatf("%s: REVOLUTION reads %08h, expected %08h", what, value, argument));
         end
+        STEP_SECTOR, STEP_SECTOR_DURING, STEP_UPDATES:
+          sector_step(kind, argument, what);
         default:
           fail($sformatf("%s: unknown step kind %02h", what, kind));
       endcase
diff -ruN '--exclude=__pycache__' a/tb/psc_tb_image.svh b/tb/psc_tb_image.svh
--- a/tb/psc_tb_image.svh
+++ b/tb/psc_tb_image.svh
@@ -1,6 +1,11 @@
   // CASE FILES
+  // A level built from a patched copy of the sources names that copy's case folder.
+`ifndef CASE_FOLDER
+`define CASE_FOLDER "tests/cases/"
+`endif
+
   function automatic string case_path(input string name);
-    return {"tests/cases/", name};
+    return {`CASE_FOLDER, name};
   endfunction
 
   task automatic require_file(input string path);
@@ -144,6 +149,8 @@
     int level;
     int pixel;
     azimuth = spoke_words[0][11:0];
+    if (sector_blanks(azimuth))
+      return;
     octant = int'(azimuth[11:9]);
     spoke = octant_spoke(azimuth);
     if (!table_known[spoke])
diff -ruN '--exclude=__pycache__' a/tb/psc_tb_runs.svh b/tb/psc_tb_runs.svh
--- a/tb/psc_tb_runs.svh
+++ b/tb/psc_tb_runs.svh
@@ -30,6 +30,7 @@
     apb_expect(CTRL, '1, 32'h0, what);
     apb_expect(SWEEP_INTERVAL, '1, 32'h0, what);
     apb_expect(REVOLUTION, '1, 32'h0, what);
+    apb_expect(SECTOR_BLANK, '1, 32'h0, what);
     apb_expect(TABLE_ADDR, 32'h1fff, 32'h0, what);
     apb_expect(TABLE_DATA_LO, '1, 32'h0, what);
     apb_expect(UPDATES, '1, 32'h0, what);
@@ -46,7 +47,7 @@
   // read-only registers and reads of the write-only ones.
   task automatic check_unlisted_addresses();
     logic [11:0] unlisted [9];
-    unlisted = '{12'h001, 12'h01C, 12'h02C, 12'h040, 12'h08C, 12'h102, 12'h13C, 12'h142, 12'h180};
+    unlisted = '{12'h001, 12'h01E, 12'h02C, 12'h040, 12'h08C, 12'h102, 12'h13C, 12'h142, 12'h180};
     foreach (unlisted[i])
       apb_write_check(unlisted[i], '1);
     apb_write_check(STATUS, '1);
diff -ruN '--exclude=__pycache__' a/tb/psc_tb_sector.svh b/tb/psc_tb_sector.svh
--- a/tb/psc_tb_sector.svh
+++ b/tb/psc_tb_sector.svh
@@ -0,0 +1,146 @@
+  // SECTOR BLANKING
+  // The bench keeps the value that judges the next header. A core reset clears the register.
+  localparam logic [31:0] SECTOR_BITS = 32'h8fff_0fff;
+
+  logic [31:0] sector_value = '0;
+  logic [31:0] counted_updates = '0;
+  logic [31:0] counted_walk = '0;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      sector_value = '0;
+      counted_updates = '0;
+      counted_walk = '0;
+    end
+  end
+
+  // The sector counts upward from FIRST to LAST modulo 4096.
+  function automatic bit sector_blanks(input logic [11:0] azimuth);
+    logic [11:0] first;
+    logic [11:0] last;
+    first = sector_value[11:0];
+    last = sector_value[27:16];
+    return sector_value[31] && 12'(azimuth - first) <= 12'(last - first);
+  endfunction
+
+  // REGISTER
+  task automatic check_sector_register();
+    logic [31:0] patterns [4];
+    patterns = '{32'hffff_ffff, 32'h7000_f000, 32'h0aaa_0555, 32'h8555_0aaa};
+    apb_expect(SECTOR_BLANK, '1, 32'h0, "SECTOR_BLANK after reset");
+    foreach (patterns[i]) begin
+      apb_write_check(SECTOR_BLANK, patterns[i]);
+      apb_expect(SECTOR_BLANK, '1, patterns[i] & SECTOR_BITS, $sformatf("SECTOR_BLANK written with %08h", patterns[i]));
+    end
+    apb_reset(minimum_reset_ns());
+    wait_apb_served();
+    apb_expect(SECTOR_BLANK, '1, 32'h8555_0aaa, "SECTOR_BLANK after the APB reset alone");
+    core_reset(minimum_reset_ns());
+    wait_apb_served();
+    wait_init_done("SECTOR_BLANK core reset");
+    apb_expect(SECTOR_BLANK, '1, 32'h0, "SECTOR_BLANK after the core reset");
+  endtask
+
+  // CASE STEPS
+  // A value written during a spoke starts after its header has been taken and must be in place, and STATUS read,
+  // before its last beat is taken. IDLE reads 0 while the beats pass, blanked or not.
+  task automatic sector_during_spoke(input logic [31:0] value, input string what);
+    logic [31:0] status;
+    longint status_cycle;
+    longint last_cycle;
+    bit advances;
+    bit dropped;
+    if (case_next_spoke >= case_spoke_count)
+      fail({what, ": no spoke left in the case file"});
+    take_case_spoke(case_next_spoke);
+    case_next_spoke = case_next_spoke + 1;
+    advances = header_advances(spoke_words[0][31:16]);
+    if (!passes_controlled)
+      predict_spoke();
+    fork
+      begin
+        send_spoke_words(dropped);
+        last_cycle = cycle;
+      end
+      begin
+        do
+          @(posedge clk);
+        while (!(spoke_valid && spoke_user && spoke_ready === 1'b1));
+        wait_cycles(4);
+        apb_write_check(SECTOR_BLANK, value);
+        apb_read_check(STATUS, status);
+        status_cycle = cycle;
+      end
+    join
+    if (dropped)
+      fail({what, ": spoke dropped"});
+    if (status_cycle + 2 >= last_cycle)
+      fail($sformatf("%s: the SECTOR_BLANK write and STATUS read ended at clk cycle %0d, the spoke at %0d", what,
+                     status_cycle, last_cycle));
+    if (status[STATUS_IDLE] !== 1'b0)
+      fail($sformatf("%s: STATUS %02h shows IDLE while the beats of a spoke are taken", what, status[4:0]));
+    sector_value = value & SECTOR_BITS;
+    if (passes_controlled) begin
+      wait_idle(what);
+      wait_cycles(advances ? 800 : 200);
+    end
+  endtask
+
+  // Neither counter moves for a blanked spoke. A walk adds at least one cycle for every two updates.
+  task automatic check_counters(input logic [31:0] expected, input string what);
+    logic [31:0] updates;
+    logic [31:0] walk;
+    wait_idle(what);
+    apb_read_check(UPDATES, updates);
+    apb_read_check(WALK_CYCLES, walk);
+    if (updates !== expected)
+      fail($sformatf("%s: UPDATES reads %0d, the model issued %0d", what, updates, expected));
+    if (!passes_controlled && longint'(updates) != updates_model)
+      fail($sformatf("%s: UPDATES reads %0d, the bench's prediction is %0d", what, updates, updates_model));
+    if (updates == counted_updates && walk != counted_walk)
+      fail($sformatf("%s: WALK_CYCLES rose by %0d with no update issued", what, walk - counted_walk));
+    if (updates != counted_updates && 2 * (walk - counted_walk) < updates - counted_updates)
+      fail($sformatf("%s: WALK_CYCLES rose by %0d for %0d updates", what, walk - counted_walk,
+                     updates - counted_updates));
+    counted_updates = updates;
+    counted_walk = walk;
+  endtask
+
+  task automatic sector_step(input int kind, input logic [31:0] argument, input string what);
+    case (kind)
+      STEP_SECTOR: begin
+        apb_write_check(SECTOR_BLANK, argument);
+        sector_value = argument & SECTOR_BITS;
+      end
+      STEP_SECTOR_DURING:
+        sector_during_spoke(argument, what);
+      default:
+        check_counters(argument, what);
+    endcase
+  endtask
+
+  // RUN
+  // The register alone, then every sector case on one load of the real table. The last image of each case is
+  // compared whole, so that a blanked spoke walked by mistake shows wherever it lands.
+  task automatic run_sector();
+    string names [6];
+    bit wanted [INDEX_WORDS];
+    watchdog_cycles = cycle + 400000;
+    names = '{"sector_octant", "sector_boundary", "sector_wrap", "sector_one", "sector_enable", "sector_decay"};
+    pclk_period = pclk_fast;
+    power_on(100.0);
+    check_sector_register();
+    for (int s = 0; s < INDEX_WORDS; s++)
+      wanted[s] = 1'b0;
+    foreach (names[i]) begin
+      read_case(names[i]);
+      for (int s = 0; s < INDEX_WORDS; s++)
+        wanted[s] = wanted[s] || spoke_needed[s];
+    end
+    spoke_needed = wanted;
+    load_table("sector_table", 1'b0);
+    foreach (names[i]) begin
+      read_case(names[i]);
+      run_case(names[i], 1'b1);
+    end
+  endtask
diff -ruN '--exclude=__pycache__' a/tb/ravine_psc_tb.sv b/tb/ravine_psc_tb.sv
--- a/tb/ravine_psc_tb.sv
+++ b/tb/ravine_psc_tb.sv
@@ -22,6 +22,7 @@
   localparam logic [11:0] BIST_CTRL = 12'h010;
   localparam logic [11:0] BIST_FAIL_BANKS = 12'h014;
   localparam logic [11:0] BIST_FAIL_TOP = 12'h018;
+  localparam logic [11:0] SECTOR_BLANK = 12'h01C;
   localparam logic [11:0] UPDATES = 12'h020;
   localparam logic [11:0] WALK_CYCLES = 12'h024;
   localparam logic [11:0] SWEEP_OVERRUNS = 12'h028;
@@ -149,6 +150,7 @@
   `include "psc_tb_resets.svh"
   `include "psc_tb_bist_faults.svh"
   `include "psc_tb_raster_pace.svh"
+  `include "psc_tb_sector.svh"
 
   // RUN SELECTION
   initial begin
@@ -186,9 +188,19 @@
       "workload":   run_workload();
       "sweep_bound": run_sweep_bound();
       "bist_drain": run_bist_drain();
+      "sector":     run_sector();
       default:      fail($sformatf("unknown run %s", test));
     endcase
 
+    // A level whose runs are at the limit follows a short run with another in the same simulation.
+    if ($value$plusargs("then=%s", test)) begin
+      run_name = test;
+      case (test)
+        "sector": run_sector();
+        default:  fail($sformatf("unknown run %s", test));
+      endcase
+    end
+
     $display("BENCH PASS");
     $finish;
   end

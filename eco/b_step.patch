--- a/rtl/smu_requant.sv
+++ b/rtl/smu_requant.sv
@@ -221,13 +221,16 @@
     block_bank_q <= beat_bank_q;
   end
 
-  // Scale stage. It holds only the clamp so that a carry-in of the overflow
-  // bit can be added here later without touching the rounding.
+  // Scale stage. A maximum that would round past 448 raises the clamped scale
+  // by one, its overflow bit being the carry-in, unless the scale is already
+  // 254. Such a block then no longer saturates.
   logic         [7:0] block_scale_q;
   logic               block_sat_q;
   logic               emit_nan_q;
   logic         [3:0] emit_tag_q;
   logic               emit_bank_q;
+  logic         [7:0] clamped_scale;
+  logic               raise;
 
   logic clk_scale;
 
@@ -238,19 +241,26 @@
     .gclk    (clk_scale)
   );
 
-  always_ff @(posedge clk_scale) begin
+  always_comb begin
     if (block_max_q < 0) begin
-      block_scale_q <= 8'd0;
+      clamped_scale = 8'd0;
     end else if (block_max_q > 12'sd254) begin
-      block_scale_q <= 8'd254;
+      clamped_scale = 8'd254;
     end else begin
-      block_scale_q <= block_max_q[7:0];
+      clamped_scale = block_max_q[7:0];
     end
   end
 
-  // Saturated when the maximum lies above the clamped range or rounds past 448
+  assign raise = block_ovf_q && block_max_q >= 0 && clamped_scale != 8'd254;
+
+  always_ff @(posedge clk_scale) begin
+    block_scale_q <= clamped_scale + 8'(raise);
+  end
+
+  // Saturated when the maximum lies above the clamped range, or rounds past
+  // 448 at the largest scale
   always_ff @(posedge clk_scale) begin
-    block_sat_q <= !block_nan_q && (block_max_q > 12'sd254 || (block_max_q >= 0 && block_ovf_q));
+    block_sat_q <= !block_nan_q && (block_max_q > 12'sd254 || (block_ovf_q && clamped_scale == 8'd254));
     emit_nan_q <= block_nan_q;
     emit_tag_q <= block_tag_q;
     emit_bank_q <= block_bank_q;
--- a/rtl/smu_engine.sv
+++ b/rtl/smu_engine.sv
@@ -46,7 +46,6 @@
 );
 
   assign scan_out = 4'd0;
-  assign spare_out = 1'b0;
 
   // reset port register
   logic reset_n;
@@ -78,6 +77,18 @@
     beat_data <= in_data;
   end
 
+  // NaN-scale flag of the row in pass 1
+  // Set by a row beat of a non-empty slot whose scale is 0xFF and held to the
+  // end of the row, then cleared by the next row's first beat. The flop runs on
+  // the free clock because pass 1 takes beats while pass 2 is stalled.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      spare_out <= 1'b0;
+    end else if (beat_valid) begin
+      spare_out <= (beat_tag[1:0] != KIND_EMPTY && beat_scale == 8'hFF) || (spare_out && !beat_tag[2]);
+    end
+  end
+
   // pass-2 clock
   logic pass2_clk;
 
--- a/rtl/smu_reg_block.sv
+++ b/rtl/smu_reg_block.sv
@@ -23,11 +23,11 @@
   input  logic        load_dropped,
   input  logic [2:0]  sat_count,
   input  logic        group_done,
+  input  logic        scale_nan,
   output logic [31:0] epsilon
 );
 
   localparam logic [31:0] EPSILON_RESET = 32'h3727C5AC;
-  localparam logic        STATUS_RESERVED = 1'b0;
 
   localparam logic [13:0] INDEX_ID = 14'd0;
   localparam logic [13:0] INDEX_EPSILON = 14'd1;
@@ -105,7 +105,7 @@
     case (access_index)
       INDEX_ID:          read_value = id_value;
       INDEX_EPSILON:     read_value = epsilon;
-      INDEX_STATUS:      read_value = {30'd0, STATUS_RESERVED, load_in_group};
+      INDEX_STATUS:      read_value = {30'd0, scale_nan, load_in_group};
       INDEX_SAT_BLOCKS:  read_value = sat_blocks;
       INDEX_GROUPS_DONE: read_value = groups_done;
       default:           read_value = '0;
--- a/rtl/smu_revision.sv
+++ b/rtl/smu_revision.sv
@@ -12,6 +12,10 @@
   logic [7:0] low;
   // verilator lint_on UNUSEDSIGNAL
 
+  // B stepping: bits 0 and 1 have their wires on the other tie cell, so the
+  // field reads 0x02
+  localparam logic [7:0] SWAPPED = 8'h03;
+
   for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
     (* keep *)
     TIEHIx1_ASAP7_75t_R u_high (
@@ -23,7 +27,7 @@
       .L (low[bit_index])
     );
 
-    assign revision[bit_index] = BASE[bit_index] ? high[bit_index] : low[bit_index];
+    assign revision[bit_index] = (BASE[bit_index] ^ SWAPPED[bit_index]) ? high[bit_index] : low[bit_index];
   end
 
 endmodule
--- a/rtl/smu_top.sv
+++ b/rtl/smu_top.sv
@@ -86,12 +86,12 @@
 
   // engine outputs
   // Engine 0 is the strobe for statistics and output slots, since the
-  // engines run in lockstep. spare_out is reserved for the B stepping.
+  // engines run in lockstep.
   // verilator lint_off UNUSEDSIGNAL
   logic [3:0]             st_valid;
   logic [3:0]             out_valid;
-  logic [3:0]             spare_out;
   // verilator lint_on UNUSEDSIGNAL
+  logic [3:0]             spare_out;
   logic [7:0]             st_kind;
   logic [3:0]             st_nan;
   logic [127:0]           st_sum;
@@ -106,6 +106,7 @@
   // writeback and registers
   logic                   group_done;
   logic [2:0]             sat_count;
+  logic                   scale_nan;
 
   smu_reset_ctrl u_reset (
     .clk            (clk),
@@ -358,6 +359,9 @@
     .sat_count   (sat_count)
   );
 
+  // Each engine holds the NaN-scale flag of its row, and STATUS reads the OR.
+  assign scale_nan = |spare_out;
+
   smu_reg_block u_regs (
     .clk            (clk),
     .register_rst_n (register_rst_n),
@@ -373,6 +377,7 @@
     .load_dropped   (load_dropped),
     .sat_count      (sat_count),
     .group_done     (group_done),
+    .scale_nan      (scale_nan),
     .epsilon        (epsilon)
   );
 
--- a/tb/smu_tb.sv
+++ b/tb/smu_tb.sv
@@ -13,7 +13,7 @@
   localparam logic [15:0] ADDR_STATUS = 16'h0008;
   localparam logic [15:0] ADDR_SAT_BLOCKS = 16'h000C;
   localparam logic [15:0] ADDR_GROUPS_DONE = 16'h0010;
-  localparam logic [31:0] ID_VALUE = 32'h534D0102;
+  localparam logic [31:0] ID_VALUE = 32'h534D0202;
   localparam logic [31:0] EPSILON_RESET = 32'h3727C5AC;
 
   // stream layout
@@ -548,6 +548,11 @@
     run_phase(2);
     ready_pct = 80;
     run_phase(3);
+    run_phase(4);
+    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
+    reg_expect(ADDR_STATUS, 32'h2, "STATUS after writing ones over NAN_SCALE");
+    run_phase(5);
+    run_phase(6);
   endtask
 
   task automatic test_stall();
@@ -643,6 +648,20 @@
     run_phase(5);
   endtask
 
+  // The saturate run, then raised scales over the whole range for the lower and upper gamma loads
+  task automatic test_raise();
+    test_saturate();
+    ready_mode = READY_HIGH;
+    run_phase(3);
+    ready_mode = READY_RANDOM;
+    ready_pct = 70;
+    run_phase(4);
+    ready_mode = READY_HIGH;
+    run_phase(5);
+    ready_mode = READY_SWEEP;
+    run_phase(6);
+  endtask
+
   // Accesses to every register back to back, each starting in the reg_clk cycle after reg_ack fell
   task automatic register_burst();
     logic [15:0] addresses [6] = '{ADDR_ID, ADDR_EPSILON, ADDR_STATUS, ADDR_SAT_BLOCKS, ADDR_GROUPS_DONE, 16'h0014};
@@ -857,8 +876,12 @@
     cur_epsilon = value;
   endtask
 
+  // A patched copy of the sources keeps its cases apart, in the folder given by +cases=
   task automatic load_case();
-    string folder = {"tests/cases/", test_name, "/"};
+    string cases = "tests/cases/";
+    string folder;
+    void'($value$plusargs("cases=%s", cases));
+    folder = {cases, test_name, "/"};
     $readmemh({folder, "in.hex"}, in_beats);
     $readmemh({folder, "out.hex"}, out_beats);
     $readmemh({folder, "meta.hex"}, meta);
@@ -912,6 +935,7 @@
       "rms_small": test_rms_small();
       "epsilon": test_epsilon();
       "v1_row": test_v1_row();
+      "raise": test_raise();
       default: fail("unknown test");
     endcase
 
--- a/model/smu_model.py
+++ b/model/smu_model.py
@@ -28,8 +28,9 @@
 
 EPSILON_RESET = 0x3727C5AC
 UNIT_CODE = 0x534D
-REVISION = 0x01
+REVISION = 0x02
 STATUS_LOAD_IN_GROUP = 0x1
+STATUS_NAN_SCALE = 0x2
 
 REG_ID = 0x0000
 REG_EPSILON = 0x0004
@@ -415,6 +416,9 @@
     se = X_out - 127
     r_max = e_max - se
     ovf = (m_max >> 12 == 15) or (m_max >> 12 == 14 and (m_max >> 11) & 1 and (m_max & 0x7FF) != 0)
+    # B stepping: a maximum that would round past 448 takes the next scale
+    if r_max == 8 and ovf and X_out < 254:
+        return X_out + 1, False
     saturated = r_max > 8 or (r_max == 8 and bool(ovf))
     return X_out, saturated
 
@@ -601,7 +605,7 @@
         if address == REG_EPSILON:
             return self.epsilon
         if address == REG_STATUS:
-            return self.status & STATUS_LOAD_IN_GROUP
+            return self.status & (STATUS_LOAD_IN_GROUP | STATUS_NAN_SCALE)
         if address == REG_SAT_BLOCKS:
             return self.sat_blocks
         if address == REG_GROUPS_DONE:
@@ -613,7 +617,7 @@
         if address == REG_EPSILON:
             self.epsilon = data & MASK32
         elif address == REG_STATUS:
-            self.status &= ~data & STATUS_LOAD_IN_GROUP
+            self.status &= ~(data & STATUS_LOAD_IN_GROUP)
         elif address == REG_SAT_BLOCKS:
             self.sat_blocks = 0
         elif address == REG_GROUPS_DONE:
@@ -672,11 +676,16 @@
         beats_per_block = BLOCK // SLOT_ELEMENTS
 
         self.rows = []
+        nan_scale = False
         for s in range(SLOTS):
             kind = group[0][s][2] & 0x3
             elements = [code for beat in group for code in beat[s][0]]
             scales = [group[index][s][1] for index in range(0, count, beats_per_block)]
+            # each engine's flag holds its own row's, and the read is their OR
+            if kind != KIND_EMPTY and any(beat[s][1] == 0xFF for beat in group):
+                nan_scale = True
             self.rows.append(normalize_row(kind, elements, scales, self.gb, self.epsilon, self.lanes))
+        self.status = self.status & ~STATUS_NAN_SCALE | (STATUS_NAN_SCALE if nan_scale else 0)
 
         output = []
         for index in range(count):
--- a/model/test_smu_model.py
+++ b/model/test_smu_model.py
@@ -308,10 +308,17 @@
         self.assertEqual(codes[1], 0xEC)
         self.assertEqual(codes[31], 0)
         self.assertFalse(saturated)
-        for m_max in (0xE801, 0xF000, 0xFFFF):
+        # a maximum that would round past 448 raises the scale by one instead
+        for m_max, code in ((0xE801, 0x77), (0xF000, 0x77), (0xFFFF, 0x78)):
             scale, codes, saturated = self.block(m_max)
-            self.assertTrue(saturated)
-            self.assertEqual(codes[0], 0x7E)
+            self.assertEqual(scale, 3 - 8 + 127 + 1)
+            self.assertFalse(saturated)
+            self.assertEqual(codes[0], code)
+        # except at the largest scale
+        scale, codes, saturated = self.block(0xF000, e_max=135)
+        self.assertEqual(scale, 254)
+        self.assertTrue(saturated)
+        self.assertEqual(codes[0], 0x7E)
 
     def test_scale_clamps(self):
         scale, codes, saturated = self.block(0x8000, e_max=200)
@@ -428,10 +435,10 @@
         self.assertEqual(row["stats"]["Q"], -3)
         for value in row["values"]:
             self.assertAlmostEqual(value_float(value), 1.0, delta=1e-3)
-        # 0.9997 lies above 448 * 2^-9 under the MX scale 2^-9, so every block saturates to 0.875
-        self.assertEqual(set(row["scales"]), {118})
-        self.assertEqual(set(row["codes"]), {CODE_448})
-        self.assertEqual(self.model.sat_blocks, 128)
+        # 0.9997 would round past 448 under the MX scale 2^-9, so every block takes 2^-8 and reads 1.0
+        self.assertEqual(set(row["scales"]), {119})
+        self.assertEqual(set(row["codes"]), {0x78})
+        self.assertEqual(self.model.sat_blocks, 0)
 
     def test_softmax_against_math(self):
         rng = random.Random(3)
@@ -462,8 +469,8 @@
         self.assertEqual(row["stats"]["R"], 647)
         self.assertAlmostEqual(value_float(row["values"][0]), 1.0, delta=0.01)
         self.assertTrue(all(value[0] for value in row["values"][1:]))
-        # just below 1.0, so the block saturates to 448 * 2^-9 in this revision
-        self.assertEqual(decoded_row(row), [0.875] + [0.0] * 31)
+        # just below 1.0, which takes the raised scale 2^-8 and reads 1.0
+        self.assertEqual(decoded_row(row), [1.0] + [0.0] * 31)
 
     def test_layernorm_against_float_math(self):
         rng = random.Random(4)
@@ -503,7 +510,7 @@
             self.assertEqual(set(self.model.rows[s]["codes"]), {0x7F})
             self.assertEqual(split_beat(out[0])[s][1], 0xFF)
         self.assertNotEqual(self.model.rows[3]["scales"], [0xFF, 0xFF])
-        self.assertEqual(self.model.sat_blocks, 2)
+        self.assertEqual(self.model.sat_blocks, 0)
 
     def test_zero_rows(self):
         load_all(self.model, gamma=ONE_BF16, beta=bf16_bits(0.5))
@@ -511,9 +518,9 @@
                 (KIND_RMSNORM, [0] * 128, [127] * 4), None]
         self.model.run(make_group(rows))
         softmax, layernorm, rmsnorm, empty = self.model.rows
-        # 1/128 truncates just below 2^-7, which saturates to 448 under the scale 2^-16
-        self.assertEqual(set(decoded_row(softmax)), {0.875 / 128})
-        self.assertEqual(softmax["saturated"], [True] * 4)
+        # 1/128 truncates just below 2^-7, which rounds to 2^-7 under the raised scale 2^-15
+        self.assertEqual(set(decoded_row(softmax)), {1 / 128})
+        self.assertEqual(softmax["saturated"], [False] * 4)
         self.assertEqual(layernorm["stats"]["Q"], -137)
         self.assertEqual(set(decoded_row(layernorm)), {0.5})
         self.assertEqual(rmsnorm["scales"], [0] * 4)
@@ -536,8 +543,8 @@
                 self.assertAlmostEqual(softmax_out[0] * 8, 1.0, delta=0.13)
                 self.assertEqual(softmax_out[1:4], [0.0, 0.0, 0.0])
             else:
-                # every element is near zero, so the row is uniform and saturates
-                self.assertEqual(set(softmax_out), {0.875 / 32})
+                # every element is near zero, so the row is uniform and its scale is raised
+                self.assertEqual(set(softmax_out), {1 / 32})
             rms = decoded_row(rmsnorm)
             # mean square of 448, 448, 2^-9 and 1 is 448^2 / 2
             self.assertAlmostEqual(rms[0], 448 / math.sqrt(448 * 448 / 2), delta=0.1)
@@ -589,7 +596,7 @@
         self.model.run([make_load_beat(3, [(ONE_BF16, 0)] * 3 + [(bf16_bits(0.5), 0)])])
         after = self.model.run(group)
         self.assertNotEqual(after, before)
-        self.assertEqual(split_beat(after[3])[0][0], [CODE_448, CODE_448, CODE_448, 0x78])
+        self.assertEqual(split_beat(after[3])[0][0], [0x78, 0x78, 0x78, 0x70])
 
     def test_unloaded_column(self):
         group = make_group([(KIND_LAYERNORM, [CODE_0125] * 32, [127]), None, None, None])
@@ -606,7 +613,7 @@
             slots = split_beat(beat)
             position = (TAG_FIRST if index == 0 else 0) | (TAG_LAST if index == 7 else 0)
             self.assertEqual([slot[2] for slot in slots], [KIND_SOFTMAX | position] + [position] * 3)
-            self.assertEqual(slots[0][1], 127 - 6 - 8)
+            self.assertEqual(slots[0][1], 127 - 6 - 8 + 1)
             for slot in slots[1:]:
                 self.assertEqual(slot[:2], ([0] * 4, 0))
 
@@ -621,7 +628,7 @@
         layernorm, rmsnorm, softmax, empty = self.model.rows
         self.assertEqual(layernorm["scales"][1], 0xFF)
         self.assertEqual(set(layernorm["codes"][32:]), {0x7F})
-        self.assertEqual(layernorm["codes"][0:2], [CODE_448, CODE_448 | 0x80])
+        self.assertEqual(layernorm["codes"][0:2], [0x78, 0xF8])
         self.assertNotEqual(rmsnorm["scales"][1], 0xFF)
         self.assertNotEqual(softmax["scales"][1], 0xFF)
 
@@ -638,7 +645,7 @@
         self.assertEqual(self.model.run(group[:7]), [])
         out = self.model.run(group[7:])
         self.assertEqual(len(out), 16)
-        self.assertEqual((self.model.groups_done, self.model.sat_blocks), (1, 2))
+        self.assertEqual((self.model.groups_done, self.model.sat_blocks), (1, 0))
 
         self.model.run(group[:3])
         self.model.reset_core()
@@ -651,15 +658,33 @@
         self.assertEqual(len(self.model.run(group)), 16)
 
     def test_registers(self):
-        self.assertEqual(self.model.reg_read(smu.REG_ID), 0x534D0102)
+        self.assertEqual(self.model.reg_read(smu.REG_ID), 0x534D0202)
         self.assertEqual(self.model.reg_read(smu.REG_EPSILON), FP32_1E5)
         self.model.reg_write(smu.REG_ID, 0)
-        self.assertEqual(self.model.reg_read(smu.REG_ID), 0x534D0102)
+        self.assertEqual(self.model.reg_read(smu.REG_ID), 0x534D0202)
         self.model.sat_blocks = 7
         self.model.reg_write(smu.REG_SAT_BLOCKS, 0x1234)
         self.assertEqual(self.model.reg_read(smu.REG_SAT_BLOCKS), 0)
         self.assertEqual(self.model.reg_read(0x0100), 0)
 
+    def test_nan_scale_status(self):
+        softmax = (KIND_SOFTMAX, [CODE_0125] * 64, [127, 127])
+        # a NaN block scale in an empty slot is not read
+        self.model.run(make_group([softmax, (KIND_EMPTY, [0] * 64, [0xFF, 0xFF]), None, None]))
+        self.assertEqual(self.model.reg_read(smu.REG_STATUS), 0)
+        # one NaN block sets the flag for the row, and a write leaves it
+        self.model.run(make_group([softmax, None, (KIND_SOFTMAX, [CODE_0125] * 64, [0xFF, 127]), None]))
+        self.assertEqual(self.model.reg_read(smu.REG_STATUS), smu.STATUS_NAN_SCALE)
+        self.model.reg_write(smu.REG_STATUS, 0xFFFFFFFF)
+        self.assertEqual(self.model.reg_read(smu.REG_STATUS), smu.STATUS_NAN_SCALE)
+        # the next rows clear it
+        self.model.run(make_group([softmax, None, None, None]))
+        self.assertEqual(self.model.reg_read(smu.REG_STATUS), 0)
+        self.model.run(make_group([softmax, None, None, (KIND_SOFTMAX, [CODE_0125] * 64, [127, 0xFF])]))
+        self.assertEqual(self.model.reg_read(smu.REG_STATUS), smu.STATUS_NAN_SCALE)
+        self.model.reset_core()
+        self.assertEqual(self.model.reg_read(smu.REG_STATUS), 0)
+
 
 if __name__ == "__main__":
     unittest.main()
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -22,6 +22,7 @@
 FIRST, LAST = 0x4, 0x8
 
 REG_EPSILON = 0x0004
+REG_STATUS = 0x0008
 REG_SAT_BLOCKS = 0x000C
 REG_GROUPS_DONE = 0x0010
 EPSILON_RESET = 0x3727C5AC
@@ -249,9 +250,25 @@
     case.phase(beats)
 
     case.phase(near_nan_groups(rng) + code_walk_groups(rng) + nan_lane_groups(rng))
+    case.phase(nan_flag_group(rng, 2, [127, 0xFF, 127, 127]))
+    assert case.model.status == smu_model.STATUS_NAN_SCALE
+    # the bench writes ones to STATUS here, which leaves NAN_SCALE set
+    case.model.reg_write(REG_STATUS, 0xFFFFFFFF)
+    case.phase(nan_flag_group(rng, 1, [0xFF] * 4, EMPTY))
+    assert case.model.status == 0
+    case.phase(nan_flag_group(rng, 3, [0xFF, 127, 127, 127]))
+    assert case.model.status == smu_model.STATUS_NAN_SCALE
     return case
 
 
+def nan_flag_group(rng, slot, scales, kind=SOFTMAX):
+    """Softmax rows of four blocks with the given block scales in one slot, to set or clear STATUS.NAN_SCALE.
+    The flag holds from the NaN block to the row's end, and an empty slot's scale is never read."""
+    rows = [plain_row(rng, SOFTMAX, 128) for _ in range(4)]
+    rows[slot] = (kind, [element(rng) for _ in range(128)], scales)
+    return group_beats(rows)
+
+
 NEAR_NAN_SCALES = [0xFE, 0xFD, 0xFB, 0xF7, 0xEF, 0xDF, 0xBF, 0x7F]
 
 
@@ -544,8 +561,8 @@
     wide = wide_softmax_rows()
     case.phase([b for rows in groups + wide for b in group_beats(rows)])
 
-    # The column of 448 reads about 1.0 and every other column zero. Its value lies just below 1.0, so in this
-    # revision the block saturates and it reads 0.875, as in rms_small.
+    # The column of 448 reads 1.0 and every other column zero. Its value lies just below 1.0 and rounds up under
+    # the raised scale, as in rms_small.
     for index, rows in enumerate(groups):
         beats = case.outputs[start + 8 * index:start + 8 * index + 8]
         for slot, (kind, codes, _) in enumerate(rows):
@@ -556,7 +573,7 @@
                 outputs, scale, _ = smu_model.split_beat(beat)[slot]
                 values += [smu_model.e4m3_value(code, scale) for code in outputs]
             large = codes.index(0x7E)
-            if abs(values[large] - 1.0) > 0.13 or any(values[c] != 0.0 for c in range(32) if c != large):
+            if values[large] != 1.0 or any(values[c] != 0.0 for c in range(32) if c != large):
                 sys.exit("v1_row: the model gives %r in slot %d of group %d" % (values[:4], slot, index))
 
     # In the wide rows every column that holds the row's maximum reads its share and every other column zero.
@@ -628,9 +645,9 @@
     return plain_row(rng, kind, n, 100, 160)
 
 
-def saturate():
+def saturate(name="saturate"):
     rng = random.Random(909)
-    case = Case("saturate")
+    case = Case(name)
 
     def gb(column):
         band = column // 64
@@ -653,7 +670,20 @@
     beats = []
     for n in (256, 128, 256):
         beats += group(rng, [LAYERNORM, LAYERNORM, RMSNORM, SOFTMAX], n)
-    case.phase(beats)
+
+    # A LayerNorm row of 64 with one 60 has no variance left in the statistics, so with EPSILON at zero its
+    # factor is (2^24 - 1, 255). Under gamma 2^-126 every block is raised, and column 100 (gamma 1.8203 *
+    # 2^-117) rounds past 448 at scale 254, so block 3 alone saturates.
+    codes = [0x68] * 4096
+    codes[100] = 0x67
+    beats += load_beats(lambda column: (0x0569 if column == 100 else 0x0080, 0), range(WORDS))
+    beats += group_beats([(LAYERNORM, codes, [127] * 128), None, None, None])
+    case.phase(beats, epsilon=0)
+    row = case.model.rows[0]
+    if (row["factor"] != ((1 << 24) - 1, 255) or row["scales"][3] != 254 or row["codes"][100] != 0xFE
+            or case.model.sat_blocks != 1):
+        sys.exit("saturate: the zero-variance row gives factor %r, scale %d and code 0x%02X in column 100, "
+                 "%d blocks saturated" % (row["factor"], row["scales"][3], row["codes"][100], case.model.sat_blocks))
     return case
 
 
@@ -670,17 +700,80 @@
     start = len(case.outputs)
     case.phase(group_beats(rows))
 
-    # The RMSNorm row of 0.125 comes out within one output step of 1.0. With epsilon the value lies just
-    # below 1.0, so each block takes scale 118 and its maximum saturates to 448 * 2^-9 = 0.875.
+    # The RMSNorm row of 0.125 gives values just below 1.0, which round up to 1.0 under the raised scale 119
+    # of every block.
     for index, beat in enumerate(case.outputs[start:]):
         codes, scale, _ = smu_model.split_beat(beat)[0]
         for code in codes:
             value = smu_model.e4m3_value(code, scale)
-            if abs(value - 1.0) > 0.125:
+            if value != 1.0:
                 sys.exit("rms_small: the model gives %r for beat %d of the 0.125 row" % (value, index))
     return case
 
 
+def raise_gb(upper, narrow):
+    """Gamma of one exponent per block, led by one column whose output would round past 448. The lower load
+    takes exponent fields 9 to 136, the upper 137 to 254. The leading gamma is a power of two (outputs of
+    1.99998 times a power of two) or, with narrow, a mantissa from 1.8203 to 1.9922. Every eighth narrow
+    block is led by 1.8125 instead, which stays below the rounding step and keeps its scale."""
+    def gb(column):
+        block, position = divmod(column, BLOCK)
+        exponent = min(137 + block, 254) if upper else 9 + block
+        if position != block % BLOCK:
+            return bf16(0, exponent - 1, (7 * column) % 128), 0
+        if not narrow:
+            return bf16(0, exponent, 0), 0
+        return bf16(0, exponent, 104 if block % 8 == 7 else 105 + block % 23), 0
+    return gb
+
+
+def raise_():
+    """The saturate run's traffic, in which block 3 of the zero-variance row is the only one to saturate, then
+    the raised scale at every value from 1 to 253."""
+    # Blocks whose base scale would be raised, by their raised scale
+    raised = set()
+    base_rule = smu_model.block_scale
+
+    def watched(e_max, m_max):
+        scale, saturated = base_rule(e_max, m_max)
+        if scale == min(max(e_max - 8 + 127, 0), 254) + 1:
+            raised.add(scale)
+        return scale, saturated
+
+    # RMSNorm rows of equal elements give 0.99998 times gamma in every column. A row of one 448 among zeros
+    # gives 63.9999 times the gamma of its column, for the top scales. Softmax rows of equal elements give
+    # just below 1 / n.
+    def one_hot(block):
+        codes = [0x00] * 4096
+        codes[BLOCK * block + block % BLOCK] = 0x7E
+        return RMSNORM, codes, [127] * 128
+
+    def equal(code, scale):
+        return RMSNORM, [code] * 4096, [scale] * 128
+
+    smu_model.block_scale = watched
+    try:
+        case = saturate("raise")
+        for upper in (False, True):
+            for narrow in (False, True):
+                beats = load_beats(raise_gb(upper, narrow), range(WORDS))
+                rows = [equal(0x38, 127), equal(0x45, 90), equal(0xB3, 160), (SOFTMAX, [0x20] * 4096, [127] * 128)]
+                beats += group_beats(rows)
+                if upper:
+                    rows = [equal(0x38, 127)] + [one_hot(block) for block in (113, 114, 115)]
+                    beats += group_beats(rows)
+                    rows = [equal(0x38, 127)] + [one_hot(block) for block in (116, 126)] + [equal(0x31, 127)]
+                    beats += group_beats(rows)
+                case.phase(beats, epsilon=EPSILON_RESET)
+    finally:
+        smu_model.block_scale = base_rule
+
+    missing = sorted(set(range(1, 254)) - raised)
+    if missing or case.model.sat_blocks != 1:
+        sys.exit("raise: scales %s never raised, %d blocks saturated" % (missing, case.model.sat_blocks))
+    return case
+
+
 def epsilon():
     rng = random.Random(1111)
     case = Case("epsilon")
@@ -971,7 +1064,7 @@
 def main():
     check_packing()
     for make in (workload, mixed, stall, r3_r10, load, reset_core, reset_reg, short, saturate, rms_small, epsilon,
-                 v1_row):
+                 v1_row, raise_):
         make().write()
 
 
--- a/tests/reset_xcheck/smu_reset_xcheck_tb.sv
+++ b/tests/reset_xcheck/smu_reset_xcheck_tb.sv
@@ -7,7 +7,7 @@
   localparam int CLK_HIGH = 454;
   localparam int CLK_LOW = 455;
   localparam int REG_HALF = 2500;
-  localparam logic [31:0] ID_VALUE = 32'h534D0102;
+  localparam logic [31:0] ID_VALUE = 32'h534D0202;
   localparam logic [15:0] ADDR_ID = 16'h0000;
   localparam logic [15:0] ADDR_STATUS = 16'h0008;
 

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
@@ -78,6 +77,16 @@
     beat_data <= in_data;
   end
 
+  // NaN block scale of a row beat, for STATUS at the top. spare_out runs on
+  // the free clock, since pass 1 takes beats through a stall.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      spare_out <= 1'b0;
+    end else begin
+      spare_out <= beat_valid && beat_tag[1:0] != KIND_EMPTY && beat_scale == 8'hFF;
+    end
+  end
+
   // pass-2 clock
   logic pass2_clk;
 
--- a/rtl/smu_reg_block.sv
+++ b/rtl/smu_reg_block.sv
@@ -23,12 +23,12 @@
   input  logic        load_dropped,
   input  logic [2:0]  sat_count,
   input  logic        group_done,
+  input  logic        scale_nan,
   output logic [31:0] epsilon
 );
 
   localparam logic [31:0] ID_VALUE = {16'h534D, 8'h01, 8'(LANES)};
   localparam logic [31:0] EPSILON_RESET = 32'h3727C5AC;
-  localparam logic        STATUS_RESERVED = 1'b0;
 
   localparam logic [13:0] INDEX_ID = 14'd0;
   localparam logic [13:0] INDEX_EPSILON = 14'd1;
@@ -48,6 +48,7 @@
   logic [31:0] read_value;
 
   logic        load_in_group;
+  logic        nan_scale;
   logic [31:0] sat_blocks;
   logic [32:0] sat_sum;
   logic [31:0] groups_done;
@@ -95,7 +96,7 @@
     case (access_index)
       INDEX_ID:          read_value = ID_VALUE;
       INDEX_EPSILON:     read_value = epsilon;
-      INDEX_STATUS:      read_value = {30'd0, STATUS_RESERVED, load_in_group};
+      INDEX_STATUS:      read_value = {30'd0, nan_scale, load_in_group};
       INDEX_SAT_BLOCKS:  read_value = sat_blocks;
       INDEX_GROUPS_DONE: read_value = groups_done;
       default:           read_value = '0;
@@ -114,6 +115,7 @@
     if (!register_rst_n) begin
       epsilon <= EPSILON_RESET;
       load_in_group <= 1'b0;
+      nan_scale <= 1'b0;
       sat_blocks <= '0;
       groups_done <= '0;
     end else begin
@@ -125,6 +127,11 @@
       else if (write && access_index == INDEX_STATUS && access_wdata[0])
         load_in_group <= 1'b0;
 
+      if (scale_nan)
+        nan_scale <= 1'b1;
+      else if (write && access_index == INDEX_STATUS && access_wdata[1])
+        nan_scale <= 1'b0;
+
       if (write && access_index == INDEX_SAT_BLOCKS)
         sat_blocks <= '0;
       else if (sat_sum[32])
--- a/rtl/smu_top.sv
+++ b/rtl/smu_top.sv
@@ -87,12 +87,12 @@
 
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
@@ -107,6 +107,7 @@
   // writeback and registers
   logic                   group_done;
   logic [2:0]             sat_count;
+  logic                   scale_nan;
 
   smu_reset_ctrl u_reset (
     .clk            (clk),
@@ -359,6 +360,8 @@
     .sat_count   (sat_count)
   );
 
+  assign scale_nan = |spare_out;
+
   smu_reg_block u_regs (
     .clk            (clk),
     .register_rst_n (register_rst_n),
@@ -374,6 +377,7 @@
     .load_dropped   (load_dropped),
     .sat_count      (sat_count),
     .group_done     (group_done),
+    .scale_nan      (scale_nan),
     .epsilon        (epsilon)
   );
 
--- a/tb/smu_tb.sv
+++ b/tb/smu_tb.sv
@@ -445,6 +445,10 @@
     run_phase(2);
     ready_pct = 80;
     run_phase(3);
+    reg_write(ADDR_STATUS, 32'hFFFF_FFFD);
+    reg_expect(ADDR_STATUS, 32'h2, "STATUS after writing 0 to NAN_SCALE");
+    reg_write(ADDR_STATUS, 32'h2);
+    reg_expect(ADDR_STATUS, 32'h0, "STATUS after writing 1 to NAN_SCALE");
   endtask
 
   task automatic test_stall();
@@ -691,8 +695,12 @@
     cur_epsilon = value;
   endtask
 
+  // The case folder may lie outside tests/cases, for a patched copy of the sources.
   task automatic load_case();
-    string folder = {"tests/cases/", test_name, "/"};
+    string cases = "tests/cases/";
+    string folder;
+    void'($value$plusargs("cases=%s", cases));
+    folder = {cases, test_name, "/"};
     $readmemh({folder, "in.hex"}, in_beats);
     $readmemh({folder, "out.hex"}, out_beats);
     $readmemh({folder, "meta.hex"}, meta);
--- a/model/smu_model.py
+++ b/model/smu_model.py
@@ -24,6 +24,7 @@
 
 EPSILON_RESET = 0x3727C5AC
 STATUS_LOAD_IN_GROUP = 0x1
+STATUS_NAN_SCALE = 0x2
 
 REG_ID = 0x0000
 REG_EPSILON = 0x0004
@@ -402,6 +403,8 @@
     se = X_out - 127
     r_max = e_max - se
     ovf = (m_max >> 12 == 15) or (m_max >> 12 == 14 and (m_max >> 11) & 1 and (m_max & 0x7FF) != 0)
+    if r_max == 8 and ovf and X_out < 254:
+        return X_out + 1, False
     saturated = r_max > 8 or (r_max == 8 and bool(ovf))
     return X_out, saturated
 
@@ -579,7 +582,7 @@
         if address == REG_EPSILON:
             return self.epsilon
         if address == REG_STATUS:
-            return self.status & STATUS_LOAD_IN_GROUP
+            return self.status & (STATUS_LOAD_IN_GROUP | STATUS_NAN_SCALE)
         if address == REG_SAT_BLOCKS:
             return self.sat_blocks
         if address == REG_GROUPS_DONE:
@@ -591,7 +594,7 @@
         if address == REG_EPSILON:
             self.epsilon = data & MASK32
         elif address == REG_STATUS:
-            self.status &= ~data & STATUS_LOAD_IN_GROUP
+            self.status &= ~data & (STATUS_LOAD_IN_GROUP | STATUS_NAN_SCALE)
         elif address == REG_SAT_BLOCKS:
             self.sat_blocks = 0
         elif address == REG_GROUPS_DONE:
@@ -654,6 +657,8 @@
             kind = group[0][s][2] & 0x3
             elements = [code for beat in group for code in beat[s][0]]
             scales = [group[index][s][1] for index in range(0, count, beats_per_block)]
+            if kind != KIND_EMPTY and any(beat[s][1] == 0xFF for beat in group):
+                self.status |= STATUS_NAN_SCALE
             self.rows.append(normalize_row(kind, elements, scales, self.gb, self.epsilon, self.lanes))
 
         output = []
--- a/model/test_smu_model.py
+++ b/model/test_smu_model.py
@@ -266,10 +266,17 @@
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
@@ -341,10 +348,10 @@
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
@@ -405,7 +412,7 @@
             self.assertEqual(set(self.model.rows[s]["codes"]), {0x7F})
             self.assertEqual(split_beat(out[0])[s][1], 0xFF)
         self.assertNotEqual(self.model.rows[3]["scales"], [0xFF, 0xFF])
-        self.assertEqual(self.model.sat_blocks, 2)
+        self.assertEqual(self.model.sat_blocks, 0)
 
     def test_zero_rows(self):
         load_all(self.model, gamma=ONE_BF16, beta=bf16_bits(0.5))
@@ -413,9 +420,9 @@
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
@@ -440,8 +447,8 @@
                 self.assertEqual(softmax_out[0], softmax_out[3])
                 self.assertEqual(softmax_out[1], 0.0)
             else:
-                # every element is near zero, so the row is uniform and saturates
-                self.assertEqual(set(softmax_out), {0.875 / 32})
+                # every element is near zero, so the row is uniform and its scale is raised
+                self.assertEqual(set(softmax_out), {1 / 32})
             rms = decoded_row(rmsnorm)
             # mean square of 448, 448, 2^-9 and 1 is 448^2 / 2
             self.assertAlmostEqual(rms[0], 448 / math.sqrt(448 * 448 / 2), delta=0.1)
@@ -493,7 +500,7 @@
         self.model.run([make_load_beat(3, [(ONE_BF16, 0)] * 3 + [(bf16_bits(0.5), 0)])])
         after = self.model.run(group)
         self.assertNotEqual(after, before)
-        self.assertEqual(split_beat(after[3])[0][0], [CODE_448, CODE_448, CODE_448, 0x78])
+        self.assertEqual(split_beat(after[3])[0][0], [0x78, 0x78, 0x78, 0x70])
 
     def test_unloaded_column(self):
         group = make_group([(KIND_LAYERNORM, [CODE_0125] * 32, [127]), None, None, None])
@@ -510,7 +517,7 @@
             slots = split_beat(beat)
             position = (TAG_FIRST if index == 0 else 0) | (TAG_LAST if index == 7 else 0)
             self.assertEqual([slot[2] for slot in slots], [KIND_SOFTMAX | position] + [position] * 3)
-            self.assertEqual(slots[0][1], 127 - 6 - 8)
+            self.assertEqual(slots[0][1], 127 - 6 - 8 + 1)
             for slot in slots[1:]:
                 self.assertEqual(slot[:2], ([0] * 4, 0))
 
@@ -525,7 +532,7 @@
         layernorm, rmsnorm, softmax, empty = self.model.rows
         self.assertEqual(layernorm["scales"][1], 0xFF)
         self.assertEqual(set(layernorm["codes"][32:]), {0x7F})
-        self.assertEqual(layernorm["codes"][0:2], [CODE_448, CODE_448 | 0x80])
+        self.assertEqual(layernorm["codes"][0:2], [0x78, 0xF8])
         self.assertNotEqual(rmsnorm["scales"][1], 0xFF)
         self.assertNotEqual(softmax["scales"][1], 0xFF)
 
@@ -542,7 +549,7 @@
         self.assertEqual(self.model.run(group[:7]), [])
         out = self.model.run(group[7:])
         self.assertEqual(len(out), 16)
-        self.assertEqual((self.model.groups_done, self.model.sat_blocks), (1, 2))
+        self.assertEqual((self.model.groups_done, self.model.sat_blocks), (1, 0))
 
         self.model.run(group[:3])
         self.model.reset_core()
@@ -564,6 +571,18 @@
         self.assertEqual(self.model.reg_read(smu.REG_SAT_BLOCKS), 0)
         self.assertEqual(self.model.reg_read(0x0100), 0)
 
+    def test_nan_scale_status(self):
+        # a NaN block scale in an empty slot is not read
+        self.model.run(make_group([(KIND_SOFTMAX, [CODE_0125] * 64, [127, 127]), (KIND_EMPTY, [0] * 64, [0xFF, 0xFF]),
+                                   None, None]))
+        self.assertEqual(self.model.reg_read(smu.REG_STATUS), 0)
+        self.model.run(make_group([(KIND_SOFTMAX, [CODE_0125] * 64, [127, 0xFF]), None, None, None]))
+        self.assertEqual(self.model.reg_read(smu.REG_STATUS), smu.STATUS_NAN_SCALE)
+        self.model.reg_write(smu.REG_STATUS, ~smu.STATUS_NAN_SCALE & 0xFFFFFFFF)
+        self.assertEqual(self.model.reg_read(smu.REG_STATUS), smu.STATUS_NAN_SCALE)
+        self.model.reg_write(smu.REG_STATUS, smu.STATUS_NAN_SCALE)
+        self.assertEqual(self.model.reg_read(smu.REG_STATUS), 0)
+
 
 if __name__ == "__main__":
     unittest.main()
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -246,6 +246,8 @@
     case.phase(beats)
 
     case.phase(near_nan_groups(rng) + code_walk_groups(rng) + nan_lane_groups(rng))
+    # the bench then checks that a write of 1 clears STATUS.NAN_SCALE
+    assert case.model.status == smu_model.STATUS_NAN_SCALE
     return case
 
 
@@ -534,13 +536,13 @@
     start = len(case.outputs)
     case.phase(group_beats(rows))
 
-    # The RMSNorm row of 0.125 comes out within one output step of 1.0. With epsilon the value lies just
-    # below 1.0, so each block takes scale 118 and its maximum saturates to 448 * 2^-9 = 0.875.
+    # The RMSNorm row of 0.125 gives values just below 1.0, which round up to 1.0 under the raised
+    # scale 119 of every block.
     for index, beat in enumerate(case.outputs[start:]):
         codes, scale, _ = smu_model.split_beat(beat)[0]
         for code in codes:
             value = smu_model.e4m3_value(code, scale)
-            if abs(value - 1.0) > 0.125:
+            if value != 1.0:
                 sys.exit("rms_small: the model gives %r for beat %d of the 0.125 row" % (value, index))
     return case
 

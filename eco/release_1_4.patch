diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -1,23 +1,23 @@
 {
   "top": "kestrel_dbf",
   "files": [
-    "build/kestrel_dbf_eco1/src/rtl/dbf_clock_gate.v",
-    "build/kestrel_dbf_eco1/src/rtl/dbf_sync.v",
-    "build/kestrel_dbf_eco1/src/rtl/dbf_reset_sync.v",
-    "build/kestrel_dbf_eco1/src/rtl/dbf_sram_2p_512x32.v",
-    "build/kestrel_dbf_eco1/src/rtl/dbf_sram_2p_256x16.v",
-    "build/kestrel_dbf_eco1/src/rtl/dbf_sincos_rom.v",
-    "build/kestrel_dbf_eco1/src/rtl/dbf_sincos.v",
-    "build/kestrel_dbf_eco1/src/rtl/dbf_rotator.v",
-    "build/kestrel_dbf_eco1/src/rtl/dbf_ramp.v",
-    "build/kestrel_dbf_eco1/src/rtl/dbf_in_stage.v",
-    "build/kestrel_dbf_eco1/src/rtl/dbf_align_buffer.v",
-    "build/kestrel_dbf_eco1/src/rtl/dbf_trim_table.v",
-    "build/kestrel_dbf_eco1/src/rtl/dbf_beam_regs.v",
-    "build/kestrel_dbf_eco1/src/rtl/dbf_out_stage.v",
-    "build/kestrel_dbf_eco1/src/rtl/dbf_apb_if.v",
-    "build/kestrel_dbf_eco1/src/rtl/dbf_bist_if.v",
-    "build/kestrel_dbf_eco1/src/rtl/kestrel_dbf.v"
+    "build/kestrel_dbf_eco4/src/rtl/dbf_clock_gate.v",
+    "build/kestrel_dbf_eco4/src/rtl/dbf_sync.v",
+    "build/kestrel_dbf_eco4/src/rtl/dbf_reset_sync.v",
+    "build/kestrel_dbf_eco4/src/rtl/dbf_sram_2p_512x32.v",
+    "build/kestrel_dbf_eco4/src/rtl/dbf_sram_2p_256x16.v",
+    "build/kestrel_dbf_eco4/src/rtl/dbf_sincos_rom.v",
+    "build/kestrel_dbf_eco4/src/rtl/dbf_sincos.v",
+    "build/kestrel_dbf_eco4/src/rtl/dbf_rotator.v",
+    "build/kestrel_dbf_eco4/src/rtl/dbf_ramp.v",
+    "build/kestrel_dbf_eco4/src/rtl/dbf_in_stage.v",
+    "build/kestrel_dbf_eco4/src/rtl/dbf_align_buffer.v",
+    "build/kestrel_dbf_eco4/src/rtl/dbf_trim_table.v",
+    "build/kestrel_dbf_eco4/src/rtl/dbf_beam_regs.v",
+    "build/kestrel_dbf_eco4/src/rtl/dbf_out_stage.v",
+    "build/kestrel_dbf_eco4/src/rtl/dbf_apb_if.v",
+    "build/kestrel_dbf_eco4/src/rtl/dbf_bist_if.v",
+    "build/kestrel_dbf_eco4/src/rtl/kestrel_dbf.v"
   ],
   "inc": [],
   "clocks": [
@@ -28,18 +28,18 @@
   "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
   "bench": {
     "top": "kestrel_dbf_tb",
-    "files": ["build/kestrel_dbf_eco1/src/tb/kestrel_dbf_tb.sv"],
-    "inc": ["build/kestrel_dbf_eco1/src/tb"],
-    "data": ["build/kestrel_dbf_eco1/src/tests/cases/vectors_stim.mem", "build/kestrel_dbf_eco1/src/tests/cases/vectors_expect.mem"],
+    "files": ["build/kestrel_dbf_eco4/src/tb/kestrel_dbf_tb.sv"],
+    "inc": ["build/kestrel_dbf_eco4/src/tb"],
+    "data": ["build/kestrel_dbf_eco4/src/tests/cases/vectors_stim.mem", "build/kestrel_dbf_eco4/src/tests/cases/vectors_expect.mem"],
     "timescale": "1ns/1ps",
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=idle", "+test=delays", "+test=commits", "+test=apb", "+test=resets", "+test=bist", "+test=malformed", "+test=bursts", "+test=vectors +vectors=build/kestrel_dbf_eco1/src/tests/cases", "+test=random +seed=1", "+test=random +seed=2"]
+    "plusargs": ["+test=workload", "+test=idle", "+test=delays", "+test=commits", "+test=apb", "+test=resets", "+test=bist", "+test=malformed", "+test=bursts", "+test=vectors +vectors=build/kestrel_dbf_eco4/src/tests/cases", "+test=random +seed=1", "+test=random +seed=2"]
   },
-  "spec": "build/kestrel_dbf_eco1/src/doc/spec.rst",
-  "model": "build/kestrel_dbf_eco1/src/model/kestrel_dbf.py",
+  "spec": "build/kestrel_dbf_eco4/src/doc/spec.rst",
+  "model": "build/kestrel_dbf_eco4/src/model/kestrel_dbf.py",
   "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"],
   "platform": "ihp-sg13g2",
-  "flow": {"config": "eco/config.tcl", "sdc": ["build/kestrel_dbf_eco1/src/constraints/func.sdc"]},
+  "flow": {"config": "eco/config_1_4.tcl", "sdc": ["build/kestrel_dbf_eco4/src/constraints/func.sdc"]},
   "goal": {"figure": "bench_throughput_msps", "claimed": null},
   "lineage": {"kind": "own", "documents": ["Kestrel-DBF requirements", "Kestrel-DBF architecture", "Kestrel-DBF design review"]}
 }
diff -ruN a/model/kestrel_dbf.py b/model/kestrel_dbf.py
--- a/model/kestrel_dbf.py
+++ b/model/kestrel_dbf.py
@@ -81,6 +81,11 @@
     return rotated_i, rotated_q
 
 
+def clips(i, q, c, s):
+    rounded = (round_half_up(i * c - q * s), round_half_up(i * s + q * c))
+    return any(value != saturate(value) for value in rounded)
+
+
 def unpack_lanes(tdata):
     samples = []
     for lane in range(LANES):
@@ -125,6 +130,8 @@
         self.slot_valid = [False] * SLOTS
         self.stream_sync = False
 
+        self.saturated = 0
+
     # BIST window
 
     def bist_start(self):
@@ -174,8 +181,13 @@
         value |= int(self.stream_sync) << 5
         for slot in range(SLOTS):
             value |= int(self.slot_valid[slot]) << (8 + slot)
+        value |= self.saturated << 12
         return value
 
+    # SATURATED flags. A set and a clear of one flag at one edge leave it set.
+    def _update_saturated(self, lanes_set, lanes_cleared):
+        self.saturated = (self.saturated & ~lanes_cleared | lanes_set) & 0xF
+
     def apb_write(self, address, data):
         target = self._decode(address)
         if target is None:
@@ -186,6 +198,8 @@
             if data & 1:
                 self.commit_pending = True
             self.sync_ready = bool(data & 2)
+        elif kind == "status":
+            self._update_saturated(0, (data >> 12) & 0xF)
         elif kind == "enable":
             self.shadow_enable = data & 0xFF
         elif kind == "beam":
@@ -284,14 +298,21 @@
             raise UnknownValue("enabled beam uses an unwritten trim entry")
         return value
 
-    def beat(self, tuser, tdata):
+    # status_write is the data of a STATUS write executed at the edge at which
+    # this beat reaches the output register.
+    def beat(self, tuser, tdata, status_write=0):
+        output, clipped = self._pass_beat(tuser, tdata)
+        self._update_saturated(clipped, (status_write >> 12) & 0xF)
+        return output
+
+    def _pass_beat(self, tuser, tdata):
         if self.bist_active:
-            return None
+            return None, 0
         start = (tuser >> 7) & 1
         beam = (tuser >> 4) & 7
         group = tuser & 0xF
         if not (self.stream_sync or start):
-            return None
+            return None, 0
         if start:
             self._start_frame()
 
@@ -304,13 +325,15 @@
 
         delayed = self._delayed_samples(beam, entry, samples)
         if delayed is None:
-            return tuser, 0
+            return (tuser, 0), 0
 
         # Phase and rotation
         rotated = []
+        clipped = 0
         for lane, (i, q) in enumerate(delayed):
             trim = self._trim_entry(lane, entry)
             a = table_address(self.acc[beam], self.active["slope"][beam], 4 * group + lane, trim)
             s, c = sin_cos(a)
             rotated.append(rotate(i, q, c, s))
-        return tuser, pack_lanes(rotated)
+            clipped |= int(clips(i, q, c, s)) << lane
+        return (tuser, pack_lanes(rotated)), clipped
diff -ruN a/rtl/dbf_beam_regs.v b/rtl/dbf_beam_regs.v
--- a/rtl/dbf_beam_regs.v
+++ b/rtl/dbf_beam_regs.v
@@ -1,4 +1,4 @@
-// Beam settings, commit control and phase accumulators.
+// Beam settings, commit control, phase accumulators and saturation flags.
 // APB writes the shadow slope, offset, drift, delay and enable of each beam.
 // An armed commit is taken by the next accepted sof beat, which copies the
 // shadow settings to the active ones and steps the accumulators. The beat in
@@ -26,6 +26,8 @@
     input  wire        trim_valid,
     input  wire        stream_sync,
     input  wire [3:0]  slot_valid,
+    input  wire        east_load,
+    input  wire [3:0]  lane_clipped,
 
     output wire        commit,
     output wire [1:0]  beat_delay,
@@ -40,6 +42,7 @@
 
     // register decode
     wire       ctrl_write = access_write && access_address == 10'h000;
+    wire       status_write = access_write && access_address == 10'h001;
     wire       enable_write = access_write && access_address == 10'h002;
     wire       beam_space = access_address[9:5] == 5'b00010;
     wire [2:0] access_beam = access_address[4:2];
@@ -165,8 +168,24 @@
     assign beat_slope = commit ? shadow_slope[beam] : active_slope[beam];
     assign beat_accumulator = beat_sof ? next_accumulator[beam] : accumulator[beam];
 
+    // saturation flags, write one to clear
+    // The flags take the ungated clock, since the path gate can be shut during a clear and the bank
+    // gate during a clip. A clip wins over a clear on the same edge, so that no clip is lost.
+    reg [3:0] saturated;
+
+    wire [3:0] saturation_set = {4{east_load}} & lane_clipped;
+    wire [3:0] saturation_clear = {4{status_write}} & access_wdata[15:12];
+
+    always @(posedge clk or negedge reset_n) begin
+        if (!reset_n) begin
+            saturated <= 4'd0;
+        end else begin
+            saturated <= saturation_set | (saturated & ~saturation_clear);
+        end
+    end
+
     // register read
-    wire [31:0] status = {20'd0, slot_valid, 2'b00, stream_sync, bist_window,
+    wire [31:0] status = {16'd0, saturated, slot_valid, 2'b00, stream_sync, bist_window,
                           trim_valid, trim_half, trim_written, commit_pending};
 
     always @(*) begin
diff -ruN a/rtl/dbf_out_stage.v b/rtl/dbf_out_stage.v
--- a/rtl/dbf_out_stage.v
+++ b/rtl/dbf_out_stage.v
@@ -12,6 +12,7 @@
     output reg         m_axis_tvalid,
     output reg  [95:0] m_axis_tdata,
     output reg  [7:0]  m_axis_tuser,
+    output wire        east_load,
     output wire        path_enable
 );
 
@@ -51,6 +52,8 @@
         end
     end
 
+    assign east_load = valid[7];
+
     // The gate stays open while E8 is valid so that tvalid can fall.
     assign path_enable = beat_present || (|valid) || m_axis_tvalid || bist_window;
 
diff -ruN a/rtl/dbf_rotator.v b/rtl/dbf_rotator.v
--- a/rtl/dbf_rotator.v
+++ b/rtl/dbf_rotator.v
@@ -7,7 +7,8 @@
     input  wire [23:0] sample,
     input  wire [11:0] cosine,
     input  wire [11:0] sine,
-    output wire [23:0] rotated
+    output wire [23:0] rotated,
+    output wire        clipped
 );
 
     // E5 input
@@ -60,5 +61,6 @@
     wire [11:0] saturated_imag = imag_high ? 12'h7ff : imag_low ? 12'h801 : rounded_imag[11:0];
 
     assign rotated = {saturated_imag, saturated_real};
+    assign clipped = real_high || real_low || imag_high || imag_low;
 
 endmodule
diff -ruN a/rtl/kestrel_dbf.v b/rtl/kestrel_dbf.v
--- a/rtl/kestrel_dbf.v
+++ b/rtl/kestrel_dbf.v
@@ -199,6 +199,8 @@
     wire        trim_half;
     wire        trim_valid;
     wire [3:0]  slot_valid;
+    wire        east_load;
+    wire [3:0]  lane_clipped;
 
     dbf_beam_regs u_beam_regs (
         .clk              (clk_core),
@@ -219,6 +221,8 @@
         .trim_valid       (trim_valid),
         .stream_sync      (stream_sync),
         .slot_valid       (slot_valid),
+        .east_load        (east_load),
+        .lane_clipped     (lane_clipped),
         .commit           (commit),
         .beat_delay       (beat_delay),
         .beat_enable      (beat_enable),
@@ -317,7 +321,8 @@
                 .sample  (transport[24*lane +: 24]),
                 .cosine  (cosine[12*lane +: 12]),
                 .sine    (sine[12*lane +: 12]),
-                .rotated (rotated[24*lane +: 24])
+                .rotated (rotated[24*lane +: 24]),
+                .clipped (lane_clipped[lane])
             );
         end
     endgenerate
@@ -334,6 +339,7 @@
         .m_axis_tvalid (m_axis_tvalid),
         .m_axis_tdata  (m_axis_tdata),
         .m_axis_tuser  (m_axis_tuser),
+        .east_load     (east_load),
         .path_enable   (path_enable)
     );
 
diff -ruN a/tb/kestrel_dbf_tb.sv b/tb/kestrel_dbf_tb.sv
--- a/tb/kestrel_dbf_tb.sv
+++ b/tb/kestrel_dbf_tb.sv
@@ -46,6 +46,22 @@
   int lanes_saturated;
   int lanes_trimmed;
 
+  // SATURATED flags. A clipped beat sets its lanes' flags at its E8 edge, so a set waits in
+  // saturation_sets until now reaches that cycle. A flag whose outcome the bench cannot tell
+  // (a clear whose transfer spans a set, or a lane with an unknown trim) is not compared until a
+  // later set, clear or read settles it.
+  typedef struct packed {
+    logic [31:0] due;
+    logic [3:0] lanes;
+    logic [3:0] maybe;
+  } saturation_set_t;
+
+  saturation_set_t saturation_sets [$];
+  logic [3:0] saturated;
+  logic [3:0] saturated_known;
+  int saturated_at [4];
+  int flags_set [4];
+
   function new();
     now = 0;
     // Q[i] = round(2047 sin(2 pi i / 1024))
@@ -77,6 +93,8 @@
     lanes_disabled = 0;
     lanes_saturated = 0;
     lanes_trimmed = 0;
+    for (int lane = 0; lane < 4; lane++)
+      flags_set[lane] = 0;
     reset_core();
   endfunction
 
@@ -108,6 +126,23 @@
     return int'(rounded);
   endfunction
 
+  function bit clips(input logic [23:0] sample, input logic [9:0] address);
+    longint in_phase = longint'($signed(sample[11:0]));
+    longint quadrature = longint'($signed(sample[23:12]));
+    longint cosine = longint'(table_cosine(address));
+    longint sine = longint'(table_sine(address));
+    longint rounded_i = (in_phase * cosine - quadrature * sine + 1024) >>> 11;
+    longint rounded_q = (in_phase * sine + quadrature * cosine + 1024) >>> 11;
+    return rounded_i > 2047 || rounded_i < -2047 || rounded_q > 2047 || rounded_q < -2047;
+  endfunction
+
+  // no angle clips a sample whose parts are both within 1448
+  function bit may_clip(input logic [23:0] sample);
+    int in_phase = int'($signed(sample[11:0]));
+    int quadrature = int'($signed(sample[23:12]));
+    return in_phase > 1448 || in_phase < -1448 || quadrature > 1448 || quadrature < -1448;
+  endfunction
+
   function logic [23:0] rotate(input logic [23:0] sample, input logic [9:0] address);
     longint in_phase = longint'($signed(sample[11:0]));
     longint quadrature = longint'($signed(sample[23:12]));
@@ -145,6 +180,55 @@
     slot_valid = '0;
     write_slot = '0;
     written_mask = '0;
+    saturation_sets.delete();
+    saturated = '0;
+    saturated_known = '1;
+    for (int lane = 0; lane < 4; lane++)
+      saturated_at[lane] = -100;
+  endfunction
+
+  // sets that have reached E8 by now
+  function void settle_saturated();
+    while (saturation_sets.size() > 0 && int'(saturation_sets[0].due) <= now) begin
+      saturation_set_t entry = saturation_sets.pop_front();
+      for (int lane = 0; lane < 4; lane++) begin
+        if (entry.lanes[lane]) begin
+          saturated[lane] = 1'b1;
+          saturated_known[lane] = 1'b1;
+          flags_set[lane]++;
+        end else if (entry.maybe[lane] && !(saturated_known[lane] && saturated[lane])) begin
+          saturated_known[lane] = 1'b0;
+        end
+        if (entry.lanes[lane] || entry.maybe[lane])
+          saturated_at[lane] = int'(entry.due);
+      end
+    end
+  endfunction
+
+  // write-one-to-clear, with start the cycle in which the transfer began (-1 when it executes now)
+  function void clear_saturated(input logic [3:0] lanes, input int start);
+    settle_saturated();
+    for (int lane = 0; lane < 4; lane++)
+      if (lanes[lane]) begin
+        if (start >= 0 && saturated_at[lane] >= start) begin
+          saturated_known[lane] = 1'b0;
+        end else begin
+          saturated[lane] = 1'b0;
+          saturated_known[lane] = 1'b1;
+        end
+      end
+  endfunction
+
+  // a flag whose outcome is fixed by the bench, or by what a STATUS read returned
+  function void settle_flag(input int lane, input bit value);
+    settle_saturated();
+    saturated[lane] = value;
+    saturated_known[lane] = 1'b1;
+  endfunction
+
+  function logic [31:0] status_care();
+    settle_saturated();
+    return {16'hFFFF, saturated_known, 12'hFFF};
   endfunction
 
   // core reset asserted now; beats in flight are lost and the words they were writing are unknown
@@ -186,6 +270,8 @@
                      output logic [95:0] expected, output logic [95:0] care);
     int beam = int'(tuser[6:4]);
     int group = int'(tuser[3:0]);
+    logic [3:0] clipped = '0;
+    logic [3:0] maybe = '0;
     accepted = 0;
     expected = '0;
     care = '1;
@@ -246,9 +332,15 @@
       end
       rounded = phase + 20'd512;
       expected[24 * lane +: 24] = rotate(source, rounded[19:10]);
-      if (!known && source != '0)
+      if (!known && source != '0) begin
         care[24 * lane +: 24] = '0;
+        maybe[lane] = may_clip(source);
+      end else begin
+        clipped[lane] = clips(source, rounded[19:10]);
+      end
     end
+    if (clipped != '0 || maybe != '0)
+      saturation_sets.push_back({32'(now + 8), clipped, maybe});
   endfunction
 
   function void frame_sync();
@@ -278,7 +370,7 @@
     return {!trim_half, entry[6:0]};
   endfunction
 
-  function void apb_write(input logic [11:0] address, input logic [31:0] data);
+  function void apb_write(input logic [11:0] address, input logic [31:0] data, input int start = -1);
     logic [11:0] word = {address[11:2], 2'b00};
     if (apb_error(address))
       return;
@@ -286,6 +378,8 @@
       if (data[0])
         commit_pending = 1;
       sync_ready = data[1];
+    end else if (word == 12'h004) begin
+      clear_saturated(data[15:12], start);
     end else if (word == 12'h008) begin
       shadow_enable = data[7:0];
     end else if (word >= 12'h100 && word < 12'h180) begin
@@ -309,7 +403,9 @@
   endfunction
 
   function logic [31:0] status();
-    return {20'd0, slot_valid, 2'b00, stream_sync, bist_window(), trim_valid, trim_half, trim_written, commit_pending};
+    settle_saturated();
+    return {16'd0, saturated, slot_valid, 2'b00, stream_sync, bist_window(), trim_valid, trim_half, trim_written,
+            commit_pending};
   endfunction
 
   function logic [31:0] apb_read(input logic [11:0] address, output logic [31:0] care);
@@ -320,9 +416,10 @@
     if (word == 12'h000)
       return {30'd0, sync_ready, commit_pending};
     if (word == 12'h004) begin
+      care = status_care();
       // the BIST window may clear these at its entry or at its exit
       if (bist_window())
-        care = ~32'h0000_0F2A;
+        care &= ~32'h0000_0F2A;
       return status();
     end
     if (word == 12'h008)
@@ -661,7 +758,9 @@
   bit stream_stop = 0;
   int stream_gap_percent = 0;
   event sof_sent;
+  logic [3:0] calm_lanes = '0;
 
+  // Samples of the calm lanes are halved, and no angle clips a part within 1448.
   function logic [95:0] random_samples();
     logic [95:0] data;
     for (int part = 0; part < 3; part++)
@@ -675,6 +774,10 @@
             2: data[24 * lane + 12 * part +: 12] = 12'h000;
             default: data[24 * lane + 12 * part +: 12] = 12'hFFF;
           endcase
+    for (int lane = 0; lane < 4; lane++)
+      if (calm_lanes[lane])
+        for (int part = 0; part < 2; part++)
+          data[24 * lane + 12 * part +: 12] = $signed(data[24 * lane + 12 * part +: 12]) >>> 1;
     return data;
   endfunction
 
@@ -948,9 +1051,11 @@
     bit effective;
     logic [31:0] care;
     logic [31:0] old_value;
+    int start_cycle;
     wait_apb_ready();
     error_start = model.apb_error(address);
     old_value = model.apb_read(address, care);
+    start_cycle = bus.cycle;
     apb_transfer(1, address, data, result);
     if (result.aborted) begin
       apb_result_t readback;
@@ -968,7 +1073,7 @@
     end
     judge_apb(result, error_start, model.apb_error(address), address, 1, effective);
     if (effective)
-      model.apb_write(address, data);
+      model.apb_write(address, data, start_cycle);
   endtask
 
   task apb_read(input logic [11:0] address, output logic [31:0] data, input bit check = 1);
@@ -977,11 +1082,14 @@
     logic [31:0] care_start;
     logic [31:0] expected_end;
     logic [31:0] care_end;
+    logic [31:0] flag_bits = address[11:2] == STATUS[11:2] ? 32'h0000_F000 : '0;
     bit error_start;
     bit effective;
+    int start_cycle;
     wait_apb_ready();
     error_start = model.apb_error(address);
     expected_start = model.apb_read(address, care_start);
+    start_cycle = bus.cycle;
     apb_transfer(0, address, '0, result);
     data = result.rdata;
     if (result.aborted)
@@ -990,8 +1098,30 @@
     judge_apb(result, error_start, model.apb_error(address), address, 0, effective);
     if (!effective || !check)
       return;
-    if ((data & care_start) !== (expected_start & care_start) && (data & care_end) !== (expected_end & care_end))
+    if ((data & care_start & ~flag_bits) !== (expected_start & care_start & ~flag_bits)
+        && (data & care_end & ~flag_bits) !== (expected_end & care_end & ~flag_bits))
       fail($sformatf("APB read of %03h gave %08h, expected %08h", address, data, expected_end));
+    if (flag_bits != '0)
+      compare_flags(data[15:12], expected_start[15:12], care_start[15:12], expected_end[15:12], care_end[15:12],
+                    start_cycle);
+  endtask
+
+  // A flag can only rise while a read is under way, so it reads as at the start or as at the end.
+  // A flag that the model cannot tell takes the value read, unless a set may have landed meanwhile.
+  int flags_compared [2] = '{0, 0};
+
+  task compare_flags(input logic [3:0] flags, input logic [3:0] at_start, input logic [3:0] start_known,
+                     input logic [3:0] at_end, input logic [3:0] end_known, input int start_cycle);
+    for (int lane = 0; lane < 4; lane++) begin
+      if (start_known[lane] && end_known[lane]) begin
+        if (flags[lane] !== at_start[lane] && flags[lane] !== at_end[lane])
+          fail($sformatf("STATUS SATURATED lane %0d reads %b, expected %b", lane, flags[lane], at_end[lane]));
+        else if (at_start[lane] == at_end[lane])
+          flags_compared[at_end[lane]]++;
+      end else if (!start_known[lane] && !end_known[lane] && model.saturated_at[lane] < start_cycle) begin
+        model.settle_flag(lane, flags[lane]);
+      end
+    end
   endtask
 
   task apb_check(input logic [11:0] address);
@@ -1166,17 +1296,33 @@
   // that follows the pclk edge at which the front end sees the access phase. A sof beat that meets
   // a write in flight forks the model when fork_model is set, and the model itself takes the write
   // when the transfer ends. With traffic, a beat is on the port in every cycle of the transfer.
+  // Another beat may take the sof beat's place, and lead_cycles holds the transfer back so that the
+  // beat can come well ahead of the access.
   task race_access(input bit write, input logic [11:0] address, input logic [31:0] data, input int offset,
-                   input bit traffic, input bit fork_model, output apb_result_t result);
+                   input bit traffic, input bit fork_model, output apb_result_t result,
+                   input logic [7:0] race_tuser = 8'h80, input logic [95:0] race_tdata = SOF_SAMPLES,
+                   input int lead_cycles = 0);
     int sof_cycle;
+    real setup_ns;
+    real first_fall_ns = pclk_first_edge_ns + pclk_period_ns / 2.0;
 
     // The front end must be idle, or it would take the access later than the offset assumes.
     idle(12);
     race_done = 0;
     race_sof_sent = 0;
     race_sof_after_ready = 0;
+
+    // apb_transfer raises psel at the first falling pclk edge after it starts
+    setup_ns = $realtime + real'(lead_cycles) * period_ns;
+    setup_ns = first_fall_ns + pclk_period_ns * $ceil((setup_ns - first_fall_ns) / pclk_period_ns);
+    sof_cycle = edges_before(setup_ns + 1.5 * pclk_period_ns) + 1 + offset;
+    if (sof_cycle <= bus.cycle) begin
+      fail($sformatf("race offset %0d with a lead of %0d cycles falls before the race starts", offset, lead_cycles));
+      return;
+    end
     fork
       begin
+        #(real'(lead_cycles) * period_ns);
         apb_transfer(write, address, data, result);
         if (result.error || result.aborted)
           fail($sformatf("APB %s of %03h racing a sof beat failed", write ? "write" : "read", address));
@@ -1185,8 +1331,6 @@
         race_done = 1;
       end
       begin
-        @(posedge bus.apb_psel);
-        sof_cycle = edges_before($realtime + 1.5 * pclk_period_ns) + 1 + offset;
         forever begin
           @(negedge bus.clk_core);
           if (bus.cycle == sof_cycle) begin
@@ -1195,13 +1339,15 @@
               fork_outcome();
               alternative.apb_write(address, data);
             end
-            apply_cycle(1, 8'h80, SOF_SAMPLES, 0);
+            apply_cycle(1, race_tuser, race_tdata, 0);
             race_sof_sent = 1;
-          end else if (traffic) begin
-            race_word = race_word % 127 + 1;
-            apply_cycle(1, {1'b0, 7'(race_word)}, random_samples(), 0);
-          end else begin
-            apply_cycle(0, '0, '0, 0);
+          end else if ($realtime > setup_ns) begin
+            if (traffic) begin
+              race_word = race_word % 127 + 1;
+              apply_cycle(1, {1'b0, 7'(race_word)}, random_samples(), 0);
+            end else begin
+              apply_cycle(0, '0, '0, 0);
+            end
           end
           if (race_done && race_sof_sent)
             break;
@@ -2263,9 +2409,10 @@
 
   task status_in_bist();
     logic [31:0] value;
-    logic [31:0] expected = {28'd0, model.trim_half, 1'b0, model.commit_pending} | 32'h10;
+    logic [31:0] care = model.status_care();
+    logic [31:0] expected = {16'd0, model.saturated, 9'd0, model.trim_half, 1'b0, model.commit_pending} | 32'h10;
     apb_read(STATUS, value, 0);
-    if (value !== expected)
+    if ((value & care) !== (expected & care))
       fail($sformatf("STATUS %08h inside the BIST window, expected %08h", value, expected));
     status_reads_in_bist++;
   endtask
@@ -2644,6 +2791,257 @@
     status_check();
   endtask
 
+  // SATURATED flags
+  // At a = 128 the pair (1449, -1449) rounds I' to 2048, and its neighbour (1449, -1448) rounds it to
+  // exactly 2047. The four kinds clip I' high, I' low, Q' high and Q' low, and every lane that is not
+  // meant to clip carries the neighbour, so it sits at full scale without clipping.
+  string clip_names [4] = '{"I above 2047", "I below -2047", "Q above 2047", "Q below -2047"};
+  int clip_in_phase [4] = '{1449, -1449, 1449, -1449};
+  int clip_quadrature [4] = '{-1449, 1449, 1449, -1449};
+  int full_quadrature [4] = '{-1448, 1448, 1448, -1448};
+  int flag_checks = 0;
+  int set_clear_races [2] = '{0, 0};
+  int same_edge_races = 0;
+  int read_races = 0;
+  int commit_edge_writes = 0;
+  bit window_stop = 0;
+
+  function logic [95:0] clip_samples(input int kind, input logic [3:0] lanes);
+    logic [95:0] data;
+    for (int lane = 0; lane < 4; lane++)
+      data[24 * lane +: 24] = {12'(lanes[lane] ? clip_quadrature[kind] : full_quadrature[kind]),
+                               12'(clip_in_phase[kind])};
+    return data;
+  endfunction
+
+  task clip_beat(input logic [7:0] tuser, input int kind, input logic [3:0] lanes);
+    logic [95:0] data = clip_samples(kind, lanes);
+    for (int lane = 0; lane < 4; lane++)
+      if (model.clips(data[24 * lane +: 24], 10'd128) != lanes[lane])
+        fail($sformatf("stimulus for %s does not clip lanes %b alone", clip_names[kind], lanes));
+    beat(tuser, data);
+  endtask
+
+  task saturated_check(input logic [3:0] expected, input string step);
+    logic [31:0] value;
+    apb_read(STATUS, value);
+    if (value[15:12] !== expected)
+      fail($sformatf("%s: SATURATED reads %b, expected %b", step, value[15:12], expected));
+    flag_checks++;
+  endtask
+
+  task test_saturation_flags();
+    apb_result_t result;
+    int outcome;
+    int same_edge;
+    int held_cycle;
+    calm_lanes = 4'hF;
+
+    // beams 0 to 2 at a = 128, beam 1 disabled, beam 2 reading two frames back
+    configure_beam(0, 20'd0, 20'h20000, 20'd0, 2'd0);
+    configure_beam(1, 20'd0, 20'h20000, 20'd0, 2'd0);
+    configure_beam(2, 20'd0, 20'h20000, 20'd0, 2'd2);
+    apb_write(BEAM_ENABLE, 32'h05);
+    arm_commit();
+
+    // beats before the first sof
+    for (int kind = 0; kind < 4; kind++)
+      clip_beat({1'b0, 3'd0, 4'(kind)}, kind, 4'hF);
+    drain();
+    saturated_check(4'h0, "clipping beats before the first sof");
+    beat(8'h80, '0);
+
+    // each lane alone, set, held, a written 0 and a written 1
+    for (int kind = 0; kind < 4; kind++)
+      for (int lane = 0; lane < 4; lane++) begin
+        string step = $sformatf("%s on lane %0d", clip_names[kind], lane);
+        clip_beat({1'b0, 3'd0, 4'(1 + lane)}, kind, 4'(1 << lane));
+        drain();
+        saturated_check(4'(1 << lane), step);
+        clip_beat({1'b0, 3'd0, 4'(5 + lane)}, kind, 4'h0);
+        drain();
+        apb_write(STATUS, ~(32'h1000 << lane));
+        saturated_check(4'(1 << lane), {step, ", then a write of 0"});
+        apb_write(STATUS | 12'(kind), 32'h1000 << lane);
+        saturated_check(4'h0, {step, ", then a write of 1"});
+      end
+
+    // a disabled beam, and a beam that reads a slot that is not valid
+    clip_beat({1'b0, 3'd1, 4'd0}, 0, 4'hF);
+    clip_beat({1'b0, 3'd2, 4'd0}, 3, 4'hF);
+    drain();
+    saturated_check(4'h0, "clipping beats of a disabled beam and of an invalid slot");
+
+    // Clears leave every other register and state bit. The shadow trim, the pending commit and
+    // SYNC_READY stay set until the BIST window below, so that a stray write would show.
+    stream_frames(3);
+    drain();
+    apb_write(trim_reg(3, 7, 15), random32());
+    apb_write(CTRL, 32'h3);
+    clip_beat({1'b0, 3'd0, 4'd9}, 1, 4'hF);
+    drain();
+    saturated_check(4'hF, "every lane");
+    apb_write(STATUS, 32'hFFFF_0FFF);
+    apb_write(STATUS, 32'h0);
+    apb_write(CTRL, 32'hFFFF_F003);
+    apb_write(BEAM_ENABLE, 32'hFFFF_F005);
+    apb_write(beam_reg(0, OFFSET), 32'h0002_F000);
+    apb_write(beam_reg(0, OFFSET), 32'h0002_0000);
+    apb_write(trim_reg(0, 0, 1), 32'hFFFF_F000);
+    apb_write(12'h00C, 32'hFFFF_F000);
+    check_registers();
+    saturated_check(4'hF, "writes of 0 and writes to other addresses");
+    for (int lane = 0; lane < 4; lane++) begin
+      apb_write(STATUS, 32'hFFFF_0FFF | (32'h1000 << lane));
+      saturated_check(4'(4'hE << lane), $sformatf("lane %0d cleared of four", lane));
+    end
+    check_registers();
+
+    // A beat in cycle k - 1 leaves inside the BIST window and sets lane 2. Beats in the window and
+    // right after it are ignored, and a STATUS write in the window clears.
+    clip_beat({1'b0, 3'd0, 4'd3}, 0, 4'b0011);
+    drain();
+    saturated_check(4'b0011, "before BIST");
+    window_stop = 0;
+    fork
+      bist_enter();
+      begin
+        @(negedge bus.clk_core);
+        apply_cycle(1, {1'b0, 3'd0, 4'd4}, clip_samples(3, 4'b0100), 0);
+        while (!window_stop) begin
+          @(negedge bus.clk_core);
+          apply_cycle(1, {1'(random_range(0, 1)), 3'd0, 4'(random_range(0, 15))}, clip_samples(2, 4'b1000), 0);
+        end
+      end
+      begin
+        wait_cycles(12);
+        status_in_bist();
+        apb_write(STATUS, 32'h0000_1000);
+        status_in_bist();
+        window_stop = 1;
+      end
+    join
+    fork
+      bist_exit();
+      repeat (2) begin
+        @(negedge bus.clk_core);
+        apply_cycle(1, 8'h80, clip_samples(2, 4'b1000), 0);
+      end
+    join
+    clip_beat({1'b0, 3'd0, 4'd5}, 2, 4'b1000);
+    drain();
+    saturated_check(4'b0110, "after BIST, before the first sof");
+    clip_beat(8'h80, 2, 4'b1000);
+    drain();
+    saturated_check(4'b1110, "first sof after BIST");
+
+    // A core reset clears the flags. It comes while a clipped beat is in E7, where it stays because
+    // the reset stops the data path clock, and that beat must set no flag after the reset, nor when
+    // the next beat moves it on. A STATUS write in reset ends with pslverr, and clipped beats in
+    // reset are ignored.
+    clip_beat({1'b0, 3'd0, 4'd6}, 0, 4'b0001);
+    held_cycle = bus.cycle + 7;
+    wait_cycles(7);
+    fork
+      pulse_reset(1, 0, 400.0);
+      begin
+        wait (!bus.core_rst_n);
+        if (bus.cycle != held_cycle)
+          fail($sformatf("core reset came in cycle %0d, not with the clipped beat in E7 (cycle %0d)", bus.cycle,
+                         held_cycle));
+        repeat (3) @(posedge bus.pclk);
+        apb_transfer(1, STATUS, 32'h0000_F000, result);
+        if (!result.error)
+          fail("STATUS write while the core was in reset ended without pslverr");
+      end
+      begin
+        wait (!bus.core_rst_n);
+        while (!bus.core_rst_n) begin
+          @(negedge bus.clk_core);
+          apply_cycle(1, 8'h80, clip_samples(0, 4'hF), 0);
+        end
+      end
+    join
+    repeat (3) @(posedge bus.pclk);
+    saturated_check(4'h0, "after a core reset");
+    beat(8'h80, '0);
+    drain();
+    saturated_check(4'h0, "after the first beat that follows a core reset");
+
+    // the edge at which a register write executes, from a CTRL write on a commit
+    configure_beam(0, 20'd0, 20'h20000, 20'd0, 2'd0);
+    apb_write(BEAM_ENABLE, 32'h01);
+    arm_commit();
+    beat(8'h80, '0);
+    drain();
+    for (int offset = -3; offset <= 10; offset++) begin
+      race_ctrl(offset, outcome);
+      if (outcome == RACE_EDGE)
+        edge_offset = offset;
+    end
+    if (ctrl_outcomes[RACE_EDGE] != 1) begin
+      fail($sformatf("CTRL writes across a commit: %0d on the commit edge, expected 1", ctrl_outcomes[RACE_EDGE]));
+      return;
+    end
+
+    // The commit edge is the sof beat's E2 edge, so the write meets the E8 edge of a beat six
+    // cycles earlier. A clear at that edge leaves the flag set, whether it was set before or not.
+    same_edge = edge_offset - 6;
+    for (int round = 0; round < 2; round++)
+      for (int offset = same_edge - 3; offset <= same_edge + 3; offset++) begin
+        int lane = (offset - same_edge + 3 + round) % 4;
+        int kind = (offset - same_edge + 3) % 4;
+        bit stays = offset >= same_edge;
+        if (round == 1) begin
+          clip_beat({1'b0, 3'd0, 4'd11}, kind ^ 1, 4'(1 << lane));
+          drain();
+        end
+        race_access(1, STATUS, 32'h1000 << lane, offset, 0, 0, result, {1'b0, 3'd0, 4'd7},
+                    clip_samples(kind, 4'(1 << lane)), 12);
+        model.settle_flag(lane, stays);
+        saturated_check(4'(stays << lane), $sformatf("STATUS write racing a clipped beat at offset %0d, flag %s before",
+                                                     offset - same_edge, round == 1 ? "set" : "clear"));
+        set_clear_races[round]++;
+        if (offset == same_edge)
+          same_edge_races++;
+        if (stays)
+          apb_write(STATUS, 32'h1000 << lane);
+      end
+
+    // a STATUS read at the E8 edge returns the flag from before that edge
+    for (int offset = same_edge - 2; offset <= same_edge + 2; offset++) begin
+      int lane = (offset - same_edge + 2) % 4;
+      bit seen = offset < same_edge;
+      race_access(0, STATUS, '0, offset, 0, 0, result, {1'b0, 3'd0, 4'd8}, clip_samples(lane, 4'(1 << lane)), 12);
+      if (result.rdata[12 + lane] !== seen)
+        fail($sformatf("STATUS read racing a clipped beat at offset %0d gave %08h, lane %0d flag expected %b",
+                       offset - same_edge, result.rdata, lane, seen));
+      read_races++;
+      apb_write(STATUS, 32'h1000 << lane);
+    end
+
+    // A STATUS write on the commit edge clears, and the commit brings in beam 1's new enable.
+    for (int offset = edge_offset - 1; offset <= edge_offset + 1; offset++) begin
+      clip_beat({1'b0, 3'd0, 4'd10}, offset & 3, 4'hF);
+      drain();
+      apb_write(BEAM_ENABLE, {24'd0, model.shadow_enable ^ 8'h02});
+      apb_write(CTRL, 32'h1);
+      race_access(1, STATUS, 32'h0000_F000, offset, 1, 0, result);
+      model.apb_write(STATUS, 32'h0000_F000);
+      saturated_check(4'h0, $sformatf("STATUS write at commit offset %0d", offset - edge_offset));
+      status_check();
+      for (int group = 0; group < 4; group++)
+        beat({1'b0, 3'd1, 4'(group)}, random_samples());
+      drain();
+      commit_edge_writes++;
+    end
+    check_registers();
+    $display("saturation: %0d SATURATED checks, commit edge at offset %0d, set and clear races %0d with the flag clear and %0d set, %0d of them on one edge",
+             flag_checks, edge_offset, set_clear_races[0], set_clear_races[1], same_edge_races);
+    $display("saturation: %0d STATUS reads racing an E8 edge, %0d STATUS writes around a commit edge",
+             read_races, commit_edge_writes);
+  endtask
+
   // vector script from the reference model
   logic [127:0] stimulus [0:65535];
   logic [127:0] expectation [0:65535];
@@ -2700,8 +3098,10 @@
     $display("vectors: %0d output beats compared, %0d mismatches", vector_index, vector_errors);
   endtask
 
-  // random mix of traffic, configuration, commits, BIST and resets
+  // Random mix of traffic, configuration, commits, BIST, resets and SATURATED clears. Every trim word
+  // is filled first, so that the model knows which lanes clip, and a random set of lanes stays calm.
   task test_random();
+    bist_fill_trims();
     configure_random(random_range(0, 3));
     write_trims(8);
     arm_commit();
@@ -2709,7 +3109,9 @@
     for (int step = 0; step < 100; step++) begin
       order_mode = random_range(0, 2);
       stream_gap_percent = random_range(0, 3) == 0 ? random_range(1, 30) : 0;
-      case (random_range(0, 11))
+      if (random_range(0, 3) == 0)
+        calm_lanes = 4'(random32());
+      case (random_range(0, 13))
         0, 1, 2: stream_frames(random_range(1, 3));
         3: fork
           stream_frames(2);
@@ -2758,6 +3160,19 @@
           bist_session(1'(random_range(0, 1)));
         end
         10: write_trims(random_range(1, 6));
+        11: fork
+          stream_frames(1);
+          begin
+            after_sof();
+            apb_write(STATUS, random32());
+            apb_check(STATUS);
+          end
+        join
+        12: begin
+          drain();
+          apb_write(STATUS, random32());
+          status_check();
+        end
         default: begin
           apb_write(beam_reg(random_range(0, 7), OFFSET), random32());
           apb_write(beam_reg(random_range(0, 7), DELAY), random32());
@@ -2770,6 +3185,11 @@
     stream_frames(1);
     drain();
     check_registers(1);
+    $display("saturation: flags set %0d, %0d, %0d and %0d times in lanes 0 to 3, %0d set and %0d clear compared in STATUS reads",
+             model.flags_set[0], model.flags_set[1], model.flags_set[2], model.flags_set[3], flags_compared[1],
+             flags_compared[0]);
+    if (flags_compared[0] == 0 || flags_compared[1] == 0)
+      fail("STATUS reads compared no SATURATED flag as set or none as clear");
   endtask
 
   task check_vector_output();
@@ -2801,7 +3221,14 @@
         test_saturation();
       end
       "commits": test_commits();
-      "apb": test_apb();
+      "apb": begin
+        test_apb();
+        drain();
+        // the saturation cases start from reset, whose zeroed outputs the hold check must not see
+        held_known = 0;
+        start_up();
+        test_saturation_flags();
+      end
       "resets": test_resets();
       "bist": test_bist();
       "malformed": test_malformed();
diff -ruN a/tests/cases/gen_vectors.py b/tests/cases/gen_vectors.py
--- a/tests/cases/gen_vectors.py
+++ b/tests/cases/gen_vectors.py
@@ -181,7 +181,7 @@
     script.frame(order="shuffled", drop=((5, 3),))
     script.frame()
     open_slot = script.model.write_slot
-    assert status() >> 8 == 0xF & ~(1 << open_slot) & ~(1 << (open_slot - 1) % 4)
+    assert (status() >> 8) & 0xF == 0xF & ~(1 << open_slot) & ~(1 << (open_slot - 1) % 4)
 
     # frame_sync gated by SYNC_READY
     script.write(beam_address(1, "slope"), script.random.getrandbits(20))
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -191,11 +191,106 @@
     check("slots after BIST", model.apb_read(dbf.STATUS)[0] >> 8, 0x0)
 
 
+# Clipping pairs at a=128 and their neighbours, which round to exactly 2047 or -2047
+CLIPPED = {"I high": (1449, -1449), "I low": (-1449, 1449), "Q high": (1449, 1449), "Q low": (-1449, -1449)}
+UNCLIPPED = {"I high": (1449, -1448), "I low": (-1449, 1448), "Q high": (1449, 1448), "Q low": (-1449, -1448)}
+
+
+def clips_at(i, q, a):
+    s, c = dbf.sin_cos(a)
+    return dbf.clips(i, q, c, s)
+
+
+check("clips I above 2047", clips_at(1449, -1449, 128), True)
+check("clips I at -2048", clips_at(-1449, 1449, 128), True)
+check("no clip at 2047", clips_at(1449, -1448, 128), False)
+check("no clip at -2047", clips_at(-1449, -1448, 128), False)
+limit = all(not clips_at(i, q, a) for a in range(1024) for i in (-1448, 1448) for q in (-1448, 1448))
+check("no clip within 1448 at any angle", limit, True)
+
+
+def one_lane(kind, lane):
+    samples = [UNCLIPPED[kind]] * dbf.LANES
+    samples[lane] = CLIPPED[kind]
+    return dbf.pack_lanes(samples)
+
+
+def flags(model):
+    return model.apb_read(dbf.STATUS)[0] >> 12
+
+
+def saturation_flags():
+    # Beam 0 at a=128 (offset 0x20000), beam 1 disabled
+    model = dbf.KestrelDbf()
+    check("beat before sof leaves flags", (model.beat(tuser(0, 3), one_lane("I high", 0)), flags(model)), (None, 0))
+    model.apb_write(0x104, 0x20000)
+    model.apb_write(dbf.BEAM_ENABLE, 0x01)
+    model.apb_write(dbf.CTRL, 1)
+    model.beat(sof(0, 0), 0)
+    check("flags after reset", flags(model), 0)
+    low_bits = model.apb_read(dbf.STATUS)[0] & 0xFFF
+
+    # Each lane alone, each part and direction
+    for kind in CLIPPED:
+        for lane in range(dbf.LANES):
+            name = f"{kind} lane {lane}"
+            output = model.beat(tuser(0, 1 + lane), one_lane(kind, lane))
+            rotated = dbf.unpack_lanes(output[1])
+            check(f"{name} output", [max(abs(i), abs(q)) for i, q in rotated], [2047] * dbf.LANES)
+            check(f"{name} sets its flag alone", flags(model), 1 << lane)
+            model.beat(tuser(0, 5), same_samples(100, 100))
+            check(f"{name} flag holds", flags(model), 1 << lane)
+            check(f"{name} write of 0", (model.apb_write(dbf.STATUS, ~(0x1000 << lane) & 0xFFFFFFFF), flags(model)),
+                  (0, 1 << lane))
+            check(f"{name} clear", (model.apb_write(dbf.STATUS + 3, 0x1000 << lane), flags(model)), (0, 0))
+            check(f"{name} other bits", model.apb_read(dbf.STATUS)[0] & 0xFFF, low_bits)
+
+    # A disabled beam carries zero samples
+    check("disabled beam", model.beat(tuser(1, 0), one_lane("Q low", 2)), (tuser(1, 0), 0))
+    check("disabled beam leaves flags", flags(model), 0)
+
+    # Clear one lane of several
+    model.beat(tuser(0, 2), dbf.pack_lanes([CLIPPED["I low"]] * dbf.LANES))
+    model.apb_write(dbf.STATUS, 0x4000)
+    check("clear lane 2 of four", flags(model), 0xB)
+    errors = [model.apb_write(address, 0xFFFFF000) for address in (0x008, 0x104, 0x804)]
+    check("other writes leave flags", errors, [0] * 3)
+    check("flags after other writes", flags(model), 0xB)
+    check("unmapped write", (model.apb_write(0x00C, 0xF000), flags(model)), (1, 0xB))
+
+    # Set and clear at one edge
+    model.beat(tuser(0, 3), one_lane("Q high", 1), 0xF000)
+    check("set wins over clear", flags(model), 0x2)
+    model.beat(tuser(0, 4), one_lane("I high", 3), 0x2000)
+    check("clear of another lane at a set", flags(model), 0x8)
+
+    # BIST neither sets nor clears, a STATUS write in BIST clears
+    model.beat(tuser(0, 4), one_lane("I high", 0))
+    model.bist_start()
+    check("beat in BIST leaves flags", (model.beat(sof(0, 0), one_lane("Q low", 2)), flags(model)), (None, 0x9))
+    check("write in BIST", (model.apb_write(dbf.STATUS, 0x1000), flags(model)), (0, 0x8))
+    model.bist_done()
+    check("flags after BIST", flags(model), 0x8)
+    check("beat after BIST before sof", (model.beat(tuser(0, 4), one_lane("I low", 1)), flags(model)), (None, 0x8))
+
+    # Reset clears every flag
+    model.beat(sof(0, 0), one_lane("I low", 1))
+    check("sof after BIST sets", flags(model), 0xA)
+    model.reset_core()
+    check("reset clears", flags(model), 0)
+
+
 try:
     commit_sequence()
 except dbf.UnknownValue as error:
     results["failed"] += 1
     print(f"FAIL commit sequence: {error}")
 
+try:
+    saturation_flags()
+except dbf.UnknownValue as error:
+    results["failed"] += 1
+    print(f"FAIL saturation flags: {error}")
+
 print(f"{results['passed']} passed, {results['failed']} failed")
 sys.exit(1 if results["failed"] else 0)

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -1,23 +1,23 @@
 {
   "top": "kestrel_dbf",
   "files": [
-    "build/kestrel_dbf_eco4/src/rtl/dbf_clock_gate.v",
-    "build/kestrel_dbf_eco4/src/rtl/dbf_sync.v",
-    "build/kestrel_dbf_eco4/src/rtl/dbf_reset_sync.v",
-    "build/kestrel_dbf_eco4/src/rtl/dbf_sram_2p_512x32.v",
-    "build/kestrel_dbf_eco4/src/rtl/dbf_sram_2p_256x16.v",
-    "build/kestrel_dbf_eco4/src/rtl/dbf_sincos_rom.v",
-    "build/kestrel_dbf_eco4/src/rtl/dbf_sincos.v",
-    "build/kestrel_dbf_eco4/src/rtl/dbf_rotator.v",
-    "build/kestrel_dbf_eco4/src/rtl/dbf_ramp.v",
-    "build/kestrel_dbf_eco4/src/rtl/dbf_in_stage.v",
-    "build/kestrel_dbf_eco4/src/rtl/dbf_align_buffer.v",
-    "build/kestrel_dbf_eco4/src/rtl/dbf_trim_table.v",
-    "build/kestrel_dbf_eco4/src/rtl/dbf_beam_regs.v",
-    "build/kestrel_dbf_eco4/src/rtl/dbf_out_stage.v",
-    "build/kestrel_dbf_eco4/src/rtl/dbf_apb_if.v",
-    "build/kestrel_dbf_eco4/src/rtl/dbf_bist_if.v",
-    "build/kestrel_dbf_eco4/src/rtl/kestrel_dbf.v"
+    "build/kestrel_dbf_eco5/src/rtl/dbf_clock_gate.v",
+    "build/kestrel_dbf_eco5/src/rtl/dbf_sync.v",
+    "build/kestrel_dbf_eco5/src/rtl/dbf_reset_sync.v",
+    "build/kestrel_dbf_eco5/src/rtl/dbf_sram_2p_512x32.v",
+    "build/kestrel_dbf_eco5/src/rtl/dbf_sram_2p_256x16.v",
+    "build/kestrel_dbf_eco5/src/rtl/dbf_sincos_rom.v",
+    "build/kestrel_dbf_eco5/src/rtl/dbf_sincos.v",
+    "build/kestrel_dbf_eco5/src/rtl/dbf_rotator.v",
+    "build/kestrel_dbf_eco5/src/rtl/dbf_ramp.v",
+    "build/kestrel_dbf_eco5/src/rtl/dbf_in_stage.v",
+    "build/kestrel_dbf_eco5/src/rtl/dbf_align_buffer.v",
+    "build/kestrel_dbf_eco5/src/rtl/dbf_trim_table.v",
+    "build/kestrel_dbf_eco5/src/rtl/dbf_beam_regs.v",
+    "build/kestrel_dbf_eco5/src/rtl/dbf_out_stage.v",
+    "build/kestrel_dbf_eco5/src/rtl/dbf_apb_if.v",
+    "build/kestrel_dbf_eco5/src/rtl/dbf_bist_if.v",
+    "build/kestrel_dbf_eco5/src/rtl/kestrel_dbf.v"
   ],
   "inc": [],
   "clocks": [
@@ -28,18 +28,18 @@
   "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
   "bench": {
     "top": "kestrel_dbf_tb",
-    "files": ["build/kestrel_dbf_eco4/src/tb/kestrel_dbf_tb.sv"],
-    "inc": ["build/kestrel_dbf_eco4/src/tb"],
-    "data": ["build/kestrel_dbf_eco4/src/tests/cases/vectors_stim.mem", "build/kestrel_dbf_eco4/src/tests/cases/vectors_expect.mem"],
+    "files": ["build/kestrel_dbf_eco5/src/tb/kestrel_dbf_tb.sv"],
+    "inc": ["build/kestrel_dbf_eco5/src/tb"],
+    "data": ["build/kestrel_dbf_eco5/src/tests/cases/vectors_stim.mem", "build/kestrel_dbf_eco5/src/tests/cases/vectors_expect.mem"],
     "timescale": "1ns/1ps",
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=idle", "+test=delays", "+test=commits", "+test=apb", "+test=resets", "+test=bist", "+test=malformed", "+test=bursts", "+test=vectors +vectors=build/kestrel_dbf_eco4/src/tests/cases", "+test=random +seed=1", "+test=random +seed=2"]
+    "plusargs": ["+test=workload", "+test=idle", "+test=delays", "+test=commits", "+test=apb", "+test=resets", "+test=bist", "+test=malformed", "+test=bursts", "+test=vectors +vectors=build/kestrel_dbf_eco5/src/tests/cases", "+test=random +seed=1", "+test=random +seed=2"]
   },
-  "spec": "build/kestrel_dbf_eco4/src/doc/spec.rst",
-  "model": "build/kestrel_dbf_eco4/src/model/kestrel_dbf.py",
+  "spec": "build/kestrel_dbf_eco5/src/doc/spec.rst",
+  "model": "build/kestrel_dbf_eco5/src/model/kestrel_dbf.py",
   "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"],
   "platform": "ihp-sg13g2",
-  "flow": {"config": "eco/config_1_4.tcl", "sdc": ["build/kestrel_dbf_eco4/src/constraints/func.sdc"]},
+  "flow": {"config": "eco/config_1_5.tcl", "sdc": ["build/kestrel_dbf_eco5/src/constraints/func.sdc"]},
   "goal": {"figure": "bench_throughput_msps", "claimed": null},
   "lineage": {"kind": "own", "documents": ["Kestrel-DBF requirements", "Kestrel-DBF architecture", "Kestrel-DBF design review"]}
 }
diff -ruN a/rtl/dbf_apb_if.v b/rtl/dbf_apb_if.v
--- a/rtl/dbf_apb_if.v
+++ b/rtl/dbf_apb_if.v
@@ -186,14 +186,13 @@
 
     assign acknowledge = ack_flag;
 
-    // read data, held while the acknowledge is high
+    // Read data and error are held while the acknowledge is high and have no
+    // reset, since a core reset can come while that acknowledge is still on its
+    // way to pclk, and the front end then takes them as the core's answer.
     wire [15:0] trim_data = trim_capture[16*core_address[8:7] +: 16];
 
-    always @(posedge bank_clk or negedge core_reset_n) begin
-        if (!core_reset_n) begin
-            core_rdata <= 32'd0;
-            core_error <= 1'b0;
-        end else if (trim_read_2) begin
+    always @(posedge bank_clk) begin
+        if (trim_read_2) begin
             core_rdata <= {16'd0, trim_data};
         end else if (execute) begin
             core_error <= error;
diff -ruN a/tb/kestrel_dbf_tb.sv b/tb/kestrel_dbf_tb.sv
--- a/tb/kestrel_dbf_tb.sv
+++ b/tb/kestrel_dbf_tb.sv
@@ -583,6 +583,7 @@
   string test_name = "workload";
   int seed = 1;
   int errors = 0;
+  int error_limit = 8;
   real watchdog_ns = 1000000.0;
 
   task finish_run();
@@ -597,7 +598,7 @@
   task fail(input string message);
     errors++;
     $display("BENCH FAIL at %0.2f ns, cycle %0d: %s", $realtime, bus.cycle, message);
-    if (errors >= 8)
+    if (errors >= error_limit)
       finish_run();
   endtask
 
@@ -2288,6 +2289,142 @@
     check_registers();
   endtask
 
+  // The core's answer may already be on its way to pclk when core_rst_n falls, and the front end
+  // then completes the transfer with it. So a cut read ends with pslverr and zero data or with the
+  // value the register held, and a cut access that the core refuses ends with pslverr either way.
+  localparam int CUT_STEPS = 60;
+  localparam int CUT_CTRL = 0;
+  localparam int CUT_UNMAPPED = 1;
+  localparam int CUT_TRIM = 2;
+
+  string cut_names [3] = '{"CTRL read", "unmapped read", "trim write in BIST"};
+  int cut_trials [3] = '{0, 0, 0};
+  int cut_in_transfer [3] = '{0, 0, 0};
+  int cut_refused [3] = '{0, 0, 0};
+  int cut_answered [3] = '{0, 0, 0};
+  int cut_failures [3] = '{0, 0, 0};
+  string cut_map [3] = '{"", "", ""};
+
+  // core_rst_n low for the minimum length, with both of its edges clear of the clocks' edges
+  task cut_reset(input bit in_bist, output real asserted_at);
+    real length_ns = 80.0;
+    while (!clear_of_edges($realtime))
+      #0.25;
+    while (!clear_of_edges($realtime + length_ns))
+      length_ns += 0.25;
+    asserted_at = $realtime;
+    release_cycle = edges_before($realtime + length_ns);
+    bus.core_rst_n = 1'b0;
+    model_core_reset_assert(release_cycle);
+    if (in_bist) begin
+      bus.bist_en = 1'b0;
+      model.bist_reset();
+    end
+    #(length_ns);
+    bus.core_rst_n = 1'b1;
+    model.core_in_reset = 0;
+  endtask
+
+  // one access with core_rst_n falling step sixths of a pclk period after the edge that samples its setup phase
+  task cut_trial(input int kind, input int step);
+    apb_result_t result;
+    logic [11:0] address;
+    logic [31:0] held = '0;
+    logic [31:0] care;
+    real setup_edge = 0.0;
+    real reset_at = 0.0;
+    real ready_at = -1.0;
+    bit transfer_done = 0;
+    bit cut;
+    bit refused;
+    bit answered;
+    case (kind)
+      CUT_CTRL: address = CTRL;
+      CUT_UNMAPPED: address = 12'h00C;
+      default: address = trim_reg(random_range(0, 3), random_range(0, 7), random_range(0, 15));
+    endcase
+    if (kind == CUT_CTRL)
+      held = model.apb_read(CTRL, care);
+    if (kind == CUT_TRIM) begin
+      bist_enter();
+      wait_cycles(2);
+    end
+
+    fork
+      begin
+        apb_transfer(kind == CUT_TRIM, address, random32(), result);
+        transfer_done = 1;
+      end
+      begin
+        wait (bus.apb_pready === 1'b1 || transfer_done);
+        if (bus.apb_pready === 1'b1)
+          ready_at = $realtime;
+      end
+      begin
+        @(negedge bus.pclk);
+        @(posedge bus.pclk);
+        setup_edge = $realtime;
+        #(real'(step) * pclk_period_ns / 6.0);
+        cut_reset(kind == CUT_TRIM, reset_at);
+      end
+    join
+
+    // judge
+    cut = ready_at < 0.0 || reset_at < ready_at;
+    refused = result.error === 1'b1 && result.rdata === '0;
+    answered = kind == CUT_CTRL && result.error === 1'b0 && result.rdata === held;
+    cut_trials[kind]++;
+    if (cut)
+      cut_in_transfer[kind]++;
+    if (refused || answered) begin
+      if (cut && refused)
+        cut_refused[kind]++;
+      if (cut && answered)
+        cut_answered[kind]++;
+      cut_map[kind] = {cut_map[kind], !cut ? "." : refused ? "e" : "d"};
+    end else begin
+      cut_failures[kind]++;
+      cut_map[kind] = {cut_map[kind], "X"};
+      fail($sformatf("%s at %03h, core_rst_n at step %0d (%0.2f ns after the setup edge, %s): pslverr %b, prdata %08h, allowed %s",
+                     cut_names[kind], address, step, reset_at - setup_edge,
+                     cut ? "before pready" : "after pready", result.error, result.rdata,
+                     kind == CUT_CTRL ? $sformatf("pslverr with 00000000, or %08h without", held) : "pslverr with 00000000"));
+    end
+
+    // core and front end out of reset
+    repeat (3) @(posedge bus.pclk);
+    if (kind == CUT_CTRL)
+      apb_write(CTRL, 32'h2);
+  endtask
+
+  task test_resetcut();
+    stream_frames(2);
+    drain();
+    apb_write(CTRL, 32'h2);
+    apb_check(CTRL);
+
+    // Every failed trial is reported, so the run goes on past the usual stop at eight errors.
+    error_limit = 3 * CUT_STEPS + 8;
+    for (int kind = 0; kind < 3; kind++)
+      for (int step = 0; step < CUT_STEPS; step++)
+        cut_trial(kind, step);
+
+    for (int kind = 0; kind < 3; kind++) begin
+      $display("collisions: %s, %0d trials, %0d cut by the reset, %0d ended with pslverr, %0d with the register value, %0d failed",
+               cut_names[kind], cut_trials[kind], cut_in_transfer[kind], cut_refused[kind], cut_answered[kind],
+               cut_failures[kind]);
+      $display("collisions: %s by step %s", cut_names[kind], cut_map[kind]);
+      if (cut_in_transfer[kind] == 0 || cut_in_transfer[kind] == cut_trials[kind])
+        fail($sformatf("%s: %0d of %0d trials cut by the reset, the sweep must start inside the transfer and pass its end",
+                       cut_names[kind], cut_in_transfer[kind], cut_trials[kind]));
+    end
+
+    // normal running after the resets
+    stream_frames(2);
+    drain();
+    check_registers();
+  endtask
+
   task bist_session(input bit first);
     bist_enter(first);
     wait_cycles(2);
@@ -3229,7 +3366,11 @@
         start_up();
         test_saturation_flags();
       end
-      "resets": test_resets();
+      "resets": begin
+        test_resets();
+        test_resetcut();
+      end
+      "resetcut": test_resetcut();
       "bist": test_bist();
       "malformed": test_malformed();
       "bursts": test_bursts();

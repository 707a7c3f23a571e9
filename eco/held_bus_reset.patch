--- a/constraints/ditso_rgbir.sdc
+++ b/constraints/ditso_rgbir.sdc
@@ -87,15 +87,18 @@
   # presetn likewise reaches only its synchronizer in the pclk domain
   set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn] \
     -to [get_pins {u_apb_reset.stage1_reg/RESET_B u_apb_reset.stage2_reg/RESET_B}]
-  # rst_n also enters a second synchronizer in the pclk domain, which resets the held bus together with presetn
-  set_max_delay $pclk_period -ignore_clock_latency -from [get_ports rst_n] \
-    -to [get_pins {u_core_reset_pclk.stage1_reg/RESET_B u_core_reset_pclk.stage2_reg/RESET_B}]
+  # Both ports also reach the data input of the held bus synchronizer through their OR, a crossing into the pclk
+  # domain bounded by one pclk period like the other synchronizer inputs. Neither of its stages has a reset from
+  # the ports, so the held bus reset tree is timed from its second stage as an ordinary pclk recovery and removal path.
+  set_max_delay $pclk_period -ignore_clock_latency -from [get_ports {rst_n presetn}] \
+    -to [get_pins u_core_reset_pclk.stage1_reg/D]
 } else {
   # With the synchronizers bypassed, each reset reaches every register of its domain directly from the port
   set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
   set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
 }
-# Both resets are asynchronous to their clocks, so their ports get no removal check
+# Both resets are asynchronous to their clocks, so their ports get no removal check and the held bus synchronizer's
+# data input no hold check
 set_false_path -hold -from [get_ports {rst_n presetn}]
 
 # Crossings from pclk to clk
--- a/design.json
+++ b/design.json
@@ -11,6 +11,7 @@
     "rtl/ditso_delay_line.sv",
     "rtl/ditso_divider.sv",
     "rtl/ditso_frame_control.sv",
+    "rtl/ditso_held_reset_sync.sv",
     "rtl/ditso_input_stage.sv",
     "rtl/ditso_interpolator.sv",
     "rtl/ditso_ir_estimator.sv",
@@ -71,10 +72,10 @@
       "+test=bist",
       "+test=errors",
       "+test=core_reset",
-      "+test=apb_reset",
+      "+test=apb_reset,apb_reset_pending",
       "+test=cfg_first_load",
-      "+test=apb_reset_pending",
-      "+test=error_fill"
+      "+test=error_fill",
+      "+test=held_keep_after_core,held_keep_before_core,held_reset_overlap,held_keep_short_overlap"
     ]
   },
   "spec": "doc/specification.rst",
--- /dev/null
+++ b/rtl/ditso_held_reset_sync.sv
@@ -0,0 +1,29 @@
+// Held bus reset synchronizer
+
+module ditso_held_reset_sync (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic presetn,
+  input  logic test_mode,
+  output logic rst_out_n
+);
+
+  logic rst_in_n;
+  logic stage1;
+  logic stage2;
+
+  // Assert only while both reset ports are asserted
+  assign rst_in_n = rst_n | presetn;
+
+  // Assert and release on the second clock edge
+  // Neither stage has an asynchronous reset, because a runt on the OR would then reach both stages at once. As a
+  // data input it can upset only the first stage, which the second resolves. The clock must run during reset.
+  always_ff @(posedge clk) begin
+    stage1 <= rst_in_n;
+    stage2 <= stage1;
+  end
+
+  // Bypass in test mode so that scan controls the reset
+  assign rst_out_n = test_mode ? rst_in_n : stage2;
+
+endmodule
--- a/rtl/ditso_rgbir.sv
+++ b/rtl/ditso_rgbir.sv
@@ -48,7 +48,6 @@
   localparam int V = (REG_H + 1) / 2;
 
   logic core_rst_n;
-  logic core_rst_pclk_n;
   logic apb_rst_n;
   logic held_rst_n;
 
@@ -125,18 +124,18 @@
     .rst_out_n (apb_rst_n)
   );
 
-  ditso_reset_sync u_core_reset_pclk (
+  // Reset the held bus only while both reset ports are asserted
+  // The core can still load the held bus for two clk edges after presetn clears the request, so presetn alone
+  // must not touch it. After a core reset alone the core reloads it. The instance keeps the name of the rst_n
+  // synchronizer that it replaces, so that its two registers match those of the routed database.
+  ditso_held_reset_sync u_core_reset_pclk (
     .clk       (pclk),
-    .rst_in_n  (rst_n),
+    .rst_n     (rst_n),
+    .presetn   (presetn),
     .test_mode (test_mode),
-    .rst_out_n (core_rst_pclk_n)
+    .rst_out_n (held_rst_n)
   );
 
-  // Reset the held bus only while both resets are asserted
-  // The core can still load the held bus for two clk edges after presetn clears the request, so presetn alone
-  // must not touch it. After a core reset alone the core reloads it.
-  assign held_rst_n = apb_rst_n | core_rst_pclk_n;
-
   // Connect the APB registers and the core side of the configuration
   ditso_apb_regs #(
     .REG_H (REG_H)
--- a/tb/ditso_rgbir_monitor.sv
+++ b/tb/ditso_rgbir_monitor.sv
@@ -130,7 +130,7 @@
     else if (entries[index].alternative_base < 0 && entries[index].mismatches > 0)
       fail($sformatf("frame %s has %0d mismatching beats in its %0d output lines", entries[index].name,
                      entries[index].mismatches, entries[index].rows_out));
-    else
+    else if (entries[index].rows_out > 0)
       $display("monitor: frame %s bit-exact in its %0d output lines", entries[index].name, entries[index].rows_out);
   endfunction
 
--- a/tb/ditso_rgbir_tb.sv
+++ b/tb/ditso_rgbir_tb.sv
@@ -396,6 +396,10 @@
 
   int apb_samples_out_of_reset;
 
+  // Restart the count at every presetn assertion, because a pulse shorter than a pclk period can fall between two
+  // samples and still reset the APB side
+  always @(negedge presetn_pin) apb_samples_out_of_reset = 0;
+
   // Sample late in every pclk cycle, when the drive of the falling edge has settled
   always @(negedge pclk) begin
     #5ns;
@@ -1917,6 +1921,286 @@
       step_done("start of frame inside a line, then a clean frame");
     endtask
 
+    // Run held_keep_after_core, held_keep_before_core, held_keep_short_overlap and held_reset_overlap
+
+    typedef enum int {CORE_THEN_APB, APB_THEN_CORE, APB_PULSE_IN_CORE} held_order_t;
+
+    function string config_text(int f);
+      return $sformatf("CTRL %08h WIDTH %0d HEIGHT %0d SLOPE_R %08h SLOPE_G %08h SLOPE_B %08h", frames[f].ctrl,
+                       frames[f].width, frames[f].height, frames[f].slope_r, frames[f].slope_g, frames[f].slope_b);
+    endfunction
+
+    // Assert rst_n alone and release it, then assert presetn one clk half period after the rst_n pin rises
+    task reset_core_then_apb(output realtime released);
+      realtime core_released;
+      @(posedge clk);
+      #1ns;
+      rst_n = 0;
+      repeat (5) @(posedge pclk);
+      @(posedge clk);
+      #1ns;
+      rst_n = 1;
+      @(posedge rst_n_pin);
+      core_released = $realtime;
+
+      // step off the pin update, so presetn follows at the next clk edge and not at this one
+      #0.5ns;
+      presetn_fast = 0;
+      presetn = 0;
+      @(negedge presetn_pin);
+      $display("run %s: presetn asserted %.2f ns after rst_n was released, pclk running", test_name,
+               ($realtime - core_released) / 1ns);
+      check($realtime > core_released && $realtime - core_released < 5ns,
+            "presetn did not assert within 5 ns after the release of rst_n");
+      repeat (6) @(posedge pclk);
+      presetn_fast = 1;
+      #3ns;
+      presetn = 1;
+      @(posedge presetn_pin);
+      released = $realtime;
+    endtask
+
+    // Assert presetn alone and release it, then assert rst_n just after the presetn pin rises
+    task reset_apb_then_core(output realtime released);
+      realtime apb_released;
+      @(posedge pclk);
+      #3ns;
+      presetn = 0;
+      repeat (6) @(posedge pclk);
+      #3ns;
+      presetn = 1;
+      @(posedge presetn_pin);
+      apb_released = $realtime;
+
+      #0.5ns;
+      rst_n = 0;
+      @(negedge rst_n_pin);
+      $display("run %s: rst_n asserted %.2f ns after presetn was released, pclk running", test_name,
+               ($realtime - apb_released) / 1ns);
+      check($realtime > apb_released && $realtime - apb_released < 5ns,
+            "rst_n did not assert within 5 ns after the release of presetn");
+      repeat (5) @(posedge pclk);
+      @(posedge clk);
+      #1ns;
+      rst_n = 1;
+      @(posedge rst_n_pin);
+      released = $realtime;
+    endtask
+
+    // Hold rst_n for several pclk periods and pulse presetn inside it, placed between two rising pclk edges so that
+    // no edge sees both ports asserted. The pulse lasts one clk half period, the shortest that presetn_fast gives.
+    task pulse_apb_in_core(output realtime released);
+      realtime core_asserted;
+      realtime pclk_rise;
+      realtime pulse_start;
+      realtime pulse_end;
+      realtime margin_before;
+      realtime margin_after;
+      @(posedge clk);
+      #1ns;
+      rst_n = 0;
+      @(negedge rst_n_pin);
+      core_asserted = $realtime;
+      repeat (3) @(posedge pclk);
+      pclk_rise = $realtime;
+
+      // centre the pulse within half a clk period on the middle of this pclk period
+      do @(clk); while ($realtime + 1ns < pclk_rise + PCLK_PERIOD / 2 - clk_half_period);
+      #0.5ns;
+      presetn_fast = 0;
+      @(negedge presetn_pin);
+      pulse_start = $realtime;
+      presetn_fast = 1;
+      @(posedge presetn_pin);
+      pulse_end = $realtime;
+      margin_before = pulse_start - pclk_rise;
+      margin_after = pclk_rise + PCLK_PERIOD - pulse_end;
+      $display("run %s: presetn low for %.2f ns inside rst_n, from %.2f ns after a rising pclk edge to %.2f ns %s",
+               test_name, (pulse_end - pulse_start) / 1ns, margin_before / 1ns, margin_after / 1ns,
+               "before the next, pclk running");
+      check(pclk_rise_time == pclk_rise && margin_before >= 2ns && margin_after >= 2ns,
+            "the presetn pulse was not at least 2 ns clear of both rising pclk edges");
+      check(!rst_n_pin, "rst_n released before the end of the presetn pulse");
+
+      repeat (3) @(posedge pclk);
+      @(posedge clk);
+      #1ns;
+      rst_n = 1;
+      @(posedge rst_n_pin);
+      released = $realtime;
+      $display("run %s: rst_n asserted for %.2f ns, %.1f pclk periods, pclk running", test_name,
+               (released - core_asserted) / 1ns, (released - core_asserted) / PCLK_PERIOD);
+    endtask
+
+    // Send frame reset_like, whose configuration is the reset one apart from HEIGHT. At HEIGHT 960 the core sends
+    // its first five output rows and then stops on LINE_COUNT. Kept at 8, HEIGHT would give all eight rows.
+    task reset_config_frame(int reset_like, int sof, string what, output bit on_reset);
+      int lp = line_period_of(reset_like, 0);
+      int rows = frames[reset_like].height - V;
+      int entry = monitor.expect_frame({frames[reset_like].name, " on the reset configuration"},
+                                       frames[reset_like].width, frames[reset_like].height, lp,
+                                       frames[reset_like].expected_base, -1, rows);
+      $display("stream: frame %s at cycle %0d, %s", frames[reset_like].name, sof, what);
+      send_frame(reset_like, lp, sof, entry);
+      wait_idle(what);
+      on_reset = monitor.rows_out(entry) == rows && monitor.entries[entry].mismatches == 0;
+      check(monitor.rows_out(entry) == rows, $sformatf("%s: %0d output lines before LINE_COUNT, expected %0d", what,
+                                                        monitor.rows_out(entry), rows));
+      monitor.close_frame(entry);
+      clear_errors(LINE_COUNT, 32'h7, {" after the frame ", what});
+    endtask
+
+    // Commit and run frame f, take both resets through the sequence, and run f again at the first-load bound. The
+    // working registers must read their reset values and the frame must run on the committed configuration. If it
+    // does not, one more frame shows whether the core then runs on the reset values.
+    task held_keep_pass(int f, int reset_like, held_order_t order);
+      int lp = line_period_of(f, 0);
+      int entry;
+      int sof;
+      bit kept;
+      bit on_reset;
+      logic [31:0] error_bits;
+      realtime released;
+
+      play('{f});
+      $display("run %s: committed and loaded %s", test_name, config_text(f));
+      case (order)
+        CORE_THEN_APB: reset_core_then_apb(released);
+        APB_THEN_CORE: reset_apb_then_core(released);
+        default:       pulse_apb_in_core(released);
+      endcase
+
+      // check the APB side after the later release
+      do @(negedge pclk); while (!apb_pready);
+      expect_reset_values();
+      expect_status_within(UPDATE_PENDING, UPDATE_PENDING, 20, "request raised after the core reset");
+
+      // run the committed frame
+      wait_first_load_bound(released, sof);
+      entry = expect_good(f, lp);
+      $display("stream: frame %s at cycle %0d, after both resets", frames[f].name, sof);
+      send_frame(f, lp, sof, entry);
+      wait_until_done(entry);
+      kept = monitor.done(entry) && monitor.entries[entry].mismatches == 0;
+      if (!monitor.done(entry)) monitor.close_frame(entry);
+      wait_idle("after the frame on the held bus");
+      apb_read(ADDR_ERROR, error_bits);
+      check(kept && error_bits == 0, $sformatf(
+            "frame %s after both resets: %0d of %0d output lines, %0d mismatching beats, ERROR %08h", frames[f].name,
+            monitor.rows_out(entry), frames[f].height, monitor.entries[entry].mismatches, error_bits));
+      if (!kept) begin
+        apb_write(ADDR_ERROR, 32'h7);
+        reset_config_frame(reset_like, slot_after(40), "on the configuration that the core loaded", on_reset);
+        $display("run %s: the core %s", test_name, on_reset ? "runs on the reset values, so the held bus was reset" :
+                 "runs on neither the committed nor the reset values");
+      end
+      apb_expect(ADDR_ERROR, 0, '1, " at the end of the pass");
+    endtask
+
+    task run_held_keep(held_order_t order);
+      int steep;
+      int wide;
+      int kept;
+      int kept_bypass;
+      string name;
+      string order_text;
+      string step_text;
+      case (order)
+        CORE_THEN_APB: begin
+          name = "held_keep_after_core";
+          order_text = "presetn asserted a few ns after rst_n is released";
+          step_text = "presetn asserted just after rst_n released";
+        end
+        APB_THEN_CORE: begin
+          name = "held_keep_before_core";
+          order_text = "rst_n asserted a few ns after presetn is released";
+          step_text = "rst_n asserted just after presetn released";
+        end
+        default: begin
+          name = "held_keep_short_overlap";
+          order_text = "a presetn pulse inside rst_n that no rising pclk edge sees";
+          step_text = "presetn pulsed between rising pclk edges inside rst_n";
+        end
+      endcase
+      start_run(name, 60000);
+      $display("run %s: %s must keep the held bus, pclk running", test_name, order_text);
+      steep = load_case("steep");
+      wide = load_case("wide");
+      if (steep < 0 || wide < 0) return;
+
+      // steep.1 differs from the reset values in WIDTH, HEIGHT and all six slope limits, each of which alone
+      // changes its output. Its bypass variant adds CTRL.BYPASS.
+      kept = steep + 1;
+      kept_bypass = bypass_variant(kept);
+      prime_core();
+
+      held_keep_pass(kept, wide, order);
+      step_done({step_text, ", held bus kept with the slope limits"});
+      held_keep_pass(kept_bypass, wide, order);
+      step_done({step_text, ", held bus kept with BYPASS"});
+    endtask
+
+    task run_held_reset_overlap();
+      int steep;
+      int wide;
+      int sof;
+      bit on_reset;
+      frame_t committed;
+      realtime asserted;
+      realtime overlap;
+      realtime released;
+      start_run("held_reset_overlap", 40000);
+      $display("run held_reset_overlap: %s", {"both resets asserted together for three pclk periods must reset ",
+                                                  "all of the held bus, pclk running"});
+      steep = load_case("steep");
+      wide = load_case("wide");
+      if (steep < 0 || wide < 0) return;
+      prime_core();
+
+      // commit values that differ from the reset values in every field, each of which alone changes wide.0
+      committed = frames[steep + 1];
+      committed.name = "committed";
+      committed.ctrl = 32'h1;
+      committed.height = 8;
+      committed.height_word = 32'd8;
+      frames.push_back(committed);
+      write_config(frames.size() - 1);
+      commit_config();
+      $display("run held_reset_overlap: committed %s", config_text(frames.size() - 1));
+
+      // assert presetn inside rst_n for exactly three pclk periods
+      @(posedge clk);
+      #1ns;
+      rst_n = 0;
+      @(negedge rst_n_pin);
+      repeat (2) @(posedge pclk);
+      #3ns;
+      presetn = 0;
+      @(negedge presetn_pin);
+      asserted = $realtime;
+      #(3 * PCLK_PERIOD - 5ns);
+      presetn = 1;
+      @(posedge presetn_pin);
+      overlap = $realtime - asserted;
+      $display("run held_reset_overlap: both resets asserted together for %.2f ns, pclk running", overlap / 1ns);
+      check(overlap > 3 * PCLK_PERIOD - 0.1ns && overlap < 3 * PCLK_PERIOD + 0.1ns,
+            "the resets did not overlap for three pclk periods");
+      repeat (2) @(posedge pclk);
+      @(posedge clk);
+      #1ns;
+      rst_n = 1;
+      @(posedge rst_n_pin);
+      released = $realtime;
+
+      // expect the reset values in the working registers and the held bus
+      do @(negedge pclk); while (!apb_pready);
+      expect_reset_values();
+      wait_first_load_bound(released, sof);
+      reset_config_frame(wide, sof, "after the overlap", on_reset);
+      apb_expect(ADDR_FRAME_COUNT, 1, '1, " after the frame on the reset configuration");
+      step_done("resets overlapping for three pclk periods, every held field back to its reset value");
+    endtask
+
     // Run the tests of a comma-separated list one after the other, to stay within the bench's count of runs
     task run_list(string names);
       int start = 0;
@@ -1929,6 +2213,7 @@
     endtask
 
     task run(string name);
+      int errors_before = errors + monitor.errors;
       stream_idle();
       case (name)
         "workload":     run_workload();
@@ -1944,9 +2229,15 @@
         "apb_reset_pending": run_apb_reset_pending();
         "steep_slope":       run_steep_slope();
         "error_fill":        run_error_fill();
+        "held_keep_after_core":    run_held_keep(CORE_THEN_APB);
+        "held_keep_before_core":   run_held_keep(APB_THEN_CORE);
+        "held_keep_short_overlap": run_held_keep(APB_PULSE_IN_CORE);
+        "held_reset_overlap":      run_held_reset_overlap();
         default:        fail($sformatf("unknown test '%s'", name));
       endcase
       wait_cycles(20);
+      if (errors + monitor.errors == errors_before) $display("run %s: pass", name);
+      else $display("run %s: FAIL, %0d errors", name, errors + monitor.errors - errors_before);
     endtask
 
   endclass

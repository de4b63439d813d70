--- a/design.json
+++ b/design.json
@@ -63,7 +63,8 @@
       "tb/acq_engine_tb.sv",
       "tb/acq_sample_source.sv",
       "tb/acq_result_sink.sv",
-      "tb/acq_ahb_checker.sv"
+      "tb/acq_ahb_checker.sv",
+      "tb/acq_irq_monitor.sv"
     ],
     "inc": [],
     "data": [
@@ -78,7 +79,12 @@
       "+test=reset_core",
       "+test=reset_sample",
       "+test=reset_ahb",
-      "+test=ahb_protocol"
+      "+test=ahb_protocol",
+      "+test=captured_irq",
+      "+test=captured_abort_reset",
+      "+test=captured_same_cycle",
+      "+test=captured_sample_race",
+      "+test=captured_clock_stop"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/acq_engine_tb.sv
+++ b/tb/acq_engine_tb.sv
@@ -16,6 +16,7 @@
   logic [2:0]  ahb_hsize = 3'd2;
   logic [2:0]  ahb_hburst = '0;
   logic [31:0] ahb_hwdata = '0;
+  logic        clk_sample_held = 0;
 endinterface
 
 module acq_engine_tb;
@@ -50,6 +51,7 @@
   localparam int DONE          = 4;
   localparam int ERROR         = 5;
   localparam int CAPTURE_VALID = 6;
+  localparam int CAPTURED      = 7;
 
   localparam int CAUSE_RANGE   = 1;
   localparam int CAUSE_BUSY    = 2;
@@ -97,6 +99,8 @@
     end
   end
 
+  // A hold takes effect after a whole low phase and the restart begins with
+  // a whole high phase, so clk_sample stops and starts without a short pulse.
   initial begin
     #17.31;
     forever begin
@@ -104,6 +108,7 @@
       #(SAMPLE_PERIOD / 2.0);
       clk_sample = 0;
       #(SAMPLE_PERIOD / 2.0);
+      if (pins.clk_sample_held) wait (!pins.clk_sample_held);
     end
   end
 
@@ -119,6 +124,10 @@
 
   always @(posedge clk_core) core_cycle <= core_cycle + 1;
 
+  longint sample_edges = 0;
+
+  always @(posedge clk_sample) sample_edges <= sample_edges + 1;
+
   // AHB master outputs
   wire         ahb_hsel = pins.ahb_hsel;
   wire  [11:0] ahb_haddr = pins.ahb_haddr;
@@ -204,6 +213,21 @@
     .irq           (irq)
   );
 
+  acq_irq_monitor irq_watch (
+    .clk_ahb    (clk_ahb),
+    .rst_ahb_n  (rst_ahb_n),
+    .rst_core_n (rst_core_n),
+    .ahb_hsel   (ahb_hsel),
+    .ahb_haddr  (ahb_haddr),
+    .ahb_htrans (ahb_htrans),
+    .ahb_hwrite (ahb_hwrite),
+    .ahb_hready (ahb_hready),
+    .ahb_hwdata (ahb_hwdata),
+    .ahb_hrdata (ahb_hrdata),
+    .ahb_hresp  (ahb_hresp),
+    .irq        (irq)
+  );
+
   // Bus fabric with a second slave. A transfer with hsel low goes to that
   // slave, which inserts other_waits wait states, so the acq_engine slave
   // sees hready low while its own address phase is on the bus.
@@ -285,8 +309,50 @@
   logic [31:0] file_code   [0:CODE_WORDS-1];
   logic [31:0] file_lines  [0:31];
 
+  // checkpoints of the flag model, tests/cases/captured
+  logic [31:0] flag_expect [0:31];
+  string       flag_case = "";
+  int          flag_count = 0;
+  int          flag_index = 0;
+
   localparam logic [31:0] NO_LINE = 32'hFFFF_FFFF;
 
+  // Trials of captured_same_cycle, in the order of same_cycle.hex. A trial
+  // starts its capture at a phase of clk_ahb and writes a set number of
+  // clk_ahb cycles after the first sample. Phase 5 ns and phase 15 ns put the
+  // write an odd and an even number of clk_core cycles from the capture's
+  // end. We found the counts once with the completion cycle in view. The
+  // STATUS writes land one cycle before, in and one cycle after it, and the
+  // ABORTs, which act one cycle later than a STATUS write of the same timing,
+  // in it and one cycle after it. A change of the bridge or the synchronisers
+  // moves these landings, so the counts must then be found again. The last
+  // trial repeats ABORT in the completion cycle with CAPTURED left set by the
+  // trial before it. Each trial prints its landing_offset, the intended
+  // clk_core cycle from the completion cycle, for tests/eco/landing.
+  localparam real AHB_FIRST_EDGE = 8.9;
+  localparam real PHASE_STEP = 1.09;
+  localparam int LANDINGS = 6;
+
+  string       landing_name   [0:LANDINGS-1] = '{"STATUS bit 7 written before", "STATUS bit 7 written same",
+                                                 "STATUS bit 7 written after", "ABORT same", "ABORT after",
+                                                 "ABORT same, CAPTURED set"};
+  bit          landing_abort  [0:LANDINGS-1] = '{0, 0, 0, 1, 1, 1};
+  int          landing_offset [0:LANDINGS-1] = '{-1, 0, 1, 0, 1, 0};
+  real         landing_phase  [0:LANDINGS-1] = '{5.0, 15.0, 5.0, 5.0, 15.0, 5.0};
+  int          landing_cycles [0:LANDINGS-1] = '{25006, 25007, 25007, 25006, 25007, 25006};
+  logic [31:0] landing_clear  [0:LANDINGS-1] = '{32'hB0, 32'hB0, 32'hB0, 32'hB0, 32'h30, 32'hB0};
+
+  // Points of captured_sample_race, in the order of sample_race.hex. Each
+  // asserts rst_sample_n race_delay ns after the race_edge-th rising edge of
+  // clk_sample that follows the falling edge presenting the last sample. We
+  // found once by simulation that a capture of seg1 completes on edge 5, so
+  // four points fall in the next 10 ns, where the core may or may not have
+  // seen the completion, and the others lie up to two edges either side.
+  localparam int RACE_POINTS = 10;
+
+  int          race_edge  [0:RACE_POINTS-1] = '{3, 4, 4, 5, 5, 5, 5, 5, 6, 7};
+  real         race_delay [0:RACE_POINTS-1] = '{0.5, 0.5, 30.5, 0.5, 3.5, 6.5, 9.5, 30.5, 0.5, 0.5};
+
   // Every task and function lives in this class. Class methods are compiled
   // once each, where module tasks would be copied into every caller.
   class bench;
@@ -1303,7 +1369,7 @@
 
       // read-back of every RW register
       rw_address = '{ADDR_IRQ_ENABLE, ADDR_NCO_WORD, ADDR_CAPTURE, ADDR_SEARCH, ADDR_DETECT, ADDR_TAG};
-      rw_mask = '{32'h0000_0003, 32'hFFFF_FFFF, 32'h0000_1F07, 32'h01FF_7FFF, 32'h0FFF_0FFF, 32'h0000_003F};
+      rw_mask = '{32'h0000_0007, 32'hFFFF_FFFF, 32'h0000_1F07, 32'h01FF_7FFF, 32'h0FFF_0FFF, 32'h0000_003F};
       patterns = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
       rw_reset = '{32'h0, 32'h0, 32'h0000_1400, 32'h0, 32'h0102_0100, 32'h0};
       rw_reset[3] = search_reset_value();
@@ -1313,7 +1379,7 @@
           reg_expect(rw_address[k], patterns[p] & rw_mask[k], "read-back: ");
           reg_expect(rw_address[k], patterns[p] & rw_mask[k], "second read-back: ");
         end
-      if (irq) fail("irq high with IRQ_ENABLE set but neither DONE nor ERROR");
+      if (irq) fail("irq high with IRQ_ENABLE set but no flag set");
       for (int k = 0; k < 6; k++) reg_write(rw_address[k], rw_reset[k]);
 
       // RO registers ignore writes
@@ -1565,6 +1631,369 @@
       expect_error_cause(CAUSE_RANGE, {"START with ", what});
     endtask
 
+    // flag checkpoints
+    static task automatic load_flag_case(input string name);
+      string path;
+      path = {"tests/cases/captured/", name, ".hex"};
+      need_file(path);
+      read_lines(path);
+      flag_count = 0;
+      while (flag_count < 32 && file_lines[flag_count] !== NO_LINE) begin
+        flag_expect[flag_count] = file_lines[flag_count];
+        flag_count++;
+      end
+      if (flag_count == 0) fail({path, " has no checkpoints"});
+      flag_case = name;
+      flag_index = 0;
+    endtask
+
+    // Let irq settle through its synchroniser, then compare irq, STATUS and
+    // IRQ_ENABLE with the next line. STATUS stays in status for the caller.
+    static task automatic flag_checkpoint(input string what);
+      logic [31:0] expected;
+      logic [31:0] enable;
+      bit irq_before;
+
+      if (flag_index >= flag_count)
+        fail($sformatf("%s: checkpoint %0d, but %s.hex has %0d", what, flag_index, flag_case, flag_count));
+      expected = flag_expect[flag_index];
+      repeat (8) @(posedge clk_ahb);
+      irq_before = irq;
+      status_read();
+      reg_read(ADDR_IRQ_ENABLE, enable);
+      if ((status & 32'hB0) != (expected & 32'hB0) || enable != ((expected >> 8) & 32'h7)
+          || irq_before != expected[12] || irq != expected[12])
+        fail($sformatf("%s: STATUS 0x%08h, IRQ_ENABLE 0x%0h, irq %0d then %0d; the model has flags 0x%02h, IRQ_ENABLE 0x%0h, irq %0d",
+                       what, status, enable, irq_before, irq, expected & 32'hB0, (expected >> 8) & 32'h7, expected[12]));
+      flag_index++;
+    endtask
+
+    // The case holds both outcomes of a race, the completed one first.
+    static task automatic flag_checkpoint_outcome(input string what, input bit lost);
+      flag_index += lost;
+      flag_checkpoint(what);
+      flag_index += !lost;
+    endtask
+
+    static task automatic flag_case_done();
+      if (flag_index != flag_count)
+        fail($sformatf("%0d of the %0d checkpoints of %s.hex were reached", flag_index, flag_count, flag_case));
+      note($sformatf("%0d checkpoints match %s.hex", flag_count, flag_case));
+    endtask
+
+    static task automatic wait_search(input int slot, input string what);
+      wait_status(32'h1 << SEARCHING, 32'h1 << SEARCHING, slot_pass_us(slot, 1), 0.0, {what, ": no search after the capture"});
+    endtask
+
+    static task automatic expect_state(input logic [31:0] mask, input logic [31:0] value, input string what);
+      if ((status & mask) != value)
+        fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h under mask 0x%08h", what, status, value, mask));
+    endtask
+
+    // A capture completion raises CAPTURED and irq while the search goes on,
+    // in two passes in a row.
+    static task automatic test_captured_irq();
+      load_lanes();
+      load_case(0, "seg1");
+      check_lanes();
+      load_flag_case("irq_two_passes");
+      sink.set_mode(READY_ALWAYS);
+      load_code(0, 0);
+      apply_regs(0);
+
+      reg_write(ADDR_IRQ_ENABLE, 32'h2);
+      flag_checkpoint("before the first START");
+
+      sink.clear();
+      start_capture(0, -1);
+      wait_search(0, "first pass");
+      flag_checkpoint("first search running");
+      expect_state(32'h47, 32'h45, "first search running");
+      finish_pass(0, 1, "first pass", 0);
+      flag_checkpoint("first pass done");
+
+      reg_write(ADDR_IRQ_ENABLE, 32'h6);
+      flag_checkpoint("IRQ_ENABLE[2] set after CAPTURED");
+      reg_write(ADDR_STATUS, 32'h30);
+      flag_checkpoint("STATUS bits 4 and 5 written");
+      reg_write(ADDR_STATUS, 32'h80);
+      flag_checkpoint("STATUS bit 7 written");
+
+      sink.clear();
+      start_capture(0, -1);
+      wait_search(0, "second pass");
+      flag_checkpoint("second search running");
+      expect_state(32'h47, 32'h45, "second search running");
+      finish_pass(0, 1, "second pass", 0);
+      flag_checkpoint("second pass done");
+      reg_write(ADDR_STATUS, 32'h90);
+      flag_checkpoint("DONE and CAPTURED written");
+      flag_case_done();
+    endtask
+
+    // A capture cut by ABORT or rst_sample_n ends the pass with its cause and
+    // without CAPTURE_VALID, and changes no other STATUS bit but ERROR.
+    static task automatic cut_capture(input bit sample_reset, input string what);
+      logic [31:0] cause;
+      cause = sample_reset ? CAUSE_SAMPLE : CAUSE_ABORT;
+      start_capture(0, -1);
+      #200_000;
+      flag_checkpoint({what, ", capture running"});
+      expect_state(32'h47, 32'h03, {what, ", capture running"});
+
+      if (sample_reset) sample_reset_pulse();
+      else reg_write(ADDR_CTRL, CTRL_ABORT);
+      wait_status(32'h1, 32'h0, 50.0, 0.0, {what, ": pass still busy"});
+      source.stop();
+      flag_checkpoint(what);
+      expect_state(32'h77F, (cause << 8) | (32'h1 << ERROR), what);
+
+      reg_write(ADDR_STATUS, 32'h20);
+      flag_checkpoint({"ERROR written after ", what});
+    endtask
+
+    // Captures cut by ABORT and rst_sample_n with CAPTURED clear and set,
+    // SEARCH alone, a START over a set flag, and rst_core_n
+    static task automatic test_captured_abort_reset();
+      load_lanes();
+      load_case(0, "seg1");
+      check_lanes();
+      load_flag_case("abort_and_resets");
+      sink.set_mode(READY_ALWAYS);
+      load_code(0, 0);
+      apply_regs(0);
+      reg_write(ADDR_IRQ_ENABLE, 32'h4);
+
+      // cuts with CAPTURED clear
+      sink.clear();
+      cut_capture(0, "ABORT during the capture");
+      cut_capture(1, "rst_sample_n during the capture");
+      if (sink.count != 0) fail("a result word came out of a cut capture");
+
+      // SEARCH over the stored capture, with CAPTURED cleared before it
+      sink.clear();
+      start_capture(0, -1);
+      finish_pass(0, 1, "START pass", 0);
+      flag_checkpoint("START pass done");
+      reg_write(ADDR_STATUS, 32'h90);
+      flag_checkpoint("DONE and CAPTURED written");
+      sink.clear();
+      reg_write(ADDR_CTRL, CTRL_SEARCH);
+      flag_checkpoint("SEARCH running");
+      expect_state(32'h47, 32'h45, "SEARCH running");
+      finish_pass(0, 0, "SEARCH pass", 0);
+      flag_checkpoint("SEARCH pass done");
+      reg_write(ADDR_STATUS, 32'h10);
+
+      // START leaves CAPTURED set and clears CAPTURE_VALID, and cuts keep it
+      sink.clear();
+      start_capture(0, -1);
+      finish_pass(0, 1, "second START pass", 0);
+      flag_checkpoint("second START pass done");
+      reg_write(ADDR_STATUS, 32'h10);
+      flag_checkpoint("DONE written");
+      sink.clear();
+      cut_capture(0, "ABORT during a capture, CAPTURED set");
+      cut_capture(1, "rst_sample_n during a capture, CAPTURED set");
+      if (sink.count != 0) fail("a result word came out of a cut capture");
+
+      start_capture(0, -1);
+      #100_000;
+      core_reset("rst_core_n with CAPTURED set");
+      flag_checkpoint("after rst_core_n");
+      flag_case_done();
+    endtask
+
+    // Start a capture whose first sample goes out at a set phase of clk_ahb,
+    // so that trials with the same phase repeat each other's timing to within
+    // one sample clock step (1.09 ns) and land their writes in the same
+    // clk_core cycle of the capture's end.
+    static task automatic phase_locked_capture(input int slot, input real phase_ns);
+      real next_phase;
+      source.load({"tests/cases/", slot_name[slot], "/samples.hex"});
+      reg_write(ADDR_CTRL, CTRL_START);
+      repeat (16) @(posedge clk_sample);
+      forever begin
+        @(negedge clk_sample);
+        next_phase = $realtime + SAMPLE_PERIOD - AHB_FIRST_EDGE;
+        next_phase = next_phase - AHB_PERIOD * $floor(next_phase / AHB_PERIOD);
+        if (next_phase >= phase_ns && next_phase < phase_ns + PHASE_STEP) break;
+      end
+      #1;
+      source.play(slot_sample_count(slot), -1);
+    endtask
+
+    // A STATUS write or an ABORT placed by clk_ahb cycles from the first
+    // sample of a phase-locked capture
+    static task automatic landing_trial(input int trial, input int shift);
+      string what;
+      string write_name;
+      logic [11:0] address;
+      logic [31:0] data;
+
+      what = landing_name[trial];
+      write_name = landing_abort[trial] ? "ABORT" : "STATUS bit 7";
+      address = landing_abort[trial] ? ADDR_CTRL : ADDR_STATUS;
+      data = landing_abort[trial] ? CTRL_ABORT : 32'h80;
+      note($sformatf("landing trial %0d, %s: %s at cycle offset %0d", trial, what, write_name, landing_offset[trial]));
+      if (shift != 0) note($sformatf("landing trial %0d: clk_ahb count shifted by %0d", trial, shift));
+      sink.clear();
+      phase_locked_capture(0, landing_phase[trial]);
+      repeat (landing_cycles[trial] + shift) @(posedge clk_ahb);
+      #1;
+      op_clear();
+      op_write_word(address, data);
+      ahb_run(1);
+      if (op_error[0]) fail({what, ": write got ERROR"});
+
+      if (landing_abort[trial]) begin
+        wait_status(32'h1, 32'h0, 50.0, 0.0, {what, ": pass still busy after ABORT"});
+        flag_checkpoint(what);
+        if (cause_of(status) != CAUSE_ABORT || status[CAPTURE_VALID] != (landing_offset[trial] > 0))
+          fail($sformatf("%s: STATUS 0x%08h, expected cause 5 and CAPTURE_VALID %0d", what, status, landing_offset[trial] > 0));
+        #2000;
+        if (sink.count != 0) fail({what, ": a result word came out of an aborted pass"});
+      end else begin
+        finish_pass(0, 1, what, 0);
+        flag_checkpoint(what);
+      end
+      reg_write(ADDR_STATUS, landing_clear[trial]);
+      flag_checkpoint({"flags written after ", what});
+    endtask
+
+    // STATUS bit 7 written, and ABORT, around the capture's completion cycle.
+    // +landing_shift moves the write of trial +landing_shift_trial by that
+    // many clk_ahb cycles, for the landing check's planted case.
+    static task automatic test_captured_same_cycle();
+      int shift_trial = 0;
+      int shift = 0;
+      void'($value$plusargs("landing_shift_trial=%d", shift_trial));
+      void'($value$plusargs("landing_shift=%d", shift));
+      load_lanes();
+      load_case(0, "seg1");
+      check_lanes();
+      load_flag_case("same_cycle");
+      sink.set_mode(READY_ALWAYS);
+      load_code(0, 0);
+      apply_regs(0);
+      reg_write(ADDR_IRQ_ENABLE, 32'h4);
+      for (int trial = 0; trial < LANDINGS; trial++) landing_trial(trial, trial == shift_trial ? shift : 0);
+      flag_case_done();
+    endtask
+
+    // rst_sample_n swept over the end of a capture. Every pass must either
+    // complete, with CAPTURE_VALID, CAPTURED and the search's results, or end
+    // with cause 4 and neither flag, and the sweep must meet both.
+    static task automatic test_captured_sample_race();
+      int completed = 0;
+      int lost = 0;
+      string what;
+      string outcomes = "";
+
+      load_lanes();
+      load_case(0, "seg1");
+      check_lanes();
+      load_flag_case("sample_race");
+      sink.set_mode(READY_ALWAYS);
+      load_code(0, 0);
+      apply_regs(0);
+      reg_write(ADDR_IRQ_ENABLE, 32'h4);
+      flag_checkpoint("before the sweep");
+
+      for (int point = 0; point < RACE_POINTS; point++) begin
+        bit cut;
+        what = $sformatf("rst_sample_n %0.1f ns after sample edge %0d", race_delay[point], race_edge[point]);
+        sink.clear();
+        reg_write(ADDR_STATUS, 32'hB0);
+        start_capture(0, -1);
+        source.wait_sample(slot_last_sample(0));
+        repeat (race_edge[point]) @(posedge clk_sample);
+        #(race_delay[point]);
+        drive.rst_sample_n = 0;
+        repeat (4) @(posedge clk_sample);
+        #11.3;
+        drive.rst_sample_n = 1;
+        source.stop();
+
+        wait_status(32'h1, 32'h0, slot_pass_us(0, 1), 0.0, {what, ": pass did not end"});
+        cut = status[ERROR];
+        if (cut) begin
+          if (cause_of(status) != CAUSE_SAMPLE || status[CAPTURE_VALID] || status[CAPTURED] || status[DONE])
+            fail($sformatf("%s: STATUS 0x%08h is neither outcome, expected cause 4 without CAPTURE_VALID, CAPTURED and DONE",
+                           what, status));
+          #2000;
+          if (sink.count != 0) fail({what, ": a result word came out of a capture lost to rst_sample_n"});
+          lost++;
+        end else begin
+          finish_pass(0, 1, what, 0);
+          if (!status[CAPTURED])
+            fail($sformatf("%s: STATUS 0x%08h, the capture completed without CAPTURED", what, status));
+          completed++;
+        end
+        flag_checkpoint_outcome(what, cut);
+        if (cut) begin
+          outcomes = {outcomes, "L"};
+          note({what, ": cause 4, capture lost"});
+        end else begin
+          outcomes = {outcomes, "C"};
+          note({what, ": capture completed"});
+        end
+      end
+
+      note($sformatf("outcomes %s, %0d completed and %0d lost", outcomes, completed, lost));
+      if (completed == 0 || lost == 0)
+        fail($sformatf("the sweep gave one outcome only (%s), so it does not straddle the capture's completion", outcomes));
+      flag_case_done();
+    endtask
+
+    // clk_sample held low once software has seen CAPTURED, as a power manager
+    // would, then started again for a second pass
+    static task automatic test_captured_clock_stop();
+      longint edges;
+
+      load_lanes();
+      load_case(0, "seg1");
+      check_lanes();
+      load_flag_case("clock_stop");
+      sink.set_mode(READY_ALWAYS);
+      load_code(0, 0);
+      apply_regs(0);
+      reg_write(ADDR_IRQ_ENABLE, 32'h4);
+      flag_checkpoint("before the first START");
+
+      sink.clear();
+      start_capture(0, -1);
+      wait_status(32'h1 << CAPTURED, 32'h1 << CAPTURED, slot_pass_us(0, 1), 0.0, "no CAPTURED in the first pass");
+      drive.clk_sample_held = 1;
+      source.stop();
+      #(SAMPLE_PERIOD);
+      edges = sample_edges;
+      note("clk_sample held low after CAPTURED");
+      flag_checkpoint("clk_sample held");
+      expect_state(32'h47, 32'h45, "clk_sample held");
+
+      finish_pass(0, 1, "pass with clk_sample held", 0);
+      flag_checkpoint("first pass done");
+      if (sample_edges != edges || clk_sample)
+        fail($sformatf("clk_sample had %0d rising edges while it was held", sample_edges - edges));
+      reg_write(ADDR_STATUS, 32'h90);
+      flag_checkpoint("DONE and CAPTURED written");
+
+      drive.clk_sample_held = 0;
+      repeat (4) @(posedge clk_sample);
+      note("clk_sample running again");
+      sink.clear();
+      start_capture(0, -1);
+      wait_status(32'h1 << CAPTURED, 32'h1 << CAPTURED, slot_pass_us(0, 1), 0.0, "no CAPTURED in the second pass");
+      flag_checkpoint("second search running");
+      expect_state(32'h47, 32'h45, "second search running");
+      finish_pass(0, 1, "second pass", 0);
+      flag_checkpoint("second pass done");
+      reg_write(ADDR_STATUS, 32'h90);
+      flag_checkpoint("DONE and CAPTURED written after the second pass");
+      flag_case_done();
+    endtask
+
   endclass
 
   // main
@@ -1585,12 +2014,18 @@
       "reset_sample":         watchdog_us = 2500.0;
       "reset_ahb":            watchdog_us = 1500.0;
       "ahb_protocol":         watchdog_us = 1500.0;
+      "captured_irq":         watchdog_us = 1700.0;
+      "captured_abort_reset": watchdog_us = 3100.0;
+      "captured_same_cycle":  watchdog_us = 4800.0;
+      "captured_sample_race": watchdog_us = 7800.0;
+      "captured_clock_stop":  watchdog_us = 1700.0;
       default:                watchdog_us = 100.0;
     endcase
 
     bench::drive = pins;
     bench::power_on_reset();
     bench::note("out of reset");
+    irq_watch.enabled = test_name.len() > 9 && test_name.substr(0, 8) == "captured_";
 
     case (test_name)
       "workload":             bench::test_workload();
@@ -1600,11 +2035,17 @@
       "reset_sample":         bench::test_reset_sample();
       "reset_ahb":            bench::test_reset_ahb();
       "ahb_protocol":         bench::test_ahb_protocol();
+      "captured_irq":         bench::test_captured_irq();
+      "captured_abort_reset": bench::test_captured_abort_reset();
+      "captured_same_cycle":  bench::test_captured_same_cycle();
+      "captured_sample_race": bench::test_captured_sample_race();
+      "captured_clock_stop":  bench::test_captured_clock_stop();
       default:                bench::fail({"unknown test ", test_name});
     endcase
 
     #2000;
     $display("%s: %0d AHB cycles checked", test_name, ahb_rules.cycles_checked);
+    if (irq_watch.enabled) $display("%s: irq watched for %0d clk_ahb cycles", test_name, irq_watch.cycles_checked);
     $display("BENCH PASS");
     $finish;
   end
--- /dev/null
+++ b/tb/acq_irq_monitor.sv
@@ -0,0 +1,154 @@
+// irq against the flags and enables that the bus has shown, checked every clk_ahb cycle
+`timescale 1ns/1ps
+
+module acq_irq_monitor (
+  input logic        clk_ahb,
+  input logic        rst_ahb_n,
+  input logic        rst_core_n,
+  input logic        ahb_hsel,
+  input logic [11:0] ahb_haddr,
+  input logic [1:0]  ahb_htrans,
+  input logic        ahb_hwrite,
+  input logic        ahb_hready,
+  input logic [31:0] ahb_hwdata,
+  input logic [31:0] ahb_hrdata,
+  input logic        ahb_hresp,
+  input logic        irq
+);
+
+  localparam logic [9:0] WORD_STATUS     = 10'h003;
+  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h004;
+
+  // irq may trail the end of the transfer that moves it by its synchroniser's latency, about three clk_ahb cycles
+  localparam int SETTLE = 3;
+
+  bit          enabled = 0;
+  longint      cycles_checked = 0;
+
+  // transfer in its data phase
+  bit          data_phase = 0;
+  bit          data_write = 0;
+  logic [9:0]  data_word = '0;
+  bit          data_cut = 0;
+  bit          data_clean = 0;
+
+  // DONE, ERROR and CAPTURED in the bit order of IRQ_ENABLE
+  logic [2:0]  flags_seen = '0;
+  logic [2:0]  enable = '0;
+  bit          enable_known = 1;
+
+  int          since_clear = 0;
+  int          since_raise = 0;
+  int          low_due = -1;
+  bit          low_seen = 0;
+  bit          irq_before = 0;
+  realtime     edge_time = 0;
+
+  function automatic string flag_names(input logic [2:0] flags);
+    string names;
+    names = "";
+    if (flags[0]) names = {names, " DONE"};
+    if (flags[1]) names = {names, " ERROR"};
+    if (flags[2]) names = {names, " CAPTURED"};
+    return names == "" ? " none" : names;
+  endfunction
+
+  function automatic void fail(input string what);
+    $display("BENCH FAIL irq %s at %0.3f us (IRQ_ENABLE %s, flags read set:%s)", what, $realtime / 1000.0,
+             enable_known ? $sformatf("0x%0h", enable) : "unknown", flag_names(flags_seen));
+    $finish;
+  endfunction
+
+  function automatic logic [2:0] flags_of(input logic [31:0] status);
+    return {status[7], status[5], status[4]};
+  endfunction
+
+  // irq comes from a flop on clk_ahb, so it moves on a rising edge or with rst_ahb_n
+  always @(posedge clk_ahb) edge_time = $realtime;
+
+  always @(irq) begin
+    if (enabled && rst_ahb_n && $realtime != edge_time)
+      fail($sformatf("changed to %b between clk_ahb edges", irq));
+  end
+
+  // Sample on the falling edge, as the AHB checker does.
+  always @(negedge clk_ahb) begin
+    logic [2:0] shown;
+
+    // resets and writes that may lower irq
+    if (!rst_core_n) begin
+      flags_seen = '0;
+      enable = '0;
+      enable_known = 1;
+      since_clear = 0;
+      if (data_phase) data_cut = 1;
+    end
+    if (!rst_ahb_n) begin
+      if (data_phase && data_write && data_word == WORD_IRQ_ENABLE) enable_known = 0;
+      if (data_phase && data_write && data_word == WORD_STATUS) flags_seen &= ~flags_of(ahb_hwdata);
+      data_phase = 0;
+      low_due = -1;
+    end else if (data_phase && data_write) begin
+      if (data_word == WORD_IRQ_ENABLE || (data_word == WORD_STATUS && flags_of(ahb_hwdata) != 0)) since_clear = 0;
+      if (data_word == WORD_STATUS) flags_seen &= ~flags_of(ahb_hwdata);
+    end
+
+    // end of a data phase
+    if (rst_ahb_n && data_phase) begin
+      if (!irq) low_seen = 1;
+      if (ahb_hready) begin
+        if (!ahb_hresp && !data_cut && data_word == WORD_IRQ_ENABLE) begin
+          enable = data_write ? ahb_hwdata[2:0] : ahb_hrdata[2:0];
+          enable_known = 1;
+          since_raise = 0;
+        end
+        if (!ahb_hresp && !data_cut && data_word == WORD_STATUS && !data_write) begin
+          shown = flags_of(ahb_hrdata);
+          if (enabled && (flags_seen & ~shown) != 0)
+            fail($sformatf("monitor: flags%s read clear after they were read set, with no write of 1 or rst_core_n",
+                           flag_names(flags_seen & ~shown)));
+          if ((shown & ~flags_seen & enable) != 0) since_raise = 0;
+          flags_seen = shown;
+          if (enabled && enable_known && (shown & enable) == 0 && data_clean && since_clear > SETTLE && !low_seen)
+            low_due = SETTLE;
+        end
+        data_phase = 0;
+      end
+    end
+
+    // address phase taken by the next rising edge
+    if (rst_ahb_n && ahb_hready && ahb_hsel && ahb_htrans[1]) begin
+      data_phase = 1;
+      data_write = ahb_hwrite;
+      data_word = ahb_haddr[11:2];
+      data_cut = !rst_core_n;
+      data_clean = since_clear > SETTLE;
+      low_seen = 0;
+    end
+
+    if (enabled && rst_ahb_n) begin
+      cycles_checked++;
+      if (irq_before && !irq && since_clear > SETTLE)
+        fail("fell with no write that clears a flag or an enable, and no reset");
+      if (!irq && since_clear >= SETTLE && since_raise >= SETTLE && enable_known && (flags_seen & enable) != 0)
+        fail("low with an enabled flag read set");
+      if (irq && since_clear > SETTLE && enable_known && enable == 0)
+        fail("high with IRQ_ENABLE 0");
+      if (low_due >= 0) begin
+        if (!irq) low_due = -1;
+        else if (low_due == 0) fail("high through a STATUS read with no enabled flag set and the cycles after it");
+        else low_due--;
+      end
+    end
+
+    irq_before = irq;
+    if (!rst_ahb_n) begin
+      since_clear = 0;
+      since_raise = 0;
+    end else begin
+      if (since_clear <= SETTLE) since_clear++;
+      if (since_raise <= SETTLE) since_raise++;
+    end
+  end
+
+endmodule

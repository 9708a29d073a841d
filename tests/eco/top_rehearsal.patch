diff --git a/model/README.rst b/model/README.rst
index 68c7e1c..a3fab68 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -67,6 +67,8 @@ from entry words 3 to 7 as read or from a whole entry, and
 ``model.Tracker`` offers the same one word at a time (``take_word``, ``write``,
 ``read``) for cases built step by step. Passing a tracker to ``run`` continues
 from its state, and its ``result`` collects everything since it was made.
+``sample_domain(False)`` tells it that the core sees the sample domain in reset,
+which holds ``sample_gap`` set until ``sample_domain(True)``.
 
 Timing of the model
 -------------------
diff --git a/model/top.py b/model/top.py
index 7510157..f9739cd 100644
--- a/model/top.py
+++ b/model/top.py
@@ -52,6 +52,7 @@ class Tracker:
         self.epoch_position = None
         self.pending = None
         self.gap_seen = False
+        self.adc_running = True
         self.status = 0
         self.gap_words = 0
         self.collisions = 0
@@ -93,6 +94,8 @@ class Tracker:
             registers.slip = data & 0xFFFF
         elif offset == 0x10:
             self.status &= ~(data & 0xF)
+            if not self.adc_running:
+                self.status |= STATUS_SAMPLE_GAP
 
     def _read_top(self, offset):
         registers = self.measurement.registers
@@ -120,6 +123,12 @@ class Tracker:
         }
         return values.get(offset, 0) & 0xFFFFFFFF
 
+    def sample_domain(self, running):
+        """The sample domain's reset as the core sees it. sample_gap stays set while the reset lasts."""
+        self.adc_running = running
+        if not running:
+            self.status |= STATUS_SAMPLE_GAP
+
     # sample words
 
     def take_word(self, l1, l2, l5, epoch=False, gap=False):
diff --git a/rtl/top/reg_bridge.sv b/rtl/top/reg_bridge.sv
index 4e1666a..d97469d 100644
--- a/rtl/top/reg_bridge.sv
+++ b/rtl/top/reg_bridge.sv
@@ -33,6 +33,7 @@ module reg_bridge (
   input  logic [3:0]   bank_states,
   input  logic         epoch_event,
   input  logic         gap_event,
+  input  logic         adc_running,
   input  logic         collision_event,
   input  logic         drop_epoch,
   input  logic         drop_record,
@@ -372,7 +373,9 @@ module reg_bridge (
   end
 
   // sticky status, write one to clear
-  assign status_set = {loss_event, collision_event, gap_event, drop_epoch};
+  // sample_gap is also held set while the core sees the sample domain in reset, so that a host
+  // polling the status during a long sample reset learns of the gap before the words resume
+  assign status_set = {loss_event, collision_event, gap_event || !adc_running, drop_epoch};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff --git a/rtl/top/smp_bcast.sv b/rtl/top/smp_bcast.sv
index dc33392..91095b7 100644
--- a/rtl/top/smp_bcast.sv
+++ b/rtl/top/smp_bcast.sv
@@ -17,12 +17,12 @@ module smp_bcast (
   output logic        context_restart,
   output logic        epoch_event,
   output logic        gap_event,
-  output logic        collision_event
+  output logic        collision_event,
+  output logic        adc_running
 );
 
   logic        toggle_sync;
   logic        toggle_seen;
-  logic        adc_running;
   logic [1:0]  settle;
   logic        take;
   logic        strobe_q;
diff --git a/rtl/top/trk_top.sv b/rtl/top/trk_top.sv
index 3a74324..3807141 100644
--- a/rtl/top/trk_top.sv
+++ b/rtl/top/trk_top.sv
@@ -49,6 +49,7 @@ module trk_top (
   logic         epoch_event;
   logic         gap_event;
   logic         collision_event;
+  logic         adc_running;
 
   logic [3:0]   cfg_valid;
   logic         cfg_write;
@@ -162,7 +163,8 @@ module trk_top (
     .context_restart (context_restart),
     .epoch_event     (epoch_event),
     .gap_event       (gap_event),
-    .collision_event (collision_event)
+    .collision_event (collision_event),
+    .adc_running     (adc_running)
   );
 
   // register port
@@ -201,6 +203,7 @@ module trk_top (
     .bank_states     (bank_states),
     .epoch_event     (epoch_event),
     .gap_event       (gap_event),
+    .adc_running     (adc_running),
     .collision_event (collision_event),
     .drop_epoch      (drop_epoch),
     .drop_record     (drop_record),
diff --git a/tb/README.rst b/tb/README.rst
index feacc63..7beeae3 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -106,8 +106,8 @@ Runs
    * - ``rst_adc``
      - ``clk_adc`` 4 ns
      - ``rst_adc_n`` alone just after a block boundary while records leave:
-       word count held, gap bit, restart at the next epoch, first sample after the
-       release
+       word count held, ``sample_gap`` set while held, gap bit, restart at the
+       next epoch, first sample after the release
      - R1
    * - ``rst_reg``
      - ``clk_adc`` 4 ns
diff --git a/tests/cases/cfg_active/script.hex b/tests/cases/cfg_active/script.hex
index fc72276..3cd6845 100644
--- a/tests/cases/cfg_active/script.hex
+++ b/tests/cases/cfg_active/script.hex
@@ -9,7 +9,7 @@
 110000000000800600000004ffffffff
 110000000000800700000008ffffffff
 1100000000008008000003e8ffffffff
-110000000000801000000000ffffffff
+110000000000801000000002ffffffff
 1000000000008002ffffffff00000000
 110000000000800200000000ffffffff
 10000000000080ffffffffff00000000
diff --git a/tests/cases/rst_adc/script.hex b/tests/cases/rst_adc/script.hex
index b0fe6b7..39358da 100644
--- a/tests/cases/rst_adc/script.hex
+++ b/tests/cases/rst_adc/script.hex
@@ -164,7 +164,7 @@
 03000000000300000000000000000000
 110000000000801800000300ffffffff
 110000000000801300000001ffffffff
-110000000000801000000000ffffffff
+110000000000801000000002ffffffff
 110000000000801900000003ffffffff
 0101000018cd00000000000000000000
 34000000000000000000000000000000
diff --git a/tests/gen/cases.py b/tests/gen/cases.py
index d164a01..de82308 100644
--- a/tests/gen/cases.py
+++ b/tests/gen/cases.py
@@ -79,11 +79,13 @@ def power_up(case, configure):
     """Release the register and core resets, configure with the ADC domain held, then start the stream."""
     case.emit(bc.OP_RESET_REG, argument=10)
     case.emit(bc.OP_RESET_CORE, argument=4)
+    case.tracker.sample_domain(False)
     case.read(0x8000, expected=model.top.TOP_ID)
     case.note()
     configure()
     case.note()
     case.emit(bc.OP_RESET_ADC, bc.FLAG_BASE, argument=8)
+    case.tracker.sample_domain(True)
     case.now = 0
 
 
@@ -330,8 +332,8 @@ def case_cfg_active():
 
 def case_rst_adc():
     """rst_adc_n alone just after a block boundary, with records leaving and the last pass running.
-    Checks: no extra word (WORDS while held), the gap bit, restart of every record at the next epoch,
-    and the first sample after the release as sample 0 of a new word."""
+    Checks: no extra word (WORDS while held), sample_gap set while held and by the gap bit, restart of
+    every record at the next epoch, and the first sample after the release as sample 0 of a new word."""
     hold_at = word_sample(768) + 3
     hold_cycles = 200
     case = small_case("rst_adc", seed=7, segments=[(FIRST_SAMPLE, hold_at + 1),
@@ -355,6 +357,7 @@ def case_rst_adc():
     case.advance(768)
     case.at_ps(case.edge_ps(hold_at) - case.adc_ps // 2, strict=True)
     case.emit(bc.OP_ADC_HOLD)
+    case.tracker.sample_domain(False)
     case.note()
     case.read(bc.WORDS)
     case.read(bc.GAP_WORDS)
@@ -362,6 +365,7 @@ def case_rst_adc():
     case.read(bc.EPOCHS)
     case.at_ps(case.edge_ps(hold_at + hold_cycles) - case.adc_ps // 2, strict=True)
     case.emit(bc.OP_ADC_RELEASE)
+    case.tracker.sample_domain(True)
     case.note()
     case.ready(case.take_ps(1023), bc.READY_RANDOM)
 
@@ -1037,12 +1041,14 @@ def case_strobe_adc_reset():
     case.advance(512 + 40)
     case.at_ps(case.edge_ps(hold_at) - case.adc_ps // 2, strict=True)
     case.emit(bc.OP_ADC_HOLD)
+    case.tracker.sample_domain(False)
     case.note()
     read_rule(case, bc.WORDS, 512 + 40)
     case.at_ps(case.edge_ps(strobe_at + 64) - case.adc_ps // 2, strict=True)
     read_rule(case, bc.EPOCHS, 2)
     case.at_ps(case.edge_ps(hold_at + hold_cycles) - case.adc_ps // 2, strict=True)
     case.emit(bc.OP_ADC_RELEASE)
+    case.tracker.sample_domain(True)
     case.note()
 
     case.window(3)
@@ -1347,8 +1353,10 @@ def case_sums_range():
             case.advance(gap_word)
             case.at_ps(case.edge_ps(hold_at) - case.adc_ps // 2, strict=True)
             case.emit(bc.OP_ADC_HOLD)
+            case.tracker.sample_domain(False)
             case.at_ps(case.edge_ps(hold_at + hold_cycles) - case.adc_ps // 2, strict=True)
             case.emit(bc.OP_ADC_RELEASE)
+            case.tracker.sample_domain(True)
         enable_from(block)
     case.after_pass(last_epoch_block)
     read_sums(last_epoch_block)

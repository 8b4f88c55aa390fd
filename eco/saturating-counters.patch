Release 1.1: saturating event counters.

Each of the six event counters (addresses 2 to 7) stops at 2^32 - 1 instead of wrapping, holds there
until a read and clear or a reset, and a read and clear returns 2^32 - 1. Reset, read and clear and
the hold of a control beat keep their priority over the increment. The model saturates alike and
its self-test covers it, and the bench opens its cases in the patched copy.

make eco1-src applies this patch (patch -p1) to a copy of rtl/, tb/, model/ and tests/cases/ under
build/eco1/src. The release 1.0 sources at the root stay as they are.

diff -ruN a/model/fec_model.py b/model/fec_model.py
--- a/model/fec_model.py
+++ b/model/fec_model.py
@@ -567,8 +567,9 @@
         counters["stale"] += landing.stale
         counters["dropped"] += landing.dropped
         counters["corrected"] += landing.corrected
+        # Release 1.1: every counter saturates at COUNTER_MASK. Release 1.0 wrapped (counters[name] &= COUNTER_MASK).
         for name in COUNTERS:
-            counters[name] &= COUNTER_MASK
+            counters[name] = min(counters[name], COUNTER_MASK)
 
         if number % 2:
             if self.p1 is None or self.p1.number != number - 1:
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -132,6 +132,32 @@
     assert receiver.control(0x0700) >> 32 == 0
 
 
+def test_counters_saturate():
+    """Release 1.1: each counter stops at 2^32 - 1, returns it on read and clear, and counts from 0 after."""
+    lines, _ = stream(13)
+    receiver = model.Receiver()
+    rows_seen = 0
+    for kind, value in lines[:-1]:
+        if kind == "X":
+            receiver.reset()
+            for name in model.COUNTERS:
+                receiver.counters[name] = model.COUNTER_MASK - 1
+        elif kind == "C":
+            receiver.control(value)
+        else:
+            receiver.advance(value)
+            rows_seen += 1
+    assert rows_seen >= 2
+    assert receiver.counters["rows"] == model.COUNTER_MASK
+    for name in model.COUNTERS:
+        assert receiver.counters[name] in (model.COUNTER_MASK - 1, model.COUNTER_MASK)
+    # read and clear of the rows counter (address 7) returns the saturated value, then counts from 0
+    assert receiver.control(0x0702) >> 32 == model.COUNTER_MASK
+    assert receiver.counters["rows"] == 0
+    receiver.advance(lines[-1][1])
+    assert receiver.counters["rows"] == 1
+
+
 def test_consistency_catches_corrupt_syndrome():
     lines, _ = stream(60, {20: [7, 99]})
     receiver = model.Receiver()
diff -ruN a/rtl/fec_control.sv b/rtl/fec_control.sv
--- a/rtl/fec_control.sv
+++ b/rtl/fec_control.sv
@@ -180,17 +180,21 @@
   end
 
   // The control clock ticks only at row advances, accesses and reset, so every edge that is
-  // not an access adds the increments.
+  // not an access adds the increments. Each counter saturates (release 1.1): a sum that would carry
+  // past 2^32 - 1 leaves it at 2^32 - 1 until a read and clear or a reset, which keep their
+  // priority. Release 1.0 wrapped.
   for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
     logic clear;
+    logic [COUNTER_BITS:0] sum;
 
     assign clear = access && accepted && op == OP_READ_CLEAR && address == 4'(k + 2);
+    assign sum = {1'b0, counter_q[k]} + (COUNTER_BITS + 1)'(increment[k]);
 
     always_ff @(posedge clk_control) begin
       if (rst || clear) begin
         counter_q[k] <= '0;
       end else if (!access) begin
-        counter_q[k] <= counter_q[k] + COUNTER_BITS'(increment[k]);
+        counter_q[k] <= sum[COUNTER_BITS] ? '1 : sum[COUNTER_BITS-1:0];
       end
     end
   end
diff -ruN a/tb/fec_rx_tb.sv b/tb/fec_rx_tb.sv
--- a/tb/fec_rx_tb.sv
+++ b/tb/fec_rx_tb.sv
@@ -13,6 +13,9 @@
   localparam int WATCHDOG_CLOCKS = 200;
   localparam int STEADY_MIN_CLOCKS = 2000;
   localparam int FLOWING_GAP = 8;
+  // Release 1.1: the bench runs in the patched copy that make writes under build/eco1/src, and
+  // opens the cases there.
+  localparam string CASE_FOLDER = "build/eco1/src/tests/cases/";
 
   // ports
   logic clk = 1'b0;
@@ -539,11 +542,11 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
-    read_inputs({"tests/cases/", test_name, ".in"});
-    read_expected({"tests/cases/", test_name, ".out"});
+    read_inputs({CASE_FOLDER, test_name, ".in"});
+    read_expected({CASE_FOLDER, test_name, ".out"});
     line_count = line_kind.size();
     if (!failed && first_reset_clock < 0) begin
-      fail($sformatf("tests/cases/%s.in has no reset line", test_name));
+      fail($sformatf("%s%s.in has no reset line", CASE_FOLDER, test_name));
     end
     if (!failed && expected_clock.size() > 0 && expected_clock[0] <= first_reset_clock) begin
       fail($sformatf("expected beat at clock %0d, before the first reset has acted", expected_clock[0]));

diff -ruN a/tests/xcheck/xcheck_tb.sv b/tests/xcheck/xcheck_tb.sv
--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -11,6 +11,7 @@
   localparam int SAMPLES = 8;
   localparam int SAMPLE_GAP = 32;
   localparam int DRAIN_CYCLES = 80;
+  localparam int PUBLISH_CYCLES = 20;
   localparam logic [5:0] NODE_ID = 6'h2D;
 
   // Outputs must be known from this many rising edges after their domain's
@@ -145,8 +146,23 @@
 
     repeat (IDLE_CYCLES) @(negedge clk);
 
-    // Samples, reference and received together, one carrier after another
+    // Samples, reference and received together, one carrier after another.
+    // FREEZE = 0x5 is written before the last two samples, so that the
+    // second samples of carriers 0 and 1 run on the value that resets give
+    // FREEZE and those of carriers 2 and 3 after the write.
     for (int i = 0; i < SAMPLES; i++) begin
+      if (i == SAMPLES - 2) begin
+        @(negedge ring_clk);
+        frame = {8'h05, 8'h00, 8'h0A, 2'b10, NODE_ID};
+        for (int j = 0; j < 4; j++) begin
+          ring_in_valid = 1'b1;
+          ring_in_data = frame[8*j +: 8];
+          @(negedge ring_clk);
+        end
+        ring_in_valid = 1'b0;
+        repeat (PUBLISH_CYCLES) @(negedge ring_clk);
+        @(negedge clk);
+      end
       sample = {$urandom, $urandom};
       ref_tvalid = 1'b1;
       ref_tdata = sample[23:0];
@@ -160,9 +176,9 @@
       repeat (SAMPLE_GAP - 1) @(negedge clk);
     end
 
-    // One read frame of the FLAGS register
+    // One read frame of the core's FREEZE
     @(negedge ring_clk);
-    frame = {8'h00, 8'h00, 8'h03, 2'b00, NODE_ID};
+    frame = {8'h00, 8'h00, 8'h0B, 2'b00, NODE_ID};
     for (int i = 0; i < 4; i++) begin
       ring_in_valid = 1'b1;
       ring_in_data = frame[8*i +: 8];
@@ -175,11 +191,11 @@
     // Without traffic through both outputs the run proves little.
     if (out_beats != SAMPLES)
       $error("%0d cancelled beats came out of %0d samples", out_beats, SAMPLES);
-    if (ring_bytes != 4)
-      $error("%0d ring bytes were forwarded of 4", ring_bytes);
+    if (ring_bytes != 8)
+      $error("%0d ring bytes were forwarded of 8", ring_bytes);
     $display("%0d clk cycles checked, %0d beats, %0d ring bytes, %0d unknown outputs",
              core_cycle, out_beats, ring_bytes, errors);
-    if (errors != 0 || out_beats != SAMPLES || ring_bytes != 4) begin
+    if (errors != 0 || out_beats != SAMPLES || ring_bytes != 8) begin
       $display("XCHECK FAIL");
       $fatal(1, "unknown or missing outputs");
     end

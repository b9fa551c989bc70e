diff -ruN a/model/cases.py b/model/cases.py
--- a/model/cases.py
+++ b/model/cases.py
@@ -296,7 +296,55 @@
     return case, {}
 
 
-def case_rules():
+# In release 1.1 the rules run goes on with a second segment, in which a
+# FLOOR write lands in the ring cycle in which a publish starts (interface,
+# section Collisions on the ring). The publish carries the STEP written
+# before it with the old FLOOR, and the FLOOR follows in the next publish,
+# one handshake later, so at least one sample is admitted with the new STEP
+# and the old FLOOR. The writes start at PUBLISH_SAMPLE, and the switch to
+# the new STEP falls in a window of PUBLISH_WINDOW samples from there.
+PUBLISH_STEP = 0x0345
+PUBLISH_FLOOR = 0x3000
+PUBLISH_SAMPLES = 80
+PUBLISH_SAMPLE = 36
+PUBLISH_WINDOW = 10
+
+# FREEZE of the interface description's example of a stale ACTIVE_FREEZE
+# read (section Freezing a carrier), which follows the second segment
+STALE_FREEZE = 0x5
+
+
+def publish_segment(model):
+    """Segment 1 of the rules run of release 1.1, from the model after segment 0.
+
+    Returns the beats, the candidates and the model of the last candidate.
+    """
+    rng = random.Random(515)
+    echoes = make_echoes(rng, [600, 450, 750, 500], gain=0.3)
+    beats = steady_traffic(echoes, PUBLISH_SAMPLES, start=40)
+    model.start_segment()
+    restart_timing(model)
+    old = ec.Config()
+    assert model.config == old
+    configs = [old, ec.Config(PUBLISH_STEP, old.floor), ec.Config(PUBLISH_STEP, PUBLISH_FLOOR)]
+    window_first = model.accepted + PUBLISH_SAMPLE
+    # One handshake lasts 44 or 45 clk cycles, so it holds the admission of
+    # one or two samples
+    candidates, final, distinct = switch_candidates(beats, configs, window_first, PUBLISH_WINDOW,
+                                                    model=model, spread=2, least=1)
+    # A publish that took the FLOOR with the STEP would switch both at one
+    # sample, which must match no candidate
+    together, _, _ = switch_candidates(beats, [old, configs[2]], window_first, PUBLISH_WINDOW,
+                                       model=model)
+    words = {tuple(output.word for output, _ in expected) for expected in candidates}
+    assert not words & {tuple(output.word for output, _ in expected) for expected in together}
+    assert distinct == len(candidates), distinct
+    # SAT_COUNT is read at the end, so every candidate must clamp as often
+    assert len({sum(output.saturated for output, _ in expected) for expected in candidates}) == 1
+    return beats, candidates, final
+
+
+def case_rules(publish=False):
     """Drops on both streams, stale references, same-cycle pairs and saturation."""
     rng = random.Random(505)
     beats = []
@@ -382,22 +430,40 @@
     assert model.stale[2] and model.stale[3] and not model.stale[0]
     assert model.sat_count > 0
     case = CaseFile("rules")
-    case.param(PARAM_WATCHDOG, cycle + 12000)
+    watchdog = cycle + 12000
+    notes = {"rx_drops": model.rx_drops, "ref_drops": model.ref_drops,
+             "sat_count": model.sat_count, "flags": model.flags}
+    first_checks = counter_checks(model)
+    if publish:
+        watchdog += 40 + 28 * PUBLISH_SAMPLES + 8000
+        publish_beats, candidates, final = publish_segment(model)
+        case.param(PARAM_EVENT_A, 40 + 28 * PUBLISH_SAMPLE)
+        case.param(PARAM_VALUE_A, PUBLISH_STEP)
+        case.param(PARAM_VALUE_B, PUBLISH_FLOOR)
+        case.param(PARAM_VALUE_C, STALE_FREEZE)
+        notes["candidates"] = len(candidates)
+    case.param(PARAM_WATCHDOG, watchdog)
     case.param(PARAM_STEP, ec.DEFAULT_STEP)
     case.param(PARAM_FLOOR, ec.DEFAULT_FLOOR)
-    case.segment(0, beats, [required(outputs)], counter_checks(model))
-    return case, {"rx_drops": model.rx_drops, "ref_drops": model.ref_drops,
-                  "sat_count": model.sat_count, "flags": model.flags}
+    case.segment(0, beats, [required(outputs)], first_checks)
+    if publish:
+        case.segment(1, publish_beats, candidates,
+                     counter_checks(final) + [(ec.REG_STEP, PUBLISH_STEP), (ec.REG_FLOOR, PUBLISH_FLOOR),
+                                              (ec.REG_ACTIVE_STEP, PUBLISH_STEP),
+                                              (ec.REG_ACTIVE_FLOOR, PUBLISH_FLOOR),
+                                              (ec.REG_PUBLISH, 0)])
+    return case, notes
 
 
 def switch_candidates(beats, configs, window_first, window_length, model=None, spread=None,
-                      freeze=None):
+                      freeze=None, least=0):
     """Expected outputs for every pair of switch points (i <= j) in a window.
 
     Accepted samples before window_first + i use configs[0], those before
     window_first + j configs[1], and the rest configs[2]. With two configs
-    only i is varied. spread bounds j - i, and freeze, given, maps the cycle
-    of a received beat to the FREEZE that its sample takes.
+    only i is varied. spread bounds j - i from above and least from below,
+    and freeze, given, maps the cycle of a received beat to the FREEZE that
+    its sample takes.
     """
     ordered = sort_beats(beats)
     base = model or ec.Model(configs[0])
@@ -407,7 +473,7 @@
             pairs.append((i, i))
         else:
             last = window_length if spread is None else min(window_length, i + spread)
-            for j in range(i, last + 1):
+            for j in range(i + least, last + 1):
                 pairs.append((i, j))
     candidates = []
     final = None
@@ -869,12 +935,15 @@
     "counters": case_counters,
 }
 
-# Release 1.1 adds FREEZE to four runs and leaves the others as they are
+# Release 1.1 adds FREEZE to four runs, a publish timed to a write and
+# the stale ACTIVE_FREEZE read to the rules run, and leaves the others as
+# they are
 CASES_1_1 = dict(CASES,
                  core_reset=lambda: case_core_reset(freeze=True),
                  ring_reset=lambda: case_ring_reset(freeze=True),
                  bist=lambda: case_bist(freeze=True),
-                 config=lambda: case_config(freeze=True))
+                 config=lambda: case_config(freeze=True),
+                 rules=lambda: case_rules(publish=True))
 RELEASES = {"1.0": CASES, "1.1": CASES_1_1}
 
 
diff -ruN a/tb/kirriemuir_ec_tb.sv b/tb/kirriemuir_ec_tb.sv
--- a/tb/kirriemuir_ec_tb.sv
+++ b/tb/kirriemuir_ec_tb.sv
@@ -66,6 +66,7 @@
   localparam int STATUS_SETTLE = 150;
   localparam int POLL_TRIES = 40;
   localparam int BRING_UP_CYCLES = 4000;
+  localparam int STALE_TRIES = 8;
 
   // Clocks
   real period_ns = 7.142;
@@ -538,6 +539,57 @@
                      value, expected, mask));
   endtask
 
+  function automatic logic [31:0] write_frame(input logic [7:0] address, input logic [15:0] value);
+    return {value[7:0], value[15:8], address, 2'b10, node_id};
+  endfunction
+
+  function automatic logic [31:0] read_frame(input logic [7:0] address);
+    return {16'h0000, address, 2'b00, node_id};
+  endfunction
+
+  // Frames of four bytes sent as a train: frame f follows frame f-1 after
+  // gaps[f] idle ring cycles (at least one; gaps[0] is not used), so that
+  // its byte 3 reaches the node 4 + gaps[f] ring edges after byte 3 of
+  // frame f-1 and every write and read of the train lands at a ring edge
+  // known to the cycle. Each frame must come back as a write or a read
+  // taken by this node, and values returns the two data bytes of each.
+  task automatic ring_train(input int count, input logic [31:0] frames [0:7], input int gaps [0:7],
+                            output logic [15:0] values [0:7]);
+    int first [0:7];
+    int last;
+    logic [63:0] bytes;
+    logic [31:0] seen;
+    logic [31:0] expected;
+    @(negedge ring_clk);
+    for (int f = 0; f < count; f++) begin
+      if (f > 0)
+        repeat (gaps[f] - 1) @(negedge ring_clk);
+      first[f] = ring_seen_count;
+      for (int i = 0; i < 4; i++) begin
+        ring_in_valid <= 1'b1;
+        ring_in_data <= frames[f][8*i +: 8];
+        @(negedge ring_clk);
+      end
+      ring_in_valid <= 1'b0;
+      ring_in_data <= next_junk();
+      @(negedge ring_clk);
+    end
+    @(negedge ring_clk);
+    for (int f = 0; f < count; f++) begin
+      last = f + 1 < count ? first[f + 1] : ring_seen_count;
+      bytes = ring_seen_bytes(first[f], 4);
+      seen = bytes[31:0];
+      values[f] = {seen[23:16], seen[31:24]};
+      expected = frames[f] | 32'h0000_0040;
+      if (!frames[f][7])
+        expected[31:16] = seen[31:16];
+      if (last - first[f] != 4 || seen !== expected)
+        fail($sformatf("frame %0d of a train forwarded %0d bytes %h, expected %h", f, last - first[f],
+                       seen, expected));
+    end
+    ring_claimed += ring_seen_count - first[0];
+  endtask
+
   task automatic check_registers(input int segment);
     logic [63:0] word;
     repeat (STATUS_SETTLE) @(negedge clk);
@@ -1131,9 +1183,138 @@
     check_registers(1);
   endtask
 
+  // A write in the ring cycle in which a publish starts (interface,
+  // section Collisions on the ring). With no publish in flight or pending,
+  // a write whose byte 3 lands at ring edge W starts a publish at W+1. The
+  // core takes it within three clk cycles of the request at W+2, and the
+  // publish completes at W+8, so a write left pending starts the next
+  // publish at W+9. STEP writes that land at W, W+5 and W+12 therefore
+  // start publishes at W+1, W+9 and W+17, and a FLOOR write that lands at
+  // W+17 meets the third start. The PUBLISH read in the next frame tells
+  // whether that publish took the FLOOR (0x0001) or left it pending
+  // (0x0003). With early set, the last two writes land a cycle earlier.
+  task automatic publish_train(input logic [15:0] keep_step, input logic [15:0] step,
+                               input logic [15:0] floor, input logic early, output logic [15:0] publish);
+    logic [31:0] frames [0:7];
+    int gaps [0:7];
+    logic [15:0] values [0:7];
+    frames[0] = write_frame(REG_STEP, keep_step);
+    frames[1] = write_frame(REG_STEP, keep_step);
+    frames[2] = write_frame(REG_STEP, step);
+    frames[3] = write_frame(REG_FLOOR, floor);
+    frames[4] = read_frame(REG_PUBLISH);
+    gaps[0] = 1;
+    gaps[1] = 1;
+    gaps[2] = early ? 2 : 3;
+    gaps[3] = 1;
+    gaps[4] = 1;
+    ring_train(5, frames, gaps, values);
+    publish = values[4];
+  endtask
+
+  // The publish that starts as the FLOOR write lands must carry the new
+  // STEP with the old FLOOR, and the FLOOR must follow in the next publish,
+  // so that the core holds the new STEP with the old FLOOR for one
+  // handshake. The case's candidates have at least one sample admitted
+  // with that configuration, and none switches STEP and FLOOR at one
+  // sample. A train with nothing changed and its last two writes a cycle
+  // earlier comes first, and its FLOOR write must go out with the starting
+  // publish (0x0001), while the timed one must be left pending (0x0003).
+  // Together the two reads show that the timed write landed in the very
+  // cycle of the start.
+  task automatic run_publish_start();
+    logic [15:0] step;
+    logic [15:0] floor;
+    logic [15:0] publish;
+    if (segments < 2) begin
+      fail("the rules case has no segment for the publish start");
+      return;
+    end
+    ring_read(REG_STEP, step);
+    ring_read(REG_FLOOR, floor);
+    poll_register(REG_PUBLISH, 16'hFFFF, 16'h0000);
+    publish_train(step, step, floor, 1'b1, publish);
+    if (publish !== 16'h0001)
+      fail($sformatf("FLOOR written a cycle before a publish start: PUBLISH reads %04h, expected 0001", publish));
+    poll_register(REG_PUBLISH, 16'hFFFF, 16'h0000);
+    begin_segment(1);
+    fork
+      drive_beats(1);
+      begin
+        wait_cycle(segment_base + params[PARAM_EVENT_A]);
+        publish_train(step, 16'(params[PARAM_VALUE_A]), 16'(params[PARAM_VALUE_B]), 1'b0, publish);
+        if (publish !== 16'h0003)
+          fail($sformatf("FLOOR written as a publish starts: PUBLISH reads %04h, expected 0003", publish));
+      end
+    join
+    finish_segment();
+    check_registers(1);
+  endtask
+
+  // The interface description's example of a stale ACTIVE_FREEZE read
+  // (section Freezing a carrier). FREEZE holds the
+  // case's value in the ring and the core, and software writes 0 and then,
+  // in the next frame, the value again. The first write (byte 3 at ring
+  // edge W) starts a publish of 0 that the core takes before W+3, and the
+  // second (at W+6) waits until that publish completes at W+8, so the
+  // second publish raises its request at W+10. The third frame's byte 2
+  // arrives at W+10, while the core still holds 0. ACTIVE_FREEZE then reads
+  // the value, from a status word that left the core before it took the 0,
+  // or 0, and PUBLISH reads 0x0003 or 0x0001. FREEZE reads the value at
+  // once, PUBLISH reads 0 again once the second publish has completed, and
+  // ACTIVE_FREEZE comes back to the value. The status copy runs on its own handshake, so the example is
+  // tried from STALE_TRIES starting cycles, and at least one of them must
+  // read the stale value.
+  task automatic stale_example(input logic [15:0] freeze, input int delay, input logic [7:0] address,
+                               output logic [15:0] value);
+    logic [31:0] frames [0:7];
+    int gaps [0:7];
+    logic [15:0] values [0:7];
+    configure_freeze(freeze);
+    repeat (delay) @(negedge ring_clk);
+    frames[0] = write_frame(REG_FREEZE, 16'h0000);
+    frames[1] = write_frame(REG_FREEZE, freeze);
+    frames[2] = read_frame(address);
+    gaps[0] = 1;
+    gaps[1] = 2;
+    gaps[2] = 1;
+    ring_train(3, frames, gaps, values);
+    value = values[2];
+    expect_register(REG_FREEZE, freeze);
+    poll_register(REG_PUBLISH, 16'hFFFF, 16'h0000);
+    poll_register(REG_ACTIVE_FREEZE, 16'hFFFF, freeze);
+  endtask
+
+  task automatic run_stale_freeze();
+    logic [15:0] freeze;
+    logic [15:0] value;
+    int stale;
+    freeze = 16'(params[PARAM_VALUE_C]);
+    if (!param_given[PARAM_VALUE_C] || freeze == 16'h0000) begin
+      fail("the rules case gives no FREEZE for the stale ACTIVE_FREEZE read");
+      return;
+    end
+    stale = 0;
+    for (int delay = 0; delay < STALE_TRIES; delay++) begin
+      stale_example(freeze, delay, REG_ACTIVE_FREEZE, value);
+      if (value === freeze)
+        stale++;
+      else if (value !== 16'h0000)
+        fail($sformatf("ACTIVE_FREEZE reads %04h in the third frame, expected %04h or 0000", value, freeze));
+    end
+    $display("ACTIVE_FREEZE in the third frame: %0d of %0d reads stale at %04h", stale, STALE_TRIES, freeze);
+    if (stale == 0)
+      fail("no ACTIVE_FREEZE read in the third frame returned the stale value");
+    stale_example(freeze, 0, REG_PUBLISH, value);
+    if (value !== 16'h0003 && value !== 16'h0001)
+      fail($sformatf("PUBLISH reads %04h in the third frame, expected 0003 or 0001", value));
+  endtask
+
   task automatic run_rules();
     run_plain();
     run_register_map();
+    run_publish_start();
+    run_stale_freeze();
   endtask
 
   // Main sequence
diff -ruN a/tests/cases/rules.hex b/tests/cases/rules.hex
--- a/tests/cases/rules.hex
+++ b/tests/cases/rules.hex
@@ -1,5 +1,9 @@
 // Generated by python3 model/cases.py from model/kirriemuir_ec.py, do not edit
-01000000000040f8
+0103000000000418
+0106000000000345
+0107000000003000
+0108000000000005
+0100000000006920
 01010000000004a5
 0102000000000004
 0200000000000000
@@ -333,4 +337,1713 @@
 070000050000003c
 0700000600000006
 070000030000003e
+0200000000000001
+0400002100f4eecf
+0300002800f55f57
+0400003d01006fe9
+0300004401006fff
+0400005902fe404b
+0300006002031ff7
+04000075030c80ab
+0300007c03013ffc
+04000091000d11b1
+03000098000e4021
+040000ad01fe0fa7
+030000b401ffbfee
+040000c902f87edf
+030000d002f8209d
+040000e503059f99
+030000ec03055fed
+0400010100059fa9
+030001080002b0fe
+0400011d01098167
+0300012401fc3fff
+0400013902f2c036
+0300014002050054
+0400015503f27f53
+0300015c03029fa2
+0400017100f8df6f
+0300017800f3bf88
+0400018d0100ff4c
+030001940109f048
+040001a902ff80f3
+030001b00209efd1
+040001c503ec80ff
+030001cc03fdcfcf
+040001e100f3107a
+030001e80001afda
+040001fd01e3ffae
+0300020401018f9d
+04000219021a3033
+0300022002f53f05
+0400023503fa202e
+0300023c03f7a018
+0400025100065f70
+0300025800fcaf8c
+0400026d01fb8181
+0300027401f1c072
+0400028902e74db5
+0300029002f311cc
+040002a5030d2ff6
+030002ac03f980ca
+040002c100e94f70
+030002c800f3d000
+040002dd010e7f2d
+030002e40107e0ea
+040002f9020581bb
+03000300020e6efa
+040003150312600f
+0300031c030c0109
+0400033100f4bff7
+0300033800ecafe0
+0400034d01e59ebc
+030003540102dfd2
+040003690211dd3e
+0300037002e5700b
+040003850311afe4
+0300038c0313bf82
+040003a10010e09c
+030003a8000c3f68
+040003bd01ec11ac
+030003c401ec3067
+040003d902e65e9e
+030003e002f1118c
+040003f503ff3f92
+030003fc0308aef1
+04000411000b7f73
+0300041800011077
+0400042d0124c079
+03000434010281a5
+04000449021c92aa
+03000450021e2e46
+0400046503f59fdc
+0300046c03fa0f15
+040004810007d0e7
+030004880012c0d0
+0400049d01f1ee1d
+030004a4010fefbe
+040004b902135bd1
+030004c002c74f4e
+040004d503f18142
+030004dc03f4cf6b
+040004f100fa8f49
+030004f800fe3fc0
+0400050d01ee51ef
+0300051401f2401e
+0400052902cde098
+03000530020b828d
+040005450310a14a
+0300054c03f7d066
+0400056100fad1b9
+0300056800fe3071
+0400057d01237f45
+03000584010b9192
+040005990220b1a1
+030005a0021d1dd5
+040005b503050f63
+030005bc0309a0d8
+040005d1002dfefb
+030005d8001d2040
+040005ed01ee8dd4
+030005f40110ee8f
+0400060902efccec
+0300061002d58060
+040006250300e064
+0300062c0311a066
+0400064100e62e75
+0300064800034f9f
+0400065d01e5a1f1
+0300066401e44f87
+0400067902e60254
+03000680021c522f
+0400069503f56056
+0300069c03153f79
+040006b100fc71d1
+030006b800f72076
+040006cd0125d0d6
+030006d4010011cd
+040006e902204082
+030006f002134d77
+040007050300208a
+0300070c03007efb
+0400072100285eb7
+03000728000a6ed1
+0400073d01ed3e04
+0300074401140f39
+0400075902fb7ebf
+0300076002d87086
+04000775030100d2
+0300077c0301b099
+0400079100edaee1
+0300079800060f72
+040007ad01e9e12e
+030007b401e37f9a
+040007c902f5218c
+030007d002258182
+040007e503155f65
+030007ec030d303f
+040008010003d1d9
+03000808000390a1
+0400081d011990d5
+03000824010021fe
+0400083902fa4e8d
+0300084002fd6f00
+0400085503e70f63
+0300085c030e2fa8
+04000871001f31aa
+030008780014d0eb
+0400088d01000ea1
+0300089401168f78
+040008a902e68141
+030008b002ffc0ba
+040008c503f0413a
+030008cc03ff4fda
+0500000000000000
+0600000000e4290b
+0600010001014065
+0600020002036004
+06000300030330c1
+0600040000f51038
+0600050001fd7022
+0600060002f9b0b5
+0600070003002f9c
+0600080000cb311e
+0600090001f9e002
+06000a0002142011
+06000b0003fa4f81
+06000c00000ac352
+06000d0001099fd3
+06000e0002fb5072
+06000f000305904f
+0600100000800ffd
+0600110001fddf88
+0600120002f0af4a
+0600130003f7d018
+0600140000d57802
+0600150001efe19e
+060016000200911d
+0600170003fd50d3
+0600180000a28105
+060019000101105d
+06001a0002f74ed8
+06001b00030f50e2
+06001c000038b986
+06001d0001f18070
+06001e0002ffd041
+06001f00030e3fb6
+060020000025c938
+0600210001ee5031
+0600220002ec3070
+060023000301df8e
+06002400001bc1af
+06002500010100bb
+0600260002f72ffc
+0600270003fb0fce
+060028000017229f
+060029000100305b
+06002a0002eeaf94
+06002b0003033f8a
+06002c000008f10a
+06002d000107b034
+06002e0002f2d026
+06002f00030b6f26
+0600300000d4a0f5
+0600310001073f39
+0600320002085fec
+0600330003fcc029
+06003400000a4fcc
+0600350001f27fe4
+0600360002f4e00a
+0600370003070065
+0600380000fba014
+060039000100e112
+06003a0002fbd0d0
+06003b000304907c
+06003c0000f96057
+06003d0001012f91
+06003e000209c077
+06003f00030a9f67
+0600400000016f5b
+0600410001f2a048
+0600420002f8bfca
+06004300030a5039
+0600440000130f5c
+060045000104f093
+06004600020ae0c4
+0600470003077f61
+0600480000fb7fcb
+0600490001fc6fcb
+06004a00020b2fd6
+06004b000302908d
+06004c00000bf170
+06004d0001f2b086
+06004e0002f9cfc2
+06004f000305f00d
+0500000000000001
+0600000000e4290b
+0600010001014065
+0600020002036004
+06000300030330c1
+0600040000f51038
+0600050001fd7022
+0600060002f9b0b5
+0600070003002f9c
+0600080000cb311e
+0600090001f9e002
+06000a0002142011
+06000b0003fa4f81
+06000c00000ac352
+06000d0001099fd3
+06000e0002fb5072
+06000f000305904f
+0600100000800ffd
+0600110001fddf88
+0600120002f0af4a
+0600130003f7d018
+0600140000d57802
+0600150001efe19e
+060016000200911d
+0600170003fd50d3
+0600180000a28105
+060019000101105d
+06001a0002f74ed8
+06001b00030f50e2
+06001c000038b986
+06001d0001f18070
+06001e0002ffd041
+06001f00030e3fb6
+060020000025c938
+0600210001ee5031
+0600220002ec3070
+060023000301df8e
+06002400001bc1af
+06002500010100bb
+0600260002f72ffc
+0600270003fb0fce
+060028000017229f
+0600290001fc506e
+06002a0002eeaf94
+06002b0003033f8a
+06002c000008f10a
+06002d00010ac060
+06002e0002f2d026
+06002f00030b6f26
+0600300000d4a0f5
+0600310001077efa
+0600320002085fec
+0600330003fcc029
+06003400000a4fcc
+0600350001edfff4
+0600360002f4e00a
+0600370003070065
+0600380000fba014
+0600390001040145
+06003a0002fbd0d0
+06003b000304907c
+06003c0000f96057
+06003d0001036f45
+06003e000209c077
+06003f00030a9f67
+0600400000016f5b
+0600410001edd050
+0600420002f8bfca
+06004300030a5039
+0600440000130f5c
+06004500010780d1
+06004600020ae0c4
+0600470003077f61
+0600480000fb7fcb
+0600490001ff3f81
+06004a00020b2fd6
+06004b000302908d
+06004c00000bf170
+06004d0001ede075
+06004e0002f9cfc2
+06004f000305f00d
+0500000000000002
+0600000000e4290b
+0600010001014065
+0600020002036004
+06000300030330c1
+0600040000f51038
+0600050001fd7022
+0600060002f9b0b5
+0600070003002f9c
+0600080000cb311e
+0600090001f9e002
+06000a0002142011
+06000b0003fa4f81
+06000c00000ac352
+06000d0001099fd3
+06000e0002fb5072
+06000f000305904f
+0600100000800ffd
+0600110001fddf88
+0600120002f0af4a
+0600130003f7d018
+0600140000d57802
+0600150001efe19e
+060016000200911d
+0600170003fd50d3
+0600180000a28105
+060019000101105d
+06001a0002f74ed8
+06001b00030f50e2
+06001c000038b986
+06001d0001f18070
+06001e0002ffd041
+06001f00030e3fb6
+060020000025c938
+0600210001ee5031
+0600220002ec3070
+060023000301df8e
+06002400001bc1af
+06002500010100bb
+0600260002f72ffc
+0600270003fb0fce
+060028000016e2a3
+0600290001fc506e
+06002a0002eeaf94
+06002b0003033f8a
+06002c0000089112
+06002d00010ac060
+06002e0002f2d026
+06002f00030b6f26
+0600300000d3f0f2
+0600310001077efa
+0600320002085fec
+0600330003fcc029
+06003400000a5fce
+0600350001edfff4
+0600360002f4e00a
+0600370003070065
+0600380000fbd010
+0600390001040145
+06003a0002fbd0d0
+06003b000304907c
+06003c0000f97058
+06003d0001036f45
+06003e000209c077
+06003f00030a9f67
+0600400000014f5b
+0600410001edd050
+0600420002f8bfca
+06004300030a5039
+060044000012ff5d
+06004500010780d1
+06004600020ae0c4
+0600470003077f61
+0600480000fb7fcb
+0600490001ff3f81
+06004a00020b2fd6
+06004b000302908d
+06004c00000bf16e
+06004d0001ede075
+06004e0002f9cfc2
+06004f000305f00d
+0500000000000003
+0600000000e4290b
+0600010001014065
+0600020002036004
+06000300030330c1
+0600040000f51038
+0600050001fd7022
+0600060002f9b0b5
+0600070003002f9c
+0600080000cb311e
+0600090001f9e002
+06000a0002142011
+06000b0003fa4f81
+06000c00000ac352
+06000d0001099fd3
+06000e0002fb5072
+06000f000305904f
+0600100000800ffd
+0600110001fddf88
+0600120002f0af4a
+0600130003f7d018
+0600140000d57802
+0600150001efe19e
+060016000200911d
+0600170003fd50d3
+0600180000a28105
+060019000101105d
+06001a0002f74ed8
+06001b00030f50e2
+06001c000038b986
+06001d0001f18070
+06001e0002ffd041
+06001f00030e3fb6
+060020000025c938
+0600210001ee5031
+0600220002ec3070
+060023000301df8e
+06002400001bc1af
+06002500010100bb
+0600260002f72ffc
+0600270003fb0fce
+060028000016e2a3
+0600290001fc506e
+06002a0002ec4f66
+06002b0003033f8a
+06002c0000089112
+06002d00010ac060
+06002e0002f24065
+06002f00030b6f26
+0600300000d3f0f2
+0600310001077efa
+06003200020c3fd4
+0600330003fcc029
+06003400000a5fce
+0600350001edfff4
+0600360002f0bfed
+0600370003070065
+0600380000fbd010
+0600390001040145
+06003a0002fdb116
+06003b000304907c
+06003c0000f97058
+06003d0001036f45
+06003e00020c2039
+06003f00030a9f67
+0600400000014f5b
+0600410001edd050
+0600420002f51fce
+06004300030a5039
+060044000012ff5d
+06004500010780d1
+06004600020ce0e9
+0600470003077f61
+0600480000fb7fcb
+0600490001ff3f81
+06004a00020abfa9
+06004b000302908d
+06004c00000bf16e
+06004d0001ede075
+06004e0002f83fe3
+06004f000305f00d
+0500000000000004
+0600000000e4290b
+0600010001014065
+0600020002036004
+06000300030330c1
+0600040000f51038
+0600050001fd7022
+0600060002f9b0b5
+0600070003002f9c
+0600080000cb311e
+0600090001f9e002
+06000a0002142011
+06000b0003fa4f81
+06000c00000ac352
+06000d0001099fd3
+06000e0002fb5072
+06000f000305904f
+0600100000800ffd
+0600110001fddf88
+0600120002f0af4a
+0600130003f7d018
+0600140000d57802
+0600150001efe19e
+060016000200911d
+0600170003fd50d3
+0600180000a28105
+060019000101105d
+06001a0002f74ed8
+06001b00030f50e2
+06001c000038b986
+06001d0001f18070
+06001e0002ffd041
+06001f00030e3fb6
+060020000025c938
+0600210001ee5031
+0600220002ec3070
+060023000301df8e
+06002400001bc1af
+06002500010100bb
+0600260002f72ffc
+0600270003fb0fce
+060028000016e2a3
+0600290001fbb072
+06002a0002ec4f66
+06002b0003033f8a
+06002c0000089112
+06002d00010b8068
+06002e0002f24065
+06002f00030b6f26
+0600300000d3f0f2
+0600310001078ee8
+06003200020c3fd4
+0600330003fcc029
+06003400000a5fce
+0600350001eceff9
+0600360002f0bfed
+0600370003070065
+0600380000fbd010
+060039000104d152
+06003a0002fdb116
+06003b000304907c
+06003c0000f97058
+06003d000103ef36
+06003e00020c2039
+06003f00030a9f67
+0600400000014f5b
+0600410001ecf050
+0600420002f51fce
+06004300030a5039
+060044000012ff5d
+060045000107a0db
+06004600020ce0e9
+0600470003077f61
+0600480000fb7fcb
+0600490001ff8f7f
+06004a00020abfa9
+06004b000302908d
+06004c00000bf16e
+06004d0001edb073
+06004e0002f83fe3
+06004f000305f00d
+0500000000000005
+0600000000e4290b
+0600010001014065
+0600020002036004
+06000300030330c1
+0600040000f51038
+0600050001fd7022
+0600060002f9b0b5
+0600070003002f9c
+0600080000cb311e
+0600090001f9e002
+06000a0002142011
+06000b0003fa4f81
+06000c00000ac352
+06000d0001099fd3
+06000e0002fb5072
+06000f000305904f
+0600100000800ffd
+0600110001fddf88
+0600120002f0af4a
+0600130003f7d018
+0600140000d57802
+0600150001efe19e
+060016000200911d
+0600170003fd50d3
+0600180000a28105
+060019000101105d
+06001a0002f74ed8
+06001b00030f50e2
+06001c000038b986
+06001d0001f18070
+06001e0002ffd041
+06001f00030e3fb6
+060020000025c938
+0600210001ee5031
+0600220002ec3070
+060023000301df8e
+06002400001bc1af
+06002500010100bb
+0600260002f72ffc
+0600270003fb0fce
+060028000016e2a3
+0600290001fbb072
+06002a0002ec4f66
+06002b000304bf87
+06002c0000089112
+06002d00010b8068
+06002e0002f24065
+06002f00030aef0e
+0600300000d3f0f2
+0600310001078ee8
+06003200020c3fd4
+0600330003fb702a
+06003400000a5fce
+0600350001eceff9
+0600360002f0bfed
+060037000305f078
+0600380000fbd010
+060039000104d152
+06003a0002fdb116
+06003b0003047092
+06003c0000f97058
+06003d000103ef36
+06003e00020c2039
+06003f00030b3f74
+0600400000014f5b
+0600410001ecf050
+0600420002f51fce
+06004300030ba02a
+060044000012ff5d
+060045000107a0db
+06004600020ce0e9
+0600470003076f4b
+0600480000fb7fcb
+0600490001ff8f7f
+06004a00020abfa9
+06004b0003014091
+06004c00000bf16e
+06004d0001edb073
+06004e0002f83fe3
+06004f000306501b
+0500000000000006
+0600000000e4290b
+0600010001014065
+0600020002036004
+06000300030330c1
+0600040000f51038
+0600050001fd7022
+0600060002f9b0b5
+0600070003002f9c
+0600080000cb311e
+0600090001f9e002
+06000a0002142011
+06000b0003fa4f81
+06000c00000ac352
+06000d0001099fd3
+06000e0002fb5072
+06000f000305904f
+0600100000800ffd
+0600110001fddf88
+0600120002f0af4a
+0600130003f7d018
+0600140000d57802
+0600150001efe19e
+060016000200911d
+0600170003fd50d3
+0600180000a28105
+060019000101105d
+06001a0002f74ed8
+06001b00030f50e2
+06001c000038b986
+06001d0001f18070
+06001e0002ffd041
+06001f00030e3fb6
+060020000025c938
+0600210001ee5031
+0600220002ec3070
+060023000301df8e
+06002400001bc1af
+06002500010100bb
+0600260002f72ffc
+0600270003fb0fce
+060028000016e2a3
+0600290001fbb072
+06002a0002ebbf5c
+06002b000304bf87
+06002c0000089112
+06002d00010b8068
+06002e0002f1f06d
+06002f00030aef0e
+0600300000d3f0f2
+0600310001078ee8
+06003200020cafd6
+0600330003fb702a
+06003400000a5fce
+0600350001eceff9
+0600360002f0bfe8
+060037000305f078
+0600380000fbd010
+060039000104d152
+06003a0002fd3113
+06003b0003047092
+06003c0000f97058
+06003d000103ef36
+06003e00020c5045
+06003f00030b3f74
+0600400000014f5b
+0600410001ecf050
+0600420002f56fc5
+06004300030ba02a
+060044000012ff5d
+060045000107a0db
+06004600020c10ea
+0600470003076f4b
+0600480000fb7fcb
+0600490001ff8f7f
+06004a00020b0fb9
+06004b0003014091
+06004c00000bf16e
+06004d0001edb073
+06004e0002f8cfd4
+06004f000306501b
+0500000000000007
+0600000000e4290b
+0600010001014065
+0600020002036004
+06000300030330c1
+0600040000f51038
+0600050001fd7022
+0600060002f9b0b5
+0600070003002f9c
+0600080000cb311e
+0600090001f9e002
+06000a0002142011
+06000b0003fa4f81
+06000c00000ac352
+06000d0001099fd3
+06000e0002fb5072
+06000f000305904f
+0600100000800ffd
+0600110001fddf88
+0600120002f0af4a
+0600130003f7d018
+0600140000d57802
+0600150001efe19e
+060016000200911d
+0600170003fd50d3
+0600180000a28105
+060019000101105d
+06001a0002f74ed8
+06001b00030f50e2
+06001c000038b986
+06001d0001f18070
+06001e0002ffd041
+06001f00030e3fb6
+060020000025c938
+0600210001ee5031
+0600220002ec3070
+060023000301df8e
+06002400001bc1af
+06002500010100bb
+0600260002f72ffc
+0600270003fb0fce
+060028000016e2a3
+0600290001fbb072
+06002a0002ebbf5c
+06002b000304bf87
+06002c00000a60bf
+06002d00010b8068
+06002e0002f1f06d
+06002f00030aef0e
+0600300000d640d6
+0600310001078ee8
+06003200020cafd6
+0600330003fb702a
+06003400000e6fe1
+0600350001eceff9
+0600360002f0bfe8
+060037000305f078
+0600380000feafe0
+060039000104d152
+06003a0002fd3113
+06003b0003047092
+06003c0000fa4058
+06003d000103ef36
+06003e00020c5045
+06003f00030b3f74
+0600400000010f54
+0600410001ecf050
+0600420002f56fc5
+06004300030ba02a
+060044000013bf59
+060045000107a0db
+06004600020c10ea
+0600470003076f4b
+0600480000fb8fc6
+0600490001ff8f7f
+06004a00020b0fb9
+06004b0003014091
+06004c00000c2173
+06004d0001edb073
+06004e0002f8cfd4
+06004f000306501b
+0500000000000008
+0600000000e4290b
+0600010001014065
+0600020002036004
+06000300030330c1
+0600040000f51038
+0600050001fd7022
+0600060002f9b0b5
+0600070003002f9c
+0600080000cb311e
+0600090001f9e002
+06000a0002142011
+06000b0003fa4f81
+06000c00000ac352
+06000d0001099fd3
+06000e0002fb5072
+06000f000305904f
+0600100000800ffd
+0600110001fddf88
+0600120002f0af4a
+0600130003f7d018
+0600140000d57802
+0600150001efe19e
+060016000200911d
+0600170003fd50d3
+0600180000a28105
+060019000101105d
+06001a0002f74ed8
+06001b00030f50e2
+06001c000038b986
+06001d0001f18070
+06001e0002ffd041
+06001f00030e3fb6
+060020000025c938
+0600210001ee5031
+0600220002ec3070
+060023000301df8e
+06002400001bc1af
+06002500010100bb
+0600260002f72ffc
+0600270003fb0fce
+060028000016e2a3
+0600290001fbb072
+06002a0002ebbf5c
+06002b000304af87
+06002c00000a60bf
+06002d00010b8068
+06002e0002f1f06d
+06002f00030aef0e
+0600300000d640d6
+0600310001078ee8
+06003200020cafd6
+0600330003fb802a
+06003400000e6fe1
+0600350001eceff9
+0600360002f0bfe8
+060037000305f078
+0600380000feafe0
+060039000104d152
+06003a0002fd3113
+06003b0003047092
+06003c0000fa4058
+06003d000103ef36
+06003e00020c5045
+06003f00030b4f75
+0600400000010f54
+0600410001ecf050
+0600420002f56fc5
+06004300030bb02b
+060044000013bf59
+060045000107a0db
+06004600020c10ea
+0600470003077f4b
+0600480000fb8fc6
+0600490001ff8f7f
+06004a00020b0fb9
+06004b0003014090
+06004c00000c2173
+06004d0001edb073
+06004e0002f8cfd4
+06004f000306401b
+0500000000000009
+0600000000e4290b
+0600010001014065
+0600020002036004
+06000300030330c1
+0600040000f51038
+0600050001fd7022
+0600060002f9b0b5
+0600070003002f9c
+0600080000cb311e
+0600090001f9e002
+06000a0002142011
+06000b0003fa4f81
+06000c00000ac352
+06000d0001099fd3
+06000e0002fb5072
+06000f000305904f
+0600100000800ffd
+0600110001fddf88
+0600120002f0af4a
+0600130003f7d018
+0600140000d57802
+0600150001efe19e
+060016000200911d
+0600170003fd50d3
+0600180000a28105
+060019000101105d
+06001a0002f74ed8
+06001b00030f50e2
+06001c000038b986
+06001d0001f18070
+06001e0002ffd041
+06001f00030e3fb6
+060020000025c938
+0600210001ee5031
+0600220002ec3070
+060023000301df8e
+06002400001bc1af
+06002500010100bb
+0600260002f72ffc
+0600270003fb0fce
+060028000016e2a3
+0600290001fbb072
+06002a0002ebbf5c
+06002b000304af87
+06002c00000a60bf
+06002d000107b05b
+06002e0002f1f06d
+06002f00030aef0e
+0600300000d640d6
+0600310001090f25
+06003200020cafd6
+0600330003fb802a
+06003400000e6fe1
+0600350001ef6fc0
+0600360002f0bfe8
+060037000305f078
+0600380000feafe0
+060039000100113e
+06003a0002fd3113
+06003b0003047092
+06003c0000fa4058
+06003d0001053f83
+06003e00020c5045
+06003f00030b4f75
+0600400000010f54
+0600410001f0e01d
+0600420002f56fc5
+06004300030bb02b
+060044000013bf59
+06004500010360c1
+06004600020c10ea
+0600470003077f4b
+0600480000fb8fc6
+0600490001002fbe
+06004a00020b0fb9
+06004b0003014090
+06004c00000c2173
+06004d0001f0e04e
+06004e0002f8cfd4
+06004f000306401b
+050000000000000a
+0600000000e4290b
+0600010001014065
+0600020002036004
+06000300030330c1
+0600040000f51038
+0600050001fd7022
+0600060002f9b0b5
+0600070003002f9c
+0600080000cb311e
+0600090001f9e002
+06000a0002142011
+06000b0003fa4f81
+06000c00000ac352
+06000d0001099fd3
+06000e0002fb5072
+06000f000305904f
+0600100000800ffd
+0600110001fddf88
+0600120002f0af4a
+0600130003f7d018
+0600140000d57802
+0600150001efe19e
+060016000200911d
+0600170003fd50d3
+0600180000a28105
+060019000101105d
+06001a0002f74ed8
+06001b00030f50e2
+06001c000038b986
+06001d0001f18070
+06001e0002ffd041
+06001f00030e3fb6
+060020000025c938
+0600210001ee5031
+0600220002ec3070
+060023000301df8e
+06002400001bc1af
+06002500010100bb
+0600260002f72ffc
+0600270003fb0fce
+060028000016e2a3
+0600290001fbb072
+06002a0002ebbf5c
+06002b000304af87
+06002c00000a20c9
+06002d000107b05b
+06002e0002f1f06d
+06002f00030aef0e
+0600300000d600d9
+0600310001090f25
+06003200020cafd6
+0600330003fb802a
+06003400000dffdf
+0600350001ef6fc0
+0600360002f0bfe8
+060037000305f078
+0600380000fe5fe5
+060039000100113e
+06003a0002fd3113
+06003b0003047092
+06003c0000fa2058
+06003d0001053f83
+06003e00020c5045
+06003f00030b4f75
+0600400000011f55
+0600410001f0e01d
+0600420002f56fc5
+06004300030bb02b
+060044000013af59
+06004500010360c1
+06004600020c10ea
+0600470003077f4b
+0600480000fb8fc6
+0600490001002fbe
+06004a00020b0fb9
+06004b0003014090
+06004c00000c2173
+06004d0001f0e04e
+06004e0002f8cfd4
+06004f000306401b
+050000000000000b
+0600000000e4290b
+0600010001014065
+0600020002036004
+06000300030330c1
+0600040000f51038
+0600050001fd7022
+0600060002f9b0b5
+0600070003002f9c
+0600080000cb311e
+0600090001f9e002
+06000a0002142011
+06000b0003fa4f81
+06000c00000ac352
+06000d0001099fd3
+06000e0002fb5072
+06000f000305904f
+0600100000800ffd
+0600110001fddf88
+0600120002f0af4a
+0600130003f7d018
+0600140000d57802
+0600150001efe19e
+060016000200911d
+0600170003fd50d3
+0600180000a28105
+060019000101105d
+06001a0002f74ed8
+06001b00030f50e2
+06001c000038b986
+06001d0001f18070
+06001e0002ffd041
+06001f00030e3fb6
+060020000025c938
+0600210001ee5031
+0600220002ec3070
+060023000301df8e
+06002400001bc1af
+06002500010100bb
+0600260002f72ffc
+0600270003fb0fce
+060028000016e2a3
+0600290001fbb072
+06002a0002ebbf5c
+06002b000304af87
+06002c00000a20c9
+06002d000107b05b
+06002e0002f07ff6
+06002f00030aef0e
+0600300000d600d9
+0600310001090f25
+0600320002086029
+0600330003fb802a
+06003400000dffdf
+0600350001ef6fc0
+0600360002f76fe9
+060037000305f078
+0600380000fe5fe5
+060039000100113e
+06003a0002f8e0c8
+06003b0003047092
+06003c0000fa2058
+06003d0001053f83
+06003e00020bc09b
+06003f00030b4f75
+0600400000011f55
+0600410001f0e01d
+0600420002f9cfa2
+06004300030bb02b
+060044000013af59
+06004500010360c1
+060046000207b0c9
+0600470003077f4b
+0600480000fb8fc6
+0600490001002fbe
+06004a00020c3fe5
+06004b0003014090
+06004c00000c2173
+06004d0001f0e04e
+06004e0002f88f9f
+06004f000306401b
+050000000000000c
+0600000000e4290b
+0600010001014065
+0600020002036004
+06000300030330c1
+0600040000f51038
+0600050001fd7022
+0600060002f9b0b5
+0600070003002f9c
+0600080000cb311e
+0600090001f9e002
+06000a0002142011
+06000b0003fa4f81
+06000c00000ac352
+06000d0001099fd3
+06000e0002fb5072
+06000f000305904f
+0600100000800ffd
+0600110001fddf88
+0600120002f0af4a
+0600130003f7d018
+0600140000d57802
+0600150001efe19e
+060016000200911d
+0600170003fd50d3
+0600180000a28105
+060019000101105d
+06001a0002f74ed8
+06001b00030f50e2
+06001c000038b986
+06001d0001f18070
+06001e0002ffd041
+06001f00030e3fb6
+060020000025c938
+0600210001ee5031
+0600220002ec3070
+060023000301df8e
+06002400001bc1af
+06002500010100bb
+0600260002f72ffc
+0600270003fb0fce
+060028000016e2a3
+0600290001fbb072
+06002a0002ebbf5c
+06002b000304af87
+06002c00000a20c9
+06002d000107505a
+06002e0002f07ff6
+06002f00030aef0e
+0600300000d600d9
+0600310001092f27
+0600320002086029
+0600330003fb802a
+06003400000dffdf
+0600350001ef5fbf
+0600360002f76fe9
+060037000305f078
+0600380000fe5fe5
+060039000100113c
+06003a0002f8e0c8
+06003b0003047092
+06003c0000fa2058
+06003d000104df83
+06003e00020bc09b
+06003f00030b4f75
+0600400000011f55
+0600410001f11022
+0600420002f9cfa2
+06004300030bb02b
+060044000013af59
+06004500010380b9
+060046000207b0c9
+0600470003077f4b
+0600480000fb8fc6
+0600490001ff8fc3
+06004a00020c3fe5
+06004b0003014090
+06004c00000c2173
+06004d0001f1b055
+06004e0002f88f9f
+06004f000306401b
+050000000000000d
+0600000000e4290b
+0600010001014065
+0600020002036004
+06000300030330c1
+0600040000f51038
+0600050001fd7022
+0600060002f9b0b5
+0600070003002f9c
+0600080000cb311e
+0600090001f9e002
+06000a0002142011
+06000b0003fa4f81
+06000c00000ac352
+06000d0001099fd3
+06000e0002fb5072
+06000f000305904f
+0600100000800ffd
+0600110001fddf88
+0600120002f0af4a
+0600130003f7d018
+0600140000d57802
+0600150001efe19e
+060016000200911d
+0600170003fd50d3
+0600180000a28105
+060019000101105d
+06001a0002f74ed8
+06001b00030f50e2
+06001c000038b986
+06001d0001f18070
+06001e0002ffd041
+06001f00030e3fb6
+060020000025c938
+0600210001ee5031
+0600220002ec3070
+060023000301df8e
+06002400001bc1af
+06002500010100bb
+0600260002f72ffc
+0600270003fb0fce
+060028000016e2a3
+0600290001fbb072
+06002a0002ebbf5c
+06002b000304af87
+06002c00000a20c9
+06002d000107505a
+06002e0002f07ff6
+06002f00030bbf33
+0600300000d600d9
+0600310001092f27
+0600320002086029
+0600330003fd8022
+06003400000dffdf
+0600350001ef5fbf
+0600360002f76fe9
+060037000306105d
+0600380000fe5fe5
+060039000100113c
+06003a0002f8e0c8
+06003b000303307f
+06003c0000fa2058
+06003d000104df83
+06003e00020bc09b
+06003f000309df75
+0600400000011f55
+0600410001f11022
+0600420002f9cfa2
+06004300030ab03a
+060044000013af59
+06004500010380b9
+060046000207b0c9
+060047000308df61
+0600480000fb8fc6
+0600490001ff8fc3
+06004a00020c3fe5
+06004b0003021094
+06004c00000c2173
+06004d0001f1b055
+06004e0002f88f9f
+06004f0003061011
+050000000000000e
+0600000000e4290b
+0600010001014065
+0600020002036004
+06000300030330c1
+0600040000f51038
+0600050001fd7022
+0600060002f9b0b5
+0600070003002f9c
+0600080000cb311e
+0600090001f9e002
+06000a0002142011
+06000b0003fa4f81
+06000c00000ac352
+06000d0001099fd3
+06000e0002fb5072
+06000f000305904f
+0600100000800ffd
+0600110001fddf88
+0600120002f0af4a
+0600130003f7d018
+0600140000d57802
+0600150001efe19e
+060016000200911d
+0600170003fd50d3
+0600180000a28105
+060019000101105d
+06001a0002f74ed8
+06001b00030f50e2
+06001c000038b986
+06001d0001f18070
+06001e0002ffd041
+06001f00030e3fb6
+060020000025c938
+0600210001ee5031
+0600220002ec3070
+060023000301df8e
+06002400001bc1af
+06002500010100bb
+0600260002f72ffc
+0600270003fb0fce
+060028000016e2a3
+0600290001fbb072
+06002a0002ebbf5c
+06002b000304af87
+06002c00000a20c9
+06002d000107505a
+06002e0002efffcf
+06002f00030bbf33
+0600300000d600d9
+0600310001092f27
+060032000206a04c
+0600330003fd8022
+06003400000dffdf
+0600350001ef5fbf
+0600360002faafef
+060037000306105d
+0600380000fe5fe5
+060039000100113c
+06003a0002f6e09b
+06003b000303307f
+06003c0000fa2058
+06003d000104df83
+06003e00020ac0cd
+06003f000309df75
+0600400000011f55
+0600410001f11022
+0600420002fc3f97
+06004300030ab03a
+060044000013af59
+06004500010380b9
+06004600020630b4
+060047000308df61
+0600480000fb8fc6
+0600490001ff8fc3
+06004a00020c4ffc
+06004b0003021094
+06004c00000c2173
+06004d0001f1b055
+06004e0002f93f94
+06004f0003061011
+050000000000000f
+0600000000e4290b
+0600010001014065
+0600020002036004
+06000300030330c1
+0600040000f51038
+0600050001fd7022
+0600060002f9b0b5
+0600070003002f9c
+0600080000cb311e
+0600090001f9e002
+06000a0002142011
+06000b0003fa4f81
+06000c00000ac352
+06000d0001099fd3
+06000e0002fb5072
+06000f000305904f
+0600100000800ffd
+0600110001fddf88
+0600120002f0af4a
+0600130003f7d018
+0600140000d57802
+0600150001efe19e
+060016000200911d
+0600170003fd50d3
+0600180000a28105
+060019000101105d
+06001a0002f74ed8
+06001b00030f50e2
+06001c000038b986
+06001d0001f18070
+06001e0002ffd041
+06001f00030e3fb6
+060020000025c938
+0600210001ee5031
+0600220002ec3070
+060023000301df8e
+06002400001bc1af
+06002500010100bb
+0600260002f72ffc
+0600270003fb0fce
+060028000016e2a3
+0600290001fbb072
+06002a0002ebbf5c
+06002b000304af87
+06002c00000a20c9
+06002d000107505a
+06002e0002efffcf
+06002f00030bbf33
+0600300000d740ac
+0600310001092f27
+060032000206a04c
+0600330003fd8022
+06003400000fbfe2
+0600350001ef5fbf
+0600360002faafef
+060037000306105d
+0600380000febff8
+060039000100113c
+06003a0002f6e09b
+06003b000303307f
+06003c0000fa2056
+06003d000104df83
+06003e00020ac0cd
+06003f000309df75
+0600400000013f52
+0600410001f11022
+0600420002fc3f97
+06004300030ab03a
+0600440000139f5b
+06004500010380b9
+06004600020630b4
+060047000308df61
+0600480000fbdfc3
+0600490001ff8fc3
+06004a00020c4ffc
+06004b0003021094
+06004c00000c216f
+06004d0001f1b055
+06004e0002f93f94
+06004f0003061011
+0500000000000010
+0600000000e4290b
+0600010001014065
+0600020002036004
+06000300030330c1
+0600040000f51038
+0600050001fd7022
+0600060002f9b0b5
+0600070003002f9c
+0600080000cb311e
+0600090001f9e002
+06000a0002142011
+06000b0003fa4f81
+06000c00000ac352
+06000d0001099fd3
+06000e0002fb5072
+06000f000305904f
+0600100000800ffd
+0600110001fddf88
+0600120002f0af4a
+0600130003f7d018
+0600140000d57802
+0600150001efe19e
+060016000200911d
+0600170003fd50d3
+0600180000a28105
+060019000101105d
+06001a0002f74ed8
+06001b00030f50e2
+06001c000038b986
+06001d0001f18070
+06001e0002ffd041
+06001f00030e3fb6
+060020000025c938
+0600210001ee5031
+0600220002ec3070
+060023000301df8e
+06002400001bc1af
+06002500010100bb
+0600260002f72ffc
+0600270003fb0fce
+060028000016e2a3
+0600290001fbb072
+06002a0002ebbf5c
+06002b000304af87
+06002c00000a20c9
+06002d000107505a
+06002e0002efffcf
+06002f00030bdf37
+0600300000d740ac
+0600310001092f27
+060032000206a04c
+0600330003fdb021
+06003400000fbfe2
+0600350001ef5fbf
+0600360002faafef
+0600370003060059
+0600380000febff8
+060039000100113c
+06003a0002f6e09b
+06003b000302f07e
+06003c0000fa2056
+06003d000104df83
+06003e00020ac0cd
+06003f000309cf77
+0600400000013f52
+0600410001f11022
+0600420002fc3f97
+06004300030ac03c
+0600440000139f5b
+06004500010380b9
+06004600020630b4
+0600470003092f62
+0600480000fbdfc3
+0600490001ff8fc3
+06004a00020c4ffc
+06004b0003021091
+06004c00000c216f
+06004d0001f1b055
+06004e0002f93f94
+06004f000305e010
+0500000000000011
+0600000000e4290b
+0600010001014065
+0600020002036004
+06000300030330c1
+0600040000f51038
+0600050001fd7022
+0600060002f9b0b5
+0600070003002f9c
+0600080000cb311e
+0600090001f9e002
+06000a0002142011
+06000b0003fa4f81
+06000c00000ac352
+06000d0001099fd3
+06000e0002fb5072
+06000f000305904f
+0600100000800ffd
+0600110001fddf88
+0600120002f0af4a
+0600130003f7d018
+0600140000d57802
+0600150001efe19e
+060016000200911d
+0600170003fd50d3
+0600180000a28105
+060019000101105d
+06001a0002f74ed8
+06001b00030f50e2
+06001c000038b986
+06001d0001f18070
+06001e0002ffd041
+06001f00030e3fb6
+060020000025c938
+0600210001ee5031
+0600220002ec3070
+060023000301df8e
+06002400001bc1af
+06002500010100bb
+0600260002f72ffc
+0600270003fb0fce
+060028000016e2a3
+0600290001fbb072
+06002a0002ebbf5c
+06002b000304af87
+06002c00000a20c9
+06002d000107505a
+06002e0002efffcf
+06002f00030bdf37
+0600300000d740ac
+0600310001084f6f
+060032000206a04c
+0600330003fdb021
+06003400000fbfe2
+0600350001f3dfa3
+0600360002faafef
+0600370003060059
+0600380000febff8
+0600390001fc110b
+06003a0002f6e09b
+06003b000302f07e
+06003c0000fa2056
+06003d000103bfd4
+06003e00020ac0cd
+06003f000309cf77
+0600400000013f52
+0600410001f63004
+0600420002fc3f97
+06004300030ac03c
+0600440000139f5b
+0600450001fff07b
+06004600020630b4
+0600470003092f62
+0600480000fbdfc3
+0600490001fdf009
+06004a00020c4ffc
+06004b0003021091
+06004c00000c216f
+06004d0001f5e049
+06004e0002f93f94
+06004f000305e010
+0500000000000012
+0600000000e4290b
+0600010001014065
+0600020002036004
+06000300030330c1
+0600040000f51038
+0600050001fd7022
+0600060002f9b0b5
+0600070003002f9c
+0600080000cb311e
+0600090001f9e002
+06000a0002142011
+06000b0003fa4f81
+06000c00000ac352
+06000d0001099fd3
+06000e0002fb5072
+06000f000305904f
+0600100000800ffd
+0600110001fddf88
+0600120002f0af4a
+0600130003f7d018
+0600140000d57802
+0600150001efe19e
+060016000200911d
+0600170003fd50d3
+0600180000a28105
+060019000101105d
+06001a0002f74ed8
+06001b00030f50e2
+06001c000038b986
+06001d0001f18070
+06001e0002ffd041
+06001f00030e3fb6
+060020000025c938
+0600210001ee5031
+0600220002ec3070
+060023000301df8e
+06002400001bc1af
+06002500010100bb
+0600260002f72ffc
+0600270003fb0fce
+060028000016e2a3
+0600290001fbb072
+06002a0002ebbf5c
+06002b000304af87
+06002c00000a20c9
+06002d000107505a
+06002e0002efffcf
+06002f00030bdf37
+0600300000d720b1
+0600310001084f6f
+060032000206a04c
+0600330003fdb021
+06003400000f8fe1
+0600350001f3dfa3
+0600360002faafef
+0600370003060059
+0600380000feaff6
+0600390001fc110b
+06003a0002f6e09b
+06003b000302f07e
+06003c0000fa2056
+06003d000103bfd4
+06003e00020ac0cd
+06003f000309cf77
+0600400000013f52
+0600410001f63004
+0600420002fc3f97
+06004300030ac03c
+0600440000139f5a
+0600450001fff07b
+06004600020630b4
+0600470003092f62
+0600480000fbcfc4
+0600490001fdf009
+06004a00020c4ffc
+06004b0003021091
+06004c00000c2170
+06004d0001f5e049
+06004e0002f93f94
+06004f000305e010
+070000040000003b
+070000050000003c
+0700000600000007
+070000030000003e
+0700000100000345
+0700000200003000
+0700000700000345
+0700000800003000
+0700000900000000
 ff00000000000000

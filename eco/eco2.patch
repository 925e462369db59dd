diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -7,7 +7,8 @@
 stream to the DMA engine on its east edge. A register ring on the south edge carries control and status. The
 base and the drop revision have the same ports and registers. The drop codes rep1 to rep3 tokens, which the base
 treats as errors. Release 1.1 is the ECO 1 revision of each, with the same ports and two more registers (ECO and
-CHUNKS_FALLBACK).
+CHUNKS_FALLBACK). The ECO 2 revisions keep those ports and registers; in them CHUNKS_BAD and PROTOCOL_ERRORS
+saturate at 0xFFFF, and ECO reads 2.
 
 Ports
 =====
@@ -608,8 +609,9 @@
    * - 0x06
      - ECO
      - RO
-     - 0 or 1
-     - ECO level. 0 in release 1.0, where the address is unknown, and 1 in the ECO 1 revisions
+     - 0, 1 or 2
+     - ECO level. 0 in release 1.0, where the address is unknown, 1 in the ECO 1 revisions and 2 in the ECO 2
+       revisions
    * - 0x08
      - CHUNKS_IN
      - RO
@@ -629,12 +631,12 @@
      - CHUNKS_BAD
      - RO
      - 0
-     - Bad chunks
+     - Bad chunks. Saturates at 0xFFFF in the ECO 2 revisions
    * - 0x0C
      - PROTOCOL_ERRORS
      - RO
      - 0
-     - Token overruns, tokens with a bad tok_tdest and raw overruns
+     - Token overruns, tokens with a bad tok_tdest and raw overruns. Saturates at 0xFFFF in the ECO 2 revisions
    * - 0x0D
      - CHUNKS_FALLBACK
      - RO
@@ -649,7 +651,10 @@
 it fell back to the stored form because its lane stopped coding or its coded form was not strictly shorter than
 the stored form (see the store rule). In the ECO 1 revisions CHUNKS_FALLBACK counts the third kind alone, at the
 same point as CHUNKS_STORED, so CHUNKS_STORED = CHUNKS_BAD + STORE_ALL chunks that were not bad +
-CHUNKS_FALLBACK between core resets (modulo 65,536). A bad STORE_ALL chunk counts as bad and not as a fallback.
+CHUNKS_FALLBACK between core resets (modulo 65,536). In the ECO 2 revisions this identity holds only while
+CHUNKS_BAD is below 0xFFFF: once CHUNKS_BAD has saturated, bad chunks go on counting in CHUNKS_STORED but no
+longer in CHUNKS_BAD, so firmware must not derive STORE_ALL chunks from the identity then. A bad STORE_ALL chunk
+counts as bad and not as a fallback.
 The packer decides a chunk's form, so a chunk whose lane finished coding but whose coded form with its header is
 not shorter than the stored form counts as a fallback. For example, the first chunk of a stream with S = 4,096
 and C = 4,093 is coded by its lane (C + 2 < S), but goes out stored since C + 6 is not less than S + 3, and counts
@@ -658,7 +663,10 @@
 STORE_ALL and CLEAR_ERRORS reach the core through two-flop synchronizers. CLEAR_ERRORS is a level: while the core
 sees it at 1, ERRORS is held at 0 and errors that occur are not recorded. The counters are not affected by it.
 Counters are 16 bits wide, wrap, count every event even when several arrive in one cycle, and are cleared with
-ERRORS by a core reset.
+ERRORS by a core reset. In the ECO 2 revisions CHUNKS_BAD and PROTOCOL_ERRORS saturate instead of wrapping: each
+stops at 0xFFFF, and a PROTOCOL_ERRORS sum past 0xFFFF in one cycle (up to three events may arrive together)
+leaves 0xFFFF, so that a burst of errors never reads as few or none. Both still clear on a core reset. The other
+counters (CHUNKS_IN, CHUNKS_OUT, CHUNKS_STORED and CHUNKS_FALLBACK) still wrap.
 
 CORE_READY is 1 while the core domain is out of reset. It comes from the core through a two-flop synchronizer.
 BUSY is 1 while a lane or the packer holds a chunk. STREAM_OPEN is 1 from the first raw beat of a stream until its
diff -ruN a/model/lze_model.py b/model/lze_model.py
--- a/model/lze_model.py
+++ b/model/lze_model.py
@@ -7,6 +7,12 @@
 PROPERTIES = 0x5A
 CHUNK_LIMIT = 4096
 
+# ECO level, read at register ECO (0x06)
+ECO_LEVEL = 2
+
+# top value of the 16-bit counters
+COUNT_TOP = 0xFFFF
+
 # token kinds
 LITERALS = 0
 MATCH = 1
@@ -319,12 +325,60 @@
         return self.stored_as == "fallback"
 
 
+def event(value):
+    """One event input of one cycle: 0 or 1."""
+    if value not in (0, 1):
+        raise ModelError(f"event input {value!r} is not 0 or 1")
+    return int(value)
+
+
+@dataclass
+class Counters:
+    """The status counters between core resets.
+
+    CHUNKS_BAD and PROTOCOL_ERRORS stop at 0xFFFF, and a sum past it leaves
+    0xFFFF; CHUNKS_IN, CHUNKS_OUT, CHUNKS_STORED and CHUNKS_FALLBACK wrap.
+    """
+    chunks_in: int = 0
+    chunks_out: int = 0
+    chunks_stored: int = 0
+    chunks_bad: int = 0
+    chunks_fallback: int = 0
+    protocol_errors: int = 0
+
+    def cycle(self, chunk_in=0, chunk_out=0, chunk_stored=0, chunk_bad=0, chunk_fallback=0,
+              raw_overrun=0, token_overrun=0, bad_dest=0):
+        """One core cycle's events; the three protocol events may come together."""
+        self.chunks_in = (self.chunks_in + event(chunk_in)) & COUNT_TOP
+        self.chunks_out = (self.chunks_out + event(chunk_out)) & COUNT_TOP
+        self.chunks_stored = (self.chunks_stored + event(chunk_stored)) & COUNT_TOP
+        self.chunks_fallback = (self.chunks_fallback + event(chunk_fallback)) & COUNT_TOP
+        self.chunks_bad = min(self.chunks_bad + event(chunk_bad), COUNT_TOP)
+        errors = event(raw_overrun) + event(token_overrun) + event(bad_dest)
+        self.protocol_errors = min(self.protocol_errors + errors, COUNT_TOP)
+
+    def chunk(self, info):
+        """One chunk in and out, counted by its ChunkInfo."""
+        self.cycle(chunk_in=1, chunk_out=1, chunk_stored=info.stored, chunk_bad=info.bad,
+                   chunk_fallback=info.fallback)
+
+    def core_reset(self):
+        self.chunks_in = self.chunks_out = self.chunks_stored = 0
+        self.chunks_bad = self.chunks_fallback = self.protocol_errors = 0
+
+    def registers(self):
+        """Address to value of ECO and the counters."""
+        return {0x06: ECO_LEVEL, 0x08: self.chunks_in, 0x09: self.chunks_out, 0x0A: self.chunks_stored,
+                0x0B: self.chunks_bad, 0x0C: self.protocol_errors, 0x0D: self.chunks_fallback}
+
+
 @dataclass
 class Result:
     output: bytes = b""
     end_markers: list = field(default_factory=list)
     streams: list = field(default_factory=list)
     chunks: list = field(default_factory=list)
+    counters: Counters = field(default_factory=Counters)
 
 
 def lane_chunk(queue, number, encoder):
@@ -445,6 +499,7 @@
             first = True
             need_properties = True
         result.chunks.append(info)
+        result.counters.chunk(info)
 
     output += stream
     result.output = bytes(output)
diff -ruN a/rtl/lze_pkg.sv b/rtl/lze_pkg.sv
--- a/rtl/lze_pkg.sv
+++ b/rtl/lze_pkg.sv
@@ -4,7 +4,7 @@
   localparam int LANES = 8;
 
   // ECO level, read at register 0x06
-  localparam logic [15:0] ECO_LEVEL = 16'h0001;
+  localparam logic [15:0] ECO_LEVEL = 16'h0002;
 
   // token kinds
   localparam logic [3:0] KIND_LITERAL = 4'd0;
diff -ruN a/rtl/lze_status.sv b/rtl/lze_status.sv
--- a/rtl/lze_status.sv
+++ b/rtl/lze_status.sv
@@ -33,6 +33,12 @@
 
   assign new_errors = {raw_overrun, bad_dest, chunk_bad, token_overrun};
 
+  // Saturating counts (ECO 2): the sums carry a seventeenth bit
+  logic [16:0] bad_sum;
+  logic [16:0] error_sum;
+  assign bad_sum = 17'(chunks_bad) + 17'(chunk_bad);
+  assign error_sum = 17'(protocol_errors) + 17'(raw_overrun) + 17'(token_overrun) + 17'(bad_dest);
+
   always_ff @(posedge clk) begin
     if (rst) begin
       busy <= 1'b0;
@@ -61,9 +67,10 @@
       chunks_in <= chunks_in + 16'(chunk_in);
       chunks_out <= chunks_out + 16'(chunk_out);
       chunks_stored <= chunks_stored + 16'(chunk_stored);
-      chunks_bad <= chunks_bad + 16'(chunk_bad);
       chunks_fallback <= chunks_fallback + 16'(chunk_fallback);
-      protocol_errors <= protocol_errors + 16'(raw_overrun) + 16'(token_overrun) + 16'(bad_dest);
+      // ECO 2: CHUNKS_BAD and PROTOCOL_ERRORS stop at 0xFFFF; a sum past it leaves 0xFFFF
+      chunks_bad <= bad_sum[16] ? 16'hFFFF : bad_sum[15:0];
+      protocol_errors <= error_sum[16] ? 16'hFFFF : error_sum[15:0];
     end
   end
 
diff -ruN a/tb/lze_status_tb.sv b/tb/lze_status_tb.sv
--- a/tb/lze_status_tb.sv
+++ b/tb/lze_status_tb.sv
@@ -1,4 +1,4 @@
-// Wrap of CHUNKS_FALLBACK in the status block, driven directly
+// Counters of the status block at their 16-bit limits, driven directly
 module lze_status_tb;
   timeunit 1ns;
   timeprecision 1ps;
@@ -33,9 +33,8 @@
   always #0.5 clk = ~clk;
 
   int failures = 0;
-  longint pulses = 0;
 
-  // expected outputs
+  // expected outputs: CHUNKS_BAD and PROTOCOL_ERRORS stop at 0xFFFF, the other counters wrap
   logic [15:0] expect_in = '0;
   logic [15:0] expect_out = '0;
   logic [15:0] expect_stored = '0;
@@ -44,6 +43,9 @@
   logic [15:0] expect_protocol = '0;
   logic [3:0]  expect_errors = '0;
 
+  // stored chunks that were neither bad nor fallbacks, as STORE_ALL chunks are
+  logic [15:0] store_all = '0;
+
   // Only the first few mismatches are printed, since a broken counter would fail every cycle
   task automatic mismatch(input string message);
     failures++;
@@ -51,91 +53,208 @@
       $error("%s", message);
   endtask
 
-  task automatic compare(input string step);
-    if (chunks_fallback !== expect_fallback)
-      mismatch($sformatf("%s: chunks_fallback %04x, expected %04x after %0d pulses", step, chunks_fallback,
-                         expect_fallback, pulses));
-    if ({chunks_in, chunks_out, chunks_stored, chunks_bad, protocol_errors} !==
-        {expect_in, expect_out, expect_stored, expect_bad, expect_protocol} ||
+  function automatic logic [15:0] saturated(input logic [15:0] count, input int events);
+    if (int'(count) + events > 65535)
+      return 16'hFFFF;
+    return count + 16'(events);
+  endfunction
+
+  function automatic string counts(input logic [15:0] in, input logic [15:0] out, input logic [15:0] stored,
+                                    input logic [15:0] bad, input logic [15:0] fallback, input logic [15:0] protocol,
+                                    input logic [3:0] error_bits);
+    return $sformatf("in %04x out %04x stored %04x bad %04x fallback %04x protocol %04x errors %b", in, out, stored,
+                     bad, fallback, protocol, error_bits);
+  endfunction
+
+  task automatic compare(input string step_name);
+    if ({chunks_in, chunks_out, chunks_stored, chunks_bad, chunks_fallback, protocol_errors} !==
+        {expect_in, expect_out, expect_stored, expect_bad, expect_fallback, expect_protocol} ||
         errors !== expect_errors || busy !== 1'b0 || stream_open !== 1'b0)
-      mismatch($sformatf("%s: in %04x out %04x stored %04x bad %04x protocol %04x errors %b busy %b open %b", step,
-                         chunks_in, chunks_out, chunks_stored, chunks_bad, protocol_errors, errors, busy, stream_open));
+      mismatch($sformatf("%s: %s busy %b open %b, expected %s", step_name,
+                         counts(chunks_in, chunks_out, chunks_stored, chunks_bad, chunks_fallback, protocol_errors,
+                                errors), busy, stream_open,
+                         counts(expect_in, expect_out, expect_stored, expect_bad, expect_fallback, expect_protocol,
+                                expect_errors)));
+  endtask
+
+  task automatic expect_value(input string step_name, input string name, input logic [15:0] value,
+                              input logic [15:0] expected);
+    if (value !== expected)
+      mismatch($sformatf("%s: %s %04x, expected %04x", step_name, name, value, expected));
   endtask
 
-  task automatic expect_count(input logic [15:0] value);
-    if (chunks_fallback !== value)
-      mismatch($sformatf("chunks_fallback %04x after %0d pulses, expected %04x", chunks_fallback, pulses, value));
+  // CHUNKS_STORED = CHUNKS_BAD + STORE_ALL chunks that were not bad + CHUNKS_FALLBACK, while CHUNKS_BAD < 0xFFFF
+  task automatic check_identity(input string step_name);
+    if (chunks_bad < 16'hFFFF && chunks_stored !== 16'(chunks_bad + store_all + chunks_fallback))
+      mismatch($sformatf("%s: stored %04x is not bad %04x + STORE_ALL %04x + fallback %04x", step_name,
+                         chunks_stored, chunks_bad, store_all, chunks_fallback));
   endtask
 
   // One clock with the given events, inputs changed on the falling edge
-  task automatic step(input bit fallback, input bit stored = 1'b0, input bit in = 1'b0, input bit bad = 1'b0,
-                      input bit overrun = 1'b0);
-    chunk_fallback = fallback;
-    chunk_stored = stored;
+  task automatic step(input bit in = 1'b0, input bit out = 1'b0, input bit stored = 1'b0, input bit bad = 1'b0,
+                      input bit fallback = 1'b0, input bit raw = 1'b0, input bit token = 1'b0,
+                      input bit dest = 1'b0);
     chunk_in = in;
-    chunk_out = in;
+    chunk_out = out;
+    chunk_stored = stored;
     chunk_bad = bad;
-    raw_overrun = overrun;
+    chunk_fallback = fallback;
+    raw_overrun = raw;
+    token_overrun = token;
+    bad_dest = dest;
     @(negedge clk);
-    {chunk_fallback, chunk_stored, chunk_in, chunk_out, chunk_bad, raw_overrun} = '0;
-    expect_fallback += 16'(fallback);
-    expect_stored += 16'(stored);
+    {chunk_in, chunk_out, chunk_stored, chunk_bad, chunk_fallback, raw_overrun, token_overrun, bad_dest} = '0;
     expect_in += 16'(in);
-    expect_out += 16'(in);
-    expect_bad += 16'(bad);
-    expect_protocol += 16'(overrun);
-    expect_errors |= {overrun, 1'b0, bad, 1'b0};
-    pulses += longint'(fallback);
+    expect_out += 16'(out);
+    expect_stored += 16'(stored);
+    expect_fallback += 16'(fallback);
+    expect_bad = saturated(expect_bad, int'(bad));
+    expect_protocol = saturated(expect_protocol, int'(raw) + int'(token) + int'(dest));
+    expect_errors |= {raw, dest, bad, token};
+    store_all += 16'(stored && !bad && !fallback);
   endtask
 
   task automatic core_reset();
     rst = 1'b1;
     repeat (3) @(negedge clk);
     rst = 1'b0;
-    {expect_in, expect_out, expect_stored, expect_bad, expect_fallback, expect_protocol} = '0;
+    {expect_in, expect_out, expect_stored, expect_bad, expect_fallback, expect_protocol, store_all} = '0;
     expect_errors = '0;
   endtask
 
+  // PROTOCOL_ERRORS up to a value, with every mix of the three events in a cycle on the way
+  task automatic protocol_up_to(input logic [15:0] target);
+    int mix;
+    logic [2:0] events;
+    mix = 0;
+    while (int'(expect_protocol) + 3 <= int'(target)) begin
+      events = 3'(mix % 7 + 1);
+      step(.raw(events[0]), .token(events[1]), .dest(events[2]));
+      compare("protocol errors count up");
+      mix++;
+    end
+    while (expect_protocol != target) begin
+      step(.raw(1'b1));
+      compare("protocol errors count up");
+    end
+    expect_value("protocol errors count up", "PROTOCOL_ERRORS", protocol_errors, target);
+  endtask
+
+  // From a core reset, PROTOCOL_ERRORS at a value, then events in one cycle twice
+  task automatic protocol_edge(input logic [15:0] start, input bit raw, input bit token, input bit dest,
+                               input logic [15:0] expected);
+    string name;
+    name = $sformatf("PROTOCOL_ERRORS %04x + %0d", start, int'(raw) + int'(token) + int'(dest));
+    core_reset();
+    compare("core reset");
+    protocol_up_to(start);
+    step(.raw(raw), .token(token), .dest(dest));
+    compare(name);
+    expect_value(name, "PROTOCOL_ERRORS", protocol_errors, expected);
+    step(.raw(raw), .token(token), .dest(dest));
+    compare({name, " twice"});
+    expect_value({name, " twice"}, "PROTOCOL_ERRORS", protocol_errors, 16'hFFFF);
+  endtask
+
   initial begin
+    // Saturation takes 65,535 or more events, far more chunks than a top-level run can send in its time, so the
+    // counters' limits are checked here on the status block alone.
     repeat (4) @(negedge clk);
     rst = 1'b0;
     @(negedge clk);
     compare("after reset");
 
-    // other counters off zero first
-    step(1'b0, 1'b1, 1'b1);
-    step(1'b0, 1'b1, 1'b1, 1'b1);
-    step(1'b0, 1'b0, 1'b1, 1'b0, 1'b1);
-    compare("other events");
+    // 65,536 bad chunks stored, then one fallback
+    repeat (65534) begin
+      step(.in(1'b1), .out(1'b1), .stored(1'b1), .bad(1'b1));
+      compare("bad chunks");
+      check_identity("bad chunks");
+    end
+    expect_value("65,534 bad chunks", "CHUNKS_BAD", chunks_bad, 16'hFFFE);
+    step(.in(1'b1), .out(1'b1), .stored(1'b1), .bad(1'b1));
+    compare("bad chunk 65,535");
+    expect_value("CHUNKS_BAD FFFE + 1", "CHUNKS_BAD", chunks_bad, 16'hFFFF);
+    expect_value("bad chunk 65,535", "CHUNKS_IN", chunks_in, 16'hFFFF);
+    expect_value("bad chunk 65,535", "CHUNKS_OUT", chunks_out, 16'hFFFF);
+    expect_value("bad chunk 65,535", "CHUNKS_STORED", chunks_stored, 16'hFFFF);
+    step(.in(1'b1), .out(1'b1), .stored(1'b1), .bad(1'b1));
+    compare("bad chunk 65,536");
+    expect_value("CHUNKS_BAD FFFF + 1", "CHUNKS_BAD", chunks_bad, 16'hFFFF);
+    expect_value("CHUNKS_IN FFFF + 1", "CHUNKS_IN", chunks_in, 16'h0000);
+    expect_value("CHUNKS_OUT FFFF + 1", "CHUNKS_OUT", chunks_out, 16'h0000);
+    expect_value("CHUNKS_STORED FFFF + 1", "CHUNKS_STORED", chunks_stored, 16'h0000);
+    step(.in(1'b1), .out(1'b1), .stored(1'b1), .fallback(1'b1));
+    compare("fallback after 65,536 bad chunks");
+    expect_value("fallback after 65,536 bad chunks", "CHUNKS_STORED", chunks_stored, 16'h0001);
+    expect_value("fallback after 65,536 bad chunks", "CHUNKS_BAD", chunks_bad, 16'hFFFF);
+    expect_value("fallback after 65,536 bad chunks", "CHUNKS_FALLBACK", chunks_fallback, 16'h0001);
+    expect_value("fallback after 65,536 bad chunks", "PROTOCOL_ERRORS", protocol_errors, 16'h0000);
 
-    // up to the top value, one pulse a cycle
+    // a saturated CHUNKS_BAD clears on a core reset and counts again
+    core_reset();
+    compare("core reset after CHUNKS_BAD saturated");
+    expect_value("core reset after CHUNKS_BAD saturated", "CHUNKS_BAD", chunks_bad, 16'h0000);
+    step(.in(1'b1), .out(1'b1), .stored(1'b1), .bad(1'b1));
+    compare("bad chunk after core reset");
+    expect_value("bad chunk after core reset", "CHUNKS_BAD", chunks_bad, 16'h0001);
+
+    // PROTOCOL_ERRORS at its top, up to three events in one cycle
+    protocol_edge(16'hFFFE, 1'b1, 1'b0, 1'b0, 16'hFFFF);
+    protocol_edge(16'hFFFE, 1'b0, 1'b1, 1'b0, 16'hFFFF);
+    protocol_edge(16'hFFFE, 1'b0, 1'b0, 1'b1, 16'hFFFF);
+    protocol_edge(16'hFFFD, 1'b1, 1'b1, 1'b1, 16'hFFFF);
+    protocol_edge(16'hFFFE, 1'b1, 1'b1, 1'b1, 16'hFFFF);
+    protocol_edge(16'hFFFD, 1'b1, 1'b0, 1'b1, 16'hFFFF);
+    protocol_edge(16'hFFFC, 1'b1, 1'b1, 1'b1, 16'hFFFF);
+    protocol_edge(16'hFFFB, 1'b1, 1'b1, 1'b1, 16'hFFFE);
+    step(.raw(1'b1));
+    compare("PROTOCOL_ERRORS FFFF + 1");
+    expect_value("PROTOCOL_ERRORS FFFF + 1", "PROTOCOL_ERRORS", protocol_errors, 16'hFFFF);
+    step(.raw(1'b1), .token(1'b1), .dest(1'b1));
+    compare("PROTOCOL_ERRORS FFFF + 3");
+    expect_value("PROTOCOL_ERRORS FFFF + 3", "PROTOCOL_ERRORS", protocol_errors, 16'hFFFF);
+    repeat (3) step();
+    compare("PROTOCOL_ERRORS at its top without events");
+
+    // a saturated PROTOCOL_ERRORS clears on a core reset and counts again
+    core_reset();
+    compare("core reset after PROTOCOL_ERRORS saturated");
+    expect_value("core reset after PROTOCOL_ERRORS saturated", "PROTOCOL_ERRORS", protocol_errors, 16'h0000);
+    step(.token(1'b1), .dest(1'b1));
+    compare("protocol errors after core reset");
+    expect_value("protocol errors after core reset", "PROTOCOL_ERRORS", protocol_errors, 16'h0002);
+
+    // CHUNKS_FALLBACK wraps: up to the top value, one pulse a cycle, with other counters off zero first
+    core_reset();
+    step(.in(1'b1), .stored(1'b1));
+    step(.out(1'b1), .stored(1'b1), .bad(1'b1));
+    step(.in(1'b1), .raw(1'b1));
+    compare("other events");
     repeat (65535) begin
-      step(1'b1);
-      compare("count up");
+      step(.fallback(1'b1));
+      compare("fallback count up");
     end
-    expect_count(16'hFFFF);
-
-    // the wrap
-    step(1'b1);
-    compare("wrap");
-    expect_count(16'h0000);
+    expect_value("65,535 fallbacks", "CHUNKS_FALLBACK", chunks_fallback, 16'hFFFF);
+    step(.fallback(1'b1));
+    compare("fallback wrap");
+    expect_value("CHUNKS_FALLBACK FFFF + 1", "CHUNKS_FALLBACK", chunks_fallback, 16'h0000);
 
     // after the wrap, with gaps and with a stored chunk in the same cycle as a real fallback has
-    step(1'b1, 1'b1);
-    step(1'b0);
-    step(1'b1);
-    step(1'b1, 1'b0, 1'b1);
-    repeat (3) step(1'b0);
+    step(.fallback(1'b1), .stored(1'b1));
+    step();
+    step(.fallback(1'b1));
+    step(.fallback(1'b1), .in(1'b1), .out(1'b1));
+    repeat (3) step();
     compare("after the wrap");
-    expect_count(16'h0003);
+    expect_value("after the wrap", "CHUNKS_FALLBACK", chunks_fallback, 16'h0003);
 
     // core reset clears it, and counting starts again
     core_reset();
     compare("core reset");
-    expect_count(16'h0000);
-    step(1'b1);
-    compare("first pulse after core reset");
-    expect_count(16'h0001);
+    expect_value("core reset", "CHUNKS_FALLBACK", chunks_fallback, 16'h0000);
+    step(.fallback(1'b1));
+    compare("first fallback after core reset");
+    expect_value("first fallback after core reset", "CHUNKS_FALLBACK", chunks_fallback, 16'h0001);
 
     if (failures == 0) begin
       $display("STATUS-WRAP PASS");
@@ -147,7 +266,7 @@
   end
 
   initial begin
-    #200us;
+    #2ms;
     $display("STATUS-WRAP FAIL (watchdog)");
     $fatal(1);
   end
diff -ruN a/tb/lze_tb.sv b/tb/lze_tb.sv
--- a/tb/lze_tb.sv
+++ b/tb/lze_tb.sv
@@ -28,7 +28,7 @@
   localparam logic [7:0] REG_CHUNKS_FALLBACK = 8'h0D;
 
   localparam logic [15:0] ID_VALUE = 16'h4C5A;
-  localparam logic [15:0] ECO_VALUE = 16'h0001;
+  localparam logic [15:0] ECO_VALUE = 16'h0002;
 
   localparam logic [15:0] ERROR_TOKEN_OVERRUN = 16'h0001;
   localparam logic [15:0] ERROR_BAD_CHUNK = 16'h0002;
@@ -246,6 +246,11 @@
 
   // vector loading
 
+  // CHUNKS_BAD and PROTOCOL_ERRORS stop at 0xFFFF
+  function automatic logic [15:0] saturated(input int count);
+    return count > 'hFFFF ? 16'hFFFF : 16'(count);
+  endfunction
+
   function automatic bit beat_ends_chunk(input int index);
     if (raw_mem[index][136])
       return 1'b1;
@@ -923,14 +928,19 @@
   task automatic check_registers();
     logic [7:0] address [13];
     logic [15:0] expected [13];
+    logic [15:0] bad_value, protocol_value;
     string name [13];
     address = '{REG_ID, REG_REVISION, REG_ECO, REG_LANES, REG_CONTROL, REG_CHUNKS_OUT, REG_STATUS, REG_CHUNKS_IN,
                 REG_CHUNKS_STORED, REG_CHUNKS_BAD, REG_CHUNKS_FALLBACK, REG_PROTOCOL_ERRORS, REG_ERRORS};
     name = '{"ID", "REVISION", "ECO", "LANES", "CONTROL", "CHUNKS_OUT", "STATUS", "CHUNKS_IN", "CHUNKS_STORED",
              "CHUNKS_BAD", "CHUNKS_FALLBACK", "PROTOCOL_ERRORS", "ERRORS"};
+    // a function's result is taken into a variable first: Verilator 5.046 reads a function call inside an
+    // assignment pattern as 0
+    bad_value = saturated(expect_bad);
+    protocol_value = saturated(expect_protocol);
     expected = '{ID_VALUE, REVISION, ECO_VALUE, 16'(LANES), control_shadow, 16'(expect_chunks_out),
                  {13'd0, expect_stream_open, 1'b0, 1'b1}, 16'(expect_chunks_in), 16'(expect_stored),
-                 16'(expect_bad), 16'(expect_fallback), 16'(expect_protocol), expect_errors};
+                 bad_value, 16'(expect_fallback), protocol_value, expect_errors};
     repeat (16) @(posedge ring_clk);
     for (int i = 0; i < 13; i++)
       ring_expect(address[i], expected[i], name[i]);
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -12,8 +12,8 @@
 sys.path.insert(0, str(ROOT / "model"))
 
 import gen_cases  # noqa: E402
-from lze_model import (LITERALS, MATCH, REP0, SHORT_REP, ChunkEncoder, code_chunk, encode,  # noqa: E402
-                       make_token)
+from lze_model import (ECO_LEVEL, LITERALS, MATCH, REP0, SHORT_REP, ChunkEncoder, ChunkInfo,  # noqa: E402
+                       Counters, ModelError, code_chunk, encode, make_token)
 from match_finder import find_tokens  # noqa: E402
 
 FILTERS = [{"id": lzma.FILTER_LZMA2, "dict_size": 4096, "lc": 0, "lp": 0, "pb": 2}]
@@ -252,6 +252,10 @@
         store_all = sum(info.store_all and not info.bad for info in result.chunks)
         fallback = sum(info.fallback for info in result.chunks)
         assert stored == bad + store_all + fallback, name
+        counters = result.counters
+        assert (counters.chunks_in, counters.chunks_out) == (len(result.chunks), len(result.chunks)), name
+        assert (counters.chunks_stored, counters.chunks_bad, counters.chunks_fallback) == (stored, bad, fallback), name
+        assert counters.protocol_errors == 0, name
 
 
 def test_fallback_first_chunk_at_raw_minus_three():
@@ -377,3 +381,128 @@
         payloads.add(encoder.finish())
         tables.add(tuple(encoder.probs))
     assert len(payloads) == 1 and len(tables) == 4
+
+
+def stored_identity(counters, store_all):
+    """CHUNKS_STORED = CHUNKS_BAD + STORE_ALL chunks that were not bad + CHUNKS_FALLBACK, modulo 65,536."""
+    return counters.chunks_stored == (counters.chunks_bad + store_all + counters.chunks_fallback) & 0xFFFF
+
+
+def test_eco_level():
+    assert ECO_LEVEL == 2
+    assert Counters().registers()[0x06] == 2
+
+
+def test_chunks_bad_saturates():
+    counters = Counters(chunks_bad=0xFFFE)
+    counters.cycle(chunk_bad=1)
+    assert counters.chunks_bad == 0xFFFF
+    counters.cycle(chunk_bad=1)
+    assert counters.chunks_bad == 0xFFFF
+    counters.cycle()
+    assert counters.chunks_bad == 0xFFFF
+    assert counters.registers()[0x0B] == 0xFFFF
+
+
+@pytest.mark.parametrize("start, events, expected", [
+    (0xFFFE, (1, 0, 0), 0xFFFF),
+    (0xFFFE, (0, 1, 0), 0xFFFF),
+    (0xFFFE, (0, 0, 1), 0xFFFF),
+    (0xFFFD, (1, 1, 1), 0xFFFF),
+    (0xFFFE, (1, 1, 1), 0xFFFF),
+    (0xFFFC, (1, 1, 1), 0xFFFF),
+    (0xFFFB, (1, 1, 1), 0xFFFE),
+    (0xFFFD, (1, 0, 1), 0xFFFF),
+    (0xFFFE, (0, 1, 1), 0xFFFF),
+    (0xFFFF, (1, 0, 0), 0xFFFF),
+    (0xFFFF, (0, 0, 1), 0xFFFF),
+    (0xFFFF, (1, 1, 1), 0xFFFF),
+    (0xFFFF, (0, 0, 0), 0xFFFF),
+])
+def test_protocol_errors_saturate(start, events, expected):
+    counters = Counters(protocol_errors=start)
+    raw_overrun, token_overrun, bad_dest = events
+    counters.cycle(raw_overrun=raw_overrun, token_overrun=token_overrun, bad_dest=bad_dest)
+    assert counters.protocol_errors == expected
+    assert counters.registers()[0x0C] == expected
+
+
+def test_protocol_events_in_one_cycle():
+    counters = Counters()
+    for events in [(1, 0, 0), (0, 1, 0), (0, 0, 1), (1, 1, 0), (1, 0, 1), (0, 1, 1), (1, 1, 1), (0, 0, 0)]:
+        before = counters.protocol_errors
+        counters.cycle(raw_overrun=events[0], token_overrun=events[1], bad_dest=events[2])
+        assert counters.protocol_errors == before + sum(events)
+    assert counters.protocol_errors == 12
+
+
+def test_saturating_counters_count_up_to_the_top():
+    counters = Counters()
+    for _ in range(21845):
+        counters.cycle(chunk_bad=1, raw_overrun=1, token_overrun=1, bad_dest=1)
+    assert (counters.chunks_bad, counters.protocol_errors) == (21845, 0xFFFF)
+    for _ in range(43689):
+        counters.cycle(chunk_bad=1, bad_dest=1)
+    assert (counters.chunks_bad, counters.protocol_errors) == (0xFFFE, 0xFFFF)
+    counters.cycle(chunk_bad=1)
+    assert counters.chunks_bad == 0xFFFF
+
+
+def test_core_reset_clears_saturated_counters():
+    counters = Counters(chunks_in=0xFFFF, chunks_out=0xFFFF, chunks_stored=0xFFFF, chunks_bad=0xFFFF,
+                        chunks_fallback=0xFFFF, protocol_errors=0xFFFF)
+    counters.cycle(chunk_bad=1, raw_overrun=1, token_overrun=1, bad_dest=1)
+    assert (counters.chunks_bad, counters.protocol_errors) == (0xFFFF, 0xFFFF)
+    counters.core_reset()
+    assert counters == Counters()
+    assert all(value == 0 for address, value in counters.registers().items() if address != 0x06)
+    counters.cycle(chunk_bad=1, raw_overrun=1, bad_dest=1)
+    assert (counters.chunks_bad, counters.protocol_errors) == (1, 2)
+
+
+def test_other_counters_wrap():
+    counters = Counters(chunks_in=0xFFFF, chunks_out=0xFFFF, chunks_stored=0xFFFF, chunks_bad=0x1234,
+                        chunks_fallback=0xFFFF, protocol_errors=0x4321)
+    counters.cycle(chunk_in=1, chunk_out=1, chunk_stored=1, chunk_fallback=1)
+    assert counters == Counters(chunks_bad=0x1234, protocol_errors=0x4321)
+    counters.cycle(chunk_in=1, chunk_out=1, chunk_stored=1, chunk_fallback=1)
+    assert counters == Counters(chunks_in=1, chunks_out=1, chunks_stored=1, chunks_bad=0x1234, chunks_fallback=1,
+                                protocol_errors=0x4321)
+    assert counters.registers() == {0x06: 2, 0x08: 1, 0x09: 1, 0x0A: 1, 0x0B: 0x1234, 0x0C: 0x4321, 0x0D: 1}
+
+
+def test_events_are_single_bits():
+    with pytest.raises(ModelError):
+        Counters().cycle(raw_overrun=2)
+
+
+def test_stored_identity_until_chunks_bad_saturates():
+    bad = ChunkInfo(raw_size=1, bad=True, stored=True, stored_as="bad")
+    fallback = ChunkInfo(raw_size=1, stored=True, stored_as="fallback")
+    counters = Counters()
+    checked = 0
+    for _ in range(65536):
+        counters.chunk(bad)
+        if counters.chunks_bad < 0xFFFF:
+            assert stored_identity(counters, 0)
+            checked += 1
+    assert checked == 65534
+    counters.chunk(fallback)
+    assert (counters.chunks_stored, counters.chunks_bad, counters.chunks_fallback) == (1, 0xFFFF, 1)
+    assert (counters.chunks_in, counters.chunks_out) == (1, 1)
+    # the identity is not used once CHUNKS_BAD has saturated: it would give 0, not 1
+    assert not stored_identity(counters, 0)
+
+
+def test_encode_saturates_chunks_bad():
+    count = 65537
+    chunks = [(b"a", number == count - 1) for number in range(count)]
+    tokens = [[(make_token(7, chunk=number), True)] for number in range(count - 1)]
+    tokens.append([(make_token(LITERALS, 1, chunk=count - 1), True)])
+    result = encode(chunks, tokens)
+    assert all(info.violation == "reserved kind" for info in result.chunks[:-1])
+    assert result.chunks[-1].fallback
+    counters = result.counters
+    assert (counters.chunks_stored, counters.chunks_bad, counters.chunks_fallback) == (1, 0xFFFF, 1)
+    assert (counters.chunks_in, counters.chunks_out, counters.protocol_errors) == (1, 1, 0)
+    assert decodes_to(result.streams[0], b"a" * count)

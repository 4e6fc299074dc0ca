diff --git a/tb/vdll_tb.sv b/tb/vdll_tb.sv
index ecdfc86..fd17674 100644
--- a/tb/vdll_tb.sv
+++ b/tb/vdll_tb.sv
@@ -26,6 +26,7 @@ module vdll_tb;
   localparam logic [7:0] OP_SAMPLES_OFF = 8'h16;
   localparam logic [7:0] OP_EXPECT_PORTS = 8'h17;
   localparam logic [7:0] OP_SWEEP_BEGIN = 8'h18;
+  localparam logic [7:0] OP_BIST_LEVEL = 8'h19;
   localparam logic [7:0] OP_END = 8'h1F;
 
   // access modes
@@ -273,6 +274,7 @@ module vdll_tb;
   int core_reset_left = 0;
   int bus_reset_left = 0;
   int bist_left = 0;
+  bit bist_held = 1'b0;
   bit tick_now = 1'b0;
 
   function automatic logic [31:0] field_cycle(input logic [191:0] word);
@@ -361,6 +363,8 @@ module vdll_tb;
         end
         OP_BIST_START:
           bist_left = 4;
+        OP_BIST_LEVEL:
+          bist_held = field_data(word)[0];
         OP_SAMPLES_ON: begin
           sampling = 1'b1;
           sample_origin = drive_cycle;
@@ -408,7 +412,7 @@ module vdll_tb;
       s_axi_aresetn = 1'b1;
     end
 
-    bist_start = bist_left > 0;
+    bist_start = bist_held || bist_left > 0;
     if (bist_left > 0)
       bist_left--;
 
diff --git a/tests/cases/gen_vectors.py b/tests/cases/gen_vectors.py
index 1c691de..db1e416 100644
--- a/tests/cases/gen_vectors.py
+++ b/tests/cases/gen_vectors.py
@@ -62,6 +62,7 @@ LEADS = range(8, 13)
 # load in each register on its way and 2 comes just after it.
 LOAD_RESETS = [('core', offset) for offset in range(-5, 3)] + [('bus', -5), ('both', -5)]
 SATURATION_RESETS = range(-3, 3)
+BIST_RESET_LENGTHS = range(RESET_LENGTH, RESET_LENGTH + 9, 4)
 
 
 OP_WRITE = 0x01
@@ -76,6 +77,7 @@ OP_SAMPLES_ON = 0x15
 OP_SAMPLES_OFF = 0x16
 OP_EXPECT_PORTS = 0x17
 OP_SWEEP_BEGIN = 0x18
+OP_BIST_LEVEL = 0x19
 OP_END = 0x1F
 
 RESPONSE_FREE = 1 << 0
@@ -417,11 +419,13 @@ class Stream:
             self.write(ram_address(ram, word), value, **options)
 
     # resets and BIST
-    def reset(self, kind, cycle):
+    def reset(self, kind, cycle, length=RESET_LENGTH):
+        # the model dates an interrupted update from RESET_LENGTH, so longer resets only between updates
+        assert length == RESET_LENGTH or self.model.update is None, length
         self.advance(cycle)
         opcode = {'core': OP_CORE_RESET, 'bus': OP_BUS_RESET, 'both': OP_BOTH_RESET}[kind]
-        self.emit(cycle, opcode, data=RESET_LENGTH)
-        end = cycle + RESET_LENGTH
+        self.emit(cycle, opcode, data=length)
+        end = cycle + length
         self.advance(end)
         if kind in ('core', 'both'):
             self.model.reset_core(end)
@@ -434,6 +438,15 @@ class Stream:
         self.emit(cycle, OP_BIST_START)
         self.model.bist_start(cycle)
 
+    def bist_level(self, cycle, level, request=False):
+        # bist_start stays at `level` from `cycle` on, and the model hears only of a rise that requests a run
+        early = cycle < self.now
+        assert not (early and request), cycle
+        self.advance(max(cycle, self.now))
+        self.emit(cycle, OP_BIST_LEVEL, data=level, early=early)
+        if request:
+            self.model.bist_start(cycle)
+
     def end(self, cycle=None):
         cycle = self.slot() if cycle is None else cycle
         self.advance(cycle)
@@ -1653,9 +1666,80 @@ def test_bist(stream):
         else:
             handler(stream, correlations=False)
             read_residuals(stream)
+
+    # bist_start held high through resets, with updates stopped
+    stream.write(CTRL, stream.peek(CTRL) & ~RUN)
+    bist_resets(stream)
     stream.end()
 
 
+def level_run(stream, request):
+    # a rise sampled in cycle `request` between updates, after which bist_start stays high
+    stream.bist_level(request, 1, request=True)
+    done = request + stream.model.bist_cycles()
+    stream.plan_window(request, done)
+    stream.expect_ports(request + PITCH, bist_done=0)
+
+    # memories refused during the run
+    cycle = request + GUARD
+    stream.read(STATUS, at=cycle)
+    for ram in ('gain0', 'gain1', 'sat', 'filt', 'corr'):
+        cycle += PITCH
+        stream.read(ram_address(ram, 231), at=cycle)
+
+    # bist_done exactly at the run's end
+    stream.expect_ports(done - 1, bist_done=0)
+    stream.expect_ports(done, bist_done=1, bist_fail=0)
+    stream.bus_free = max(stream.bus_free, done + GUARD)
+    return done
+
+
+def bist_reset(stream, kind, length, rise=None):
+    # words written between runs, then a reset of `length` cycles with bist_start raised `rise` cycles into it
+    rng = stream.rng
+    idle = 'gain0' if stream.peek(STATUS) & 2 else 'gain1'
+    written = [(idle, rng.randrange(256)), ('sat', rng.randrange(256)), ('filt', rng.randrange(256)),
+               ('corr', rng.randrange(256)), ('corr', 231)]
+    for ram, word in written:
+        value = random_word(rng, ram)
+        stream.write_word(ram, word, value)
+        assert stream.model.ram(ram)[word] == value
+
+    start = stream.slot() + GUARD
+    end = stream.reset(kind, start, length)
+    if rise is not None:
+        assert 0 < rise < length
+        stream.bist_level(start + rise, 1)
+
+    # no run after the release
+    stream.read(STATUS, at=end + 12, deadline=RESET_LENGTH + 200)
+    stream.bus_free = end + 12 + PITCH
+    compare_words(stream, written)
+    stream.expect_ports(max(stream.slot(), end + stream.model.bist_cycles() + BIST_MARGIN), bist_done=0)
+    return written
+
+
+def bist_resets(stream):
+    level_run(stream, stream.slot() + GUARD)
+
+    # bist_start high through resets of each length
+    for kind in ('core', 'both'):
+        for length in BIST_RESET_LENGTHS:
+            bist_reset(stream, kind, length)
+
+    # a level raised while the core domain is in reset
+    for kind in ('core', 'both'):
+        stream.bist_level(stream.slot(), 0)
+        written = bist_reset(stream, kind, BIST_RESET_LENGTHS[1], rise=BIST_RESET_LENGTHS[1] // 2)
+
+    # a rise after the resets still starts a run, which clears the words written before it
+    stream.bist_level(stream.slot(), 0)
+    level_run(stream, stream.slot() + GUARD)
+    stream.read(STATUS)
+    compare_words(stream, written)
+    assert all(stream.model.ram(ram)[word] == 0 for ram, word in written)
+
+
 def test_configuration(stream):
     setup = start_tracking(stream)
     ticks = [first_tick(stream) + k * TICK_SPACING for k in range(5)]

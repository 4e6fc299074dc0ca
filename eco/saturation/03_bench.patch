diff --git a/tb/vdll_tb.sv b/tb/vdll_tb.sv
index c236fa5..ecdfc86 100644
--- a/tb/vdll_tb.sv
+++ b/tb/vdll_tb.sv
@@ -35,6 +35,8 @@ module vdll_tb;
   localparam int MODE_EITHER = 3;
   localparam int MODE_MONOTONE = 4;
   localparam int MODE_AFTER_BIST_DONE = 5;
+  localparam int MODE_LEAD = 6;
+  localparam int MODE_REFERENCE = 7;
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -297,6 +299,10 @@ module vdll_tb;
     return word[135:132];
   endfunction
 
+  function automatic int field_lead(input logic [191:0] word);
+    return int'(word[137:132]);
+  endfunction
+
   function automatic logic [3:0] field_ready_delay(input logic [191:0] word);
     return word[131:128];
   endfunction
@@ -549,7 +555,7 @@ module vdll_tb;
     end
 
     // a conditional read follows the answer to the last write whose answer was left free
-    either = mode[MODE_EITHER];
+    either = mode[MODE_EITHER] || mode[MODE_LEAD];
     if (mode[MODE_CONDITIONAL]) begin
       if (slot_response == SLOT_OKAY)
         alternative = expected;
@@ -566,6 +572,8 @@ module vdll_tb;
                                   expected == alternative ? "" : $sformatf(" or %h", alternative), data, response));
       else if (mode[MODE_MONOTONE] && slot_response == SLOT_ABORTED && (expected & mask) != (alternative & mask))
         check_monotone(got_new);
+      else if (mode[MODE_LEAD])
+        record_lead(got_new);
     end else if (mode[MODE_RESPONSE_FREE]) begin
       if (response == OKAY && (data & mask) != (expected & mask))
         report_mismatch($sformatf("read %h: expected %h under mask %h, got %h", field_address(current),
@@ -596,6 +604,46 @@ module vdll_tb;
     end
   endtask
 
+  // A read stamped `lead` cycles before the first cycle in which a read returns the new value sees it when its
+  // bus path is at least that long. The path depends only on the stamp's clk_ctrl phase, so in each phase the
+  // reference reads (UPDATE_DONE, new from T + U + 1) and the others (SATURATION_COUNT, new from P + 3) must
+  // change at one lead.
+  int lead_new [2][2] = '{'{-1, -1}, '{-1, -1}};
+  int lead_old [2][2] = '{'{64, 64}, '{64, 64}};
+  bit leads_used = 1'b0;
+
+  task automatic record_lead(input bit got_new);
+    int group;
+    int phase;
+    int lead;
+
+    group = field_mode(current)[MODE_REFERENCE] ? 1 : 0;
+    phase = field_cycle(current) % 2;
+    lead = field_lead(current);
+    leads_used = 1'b1;
+    if (got_new && lead > lead_new[group][phase])
+      lead_new[group][phase] = lead;
+    if (!got_new && lead < lead_old[group][phase])
+      lead_old[group][phase] = lead;
+    if (lead_new[group][phase] >= lead_old[group][phase])
+      report_mismatch($sformatf("read %h stamped %0d before its event saw %s, but leads of %0d and %0d saw the other",
+                                field_address(current), lead, got_new ? "the new value" : "the old value",
+                                lead_new[group][phase], lead_old[group][phase]));
+  endtask
+
+  task automatic check_leads();
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int group = 0; group < 2; group++)
+        if (lead_new[group][phase] + 1 != lead_old[group][phase])
+          report_mismatch($sformatf("%s reads of stamp phase %0d: new up to lead %0d and old from %0d, not adjacent",
+                                    group == 1 ? "reference" : "timed", phase, lead_new[group][phase],
+                                    lead_old[group][phase]));
+      if (lead_new[0][phase] != lead_new[1][phase])
+        report_mismatch($sformatf("stamp phase %0d: reads see the change at lead %0d, the reference at lead %0d",
+                                  phase, lead_new[0][phase], lead_new[1][phase]));
+    end
+  endtask
+
   task automatic start_transfer();
     current = axi_queue.pop_front();
     master_busy = 1'b1;
@@ -740,6 +788,7 @@ module vdll_tb;
     logic [191:0] id_read;
     string command_file;
     string sample_file;
+    string vector_dir;
     int unsigned last_stamp;
 
     for (int i = 0; i < COMMAND_WORDS; i++)
@@ -766,7 +815,7 @@ module vdll_tb;
       drive_cycle_inputs(settled_cycle + 1);
     end
 
-    if (master_busy || reads_checked != 1 || last_read_response != OKAY || last_read_data[31:8] != 24'h5644_01
+    if (master_busy || reads_checked != 1 || last_read_response != OKAY || last_read_data[31:8] != 24'h5644_02
         || last_read_data[7:0] < 8 || last_read_data[7:0] > 12) begin
       $display("BENCH FAIL: ID read gave %h response %b", last_read_data, last_read_response);
       $error("no usable ID register");
@@ -775,8 +824,12 @@ module vdll_tb;
     num_channels = last_read_data[7:0];
     reads_checked = 0;
 
-    command_file = $sformatf("tests/cases/vectors/%s_n%0d.cmd.hex", test_name, num_channels);
-    sample_file = $sformatf("tests/cases/vectors/%s_n%0d.smp.hex", test_name, num_channels);
+    if (!$value$plusargs("vectors=%s", vector_dir))
+      vector_dir = "tests/cases/vectors/";
+    if (vector_dir.len() > 0 && vector_dir[vector_dir.len() - 1] != "/")
+      vector_dir = {vector_dir, "/"};
+    command_file = $sformatf("%s%s_n%0d.cmd.hex", vector_dir, test_name, num_channels);
+    sample_file = $sformatf("%s%s_n%0d.smp.hex", vector_dir, test_name, num_channels);
     for (int i = 0; i < COMMAND_WORDS; i++)
       command_words[i] = '0;
     $readmemh(command_file, command_words);
@@ -802,6 +855,8 @@ module vdll_tb;
     end
     if (measure_pending)
       report_mismatch($sformatf("no UPDATE_DONE interrupt for the tick at %0d", measure_tick));
+    if (leads_used)
+      check_leads();
     finish_run();
   end
 
diff --git a/tests/cases/gen_vectors.py b/tests/cases/gen_vectors.py
index 4c46363..1c691de 100644
--- a/tests/cases/gen_vectors.py
+++ b/tests/cases/gen_vectors.py
@@ -16,7 +16,7 @@ from model import program as formats
 from model import scenario
 from model.ca_code import advance, ca_chips
 from model.engine import MASK64, round_shift, signed
-from model.vdll import VdllModel
+from model.vdll import COUNT_DELAY, VdllModel
 
 VECTOR_DIR = os.path.join(HERE, 'vectors')
 CHANNEL_COUNTS = range(8, 13)
@@ -27,6 +27,9 @@ PREAMBLE_RESET_END = 25
 PREAMBLE_ID_READ = 48
 STREAM_START = 256
 
+# clk_ctrl rises on core edge R + 3 and every second edge after, R being the first edge that samples the release
+CTRL_EDGE_PARITY = (PREAMBLE_RESET_END + 3) % 2
+
 # bus accesses stay GUARD cycles away from ticks and loads, last up to SPAN cycles and follow each other PITCH apart
 TICK_SPACING = 8000
 RESET_LENGTH = 16
@@ -43,17 +46,22 @@ SHORTEST = 'shortest'
 
 WORKLOAD_TICKS = 8
 ENGINE_ACCESS_TICKS = 12
-COLLISION_TICKS = 7
+COLLISION_TICKS = 17
 RSQRT_TICKS = 14
 SWEEP_OFFSETS = range(22)
 RESTART_TICKS = 4
 CORNER_TICKS = 8
 PRN_CHANGE_TICKS = 5
+SATURATION_TICKS = 10
+
+# a register read is performed 9 or 10 cycles after its stamp, by the clk_ctrl phase, so leads around that
+LEADS = range(8, 13)
 
 # LOAD issues in cycle T + U - 4 and the channels write their active words at the end of T + U + 3.
 # A reset stamped T + U + k holds the core domain from T + U + k + 2, so k from -5 to 1 meets the
 # load in each register on its way and 2 comes just after it.
 LOAD_RESETS = [('core', offset) for offset in range(-5, 3)] + [('bus', -5), ('both', -5)]
+SATURATION_RESETS = range(-3, 3)
 
 
 OP_WRITE = 0x01
@@ -76,6 +84,8 @@ CONDITIONAL = 1 << 2
 EITHER = 1 << 3
 MONOTONE = 1 << 4
 AFTER_BIST_DONE = 1 << 5
+LEAD = 1 << 6
+REFERENCE = 1 << 7
 
 RESPONSE_CODE = {'OKAY': 0, 'SLVERR': 2}
 
@@ -87,13 +97,17 @@ IRQ_ENABLE = 0x0010
 TICK_COUNT = 0x0014
 UPDATE_CYCLES = 0x0018
 OVERRUN_COUNT = 0x001C
-REGISTERS = [ID, CTRL, STATUS, IRQ_STATUS, IRQ_ENABLE, TICK_COUNT, UPDATE_CYCLES, OVERRUN_COUNT]
+SATURATION_COUNT = 0x0020
+REGISTERS = [ID, CTRL, STATUS, IRQ_STATUS, IRQ_ENABLE, TICK_COUNT, UPDATE_CYCLES, OVERRUN_COUNT, SATURATION_COUNT]
 
 RUN = 1
 GAIN_BANK_NEXT = 2
 SAT_HALF_NEXT = 4
 UPDATE_DONE = 1
 OVERRUN = 2
+EXTREME = (1 << 47) - 1
+SATURATED = 4
+IRQ_ALL = UPDATE_DONE | OVERRUN | SATURATED
 
 GAIN0 = 0x1000
 GAIN1 = 0x1400
@@ -102,7 +116,7 @@ FILT = 0x3000
 CORR = 0x4000
 RAM_BASE = {'gain0': GAIN0, 'gain1': GAIN1, 'sat': SAT, 'filt': FILT, 'corr': CORR}
 WIDE = {'sat', 'filt'}
-UNMAPPED = [0x0020, 0x0024, 0x003C, 0x0080, 0x00FC, 0x0200, 0x0400, 0x0800, 0x0FFC, 0x1800, 0x1FFC,
+UNMAPPED = [0x0024, 0x0028, 0x003C, 0x0040, 0x0080, 0x00FC, 0x0200, 0x0400, 0x0800, 0x0FFC, 0x1800, 0x1FFC,
             0x2800, 0x2FFC, 0x3800, 0x3FFC, 0x4400, 0x4FFC, 0x5000, 0x8000, 0xFFFC]
 
 SAMPLE_VALUES = (1, 3, -1, -3)
@@ -218,15 +232,17 @@ class Stream:
         self.model.reset_core(PREAMBLE_RESET_END)
         self.model.reset_bus(PREAMBLE_RESET_END)
         data, response = self.model.axi_read(PREAMBLE_ID_READ, ID)
-        assert response == 'OKAY' and data == 0x56440100 | channels, (hex(data), response)
+        assert response == 'OKAY' and data == 0x56440200 | channels, (hex(data), response)
         self.now = PREAMBLE_ID_READ
 
     # command words, laid out as the testbench reads them
     def emit(self, cycle, opcode, mode=0, strobe=0xF, response=0, order=0, delay=0, address=0,
-             deadline=0, data=0, alternative=0, mask=0xFFFFFFFF, early=False):
+             deadline=0, data=0, alternative=0, mask=0xFFFFFFFF, early=False, lead=0):
         assert cycle >= STREAM_START and (cycle >= self.now or early), (cycle, self.now)
+        # a read's lead shares the bits of a write's order
+        assert 0 <= lead < 64 and not (lead and order), (lead, order)
         word = (cycle << 160) | (opcode << 152) | (mode << 144) | (strobe << 140) | (response << 138)
-        word |= (order << 132) | (delay << 128) | ((address & 0xFFFF) << 112) | (deadline << 96)
+        word |= (lead << 132) | (order << 132) | (delay << 128) | ((address & 0xFFFF) << 112) | (deadline << 96)
         word |= ((data & 0xFFFFFFFF) << 64) | ((alternative & 0xFFFFFFFF) << 32) | (mask & 0xFFFFFFFF)
         self.commands.append((cycle, len(self.commands), word))
 
@@ -294,7 +310,8 @@ class Stream:
         self.advance(cycle)
         result = self.model.tick(cycle)
         mode = 0
-        if result['update'] and measure and self.irq_level(cycle) == 0 and self.peek(IRQ_ENABLE) & UPDATE_DONE:
+        raised = UPDATE_DONE | (SATURATED if self.model.saturation_events() else 0)
+        if result['update'] and measure and self.irq_level(cycle) == 0 and self.peek(IRQ_ENABLE) & raised:
             mode = 1
             assert result['load_cycle'] == cycle + self.update_length
         self.emit(cycle, OP_TICK, mode=mode, data=self.update_length)
@@ -353,7 +370,7 @@ class Stream:
         return response
 
     def read(self, address, at=None, after=None, delay=None, mode=0, mask=0xFFFFFFFF, deadline=0,
-             alternative=0, model=True, expected=None, performed=None):
+             alternative=0, model=True, expected=None, performed=None, lead=0):
         cycle = at if at is not None else self.slot(after)
         self.advance(max(cycle, performed or 0))
         data, response = 0, 'OKAY'
@@ -363,7 +380,8 @@ class Stream:
             data = expected
         _, delay = self.handshake_options(0, delay)
         self.emit(cycle, OP_READ, mode=mode, response=RESPONSE_CODE[response], delay=delay, address=address,
-                  deadline=deadline, data=data, alternative=alternative, mask=mask, early=performed is not None)
+                  deadline=deadline, data=data, alternative=alternative, mask=mask, early=performed is not None,
+                  lead=lead)
         self.bus_free = max(self.bus_free, cycle + PITCH)
         return data, response
 
@@ -421,9 +439,9 @@ class Stream:
         self.advance(cycle)
         self.emit(cycle, OP_END)
 
-    def write_files(self):
-        os.makedirs(VECTOR_DIR, exist_ok=True)
-        stem = os.path.join(VECTOR_DIR, f'{self.test}_n{self.channels}')
+    def write_files(self, directory=VECTOR_DIR):
+        os.makedirs(directory, exist_ok=True)
+        stem = os.path.join(directory, f'{self.test}_n{self.channels}')
         ordered = sorted(self.commands)
         with open(stem + '.cmd.hex', 'w') as handle:
             handle.write(NOTE + '\n')
@@ -647,12 +665,14 @@ def read_correlations(stream, channels=None):
             stream.read(ram_address('corr', 128 * buffer + 8 * channel + word))
 
 
-def handler(stream, correlations=True, channels=None):
+def handler(stream, correlations=True, channels=None, saturation=False):
     stream.read(IRQ_STATUS)
-    stream.write(IRQ_STATUS, UPDATE_DONE | OVERRUN)
+    stream.write(IRQ_STATUS, IRQ_ALL if saturation else UPDATE_DONE | OVERRUN)
     stream.expect_irq()
     for address in (STATUS, TICK_COUNT, UPDATE_CYCLES, OVERRUN_COUNT):
         stream.read(address)
+    if saturation:
+        stream.read(SATURATION_COUNT)
     if correlations:
         read_correlations(stream, channels)
 
@@ -927,7 +947,7 @@ def test_registers(stream):
     stream.read(CTRL + 1)
 
     # read-only registers refuse writes and keep their value
-    read_only = [ID, STATUS, TICK_COUNT, UPDATE_CYCLES, OVERRUN_COUNT] + \
+    read_only = [ID, STATUS, TICK_COUNT, UPDATE_CYCLES, OVERRUN_COUNT, SATURATION_COUNT] + \
         [channel_status(channel) for channel in range(channels)]
     for address in read_only:
         stream.write(address, 0xFFFFFFFF)
@@ -949,7 +969,7 @@ def test_registers(stream):
 
     # byte strobes other than 1111
     for strobe in (0x0, 0x1, 0x2, 0x4, 0x8, 0x3, 0xC, 0x7, 0xE, 0xB):
-        stream.write(IRQ_ENABLE, 0x3, strobe=strobe)
+        stream.write(IRQ_ENABLE, 0x7, strobe=strobe)
         stream.read(IRQ_ENABLE)
 
     # memory windows from zeroed RAMs
@@ -1027,12 +1047,12 @@ def test_registers(stream):
 
     # a write and a read presented together
     for address in (IRQ_ENABLE, CTRL, ram_address('gain1', 40), ram_address('corr', 110)):
-        stream.write_read(address, rng.getrandbits(32) & (0x3 if address in (IRQ_ENABLE, CTRL) else 0xFFFFFFFF))
+        stream.write_read(address, rng.getrandbits(32) & (0x7 if address in (IRQ_ENABLE, CTRL) else 0xFFFFFFFF))
     stream.write(CTRL, 0)
 
     # bank and half switches at ticks without updates
     first = stream.slot() + 200
-    ticks = [first + k * TICK_SPACING for k in range(3)]
+    ticks = [first + k * TICK_SPACING for k in range(4)]
     stream.plan_ticks(ticks)
     stream.write(CTRL, GAIN_BANK_NEXT | SAT_HALF_NEXT)
     stream.write(channel_config(0), enable_word(5, False))
@@ -1057,15 +1077,19 @@ def test_registers(stream):
     for word in (128, 129, 130, 131, 132, 133, 134, 135):
         stream.read(ram_address('corr', word))
 
-    # an update on zeroed memories raises UPDATE_DONE and the interrupt
+    # an update on the words written above raises UPDATE_DONE, SATURATED and the interrupt
     stream.write(IRQ_ENABLE, UPDATE_DONE)
     stream.write(CTRL, RUN | SAT_HALF_NEXT)
     stream.expect_irq()
     stream.tick(ticks[2])
+    assert stream.model.saturation_events()
     stream.bus_free = ticks[2] + stream.update_length + GUARD
     stream.expect_irq()
-    for address in (IRQ_STATUS, STATUS, UPDATE_CYCLES, TICK_COUNT, OVERRUN_COUNT):
+    for address in (IRQ_STATUS, STATUS, UPDATE_CYCLES, TICK_COUNT, OVERRUN_COUNT, SATURATION_COUNT):
         stream.read(address)
+    for data in (0, 0xFFFFFFFF):
+        stream.write(SATURATION_COUNT, data)
+        stream.read(SATURATION_COUNT)
     stream.write(IRQ_STATUS, 0)
     stream.write(IRQ_STATUS, OVERRUN)
     stream.read(IRQ_STATUS)
@@ -1077,6 +1101,35 @@ def test_registers(stream):
     stream.write(IRQ_STATUS, UPDATE_DONE)
     stream.read(IRQ_STATUS)
     stream.expect_irq()
+
+    # SATURATED on irq alone, kept by clears of the other bits, cleared by its own
+    for enable in (SATURATED, UPDATE_DONE | SATURATED):
+        stream.write(IRQ_ENABLE, enable)
+        stream.expect_irq()
+    stream.write(IRQ_STATUS, UPDATE_DONE | OVERRUN)
+    stream.read(IRQ_STATUS)
+    stream.expect_irq()
+    stream.write(IRQ_STATUS, SATURATED)
+    stream.read(IRQ_STATUS)
+    stream.expect_irq()
+
+    # an enable written after the event raises irq, and clearing UPDATE_DONE alone leaves it high
+    stream.write(IRQ_ENABLE, 0)
+    stream.tick(ticks[3])
+    assert stream.model.saturation_events()
+    stream.bus_free = ticks[3] + stream.update_length + GUARD
+    stream.read(IRQ_STATUS)
+    stream.expect_irq()
+    for enable in (SATURATED, 0, UPDATE_DONE | SATURATED):
+        stream.write(IRQ_ENABLE, enable)
+        stream.expect_irq()
+    stream.write(IRQ_STATUS, UPDATE_DONE)
+    stream.expect_irq()
+    stream.read(IRQ_STATUS)
+    stream.write(IRQ_STATUS, SATURATED)
+    stream.expect_irq()
+    for address in (IRQ_STATUS, IRQ_ENABLE, SATURATION_COUNT):
+        stream.read(address)
     stream.end()
 
 
@@ -1133,17 +1186,50 @@ def test_core_reset(stream):
     staged_halves(stream)
     compare_registers(stream)
     compare_words(stream, written)
+
+    stream.write_word('filt', 0, EXTREME)
+    for offset in SATURATION_RESETS:
+        saturation_reset(stream, offset)
     stream.end()
 
 
-def restart_tracking(stream, setup, tick):
+def saturation_reset(stream, offset):
+    # rst_n sampled low `offset` cycles from a saturating write-back's write port cycle P, in mid-update
+    stream.write(IRQ_ENABLE, UPDATE_DONE | SATURATED)
+    stream.write(CTRL, RUN)
+    tick = max(stream.last_tick + TICK_SPACING, stream.bus_free + GUARD + SPAN)
+    stream.add_ticks([tick])
+    stream.tick(tick, measure=False)
+    counting = counting_cycles(stream)
+    ports = [cycle - COUNT_DELAY for cycle in counting]
+    port = ports[len(ports) // 2]
+    stream.bus_free = tick + GUARD
+    quiet_read(stream, SATURATION_COUNT, port - 2 * SPAN - GUARD, counting)
+    assert stream.now + SPAN < port + offset
+
+    # the first accesses after the reset, presented while it is still low
+    end = stream.reset('core', port + offset)
+    stream.read(SATURATION_COUNT, at=end - 4, performed=end, deadline=RESET_LENGTH + 200)
+    stream.bus_free = end + PITCH
+    for address in (IRQ_STATUS, IRQ_ENABLE, CTRL):
+        stream.read(address)
+    stream.expect_irq()
+
+    # with RUN cleared nothing counts later
+    stream.bus_free = max(stream.bus_free, tick + stream.update_length + 1000)
+    for address in (SATURATION_COUNT, IRQ_STATUS):
+        stream.read(address)
+    stream.expect_irq()
+
+
+def restart_tracking(stream, setup, tick, enable=UPDATE_DONE | OVERRUN):
     for channel, prn in enumerate(setup.prns):
         chip = setup.retune(channel, prn, tick)
         _, words = setup.channel_words(channel, prn)
         load_words(stream, 'filt', words)
         stream.write(channel_code_init(channel), code_init_word(chip))
         stream.write(channel_config(channel), enable_word(prn))
-    stream.write(IRQ_ENABLE, UPDATE_DONE | OVERRUN)
+    stream.write(IRQ_ENABLE, enable)
     stream.write(CTRL, control_word(setup))
 
 
@@ -1374,9 +1460,103 @@ def test_engine_access(stream):
                 stream.write(ram_address(ram, word, True), value >> 32)
         stream.read_word(ram, word)
         handler(stream, correlations=index % 3 == 0)
+
+    ticks = [ticks[-1] + k * TICK_SPACING + k % 2 for k in range(1, SATURATION_TICKS + 1)]
+    stream.add_ticks(ticks)
+    saturation_timing(stream, setup, ticks)
+    clean_update(stream, setup)
+    disabled_channel_update(stream, setup)
     stream.end()
 
 
+def counting_cycles(stream):
+    return [port + COUNT_DELAY for port in stream.model.saturation_events()]
+
+
+def quiet_read(stream, address, after, counting):
+    # a read that no change of SATURATION_COUNT can meet
+    stamp = max(after, stream.bus_free)
+    while any(stamp <= cycle <= stamp + SPAN for cycle in counting):
+        stamp += 1
+    stream.read(address, at=stamp)
+
+
+def saturation_timing(stream, setup, ticks):
+    # reads of SATURATION_COUNT stamped a lead before a write-back counts, against reads of UPDATE_DONE before T + U
+    timed = {(phase, lead) for phase in (0, 1) for lead in LEADS}
+    reference = set(timed)
+    stream.write(IRQ_STATUS, IRQ_ALL)
+    stream.write(IRQ_ENABLE, SATURATED)
+    stream.expect_irq()
+    stream.read(SATURATION_COUNT)
+    for index, tick in enumerate(ticks):
+        stream.tick(tick)
+        counting = counting_cycles(stream)
+        assert len(counting) > 4, counting
+        quiet_read(stream, IRQ_STATUS, tick + GUARD, counting)
+        quiet_read(stream, SATURATION_COUNT, tick + GUARD, counting)
+
+        for position, event in enumerate(counting):
+            others = counting[:position] + counting[position + 1:]
+            if any(abs(other - event) <= SPAN + LEADS[-1] for other in others):
+                continue
+            leads = [lead for lead in LEADS if event - lead >= stream.bus_free]
+            if not leads:
+                continue
+            wanted = [lead for lead in leads if ((event - lead) % 2, lead) in timed]
+            lead = wanted[0] if wanted else leads[(index + position) % len(leads)]
+            stamp = event - lead
+            counts = [stream.model.saturation_count_at(cycle) for cycle in (event, event - 1)]
+            assert counts[0] != counts[1], counts
+            stream.read(SATURATION_COUNT, at=stamp, mode=LEAD, delay=0, lead=lead, model=False,
+                        expected=counts[0], alternative=counts[1])
+            timed.discard((stamp % 2, lead))
+
+        # UPDATE_DONE and SATURATED are written at edge T + U, so a read performed in T + U + 1 is the first to see them
+        load = tick + stream.update_length
+        event = load + 1
+        wanted = [lead for lead in LEADS if ((event - lead) % 2, lead) in reference]
+        lead = wanted[0] if wanted else LEADS[index % len(LEADS)]
+        stamp = event - lead
+        stream.read(IRQ_STATUS, at=stamp, mode=LEAD | REFERENCE, delay=0, lead=lead, model=False,
+                    expected=UPDATE_DONE | SATURATED, alternative=0, mask=UPDATE_DONE | SATURATED)
+        reference.discard((stamp % 2, lead))
+        stream.bus_free = load + GUARD
+        stream.advance(load + GUARD)
+        assert stream.peek(IRQ_STATUS) == UPDATE_DONE | SATURATED
+        stream.expect_irq()
+        handler(stream, correlations=False, saturation=True)
+    assert not timed and not reference, (sorted(timed), sorted(reference))
+
+
+def clean_update(stream, setup):
+    # sane state and satellite words again: an update without saturation leaves SATURATED clear
+    load_words(stream, 'filt', setup.state_words_to_load())
+    load_words(stream, 'sat', setup.satellite_words(setup.sat_half))
+    tick = max(stream.last_tick + TICK_SPACING, stream.bus_free + GUARD + SPAN)
+    stream.add_ticks([tick])
+    stream.tick(tick)
+    assert not stream.model.saturation_events()
+    stream.bus_free = tick + stream.update_length + GUARD
+    stream.expect_irq()
+    handler(stream, correlations=False, saturation=True)
+
+
+def disabled_channel_update(stream, setup):
+    # a disabled channel's write-backs count as well: its replica range far from the prediction saturates
+    channel = stream.channels - 1
+    stream.write(channel_config(channel), enable_word(setup.prns[channel], False))
+    stream.write_word('filt', formats.CHANNEL_BLOCK + 8 * channel + 5, 0)
+    tick = max(stream.last_tick + TICK_SPACING, stream.bus_free + GUARD + SPAN)
+    stream.add_ticks([tick])
+    stream.tick(tick)
+    assert stream.model.saturation_events() and not stream.model.channel_state(channel)['enabled']
+    stream.bus_free = tick + stream.update_length + GUARD
+    stream.expect_irq()
+    handler(stream, correlations=False, saturation=True)
+    stream.read(channel_status(channel))
+
+
 def test_discriminator(stream):
     setup = start_tracking(stream)
     ticks = [first_tick(stream) + k * TICK_SPACING for k in range(8)]
@@ -1422,6 +1602,22 @@ def test_discriminator(stream):
             chip = setup.retune(renamed, prn, ticks[4])
             stream.write(channel_code_init(renamed), code_init_word(chip))
             stream.write(channel_config(renamed), enable_word(prn))
+
+    # rate words out of their range: a negative code word, then a carrier word above 2^31 - 1
+    half = 128 * ((stream.peek(STATUS) >> 2) & 1)
+    nominal = stream.model.ram('sat')[half + 102]
+    carrier = stream.model.ram('sat')[half + 103]
+    for words, saturating in (({102: -(1 << 40)}, True), ({102: nominal, 103: EXTREME}, True), ({103: carrier}, False)):
+        for word, value in words.items():
+            stream.write_word('sat', half + word, value & MASK64)
+        tick = max(stream.last_tick + TICK_SPACING, stream.bus_free + GUARD + SPAN)
+        stream.add_ticks([tick])
+        stream.tick(tick)
+        assert bool(stream.model.saturation_events()) == saturating
+        handler(stream, correlations=False, saturation=True)
+        read_residuals(stream)
+        for channel in range(stream.channels):
+            stream.read_word('filt', formats.CHANNEL_BLOCK + 8 * channel + 6)
     stream.end()
 
 
@@ -1528,6 +1724,19 @@ def test_configuration(stream):
         if not unseen:
             break
     assert not unseen, sorted(unseen)
+
+    # a replica 1,000 m off closes at the 16 m that window 2 allows, and the operand limit is not counted
+    replica = formats.CHANNEL_BLOCK + 5
+    stream.write_word('filt', replica, (stream.model.ram('filt')[replica] - scenario.to_fixed(1000.0, formats.RANGE)) & MASK64)
+    stream.read(SATURATION_COUNT)
+    for _ in range(2):
+        tick = max(stream.last_tick + TICK_SPACING, stream.bus_free + GUARD + SPAN)
+        stream.add_ticks([tick])
+        stream.tick(tick)
+        assert not stream.model.saturation_events()
+        handler(stream, correlations=False, saturation=True)
+        for word in (5, 6, 7):
+            stream.read_word('filt', formats.CHANNEL_BLOCK + word)
     stream.end()
 
 
@@ -1565,9 +1774,12 @@ def test_collisions(stream):
     # a write is performed about this many cycles after its stamp (between its W and B handshakes)
     perform = 9
     near_tick = [-perform - 2, -perform, -perform + 2]
-    near_event = [-perform - 5, -perform - 3, -perform - 1, -perform + 1, -perform + 3, -perform + 5]
+    # each offset meets the event in both clk_ctrl phases
+    near_event = {(phase, offset) for phase in (0, 1) for offset in range(-perform - 4, -perform + 3)}
     bank_word = 30
     stream.write(channel_config(spare), enable_word(setup.prns[spare], False))
+    # an extreme position makes every update saturate, so SATURATED meets the clears as UPDATE_DONE does
+    stream.write_word('filt', 0, EXTREME)
     for index, tick in enumerate(ticks):
         active = 'gain1' if stream.peek(STATUS) & 2 else 'gain0'
         switching = index % 2 == 0
@@ -1591,16 +1803,20 @@ def test_collisions(stream):
         if index == 0:
             anchor(stream, setup, tick)
 
-        # a clearing write against the UPDATE_DONE event
+        # a clearing write against the UPDATE_DONE and SATURATED events, which must agree
+        assert stream.model.saturation_events()
         if index > 0:
-            stream.write(IRQ_STATUS, UPDATE_DONE, at=tick + length + near_event[(index - 1) % len(near_event)],
-                         model=False)
+            phase = (tick + length) % 2
+            offset = min([offset for side, offset in near_event if side == phase] or [-perform])
+            near_event.discard((phase, offset))
+            stream.write(IRQ_STATUS, UPDATE_DONE | SATURATED, at=tick + length + offset, model=False)
         stream.bus_free = tick + length + GUARD
         if index > 0:
-            stream.read(IRQ_STATUS, mode=EITHER, expected=0, alternative=UPDATE_DONE, mask=UPDATE_DONE)
+            stream.read(IRQ_STATUS, mode=EITHER, expected=0, alternative=UPDATE_DONE | SATURATED,
+                        mask=UPDATE_DONE | SATURATED)
         else:
             stream.read(IRQ_STATUS)
-        stream.write(IRQ_STATUS, UPDATE_DONE | OVERRUN)
+        stream.write(IRQ_STATUS, IRQ_ALL)
         stream.expect_irq()
         if switching:
             stream.read(ram_address(idle, bank_word % 256), mode=CONDITIONAL, expected=new, alternative=old)
@@ -1608,6 +1824,7 @@ def test_collisions(stream):
         else:
             stream.read(channel_status(spare), mode=EITHER, expected=1 << 25, alternative=0, mask=1 << 25)
         handler(stream, correlations=index % 2 == 0)
+    assert not near_event, sorted(near_event)
     stream.end()
 
 
@@ -1668,9 +1885,14 @@ def test_load_reset(stream):
     stream.tick(tick)
     anchor(stream, setup, tick)
     handler(stream, correlations=False)
-    for kind, offset in LOAD_RESETS + [(None, None)]:
+    # every update saturates, with SATURATED enabled on irq
+    stream.write_word('filt', 0, EXTREME)
+    stream.write(IRQ_ENABLE, UPDATE_DONE | SATURATED)
+    for index, (kind, offset) in enumerate(LOAD_RESETS + [(None, None)]):
         # the interval since the last tick ran on the words that the model holds, zeros after a core reset
         tick = max(tick + TICK_SPACING, stream.bus_free + GUARD + SPAN)
+        # loads on alternate clk_ctrl phases
+        tick += (tick + length + index) % 2
         stream.add_ticks([tick])
         stream.tick(tick, measure=kind is None)
         buffer = current_buffer(stream)
@@ -1680,9 +1902,15 @@ def test_load_reset(stream):
             break
 
         # a reset while the load is on its way from the engine to the channels
+        assert stream.model.saturation_events()
         end = stream.reset(kind, tick + length + offset)
-        stream.bus_free = end
-        handler(stream, correlations=False)
+        if kind == 'core':
+            load_reset_irq(stream, tick + length, tick + length + offset, end)
+        if kind != 'bus':
+            stream.read(IRQ_STATUS, at=end - 4, performed=end, deadline=RESET_LENGTH + 200)
+            stream.read(SATURATION_COUNT, at=end - 3, performed=end, deadline=RESET_LENGTH + 200)
+        stream.bus_free = end + 2 * PITCH
+        handler(stream, correlations=False, saturation=True)
         for channel in range(channels):
             stream.read(channel_status(channel))
             for word in (2, 3, 6, 7):
@@ -1693,15 +1921,64 @@ def test_load_reset(stream):
         tick = max(tick + TICK_SPACING, stream.bus_free + restart_writes * PITCH + GUARD + SPAN)
         stream.add_ticks([tick])
         if kind != 'bus':
-            restart_tracking(stream, setup, tick)
+            restart_tracking(stream, setup, tick, enable=UPDATE_DONE | SATURATED)
         stream.tick(tick)
         anchor_pending(stream, setup, tick)
-        handler(stream, correlations=False)
+        handler(stream, correlations=False, saturation=True)
         for channel in range(channels):
             stream.read(channel_status(channel))
     stream.end()
 
 
+def load_reset_irq(stream, load, sampled, end):
+    # UPDATE_DONE and SATURATED, written at edge T + U, stand until just after edge F + 1 (rst_n sampled low in F),
+    # and irq takes them at any clk_ctrl edge in between and drops them at the next one
+    edges = [edge for edge in range(load - 4, end + 8) if edge % 2 == CTRL_EDGE_PARITY]
+    taken = [edge for edge in edges if load + 1 <= edge <= sampled + 1]
+    for cycle in range(load - 2, end + 8):
+        seen = [edge for edge in edges if edge <= cycle - 1]
+        high = bool(taken) and taken[0] <= cycle - 1 and not any(edge > sampled + 1 for edge in seen)
+        stream.emit(cycle, OP_EXPECT_PORTS, data=int(high), mask=1, early=True)
+
+
+def test_saturation_hold(stream):
+    # every u_filt_ram word at the top of its range and every u_sat_ram word at the bottom, then updates until the
+    # count has held at 0xFFFF
+    run_bist(stream, STREAM_START)
+    for word in range(256):
+        stream.write_word('filt', word, EXTREME)
+        stream.write_word('sat', word, -(EXTREME + 1) & MASK64)
+    stream.write(IRQ_ENABLE, SATURATED)
+    stream.write(CTRL, RUN)
+    tick = stream.slot() + GUARD + SPAN
+    held = 0
+    while held < 2:
+        stream.add_ticks([tick])
+        stream.tick(tick, measure=False)
+        counting = counting_cycles(stream)
+        assert counting
+        before = stream.model.saturation_count_at(tick)
+        if before < 0xFFFF <= before + len(counting):
+            # reads on both sides of the write-back that reaches 0xFFFF, and after it
+            limit = counting[0xFFFF - before - 1]
+            stream.bus_free = tick + GUARD
+            quiet_read(stream, SATURATION_COUNT, limit - 3 * SPAN, counting)
+            quiet_read(stream, SATURATION_COUNT, limit, counting)
+        held += before == 0xFFFF
+        stream.bus_free = tick + stream.update_length + GUARD
+        if held or before + len(counting) >= 0xFFFF or (tick // TICK_SPACING) % 64 == 0:
+            stream.read(SATURATION_COUNT)
+            stream.read(IRQ_STATUS)
+            stream.write(IRQ_STATUS, IRQ_ALL)
+        tick += TICK_SPACING
+    stream.write(SATURATION_COUNT, 0)
+    stream.read(SATURATION_COUNT)
+    end = stream.reset('core', stream.slot())
+    stream.bus_free = end
+    stream.read(SATURATION_COUNT)
+    stream.end()
+
+
 TESTS = {
     'workload': test_workload,
     'registers': test_registers,
@@ -1715,14 +1992,18 @@ TESTS = {
     'collisions': test_collisions,
     'prn_change': test_prn_change,
     'load_reset': test_load_reset,
+    'saturation_hold': test_saturation_hold,
 }
 
+# runs that the sign-off bench leaves out for their length, generated only when asked for by name
+LONG_TESTS = {'saturation_hold'}
+
 
 def generate(job):
-    test, channels = job
+    test, channels, directory = job
     stream = Stream(test, channels, 1)
     TESTS[test](stream)
-    last, commands, samples = stream.write_files()
+    last, commands, samples = stream.write_files(directory)
     return test, channels, last, commands, samples
 
 
@@ -1731,9 +2012,10 @@ def main():
     parser.add_argument('--test', action='append', choices=sorted(TESTS))
     parser.add_argument('--channels', type=int, action='append', choices=list(CHANNEL_COUNTS))
     parser.add_argument('--jobs', type=int, default=4)
+    parser.add_argument('--out', default=VECTOR_DIR, help='vector directory')
     arguments = parser.parse_args()
-    jobs = [(test, channels) for test in (arguments.test or TESTS)
-            for channels in (arguments.channels or CHANNEL_COUNTS)]
+    tests = arguments.test or [test for test in TESTS if test not in LONG_TESTS]
+    jobs = [(test, channels, arguments.out) for test in tests for channels in (arguments.channels or CHANNEL_COUNTS)]
     with multiprocessing.Pool(arguments.jobs) as pool:
         for test, channels, last, commands, samples in pool.imap_unordered(generate, jobs):
             print(f'{test:14} N={channels:2}  {last:7} cycles  {commands:5} commands  {samples:6} samples')
diff --git a/tests/saturation_mutants.sh b/tests/saturation_mutants.sh
new file mode 100755
index 0000000..fb9ca33
--- /dev/null
+++ b/tests/saturation_mutants.sh
@@ -0,0 +1,121 @@
+#!/usr/bin/env bash
+# usage: tests/saturation_mutants.sh [output directory], MUTANTS="name ..." for some of them
+set -euo pipefail
+
+root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
+out=${1:-$root/build/saturation_mutants}
+jobs=${JOBS:-8}
+
+if [ -z "${PDK_ROOT:-}" ]; then
+  echo "MUTANTS FAIL: PDK_ROOT is not set" >&2
+  exit 2
+fi
+sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
+cd "$root"
+mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' design.json)
+mkdir -p "$out"
+
+# name, file, sed expression, runs that must catch it
+mutants=(
+  "count_enable_low@vdll_regfile.sv@s/if (saturation_seen && (saturation_count/if (1'b0 \&\& (saturation_count/@registers engine_access"
+  "count_enable_high@vdll_regfile.sv@s/if (saturation_seen && (saturation_count/if (1'b1 \&\& (saturation_count/@registers"
+  "hold_removed@vdll_regfile.sv@s/(saturation_count != 16'hFFFF)/1'b1/@saturation_hold"
+  "clear_ignored@vdll_regfile.sv@s/? command_data\[2:0\] : 3'd0;/? {1'b0, command_data[1:0]} : 3'd0;/@registers"
+  "set_without_update_done@vdll_regfile.sv@s/{update_done & update_saturated, overrun, update_done}/{update_saturated, overrun, update_done}/@engine_access"
+  "flag_kept_over_load@vdll_regfile.sv@s/^        update_saturated <= 1'b0;$/        update_saturated <= 1'b1;/@engine_access discriminator"
+  "enable_not_in_irq@vdll_regfile.sv@s/|(irq_status & irq_enable)/|(irq_status[1:0] \& irq_enable[1:0])/@registers"
+  "clip48_not_flagged@vdll_round_saturate.sv@s/clipped <= !quotient_fits | (~quotient\[47\] & incremented\[47\]);/clipped <= 1'b0;/@engine_access"
+  "clip32_corr_not_flagged@vdll_round_saturate.sv@s/((narrow | carrier_word) & ~narrow_fits)/(carrier_word \& ~narrow_fits)/@discriminator engine_access"
+  "clip32_carrier_not_flagged@vdll_round_saturate.sv@s/((narrow | carrier_word) & ~narrow_fits)/(narrow \& ~narrow_fits)/@discriminator"
+  "code_range_not_flagged@vdll_round_saturate.sv@s/ | (code_word & (|rounded\[47:32\]))//@discriminator"
+  "cleared_flagged@vdll_round_saturate.sv@s/assign saturating = ~clear & /assign saturating = /@engine_access registers"
+  "cleared_always_flagged@vdll_round_saturate.sv@s/assign saturating = ~clear & /assign saturating = clear | /@engine_access"
+  "clear_wins_over_event@vdll_regfile.sv@s/irq_status <= (irq_status & ~irq_clear) | {update_done & update_saturated, overrun, update_done};/irq_status <= ((irq_status | {update_done \& update_saturated, 2'b00}) \& ~irq_clear) | {1'b0, overrun, update_done};/@collisions"
+  "relay_bypassed@vdll_top.sv@s/\.saturation(saturation_relay),/.saturation(engine_saturation),/@engine_access"
+  "relay_reset_lost@vdll_top.sv@s/^      saturation_relay <= 1'b0;$//@core_reset load_reset"
+)
+
+# mutants that no input reaches: no u_corr_ram or zero-invalid write-back of the program can leave 32 bits
+# (tests/test_model.py, test_program_cannot_clip_residuals)
+unreachable=" clip32_corr_not_flagged cleared_flagged "
+
+build() {
+  local source=$1 obj=$2
+  local files=()
+  for file in "${rtl[@]}"; do
+    files+=("$source/$(basename "$file")")
+  done
+  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
+    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --Mdir "$obj" --binary --top-module vdll_tb -o bench \
+    --x-initial unique --x-assign unique --output-split-cfuncs 1000 -j "$jobs" -I"$root/tb" -I"$source" \
+    "$sram"/RM_IHPSG13_1P_256x32_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
+    "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/xcheck_clock_gate.v "${files[@]}" tb/vdll_tb.sv \
+    > "$obj.log" 2>&1
+}
+
+# runs one bench run and tells whether it passed
+run() {
+  local obj=$1 test=$2 log=$3 vectors=tests/cases/vectors/
+  [ "$test" != saturation_hold ] || vectors=$out/vectors/
+  timeout 600 "$obj/bench" +verilator+seed+1 +test="$test" +vectors="$vectors" +period_ns=7.27 > "$log" 2>&1 || true
+  [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"
+}
+
+# long vectors for the hold at 0xFFFF
+python3 tests/cases/gen_vectors.py --test saturation_hold --channels 8 --out "$out/vectors" > "$out/vectors.log"
+
+# the design as it stands passes every run used below
+rm -rf "$out/base"
+mkdir -p "$out/base"
+cp rtl/*.sv "$out/base/"
+build "$out/base" "$out/base/obj" || { echo "MUTANTS FAIL: the design does not build"; exit 1; }
+for test in registers core_reset engine_access discriminator collisions load_reset saturation_hold; do
+  if ! run "$out/base/obj" "$test" "$out/base/$test.log"; then
+    echo "MUTANTS FAIL: run $test fails without a mutant"
+    exit 1
+  fi
+done
+
+survivors=0
+printf '%-28s %-10s %s\n' mutant verdict runs
+for entry in "${mutants[@]}"; do
+  IFS='@' read -r name file expression tests <<< "$entry"
+  if [ -n "${MUTANTS:-}" ] && [[ " $MUTANTS " != *" $name "* ]]; then
+    continue
+  fi
+  work=$out/$name
+  rm -rf "$work"
+  mkdir -p "$work"
+  cp rtl/*.sv "$work/"
+  sed -i "$expression" "$work/$file"
+  if cmp -s "rtl/$file" "$work/$file"; then
+    echo "MUTANTS FAIL: $name changes nothing in $file"
+    exit 1
+  fi
+  diff "rtl/$file" "$work/$file" > "$work/change.diff" || true
+  if ! build "$work" "$work/obj"; then
+    echo "MUTANTS FAIL: $name does not build"
+    exit 1
+  fi
+  verdict=survived
+  catching=""
+  for test in $tests; do
+    if ! run "$work/obj" "$test" "$work/$test.log"; then
+      verdict=caught
+      catching=$test
+      break
+    fi
+  done
+  if [ "$verdict" = survived ] && [[ "$unreachable" == *" $name "* ]]; then
+    verdict=unreached
+  elif [ "$verdict" = survived ]; then
+    survivors=$((survivors + 1))
+  fi
+  printf '%-28s %-10s %s\n' "$name" "$verdict" "${catching:-$tests}"
+done
+
+if [ "$survivors" -gt 0 ]; then
+  echo "MUTANTS FAIL: $survivors survived"
+  exit 1
+fi
+echo "MUTANTS PASS"

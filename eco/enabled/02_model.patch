diff --git a/model/engine.py b/model/engine.py
index 637096a..6398407 100644
--- a/model/engine.py
+++ b/model/engine.py
@@ -192,6 +192,7 @@ class RunResult:
     violations: list
     issues: list
     saturations: list = field(default_factory=list)
+    uncounted: list = field(default_factory=list)
 
 
 class Engine:
@@ -219,7 +220,8 @@ class Engine:
         return address
 
     def run(self, words, rams, sat_half, corr_buffer, valid, start_cycle=0, strict=True, limit=100000,
-            stop_cycle=None):
+            stop_cycle=None, enabled=None):
+        # enabled: each channel's enable as taken at the update's tick, None for every channel enabled
         program = [Operation.decode(word) for word in words]
         names = {FILT: "filt", SAT: "sat", CORR: "corr", GAIN: "gain"}
         widths = {FILT: 64, SAT: 64, CORR: 32, GAIN: 32}
@@ -228,6 +230,8 @@ class Engine:
         violations = []
         issues = []
         saturations = []
+        uncounted = []
+        channel_loop = False
 
         written = {}
         write_ports = {FILT: set(), CORR: set()}
@@ -304,11 +308,13 @@ class Engine:
                     loop_count[index] = count
                     loop_start[index] = pc + 1
                     pc += 1
+                    channel_loop = channel_loop or index == INDEX_C
                 elif self.index[index] < loop_count[index] - 1:
                     self.index[index] += 1
                     pc = loop_start[index]
                 else:
                     pc += 1
+                    channel_loop = channel_loop and index != INDEX_C
                 cycle += 1
                 continue
             if code not in PIPELINE_OPS:
@@ -392,8 +398,12 @@ class Engine:
                 if operation.zero_invalid and not valid[channel]:
                     result = 0
                     clipped = False
-                if clipped:
+                # a write-back of a channel loop pass belongs to that channel, any other to no channel
+                owner = channel if channel_loop else None
+                if clipped and (owner is None or enabled is None or enabled[owner]):
                     saturations.append(issue + WRITE_PORT_DELAY)
+                elif clipped:
+                    uncounted.append(issue + WRITE_PORT_DELAY)
                 lands = stop_cycle is None or issue + WRITE_PORT_DELAY < stop_cycle
                 if dest in (D_FILT, D_CORR) and lands:
                     source = FILT if dest == D_FILT else CORR
@@ -430,7 +440,7 @@ class Engine:
             cycle = issue + 1
             pc += 1
 
-        return RunResult(load_cycle, code_words, carrier_words, violations, issues, saturations)
+        return RunResult(load_cycle, code_words, carrier_words, violations, issues, saturations, uncounted)
 
 
 def program_start(tick_cycle, num_channels):
diff --git a/model/vdll.py b/model/vdll.py
index 2714dd4..c09248c 100644
--- a/model/vdll.py
+++ b/model/vdll.py
@@ -13,7 +13,7 @@ COUNT_LIMIT = 0xFFFF
 CODE_INIT_RESET = 0x3FFF_FC00
 ACCUMULATOR_BITS = 20
 
-ID_BASE = 0x5644_0200
+ID_BASE = 0x5644_0300
 
 ADDRESS_CTRL = 0x0004
 ADDRESS_STATUS = 0x0008
@@ -225,9 +225,13 @@ class VdllModel:
         return min(count, COUNT_LIMIT)
 
     def saturation_events(self):
-        # write port cycles of the saturating write-backs of the update in progress
+        # write port cycles of the counted saturating write-backs of the update in progress
         return list(self.update["saturations"]) if self.update is not None else []
 
+    def uncounted_events(self):
+        # write port cycles of the saturating write-backs of disabled channels in the update in progress
+        return list(self.update["uncounted"]) if self.update is not None else []
+
     def _update_running(self, cycle):
         return self.update is not None and cycle < self.update["load_cycle"]
 
@@ -286,7 +290,8 @@ class VdllModel:
 
         snapshot = {name: list(self.rams[name]) for name in ("filt", "corr")}
         valid = [channel.valid() for channel in self.channels]
-        result = self._run_engine(cycle, valid)
+        enabled = [channel.enabled for channel in self.channels]
+        result = self._run_engine(cycle, valid, enabled)
         length = update_length(result.load_cycle, cycle)
         self.update = {
             "tick": cycle,
@@ -296,7 +301,9 @@ class VdllModel:
             "carrier_words": result.carrier_words,
             "snapshot": snapshot,
             "valid": valid,
+            "enabled": enabled,
             "saturations": result.saturations,
+            "uncounted": result.uncounted,
         }
         return {"overrun": False, "dump": True, "update": True, "load_cycle": cycle + length}
 
@@ -308,9 +315,10 @@ class VdllModel:
             "gain": self.rams["gain1" if self.gain_bank else "gain0"],
         }
 
-    def _run_engine(self, cycle, valid, stop_cycle=None):
+    def _run_engine(self, cycle, valid, enabled, stop_cycle=None):
         return self.engine.run(self.words, self._engine_rams(), self.sat_half, self.corr_buffer, valid,
-                               start_cycle=program_start(cycle, self.num_channels), stop_cycle=stop_cycle)
+                               start_cycle=program_start(cycle, self.num_channels), stop_cycle=stop_cycle,
+                               enabled=enabled)
 
     def update_cycles(self):
         if self._update_length is None:
@@ -359,7 +367,7 @@ class VdllModel:
             for name, contents in update["snapshot"].items():
                 self.rams[name][:] = contents
             self.engine = Engine(self.num_channels)
-            self._run_engine(update["tick"], update["valid"], stop_cycle=asserted)
+            self._run_engine(update["tick"], update["valid"], update["enabled"], stop_cycle=asserted)
         self._reset_core()
 
     def reset_bus(self, cycle):
diff --git a/tests/test_model.py b/tests/test_model.py
index dc94d2b..3ec8956 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -15,9 +15,10 @@ from model import program, scenario  # noqa: E402
 from model.assembler import blank_rams, rom_text  # noqa: E402
 from model.ca_code import ca_chips  # noqa: E402
 from model.engine import (  # noqa: E402
-    ADX, CORR, D_CARRIER, D_CODE, D_CORR, D_FILT, D_NUMERATOR, DIV, FILT, FOR, IMM, INDEX_C, INDEX_K, LDX, LOAD, MAC,
-    MSU, MUL, NEXT, NOP, SBX, SEED, SEED_TABLE, WRB, Engine, Operand, Operation, ProgramError, divide,
-    program_start, round_shift, seed, seed_table,
+    ADX, CHANNEL2, CHANNEL8, CHANNEL8_STATE, CORR, D_CARRIER, D_CODE, D_CORR, D_DENOMINATOR, D_FILT, D_NUMERATOR, DIV,
+    FILT, FIXED, FOR, GAIN_ROW, IMM, INDEX_C, INDEX_K, LDX, LOAD, MAC, MSU, MUL, NEXT, NOP, RAM_SOURCES, SBX, SEED,
+    SEED_TABLE, STATE, STATE8, WRB, Engine, Operand, Operation, ProgramError, divide, program_start, round_shift, seed,
+    seed_table,
 )
 from model.vdll import BIST_CYCLES, VdllModel  # noqa: E402
 
@@ -498,7 +499,7 @@ def test_lagging_replica_is_pulled_in(words):
 
 def test_registers_after_reset():
     model = VdllModel(10)
-    assert model.axi_read(0, 0x0000) == (0x5644_020A, "OKAY")
+    assert model.axi_read(0, 0x0000) == (0x5644_030A, "OKAY")
     assert model.axi_read(1, 0x0008) == (0x400, "OKAY")
     assert model.axi_read(2, 0x0104) == (0x3FFF_FC00, "OKAY")
     assert model.axi_read(3, 0x0100 + 16 * 10) == (0, "SLVERR")
@@ -708,7 +709,8 @@ def test_saturated_clear_in_the_event_cycle_leaves_it_set():
 
 
 def test_saturation_count_holds_at_0xffff():
-    per_update = 8 * 255
+    # six channels enabled, one with ENABLE set and PRN 0, one disabled
+    per_update = 6 * 255
     operations = [
         Operation(MUL, Operand(IMM, base=30), Operand(IMM, base=30)),
         Operation(FOR, Operand(IMM, base=0), flag=INDEX_C),
@@ -718,12 +720,16 @@ def test_saturation_count_holds_at_0xffff():
         Operation(NEXT, flag=INDEX_C),
     ]
     model = saturating_model(operations)
+    for channel in range(6):
+        model.axi_write(20 + channel, 0x0100 + 16 * channel, 0x100 | (channel + 1))
+    model.axi_write(30, 0x0100 + 16 * 6, 0x100)
     updates = 0xFFFF // per_update + 1
     cycle = 100
     for update in range(updates + 1):
         load = model.tick(cycle)["load_cycle"]
         expected = min((update + 1) * per_update, 0xFFFF)
         assert len(model.saturation_events()) == per_update
+        assert len(model.uncounted_events()) == 2 * 255
         assert model.axi_read(load, 0x0020) == (expected, "OKAY")
         cycle += 8000
     assert updates * per_update > 0xFFFF
@@ -788,3 +794,189 @@ def test_program_cannot_clip_residuals(words):
                 narrow.append(bound // 2 ** operation.shift + 1)
         assert len(narrow) == 2 * count
         assert max(narrow) < 2 ** 31
+
+
+# saturations of disabled channels
+
+def looped(enabled, after=True):
+    # one saturating write-back in each pass of a channel loop, and one after the loop
+    operations = [
+        Operation(MUL, Operand(IMM, base=30), Operand(IMM, base=30)),
+        Operation(FOR, Operand(IMM, base=0), flag=INDEX_C),
+        Operation(WRB, dest=D_NUMERATOR, shift=0),
+        Operation(NEXT, flag=INDEX_C),
+    ]
+    if after:
+        operations.append(Operation(WRB, dest=D_NUMERATOR, shift=0))
+    return Engine(8).run(single(operations), blank_rams(), 0, 0, [True] * 8, enabled=enabled)
+
+
+def test_write_back_counts_by_the_enable_of_its_channel():
+    enabled = [True, False, True, True, False, False, True, False]
+    result = looped(enabled, after=False)
+    passes = [cycle for pc, cycle in result.issues if pc == 2]
+    assert len(passes) == 8
+    assert result.saturations == [cycle + 9 for cycle, on in zip(passes, enabled) if on]
+    assert result.uncounted == [cycle + 9 for cycle, on in zip(passes, enabled) if not on]
+    assert looped(None, after=False).saturations == [cycle + 9 for cycle in passes]
+
+
+def test_write_back_after_the_channel_loop_has_no_channel():
+    # the last pass leaves c at channel 7, which is disabled, and the write-back after the loop still counts
+    for enabled in ([True] * 7 + [False], [False] * 8):
+        result = looped(enabled)
+        last = max(cycle for pc, cycle in result.issues if pc == 4)
+        assert result.saturations[-1] == last + 9
+        assert len(result.saturations) == sum(enabled) + 1
+
+
+def channel_dependent(operation):
+    # which loop indices the operation reads
+    indices = set()
+    modes = [operation.dest_mode] if operation.code == WRB else []
+    if operation.code in (MUL, MAC, MSU):
+        modes += [operand.mode for operand in (operation.a, operation.b) if operand.source in RAM_SOURCES]
+    elif operation.code in (LDX, ADX, SBX, SEED):
+        modes += [operation.a.mode] if operation.a.source in RAM_SOURCES else []
+    for mode in modes:
+        if mode in (CHANNEL8, CHANNEL2, GAIN_ROW, CHANNEL8_STATE):
+            indices.add(INDEX_C)
+        if mode in (STATE, GAIN_ROW, STATE8, CHANNEL8_STATE):
+            indices.add(INDEX_K)
+    if operation.code == WRB and (operation.zero_invalid or operation.dest in (D_CODE, D_CARRIER)):
+        indices.add(INDEX_C)
+    return indices
+
+
+def test_loop_indices_are_read_only_inside_their_loops(words):
+    # after a loop its index is read only as the channel of a write-back, so it may move past the last pass
+    open_loops = set()
+    channel_write_backs = 0
+    for word in words:
+        operation = Operation.decode(word)
+        if operation.code == FOR:
+            assert operation.flag not in open_loops
+            open_loops.add(operation.flag)
+        elif operation.code == NEXT:
+            open_loops.remove(operation.flag)
+        else:
+            assert channel_dependent(operation) <= open_loops, operation
+            channel_write_backs += operation.code == WRB and INDEX_C in open_loops
+    assert not open_loops and channel_write_backs > 0
+
+
+def test_write_backs_ahead_of_the_first_loop_cannot_saturate(words):
+    # they are formed from words 0 to 5 of channel 0 in the current buffer, which the dump fills with 20-bit values
+    bound = 0
+    for word in words:
+        operation = Operation.decode(word)
+        if operation.code == FOR:
+            break
+        operands = {MUL: 2, MAC: 2, MSU: 2, LDX: 1}.get(operation.code, 0)
+        for operand in (operation.a, operation.b)[:operands]:
+            assert operand.source == CORR and not operand.previous and operand.mode == FIXED and operand.base < 6
+        if operation.code == MUL:
+            bound = 2 ** 38
+        elif operation.code in (MAC, MSU):
+            bound += 2 ** 38
+        elif operation.code == LDX:
+            bound = 2 ** 35
+        elif operation.code == WRB:
+            assert operation.dest in (D_FILT, D_NUMERATOR, D_DENOMINATOR) and not operation.add_e
+            assert bound // 2 ** operation.shift < 2 ** 47
+        else:
+            assert operation.code == NOP, operation
+
+
+def test_disabled_channel_with_far_words_does_not_count(words):
+    # channels 2 and 5 with replica ranges 2^21 m short of their predictions, channel 5 disabled
+    position, velocity = scenario.geo_receiver(0.4)
+    satellites = [gps_satellite_at_range(position, (20.5 + 1.5 * channel) * 1e6)[1:] for channel in range(8)]
+    far = scenario.to_fixed(2.0 ** 21, program.RANGE)
+    counts = {}
+    for enabled in ([True] * 8, [True] * 5 + [False] + [True] * 2, [True] * 2 + [False] + [True] * 2 + [False] * 3):
+        rams = geo_rams(8, satellites, position, velocity)
+        for channel in (2, 5):
+            base = 128 + 8 * channel
+            rams["filt"][base + 5] = (rams["filt"][base + 5] - far) & (2 ** 64 - 1)
+        result = Engine(8).run(words, rams, 0, 0, [True] * 8, start_cycle=program_start(0, 8), enabled=enabled)
+        counts[tuple(enabled)] = (len(result.saturations), len(result.uncounted))
+    both, one, none = counts.values()
+    assert both[1] == 0 and both[0] == 2 * one[1] and one == (one[1], one[1]) and none == (0, both[0])
+
+
+def enabled_model(configs, operations=None):
+    model = VdllModel(8)
+    model.words = single(operations or [
+        Operation(MUL, Operand(IMM, base=30), Operand(IMM, base=30)),
+        Operation(FOR, Operand(IMM, base=0), flag=INDEX_C),
+        Operation(WRB, dest=D_NUMERATOR, shift=0),
+        Operation(NEXT, flag=INDEX_C),
+    ])
+    for channel, config in enumerate(configs):
+        model.axi_write(10 + channel, 0x0100 + 16 * channel, config)
+    model.axi_write(20, 0x0004, 1)
+    return model
+
+
+def test_enable_needs_a_prn_from_1_to_32():
+    configs = [0x101, 0x120, 0x100, 0x121, 0x13F, 0x001, 0x020, 0x105]
+    model = enabled_model(configs)
+    load = model.tick(100)["load_cycle"]
+    assert [model.channel_state(channel)["enabled"] for channel in range(8)] == \
+        [True, True, False, False, False, False, False, True]
+    assert len(model.saturation_events()) == 3 and len(model.uncounted_events()) == 5
+    assert model.axi_read(load + 1, 0x0020) == (3, "OKAY")
+
+
+def test_enables_change_between_updates():
+    model = enabled_model([0x101 + channel for channel in range(8)])
+    counts = []
+    cycle = 100
+    for changes in ({}, {2: 0x003, 6: 0x007}, {2: 0x103}, {}):
+        for channel, config in changes.items():
+            model.axi_write(cycle - 50, 0x0100 + 16 * channel, config)
+        load = model.tick(cycle)["load_cycle"]
+        counts.append(model.axi_read(load + 1, 0x0020)[0])
+        cycle += 8000
+    assert counts == [8, 14, 21, 28]
+
+
+def test_configuration_written_during_an_update_counts_from_the_next():
+    model = enabled_model([0x101 + channel for channel in range(8)])
+    first = model.tick(100)
+    # channel 3 disabled and channel 4 given PRN 33 while the update runs
+    model.axi_write(101, 0x0100 + 16 * 3, 0x004)
+    model.axi_write(102, 0x0100 + 16 * 4, 0x121)
+    assert first["load_cycle"] > 102
+    assert model.channel_state(3)["enabled"]
+    assert model.axi_read(first["load_cycle"] + 1, 0x0020) == (8, "OKAY")
+    second = model.tick(8100)
+    assert not model.channel_state(3)["enabled"] and not model.channel_state(4)["enabled"]
+    assert model.axi_read(second["load_cycle"] + 1, 0x0020) == (14, "OKAY")
+
+
+def test_overrun_tick_leaves_the_enables_of_the_running_update():
+    # an overrun tick takes the channels' new configuration, and the update keeps that of its own tick
+    model = enabled_model([0x101 + channel for channel in range(7)] + [0x008])
+    first = model.tick(100)
+    model.axi_write(101, 0x0100 + 16 * 1, 0x002)
+    model.axi_write(102, 0x0100 + 16 * 2, 0x003)
+    model.axi_write(103, 0x0100 + 16 * 7, 0x108)
+    assert model.tick(104)["overrun"]
+    assert [model.channel_state(channel)["enabled"] for channel in (1, 2, 7)] == [False, False, True]
+    assert model.axi_read(first["load_cycle"] + 1, 0x0020) == (7, "OKAY")
+    assert model.axi_read(first["load_cycle"] + 1, 0x001C) == (1, "OKAY")
+    second = model.tick(8100)
+    assert len(model.saturation_events()) == 6
+    assert model.axi_read(second["load_cycle"] + 1, 0x0020) == (13, "OKAY")
+
+
+def test_saturated_needs_a_counted_write_back():
+    # an update whose only saturating write-backs belong to disabled channels sets UPDATE_DONE alone
+    model = enabled_model([0x001 + channel for channel in range(8)])
+    model.axi_write(30, 0x0010, 7)
+    load = model.tick(100)["load_cycle"]
+    assert len(model.uncounted_events()) == 8
+    assert model.axi_read(load + 1, 0x000C) == (1, "OKAY")
+    assert model.axi_read(load + 2, 0x0020) == (0, "OKAY")

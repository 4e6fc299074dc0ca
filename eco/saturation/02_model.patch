diff --git a/model/engine.py b/model/engine.py
index d7adba2..637096a 100644
--- a/model/engine.py
+++ b/model/engine.py
@@ -191,6 +191,7 @@ class RunResult:
     carrier_words: dict
     violations: list
     issues: list
+    saturations: list = field(default_factory=list)
 
 
 class Engine:
@@ -226,6 +227,7 @@ class Engine:
         carrier_words = {}
         violations = []
         issues = []
+        saturations = []
 
         written = {}
         write_ports = {FILT: set(), CORR: set()}
@@ -379,11 +381,19 @@ class Engine:
                     shift += self.exponent
                 if shift > 71:
                     raise ProgramError(f"op {pc}: shift {shift} above 71")
-                result = saturate(round_shift(self.acc, shift), 48)
+                rounded = round_shift(self.acc, shift)
+                result = saturate(rounded, 48)
+                dest = operation.dest
+                bits = 32 if dest in (D_CORR, D_CARRIER) else 48
+                clipped = saturate(rounded, bits) != rounded
+                if dest == D_CODE:
+                    clipped = clipped or not 0 <= rounded <= MASK32
                 channel = self.index[INDEX_C]
                 if operation.zero_invalid and not valid[channel]:
                     result = 0
-                dest = operation.dest
+                    clipped = False
+                if clipped:
+                    saturations.append(issue + WRITE_PORT_DELAY)
                 lands = stop_cycle is None or issue + WRITE_PORT_DELAY < stop_cycle
                 if dest in (D_FILT, D_CORR) and lands:
                     source = FILT if dest == D_FILT else CORR
@@ -420,7 +430,7 @@ class Engine:
             cycle = issue + 1
             pc += 1
 
-        return RunResult(load_cycle, code_words, carrier_words, violations, issues)
+        return RunResult(load_cycle, code_words, carrier_words, violations, issues, saturations)
 
 
 def program_start(tick_cycle, num_channels):
diff --git a/model/vdll.py b/model/vdll.py
index f75efa7..2714dd4 100644
--- a/model/vdll.py
+++ b/model/vdll.py
@@ -8,10 +8,12 @@ SAMPLE_VALUES = (1, 3, -1, -3)
 BIST_CYCLES = 2566
 RESET_SYNC = 2
 RESET_LENGTH = 16
+COUNT_DELAY = 3
+COUNT_LIMIT = 0xFFFF
 CODE_INIT_RESET = 0x3FFF_FC00
 ACCUMULATOR_BITS = 20
 
-ID_BASE = 0x5644_0100
+ID_BASE = 0x5644_0200
 
 ADDRESS_CTRL = 0x0004
 ADDRESS_STATUS = 0x0008
@@ -20,6 +22,12 @@ ADDRESS_IRQ_ENABLE = 0x0010
 ADDRESS_TICK_COUNT = 0x0014
 ADDRESS_UPDATE_CYCLES = 0x0018
 ADDRESS_OVERRUN_COUNT = 0x001C
+ADDRESS_SATURATION_COUNT = 0x0020
+
+UPDATE_DONE_BIT = 0
+OVERRUN_BIT = 1
+SATURATED_BIT = 2
+IRQ_BITS = (UPDATE_DONE_BIT, OVERRUN_BIT, SATURATED_BIT)
 
 WINDOWS = (
     ("gain0", 0x1000, 0x1400, 32),
@@ -150,10 +158,12 @@ class VdllModel:
         self.bank_switch_cycle = None
         self.irq_status = 0
         self.irq_events = {}
+        self.irq_before = {}
         self.irq_enable = 0
         self.tick_count = 0
         self.update_cycles_register = 0
         self.overrun_count = 0
+        self.saturation_count = 0
         self.bist_done = False
         self.bist_fail = 0
         self.bist_request = False
@@ -172,9 +182,18 @@ class VdllModel:
         self.last_cycle = cycle
 
     def _set_irq(self, bit, cycle):
+        self.irq_before[bit] = self.irq_status >> bit & 1
         self.irq_status |= 1 << bit
         self.irq_events[bit] = cycle
 
+    def _irq_status_read(self, cycle):
+        # a bit set at edge E reads as set from cycle E + 1
+        value = self.irq_status
+        for bit, event in self.irq_events.items():
+            if event == cycle and not self.irq_before[bit]:
+                value &= ~(1 << bit)
+        return value
+
     def _advance(self, cycle):
         update = self.update
         if update is not None and cycle >= update["load_cycle"]:
@@ -185,7 +204,10 @@ class VdllModel:
                 channel.code_word = channel.pending_code_word
                 channel.carrier_word = channel.pending_carrier_word
             self.update_cycles_register = update["length"]
-            self._set_irq(0, update["load_cycle"])
+            self._set_irq(UPDATE_DONE_BIT, update["load_cycle"])
+            self.saturation_count += len(update["saturations"])
+            if update["saturations"]:
+                self._set_irq(SATURATED_BIT, update["load_cycle"])
             self.update = None
             if self.bist_request:
                 self.bist_request = False
@@ -195,6 +217,17 @@ class VdllModel:
             self.bist_fail = 0
             self.bist_window = None
 
+    def saturation_count_at(self, cycle):
+        # a write-back counts from its write port cycle plus COUNT_DELAY
+        count = self.saturation_count
+        if self.update is not None:
+            count += sum(1 for port in self.update["saturations"] if port + COUNT_DELAY <= cycle)
+        return min(count, COUNT_LIMIT)
+
+    def saturation_events(self):
+        # write port cycles of the saturating write-backs of the update in progress
+        return list(self.update["saturations"]) if self.update is not None else []
+
     def _update_running(self, cycle):
         return self.update is not None and cycle < self.update["load_cycle"]
 
@@ -234,7 +267,7 @@ class VdllModel:
                 channel.age = min(channel.age + 1, 2)
 
         if overrun:
-            self._set_irq(1, cycle)
+            self._set_irq(OVERRUN_BIT, cycle)
             self.overrun_count = min(self.overrun_count + 1, 0xFFFF)
             return {"overrun": True, "dump": False, "update": False, "load_cycle": None}
 
@@ -263,6 +296,7 @@ class VdllModel:
             "carrier_words": result.carrier_words,
             "snapshot": snapshot,
             "valid": valid,
+            "saturations": result.saturations,
         }
         return {"overrun": False, "dump": True, "update": True, "load_cycle": cycle + length}
 
@@ -371,12 +405,12 @@ class VdllModel:
             self.ctrl = data & 7
             return OKAY
         if address == ADDRESS_IRQ_STATUS:
-            for bit in (0, 1):
+            for bit in IRQ_BITS:
                 if data >> bit & 1 and self.irq_events.get(bit) != cycle:
                     self.irq_status &= ~(1 << bit)
             return OKAY
         if address == ADDRESS_IRQ_ENABLE:
-            self.irq_enable = data & 3
+            self.irq_enable = data & 7
             return OKAY
         channel = self._channel_register(address)
         if channel is not None:
@@ -404,11 +438,12 @@ class VdllModel:
             0x0000: ID_BASE | self.num_channels,
             ADDRESS_CTRL: self.ctrl,
             ADDRESS_STATUS: self._status(cycle),
-            ADDRESS_IRQ_STATUS: self.irq_status,
+            ADDRESS_IRQ_STATUS: self._irq_status_read(cycle),
             ADDRESS_IRQ_ENABLE: self.irq_enable,
             ADDRESS_TICK_COUNT: self.tick_count,
             ADDRESS_UPDATE_CYCLES: self.update_cycles_register,
             ADDRESS_OVERRUN_COUNT: self.overrun_count,
+            ADDRESS_SATURATION_COUNT: self.saturation_count_at(cycle),
         }
         if address in registers:
             return registers[address], OKAY
diff --git a/tests/test_model.py b/tests/test_model.py
index a354e1a..dc94d2b 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -15,8 +15,9 @@ from model import program, scenario  # noqa: E402
 from model.assembler import blank_rams, rom_text  # noqa: E402
 from model.ca_code import ca_chips  # noqa: E402
 from model.engine import (  # noqa: E402
-    CORR, D_CORR, D_FILT, DIV, FILT, IMM, LOAD, MUL, NOP, SEED, SEED_TABLE, WRB, Engine, Operand, Operation,
-    ProgramError, divide, program_start, round_shift, seed, seed_table,
+    ADX, CORR, D_CARRIER, D_CODE, D_CORR, D_FILT, D_NUMERATOR, DIV, FILT, FOR, IMM, INDEX_C, INDEX_K, LDX, LOAD, MAC,
+    MSU, MUL, NEXT, NOP, SBX, SEED, SEED_TABLE, WRB, Engine, Operand, Operation, ProgramError, divide,
+    program_start, round_shift, seed, seed_table,
 )
 from model.vdll import BIST_CYCLES, VdllModel  # noqa: E402
 
@@ -151,6 +152,100 @@ def test_write_back_saturation():
     assert rams["filt"][5] == 0xFFFF_FFFF_FFFF_FFFF
 
 
+def flagged(operations, rams=None, valid=None):
+    result = Engine(8).run(single(operations), rams or blank_rams(), 0, 0, valid or [True] * 8)
+    write_backs = [cycle for pc, cycle in result.issues if Operation.decode(single(operations)[pc]).code == WRB]
+    return [cycle + 9 in result.saturations for cycle in write_backs], result
+
+
+def test_write_back_flags_the_48_bit_limit():
+    rams = blank_rams()
+    rams["filt"][0] = 2 ** 47 - 1
+    rams["filt"][1] = (-2 ** 47) & (2 ** 64 - 1)
+    operations = [
+        Operation(LDX, Operand(FILT, base=0)),
+        Operation(WRB, dest=D_FILT, dest_base=2, shift=16),
+        Operation(WRB, dest=D_FILT, dest_base=3, shift=15),
+        Operation(LDX, Operand(FILT, base=1)),
+        Operation(WRB, dest=D_FILT, dest_base=4, shift=16),
+        Operation(WRB, dest=D_NUMERATOR, shift=15),
+        # rounding half to even carries 2^47 - 1 + 1/2 over the limit
+        Operation(LDX, Operand(FILT, base=0)),
+        Operation(MAC, Operand(IMM, base=15), Operand(IMM, base=0)),
+        Operation(WRB, dest=D_FILT, dest_base=5, shift=16),
+        Operation(MSU, Operand(IMM, base=0), Operand(IMM, base=0)),
+        Operation(WRB, dest=D_FILT, dest_base=6, shift=16),
+    ]
+    flags, result = flagged(operations, rams)
+    assert flags == [False, True, False, True, True, False]
+    assert rams["filt"][3] == rams["filt"][5] == rams["filt"][6] == 2 ** 47 - 1
+    assert rams["filt"][4] == (-2 ** 47) & (2 ** 64 - 1)
+    assert result.saturations == sorted(result.saturations)
+
+
+def test_write_back_flags_the_32_bit_limit_of_u_corr_ram():
+    operations = [
+        Operation(MUL, Operand(IMM, base=30), Operand(IMM, base=1)),
+        Operation(MSU, Operand(IMM, base=0), Operand(IMM, base=0)),
+        Operation(WRB, dest=D_CORR, dest_base=2, shift=0),
+        Operation(WRB, dest=D_FILT, dest_base=2, shift=0),
+        Operation(MAC, Operand(IMM, base=0), Operand(IMM, base=0)),
+        Operation(WRB, dest=D_CORR, dest_base=3, shift=0),
+        Operation(WRB, dest=D_FILT, dest_base=3, shift=0),
+        Operation(MUL, Operand(IMM, base=31), Operand(IMM, base=0)),
+        Operation(WRB, dest=D_CORR, dest_base=4, shift=0),
+        Operation(MSU, Operand(IMM, base=0), Operand(IMM, base=0)),
+        Operation(WRB, dest=D_CORR, dest_base=5, shift=0),
+    ]
+    rams = blank_rams()
+    flags, _ = flagged(operations, rams)
+    assert flags == [False, False, True, False, False, True]
+    assert rams["corr"][3] == 0x7FFF_FFFF
+    assert rams["filt"][3] == 2 ** 31
+    assert rams["corr"][5] == 0x8000_0000
+
+
+def test_write_back_flags_rate_words_out_of_their_range():
+    operations = [
+        Operation(MUL, Operand(IMM, base=30), Operand(IMM, base=2)),
+        Operation(WRB, dest=D_CODE, shift=0),
+        Operation(MSU, Operand(IMM, base=0), Operand(IMM, base=0)),
+        Operation(WRB, dest=D_CODE, shift=0),
+        Operation(WRB, dest=D_CARRIER, shift=0),
+        Operation(MUL, Operand(IMM, base=30), Operand(IMM, base=1)),
+        Operation(WRB, dest=D_CARRIER, shift=0),
+        Operation(MSU, Operand(IMM, base=0), Operand(IMM, base=0)),
+        Operation(WRB, dest=D_CARRIER, shift=0),
+        Operation(MUL, Operand(IMM, base=31), Operand(IMM, base=0)),
+        Operation(WRB, dest=D_CARRIER, shift=0),
+        Operation(WRB, dest=D_CODE, shift=0),
+        Operation(MSU, Operand(IMM, base=0), Operand(IMM, base=0)),
+        Operation(WRB, dest=D_CARRIER, shift=0),
+        Operation(MUL, Operand(IMM, base=0), Operand(IMM, base=0)),
+        Operation(MSU, Operand(IMM, base=0), Operand(IMM, base=0)),
+        Operation(WRB, dest=D_CODE, shift=0),
+    ]
+    flags, result = flagged(operations)
+    assert flags == [True, False, True, True, False, False, True, True, False]
+    # the delivered word stays R [31:0]
+    assert result.code_words[0] == 0 and result.carrier_words[0] == 0x7FFF_FFFF
+
+
+def test_cleared_write_back_is_not_flagged():
+    operations = [
+        Operation(MUL, Operand(IMM, base=30), Operand(IMM, base=30)),
+        Operation(FOR, Operand(IMM, base=2), flag=INDEX_C),
+        Operation(WRB, dest=D_CORR, dest_mode=1, dest_base=6, shift=0, zero_invalid=True),
+        Operation(WRB, dest=D_FILT, dest_mode=1, dest_base=128, shift=0, zero_invalid=True),
+        Operation(NEXT, flag=INDEX_C),
+    ]
+    rams = blank_rams()
+    flags, _ = flagged(operations, rams, valid=[False, True] + [False] * 6)
+    assert flags == [False, False, True, True]
+    assert rams["corr"][6] == 0 and rams["filt"][128] == 0
+    assert rams["corr"][14] == 0x7FFF_FFFF
+
+
 # program timing
 
 def test_update_cycles_for_every_channel_count(words):
@@ -403,11 +498,12 @@ def test_lagging_replica_is_pulled_in(words):
 
 def test_registers_after_reset():
     model = VdllModel(10)
-    assert model.axi_read(0, 0x0000) == (0x5644_010A, "OKAY")
+    assert model.axi_read(0, 0x0000) == (0x5644_020A, "OKAY")
     assert model.axi_read(1, 0x0008) == (0x400, "OKAY")
     assert model.axi_read(2, 0x0104) == (0x3FFF_FC00, "OKAY")
     assert model.axi_read(3, 0x0100 + 16 * 10) == (0, "SLVERR")
-    assert model.axi_read(4, 0x0020) == (0, "SLVERR")
+    assert model.axi_read(4, 0x0020) == (0, "OKAY")
+    assert model.axi_read(4, 0x0024) == (0, "SLVERR")
     assert model.axi_write(5, 0x0008, 1) == "SLVERR"
     assert model.axi_write(6, 0x0004, 7, strobe=0x3) == "SLVERR"
     assert model.axi_read(7, 0x0004) == (0, "OKAY")
@@ -471,8 +567,8 @@ def test_overrun_and_update_timing():
     assert first["update"] and first["load_cycle"] == 100 + model.update_cycles()
     assert model.tick(200)["overrun"]
     assert model.axi_read(300, 0x001C) == (1, "OKAY")
-    assert model.axi_read(first["load_cycle"] - 1, 0x000C) == (2, "OKAY")
-    assert model.axi_read(first["load_cycle"], 0x000C) == (3, "OKAY")
+    assert model.axi_read(first["load_cycle"], 0x000C) == (2, "OKAY")
+    assert model.axi_read(first["load_cycle"] + 1, 0x000C) == (3, "OKAY")
     assert model.axi_read(first["load_cycle"] + 1, 0x0018) == (model.update_cycles(), "OKAY")
     assert model.irq()
     assert model.axi_write(first["load_cycle"] + 2, 0x000C, 3) == "OKAY"
@@ -544,3 +640,151 @@ def test_core_reset_during_update():
         assert model.axi_read(first["load_cycle"] + 30, 0x0008) == (0x400, "OKAY")
         assert model.axi_read(first["load_cycle"] + 31, 0x0004) == (0, "OKAY")
         assert model.channel_state(0)["code_word"] == 0
+
+
+# saturation status
+
+SATURATING = [
+    Operation(MUL, Operand(IMM, base=30), Operand(IMM, base=30)),
+    Operation(WRB, dest=D_NUMERATOR, shift=0),
+]
+
+
+def saturating_model(operations=SATURATING):
+    model = VdllModel(8)
+    model.words = single(operations)
+    model.axi_write(10, 0x0004, 1)
+    return model
+
+
+def test_saturation_count_from_the_third_cycle_after_the_write():
+    model = saturating_model(SATURATING + [Operation(WRB, dest=D_FILT, dest_base=9, shift=0)])
+    tick = 100
+    start = tick + 6 * 8 + 8
+    first, second = start + 1 + 9, start + 2 + 9
+    update = model.tick(tick)
+    assert model.saturation_events() == [first, second]
+    assert model.axi_read(first + 2, 0x0020) == (0, "OKAY")
+    assert model.axi_read(first + 3, 0x0020) == (1, "OKAY")
+    assert model.axi_read(second + 3, 0x0020) == (2, "OKAY")
+    assert model.axi_read(second + 4, 0x0020) == (2, "OKAY")
+    assert update["load_cycle"] == start + 2 + 10 + 4
+    assert model.axi_read(update["load_cycle"] + 1, 0x0020) == (2, "OKAY")
+
+
+def test_saturated_is_set_with_update_done():
+    model = saturating_model()
+    model.axi_write(20, 0x0010, 4)
+    load = model.tick(100)["load_cycle"]
+    assert model.axi_read(load - 1, 0x000C) == (0, "OKAY")
+    assert not model.irq()
+    # written at edge T + U, so a read performed in T + U still returns it clear
+    assert model.axi_read(load, 0x000C) == (0, "OKAY")
+    assert model.axi_read(load + 1, 0x000C) == (5, "OKAY")
+    assert model.irq()
+    assert model.axi_write(load + 10, 0x000C, 1) == "OKAY"
+    assert model.axi_read(load + 11, 0x000C) == (4, "OKAY")
+    assert model.irq()
+    assert model.axi_write(load + 12, 0x000C, 4) == "OKAY"
+    assert model.axi_read(load + 13, 0x000C) == (0, "OKAY")
+    assert not model.irq()
+    assert model.axi_write(load + 14, 0x0010, 0xFFFF_FFFF) == "OKAY"
+    assert model.axi_read(load + 15, 0x0010) == (7, "OKAY")
+
+    # an update without a saturating write-back sets UPDATE_DONE alone
+    model.words = single([Operation(MUL, Operand(IMM, base=30), Operand(IMM, base=1)),
+                          Operation(WRB, dest=D_NUMERATOR, shift=0)])
+    load = model.tick(8100)["load_cycle"]
+    assert model.axi_read(load + 1, 0x000C) == (1, "OKAY")
+    assert model.axi_read(load + 1, 0x0020) == (1, "OKAY")
+
+
+def test_saturated_clear_in_the_event_cycle_leaves_it_set():
+    for offset, expected in ((-1, 5), (0, 5), (1, 1)):
+        model = saturating_model()
+        load = model.tick(100)["load_cycle"]
+        assert model.axi_write(load + offset, 0x000C, 4) == "OKAY"
+        assert model.axi_read(load + 2, 0x000C) == (expected, "OKAY")
+
+
+def test_saturation_count_holds_at_0xffff():
+    per_update = 8 * 255
+    operations = [
+        Operation(MUL, Operand(IMM, base=30), Operand(IMM, base=30)),
+        Operation(FOR, Operand(IMM, base=0), flag=INDEX_C),
+        Operation(FOR, Operand(IMM, base=255), flag=INDEX_K),
+        Operation(WRB, dest=D_NUMERATOR, shift=0),
+        Operation(NEXT, flag=INDEX_K),
+        Operation(NEXT, flag=INDEX_C),
+    ]
+    model = saturating_model(operations)
+    updates = 0xFFFF // per_update + 1
+    cycle = 100
+    for update in range(updates + 1):
+        load = model.tick(cycle)["load_cycle"]
+        expected = min((update + 1) * per_update, 0xFFFF)
+        assert len(model.saturation_events()) == per_update
+        assert model.axi_read(load, 0x0020) == (expected, "OKAY")
+        cycle += 8000
+    assert updates * per_update > 0xFFFF
+    assert model.axi_write(cycle, 0x0020, 0) == "SLVERR"
+    assert model.axi_read(cycle + 1, 0x0020) == (0xFFFF, "OKAY")
+    model.reset_core(cycle + 100)
+    assert model.axi_read(cycle + 101, 0x0020) == (0, "OKAY")
+
+
+def test_core_reset_clears_saturation_status():
+    model = saturating_model()
+    model.axi_write(20, 0x0010, 7)
+    load = model.tick(100)["load_cycle"]
+    model.reset_bus(load + 20)
+    assert model.axi_read(load + 21, 0x000C) == (5, "OKAY")
+    assert model.axi_read(load + 22, 0x0020) == (1, "OKAY")
+    assert model.axi_read(load + 23, 0x0010) == (7, "OKAY")
+    model.reset_core(load + 50)
+    assert model.axi_read(load + 51, 0x000C) == (0, "OKAY")
+    assert model.axi_read(load + 52, 0x0020) == (0, "OKAY")
+    assert model.axi_read(load + 53, 0x0010) == (0, "OKAY")
+
+    # an update cut by rst_n after its write-backs sets nothing
+    model.axi_write(1000, 0x0004, 1)
+    model.axi_write(1001, 0x0010, 7)
+    load = model.tick(1100)["load_cycle"]
+    assert model.axi_read(load - 2, 0x0020) == (1, "OKAY")
+    model.reset_core(load + 10)
+    assert model.axi_read(load + 11, 0x000C) == (0, "OKAY")
+    assert model.axi_read(load + 12, 0x0020) == (0, "OKAY")
+    assert not model.irq()
+
+
+def test_overrun_tick_keeps_the_saturating_update():
+    model = saturating_model()
+    model.axi_write(20, 0x0010, 7)
+    update = model.tick(100)
+    assert model.tick(101)["overrun"]
+    load = update["load_cycle"]
+    assert model.axi_read(load + 1, 0x000C) == (7, "OKAY")
+    assert model.axi_read(load + 1, 0x0020) == (1, "OKAY")
+
+
+def test_program_cannot_clip_residuals(words):
+    # no u_corr_ram or zero-invalid write-back of the program can leave the 32-bit range, whatever the RAMs hold
+    for count in range(8, 13):
+        result = run(words, blank_rams(), count)
+        bound = 0
+        narrow = []
+        for pc, _ in result.issues:
+            operation = Operation.decode(words[pc])
+            if operation.code == MUL:
+                bound = 2 ** 62
+            elif operation.code in (MAC, MSU):
+                bound += 2 ** 62
+            elif operation.code == LDX:
+                bound = 2 ** 63
+            elif operation.code in (ADX, SBX):
+                bound += 2 ** 63
+            elif operation.code == WRB and (operation.dest == D_CORR or operation.zero_invalid):
+                assert not operation.add_e
+                narrow.append(bound // 2 ** operation.shift + 1)
+        assert len(narrow) == 2 * count
+        assert max(narrow) < 2 ** 31

diff -ru a/tests/cases/gen_vectors.py b/tests/cases/gen_vectors.py
--- a/tests/cases/gen_vectors.py
+++ b/tests/cases/gen_vectors.py
@@ -1776,7 +1776,8 @@
     near_tick = [-perform - 2, -perform, -perform + 2]
     # each offset meets the event in both clk_ctrl phases
     near_event = {(phase, offset) for phase in (0, 1) for offset in range(-perform - 4, -perform + 3)}
-    bank_word = 30
+    switches = 0
+    used_words = set()
     stream.write(channel_config(spare), enable_word(setup.prns[spare], False))
     # an extreme position makes every update saturate, so SATURATED meets the clears as UPDATE_DONE does
     stream.write_word('filt', 0, EXTREME)
@@ -1787,12 +1788,17 @@
         if switching:
             # a write to the bank that becomes active at this tick
             idle = 'gain0' if active == 'gain1' else 'gain1'
-            bank_word += 32
-            old = stream.model.ram(idle)[bank_word % 256]
+            # the model never learns whether a free write landed, so each one gets a word of its own, in
+            # columns 30 and 31, which hold no gain at any channel count
+            bank_word = 32 * ((switches + 1) % 8) + 30 + switches // 8
+            switches += 1
+            assert bank_word % 32 >= 2 * channels and bank_word not in used_words, bank_word
+            used_words.add(bank_word)
+            old = stream.model.ram(idle)[bank_word]
             new = stream.rng.getrandbits(32)
             setup.bank = int(idle == 'gain1')
             stream.write(CTRL, control_word(setup))
-            stream.write(ram_address(idle, bank_word % 256), new, at=tick + offset, mode=RESPONSE_FREE,
+            stream.write(ram_address(idle, bank_word), new, at=tick + offset, mode=RESPONSE_FREE,
                          model=False, deadline=length + DEFAULT_DEADLINE)
         else:
             # a configuration written in the tick's own cycle waits for the next tick
@@ -1819,7 +1825,7 @@
         stream.write(IRQ_STATUS, IRQ_ALL)
         stream.expect_irq()
         if switching:
-            stream.read(ram_address(idle, bank_word % 256), mode=CONDITIONAL, expected=new, alternative=old)
+            stream.read(ram_address(idle, bank_word), mode=CONDITIONAL, expected=new, alternative=old)
             stream.read(channel_status(spare))
         else:
             stream.read(channel_status(spare), mode=EITHER, expected=1 << 25, alternative=0, mask=1 << 25)

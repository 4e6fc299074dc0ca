diff -ru a/tests/cases/gen_vectors.py b/tests/cases/gen_vectors.py
--- a/tests/cases/gen_vectors.py
+++ b/tests/cases/gen_vectors.py
@@ -1737,6 +1737,23 @@
         handler(stream, correlations=False, saturation=True)
         for word in (5, 6, 7):
             stream.read_word('filt', formats.CHANNEL_BLOCK + word)
+
+    # Every channel is given the code word 5 * 2^32 / 84 rounded up, so that from a configuration tick on each 84th
+    # sample leaves the code phase just past a multiple of 2^32 with the carry of its low half still held.
+    samples = 84
+    code_word = -(-5 * 2 ** 32 // samples)
+    assert samples * code_word % 2 ** 32 < code_word & 0xFFFF
+    constants = {formats.CODE_NOMINAL: scenario.to_fixed(code_word, formats.CODE_NOMINAL.exponent),
+                 formats.CODE_RATE_GAIN: 0, formats.CODE_RANGE_GAIN: 0}
+    load_words(stream, 'sat', scenario.constant_words(constants))
+    for taking in (False, True, False):
+        if taking:
+            assert all(state['code_word'] == code_word for state in channel_states(stream.model))
+            for channel, prn in enumerate(setup.prns):
+                stream.write(channel_config(channel), enable_word(prn))
+        tick = max(stream.last_tick + TICK_SPACING, stream.bus_free + GUARD + SPAN)
+        stream.add_ticks([tick])
+        configuration_tick(stream, setup, tick)
     stream.end()
 
 

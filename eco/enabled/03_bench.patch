diff --git a/tb/vdll_tb.sv b/tb/vdll_tb.sv
index ecdfc86..cb3f702 100644
--- a/tb/vdll_tb.sv
+++ b/tb/vdll_tb.sv
@@ -815,7 +815,7 @@ module vdll_tb;
       drive_cycle_inputs(settled_cycle + 1);
     end
 
-    if (master_busy || reads_checked != 1 || last_read_response != OKAY || last_read_data[31:8] != 24'h5644_02
+    if (master_busy || reads_checked != 1 || last_read_response != OKAY || last_read_data[31:8] != 24'h5644_03
         || last_read_data[7:0] < 8 || last_read_data[7:0] > 12) begin
       $display("BENCH FAIL: ID read gave %h response %b", last_read_data, last_read_response);
       $error("no usable ID register");
diff --git a/tests/cases/gen_vectors.py b/tests/cases/gen_vectors.py
index 8e77568..eeeeaa4 100644
--- a/tests/cases/gen_vectors.py
+++ b/tests/cases/gen_vectors.py
@@ -232,7 +232,7 @@ class Stream:
         self.model.reset_core(PREAMBLE_RESET_END)
         self.model.reset_bus(PREAMBLE_RESET_END)
         data, response = self.model.axi_read(PREAMBLE_ID_READ, ID)
-        assert response == 'OKAY' and data == 0x56440200 | channels, (hex(data), response)
+        assert response == 'OKAY' and data == 0x56440300 | channels, (hex(data), response)
         self.now = PREAMBLE_ID_READ
 
     # command words, laid out as the testbench reads them
@@ -1197,6 +1197,9 @@ def saturation_reset(stream, offset):
     # rst_n sampled low `offset` cycles from a saturating write-back's write port cycle P, in mid-update
     stream.write(IRQ_ENABLE, UPDATE_DONE | SATURATED)
     stream.write(CTRL, RUN)
+    # the last reset disabled every channel, whose write-backs then would not count
+    for channel in range(stream.channels):
+        stream.write(channel_config(channel), enable_word(channel + 1))
     tick = max(stream.last_tick + TICK_SPACING, stream.bus_free + GUARD + SPAN)
     stream.add_ticks([tick])
     stream.tick(tick, measure=False)
@@ -1465,7 +1468,7 @@ def test_engine_access(stream):
     stream.add_ticks(ticks)
     saturation_timing(stream, setup, ticks)
     clean_update(stream, setup)
-    disabled_channel_update(stream, setup)
+    enable_rule(stream, setup)
     stream.end()
 
 
@@ -1542,19 +1545,86 @@ def clean_update(stream, setup):
     handler(stream, correlations=False, saturation=True)
 
 
-def disabled_channel_update(stream, setup):
-    # a disabled channel's write-backs count as well: its replica range far from the prediction saturates
-    channel = stream.channels - 1
-    stream.write(channel_config(channel), enable_word(setup.prns[channel], False))
+def far_words(stream, channel):
+    # a replica range of 0 leaves the channel's predicted range far beyond the 2^20 m of its range offset
     stream.write_word('filt', formats.CHANNEL_BLOCK + 8 * channel + 5, 0)
+
+
+def prediction_start(stream):
+    phases, _ = formats.phase_cycles(stream.channels)
+    return sum(cycles for name, cycles in phases if name in ('dump', 'discriminator', 'measurement update'))
+
+
+def counted_update(stream, during=(), overrun=False):
+    # one update, with CH_CONFIG writes while it runs that the next tick takes, or an overrun tick inside it
     tick = max(stream.last_tick + TICK_SPACING, stream.bus_free + GUARD + SPAN)
-    stream.add_ticks([tick])
+    ticks = [tick]
+    if overrun:
+        # after the discriminator, whose zero-invalid write-backs read VALID live, and before the channel loop
+        ticks.append(tick + prediction_start(stream) - 2 * GUARD)
+    stream.add_ticks(ticks)
     stream.tick(tick)
-    assert stream.model.saturation_events() and not stream.model.channel_state(channel)['enabled']
+    counted = stream.model.saturation_events()
+    uncounted = stream.model.uncounted_events()
+    cycle = tick + GUARD
+    for channel, word in during:
+        stream.write(channel_config(channel), word, at=cycle)
+        stream.read(channel_status(channel), at=cycle + PITCH)
+        cycle += 2 * PITCH
+    if overrun:
+        assert cycle + SPAN < ticks[1] - GUARD
+        assert stream.tick(ticks[1], measure=False)['overrun']
+        assert stream.model.saturation_events() == counted
     stream.bus_free = tick + stream.update_length + GUARD
     stream.expect_irq()
     handler(stream, correlations=False, saturation=True)
-    stream.read(channel_status(channel))
+    return len(counted), len(uncounted)
+
+
+def enable_rule(stream, setup):
+    # a saturating write-back counts when its channel was enabled at the update's tick, or when it has no channel
+    first, middle, last = 1, 3, stream.channels - 1
+    prns = setup.prns
+
+    # a disabled channel with far words beside an enabled one
+    stream.write(channel_config(last), enable_word(prns[last], False))
+    far_words(stream, first)
+    far_words(stream, last)
+    counted, uncounted = counted_update(stream)
+    assert counted and uncounted
+
+    # enabled between updates, then disabled by a write while an update runs
+    stream.write(channel_config(last), enable_word(prns[last]))
+    counted, uncounted = counted_update(stream, during=[(first, enable_word(prns[first], False))])
+    assert counted >= 2 and not uncounted
+    counted, uncounted = counted_update(stream)
+    assert counted and uncounted
+
+    # ENABLE with PRN 0 and with PRN 33, so SATURATED stays clear
+    stream.write(channel_config(first), enable_word(33))
+    stream.write(channel_config(last), enable_word(0))
+    counted, uncounted = counted_update(stream)
+    assert not counted and uncounted >= 2
+
+    # PRN 32, then an overrun tick that takes two channels off and one on while the update runs
+    far_words(stream, middle)
+    stream.write(channel_config(middle), enable_word(32))
+    stream.write(channel_config(last), enable_word(prns[last]))
+    during = [(last, enable_word(prns[last], False)), (middle, enable_word(32, False)),
+              (first, enable_word(prns[first]))]
+    counted, uncounted = counted_update(stream, during=during, overrun=True)
+    assert counted == 2 * uncounted
+    counted, uncounted = counted_update(stream)
+    assert 2 * counted == uncounted
+
+    # write-backs of no channel, with every channel disabled and the state at the bottom of its range
+    for channel in range(stream.channels):
+        stream.write(channel_config(channel), enable_word(prns[channel], False))
+    for word in range(6):
+        stream.write_word('filt', word, -(EXTREME + 1) & MASK64)
+    counted, uncounted = counted_update(stream)
+    assert counted and uncounted
+    stream.read(SATURATION_COUNT)
 
 
 def test_discriminator(stream):
@@ -1966,11 +2036,13 @@ def load_reset_irq(stream, load, sampled, end):
 
 def test_saturation_hold(stream):
     # every u_filt_ram word at the top of its range and every u_sat_ram word at the bottom, then updates until the
-    # count has held at 0xFFFF
+    # count has held at 0xFFFF, with the last channel disabled and the others enabled
     run_bist(stream, STREAM_START)
     for word in range(256):
         stream.write_word('filt', word, EXTREME)
         stream.write_word('sat', word, -(EXTREME + 1) & MASK64)
+    for channel in range(stream.channels - 1):
+        stream.write(channel_config(channel), enable_word(channel + 1))
     stream.write(IRQ_ENABLE, SATURATED)
     stream.write(CTRL, RUN)
     tick = stream.slot() + GUARD + SPAN
@@ -1979,7 +2051,7 @@ def test_saturation_hold(stream):
         stream.add_ticks([tick])
         stream.tick(tick, measure=False)
         counting = counting_cycles(stream)
-        assert counting
+        assert counting and stream.model.uncounted_events()
         before = stream.model.saturation_count_at(tick)
         if before < 0xFFFF <= before + len(counting):
             # reads on both sides of the write-back that reaches 0xFFFF, and after it
diff --git a/tests/enabled_mutants.sh b/tests/enabled_mutants.sh
new file mode 100755
index 0000000..af53654
--- /dev/null
+++ b/tests/enabled_mutants.sh
@@ -0,0 +1,112 @@
+#!/usr/bin/env bash
+# usage: tests/enabled_mutants.sh [output directory], MUTANTS="name ..." for some of them
+set -euo pipefail
+
+root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
+out=${1:-$root/build/enabled_mutants}
+jobs=${JOBS:-4}
+
+if [ -z "${PDK_ROOT:-}" ]; then
+  echo "MUTANTS FAIL: PDK_ROOT is not set" >&2
+  exit 2
+fi
+sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
+cd "$root"
+mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' design.json)
+channels=$(sed -n 's/^ *parameter int NUM_CHANNELS = \([0-9]*\)$/\1/p' rtl/vdll_top.sv)
+mkdir -p "$out"
+
+# name, file, sed expression, runs that must catch it
+mutants=(
+  "count_gate_removed@vdll_engine.sv@s/saturation <= write_stage & saturating & write_enabled;/saturation <= write_stage \& saturating;/@engine_access"
+  "no_channel_not_counted@vdll_engine.sv@s/^    write_enabled = 1'b1;$/    write_enabled = 1'b0;/@engine_access"
+  "exit_index_kept@vdll_engine.sv@s/end else if (issue & (opcode == OP_NEXT)) begin/end else if (issue \& next_taken) begin/@engine_access"
+  "lookup_shifted@vdll_engine.sv@s/if (write_channel == 4'(channel)) begin/if (write_channel == 4'(channel + 1)) begin/@engine_access"
+  "live_enable@vdll_channel_bank.sv@s/assign channel_enabled\[c\] = update_enabled;/assign channel_enabled[c] = enabled;/@engine_access"
+  "enable_taken_early@vdll_channel_bank.sv@s/^      end else if (dump_start) begin$/      end else if (interval_dump) begin/@engine_access"
+  "enable_never_taken@vdll_channel_bank.sv@s/^        update_enabled <= enabled;$/        update_enabled <= 1'b1;/@engine_access"
+  "prn_zero_enabled@vdll_channel.sv@s/enabled <= enable & (prn != 6'd0) & (prn <= 6'd32);/enabled <= enable \& (prn <= 6'd32);/@engine_access"
+  "prn_33_enabled@vdll_channel.sv@s/(prn <= 6'd32);/(prn <= 6'd33);/@engine_access"
+  "identity_version@vdll_regfile.sv@s/{16'h5644, 8'h03, 8'(NUM_CHANNELS)}/{16'h5644, 8'h02, 8'(NUM_CHANNELS)}/@registers"
+  "hold_removed@vdll_regfile.sv@s/(saturation_count != 16'hFFFF)/1'b1/@saturation_hold"
+)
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
+  timeout 900 "$obj/bench" +verilator+seed+1 +test="$test" +vectors="$vectors" +period_ns=7.27 > "$log" 2>&1 || true
+  [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"
+}
+
+# long vectors for the hold at 0xFFFF, at the design's own channel count
+python3 tests/cases/gen_vectors.py --test saturation_hold --channels "$channels" --out "$out/vectors" \
+  > "$out/vectors.log"
+
+# the design as it stands passes every run used below
+rm -rf "$out/base"
+mkdir -p "$out/base"
+cp rtl/*.sv "$out/base/"
+build "$out/base" "$out/base/obj" || { echo "MUTANTS FAIL: the design does not build"; exit 1; }
+for test in registers engine_access saturation_hold; do
+  if ! run "$out/base/obj" "$test" "$out/base/$test.log"; then
+    echo "MUTANTS FAIL: run $test fails without a mutant"
+    exit 1
+  fi
+done
+
+survivors=0
+printf '%-24s %-10s %s\n' mutant verdict runs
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
+  if [ "$verdict" = survived ]; then
+    survivors=$((survivors + 1))
+  fi
+  printf '%-24s %-10s %s\n' "$name" "$verdict" "${catching:-$tests}"
+done
+
+if [ "$survivors" -gt 0 ]; then
+  echo "MUTANTS FAIL: $survivors survived"
+  exit 1
+fi
+echo "MUTANTS PASS"

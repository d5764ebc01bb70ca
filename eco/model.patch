--- a/model/harq_model.py
+++ b/model/harq_model.py
@@ -50,6 +50,13 @@
     return max(-31, min(31, value))
 
 
+def weight(llr: int, rsvd: int) -> int:
+    # Value 3 is read as a shift of 2
+    shift = min(rsvd, 2)
+    magnitude = (abs(llr) + ((1 << shift) >> 1)) >> shift
+    return -magnitude if llr < 0 else magnitude
+
+
 def scale(accumulator: int, shift: int) -> int:
     magnitude = abs(accumulator)
     if shift:
@@ -167,7 +174,8 @@
         state.stale = state.stale or state.decode_out
 
     # INGEST
-    def beat(self, process: int, rv: int, offset: int, first: bool, last: bool, llrs) -> str:
+    def beat(self, process: int, rv: int, offset: int, first: bool, last: bool, llrs,
+             rsvd: int = 0) -> str:
         state = self.processes[process]
         if not state.accepting:
             self._count("dropped_beats")
@@ -181,7 +189,7 @@
         for lane, llr in enumerate(llrs):
             position = (offset + lane) % (LANES * state.words)
             word, word_lane = divmod(position, LANES)
-            writes.setdefault(word, {})[word_lane] = limit_llr(llr)
+            writes.setdefault(word, {})[word_lane] = weight(limit_llr(llr), rsvd)
 
         for word, lanes in writes.items():
             address = self.address(state, word)
--- a/tests/model/test_arithmetic.py
+++ b/tests/model/test_arithmetic.py
@@ -3,7 +3,7 @@
 
 import pytest
 
-from harq_model import limit_llr, pack_llrs, sat127, scale, unpack_llrs
+from harq_model import limit_llr, pack_llrs, sat127, scale, unpack_llrs, weight
 
 
 @pytest.mark.parametrize(
@@ -69,6 +69,56 @@
             assert scale(accumulator, shift) == expected, (accumulator, shift)
 
 
+@pytest.mark.parametrize(
+    "llr, shift_one, shift_two",
+    [
+        (0, 0, 0),
+        (1, 1, 0),
+        (2, 1, 1),
+        (3, 2, 1),
+        (5, 3, 1),
+        (6, 3, 2),
+        (31, 16, 8),
+    ],
+)
+def test_weight_by_hand(llr, shift_one, shift_two):
+    assert (weight(llr, 1), weight(llr, 2)) == (shift_one, shift_two)
+    assert (weight(-llr, 1), weight(-llr, 2)) == (-shift_one, -shift_two)
+
+
+def test_weight_of_minus_32_at_the_port():
+    assert weight(limit_llr(-32), 1) == -16
+    assert weight(limit_llr(-32), 2) == -8
+    assert weight(-32, 1) == weight(-31, 1)
+    assert weight(-32, 2) == weight(-31, 2)
+
+
+def test_weight_codes_0_and_3():
+    for llr in range(-31, 32):
+        assert weight(llr, 0) == llr
+        assert weight(llr, 3) == weight(llr, 2)
+
+
+def test_weight_matches_exact_rounding():
+    for shift in (1, 2):
+        for llr in range(-31, 32):
+            exact = Fraction(llr, 2**shift)
+            rounded = math.floor(abs(exact) + Fraction(1, 2))
+            assert weight(llr, shift) == (rounded if exact >= 0 else -rounded), (llr, shift)
+            assert abs(weight(llr, shift)) <= 16
+
+
+def test_weight_from_floor_and_shifted_out_bits():
+    # The column steps the floor up when the highest bit shifted out is set and the LLR is
+    # positive or a lower bit shifted out is set.
+    for shift in (1, 2):
+        for llr in range(-31, 32):
+            half = (llr >> (shift - 1)) & 1
+            rest = llr & ((1 << (shift - 1)) - 1)
+            step = half and (llr >= 0 or rest != 0)
+            assert (llr >> shift) + step == weight(llr, shift), (llr, shift)
+
+
 def test_lane_packing():
     assert pack_llrs([1] + [0] * 31) == 1
     assert pack_llrs([0, -1] + [0] * 30) == 0x3F << 6
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -8,6 +8,7 @@
     OKAY,
     SLVERR,
     HarqModel,
+    weight,
 )
 
 RAMP = [lane - 16 for lane in range(32)]
@@ -85,6 +86,78 @@
     assert words[1].llrs == (3,) * 32
 
 
+def test_weighted_first_write_then_weighted_add():
+    model = armed(base=10)
+    model.beat(1, 0, 0, True, False, [5] * 16 + [-5] * 16, rsvd=1)
+    assert model.accumulators[(0, 10)] == [3] * 16 + [-3] * 16
+    model.beat(1, 0, 0, False, True, [-6] * 16 + [-32] * 16, rsvd=2)
+    assert model.accumulators[(0, 10)] == [1] * 16 + [-11] * 16
+
+
+def test_weight_3_reads_as_2():
+    model = armed(base=10)
+    model.beat(1, 0, 0, True, True, RAMP, rsvd=3)
+    assert model.accumulators[(0, 10)] == [weight(value, 2) for value in RAMP]
+
+
+def test_weighted_zero_first_write_clears_the_previous_owner():
+    model = armed(process=2, base=40, length=8, expected=1)
+    for beat in range(32):
+        model.beat(2, 0, 32 * beat, beat == 0, beat == 31, [25] * 32)
+    model.take_drained()
+    model.result(2, True)
+
+    # Plus and minus 1 weight to 0 at a shift of 2, and the first write still zeroes the rest
+    assert model.arm(3, 40, 7, 0)
+    model.beat(3, 0, 32 * 4 + 10, True, True, [1, -1] * 16, rsvd=2)
+    words = model.take_drained()
+    assert len(words) == 32
+    assert all(word.llrs == (0,) * 32 for word in words)
+    assert {(0, 41), (1, 41)} <= model.touched
+
+
+def test_weighted_add_saturates():
+    model = armed(base=10)
+    for beat in range(4):
+        model.beat(1, 0, 0, beat == 0, False, [31] * 16 + [-32] * 16)
+    assert model.accumulators[(0, 10)] == [124] * 16 + [-124] * 16
+    model.beat(1, 0, 0, False, True, [31] * 16 + [-32] * 16, rsvd=1)
+    assert model.accumulators[(0, 10)] == [127] * 16 + [-127] * 16
+
+
+def test_each_beat_takes_its_own_weight():
+    model = armed(base=10, length=8, expected=1)
+
+    # One repetition that wraps onto word 0 again, each beat with other bits
+    codes = [0, 1, 2, 3] * 8 + [1]
+    for beat, rsvd in enumerate(codes):
+        model.beat(1, 0, (32 * beat) % 1024, beat == 0, beat == 32, [6] * 32, rsvd=rsvd)
+    words = model.take_drained()
+    assert words[0].llrs == (6 + 3,) * 32
+    assert words[1].llrs == (3,) * 32
+    assert words[2].llrs == (2,) * 32
+    assert words[3].llrs == (2,) * 32
+    assert words[4].llrs == (6,) * 32
+
+
+def test_weighted_drain_is_scaled_as_before():
+    model = armed(expected=1)
+    model.axi_write(0x004, 1)
+    model.beat(1, 0, 0, True, True, [-5] * 32, rsvd=1)
+    assert model.take_drained()[0].llrs == (-2,) * 32
+
+
+def test_weight_leaves_placement_and_counts_alone():
+    model = armed(expected=2)
+    assert model.beat(1, 0, 32 * 32, True, True, RAMP, rsvd=2) == "offset_error"
+    assert model.beat(9, 0, 0, True, True, RAMP, rsvd=1) == "dropped"
+    assert model.beat(1, 3, 0, True, True, RAMP, rsvd=3) == "combined"
+    assert model.processes[1].received == 1
+    assert model.processes[1].last_rv == 3
+    assert model.counters["offset_errors"] == 1
+    assert model.counters["dropped_beats"] == 1
+
+
 def test_early_drain_then_final_drain():
     model = armed(expected=3, early_count=2)
     model.beat(1, 0, 0, True, True, [4] * 32)

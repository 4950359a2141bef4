--- a/model/ulc_model.py
+++ b/model/ulc_model.py
@@ -22,6 +22,8 @@
 PSUM_BITS = 25
 TREE_BITS = 28
 BEAM_BITS = 16
+BEAM_MAX = (1 << (BEAM_BITS - 1)) - 1
+BEAM_MIN = -BEAM_MAX
 UNITY = (1 << PHASOR_FRACTION) - 1
 
 
@@ -222,8 +224,11 @@
 
 
 def beam_output(tree_sum, shift):
-    """sat16(rne_shift(Y)) on each part."""
-    return tuple(saturate(rne(part, shift), BEAM_BITS) for part in tree_sum)
+    """rne_shift(Y) on each part, clamped to BEAM_MIN..BEAM_MAX.
+
+    The clamp is symmetric, so -32768 never leaves and every beam can be negated.
+    """
+    return tuple(max(BEAM_MIN, min(BEAM_MAX, rne(part, shift))) for part in tree_sum)
 
 
 def subcarrier_beams_reference(samples, directions, shift, lanes=4):
@@ -246,8 +251,8 @@
     return words
 
 
-def subcarrier_beams(samples, weights, shift):
-    """Beam words d = 0..7 of one subcarrier, from a weight_array."""
+def tree_sums(samples, weights):
+    """Y[pol][d] = (re, im) before the shift, from a weight_array."""
     x = np.array(samples, dtype=np.int64)
     xi = x[..., 0]
     xq = x[..., 1]
@@ -255,12 +260,16 @@
     wq = weights[..., 1]
     tree_re = np.einsum("pnm,dnm->pd", xi, wi) - np.einsum("pnm,dnm->pd", xq, wq)
     tree_im = np.einsum("pnm,dnm->pd", xi, wq) + np.einsum("pnm,dnm->pd", xq, wi)
+    return [[(int(tree_re[pol, d]), int(tree_im[pol, d])) for d in range(DIRECTIONS)]
+            for pol in range(POLARIZATIONS)]
+
+
+def subcarrier_beams(samples, weights, shift):
+    """Beam words d = 0..7 of one subcarrier, from a weight_array."""
+    trees = tree_sums(samples, weights)
     words = []
     for d in range(DIRECTIONS):
-        beams = []
-        for pol in range(POLARIZATIONS):
-            tree_sum = (int(tree_re[pol, d]), int(tree_im[pol, d]))
-            beams.append(beam_output(tree_sum, shift))
+        beams = [beam_output(trees[pol][d], shift) for pol in range(POLARIZATIONS)]
         words.append(pack_beam(beams[0], beams[1]))
     return words
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -101,11 +101,41 @@
         assert beam_parts(word) == [(4, -8)] * 2
     full = constant_samples(2047, -2048)
     for word in m.subcarrier_beams(full, weights, 0):
-        assert beam_parts(word) == [(32767, -32768)] * 2
+        assert beam_parts(word) == [(32767, -32767)] * 2
     for word in m.subcarrier_beams(full, weights, 12):
         assert beam_parts(word) == [(m.rne(32 * 2047 * 511, 12), m.rne(-32 * 2048 * 511, 12))] * 2
 
 
+def test_beam_saturation_is_symmetric():
+    assert m.beam_output((-32767, -32768), 0) == (-32767, -32767)
+    assert m.beam_output((-32769, -(1 << 26)), 0) == (-32767, -32767)
+    assert m.beam_output((32767, 32768), 0) == (32767, 32767)
+    # ties at shift 10 on both sides of the negative bound
+    assert m.beam_output((-33553919, -33553920), 10) == (-32767, -32767)
+    assert m.beam_output((-33554944, -33554945), 10) == (-32767, -32767)
+    assert m.beam_output((33553919, 33553920), 10) == (32767, 32767)
+    assert m.rne(-33553920, 10) == -32768 and m.rne(-33554944, 10) == -32768
+    assert m.beam_output((-(1 << 26), 1 << 26), 12) == (-16384, 16384)
+    generator = random.Random(41)
+    for _ in range(2000):
+        tree_sum = (generator.randint(-(1 << 26), 1 << 26), generator.randint(-40000, 40000))
+        shift = generator.randint(0, m.MAX_SHIFT)
+        beam = m.beam_output(tree_sum, shift)
+        assert m.beam_output((-tree_sum[0], -tree_sum[1]), shift) == (-beam[0], -beam[1])
+        assert all(m.BEAM_MIN <= part <= m.BEAM_MAX for part in beam)
+
+
+def test_tree_sums_match_the_lanes():
+    generator = random.Random(43)
+    directions = [generator.randrange(512) for _ in range(m.DIRECTIONS)]
+    samples = random_samples(generator)
+    trees = m.tree_sums(samples, m.weight_array(directions))
+    for shift in (0, 10):
+        words = m.subcarrier_beams_reference(samples, directions, shift)
+        for d, word in enumerate(words):
+            assert beam_parts(word) == [m.beam_output(trees[pol][d], shift) for pol in range(m.POLARIZATIONS)]
+
+
 def test_impulse_reaches_its_weight():
     generator = random.Random(5)
     directions = [generator.randrange(512) for _ in range(m.DIRECTIONS)]

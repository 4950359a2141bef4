--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -1,4 +1,5 @@
 #!/usr/bin/env python3
+import math
 import random
 import sys
 from pathlib import Path
@@ -174,6 +175,94 @@
     return memory
 
 
+# DIRECTED BEAMS
+# Tree sums around the negative bound, by shift. The generator builds one polarization's samples for
+# each sum on a direction of PRB 1 of the arithmetic table and checks the sum with the model. None stands for
+# the most negative sum that the direction reaches.
+DIRECTED_PRB = 1
+DIRECTED_DIRECTIONS = (5, 6, 7)
+DIRECTED_SUMS = {
+    0: (-32767, -32768, -32769, None),
+    10: (-33553919, -33553920, -33554944, -33554945, None),
+    12: (None,),
+}
+SAMPLE_MIN = -(1 << (m.SAMPLE_BITS - 1))
+SAMPLE_MAX = (1 << (m.SAMPLE_BITS - 1)) - 1
+
+
+def part_coefficients(weight, part):
+    """(a, b) with a * i + b * q the contribution of a sample (i, q) to the I (part 0) or Q (part 1) sum."""
+    wi, wq = weight
+    return (wi, -wq) if part == 0 else (wq, wi)
+
+
+def lowest_value(coefficient):
+    if coefficient > 0:
+        return SAMPLE_MIN
+    return SAMPLE_MAX if coefficient < 0 else 0
+
+
+def directed_samples(weights, part, target):
+    """samples[column][row] of one polarization whose I or Q sum over weights is target, or the lowest sum."""
+    ports = [(n, row) for n in range(m.COLUMNS) for row in range(m.ROWS)]
+    coefficients = {port: part_coefficients(weights[port[0]][port[1]], part) for port in ports}
+    samples = {port: [0, 0] for port in ports}
+    if target is None:
+        for port in ports:
+            samples[port] = [lowest_value(coefficient) for coefficient in coefficients[port]]
+        return [[tuple(samples[(n, row)]) for row in range(m.ROWS)] for n in range(m.COLUMNS)]
+
+    # every port but the last coprime one approaches the target, each value truncated toward zero
+    last = [port for port in ports if math.gcd(*coefficients[port]) == 1][-1]
+    remaining = target
+    for port in ports:
+        if port == last:
+            continue
+        for index, coefficient in enumerate(coefficients[port]):
+            if coefficient == 0:
+                continue
+            value = max(SAMPLE_MIN, min(SAMPLE_MAX, int(remaining / coefficient)))
+            samples[port][index] = value
+            remaining -= coefficient * value
+
+    # the coprime port takes the rest exactly
+    a, b = coefficients[last]
+    for i in range(SAMPLE_MIN, SAMPLE_MAX + 1):
+        if (remaining - a * i) % b == 0 and SAMPLE_MIN <= (remaining - a * i) // b <= SAMPLE_MAX:
+            samples[last] = [i, (remaining - a * i) // b]
+            break
+    else:
+        raise AssertionError(f"no samples reach the tree sum {target}")
+    return [[tuple(samples[(n, row)]) for row in range(m.ROWS)] for n in range(m.COLUMNS)]
+
+
+def directed_subcarriers(memory, shift):
+    """Subcarriers of PRB 1 with both polarizations at a planned sum, checked on the model's tree sums."""
+    directions = m.prb_directions(memory, 0, DIRECTED_PRB)
+    weights = m.weight_array(directions)
+    subcarriers = []
+    for target in DIRECTED_SUMS[shift]:
+        for part in range(2):
+            picks = [DIRECTED_DIRECTIONS[(len(subcarriers) + pol) % len(DIRECTED_DIRECTIONS)]
+                     for pol in range(m.POLARIZATIONS)]
+            samples = [directed_samples(m.direction_weights(directions[d]), part, target) for d in picks]
+            trees = m.tree_sums(samples, weights)
+            for pol, d in enumerate(picks):
+                value = trees[pol][d][part]
+                rounded = m.rne(value, shift)
+                assert target is None or value == target, (shift, target, value)
+                assert m.saturate(value, m.TREE_BITS) == value
+                if target is not None:
+                    assert rounded <= m.BEAM_MIN, (shift, target, rounded)
+                elif shift == m.MAX_SHIFT:
+                    assert m.BEAM_MIN < rounded < 0, (shift, value, rounded)
+                else:
+                    assert rounded < m.BEAM_MIN - 1, (shift, value, rounded)
+                assert m.beam_output(trees[pol][d], shift)[part] == max(m.BEAM_MIN, rounded)
+            subcarriers.append(samples)
+    return subcarriers
+
+
 # SCENARIOS
 def workload(memory, generator):
     scenario = Scenario(memory)
@@ -342,6 +431,19 @@
             samples = patterns[j % len(patterns)](j)
             scenario.subcarrier(samples, sym=j == 0, prb=j % m.SUBCARRIERS_PER_PRB == 0)
         scenario.close_section()
+
+    # directed beams in PRB 1, after a PRB of the patterns
+    for shift in DIRECTED_SUMS:
+        scenario.configure(shift)
+        directed = directed_subcarriers(memory, shift)
+        for j in range(2 * m.SUBCARRIERS_PER_PRB):
+            position = j - DIRECTED_PRB * m.SUBCARRIERS_PER_PRB
+            if 0 <= position < len(directed):
+                samples = directed[position]
+            else:
+                samples = patterns[j % len(patterns)](j)
+            scenario.subcarrier(samples, sym=j == 0, prb=j % m.SUBCARRIERS_PER_PRB == 0)
+        scenario.close_section()
     model = scenario.model
     assert (model.sym_errors, model.prb_errors, model.align_errors) == (0, 0, 0)
     return scenario
@@ -787,8 +889,8 @@
         "markers_beams.hex": "expected beams of the marker faults",
         "markers_sections.hex": "sections and counters of the marker faults",
         "markers_timing.hex": "distances from a swap to the unexpected ant_sym that follows it",
-        "arithmetic_beats.hex": "sample patterns in five sections",
-        "arithmetic_beams.hex": "expected beams of the sample patterns",
+        "arithmetic_beats.hex": "sample patterns in five sections, then directed beams in three",
+        "arithmetic_beams.hex": "expected beams of the sample patterns and the directed beams",
         "arithmetic_sections.hex": "sections with their shift values",
         "races_beats.hex": "seven short symbols, each started against a timed register packet",
         "races_beams.hex": "expected beams of the timed packets",

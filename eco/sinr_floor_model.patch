diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-20 15:52:20.782038347 +0000
+++ b/model/make_cases.py	2026-12-20 16:01:14.961785754 +0000
@@ -21,7 +21,7 @@
 CASES = ROOT / "tests" / "cases"
 PACKAGE = ROOT / "rtl" / "srch_pkg.sv"
 
-FORMAT_VERSION = 1
+FORMAT_VERSION = 2
 MAX_TRIGGERS = 8
 DEFAULT_SCALE = 0x210
 DEFAULT_LOAD = 0x10000
@@ -228,6 +228,7 @@
     active = results[-1]["candidates"]
     words += [len(active)] + active + [0] * (model.PATHS - len(active))
     words += path_store_table(results[-1]["path_words"])
+    words += [result["sinr_min"] for result in results] + [0] * (MAX_TRIGGERS - len(results))
     return words
 
 
@@ -266,9 +267,10 @@
             print(f"  search {index}: W={result['start']} t0={result['t0']} K={result['symbol']} "
                   f"candidates={len(result['candidates'])} aborted")
             continue
+        floor = f" SINR_MIN=0x{result['sinr_min']:04x}" if result["sinr_min"] else ""
         print(f"  search {index}: W={result['start']} t0={result['t0']} K={result['symbol']} "
               f"candidates={len(result['candidates'])} selected={len(result['selected'])} "
-              f"records={len(result['records'])}")
+              f"records={len(result['records'])}{floor}")
         for record in result["records"][:4]:
             fields = model.record_fields(record)
             print(f"    delay {fields['delay']:3d}  sinr {sinr_db(fields['sinr'])} dB  "
@@ -503,6 +505,69 @@
     return settings, samples, points, results, margin, signal
 
 
+# SINR floor cases
+#
+# Each takes a case as far as its run's 1.0 test goes, then replays that test's last window with
+# SINR_MIN set from the search's own results. ("above", k) puts the floor one step above the
+# (k + 1)-th best sinr field, so that exactly k records are due, and ("equal", k) puts it on the
+# k-th best field, so that the last record sent has exactly the floor.
+
+FLOOR_CASES = {
+    "workload_floor": ("workload", 5, (("above", 0), ("above", 1))),
+    "adjacent_peaks_floor": ("adjacent_peaks", 2, (("equal", 11),)),
+    "moving_paths_floor": ("moving_paths", 2, (("above", 12),)),
+}
+
+# A replayed trigger starts its search within this many samples of its point
+REPLAY_LATENCY_SAMPLES = 2
+
+
+def floor_for(solutions, rule):
+    """SINR_MIN that lets exactly the rule's count of records through, or None."""
+    kind, count = rule
+    fields = sorted((solution[0] for solution in solutions), reverse=True)
+    if kind == "above":
+        if len(fields) <= count or (count > 0 and fields[count] + 1 > fields[count - 1]):
+            return None
+        return fields[count] + 1
+    if not 0 < count <= len(fields) or (count < len(fields) and fields[count] == fields[count - 1]):
+        return None
+    return fields[count - 1]
+
+
+def build_floor_case(name, lanes):
+    base, used, rules = FLOOR_CASES[name]
+    settings, samples, points, _, _, signal = build_case(base, lanes)
+    settings = dict(settings, aborted=tuple(index for index in settings.get("aborted", ()) if index < used))
+    frame_position = settings["frame_position"]
+
+    # Replay the last window of the 1.0 test once for each floor
+    last = points[used - 1]
+    points = points[:used] + [last + 1 + index for index in range(len(rules))]
+    window = model.window_start(last, (frame_position + last) % model.FRAME_SAMPLES)
+    for point in points[used:]:
+        windows = {model.window_start(start, (frame_position + start) % model.FRAME_SAMPLES)
+                   for start in range(point, point + REPLAY_LATENCY_SAMPLES + 1)}
+        if windows != {window}:
+            raise SystemExit(f"make_cases: {name} replay at {point} leaves the window of {last}")
+
+    # Set each floor from the search's results without one, then search again with the floors
+    arguments = (samples, frame_position, settings["code"], settings["scale"], settings["load"], points,
+                 settings["aborted"])
+    plain = model.run_searches(*arguments)
+    floors = [0] * used + [floor_for(result["solutions"], rule) for result, rule in zip(plain[used:], rules)]
+    if None in floors:
+        raise SystemExit(f"make_cases: {name} has no floor for rule {rules[floors.index(None) - used]}")
+    results = model.run_searches(*arguments, floors)
+    for result, (kind, count) in zip(results[used:], rules):
+        if len(result["records"]) != count:
+            raise SystemExit(f"make_cases: {name} floor 0x{result['sinr_min']:04x} lets "
+                             f"{len(result['records'])} records through, not {count}")
+    if [result["records"] for result in results[:used]] != [result["records"] for result in plain[:used]]:
+        raise SystemExit(f"make_cases: {name} changes the records of {base}")
+    return settings, samples, points, results, None, signal
+
+
 # Study of the P-CCPCH case
 
 def pulse_energy(fraction, pulse):
@@ -623,8 +688,9 @@
 
     CASES.mkdir(parents=True, exist_ok=True)
     total = 0
-    for name in arguments.only or CASE_BUILDERS:
-        settings, samples, points, results, margin, signal = build_case(name, lanes)
+    for name in arguments.only or list(CASE_BUILDERS) + list(FLOOR_CASES):
+        builder = build_floor_case if name in FLOOR_CASES else build_case
+        settings, samples, points, results, margin, signal = builder(name, lanes)
         words = case_words(name, samples, settings, points, results, lanes)
         path = write_case(name, words)
         total += len(samples)
diff -ruN a/model/srch_model.py b/model/srch_model.py
--- a/model/srch_model.py	2026-12-20 15:52:20.782038347 +0000
+++ b/model/srch_model.py	2026-12-20 16:01:00.971656272 +0000
@@ -408,8 +408,9 @@
 
 # Ranking and records
 
-def rank_paths(candidates, solutions):
-    order = sorted(range(len(candidates)), key=lambda index: (-solutions[index][0], index))
+def rank_paths(candidates, solutions, sinr_min=0):
+    passing = [index for index in range(len(candidates)) if solutions[index][0] >= sinr_min]
+    order = sorted(passing, key=lambda index: (-solutions[index][0], index))
     return order[:FINGERS]
 
 
@@ -431,9 +432,9 @@
                 weights=tuple(to_signed(record >> (36 - 12 * index), 12) for index in range(4)))
 
 
-def search_records(candidates, path_words, load):
+def search_records(candidates, path_words, load, sinr_min=0):
     solutions = [solve_path(ps0, ps1, load) for ps0, ps1 in path_words]
-    order = rank_paths(candidates, solutions)
+    order = rank_paths(candidates, solutions, sinr_min)
     records = []
     for rank, index in enumerate(order):
         sinr_field, weight_exp, weights = solutions[index]
@@ -449,12 +450,13 @@
 
 
 def run_searches(sample_words, first_frame_position, code_number, scale, load, search_starts,
-                 aborted=()):
+                 aborted=(), floors=()):
     """Every search of a run after enable, one per start (stream index of W).
 
     A search whose index is in aborted was cut short after it started. Its
     start swaps the lists as usual, but it selects nothing and sends no
-    records, and its partial profile is not modelled.
+    records, and its partial profile is not modelled. floors gives SINR_MIN
+    for each search in turn, and 0 for the searches past its end.
     """
     samples = sample_array(sample_words)
     energy_shift, est_shift = scale_fields(scale)
@@ -469,17 +471,19 @@
 
         next_frame_position = (first_frame_position + start) % FRAME_SAMPLES
         t0, symbol = window_start(start, next_frame_position)
+        sinr_min = floors[index] if index < len(floors) else 0
         if index in aborted:
             results.append(dict(start=start, t0=t0, symbol=symbol, candidates=list(active),
                                 aborted=True, profile=None, path_words=None, solutions=None,
-                                records=[], selected=None))
+                                records=[], selected=None, sinr_min=sinr_min))
             continue
 
         profile, path_words = search(samples, t0, symbol, code_number,
                                      energy_shift, est_shift, active)
-        records, solutions = search_records(active, path_words, load)
+        records, solutions = search_records(active, path_words, load, sinr_min)
         ready = select_candidates(profile)
         results.append(dict(start=start, t0=t0, symbol=symbol, candidates=list(active),
                             aborted=False, profile=profile, path_words=path_words,
-                            solutions=solutions, records=records, selected=list(ready)))
+                            solutions=solutions, records=records, selected=list(ready),
+                            sinr_min=sinr_min))
     return results
diff -ruN a/tests/model/test_case_files.py b/tests/model/test_case_files.py
--- a/tests/model/test_case_files.py	2026-12-20 15:52:20.801528686 +0000
+++ b/tests/model/test_case_files.py	2026-12-20 16:01:34.221115111 +0000
@@ -37,6 +37,8 @@
         case["path_store"] = [words[position + store * 4 * model.PATHS:position + (store + 1) * 4 * model.PATHS]
                               for store in range(2)]
         position += 8 * model.PATHS
+    case["floors"] = words[position:position + 8]
+    position += 8
     case["rest"] = words[position:]
     return case
 
@@ -45,14 +47,16 @@
     names = {path.stem for path in CASES}
     print(f"case files: {sorted(names)}")
     assert {"workload", "pccpch_interferer", "moving_paths", "zeros", "plateau",
-            "adjacent_peaks", "frame_wrap"} <= names
+            "adjacent_peaks", "frame_wrap", "workload_floor", "adjacent_peaks_floor",
+            "moving_paths_floor"} <= names
 
 
 @pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
 def test_case_matches_model(path):
     case = read_case(path)
     assert case["first_line"] == f"// generated by model/make_cases.py ({path.stem}); do not edit"
-    assert case["version"] == 1 and not case["rest"] and not any(case["reserved"])
+    assert case["version"] == 2 and not case["rest"] and not any(case["reserved"])
+    assert not any(case["floors"][len(case["points"]):])
     assert len(case["samples"]) == case["count"]
 
     # Hold the window start for any start-up latency
@@ -62,7 +66,8 @@
         assert len(starts) == 1, point
 
     results = model.run_searches(case["samples"], case["frame_position"], case["code"],
-                                 case["scale"], case["load"], case["points"], case["aborted"])
+                                 case["scale"], case["load"], case["points"], case["aborted"],
+                                 case["floors"])
     assert case["counts"] == [len(result["records"]) for result in results]
     assert case["records"] == [record for result in results for record in result["records"]]
     assert case["counts"][0] == 0
diff -ruN a/tests/model/test_floor.py b/tests/model/test_floor.py
--- a/tests/model/test_floor.py	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/model/test_floor.py	2026-12-20 16:01:34.243149914 +0000
@@ -0,0 +1,78 @@
+# SINR floor for finger records
+
+import numpy as np
+import pytest
+
+import srch_model as model
+
+CODE = 300
+FRAME_POSITION = 1000
+STARTS = (1400, 3500)
+
+
+@pytest.fixture(scope="module")
+def samples():
+    rng = np.random.default_rng(11)
+    components = rng.integers(-40, 41, (STARTS[-1] + 2600, 4))
+    return [model.pack_sample(*map(int, row)) for row in components]
+
+
+def searches(samples, floors=()):
+    return model.run_searches(samples, FRAME_POSITION, CODE, 0x210, 0x10000, STARTS, (), floors)
+
+
+def fields(records):
+    return [model.record_fields(record) for record in records]
+
+
+@pytest.fixture(scope="module")
+def plain(samples):
+    results = searches(samples)
+    assert len(results[1]["solutions"]) > model.FINGERS
+    return results
+
+
+def sorted_sinr(result):
+    return sorted((solution[0] for solution in result["solutions"]), reverse=True)
+
+
+def test_floor_zero_keeps_every_record(samples, plain):
+    assert searches(samples, (0, 0)) == plain
+    assert len(plain[1]["records"]) == model.FINGERS
+
+
+def test_floor_drops_results_below_it(samples, plain):
+    best = sorted_sinr(plain[1])
+    for count in (1, 5, 11):
+        results = searches(samples, (0, best[count] + 1))
+        records = fields(results[1]["records"])
+        kept = [record for record in fields(plain[1]["records"]) if record["sinr"] > best[count]]
+        assert [record["sinr"] for record in records] == [record["sinr"] for record in kept]
+        assert [record["delay"] for record in records] == [record["delay"] for record in kept]
+        assert [record["last"] for record in records] == [0] * (len(records) - 1) + [1]
+        assert results[1]["selected"] == plain[1]["selected"]
+
+
+def test_floor_equal_to_a_result_passes_it(samples, plain):
+    best = sorted_sinr(plain[1])
+    results = searches(samples, (0, best[3]))
+    records = fields(results[1]["records"])
+    assert records[-1]["sinr"] == best[3] and records[-1]["last"] == 1
+    assert len(records) == sum(1 for value in best if value >= best[3])
+
+
+def test_floor_below_the_twelfth_sends_twelve(samples, plain):
+    best = sorted_sinr(plain[1])
+    results = searches(samples, (0, best[model.FINGERS] + 1))
+    assert results[1]["records"] == plain[1]["records"]
+
+
+def test_floor_above_every_result_sends_none(samples, plain):
+    results = searches(samples, (0, sorted_sinr(plain[1])[0] + 1))
+    assert results[1]["records"] == [] and results[1]["solutions"] == plain[1]["solutions"]
+
+
+def test_floor_compares_unsigned(samples, plain):
+    results = searches(samples, (0, 0xFFFF))
+    assert results[1]["records"] == []
+    assert all(0 <= solution[0] <= 0xFFFF for solution in plain[1]["solutions"])

diff -ruN -x __pycache__ -x '*.pyc' a/model/srch_model.py b/model/srch_model.py
--- a/model/srch_model.py	2026-12-21 11:00:21.135254583 +0000
+++ b/model/srch_model.py	2026-12-21 11:22:27.557804108 +0000
@@ -1,5 +1,7 @@
 # Eliasite-SRCH reference model
 
+import copy
+
 import numpy as np
 
 HYPOTHESES = 512
@@ -487,3 +489,296 @@
                             solutions=solutions, records=records, selected=list(ready),
                             sinr_min=sinr_min))
     return results
+
+
+# Engine jobs, STATUS and the software abort
+
+REVISION = 2
+CAP_FINGERS = FINGERS
+CAP_PATHS = PATHS
+SAMPLES_MAX = 2047
+
+STATUS_BUSY = 1 << 0
+STATUS_WAITING = 1 << 1
+STATUS_TIMING_VALID = 1 << 2
+STATUS_DONE = 1 << 8
+STATUS_ABORTED = 1 << 9
+STATUS_DROPPED = 1 << 10
+STATUS_STICKY = STATUS_DONE | STATUS_ABORTED | STATUS_DROPPED
+
+CMD_TRIGGER = 1 << 0
+CMD_ABORT = 1 << 1
+
+CONFIG_REGISTERS = ("CTRL", "CODE", "FRAME_POS", "SCALE", "LOAD", "SINR_MIN")
+
+# Job states, with idle split by timing_valid as the outcome table needs it
+JOB_STATES = ("idle", "waiting", "search", "after")
+TABLE_STATES = ("idle", "idle_untimed", "waiting", "search", "after")
+
+# Cycles from an accepted abort write to the cycle in which busy falls
+ABORT_END_CYCLES = 2
+
+
+def cap_word(lanes, revision=REVISION):
+    return lanes | CAP_FINGERS << 8 | CAP_PATHS << 16 | revision << 24
+
+
+class Engine:
+    """Jobs, STATUS and counters of the engine, one core cycle a step.
+
+    step() takes what reaches the core in one cycle: at most one register
+    write, a sample at the writer, and the front-end reset as the core sees
+    it. Every decision is taken on the state of that cycle, and its effect
+    shows from the next one, except an accepted abort, whose job ends two
+    cycles after the write. A search begins in a cycle in which the job
+    waits, timing_valid is 1 and the contiguous count is at least 1,088.
+
+    Lists are named by the search whose selection filled them, and "empty"
+    after enabling. The search and the steps after it take search_length and
+    after_length cycles, far fewer than in the block, which does not change
+    any outcome that the interface gives.
+    """
+
+    def __init__(self, revision=REVISION, search_length=64, after_length=64):
+        self.revision = revision
+        self.search_length = search_length
+        self.after_length = after_length
+        self.core_reset()
+
+    def core_reset(self):
+        self.cycle = 0
+        self.state = "idle"
+        self.enable = 0
+        self.timing_valid = 0
+        self.samples = 0
+        self.status_sticky = 0
+        self.searches = 0
+        self.drops = 0
+        self.search_cycles = 0
+        self.frame_pos_writes = 0
+        self.active = "empty"
+        self.ready = None
+        self.started = 0
+        self.aborts = 0
+        self.done_jobs = 0
+        self.abort_left = None
+        self.phase_left = 0
+        self.search_started_at = None
+        self.fe_reset = False
+
+    # Register view
+
+    @property
+    def busy(self):
+        return self.state != "idle"
+
+    @property
+    def waiting(self):
+        return self.state == "waiting"
+
+    def status(self):
+        value = self.status_sticky
+        value |= STATUS_BUSY if self.busy else 0
+        value |= STATUS_WAITING if self.waiting else 0
+        value |= STATUS_TIMING_VALID if self.timing_valid else 0
+        return value
+
+    def table_state(self):
+        if self.state == "idle" and not self.timing_valid:
+            return "idle_untimed"
+        return self.state
+
+    # One core cycle
+
+    def step(self, write=None, sample=False, fe_reset=False):
+        """Advance one cycle; returns True when the write is refused."""
+        state = self.state
+        timing_valid = self.timing_valid
+        samples = self.samples
+        sticky = 0
+        refused = False
+        trigger = abort = frame_pos = False
+
+        # Register write of this cycle
+        if write is not None:
+            name, value = write
+            if name in CONFIG_REGISTERS and state != "idle":
+                refused = True
+            elif name == "CMD":
+                trigger = bool(value & CMD_TRIGGER)
+                abort = bool(value & CMD_ABORT) and self.revision >= 2
+            elif name == "FRAME_POS":
+                frame_pos = True
+            elif name == "CTRL":
+                enable = value & 1
+                if enable and not self.enable:
+                    self.active, self.ready = "empty", None
+                self.enable = enable
+            elif name == "STATUS":
+                self.status_sticky &= ~(value & STATUS_STICKY)
+
+        # Search start, judged on this cycle's values
+        begins = state == "waiting" and timing_valid and samples >= MIN_CONTIGUOUS_SAMPLES
+
+        # Trigger and abort, judged on this cycle's state
+        accepted = trigger and state == "idle" and self.enable and timing_valid
+        if trigger and not accepted:
+            self.drops = min(0xFFFF, self.drops + 1)
+            sticky |= STATUS_DROPPED
+        abort_taken = abort and state == "waiting"
+
+        # Next state
+        next_state = state
+        if accepted:
+            next_state = "waiting"
+        elif begins:
+            next_state = "search"
+            self.started += 1
+            self.search_started_at = self.cycle
+            if self.ready is not None:
+                self.active, self.ready = self.ready, None
+            self.phase_left = self.search_length
+        elif state == "search":
+            self.phase_left -= 1
+            if self.phase_left == 0:
+                next_state = "after"
+                self.search_cycles = self.cycle + 1 - self.search_started_at
+                self.phase_left = self.after_length
+        elif state == "after":
+            self.phase_left -= 1
+            if self.phase_left == 0:
+                next_state = "idle"
+                self.searches = (self.searches + 1) & 0xFFFF
+                self.ready = f"search {self.started}"
+                self.done_jobs += 1
+                sticky |= STATUS_DONE
+
+        # Front-end reset: its first cycle ends a job that waits or searches and takes the timing,
+        # and the count stays 0 while it lasts
+        ends = False
+        if fe_reset:
+            samples = 0
+            if not self.fe_reset:
+                timing_valid = 0
+                ends = state in ("waiting", "search")
+        elif sample:
+            samples = min(SAMPLES_MAX, samples + 1)
+
+        # Abort: timing is lost from the next cycle, and the job ends two cycles after the write
+        if abort_taken:
+            timing_valid = 0
+            self.abort_left = ABORT_END_CYCLES - 1
+        elif self.abort_left is not None:
+            self.abort_left -= 1
+            if self.abort_left == 0:
+                ends = True
+
+        if ends and next_state != "idle" and state != "after":
+            next_state = "idle"
+            self.abort_left = None
+            self.aborts += 1
+            sticky |= STATUS_ABORTED
+        if next_state == "idle":
+            self.abort_left = None
+
+        # FRAME_POS sets the timing and restarts the count, also during a front-end reset
+        if frame_pos:
+            timing_valid = 1
+            samples = 0
+            self.frame_pos_writes += 1
+
+        self.state = next_state
+        self.fe_reset = fe_reset
+        self.timing_valid = timing_valid
+        self.samples = samples
+        self.status_sticky |= sticky
+        self.cycle += 1
+        return refused
+
+    def run(self, cycles, **inputs):
+        for _ in range(cycles):
+            self.step(**inputs)
+
+    def write(self, name, value):
+        return self.step(write=(name, value))
+
+
+# Engines in each state of the outcome table, the front end stopped
+
+SETTLE_CYCLES = 8
+
+
+def engine_in(state, **options):
+    engine = Engine(**options)
+    engine.write("CTRL", 1)
+    engine.write("FRAME_POS", 0)
+    if state == "idle":
+        return engine
+    if state == "idle_untimed":
+        engine.write("CMD", CMD_TRIGGER)
+        engine.write("CMD", CMD_ABORT)
+        engine.run(SETTLE_CYCLES)
+        engine.write("STATUS", STATUS_STICKY)
+        return engine
+    engine.write("CMD", CMD_TRIGGER)
+    if state == "waiting":
+        return engine
+    while engine.state == "waiting":
+        engine.step(sample=True)
+    if state == "search":
+        return engine
+    while engine.state == "search":
+        engine.step()
+    if state == "after":
+        return engine
+    raise ValueError(f"no engine state {state}")
+
+
+def command_outcome(state, value, **options):
+    """State, STATUS and DROPS increment a few cycles after a CMD write."""
+    engine = engine_in(state, **options)
+    drops = engine.drops
+    engine.write("CMD", value)
+    engine.run(SETTLE_CYCLES)
+    return engine.table_state(), engine.status(), engine.drops - drops
+
+
+def outcome_table(**options):
+    return [(state, value) + command_outcome(state, value, **options)
+            for state in TABLE_STATES for value in (1, 2, 3)]
+
+
+def start_race(offset, value=CMD_ABORT, **options):
+    """A CMD write that reaches the registers offset cycles after the cycle in which the search begins.
+
+    A first job leaves a selection for the next start, so that a start shows
+    as a swap of the lists. The front end runs on through both jobs.
+    """
+    engine = Engine(**options)
+    engine.write("CTRL", 1)
+    engine.write("FRAME_POS", 0)
+    engine.write("CMD", CMD_TRIGGER)
+    while engine.busy:
+        engine.step(sample=True)
+    engine.write("STATUS", STATUS_STICKY)
+    before = dict(searches=engine.searches, drops=engine.drops, search_cycles=engine.search_cycles,
+                  active=engine.active, started=engine.started, aborts=engine.aborts, done=engine.done_jobs)
+
+    # Find the begin cycle of the second job on a copy, then write in the cycle asked for
+    engine.write("FRAME_POS", 0)
+    engine.write("CMD", CMD_TRIGGER)
+    probe = copy.deepcopy(engine)
+    while probe.state == "waiting":
+        probe.step(sample=True)
+    begin = probe.cycle - 1
+    busy_fall = None
+    while engine.busy or engine.cycle <= begin + offset:
+        write = ("CMD", value) if engine.cycle == begin + offset else None
+        engine.step(write=write, sample=True)
+        if busy_fall is None and not engine.busy:
+            busy_fall = engine.cycle - (begin + offset)
+    return dict(started=engine.started > before["started"], aborted=engine.aborts > before["aborts"],
+                done=engine.done_jobs > before["done"], swapped=engine.active != before["active"],
+                drops=engine.drops - before["drops"], searches=engine.searches - before["searches"],
+                search_cycles_changed=engine.search_cycles != before["search_cycles"],
+                busy_fall=busy_fall, status=engine.status())
diff -ruN -x __pycache__ -x '*.pyc' a/tests/model/test_abort.py b/tests/model/test_abort.py
--- a/tests/model/test_abort.py	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/model/test_abort.py	2026-12-21 11:22:24.221493055 +0000
@@ -0,0 +1,259 @@
+# Engine jobs and the software abort
+
+import re
+
+import pytest
+
+import srch_model as model
+from conftest import ROOT
+from test_case_files import read_case
+
+BENCH = ROOT / "tb" / "eliasite_srch_tb.sv"
+BENCH_STATES = {"JOB_IDLE": "idle", "JOB_IDLE_UNTIMED": "idle_untimed", "JOB_WAITING": "waiting",
+                "JOB_SEARCH": "search", "JOB_AFTER": "after"}
+
+
+def bench_text():
+    assert BENCH.exists(), f"no bench at {BENCH}"
+    return BENCH.read_text()
+
+
+def bench_value(field):
+    field = field.strip()
+    if field in BENCH_STATES:
+        return BENCH_STATES[field]
+    if field.startswith("'h"):
+        return int(field[2:], 16)
+    return int(field)
+
+
+def bench_table(name):
+    """Rows of a table typed into the bench as a localparam int array."""
+    match = re.search(rf"localparam int {name}\s*\[[^=]*=\s*'\{{(.*?)\n\s*\}};", bench_text(), re.S)
+    assert match, f"no table {name} in {BENCH}"
+    rows = re.findall(r"'\{([^{}]*)\}", match.group(1))
+    assert rows, f"table {name} has no rows"
+    return [tuple(bench_value(field) for field in row.split(",")) for row in rows]
+
+
+def bench_parameter(name):
+    match = re.search(rf"localparam int {name} = (-?\d+);", bench_text())
+    assert match, f"no parameter {name} in {BENCH}"
+    return int(match.group(1))
+
+
+def waiting_engine(samples=0, **options):
+    engine = model.engine_in("waiting", **options)
+    for _ in range(samples):
+        engine.step(sample=True)
+    return engine
+
+
+# Revision
+
+def test_revision_two_in_cap():
+    assert model.REVISION == 2
+    assert model.cap_word(14) == 0x0240_0C0E
+    assert bench_parameter("REVISION") == model.REVISION
+    print(f"CAP at 14 lanes: 0x{model.cap_word(14):08x}")
+
+
+def test_revision_one_ignores_the_abort():
+    table = {row[:2]: row[2:] for row in model.outcome_table(revision=1)}
+    assert table[("waiting", 2)] == ("waiting", 0x007, 0)
+    assert table[("waiting", 3)] == ("waiting", 0x407, 1)
+    assert table != {row[:2]: row[2:] for row in model.outcome_table()}
+
+
+# Outcome table
+
+def test_outcome_table_matches_bench():
+    expected = model.outcome_table()
+    typed = bench_table("COMMAND_OUTCOME")
+    for row in expected:
+        print(f"  {row[0]:12s} CMD {row[1]}: {row[2]:12s} STATUS 0x{row[3]:03x} DROPS +{row[4]}")
+    assert typed == expected
+    assert len(typed) == bench_parameter("OUTCOME_ROWS")
+
+
+def test_abort_is_a_bit_of_cmd():
+    for state in model.TABLE_STATES:
+        for value in (0x2, 0xFFFF_FFFE):
+            assert model.command_outcome(state, value) == model.command_outcome(state, 2), (state, value)
+
+
+# Abort of a waiting job
+
+def test_abort_ends_the_job_two_cycles_after_the_write():
+    engine = waiting_engine(samples=300)
+    engine.write("STATUS", model.STATUS_STICKY)
+    kept = dict(samples=engine.samples, searches=engine.searches, search_cycles=engine.search_cycles,
+                drops=engine.drops, active=engine.active, ready=engine.ready, enable=engine.enable)
+    engine.write("CMD", model.CMD_ABORT)
+    assert engine.busy and not engine.timing_valid and not engine.status() & model.STATUS_ABORTED
+    engine.step()
+    assert not engine.busy and engine.status() == model.STATUS_ABORTED
+    assert dict(samples=engine.samples, searches=engine.searches, search_cycles=engine.search_cycles,
+                drops=engine.drops, active=engine.active, ready=engine.ready, enable=engine.enable) == kept
+    assert engine.aborts == 1 and engine.started == 0
+
+
+def test_triggers_dropped_until_frame_pos():
+    engine = waiting_engine(samples=300)
+    engine.write("CMD", model.CMD_ABORT)
+    engine.run(model.SETTLE_CYCLES)
+    for _ in range(900):
+        engine.step(sample=True)
+    assert engine.samples >= model.MIN_CONTIGUOUS_SAMPLES and engine.state == "idle"
+
+    # Triggers are dropped and counted, also with CMD 3
+    for value in (1, 3, 1):
+        drops = engine.drops
+        engine.write("STATUS", model.STATUS_STICKY)
+        engine.write("CMD", value)
+        engine.run(model.SETTLE_CYCLES)
+        assert engine.drops == drops + 1 and engine.status() == model.STATUS_DROPPED
+    assert engine.started == 0
+
+    # FRAME_POS gives the timing back and restarts the count
+    engine.write("FRAME_POS", 100)
+    assert engine.timing_valid and engine.samples == 0
+    engine.write("CMD", model.CMD_TRIGGER)
+    assert engine.waiting
+    for _ in range(model.MIN_CONTIGUOUS_SAMPLES - 1):
+        engine.step(sample=True)
+    engine.run(50)
+    assert engine.waiting
+    engine.step(sample=True)
+    engine.step()
+    assert engine.state == "search"
+
+
+def test_frame_pos_refused_while_waiting():
+    engine = waiting_engine(samples=10)
+    assert engine.write("FRAME_POS", 5)
+    assert engine.samples == 10
+
+
+# Abort against the search start
+
+def test_start_race_matches_bench():
+    for offset, started, aborted, done in bench_table("START_RACE"):
+        outcome = model.start_race(offset)
+        print(f"  abort {offset:+d} cycles from the start: {outcome}")
+        assert (outcome["started"], outcome["aborted"], outcome["done"]) == (bool(started), bool(aborted), bool(done))
+        assert outcome["swapped"] == bool(started)
+        assert outcome["searches"] == int(bool(done)) and outcome["drops"] == 0
+        if aborted:
+            assert outcome["busy_fall"] == model.ABORT_END_CYCLES
+            assert outcome["status"] == model.STATUS_ABORTED
+            assert not outcome["search_cycles_changed"]
+
+
+@pytest.mark.parametrize("offset", range(-6, 7))
+def test_start_race_outside_the_two_cycles(offset):
+    outcome = model.start_race(offset)
+    nearest = model.start_race(max(-1, min(1, offset)))
+    assert outcome == nearest or (offset >= 1 and outcome["done"] and nearest["done"])
+
+
+@pytest.mark.parametrize("offset", range(-3, 3))
+def test_start_race_with_a_trigger(offset):
+    plain = model.start_race(offset)
+    both = model.start_race(offset, value=model.CMD_TRIGGER | model.CMD_ABORT)
+    assert both["drops"] == 1 and both["status"] == plain["status"] | model.STATUS_DROPPED
+    assert {key: value for key, value in both.items() if key not in ("drops", "status")} == \
+        {key: value for key, value in plain.items() if key not in ("drops", "status")}
+
+
+def test_case_holds_the_list_of_a_search_aborted_at_its_start():
+    case = read_case(ROOT / "tests" / "cases" / "aborted_end.hex")
+    results = model.run_searches(case["samples"], case["frame_position"], case["code"], case["scale"],
+                                 case["load"], case["points"], case["aborted"])
+    listed = case["list"][1:1 + case["list"][0]]
+    assert case["aborted"] == [1]
+    assert results[1]["candidates"] == results[0]["selected"] == listed and listed
+    assert results[0]["candidates"] == []
+
+    # A job ended before its start leaves the first search's empty list active
+    engine = model.Engine()
+    engine.write("CTRL", 1)
+    engine.write("FRAME_POS", 0)
+    engine.write("CMD", model.CMD_TRIGGER)
+    while engine.busy:
+        engine.step(sample=True)
+    engine.write("FRAME_POS", 0)
+    engine.write("CMD", model.CMD_TRIGGER)
+    engine.write("CMD", model.CMD_ABORT)
+    engine.run(model.SETTLE_CYCLES)
+    assert engine.active == "empty" and engine.ready == "search 1"
+
+
+# Resets beside an abort
+
+def fe_reset_race(offset, value, way, hold=20):
+    """Abort in cycle 0 of a waiting job, the front-end reset seen from cycle offset."""
+    engine = waiting_engine()
+    drops = engine.drops
+    first = min(0, offset)
+    for cycle in range(first, max(0, offset) + hold):
+        write = ("CMD", value) if cycle == 0 else None
+        engine.step(write=write, fe_reset=offset <= cycle < offset + hold)
+    status = engine.status()
+    aborts = engine.aborts
+    engine.write("STATUS", model.STATUS_STICKY)
+
+    # Give the timing back during the reset or after it, then trigger
+    if way == "timing in reset":
+        engine.step(write=("FRAME_POS", 7), fe_reset=True)
+        engine.step(write=("CMD", model.CMD_ABORT), fe_reset=True)
+        assert engine.timing_valid
+    elif way == "timing after reset":
+        engine.write("CMD", model.CMD_TRIGGER)
+        assert engine.state == "idle" and engine.drops == drops + (value == 3) + 1
+        engine.write("FRAME_POS", 7)
+    else:
+        engine.step(write=("FRAME_POS", 7), fe_reset=True)
+        engine.step(write=("CMD", model.CMD_TRIGGER), fe_reset=True)
+        assert engine.waiting
+        engine.step(write=("CMD", model.CMD_ABORT), fe_reset=True)
+        engine.step(fe_reset=True)
+        assert engine.state == "idle" and not engine.timing_valid
+        engine.step(write=("FRAME_POS", 7), fe_reset=True)
+    engine.write("STATUS", model.STATUS_STICKY)
+    engine.write("CMD", model.CMD_TRIGGER)
+    engine.run(200)
+    return status, aborts, engine
+
+
+@pytest.mark.parametrize("way", ["timing in reset", "timing after reset", "job in reset"])
+@pytest.mark.parametrize("value", [2, 3])
+def test_abort_beside_a_front_end_reset(way, value):
+    row = {row[:2]: row[2:] for row in model.outcome_table()}[("waiting", value)]
+    for offset in range(-12, 13):
+        status, aborts, engine = fe_reset_race(offset, value, way)
+        assert status == row[1] and aborts == 1, offset
+        assert engine.status() == model.STATUS_WAITING | model.STATUS_BUSY | model.STATUS_TIMING_VALID, offset
+
+
+def test_replayed_abort_would_end_the_next_job():
+    engine = waiting_engine()
+    engine.write("CMD", model.CMD_ABORT)
+    engine.run(model.SETTLE_CYCLES)
+    engine.write("FRAME_POS", 0)
+    engine.write("CMD", model.CMD_TRIGGER)
+    engine.run(200)
+    assert engine.waiting
+    engine.write("CMD", model.CMD_ABORT)
+    engine.run(model.SETTLE_CYCLES)
+    assert not engine.busy and engine.aborts == 2
+
+
+def test_core_reset_clears_the_engine():
+    engine = waiting_engine(samples=500)
+    engine.write("CMD", model.CMD_TRIGGER)
+    engine.core_reset()
+    assert engine.status() == 0 and engine.drops == 0 and engine.samples == 0 and engine.active == "empty"
+    for count in range(1, 4):
+        engine.write("CMD", model.CMD_TRIGGER | model.CMD_ABORT)
+        assert engine.drops == count and engine.status() == model.STATUS_DROPPED and engine.aborts == 0

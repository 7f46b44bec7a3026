diff --git a/model/fhtx_model.py b/model/fhtx_model.py
index e33c8eb..94a48d1 100644
--- a/model/fhtx_model.py
+++ b/model/fhtx_model.py
@@ -354,10 +354,11 @@ class Grid:
 
 
 class AntennaSymbol:
-    def __init__(self, antenna, pass_number, commit, beats, peaks, error_sums, frozen, stored):
+    def __init__(self, antenna, pass_number, commit, beats, peaks, error_sums, frozen, stored, peaks_left=False):
         self.antenna = antenna
         self.pass_number = pass_number
         self.commit = commit
+        self.peaks_left = peaks_left
         self.beats = beats
         self.peaks = peaks
         self.error_sums = error_sums
@@ -433,10 +434,11 @@ def run_symbol(grid, w_i, w_q, config, symbol_number):
                 config.threshold[antenna], mu, allowance, grid.code, pass_number == 1)
 
             commit = peaks == 0 or pass_number == config.pass_limit
+            peaks_left = peaks > 0 and pass_number == config.pass_limit
             header = header_beat(symbol_number, antenna, pass_number, config.pass_limit)
             beats = pack_antenna_symbol(header, y[0], y[1])
             sent.append(AntennaSymbol(antenna, pass_number, commit, beats, peaks, error_sums,
-                                      frozen[antenna], stored[antenna]))
+                                      frozen[antenna], stored[antenna], peaks_left))
             if commit:
                 committed[antenna] = True
 
@@ -468,7 +470,10 @@ THRESHOLD = 0x010
 ALLOW = 0x020
 MU = 0x030
 COUNTER_BASE = 0x040
-COUNTER_NAMES = ("symbols", "drops", "late_grid", "overrun", "malformed")
+COUNTER_NAMES = ("symbols", "drops", "late_grid", "overrun", "malformed", "peaks_left")
+COUNTER_END = COUNTER_BASE + 4 * len(COUNTER_NAMES)
+PEAKS_LEFT = 0x054
+COUNTER_MASK = 0xFFFF
 
 
 def clamp_pass_limit(value):
@@ -478,6 +483,7 @@ def clamp_pass_limit(value):
 # Bench commands
 
 END, SYM, WRITE, READ, STROBE, WAIT, DRAIN, RESET_MAIN, RESET_FABRIC, TAKEN = range(10)
+DEPOSIT = 0x0B
 START, LATE, OVERRUN = range(3)
 OUTCOME_NAMES = ("start", "late grid", "overrun")
 
@@ -496,6 +502,8 @@ def encode_command(code, **fields):
         word |= fields["cycles"]
     elif code == TAKEN:
         word |= fields["lines"]
+    elif code == DEPOSIT:
+        word |= fields["value"] & COUNTER_MASK
     return word
 
 
@@ -517,6 +525,8 @@ def decode_command(word):
         fields = {"cycles": word & 0xFFFF}
     elif code == TAKEN:
         fields = {"lines": word & ((1 << 64) - 1)}
+    elif code == DEPOSIT:
+        fields = {"value": word & COUNTER_MASK}
     return code, fields
 
 
@@ -585,6 +595,7 @@ class Timing:
     drain = Span(20, 200)
     reset_release = 7
     reset_snapshot_hold = 40
+    deposit = Span(1, 2)
     hclk_per_clk = 2.5 / 0.904
 
 
@@ -614,7 +625,7 @@ class Engine:
         self.last_strobe = None
         self.origin = Span(0, 0, 0)
         self.registers = Config()
-        self.snapshot_copies = [0] * 5
+        self.snapshot_copies = [0] * len(COUNTER_NAMES)
         self.snapshot_ready = None
         self.snapshot_rise = None
         self.config_changed = Span(0, 0, 0)
@@ -811,6 +822,8 @@ class Engine:
                 self.expect.append(expect_line(0, int(item.commit) & last, last, beat))
             if not item.commit:
                 self.counters["drops"] += 1
+            if item.peaks_left:
+                self.counters["peaks_left"] += 1
 
         # Duration
         passes = {}
@@ -865,7 +878,7 @@ class Engine:
             raise ModelError(f"snapshot at {when} too near a counter change at {self.last_counter_event}")
         if not apart(self.reset_end.latest(self.fabric_reset_end), when, Timing.config_settle):
             raise ModelError(f"snapshot at {when} too near a reset ending {self.reset_end}")
-        self.snapshot_copies = [self.counters[name] & 0xFFFF for name in COUNTER_NAMES]
+        self.snapshot_copies = [self.counters[name] & COUNTER_MASK for name in COUNTER_NAMES]
         self.snapshot_ready = when + Timing.snapshot_settle
         self.snapshot_rise = None
 
@@ -874,7 +887,7 @@ class Engine:
         # ahb_access, before the clk side leaves its 24-cycle link hold, so BUSY is 1.
         straight_after = self.snapshot_rise is not None and self.now is self.snapshot_rise
         when = self._ahb()
-        busy_check = address == SNAPSHOT or COUNTER_BASE <= address < COUNTER_BASE + 20
+        busy_check = address == SNAPSHOT or COUNTER_BASE <= address < COUNTER_END
         in_flight = self.snapshot_ready is not None and not apart(self.snapshot_ready, when, 0)
         if address == SNAPSHOT and in_flight and straight_after:
             return 1
@@ -890,7 +903,7 @@ class Engine:
             return self.registers.allow[(address - ALLOW) // 4]
         if MU <= address < MU + 16 and address % 4 == 0:
             return self.registers.mu[(address - MU) // 4]
-        if COUNTER_BASE <= address < COUNTER_BASE + 20 and address % 4 == 0:
+        if COUNTER_BASE <= address < COUNTER_END and address % 4 == 0:
             return self.snapshot_copies[(address - COUNTER_BASE) // 4]
         return 0
 
@@ -940,7 +953,7 @@ class Engine:
             # port has seen the link drop. The copy is of the cleared counters.
             if cycles < Timing.reset_snapshot_hold:
                 raise ModelError(f"snapshot under a main reset of only {cycles} cycles")
-            self.snapshot_copies = [0] * 5
+            self.snapshot_copies = [0] * len(COUNTER_NAMES)
             self.snapshot_ready = self.reset_end + Timing.config_settle
             self.snapshot_rise = self.now
         self.config_changed = self.config_changed.latest(self.reset_end)
@@ -954,10 +967,20 @@ class Engine:
         self.now = self.now + Span(low, high)
         self.fabric_reset_end = self.now
         self.registers = Config()
-        self.snapshot_copies = [0] * 5
+        self.snapshot_copies = [0] * len(COUNTER_NAMES)
         self.snapshot_ready = None
         self.config_changed = self.config_changed.latest(self.now)
 
+    def deposit(self, value):
+        # The wrap bench writes the live PEAKS_LEFT count between symbols, so that
+        # the wrap needs a few symbols instead of 65,536 counts.
+        if not apart(self.last_counter_event, self.now, Timing.counter_settle):
+            raise ModelError(f"deposit at {self.now} too near a counter change at {self.last_counter_event}")
+        if self.snapshot_ready is not None and not apart(self.snapshot_ready, self.now, 0):
+            raise ModelError(f"deposit at {self.now} while a snapshot may be in flight")
+        self.counters["peaks_left"] = value & COUNTER_MASK
+        self.now = self.now + Timing.deposit
+
     # Command dispatch
 
     def execute(self, word):
@@ -981,6 +1004,8 @@ class Engine:
             self.reset_fabric(fields["cycles"])
         elif code == TAKEN:
             self.taken(fields["lines"])
+        elif code == DEPOSIT:
+            self.deposit(fields["value"])
         elif code == END:
             self.drain()
         else:
diff --git a/model/gen_cases.py b/model/gen_cases.py
index bd19731..8d0e8ef 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,5 +1,7 @@
 """Writes the bench cases under tests/cases from the reference model."""
 
+import math
+import os
 import pathlib
 import sys
 
@@ -12,7 +14,8 @@ else:
     from . import fhtx_model as fm
 
 ROOT = pathlib.Path(__file__).resolve().parent.parent
-CASES = ROOT / "tests" / "cases"
+# The patched copy under build/ writes to the project's cases through FHTX_CASES
+CASES = pathlib.Path(os.environ.get("FHTX_CASES") or ROOT / "tests" / "cases")
 NOTE = "// generated by model/gen_cases.py"
 
 # Cycle of the first strobe, after about 2,500 beats of weights and grid
@@ -20,7 +23,7 @@ FIRST_STROBE = 8000
 
 # Random fh_ready stalls slow a symbol down, so the strobes of the cases
 # that run with them leave room for this many times the stall-free length.
-STALL_FACTOR = {"basic": 2.5, "strobe_drain": 1.5}
+STALL_FACTOR = {"basic": 2.5, "strobe_drain": 1.5, "eco/peaks_mix": 2.5}
 
 
 # Bench command of one AHB transfer with all its signals. The model's replay of a
@@ -187,17 +190,19 @@ class Case:
         return value
 
     def bus(self, address, data=0, write=False, trans=NONSEQ, size=WORD, burst=SINGLE, prot=3, lock=0,
-            select=1, waits=0, other=None):
+            select=1, waits=0, other=None, group=False, modelled=True):
         """One AHB transfer with every address-phase signal given (bench command BUS).
 
         The port reads only hsel, hready, htrans[1], hwrite and haddr[11:2], so a
         taken transfer is the word access at the address with its low bits
         cleared. A read is checked against the model, or against data and, once
-        the snapshot has settled, other.
+        the snapshot has settled, other. group starts a new snapshot for that
+        rule. A write that is not modelled (a SNAPSHOT that races a count) is
+        passed to the bench alone.
         """
         taken = select and trans in (NONSEQ, SEQ)
         word = address & ~3
-        if not taken:
+        if not taken or not modelled:
             self.engine.wait(3)
         elif write:
             self.engine.write(word, data)
@@ -208,7 +213,7 @@ class Case:
         fields = ((data & 0xFFFFFFFF) | (address << 32) | (int(write) << 44) | (trans << 45)
                   | (size << 47) | (burst << 50) | (prot << 53) | (lock << 57) | (int(select) << 58)
                   | (waits << 60) | (int(taken and not write) << 64) | (int(other is not None) << 65)
-                  | ((other or 0) << 80))
+                  | (int(group) << 66) | ((other or 0) << 80))
         self.program.append((BUS << 120) | fields)
         return data
 
@@ -246,6 +251,25 @@ class Case:
         self.engine.reset_fabric(cycles)
         self._add(fm.RESET_FABRIC, cycles=cycles)
 
+    def deposit(self, value):
+        self.engine.deposit(value)
+        self._add(fm.DEPOSIT, value=value)
+
+    def snapshot(self, expected=None):
+        """Takes a snapshot once the counts have settled and reads every counter.
+
+        expected maps counter names to the values that the case relies on.
+        """
+        self.wait(100)
+        self.write(fm.SNAPSHOT, 1)
+        self.wait(400)
+        self.read(fm.SNAPSHOT, 0)
+        values = {}
+        for index, name in enumerate(fm.COUNTER_NAMES):
+            wanted = None if expected is None else expected.get(name)
+            values[name] = self.read(fm.COUNTER_BASE + 4 * index, wanted)
+        return values
+
     def finish(self):
         self.engine.drain()
         self._add(fm.END)
@@ -887,8 +911,8 @@ def reset_short():
 # Register port transfers that the port simplifies (interface, Transfers that the port
 # simplifies, and Where requests meet)
 
-def ahb_edges():
-    case = Case("ahb_edges", 1313)
+def ahb_edges(release_12=False):
+    case = Case("eco/ahb_edges" if release_12 else "ahb_edges", 1313)
     word_registers = [fm.PASS_LIMIT] + [base + 4 * index for base in (fm.THRESHOLD, fm.ALLOW, fm.MU)
                                         for index in range(4)]
 
@@ -962,7 +986,7 @@ def ahb_edges():
     values[fm.PASS_LIMIT] = 3
     for address, value in values.items():
         case.bus(address, value, write=True)
-    unmapped = (0x008, 0x00C, 0x054, 0x100, 0x800, 0xFFC)
+    unmapped = (0x008, 0x00C, 0x058 if release_12 else 0x054, 0x100, 0x800, 0xFFC)
     for address in unmapped:
         case.bus(address, 0xFFFFFFFF, write=True)
     for address in word_registers + list(unmapped) + [0x3FC]:
@@ -990,9 +1014,10 @@ def ahb_edges():
     check(case.bus(fm.SNAPSHOT) == 0 and case.bus(fm.COUNTER_BASE + 16) == 1, "ahb_edges: snapshot")
 
     # Writes to the counter registers leave the snapshot
-    for index in range(5):
+    counters = len(fm.COUNTER_NAMES) if release_12 else 5
+    for index in range(counters):
         case.bus(fm.COUNTER_BASE + 4 * index, 0xFFFFFFFF, write=True)
-    for index in range(5):
+    for index in range(counters):
         case.bus(fm.COUNTER_BASE + 4 * index)
 
     # Transfers under hresetn are ignored, and every register reads its reset value
@@ -1008,9 +1033,44 @@ def ahb_edges():
     case.wait(400)
     sent = case.strobe(0)
     check(commit_passes(sent) == [1] * 4 and pass_limit_of(sent) == 2, "ahb_edges: symbol after the burst")
+    if release_12:
+        peaks_left_port(case)
     return case.finish()
 
 
+def peaks_left_port(case):
+    """PEAKS_LEFT under the port's rules, once it holds a count."""
+    case.taken()
+    case.wait(200)
+    weights = random_weights(case.rng, 0.3)
+    for antenna in range(4):
+        case.bus(fm.THRESHOLD + 4 * antenna, 9000 + 1000 * antenna, write=True)
+    case.weights(*weights)
+    case.grid(random_grid(case.rng, True))
+    case.wait(400)
+    sent = case.strobe(0)
+    check(sum(item.peaks_left for item in sent) == 4, "ahb_edges: every antenna must keep peaks to pass 2")
+    case.taken()
+
+    # BUSY and PEAKS_LEFT change at the same hclk edge, for word and halfword reads
+    case.wait(100)
+    case.bus(fm.SNAPSHOT, 1, write=True)
+    for round_number in range(4):
+        case.bus(fm.SNAPSHOT, 1, other=0, group=round_number == 0)
+        case.bus(fm.PEAKS_LEFT, 0, other=4)
+        case.bus(fm.PEAKS_LEFT + 2, 0, other=4, size=HALFWORD)
+    case.wait(400)
+    check(case.bus(fm.SNAPSHOT) == 0 and case.bus(fm.PEAKS_LEFT) == 4, "ahb_edges: PEAKS_LEFT snapshot")
+
+    # Writes of any size leave it, and the next word is unmapped
+    case.bus(fm.PEAKS_LEFT, 0xFFFFFFFF, write=True)
+    case.bus(fm.PEAKS_LEFT + 1, 0, write=True, size=BYTE)
+    case.bus(fm.PEAKS_LEFT + 2, 0xFFFF0000, write=True, size=HALFWORD)
+    check(case.bus(fm.PEAKS_LEFT) == 4 and case.bus(0x058) == 0, "ahb_edges: PEAKS_LEFT is read only")
+    for index in range(len(fm.COUNTER_NAMES)):
+        case.bus(fm.COUNTER_BASE + 4 * index)
+
+
 # Configuration writes just ahead of a symbol start. The model takes a write 300
 # cycles ahead of the start, the bound of the cases above. The register port hands a
 # write to the engine within 8 clk edges of the end of its data phase, and these
@@ -1039,6 +1099,311 @@ def handoff_start():
     return case.finish()
 
 
+# Release 1.2: PEAKS_LEFT (0x054) counts the antenna-symbols committed at the pass
+# limit with peaks left. Its cases go to tests/cases/eco.
+
+LOW_THRESHOLDS = [9000, 10000, 11000, 12000]
+
+
+def peaks_left_of(sent):
+    return [item.antenna for item in sent if item.peaks_left]
+
+
+def drops_of(*symbols):
+    return sum(1 for sent in symbols for item in sent if not item.commit)
+
+
+def single_peak_threshold(grid, weights, antenna):
+    """Threshold under which exactly one element of the antenna peaks in pass 1."""
+    p_i, p_q = fm.precode_symbol(grid, *weights)
+    n = np.sort(np.asarray(fm.magnitude_squared(p_i[antenna], p_q[antenna])))
+    threshold = math.isqrt(int(n[-2]) - 1) + 1
+    check(threshold * threshold < n[-1] and threshold <= fm.THRESHOLD_MAX, "no threshold leaves a single peak")
+    return threshold
+
+
+def peaks_pl1():
+    case = Case("eco/peaks_pl1", 2101)
+    weights = random_weights(case.rng, 0.3)
+
+    # Symbol 1: every antenna peaks, and at PL = 1 each commits and counts
+    config = fm.Config(1, LOW_THRESHOLDS, [fm.ALLOW_MAX] * 4, [0x80] * 4)
+    case.write_config(config)
+    case.weights(*weights)
+    case.grid(random_grid(case.rng, True))
+    case.wait(32)
+    sent_1 = case.strobe(FIRST_STROBE)
+    check(peaks_left_of(sent_1) == [0, 1, 2, 3], "peaks_pl1: symbol 1 must count every antenna")
+
+    # Symbol 2: a single element over the threshold of antenna 1 is enough, and
+    # antennas 2 and 3 have none
+    grid_2 = random_grid(case.rng, False)
+    single = single_peak_threshold(grid_2, weights, 1)
+    case.grid(grid_2)
+    case.write(fm.THRESHOLD + 4, single)
+    case.write(fm.THRESHOLD + 8, fm.THRESHOLD_MAX)
+    case.write(fm.THRESHOLD + 12, fm.THRESHOLD_MAX)
+    sent_2 = case.strobe(12000, relative=True)
+    check(peaks_left_of(sent_2) == [0, 1] and sent_2[1].peaks == 1, "peaks_pl1: symbol 2 must count antennas 0 and 1")
+    case.taken()
+    case.snapshot({"symbols": 2, "drops": 0, "peaks_left": 6})
+
+    # The snapshot leaves the live count, which goes on from 6
+    case.grid(random_grid(case.rng, False))
+    for antenna in range(1, 4):
+        case.write(fm.THRESHOLD + 4 * antenna, LOW_THRESHOLDS[antenna])
+    case.wait(300)
+    sent_3 = case.strobe(0)
+    check(peaks_left_of(sent_3) == [0, 1, 2, 3], "peaks_pl1: symbol 3 must count every antenna")
+    case.taken()
+    case.snapshot({"symbols": 3, "drops": 0, "peaks_left": 10})
+    return case.finish()
+
+
+def peaks_frozen():
+    case = Case("eco/peaks_frozen", 2202)
+    weights = random_weights(case.rng, 0.3)
+
+    # An allowance of 1 freezes every PRB that any residue reaches in pass 1. Its
+    # correction stays zero, so every pass sends the same values and the
+    # antenna reaches PL = 5 with the peaks of pass 1.
+    config = fm.Config(5, LOW_THRESHOLDS, [1] * 4, [0x80, 0xC0, 0xFF, 0x40])
+    case.write_config(config)
+    case.weights(*weights)
+    case.grid(random_grid(case.rng, True))
+    case.wait(32)
+    sent = case.strobe(FIRST_STROBE)
+    check(commit_passes(sent) == [5] * 4 and peaks_left_of(sent) == [0, 1, 2, 3],
+          "peaks_frozen: every antenna must commit at pass 5 with peaks")
+    for antenna in range(fm.NUM_ANTENNAS):
+        items = passes_of(sent, antenna)
+        check(np.any(items[0].frozen), f"peaks_frozen: antenna {antenna} freezes no PRB")
+        for item in items[1:]:
+            check(item.peaks == items[0].peaks and item.beats[1:] == items[0].beats[1:],
+                  f"peaks_frozen: antenna {antenna} changes in pass {item.pass_number}")
+    case.taken()
+    case.snapshot({"symbols": 1, "drops": 16, "peaks_left": 4})
+    return case.finish()
+
+
+def tune_mix(rng, weights, grid, config):
+    """Thresholds for commits in passes 3, 3, 1 and 2 at PL = 3.
+
+    Antenna 0 clears its last peak in pass 3 and is not counted, antenna 1
+    keeps its peaks and is.
+    """
+    search = config.copy()
+    search.pass_limit = fm.MAX_PASS_LIMIT
+    for _ in range(40):
+        trial = fm.Grid(grid.indices.copy(), grid.code.copy(), grid.mask.copy(), grid.new_slot)
+        prbs = rng.choice(np.arange(10, 263), 2, replace=False)
+        add_plateau(trial, *weights, 0, int(prbs[0]), 6, rng.uniform(0, 2 * np.pi))
+        add_plateau(trial, *weights, 3, int(prbs[1]), 6, rng.uniform(0, 2 * np.pi))
+        converging = [find_threshold(trial, *weights, search, 0, 3), find_threshold(trial, *weights, search, 3, 2)]
+        if None in converging:
+            continue
+        thresholds = [converging[0], LOW_THRESHOLDS[1], fm.THRESHOLD_MAX, converging[1]]
+        trial_config = config.copy()
+        trial_config.threshold = thresholds
+        sent = fm.run_symbol(trial, *weights, trial_config, 0)
+        if commit_passes(sent) == [3, 3, 1, 2] and peaks_left_of(sent) == [1]:
+            return trial, thresholds
+    raise RuntimeError("no plateau layout gives the mix of commits")
+
+
+def peaks_mix():
+    case = Case("eco/peaks_mix", 2303)
+    weights = random_weights(case.rng, 0.3)
+
+    # Symbol 1 at PL = 3: only antenna 1 counts. Antenna 0 commits at PL with its
+    # flag clear, antenna 3 commits in pass 2 and antenna 2 in pass 1.
+    config = fm.Config(3, None, [fm.ALLOW_MAX] * 4, [0x80, 0x90, 0xA0, 0xC0])
+    grid_1, config.threshold = tune_mix(case.rng, weights, random_grid(case.rng, True), config)
+    case.write_config(config)
+    case.weights(*weights)
+    case.grid(grid_1)
+    case.wait(32)
+    sent_1 = case.strobe(FIRST_STROBE)
+    check(passes_of(sent_1, 0)[-1].peaks == 0, "peaks_mix: antenna 0 must clear its peaks in pass 3")
+
+    # Symbol 2 at PL = 2: antennas 0 and 2 count, 1 and 3 commit in pass 1
+    case.grid(random_grid(case.rng, False))
+    case.wait(3000)
+    case.write(fm.PASS_LIMIT, 2)
+    for antenna, threshold in enumerate([LOW_THRESHOLDS[0], fm.THRESHOLD_MAX, LOW_THRESHOLDS[2], fm.THRESHOLD_MAX]):
+        case.write(fm.THRESHOLD + 4 * antenna, threshold)
+    sent_2 = case.strobe(45000, relative=True)
+    check(commit_passes(sent_2) == [2, 1, 2, 1] and peaks_left_of(sent_2) == [0, 2],
+          "peaks_mix: symbol 2 must count antennas 0 and 2")
+    case.taken()
+    case.snapshot({"symbols": 2, "drops": drops_of(sent_1, sent_2), "peaks_left": 3})
+    return case.finish()
+
+
+# Snapshots that race a count. The clk side copies the counters a few cycles after
+# the SNAPSHOT write, at a point that the hclk phase moves, so the attempts step
+# across the cycle in which each antenna-symbol of a PL = 1 symbol is counted.
+# Each read may return the count before or after that antenna, and the local
+# bench's +race_check reports the copies that fell in the cycle of a count.
+RACE_SYMBOLS = 6
+RACE_LEAD = 1637
+RACE_SPACING = 1424
+RACE_SETTLE = 200
+
+
+def peaks_race():
+    case = Case("eco/peaks_race", 2404)
+    weights = random_weights(case.rng, 0.3)
+    config = fm.Config(1, LOW_THRESHOLDS, [fm.ALLOW_MAX] * 4, [0x80] * 4)
+    case.write_config(config)
+    case.weights(*weights)
+    count = 0
+    for number in range(RACE_SYMBOLS):
+        case.grid(random_grid(case.rng, number == 0))
+        case.wait(32)
+        sent = case.strobe(0)
+        check(peaks_left_of(sent) == [0, 1, 2, 3], "peaks_race: every antenna must count")
+        case.wait(RACE_LEAD + number)
+        for antenna in range(fm.NUM_ANTENNAS):
+            if antenna:
+                case.wait(RACE_SPACING)
+            case.bus(fm.SNAPSHOT, 1, write=True, modelled=False)
+            case.wait(RACE_SETTLE)
+            case.bus(fm.SNAPSHOT)
+            case.bus(fm.PEAKS_LEFT, count + antenna, other=count + antenna + 1, group=True)
+        count += 4
+        case.taken()
+        case.wait(200)
+    case.snapshot({"symbols": RACE_SYMBOLS, "drops": 0, "peaks_left": count})
+    return case.finish()
+
+
+def peaks_reset_main():
+    case = Case("eco/peaks_reset_main", 2505)
+    weights = random_weights(case.rng, 0.3)
+    config = fm.Config(1, LOW_THRESHOLDS, [fm.ALLOW_MAX] * 4, [0x80] * 4)
+
+    def symbol(cycle, relative=False):
+        case.weights(*weights)
+        case.grid(random_grid(case.rng, True))
+        case.wait(32)
+        sent = case.strobe(cycle, relative)
+        check(peaks_left_of(sent) == [0, 1, 2, 3], "peaks_reset_main: every antenna must count")
+
+    case.write_config(config)
+    symbol(FIRST_STROBE)
+    case.taken()
+    case.snapshot({"peaks_left": 4})
+
+    # rst_n after antenna 0 of symbol 2 has counted. A read in the first cycle after
+    # it still finds the last snapshot, and the count starts again from zero.
+    symbol(12000, relative=True)
+    case.wait(2500)
+    case.reset_main(40)
+    case.read(fm.PEAKS_LEFT, 4)
+    case.read(fm.COUNTER_BASE, 1)
+    symbol(FIRST_STROBE)
+    case.taken()
+    case.snapshot({"symbols": 1, "peaks_left": 4})
+
+    # A snapshot asked for under rst_n copies the cleared count over the held one
+    case.reset_main(60, snapshot=True)
+    case.read(fm.SNAPSHOT, 1)
+    case.wait(400)
+    case.read(fm.SNAPSHOT, 0)
+    case.read(fm.PEAKS_LEFT, 0)
+    symbol(FIRST_STROBE)
+    case.taken()
+    case.snapshot({"symbols": 1, "peaks_left": 4})
+    return case.finish()
+
+
+# hresetn is held over the counts of antennas 1 and 2 of a PL = 1 symbol, about 3,300
+# and 5,000 cycles after its start
+FABRIC_RESET_DELAY = 2000
+FABRIC_RESET_HOLD = 1500
+
+
+def peaks_reset_fabric():
+    case = Case("eco/peaks_reset_fabric", 2606)
+    weights = random_weights(case.rng, 0.3)
+    config = fm.Config(1, LOW_THRESHOLDS, [fm.ALLOW_MAX] * 4, [0x80] * 4)
+    case.write_config(config)
+    case.weights(*weights)
+    case.grid(random_grid(case.rng, True))
+    case.wait(32)
+    case.strobe(FIRST_STROBE)
+    case.taken()
+    case.snapshot({"peaks_left": 4})
+
+    # The host copy reads zero from the first cycle after hresetn, and the
+    # running symbol counts on under its active configuration
+    case.grid(random_grid(case.rng, False))
+    case.wait(32)
+    sent = case.strobe(0)
+    check(peaks_left_of(sent) == [0, 1, 2, 3], "peaks_reset_fabric: symbol 2 must count every antenna")
+    case.wait(FABRIC_RESET_DELAY)
+    case.reset_fabric(FABRIC_RESET_HOLD)
+    case.read(fm.PEAKS_LEFT, 0)
+    case.read(fm.SNAPSHOT, 0)
+    case.read(fm.PASS_LIMIT, 5)
+    case.taken()
+    case.wait(400)
+    case.snapshot({"symbols": 2, "peaks_left": 8})
+
+    # The reset values reach the engine, and the count goes on once thresholds are low again
+    case.grid(random_grid(case.rng, False))
+    case.wait(300)
+    sent = case.strobe(0)
+    check(commit_passes(sent) == [1] * 4 and not peaks_left_of(sent), "peaks_reset_fabric: symbol 3 runs on reset values")
+    case.wait(200)
+    case.write(fm.PASS_LIMIT, 1)
+    for antenna in range(4):
+        case.write(fm.THRESHOLD + 4 * antenna, LOW_THRESHOLDS[antenna])
+    case.taken()
+    case.grid(random_grid(case.rng, False))
+    case.wait(300)
+    sent = case.strobe(0)
+    check(peaks_left_of(sent) == [0, 1, 2, 3], "peaks_reset_fabric: symbol 4 must count every antenna")
+    case.taken()
+    case.snapshot({"symbols": 4, "drops": 0, "peaks_left": 12})
+    return case.finish()
+
+
+# The wrap needs 65,536 counts, over 16,000 symbols at four a symbol, so this case
+# starts the live count near the top with a DEPOSIT, which only the local wrap run
+# serves (tb/fhtx_peaks_probes.sv).
+WRAP_START = 65533
+
+
+def peaks_wrap():
+    case = Case("eco/peaks_wrap", 2707)
+    weights = random_weights(case.rng, 0.3)
+    config = fm.Config(1, LOW_THRESHOLDS[:2] + [fm.THRESHOLD_MAX] * 2, [fm.ALLOW_MAX] * 4, [0x80] * 4)
+    case.write_config(config)
+    case.weights(*weights)
+    case.grid(random_grid(case.rng, True))
+    case.wait(32)
+    case.deposit(WRAP_START)
+
+    # Two counts reach 65,535, one more wraps to 0, and four more give 4
+    plans = [
+        ({}, 0xFFFF),
+        ({0: fm.THRESHOLD_MAX, 1: fm.THRESHOLD_MAX, 2: LOW_THRESHOLDS[2]}, 0),
+        ({0: LOW_THRESHOLDS[0], 1: LOW_THRESHOLDS[1], 3: LOW_THRESHOLDS[3]}, 4),
+    ]
+    for number, (thresholds, expected) in enumerate(plans):
+        if number:
+            case.grid(random_grid(case.rng, False))
+            for antenna, threshold in thresholds.items():
+                case.write(fm.THRESHOLD + 4 * antenna, threshold)
+            case.wait(300)
+        case.strobe(FIRST_STROBE if number == 0 else 0)
+        case.taken()
+        case.snapshot({"symbols": number + 1, "drops": 0, "peaks_left": expected})
+    return case.finish()
+
+
 BUILDERS = (workload, basic, errors, passlimit, reset_main, reset_fabric, short, reset_pulses,
             frozen_pass1, strobe_drain, reset_async, reset_short)
 
@@ -1046,10 +1411,27 @@ BUILDERS = (workload, basic, errors, passlimit, reset_main, reset_fabric, short,
 PORT_BUILDERS = (ahb_edges, handoff_start)
 
 
+def eco_ahb_edges():
+    return ahb_edges(release_12=True)
+
+
+ECO_BUILDERS = (peaks_pl1, peaks_frozen, peaks_mix, peaks_reset_main, peaks_reset_fabric)
+ECO_PORT_BUILDERS = (eco_ahb_edges, peaks_race)
+
+# Cases that need the local wrap run's deposit
+WRAP_BUILDERS = (peaks_wrap,)
+
+
 def main():
-    names = sys.argv[1:]
+    # "eco" stands for every case of release 1.2
+    names = []
+    for name in sys.argv[1:]:
+        if name == "eco":
+            names += [build.__name__ for build in ECO_BUILDERS + ECO_PORT_BUILDERS + WRAP_BUILDERS]
+        else:
+            names.append(name)
     total = 0
-    for build in BUILDERS + PORT_BUILDERS:
+    for build in BUILDERS + PORT_BUILDERS + ECO_BUILDERS + ECO_PORT_BUILDERS + WRAP_BUILDERS:
         if not names or build.__name__ in names:
             total += build()
     print(f"total {total / 1e6:.2f} MB")
diff --git a/model/test_fhtx_model.py b/model/test_fhtx_model.py
index ee4de51..76d1ce0 100644
--- a/model/test_fhtx_model.py
+++ b/model/test_fhtx_model.py
@@ -291,18 +291,104 @@ class FrozenInPassOne(unittest.TestCase):
                 self.assertEqual(gen_cases.prb_record(item, prb), gen_cases.prb_record(items[0], prb))
 
 
+class PeaksLeft(unittest.TestCase):
+    """PEAKS_LEFT (release 1.2): the antenna-symbols committed at PL with peaks."""
+
+    def symbol(self, pass_limit, thresholds, allowance):
+        rng = np.random.default_rng(12)
+        weights = gen_cases.random_weights(rng, 0.3)
+        grid = gen_cases.random_grid(rng, True)
+        config = fm.Config(pass_limit, thresholds, [allowance] * 4, [0x80] * 4)
+        return fm.run_symbol(grid, *weights, config, 0)
+
+    def test_pass_limit_one(self):
+        # Every antenna with a peak in pass 1 counts, the others commit unseen
+        sent = self.symbol(1, [fm.THRESHOLD_MAX, 9000, fm.THRESHOLD_MAX, 12000], fm.ALLOW_MAX)
+        self.assertEqual([item.peaks > 0 for item in sent], [False, True, False, True])
+        self.assertEqual([item.peaks_left for item in sent], [False, True, False, True])
+        self.assertTrue(all(item.commit for item in sent))
+
+    def test_dropped_passes_do_not_count(self):
+        # Allowance 1 freezes the corrected PRBs, so the peaks of pass 1 stay to
+        # PL = 2. Pass 1 drops and counts nothing, pass 2 commits and counts.
+        sent = self.symbol(2, [9000, fm.THRESHOLD_MAX, 9000, fm.THRESHOLD_MAX], 1)
+        self.assertEqual([(item.antenna, item.pass_number) for item in sent],
+                         [(0, 1), (1, 1), (2, 1), (3, 1), (0, 2), (2, 2)])
+        self.assertEqual([item.commit for item in sent], [False, True, False, True, True, True])
+        self.assertEqual([item.peaks_left for item in sent], [False, False, False, False, True, True])
+        self.assertEqual(sent[0].peaks, sent[4].peaks)
+
+    def engine_with_counts(self, live, copies):
+        engine = fm.Engine()
+        engine.wait(1000)
+        engine.counters["peaks_left"] = live
+        engine.snapshot_copies[fm.COUNTER_NAMES.index("peaks_left")] = copies
+        return engine
+
+    def test_snapshot_and_wrap(self):
+        engine = self.engine_with_counts(0, 0)
+        engine.deposit(0xFFFF)
+        engine.write(fm.SNAPSHOT, 1)
+        engine.wait(400)
+        self.assertEqual(engine.read(fm.PEAKS_LEFT), 0xFFFF)
+        engine.counters["peaks_left"] += 1
+        engine.wait(400)
+        engine.write(fm.SNAPSHOT, 1)
+        engine.wait(400)
+        self.assertEqual(engine.read(fm.PEAKS_LEFT), 0)
+        # Writes have no effect, and the next word is unmapped
+        engine.write(fm.PEAKS_LEFT, 0x1234)
+        self.assertEqual(engine.read(fm.PEAKS_LEFT), 0)
+        self.assertEqual(engine.read(fm.PEAKS_LEFT + 4), 0)
+        self.assertEqual(fm.encode_command(fm.DEPOSIT, value=65533), (0x0B << 120) | 65533)
+        self.assertEqual(fm.decode_command((0x0B << 120) | 65533), (fm.DEPOSIT, {"value": 65533}))
+
+    def test_resets(self):
+        # rst_n clears the live count and keeps the host copy
+        engine = self.engine_with_counts(7, 5)
+        engine.reset_main(40)
+        self.assertEqual(engine.read(fm.PEAKS_LEFT), 5)
+        self.assertEqual(engine.counters["peaks_left"], 0)
+
+        # hresetn clears the host copy and keeps the live count
+        engine = self.engine_with_counts(7, 5)
+        engine.reset_fabric(8)
+        self.assertEqual(engine.read(fm.PEAKS_LEFT), 0)
+        self.assertEqual(engine.counters["peaks_left"], 7)
+
+        # A snapshot asked for under rst_n copies the cleared count
+        engine = self.engine_with_counts(7, 5)
+        engine.reset_main(60, snapshot=True)
+        engine.wait(400)
+        self.assertEqual(engine.read(fm.PEAKS_LEFT), 0)
+
+    def test_deposit_near_a_count(self):
+        engine = fm.Engine()
+        engine.wait(1000)
+        engine.last_counter_event = engine.now
+        with self.assertRaises(fm.ModelError):
+            engine.deposit(1)
+
+
 class Cases(unittest.TestCase):
     """Each committed case, rerun from its program alone, gives its expect file."""
 
+    def replay(self, name):
+        folder = gen_cases.CASES / name
+        program = fm.read_hex(folder / "program.hex")
+        expect, mismatches = fm.run_program(program, gen_cases.STALL_FACTOR.get(name, 1.0))
+        self.assertEqual(mismatches, [])
+        self.assertEqual(expect, fm.read_hex(folder / "expect.hex"))
+
     def test_cases(self):
         for builder in gen_cases.BUILDERS:
-            folder = gen_cases.CASES / builder.__name__
             with self.subTest(case=builder.__name__):
-                program = fm.read_hex(folder / "program.hex")
-                stall_factor = gen_cases.STALL_FACTOR.get(builder.__name__, 1.0)
-                expect, mismatches = fm.run_program(program, stall_factor)
-                self.assertEqual(mismatches, [])
-                self.assertEqual(expect, fm.read_hex(folder / "expect.hex"))
+                self.replay(builder.__name__)
+
+    def test_eco_cases(self):
+        for builder in gen_cases.ECO_BUILDERS + gen_cases.WRAP_BUILDERS:
+            with self.subTest(case=builder.__name__):
+                self.replay("eco/" + builder.__name__)
 
 
 if __name__ == "__main__":
diff --git a/tb/fhtx_peaks_probes.sv b/tb/fhtx_peaks_probes.sv
new file mode 100644
index 0000000..8661774
--- /dev/null
+++ b/tb/fhtx_peaks_probes.sv
@@ -0,0 +1,78 @@
+// PEAKS_LEFT checks on the engine's own state, bound into the bench for local runs only
+module fhtx_peaks_probes;
+
+  // Live count deposit for the wrap run. The bench asks between symbols, and the
+  // value is written away from the clk edge so that no count can meet it.
+  always @(negedge fhtx_tb.clk) begin
+    if (fhtx_tb.deposit_pending) begin
+      fhtx_tb.dut.u_sequencer.peaks_left_q = fhtx_tb.deposit_value;
+      fhtx_tb.deposit_pending = 1'b0;
+      $display("DEPOSIT: u_sequencer.peaks_left_q set to %0d at %0.3f ns (cycle %0d); the counts up to it are not simulated",
+               fhtx_tb.deposit_value, $realtime, fhtx_tb.cycle_since_reset());
+    end
+  end
+
+  // Counter copy against the live count. Every copy must take the count from
+  // before the edge that copies it, and with +race_check the race case must
+  // have at least one copy in the cycle of an increment.
+  bit          race_check;
+  bit          copy_before;
+  logic [15:0] count_before;
+  longint      last_copy;
+  longint      last_count;
+  int          copies;
+  int          race_hits;
+
+  initial begin
+    race_check = $test$plusargs("race_check");
+    copy_before = 1'b0;
+    last_copy = -1;
+    last_count = -1;
+    copies = 0;
+    race_hits = 0;
+  end
+
+  always @(posedge fhtx_tb.clk) begin
+    if (fhtx_tb.checks_on && fhtx_tb.rst_n === 1'b1 && copy_before) begin
+      copies++;
+      if (fhtx_tb.dut.u_snapshot.held_q[95:80] !== count_before)
+        fhtx_tb.violation($sformatf("snapshot copied PEAKS_LEFT as %0d, the count before the copy edge was %0d",
+                                    fhtx_tb.dut.u_snapshot.held_q[95:80], count_before));
+      if (fhtx_tb.dut.u_sequencer.peaks_left_q !== count_before) begin
+        race_hits++;
+        $display("race: copy in the cycle of the count %0d -> %0d at cycle %0d, held %0d",
+                 count_before, fhtx_tb.dut.u_sequencer.peaks_left_q, fhtx_tb.cycle_since_reset() - 1,
+                 fhtx_tb.dut.u_snapshot.held_q[95:80]);
+      end
+    end
+
+    // Calibration lines for the race case
+    if (race_check && fhtx_tb.checks_on && fhtx_tb.rst_n === 1'b1) begin
+      if (copy_before) begin
+        last_copy = fhtx_tb.clk_count - 1;
+        $display("race: copy at cycle %0d, %0d cycles after the last count", fhtx_tb.cycle_since_reset() - 1,
+                 last_count < 0 ? -1 : last_copy - last_count);
+      end
+      if (count_before !== fhtx_tb.dut.u_sequencer.peaks_left_q && !$isunknown(count_before)) begin
+        last_count = fhtx_tb.clk_count - 1;
+        $display("race: count %0d at cycle %0d, %0d cycles after the last copy", fhtx_tb.dut.u_sequencer.peaks_left_q,
+                 fhtx_tb.cycle_since_reset() - 1, last_copy < 0 ? -1 : last_count - last_copy);
+      end
+    end
+
+    copy_before = fhtx_tb.dut.u_snapshot.rst === 1'b0 && fhtx_tb.dut.u_snapshot.engine_linked === 1'b1 &&
+                  fhtx_tb.dut.u_snapshot.request_sync !== fhtx_tb.dut.u_snapshot.acknowledge_q;
+    count_before = fhtx_tb.dut.u_sequencer.peaks_left_q;
+  end
+
+  always @(posedge fhtx_tb.tail) begin
+    if (race_check && fhtx_tb.case_name == "eco/peaks_race") begin
+      $display("race: %0d copies, %0d in the cycle of a count", copies, race_hits);
+      if (race_hits == 0)
+        fhtx_tb.violation("no snapshot copy fell in the cycle of a PEAKS_LEFT count");
+    end
+  end
+
+endmodule
+
+bind fhtx_tb fhtx_peaks_probes u_peaks_probes();
diff --git a/tb/fhtx_tb.sv b/tb/fhtx_tb.sv
index 52be005..425b572 100644
--- a/tb/fhtx_tb.sv
+++ b/tb/fhtx_tb.sv
@@ -15,6 +15,7 @@ module fhtx_tb;
   localparam logic [7:0] CMD_RESET_FABRIC = 8'h08;
   localparam logic [7:0] CMD_TAKEN        = 8'h09;
   localparam logic [7:0] CMD_BUS          = 8'h0A;
+  localparam logic [7:0] CMD_DEPOSIT      = 8'h0B;
 
   // Entry kinds of expect.hex
   localparam logic [7:0] KIND_BEAT  = 8'h00;
@@ -219,6 +220,11 @@ module fhtx_tb;
   bit      fabric_just_released;
   int      program_index;
 
+  // A DEPOSIT sets the live PEAKS_LEFT count through the bound module of
+  // tb/fhtx_peaks_probes.sv, which the sign-off build leaves out.
+  bit          deposit_pending;
+  logic [15:0] deposit_value;
+
   // Failure
   task automatic print_counts();
     $display("beats checked %0d of %0d, segments %0d, antenna-symbols %0d, symbol beats sent %0d",
@@ -626,6 +632,7 @@ module fhtx_tb;
     ahb_complete_pending();
     fabric_just_released = 1'b0;
     ahb_pending = 1'b1;
+    if (line[66]) ahb_settled = 1'b0;
     ahb_pending_write = line[44];
     ahb_pending_check = line[58] && line[45 +: 2] inside {2'b10, 2'b11} && line[64];
     ahb_pending_either = line[65];
@@ -996,6 +1003,8 @@ module fhtx_tb;
     ahb_pending_data = '0;
     shadow_pass_limit = 32'd5;
     fabric_just_released = 1'b0;
+    deposit_pending = 1'b0;
+    deposit_value = '0;
     hclk_edges_in_reset = 0;
     program_index = 0;
     watchdog_limit = 0;
@@ -1093,6 +1102,12 @@ module fhtx_tb;
           CMD_RESET_FABRIC: reset_fabric(int'(line[15:0]), next_is_transfer());
           CMD_TAKEN: wait_taken(int'(line[63:0]));
           CMD_BUS: ahb_bus(line, next_is_transfer());
+          CMD_DEPOSIT: begin
+            deposit_value = line[15:0];
+            deposit_pending = 1'b1;
+            repeat (2) clk_tick();
+            if (deposit_pending) fail("DEPOSIT needs tb/fhtx_peaks_probes.sv in the build");
+          end
           default: fail($sformatf("unknown command %02h at line %0d", line[127:120], program_index + 1));
         endcase
         if (!finished) program_index++;

diff -ruN a/model/gsc_model.py b/model/gsc_model.py
--- a/model/gsc_model.py
+++ b/model/gsc_model.py
@@ -333,14 +333,6 @@
 COEF_RESET = 0x40000000
 WORD_MASK = 0xFFFFFFFF
 
-# A pulse of at most this many gates ends the pulse before it so soon that the
-# late gates of that pulse may start after the next clear of the weight store.
-SHORT_PULSE = 7
-
-# in_ready lets at most this many accepted snapshots wait for their samples
-# besides the one it takes.
-WAITING_LIMIT = 31
-
 # in_ready holds the source once 32 accepted snapshots wait for their samples,
 # so a gate this many snapshots back has finished. The margin covers the
 # weight write that may follow the sample.
@@ -359,7 +351,6 @@
         self.words = []
         self.last = None
         self.done = 0
-        self.entries = []
 
 
 class GscBlock:
@@ -397,7 +388,6 @@
         self.beat0 = None
         self.strobe_seen = False
         self.pulse = None
-        self.older = None
         self.pulse_open = False
         self.end_to_report = None
 
@@ -470,18 +460,14 @@
             if previous.last is None:
                 previous.last = last
                 self._advance(previous)
-            if self.older is not None:
-                self._late_gates(self.older, previous)
-            # A gate of an older pulse that finishes after this clear writes
-            # its weights as invalid, because two pulse starts have passed
-            # since its own.
+            # The new pulse warm-starts only from gates that the previous
+            # pulse had.
             for g in range(last + 1, GATES):
                 self.store[g] = None
 
         if new_direction:
             self.epoch ^= 1
         self.pulse_number += 1
-        self.older = self.pulse
         self.pulse = Pulse(self.pulse_number, self.epoch, self.accepted)
         self.pulse_epochs[self.pulse_number] = self.epoch
         self.pulse_open = True
@@ -512,81 +498,31 @@
             y = entry["quiescent"]
             self.store[g] = None
         else:
-            # Stored weights may have several versions, the first being the
-            # model's own, where an earlier gate had a late outcome.
             stored = self.store[g]
-            starts = [None]
+            start = None
             if warm and stored is not None and stored[0] == pulse.epoch:
-                starts = stored[1]
+                start = stored[1]
                 entry["warm"] = True
             train = [pulse.words[k] for k in window]
-            result = process_gate(train, own, starts[0], self.iterations, load)
+            result = process_gate(train, own, start, self.iterations, load)
             y = result["y"]
-            entry["others"] = [process_gate(train, own, w, self.iterations, load)
-                               for w in starts[1:]]
-            self.store[g] = (pulse.epoch, [result["w"]] + [r["w"] for r in entry["others"]])
+            self.store[g] = (pulse.epoch, result["w"])
             entry["saturated"] = result["saturated"]
             entry["requests"] = result["requests"]
 
         entry["y"] = y
-        record = {"gate": g, "y": y, "optional": False, "settled": False,
-                  "pulse": pulse.number, "serial": pulse.first_serial + g,
-                  "alternatives": []}
+        record = {"gate": g, "y": y, "optional": False,
+                  "pulse": pulse.number, "serial": pulse.first_serial + g}
         entry["record"] = record
-        pulse.entries.append(entry)
         self.gate_log.append(entry)
         self.expected.append(record)
         self.in_flight.append({"serial": pulse.first_serial + g, "gate": g,
                                "valid": self.store[g] is not None,
-                               "saturates": entry["saturated"], "maybe": False})
-        for other in entry.get("others", []):
-            self._add_outcome(entry, other)
-
-    def _late_gates(self, older, ended):
-        """Cold outcomes of gates that a lane may start after a clear.
-
-        older is the pulse before ended, which has just ended. A gate of older
-        that is still waiting when this start clears its weights starts cold,
-        and a gate of ended that waits for a weight write of older landing
-        after this start finds it invalid. The model cannot time either."""
-        length = ended.last + 1
-        first = older.last + 1 + length - WAITING_LIMIT
-        if length <= SHORT_PULSE:
-            for entry in older.entries:
-                if entry["gate"] >= max(length, first):
-                    self._cold_outcome(older, entry)
-        for entry in ended.entries:
-            g = entry["gate"]
-            if first <= g <= older.last:
-                result = self._cold_outcome(ended, entry, older.entries[g]["record"])
-                stored = self.store[g]
-                if result and stored is not None and stored[0] == ended.epoch:
-                    stored[1].append(result["w"])
-
-    def _cold_outcome(self, pulse, entry, writer=None):
-        if not entry["warm"] or entry["record"]["settled"] or (writer and writer["settled"]):
-            return None
-        words = [pulse.words[k] for k in entry["window"]]
-        result = process_gate(words, pulse.words[entry["gate"]], None,
-                              self.iterations, entry["load"])
-        entry["late"] = result
-        self._add_outcome(entry, result)
-        return result
-
-    def _add_outcome(self, entry, result):
-        record = entry["record"]
-        if result["y"] != record["y"] and result["y"] not in record["alternatives"]:
-            record["alternatives"].append(result["y"])
-        if result["saturated"] != entry["saturated"]:
-            for flight in self.in_flight:
-                if flight["serial"] == record["serial"]:
-                    flight["maybe"] = True
+                               "saturates": entry["saturated"]})
 
     def drain(self):
         """Every startable gate has emitted; returns the sample count so far."""
         self._retire(self.accepted)
-        for record in self.expected:
-            record["settled"] = True
         self.drained = len(self.expected)
         return self.drained
 
@@ -596,15 +532,12 @@
         for entry in self.in_flight:
             if entry["serial"] > serial:
                 keep.append(entry)
-            elif entry["maybe"]:
-                if self.saturated != 1:
-                    self.saturated = None
             elif entry["saturates"]:
                 self.saturated = 1
         self.in_flight = keep
 
     def _saturation_pending(self):
-        return any(entry["saturates"] or entry["maybe"] for entry in self.in_flight)
+        return any(entry["saturates"] for entry in self.in_flight)
 
     # Register file
 
@@ -628,7 +561,6 @@
                 self.saturated = None if self._saturation_pending() else 0
                 for entry in self.in_flight:
                     entry["saturates"] = False
-                    entry["maybe"] = False
         elif ADDR_COEF_SHADOW <= addr < ADDR_COEF_SHADOW + 4 * CHANNELS:
             self.shadow[(addr - ADDR_COEF_SHADOW) // 4] = data
 
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -188,9 +188,7 @@
         self._emit(OP_IDLE, cycles)
 
     def drain(self):
-        count = self.model.drain()
-        records = sum(1 + len(r["alternatives"]) for r in self.model.expected[:count])
-        self._emit(OP_DRAIN, records)
+        self._emit(OP_DRAIN, self.model.drain())
         self.after_beats = False
 
     # Register port
@@ -271,13 +269,7 @@
             if record["pulse"] != pulse:
                 pulse = record["pulse"]
                 lines.append("// pulse %d" % pulse)
-            either = bool(record["alternatives"])
-            if either and record["optional"]:
-                raise SystemExit("%s: gate %d is both optional and late" % (self.name, record["gate"]))
-            lines.append(sample_record(record["gate"], record["y"],
-                                       record["optional"] | either << 1))
-            for other in record["alternatives"]:
-                lines.append(sample_record(record["gate"], other, 4))
+            lines.append(sample_record(record["gate"], record["y"], record["optional"]))
         return {self.name + ".stim": "\n".join(self.stim) + "\n",
                 self.name + ".exp": "\n".join(lines) + "\n"}
 
@@ -296,8 +288,8 @@
 JAMMER = LOOK_A - 2.0
 
 
-def jammer_scene(case, look=LOOK_A, level=3500.0, noise=40.0):
-    return Scene(case.rng, look, JAMMER, level, noise, 250.0, range(200, 261))
+def jammer_scene(case, look=LOOK_A, level=3500.0, noise=40.0, rng=None):
+    return Scene(rng or case.rng, look, JAMMER, level, noise, 250.0, range(200, 261))
 
 
 def reset_start(case):
@@ -792,7 +784,7 @@
     case.pulse(scene.snapshot, 1)
     case.write(ADDR_COMMIT, 1)
 
-    case.comment("full pulse on A, the late writes of the 52 gates stay invalid")
+    case.comment("full pulse on A while the 52 gates finish, cold after the one gate on B")
     case.pulse(scene.snapshot, 400)
     case.commit(coef_b)
     case.write_coefficients(coef_a)
@@ -861,9 +853,9 @@
 
     # Lane 2 dispatches the sample of gate 18 of the 35-gate pulse one cycle
     # before the third pulse starts, and that of gate 34 of the 50-gate pulse
-    # in the same cycle. Both starts clear the gate, and its flag is written
-    # two cycles after the dispatch. As in gate_overlap, these cycles move
-    # with any change to the lane timing.
+    # in the same cycle. Its flag is written two cycles after the dispatch, and
+    # the 5-gate pulse between has no such gate. As in gate_overlap, these
+    # cycles move with any change to the lane timing.
     case.comment("35, 5 and 19 gates, gate 18 of the last pulse cold-starts")
     case.commit(steering(LOOK_A))
     case.pulse(scene.snapshot, 35)
@@ -922,43 +914,65 @@
     return case
 
 
-def case_late_gates(name="late_gates", seed=116, pairs=None, carrier=40,
-                    write_pairs=((19, 18), (19, 19), (24, 18))):
+# Pulse pairs after which version 1.0 lost warm starts of gates that its lanes
+# started late: the last gates of the first pulse where the second is short
+# (load), and gates 17 and 18 of the second where both are about 20 gates long
+# (write).
+LOAD_PAIRS = ((19, 1), (20, 7), (21, 2), (22, 6), (24, 3), (26, 5), (30, 4), (36, 1),
+              (44, 7), (52, 2), (64, 1), (80, 3), (100, 1))
+WRITE_PAIRS = ((19, 18), (19, 19), (20, 18), (21, 19), (22, 18), (19, 20), (24, 18), (19, 22))
+
+# Pulse sequences after which version 1.0 started gate g of the next-to-last
+# pulse cold, although the last pulse had 8 or 9 gates: the scene's seed, the
+# pulse lengths and g. They come from random runs of the scene, and each
+# starts from a core reset as those did, because the miss depends on how far
+# the lanes have fallen behind.
+LOAD_RUNS = ((7, (21, 25, 41, 33, 8), 32),
+             (5329, (33, 29, 25, 33, 31, 8), 28),
+             (5335, (21, 25, 26, 41, 30, 9), 28))
+
+
+def case_late_gates(name="late_gates", seed=116, carrier=60, third=19):
     case = Case(name, seed)
+
+    # Version 1.0 also misses samples of the pairs below, and the bench stops
+    # after eight errors, so these sequences come first.
+    for scene_seed, lengths, gate in LOAD_RUNS:
+        reset_start(case)
+        scene = jammer_scene(case, rng=random.Random(scene_seed))
+        case.commit(steering(LOOK_A))
+        case.comment("%s gates, then one snapshot" % ", ".join(str(n) for n in lengths))
+        for gates in lengths:
+            case.pulse(scene.snapshot, gates)
+        warm = case.model.pulse_number - 1
+        case.snap(scene.snapshot(0), strobe=True)
+        case.drain()
+        assert case.log(warm)[gate]["warm"]
+
     reset_start(case)
     scene = jammer_scene(case)
-    banks = (steering(LOOK_A), steering(LOOK_B))
-    case.commit(banks[0])
-    if pairs is None:
-        pairs = ((19, 1), (20, 7), (21, 2), (26, 5), (36, 1), (52, 2), (64, 4), (100, 3))
-
-    # A carrier pulse starts cold over the flags that the short pulse cleared
-    # and leaves valid weights for the warm pulse after it. It is long enough
-    # that none of the warm pulse's gates waits for a late write.
-    for warm, short in pairs:
-        case.comment("carrier, %d gates, then %d" % (warm, short))
-        case.pulse(scene.snapshot, max(carrier, warm))
-        case.pulse(scene.snapshot, warm)
-        case.pulse(scene.snapshot, short)
-
-    # The commit inside the second pulse gives the next carrier a new
-    # direction, so a late write changes no gate after the second pulse.
-    second_pulses = []
-    for number, (first, second) in enumerate(write_pairs):
-        case.comment("carrier, %d gates, then %d with a commit" % (first, second))
-        case.pulse(scene.snapshot, carrier)
+    case.commit(steering(LOOK_A))
+
+    # The carrier trains every gate of the first pulse of the pair. The third
+    # pulse starts while the lanes still hold gates of the first, and
+    # warm-starts from the gates that the second trained.
+    pairs = []
+    for first, second in LOAD_PAIRS + WRITE_PAIRS:
+        case.comment("carrier, %d and %d gates, then %d" % (first, second, third))
+        case.pulse(scene.snapshot, max(carrier, first))
         case.pulse(scene.snapshot, first)
-        case.pulse(scene.snapshot, 10)
-        second_pulses.append(case.model.pulse_number)
-        case.commit(banks[(number + 1) % 2])
-        case.pulse(lambda gate: scene.snapshot(10 + gate), second - 10, strobe=False)
-    case.pulse(scene.snapshot, carrier)
+        pairs.append((case.model.pulse_number, first, second))
+        case.pulse(scene.snapshot, second)
+        case.pulse(scene.snapshot, third)
     case.snap(scene.snapshot(0), strobe=True)
 
-    late = [e for e in case.model.gate_log if "late" in e]
-    assert late and all(e["warm"] and not e["others"] for e in late)
-    assert all(any("late" in e for e in case.log(pulse)) for pulse in second_pulses)
-    assert all(e["window"] and not e["warm"] for e in case.log(1))
+    assert all(e["window"] and not e["warm"] for e in case.log(pairs[0][0] - 1))
+    for pulse, first, second in pairs:
+        assert all(e["warm"] for e in case.log(pulse))
+        if second >= 18:
+            assert case.log(pulse + 1)[17]["warm"] and case.log(pulse + 2)[17]["warm"]
+        else:
+            assert not any(e["warm"] for e in case.log(pulse + 2))
     return case
 
 
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -69,9 +69,8 @@
 =========  =====================================================
 Bits       Content
 =========  =====================================================
-[95:88]    flags: bit 0 set when a core reset may have lost the
-           sample, bit 1 when other outcomes follow, bit 2 on
-           each other outcome
+[95:89]    zero
+[88]       set when a core reset may have lost the sample
 [87:73]    zero
 [72:64]    gate
 [63:32]    I of y, two's complement
@@ -79,12 +78,8 @@
 =========  =====================================================
 
 Of each run of optional samples, any leading part may be present and the
-rest missing. Samples are compared on all 64 bits and the gate. A gate
-whose warm start depends on lane timing (interface document, Warm starts
-after short pulses) has its model sample with bit 1 set, followed by one
-record with bit 2 set for each other possible sample, and may match any of
-them. The testbench prints how many such gates took the model's sample and
-how many another.
+rest missing. Every other sample is required and is compared exactly, on
+all 64 bits and the gate. A record with any other flag bit set is refused.
 
 A gate starts only when its training gates have arrived or its pulse has
 ended, and the lanes learn the end of a short pulse from the first snapshot
@@ -141,8 +136,8 @@
                    Q, so a swapped channel, beat or I/Q half changes the beam
 ``weight_flags``   a 52-gate pulse and a full pulse, each followed by a
                    one-gate pulse and a full pulse. Both directions change, so
-                   the epoch returns to that of the running tail, whose late
-                   writes must stay invalid. Between them two full pulses on
+                   the epoch returns to that of the running tail, and the full
+                   pulse must start cold. Between them two full pulses on
                    different directions, where no gate warm-starts, and at the
                    end 24 gates that warm-start from the last full pulse
 ``gate_overlap``   gate 1 of a two-gate pulse and gate 1 of the next pulse in
@@ -150,25 +145,32 @@
                    the earlier one has invalidated its weights, and
                    cold-starts
 ``clear_race``     pulses of 35, 5 and 19 gates, and after a core reset 50,
-                   5 and 40 gates. The third pulse start clears gate 18 one
-                   cycle after lane 2 has sent it to its sample in the first
-                   pulse, and gate 34 in the same cycle as that dispatch. Both
-                   late writes must stay invalid, and the gates cold-start in
-                   the third pulse
+                   5 and 40 gates. The third pulse starts one cycle after lane
+                   2 has sent gate 18 of the first pulse to its sample, and in
+                   the same cycle as that dispatch for gate 34. The 5-gate
+                   pulse has neither gate, so both cold-start in the third
+                   pulse
 ``backlog``        a 160-gate pulse whose level steps between 100 and 28000
                    every 16 gates, eight one-gate pulses, then pulses of 26,
                    1 and 19 gates, all with WARM_EN = 0. Lane 0 finishes the
                    one-gate samples while lane 3 still runs the long tail, so
                    its four result buffers at the top fill. No step
                    saturates, and SATURATED stays clear
-``late_gates``     warm pulses of 19, 20, 21, 26, 36, 52, 64 and 100 gates,
-                   each followed by a pulse of 1 to 7 gates, so their last
-                   gates may start cold. A 40-gate carrier before each warm
-                   pulse gives it valid weights and starts cold itself.
-                   Then pulses of 19 and 24 gates followed by pulses of 18
-                   and 19 gates, whose gates 17 and 18 may find a late
-                   weight write, with a commit in the second pulse that
-                   ends the line of warm starts
+``late_gates``     21 pairs of pulses after which version 1.0 started gates
+                   cold, each after a carrier of 60 gates (or the first
+                   pulse's length, where that is longer) that trains every
+                   gate of the first, and followed by a third pulse of 19
+                   gates. In 13 pairs 19 to 100 gates are followed by 1 to
+                   7, and the last gates of the first pulse start after the
+                   third has begun. In 8 pairs 19 to 24 gates are followed
+                   by 18 to 22, the first pulse stores gates 17 and 18
+                   after the third has begun, and their warm starts carry on
+                   through the third pulse and the next carrier. Before
+                   the pairs, three sequences from a core reset each end
+                   in a pulse of 8 or 9 gates and one snapshot, after
+                   which version 1.0 started gate 32 or 28 of the pulse
+                   before the short one cold: 21, 25, 41, 33 and 8 gates,
+                   33, 29, 25, 33, 31 and 8, and 21, 25, 26, 41, 30 and 9
 ``meetings``       a COMMIT, a read of PULSE_COUNT and a STATUS clear swept
                    across a pulse start or a BEAT_DROPPED event in steps of
                    one cycle, a COMMIT between a strobe and its snapshot,
@@ -177,9 +179,9 @@
 =================  ===========================================================
 
 The model runs a gate as soon as its training set or the end of its pulse
-is known, while a lane that is behind may start it much later. Where a
-clear of the valid flags can fall between the two, the model lists the
-cold start as a second outcome.
+is known, while a lane that is behind may start it much later. The
+warm-start rule reads only the order of pulses and gates, so the sample
+is the same either way.
 
 The source offers every snapshot back to back unless a case asks for idle
 cycles, so ``in_ready`` alone paces the workload.

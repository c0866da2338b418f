--- a/model/rxf_model.py
+++ b/model/rxf_model.py
@@ -11,12 +11,13 @@
 LOG_COUNT = 0x01C
 SWAP_LOG = 0x020
 LABELS = 0x024
+LOG_PEEK = 0x028
 BETA_BASE = 0x030
 ENERGY_BASE = 0x040
 EXP_BASE = 0x100
 TABLE_BASE = 0x800
 
-ID_VALUE = 0x52584601
+ID_VALUE = 0x52584602
 SEED_DEFAULT = 0x9E3779B9
 LABELS_IDENTITY = 0xE4
 CONFIG_BITS = 0x7F1F
@@ -386,6 +387,8 @@
             return self.log.pop(0) if self.log else 0
         if address == LABELS:
             return labels_value(self.labels)
+        if address == LOG_PEEK:
+            return self.log[0] if self.log else 0
         if BETA_BASE <= address < BETA_BASE + 16:
             return self.beta[(address - BETA_BASE) // 4]
         if ENERGY_BASE <= address < ENERGY_BASE + 32:
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -26,7 +26,7 @@
 # Registers that no position beat or step can change
 STEADY_READS = {rxf.ID, rxf.CONFIG, rxf.IRQ_ENABLE}
 # Writes whose effect does not depend on where the core is in a step
-STEADY_WRITES = {rxf.IRQ_ENABLE, rxf.ID, rxf.STEP_COUNT, rxf.LOG_COUNT, rxf.LABELS}
+STEADY_WRITES = {rxf.IRQ_ENABLE, rxf.ID, rxf.STEP_COUNT, rxf.LOG_COUNT, rxf.LABELS, rxf.LOG_PEEK}
 
 
 def is_beta(address):
@@ -50,7 +50,7 @@
 
 
 def is_mapped(address):
-    return (address <= rxf.LABELS or is_beta(address) or is_energy(address)
+    return (address <= rxf.LOG_PEEK or is_beta(address) or is_energy(address)
             or is_exp(address) or is_table(address))
 
 
@@ -88,6 +88,8 @@
         self.cycles = 0
         self.step_i_beats = 0
         self.step_sweeps = 0
+        self.step_open = False
+        self.timed_parities = set()
 
     def text(self):
         return "\n".join(self.lines) + "\n"
@@ -114,14 +116,32 @@
         self.cycles += 12 if is_core_write(address) else 6
         return response
 
-    def read(self, address, mask=0xFFFFFFFF):
+    def read(self, address, mask=0xFFFFFFFF, tight=False):
+        """A read. Tight reads go out without delays, so that a run of them is back to back."""
         steady = (address in STEADY_READS or is_beta(address) or is_exp(address)
                   or not is_mapped(address) or is_table(address))
         if not steady and self.in_reset not in ("core", "both"):
             assert self.synced(), f"read of {address:03x} races the position stream"
         mask &= self.model.known_bits(address)
         value = self.model.read(address) & mask
-        self.lines.append(f"R {address:03x} {value:x} {mask:x}")
+        self.lines.append(f"{'T' if tight else 'R'} {address:03x} {value:x} {mask:x}")
+        self.cycles += 6
+        return value
+
+    def step_end_read(self, address, mask=0xFFFFFFFF):
+        """A step of the step-end beat alone, with a read whose value is taken on the edge of its log push.
+
+        The read sees the log as it stood before the push, so the model takes
+        it ahead of the step. The bench times the push from the last such step
+        of the same parity, which must have raised ctl_irq from low.
+        """
+        model = self.model
+        assert self.synced() and self.in_reset is None and not self.step_open
+        assert model.irq() == 0 and model.irq_enable & rxf.IRQ_STEP_DONE
+        assert model.step_count & 1 in self.timed_parities, "no timed step of this parity"
+        value = model.read(address) & mask
+        self.beats([STEP_END])
+        self.lines.append(f"S {address:03x} {value:x} {mask:x}")
         self.cycles += 6
         return value
 
@@ -144,6 +164,13 @@
             self.lines.append(f"P {beat:032x}")
             if kind == rxf.POS_STEP_END:
                 self.irq_low_at_step_end = self.model.irq() == 0
+                parity = self.model.step_count & 1
+                if (not self.step_open and self.irq_low_at_step_end
+                        and self.model.irq_enable & rxf.IRQ_STEP_DONE):
+                    self.timed_parities.add(parity)
+                else:
+                    self.timed_parities.discard(parity)
+            self.step_open = kind != rxf.POS_STEP_END
             for out in self.model.position(beat):
                 self.expect(out)
             self.pending_beats += 1
@@ -219,6 +246,8 @@
 
     def _after_core_reset(self):
         self.pending_beats = 0
+        self.step_open = False
+        self.timed_parities.clear()
         self.expected_open = 0
         self.swap_open = False
         self.step_i_beats = self.step_sweeps = 0
@@ -275,10 +304,13 @@
         self.read(rxf.STATUS)
         self.write(rxf.IRQ_ENABLE, rxf.IRQ_STEP_DONE)
 
-    def finish_step(self, energies=False):
+    def finish_step(self, energies=False, peek=False):
         self.quiet()
         self.wait_irq(1)
-        self.read(rxf.SWAP_LOG)
+        if peek:
+            self.peek_and_pop()
+        else:
+            self.read(rxf.SWAP_LOG)
         self.read(rxf.STEP_COUNT)
         self.read(rxf.LABELS)
         self.read(rxf.STATUS)
@@ -289,6 +321,12 @@
         self.write(rxf.IRQ_STATUS, rxf.IRQ_STEP_DONE)
         self.wait_irq(0)
 
+    def peek_and_pop(self):
+        """LOG_PEEK, SWAP_LOG and LOG_PEEK back to back."""
+        self.read(rxf.LOG_PEEK, tight=True)
+        self.read(rxf.SWAP_LOG, tight=True)
+        self.read(rxf.LOG_PEEK, tight=True)
+
     def step(self, beats, source, energies=False):
         self.ensure_table(beats, source)
         self.beats(beats)
@@ -744,9 +782,16 @@
         case.write(rxf.exp_address(index), u + 1 if accept else u)
 
     def run(beats):
-        case.step(beats, source, energies=True)
+        case.ensure_table(beats, source)
+        case.beats(beats)
+        case.finish_step(energies=True, peek=True)
         case.read(rxf.LOG_COUNT)
 
+    def empty_step():
+        case.beats([STEP_END])
+        case.quiet()
+        case.wait_irq(1)
+
     case.note("even: accept by sign, and index 63 by clamp rejected with EXP equal to u")
     settings([300, 200, 100, 50], 0)
     beats = by_temperature([[70000], [5000], [300], [900]])
@@ -843,14 +888,34 @@
     case.beats([STEP_END])
     case.finish_step()
 
-    case.note("empty the log, then 18 empty steps overflow it")
+    case.note("empty the log")
     while case.model.log:
         case.read(rxf.SWAP_LOG)
     case.read(rxf.SWAP_LOG)
+
+    # The bench times a push from the last empty step of the same parity
+    case.note("LOG_PEEK on the edge of a push to the empty log reads 0, and the entry stays")
+    for _ in range(2):
+        empty_step()
+        case.peek_and_pop()
+        case.write(rxf.IRQ_STATUS, rxf.IRQ_STEP_DONE)
+        case.wait_irq(0)
+    assert case.step_end_read(rxf.LOG_PEEK) == 0
+    case.quiet()
+    case.wait_irq(1)
+    case.read(rxf.LOG_COUNT)
+    case.read(rxf.LOG_PEEK)
+    case.note("a write to LOG_PEEK changes nothing")
+    case.write(rxf.LOG_PEEK, 0xFFFFFFFF)
+    case.read(rxf.LOG_COUNT)
+    case.read(0x02C)
+    case.peek_and_pop()
+    case.write(rxf.IRQ_STATUS, rxf.IRQ_STEP_DONE)
+    case.wait_irq(0)
+
+    case.note("18 empty steps overflow the log")
     for _ in range(18):
-        case.beats([STEP_END])
-        case.quiet()
-        case.wait_irq(1)
+        empty_step()
         case.write(rxf.IRQ_STATUS, rxf.IRQ_STEP_DONE)
         case.wait_irq(0)
     case.read(rxf.LOG_COUNT)
@@ -864,8 +929,39 @@
     case.wait_irq(0)
     case.write(rxf.STATUS, rxf.STATUS_LOG_OVERFLOW)
     case.read(rxf.STATUS)
+
+    case.note("LOG_PEEK on the edge of a push to the full log reads the oldest entry, "
+              "and the new entry is dropped")
+    oldest = case.model.log[0]
+    assert case.step_end_read(rxf.LOG_PEEK) == oldest
+    case.quiet()
+    case.wait_irq(1)
+    case.read(rxf.STATUS)
+    case.read(rxf.IRQ_STATUS)
+    case.read(rxf.LOG_COUNT)
+    case.read(rxf.LOG_PEEK)
+    case.write(rxf.IRQ_STATUS, rxf.IRQ_STEP_DONE | rxf.IRQ_ERROR)
+    case.write(rxf.STATUS, rxf.STATUS_LOG_OVERFLOW)
+    case.wait_irq(0)
+
+    case.note("SWAP_LOG on the edge of a push to the full log pops the oldest entry, "
+              "and the new entry is kept")
+    newest = case.model.log[-1]
+    assert case.step_end_read(rxf.SWAP_LOG) == oldest
+    assert case.model.log[-2] == newest and len(case.model.log) == rxf.LOG_DEPTH
+    case.quiet()
+    case.wait_irq(1)
+    case.read(rxf.STATUS)
+    case.read(rxf.IRQ_STATUS)
+    case.read(rxf.LOG_COUNT)
+    case.write(rxf.IRQ_STATUS, rxf.IRQ_STEP_DONE)
+    case.wait_irq(0)
+
+    case.note("the log read out with LOG_PEEK around every pop")
     for _ in range(17):
-        case.read(rxf.SWAP_LOG)
+        case.read(rxf.LOG_PEEK, tight=True)
+        case.read(rxf.SWAP_LOG, tight=True)
+    case.read(rxf.LOG_PEEK, tight=True)
     case.read(rxf.LOG_COUNT)
     case.end()
     return case
@@ -1531,8 +1627,8 @@
 
 HEX = re.compile(r"[0-9a-f]+")
 DECIMAL = re.compile(r"[0-9]+")
-ARGUMENTS = {"W": 3, "w": 3, "R": 3, "P": 1, "F": 1, "A": 0, "Q": 0, "I": 1, "N": 1,
-             "M": 2, "X": 4, "Z": 0, "E": 0}
+ARGUMENTS = {"W": 3, "w": 3, "R": 3, "T": 3, "S": 3, "P": 1, "F": 1, "A": 0, "Q": 0, "I": 1,
+             "N": 1, "M": 2, "X": 4, "Z": 0, "E": 0}
 
 
 def check_case_file(path):
@@ -1543,6 +1639,7 @@
     counts = {op: 0 for op in ARGUMENTS}
     armed = False
     ended = False
+    step_end_last = False
     for number, line in enumerate(lines, 1):
         where = f"{path}:{number}"
         if line.startswith("#") or not line.strip():
@@ -1553,17 +1650,23 @@
         if op not in ARGUMENTS or len(args) != ARGUMENTS[op]:
             raise ValueError(f"{where}: bad line '{line}'")
         counts[op] += 1
-        if op in "WwRPFX":
+        if op == "S" and not step_end_last:
+            raise ValueError(f"{where}: S must follow a step-end P line")
+        if op == "P":
+            step_end_last = bool(HEX.fullmatch(args[0])) and (int(args[0], 16) >> 106) & 3 == rxf.POS_STEP_END
+        elif op != "F":
+            step_end_last = False
+        if op in "WwRTSPFX":
             numbers = [args[1], args[3]] if op == "X" else args
             if not all(HEX.fullmatch(n) for n in numbers):
                 raise ValueError(f"{where}: numbers must be hex")
-        if op in "WwR":
+        if op in "WwRTS":
             address, data, third = (int(n, 16) for n in args)
             if address > 0xFFF or address & 3 or data >> 32:
                 raise ValueError(f"{where}: bad address or data")
             if op in "Ww" and third not in (0, 2):
                 raise ValueError(f"{where}: response must be 0 or 2")
-            if op == "R" and (third >> 32 or data & ~third):
+            if op in "RTS" and (third >> 32 or data & ~third):
                 raise ValueError(f"{where}: data outside its mask")
         elif op in "PF":
             if int(args[0], 16) >> 128:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -3,6 +3,7 @@
 import copy
 import pathlib
 import sys
+import tempfile
 import unittest
 
 sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
@@ -130,12 +131,13 @@
 
     def test_reset_values(self):
         model = self.model
-        self.assertEqual(model.read(rxf.ID), 0x52584601)
+        self.assertEqual(model.read(rxf.ID), 0x52584602)
         self.assertEqual(model.read(rxf.SEED), 0x9E3779B9)
         self.assertEqual(model.read(rxf.LABELS), 0xE4)
         self.assertEqual(model.read(rxf.LOG_COUNT), 0)
         self.assertEqual(model.read(rxf.SWAP_LOG), 0)
-        self.assertEqual(model.read(0x028), 0)
+        self.assertEqual(model.read(rxf.LOG_PEEK), 0)
+        self.assertEqual(model.read(0x02C), 0)
         self.assertEqual(model.read(rxf.table_lo_address(3)), 0)
 
     def test_register_fields(self):
@@ -148,7 +150,7 @@
         self.assertEqual(model.read(rxf.SEED), 5)
         self.assertEqual(model.generator, 5)
         model.write(rxf.ID, 0)
-        self.assertEqual(model.read(rxf.ID), 0x52584601)
+        self.assertEqual(model.read(rxf.ID), 0x52584602)
 
     def test_single_pair_by_hand(self):
         model = self.model
@@ -260,6 +262,50 @@
         self.assertEqual(entries[15] >> 16, 15)
         self.assertEqual(entries[16], 0)
 
+    def test_log_peek(self):
+        model = self.model
+        self.run_step([STEP_END])
+        self.run_step([STEP_END])
+        # every delta is 0: the even step accepts both pairs, the odd step its one pair
+        first, second = 0x0000B103, 0x00017205
+        self.assertEqual(model.read(rxf.LOG_PEEK), first)
+        self.assertEqual(model.read(rxf.LOG_PEEK), first)
+        self.assertEqual(model.read(rxf.LOG_COUNT), 2)
+        self.assertEqual(model.write(rxf.LOG_PEEK, 0xFFFFFFFF), rxf.RESP_OKAY)
+        self.assertEqual(model.read(rxf.LOG_COUNT), 2)
+        self.assertEqual(model.read(0x02C), 0)
+        # peek then pop, pop then peek
+        self.assertEqual(model.read(rxf.SWAP_LOG), first)
+        self.assertEqual(model.read(rxf.LOG_PEEK), second)
+        self.assertEqual(model.read(rxf.SWAP_LOG), second)
+        self.assertEqual(model.read(rxf.LOG_PEEK), 0)
+        self.assertEqual(model.read(rxf.LOG_COUNT), 0)
+
+    def test_log_peek_on_the_edge_of_a_push(self):
+        # The read sees the log as it stood before the push, so it comes first here
+        model = self.model
+        self.assertEqual(model.read(rxf.LOG_PEEK), 0)
+        self.run_step([STEP_END])
+        self.assertEqual(model.read(rxf.LOG_COUNT), 1)
+        for _ in range(15):
+            self.run_step([STEP_END])
+        oldest = model.read(rxf.LOG_PEEK)
+        self.assertEqual(oldest, 0x0000B103)
+        self.assertFalse(model.read(rxf.STATUS) & rxf.STATUS_LOG_OVERFLOW)
+        self.assertEqual(model.read(rxf.LOG_PEEK), oldest)
+        self.run_step([STEP_END])
+        self.assertEqual(model.read(rxf.LOG_COUNT), 16)
+        self.assertTrue(model.read(rxf.STATUS) & rxf.STATUS_LOG_OVERFLOW)
+        self.assertEqual(model.read(rxf.IRQ_STATUS), rxf.IRQ_STEP_DONE | rxf.IRQ_ERROR)
+        self.assertEqual(model.log[-1] >> 16, 15)
+        # a pop on the edge of a push keeps the new entry
+        model.write(rxf.STATUS, rxf.STATUS_LOG_OVERFLOW)
+        self.assertEqual(model.read(rxf.SWAP_LOG), oldest)
+        self.run_step([STEP_END])
+        self.assertEqual(model.read(rxf.LOG_COUNT), 16)
+        self.assertFalse(model.read(rxf.STATUS) & rxf.STATUS_LOG_OVERFLOW)
+        self.assertEqual(model.log[-1] >> 16, 17)
+
     def test_swap_by_table(self):
         model = self.model
         model.write(rxf.table_lo_address(0), 0)
@@ -299,6 +345,7 @@
     armed = None
     fired = False
     stream = model
+    lines = [line.split() for line in path.read_text().splitlines()]
     for number, line in enumerate(path.read_text().splitlines(), 1):
         where = f"{path.name}:{number}"
         if not line or line.startswith("#"):
@@ -307,10 +354,16 @@
         if op in "Ww":
             address, data, response = (int(a, 16) for a in args)
             assert model.write(address, data) == response, where
-        elif op == "R":
+        elif op in "RT":
             address, data, mask = (int(a, 16) for a in args)
             assert model.read(address) & mask == data, where
         elif op == "P":
+            # An S line reads on the edge of this step end's log push, so it sees the log first
+            following = next((words for words in lines[number:]
+                              if words and words[0] != "F" and not words[0].startswith("#")), [])
+            if following[:1] == ["S"]:
+                address, data, mask = (int(a, 16) for a in following[1:])
+                assert model.read(address) & mask == data, f"{where}, S line after it"
             produced += stream.position(int(args[0], 16))
         elif op == "F":
             expected.append(int(args[0], 16))
@@ -361,6 +414,30 @@
         for path in sorted(gen_cases.CASE_DIR.glob("*.txt")):
             replay(path)
 
+    def test_log_reads_on_the_edge_of_a_push(self):
+        lines = (gen_cases.CASE_DIR / "swap.txt").read_text().splitlines()
+        same_edge = [tuple(int(n, 16) for n in line.split()[1:3]) for line in lines
+                     if line.startswith("S ")]
+        self.assertEqual(len(same_edge), 3)
+        (empty_address, empty), (full_address, oldest), (pop_address, popped) = same_edge
+        self.assertEqual((empty_address, empty), (rxf.LOG_PEEK, 0))
+        self.assertEqual((full_address, pop_address), (rxf.LOG_PEEK, rxf.SWAP_LOG))
+        self.assertNotEqual(oldest, 0)
+        self.assertEqual(popped, oldest)
+        tight = [line.split()[1] for line in lines if line.startswith("T ")]
+        self.assertIn(["028", "020", "028"], [tight[i:i + 3] for i in range(len(tight) - 2)])
+        self.assertIn(["020", "028", "020"], [tight[i:i + 3] for i in range(len(tight) - 2)])
+
+    def test_s_line_needs_a_step_end(self):
+        with tempfile.TemporaryDirectory() as folder:
+            path = pathlib.Path(folder) / "case.txt"
+            path.write_text(f"{gen_cases.HEADER}\nR 000 0 0\nS 028 0 ffffffff\nE\n")
+            with self.assertRaises(ValueError):
+                gen_cases.check_case_file(path)
+            path.write_text(f"{gen_cases.HEADER}\nP 800000000000000000000000000\n"
+                            f"F 8000000000000000000000000000000\nS 028 0 ffffffff\nQ\nE\n")
+            gen_cases.check_case_file(path)
+
 
 if __name__ == "__main__":
     unittest.main()

--- a/model/cfr_casefile.py
+++ b/model/cfr_casefile.py
@@ -52,7 +52,7 @@
             words += [OUTPUT_IGNORE << 28, first, payload]
             continue
         block = payload
-        data = block.output[:count]
+        data = [model.format_word(word, block.output_format) for word in block.output[:count]]
         words += [(OUTPUT_BLOCK << 28) | (int(full) << 24) | count, first, block.index]
         if full:
             for word in data:
@@ -105,9 +105,23 @@
     return words
 
 
+def idle_stream(expect):
+    """Edge and kind of each change of the idle code's format (1 two's complement, 2 offset
+    binary, 3 either with at most one change, 4 either); two's complement until the first."""
+    return [(edge << 4) | kind for edge, kind in expect.idle_formats]
+
+
+def scan_stream(expect):
+    words = []
+    for first, last in expect.scans:
+        words += [first, last]
+    return words
+
+
 def write(path, scenario, expect, generator):
     streams = [source_stream(expect.source), output_stream(expect), ring_input_stream(expect),
-               ring_output_stream(expect), fetch_stream(expect), reset_stream(expect)]
+               ring_output_stream(expect), fetch_stream(expect), reset_stream(expect), idle_stream(expect),
+               scan_stream(expect)]
     header = [MAGIC, scenario.period, scenario.ring_phase, -(-expect.end_time // 1000), 0, 0]
     if scenario.figure is not None:
         header[4] = (scenario.figure[0] << 16) | scenario.figure[1]
@@ -134,10 +148,11 @@
                      % (scenario.name, scenario.period, scenario.ring_phase, expect.end_time))
         handle.write("\nblocks\n")
         for block in expect.blocks:
-            handle.write("  block %d edge %d end %d bank %d epoch %d number %s gain %s clips %s tag %s kill %s\n"
+            handle.write("  block %d edge %d end %d bank %d epoch %d number %s gain %s clips %s tag %s kill %s"
+                         " format %d\n"
                          % (block.index, block.edge, block.end, block.bank, block.epoch, block.number,
                             "%04x" % block.gain if block.gain is not None else "-",
-                            block.clips, block.tag, block.kill))
+                            block.clips, block.tag, block.kill, block.output_format))
         handle.write("\ncommands\n")
         for item in expect.commands:
             values = ""
@@ -150,6 +165,10 @@
             handle.write("  %-6s %-18s data %08x ring edge %d fate %s window %s..%s%s %s\n"
                          % (item.kind, model.register_name(item.address), item.data, item.edge,
                             item.fate, item.start, item.end, values, getattr(item, "effect", "")))
+        handle.write("\nidle format from edge\n")
+        for edge, kind in expect.idle_formats:
+            handle.write("  %d %s\n" % (edge, {1: "two's complement", 2: "offset binary",
+                                                3: "either, one change", 4: "either"}[kind]))
         handle.write("\nfetches\n")
         for fetch in expect.fetches:
             handle.write("  FETCH ring edge %d fields %d tag %s\n" % (fetch.edge, fetch.fields,
--- a/model/cfr_model.py
+++ b/model/cfr_model.py
@@ -26,6 +26,7 @@
 GAIN_MAX = 0x0044
 GAIN_INIT = 0x0045
 FLOOR = 0x0046
+OUTPUT_FORMAT = 0x0047
 STATUS = 0x0080
 GAIN = 0x0081
 BLOCK_COUNT = 0x0082
@@ -39,6 +40,10 @@
 STATUS_REFUSED = 4
 STATUS_WINDOW_FULL = 8
 
+# OUTPUT_FORMAT values
+TWOS_COMPLEMENT = 0
+OFFSET_BINARY = 1
+
 # Shadow registers: address -> (bits, reset value)
 SHADOW = {}
 for _tap in range(TAPS):
@@ -56,7 +61,7 @@
 REGISTER_NAMES = {
     TARGET_PEAK: "TARGET_PEAK", ATTACK_SHIFT: "ATTACK_SHIFT",
     RELEASE_SHIFT: "RELEASE_SHIFT", GAIN_MIN: "GAIN_MIN", GAIN_MAX: "GAIN_MAX",
-    GAIN_INIT: "GAIN_INIT", FLOOR: "FLOOR", STATUS: "STATUS", GAIN: "GAIN",
+    GAIN_INIT: "GAIN_INIT", FLOOR: "FLOOR", OUTPUT_FORMAT: "OUTPUT_FORMAT", STATUS: "STATUS", GAIN: "GAIN",
     BLOCK_COUNT: "BLOCK_COUNT", LOG_POINTER: "LOG_POINTER", BUILD: "BUILD",
 }
 
@@ -175,6 +180,22 @@
     return words, clips
 
 
+# DAC code format
+
+# Offset binary is two's complement with the MSB of every 8-bit code inverted
+OFFSET_MASK = int("80" * (LANES * WORD_SAMPLES), 16)
+
+
+def format_word(word, output_format):
+    """One 256-bit output word in the given format, from its two's complement codes."""
+    return word ^ OFFSET_MASK if output_format == OFFSET_BINARY else word
+
+
+def idle_word(output_format):
+    """out_data while out_valid is low: mid-scale in every code."""
+    return format_word(0, output_format)
+
+
 # Joint gain unit
 
 class JointGain:
--- a/model/cfr_timeline.py
+++ b/model/cfr_timeline.py
@@ -37,6 +37,9 @@
 SWITCH_LATE = 70
 STATUS_DELAY = 10
 RESET_OUTPUT = 7
+# OUTPUT_FORMAT reads 0 from this edge after the core reset's first edge on, so that the
+# format flops have followed it by the last edge of the output's reset window
+RESET_FORMAT = RESET_OUTPUT - 1
 
 WRITE = 0x01
 READ = 0x02
@@ -47,6 +50,14 @@
 
 ZERO = "zero"
 
+# Sets of possible OUTPUT_FORMAT values, as bit masks
+FORMAT_ZERO = 1
+FORMAT_ONE = 2
+FORMAT_EITHER = 3
+# Idle code kinds in the case file: either format with at most one change, or any
+IDLE_ONE_CHANGE = 3
+IDLE_FREE = 4
+
 
 class ScenarioError(Exception):
     pass
@@ -158,6 +169,12 @@
         self.rise = rise
 
 
+class Scan:
+    def __init__(self, edge, cycles):
+        self.first = edge
+        self.last = edge + cycles - 1
+
+
 class Block:
     """A block that the input took (or discarded) in the model."""
 
@@ -173,6 +190,7 @@
         self.settings = None
         self.gain = None
         self.output = None
+        self.output_format = model.TWOS_COMPLEMENT
         self.clips = None
         self.number = None
         self.tag = False
@@ -211,6 +229,7 @@
         self.records = []
         self.frames = []
         self.resets = []
+        self.scans = []
         self.full_blocks = None
         self.figure = None
         self.ring_cursor = 1
@@ -247,6 +266,10 @@
         self.resets.append(Reset(domain, fall, fall + length))
         return fall + length
 
+    def scan(self, edge, cycles):
+        """scan_en high with random scan_in from this clk edge on; a reset must follow."""
+        self.scans.append(Scan(edge, cycles))
+
     # ring stimulus
     def frame(self, data, edge=None, gap=1, note=""):
         if edge is None:
@@ -300,6 +323,8 @@
         self.source = []
         self.outputs = []
         self.core_dont_care = []
+        self.idle_formats = []
+        self.scans = []
         self.ring_input = {}
         self.ring_output = {}
         self.ring_dont_care = set()
@@ -356,6 +381,7 @@
                               if block.end is not None] + [0]))
         last = max(last, self.ring_time(self.last_ring_edge + 2))
         expect.end_time = last
+        self.output_formats()
         expect.resets = [(1 if reset.domain == "core" else 2 if reset.domain == "ring" else 3,
                           reset.fall, reset.rise) for reset in self.scenario.resets]
         expect.blocks = self.blocks
@@ -624,6 +650,9 @@
         self.overrun = History(0)
         self.refused = History(0)
         self.commits = []
+        self.output_format = History(model.TWOS_COMPLEMENT)
+        self.format_writes = []
+        format_now = model.TWOS_COMPLEMENT
         shadow_now = model.shadow_defaults()
         shadow_sure = {address: True for address in shadow_now}
         reset_times = [reset.fall for reset in self.core_resets]
@@ -646,6 +675,8 @@
                 shadow_sure = {address: True for address in shadow_now}
                 for history in (self.pending, self.overrun, self.refused):
                     history.add(early, late, 0)
+                self.output_format.add(early, late, model.TWOS_COMPLEMENT)
+                format_now = model.TWOS_COMPLEMENT
                 continue
             if item.fate in ("drop", "lost"):
                 continue
@@ -654,6 +685,12 @@
             if any(start <= fall <= end + STATUS_DELAY * period for fall in reset_times):
                 # a core reset lands on the command: whatever it did is cleared
                 item.end = min([end] + [fall for fall in reset_times if fall >= start])
+                if item.kind == "write" and item.address == model.OUTPUT_FORMAT:
+                    # it may still show until the reset reaches the register
+                    choice = ("either", format_now, item.data & 1)
+                    self.output_format.add(start, item.end, choice)
+                    self.format_writes.append((start, item.end, choice))
+                    item.effect = "cleared"
                 continue
             if item.kind == "read":
                 continue
@@ -681,6 +718,17 @@
                         item.effect = "written"
                     else:
                         raise ScenarioError("write at ring edge %d meets a commit switching" % item.edge)
+                elif item.address == model.OUTPUT_FORMAT:
+                    # not a shadow register, so a pending commit does not refuse it
+                    value = item.data & 1
+                    if item.fate == "maybe":
+                        value = ("either", format_now, value)
+                        if item.full:
+                            value += (item.time,)
+                    self.output_format.add(start, end, value)
+                    self.format_writes.append((start, end, value))
+                    format_now = value
+                    item.effect = "written"
                 elif item.address == model.STATUS:
                     if item.fate != "ok":
                         raise ScenarioError("STATUS write at ring edge %d may be flushed" % item.edge)
@@ -822,6 +870,8 @@
             values = self.count_history.values(start, end)
         elif address == model.LOG_POINTER:
             values = self.pointer_history.values(start, end)
+        elif address == model.OUTPUT_FORMAT:
+            values = self.output_format.values(start, end)
         elif address == model.BUILD:
             values = {model.ITERATIONS}
         elif model.LOG <= address <= model.LOG_END:
@@ -1026,6 +1076,7 @@
         expect = self.expect
         scenario = self.scenario
         expect.core_dont_care = [(fall, fall + RESET_OUTPUT - 1) for fall, release, reset in self.core_reset_edges]
+        self.scan_windows()
         full_limit = scenario.full_blocks
         shown = 0
         for block in self.blocks:
@@ -1040,3 +1091,106 @@
             full = full_limit is None or shown < full_limit or count < model.KEPT_WORDS
             expect.outputs.append((first, block, count, full))
             shown += 1
+
+    # scan shift and output format
+    def scan_windows(self):
+        """A scan shift leaves every core output open until its reset has acted, and the ring's too."""
+        expect = self.expect
+        for scan in self.scenario.scans:
+            falls = [fall for fall, release, reset in self.core_reset_edges if fall > scan.last]
+            if not falls:
+                raise ScenarioError("scan shift at edge %d has no core reset after it" % scan.first)
+            expect.core_dont_care.append((scan.first, falls[0] - 1))
+            scan_start = self.edge_time(scan.first)
+            scan_end = self.edge_time(falls[0] + RESET_OUTPUT)
+            for item in self.commands:
+                if item.time is not None and scan_start - COMMAND_LATENCY <= item.time <= scan_end:
+                    raise ScenarioError("command at ring edge %d meets the scan shift" % item.edge)
+            for record in self.scenario.records:
+                if scan.first - 1 <= record.last_edge() and record.edge <= falls[0] + RESET_OUTPUT:
+                    raise ScenarioError("source record at edge %d meets the scan shift" % record.edge)
+            holds = [self.ring_edge_after(reset.fall) + 1 for reset in self.ring_resets
+                     if reset.fall > self.edge_time(scan.last)]
+            if holds:
+                for edge in range(self.ring_edge_after(scan_start), holds[0] + 1):
+                    expect.ring_dont_care.add(edge)
+            expect.scans.append((scan.first, scan.last))
+
+    def format_changes(self):
+        """Each change of OUTPUT_FORMAT as its first edge, the edge from which it is sure, the values
+        the register can hold from then on and the value written."""
+        changes = []
+        for fall, release, reset in self.core_reset_edges:
+            changes.append((fall, fall + RESET_FORMAT, FORMAT_ZERO, model.TWOS_COMPLEMENT))
+        for start, end, value in self.format_writes:
+            found = set()
+            flatten(value, found)
+            possible = 0
+            for plain, dropped in found:
+                possible |= 1 << plain
+            target = value[2] if isinstance(value, tuple) else value
+            changes.append((self.core_edge_after(start) - 1, self.core_edge_after(end), possible, target))
+        return sorted(changes)
+
+    def output_formats(self):
+        """Format of every block and of every idle code.
+
+        The output staging takes the register only at edges where the lanes' valid is low, so
+        a block keeps the format it started with, and the first idle code after a block is still
+        in that format. A block whose format the window of a write leaves open is rejected.
+        """
+        expect = self.expect
+        last = self.core_edge_after(expect.end_time) + 2
+        changes = self.format_changes()
+        register = np.full(last + 1, FORMAT_ZERO, dtype=np.int8)
+        for early, sure, possible, target in changes:
+            register[early:sure] |= possible
+            register[sure:] = possible
+
+        valid = np.zeros(last + 1, dtype=bool)
+        ignored = np.zeros(last + 1, dtype=bool)
+        for first, block, count, full in expect.outputs:
+            valid[first:first + count] = True
+        for start, end in expect.core_dont_care:
+            ignored[start:end + 1] = True
+        settled = {fall + RESET_OUTPUT - 1 for fall, release, reset in self.core_reset_edges}
+
+        # applied[k] is the format flops' value after edge k
+        applied = np.full(last + 1, FORMAT_ZERO, dtype=np.int8)
+        for edge in range(1, last + 1):
+            if edge in settled:
+                applied[edge] = FORMAT_ZERO
+            elif ignored[edge]:
+                applied[edge] = FORMAT_EITHER
+            elif valid[edge]:
+                applied[edge] = applied[edge - 1]
+            else:
+                applied[edge] = register[edge - 1]
+
+        for first, block, count, full in expect.outputs:
+            value = int(applied[first - 1])
+            if value == FORMAT_EITHER:
+                raise ScenarioError("block %d starts at output edge %d while OUTPUT_FORMAT may change"
+                                    % (block.index, first))
+            block.output_format = model.OFFSET_BINARY if value == FORMAT_ONE else model.TWOS_COMPLEMENT
+
+        # the bench checks the edges before the end time
+        segments = []
+        current = FORMAT_ZERO
+        for edge in range(1, expect.end_time // self.period):
+            if valid[edge] or ignored[edge]:
+                continue
+            value = int(applied[edge - 1])
+            if value != current:
+                segments.append([edge, value, edge])
+                current = value
+            elif segments:
+                segments[-1][2] = edge
+        for segment in segments:
+            first, value, end = segment
+            if value != FORMAT_EITHER:
+                continue
+            # one write can change the idle code once; more than one in the window could change it back
+            overlapping = [change for change in changes if change[0] <= end and change[1] >= first - 2]
+            segment[1] = IDLE_ONE_CHANGE if len(overlapping) <= 1 else IDLE_FREE
+        expect.idle_formats = [(first, value) for first, value, end in segments]
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -722,6 +722,199 @@
     return scenario
 
 
+# output format
+
+def format_write(scenario, edge, value):
+    """WRITE whose frame ends at the first ring edge from clk edge on, so that the core applies it
+    at that edge or up to the 40 ns of the crossing later."""
+    end = scenario.ring_edge_after(scenario.core_time(edge) - 1)
+    if end - 8 < scenario.ring_cursor:
+        raise timeline.ScenarioError("WRITE for clk edge %d comes before ring edge %d"
+                                     % (edge, scenario.ring_cursor))
+    return scenario.write(model.OUTPUT_FORMAT, value, edge=end - 8)
+
+
+def format_write_by(scenario, edge, value):
+    """WRITE that the core has applied by clk edge whatever the crossing takes."""
+    late = scenario.core_time(edge) - timeline.COMMAND_LATENCY - scenario.period
+    end = scenario.ring_edge_after(late) - 1
+    return scenario.write(model.OUTPUT_FORMAT, value, edge=end - 8)
+
+
+def output_edges(record):
+    """First and last edge of a block's words on out_data."""
+    first = record.edge + 2 + 255 + timeline.OUTPUT_FIRST
+    return first, first + model.KEPT_WORDS - 1
+
+
+def format_blocks():
+    scenario = start("format_blocks")
+    scenario.full_blocks = 10
+    write_kernel(scenario, pulse_kernel())
+    scenario.write(model.THRESHOLD + 0, 1300)
+    scenario.write(model.GAIN_INIT, 0x5000)
+    scenario.commit()
+    scenario.check(model.OUTPUT_FORMAT)
+    params = block_params(RANDOM_SPIKES, noise_shift=1, rate=6, magnitude=2047)
+    seed = [0xF000]
+
+    def block(edge, label):
+        seed[0] += 1
+        return scenario.block(edge, seed[0], params, label=label)
+
+    # two blocks in two's complement, then offset binary written in the idle time after them
+    first = first_edge_after_ring(scenario)
+    block(first, "two's complement")
+    one = block(first + SPACING, "two's complement")
+    last = output_edges(one)[1]
+    format_write(scenario, last + 40, model.OFFSET_BINARY)
+    scenario.check(model.OUTPUT_FORMAT)
+
+    # Blocks two and three in offset binary. A write of 0 in the middle of three leaves it in
+    # offset binary, and a write of 1 applied by the last word of four leaves four in two's
+    # complement. After each, the first idle code is still in the block's format.
+    two = block(one.edge + 420, "offset binary")
+    three = block(two.edge + SPACING, "offset binary, write in mid-block")
+    four = block(three.edge + SPACING, "two's complement, write by its last word")
+    five = block(four.edge + SPACING, "offset binary")
+    format_write(scenario, output_edges(three)[0] + 60, model.TWOS_COMPLEMENT)
+    format_write_by(scenario, output_edges(four)[1], model.OFFSET_BINARY)
+
+    # reads in traffic: OUTPUT_FORMAT and its neighbours, with the block compared in full
+    scenario.ring_at_edge(output_edges(five)[0] + 20)
+    scenario.check(model.OUTPUT_FORMAT)
+    scenario.check(model.FLOOR)
+    scenario.check(model.STATUS)
+    scenario.check(0x0048)
+
+    # a write while a commit is pending applies and sets no REFUSED
+    scenario.ring_at_edge(output_edges(five)[1] + 40)
+    scenario.commit()
+    scenario.write(model.OUTPUT_FORMAT, 0xFFFFFFFE)
+    scenario.check(model.OUTPUT_FORMAT)
+    scenario.check(model.STATUS)
+    pending_end = scenario.core_edge_after(scenario.ring_time_now())
+    six = block(max(five.edge + 500, pending_end + 60), "two's complement, tagged")
+    scenario.ring_at_edge(six.edge + 20)
+    scenario.check(model.STATUS)
+    scenario.write(model.OUTPUT_FORMAT, 0x00000003)
+    scenario.check(model.OUTPUT_FORMAT)
+
+    # writes to the neighbours and to addresses that alias 0x0047 if decoded short leave the format
+    scenario.ring_at_edge(six.edge + 700)
+    scenario.check(model.STATUS)
+    for address in (model.FLOOR, 0x0048, 0x0046 | 0x8000, 0x0147, 0x00C7, 0x8047, 0x0007):
+        scenario.write(address, 0xFFFFFFFE if address == model.FLOOR else 0)
+    scenario.check(model.OUTPUT_FORMAT)
+    scenario.check(model.FLOOR)
+    scenario.check(0x0147)
+    scenario.write(model.FLOOR, 256)
+    seven = block(scenario.core_edge_after(scenario.ring_time_now()) + 80, "offset binary")
+
+    # A write swept across the last word of a block, one clk cycle further each time, with both
+    # formats. The bench takes the whole 40 ns window of each, so the sweep is aimed with the
+    # crossing seen in simulation: the register took the write 14 edges after the first clk
+    # edge after the frame end.
+    edge = seven.edge + 420
+    value = model.TWOS_COMPLEMENT
+    for offset in range(-3, 4):
+        frame_end = scenario.ring_edge_after(scenario.core_time(edge + 543 + offset - 14) - 1)
+        applied = -(-scenario.ring_time(frame_end) // scenario.period) + 14
+        record = block(applied - offset - 543, "sweep, write at last word %+d" % offset)
+        scenario.write(model.OUTPUT_FORMAT, value, edge=frame_end - 8)
+        value ^= 1
+        edge = record.edge + 420
+    scenario.ring_at_edge(edge + 100)
+    for address in (model.OUTPUT_FORMAT, model.STATUS, model.FLOOR, model.BLOCK_COUNT):
+        scenario.check(address)
+    return scenario
+
+
+def format_resets():
+    scenario = start("format_resets")
+    scenario.full_blocks = 6
+    params = block_params(RANDOM_SPIKES, noise_shift=1, rate=8, magnitude=2047)
+    seed = [0xF100]
+
+    def block(edge, label, **options):
+        seed[0] += 1
+        return scenario.block(edge, seed[0], params, label=label, **options)
+
+    scenario.write(model.OUTPUT_FORMAT, model.OFFSET_BINARY)
+    scenario.check(model.OUTPUT_FORMAT)
+    first = first_edge_after_ring(scenario)
+    zero = block(first, "offset binary")
+    cut = block(first + SPACING, "offset binary, cut by the core reset")
+
+    # core reset while the second block is on out_data
+    fall = scenario.core_time(output_edges(cut)[0] + 100) + 300
+    rise = scenario.reset("core", fall, MINIMUM_RESET)
+    after = block(scenario.core_edge_after(rise) + 12, "two's complement after the reset")
+    scenario.ring_at(rise + 130000)
+    scenario.fetch()
+    scenario.check(model.OUTPUT_FORMAT)
+    scenario.clear()
+
+    # a WRITE that ends inside a long core reset is dropped
+    scenario.write(model.OUTPUT_FORMAT, model.OFFSET_BINARY)
+    scenario.check(model.OUTPUT_FORMAT)
+    long_end = max(scenario.ring_cursor + 20, scenario.ring_edge_after(scenario.core_time(output_edges(after)[1] + 60)))
+    fall = scenario.ring_time(long_end) - 120000
+    rise = scenario.reset("core", fall, 200000)
+    scenario.write(model.OUTPUT_FORMAT, model.OFFSET_BINARY, edge=long_end - 8)
+    dropped = block(scenario.core_edge_after(rise) + 40, "two's complement after a dropped write")
+    scenario.ring_at(rise + 130000)
+    scenario.fetch()
+    scenario.check(model.OUTPUT_FORMAT)
+    scenario.clear()
+
+    # a WRITE in the first ring cycle after a core reset may be dropped, so the format is open
+    # until the next WRITE
+    fall = scenario.core_time(output_edges(dropped)[1] + 80)
+    fall = max(fall, scenario.ring_time_now() + 20000)
+    rise = scenario.reset("core", fall, MINIMUM_RESET)
+    release = scenario.ring_edge_after(rise)
+    scenario.write(model.OUTPUT_FORMAT, model.OFFSET_BINARY, edge=release - 8 if release - 8 >= scenario.ring_cursor
+                   else release)
+    scenario.ring_at(rise + 130000)
+    scenario.check(model.OUTPUT_FORMAT)
+    scenario.clear()
+    scenario.write(model.OUTPUT_FORMAT, model.OFFSET_BINARY)
+    scenario.check(model.OUTPUT_FORMAT)
+
+    # ring reset alone keeps the format; a WRITE cut by it and one in its first ring cycle are
+    # not acted on
+    edge = scenario.core_edge_after(scenario.ring_time_now()) + 60
+    kept = block(edge, "offset binary across a ring reset")
+    later = block(edge + SPACING, "offset binary after a ring reset")
+    scenario.ring_at_edge(output_edges(kept)[0] + 10)
+    frame = scenario.write(model.OUTPUT_FORMAT, model.TWOS_COMPLEMENT)
+    fall = scenario.ring_time(frame.edge + 3) + 2000
+    rise = scenario.reset("ring", fall, MINIMUM_RESET)
+    release = scenario.ring_edge_after(rise)
+    scenario.write(model.OUTPUT_FORMAT, model.TWOS_COMPLEMENT, edge=release)
+    scenario.ring_at(rise + 130000)
+    scenario.fetch()
+    scenario.check(model.OUTPUT_FORMAT)
+    scenario.clear()
+
+    # scan shift with random scan_in, then a reset: two's complement again
+    scan_edge = max(output_edges(later)[1] + 40, scenario.core_edge_after(scenario.ring_time_now()) + 60)
+    scenario.scan(scan_edge, 600)
+    fall = scenario.core_time(scan_edge + 620)
+    rise = scenario.reset("both", fall, MINIMUM_RESET)
+    scenario.ring_at(rise + 130000)
+    scenario.clear()
+    scenario.check(model.OUTPUT_FORMAT)
+    scenario.check(model.STATUS)
+    edge = scenario.core_edge_after(scenario.ring_time_now()) + 40
+    block(edge, "two's complement after the scan shift")
+    scenario.ring_at_edge(edge + 620)
+    scenario.check(model.OUTPUT_FORMAT)
+    scenario.check(model.BLOCK_COUNT)
+    return scenario
+
+
 RUNS = {
     "workload": workload,
     "gain_loop": gain_loop,
@@ -735,6 +928,8 @@
     "crossing": crossing,
     "crossing_core": crossing_core,
     "ring_frames": ring_frames,
+    "format_blocks": format_blocks,
+    "format_resets": format_resets,
 }
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -173,5 +173,45 @@
         self.assertEqual(outcomes, {(0x123, False), (0, True)})
 
 
+class OutputFormat(unittest.TestCase):
+
+    def test_codes_of_the_interface_table(self):
+        for code, offset in ((0x80, 0x00), (0xFF, 0x7F), (0x00, 0x80), (0x7F, 0xFF)):
+            word = code << 8 * 17
+            converted = model.format_word(word, model.OFFSET_BINARY)
+            self.assertEqual((converted >> 8 * 17) & 0xFF, offset)
+            self.assertEqual(converted ^ word, model.idle_word(model.OFFSET_BINARY))
+            self.assertEqual(model.format_word(word, model.TWOS_COMPLEMENT), word)
+
+    def test_idle_codes(self):
+        self.assertEqual(model.idle_word(model.TWOS_COMPLEMENT), 0)
+        self.assertEqual(model.idle_word(model.OFFSET_BINARY), int("80" * 32, 16))
+
+    def format_case(self, offset_from_start):
+        """One block, and a WRITE of 1 whose window starts the given number of edges after its
+        first output word."""
+        scenario = timeline.Scenario("check")
+        scenario.reset("core", 0, 40000)
+        scenario.reset("ring", 0, 40000)
+        params = block_params(PLACED_SPIKES, noise_shift=3, rate=255, magnitude=1500, step=1)
+        record = scenario.block(100, 1, params)
+        scenario.block(100 + 420, 2, params)
+        first = record.edge + 257 + timeline.OUTPUT_FIRST
+        end = scenario.ring_edge_after(scenario.core_time(first + offset_from_start) - 1)
+        scenario.write(model.OUTPUT_FORMAT, 1, edge=end - 8)
+        return first, timeline.simulate(scenario)
+
+    def test_write_in_mid_block_keeps_the_block(self):
+        first, expect = self.format_case(60)
+        self.assertEqual([block.output_format for block in expect.blocks], [0, 1])
+        last = first + model.KEPT_WORDS - 1
+        # the first idle code after the block is still two's complement
+        self.assertEqual(expect.idle_formats[0], (last + 2, timeline.FORMAT_ONE))
+
+    def test_write_near_a_block_start_is_rejected(self):
+        with self.assertRaises(timeline.ScenarioError):
+            self.format_case(-20)
+
+
 if __name__ == "__main__":
     unittest.main()
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -2,11 +2,12 @@
 ===================
 
 ``cfr_top_tb`` drives ``cfr_top`` from a case file that the reference model
-writes, and checks every output word, every byte that leaves the ring and
-every FETCH answer against the model. The bench has no model of its own. It
-knows the sample generator (xorshift32 with the same block parameters as
-``model/cfr_stimulus.py``), so the case files carry only the block records,
-the ring bytes, the reset times and the expected results.
+writes, and checks every output word, every idle code on ``out_data``, every
+byte that leaves the ring and every FETCH answer against the model. The bench
+has no model of its own. It knows the sample generator (xorshift32 with the
+same block parameters as ``model/cfr_stimulus.py``), so the case files carry
+only the block records, the ring bytes, the reset times and the expected
+results.
 
 The model in ``model/`` follows the plan and the interface document only.
 ``cfr_model.py`` holds the arithmetic (gain multiplier, cancellation
@@ -22,14 +23,20 @@
 The cases are regenerated with ``python3 model/gen_cases.py`` from the
 repository root (about 30 s). A run needs ``+case=NAME`` and the clk period
 as ``+period_ns``. The case files are made for 0.909 ns, and a run with
-another period fails at once. A local build looks like this::
+another period fails at once. ``+case=NAME,NAME`` runs several cases one
+after another in one simulation, each from the next common multiple of the
+two clock periods (9.09 us) at least 1 us after the one before, so that its
+edges fall exactly as in a run of its own. ``+case_dir=FOLDER`` reads the case
+files from another folder than ``tests/cases``, as the runs of release 1.1 do
+from the patched copy. A local build looks like this::
 
     verilator --binary --timing -Wno-fatal --top-module cfr_top_tb -Irtl \
         rtl/cfr_pkg.sv rtl/*.sv tb/cfr_top_tb.sv <fakeram and ICG models>
     obj_dir/Vcfr_top_tb +case=workload +period_ns=0.909
 
-Each run ends with ``BENCH PASS`` or ``BENCH FAIL``. It stops after 30
-errors, and a watchdog ends it 20 us after the case's last event.
+Each case prints what it checked, and the run ends with ``BENCH PASS`` or
+``BENCH FAIL``. It stops after 30 errors, and a watchdog ends it 20 us after
+a case's last event.
 
 Runs
 ----
@@ -127,6 +134,47 @@
        WRITE of its own tap after every 16th, which can fill the queue
      - R6
 
+Output format runs
+~~~~~~~~~~~~~~~~~~
+
+Release 1.1 adds OUTPUT_FORMAT, and two runs cover it. They ride behind
+``commit`` and ``core_reset`` in one simulation each, because the sign-off
+takes at most twelve runs.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 16 84
+
+   * - run
+     - what it checks
+   * - ``format_blocks``
+     - whole blocks in both formats. A write in idle time, one in
+       mid-block that leaves its block in the old format, and one applied by
+       a block's last word, each with the first idle code after the block
+       still in the old format. Read-back of 0 and 1 (data 0xFFFFFFFE and
+       0x00000003), in traffic and while a commit is pending, with STATUS
+       showing no REFUSED. Writes to FLOOR, 0x0048 and to addresses that alias
+       0x0047 if it is decoded short, which leave the format alone. A write
+       swept across the last word of seven blocks, from three edges before it
+       to three after
+   * - ``format_resets``
+     - ``rst_n`` while an offset binary block is on ``out_data``, then idle
+       codes 0x00 and a two's complement block. A write dropped inside a
+       long core reset, and one in the first ring cycle after a core reset
+       (either outcome). ``ring_rst_n`` alone in offset binary traffic, with a
+       write cut by it and one in its first ring cycle, neither acted on.
+       600 cycles of scan shift with random ``scan_in``, then both resets, then
+       OUTPUT_FORMAT 0 and two's complement codes
+
+In the RTL, ``scan_en`` only opens the clock gates, and the shift itself
+happens only in a netlist with its chains stitched. The sweep is aimed with
+the crossing seen in simulation (the register took a WRITE 14 edges after
+the first clk edge after its frame end), but the bench still allows the whole
+40 ns window.
+
+Every run checks the idle codes of ``out_data``. In a case file of release
+1.0 the idle format list is empty, which means two's complement throughout.
+
 Timing the bench allows
 -----------------------
 
@@ -159,6 +207,12 @@
    * - a command meeting a full queue
      - possible once eight earlier commands may still be waiting, each until
        30 ns after the end of its own window
+   * - idle code after an OUTPUT_FORMAT write
+     - either format from the window's first edge to two edges past its
+       last, changing at most once; a block whose format the window leaves
+       open is rejected
+   * - idle code after a core reset
+     - two's complement from the eighth edge after ``rst_n`` falls
 
 E is the bank write of word 255 (edge 257 of a block without pauses).
 
@@ -181,8 +235,9 @@
 
 A case file is a list of 32-bit words for ``$readmemh``. A 32-word header
 (magic 0xCF5A0001, clk period in ps, ring clock phase in ps, end time in ns,
-FIGURE blocks, then offset and length of each stream) is followed by six
-streams.
+FIGURE blocks, then offset and length of each stream) is followed by eight
+streams. Block words in the output stream are in the format that the block
+was sent in.
 
 .. list-table::
    :header-rows: 1
@@ -205,3 +260,8 @@
        C, D value and mask
    * - resets
      - pin, fall time and rise time in ps
+   * - idle format
+     - edge and kind of each change of the idle code's format (two's
+       complement, offset binary, either with at most one change, either)
+   * - scan
+     - first and last edge of each scan shift
--- a/tb/cfr_top_tb.sv
+++ b/tb/cfr_top_tb.sv
@@ -9,6 +9,8 @@
   localparam int HEADER_WORDS = 32;
   localparam int RING_PERIOD_PS = 10000;
   localparam int ERROR_LIMIT = 30;
+  localparam int CASE_GAP_PS = 1000000;
+  localparam logic [255:0] OFFSET_IDLE = {32{8'h80}};
 
   logic         clk = 1'b0;
   logic         ring_clk = 1'b0;
@@ -46,8 +48,13 @@
     .scan_out       (scan_out)
   );
 
-  // Case file
+  // Case files
+  localparam int STREAMS = 8;
+
   logic [31:0] case_data [0:CASE_WORDS-1];
+  string       case_list = "";
+  string       case_dir = "tests/cases";
+  string       case_names [$];
   string       case_name = "";
   string       case_path = "";
   real         period_ns = 0.0;
@@ -56,17 +63,27 @@
   longint      end_ps = 0;
   int          figure_first = -1;
   int          figure_last = -1;
-  int          stream_offset [6];
-  int          stream_length [6];
+  int          stream_offset [STREAMS];
+  int          stream_length [STREAMS];
   bit          configured = 1'b0;
   int          errors = 0;
 
+  // A run can hold several cases one after another. Each starts at a common
+  // multiple of both clock periods, so its edges fall as in a run of its own.
+  bit          case_active = 1'b0;
+  longint      case_start_ps = 0;
+  int          edge_base = 0;
+  int          ring_base = 0;
+  longint      deadline_ps = 0;
+
   localparam int SOURCE = 0;
   localparam int OUTPUT = 1;
   localparam int RING_IN = 2;
   localparam int RING_OUT = 3;
   localparam int FETCHES = 4;
   localparam int RESETS = 5;
+  localparam int IDLE = 6;
+  localparam int SCAN = 7;
 
   function automatic logic [31:0] stream_word(int stream, int index);
     return case_data[stream_offset[stream] + index];
@@ -84,11 +101,11 @@
     end
   endtask
 
-  function automatic bit load_case();
-    for (int index = 0; index < HEADER_WORDS; index++) begin
-      case_data[index] = '0;
-    end
-    if (!$value$plusargs("case=%s", case_name)) begin
+  // +case=NAME or +case=NAME,NAME,..., and +case_dir=FOLDER for cases written elsewhere
+  function automatic bit read_arguments();
+    int first;
+    void'($value$plusargs("case_dir=%s", case_dir));
+    if (!$value$plusargs("case=%s", case_list)) begin
       $display("ERROR no +case=NAME given");
       return 1'b0;
     end
@@ -96,7 +113,30 @@
       $display("ERROR no +period_ns given");
       return 1'b0;
     end
-    case_path = {"tests/cases/", case_name, ".hex"};
+    first = 0;
+    for (int index = 0; index <= case_list.len(); index++) begin
+      if (index == case_list.len() || case_list[index] == ",") begin
+        if (index == first) begin
+          $display("ERROR empty case name in +case=%s", case_list);
+          return 1'b0;
+        end
+        case_names.push_back(case_list.substr(first, index - 1));
+        first = index + 1;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  function automatic bit load_case(string name);
+    int first_period_ps;
+    int first_phase_ps;
+    first_period_ps = period_ps;
+    first_phase_ps = ring_phase_ps;
+    for (int index = 0; index < HEADER_WORDS; index++) begin
+      case_data[index] = '0;
+    end
+    case_name = name;
+    case_path = {case_dir, "/", case_name, ".hex"};
     $readmemh(case_path, case_data);
     if (case_data[0] != MAGIC) begin
       $display("ERROR %s is missing or is not a case file", case_path);
@@ -105,11 +145,13 @@
     period_ps = case_data[1];
     ring_phase_ps = case_data[2];
     end_ps = longint'(case_data[3]) * 1000;
+    figure_first = -1;
+    figure_last = -1;
     if (case_data[4] != 0) begin
       figure_first = int'(case_data[4][31:16]);
       figure_last = int'(case_data[4][15:0]);
     end
-    for (int stream = 0; stream < 6; stream++) begin
+    for (int stream = 0; stream < STREAMS; stream++) begin
       stream_offset[stream] = case_data[6 + 2 * stream];
       stream_length[stream] = case_data[7 + 2 * stream];
     end
@@ -117,20 +159,13 @@
       $display("ERROR case %s is made for a clk period of %0d ps, not %0.4f ns", case_name, period_ps, period_ns);
       return 1'b0;
     end
+    if (configured && (period_ps != first_period_ps || ring_phase_ps != first_phase_ps)) begin
+      $display("ERROR case %s has other clocks than the first case of the run", case_name);
+      return 1'b0;
+    end
     return 1'b1;
   endfunction
 
-  initial begin : read_case
-    if (load_case()) begin
-      $display("case %s: clk %0d ps, ring clk %0d ps, %0d ns", case_name, period_ps, RING_PERIOD_PS, end_ps / 1000);
-      configured = 1'b1;
-    end
-    else begin
-      $display("BENCH FAIL");
-      $finish;
-    end
-  end
-
   // Clocks: clk rises at n x period, ring_clk at the case's phase plus n x 10 ns
   initial begin : core_clock
     wait (configured);
@@ -165,7 +200,7 @@
     ring_count <= ring_count + 1;
   end
 
-  // Resets at the times of the case, each pin on its own
+  // Resets at the times of the case, each pin on its own, from the start of the case
   task automatic drive_resets(int domain_bit);
     longint now_ps;
     longint fall_ps;
@@ -195,11 +230,6 @@
     end
   endtask
 
-  initial begin : core_reset_pin
-    wait (configured);
-    drive_resets(1);
-  end
-
   // The design's assertions hold from the first time both resets have acted.
   // From a random start they would fire on state that no reset has cleared yet.
   initial begin : assertion_control
@@ -210,11 +240,6 @@
     $asserton;
   end
 
-  initial begin : ring_reset_pin
-    wait (configured);
-    drive_resets(2);
-  end
-
   // Generator shared with the model
   function automatic logic [31:0] xorshift(logic [31:0] state);
     logic [31:0] value;
@@ -510,25 +535,101 @@
       end
       check_word(edge_number);
     end
-    else if (out_valid || out_data != '0) begin
-      report($sformatf("edge %0d: out_valid %0d out_data %064x while no word is due", edge_number,
-                       out_valid, out_data));
+    else begin
+      check_idle(edge_number);
     end
     if (figure_counting && out_valid) begin
       figure_words++;
     end
   endtask
 
+  // Idle codes: mid-scale in the format that the case gives for each edge. In
+  // a window where a write may land, either format is taken, and with kind 3
+  // the code may change only once.
+  int          idle_pointer = 0;
+  int          idle_kind = 1;
+  bit          idle_offset_seen = 1'b0;
+  int          idle_changes = 0;
+  longint      checked_idle = 0;
+
+  function automatic string format_name(int kind);
+    case (kind)
+      1:       return "two's complement";
+      2:       return "offset binary";
+      default: return "either format";
+    endcase
+  endfunction
+
+  task automatic check_idle(int edge_number);
+    logic [31:0] entry;
+    bit twos;
+    bit offset;
+    bit allowed;
+    string note;
+    while (idle_pointer < stream_length[IDLE] && int'(stream_word(IDLE, idle_pointer) >> 4) <= edge_number) begin
+      entry = stream_word(IDLE, idle_pointer);
+      idle_kind = int'(entry[3:0]);
+      idle_changes = 0;
+      idle_pointer++;
+    end
+    twos = out_data == '0;
+    offset = out_data == OFFSET_IDLE;
+    case (idle_kind)
+      1:       allowed = twos;
+      2:       allowed = offset;
+      default: allowed = twos || offset;
+    endcase
+    if (allowed && idle_kind == 3 && offset != idle_offset_seen) begin
+      idle_changes++;
+      allowed = idle_changes <= 1;
+    end
+    checked_idle++;
+    if (out_valid || !allowed) begin
+      note = idle_changes > 1 ? " and one change" : "";
+      report($sformatf("edge %0d: out_valid %0d out_data %064x while no word is due, expected %s mid-scale%s",
+                       edge_number, out_valid, out_data, format_name(idle_kind), note));
+    end
+    if (twos || offset) begin
+      idle_offset_seen = offset;
+    end
+  endtask
+
+  // Scan shift: scan_en high with random scan_in over the edges of the case
+  int          scan_pointer = 0;
+  logic [31:0] scan_state = 32'h1D872B41;
+
+  task automatic drive_scan(int edge_number);
+    while (scan_pointer < stream_length[SCAN] && int'(stream_word(SCAN, scan_pointer + 1)) < edge_number) begin
+      scan_pointer += 2;
+    end
+    scan_en = scan_pointer < stream_length[SCAN] && int'(stream_word(SCAN, scan_pointer)) <= edge_number;
+    scan_in = '0;
+    if (scan_en) begin
+      for (int part = 0; part < 3; part++) begin
+        scan_state = xorshift(scan_state);
+        scan_in[24 * part +: 24] = scan_state[31:8];
+      end
+    end
+  endtask
+
   initial begin : first_core_inputs
     wait (configured);
     drive_junk();
-    load_output();
   end
 
+  // Edge 0 of a case is the edge at its start, which no case checks
   always @(negedge clk) begin
-    if (configured) begin
-      check_output(edge_count);
-      drive_source(edge_count + 1);
+    if (case_active) begin
+      if (edge_count - edge_base > 0) begin
+        check_output(edge_count - edge_base);
+      end
+      drive_source(edge_count - edge_base + 1);
+      drive_scan(edge_count - edge_base + 1);
+    end
+    else begin
+      drive_junk();
+      scan_en = 1'b0;
+      scan_in = '0;
     end
   end
 
@@ -646,30 +747,112 @@
   endtask
 
   always @(negedge ring_clk) begin
-    if (configured) begin
-      check_ring(ring_count);
-      drive_ring(ring_count + 1);
+    if (case_active) begin
+      if (ring_count - ring_base > 0) begin
+        check_ring(ring_count - ring_base);
+      end
+      drive_ring(ring_count - ring_base + 1);
+    end
+    else begin
+      ring_in_frame = 1'b0;
+      ring_in_data = '0;
     end
   end
 
-  // End of the run and watchdog
-  initial begin : finish_run
-    wait (configured);
-    #(end_ps / 1000.0);
+  // Cases in turn, then the verdict
+  task automatic start_case();
+    source_pointer = 0;
+    source_active = 1'b0;
+    output_pointer = 0;
+    output_record = -1;
+    output_last = -1;
+    output_loaded = 1'b0;
+    checked_words = 0;
+    figure_counting = 1'b0;
+    ring_in_pointer = 0;
+    ring_out_pointer = 0;
+    ring_ignore_until = 0;
+    fetch_pointer = 0;
+    fetch_count = 0;
+    checked_bytes = 0;
+    idle_pointer = 0;
+    idle_kind = 1;
+    idle_offset_seen = 1'b0;
+    idle_changes = 0;
+    checked_idle = 0;
+    scan_pointer = 0;
+    load_output();
+  endtask
+
+  task automatic finish_case();
     if (source_pointer != stream_length[SOURCE] || source_active) begin
       report("sample source did not reach the end of its records");
     end
-    if (output_pointer != stream_length[OUTPUT] || (output_loaded && output_kind == 1 && edge_count <= output_last)) begin
+    if (output_pointer != stream_length[OUTPUT] ||
+        (output_loaded && output_kind == 1 && edge_count - edge_base <= output_last)) begin
       report($sformatf("output check stopped at block %0d", output_label));
     end
+    if (idle_pointer != stream_length[IDLE]) begin
+      report("idle format list not used up");
+    end
     if (ring_in_pointer != stream_length[RING_IN] || ring_out_pointer != stream_length[RING_OUT]) begin
       report("ring byte lists not used up");
     end
     if (fetch_pointer != stream_length[FETCHES]) begin
       report("FETCH list not used up");
     end
-    $display("checked %0d output words, %0d ring bytes, %0d FETCH answers in %0d clk edges",
-             checked_words, checked_bytes, fetch_count, edge_count);
+    $display("case %s: checked %0d output words, %0d idle codes, %0d ring bytes, %0d FETCH answers in %0d clk edges",
+             case_name, checked_words, checked_idle, checked_bytes, fetch_count, edge_count - edge_base);
+  endtask
+
+  function automatic longint common_multiple(longint first, longint second);
+    longint high;
+    longint low;
+    longint rest;
+    high = first;
+    low = second;
+    while (low != 0) begin
+      rest = high % low;
+      high = low;
+      low = rest;
+    end
+    return first / high * second;
+  endfunction
+
+  initial begin : run_cases
+    longint now_ps;
+    longint cycle_ps;
+    if (!read_arguments()) begin
+      $display("BENCH FAIL");
+      $finish;
+    end
+    foreach (case_names[number]) begin
+      if (!load_case(case_names[number])) begin
+        $display("BENCH FAIL");
+        $finish;
+      end
+      if (number > 0) begin
+        cycle_ps = common_multiple(longint'(period_ps), longint'(RING_PERIOD_PS));
+        now_ps = longint'($realtime * 1000.0 + 0.5);
+        case_start_ps = ((now_ps + CASE_GAP_PS) / cycle_ps + 1) * cycle_ps;
+        #((case_start_ps - now_ps) / 1000.0);
+      end
+      edge_base = int'(case_start_ps / period_ps);
+      ring_base = int'(case_start_ps / RING_PERIOD_PS);
+      deadline_ps = case_start_ps + end_ps + 20000000;
+      start_case();
+      $display("case %s: clk %0d ps, ring clk %0d ps, %0d ns from %0d ns", case_name, period_ps, RING_PERIOD_PS,
+               end_ps / 1000, case_start_ps / 1000);
+      case_active = 1'b1;
+      configured = 1'b1;
+      fork
+        drive_resets(1);
+        drive_resets(2);
+      join_none
+      #(end_ps / 1000.0);
+      finish_case();
+      case_active = 1'b0;
+    end
     if (errors == 0) begin
       $display("BENCH PASS");
     end
@@ -681,10 +864,14 @@
 
   initial begin : watchdog
     wait (configured);
-    #((end_ps + 20000000) / 1000.0);
-    $display("ERROR watchdog: run did not end at %0d ns", end_ps / 1000);
-    $display("BENCH FAIL");
-    $finish;
+    forever begin
+      #1000;
+      if (longint'($realtime * 1000.0) > deadline_ps) begin
+        $display("ERROR watchdog: case %s did not end at %0d ns", case_name, (deadline_ps - 20000000) / 1000);
+        $display("BENCH FAIL");
+        $finish;
+      end
+    end
   end
 
 endmodule

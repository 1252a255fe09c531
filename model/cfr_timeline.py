"""Port-level timeline of cfr_top: input acceptance, resets, gain loop timing, ring node and crossing.

Core events are placed on clk edges as the plan and the interface give them. Where the
specification leaves a latency to the implementation (the crossing, the status updates)
the model carries a window of possible times, and a read that can fall inside a window
gets every value that the window allows. Whatever else depends on such a window must not
change with it, otherwise the scenario is rejected.
"""

import itertools

import numpy as np

import cfr_model as model
from cfr_stimulus import Source

RING_PERIOD = 10000

# Implementation windows in ps that the bench allows around the crossing
COMMAND_LATENCY = 40000
ANSWER_LATENCY = 50000
READ_HANDSHAKE = 100000
COMMAND_GAP = 10000
QUEUE_ENTRIES = 8
QUEUE_SEEN = 3 * RING_PERIOD
FLUSH_START = 35000
CORE_FLAG = 45000
READY_AFTER_RESET = 12 * RING_PERIOD

# Edge offsets from E, the bank write of word 255
GAIN_EARLY = 8
GAIN_LATE = 16
OUTPUT_FIRST = 23 + 12 * model.ITERATIONS + model.FIRST_KEPT
LOG_EARLY = 23 + 12 * model.ITERATIONS + model.LAST_KEPT
LOG_LATE = LOG_EARLY + 22
SWITCH_EARLY = 10
SWITCH_LATE = 70
STATUS_DELAY = 10
RESET_OUTPUT = 7

WRITE = 0x01
READ = 0x02
FETCH = 0x03
COMMIT = 0x04
CLEAR = 0x05
FRAME_LENGTH = {WRITE: 8, READ: 4, FETCH: 8, COMMIT: 2, CLEAR: 2}

ZERO = "zero"


class ScenarioError(Exception):
    pass


def flatten(value, found, dropped=None):
    """Collect the plain values of a value that may be ("either", old, new) or ("either", old, new, time).

    Each value comes with the latest time of a drop that it implies, or None. The old value of a
    four-part choice is left only by a WRITE that a full queue dropped at that time, so it can be
    seen only with S.DROPPED set.
    """
    if isinstance(value, tuple):
        implied = dropped
        if len(value) > 3:
            implied = value[3] if dropped is None else max(dropped, value[3])
        flatten(value[1], found, implied)
        flatten(value[2], found, dropped)
    else:
        found.add((value, dropped))


class History:
    """Values of one register over time; each change happens somewhere in [early, late]."""

    def __init__(self, initial):
        self.events = [(-1, -1, initial)]

    def add(self, early, late, value):
        self.events.append((early, late, value))

    def values(self, start, end):
        events = sorted(self.events[1:], key=lambda event: event[0])
        events = [self.events[0]] + events
        found = set()
        for index, (early, late, value) in enumerate(events):
            if index + 1 < len(events):
                gone = events[index + 1][1]
            else:
                gone = float("inf")
            if early <= end and gone >= start:
                found.add(value)
        return found


class BlockRecord:
    def __init__(self, edge, seed, params, words=model.WORDS, pauses=None, starts=(), label=""):
        self.edge = edge
        self.seed = seed
        self.first, self.second = params
        self.words = words
        self.pauses = dict(pauses or {})
        self.starts = sorted(starts)
        self.label = label
        self.samples = None

    def events(self):
        edge = self.edge
        for word in range(self.words):
            edge += self.pauses.get(word, 0)
            start = word == 0 or word in self.starts
            yield edge, True, start, word
            edge += 1

    def last_edge(self):
        return self.edge + self.words - 1 + sum(self.pauses.values())

    def word_samples(self):
        if self.samples is None:
            source = Source(self.seed, self.first, self.second)
            self.samples = [source.word(word) for word in range(self.words)]
        return self.samples


class Pulse:
    def __init__(self, edge, valid, start, seed=1, label=""):
        self.edge = edge
        self.valid = valid
        self.start = start
        self.seed = seed
        self.first, self.second = 0, 0
        self.label = label
        self.words = 1
        self.samples = None

    def events(self):
        yield self.edge, self.valid, self.start, 0

    def last_edge(self):
        return self.edge

    def word_samples(self):
        if self.samples is None:
            self.samples = [Source(self.seed, 0, 0).word(0)]
        return self.samples


class Frame:
    def __init__(self, edge, data, note=""):
        self.edge = edge
        self.data = list(data)
        self.note = note


class Reset:
    def __init__(self, domain, fall, rise):
        self.domain = domain
        self.fall = fall
        self.rise = rise


class Block:
    """A block that the input took (or discarded) in the model."""

    def __init__(self, index, edge, bank, taken, epoch):
        self.index = index
        self.edge = edge
        self.bank = bank
        self.taken = taken
        self.epoch = epoch
        self.words = []
        self.end = None
        self.kill = None
        self.settings = None
        self.gain = None
        self.output = None
        self.clips = None
        self.number = None
        self.tag = False


class Command:
    def __init__(self, kind, address, data, edge, time, fate):
        self.kind = kind
        self.address = address
        self.data = data
        self.edge = edge
        self.time = time
        self.fate = fate
        self.start = None
        self.end = None
        self.values = None
        self.index = None
        self.full = False


class Fetch:
    def __init__(self, edge):
        self.edge = edge
        self.fields = 0
        self.alternatives = []
        self.tag = 0


class Scenario:
    """Stimulus of one run, with methods that place blocks, frames and resets."""

    def __init__(self, name, period_ps=909, ring_phase_ps=7321):
        self.name = name
        self.period = period_ps
        self.ring_phase = ring_phase_ps
        self.records = []
        self.frames = []
        self.resets = []
        self.full_blocks = None
        self.figure = None
        self.ring_cursor = 1

    # time conversion
    def core_time(self, edge):
        return edge * self.period

    def ring_time(self, edge):
        return (edge - 1) * RING_PERIOD + self.ring_phase

    def core_edge_after(self, time):
        return time // self.period + 1

    def ring_edge_after(self, time):
        return max(1, (time - self.ring_phase) // RING_PERIOD + 2)

    def core_fall(self, edge):
        """Time of the falling clk edge before the given rising edge."""
        return edge * self.period - self.period + self.period // 2

    # core stimulus
    def block(self, edge, seed, params, **options):
        record = BlockRecord(edge, seed, params, **options)
        self.records.append(record)
        return record

    def pulse(self, edge, valid, start, seed=1, label=""):
        record = Pulse(edge, valid, start, seed, label)
        self.records.append(record)
        return record

    def reset(self, domain, fall, length=40000):
        self.resets.append(Reset(domain, fall, fall + length))
        return fall + length

    # ring stimulus
    def frame(self, data, edge=None, gap=1, note=""):
        if edge is None:
            edge = self.ring_cursor
        frame = Frame(edge, data, note)
        self.frames.append(frame)
        self.ring_cursor = max(self.ring_cursor, edge + len(frame.data) + gap)
        return frame

    def ring_wait(self, cycles):
        self.ring_cursor += cycles

    def ring_at(self, time):
        """Move the ring cursor to the first ring edge after a time in ps."""
        self.ring_cursor = max(self.ring_cursor, self.ring_edge_after(time))

    def ring_at_edge(self, edge):
        """Move the ring cursor to the ring edge nearest after a clk edge."""
        self.ring_at(self.core_time(edge))

    def write(self, address, data, hop=0, **options):
        return self.frame([hop, WRITE, address >> 8, address & 0xFF, (data >> 24) & 0xFF,
                           (data >> 16) & 0xFF, (data >> 8) & 0xFF, data & 0xFF], **options)

    def read(self, address, hop=0, **options):
        return self.frame([hop, READ, address >> 8, address & 0xFF], **options)

    def fetch(self, hop=0, **options):
        return self.frame([hop, FETCH, 0, 0, 0, 0, 0, 0], **options)

    def commit(self, hop=0, **options):
        return self.frame([hop, COMMIT], **options)

    def clear(self, hop=0, **options):
        return self.frame([hop, CLEAR], **options)

    def check(self, address):
        """READ a register, then FETCH its answer once it must have arrived."""
        self.read(address)
        self.ring_wait(11)
        return self.fetch()

    def ring_time_now(self):
        return self.ring_time(self.ring_cursor)


class Expectation:
    """Everything the bench needs for one run."""

    def __init__(self):
        self.source = []
        self.outputs = []
        self.core_dont_care = []
        self.ring_input = {}
        self.ring_output = {}
        self.ring_dont_care = set()
        self.fetches = []
        self.resets = []
        self.blocks = []
        self.commands = []
        self.end_time = 0


def simulate(scenario):
    run = Timeline(scenario)
    return run.run()


class Timeline:
    def __init__(self, scenario):
        self.scenario = scenario
        self.period = scenario.period
        self.ring_resets = []
        self.core_resets = []
        for reset in sorted(scenario.resets, key=lambda item: item.fall):
            if reset.domain in ("core", "both"):
                self.core_resets.append(reset)
            if reset.domain in ("ring", "both"):
                self.ring_resets.append(reset)
        self.output_memo = {}

    # Edge lookups
    def core_edge_after(self, time):
        return self.scenario.core_edge_after(time)

    def ring_edge_after(self, time):
        return self.scenario.ring_edge_after(time)

    def ring_time(self, edge):
        return self.scenario.ring_time(edge)

    def edge_time(self, edge):
        return edge * self.period

    def run(self):
        expect = Expectation()
        self.expect = expect
        self.ring_pass()
        self.accept()
        self.apply_commands()
        self.gain_loop()
        self.registers()
        self.answers()
        self.core_outputs()
        last = max([self.edge_time(record.last_edge()) for record in self.scenario.records] + [0])
        last = max(last, max([self.edge_time(block.end + LOG_LATE + 40) for block in self.blocks
                              if block.end is not None] + [0]))
        last = max(last, self.ring_time(self.last_ring_edge + 2))
        expect.end_time = last
        expect.resets = [(1 if reset.domain == "core" else 2 if reset.domain == "ring" else 3,
                          reset.fall, reset.rise) for reset in self.scenario.resets]
        expect.blocks = self.blocks
        return expect

    # ring node
    def ring_phase(self, edge):
        """'reset' while the node is held, 'edge' in the two cycles where its reset is taking hold."""
        phase = "normal"
        for reset in self.ring_resets:
            first = self.ring_edge_after(reset.fall)
            release = self.ring_edge_after(reset.rise)
            if first <= edge <= first + 1:
                phase = "edge"
            elif first + 2 <= edge < release:
                return "reset", reset
        return phase, None

    def bridge_state(self, time, edge):
        state = "ok"
        for reset in self.ring_resets:
            release = self.ring_edge_after(reset.rise)
            if release <= edge < release + 12:
                state = "maybe"
        for reset in self.core_resets:
            if reset.fall < time <= reset.fall + FLUSH_START:
                state = "maybe" if state != "drop" else state
            elif reset.fall + FLUSH_START < time <= reset.rise:
                state = "drop"
            elif reset.rise < time < reset.rise + READY_AFTER_RESET:
                state = "maybe" if state != "drop" else state
        return state

    def ring_pass(self):
        scenario = self.scenario
        expect = self.expect
        frame_in = {}
        for frame in scenario.frames:
            for offset, byte in enumerate(frame.data):
                edge = frame.edge + offset
                if edge in frame_in:
                    raise ScenarioError("two frames on ring edge %d" % edge)
                frame_in[edge] = byte & 0xFF
        expect.ring_input = frame_in
        last = max(list(frame_in) + [1]) + 3
        for reset in self.ring_resets:
            last = max(last, self.ring_edge_after(reset.rise) + 4)
        self.last_ring_edge = last

        self.commands = []
        self.clear_events = []
        self.error_events = []
        self.drop_events = []
        self.fetches = []
        armed = False
        arm_from = 1
        previous = False
        processing = False
        current = []
        fetch = None
        queue_last = None
        for edge in range(1, last + 1):
            time = self.ring_time(edge)
            phase, holding = self.ring_phase(edge)
            present = edge in frame_in
            byte = frame_in.get(edge, 0)
            if phase == "reset":
                armed = False
                arm_from = self.ring_edge_after(holding.rise) + 3
                processing = False
                current = []
                fetch = None
                queue_last = None
                previous = present
                continue
            if phase == "edge":
                expect.ring_dont_care.add(edge)
            if not armed:
                if edge >= arm_from and not present:
                    armed = True
                previous = present
                continue
            if present and not previous:
                processing = True
                current = [byte]
                fetch = None
            elif present and processing:
                current.append(byte)
            elif not present and previous and processing:
                queue_last = self.frame_end(current, edge, time, phase == "normal", queue_last)
                processing = False
                current = []
                fetch = None
            if present and processing:
                index = len(current) - 1
                if index == 0:
                    value = (byte - 1) & 0xFF
                    kind = 0
                elif current[0] == 0 and current[1] == FETCH and 2 <= index <= 7:
                    kind = index - 1
                    value = 0
                    if phase == "normal":
                        if index == 2:
                            fetch = Fetch(edge - 2)
                            self.fetches.append(fetch)
                        if fetch is not None:
                            fetch.fields = index - 1
                else:
                    kind = 0
                    value = byte
                if phase == "normal":
                    expect.ring_output[edge] = (kind, value)
            previous = present
        self.ring_post()

    def frame_end(self, data, edge, time, certain, queue_last):
        if data[0] != 0:
            return queue_last
        command = data[1] if len(data) > 1 else None
        if command not in FRAME_LENGTH or len(data) != FRAME_LENGTH[command]:
            self.error_events.append((edge, time, certain))
            return queue_last
        if command == FETCH:
            return queue_last
        if command == CLEAR:
            if not certain:
                raise ScenarioError("CLEAR at ring edge %d meets a ring reset" % edge)
            self.clear_events.append((edge, time))
            return queue_last
        address = (data[2] << 8) | data[3] if command in (WRITE, READ) else 0
        value = 0
        if command == WRITE:
            value = (data[4] << 24) | (data[5] << 16) | (data[6] << 8) | data[7]
        kind = {WRITE: "write", READ: "read", COMMIT: "commit"}[command]
        fate = self.bridge_state(time, edge)
        if not certain and fate == "ok":
            fate = "maybe"
        # The documents give no time for the core end to take an entry, so the queue may be full
        # whenever eight earlier commands can still be waiting in it as the ring end sees it.
        waiting = [earlier for earlier in self.commands
                   if earlier.end is not None and earlier.end + QUEUE_SEEN >= time]
        full = fate == "ok" and len(waiting) >= QUEUE_ENTRIES
        if full:
            fate = "maybe"
        item = Command(kind, address, value, edge, time, fate)
        item.full = full
        item.index = len(self.commands)
        self.commands.append(item)
        if fate != "ok":
            self.drop_events.append((edge, time, fate == "drop"))
        if fate == "drop":
            return queue_last
        start = time
        end = time + COMMAND_LATENCY
        if queue_last is not None:
            start = max(start, queue_last.start)
            gap = READ_HANDSHAKE if queue_last.kind == "read" else COMMAND_GAP
            end = max(end, queue_last.end + gap)
        item.start = start
        item.end = end
        return item

    def ring_post(self):
        """Commands that a later reset flushes before the core takes them."""
        for item in self.commands:
            if item.fate == "drop":
                continue
            for reset in self.ring_resets:
                if reset.fall <= item.time:
                    continue
                if item.end < reset.fall:
                    continue
                item.full = False
                if item.start > reset.fall + FLUSH_START:
                    item.fate = "lost"
                elif item.fate == "ok":
                    item.fate = "maybe"
            for reset in self.core_resets:
                if reset.fall <= item.time:
                    continue
                if item.end < reset.fall:
                    continue
                item.full = False
                if item.start > reset.fall:
                    item.fate = "lost"
                elif item.fate == "ok":
                    item.fate = "maybe"

    # input acceptance and bank rule
    def accept(self):
        scenario = self.scenario
        events = []
        for number, record in enumerate(scenario.records):
            for edge, valid, start, word in record.events():
                events.append((edge, valid, start, number, word))
        events.sort()
        for first, second in zip(events, events[1:]):
            if first[0] == second[0]:
                raise ScenarioError("two source records drive clk edge %d" % first[0])
        self.expect.source = sorted(scenario.records, key=lambda record: record.edge)
        resets = [(self.core_edge_after(reset.fall), self.core_edge_after(reset.rise), reset)
                  for reset in self.core_resets]
        self.core_reset_edges = resets
        blocks = []
        discards = []
        current = None
        count = 0
        free = [0, 0]
        turn = 0
        epoch = 0
        pointer = 0
        latest = None
        for edge, valid, start, number, word in events:
            while pointer < len(resets) and resets[pointer][0] <= edge:
                latest = resets[pointer]
                current = None
                free = [0, 0]
                turn = 0
                epoch += 1
                pointer += 1
            if latest is not None and edge < latest[1]:
                continue
            blind = latest is not None and edge <= latest[1] + 7
            if latest is not None and valid and start and latest[1] + 8 <= edge <= latest[1] + 9:
                raise ScenarioError("in_start at edge %d is 8 or 9 edges after a core reset" % edge)
            if not valid:
                continue
            if current is None:
                if start and not blind:
                    taken = free[turn] <= edge + 2
                    current = Block(len(blocks) + len(discards), edge, turn, taken, epoch)
                    current.words.append((number, word))
                    count = 1
                    if taken:
                        free[turn] = float("inf")
                        turn ^= 1
                continue
            # An in_start among a block's words is ignored, and a discarded block counts its 256 words
            # as an accepted one does (the plan, Bank rule; the interface document, Sample input).
            current.words.append((number, word))
            count += 1
            if count == model.WORDS:
                current.end = edge + 2
                if current.taken:
                    free[current.bank] = current.end + 272
                    blocks.append(current)
                else:
                    discards.append(current)
                current = None
        for block in blocks + discards:
            for fall, release, reset in resets:
                if fall > block.edge:
                    block.kill = fall
                    break
        self.blocks = blocks
        self.discards = discards

    # register writes, commits and status
    def pending_values(self, start, end):
        return self.pending.values(start, end)

    def apply_commands(self):
        period = self.period
        self.shadow = {address: History(reset) for address, reset in model.shadow_defaults().items()}
        self.pending = History(0)
        self.overrun = History(0)
        self.refused = History(0)
        self.commits = []
        shadow_now = model.shadow_defaults()
        shadow_sure = {address: True for address in shadow_now}
        reset_times = [reset.fall for reset in self.core_resets]

        for discard in self.discards:
            if discard.kill is not None and discard.edge + 12 >= discard.kill:
                continue
            self.overrun.add(self.edge_time(discard.edge + 2), self.edge_time(discard.edge + 12), 1)

        events = [(reset.fall, 0, reset) for reset in self.core_resets]
        events += [(item.start, 1, item) for item in self.commands if item.start is not None]
        events.sort(key=lambda event: (event[0], event[1]))
        for time, order, item in events:
            if order == 0:
                early = item.fall
                late = item.fall + STATUS_DELAY * period
                for address, history in self.shadow.items():
                    history.add(early, late, model.SHADOW[address][1])
                shadow_now = model.shadow_defaults()
                shadow_sure = {address: True for address in shadow_now}
                for history in (self.pending, self.overrun, self.refused):
                    history.add(early, late, 0)
                continue
            if item.fate in ("drop", "lost"):
                continue
            start = item.start
            end = item.end
            if any(start <= fall <= end + STATUS_DELAY * period for fall in reset_times):
                # a core reset lands on the command: whatever it did is cleared
                item.end = min([end] + [fall for fall in reset_times if fall >= start])
                continue
            if item.kind == "read":
                continue
            if item.kind == "write":
                if item.address in model.SHADOW:
                    pending = self.pending_values(start, end)
                    if pending == {1}:
                        if item.fate == "maybe":
                            raise ScenarioError("refused write at ring edge %d may be flushed" % item.edge)
                        self.refused.add(start, end, 1)
                        item.effect = "refused"
                    elif pending == {0}:
                        value = model.shadow_write_value(item.address, item.data)
                        if item.fate == "maybe":
                            choice = ("either", shadow_now[item.address], value)
                            if item.full:
                                choice += (item.time,)
                            shadow_sure[item.address] = False
                            self.shadow[item.address].add(start, end, choice)
                            shadow_now[item.address] = choice
                        else:
                            self.shadow[item.address].add(start, end, value)
                            shadow_now[item.address] = value
                            shadow_sure[item.address] = True
                        item.effect = "written"
                    else:
                        raise ScenarioError("write at ring edge %d meets a commit switching" % item.edge)
                elif item.address == model.STATUS:
                    if item.fate != "ok":
                        raise ScenarioError("STATUS write at ring edge %d may be flushed" % item.edge)
                    if item.data & model.STATUS_OVERRUN:
                        self.overrun.add(start, end, 0)
                    if item.data & model.STATUS_REFUSED:
                        self.refused.add(start, end, 0)
                continue
            # commit
            if item.fate != "ok":
                raise ScenarioError("COMMIT at ring edge %d may be flushed" % item.edge)
            pending = self.pending_values(start, end)
            if pending == {1}:
                self.refused.add(start, end, 1)
                item.effect = "refused"
                continue
            if pending != {0}:
                raise ScenarioError("COMMIT at ring edge %d meets a commit switching" % item.edge)
            if not all(shadow_sure.values()):
                raise ScenarioError("COMMIT at ring edge %d with an unknown shadow value" % item.edge)
            first = self.core_edge_after(start) - 1
            last = self.core_edge_after(end) + 3
            target = None
            for block in self.blocks:
                if first <= block.edge <= last:
                    raise ScenarioError("COMMIT at ring edge %d lands near the in_start of edge %d"
                                        % (item.edge, block.edge))
                if block.edge > last and (block.kill is None or block.kill > block.edge):
                    next_reset = min([fall for fall in reset_times if fall > start] + [float("inf")])
                    if self.edge_time(block.edge) < next_reset:
                        target = block
                    break
            snapshot = dict(shadow_now)
            self.pending.add(start, end, 1)
            self.commits.append((target, snapshot))
            item.effect = "committed"
            if target is not None:
                target.tag = True
                clear_early = self.edge_time(target.end + SWITCH_EARLY)
                clear_late = self.edge_time(target.end + SWITCH_LATE)
                if target.kill is None or target.kill > target.end + SWITCH_LATE + 8:
                    self.pending.add(clear_early, clear_late, 0)
        self.shadow_now = shadow_now

    # hub and lanes
    def settings_for(self, block):
        registers = model.shadow_defaults()
        for target, snapshot in self.commits:
            if target is None or target.epoch != block.epoch:
                continue
            if target.edge <= block.edge:
                registers = snapshot
        return model.Settings(registers)

    def block_lanes(self, block):
        lanes = np.zeros((model.LANES, model.BLOCK_SAMPLES), dtype=np.int64)
        records = self.scenario.records
        for position, (number, word) in enumerate(block.words):
            samples = records[number].word_samples()[word]
            for lane in range(model.LANES):
                lanes[lane, position * 8:position * 8 + 8] = samples[lane]
        return lanes

    def gain_loop(self):
        hubs = {}
        for block in self.blocks:
            block.settings = self.settings_for(block)
            if block.kill is not None and block.end + GAIN_EARLY - 1 >= block.kill:
                block.gain = None
                continue
            hub = hubs.setdefault(block.epoch, model.JointGain())
            lanes = self.block_lanes(block)
            peaks = [model.block_peak(lanes[lane]) for lane in range(model.LANES)]
            block.number = hub.blocks
            block.peaks = peaks
            block.gain = hub.update(peaks, block.settings)
            block.window_full = hub.blocks >= model.HISTORY
            key = (tuple(block.words), block.gain, block.settings.lane_key())
            if key not in self.output_memo:
                self.output_memo[key] = model.block_output(lanes, block.gain, block.settings)
            block.output, block.clips = self.output_memo[key]

    def registers(self):
        period = self.period
        self.gain_history = History(0x4000)
        self.count_history = History(0)
        self.pointer_history = History(0)
        self.full_history = History(0)
        self.log_history = {}
        for reset in self.core_resets:
            early = reset.fall
            late = reset.fall + STATUS_DELAY * period
            for history in (self.gain_history, self.count_history, self.pointer_history,
                            self.full_history):
                history.add(early, late, 0x4000 if history is self.gain_history else 0)
        counts = {}
        for block in self.blocks:
            if block.gain is None:
                continue
            kill = self.edge_time(block.kill) if block.kill is not None else float("inf")
            counted = counts.get(block.epoch, 0) + 1
            counts[block.epoch] = counted
            self.count_history.add(self.edge_time(block.edge + 1),
                                   min(self.edge_time(block.end + GAIN_LATE), kill), counted & 0xFFFF)
            gain_late = self.edge_time(block.end + GAIN_LATE)
            if gain_late < kill:
                self.gain_history.add(self.edge_time(block.end + GAIN_EARLY), gain_late, block.gain)
                if block.number == model.HISTORY - 1:
                    self.full_history.add(self.edge_time(block.end + 7), gain_late, 1)
            log_early = self.edge_time(block.end + LOG_EARLY)
            log_late = self.edge_time(block.end + LOG_LATE)
            if log_early >= kill:
                continue
            entry = block.number % model.HISTORY
            value = model.log_entry(block.gain, block.clips)
            if log_late >= kill:
                low = ("either", None, value & 0xFFFFFFFF)
                high = ("either", None, value >> 32)
            else:
                low = value & 0xFFFFFFFF
                high = value >> 32
                self.pointer_history.add(log_early, log_late, (block.number + 1) % model.HISTORY)
            self.log_history.setdefault(entry, (History(None), History(None)))
            self.log_history[entry][0].add(log_early, log_late, low)
            self.log_history[entry][1].add(log_early, log_late, high)

    def register_values(self, address, start, end):
        if address in model.SHADOW:
            values = self.shadow[address].values(start, end)
        elif address == model.STATUS:
            values = set()
            bits = [self.pending.values(start, end), self.overrun.values(start, end),
                    self.refused.values(start, end), self.full_history.values(start, end)]
            for combination in itertools.product(*bits):
                values.add(sum(bit << index for index, bit in enumerate(combination)))
        elif address == model.GAIN:
            values = self.gain_history.values(start, end)
        elif address == model.BLOCK_COUNT:
            values = self.count_history.values(start, end)
        elif address == model.LOG_POINTER:
            values = self.pointer_history.values(start, end)
        elif address == model.BUILD:
            values = {model.ITERATIONS}
        elif model.LOG <= address <= model.LOG_END:
            entry = (address - model.LOG) >> 1
            if entry not in self.log_history:
                values = {None}
            else:
                values = self.log_history[entry][address & 1].values(start, end)
        else:
            values = {0}
        flat = set()
        for value in values:
            flatten(value, flat)
        return flat

    # ring answers and FETCH fields
    def answers(self):
        for item in self.commands:
            if item.kind == "read" and item.fate not in ("drop", "lost"):
                item.values = self.register_values(item.address, item.start, item.end)
        for fetch in self.fetches:
            self.fetch_fields(fetch)
        self.expect.fetches = self.fetches
        self.expect.commands = self.commands

    def last_clear(self, time):
        """Latest point before time at which the ring node's sticky state was cleared."""
        point = -1
        for reset in self.ring_resets:
            held = self.ring_time(self.ring_edge_after(reset.fall) + 2)
            if point < held <= time:
                point = held
        for edge, clear_time in self.clear_events:
            if point < clear_time < time:
                point = clear_time
        return point

    def sticky(self, time):
        point = self.last_clear(time)
        core_reset = set()
        for reset in self.core_resets:
            if reset.fall >= time:
                continue
            flag_late = reset.fall + CORE_FLAG
            settled = reset.rise + CORE_FLAG + 5 * RING_PERIOD
            overlap = any(reset.fall <= other.rise + 4 * RING_PERIOD and other.fall <= reset.rise + CORE_FLAG
                          for other in self.ring_resets)
            if point >= settled:
                continue
            if point > flag_late and not overlap:
                continue
            if overlap or point >= reset.fall or time <= flag_late:
                core_reset |= {0, 1}
            else:
                core_reset.add(1)
        if not core_reset:
            core_reset = {0}
        certain = False
        possible = False
        for edge, drop_time, sure in self.drop_events:
            if drop_time <= point or drop_time >= time:
                continue
            certain = certain or sure
            possible = True
        if certain:
            dropped = {1}
        elif possible:
            dropped = {0, 1}
        else:
            dropped = {0}
        errors = 0
        for edge, error_time, sure in self.error_events:
            if error_time <= point or error_time >= time:
                continue
            if not sure:
                raise ScenarioError("frame error count uncertain at %d ps" % time)
            errors = min(errors + 1, 255)
        return core_reset, dropped, errors

    def answer_state(self, time):
        reset_point = -1
        for reset in self.ring_resets:
            held = self.ring_time(self.ring_edge_after(reset.fall) + 2)
            if held <= time:
                reset_point = max(reset_point, held)
        state = {(0, 0, ZERO)}
        unresolved_until = -1
        for item in self.commands:
            if item.kind != "read" or item.time <= reset_point or item.time >= time:
                continue
            outcomes = set()
            arrive_late = -1
            if item.fate in ("drop", "maybe"):
                outcomes.add("drop")
            if item.fate == "lost":
                outcomes.add("lost")
            if item.fate in ("ok", "maybe"):
                arrive_early = item.start
                arrive_late = item.end + ANSWER_LATENCY
                loss = None
                for reset in self.core_resets:
                    if item.time < reset.fall < time and arrive_late >= reset.fall:
                        loss = reset.fall
                        break
                if loss is None:
                    if time <= arrive_late:
                        outcomes.add("pending")
                    if time > arrive_early:
                        outcomes.add("arrived")
                else:
                    if arrive_early < loss + CORE_FLAG and time > arrive_early:
                        outcomes.add("arrived")
                    if time <= loss + CORE_FLAG:
                        outcomes.add("pending")
                    if time > loss:
                        outcomes.add("lost")
            if unresolved_until >= item.time and "pending" in outcomes:
                raise ScenarioError("FETCH at %d ps while two READs overlap" % time)
            unresolved_until = max(unresolved_until, arrive_late)
            new_state = set()
            for valid, busy, data in state:
                for outcome in outcomes:
                    if outcome in ("drop", "lost"):
                        new_state.add((0, 0, data))
                    elif outcome == "pending":
                        new_state.add((0, 1, data))
                    else:
                        new_state.add((1, 0, item.index))
            state = new_state
        return state

    def data_choices(self, data):
        if data == ZERO:
            return [(0, 0xFFFFFFFF, None)], 0
        item = self.commands[data]
        choices = []
        for result, dropped in item.values:
            if result is None:
                choices.append((0, 0, dropped))
            else:
                choices.append((result, 0xFFFFFFFF, dropped))
        return choices, item.address

    def fetch_fields(self, fetch):
        """Outcomes of one FETCH; the node substitutes byte by byte, so an answer can land between bytes."""
        edge = fetch.edge
        fields = fetch.fields
        times = [self.ring_time(edge + 2 + field) for field in range(fields)]
        core_reset, dropped, errors = self.sticky(times[0])
        states = [self.answer_state(time) for time in times]
        status_mask = 0xFF
        status_value = 0
        if len(core_reset) > 1:
            status_mask &= ~4
        elif 1 in core_reset:
            status_value |= 4
        if len(dropped) > 1:
            status_mask &= ~8
        elif 1 in dropped:
            status_value |= 8
        if errors:
            status_value |= 16
        cleared = self.last_clear(times[0])
        alternatives = set()
        every = set().union(*states)
        for early in every:
            for late in every:
                for switch in range(fields + 1):
                    if early == late and switch != 0:
                        continue
                    if not all((early if field < switch else late) in states[field] for field in range(fields)):
                        continue
                    shown = early if switch > 0 else late
                    value = status_value | shown[0] | (shown[1] << 1)
                    early_choices, tag = self.data_choices(early[2])
                    late_choices, tag = self.data_choices(late[2])
                    for early_data in early_choices:
                        for late_data in late_choices:
                            data = 0
                            mask = 0
                            implied = False
                            for byte in range(4):
                                source = early_data if 2 + byte < switch else late_data
                                lane = 0xFF << (8 * (3 - byte))
                                data |= source[0] & lane
                                mask |= source[1] & lane
                                if 2 + byte < fields and source[2] is not None and source[2] > cleared:
                                    implied = True
                            if implied and status_mask & 8 and not value & 8:
                                continue
                            alternative_value = value | 8 if implied else value
                            alternative_mask = status_mask | 8 if implied else status_mask
                            alternatives.add((alternative_value, alternative_mask, errors, data & mask, mask))
        reads = [item for item in self.commands if item.kind == "read" and item.time < times[0]]
        fetch.tag = reads[-1].address if reads else 0
        fetch.alternatives = sorted(alternatives)
        if len(fetch.alternatives) > 24:
            raise ScenarioError("FETCH at ring edge %d has %d outcomes" % (edge, len(alternatives)))

    # output words
    def core_outputs(self):
        expect = self.expect
        scenario = self.scenario
        expect.core_dont_care = [(fall, fall + RESET_OUTPUT - 1) for fall, release, reset in self.core_reset_edges]
        full_limit = scenario.full_blocks
        shown = 0
        for block in self.blocks:
            if block.output is None:
                continue
            first = block.end + OUTPUT_FIRST
            count = model.KEPT_WORDS
            if block.kill is not None:
                count = max(0, min(count, block.kill - first))
            if count == 0:
                continue
            full = full_limit is None or shown < full_limit or count < model.KEPT_WORDS
            expect.outputs.append((first, block, count, full))
            shown += 1

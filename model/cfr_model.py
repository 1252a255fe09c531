"""Bit-exact function of the CFR block: lane data path, joint gain unit and register map."""

import numpy as np

# The plan's lane default. A change here needs the cases written again, since BUILD and every
# output edge follow it.
ITERATIONS = 1
LANES = 4
WORDS = 256
WORD_SAMPLES = 8
BLOCK_SAMPLES = WORDS * WORD_SAMPLES
FIRST_KEPT = 4
LAST_KEPT = 251
KEPT_WORDS = LAST_KEPT - FIRST_KEPT + 1
TAPS = 32
WINDOW = 32
HISTORY = 256

# Register map
KERNEL = 0x0000
THRESHOLD = 0x0020
TARGET_PEAK = 0x0040
ATTACK_SHIFT = 0x0041
RELEASE_SHIFT = 0x0042
GAIN_MIN = 0x0043
GAIN_MAX = 0x0044
GAIN_INIT = 0x0045
FLOOR = 0x0046
STATUS = 0x0080
GAIN = 0x0081
BLOCK_COUNT = 0x0082
LOG_POINTER = 0x0083
BUILD = 0x0084
LOG = 0x0100
LOG_END = 0x02FF

STATUS_COMMIT_PENDING = 1
STATUS_OVERRUN = 2
STATUS_REFUSED = 4
STATUS_WINDOW_FULL = 8

# Shadow registers: address -> (bits, reset value)
SHADOW = {}
for _tap in range(TAPS):
    SHADOW[KERNEL + _tap] = (12, 0)
for _index in range(3):
    SHADOW[THRESHOLD + _index] = (13, 0x1FFF)
SHADOW[TARGET_PEAK] = (13, 1536)
SHADOW[ATTACK_SHIFT] = (5, 5)
SHADOW[RELEASE_SHIFT] = (5, 8)
SHADOW[GAIN_MIN] = (16, 0x1000)
SHADOW[GAIN_MAX] = (16, 0x8000)
SHADOW[GAIN_INIT] = (16, 0x4000)
SHADOW[FLOOR] = (19, 256)

REGISTER_NAMES = {
    TARGET_PEAK: "TARGET_PEAK", ATTACK_SHIFT: "ATTACK_SHIFT",
    RELEASE_SHIFT: "RELEASE_SHIFT", GAIN_MIN: "GAIN_MIN", GAIN_MAX: "GAIN_MAX",
    GAIN_INIT: "GAIN_INIT", FLOOR: "FLOOR", STATUS: "STATUS", GAIN: "GAIN",
    BLOCK_COUNT: "BLOCK_COUNT", LOG_POINTER: "LOG_POINTER", BUILD: "BUILD",
}


def register_name(address):
    if address in REGISTER_NAMES:
        return REGISTER_NAMES[address]
    if KERNEL <= address < KERNEL + TAPS:
        return "KERNEL[%d]" % (address - KERNEL)
    if THRESHOLD <= address < THRESHOLD + 3:
        return "THRESHOLD[%d]" % (address - THRESHOLD)
    if LOG <= address <= LOG_END:
        half = "high" if address & 1 else "low"
        return "LOG[%d].%s" % ((address - LOG) >> 1, half)
    return "unmapped 0x%04x" % address


def shadow_defaults():
    return {address: reset for address, (bits, reset) in SHADOW.items()}


def shadow_write_value(address, data):
    bits = SHADOW[address][0]
    return data & ((1 << bits) - 1)


class Settings:
    """One active configuration set, as the lanes and the hub use it."""

    def __init__(self, registers):
        self.registers = dict(registers)
        kernel = []
        for tap in range(TAPS):
            value = registers[KERNEL + tap]
            if value & 0x800:
                value -= 0x1000
            kernel.append(value)
        self.kernel = np.array(kernel, dtype=np.int64)
        self.thresholds = [registers[THRESHOLD + index] for index in range(3)]
        self.target_peak = registers[TARGET_PEAK]
        self.attack_shift = registers[ATTACK_SHIFT]
        self.release_shift = registers[RELEASE_SHIFT]
        self.gain_min = registers[GAIN_MIN]
        self.gain_max = registers[GAIN_MAX]
        self.gain_init = registers[GAIN_INIT]
        self.floor = registers[FLOOR]

    def lane_key(self):
        return (tuple(int(tap) for tap in self.kernel), tuple(self.thresholds[:ITERATIONS]))


# Lane data path

def block_peak(samples):
    return int(np.minimum(np.abs(samples), 2047).max())


def gain_multiply(samples, gain):
    return np.clip((samples * gain + (1 << 13)) >> 14, -8192, 8191)


def cancel(values, threshold, kernel):
    """One cancellation iteration over a whole block of 14-bit samples."""
    result = values.copy()
    magnitudes = np.abs(values)
    for window in range(BLOCK_SAMPLES // WINDOW):
        base = window * WINDOW
        position = int(np.argmax(magnitudes[base:base + WINDOW]))
        peak = int(values[base + position])
        magnitude = abs(peak)
        if magnitude <= threshold:
            continue
        excess = magnitude - threshold
        if peak < 0:
            excess = -excess
        products = (excess * kernel + (1 << 9)) >> 10
        first = base + position - 16
        low = max(first, 0)
        high = min(first + TAPS, BLOCK_SAMPLES)
        landed = result[low:high] - products[low - first:high - first]
        result[low:high] = np.clip(landed, -8192, 8191)
    return result


def requantize(values):
    """Codes of the kept words and the number of clipped samples."""
    kept = values[FIRST_KEPT * WORD_SAMPLES:(LAST_KEPT + 1) * WORD_SAMPLES]
    scaled = (kept + 8) >> 4
    clips = int(np.count_nonzero((scaled < -128) | (scaled > 127)))
    codes = np.clip(scaled, -128, 127) & 0xFF
    return codes.astype(np.int64), clips


def lane_path(samples, gain, kernel, thresholds):
    values = gain_multiply(samples, gain)
    for iteration in range(ITERATIONS):
        values = cancel(values, thresholds[iteration], kernel)
    return requantize(values)


def block_output(lanes, gain, settings):
    """Output words (list of 256-bit integers for words 4 to 251) and the clip count of each lane."""
    codes = []
    clips = []
    for samples in lanes:
        lane_codes, lane_clips = lane_path(samples, gain, settings.kernel, settings.thresholds)
        codes.append(lane_codes.reshape(KEPT_WORDS, WORD_SAMPLES))
        clips.append(lane_clips)
    words = []
    for word in range(KEPT_WORDS):
        value = 0
        for lane in range(LANES):
            for position in range(WORD_SAMPLES):
                value |= int(codes[lane][word, position]) << (64 * lane + 8 * position)
        words.append(value)
    return words, clips


# Joint gain unit

class JointGain:
    """Window sums, worst lane and the attack and release step of the hub."""

    def __init__(self):
        self.sums = [0] * LANES
        self.window = [[0] * LANES for _ in range(HISTORY)]
        self.blocks = 0
        self.gain = None

    def update(self, peaks, settings):
        index = self.blocks
        if index >= HISTORY:
            old = self.window[index % HISTORY]
        else:
            old = [0] * LANES
        for lane in range(LANES):
            self.sums[lane] += peaks[lane] - old[lane]
        self.window[index % HISTORY] = list(peaks)
        worst = max(self.sums)
        if index < HISTORY - 1:
            gain = settings.gain_init
        else:
            previous = self.gain if index > HISTORY - 1 else settings.gain_init
            estimate = (previous * worst) >> 14
            error = (settings.target_peak << 8) - estimate
            if error < 0:
                gain = previous + (error >> settings.attack_shift)
            elif worst < settings.floor:
                gain = previous
            else:
                gain = previous + (error >> settings.release_shift)
            gain = min(gain, settings.gain_max)
            gain = max(gain, settings.gain_min)
            gain = min(max(gain, 0), 65535)
        self.gain = gain
        self.blocks += 1
        return gain


def log_entry(gain, clips):
    value = gain & 0xFFFF
    for lane in range(LANES):
        value |= (clips[lane] & 0xFFF) << (16 + 12 * lane)
    return value

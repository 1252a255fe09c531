"""Sample source shared with the testbench (tb/cfr_top_tb.sv implements the same generator)."""

MASK32 = 0xFFFFFFFF

# Block kinds in bits 5:4 of the first parameter word
NOISE = 0
RANDOM_SPIKES = 1
PLACED_SPIKES = 2
ZERO = 3


def xorshift32(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


def sign_extend(value, bits):
    if value & (1 << (bits - 1)):
        return value - (1 << bits)
    return value


def block_params(kind, noise_shift=0, rate=0, magnitude=0, step=0, offset=0,
                 lane_step=0, lane_shifts=(0, 0, 0, 0), pair=False):
    """Pack the two parameter words of a block record."""
    first = (noise_shift & 0xF) | ((kind & 3) << 4) | (int(pair) << 6) | ((rate & 0xFF) << 8)
    first |= (magnitude & 0xFFF) << 16
    second = (step & 31) | ((offset & 31) << 5) | ((lane_step & 31) << 10)
    for lane, shift in enumerate(lane_shifts):
        second |= (shift & 3) << (16 + 2 * lane)
    return first, second


def sample(rand, index, lane, first, second):
    """One 12-bit sample from one generator step; index is the sample's place in the block."""
    noise_shift = first & 0xF
    kind = (first >> 4) & 3
    pair = (first >> 6) & 1
    rate = (first >> 8) & 0xFF
    magnitude = min((first >> 16) & 0xFFF, 2048)
    magnitude >>= (second >> (16 + 2 * lane)) & 3
    if kind == ZERO:
        return 0
    noise = 0
    if noise_shift < 12:
        noise = sign_extend(rand >> 20, 12) >> noise_shift
    if rand & 0x100:
        spike = -magnitude
    else:
        spike = min(magnitude, 2047)
    if kind == RANDOM_SPIKES:
        if (rand & 0xFF) < rate:
            return spike
        return noise
    if kind == PLACED_SPIKES:
        window = index >> 5
        step = second & 31
        offset = (second >> 5) & 31
        lane_step = (second >> 10) & 31
        target = (window * step + offset + lane * lane_step) & 31
        hit = (rand & 0xFF) <= rate
        # a pair is a negative spike and a positive one a step smaller in the other half of its word
        if pair:
            if (index & 31) == target and hit:
                return -magnitude
            if (index & 31) == target ^ 4 and hit:
                return magnitude - 1
            return noise
        if (index & 31) == target and hit:
            return spike
        return noise
    return noise


class Source:
    """Generator state of one block record; words are produced in order."""

    def __init__(self, seed, first, second):
        self.state = seed & MASK32
        if self.state == 0:
            self.state = 1
        self.first = first
        self.second = second

    def word(self, word_index):
        """Return four lists of eight samples, lane by lane."""
        lanes = []
        for lane in range(4):
            samples = []
            for position in range(8):
                self.state = xorshift32(self.state)
                index = (word_index * 8 + position) & 2047
                samples.append(sample(self.state, index, lane, self.first, self.second))
            lanes.append(samples)
        return lanes

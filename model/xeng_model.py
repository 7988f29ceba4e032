from dataclasses import dataclass, replace

import numpy as np

# STREAM AND TILE SIZES
INPUTS = 32
CHANNELS = 3
SAMPLES = 16
WORDS_PER_VECTOR = 8
BLOCK_SET_WORDS = SAMPLES * CHANNELS * WORDS_PER_VECTOR
BEATS_PER_INTEGRATION = 1728
INTEGRATION_WRAP = 1 << 16

# TRACKER START STATE
START_MEDIAN = 0
START_MAD = 255


@dataclass(frozen=True)
class Config:
    length: int = 16
    threshold: int = 0x40
    median_step: int = 0x02
    mad_step: int = 0x01

    def __post_init__(self):
        if not 1 <= self.length <= 255:
            raise ValueError(f"LENGTH {self.length} outside 1 to 255")
        for name in ("threshold", "median_step", "mad_step"):
            if not 0 <= getattr(self, name) <= 255:
                raise ValueError(f"{name} {getattr(self, name)} outside 0 to 255")


# SAMPLE FIELDS
def signed4(nibble):
    return nibble - 16 if nibble & 8 else nibble


def split_word(data):
    samples = []
    for n in range(4):
        field = (data >> (12 * n)) & 0xFFF
        samples.append((field >> 8, signed4(field & 0xF), signed4((field >> 4) & 0xF)))
    return samples


def join_word(samples):
    data = 0
    for n, (weight, real, imag) in enumerate(samples):
        field = ((weight & 0xF) << 8) | ((imag & 0xF) << 4) | (real & 0xF)
        data |= field << (12 * n)
    return data


def word_position(position):
    sample = position // (CHANNELS * WORDS_PER_VECTOR)
    channel = (position // WORDS_PER_VECTOR) % CHANNELS
    word = position % WORDS_PER_VECTOR
    return sample, channel, word


def block_set_words(weight, real, imag):
    """Stream data of one block-set from arrays indexed [sample, channel, input]."""
    words = []
    for position in range(BLOCK_SET_WORDS):
        sample, channel, word = word_position(position)
        inputs = range(4 * word, 4 * word + 4)
        words.append(join_word([(int(weight[sample, channel, n]), int(real[sample, channel, n]),
                                 int(imag[sample, channel, n])) for n in inputs]))
    return words


# BLANKING ARITHMETIC
def power(real, imag):
    return min(2 * (real * real + imag * imag), 255)


def is_blanked(sample_power, median, mad, threshold):
    return 16 * abs(sample_power - median) > threshold * mad


def step_toward(value, target, step):
    if target > value:
        return value + min(step, target - value)
    if target < value:
        return value - min(step, value - target)
    return value


def step_state(median, mad, sample_power, median_step, mad_step):
    deviation = abs(sample_power - median)
    return step_toward(median, sample_power, median_step), step_toward(mad, deviation, mad_step)


class Blanker:
    def __init__(self):
        self.median = [[START_MEDIAN] * INPUTS for _ in range(CHANNELS)]
        self.mad = [[START_MAD] * INPUTS for _ in range(CHANNELS)]
        self.blanked = 0

    def snapshot(self):
        return [row[:] for row in self.median], [row[:] for row in self.mad]

    def restore(self, state):
        self.median, self.mad = [row[:] for row in state[0]], [row[:] for row in state[1]]

    def word(self, position, data, config):
        sample, channel, word = word_position(position)
        median = self.median[channel]
        mad = self.mad[channel]
        samples = []
        for n, (weight, real, imag) in enumerate(split_word(data)):
            index = 4 * word + n
            if weight:
                sample_power = power(real, imag)
                if is_blanked(sample_power, median[index], mad[index], config.threshold):
                    weight = 0
                    self.blanked += 1
                if sample == 0:
                    median[index], mad[index] = step_state(median[index], mad[index], sample_power,
                                                           config.median_step, config.mad_step)
            samples.append((weight, real, imag))
        return join_word(samples)


# CORRELATION
def covered(i, j):
    return i // 4 <= j // 4


def correlate_block_set(words):
    """Totals of one blanked block-set as arrays indexed [channel, i, j]."""
    weight = np.zeros((CHANNELS, SAMPLES, INPUTS), dtype=np.int64)
    real = np.zeros_like(weight)
    imag = np.zeros_like(weight)
    for position, data in enumerate(words):
        sample, channel, word = word_position(position)
        for n, (w, re, im) in enumerate(split_word(data)):
            weight[channel, sample, 4 * word + n] = w
            real[channel, sample, 4 * word + n] = re
            imag[channel, sample, 4 * word + n] = im

    weighted_real = weight * real
    weighted_imag = weight * imag
    used = (weight > 0).astype(np.int64)

    def outer(left, right):
        return np.einsum("csi,csj->cij", left, right)

    return {
        "real": outer(weighted_real, weighted_real) + outer(weighted_imag, weighted_imag),
        "imag": outer(weighted_imag, weighted_real) - outer(weighted_real, weighted_imag),
        "weight_sum": outer(weight, weight),
        "count": outer(used, used),
    }


@dataclass
class Integration:
    number: int
    length: int
    totals: dict


# ALIGNMENT AND INTEGRATION
class Xeng:
    """State of the core between two releases of rst_n.

    With rewind_discarded set, a block-set discarded by an early sample_first leaves the trackers as
    they were at its word 0. Otherwise its sample-time-0 words have already stepped them.
    """

    def __init__(self, config=Config(), rewind_discarded=False):
        self.config = config
        self.rewind_discarded = rewind_discarded
        self.blanker = Blanker()
        self.aligned = False
        self.position = 0
        self.block = []
        self.block_config = config
        self.block_start_state = None
        self.discarded_words = 0
        self.integration_number = 0
        self.integration_length = 0
        self.block_sets = 0
        self.totals = None

    def push(self, first, data):
        """Take one transferred word. Returns the Integration that it completes, if any."""
        if not self.aligned:
            if not first:
                self.discarded_words += 1
                return None
            self.aligned = True
        elif first and self.position != 0:
            self.discarded_words += self.position
            if self.rewind_discarded:
                self.blanker.restore(self.block_start_state)
            self.position = 0
            self.block = []

        if self.position == 0:
            self.block_config = self.config
            if self.rewind_discarded:
                self.block_start_state = self.blanker.snapshot()

        self.block.append(self.blanker.word(self.position, data, self.block_config))
        self.position += 1
        if self.position < BLOCK_SET_WORDS:
            return None
        self.position = 0
        return self.complete_block_set()

    def complete_block_set(self):
        block_totals = correlate_block_set(self.block)
        self.block = []
        if self.block_sets == 0:
            self.integration_length = self.block_config.length
            self.totals = block_totals
        else:
            for name in self.totals:
                self.totals[name] += block_totals[name]
        self.block_sets += 1
        if self.block_sets < self.integration_length:
            return None

        result = Integration(self.integration_number, self.integration_length, self.totals)
        self.integration_number = (self.integration_number + 1) % INTEGRATION_WRAP
        self.block_sets = 0
        self.totals = None
        return result


def run(words, config=Config(), changes=(), rewind_discarded=False):
    """Complete integrations of a stimulus that starts at a release of rst_n.

    words holds (sample_first, sample_data) for every transferred word. changes holds
    (word index, {field: value}) pairs, a committed register write in force from that word on.
    """
    xeng = Xeng(config, rewind_discarded)
    pending = sorted(changes, key=lambda change: change[0])
    integrations = []
    for index, (first, data) in enumerate(words):
        while pending and pending[0][0] <= index:
            xeng.config = replace(xeng.config, **pending.pop(0)[1])
        result = xeng.push(bool(first), data)
        if result is not None:
            integrations.append(result)
    return integrations


# DUMP BEAT
def pack_beat(number, channel, i, j, real, imag, weight_sum, count):
    if not -(1 << 31) <= real < (1 << 31) or not -(1 << 31) <= imag < (1 << 31):
        raise ValueError(f"total ({real}, {imag}) of ({i}, {j}) exceeds 32 bits")
    if not 0 <= weight_sum < (1 << 20) or not 0 <= count < (1 << 12):
        raise ValueError(f"weight sum {weight_sum} or count {count} of ({i}, {j}) too wide")
    beat = real & 0xFFFFFFFF
    beat |= (imag & 0xFFFFFFFF) << 32
    beat |= count << 64
    beat |= weight_sum << 76
    beat |= j << 96
    beat |= i << 101
    beat |= channel << 106
    beat |= (number % INTEGRATION_WRAP) << 112
    return beat


def unpack_beat(beat):
    def signed32(value):
        return value - (1 << 32) if value & (1 << 31) else value

    return {
        "real": signed32(beat & 0xFFFFFFFF),
        "imag": signed32((beat >> 32) & 0xFFFFFFFF),
        "count": (beat >> 64) & 0xFFF,
        "weight_sum": (beat >> 76) & 0xFFFFF,
        "j": (beat >> 96) & 0x1F,
        "i": (beat >> 101) & 0x1F,
        "channel": (beat >> 106) & 0x3,
        "zero": (beat >> 108) & 0xF,
        "number": beat >> 112,
    }


def integration_beats(integration):
    """The 1,728 beats of one integration, sorted by tag."""
    totals = integration.totals
    beats = []
    for channel in range(CHANNELS):
        for i in range(INPUTS):
            for j in range(INPUTS):
                if covered(i, j):
                    beats.append(pack_beat(integration.number, channel, i, j,
                                           int(totals["real"][channel, i, j]),
                                           int(totals["imag"][channel, i, j]),
                                           int(totals["weight_sum"][channel, i, j]),
                                           int(totals["count"][channel, i, j])))
    return beats


def expected_beats(words, config=Config(), changes=(), rewind_discarded=False):
    """Every dump beat of a stimulus, in integration order and by tag inside each integration."""
    beats = []
    for integration in run(words, config, changes, rewind_discarded):
        beats.extend(integration_beats(integration))
    return beats

#!/usr/bin/env python3
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from xeng_model import (BEATS_PER_INTEGRATION, Config, Xeng, block_set_words,  # noqa: E402
                        expected_beats)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases" / "model"

CONFIG = Config(length=3, threshold=0x5C, median_step=0x0B, mad_step=0x71)
SEED = 20
BLOCK_SETS = 7
PARTIAL_WORDS = 150

DEAD_INPUT = 9
CLIPPED_INPUT = 22
BURST_INPUTS = (5, 17, 30)
BURST_VALUES = ((7, -8), (-8, -8), (-8, 7))
BURST_SAMPLES = slice(3, 10)
BURST_CHANNEL = {2: 1, 4: 2}


def noise(rng):
    shape = (16, 3, 32)
    real = np.clip(np.rint(rng.normal(0, 2.0, shape)), -8, 7).astype(int)
    imag = np.clip(np.rint(rng.normal(0, 2.0, shape)), -8, 7).astype(int)
    weight = rng.integers(1, 16, shape)
    weight[rng.random(shape) < 0.05] = 0
    return weight, real, imag


def block_set(rng, index):
    weight, real, imag = noise(rng)

    # dead and clipped inputs
    weight[:, :, DEAD_INPUT] = 0
    real[:, :, CLIPPED_INPUT] = -8
    imag[:, :, CLIPPED_INPUT] = -8

    # Keep the burst off sample time 0, so that it is blanked and does not drag the trackers along.
    if index in BURST_CHANNEL:
        for n, (re, im) in zip(BURST_INPUTS, BURST_VALUES):
            real[BURST_SAMPLES, BURST_CHANNEL[index], n] = re
            imag[BURST_SAMPLES, BURST_CHANNEL[index], n] = im

    return block_set_words(weight, real, imag)


def flagged(data_words, flag=True):
    return [(flag and position == 0, data) for position, data in enumerate(data_words)]


def stimulus(rng):
    sets = [block_set(rng, index) for index in range(BLOCK_SETS)]

    # junk before the first sample_first
    words = [(False, int(data)) for data in rng.integers(0, 1 << 48, 5)]

    for index, data_words in enumerate(sets):
        if index == 4:
            # The partial block-set has weight 0 at sample time 0, so it steps no tracker whether or not
            # the discard rewinds the trackers.
            partial = block_set(rng, 0)[:PARTIAL_WORDS]
            partial[:24] = [data & ~0xF00_F00_F00_F00 for data in partial[:24]]
            words += flagged(partial)
        words += flagged(data_words, flag=index != 5)
    return words


def write_lines(name, lines):
    (CASES / name).write_text("".join(f"{line}\n" for line in lines))


def main():
    rng = np.random.default_rng(SEED)
    words = stimulus(rng)

    beats = expected_beats(words, CONFIG)
    if beats != expected_beats(words, CONFIG, rewind_discarded=True):
        raise SystemExit("case depends on whether a discarded block-set steps the trackers")
    if len(beats) != 2 * BEATS_PER_INTEGRATION:
        raise SystemExit(f"expected two complete integrations, got {len(beats)} beats")

    xeng = Xeng(CONFIG)
    for first, data in words:
        xeng.push(first, data)

    CASES.mkdir(parents=True, exist_ok=True)
    write_lines("config.hex", [f"{value:02x}" for value in
                               (CONFIG.length, CONFIG.threshold, CONFIG.median_step, CONFIG.mad_step)])
    write_lines("words.hex", [f"{(int(first) << 48) | data:013x}" for first, data in words])
    write_lines("count.hex", [f"{len(words):08x}"])
    write_lines("expected.hex", [f"{beat:032x}" for beat in sorted(beats, key=lambda beat: beat >> 96)])
    write_lines("expected_count.hex", [f"{len(beats):08x}"])

    print(f"{len(words)} words, {xeng.discarded_words} discarded, {xeng.blanker.blanked} samples blanked, "
          f"{len(beats)} beats")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Vectors for the framer testbench, from the output frame model."""

import argparse
import pathlib

import numpy as np

from tpgmodel import outframe

TAG_MASK = (1 << 47) - 1
CHUNKS = 25
FIRST_TAG = (1 << 40) - 40
FIRST_BX = 0xFFD8
CROSSINGS = 160


def random_words(rng, style):
    if style == "empty":
        return [0] * outframe.WORDS
    words = [int(w) for w in rng.integers(0, 1 << 63, outframe.WORDS, dtype=np.int64)]
    words = [w << 1 | int(rng.integers(0, 2)) for w in words]
    if style == "few":
        for k in range(int(rng.integers(1, 16)), outframe.WORDS):
            words[k] = 0
    return words


def slot_entries(words, tag, written):
    entries = [words[2 * e] << 64 | words[2 * e + 1] for e in range(8)]
    entries.append(words[16] << 64 | int(written) << 47 | (tag & TAG_MASK))
    return entries


def line_words(words, bx):
    """44 bits per clock, bit 4q + k for bit k of pair q."""
    serial = outframe.words_to_serial(words, bx)
    lines = []
    for chunk in range(CHUNKS):
        value = 0
        for pair in range(outframe.OUT_PAIRS):
            for k in range(4):
                value |= int(serial[pair][4 * chunk + k]) << (4 * pair + k)
        lines.append(value)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    # Crossing i has tag FIRST_TAG + i. Its slot is written during tx crossing
    # i + 5 unless it is "never"; a "stale" slot holds crossing i - 32.
    kinds = ["match", "match", "stale", "match", "flag", "match", "match", "wrong", "match", "match"]
    lines = []
    for i in range(CROSSINGS):
        tag = (FIRST_TAG + i) & TAG_MASK
        bx = (FIRST_BX + i) & 0xFFFF
        kind = "never" if i < 5 else kinds[i % len(kinds)]
        words = random_words(rng, ["any", "few", "empty", "any"][i % 4])
        words[0] = bx << 48 | words[0] & ((1 << 48) - 1)
        if kind == "match":
            entries = slot_entries(words, tag, True)
        elif kind == "stale":
            entries = slot_entries(words, tag - 32, True)
        elif kind == "wrong":
            entries = slot_entries(words, tag ^ (1 << 45), True)
        elif kind == "flag":
            entries = slot_entries(words, tag, False)
        else:
            entries = [0] * 9
        delivered = kind == "match"
        if not delivered:
            words = [bx << 48 | 1 << 32] + [0] * 16
        expected = line_words(words, bx)
        write = int(kind != "never")
        lines.append(f"{tag:012x} {bx:04x} {write} {int(delivered)} "
                     + " ".join(f"{e:032x}" for e in entries) + " "
                     + " ".join(f"{v:011x}" for v in expected))
    (args.out / "framer.txt").write_text(f"{CROSSINGS}\n" + "\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Checks the bridge answers and the deferred crossings of a top-level run."""

import argparse
import json
import os
import sys

import numpy as np

from fjord_host import packets
from tpgmodel import toplevel
from tpgmodel.frame import pairs_to_frame
from tpgmodel.geometry import read_table_hex

DETAIL_LIMIT = 10
FIRST_CROSSING_PS = 112500
CROSSING_PS = 250000
HOST_PERIOD_NS = 1000 / 60
CORRUPT_KINDS = ("register", "sweep", "input_spy", "output_spy", "deferred", "playback", "powerup")
PACKET_CODES = {packets.READ, packets.WRITE, packets.BLOCK_READ, packets.BLOCK_WRITE}


class CheckError(Exception):
    pass


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.by_kind = {}

    def check(self, condition, kind, message):
        if condition:
            self.passed += 1
            return True
        self.failed += 1
        self.by_kind[kind] = self.by_kind.get(kind, 0) + 1
        if self.by_kind[kind] <= DETAIL_LIMIT:
            print(f"FAIL {kind}: {message}")
        elif self.by_kind[kind] == DETAIL_LIMIT + 1:
            print(f"FAIL {kind}: further failures of this kind are counted only")
        return False


# run outputs

class BridgeLog:
    """Bytes the image read and wrote, patched addresses and domain reset releases, times in ps."""

    def __init__(self, path):
        self.reads, self.writes, self.patches, self.releases, self.asserts = [], [], {}, [], []
        with open(path) as log:
            for number, line in enumerate(log, 1):
                tokens = line.split()
                if not tokens:
                    continue
                if tokens[0] == "read" and len(tokens) == 4:
                    self.reads.append((int(tokens[1]), int(tokens[2]), int(tokens[3])))
                elif tokens[0] == "write" and len(tokens) == 3:
                    self.writes.append((int(tokens[1]), int(tokens[2], 16)))
                elif tokens[0] == "patch" and len(tokens) == 3:
                    self.patches[int(tokens[1])] = int(tokens[2])
                elif tokens[0] == "release" and len(tokens) == 3:
                    self.releases.append((int(tokens[1]), tokens[2]))
                elif tokens[0] == "assert" and len(tokens) == 3:
                    self.asserts.append((int(tokens[1]), tokens[2]))
                else:
                    raise CheckError(f"{path} line {number} is not a bridge log line: {line.strip()}")

    def last_read(self, packet):
        times = [t for t, p, _ in self.reads if p == packet]
        return times[-1] if times else None


def read_frames(path):
    frames = {}
    with open(path) as log:
        for number, line in enumerate(log, 1):
            tokens = line.split()
            if len(tokens) != 20 or tokens[0] != "frame":
                raise CheckError(f"{path} line {number} is not a frame")
            frames[int(tokens[1])] = [int(word, 16) for word in tokens[3:]]
    return frames


def read_expected(path):
    lines = {}
    with open(path) as expected:
        for number, line in enumerate(expected, 1):
            tokens = line.split()
            if not tokens:
                continue
            if len(tokens) != 19:
                raise CheckError(f"{path} line {number} has {len(tokens)} fields, not 19")
            lines.setdefault(int(tokens[0]), []).append((tokens[1], [int(word, 16) for word in tokens[2:]]))
    return lines


def read_stream_frames(path, crossings):
    """Frame bits f[0..359] of every module and crossing, from the serial fields."""
    frames = np.zeros((crossings, 8, 360), dtype=np.uint8)
    with open(path) as stream:
        for line in stream:
            tokens = line.split()
            if not tokens:
                continue
            n = int(tokens[0])
            if n >= crossings:
                raise CheckError(f"stream.txt has crossing {n}, beyond {crossings - 1}")
            bits = np.array([[(int(field, 16) >> (119 - k)) & 1 for k in range(120)] for field in tokens[2:]],
                            dtype=np.uint8).reshape(8, 3, 120)
            frames[n] = pairs_to_frame(bits)
    return frames


def decode_answers(plan, writes, results):
    """Answers in packet order; None for a no-op or an answer that never came."""
    data = bytes(byte for _, byte in writes)
    times = [t for t, _ in writes]
    answers = []
    offset = 0
    for index, packet in enumerate(plan):
        code = packet["request"].code
        if code == packets.NOOP:
            answers.append(None)
            continue
        if offset >= len(data):
            results.check(False, "answer", f"packet {index} ({packet['label']}) has no answer")
            answers.append(None)
            continue
        try:
            answer, length = packets.decode_answer(data, offset, packet["request"].count)
        except packets.PacketError as error:
            results.check(False, "answer", f"packet {index} ({packet['label']}): {error}")
            return answers + [None] * (len(plan) - len(answers))
        expected_code = packets.ANSWER | code
        if answer.code != expected_code:
            results.check(False, "answer", f"packet {index} ({packet['label']}) answered with code "
                                           f"0x{answer.code:02X}, status {answer.status}")
        answer.time = times[offset + length - 1]
        answers.append(answer)
        offset += length
    results.check(offset == len(data), "answer", f"{len(data) - offset} answer bytes after the last expected answer")
    return answers


# expectations

def matches(expect, answer, answers, corrupt):
    """(match, what was expected) for one answer."""
    if "any" in expect:
        outcomes = [matches(e, answer, answers, corrupt) for e in expect["any"]]
        return any(ok for ok, _ in outcomes), " or ".join(text for _, text in outcomes)
    if "after" in expect:
        earlier = answers[expect["after"]]
        if earlier is None:
            return False, f"an answer to packet {expect['after']} first"
        chosen = expect["cases"].get(str(earlier.status))
        if chosen is None:
            return False, f"packet {expect['after']} to end with status {' or '.join(expect['cases'])}"
        return matches(chosen, answer, answers, corrupt)
    statuses = expect.get("status", 0)
    statuses = statuses if isinstance(statuses, list) else [statuses]
    text = f"status {' or '.join(str(s) for s in statuses)}"
    if answer is None or answer.status not in statuses:
        return False, text
    if answer.status == packets.OK and "data" in expect:
        mask = expect.get("mask", 0xFFFFFFFF)
        value = expect["data"] ^ (1 if corrupt else 0)
        text += f" with data 0x{value & mask:08X} under mask 0x{mask:08X}"
        if answer.data & mask != value & mask:
            return False, text
    if answer.status == packets.OK and "at_least" in expect:
        text += f" with data at least {expect['at_least']}"
        if answer.data < expect["at_least"]:
            return False, text
    if answer.status == packets.OK and "at_most" in expect:
        text += f" with data at most {expect['at_most']}"
        if answer.data > expect["at_most"]:
            return False, text
    if answer.status == packets.OK and "between" in expect:
        low, high = expect["between"]
        text += f" with data from {low} to {high}"
        if not low <= answer.data <= high:
            return False, text
    if answer.status == packets.OK and "field_between" in expect:
        shift, mask, low, high = expect["field_between"]
        text += f" with bits from {shift} (mask 0x{mask:X}) from {low} to {high}"
        if not low <= answer.data >> shift & mask <= high:
            return False, text
    if answer.status == packets.OK and "same_as" in expect:
        earlier = answers[expect["same_as"]]
        text += f" with the data of packet {expect['same_as']}"
        if earlier is None or answer.data != earlier.data:
            return False, text
    if answer.status == packets.OK and "not_below" in expect:
        earlier = answers[expect["not_below"]]
        floor = earlier.data if earlier is not None else 1 << 32
        text += f" with data at least that of packet {expect['not_below']} ({floor})"
        if answer.data < floor:
            return False, text
    if answer.status == packets.OK and "words" in expect:
        words = list(expect["words"])
        if corrupt and words:
            words[0] ^= 1
        text += f" with {len(words)} given words"
        if answer.words != words:
            return False, text
    return True, text


def describe(answer):
    if answer is None:
        return "no answer"
    text = f"status {answer.status}"
    if answer.code == packets.ANSWER | packets.READ and answer.status == packets.OK:
        text += f", data 0x{answer.data:08X}"
    return text


def check_packets(plan, answers, log, results, corrupt):
    spoiled = False
    for index, packet in enumerate(plan):
        expect = packet.get("expect")
        if expect is None or packet["request"].code == packets.NOOP:
            continue
        domain = expect.get("read_after_release")
        if domain:
            releases = [t for t, name in log.releases if name == domain and t > packet["due"]]
            first_read = min((t for t, p, _ in log.reads if p == index), default=None)
            results.check(releases and first_read is not None and first_read >= releases[0], "register",
                          f"packet {index} ({packet['label']}): first byte read at {first_read} ps, before the "
                          f"{domain} reset ended ({releases[:1]})")
        inside = expect.get("taken_in_reset")
        if inside:
            domain, margin = inside
            taken = log.last_read(index)
            asserted = [t for t, name in log.asserts if name == domain and taken is not None and t <= taken]
            released = [t for t, name in log.releases if name == domain and asserted and asserted[-1] < t]
            results.check(bool(released) and taken + margin <= released[0], "register",
                          f"packet {index} ({packet['label']}): last byte read at {taken} ps, not inside a {domain} "
                          f"reset at least {margin} ps before its end (asserted {asserted[-1:]}, released "
                          f"{released[:1]})")
        placed = expect.get("taken_after_release")
        if placed:
            domain, within = placed
            taken = log.last_read(index)
            releases = [t for t, name in log.releases if name == domain and taken is not None and t <= taken]
            results.check(bool(releases) and taken - releases[-1] <= within, "register",
                          f"packet {index} ({packet['label']}): last byte read at {taken} ps, not within "
                          f"{within} ps after the end of a {domain} reset ({releases[-1:]})")
        spoil = corrupt == "register" and not spoiled and "data" in expect
        spoiled |= spoil
        ok, text = matches(expect, answers[index], answers, spoil)
        results.check(ok, "register", f"packet {index} ({packet['label']}): {describe(answers[index])}, "
                                      f"expected {text}")
    if corrupt == "register" and not spoiled:
        raise CheckError("no register expectation with data to corrupt")


def check_sweep(check, plan, answers, log, results, corrupt):
    """A sweep of accesses across the end of a reset, one reset per step.

    Each step is placed by its last request byte against the release of the
    reset of that step. In that order the steps must be refused (status 1)
    and then carried out (status 0), and the two steps either side of the
    change must lie within one bridge clock, so that an access came in the
    first bridge cycle after the reset ended.
    """
    assertion = check.get("edge") == "assert"
    edges = log.asserts if assertion else log.releases
    steps = []
    for p, crossing in zip(check["packets"], check["resets"]):
        start = FIRST_CROSSING_PS + crossing * CROSSING_PS
        times = [t for t, domain in edges if domain == check["domain"] and t > start]
        taken = log.last_read(p)
        answer = answers[p]
        offset = None if taken is None or not times else (taken - times[0]) / 1000
        steps.append((offset, answer.status if answer is not None else None))
    label = check["label"]
    edge = "assertion" if assertion else "release"
    if not results.check(all(o is not None for o, _ in steps), "sweep", f"{label}: a step has no reset {edge} or "
                                                                        f"was never read"):
        return
    steps.sort()
    statuses = [s for _, s in steps]
    print(f"host_check: {label}: last request byte after the reset {edge} (ns) and status: "
          + " ".join(f"{o:.1f}:{s}" for o, s in steps))
    before, after = packets.TARGET_RESET, packets.OK
    if assertion:
        # carried out while the reset is still ahead, refused once it has come
        before, after = after, before
    if corrupt == "sweep":
        before, after = after, before
    if not check.get("switch", True):
        # the bridge reads no packet while it is in reset itself, so none is refused
        results.check(all(s in (before, after) for s in statuses), "sweep",
                      f"{label}: statuses {statuses}, expected {before} or {after}")
        return
    switch = next((i for i, s in enumerate(statuses) if s != before), len(statuses))
    ok = 0 < switch < len(statuses) and all(s == after for s in statuses[switch:])
    if results.check(ok, "sweep", f"{label}: statuses in {edge} order {statuses}, expected a run of {before} "
                                  f"and then a run of {after}") and not assertion:
        gap = steps[switch][0] - steps[switch - 1][0]
        results.check(gap <= HOST_PERIOD_NS, "sweep", f"{label}: the last refused and the first carried-out "
                                                      f"step lie {gap:.1f} ns apart, more than a bridge clock")
        print(f"host_check: {label}: refused up to {steps[switch - 1][0]:.1f} ns, carried out from "
              f"{steps[switch][0]:.1f} ns")
    elif ok:
        print(f"host_check: {label}: carried out up to {steps[switch - 1][0]:.1f} ns, refused from "
              f"{steps[switch][0]:.1f} ns")


def crossing_bx(case, n):
    again = case.get("bc0_again", -1)
    return n - again if 0 <= again <= n else (n - case["bc0_crossing"]) & 0xFFFF


def bx_crossing(case, bx, near):
    """The crossing nearest to near whose crossing number is bx."""
    again = case.get("bc0_again", -1)
    candidates = [case["bc0_crossing"] + bx]
    if again >= 0:
        candidates = [n for n in candidates if n < again] + [again + bx]
    return min(candidates, key=lambda n: abs(n - near))


def spy_status(answers, packet):
    answer = answers[packet]
    if answer is None or answer.status != packets.OK:
        raise CheckError(f"SPY_STATUS read, packet {packet}, has no data")
    return {"frozen": answer.data & 1, "cause": answer.data >> 1 & 7, "newest": answer.data >> 4 & 0x7F,
            "bx": answer.data >> 16 & 0xFFFF}


def words_read(answers, plan, pids, label, kind, results):
    """{address: word} of the block reads."""
    words = {}
    for p in pids:
        answer = answers[p]
        if not results.check(answer is not None and answer.status == packets.OK, kind,
                             f"{label}: block read packet {p} failed ({describe(answer)})"):
            continue
        start = plan[p]["request"].address
        for k, word in enumerate(answer.words):
            words[start + k] = word
    return words


def check_freeze(check, status, case, results):
    label = check["label"]
    results.check(status["frozen"] == 1, check["kind"], f"{label}: SPY_STATUS says not frozen")
    results.check(status["cause"] == check["cause"], check["kind"],
                  f"{label}: freeze cause {status['cause']}, expected {check['cause']}")
    first, last = check["newest"]
    newest = bx_crossing(case, status["bx"], first)
    results.check(first <= newest <= last, check["kind"],
                  f"{label}: newest crossing {newest} (bx {status['bx']}), expected {first} to {last}")
    return newest


def spy_crossing(newest, status, index):
    return newest - (status["newest"] - index) % 128


def check_input_spy(check, plan, answers, case, frames, results, corrupt):
    """Modules read back whole (words 0 to 11) against the frames of their crossings, and any empty word 0."""
    status = spy_status(answers, check["status"])
    newest = check_freeze(check, status, case, results)
    label = check["label"]
    if not results.check(newest < len(frames), "input_spy", f"{label}: newest crossing {newest} lies beyond the case"):
        return
    words = words_read(answers, plan, check["reads"], label, "input_spy", results)
    invalid = check.get("invalid", [])
    compared = mismatches = 0
    spoil = corrupt == "input_spy"
    seen = []
    for index in range(128):
        n = spy_crossing(newest, status, index)
        for m in range(8):
            base = toplevel.input_spy_address(index, m, 0)
            if not all(base + w in words for w in range(12)):
                continue
            valid = not any(module == m and first <= n <= last for module, first, last in invalid)
            expected = toplevel.input_spy_words(frames[n, m], valid) + [0] * 4
            got = [words.get(base + w) for w in range(16)]
            if spoil:
                expected[0] ^= 1
                spoil = False
            if not valid:
                # only the valid bit and the empty words of an invalid module are specified
                expected = [None] * 11 + [expected[11] & 1 << 31] + [0] * 4
                got[11] &= 1 << 31
            bad = [w for w in range(16) if expected[w] is not None and got[w] is not None and got[w] != expected[w]]
            compared += 1
            seen.append(f"{n}/{m}{'' if valid else ' invalid'}")
            if bad:
                mismatches += 1
                results.check(False, "input_spy", f"{label}: index {index} (crossing {n}) module {m} differs in "
                                                  f"words {bad}")
    results.check(compared == check.get("modules", compared), "input_spy",
                  f"{label}: {compared} modules read back whole, expected {check.get('modules')}")
    results.check(mismatches == 0, "input_spy", f"{label}: {mismatches} of {compared} module frames differ")
    if mismatches == 0:
        print(f"host_check: {label}: newest crossing {newest} at index {status['newest']}, cause {status['cause']}, "
              f"crossing/module matched: {' '.join(seen)}")


def check_output_spy(check, plan, answers, log, case, expected, results, corrupt):
    """Entries read back whole (halves 0 to 33) against the model's words of the crossing in their header.

    With exact, the entry at each offset from the newest index must hold the
    crossing at the given distance from the newest crossing. With either, each
    entry must hold the frame last written there before the freeze or the one
    128 crossings older, and the entries read must run from older frames to
    newer ones, with both present, so that they span the re-arm.
    """
    status = spy_status(answers, check["status"])
    newest = check_freeze(check, status, case, results)
    label = check["label"]
    words = words_read(answers, plan, check["reads"], label, "output_spy", results)
    exact = {offset % 128: distance for offset, distance in check.get("exact", [])}
    either = check.get("either", False)
    crossings = {}
    newer = {}
    compared = mismatches = 0
    spoil = corrupt == "output_spy"
    for index in range(128):
        base = toplevel.output_spy_address(index, 0)
        if not all(base + j in words for j in range(34)):
            continue
        empty = [words[base + j] for j in range(34, 64) if base + j in words]
        results.check(not any(empty), "output_spy", f"{label}: index {index} has data in halves 34 to 63")
        frame = toplevel.words_from_output_spy([words[base + j] for j in range(34)])
        n = bx_crossing(case, frame[0] >> 48, newest)
        crossings[index] = n

        # the crossing last written at this index before the freeze
        offset = -((status["newest"] - index) % 128)
        last = newest + offset if offset <= -10 else newest + offset - 128
        if offset % 128 in exact:
            wanted = newest + exact[offset % 128]
            if not results.check(n == wanted, "output_spy", f"{label}: index {index} (newest {offset:+d}) holds "
                                                           f"crossing {n}, expected crossing {wanted}"):
                continue
        if either:
            if not results.check(n in (last, last - 128), "output_spy",
                                 f"{label}: index {index} holds crossing {n}, expected {last} or {last - 128}"):
                continue
            newer[offset] = n == last
        lines = expected.get(n)
        if not results.check(lines is not None, "output_spy", f"{label}: index {index} holds crossing {n}, which "
                                                             f"has no model words"):
            continue
        compared += 1
        same_mask = [line for _, line in lines if line[0] >> 33 & 0xFF == frame[0] >> 33 & 0xFF]
        reference = list(same_mask[0] if same_mask else lines[0][1])
        if spoil:
            reference[1] ^= 1 << 63
            spoil = False
        if frame != reference:
            mismatches += 1
            results.check(False, "output_spy", f"{label}: index {index} (crossing {n}) differs from the model in "
                                               f"words {[j for j in range(17) if frame[j] != reference[j]]}")

    if either:
        order = [newer[offset] for offset in sorted(newer)]
        results.check(len(order) == len(crossings) and True in order and False in order and order == sorted(order),
                      "output_spy", f"{label}: entries from newest {sorted(newer)} hold new frames {order}, expected "
                                    f"older frames and then newer ones")
    elif not exact:
        # entries a fixed distance apart in the spy hold crossings the same distance apart
        apart = [(a, b) for a in crossings for b in crossings
                 if a != b and crossings[b] - crossings[a] != (b - a) % 128 and (b - a) % 128 < 64]
        results.check(not apart, "output_spy", f"{label}: entries and crossings {crossings} do not advance together")
    results.check(compared == check.get("entries", compared) and compared > 0, "output_spy",
                  f"{label}: {compared} entries compared, expected {check.get('entries')}")
    results.check(mismatches == 0, "output_spy", f"{label}: {mismatches} of {compared} frames differ")
    if mismatches == 0:
        print(f"host_check: {label}: newest crossing {newest}, entries {sorted(crossings)} hold crossings "
              f"{[crossings[i] for i in sorted(crossings)]}, each equal to the model's words")
    if either and "arm" in check:
        taken = log.last_read(check["arm"])
        if taken is not None:
            crossing, phase = divmod(taken - FIRST_CROSSING_PS, CROSSING_PS)
            first_new = min((newest + offset for offset, new in newer.items() if new), default=None)
            print(f"host_check: {label}: re-arm's last byte {phase / 1000:.1f} ns into crossing {crossing}, first "
                  f"new frame crossing {first_new}")


def read_deferred(path):
    lines = {}
    with open(path) as deferred:
        for number, line in enumerate(deferred, 1):
            tokens = line.split()
            if not tokens:
                continue
            if len(tokens) != 19:
                raise CheckError(f"{path} line {number} has {len(tokens)} fields, not 19")
            lines.setdefault(int(tokens[0]), {})[tokens[1]] = [int(word, 16) for word in tokens[2:]]
    return lines


def check_deferred(check, frames, deferred, results, corrupt):
    """Each crossing matches one of its lines, and the labels come in the given order, each in one run."""
    order = check["order"]
    labels = []
    spoil = corrupt == "deferred"
    for n in range(check["from"], check["to"] + 1):
        frame = frames.get(n)
        if frame is None:
            results.check(False, "deferred", f"{check['label']}: crossing {n} never arrived")
            labels.append(None)
            continue
        found = None
        for label in order:
            reference = deferred.get(n, {}).get(label)
            if reference is None:
                continue
            if spoil and label == order[-1]:
                reference = list(reference)
                reference[0] ^= 1
            if frame == reference:
                found = label
                break
        if spoil and found == order[-1]:
            spoil = False
        labels.append(found)
        results.check(found is not None, "deferred", f"{check['label']}: crossing {n} matches none of its lines "
                                                     f"{sorted(deferred.get(n, {}))}")
    runs = []
    for label in labels:
        if not runs or runs[-1] != label:
            runs.append(label)
    ok = runs == order
    results.check(ok, "deferred", f"{check['label']}: labels run {runs}, expected {order}")
    if ok:
        first = check["from"] + labels.index(order[-1])
        print(f"host_check: {check['label']}: crossing {first} is the first with line {order[-1]}, "
              f"checked word for word")


def check_playback(check, plan, answers, log, case, frames, stream_frames, expected, results, corrupt, calibration,
                   geometry):
    status = spy_status(answers, check["status"])
    newest = bx_crossing(case, status["bx"], check["from"])

    # the captured crossings, all modules valid, with the loaded entries over them
    blocks = [toplevel.input_spy_block(stream_frames[spy_crossing(newest, status, index)], [True] * 8)
              for index in range(128)]
    for p in check["loads"]:
        answer = answers[p]
        request = plan[p]["request"]
        results.check(answer is not None and answer.status == packets.OK, "playback",
                      f"{check['label']}: spy load packet {p} was not carried out")
        for k, word in enumerate(request.words):
            offset = request.address + k - toplevel.INPUT_SPY_BASE
            blocks[offset // 128][offset % 128] = word
    played = toplevel.playback_words(blocks, status["newest"], 0, calibration, geometry, case["t_seed"])
    if corrupt == "playback":
        played[0][0] ^= 1 << 33

    def played_words(k, n):
        return [played[k][0] & (1 << 48) - 1 | crossing_bx(case, n) << 48] + played[k][1:]

    def normal(n):
        return [words for _, words in expected.get(n, [])]

    first, last = check["from"], check["to"]
    start = None
    for n0 in range(first, last - 127 + 1):
        if all(frames.get(n0 + k) == played_words(k, n0 + k) for k in range(128)):
            start = n0
            break
    if not results.check(start is not None, "playback", f"{check['label']}: no run of 128 crossings in {first} to "
                                                        f"{last} equals the playback of the loaded spy"):
        for k in range(3):
            n = first + k
            print(f"  crossing {n} received {frames.get(n, [0])[0]:016x}, playback entry 0 "
                  f"{played_words(0, n)[0]:016x}")
        return
    # The playback starts at the crossing after the write arrives, and the core
    # reads crossing n in its crossing n + 3.
    written = log.last_read(check["start"])
    arrival = (written - FIRST_CROSSING_PS) // CROSSING_PS
    results.check(arrival - 3 <= start <= arrival, "playback", f"{check['label']}: the playback write arrived in "
                                                               f"crossing {arrival}, and the first played crossing "
                                                               f"is {start}")
    outside = [n for n in range(first, last + 1) if not start <= n < start + 128]
    bad = [n for n in outside if frames.get(n) not in normal(n)]
    results.check(not bad, "playback", f"{check['label']}: crossings {bad[:5]} around the playback differ from "
                                       f"the traffic's words")
    print(f"host_check: {check['label']}: crossings {start} to {start + 127} carry the playback from index "
          f"{(status['newest'] + 1) % 128} (write arrived in crossing {arrival}), {len(outside) - len(bad)} "
          f"crossings around it match the traffic")


def check_powerup(check, plan, answers, results, corrupt):
    """Each group of power-up reads answered in full with the values after configuration."""
    spoil = corrupt == "powerup"
    for group in check["groups"]:
        members = group["packets"]
        matched = 0
        for p in members:
            expect = plan[p]["expect"]
            spoiled = spoil and "data" in expect and expect.get("mask", 1) & 1
            ok, _ = matches(expect, answers[p], answers, spoiled)
            spoil &= not spoiled
            matched += ok
        results.check(matched == len(members) > 0, "powerup", f"{check['label']} {group['name']}: "
                                                             f"{len(members) - matched} of {len(members)} answers "
                                                             f"differ from the values after configuration")
        print(f"host_check: {check['label']} {group['name']}: {matched} of {len(members)} as after configuration")


def load_plan(host):
    plan = []
    for index, entry in enumerate(host["packets"]):
        data = bytes.fromhex(entry["bytes"])
        request, length = packets.decode_packet(data)
        if length != len(data):
            raise CheckError(f"packet {index} has {len(data) - length} bytes after its end")
        due = FIRST_CROSSING_PS + entry["crossing"] * CROSSING_PS + entry.get("offset_ps", 0)
        plan.append({"request": request, "label": entry.get("label", f"packet {index}"),
                     "expect": entry.get("expect"), "due": due})
    return plan


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case_dir")
    parser.add_argument("run_dir")
    parser.add_argument("--corrupt", choices=CORRUPT_KINDS, help="spoil the first expectation of this kind")
    arguments = parser.parse_args()
    results = Results()
    try:
        with open(os.path.join(arguments.case_dir, "host.json")) as handle:
            host = json.load(handle)
        with open(os.path.join(arguments.case_dir, "case.json")) as handle:
            case = json.load(handle)
        plan = load_plan(host)
        log = BridgeLog(os.path.join(arguments.run_dir, "answers.txt"))
        for index, address in log.patches.items():
            plan[index]["request"].address = address
        frames = read_frames(os.path.join(arguments.run_dir, "frames.txt"))
        expected = read_expected(os.path.join(arguments.case_dir, "expected.txt"))
        answers = decode_answers(plan, log.writes, results)
        check_packets(plan, answers, log, results, arguments.corrupt)

        checks = host.get("checks", [])
        kinds = {check["kind"] for check in checks}
        if arguments.corrupt and arguments.corrupt != "register" and arguments.corrupt not in kinds:
            raise CheckError(f"the case has no {arguments.corrupt} check to corrupt")
        stream_frames = None
        if kinds & {"input_spy", "playback"}:
            stream_frames = read_stream_frames(os.path.join(arguments.case_dir, "stream.txt"), case["crossings"])
        deferred = None
        if "deferred" in kinds:
            deferred = read_deferred(os.path.join(arguments.case_dir, "deferred.txt"))
        calibration = read_table_hex(os.path.join(arguments.case_dir, "calib.hex"))
        geometry = read_table_hex(os.path.join(arguments.case_dir, "geometry.hex"))
        for check in checks:
            kind = check["kind"]
            if kind == "sweep":
                check_sweep(check, plan, answers, log, results, arguments.corrupt)
            elif kind == "input_spy":
                check_input_spy(check, plan, answers, case, stream_frames, results, arguments.corrupt)
            elif kind == "output_spy":
                check_output_spy(check, plan, answers, log, case, expected, results, arguments.corrupt)
            elif kind == "deferred":
                check_deferred(check, frames, deferred, results, arguments.corrupt)
            elif kind == "playback":
                check_playback(check, plan, answers, log, case, frames, stream_frames, expected, results,
                               arguments.corrupt, calibration, geometry)
            elif kind == "powerup":
                check_powerup(check, plan, answers, results, arguments.corrupt)
            else:
                raise CheckError(f"unknown check kind {kind!r}")
    except (CheckError, OSError, ValueError, KeyError, packets.PacketError) as error:
        print(f"host_check: {type(error).__name__}: {error}")
        print(f"{results.passed} passed, {results.failed + 1} failed")
        return 1
    answered = sum(answer is not None for answer in answers)
    print(f"host_check: {len(plan)} packets, {answered} answers, {len(log.reads)} host bytes read, "
          f"{len(checks)} further checks")
    print(f"{results.passed} passed, {results.failed} failed")
    return 0 if results.failed == 0 and results.passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())

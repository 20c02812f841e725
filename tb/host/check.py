#!/usr/bin/env python3
"""Check a bridge testbench log against its case: every answer, every carried-out access, the pins."""
import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from bench import ID_VALUE, TARGETS, initial_value, register_kinds  # noqa: E402
from fjord_host import Client, StatusError, packets, regmap  # noqa: E402

HOST = 5
ERROR_STATUSES = (packets.UNKNOWN_CODE, packets.PACKET_TIMEOUT)


class Log:
    def __init__(self, path):
        self.delivered = {}
        self.answers = []
        self.events = []
        self.host_resets = []
        self.stretches = []
        self.errors = []
        self.late = []
        self.done = None
        self.start = None
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            parts = line.split()
            if not parts:
                continue
            kind = parts[0]
            if kind == "start":
                self.start = line
                continue
            if kind == "done":
                self.done = {parts[k]: int(parts[k + 1]) for k in range(2, len(parts) - 1, 2)}
                continue
            time = int(parts[1])
            if kind == "delivered":
                self.delivered[int(parts[2])] = time
            elif kind == "answer":
                self.answers.append((time, int(parts[2], 16)))
            elif kind in ("carry", "local"):
                if kind == "carry":
                    domain, rest = int(parts[2]), parts[3:]
                else:
                    domain, rest = HOST, parts[2:]
                address, write, data, status, read_data = rest
                self.events.append({"time": time, "domain": domain, "address": int(address, 16),
                                    "write": int(write), "data": int(data, 16), "status": int(status),
                                    "read_data": int(read_data, 16), "line": number})
            elif kind == "reset" and int(parts[2]) == HOST and parts[3] == "1":
                self.host_resets.append(time)
            elif kind == "stretch":
                self.stretches.append((time, int(parts[2]), int(parts[3])))
            elif kind == "error":
                self.errors.append(line)
            elif kind in ("late", "undelivered"):
                self.late.append(line)
            elif kind not in ("request", "acknowledge", "reset", "cause", "clock", "mark"):
                raise SystemExit(f"check: cannot read log line {number}: {line}")
        self.events.sort(key=lambda event: (event["time"], event["line"]))


class Checker:
    def __init__(self, case, log, corrupt=False):
        self.case = case
        self.log = log
        self.corrupt = corrupt
        self.registers = regmap.load()
        self.kinds = register_kinds(self.registers)
        self.failures = []
        self.words = {}
        self.spy = {}
        self.scratch = 0
        self.bridge_errors = 0
        self.reset_index = 0
        self.event_index = 0
        self.outcomes = {}
        self.status_by_index = {}
        self.data_by_index = {}
        self.outcomes_by_index = {}

    def fail(self, expect, text):
        where = f"packet {expect['index']} ({expect['note'] or 'code ' + str(expect['code'])})" if expect else "run"
        self.failures.append(f"{self.case['name']}: {where}: {text}")

    # ---- reference model of the testbench's registers
    def host_reset_before(self, time):
        while self.reset_index < len(self.log.host_resets) and self.log.host_resets[self.reset_index] < time:
            self.scratch = 0
            self.bridge_errors = 0
            self.reset_index += 1

    def local_value(self, expect, address):
        if address < 0x0100:
            names = {0: ID_VALUE, 1: 0, 2: self.scratch, 5: 0, 6: self.bridge_errors}
            if address in names:
                return names[address]
            return expect["read_data"]
        if address >> 8 == 0x06:
            return self.spy.get(address, initial_value(address))
        window = self.registers.window(address)
        if window is not None and window.stored(address):
            return self.spy.get(address, 0)
        return 0

    def target_value(self, address):
        if self.kinds.get(address) == 2:
            return 0
        return self.words.get(address, initial_value(address))

    def apply(self, event):
        if not event["write"] or event["status"] != 0:
            return
        address = event["address"]
        if event["domain"] != HOST:
            self.words[address] = event["data"]
        elif address == 0x0002:
            self.scratch = event["data"]
        elif address == 0x0006:
            self.bridge_errors = 0
        elif address >> 8 == 0x06 or self.registers.window(address) is not None \
                and self.registers.window(address).stored(address):
            self.spy[address] = event["data"]

    # ---- answers
    def take_answer(self, expect, offset):
        answers = self.log.answers
        if offset + 2 > len(answers):
            self.fail(expect, f"no answer (answer bytes end at {len(answers)})")
            return None, offset
        code, status = answers[offset][1], answers[offset + 1][1]
        try:
            length = packets.answer_length(code, status, expect["count"])
        except packets.PacketError as error:
            self.fail(expect, f"answer bytes {code:02x} {status:02x}: {error}")
            return None, len(answers)
        body = bytes(value for _, value in answers[offset:offset + length])
        if len(body) < length:
            self.fail(expect, f"answer cut short after {len(body)} of {length} bytes")
            return None, len(answers)
        try:
            answer, _ = packets.decode_answer(body, 0, expect["count"])
        except packets.PacketError as error:
            self.fail(expect, f"answer bytes {body[:8].hex(' ')}: {error}")
            return None, len(answers)
        answer.first_time = answers[offset][0]
        answer.last_time = answers[offset + length - 1][0]
        return answer, offset + length

    def next_event(self):
        if self.event_index < len(self.log.events):
            return self.log.events[self.event_index]
        return None

    def take_events(self, expect, answer, window):
        """Events the packet caused, checked against its answer."""
        status = answer.status if answer is not None else None
        route = expect["route"]
        taken = []

        def matches(event, domain, address, write, data=None):
            return (event is not None and event["domain"] == domain and event["address"] == address
                    and event["write"] == write and (data is None or event["data"] == data)
                    and window[0] < event["time"] <= window[1])

        # accesses that came before the packet belong to none
        while self.next_event() is not None and self.next_event()["time"] <= window[0]:
            event = self.next_event()
            self.fail(expect, f"access with no packet open at {event['time']} ps: domain {event['domain']}, "
                              f"0x{event['address']:04X}, write {event['write']}, data {event['data']:08x}")
            self.event_index += 1
        write = int(expect["code"] in (packets.WRITE, packets.BLOCK_WRITE))
        if route.startswith("target:") or route == "local":
            domain = HOST if route == "local" else int(route.split(":")[1])
            event = self.next_event()
            data = expect["data"] if write else None
            if matches(event, domain, expect["address"], write, data):
                taken.append(event)
                self.event_index += 1
            wanted = 0 if status in (packets.TARGET_RESET, packets.TARGET_TIMEOUT) else 1
            if expect.get("optional_event") and status is None:
                wanted = len(taken)
            if len(taken) != wanted:
                self.fail(expect, f"answered status {status} but carried out {len(taken)} times "
                                  f"(expected {wanted})")
            for event in taken:
                if event["status"] != status and status is not None:
                    self.fail(expect, f"target answered status {event['status']}, the host got {status}")
        elif route == "block_prefix":
            for k, word in enumerate(expect["words"]):
                if not matches(self.next_event(), HOST, expect["address"] + k, 1, word):
                    break
                taken.append(self.next_event())
                self.event_index += 1
        elif route == "block" and status is not None and status in (packets.OK, packets.REFUSED):
            # a block write stops at the first word that fails and answers with its status
            for k in range(expect["count"]):
                event = self.next_event()
                data = expect["words"][k] if write else None
                if not matches(event, HOST, expect["address"] + k, write, data):
                    self.fail(expect, f"word {k} of the block was not accessed in order")
                    break
                taken.append(event)
                self.event_index += 1
                if event["status"] != packets.OK:
                    break
            failed = [event["status"] for event in taken if event["status"] != packets.OK]
            if failed and (failed[-1] != status or len(failed) > 1 or taken[-1]["status"] == packets.OK):
                self.fail(expect, f"block answered status {status} after word statuses {failed}")
            if status != packets.OK and not failed:
                self.fail(expect, f"block answered status {status} but no word failed")
        return taken

    def check_data(self, expect, answer, taken):
        if answer.status != packets.OK:
            return
        code, address = expect["code"], expect["address"]
        if code == packets.READ:
            if expect["route"].startswith("target:"):
                wanted = self.target_value(address)
            else:
                wanted = self.local_value(expect, address)
            if wanted is None:
                self.fail(expect, "no expected value for this register")
                return
            if self.corrupt:
                wanted ^= 1
                self.corrupt = False
            if answer.data != wanted:
                self.fail(expect, f"read 0x{address:04X} returned {answer.data:08x}, expected {wanted:08x}")
            if taken and taken[0]["read_data"] != answer.data:
                self.fail(expect, f"the block gave {taken[0]['read_data']:08x}, the host got {answer.data:08x}")
        elif code == packets.BLOCK_READ:
            wanted = [self.local_value(expect, address + k) for k in range(expect["count"])]
            if len(answer.words) != len(wanted):
                self.fail(expect, f"block read returned {len(answer.words)} words, expected {len(wanted)}")
            elif answer.words != wanted:
                first = next(k for k in range(len(wanted)) if answer.words[k] != wanted[k])
                self.fail(expect, f"block word {first} at 0x{address + first:04X} is "
                                  f"{answer.words[first]:08x}, expected {wanted[first]:08x}")

    def check_timing(self, expect, answer):
        start = self.log.delivered.get(expect["last"])
        if start is None:
            return
        elapsed = (answer.first_time - start) / 1000
        if elapsed < 0:
            self.fail(expect, "answered before its last byte arrived")
        if expect["min_ns"] is not None and elapsed < expect["min_ns"]:
            self.fail(expect, f"answered after {elapsed:.0f} ns, not before {expect['min_ns']:.0f} ns")
        if expect["max_ns"] is not None and elapsed > expect["max_ns"]:
            self.fail(expect, f"answered after {elapsed:.0f} ns, limit {expect['max_ns']:.0f} ns")

    def run(self):
        log, case = self.log, self.case
        for line in log.errors:
            self.fail(None, line)
        for line in log.late:
            self.fail(None, f"stimulus waited in vain: {line}")
        if log.done is None:
            self.fail(None, "the simulation did not finish (no done line)")
            return
        if log.done["sent"] != case["sent"]:
            self.fail(None, f"testbench sent {log.done['sent']} bytes, the case has {case['sent']}")
        if log.done["delivered"] != case["sent"]:
            self.fail(None, f"{log.done['delivered']} of {case['sent']} bytes were read by the image")
        offset = 0
        expects = case["expects"]
        for number, expect in enumerate(expects):
            first_time = log.delivered.get(expect["first"], 0)
            self.host_reset_before(first_time)
            answer = None
            if expect["answered"]:
                if expect.get("optional_answer"):
                    following = expects[number + 1]["first"] if number + 1 < len(expects) else None
                    limit = log.delivered.get(following, float("inf")) if following is not None else float("inf")
                    if offset < len(log.answers) and log.answers[offset][0] < limit:
                        answer, offset = self.take_answer(expect, offset)
                else:
                    answer, offset = self.take_answer(expect, offset)
                    if answer is None:
                        break
                    wanted_code = (expect["code"] if expect["route"] in ("none", "block_prefix")
                                   else packets.ANSWER | expect["code"])
                    if answer.code != wanted_code:
                        self.fail(expect, f"answer code 0x{answer.code:02X}, expected 0x{wanted_code:02X}")
            if answer is not None:
                self.status_by_index[expect["index"]] = answer.status
                self.data_by_index[expect["index"]] = answer.words if expect["code"] == packets.BLOCK_READ \
                    else answer.data
                self.outcomes_by_index[expect["index"]] = packets.answer_length(answer.code, answer.status,
                                                                                expect["count"])
                if answer.status not in expect["status"]:
                    self.fail(expect, f"status {answer.status} ({answer.name}), expected one of {expect['status']}")
                self.outcomes.setdefault(expect["note"], []).append(answer.status)
                self.check_timing(expect, answer)
                window = (first_time, answer.last_time)
            else:
                following = expects[number + 1]["last"] if number + 1 < len(expects) else None
                window = (first_time, log.delivered.get(following, float("inf")) if following is not None
                          else float("inf"))
            if expect["route"] != "none" and expect["code"] != packets.NOOP or expect["route"] == "block_prefix":
                taken = self.take_events(expect, answer, window)
                if answer is not None:
                    self.check_data(expect, answer, taken)
                for event in taken:
                    self.apply(event)
            if answer is not None and answer.status in ERROR_STATUSES:
                self.bridge_errors = min(self.bridge_errors + 1, 0xFFFFFFFF)
        if offset < len(log.answers):
            extra = " ".join(f"{value:02x}" for _, value in log.answers[offset:offset + 12])
            self.fail(None, f"{len(log.answers) - offset} answer bytes nobody asked for: {extra}")
        for event in log.events[self.event_index:]:
            self.fail(None, f"access with no packet open at {event['time']} ps: domain {event['domain']}, "
                            f"0x{event['address']:04X}, write {event['write']}, data {event['data']:08x}")
            break
        wanted = {int(d): n for d, n in case.get("stretches", {}).items()}
        seen = {}
        for _, domain, cycles in log.stretches:
            seen[domain] = seen.get(domain, 0) + 1
            if cycles != 16:
                self.fail(None, f"reset request of domain {TARGETS[domain]} lasted {cycles} reference cycles")
        if seen != wanted:
            self.fail(None, f"reset requests carried out per domain {seen}, expected {wanted}")


class Replay:
    """A byte stream over a finished run: writes must be the bytes the host sent, reads give the logged answers."""

    def __init__(self, sent, answers):
        self.sent = sent
        self.answers = answers
        self.sent_offset = 0
        self.answer_offset = 0

    def write(self, data):
        expected = self.sent[self.sent_offset:self.sent_offset + len(data)]
        if bytes(data) != expected:
            raise AssertionError(f"client sent {bytes(data).hex(' ')}, the run sent {expected.hex(' ')}")
        self.sent_offset += len(data)

    def read(self, count):
        data = self.answers[self.answer_offset:self.answer_offset + count]
        self.answer_offset += len(data)
        return data


def sent_bytes(folder):
    data = bytearray()
    for line in (Path(folder) / "stimulus.txt").read_text().splitlines():
        if line.startswith("send "):
            data += bytes.fromhex(line[5:])
    return bytes(data)


def replay_client(case, log, folder, checker):
    """Take the run's answers again through fjord_host.Client, as a test stand would."""
    stream = Replay(sent_bytes(folder), bytes(value for _, value in log.answers))
    client = Client(stream)
    for expect in case["expects"]:
        code, address = expect["code"], expect["address"]
        status = data = None
        length = expect["last"] - expect["first"] + 1
        outside = expect["code"] in (packets.BLOCK_READ, packets.BLOCK_WRITE) and not 1 <= expect["count"] <= 4096
        if expect["route"] in ("none", "block_prefix") or expect.get("optional_answer") or outside:
            # bytes that are no packet of the client's, and their answer if one came
            stream.sent_offset += length
            answered = checker.outcomes_by_index.get(expect["index"])
            if answered is not None:
                stream.answer_offset += answered
            continue
        try:
            if code == packets.NOOP:
                client.noop()
                continue
            if code == packets.READ:
                data = client.read(address)
            elif code == packets.WRITE:
                client.write(address, expect["data"])
            elif code == packets.BLOCK_READ:
                data = client.block_read(address, expect["count"])
            elif code == packets.BLOCK_WRITE:
                client.block_write(address, expect["words"])
            status = packets.OK
        except StatusError as error:
            status = error.status
        except (IOError, packets.PacketError, AssertionError) as error:
            checker.fail(expect, f"client: {error}")
            return
        if status != checker.status_by_index.get(expect["index"]):
            checker.fail(expect, f"client saw status {status}, the checker {checker.status_by_index.get(expect['index'])}")
        if data is not None and data != checker.data_by_index.get(expect["index"]):
            checker.fail(expect, "client read other data than the checker")
    if stream.answer_offset != len(stream.answers):
        checker.fail(None, f"client left {len(stream.answers) - stream.answer_offset} answer bytes")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", help="case folder with case.json")
    parser.add_argument("log")
    parser.add_argument("--corrupt", action="store_true", help="flip one expected read value")
    parser.add_argument("--outcomes", action="store_true", help="print the statuses of every note")
    args = parser.parse_args()
    case = json.loads((Path(args.case) / "case.json").read_text())
    checker = Checker(case, Log(args.log), args.corrupt)
    checker.run()
    if not checker.failures:
        replay_client(case, checker.log, args.case, checker)
    if args.outcomes:
        for note, statuses in sorted(checker.outcomes.items()):
            counts = {s: statuses.count(s) for s in sorted(set(statuses))}
            print(f"  {note}: {counts}")
    for failure in checker.failures[:40]:
        print("FAIL", failure)
    if checker.failures:
        print(f"{case['name']}: FAIL, {len(checker.failures)} failures")
        return 1
    answered = sum(1 for e in case["expects"] if e["answered"])
    print(f"{case['name']}: passed, {answered} answers and {len(checker.log.events)} accesses checked, "
          f"and every answer taken again through fjord_host.Client")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Checks a test case folder and writes the testbench configuration."""

import argparse
import json
import math
import os
import sys

DOMAINS = ["ref", "rx_left", "rx_right", "core", "tx", "host"]
CASE_FILES = ["case.json", "stream.txt", "expected.txt", "calib.hex", "geometry.hex"]
HOST_FILE = "host.json"

# The bridge runs on its own crystal: 40 ppm off and drifting by 1 ns, with
# the clock 3 ns late inside the image and 2 ns from its flops to the pins.
HOST_CLOCK = {"ppm": 40.0, "drift_ns": 1.0, "drift_period": 64, "drift_shape": "sine", "insertion_ns": 3.0,
              "output_ns": 2.0, "input_ns": 0.0}
HOST_STALL = {"rx_per_mille": 0, "rx_longest": 1, "tx_per_mille": 0, "tx_longest": 1, "seed": 1}
FIRST_CROSSING_PS = 112500
CROSSING_PS = 250000
BC0_COMMAND = 0x281
ORDERS = {"AB": 0, "BA": 1, "BAB": 2}
RX_SIDE_MODULES = {"rx_left": range(0, 4), "rx_right": range(4, 8)}

# A tx restart takes 35 reference clocks of gearing start-up after the request
# ends, then three word clocks of domain reset and up to four of strobe
# synchronizer.
TX_RESTART_NS = 35 * 25 + 3 * 10 + 4 * 10


class CaseError(Exception):
    pass


def integer(value, what, low=None, high=None):
    if isinstance(value, bool) or not isinstance(value, int):
        raise CaseError(f"{what} must be an integer, not {value!r}")
    if low is not None and value < low:
        raise CaseError(f"{what} is {value}, below {low}")
    if high is not None and value > high:
        raise CaseError(f"{what} is {value}, above {high}")
    return value


def number(value, what):
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise CaseError(f"{what} must be a number, not {value!r}")
    return float(value)


def ranges(case, key, crossings):
    value = case.get(key, [])
    if not isinstance(value, list):
        raise CaseError(f"{key} must be a list of [first, last] ranges")
    if len(value) == 2 and all(isinstance(v, int) for v in value):
        value = [value]
    result = []
    for item in value:
        if not isinstance(item, list) or len(item) != 2:
            raise CaseError(f"{key} entry {item!r} is not [first, last]")
        first = integer(item[0], f"{key} first", 0, crossings - 1)
        last = integer(item[1], f"{key} last", first, crossings - 1)
        result.append((first, last))
    return result


def reset_ranges(domain, crossing, phase, clocks):
    """Allowances for a reset given on the command line, from the latency budget."""
    length = math.ceil((phase + clocks) / 10)
    if domain == "core":
        # Crossing n is in the core until clock 133 after the start of core
        # crossing n + 3, which is clock 1 of core crossing n + 14, so a core
        # reset in crossing k can already lose crossing k - 14.
        return "not_delivered_allowed", (crossing - 14, crossing + length + 1)
    if domain == "tx":
        # The request cuts the frame that leaves in crossing k - 1 (input k - 21).
        # The timer loads at the first strobe after the restart, k + loaded, is
        # synced a crossing later and sends from the crossing after that.
        loaded = math.ceil((phase * 25 + 12.5 + clocks * 25 + TX_RESTART_NS) / 250)
        return "missing_allowed", (crossing - 21, crossing + loaded - 19)
    return None, None


def parse_reset_option(text):
    parts = text.split(":")
    if len(parts) < 2 or len(parts) > 4:
        raise CaseError(f"--reset {text}: use DOMAIN:CROSSING[:CLOCKS[:PHASE]]")
    try:
        numbers = [int(p) for p in parts[1:]]
    except ValueError as error:
        raise CaseError(f"--reset {text}: {error}") from None
    numbers += [4, 0][len(numbers) - 1:]
    return {"type": "reset", "domain": parts[0], "crossing": numbers[0], "clocks": numbers[1],
            "phase": numbers[2]}


def read_stream(path, crossings):
    commands = []
    with open(path) as stream:
        for line_number, line in enumerate(stream):
            tokens = line.split()
            if not tokens:
                continue
            if len(tokens) != 26:
                raise CaseError(f"stream.txt line {line_number + 1} has {len(tokens)} fields, not 26")
            if int(tokens[0]) != len(commands):
                raise CaseError(f"stream.txt line {line_number + 1} is crossing {tokens[0]}, "
                                f"expected {len(commands)}")
            if len(tokens[1]) != 3 or int(tokens[1], 16) > 0x3FF:
                raise CaseError(f"stream.txt crossing {tokens[0]} has command {tokens[1]}")
            for field in tokens[2:]:
                if len(field) != 30:
                    raise CaseError(f"stream.txt crossing {tokens[0]} has a field of {len(field)} digits")
                int(field, 16)
            commands.append(int(tokens[1], 16))
    if len(commands) != crossings:
        raise CaseError(f"stream.txt has {len(commands)} crossings, case.json says {crossings}")
    return commands


def read_expected(path, crossings):
    lines = {}
    order = []
    with open(path) as expected:
        for line_number, line in enumerate(expected):
            tokens = line.split()
            if not tokens:
                continue
            if len(tokens) != 19:
                raise CaseError(f"expected.txt line {line_number + 1} has {len(tokens)} fields, not 19")
            crossing = int(tokens[0])
            if crossing < 0 or crossing >= crossings:
                raise CaseError(f"expected.txt line {line_number + 1} names crossing {crossing}")
            if any(len(word) != 16 for word in tokens[2:]):
                raise CaseError(f"expected.txt line {line_number + 1} has a word that is not 16 digits")
            words = [int(word, 16) for word in tokens[2:]]
            if crossing not in lines:
                if order and crossing < order[-1]:
                    raise CaseError(f"expected.txt crossing {crossing} comes after {order[-1]}")
                order.append(crossing)
                lines[crossing] = []
            elif order[-1] != crossing:
                raise CaseError(f"expected.txt splits the lines of crossing {crossing}")
            lines[crossing].append((tokens[1], words))
    return lines


def check_expected(lines, case, windows):
    deferred = ranges(case, "deferred", case["crossings"])
    for crossing in range(case["check_from"], case.get("check_to", case["crossings"] - 1) + 1):
        if crossing not in lines and not any(first <= crossing <= last for first, last in deferred):
            raise CaseError(f"expected.txt has no line for crossing {crossing}")
    for crossing, alternatives in lines.items():
        masks = [(words[0] >> 33) & 0xFF for _, words in alternatives]
        if len(set(masks)) != len(masks):
            raise CaseError(f"expected.txt crossing {crossing} has two lines with one valid mask")
        uncertain = 0
        for module, first, last, _, _ in windows:
            if first <= crossing <= last:
                uncertain |= 1 << module
        for mask in masks[1:]:
            if (mask ^ masks[0]) & ~uncertain:
                raise CaseError(f"expected.txt crossing {crossing} has alternatives outside an uncertain window")
        if crossing >= case["bc0_crossing"]:
            bx = (crossing - case["bc0_crossing"]) & 0xFFFF
            if 0 <= case["bc0_again"] <= crossing:
                bx = crossing - case["bc0_again"]
            for label, words in alternatives:
                if words[0] >> 48 != bx:
                    raise CaseError(f"expected.txt crossing {crossing} line {label} has bx "
                                    f"{words[0] >> 48}, not {bx}")
    return sum(len(alternatives) for alternatives in lines.values())


def build(case_dir, reset_options):
    for name in CASE_FILES:
        if not os.path.isfile(os.path.join(case_dir, name)):
            raise CaseError(f"{case_dir} has no {name}")
    with open(os.path.join(case_dir, "case.json")) as handle:
        try:
            case = json.load(handle)
        except json.JSONDecodeError as error:
            raise CaseError(f"case.json: {error}") from None

    for key in ["name", "crossings", "bc0_crossing", "check_from", "lock_by", "latency_crossings", "modules"]:
        if key not in case:
            raise CaseError(f"case.json has no {key}")
    name = str(case["name"])
    if not name or any(c.isspace() for c in name):
        raise CaseError(f"case name {name!r} is empty or has spaces")
    crossings = integer(case["crossings"], "crossings", 1)
    bc0 = integer(case["bc0_crossing"], "bc0_crossing", 2, crossings - 1)
    check_from = integer(case["check_from"], "check_from", bc0, crossings - 1)
    # bc0_again is a later crossing zero, from which bx counts up from 0 again
    bc0_again = integer(case.get("bc0_again", -1), "bc0_again", -1, crossings - 1)
    if 0 <= bc0_again <= bc0 + 2:
        raise CaseError(f"bc0_again {bc0_again} does not come after bc0_crossing {bc0} and its command")
    case["bc0_again"] = bc0_again
    lock_by = integer(case["lock_by"], "lock_by", check_from, crossings - 1)
    latency = integer(case["latency_crossings"], "latency_crossings", 1)
    # check_to -1 leaves the output unchecked, for cases that look at registers only
    check_to = integer(case.get("check_to", crossings - 1), "check_to", -1, crossings - 1)
    if 0 <= check_to < lock_by:
        raise CaseError(f"check_to {check_to} comes before lock_by {lock_by}")
    case["check_to"] = check_to

    modules = case["modules"]
    if not isinstance(modules, list) or len(modules) != 8:
        raise CaseError("case.json must list 8 modules")
    module_lines = []
    for m, entry in enumerate(modules):
        phase = number(entry.get("phase_ns"), f"module {m} phase_ns")
        if phase < -100:
            raise CaseError(f"module {m} phase_ns {phase} starts before the simulation")
        skews = entry.get("skew_bits")
        if not isinstance(skews, list) or len(skews) != 3:
            raise CaseError(f"module {m} skew_bits must list 3 pairs")
        skews = [integer(s, f"module {m} skew_bits", 0) for s in skews]
        drift = number(entry.get("drift_ns", 0), f"module {m} drift_ns")
        period = integer(entry.get("drift_period", 0), f"module {m} drift_period", 0)
        shape = entry.get("drift_shape", "sine")
        if shape not in ("sine", "triangle"):
            raise CaseError(f"module {m} drift_shape {shape!r} is neither sine nor triangle")
        if drift < 0:
            raise CaseError(f"module {m} drift_ns is negative")
        module_lines.append(f"module {m} {round(phase * 1000)} {skews[0]} {skews[1]} {skews[2]} "
                            f"{round(drift * 1000)} {period} {0 if shape == 'sine' else 1}")

    allowed = {key: ranges(case, key, crossings) for key in ["not_delivered_allowed", "missing_allowed"]}

    windows = []
    for entry in case.get("uncertain", []):
        module = integer(entry.get("module"), "uncertain module", 0, 7)
        first = integer(entry.get("from"), "uncertain from", 0, crossings - 1)
        last = integer(entry.get("to"), "uncertain to", first)
        order = entry.get("order", "AB")
        if order not in ORDERS:
            raise CaseError(f"uncertain window order {order!r} is not one of {', '.join(ORDERS)}")
        invalid_by = -1
        if order == "BAB":
            invalid_by = integer(entry.get("invalid_by"), "uncertain invalid_by", first, last)
        elif "invalid_by" in entry:
            raise CaseError(f"uncertain window of module {module} has invalid_by but order {order}")
        windows.append((module, first, min(last, crossings - 1), ORDERS[order], invalid_by))

    events = list(case.get("events", []))
    for option in reset_options:
        event = parse_reset_option(option)
        if event["domain"] in ("rx_left", "rx_right"):
            raise CaseError("an rx reset needs the model's alternatives, so it must come from case.json")
        key, span = reset_ranges(event["domain"], event["crossing"], event["phase"], event["clocks"])
        if key:
            allowed[key].append((max(span[0], 0), min(span[1], crossings - 1)))
        events.append(event)

    # A fault before the lock bound could meet a module that is still training
    for event in events:
        where = event.get("crossing", event.get("from"))
        if (event.get("type") in ("reset", "crc_error", "link_down", "header") and isinstance(where, int)
                and where <= lock_by and check_to >= 0):
            raise CaseError(f"{event['type']} at crossing {where} does not come after lock_by {lock_by}")

    resets = []
    for event in events:
        kind = event.get("type")
        if kind != "reset":
            where = event.get("crossing", event.get("from"))
            print(f"case_config: event {kind} at crossing {where} is carried in stream.txt")
            continue
        if event.get("domain") not in DOMAINS:
            raise CaseError(f"reset domain {event.get('domain')!r} is not one of {', '.join(DOMAINS)}")
        crossing = integer(event.get("crossing"), "reset crossing", 0, crossings - 1)
        clocks = integer(event.get("clocks"), "reset clocks", 1)
        phase = integer(event.get("phase", 0), "reset phase", 0, 9)
        resets.append((crossing * 10 + phase, DOMAINS.index(event["domain"]), crossing, phase, clocks))

        # every module of the side needs its valid, invalid, valid window, where the output is checked
        for module in RX_SIDE_MODULES.get(event["domain"], []) if check_to >= 0 else []:
            if not any(m == module and order == ORDERS["BAB"] and first <= crossing <= last
                       for m, first, last, order, _ in windows):
                raise CaseError(f"{event['domain']} reset at crossing {crossing} has no BAB window "
                                f"for module {module}")
    resets.sort()
    for before, after in zip(resets, resets[1:]):
        if before[0] + before[4] >= after[0]:
            raise CaseError(f"reset at crossing {after[2]} starts before the one at crossing {before[2]} ends")

    commands = read_stream(os.path.join(case_dir, "stream.txt"), crossings)
    if commands[bc0 - 2] != BC0_COMMAND:
        raise CaseError(f"stream.txt crossing {bc0 - 2} carries command {commands[bc0 - 2]:03x}, "
                        f"not crossing zero ({BC0_COMMAND:03x})")
    if bc0_again >= 0 and commands[bc0_again - 2] != BC0_COMMAND:
        raise CaseError(f"stream.txt crossing {bc0_again - 2} carries command {commands[bc0_again - 2]:03x}, "
                        f"not the second crossing zero ({BC0_COMMAND:03x})")
    lines = read_expected(os.path.join(case_dir, "expected.txt"), crossings)
    expected_lines = check_expected(lines, case, windows)

    config = [f"name {name}", f"crossings {crossings}", f"bc0_crossing {bc0}", f"bc0_again {bc0_again}",
              f"check_from {check_from}", f"lock_by {lock_by}", f"latency_crossings {latency}"]
    config += module_lines
    config.append(f"resets {len(resets)}")
    config += [f"reset {domain} {crossing} {phase} {clocks}" for _, domain, crossing, phase, clocks in resets]
    for key in ["not_delivered_allowed", "missing_allowed"]:
        config.append(f"{key} {len(allowed[key])}")
        config += [f"range {first} {last}" for first, last in allowed[key]]
    config.append(f"uncertain {len(windows)}")
    config += [f"window {module} {first} {last} {order} {invalid_by}"
               for module, first, last, order, invalid_by in windows]
    config.append(f"check_to {check_to}")
    deferred = ranges(case, "deferred", crossings)
    config.append(f"deferred {len(deferred)}")
    config += [f"range {first} {last}" for first, last in deferred]
    stop = case.get("ref_stop")
    if stop is None:
        config.append("ref_stop -1 -1")
    else:
        if not isinstance(stop, list) or len(stop) != 2:
            raise CaseError("ref_stop must be [first, last] crossings")
        first = integer(stop[0], "ref_stop first", 1, crossings - 1)
        last = integer(stop[1], "ref_stop last", first, crossings - 1)
        if check_to >= 0:
            raise CaseError("a reference stop needs check_to -1, the output is not checked across it")
        config.append(f"ref_stop {first} {last + 1}")
    config += host_lines(case)
    config.append("end 0")
    return case, config, expected_lines


def host_lines(case):
    clock = dict(HOST_CLOCK, **case.get("host_clock", {}))
    stall = dict(HOST_STALL, **case.get("host_stall", {}))
    unknown = set(clock) - set(HOST_CLOCK) | set(stall) - set(HOST_STALL)
    if unknown:
        raise CaseError(f"host_clock or host_stall has unknown fields {sorted(unknown)}")
    if clock["drift_shape"] not in ("sine", "triangle"):
        raise CaseError(f"host_clock drift_shape {clock['drift_shape']!r} is neither sine nor triangle")
    for key in ("insertion_ns", "output_ns", "input_ns", "drift_ns"):
        if number(clock[key], f"host_clock {key}") < 0:
            raise CaseError(f"host_clock {key} is negative")
    ppm = number(clock["ppm"], "host_clock ppm")
    if abs(ppm) > 1000:
        raise CaseError(f"host_clock ppm {ppm} is not a crystal's offset")
    for key in ("rx_per_mille", "tx_per_mille"):
        integer(stall[key], f"host_stall {key}", 0, 1000)
    for key in ("rx_longest", "tx_longest"):
        integer(stall[key], f"host_stall {key}", 1)
    integer(stall["seed"], "host_stall seed", 1)
    return [f"host_clock {round(ppm * 1000)} {round(clock['drift_ns'] * 1000)} "
            f"{integer(clock['drift_period'], 'host_clock drift_period', 0)} "
            f"{0 if clock['drift_shape'] == 'sine' else 1} {round(clock['insertion_ns'] * 1000)} "
            f"{round(clock['output_ns'] * 1000)} {round(clock['input_ns'] * 1000)}",
            f"host_stall {stall['rx_per_mille']} {stall['rx_longest']} {stall['tx_per_mille']} "
            f"{stall['tx_longest']} {stall['seed']}"]


def host_packets(case_dir, crossings):
    """Packets of host.json as the testbench reads them, due times in ps."""
    with open(os.path.join(case_dir, HOST_FILE)) as handle:
        try:
            host = json.load(handle)
        except json.JSONDecodeError as error:
            raise CaseError(f"{HOST_FILE}: {error}") from None
    packets = host.get("packets")
    if not isinstance(packets, list) or not packets:
        raise CaseError(f"{HOST_FILE} has no packets")
    lines = [f"packets {len(packets)}"]
    last = 0
    for index, packet in enumerate(packets):
        crossing = integer(packet.get("crossing"), f"packet {index} crossing", 0, crossings - 1)
        offset = integer(packet.get("offset_ps", 0), f"packet {index} offset_ps")
        due = FIRST_CROSSING_PS + crossing * CROSSING_PS + offset
        if due < last:
            raise CaseError(f"packet {index} is due at {due} ps, before the packet ahead of it")
        last = due
        try:
            data = bytes.fromhex(packet.get("bytes", ""))
        except ValueError:
            raise CaseError(f"packet {index} bytes are not hex") from None
        if not data:
            raise CaseError(f"packet {index} has no bytes")
        steady = 1 if packet.get("steady", False) else 0
        patch = packet.get("address_from")
        if patch is None:
            fields = "-1 0 0 0 0 0"
        else:
            source = integer(patch.get("packet"), f"packet {index} address_from packet", 0, index - 1)
            if len(data) < 3 or data[0] == 0:
                raise CaseError(f"packet {index} has no address to take from packet {source}")
            mask = integer(patch.get("mask"), f"packet {index} address_from mask", 1, 0xFFFF)
            if mask & (mask + 1):
                raise CaseError(f"packet {index} address_from mask {mask:#x} is not a run of low ones")
            fields = " ".join(str(integer(patch.get(key, 0), f"packet {index} address_from {key}"))
                              for key in ("packet", "shift", "mask", "offset", "scale"))
            fields += f" {integer(patch.get('base'), f'packet {index} address_from base', 0, 0xFFFF):x}"
        lines.append(f"packet {index} {due} {steady} {len(data)} {fields} " + " ".join(f"{b:02x}" for b in data))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case_dir")
    parser.add_argument("output")
    parser.add_argument("--reset", action="append", default=[], metavar="DOMAIN:CROSSING[:CLOCKS[:PHASE]]")
    parser.add_argument("--host", metavar="FILE", help="write the host packets of host.json here")
    arguments = parser.parse_args()
    try:
        case, config, expected_lines = build(arguments.case_dir, arguments.reset)
        packets = host_packets(arguments.case_dir, case["crossings"]) if arguments.host else None
    except (CaseError, OSError, ValueError) as error:
        print(f"case_config: {error}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as output:
        output.write("\n".join(config) + "\n")
    if packets:
        with open(arguments.host, "w") as output:
            output.write("\n".join(packets) + "\n")
        print(f"case_config: {len(packets) - 1} host packets")
    print(f"case_config: {case['name']}, {case['crossings']} crossings, {expected_lines} expected lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())

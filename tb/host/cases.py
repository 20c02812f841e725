#!/usr/bin/env python3
"""Write the bridge testbench cases: stimulus.txt, case.json and the run settings of each."""
import argparse
import json
from pathlib import Path

from bench import HOST_PERIOD_NS, TARGETS, Case
from fjord_host import packets

# nominal clock periods of tb_host.sv in ns
PERIOD_NS = {"ref": 25.0, "rx_left": 8.3333, "rx_right": 8.3333, "core": 20.8333, "tx": 10.0}
CLOCK_STATUS_IDLE = 0x0007001F
LINK_SUMMARY = 0x3CA5
IN_RESET_BIT = {"ref": 8, "rx_left": 9, "rx_right": 10, "core": 11, "tx": 12}
QUICK_NS = 40 * HOST_PERIOD_NS
TIMEOUT_MIN_NS = 0.99 * 256 * HOST_PERIOD_NS
TIMEOUT_MAX_NS = 1.01 * 256 * HOST_PERIOD_NS + 30 * HOST_PERIOD_NS

# a register with storage in every target domain, for read-back after a race
SPARE = {"ref": 0x0104, "rx_left": 0x0201, "rx_right": 0x0311, "core": 0x0402, "tx": 0x0501}
OTHER = {"ref": 0x0105, "rx_left": 0x0212, "rx_right": 0x0302, "core": 0x1005, "tx": 0x0500}


def idle_ns(case):
    return case.idle_clocks * HOST_PERIOD_NS


def packet_timeout_window(case):
    return 0.99 * idle_ns(case), 1.01 * idle_ns(case) + 40 * HOST_PERIOD_NS


def every_register(case):
    """Read every register of the map, write every writable one and read it back, write the read-only ones."""
    case.mark("every register")
    for register in case.registers.registers:
        address = register.address
        if register.domain == "host" and address < 0x0100:
            continue
        case.read(address, note=f"read {register.label}")
        if register.access == "R":
            case.write(address, case.unique(), note=f"write read-only {register.label}")
        else:
            case.write(address, case.unique(), note=f"write {register.label}")
            case.read(address, note=f"read back {register.label}")


def host_registers(case):
    case.mark("host registers")
    case.read(0x0000, note="ID")
    case.read(0x0001, note="BUILD")
    case.read(0x0002, note="SCRATCH after reset")
    case.write(0x0002, 0xA5A5_0F0F, note="SCRATCH write")
    case.read(0x0002, note="SCRATCH read back")
    case.write(0x0002, 0xFFFF_FFFF, note="SCRATCH write")
    case.read(0x0002, note="SCRATCH read back")
    case.read(0x0003, note="CLOCK_STATUS", read_data=CLOCK_STATUS_IDLE)
    case.read(0x0004, note="LINK_SUMMARY", read_data=LINK_SUMMARY)
    case.read(0x0005, note="RESET_REQUEST reads zero")
    case.write(0x0005, 0, note="RESET_REQUEST of no domain")
    case.read(0x0006, note="BRIDGE_ERRORS")
    for pll, gearing, locked, valid in ((0x14, 0b010, 0x5A, 0xC3), (0x0A, 0b101, 0x01, 0x80), (0x1E, 0b111, 0xA5, 0x3C)):
        for name, value in (("pll", pll), ("gearing", gearing), ("locked", locked), ("valid", valid)):
            case.command(f"status {name} {value:x}")
        case.wait_ns(100)
        case.read(0x0003, note="CLOCK_STATUS with other inputs", read_data=pll | 1 | gearing << 16)
        case.read(0x0004, note="LINK_SUMMARY with other inputs", read_data=locked | valid << 8)
    for address in (0x0000, 0x0001, 0x0003, 0x0004):
        case.write(address, case.unique(), note="host read-only write")
    for address in (0x0007, 0x0080, 0x00FF):
        case.read(address, note="host page without register")
        case.write(address, 1, note="host page without register")


def bad_addresses(case):
    case.mark("bad addresses")
    for domain, page in (("ref", 0x0100), ("rx_left", 0x0200), ("rx_right", 0x0300), ("core", 0x0400),
                         ("tx", 0x0500), ("host", 0x0600)):
        for address in (page + 0x00FF, page + 0x0080):
            case.read(address, note="page without register")
            case.write(address, case.unique(), note="page without register")
    for address in (0x0700, 0x0FFF, 0x1400, 0x4000, 0x7FFF, 0xE000, 0xFFFF):
        case.read(address, note="undecoded address")
        case.write(address, case.unique(), note="undecoded address")


def windows(case):
    case.mark("windows")
    for address in (0x1000, 0x11FF, 0x1200, 0x13FF):
        case.write(address, case.unique(), note="table entry write")
        case.read(address, note="table entry read")
    for address in (0x8000, 0x800B, 0x800C, 0x800F, 0xBFFB, 0xBFFF, 0xC000, 0xC021, 0xC022, 0xDFFF):
        case.write(address, case.unique(), note="spy word write")
        case.read(address, note="spy word read")
    case.block_write(0x8000, [case.unique() for _ in range(16)], note="block write of one module")
    case.block_read(0x8000, 16, note="block read of one module")
    case.block_write(0x8010, [case.unique() for _ in range(4096)], note="block write of 4096 words")
    case.block_read(0x8010, 4096, note="block read of 4096 words", timeout_ns=600000)
    case.block_write(0xC000, [case.unique() for _ in range(130)], note="output spy block write")
    case.block_read(0xBFF0, 16, note="block read at the end of the input spy")
    case.block_read(0xC000, 130, note="output spy block read")
    case.block_read(0xDFFF, 1, note="last word of the output spy")
    case.block_write(0xBFFF, [1], note="last word of the input spy")
    for address, count in ((0xBFFF, 2), (0x7FFF, 2), (0xDFFF, 2), (0xDF00, 4096), (0x1000, 1), (0x0002, 1),
                           (0x0600, 2), (0xE000, 1)):
        case.block_read(address, count, note="block outside a spy window")
        case.block_write(address, [case.unique() for _ in range(count)], note="block outside a spy window")
    for code in (packets.BLOCK_READ, packets.BLOCK_WRITE):
        for count in (0, 4097):
            case.block_outside_limits(code, 0x8000, count, f"block of {count} words")
    case.block_read(0x8000, 16, note="input spy unchanged by refused blocks")


def refusals(case):
    case.mark("refused")
    for domain in TARGETS:
        case.set_refuse(domain, True)
        case.write(SPARE[domain], case.unique(), note="refused write")
        case.read(SPARE[domain], note="read after a refused write")
        case.set_refuse(domain, False)
    case.set_playback(True)
    case.block_write(0x8100, [case.unique() for _ in range(8)], note="input spy block write in playback")
    case.write(0x8101, case.unique(), note="input spy write in playback")
    case.block_write(0xC100, [case.unique() for _ in range(8)], note="output spy block write in playback")
    case.set_playback(False)
    case.block_read(0x8100, 8, note="input spy after refused writes")
    # playback starts in the middle of a block write, which stops at the first refused word
    words = [case.unique() for _ in range(64)]
    case.block_write(0x8200, words, status=[packets.REFUSED], note="block write meeting playback", wait=False)
    case.command(f"wait_delivered {case.sent - 4 * 54} 100000000")
    case.set_playback(True)
    case.wait_answers()
    case.set_playback(False)
    case.block_read(0x8200, 64, note="input spy after a block write met playback")
    case.block_read(0xC100, 8, note="output spy written in playback")


def unknown_codes(case, codes=(0x05, 0x7F, 0x80, 0x81, 0xFE, 0xFF)):
    case.mark("unknown codes")
    for code in codes:
        case.raw([code], packets.UNKNOWN_ANSWER, packets.UNKNOWN_CODE, f"unknown code 0x{code:02X}",
                 max_ns=QUICK_NS)
        # bytes within the idle time are dropped, however packet-like they look
        case.dropped(packets.read(0x0002), "dropped after an unknown code", gap_ns=0.3 * idle_ns(case))
        case.dropped(packets.write(0x0002, 0x0BAD0BAD), "dropped after an unknown code")
        case.wait_ns(0.4 * idle_ns(case))
        case.dropped([0x01], "dropped after an unknown code")
        case.wait_ns(1.2 * idle_ns(case))
        case.read(0x0002, note="read after the drop")
    case.read(0x0006, note="BRIDGE_ERRORS after unknown codes")


def packet_timeouts(case):
    case.mark("packet timeouts")
    low, high = packet_timeout_window(case)
    cuts = [packets.read(0x0002)[:1], packets.read(0x0002)[:2], packets.write(0x0002, 0x12345678)[:6],
            packets.block_read(0x8000, 4)[:4], packets.block_write(0x8000, [1, 2, 3])[:5],
            packets.block_write(0x8000, [1, 2, 3])[:11]]
    for cut in cuts:
        expect = case.raw(cut, packets.TIMEOUT_ANSWER, packets.PACKET_TIMEOUT, f"packet cut after {len(cut)} bytes",
                          min_ns=low, max_ns=high, timeout_ns=2 * idle_ns(case))
        if cut[0] == packets.BLOCK_WRITE and len(cut) >= 9:
            # the words that arrived in full may have been written, in order (see the verification plan)
            expect.route = "block_prefix"
            expect.address = 0x8000
            expect.words = [int.from_bytes(cut[5 + 4 * k:9 + 4 * k], "big") for k in range((len(cut) - 5) // 4)]
        case.read(0x0002, note="read after a packet timeout")
    # bytes 0.8 idle times apart still make one packet
    case.write(0x0002, 0x600D600D, gap_ns=0.8 * idle_ns(case), note="slow write", timeout_ns=12 * idle_ns(case))
    case.read(0x0002, note="read after the slow write")
    case.read(0x0006, note="BRIDGE_ERRORS after timeouts")
    case.write(0x0006, 0x1234, note="BRIDGE_ERRORS clear")
    case.read(0x0006, note="BRIDGE_ERRORS after clear")


def pipelined(case, count=60):
    """Packets sent back to back without waiting for the answers."""
    case.mark("pipelined")
    addresses = [0x0002, SPARE["core"], SPARE["rx_left"], SPARE["tx"], SPARE["ref"], SPARE["rx_right"], 0x8042,
                 0xC013, 0x1100]
    for k in range(count):
        address = case.rng.choice(addresses)
        choice = case.rng.random()
        if choice < 0.35:
            case.write(address, case.unique(), note="pipelined write", wait=False)
        elif choice < 0.7:
            case.read(address, note="pipelined read", wait=False)
        elif choice < 0.8:
            case.noop()
        elif choice < 0.9:
            case.block_read(0x8040, case.rng.randint(1, 40), note="pipelined block read", wait=False)
        else:
            case.block_write(0x8040, [case.unique() for _ in range(case.rng.randint(1, 40))],
                             note="pipelined block write", wait=False)
    case.wait_answers(400000)


def random_traffic(case, count):
    case.mark("random traffic")
    registers = [r for r in case.registers.registers if not (r.domain == "host" and r.address in (0x0005,))]
    for _ in range(count):
        choice = case.rng.random()
        register = case.rng.choice(registers)
        wait = case.rng.random() < 0.5
        if choice < 0.35:
            case.read(register.address, note="random read", wait=wait, read_data=expected_host(register.address))
        elif choice < 0.6:
            if register.address in (0x0006,):
                continue
            case.write(register.address, case.unique(), note="random write", wait=wait)
        elif choice < 0.7:
            case.noop()
        elif choice < 0.85:
            base = case.rng.choice([0x8000, 0xC000])
            count_words = case.rng.randint(1, 200)
            start = base + case.rng.randint(0, 0x1000 - count_words)
            case.block_write(start, [case.unique() for _ in range(count_words)], note="random block write",
                             wait=wait)
        else:
            base = case.rng.choice([0x8000, 0xC000])
            count_words = case.rng.randint(1, 200)
            start = base + case.rng.randint(0, 0x1000 - count_words)
            case.block_read(start, count_words, note="random block read", wait=wait)
    case.wait_answers(2000000)


def expected_host(address):
    return {0x0003: CLOCK_STATUS_IDLE, 0x0004: LINK_SUMMARY}.get(address)


def reset_requests(case):
    """RESET_REQUEST resets one domain for 16 reference cycles; accesses meanwhile answer status 1."""
    case.mark("reset requests")
    stretches = {}
    for index, domain in enumerate(TARGETS):
        # the request reaches the domain within a few reference cycles and lasts 400 ns
        case.write(0x0005, 1 << index, note=f"RESET_REQUEST {domain}")
        case.read(SPARE[domain], status=[packets.TARGET_RESET], note="access during a requested reset",
                  max_ns=QUICK_NS)
        case.wait_ns(1500)
        case.write(0x0005, 1 << index, note=f"RESET_REQUEST {domain}")
        case.read(0x0003, note="CLOCK_STATUS during a requested reset",
                  read_data=CLOCK_STATUS_IDLE | 1 << IN_RESET_BIT[domain])
        stretches[index] = stretches.get(index, 0) + 2
        case.wait_ns(1500)
        case.read(SPARE[domain], note="access after a requested reset")
        case.read(0x0003, note="CLOCK_STATUS after a requested reset", read_data=CLOCK_STATUS_IDLE)
    case.write(0x0005, 0b11110, note="RESET_REQUEST of four domains")
    for index in range(1, 5):
        stretches[index] += 1
    case.wait_ns(2000)
    case.stretches = stretches


# ---------------------------------------------------------------- resets and races
def held_in_reset(case, domain):
    case.mark(f"{domain}: access while in reset")
    value = case.unique()
    case.reset(domain, length_ns=3000)
    case.wait_ns(300)
    case.write(SPARE[domain], value, status=[packets.TARGET_RESET], note="write to a domain in reset",
               max_ns=QUICK_NS)
    case.read(SPARE[domain], status=[packets.TARGET_RESET], note="read of a domain in reset", max_ns=QUICK_NS)
    case.block_read(0x8000, 4, note="block read while a target is in reset")
    case.wait_ns(3300)
    case.read(SPARE[domain], note="read after the reset, write not carried out")


def reset_during(case, domain, trigger, steps, length_ns, statuses, label):
    """A reset placed at `trigger` plus a sweep of delays, on a write and on a read."""
    period = PERIOD_NS[domain]
    settle_ns = length_ns + 6 * period + 200
    for step in range(steps):
        delay = step * period / 4
        case.mark(f"{domain}: reset at {trigger} + {step}/4 clock, {label}")
        case.reset(domain, trigger, domain, delay_ns=delay, length_ns=length_ns)
        case.write(SPARE[domain], case.unique(), status=statuses, note=f"{label}: write, reset at {trigger}")
        case.wait_ns(settle_ns)
        case.read(SPARE[domain], note=f"{label}: read-back")
        case.reset(domain, trigger, domain, delay_ns=delay, length_ns=length_ns)
        case.read(OTHER[domain], status=statuses, note=f"{label}: read, reset at {trigger}")
        case.wait_ns(settle_ns)


def reset_after(case, domain):
    """A reset in the first cycles after a transfer, with the next access right behind it."""
    period = PERIOD_NS[domain]
    for step in range(8):
        case.mark(f"{domain}: reset after a transfer + {step}/4 clock")
        case.reset(domain, "answer", domain, delay_ns=step * period / 4, length_ns=120)
        case.write(SPARE[domain], case.unique(), note="write before a reset")
        case.write(SPARE[domain], case.unique(), status=[packets.OK, packets.TARGET_RESET],
                   note="write right after a reset that followed a transfer")
        case.wait_ns(500)
        case.read(SPARE[domain], note="read after a reset that followed a transfer")


def access_at_release(case, domain):
    """Accesses sent so that they meet the end of a reset, swept over fifteen host clocks."""
    for step in range(45):
        case.mark(f"{domain}: access at the end of a reset, step {step}")
        case.reset(domain, length_ns=300)
        case.wait_ns(150 + step * HOST_PERIOD_NS / 3)
        case.write(SPARE[domain], case.unique(), status=[packets.OK, packets.TARGET_RESET],
                   note="write as the reset ends")
        case.wait_ns(300)
        case.read(SPARE[domain], note="read after a write at the end of a reset")


def stopped_clock(case, domain):
    case.mark(f"{domain}: clock stopped, timeout")
    value = case.unique()
    case.clock(domain, False)
    case.wait_ns(200)
    case.write(SPARE[domain], value, status=[packets.TARGET_TIMEOUT], note="write to a stopped clock",
               min_ns=TIMEOUT_MIN_NS, max_ns=TIMEOUT_MAX_NS, timeout_ns=8000)
    case.read(SPARE[domain], status=[packets.TARGET_TIMEOUT], note="read of a stopped clock",
              min_ns=TIMEOUT_MIN_NS, max_ns=TIMEOUT_MAX_NS, timeout_ns=8000)
    case.read(0x0002, note="host register while a target clock is stopped")
    # the clock returns only inside a reset
    restart(case, domain)
    case.read(SPARE[domain], note="read after restart, timed-out write never carried out")

    case.mark(f"{domain}: clock stops with the acknowledge high")
    case.clock(domain, False, "acknowledge", 0.2)
    case.write(SPARE[domain], case.unique(), note="write whose acknowledge is left high")
    case.read(SPARE[domain], status=[packets.TARGET_TIMEOUT], note="access waiting for the drop times out",
              min_ns=TIMEOUT_MIN_NS, max_ns=TIMEOUT_MAX_NS, timeout_ns=8000)
    restart(case, domain)
    case.read(SPARE[domain], note="read after restart")

    case.mark(f"{domain}: clock stops after the request is seen")
    for step in range(4):
        case.clock(domain, False, "request", (1.5 + step * 0.5) * PERIOD_NS[domain])
        case.write(SPARE[domain], case.unique(), status=[packets.OK, packets.TARGET_TIMEOUT],
                   note="write with the clock stopping in the transfer", timeout_ns=8000)
        restart(case, domain)
        case.read(SPARE[domain], note="read after restart")


def restart(case, domain):
    case.reset(domain, length_ns=1000)
    case.wait_ns(300)
    case.clock(domain, True)
    case.wait_ns(1500)


def short_resets(case, domain):
    """A reset cause of 1 ns, so the domain reset lasts its three release clocks only."""
    period = PERIOD_NS[domain]
    for step in range(12):
        case.mark(f"{domain}: short reset at request + {step}/4 clock")
        case.reset(domain, "request", domain, delay_ns=step * period / 4, length_ns=1)
        case.write(SPARE[domain], case.unique(), status=[packets.OK, packets.TARGET_RESET],
                   note="write with a short reset in the transfer")
        case.wait_ns(200)
        case.read(SPARE[domain], note="read after a short reset")
    for step in range(4):
        case.mark(f"{domain}: short reset at acknowledge + {step}/4 clock")
        case.reset(domain, "acknowledge", domain, delay_ns=step * period / 4, length_ns=1)
        case.write(SPARE[domain], case.unique(), status=[packets.OK],
                   note="write acknowledged before a short reset")
        case.wait_ns(200)
        case.read(SPARE[domain], note="read after a short reset")


def slow_target(case, domain):
    """Back-to-back accesses to a slow target: each read returns its own register."""
    case.mark(f"{domain}: slow clock, back-to-back reads")
    # the reference keeps its 40 MHz, so that it is never taken for absent
    if domain != "ref":
        case.command(f"period {domain} 100000")
    case.wait_ns(1000)
    for k in range(6):
        case.write(SPARE[domain], case.unique(), note="slow target write", wait=False, timeout_ns=8000)
        case.read(OTHER[domain], note="slow target read of another register", wait=False)
        case.read(SPARE[domain], note="slow target read", wait=False)
    case.wait_answers(60000)
    case.command(f"period {domain} {int(PERIOD_NS[domain] * 1000)}")
    case.wait_ns(1000)


def reference_loss(case):
    """The reference is absent 8 host clocks after its last edge and present 256 clocks after it returns."""
    case.mark("ref: reference stops")
    value = case.unique()
    case.clock("ref", False)
    case.wait_ns(300)
    # without the reference its domain counts as in reset (interface, Register map)
    absent = (CLOCK_STATUS_IDLE & ~1) | 1 << IN_RESET_BIT["ref"]
    case.read(0x0003, note="CLOCK_STATUS 300 ns after the reference stops", read_data=absent)
    case.write(SPARE["ref"], value, status=[packets.TARGET_RESET], note="write without the reference",
               max_ns=QUICK_NS)
    case.write(0x0005, 1 << TARGETS.index("core"), note="RESET_REQUEST without the reference")
    case.read(SPARE["core"], note="core not reset by a request without the reference")
    case.clock("ref", True)
    # the reads below take about 0.2 us each
    case.wait_ns(3300)
    case.read(0x0003, note="CLOCK_STATUS 200 clocks after the reference returns", read_data=absent)
    case.wait_ns(1600)
    case.read(0x0003, note="CLOCK_STATUS 320 clocks after the reference returns", read_data=CLOCK_STATUS_IDLE)
    case.wait_ns(20000)
    case.read(SPARE["core"], note="core still not reset after the reference returns")
    case.read(SPARE["ref"], note="read with the reference back")
    case.mark("ref: reference stops in a transfer")
    for step in range(4):
        case.clock("ref", False, "request", (1 + step) * PERIOD_NS["ref"] / 2)
        case.write(SPARE["ref"], case.unique(), status=[packets.OK, packets.TARGET_RESET, packets.TARGET_TIMEOUT],
                   note="write with the reference stopping in the transfer", timeout_ns=8000)
        case.wait_ns(2000)
        case.clock("ref", True)
        case.wait_ns(6000)
        case.read(SPARE["ref"], note="read with the reference back")


def host_reset_cases(case):
    case.mark("host reset in mid packet")
    case.write(0x0002, 0x13572468, note="SCRATCH before a host reset")
    case.write(0x0006, 0, note="BRIDGE_ERRORS clear")
    case.raw([0x7E], packets.UNKNOWN_ANSWER, packets.UNKNOWN_CODE, "unknown code before a host reset")
    case.wait_ns(1.5 * idle_ns(case))
    case.read(0x0006, note="BRIDGE_ERRORS before a host reset")
    body = packets.write(SPARE["core"], 0xDEADBEEF)
    case.reset("host", f"byte:{case.sent + 2}", "host", delay_ns=5, length_ns=100)
    case.dropped(body[:3], "write cut by a host reset", gap_ns=60)
    case.wait_ns(1.5 * idle_ns(case))
    case.read(0x0002, note="SCRATCH after a host reset")
    case.read(0x0006, note="BRIDGE_ERRORS after a host reset")
    case.read(SPARE["core"], note="write cut by a host reset never carried out")

    case.mark("host reset in a transfer")
    case.command("period core 400000")
    case.wait_ns(2000)
    expect = case.write(SPARE["core"], case.unique(), status=[packets.TARGET_RESET, packets.TARGET_TIMEOUT],
                        note="write in flight at a host reset", wait=False)
    expect.optional_answer = True
    expect.optional_event = True
    case.answer_bytes -= 2
    case.reset("host", "request", "core", delay_ns=50, length_ns=100)
    case.wait_ns(8000)
    case.command("period core 20833")
    case.wait_ns(1000)
    case.read(SPARE["core"], note="read after a host reset in a transfer", timeout_ns=8000)
    case.read(0x0002, note="SCRATCH after the second host reset")


# ---------------------------------------------------------------- cases
def startup(case):
    """Time for the reference-present detector to see the reference after reset."""
    case.wait_ns(20000)


def case_basic(seed):
    case = Case("basic", seed)
    startup(case)
    host_registers(case)
    every_register(case)
    bad_addresses(case)
    windows(case)
    refusals(case)
    unknown_codes(case)
    packet_timeouts(case)
    pipelined(case)
    reset_requests(case)
    case.read(0x0006, note="BRIDGE_ERRORS at the end")
    return case


def case_traffic(name, seed, plusargs, count=150, stalls=(0, 0), offsets=None):
    case = Case(name, seed)
    for domain, ppm in (offsets or {}).items():
        case.command(f"offset {domain} {ppm}")
    startup(case)
    case.plusargs = plusargs
    case.stall(*stalls)
    random_traffic(case, count)
    pipelined(case, 40)
    case.stall(30, 50)
    case.block_read(0x8000, 4096, note="block read of 4096 words under stalls", timeout_ns=20000000)
    case.stall(50, 30)
    case.block_write(0xC000, [case.unique() for _ in range(4096)], note="block write of 4096 words under stalls",
                     timeout_ns=20000000)
    case.block_read(0xC000, 1024, note="block read back under stalls", timeout_ns=20000000)
    case.stall(70, 30)
    random_traffic(case, count // 2)
    unknown_codes(case, (0x42,))
    packet_timeouts(case)
    return case


def case_resets(seed):
    case = Case("resets", seed)
    startup(case)
    for domain in TARGETS:
        held_in_reset(case, domain)
        reset_during(case, domain, "request", 32, 200, [packets.OK, packets.TARGET_RESET], "reset in the transfer")
        reset_during(case, domain, "acknowledge", 4, 200, [packets.OK], "reset after the acknowledge")
        reset_after(case, domain)
        access_at_release(case, domain)
        short_resets(case, domain)
        slow_target(case, domain)
        if domain != "ref":
            stopped_clock(case, domain)
    reference_loss(case)
    host_reset_cases(case)
    case.read(0x0002, note="SCRATCH at the end")
    return case


def case_idle_default(seed):
    case = Case("idle_default", seed, idle_clocks=60000)
    startup(case)
    case.read(0x0000, note="ID")
    unknown_codes(case, (0x09,))
    low, high = packet_timeout_window(case)
    case.raw(packets.write(0x0002, 1)[:3], packets.TIMEOUT_ANSWER, packets.PACKET_TIMEOUT, "packet cut at 1 ms",
             min_ns=low, max_ns=high, timeout_ns=2 * idle_ns(case))
    case.read(0x0002, note="read after the timeout")
    case.read(0x0006, note="BRIDGE_ERRORS")
    return case


def case_small(name, seed):
    case = Case(name, seed)
    startup(case)
    for _ in range(10):
        case.write(0x0002, case.unique(), note="write", timeout_ns=20000)
        case.read(0x0002, note="read", timeout_ns=20000)
    return case


TIMING = {
    # clock insertion, bridge output window, and the image's t_in, t_io and t_co of the bridge timing budget, in ps
    "nominal": dict(insertion=3000, valid_min=1000, valid_max=7150, pad_in=0, pad_strobe=100, pad_data=100),
    "early": dict(insertion=1000, valid_min=1000, valid_max=7150, pad_in=2000, pad_strobe=100, pad_data=100),
    "late": dict(insertion=5000, valid_min=1000, valid_max=7150, pad_in=0, pad_strobe=3500, pad_data=20000),
}


def build(out):
    out = Path(out)
    runs = []

    def add(case, build_name, timing="nominal", expect_fail=None, **extra):
        folder = out / case.name
        plusargs = dict(TIMING[timing], seed=case.seed, **case.plusargs, **extra)
        case.plusargs = plusargs
        case.write_files(folder)
        description = json.loads((folder / "case.json").read_text())
        description["stretches"] = getattr(case, "stretches", {})
        (folder / "case.json").write_text(json.dumps(description, indent=1))
        runs.append({"case": case.name, "build": build_name, "plusargs": plusargs, "expect_fail": expect_fail})

    add(case_basic(1), "short")
    add(case_traffic("stalls", 2, {}, stalls=(50, 50)), "short")
    offsets = {"ref": 800, "rx_left": -1500, "rx_right": 1200, "core": -600, "tx": 2000, "host": -1000}
    add(case_traffic("drift", 3, {"drift_ppm": 3000, "drift_period": 40000000}, stalls=(20, 20), offsets=offsets),
        "short", timing="nominal", late_sync=1)
    add(case_traffic("early", 4, {"drift_ppm": 500}, count=120, stalls=(40, 40)), "short", timing="early")
    add(case_traffic("late", 5, {"drift_ppm": 500}, count=120, stalls=(40, 40)), "short", timing="late")
    add(case_resets(6), "short", late_sync=1)
    add(case_idle_default(7), "default")
    # just outside each bound of the budget the pins must fail
    add(case_small("late_strobe", 8), "short", timing="late", expect_fail="setup", pad_strobe=3800)
    add(case_small("late_data", 9), "short", timing="late", expect_fail="setup", pad_data=21000)
    add(case_small("late_capture", 10), "short", timing="early", expect_fail="capture", pad_in=2300)
    (out / "runs.json").write_text(json.dumps(runs, indent=1))
    print(f"wrote {len(runs)} cases in {out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    build(args.out)


if __name__ == "__main__":
    main()

"""Stimulus writer and answer checker of the bridge testbench (tb_host.sv)."""
import json
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "host"))

from fjord_host import packets, regmap  # noqa: E402
from fjord_host.packets import Packet  # noqa: E402

DOMAINS = ["ref", "rx_left", "rx_right", "core", "tx", "host"]
TARGETS = DOMAINS[:5]
HOST_PERIOD_NS = 1000 / 60
ID_VALUE = 0x464A5450
KINDS = {"R": 1, "W": 2, "RW": 3}


def initial_value(address):
    """Content of a testbench register before its first write (tb_host.sv, initial_value)."""
    return (((address << 16) | (~address & 0xFFFF)) ^ 0x5A0FC3E1) & 0xFFFFFFFF


def register_kinds(registers):
    """Access kind of every address that the testbench's blocks hold."""
    kinds = {}
    for register in registers.registers:
        if register.domain != "host" or register.address >= 0x0100:
            kinds[register.address] = KINDS[register.access]
    for window in registers.windows:
        if not window.block:
            for address in range(window.first, window.last + 1):
                kinds[address] = KINDS["RW"]
    return kinds


@dataclass
class Expect:
    index: int
    code: int
    address: int = 0
    data: int = 0
    count: int = 0
    words: list = field(default_factory=list)
    first: int = 0
    last: int = 0
    status: list = field(default_factory=list)
    route: str = ""
    note: str = ""
    read_data: object = None
    min_ns: object = None
    max_ns: object = None
    answered: bool = True
    optional_answer: bool = False
    optional_event: bool = False


class Case:
    def __init__(self, name, seed=1, idle_clocks=2000, registers=None):
        self.name = name
        self.registers = registers or regmap.load()
        self.kinds = register_kinds(self.registers)
        self.rng = random.Random(seed)
        self.seed = seed
        self.idle_clocks = idle_clocks
        self.lines = []
        self.expects = []
        self.sent = 0
        self.answer_bytes = 0
        self.refuse = set()
        self.playback = False
        self.plusargs = {}
        for address, kind in sorted(self.kinds.items()):
            self.lines.append(f"kind {address:04x} {kind}")

    # ---- commands
    def command(self, text):
        self.lines.append(text)

    def mark(self, text):
        self.command(f"mark {text}")

    def wait_ns(self, ns):
        self.command(f"wait {int(ns * 1000)}")

    def wait_answers(self, timeout_ns=None):
        # a wait ends with the last answer, so the bound only matters when answers are missing
        if timeout_ns is None:
            timeout_ns = 1000000
        self.command(f"wait_answers {self.answer_bytes} {int(timeout_ns * 1000)}")

    def wait_delivered(self, timeout_ns=200000):
        self.command(f"wait_delivered {self.sent} {int(timeout_ns * 1000)}")

    def stall(self, rx, tx):
        self.command(f"stall rx {rx}")
        self.command(f"stall tx {tx}")

    def reset(self, domain, trigger="now", trigger_domain=None, delay_ns=0.0, length_ns=100.0):
        self.command(f"reset {domain} {trigger} {trigger_domain or domain} {int(delay_ns * 1000)} "
                     f"{int(length_ns * 1000)}")

    def clock(self, domain, run, trigger="now", delay_ns=0.0):
        self.command(f"clock {domain} {'start' if run else 'stop'} {trigger} {int(delay_ns * 1000)}")

    def set_refuse(self, domain, on):
        (self.refuse.add if on else self.refuse.discard)(domain)
        self.command(f"refuse {domain} {int(on)}")

    def set_playback(self, on):
        self.playback = on
        self.command(f"playback {int(on)}")

    def send(self, data, gap_ns=None):
        data = bytes(data)
        if gap_ns is None:
            self.command("send " + " ".join(f"{b:02x}" for b in data))
        else:
            for byte in data:
                self.command(f"send {byte:02x}")
                self.wait_ns(gap_ns)
        self.sent += len(data)

    # ---- expected outcome
    def route(self, address):
        domain = self.registers.domain_of(address)
        if domain is None:
            return "master"
        return "local" if domain == "host" else f"target:{TARGETS.index(domain)}"

    def natural_status(self, code, address, count=1):
        """Status of an access with every domain out of reset and running."""
        if code in (packets.BLOCK_READ, packets.BLOCK_WRITE):
            if not self.registers.block_allowed(address, count):
                return packets.BAD_ADDRESS
            if code == packets.BLOCK_WRITE and self.playback and self.registers.window(address).kind == "input_spy":
                return packets.REFUSED
            return packets.OK
        write = code == packets.WRITE
        domain = self.registers.domain_of(address)
        if domain is None:
            return packets.BAD_ADDRESS
        window = self.registers.window(address)
        if window is not None:
            if write and self.playback and window.kind == "input_spy":
                return packets.REFUSED
            return packets.OK
        register = self.registers.register(address)
        if register is None:
            return packets.BAD_ADDRESS
        if write and not register.writable:
            return packets.READ_ONLY
        if write and domain in self.refuse:
            return packets.REFUSED
        return packets.OK

    def packet(self, packet, status=None, note="", wait=True, gap_ns=None, read_data=None, min_ns=None,
               max_ns=None, timeout_ns=None):
        if status is None:
            status = [self.natural_status(packet.code, packet.address, max(packet.count, 1))]
        body = packet.encode()
        expect = Expect(len(self.expects), packet.code, packet.address, packet.data, packet.count,
                        list(packet.words), self.sent, self.sent + len(body) - 1, list(status),
                        self.route(packet.address), note, read_data, min_ns, max_ns, packet.code != packets.NOOP)
        if packet.code in (packets.BLOCK_READ, packets.BLOCK_WRITE):
            expect.route = "block"
        self.send(body, gap_ns)
        self.expects.append(expect)
        if expect.answered:
            lengths = {packets.answer_length(packets.ANSWER | packet.code, s, packet.count) for s in status}
            if len(lengths) != 1:
                raise ValueError(f"{note}: answer length depends on the status")
            self.answer_bytes += lengths.pop()
        if wait:
            self.wait_answers(timeout_ns)
        return expect

    def read(self, address, **options):
        return self.packet(Packet(packets.READ, address), **options)

    def write(self, address, data, **options):
        return self.packet(Packet(packets.WRITE, address, data), **options)

    def block_read(self, address, count, **options):
        return self.packet(Packet(packets.BLOCK_READ, address, count=count), **options)

    def block_write(self, address, words, **options):
        words = list(words)
        return self.packet(Packet(packets.BLOCK_WRITE, address, count=len(words), words=words), **options)

    def block_outside_limits(self, code, address, count, note):
        """A block whose count the encoder refuses: the image answers status 4 and drops any words."""
        words = [self.unique() for _ in range(count)] if code == packets.BLOCK_WRITE else []
        body = bytes([code]) + address.to_bytes(2, "big") + count.to_bytes(2, "big")
        body += b"".join(word.to_bytes(4, "big") for word in words)
        expect = Expect(len(self.expects), code, address, count=count, words=words, first=self.sent,
                        last=self.sent + len(body) - 1, status=[packets.BAD_ADDRESS], route="block", note=note)
        self.send(body)
        self.expects.append(expect)
        self.answer_bytes += 2
        self.wait_answers()
        return expect

    def noop(self, **options):
        options.setdefault("wait", False)
        return self.packet(Packet(packets.NOOP), **options)

    def raw(self, data, answer_code, status, note, wait=True, gap_ns=None, min_ns=None, max_ns=None,
            timeout_ns=None):
        """Bytes that are no complete packet: an unknown code or a packet cut short."""
        data = bytes(data)
        expect = Expect(len(self.expects), answer_code, first=self.sent, last=self.sent + len(data) - 1,
                        status=[status], route="none", note=note, min_ns=min_ns, max_ns=max_ns)
        self.send(data, gap_ns)
        self.expects.append(expect)
        self.answer_bytes += 2
        if wait:
            self.wait_answers(timeout_ns)
        return expect

    def dropped(self, data, note, gap_ns=None):
        """Bytes the image must read and drop without an answer."""
        data = bytes(data)
        expect = Expect(len(self.expects), -1, first=self.sent, last=self.sent + len(data) - 1, route="none",
                        note=note, answered=False)
        self.send(data, gap_ns)
        self.expects.append(expect)
        return expect

    def unique(self):
        return self.rng.getrandbits(32)

    # ---- output
    def write_files(self, folder):
        folder = Path(folder)
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "stimulus.txt").write_text("\n".join(self.lines + ["end"]) + "\n")
        description = {"name": self.name, "seed": self.seed, "idle_clocks": self.idle_clocks,
                       "plusargs": self.plusargs, "sent": self.sent, "answer_bytes": self.answer_bytes,
                       "expects": [vars(e) for e in self.expects]}
        (folder / "case.json").write_text(json.dumps(description, indent=1))

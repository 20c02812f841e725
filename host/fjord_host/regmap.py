"""Register map and address windows, read from the interface document's Register map tables."""
import re
from dataclasses import dataclass
from pathlib import Path

from .rst import TableError, read_tables

INTERFACE = Path(__file__).resolve().parents[2] / "doc" / "interface.rst"
MODULES = 8
ACCESS = {"R", "W", "RW"}
NUMBERS = {"one": 1, "two": 2, "three": 3, "four": 4, "five": 5, "six": 6, "seven": 7, "eight": 8}

# register tables by title, and the domain of each
DOMAINS = [
    (re.compile(r"^Host domain \((0x[0-9A-F]{4})\)$"), "host"),
    (re.compile(r"^Reference domain \((0x[0-9A-F]{4})\)$"), "ref"),
    (re.compile(r"^Core domain \((0x[0-9A-F]{4})\)$"), "core"),
    (re.compile(r"^tx domain \((0x[0-9A-F]{4})\)$"), "tx"),
    (re.compile(r"^Spy control, host domain \((0x[0-9A-F]{4})\)$"), "host"),
]
RX_TITLE = re.compile(r"^rx domains, modules (\d) to (\d) at (0x[0-9A-F]{4}) \+ (\d+)m, "
                      r"modules (\d) to (\d) at (0x[0-9A-F]{4}) \+ (\d+)\(m - (\d)\)$")
WINDOW_TITLE = "Tables and spy windows"
WINDOW_KINDS = [
    ("calibration entry", "calibration", "core"),
    ("geometry entry", "geometry", "core"),
    ("input spy", "input_spy", "host"),
    ("output spy", "output_spy", "host"),
]


class MapError(TableError):
    """The register map tables say something the parser cannot take."""


@dataclass(frozen=True)
class Register:
    name: str
    address: int
    access: str
    domain: str
    fields: str
    index: tuple = ()

    @property
    def label(self):
        return self.name + "".join(f"[{i}]" for i in self.index)

    @property
    def readable(self):
        return "R" in self.access

    @property
    def writable(self):
        return "W" in self.access


@dataclass(frozen=True)
class Term:
    variable: str
    stride: int
    count: int
    used: int


@dataclass(frozen=True)
class Window:
    kind: str
    domain: str
    base: int
    terms: tuple
    content: str

    @property
    def first(self):
        return self.base

    @property
    def last(self):
        outer = self.terms[0]
        return self.base + outer.stride * outer.count - 1

    @property
    def block(self):
        return self.kind.endswith("_spy")

    def contains(self, address):
        return self.first <= address <= self.last

    def stored(self, address):
        """True where the window has storage behind the address; other words read 0."""
        offset = address - self.base
        if not 0 <= offset <= self.last - self.base:
            return False
        for term in self.terms:
            value, offset = divmod(offset, term.stride)
            if value >= term.used:
                return False
        return True


def _number(text, where):
    try:
        return int(text, 16) if text.lower().startswith("0x") else int(text)
    except ValueError:
        raise MapError(f"{where}: cannot read '{text}' as a number") from None


def _register_rows(table, domain, base):
    registers = []
    for number, row in enumerate(table.rows, 1):
        where = table.where(number)
        if len(row) != 4:
            raise MapError(f"{where}: {len(row)} cells, expected address, name, access, fields")
        address, name, access, fields = row
        if not re.fullmatch(r"[A-Z][A-Z0-9_]*", name):
            raise MapError(f"{where}: '{name}' is not a register name")
        if access not in ACCESS:
            raise MapError(f"{where}: access '{access}' of {name} is not R, W or RW")
        if not re.fullmatch(r"0x[0-9A-F]{4}", address):
            raise MapError(f"{where}: '{address}' is not a 16-bit address")
        value = _number(address, where)
        if value & ~0xFF != base:
            raise MapError(f"{where}: {name} at {address} lies outside the block at 0x{base:04X}")
        repeat = re.match(r"^(\w+) counters, module m at (0x[0-9A-F]{4}) \+ m$", fields)
        if repeat:
            if repeat.group(1) not in NUMBERS or _number(repeat.group(2), where) != value:
                raise MapError(f"{where}: cannot read the repeat '{fields}'")
            registers += [Register(name, value + m, access, domain, fields, (m,))
                          for m in range(NUMBERS[repeat.group(1)])]
        else:
            registers.append(Register(name, value, access, domain, fields))
    return registers


def _rx_rows(table, match):
    low_first, low_last, low_base, low_stride, high_first, high_last, high_base, high_stride, offset = match.groups()
    sides = [("rx_left", int(low_first), int(low_last), int(low_base, 16), int(low_stride), 0),
             ("rx_right", int(high_first), int(high_last), int(high_base, 16), int(high_stride), int(offset))]
    if int(offset) != int(high_first):
        raise MapError(f"{table.where()}: module offset {offset} does not match the first module {high_first}")
    registers = []
    for number, row in enumerate(table.rows, 1):
        where = table.where(number)
        if len(row) != 4:
            raise MapError(f"{where}: {len(row)} cells, expected offset, name, access, fields")
        offset_text, name, access, fields = row
        if not re.fullmatch(r"[A-Z][A-Z0-9_]*", name) or access not in ACCESS:
            raise MapError(f"{where}: cannot read register '{name}' with access '{access}'")
        single = re.fullmatch(r"\+(\d+)", offset_text)
        span = re.fullmatch(r"\+(\d+) \.\. (\d+)", offset_text)
        if single:
            offsets = [int(single.group(1))]
        elif span:
            offsets = list(range(int(span.group(1)), int(span.group(2)) + 1))
        else:
            raise MapError(f"{where}: '{offset_text}' is not an offset or a span of offsets")
        for domain, first, last, base, stride, skip in sides:
            for module in range(first, last + 1):
                for index, offset in enumerate(offsets):
                    if offset >= stride:
                        raise MapError(f"{where}: offset {offset} runs into the next module")
                    key = (module,) if len(offsets) == 1 else (module, index)
                    address = base + stride * (module - skip) + offset
                    registers.append(Register(name, address, access, domain, fields, key))
    return registers


def _range_of(variable, content):
    for pattern in (rf"\b{variable} \((\d+) to (\d+)\)", rf"\b{variable} from (\d+) to (\d+)"):
        match = re.search(pattern, content)
        if match:
            first, last = int(match.group(1)), int(match.group(2))
            if first != 0 or last < first:
                raise MapError(f"range of {variable} in '{content}' does not start at 0")
            return last + 1
    if re.search(rf"\bmodule {variable}\b", content):
        return MODULES
    return None


def _window_rows(table):
    if table.header != ["addresses", "content"]:
        raise MapError(f"{table.where()}: header {table.header}, expected addresses and content")
    windows = []
    for number, row in enumerate(table.rows, 1):
        where = table.where(number)
        if len(row) != 2:
            raise MapError(f"{where}: {len(row)} cells, expected addresses and content")
        expression, content = row
        match = re.fullmatch(r"(0x[0-9A-F]{4})((?: \+ \d*[a-z])+)", expression)
        if not match:
            raise MapError(f"{where}: '{expression}' is not a base plus index terms")
        base = _number(match.group(1), where)
        parts = re.findall(r"\+ (\d*)([a-z])", match.group(2))
        kinds = [(kind, domain) for prefix, kind, domain in WINDOW_KINDS if content.startswith(prefix)]
        if len(kinds) != 1:
            raise MapError(f"{where}: content '{content[:30]}...' names no known window")
        strides = [int(stride) if stride else 1 for stride, _ in parts]
        if strides != sorted(strides, reverse=True) or strides[-1] != 1 or len(set(strides)) != len(strides):
            raise MapError(f"{where}: strides {strides} do not fall to 1")
        terms = []
        for index, (stride, (_, variable)) in enumerate(zip(strides, parts)):
            room = strides[index - 1] // stride if index else None
            used = _range_of(variable, content)
            if used is None and room is None:
                raise MapError(f"{where}: the document gives no range for the outer index {variable}")
            used = room if used is None else used
            if room is not None and used > room:
                raise MapError(f"{where}: {variable} takes {used} values but only {room} fit before the next "
                               f"{parts[index - 1][1]}, so neighbouring entries overlap")
            if room is not None and strides[index - 1] % stride:
                raise MapError(f"{where}: stride {strides[index - 1]} is not a multiple of {stride}")
            terms.append(Term(variable, stride, room if room is not None else used, used))
        windows.append(Window(kinds[0][0], kinds[0][1], base, tuple(terms), content))
    return windows


class RegisterMap:
    def __init__(self, registers, windows, pages):
        self.registers = registers
        self.windows = windows
        self.pages = pages
        self.by_address = {}
        for register in registers:
            if register.address in self.by_address:
                other = self.by_address[register.address]
                raise MapError(f"{register.label} and {other.label} share address 0x{register.address:04X}")
            self.by_address[register.address] = register
        self.by_label = {register.label: register for register in registers}
        spans = sorted((window.first, window.last, window.kind) for window in windows)
        for (_, last, kind), (first, _, other) in zip(spans, spans[1:]):
            if first <= last:
                raise MapError(f"windows {kind} and {other} overlap")
        for window in windows:
            for register in registers:
                if window.contains(register.address):
                    raise MapError(f"{register.label} lies inside the {window.kind} window")

    def __getitem__(self, label):
        return self.by_label[label]

    def address(self, label):
        return self.by_label[label].address

    def register(self, address):
        return self.by_address.get(address)

    def window(self, address):
        for window in self.windows:
            if window.contains(address):
                return window
        return None

    def block_allowed(self, address, count):
        """A block must start and end inside one spy window."""
        window = self.window(address)
        return (window is not None and window.block and 1 <= count
                and window.contains(address + count - 1))

    def domain_of(self, address):
        """Domain that answers an address, None where no block decodes it."""
        window = self.window(address)
        if window is not None:
            return window.domain
        return self.pages.get(address & 0xFF00)

    def domain_registers(self, domain):
        return [register for register in self.registers if register.domain == domain]


def parse(text):
    tables = [table for table in read_tables(text) if table.section == "Register map"]
    if not tables:
        raise MapError("no tables in the Register map section")
    registers, windows, pages = [], [], {}
    for table in tables:
        if table.title == WINDOW_TITLE:
            windows += _window_rows(table)
            continue
        rx = RX_TITLE.match(table.title)
        if rx:
            rows = _rx_rows(table, rx)
            for register in rows:
                pages[register.address & 0xFF00] = register.domain
            registers += rows
            continue
        for pattern, domain in DOMAINS:
            match = pattern.match(table.title)
            if match:
                if table.header and table.header != ["address", "name", "access", "fields"]:
                    raise MapError(f"{table.where()}: header {table.header} is not address, name, access, fields")
                pages[int(match.group(1), 16)] = domain
                registers += _register_rows(table, domain, int(match.group(1), 16))
                break
        else:
            raise MapError(f"{table.where()}: not a register table the parser knows")
    if not windows:
        raise MapError(f"no '{WINDOW_TITLE}' table in the Register map section")
    return RegisterMap(registers, windows, pages)


def load(path=INTERFACE):
    return parse(Path(path).read_text())

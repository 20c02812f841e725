"""Host packets and the image's answers, as bytes."""
from dataclasses import dataclass, field

NOOP, READ, WRITE, BLOCK_READ, BLOCK_WRITE = 0x00, 0x01, 0x02, 0x03, 0x04
ANSWER = 0x80
UNKNOWN_ANSWER, TIMEOUT_ANSWER = 0xFF, 0xFE
MAX_BLOCK = 4096

OK, TARGET_RESET, TARGET_TIMEOUT, REFUSED, BAD_ADDRESS, UNKNOWN_CODE, PACKET_TIMEOUT, READ_ONLY = range(8)
STATUS_NAMES = {
    OK: "ok",
    TARGET_RESET: "target reset",
    TARGET_TIMEOUT: "target timeout",
    REFUSED: "refused",
    BAD_ADDRESS: "bad address",
    UNKNOWN_CODE: "unknown code",
    PACKET_TIMEOUT: "packet timeout",
    READ_ONLY: "read only",
}
PACKET_NAMES = {NOOP: "no-op", READ: "read", WRITE: "write", BLOCK_READ: "block read", BLOCK_WRITE: "block write"}


class PacketError(ValueError):
    """Bytes that are not a packet or answer of the interface."""


def status_name(status):
    return STATUS_NAMES.get(status, f"status 0x{status:02X}")


def _word(value, size):
    if not 0 <= value < 1 << (8 * size):
        raise PacketError(f"{value:#x} does not fit in {size} bytes")
    return value.to_bytes(size, "big")


def _address(address):
    if not 0 <= address <= 0xFFFF:
        raise PacketError(f"address {address:#x} is not a 16-bit word address")
    return _word(address, 2)


def _count(count):
    if not 1 <= count <= MAX_BLOCK:
        raise PacketError(f"block of {count} words, a block takes 1 to {MAX_BLOCK}")
    return _word(count, 2)


# packets the host sends
def noop():
    return bytes([NOOP])


def read(address):
    return bytes([READ]) + _address(address)


def write(address, data):
    return bytes([WRITE]) + _address(address) + _word(data, 4)


def block_read(address, count):
    return bytes([BLOCK_READ]) + _address(address) + _count(count)


def block_write(address, words):
    words = list(words)
    return bytes([BLOCK_WRITE]) + _address(address) + _count(len(words)) + b"".join(_word(w, 4) for w in words)


@dataclass
class Packet:
    code: int
    address: int = 0
    data: int = 0
    count: int = 0
    words: list = field(default_factory=list)

    def encode(self):
        if self.code == NOOP:
            return noop()
        if self.code == READ:
            return read(self.address)
        if self.code == WRITE:
            return write(self.address, self.data)
        if self.code == BLOCK_READ:
            return block_read(self.address, self.count)
        if self.code == BLOCK_WRITE:
            return block_write(self.address, self.words)
        raise PacketError(f"no packet has code 0x{self.code:02X}")

    @property
    def answered(self):
        return self.code != NOOP


def packet_length(data, offset=0):
    """Bytes of the packet starting at data[offset], None while the header is incomplete."""
    code = data[offset]
    if code == NOOP:
        return 1
    if code == READ:
        return 3
    if code == WRITE:
        return 7
    if code == BLOCK_READ:
        return 5
    if code == BLOCK_WRITE:
        if len(data) < offset + 5:
            return None
        return 5 + 4 * int.from_bytes(data[offset + 3:offset + 5], "big")
    raise PacketError(f"no packet has code 0x{code:02X}")


def decode_packet(data, offset=0):
    """One host packet from data[offset:]; returns (packet, bytes used)."""
    length = packet_length(data, offset)
    if length is None or len(data) < offset + length:
        raise PacketError(f"packet at byte {offset} is cut short")
    body = bytes(data[offset:offset + length])
    code = body[0]
    packet = Packet(code)
    if code != NOOP:
        packet.address = int.from_bytes(body[1:3], "big")
    if code == WRITE:
        packet.data = int.from_bytes(body[3:7], "big")
    if code in (BLOCK_READ, BLOCK_WRITE):
        packet.count = int.from_bytes(body[3:5], "big")
    if code == BLOCK_WRITE:
        packet.words = [int.from_bytes(body[5 + 4 * k:9 + 4 * k], "big") for k in range(packet.count)]
    return packet, length


# answers of the image
@dataclass
class Answer:
    code: int
    status: int
    data: int = 0
    words: list = field(default_factory=list)

    @property
    def name(self):
        return status_name(self.status)

    def encode(self):
        body = bytes([self.code, self.status])
        if self.code == ANSWER | READ:
            body += _word(self.data, 4)
        if self.code == ANSWER | BLOCK_READ and self.status == OK:
            body += b"".join(_word(w, 4) for w in self.words)
        return body


def answer_for(packet, status, data=0, words=()):
    """The answer the image gives to a packet, None for a no-op."""
    if packet.code == NOOP:
        return None
    if status == UNKNOWN_CODE:
        return Answer(UNKNOWN_ANSWER, UNKNOWN_CODE)
    if status == PACKET_TIMEOUT:
        return Answer(TIMEOUT_ANSWER, PACKET_TIMEOUT)
    block = packet.code == BLOCK_READ and status == OK
    return Answer(ANSWER | packet.code, status, data if packet.code == READ else 0, list(words) if block else [])


def answer_length(code, status, count=0):
    if code in (UNKNOWN_ANSWER, TIMEOUT_ANSWER, ANSWER | WRITE, ANSWER | BLOCK_WRITE):
        return 2
    if code == ANSWER | READ:
        return 6
    if code == ANSWER | BLOCK_READ:
        return 2 + (4 * count if status == OK else 0)
    raise PacketError(f"no answer has code 0x{code:02X}")


def decode_answer(data, offset=0, count=0):
    """One answer from data[offset:]; count is the block length of the block read it answers."""
    if len(data) < offset + 2:
        raise PacketError(f"answer at byte {offset} is cut short")
    code, status = data[offset], data[offset + 1]
    if code in (UNKNOWN_ANSWER, TIMEOUT_ANSWER) and status != (UNKNOWN_CODE if code == UNKNOWN_ANSWER
                                                               else PACKET_TIMEOUT):
        raise PacketError(f"answer 0x{code:02X} with status {status}")
    if status not in STATUS_NAMES:
        raise PacketError(f"answer 0x{code:02X} with unknown status 0x{status:02X}")
    length = answer_length(code, status, count)
    if len(data) < offset + length:
        raise PacketError(f"answer 0x{code:02X} at byte {offset} is cut short")
    body = bytes(data[offset:offset + length])
    answer = Answer(code, status)
    if code == ANSWER | READ:
        answer.data = int.from_bytes(body[2:6], "big")
    if code == ANSWER | BLOCK_READ and status == OK:
        answer.words = [int.from_bytes(body[2 + 4 * k:6 + 4 * k], "big") for k in range(count)]
    return answer, length

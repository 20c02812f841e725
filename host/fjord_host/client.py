"""Register access over any byte stream that has write(bytes) and read(count)."""
from . import packets
from .packets import ANSWER, BLOCK_READ, BLOCK_WRITE, MAX_BLOCK, OK, READ, WRITE


class TransportError(IOError):
    """The stream returned fewer bytes than the answer needs."""


class StatusError(IOError):
    def __init__(self, status, request, address):
        self.status = status
        self.request = request
        self.address = address
        super().__init__(f"{request} at 0x{address:04X}: status {status} ({packets.status_name(status)})")


class Client:
    def __init__(self, stream):
        self.stream = stream

    def _read_exactly(self, count):
        data = bytes(self.stream.read(count))
        if len(data) != count:
            raise TransportError(f"expected {count} bytes, the stream gave {len(data)}")
        return data

    def _answer(self, code, address, count=0):
        head = self._read_exactly(2)
        if head[0] in (packets.UNKNOWN_ANSWER, packets.TIMEOUT_ANSWER):
            raise StatusError(head[1], packets.PACKET_NAMES[code], address)
        if head[0] != ANSWER | code:
            raise packets.PacketError(f"answer 0x{head[0]:02X} to a {packets.PACKET_NAMES[code]}")
        length = packets.answer_length(head[0], head[1], count)
        answer, _ = packets.decode_answer(head + self._read_exactly(length - 2), 0, count)
        if answer.status != OK:
            raise StatusError(answer.status, packets.PACKET_NAMES[code], address)
        return answer

    def noop(self):
        self.stream.write(packets.noop())

    def read(self, address):
        self.stream.write(packets.read(address))
        return self._answer(READ, address).data

    def write(self, address, data):
        self.stream.write(packets.write(address, data))
        self._answer(WRITE, address)

    def block_read(self, address, count):
        words = []
        while count:
            size = min(count, MAX_BLOCK)
            self.stream.write(packets.block_read(address, size))
            words += self._answer(BLOCK_READ, address, size).words
            address += size
            count -= size
        return words

    def block_write(self, address, words):
        words = list(words)
        for start in range(0, len(words), MAX_BLOCK):
            chunk = words[start:start + MAX_BLOCK]
            self.stream.write(packets.block_write(address + start, chunk))
            self._answer(BLOCK_WRITE, address + start)

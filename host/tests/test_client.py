import pytest

from fjord_host import Client, StatusError, TransportError, packets, regmap


class FakeImage:
    """Answers packets from a dictionary of words, as a stream object."""

    def __init__(self, registers, refuse=()):
        self.map = registers
        self.words = {}
        self.refuse = set(refuse)
        self.pending = bytearray()
        self.sent = bytearray()
        self.packets = []

    def _status(self, address, write):
        if address in self.refuse:
            return packets.REFUSED
        register = self.map.register(address)
        window = self.map.window(address)
        if register is None and window is None:
            return packets.BAD_ADDRESS
        if write and register is not None and not register.writable:
            return packets.READ_ONLY
        return packets.OK

    def write(self, data):
        self.pending += data
        while self.pending:
            length = packets.packet_length(self.pending)
            if length is None or len(self.pending) < length:
                return
            packet, used = packets.decode_packet(self.pending)
            del self.pending[:used]
            self.packets.append(packet)
            self._answer(packet)

    def _answer(self, packet):
        if packet.code == packets.NOOP:
            return
        if packet.code in (packets.READ, packets.WRITE):
            status = self._status(packet.address, packet.code == packets.WRITE)
            if status == packets.OK and packet.code == packets.WRITE:
                self.words[packet.address] = packet.data
            answer = packets.answer_for(packet, status, self.words.get(packet.address, 0))
        else:
            status = packets.OK if self.map.block_allowed(packet.address, packet.count) else packets.BAD_ADDRESS
            addresses = range(packet.address, packet.address + packet.count)
            if status == packets.OK and packet.code == packets.BLOCK_WRITE:
                self.words.update(zip(addresses, packet.words))
            answer = packets.answer_for(packet, status, words=[self.words.get(a, 0) for a in addresses])
        self.sent += answer.encode()

    def read(self, count):
        data = bytes(self.sent[:count])
        del self.sent[:count]
        return data


@pytest.fixture
def image():
    return FakeImage(regmap.load(), refuse={0x0403})


def test_read_write(image):
    client = Client(image)
    client.write(0x0002, 0x12345678)
    assert client.read(0x0002) == 0x12345678
    client.noop()
    assert client.read(0x0000) == 0


def test_status_raised_with_its_name(image):
    client = Client(image)
    with pytest.raises(StatusError, match=r"status 7 \(read only\)") as caught:
        client.write(0x0000, 1)
    assert caught.value.status == packets.READ_ONLY and caught.value.address == 0
    with pytest.raises(StatusError, match="bad address"):
        client.read(0x0700)
    with pytest.raises(StatusError, match="refused"):
        client.write(0x0403, 1)
    with pytest.raises(StatusError, match="bad address"):
        client.block_read(0x0100, 2)


def test_blocks_split_at_4096(image):
    client = Client(image)
    words = [(k * 2654435761) & 0xFFFFFFFF for k in range(5000)]
    client.block_write(0x8000, words)
    assert client.block_read(0x8000, 5000) == words
    assert [p.count for p in image.packets] == [4096, 904, 4096, 904]


def test_timeout_answer_raises():
    class Stalled:
        def write(self, data):
            pass

        def read(self, count):
            return bytes([0xFE, 0x06])[:count]
    with pytest.raises(StatusError, match="packet timeout"):
        Client(Stalled()).read(0x0002)


def test_short_stream():
    class Empty:
        def write(self, data):
            pass

        def read(self, count):
            return b""
    with pytest.raises(TransportError):
        Client(Empty()).read(0x0002)

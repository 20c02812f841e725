import re

import pytest

from fjord_host import packets, regmap
from fjord_host.packets import Answer, Packet, PacketError
from fjord_host.rst import read_tables


@pytest.fixture(scope="module")
def tables():
    return {table.title: table for table in read_tables(regmap.INTERFACE.read_text())}


def test_bytes_most_significant_first():
    assert packets.read(0x1234) == bytes([0x01, 0x12, 0x34])
    assert packets.write(0x0002, 0xDEADBEEF) == bytes([0x02, 0x00, 0x02, 0xDE, 0xAD, 0xBE, 0xEF])
    assert packets.block_read(0x8000, 4096) == bytes([0x03, 0x80, 0x00, 0x10, 0x00])
    assert packets.block_write(0xC001, [1, 0x01020304]) == bytes(
        [0x04, 0xC0, 0x01, 0x00, 0x02, 0, 0, 0, 1, 1, 2, 3, 4])
    assert packets.noop() == b"\x00"


def test_block_limits():
    with pytest.raises(PacketError):
        packets.block_read(0x8000, 0)
    with pytest.raises(PacketError):
        packets.block_read(0x8000, 4097)
    with pytest.raises(PacketError):
        packets.block_write(0x8000, [])
    with pytest.raises(PacketError):
        packets.write(0x10000, 0)
    with pytest.raises(PacketError):
        packets.write(0, 1 << 32)


def _sizes(text):
    """Field sizes of one column of the Host packets table, with the block words as 'count'."""
    sizes = []
    for part in text.split(", "):
        if re.fullmatch(r"0x[0-9A-F]{2}|status", part):
            sizes.append(1)
        elif re.fullmatch(r"\w+ \((\d)\)", part):
            sizes.append(int(re.fullmatch(r"\w+ \((\d)\)", part).group(1)))
        elif re.fullmatch(r"then ``count`` words of 4 bytes( if status is 0)?", part):
            sizes.append("count")
        elif part != "nothing":
            raise AssertionError(f"cannot read '{part}' of the Host packets table")
    return sizes


def test_packets_follow_the_document(tables):
    table = tables["Host packets"]
    assert [row[0] for row in table.rows] == ["0x00", "0x01", "0x02", "0x03", "0x04"]
    examples = {0: Packet(0), 1: Packet(1, 0x0102), 2: Packet(2, 0x0102, 0x0A0B0C0D),
                3: Packet(3, 0x8000, count=3), 4: Packet(4, 0x8000, count=3, words=[5, 6, 7])}
    for code, name, sends, answers in table.rows:
        code = int(code, 16)
        assert packets.PACKET_NAMES[code] == name
        packet = examples[code]
        sent = packet.encode()
        assert sent[0] == int(sends[:4], 16)
        expected = sum(3 * 4 if size == "count" else size for size in _sizes(sends))
        assert len(sent) == expected
        decoded, used = packets.decode_packet(sent)
        assert used == len(sent) and decoded == packet
        if answers == "nothing":
            assert packets.answer_for(packet, 0) is None
            continue
        answer = packets.answer_for(packet, 0, data=0x11223344, words=[1, 2, 3])
        body = answer.encode()
        assert body[0] == int(answers[:4], 16)
        assert len(body) == sum(3 * 4 if size == "count" else size for size in _sizes(answers))
        assert packets.decode_answer(body, 0, packet.count) == (answer, len(body))
        # an error answer carries no block words
        refused = packets.answer_for(packet, packets.BAD_ADDRESS, words=[1, 2, 3]).encode()
        assert len(refused) == (6 if code == packets.READ else 2)


def test_status_names_follow_the_document(tables):
    rows = tables["Status codes"].rows
    assert {int(code, 16): name for code, name, _ in rows} == packets.STATUS_NAMES


def test_unknown_code_and_timeout_answers(tables):
    assert packets.answer_for(Packet(2), packets.UNKNOWN_CODE).encode() == bytes([0xFF, 0x05])
    assert packets.answer_for(Packet(2), packets.PACKET_TIMEOUT).encode() == bytes([0xFE, 0x06])
    with pytest.raises(PacketError):
        packets.decode_answer(bytes([0xFF, 0x06]))
    with pytest.raises(PacketError):
        packets.decode_packet(bytes([0x05]))


def test_decode_stream_of_answers():
    stream = (Answer(0x81, 0, 0xCAFEF00D).encode() + Answer(0x83, 0, words=[9, 8]).encode()
              + Answer(0x83, 4).encode() + Answer(0x82, 7).encode())
    offset, found = 0, []
    for count in (0, 2, 2, 0):
        answer, used = packets.decode_answer(stream, offset, count)
        found.append(answer)
        offset += used
    assert offset == len(stream)
    assert [a.status for a in found] == [0, 0, 4, 7] and found[1].words == [9, 8]
    assert found[0].data == 0xCAFEF00D and found[3].name == "read only"


def test_cut_short():
    with pytest.raises(PacketError):
        packets.decode_answer(bytes([0x81, 0, 1, 2]))
    with pytest.raises(PacketError):
        packets.decode_packet(bytes([0x04, 0x80, 0x00, 0x00, 0x02, 1, 2, 3, 4]))

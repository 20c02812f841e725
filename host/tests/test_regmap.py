import pytest

from fjord_host import regmap
from fjord_host.rst import TableError, read_tables


@pytest.fixture(scope="module")
def text():
    return regmap.INTERFACE.read_text()


@pytest.fixture(scope="module")
def registers(text):
    return regmap.parse(text)


def test_host_block(registers):
    assert registers["ID"].address == 0x0000 and registers["ID"].access == "R"
    assert registers["ID"].fields == "0x464A5450"
    assert registers["SCRATCH"].access == "RW"
    assert registers["RESET_REQUEST"].access == "W"
    assert [r.address for r in registers.domain_registers("host")][:7] == list(range(7))


def test_repeated_registers(registers):
    assert registers["SLOT_MISMATCHES[0]"].address == 0x0410
    assert registers["SLOT_MISMATCHES[7]"].address == 0x0417
    assert registers["LINK_STATUS[3]"].address == 0x0230
    assert registers["LINK_STATUS[4]"].address == 0x0300
    assert registers["LINK_STATUS[4]"].domain == "rx_right"
    assert registers["PAIR_SETTING[7][2]"].address == 0x0338
    assert registers["LINK_CONTROL[0]"].access == "W"


def test_every_domain(registers):
    counts = {domain: len(registers.domain_registers(domain))
              for domain in ("host", "ref", "rx_left", "rx_right", "core", "tx")}
    assert counts == {"host": 9, "ref": 7, "rx_left": 36, "rx_right": 36, "core": 16, "tx": 2}


def test_windows(registers):
    spans = {w.kind: (w.first, w.last) for w in registers.windows}
    assert spans == {"calibration": (0x1000, 0x11FF), "geometry": (0x1200, 0x13FF),
                     "input_spy": (0x8000, 0xBFFF), "output_spy": (0xC000, 0xDFFF)}
    assert registers.block_allowed(0x8000, 4096)
    assert registers.block_allowed(0xDFFF, 1)
    assert not registers.block_allowed(0xBFFF, 2)
    assert not registers.block_allowed(0xDFFF, 2)
    assert not registers.block_allowed(0x1000, 1)
    assert not registers.block_allowed(0x0002, 1)


def test_stored_words(registers):
    spy = registers.window(0x8000)
    assert spy.stored(0x8000 + 128 * 127 + 16 * 7 + 11)
    assert not spy.stored(0x8000 + 16 * 3 + 12)
    output = registers.window(0xC000)
    assert output.stored(0xC000 + 64 * 5 + 33)
    assert not output.stored(0xC000 + 64 * 5 + 34)


def test_decode_pages(registers):
    assert registers.domain_of(0x0107) == "ref"
    assert registers.domain_of(0x02FF) == "rx_left"
    assert registers.domain_of(0x13FF) == "core"
    assert registers.domain_of(0x0601) == "host"
    assert registers.domain_of(0x0700) is None
    assert registers.domain_of(0xE000) is None


# each edit breaks the document's tables in one way, and the parser must refuse it
BROKEN = {
    "access": ("   0x0002   SCRATCH             RW      any value, reset 0",
               "   0x0002   SCRATCH             RX      any value, reset 0"),
    "name": ("   0x0501   NOT_DELIVERED       RW", "   0x0501   not delivered       RW"),
    "address": ("   0x0102   TAG_LOW", "   0x102    TAG_LOW"),
    "outside block": ("   0x0106   FC_ISSUE", "   0x0206   FC_ISSUE"),
    "duplicate": ("   0x0006   BRIDGE_ERRORS", "   0x0005   BRIDGE_ERRORS"),
    "column": ("   0x0004   LINK_SUMMARY        R       [7:0]", "   0x0004   LINK_SUMMARY_REGISTER   R   [7:0]"),
    "offset": ("   +4       FRAMES", "   +x       FRAMES"),
    "overlap": ("   0xC000 + 64i + j ", "   0xC000 + 32i + j "),
    "window range": ("output spy, crossing index i (0 to", "output spy, crossing index i (from"),
    "split expression": ("   0x8000 + 128i + 16m + w  input spy",
                         "   0x8000 + 128i +          input spy"),
    "repeat": ("eight counters, module m at 0x0410 + m", "eight counters, module m at 0x0411 + m"),
    "unknown table": (".. table:: tx domain (0x0500)", ".. table:: transmit domain (0x0500)"),
    "no closing border": ("   =======  ==================  ======  ================================================\n\n"
                          ".. table:: Spy control", "\n.. table:: Spy control"),
}


@pytest.mark.parametrize("case", sorted(BROKEN))
def test_broken_table_fails(text, case):
    old, new = BROKEN[case]
    assert text.count(old) >= 1, f"edit '{case}' no longer matches the document"
    with pytest.raises(TableError):
        regmap.parse(text.replace(old, new, 1))


def test_rst_continuation_rows():
    text = "Section\n-------\n\n.. table:: t\n\n   ==  ====\n   a   one\n       two\n   b   three\n   ==  ====\n"
    tables = read_tables(text)
    assert tables[0].rows == [["a", "one two"], ["b", "three"]] and tables[0].header == []

import numpy as np
import pytest

from tpgmodel import toplevel
from tpgmodel.frame import pack_frame
from tpgmodel.generator import DEFAULT_T_SEED, CrossingGenerator, default_calibration_table
from tpgmodel.geometry import default_geometry_table
from tpgmodel.partition import run_crossing


@pytest.fixture(scope="module")
def crossing():
    return CrossingGenerator(7).crossing("ordinary").codes


def test_input_spy_word_layout():
    frame = np.zeros(360, dtype=np.uint8)
    frame[[0, 33, 351, 352, 359]] = 1
    words = toplevel.input_spy_words(frame, True)
    assert len(words) == 12
    assert words[0] == 1
    assert words[1] == 2
    assert words[10] == 1 << 31
    assert words[11] == 1 | 1 << 7 | 1 << 31
    assert toplevel.input_spy_words(frame, False)[11] == 1 | 1 << 7


def test_input_spy_round_trip(crossing):
    frame = pack_frame(1234, crossing[3])
    back, valid = toplevel.frame_from_spy_words(toplevel.input_spy_words(frame, True))
    assert valid
    assert np.array_equal(back, frame)


def test_input_spy_addresses():
    assert toplevel.input_spy_address(0, 0, 0) == 0x8000
    assert toplevel.input_spy_address(127, 7, 11) == 0x8000 + 127 * 128 + 7 * 16 + 11
    assert toplevel.output_spy_address(127, 33) == 0xC000 + 127 * 64 + 33


def test_output_spy_halves():
    words = [0x0123456789ABCDEF] + [k << 32 | k for k in range(16)]
    halves = toplevel.output_spy_halves(words)
    assert halves[:2] == [0x01234567, 0x89ABCDEF]
    assert len(halves) == 34
    assert toplevel.words_from_output_spy(halves + [0] * 30) == words


def test_table_versions_switch_at_commit(crossing):
    cal = default_calibration_table()
    geo = default_geometry_table()
    tables = toplevel.TableVersions(cal, geo)
    coefficient = (int(cal[2, 5]) >> 8) * 2
    tables.write_calibration(2, 5, coefficient << 8)
    assert tables.read(toplevel.table_address("calibration", 2, 5)) == coefficient << 8
    tables.commit(100)
    valid = [True] * 8
    before = tables.words(99, crossing, valid, DEFAULT_T_SEED, 7)
    after = tables.words(100, crossing, valid, DEFAULT_T_SEED, 8)
    old_words, _ = run_crossing(crossing, valid, cal, geo, DEFAULT_T_SEED, 7, 0)
    new_cal = cal.copy()
    new_cal[2, 5] = coefficient << 8
    new_words, _ = run_crossing(crossing, valid, new_cal, geo, DEFAULT_T_SEED, 8, 0)
    assert before == old_words
    assert after[0] == new_words[0] | 1 << 31
    assert after[1:] == new_words[1:]
    # the refreshed inactive version holds the new entry too
    assert tables.read(toplevel.table_address("calibration", 2, 5)) == coefficient << 8


def test_table_address_checks():
    assert toplevel.table_entry(0x1200 + 64 * 3 + 47) == ("geometry", 3, 47)
    with pytest.raises(ValueError):
        toplevel.table_entry(0x1000 + 48)
    with pytest.raises(ValueError):
        toplevel.table_entry(0x1400)


def test_playback_runs_the_stored_crossings_from_the_oldest():
    generator = CrossingGenerator(11)
    codes = np.array([generator.crossing("ordinary").codes for _ in range(128)])
    valid = np.ones((128, 8), dtype=bool)
    valid[5, 2] = False
    loaded = toplevel.spy_load(codes, valid, np.arange(128))
    cal = default_calibration_table()
    geo = default_geometry_table()
    newest = 40
    played = toplevel.playback_words(loaded, newest, 1000, cal, geo, DEFAULT_T_SEED)
    assert toplevel.playback_order(newest)[0] == 41
    for k in (0, 92, 127):
        index = (newest + 1 + k) % 128
        words, _ = run_crossing(codes[index], valid[index], cal, geo, DEFAULT_T_SEED, 1000 + k, 0)
        assert played[k] == words
    assert played[(5 - newest - 1) % 128][0] >> 33 & 0xFF == 0xFB

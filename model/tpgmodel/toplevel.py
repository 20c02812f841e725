"""Register-level views of the model for the top-level cases: table versions, spy words, playback."""

import numpy as np

from .frame import CELLS, FRAME_BITS, PAYLOAD_BITS, pack_frames, unpack_frame
from .geometry import MODULES
from .partition import run_crossing

SPY_CROSSINGS = 128
SPY_WORDS_PER_MODULE = 12
SPY_MODULE_STRIDE = 16
SPY_CROSSING_STRIDE = 128
OUTPUT_SPY_HALVES = 34
OUTPUT_SPY_STRIDE = 64
VALID_BIT = 31

CALIBRATION_BASE = 0x1000
GEOMETRY_BASE = 0x1200
INPUT_SPY_BASE = 0x8000
OUTPUT_SPY_BASE = 0xC000


class TableVersions:
    """Both versions of both tables and the active version, crossing by crossing.

    A commit makes the inactive version active from the crossing that next
    enters decode. Where that crossing lies is only known to within the
    transfer time, so the first crossing on the new version is an argument.
    """

    def __init__(self, calibration, geometry):
        calibration = np.asarray(calibration, dtype=np.int64)
        geometry = np.asarray(geometry, dtype=np.int64)
        self.calibration = np.array([calibration, calibration]) if calibration.ndim == 2 else calibration.copy()
        self.geometry = np.array([geometry, geometry]) if geometry.ndim == 2 else geometry.copy()
        self.active = 0
        self.commits = []

    def write_calibration(self, module, cell, value):
        self.calibration[1 - self.active, module, cell] = int(value) & 0x3FFFF

    def write_geometry(self, module, cell, value):
        self.geometry[1 - self.active, module, cell] = int(value) & 0x7FFFFFFF

    def read(self, address):
        """Table entry of the inactive version at a register address."""
        table, module, cell = table_entry(address)
        versions = self.calibration if table == "calibration" else self.geometry
        return int(versions[1 - self.active, module, cell])

    def commit(self, first_crossing):
        """The new version is used from first_crossing on, and the old one is refreshed from it."""
        if self.commits and first_crossing <= self.commits[-1][0]:
            raise ValueError("commits must come in crossing order")
        self.commits.append((first_crossing, 1 - self.active, self.calibration.copy(), self.geometry.copy()))
        self.active = 1 - self.active
        self.calibration[1 - self.active] = self.calibration[self.active]
        self.geometry[1 - self.active] = self.geometry[self.active]

    def at(self, crossing):
        """(version, calibration versions, geometry versions) that crossing is processed with."""
        version, calibration, geometry = 0, None, None
        for first, new_version, cal, geo in self.commits:
            if crossing >= first:
                version, calibration, geometry = new_version, cal, geo
        if calibration is None:
            if self.commits:
                _, _, calibration, geometry = self.commits[0]
            else:
                calibration, geometry = self.calibration, self.geometry
        return version, calibration, geometry

    def words(self, crossing, codes, valid, t_seed, bx):
        version, calibration, geometry = self.at(crossing)
        words, _ = run_crossing(codes, valid, calibration, geometry, t_seed, bx, version)
        return words


def table_entry(address):
    """(table, module, cell) of a table entry address."""
    for table, base in (("calibration", CALIBRATION_BASE), ("geometry", GEOMETRY_BASE)):
        offset = address - base
        if 0 <= offset < MODULES * 64:
            module, cell = divmod(offset, 64)
            if cell >= CELLS:
                raise ValueError(f"address 0x{address:04X} has no table entry behind it")
            return table, module, cell
    raise ValueError(f"address 0x{address:04X} is not a table entry")


def table_address(table, module, cell):
    base = CALIBRATION_BASE if table == "calibration" else GEOMETRY_BASE
    return base + 64 * module + cell


# Input spy

def input_spy_words(frame, valid):
    """Twelve 32-bit words of one module's frame f[0..359] and its valid bit."""
    frame = np.asarray(frame, dtype=np.int64)
    if frame.shape != (FRAME_BITS,):
        raise ValueError("a frame has 360 bits")
    weights = 1 << np.arange(32, dtype=np.int64)
    words = [int(np.sum(frame[32 * w:32 * w + 32] * weights)) for w in range(11)]
    words.append(int(np.sum(frame[PAYLOAD_BITS:] * weights[:8])) | int(bool(valid)) << VALID_BIT)
    return words


def frame_from_spy_words(words):
    """Inverse of input_spy_words: (frame bits, valid bit)."""
    words = [int(w) for w in words]
    if len(words) != SPY_WORDS_PER_MODULE:
        raise ValueError("a module takes twelve spy words")
    frame = np.zeros(FRAME_BITS, dtype=np.uint8)
    for w in range(11):
        frame[32 * w:32 * w + 32] = [(words[w] >> b) & 1 for b in range(32)]
    frame[PAYLOAD_BITS:] = [(words[11] >> b) & 1 for b in range(8)]
    return frame, bool(words[11] >> VALID_BIT & 1)


def input_spy_address(index, module, word):
    return INPUT_SPY_BASE + SPY_CROSSING_STRIDE * index + SPY_MODULE_STRIDE * module + word


def input_spy_block(frames, valid):
    """Window words of one crossing (128 addresses): frames (8, 360), valid (8)."""
    block = [0] * SPY_CROSSING_STRIDE
    for m in range(MODULES):
        block[SPY_MODULE_STRIDE * m:SPY_MODULE_STRIDE * m + SPY_WORDS_PER_MODULE] = input_spy_words(frames[m],
                                                                                                  valid[m])
    return block


def crossing_from_spy_block(block):
    """(codes (8, 48), valid (8), header bx (8), crc ok (8)) of one crossing's 128 window words."""
    codes = np.zeros((MODULES, CELLS), dtype=np.int64)
    valid, headers, crc = [], [], []
    for m in range(MODULES):
        frame, module_valid = frame_from_spy_words(block[SPY_MODULE_STRIDE * m:
                                                         SPY_MODULE_STRIDE * m + SPY_WORDS_PER_MODULE])
        bx, codes[m], crc_ok = unpack_frame(frame)
        valid.append(module_valid)
        headers.append(bx)
        crc.append(crc_ok)
    return codes, valid, headers, crc


# Output spy

def output_spy_halves(words):
    """34 halves of a 17-word output frame, upper half first."""
    if len(words) != 17:
        raise ValueError("an output frame has 17 words")
    halves = []
    for word in words:
        halves += [int(word) >> 32 & 0xFFFFFFFF, int(word) & 0xFFFFFFFF]
    return halves


def words_from_output_spy(halves):
    halves = [int(h) for h in halves]
    if len(halves) < OUTPUT_SPY_HALVES:
        raise ValueError("an output spy entry has 34 halves")
    return [halves[2 * j] << 32 | halves[2 * j + 1] for j in range(17)]


def output_spy_address(index, half):
    return OUTPUT_SPY_BASE + OUTPUT_SPY_STRIDE * index + half


# Playback

def playback_order(newest_index):
    """Spy indices in the order a playback sends them, oldest first."""
    return [(newest_index + 1 + k) % SPY_CROSSINGS for k in range(SPY_CROSSINGS)]


def playback_words(blocks, newest_index, first_bx, calibration, geometry, t_seed, version=0, enabled=0xFF):
    """Output words of a playback of the input spy.

    blocks[i] holds the 128 window words of index i. The played crossings take
    the core's own crossing numbers, first_bx for the oldest entry, and each
    module's stored valid bit, cleared where the module is not enabled.
    """
    result = []
    for k, index in enumerate(playback_order(newest_index)):
        codes, valid, _, _ = crossing_from_spy_block(blocks[index])
        valid = [v and bool(enabled >> m & 1) for m, v in enumerate(valid)]
        words, _ = run_crossing(codes, valid, calibration, geometry, t_seed, (first_bx + k) & 0xFFFF, version)
        result.append(words)
    return result


def spy_load(codes, valid, bx):
    """Window words of a spy load from codes (k, 8, 48), valid (k, 8) and header bx (k)."""
    codes = np.asarray(codes, dtype=np.int64)
    frames = pack_frames(np.repeat(np.asarray(bx, dtype=np.int64)[:, None], MODULES, axis=1), codes)
    return [input_spy_block(frames[k], valid[k]) for k in range(codes.shape[0])]


# Crossing numbers

def crossing_numbers(crossings, zeros):
    """bx of every crossing, 0 at each crossing of zeros (ascending).

    Before the first zero the front ends count as if they had followed an
    earlier one, so bx runs up to 65535 there.
    """
    zeros = sorted(int(z) for z in zeros)
    if not zeros:
        raise ValueError("a case needs at least one crossing zero")
    bx = np.zeros(crossings, dtype=np.int64)
    for n in range(crossings):
        base = max((z for z in zeros if z <= n), default=zeros[0])
        bx[n] = (n - base) & 0xFFFF
    return bx

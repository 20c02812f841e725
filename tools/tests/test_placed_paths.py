"""placed_paths.py on a small placed netlist written at test time."""

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "tools" / "placed_paths.py"


# A flip-flop away from its LUT takes its data on M, because F to DI stays inside one slice
def flip_flop(location, d, q, clock):
    return {"type": "TRELLIS_FF", "attributes": {"NEXTPNR_BEL": f"X{location[0]}/Y{location[1]}/SLICEA.FF0"},
            "parameters": {}, "port_directions": {"CLK": "input", "M": "input", "Q": "output"},
            "connections": {"CLK": [clock], "M": [d], "Q": [q]}}


def lut(location, a, f):
    return {"type": "TRELLIS_COMB", "attributes": {"NEXTPNR_BEL": f"X{location[0]}/Y{location[1]}/SLICEA.K0"},
            "parameters": {}, "port_directions": {"A": "input", "F": "output"},
            "connections": {"A": [a], "F": [f]}}


def write_netlist(folder):
    # launch (10, 10) -> LUT (13, 10) -> capture (10, 30), on clock net 2
    cells = {
        "launch": flip_flop((10, 10), 5, 3, 2),
        "logic": lut((13, 10), 3, 4),
        "capture": flip_flop((10, 30), 4, 6, 2),
    }
    netnames = {"rx_left_sclk": {"bits": [2]}, "q": {"bits": [3]}, "f": {"bits": [4]}, "d": {"bits": [5]},
                "out": {"bits": [6]}}
    path = folder / "placed.json"
    path.write_text(json.dumps({"modules": {"top": {"cells": cells, "netnames": netnames}}}))
    return path


def run(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_estimate_of_a_two_arc_path(tmp_path):
    code, output = run(write_netlist(tmp_path), "rx_left_sclk", "--speed", "7")
    assert code == 0, output
    # arcs of 3 + 2 * 3 and 3 + 15 + 2 * (3 + 5) units of 98 ps: 0.5 + 0.882 + 0.25 + 3.332 + 0.2 ns
    assert "5.16 ns" in output, output
    assert "capture.M at (10, 30)" in output, output


def test_unknown_clock_fails(tmp_path):
    code, output = run(write_netlist(tmp_path), "tx_sclk")
    assert code == 1
    assert "no timed endpoint" in output

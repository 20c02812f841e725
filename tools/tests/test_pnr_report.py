"""pnr_report.py on short nextpnr logs written here."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "tools" / "pnr_report.py"

UTIL = """Info: Device utilisation:
Info: \t          TRELLIS_IO:    53/   365    14%
Info: \t        TRELLIS_COMB: 60000/ 83640    71%
Info: \t          TRELLIS_FF: 50000/ 83640    59%

"""
ESTIMATE = "Info: Max frequency for clock '$glbnet$core_clk': 58.06 MHz (PASS at 48.00 MHz)\n"
ROUTED = """Info: Routing complete.
Info: Max frequency for clock '$glbnet$core_clk': 52.10 MHz (PASS at 48.00 MHz)
Info: Max frequency for clock '$glbnet$tx_sclk': 101.50 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock '$glbnet$rx_left_sclk': 131.10 MHz (PASS at 120.02 MHz)
Info: Max frequency for clock '$glbnet$rx_right_sclk': 128.40 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock '$glbnet$ref_clk_p$TRELLIS_IO_IN': 140.00 MHz (PASS at 40.00 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 150.00 MHz (PASS at 60.00 MHz)
Info: Max delay posedge $glbnet$core_clk -> posedge $glbnet$tx_sclk: 6.20 ns
Info: Program finished normally.
"""


def run(tmp_path, text):
    log = tmp_path / "nextpnr.log"
    log.write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), str(log)], capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def test_routed_run_passes(tmp_path):
    code, output = run(tmp_path, UTIL + ESTIMATE + ROUTED)
    assert code == 0, output
    assert "52.10" in output and "58.06" not in output
    assert "cross-clock posedge $glbnet$core_clk -> posedge $glbnet$tx_sclk: 6.20 ns" in output
    assert "hold: no violation" in output


def test_unrouted_run_fails(tmp_path):
    code, output = run(tmp_path, UTIL + ESTIMATE)
    assert code == 1
    assert "routing did not complete" in output


def test_missed_clock(tmp_path):
    code, output = run(tmp_path, UTIL + ROUTED.replace("101.50 MHz (PASS", "91.50 MHz (FAIL"))
    assert code == 2, output


def test_hold_violation(tmp_path):
    hold = "Info: 3 Hold/min time violations (showing 10 worst paths):\n"
    code, output = run(tmp_path, UTIL + ROUTED.replace("Info: Program", hold + "Info: Program"))
    assert code == 2, output
    assert "3 hold violation" in output


def test_missing_utilisation(tmp_path):
    code, output = run(tmp_path, ESTIMATE + ROUTED)
    assert code == 1
    assert "no device utilisation" in output


def test_crash_after_routing(tmp_path):
    code, output = run(tmp_path, UTIL + ROUTED.replace("Info: Program finished normally.\n", "ERROR: Unable to route\n"))
    assert code == 1
    assert "stopped after routing" in output


def test_missed_clock_as_error_line(tmp_path):
    failed = ROUTED.replace("Info: Max frequency for clock '$glbnet$tx_sclk': 101.50 MHz (PASS",
                            "ERROR: Max frequency for clock '$glbnet$tx_sclk': 91.50 MHz (FAIL")
    code, output = run(tmp_path, UTIL + failed + "0 warnings, 1 error\n")
    assert code == 2, output
    assert "91.50" in output


def test_default_target(tmp_path):
    # a netlist routed without packing checks its PLL clocks at nextpnr's default of 12 MHz
    code, output = run(tmp_path, UTIL + ROUTED.replace("(PASS at 48.00 MHz)", "(PASS at 12.00 MHz)"))
    assert code == 1, output
    assert "core_clk checked at 12.00 MHz" in output


def test_missing_clock(tmp_path):
    lines = [line for line in ROUTED.splitlines(keepends=True) if "rx_right_sclk" not in line]
    code, output = run(tmp_path, UTIL + "".join(lines))
    assert code == 1, output
    assert "no routed figure for rx_right_sclk" in output


def test_unknown_clock(tmp_path):
    extra = "Info: Max frequency for clock '$glbnet$spare_clk': 90.00 MHz (PASS at 12.00 MHz)\n"
    code, output = run(tmp_path, UTIL + ROUTED.replace("Info: Max delay", extra + "Info: Max delay"))
    assert code == 1, output
    assert "spare_clk is none" in output

"""cdc_report.py's spy classes on a small report written here, with the core and host clocks of the image."""

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "tools" / "cdc_report.py"

# (driver flop, endpoint flop, launch clock, capture clock, routed delay in ns), as the spy control names them
SPY_PATHS = [
    ("spy.armed", "spy.armed_meta", "host_clk", "core_clk", 1.1),
    ("spy.freeze_request", "spy.freeze_request_meta", "host_clk", "core_clk", 1.0),
    ("spy.playback_request", "spy.playback_request_meta", "host_clk", "core_clk", 1.2),
    ("spy.freeze_request_last", "spy.freeze_ack_meta", "core_clk", "host_clk", 0.9),
    ("spy.playback_request_last", "spy.playback_ack_meta", "core_clk", "host_clk", 1.0),
    ("spy.play_busy", "spy.playing_meta", "core_clk", "host_clk", 1.1),
    ("spy.status_toggle", "spy.status_meta", "core_clk", "host_clk", 1.0),
    ("spy.status_word_TRELLIS_FF_Q_3", "spy.status_sample_TRELLIS_FF_Q_3", "core_clk", "host_clk", 1.3),
]


def report_of(paths):
    nets = []
    for driver, endpoint, launch, capture, delay in paths:
        nets.append({"net": driver.split(".")[-1], "driver": driver, "event": f"posedge {launch}",
                     "endpoints": [{"cell": endpoint, "port": "M", "event": f"posedge {capture}", "delay": delay}]})
    return {"fmax": {"core_clk": {"achieved": 100.0, "constraint": 48.0},
                     "host_clk": {"achieved": 100.0, "constraint": 60.0}},
            "critical_paths": [], "detailed_net_timings": nets}


def run(tmp_path, paths):
    path = tmp_path / "report.json"
    path.write_text(json.dumps(report_of(paths)))
    result = subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def line_of(output, name):
    # the class name fills the first 22 columns
    return next(line for line in output.splitlines() if line[:22].strip() == name)


def test_spy_paths_pass(tmp_path):
    code, output = run(tmp_path, SPY_PATHS)
    assert code == 0, output
    assert "PASS at spy.playback_request_meta" in line_of(output, "spy requests")
    assert "PASS at spy.playing_meta" in line_of(output, "spy echoes, busy")
    assert "PASS at spy.status_meta" in line_of(output, "spy status toggle")
    assert "32.33" in line_of(output, "spy status") and "PASS" in line_of(output, "spy status")
    assert "unlisted crossings: none" in output


def test_status_sample_over_its_bound(tmp_path):
    # two host periods less 1 ns is 32.33 ns
    paths = SPY_PATHS[:-1] + [SPY_PATHS[-1][:4] + (32.4,)]
    code, output = run(tmp_path, paths)
    assert code == 2, output
    assert "FAIL at spy.status_sample" in line_of(output, "spy status")


def test_request_over_one_core_period(tmp_path):
    paths = [SPY_PATHS[0][:4] + (20.9,)] + SPY_PATHS[1:]
    code, output = run(tmp_path, paths)
    assert code == 2, output
    assert "FAIL at spy.armed_meta" in line_of(output, "spy requests")


def test_other_spy_register_is_unlisted(tmp_path):
    paths = SPY_PATHS + [("spy.status_word_TRELLIS_FF_Q_4", "spy.status_copy_TRELLIS_FF_Q_4", "core_clk", "host_clk", 1.0)]
    code, output = run(tmp_path, paths)
    assert code == 2, output
    assert "unlisted crossings: 1, FAIL" in output
    assert "core -> host: status_word_TRELLIS_FF_Q_4 -> spy.status_copy_TRELLIS_FF_Q_4" in output

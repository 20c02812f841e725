"""cdc_report.py on a two-clock design placed and routed here, and on broken copies of its report."""

import copy
import json
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "tools" / "cdc_report.py"
DESIGN = Path(__file__).resolve().parent / "cdc"
SOURCES = ["rtl/tpg_pkg.sv", "rtl/tpg_clocks.sv", "rtl/tpg_timing.sv", "rtl/tpg_crossing_timer.sv",
           str(DESIGN / "cdc_two_clock.sv")]


@pytest.fixture(scope="module")
def routed(tmp_path_factory):
    for tool in ("yosys", "yosys-config", "nextpnr-ecp5"):
        assert shutil.which(tool), f"missing tool {tool}"
    out = tmp_path_factory.mktemp("cdc")
    cells = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    subprocess.run(["yosys", "-q", "-p", f"read_slang -v {cells}/ecp5/cells_bb.v {' '.join(SOURCES)} --top cdc_two_clock",
                    "-p", f"synth_ecp5 -top cdc_two_clock -json {out}/synth.json"],
                   cwd=ROOT, check=True, timeout=120)
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--seed", "1", "--threads", "2",
                    "--json", f"{out}/synth.json", "--lpf", str(DESIGN / "cdc_two_clock.lpf"),
                    "--report", f"{out}/report.json", "--detailed-timing-report", "--write", f"{out}/routed.json",
                    "--log", f"{out}/nextpnr.log", "--quiet"],
                   cwd=ROOT, check=True, timeout=300)
    return out


def run(report, netlist=None):
    command = [sys.executable, str(SCRIPT), str(report)]
    if netlist:
        command += ["--netlist", str(netlist)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout


def line_of(output, name):
    return next(line for line in output.splitlines() if line.startswith(name))


def broken(routed, tmp_path, change):
    report = json.loads((routed / "report.json").read_text())
    change(report)
    path = tmp_path / "report.json"
    path.write_text(json.dumps(report))
    return path


def entries(report, net):
    return [entry for entry in report["detailed_net_timings"] if entry["net"] == net]


def test_routed_design_passes(routed):
    code, output = run(routed / "report.json", routed / "routed.json")
    assert code == 0, output
    assert "PASS at timer.strobe_meta" in line_of(output, "crossing strobe")
    assert " 63 " in line_of(output, "tag and bx")
    assert "40.67" in line_of(output, "tag and bx") and "PASS" in line_of(output, "tag and bx")
    assert "PASS" in line_of(output, "fast commands")
    assert "listed, no bound" in line_of(output, "domain resets")
    assert "unlisted crossings: none" in output


def test_mixed_net_needs_the_netlist(routed):
    code, output = run(routed / "report.json")
    assert code == 1, output
    assert "--netlist" in output


def test_missing_net_timings(routed, tmp_path):
    code, output = run(broken(routed, tmp_path, lambda report: report.pop("detailed_net_timings")),
                       routed / "routed.json")
    assert code == 1, output
    assert "missing section detailed_net_timings" in output


def test_strobe_over_its_bound(routed, tmp_path):
    # 21 ns is over one core period (20.83 ns)
    def slow(report):
        for entry in entries(report, "ref_strobe"):
            for endpoint in entry["endpoints"]:
                endpoint["delay"] = [20.9, 21.0]

    code, output = run(broken(routed, tmp_path, slow), routed / "routed.json")
    assert code == 2, output
    assert "FAIL at timer.strobe_meta" in line_of(output, "crossing strobe")
    assert "result: FAIL" in output


def test_unlisted_crossing(routed, tmp_path):
    def extra(report):
        entry = copy.deepcopy(entries(report, "ref_strobe")[0])
        entry["net"] = "ref_strobe_copy"
        entry["endpoints"][0]["cell"] = "timer.strobe_copy_TRELLIS_FF_Q"
        report["detailed_net_timings"].append(entry)

    code, output = run(broken(routed, tmp_path, extra), routed / "routed.json")
    assert code == 2, output
    assert "unlisted crossings: 1, FAIL" in output
    assert "ref -> core: ref_strobe_copy -> timer.strobe_copy_TRELLIS_FF_Q" in output


def test_unknown_clock(routed, tmp_path):
    def stray(report):
        entries(report, "ref_strobe")[0]["endpoints"][0]["event"] = "posedge stray_clk"

    code, output = run(broken(routed, tmp_path, stray), routed / "routed.json")
    assert code == 1, output
    assert "unknown clock stray_clk" in output


def test_clock_of_another_frequency(routed, tmp_path):
    def retimed(report):
        clock = next(name for name in report["fmax"] if "core" in name)
        report["fmax"][clock]["constraint"] = 50.0

    code, output = run(broken(routed, tmp_path, retimed), routed / "routed.json")
    assert code == 1, output
    assert "none of the image's clocks" in output


def test_unparsed_entry(routed, tmp_path):
    def torn(report):
        entries(report, "ref_strobe")[0]["endpoints"][0].pop("delay")

    code, output = run(broken(routed, tmp_path, torn), routed / "routed.json")
    assert code == 1, output
    assert "unparsed entry" in output

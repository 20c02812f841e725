"""Release route checks: flow/pnr.sh and flow/pnr_seeds.sh on stub tools, the usb_clk target and the routed LPF."""

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
DESIGN = Path(__file__).resolve().parent / "release"

# Clock table of the specification, by the name that pnr_report.py matches in a global net
CLOCKS = {"ref_clk": 40.0, "core_clk": 48.0, "rx_left_sclk": 120.0, "rx_right_sclk": 120.0, "tx_sclk": 100.0,
          "usb_clk": 60.0}
# nextpnr names a global net after the net it buffers, which for a pad clock is the input buffer's output
USB_NET = "$glbnet$usb_clk$TRELLIS_IO_IN"

UTIL = """Info: Device utilisation:
Info: \t          TRELLIS_IO:    53/   365    14%
Info: \t        TRELLIS_COMB: 60000/ 83640    71%
Info: \t          TRELLIS_FF: 50000/ 83640    59%

"""
ROUTED_CLOCKS = [("$glbnet$core_clk", 52.10, 48.0), ("$glbnet$tx_sclk", 101.50, 100.0),
                 ("$glbnet$rx_left_sclk", 131.10, 120.02), ("$glbnet$rx_right_sclk", 128.40, 120.0),
                 ("$glbnet$ref_clk_p$TRELLIS_IO_IN", 140.0, 40.0), (USB_NET, 95.20, 60.0)]


def routed_log(clocks=ROUTED_CLOCKS):
    lines = ["Info: Routing complete."]
    for net, achieved, target in clocks:
        result = "PASS" if achieved >= target else "FAIL"
        lines.append(f"Info: Max frequency for clock '{net}': {achieved:.2f} MHz ({result} at {target:.2f} MHz)")
    lines.append("Info: Program finished normally.")
    return UTIL + "\n".join(lines) + "\n"


def without_usb():
    return [clock for clock in ROUTED_CLOCKS if "usb_clk" not in clock[0]]


def with_usb(achieved, target):
    return without_usb() + [(USB_NET, achieved, target)]


def executable(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    path.chmod(0o755)


# pnr_report.py and the usb_clk target

def report(tmp_path, text):
    log = tmp_path / "nextpnr.log"
    log.write_text(text)
    result = subprocess.run([sys.executable, str(ROOT / "tools" / "pnr_report.py"), str(log)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def test_report_with_usb_clk_passes(tmp_path):
    code, output = report(tmp_path, routed_log())
    assert code == 0, output
    assert "timing: all clocks met" in output


def test_report_without_usb_clk_fails(tmp_path):
    code, output = report(tmp_path, routed_log(without_usb()))
    assert code != 0, output
    assert "usb_clk" in output


def test_report_with_usb_clk_at_default_target_fails(tmp_path):
    # a netlist routed without packing checks the host clock at nextpnr's default of 12 MHz
    code, output = report(tmp_path, routed_log(with_usb(95.20, 12.0)))
    assert code != 0, output
    assert "usb_clk" in output


def test_report_with_slow_usb_clk_fails(tmp_path):
    code, output = report(tmp_path, routed_log(with_usb(55.0, 60.0)))
    assert code != 0, output
    assert "timing: all clocks met" not in output


# routed LPF

def frequency_lines():
    lines = (ROOT / "constraints" / "fjord_tpg_routed.lpf").read_text().splitlines()
    found = []
    for line in lines:
        if line.startswith("FREQUENCY"):
            match = re.fullmatch(r'FREQUENCY NET "(\$glbnet\$[^"]+)" ([\d.]+) MHZ;', line.strip())
            assert match, f"unparsed line {line!r}"
            found.append((match.group(1), float(match.group(2))))
    return found


def test_routed_lpf_has_every_clock_at_its_target():
    found = frequency_lines()
    for key, target in CLOCKS.items():
        nets = [(net, mhz) for net, mhz in found if key in net]
        assert len(nets) == 1, f"{key}: {nets}"
        assert nets[0][1] == target, f"{key}: {nets}"
    assert (USB_NET, 60.0) in found


@pytest.fixture(scope="module")
def host_clock_placed(tmp_path_factory):
    for tool in ("yosys", "nextpnr-ecp5"):
        assert shutil.which(tool), f"missing tool {tool}"
    out = tmp_path_factory.mktemp("host_clock")
    subprocess.run(["yosys", "-q", "-p", f"read_slang {DESIGN / 'host_clock.sv'} --top host_clock",
                    "-p", f"synth_ecp5 -top host_clock -json {out}/synth.json"], cwd=ROOT, check=True, timeout=120)
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--seed", "1",
                    "--json", f"{out}/synth.json", "--lpf", "constraints/fjord_tpg.lpf", "--no-route",
                    "--write", f"{out}/placed.json", "--log", f"{out}/place.log", "--quiet"],
                   cwd=ROOT, check=True, timeout=120)
    return out


def test_routed_lpf_reaches_the_host_clock_net(host_clock_placed):
    # routed as flow/pnr.sh routes the placed image, so the port's own FREQUENCY is lost
    out = host_clock_placed
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8",
                    "--json", f"{out}/placed.json", "--lpf", "constraints/fjord_tpg.lpf",
                    "--lpf", "constraints/fjord_tpg_routed.lpf", "--no-pack", "--no-place",
                    "--log", f"{out}/nextpnr.log", "--quiet"], cwd=ROOT, check=True, timeout=120)
    log = (out / "nextpnr.log").read_text()
    figures = re.findall(r"Max frequency for clock '([^']+)': [\d.]+ MHz \((?:PASS|FAIL) at ([\d.]+) MHz\)",
                         log.split("Routing complete.")[-1])
    assert figures == [(USB_NET, "60.00")], figures


# flow/pnr.sh on stub tools

NEXTPNR = """import json
import os
import sys
from pathlib import Path

args = sys.argv[1:]
if "--version" in args:
    print("nextpnr-ecp5 stub")
    sys.exit(0)


def value(option):
    return Path(args[args.index(option) + 1])


with open(os.environ["STUB_CALLS"], "a") as calls:
    calls.write(" ".join(args) + "\\n")

# a placer or router that never finishes
if os.environ.get("STUB_HANG") == ("place" if "--no-route" in args else "route"):
    import time
    time.sleep(30)

if "--no-route" in args:
    value("--write").write_text(json.dumps({"settings": {"router": "router1"}}))
    value("--log").write_text("Info: placement only\\n")
    sys.exit(0)

value("--log").write_text(Path(os.environ["STUB_LOG"]).read_text())
value("--report").write_text(json.dumps({"fmax": {}, "critical_paths": [], "detailed_net_timings": []}))
value("--write").write_text("{}")
if os.environ["STUB_CONFIG"] == "yes":
    value("--textcfg").write_text(".device LFE5U-85F\\n")
"""

ECPPACK = """import os
import sys
from pathlib import Path

args = sys.argv[1:]
if os.environ["STUB_PACK"] != "yes":
    sys.exit("ecppack: stub failure")
bit = args[args.index("--bit") + 1] if "--bit" in args else [arg for arg in args if not arg.startswith("-")][-1]
Path(bit).write_text("bitstream\\n")
"""

CDC = """import os
import sys

print("result: " + ("PASS" if os.environ["STUB_CDC"] == "0" else "FAIL"))
sys.exit(int(os.environ["STUB_CDC"]))
"""


class Flow:
    """A copy of the place-and-route script, its inputs and the report scripts, with stub tools"""

    def __init__(self, tmp_path):
        self.root = tmp_path / "tree"
        for name in ("flow/pnr.sh", "flow/floorplan.py", "constraints/fjord_tpg.lpf",
                     "constraints/fjord_tpg_routed.lpf"):
            (self.root / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(ROOT / name, self.root / name)
        shutil.copytree(ROOT / "tools", self.root / "tools", ignore=shutil.ignore_patterns("tests", "__pycache__"))
        executable(self.root / "tools" / "cdc_report.py", CDC)
        executable(self.root / "tools" / "check_pins.py", "")
        executable(self.root / "tools" / "placement_png.py", "")
        executable(self.root / "bin" / "nextpnr-ecp5", f"#!{sys.executable}\n" + NEXTPNR)
        executable(self.root / "bin" / "ecppack", f"#!{sys.executable}\n" + ECPPACK)
        (self.root / "build" / "synth").mkdir(parents=True)
        (self.root / "build" / "synth" / "fjord_tpg_top.json").write_text("{}\n")
        self.out = self.root / "build" / "pnr"
        self.calls = self.root / "calls.txt"
        self.calls.write_text("")
        self.log = self.root / "stub.log"

    def run(self, log=None, config="yes", pack="yes", cdc=0, hang="none"):
        self.log.write_text(log or routed_log())
        env = dict(os.environ, PATH=f"{self.root / 'bin'}:{os.environ['PATH']}", BUILD=str(self.root / "build"),
                   STUB_CALLS=str(self.calls), STUB_LOG=str(self.log), STUB_CONFIG=config, STUB_PACK=pack,
                   STUB_CDC=str(cdc), STUB_HANG=hang, PNR_PLACE_SECONDS="2", PNR_ROUTE_SECONDS="2")
        result = subprocess.run(["bash", "flow/pnr.sh", "--speed", "8", "--seed", "5"], cwd=self.root, env=env,
                                capture_output=True, text=True, timeout=60)
        return result.returncode, result.stdout + result.stderr

    def routes(self):
        return sum("--no-pack" in line for line in self.calls.read_text().splitlines())

    def stamped(self):
        return (self.out / "pnr.stamp").exists()

    def packed(self):
        return (self.out / "fjord_tpg_top.bit").exists()


def test_pnr_passing_run_is_stamped_and_kept(tmp_path):
    flow = Flow(tmp_path)
    code, output = flow.run()
    assert code == 0, output
    assert flow.stamped() and flow.packed(), output

    code, output = flow.run()
    assert code == 0, output
    assert flow.routes() == 1, output


@pytest.mark.parametrize("step", ["place", "route"])
def test_pnr_step_at_its_time_limit_fails(tmp_path, step):
    flow = Flow(tmp_path)
    code, output = flow.run(hang=step)
    assert code != 0, output
    assert f"{'placement' if step == 'place' else 'routing'} stopped at its limit" in output, output
    assert flow.routes() == (0 if step == "place" else 1), output
    assert not flow.stamped() and not flow.packed(), output


@pytest.mark.parametrize("case, failure", [
    ("crossing", {"cdc": 2}),
    ("missed clock", {"log": routed_log(with_usb(55.0, 60.0)), "config": "no"}),
    ("no usb_clk figure", {"log": routed_log(without_usb())}),
    ("no configuration", {"config": "no"}),
    ("pack", {"pack": "no"}),
])
def test_pnr_failing_run_writes_no_stamp(tmp_path, case, failure):
    flow = Flow(tmp_path)
    code, output = flow.run(**failure)
    assert flow.routes() == 1, output
    assert code != 0, output
    assert not flow.stamped(), output


@pytest.mark.parametrize("case, failure", [
    ("crossing", {"cdc": 2}),
    ("missed clock", {"log": routed_log(with_usb(55.0, 60.0)), "config": "no"}),
    ("no configuration", {"config": "no"}),
])
def test_pnr_rerun_repeats_the_failure(tmp_path, case, failure):
    flow = Flow(tmp_path)
    flow.run(**failure)
    code, output = flow.run(**failure)
    assert code != 0, output
    assert flow.routes() == 2, output


def test_pnr_rerun_after_a_failure_routes_again(tmp_path):
    flow = Flow(tmp_path)
    flow.run(cdc=2)
    code, output = flow.run()
    assert code == 0, output
    assert flow.routes() == 2, output
    assert flow.stamped() and flow.packed(), output


# flow/pnr_seeds.sh on a stub flow/pnr.sh

MET = "timing: all clocks met"
MISSED = "timing: 1 clock(s) missed"


def seed_case(status, summary, bit):
    lines = ['mkdir -p "$out"']
    if summary:
        lines.append(f"printf '%s\\n' 'hold: no violation reported' '{summary}' > \"$out/summary.txt\"")
    if bit:
        lines.append(': > "$out/fjord_tpg_top.bit"')
    lines.append(f"exit {status}")
    return "; ".join(lines)


def seeds(tmp_path, cases):
    """Runs flow/pnr_seeds.sh with each seed's pnr.sh giving (exit status, summary line, bitstream)"""
    root = tmp_path / "tree"
    (root / "flow").mkdir(parents=True)
    shutil.copy(ROOT / "flow" / "pnr_seeds.sh", root / "flow" / "pnr_seeds.sh")
    branches = "\n".join(f"  {seed}) {seed_case(*case)} ;;" for seed, case in cases.items())
    executable(root / "flow" / "pnr.sh", f"""#!/usr/bin/env bash
while [ $# -gt 0 ]; do
  case "$1" in
    --seed) seed=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) shift ;;
  esac
done
case "$seed" in
{branches}
esac
exit 1
""")
    build = root / "build"
    build.mkdir()
    result = subprocess.run(["bash", "flow/pnr_seeds.sh", "8"], cwd=root, env=dict(os.environ, BUILD=str(build)),
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def seed_lines(output):
    table = {}
    for line in output.splitlines():
        fields = line.split(maxsplit=1)
        if fields and fields[0] in ("5", "1", "2", "3"):
            assert fields[0] not in table, output
            table[fields[0]] = fields[1] if len(fields) > 1 else ""
    assert sorted(table) == ["1", "2", "3", "5"], output
    return table


def test_seeds_pass_with_the_committed_seed_and_one_other(tmp_path):
    code, output = seeds(tmp_path, {5: (0, MET, True), 1: (2, MET, True), 2: (1, None, False),
                                    3: (0, MET, True)})
    assert code == 0, output
    seed_lines(output)


def test_seeds_fail_on_a_crossing_failure_of_the_committed_seed(tmp_path):
    # pnr.sh exits 2 after its summary when the crossing check fails, and still packs
    code, output = seeds(tmp_path, {5: (2, MET, True), 1: (0, MET, True), 2: (0, MET, True),
                                    3: (2, MISSED, False)})
    assert code != 0, output
    table = seed_lines(output)
    assert table["5"] != table["1"], output


@pytest.mark.parametrize("case, cases", [
    ("committed seed", {5: (0, MET, False), 1: (0, MET, True), 2: (2, MISSED, False), 3: (2, MISSED, False)}),
    ("other seed", {5: (0, MET, True), 1: (0, MET, False), 2: (2, MISSED, False), 3: (2, MISSED, False)}),
])
def test_seeds_fail_without_a_bitstream(tmp_path, case, cases):
    code, output = seeds(tmp_path, cases)
    assert code != 0, output
    table = seed_lines(output)
    assert table["5"] != table["1"], output


def test_seeds_fail_when_only_others_meet(tmp_path):
    code, output = seeds(tmp_path, {5: (2, MISSED, False), 1: (0, MET, True), 2: (0, MET, True),
                                    3: (0, MET, True)})
    assert code != 0, output

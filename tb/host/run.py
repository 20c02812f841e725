#!/usr/bin/env python3
"""Run every bridge case, check it, and check that the runs outside the pin budget fail."""
import argparse
import json
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent


def simulate(out, run):
    folder = out / "cases" / run["case"]
    binary = out / f"tb_{run['build']}" / "tb_host"
    log = folder / "host.log"
    arguments = [str(binary), f"+stimulus={folder / 'stimulus.txt'}", f"+log={log}"]
    arguments += [f"+{key}={value}" for key, value in run["plusargs"].items()]
    try:
        result = subprocess.run(arguments, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return run, "timeout", 1, "simulation did not end within 600 s"
    (folder / "sim.txt").write_text(result.stdout + result.stderr)
    check = subprocess.run([sys.executable, str(HERE / "check.py"), str(folder), str(log), "--outcomes"],
                           capture_output=True, text=True)
    (folder / "check.txt").write_text(check.stdout + check.stderr)
    return run, result.returncode, check.returncode, check.stdout + check.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--only")
    args = parser.parse_args()
    out = Path(args.out)
    runs = json.loads((out / "cases" / "runs.json").read_text())
    if args.only:
        runs = [run for run in runs if run["case"] == args.only]
    failed = 0
    with ThreadPoolExecutor(args.jobs) as pool:
        for run, sim_code, check_code, text in pool.map(lambda r: simulate(out, r), runs):
            name = run["case"]
            if run["expect_fail"] is None:
                if sim_code != 0 or check_code != 0:
                    failed += 1
                    print(f"{name}: FAIL (simulation exit {sim_code})")
                    print("\n".join(text.splitlines()[-25:]))
                else:
                    print(text.strip().splitlines()[-1])
                continue
            # a run outside the budget must fail, and for the reason it was made for
            reason = run["expect_fail"]
            log = (out / "cases" / name / "host.log").read_text()
            caught = check_code != 0 and (reason != "setup" or "setup is" in log)
            if caught:
                print(f"{name}: failed as it must ({reason}): {text.strip().splitlines()[-1]}")
            else:
                failed += 1
                print(f"{name}: FAIL, a run outside the pin budget ({reason}) passed")
    # the checker must fail on a corrupted expected value
    basic = out / "cases" / "basic"
    if (basic / "host.log").exists():
        corrupt = subprocess.run([sys.executable, str(HERE / "check.py"), str(basic), str(basic / "host.log"),
                                  "--corrupt"], capture_output=True, text=True)
        if corrupt.returncode == 0:
            failed += 1
            print("check.py passed with a corrupted expected value")
        else:
            print("corrupted expected value was caught")
    print(f"host: {len(runs) - failed} of {len(runs)} runs as expected" if not failed else
          f"host: {failed} runs not as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

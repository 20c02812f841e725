#!/usr/bin/env python3
"""Spy window answer and read-back times at the bridge pins: tools/readback_time.py [--build DIR]"""

import argparse
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path[:0] = [str(ROOT / "model"), str(ROOT / "host")]

from tpgmodel import toplevel  # noqa: E402
from tpgmodel.hostcases import (ARMED, SPY_CONTROL, HostPlan, Traffic, ok, write_case)  # noqa: E402

USB_CLK_PS = 1e6 / 60
BLOCK_WORDS = 1024
SPY_CROSSINGS = 128


def build_case(folder):
    """Single reads and writes of SPY_CONTROL and both spy windows, then a block read of the input window."""
    traffic = Traffic(2100, 1)
    plan = HostPlan()
    input_word = toplevel.INPUT_SPY_BASE + 3
    output_word = toplevel.OUTPUT_SPY_BASE + 3
    crossing = 700
    for address, write, label in ((SPY_CONTROL, False, "control read"), (input_word, False, "input read"),
                                  (output_word, False, "output read"), (SPY_CONTROL, True, "control write"),
                                  (input_word, True, "input write")):
        plan.at(crossing)
        if write:
            value = ARMED if address == SPY_CONTROL else 0
            plan.write(address, value, label, ok())
        else:
            plan.read(address, label, ok())
        crossing += 2
    plan.at(crossing)
    plan.block_read(toplevel.INPUT_SPY_BASE, BLOCK_WORDS, "input block read", ok())
    timing = {"host_clock": {"ppm": 0.0, "drift_ns": 0.0, "insertion_ns": 3.0},
              "host_stall": {"rx_per_mille": 0, "tx_per_mille": 0},
              "check_to": -1, "lock_by": traffic.crossings - 1}
    write_case(folder, "readback", traffic, [], plan, 1, timing)
    return [packet["label"] for packet in plan.packets]


def packet_times(answers, labels):
    """Last request byte and every answer byte of each packet, in ps, from the run's answer log."""
    last_request = {}
    answer_bytes = []
    for line in answers.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "read":
            last_request[int(fields[2])] = int(fields[1])
        elif fields and fields[0] == "write":
            answer_bytes.append(int(fields[1]))
    # Every answer leaves before the next packet is taken, so the answers are
    # cut from the byte log by their lengths.
    lengths = {"control read": 6, "input read": 6, "output read": 6, "control write": 2, "input write": 2,
               "input block read": 2 + 4 * BLOCK_WORDS}
    times = {}
    start = 0
    for index, label in enumerate(labels):
        count = lengths[label]
        if index not in last_request or start + count > len(answer_bytes):
            raise SystemExit(f"readback_time: no complete answer to {label} in {answers}")
        times[label] = (last_request[index], answer_bytes[start:start + count])
        start += count
    if start != len(answer_bytes):
        raise SystemExit(f"readback_time: {len(answer_bytes) - start} answer bytes left over in {answers}")
    return times


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.environ.get("BUILD", "build"))
    arguments = parser.parse_args(argv)
    build = pathlib.Path(arguments.build).resolve()
    folder = build / "readback" / "top_readback"
    labels = build_case(folder)
    run = subprocess.run(["bash", "tb/top/run.sh", str(folder)], cwd=ROOT, env=dict(os.environ, BUILD=str(build)))
    if run.returncode != 0:
        print(f"readback_time: the top-level run failed with exit status {run.returncode}")
        return 1
    times = packet_times(build / "top" / "run" / "top_readback" / "answers.txt", labels)

    def answer_clocks(label):
        request, answer = times[label]
        return (answer[0] - request) / USB_CLK_PS

    for label in labels[:-1]:
        print(f"{label:14s} first answer byte {answer_clocks(label):6.1f} usb_clk cycles after the last request byte")
    for label, reference in (("input read", "control read"), ("input write", "control write"),
                             ("output read", "control read")):
        print(f"{label:14s} {answer_clocks(label) - answer_clocks(reference):6.1f} cycles more than the {reference}")
    request, answer = times["input block read"]
    seconds = (answer[-1] - request) * 1e-12
    per_byte = (answer[-1] - answer[0]) / (len(answer) - 1) / USB_CLK_PS
    whole = seconds * SPY_CROSSINGS * 128 / BLOCK_WORDS
    print(f"block read of {BLOCK_WORDS} input window words: {seconds * 1e6:.1f} us from the last request byte to the "
          f"last answer byte, {per_byte:.2f} usb_clk cycles a byte")
    print(f"the input spy's {SPY_CROSSINGS} crossings (16,384 words) at that rate: {whole * 1e3:.2f} ms")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Setup is read at the slow corner and hold at the fast one
CHECKS = [("ss_100C_1v60", "max", "setup"), ("ff_n40C_1v95", "min", "hold")]
ROW_KINDS = {"call", "cell", "cell_arc", "clock", "diode", "end", "loaded", "macro_pin", "nearest", "port", "reference",
             "register", "sdc", "sink", "slack", "width", "worst"}
SCAN_CELL = re.compile(r"^sky130_fd_sc_hd__(sdf|sedf|sdlclkp)")
SLICE_MASTER = "macropixel_slice"
SOURCE = "scan_en"


def fail(message):
    print(f"scan_enable_paths: FAIL {message}")
    sys.exit(1)


def read_report(path):
    if not path.is_file():
        fail(f"{path} is missing")
    pins = set()
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind not in ROW_KINDS:
            fail(f"{path} line {number}: unknown row kind {kind!r}")
        if kind == "cell":
            if len(fields) < 4:
                fail(f"{path} line {number}: a cell row with {len(fields)} fields")
            master = fields[1]
            if SCAN_CELL.match(master):
                pins.update(f"{name}/SCE" for name in fields[3:] if name)
            elif master == SLICE_MASTER:
                pins.update(f"{name}/{SOURCE}" for name in fields[3:] if name)
        elif kind == "slack":
            if len(fields) != 7:
                fail(f"{path} line {number}: a slack row with {len(fields)} fields, not 7")
            _, bound, check, _, value, endpoint, startpoint = fields
            try:
                slack = float(value)
            except ValueError:
                fail(f"{path} line {number}: slack {value!r} is not a number")
            slacks[(bound, check, endpoint)] = (slack, startpoint)
    return pins, slacks


def judge(folder, mode):
    for corner, bound, check in CHECKS:
        path = folder / "timing" / mode / corner / "sta.tsv"
        pins, slacks = read_report(path)
        if not pins:
            fail(f"{path}: no scan cell or slice found in the cell rows")
        listed = {endpoint: value for (row_bound, row_check, endpoint), value in slacks.items()
                  if row_bound == bound and row_check == check}
        missing = sorted(pin for pin in pins if pin not in listed)
        if missing:
            fail(f"{folder.name} {mode} {corner}: {len(missing)} of {len(pins)} scan-enable pins have no {check} "
                 f"path, for example {', '.join(missing[:3])}")
        foreign = sorted(pin for pin in pins if listed[pin][1] != SOURCE)
        if foreign:
            pin = foreign[0]
            fail(f"{folder.name} {mode} {corner}: {pin} is timed from {listed[pin][1]}, not from {SOURCE}")
        worst = min(pins, key=lambda pin: listed[pin][0])
        print(f"scan_enable_paths: {folder.name} {mode} {corner} {check}: {len(pins)} pins timed from {SOURCE}, "
              f"worst {listed[worst][0]:+.3f} ns at {worst}")


def main():
    parser = argparse.ArgumentParser(description="Paths from scan_en to every SCE pin in a sign-off timing report.")
    parser.add_argument("signoff", nargs="+", type=Path, help="sign-off folders, such as build/signoff/tdc_readout")
    parser.add_argument("--mode", default="shift")
    arguments = parser.parse_args()
    for folder in arguments.signoff:
        judge(folder, arguments.mode)
    print("scan_enable_paths: PASS")


if __name__ == "__main__":
    main()

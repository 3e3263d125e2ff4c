#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
RAILS = ["VPWR", "VGND"]
SUPPLY_MV = 1800.0
LIMIT_MV = 0.025 * SUPPLY_MV
REPORTS = {"frozen": {"top": ROOT / "build/signoff/tdc_readout/report.json",
                      "slice": ROOT / "build/signoff/macropixel_slice/report.json"},
           "eco": {"top": ROOT / "build/signoff/tdc_readout_eco/report.json",
                   "slice": ROOT / "build/signoff/macropixel_slice_eco/report.json"},
           "spare": {"top": ROOT / "build/signoff/tdc_readout_spare/report.json",
                     "slice": ROOT / "build/signoff/macropixel_slice_spare/report.json"},
           "metal": {"top": ROOT / "build/signoff/tdc_readout_metal/report.json",
                     "slice": ROOT / "build/signoff/macropixel_slice_metal/report.json"},
           "respin": {"top": ROOT / "build/signoff/tdc_readout_respin/report.json",
                      "slice": ROOT / "build/signoff/macropixel_slice_respin/report.json"},
           "power": {"top": ROOT / "build/signoff/tdc_readout_power/report.json",
                     "slice": ROOT / "build/signoff/macropixel_slice_respin/report.json"}}


def absolute(text):
    return Path(text).absolute()


def fail(message):
    sys.exit(f"ir_sum: FAIL: {message}")


def figure(report, check, name, path):
    value = report.get("figures", {}).get(name, check.get("figures", {}).get(name))
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        fail(f"{path}: no figure {name}")
    return float(value)


# Drop per rail in mV, from the items drop/NET of the ir check, else the level's worst drop for both rails
def drops(path):
    if not path.exists():
        fail(f"no sign-off report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check or "ir" in report.get("not_run", []):
        fail(f"{path}: the ir check was not run")
    worst_mv = figure(report, check, "ir_drop_mv", path)
    worst_pct = figure(report, check, "ir_drop_pct", path)

    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.search(r"([0-9.eE+-]+) mV", item.get("text", ""))
        if not match:
            fail(f"{path}: unparsed item {name}: '{item.get('text')}'")
        found[name[len("drop/"):]] = float(match.group(1))
    if not found:
        print(f"ir_sum: note: {path} has no drop per net, its worst drop counts for both rails")
        found = {rail: worst_mv for rail in RAILS}
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        fail(f"{path}: no drop for {' '.join(missing)}")
    if max(found.values()) > worst_mv * 1.01 + 0.01:
        fail(f"{path}: a net drops {max(found.values())} mV, more than the figure ir_drop_mv {worst_mv}")
    return found, worst_pct


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the top and a slice added per rail.")
    parser.add_argument("--variant", choices=REPORTS, default="frozen",
                        help="the frozen design, the late change, the spare-cell base of release 1.1, "
                             "its metal-only change, the base-layer change of that, "
                             "or the lower-power top of release 1.4")
    parser.add_argument("--top", type=absolute, help="the top's sign-off report, in place of the variant's")
    parser.add_argument("--slice", type=absolute, help="the slice's sign-off report, in place of the variant's")
    arguments = parser.parse_args()
    reports = REPORTS[arguments.variant]

    top, top_pct = drops(arguments.top or reports["top"])
    block, block_pct = drops(arguments.slice or reports["slice"])
    print(f"ir_sum: worst drop {top_pct:.3f}% at the top, {block_pct:.3f}% in the slice")

    faults = 0
    for rail in RAILS:
        total = top[rail] + block[rail]
        verdict = "over" if total > LIMIT_MV else "within"
        print(f"ir_sum: {rail} top {top[rail]:.2f} mV + slice {block[rail]:.2f} mV = {total:.2f} mV "
              f"({100 * total / SUPPLY_MV:.2f}%), {verdict} {LIMIT_MV:.1f} mV")
        faults += total > LIMIT_MV
    if faults:
        fail(f"{faults} rails drop more than 2.5% of {SUPPLY_MV / 1000:.1f} V across both levels")
    print("ir_sum: PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Cost of the spare base and of the metal-only change, from the sign-off reports of each level."""
import argparse
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
LEVELS = ["macropixel_slice", "tdc_readout"]
VARIANTS = ["eco", "spare", "metal"]
FIGURES = [
    ("placed_cells", "Placed cells", "{:.0f}"),
    ("cell_area_um2", "Cell area (um2)", "{:.0f}"),
    ("utilisation_pct", "Utilization (%)", "{:.2f}"),
    ("leakage_power_mw", "Leakage, tt (uW)", "{:.3f}"),
    ("power_mw", "Power, tt workload (mW)", "{:.3f}"),
    ("ir_drop_mv", "Worst static drop (mV)", "{:.3f}"),
    ("setup_slack_ns", "Setup slack (ns)", "{:+.3f}"),
    ("hold_slack_ns", "Hold slack (ns)", "{:+.3f}"),
    ("wire_length_um", "Wire length (um)", "{:.0f}"),
]
SCALE = {"leakage_power_mw": 1000.0}


def fail(message):
    print(f"spare_cost: FAIL: {message}")
    sys.exit(1)


def figures(folder):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"{path} is missing")
    report = json.loads(path.read_text())
    if report.get("verdict") not in ("PASS", "OPEN", "FAIL"):
        fail(f"{path}: verdict {report.get('verdict')} is no whole run")
    values = {}
    for name, _, _ in FIGURES:
        if name not in report["figures"]:
            fail(f"{path}: figure {name} is missing")
        entry = report["figures"][name]
        values[name] = float(entry["value"] if isinstance(entry, dict) else entry) * SCALE.get(name, 1.0)
    return report["verdict"], values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", type=pathlib.Path, default=ROOT / "build/signoff")
    arguments = parser.parse_args()

    for level in LEVELS:
        runs = {variant: figures(arguments.signoff / f"{level}_{variant}") for variant in VARIANTS}
        header = ["Figure"] + [f"{variant} ({runs[variant][0]})" for variant in VARIANTS] + ["spare - eco",
                                                                                          "metal - spare"]
        rows = []
        for name, label, style in FIGURES:
            values = [runs[variant][1][name] for variant in VARIANTS]
            rows.append([label] + [style.format(value) for value in values]
                        + [style.format(values[1] - values[0]).replace("+", "") if "slack" not in name
                           else style.format(values[1] - values[0]),
                           style.format(values[2] - values[1]).replace("+", "") if "slack" not in name
                           else style.format(values[2] - values[1])])
        widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        print(level)
        print(rule)
        print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
        print(rule)
        for row in rows:
            print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        print(rule)
        print()


if __name__ == "__main__":
    main()

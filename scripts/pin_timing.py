#!/usr/bin/env python3
"""Link timing at the pins of tdc_readout, read from the hand-off Liberty views.

For each group of pins it gives the largest setup and hold over the pins and both data edges, or the range of
clock-to-output at the given load, against the rising edge at the clk pin. It fails when a view is missing, when
a group matches no pin, or when a pin of a group has no arc of the kind that the group asks for.
"""
import argparse
import re
import sys
from pathlib import Path

# Group label, pin name pattern, kind of figure
GROUPS = [
    ("cmd_data*, cmd_valid", r"cmd_data\[\d+\]|cmd_valid", "constraint"),
    ("m_axis_tready", r"m_axis_tready", "constraint"),
    ("cmd_ready", r"cmd_ready", "output"),
    ("m_axis_tdata*, tvalid, tlast, tuser", r"m_axis_tdata\[\d+\]|m_axis_tvalid|m_axis_tlast|m_axis_tuser(\[\d+\])?",
     "output"),
]


def groups_of(text, keyword):
    """Yield (argument, body) of every group 'keyword(argument) { body }' in text, braces matched."""
    for match in re.finditer(r'\b%s\s*\(\s*"?([^")]*)"?\s*\)\s*\{' % keyword, text):
        depth, position = 1, match.end()
        while depth and position < len(text):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        if depth:
            raise ValueError(f"unbalanced braces after {keyword}({match.group(1)})")
        yield match.group(1), text[match.end():position - 1]


def numbers(body, name):
    match = re.search(r'\b%s\s*\(\s*"([^"]*)"' % name, body)
    if not match:
        return None
    return [float(value) for value in match.group(1).replace(" ", "").split(",")]


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    for index in range(len(points) - 1):
        if x <= points[index + 1] or index == len(points) - 2:
            x0, x1, y0, y1 = points[index], points[index + 1], values[index], values[index + 1]
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0)
    raise ValueError("no points")


def pin_arcs(library):
    """Map each pin name to a list of (timing_type, body) of its arcs related to clk."""
    arcs = {}
    for name, body in groups_of(library, "pin"):
        for _, timing in groups_of(body, "timing"):
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', timing)
            kind = re.search(r'timing_type\s*:\s*"?([^";]+)"?\s*;', timing)
            if related and related.group(1).strip() == "clk" and kind:
                arcs.setdefault(name, []).append((kind.group(1).strip(), timing))
    return arcs


def corner_figures(path, load):
    library = path.read_text()
    arcs = pin_arcs(library)
    figures = []
    for label, pattern, kind in GROUPS:
        pins = sorted(name for name in arcs if re.fullmatch(pattern, name))
        if not pins:
            raise ValueError(f"{path}: no pin with clk arcs matches the group {label}")
        if kind == "constraint":
            setup, hold = [], []
            for pin in pins:
                for timing_type, body in arcs[pin]:
                    edges = [value for _, group in groups_of(body, "rise_constraint") for value in numbers(group, "values")]
                    edges += [value for _, group in groups_of(body, "fall_constraint") for value in numbers(group, "values")]
                    if timing_type == "setup_rising":
                        setup += edges
                    elif timing_type == "hold_rising":
                        hold += edges
                if not setup or not hold:
                    raise ValueError(f"{path}: {pin} lacks a setup or hold arc to clk")
            figures.append((label, "Setup, hold", f"{max(setup):.3f}, {max(hold):.3f} ns"))
        else:
            delays = []
            for pin in pins:
                found = False
                for timing_type, body in arcs[pin]:
                    if timing_type != "rising_edge":
                        continue
                    for table in ("cell_rise", "cell_fall"):
                        for _, group in groups_of(body, table):
                            points, values = numbers(group, "index_1"), numbers(group, "values")
                            if not points or not values or len(points) != len(values):
                                raise ValueError(f"{path}: {pin} {table} is not a one-dimensional load table")
                            delays.append(interpolate(points, values, load))
                            found = True
                if not found:
                    raise ValueError(f"{path}: {pin} has no clock-to-output arc")
            figures.append((label, "Clock to output", f"{min(delays):.3f} to {max(delays):.3f} ns"))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("views", type=Path, help="hand-off folder, for example build/handoff/frozen")
    parser.add_argument("--corners", nargs="+", default=["ss_100C_1v60", "ff_n40C_1v95"])
    parser.add_argument("--load", type=float, default=0.030, help="output load in pF")
    arguments = parser.parse_args()
    try:
        table = {}
        for corner in arguments.corners:
            path = arguments.views / f"tdc_readout_{corner}.lib"
            if not path.is_file():
                raise ValueError(f"{path} is missing")
            for label, figure, value in corner_figures(path, arguments.load):
                table.setdefault((label, figure), []).append(value)
    except ValueError as error:
        print(f"pin_timing: FAIL: {error}")
        return 1
    print(f"pin_timing: {arguments.views}, load {arguments.load * 1000:.0f} fF, corners {' '.join(arguments.corners)}")
    for (label, figure), values in table.items():
        print(f"pin_timing: {label:38s} {figure:16s} " + "  |  ".join(values))
    return 0


if __name__ == "__main__":
    sys.exit(main())

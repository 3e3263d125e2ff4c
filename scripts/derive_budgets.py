#!/usr/bin/env python3
import argparse
import hashlib
import math
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref"
CELL_LIB = KIT / "sky130_fd_sc_hd/lib"
SRAM_LIB = KIT / "sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
SESSION = ROOT / "scripts/derive_budgets.tcl"
SIGNOFF = ROOT / "build/signoff"
# Each variant's budgets come from its own sign-off runs of both levels, and go into its own budgets SDC, named by
# its mode SDCs, and its own sign-off configuration. The late change's slice is timed in the late change's top.
VARIANTS = {
    "frozen": {"runs": {"tdc_readout": "tdc_readout", "macropixel_slice": "macropixel_slice"},
               "stem": "macropixel_slice", "configuration": ROOT / "signoff/macropixel_slice.toml"},
    "eco": {"runs": {"tdc_readout": "tdc_readout_eco", "macropixel_slice": "macropixel_slice_eco"},
            "stem": "macropixel_slice_eco", "configuration": ROOT / "signoff/macropixel_slice_eco.toml"},
}
SECTION = "# PORT BUDGETS\n"
NEXT_SECTION = "# DRIVERS AND LOADS\n"

# Setup at the slow corner only, hold at every corner that the slice signs off at
SIDES = {"ss_100C_1v60": ["setup", "hold"], "ff_n40C_1v95": ["hold"], "tt_025C_1v80": ["hold"]}
CORNERS = list(SIDES)
MODES = ["func", "shift"]
COPIES = [f"u_slice{copy}" for copy in range(4)]
SETUP_MARGIN_NS = 0.10
HOLD_MARGIN_NS = 0.05
TOLERANCE_NS = 0.001  # flat timing's

# PORT GROUPS
# Named as in the slice's SDC, whose port lists the budgets file reuses
GROUPS = [
    ("array_inputs", "input", ["pix_win_*"]),
    ("array_outputs", "output", ["pix_enable*", "pix_arm*"]),
    ("control_inputs", "input", ["rst_n", "ctl_*"]),
    ("control_outputs", "output", ["rsp_*", "upd_*"]),
    ("scan_inputs", "input", ["scan_en", "scan_in*"]),
    ("scan_outputs", "output", ["scan_out*"]),
]


def absolute(text):
    return Path(text).absolute()


def fail(message):
    sys.exit(f"derive_budgets: FAIL: {message}")


def run(command, log, timeout, environment=None, directory=ROOT):
    try:
        result = subprocess.run(command, cwd=directory, capture_output=True, text=True, timeout=timeout,
                                env={**os.environ, **(environment or {})})
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran over {timeout} s, see {log}")
    log.write_text(result.stdout + result.stderr)
    return result


# A pattern's * is a wildcard, and a bus's name stands for its bits, as in the sign-off configuration
def matches(pattern, name):
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))) + r"(\[\d+\])?", name) is not None


def views(run_name):
    layout = SIGNOFF / run_name / "layout/final.v"
    spef = {corner: SIGNOFF / run_name / f"parasitics/{corner}.spef" for corner in CORNERS}
    missing = [str(path) for path in [layout, *spef.values()] if not path.exists()]
    if missing:
        fail(f"{run_name}: the sign-off run has no {' '.join(missing)}")
    return layout, spef


def fingerprint(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()[:16]


def session(design, stem, mode, corner, netlists, spef, scratch, constraints):
    tag = f"{design}.{mode}.{corner}"
    environment = {
        "BUDGET_DESIGN": design, "BUDGET_MODE": mode, "BUDGET_SIDES": " ".join(SIDES[corner]),
        "BUDGET_SDC": f"constraints/{stem}.{mode}.sdc",
        "BUDGET_PINS": str(scratch / f"slice_pins.{mode}.{corner}.txt"),
        "BUDGET_LIBERTY": f"{CELL_LIB}/sky130_fd_sc_hd__{corner}.lib {SRAM_LIB}",
        "BUDGET_NETLISTS": " ".join(map(str, netlists)),
        "BUDGET_SPEF": " ".join(f"{path} {file}" for path, file in spef),
    }
    log = scratch / f"{tag}.log"
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SESSION)]
    result = run(command, log, 1800, environment, constraints)
    lines = result.stdout.splitlines()
    errors = [line for line in lines + result.stderr.splitlines() if line.startswith("Error")]
    if result.returncode or errors or "BUDGET done" not in lines:
        fail(f"the {tag} session did not finish, see {log}\n  " + "\n  ".join(errors[:5]))

    def number(text):
        return None if text == "none" else float(text)

    found = {"ports": {}, "clocks": {}}
    for line in lines:
        if not line.startswith("BUDGET ") or line == "BUDGET done":
            continue
        fields = line.split()
        try:
            if fields[1] == "port" and fields[2] == "-" and len(fields) == 8:
                found["ports"][fields[3], fields[5]] = (fields[4], number(fields[6]), number(fields[7]))
            elif fields[1] == "port" and fields[2] in COPIES and len(fields) == 7:
                found["ports"][fields[2], fields[3], fields[5]] = number(fields[6])
            elif fields[1] == "clock" and len(fields) == 4:
                found["clocks"][fields[2]] = float(fields[3])
            else:
                raise ValueError
        except ValueError:
            fail(f"{log}: unparsed line '{line}'")
    return found


# BOUNDARY
# A port's boundary is the delay at which the slice alone times it exactly as the whole design does: its slack
# alone at a zero delay less the flat slack (setup), or the flat slack less that (hold)
def boundary(figure):
    if figure["zero"] is None or figure["flat"] is None:
        return None
    if figure["side"] == "setup":
        return figure["zero"] - figure["flat"]
    return figure["flat"] - figure["zero"]


def worst_boundary(figures, corner=None):
    if corner is None:
        return max((value for figure in figures if figure["side"] == "setup"
                    and (value := boundary(figure)) is not None), default=None)
    return min((value for figure in figures if figure["side"] == "hold" and figure["corner"] == corner
                and (value := boundary(figure)) is not None), default=None)


# The worst boundary with its margin, rounded outward to 10 ps. A minimum is never above 0, because that would take
# credit for the hold delay cells and long wires that the top puts in front of the slice pins, which a placed top
# or a new build of it need not have. Sign-off wants a maximum above 0, so the least is 10 ps.
def budget_of(figures, parent=None):
    found = {}
    late = worst_boundary(figures)
    found["max"] = parent["max"] if late is None else \
        max(0.01, math.ceil(round((late + SETUP_MARGIN_NS) * 100, 6)) / 100)
    for corner in CORNERS:
        early = worst_boundary(figures, corner)
        found[corner] = parent[corner] if early is None else \
            min(0.0, math.floor(round((early - HOLD_MARGIN_NS) * 100, 6)) / 100)
    return found


def slice_slack(figure, budget):
    if figure["zero"] is None:
        return None
    if figure["side"] == "setup":
        return figure["zero"] - budget["max"]
    return figure["zero"] + budget[figure["corner"]]


def short_of(figures, budget):
    missed = {}
    for figure in figures:
        slack = slice_slack(figure, budget)
        if slack is not None and slack < 0 and slack < missed.get(figure["port"], (0.0,))[0]:
            missed[figure["port"]] = (slack, figure["side"], figure["corner"])
    return missed


# OUTPUT
def sdc_text(units, sources, variant):
    target = "budgets" if variant == "frozen" else f"budgets-{variant}"
    lines = [
        f"# Generated by scripts/derive_budgets.py (make {target}). Edit the script and run it again, not this file.",
        f"# From the sign-off netlists of the {'late change' if variant == 'eco' else 'frozen design'}: the top "
        f"(sha256 {sources['tdc_readout']}) and the slice (sha256 {sources['macropixel_slice']}).",
        "", "# CORNER", "# Minimum delays differ by corner, named by the one cell library that the session has loaded",
        "set budget_libraries [get_libs -quiet sky130_fd_sc_hd__*]",
        "if {[llength $budget_libraries] != 1} {",
        '  error "macropixel_slice budgets: the session must load exactly one sky130_fd_sc_hd corner"', "}",
        "set budget_corner [string map {sky130_fd_sc_hd__ {}} [get_name $budget_libraries]]",
        f"set budget_column [lsearch -exact {{{' '.join(CORNERS)}}} $budget_corner]",
        'if {$budget_column < 0} { error "macropixel_slice budgets: no budgets for the corner $budget_corner" }']
    for group, direction, _ in GROUPS:
        lines += ["", f"# {group.replace('_', ' ').upper()}"]
        for unit in [unit for unit in units if unit["group"] == group]:
            ports = f"${group}" if unit["level"] == "group" else f"[get_ports {{{unit['name']}}}]"
            lows = " ".join(f"{unit['budget'][corner]:.2f}" for corner in CORNERS)
            lines.append(f"set_{direction}_delay {{*}}$outside -max {unit['budget']['max']:.2f} {ports}")
            lines.append(f"set_{direction}_delay {{*}}$outside -min [lindex {{{lows}}} $budget_column] {ports}")
    return "\n".join(lines) + "\n"


def toml_text(units, variant):
    target = "budgets" if variant == "frozen" else f"budgets-{variant}"
    lines = [SECTION.rstrip(), f"# Generated by scripts/derive_budgets.py (make {target}). Each minimum is the largest",
             "# of the corners' minimums, which the budgets SDC gives corner by corner."]
    for level in ("port", "group"):
        for unit in [unit for unit in units if unit["level"] == level]:
            low = max(unit["budget"][corner] for corner in CORNERS)
            names = ", ".join(f'"{name}"' for name in unit["patterns"])
            lines += ["[[timing.port]]", f"name = [{names}]",
                      f"{unit['direction']}_ns = [{low:.2f}, {unit['budget']['max']:.2f}]", ""]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Slice port budgets from the routed top's boundary.")
    parser.add_argument("--apply", action="store_true",
                        help="write the budgets SDC and the port budgets of the slice's sign-off configuration")
    parser.add_argument("--patch", type=absolute, help="apply a patch to copies of the constraints first")
    parser.add_argument("--variant", choices=VARIANTS, default="frozen", help="the frozen design or the late change")
    parser.add_argument("--scratch", type=absolute, default=ROOT / "build/budgets/derivation")
    arguments = parser.parse_args()
    if arguments.apply and arguments.patch:
        fail("--apply writes budgets from the committed constraints only, not from a patched copy")
    variant = arguments.variant
    stem = VARIANTS[variant]["stem"]
    budgets_sdc = ROOT / f"constraints/{stem}.budgets.sdc"
    configuration_path = VARIANTS[variant]["configuration"]

    scratch = arguments.scratch
    scratch.mkdir(parents=True, exist_ok=True)
    for path in [SESSION, SRAM_LIB, *(CELL_LIB / f"sky130_fd_sc_hd__{corner}.lib" for corner in CORNERS)]:
        if not path.exists():
            fail(f"missing {path}")
    for path in [budgets_sdc, *(ROOT / f"constraints/{stem}.{mode}.sdc" for mode in MODES)]:
        if not path.exists():
            fail(f"missing {path}")
    configurations = {configuration_path: configuration_path.read_text()}
    for path, configuration in configurations.items():
        if configuration.count(SECTION) != 1 or configuration.count(NEXT_SECTION) != 1 \
                or configuration.index(SECTION) > configuration.index(NEXT_SECTION):
            fail(f"{path} needs one '{SECTION.strip()}' section followed by one '{NEXT_SECTION.strip()}'")

    # CONSTRAINTS
    # The SDC files name each other from the project's root, so a patched copy gets a root of its own
    constraints = ROOT
    if arguments.patch:
        constraints = scratch / "patched"
        shutil.rmtree(constraints, ignore_errors=True)
        shutil.copytree(ROOT / "constraints", constraints / "constraints")
        result = run(["patch", "-p1", "-d", str(constraints), "-i", str(arguments.patch)],
                     scratch / "patch.log", 60)
        if result.returncode:
            fail(f"{arguments.patch} does not apply:\n{result.stdout}{result.stderr}")

    # SESSIONS
    # The slice alone lists the pins that the whole design times, so it comes first in each pair
    runs = VARIANTS[variant]["runs"]
    top_netlist, top_spef = views(runs["tdc_readout"])
    slice_netlist, slice_spef = views(runs["macropixel_slice"])
    sources = {"tdc_readout": fingerprint(top_netlist), "macropixel_slice": fingerprint(slice_netlist)}
    print(f"derive_budgets: top {top_netlist} ({sources['tdc_readout']}), slice {slice_netlist} "
          f"({sources['macropixel_slice']}), parasitics of each corner from the sign-off runs")

    def pair(mode, corner):
        alone = session("macropixel_slice", stem, mode, corner, [slice_netlist], [("-", slice_spef[corner])],
                        scratch, constraints)
        flat_spef = [("-", top_spef[corner])] + [(copy, slice_spef[corner]) for copy in COPIES]
        flat = session("tdc_readout", "tdc_readout", mode, corner, [top_netlist, slice_netlist], flat_spef, scratch,
                       constraints)
        return mode, corner, alone, flat

    with ThreadPoolExecutor(max_workers=4) as pool:
        outcomes = list(pool.map(lambda job: pair(*job), [(mode, corner) for mode in MODES for corner in CORNERS]))

    # FIGURES
    # One for each port, side, mode, corner and copy
    figures = []
    for mode, corner, alone, flat in outcomes:
        for (name, side), (direction, committed, zero) in alone["ports"].items():
            groups = [group for group, way, patterns in GROUPS
                      if way == direction and any(matches(pattern, name) for pattern in patterns)]
            if not groups:
                fail(f"port {name} ({direction}) is in no port group")
            for copy in COPIES:
                if (copy, name, side) not in flat["ports"]:
                    fail(f"{mode} {corner}: no flat figure for {copy}/{name} {side}")
                figures.append({"mode": mode, "corner": corner, "port": name, "group": groups[0], "side": side,
                                "copy": copy, "committed": committed, "zero": zero,
                                "flat": flat["ports"][copy, name, side]})

    report = []

    def say(text):
        print(f"derive_budgets: {text}")
        report.append(text)

    # COMMITTED BUDGETS
    # Overruns as the flat timing check counts them, by group
    overruns = defaultdict(list)
    for figure in figures:
        if figure["committed"] is not None and figure["flat"] is not None \
                and figure["flat"] < figure["committed"] - TOLERANCE_NS:
            overruns[figure["group"], figure["side"], figure["corner"], figure["mode"]].append(
                figure["committed"] - figure["flat"])
    say("overruns of the committed budgets, func mode (figures, worst ns):")
    for group, _, _ in GROUPS:
        for side in ("setup", "hold"):
            for corner in CORNERS:
                if found := overruns.get((group, side, corner, "func")):
                    say(f"  {group:16} {side:5} {corner:13} {len(found):5} {max(found):7.3f}")
    for mode in MODES:
        counts = [sum(len(found) for key, found in overruns.items() if key[2:] == (corner, mode)) for corner in CORNERS]
        say(f"  {mode}: " + ", ".join(f"{count} at {corner}" for count, corner in zip(counts, CORNERS)))

    say("mean register clock arrival (ns), func mode:")
    for mode, corner, alone, flat in outcomes:
        if mode == "func":
            copies = ", ".join(f"{copy} {flat['clocks'][copy]:.3f}" for copy in COPIES)
            say(f"  {corner}: slice alone {alone['clocks']['-']:.3f}; flat: whole {flat['clocks']['whole']:.3f}, "
                f"top {flat['clocks']['top']:.3f}, {copies}")

    # UNITS
    # A group's budget covers its worst port. A port where the slice cannot meet that gets a budget of its own.
    units = []
    unmet = {}
    for group, direction, patterns in GROUPS:
        members = [figure for figure in figures if figure["group"] == group]
        if any(worst_boundary(members, corner) is None for corner in [None, *CORNERS]):
            fail(f"{group}: no port of the group is timed both alone and flat on every side and corner")
        budget = budget_of(members)
        units.append({"level": "group", "group": group, "direction": direction, "name": group,
                      "patterns": patterns, "members": members, "budget": budget})
        for port in sorted(short_of(members, budget)):
            own = [figure for figure in members if figure["port"] == port]
            units.append({"level": "port", "group": group, "direction": direction, "name": port,
                          "patterns": [port], "members": own, "budget": budget_of(own, budget)})
            unmet |= short_of(own, units[-1]["budget"])

    # CHECKS
    # Each port takes its own budget where it has one, else its group's
    unit_of = {}
    for unit in units:
        for figure in unit["members"]:
            unit_of[figure["port"]] = unit
    closest = {}
    for figure in figures:
        slack = slice_slack(figure, unit_of[figure["port"]]["budget"])
        if slack is None or figure["flat"] is None:
            continue
        if figure["flat"] < slack - TOLERANCE_NS:
            fail(f"{figure['copy']}/{figure['port']} {figure['side']} {figure['mode']} {figure['corner']} would "
                 f"still overrun its budget")
        gap = (figure["flat"] - slack, f"{figure['copy']}/{figure['port']} {figure['mode']} {figure['corner']}")
        closest[figure["side"]] = min(gap, closest.get(figure["side"], gap))

    say(f"budgets (ns), worst boundary and budget, margins {SETUP_MARGIN_NS:.2f} (max) and {HOLD_MARGIN_NS:.2f} (min):")
    say(f"  {'':24} {'max':>14}" + "".join(f"{'min ' + corner[:2]:>16}" for corner in CORNERS)
        + "   slice alone setup, hold")

    def pair_text(value, budget):
        return f"{math.nan if value is None else value:8.3f} {budget:6.2f}"

    for unit in units:
        mine = [figure for figure in unit["members"] if unit_of[figure["port"]] is unit]
        slacks = {side: min((slack for figure in mine if figure["side"] == side
                             and (slack := slice_slack(figure, unit["budget"])) is not None), default=math.nan)
                  for side in ("setup", "hold")}
        limits = [pair_text(worst_boundary(unit["members"]), unit["budget"]["max"])]
        limits += [pair_text(worst_boundary(unit["members"], corner), unit["budget"][corner]) for corner in CORNERS]
        say(f"  {unit['level'] + ' ' + unit['name']:24} " + "  ".join(limits)
            + f"   {slacks['setup']:7.3f} {slacks['hold']:6.3f}")
    for side, (gap, where) in sorted(closest.items()):
        say(f"closest {side} figure: flat {gap:.3f} ns above the slice alone at {where}")

    if unmet:
        for port, (slack, side, corner) in sorted(unmet.items(), key=lambda item: item[1])[:10]:
            say(f"the slice cannot meet the top's boundary at {port}: {slack:.3f} ns of {side} slack alone at {corner}")
        (scratch / "budgets.txt").write_text("\n".join(report) + "\n")
        fail(f"the slice cannot meet the top's boundary at {len(unmet)} ports, so no budget is written")

    # WRITE
    sdc = sdc_text(units, sources, variant)
    block = toml_text(units, variant)
    (scratch / budgets_sdc.name).write_text(sdc)
    (scratch / "port_budgets.toml").write_text(block)
    (scratch / "budgets.txt").write_text("\n".join(report) + "\n")
    if arguments.apply:
        budgets_sdc.write_text(sdc)
        for path, configuration in configurations.items():
            head, tail = configuration.split(SECTION)
            path.write_text(head + block + NEXT_SECTION + tail.split(NEXT_SECTION, 1)[1])
        print(f"derive_budgets: wrote {budgets_sdc.relative_to(ROOT)} and the port budgets in "
              f"{configuration_path.relative_to(ROOT)}")
    else:
        print(f"derive_budgets: budgets in {scratch}, not applied")
    print("derive_budgets: PASS")


if __name__ == "__main__":
    main()

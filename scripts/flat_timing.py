#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
KIT_LIB = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/lib"
SRAM_LIB = ROOT / "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
SESSION = ROOT / "scripts/flat_timing.tcl"
SIGNOFF = {"frozen": {"tdc_readout": ROOT / "build/signoff/tdc_readout",
                      "macropixel_slice": ROOT / "build/signoff/macropixel_slice"},
           "eco": {"tdc_readout": ROOT / "build/signoff/tdc_readout_eco",
                   "macropixel_slice": ROOT / "build/signoff/macropixel_slice_eco"},
           "spare": {"tdc_readout": ROOT / "build/signoff/tdc_readout_spare",
                     "macropixel_slice": ROOT / "build/signoff/macropixel_slice_spare"},
           "metal": {"tdc_readout": ROOT / "build/signoff/tdc_readout_metal",
                     "macropixel_slice": ROOT / "build/signoff/macropixel_slice_metal"},
           "respin": {"tdc_readout": ROOT / "build/signoff/tdc_readout_respin",
                      "macropixel_slice": ROOT / "build/signoff/macropixel_slice_respin"},
           "power": {"tdc_readout": ROOT / "build/signoff/tdc_readout_power",
                     "macropixel_slice": ROOT / "build/signoff/macropixel_slice_respin"}}
RESULTS = {"frozen": {"tdc_readout": ROOT / "build/tdc_readout/results",
                      "macropixel_slice": ROOT / "build/macropixel_slice/results/sky130hd/macropixel_slice/base"},
           "eco": {"tdc_readout": ROOT / "build/tdc_readout_eco/results",
                   "macropixel_slice": ROOT / "build/macropixel_slice_eco/results/sky130hd/macropixel_slice/base"},
           "spare": {"tdc_readout": ROOT / "build/tdc_readout_spare/results",
                     "macropixel_slice": ROOT / "build/macropixel_slice_spare/results/sky130hd/macropixel_slice/base"},
           "metal": {"tdc_readout": ROOT / "build/tdc_readout_metal/results",
                     "macropixel_slice": ROOT / "build/macropixel_slice_metal/results/sky130hd/macropixel_slice/base"},
           "respin": {"tdc_readout": ROOT / "build/tdc_readout_respin/results",
                      "macropixel_slice": ROOT / "build/macropixel_slice_respin/results/sky130hd/macropixel_slice/base"},
           "power": {"tdc_readout": ROOT / "build/tdc_readout_power/results",
                     "macropixel_slice": ROOT / "build/macropixel_slice_respin/results/sky130hd/macropixel_slice/base"}}
SCRATCH = {"frozen": ROOT / "build/checks/flat_timing", "eco": ROOT / "build/checks/flat_timing_eco",
           "spare": ROOT / "build/checks/flat_timing_spare", "metal": ROOT / "build/checks/flat_timing_metal",
           "respin": ROOT / "build/checks/flat_timing_respin", "power": ROOT / "build/checks/flat_timing_power"}
# The slice's mode SDCs, whose port budgets come from each variant's own routed top. The spare base and the
# metal-only change, its base-layer change and the lower-power top on that slice are signed off on the late
# change's budgets, so they are timed against them here too.
SLICE_SDC_STEM = {"frozen": "macropixel_slice", "eco": "macropixel_slice_eco", "spare": "macropixel_slice_eco",
                  "metal": "macropixel_slice_eco", "respin": "macropixel_slice_eco", "power": "macropixel_slice_eco"}
SIDES = {"ss_100C_1v60": ["setup", "hold"], "ff_n40C_1v95": ["hold"]}
MODES = ["func", "shift"]
PLACED = ["6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb"]
TOLERANCE_NS = 0.001


def absolute(text):
    return Path(text).absolute()


def fail(message):
    sys.exit(f"flat_timing: FAIL: {message}")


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


# A level's netlist and SPEF per corner: the sign-off run's, else with --placed a netlist written from the
# latest database and no parasitics. The flow's own 6_final.spef is one extraction for every corner, and
# timing both levels on it once gave a 0.44 ns worse hold figure at ff than the corner's own extraction, so it
# is not used.
def views(name, variant, placed, chosen, scratch):
    layout = SIGNOFF[variant][name] / "layout/final.v"
    if not placed and not chosen:
        if not layout.exists():
            fail(f"{name}: no sign-off layout {layout}; run the sign-off command first, or use --placed")
        spef = {corner: SIGNOFF[variant][name] / f"parasitics/{corner}.spef" for corner in SIDES}
        missing = [str(path) for path in spef.values() if not path.exists()]
        if missing:
            fail(f"{name}: sign-off layout without parasitics {' '.join(missing)}")
        print(f"flat_timing: {name} from {layout}, parasitics of each corner from the sign-off run")
        return layout, spef, True

    results = RESULTS[variant][name]
    database = chosen or next((results / stage for stage in PLACED if (results / stage).exists()), None)
    if not database or not database.exists():
        fail(f"{name}: no placed database {database or results}")
    netlist = scratch / f"{name}.v"
    script = scratch / f"{name}_netlist.tcl"
    netlist.unlink(missing_ok=True)
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)]
    result = run(command, scratch / f"{name}_netlist.log", 600)
    if result.returncode or not netlist.exists():
        fail(f"openroad could not write {netlist} from {database}")
    print(f"flat_timing: {name} from {database}, no parasitics")
    return netlist, {}, database.name.startswith(("4_", "5_", "6_"))


def session(design, stem, mode, corner, netlists, spef, propagated, scratch, constraints):
    tag = f"{design}.{mode}.{corner}"
    environment = {
        "FLAT_DESIGN": design, "FLAT_MODE": mode, "FLAT_SIDES": " ".join(SIDES[corner]),
        "FLAT_SDC": f"constraints/{stem}.{mode}.sdc",
        "FLAT_PINS": str(scratch / f"slice_pins.{mode}.{corner}.txt"),
        "FLAT_LIBERTY": f"{KIT_LIB}/sky130_fd_sc_hd__{corner}.lib {SRAM_LIB}",
        "FLAT_NETLISTS": " ".join(map(str, netlists)), "FLAT_PROPAGATED": "1" if propagated else "0",
        "FLAT_SPEF": " ".join(f"{path} {file}" for path, file in spef),
    }
    log = scratch / f"{tag}.log"
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SESSION)]
    result = run(command, log, 1800, environment, constraints)
    lines = result.stdout.splitlines()
    errors = [line for line in lines + result.stderr.splitlines() if line.startswith("Error")]
    if result.returncode or errors or "FLAT done" not in lines:
        fail(f"the {tag} session did not finish, see {log}\n  " + "\n  ".join(errors[:5]))
    figures = {}
    for line in lines:
        if not line.startswith("FLAT ") or line == "FLAT done":
            continue
        fields = line.split()
        if len(fields) not in (5, 6):
            fail(f"{log}: unparsed line '{line}'")
        key = tuple(fields[1:-1])
        figures[key] = None if fields[-1] == "none" else float(fields[-1])
    return figures


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the top with its four slices.")
    parser.add_argument("--variant", choices=RESULTS, default="frozen",
                        help="the frozen design, the late change, the spare-cell base of release 1.1, "
                             "its metal-only change, the base-layer change of that, "
                             "or the lower-power top of release 1.4")
    parser.add_argument("--placed", action="store_true", help="time the latest databases without parasitics")
    parser.add_argument("--database", action="append", default=[], metavar="LEVEL=ODB",
                        help="time this database of a level, without parasitics")
    parser.add_argument("--patch", type=absolute, help="apply a patch to copies of the constraints first")
    parser.add_argument("--scratch", type=absolute)
    arguments = parser.parse_args()
    variant = arguments.variant

    scratch = arguments.scratch or SCRATCH[variant]
    scratch.mkdir(parents=True, exist_ok=True)
    for path in [SESSION, SRAM_LIB, *(KIT_LIB / f"sky130_fd_sc_hd__{corner}.lib" for corner in SIDES)]:
        if not path.exists():
            fail(f"missing {path}")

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

    # VIEWS
    chosen = {level: absolute(path) for level, path in (entry.split("=", 1) for entry in arguments.database)}
    if set(chosen) - set(RESULTS[variant]):
        fail(f"--database names a level other than {' or '.join(RESULTS[variant])}")
    top_netlist, top_spef, top_clocked = views("tdc_readout", variant, arguments.placed, chosen.get("tdc_readout"),
                                               scratch)
    slice_netlist, slice_spef, slice_clocked = views("macropixel_slice", variant, arguments.placed,
                                                     chosen.get("macropixel_slice"), scratch)
    propagated = top_clocked and slice_clocked
    if not propagated:
        print("flat_timing: note: clocks are ideal, because a level has no clock tree yet")

    # SESSIONS
    # The slice on its own comes first in each pair, because it lists the pins that the whole design times
    def pair(mode, corner):
        alone_spef = [("-", slice_spef[corner])] if slice_spef else []
        flat_spef = ([("-", top_spef[corner])] if top_spef else []) + \
            ([(f"u_slice{p}", slice_spef[corner]) for p in range(4)] if slice_spef else [])
        alone = session("macropixel_slice", SLICE_SDC_STEM[variant], mode, corner, [slice_netlist], alone_spef,
                        propagated, scratch, constraints)
        flat = session("tdc_readout", "tdc_readout", mode, corner, [top_netlist, slice_netlist], flat_spef, propagated, scratch,
                       constraints)
        return mode, corner, alone, flat

    with ThreadPoolExecutor(max_workers=4) as pool:
        outcomes = list(pool.map(lambda job: pair(*job), [(mode, corner) for mode in MODES for corner in SIDES]))

    # SLACK AND BUDGETS
    # A slice port's budget is kept when the flat slack at its pins is no worse than the slice's own
    faults = 0
    for mode, corner, alone, flat in outcomes:
        for key, slack in sorted(flat.items()):
            if key[0] != "group":
                continue
            _, group, side = key
            text = "no path" if slack is None else f"{slack:8.3f} ns"
            verdict = "NOT TIMED" if slack is None else "VIOLATED" if slack < 0 else ""
            print(f"flat_timing: {mode:5} {corner} {side:5} {group:14} {text} {verdict}")
            faults += bool(verdict)

        overruns = []
        untimed = 0
        for key, own in alone.items():
            _, _, port, side = key
            for copy in range(4):
                whole = flat.get(("port", f"u_slice{copy}", port, side), "missing")
                if whole == "missing":
                    fail(f"{mode} {corner}: no flat figure for u_slice{copy}/{port}")
                untimed += own is not None and whole is None
                if own is None or whole is None:
                    continue
                if whole < own - TOLERANCE_NS:
                    overruns.append((whole - own, f"u_slice{copy}/{port} {side}: flat slack {whole:.3f} ns, "
                                                  f"slice alone {own:.3f} ns", f"{port.split('[')[0]} {side}"))
        for margin, text, _ in sorted(overruns)[:10]:
            print(f"flat_timing: {mode:5} {corner} budget overrun {-margin:.3f} ns at {text}")
        # The overruns by port group and check, with the worst of each
        groups = {}
        for margin, _, group in overruns:
            count, worst = groups.get(group, (0, 0.0))
            groups[group] = (count + 1, min(worst, margin))
        for group, (count, worst) in sorted(groups.items()):
            print(f"flat_timing: {mode:5} {corner} overruns at {group}: {count}, worst {-worst:.3f} ns")
        print(f"flat_timing: {mode:5} {corner} {len(overruns)} slice port budget overruns, "
              f"{untimed} slice port figures that only the slice times")
        faults += len(overruns)

    if faults:
        fail(f"{faults} violations or budget overruns, sessions in {scratch}")
    print("flat_timing: PASS")


if __name__ == "__main__":
    main()

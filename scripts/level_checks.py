#!/usr/bin/env python3
import argparse
import csv
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
KIT_LIB = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/lib"
SRAM_LIB = ROOT / "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
SLICE_LIB = {"frozen": ROOT / "build/macropixel_slice/views/macropixel_slice_ss_100C_1v60.lib",
             "eco": ROOT / "build/macropixel_slice_eco/views/macropixel_slice_ss_100C_1v60.lib",
             "spare": ROOT / "build/macropixel_slice_spare/views/macropixel_slice_ss_100C_1v60.lib",
             "metal": ROOT / "build/macropixel_slice_metal/views/macropixel_slice_ss_100C_1v60.lib",
             "respin": ROOT / "build/macropixel_slice_respin/views/macropixel_slice_ss_100C_1v60.lib",
             "power": ROOT / "build/macropixel_slice_respin/views/macropixel_slice_ss_100C_1v60.lib"}
SESSION = ROOT / "scripts/level_checks.tcl"
ORDER = ROOT / "flow/floorplan/pin_order.tsv"
RESULTS = {"frozen": {"macropixel_slice": ROOT / "build/macropixel_slice/results/sky130hd/macropixel_slice/base",
                      "tdc_readout": ROOT / "build/tdc_readout/results"},
           "eco": {"macropixel_slice": ROOT / "build/macropixel_slice_eco/results/sky130hd/macropixel_slice/base",
                   "tdc_readout": ROOT / "build/tdc_readout_eco/results"},
           "spare": {"macropixel_slice": ROOT / "build/macropixel_slice_spare/results/sky130hd/macropixel_slice/base",
                     "tdc_readout": ROOT / "build/tdc_readout_spare/results"},
           "metal": {"macropixel_slice": ROOT / "build/macropixel_slice_metal/results/sky130hd/macropixel_slice/base",
                     "tdc_readout": ROOT / "build/tdc_readout_metal/results"},
           "respin": {"macropixel_slice": ROOT / "build/macropixel_slice_respin/results/sky130hd/macropixel_slice/base",
                      "tdc_readout": ROOT / "build/tdc_readout_respin/results"},
           "power": {"macropixel_slice": ROOT / "build/macropixel_slice_respin/results/sky130hd/macropixel_slice/base",
                     "tdc_readout": ROOT / "build/tdc_readout_power/results"}}
SCRATCH = {"frozen": ROOT / "build/checks/level_checks", "eco": ROOT / "build/checks/level_checks_eco",
           "spare": ROOT / "build/checks/level_checks_spare", "metal": ROOT / "build/checks/level_checks_metal",
           "respin": ROOT / "build/checks/level_checks_respin", "power": ROOT / "build/checks/level_checks_power"}
STAGES = ["6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb"]
TOLERANCE_UM = 0.01


def absolute(text):
    return Path(text).absolute()


def fail(message):
    sys.exit(f"level_checks: FAIL: {message}")


def run(command, log, timeout, environment=None):
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout,
                                env={**os.environ, **(environment or {})})
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran over {timeout} s, see {log}")
    log.write_text(result.stdout + result.stderr)
    return result


def measure(level, database, clocked, slice_lib, scratch):
    libraries = [KIT_LIB / "sky130_fd_sc_hd__ss_100C_1v60.lib"]
    if level == "tdc_readout":
        libraries += [SRAM_LIB] + ([slice_lib] if clocked else [])
    for path in [database, SESSION, *libraries]:
        if not path.exists():
            fail(f"{level}: missing {path}")
    environment = {"LEVEL_NAME": level, "LEVEL_DB": str(database), "LEVEL_CLOCKED": "1" if clocked else "0",
                   "LEVEL_LIBERTY": " ".join(map(str, libraries)),
                   "FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow")}
    log = scratch / f"{level}.log"
    command = ["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", str(SESSION)]
    result = run(command, log, 1800, environment)
    lines = result.stdout.splitlines()
    if result.returncode or "LEVEL done" not in lines or any(line.startswith("Error") for line in lines):
        fail(f"{level}: the openroad session did not finish, see {log}")

    # A port or slice pin without exactly one box keeps its count and no position
    def shape(count, layer, box):
        return (int(count), layer, *(map(float, box) if count == "1" else [0.0] * 4))

    found = {"pins": {}, "slices": {}, "abstract": {}, "slice_clock": {}}
    for line in lines:
        fields = line.split()
        if not fields or fields[0] not in ("LEVEL", "PIN", "SLICE", "ABSTRACT") or line == "LEVEL done":
            continue
        try:
            if fields[0] == "PIN" and len(fields) == 8:
                found["pins"][fields[1]] = shape(fields[2], fields[3], fields[4:])
            elif fields[0] == "SLICE" and len(fields) == 9:
                found["slices"][(fields[1], fields[2])] = shape(fields[3], fields[4], fields[5:])
            elif fields[0] == "ABSTRACT" and len(fields) == 7:
                found["abstract"][fields[1]] = shape("1", fields[2], fields[3:])
            elif fields[:2] == ["LEVEL", "utilization"]:
                found["utilization"] = float(fields[2])
            elif fields[:2] == ["LEVEL", "insertion"]:
                found["insertion"] = tuple(map(float, fields[3:6]))
            elif fields[:2] == ["LEVEL", "idle_spares"] and len(fields) == 3:
                found["idle_spares"] = int(fields[2])
            elif fields[:2] == ["LEVEL", "slice_clock"]:
                found["slice_clock"][fields[2]] = float(fields[3])
            elif fields[:2] in (["LEVEL", "die"], ["LEVEL", "abstract"]):
                found[f"{fields[1]}_outline"] = tuple(map(float, fields[2:]))
            else:
                raise ValueError
        except ValueError:
            fail(f"{log}: unparsed line '{line}'")
    return found


def side(box, outline):
    x0, y0, x1, y1 = box
    if abs(y1 - outline[3]) < 1e-6:
        return "north"
    if abs(y0 - outline[1]) < 1e-6:
        return "south"
    if abs(x0 - outline[0]) < 1e-6:
        return "west"
    if abs(x1 - outline[2]) < 1e-6:
        return "east"
    return "inside"


# Each listed pin has one box, on its edge and layer, centred on its position along the edge
def compare(where, rows, pins, outline):
    faults = []
    for row in rows:
        if row["pin"] not in pins:
            faults.append(f"{where}: {row['pin']} has no pin")
            continue
        count, layer, *box = pins[row["pin"]]
        if count != 1:
            faults.append(f"{where}: {row['pin']} has {count} boxes")
            continue
        edge = side(box, outline)
        along = (box[0] + box[2]) / 2 if row["edge"] in ("north", "south") else (box[1] + box[3]) / 2
        target = float(row["x"] if row["edge"] in ("north", "south") else row["y"])
        if edge != row["edge"] or layer != row["layer"] or abs(along - target) > TOLERANCE_UM:
            faults.append(f"{where}: {row['pin']} on {edge} {layer} at {along:.3f}, "
                          f"listed {row['edge']} {row['layer']} {target:.3f}")
    listed = {row["pin"] for row in rows}
    faults += [f"{where}: port {name} is not in the pin order" for name in sorted(set(pins) - listed)]
    return faults


def latest(level, results, chosen):
    database = chosen or next((results / stage for stage in STAGES if (results / stage).exists()), None)
    if not database:
        fail(f"{level}: no final or placed database in {results}")
    return database


def main():
    parser = argparse.ArgumentParser(description="Utilization, clock insertion and pin order at both levels.")
    parser.add_argument("--variant", choices=RESULTS, default="frozen",
                        help="the frozen design, the late change, the spare-cell base of release 1.1, "
                             "its metal-only change, the base-layer change of that, "
                             "or the lower-power top of release 1.4")
    parser.add_argument("--placed", action="store_true", help="accept a level without a clock tree")
    parser.add_argument("--database", action="append", default=[], metavar="LEVEL=ODB")
    parser.add_argument("--slice-lib", type=absolute, help="the slice's slow Liberty for the top")
    parser.add_argument("--patch", type=absolute, help="apply a patch to a copy of the pin order first")
    parser.add_argument("--scratch", type=absolute)
    arguments = parser.parse_args()
    results = RESULTS[arguments.variant]
    slice_lib = arguments.slice_lib or SLICE_LIB[arguments.variant]
    scratch = arguments.scratch or SCRATCH[arguments.variant]
    scratch.mkdir(parents=True, exist_ok=True)

    chosen = {level: absolute(path) for level, path in (entry.split("=", 1) for entry in arguments.database)}
    if set(chosen) - set(results):
        fail(f"--database names a level other than {' or '.join(results)}")
    order = ORDER
    if arguments.patch:
        order = scratch / "pin_order.tsv"
        shutil.copy(ORDER, order)
        result = run(["patch", order, "-i", str(arguments.patch)], scratch / "patch.log", 60)
        if result.returncode:
            fail(f"{arguments.patch} does not apply:\n{result.stdout}{result.stderr}")
    if not order.exists():
        fail(f"missing {order}")
    rows = list(csv.DictReader((line for line in order.read_text().splitlines() if not line.startswith("#")),
                               delimiter="\t"))
    if not rows or any(None in row.values() or len(row) != 7 for row in rows):
        fail(f"{order}: unparsed rows")

    # MEASUREMENTS
    # Both databases are found first, so that a missing one fails before the other's session
    databases = {level: latest(level, results[level], chosen.get(level)) for level in results}
    found = {}
    faults = []
    for level, database in databases.items():
        clocked = database.name.startswith(("4_", "5_", "6_"))
        found[level] = measure(level, database, clocked, slice_lib, scratch)
        print(f"level_checks: {level} from {database}")
        print(f"level_checks: {level} utilization {found[level]['utilization']:.1f}%")
        if clocked:
            low, mean, high = found[level]["insertion"]
            print(f"level_checks: {level} insertion delay {low:.3f} to {high:.3f} ns, mean {mean:.3f} ns, "
                  f"skew {high - low:.3f} ns at ss_100C_1v60")
            if found[level].get("idle_spares"):
                print(f"level_checks: {level} {found[level]['idle_spares']} idle spare flops left out of the "
                      f"insertion delay")
        elif arguments.placed:
            print(f"level_checks: {level} note: no clock tree yet, insertion delay and skew not measured")
        else:
            faults.append(f"{level}: no clock tree in {database.name}, insertion delay and skew not measured")

    # FLAT CLOCK ARRIVAL
    # Slice registers see the top's arrival at the slice clock pin plus the slice's own insertion delay
    top, block = found["tdc_readout"], found["macropixel_slice"]
    if "insertion" in top and "insertion" in block:
        for instance, arrival in sorted(top["slice_clock"].items()):
            offset = arrival + block["insertion"][1] - top["insertion"][1]
            print(f"level_checks: {instance} registers {offset:+.3f} ns from the top's mean insertion delay")

    # PIN ORDER
    slice_rows = [row for row in rows if row["level"] == "macropixel_slice"]
    top_rows = [row for row in rows if row["level"] == "tdc_readout"]
    faults += compare("slice layout", slice_rows, block["pins"], block["die_outline"])
    faults += compare("top layout", top_rows, top["pins"], top["die_outline"])
    if "abstract_outline" not in top:
        faults.append("top layout: no macropixel_slice instance")
    else:
        faults += compare("slice abstract", slice_rows, top["abstract"], (0.0, 0.0, *top["abstract_outline"]))

    # Each slice array pin lies straight below its top pin, on the same layer
    below = 0
    for row in top_rows:
        if row["slice_pin"] == "-" or row["pin"] not in top["pins"]:
            continue
        instance, name = row["slice_pin"].split("/", 1)
        if (instance, name) not in top["slices"]:
            faults.append(f"top layout: no slice pin {row['slice_pin']}")
            continue
        _, layer, *inner = top["slices"][(instance, name)]
        _, top_layer, *outer = top["pins"][row["pin"]]
        offset = (inner[0] + inner[2]) / 2 - (outer[0] + outer[2]) / 2
        if abs(offset) > TOLERANCE_UM or inner[3] > outer[1] or layer != top_layer:
            faults.append(f"top layout: {row['slice_pin']} ({layer}, {offset:+.3f} um across) "
                          f"is not below {row['pin']} ({top_layer})")
        below += 1
    print(f"level_checks: {len(slice_rows)} slice pins, {len(top_rows)} top pins, "
          f"{below} slice pins checked below their top pins")

    for fault in faults[:20]:
        print(f"level_checks: {fault}")
    if faults:
        fail(f"{len(faults)} mismatches or missing figures, logs in {scratch}")
    print("level_checks: PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd"
SRAM_MODEL = ROOT / "tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"
BENCH = ROOT / "scripts/four_state_reset_tb.sv"
DESIGN = {"frozen": ROOT / "designs/tdc_readout.json", "eco": ROOT / "designs/tdc_readout_eco.json",
          "spare": ROOT / "designs/tdc_readout_eco.json", "metal": ROOT / "designs/tdc_readout_metal.json",
          "respin": ROOT / "designs/tdc_readout_metal.json", "power": ROOT / "designs/tdc_readout_power.json"}
SOURCES = {"frozen": ROOT, "eco": ROOT / "build/eco/src",  # the RTL folder's parent, where patches apply
           "spare": ROOT / "build/eco/src", "metal": ROOT / "build/metal/src", "respin": ROOT / "build/metal/src",
           "power": ROOT / "build/power/src"}
# Idle spare flops can stay unknown, but their outputs are open, so nothing of theirs reaches the outputs that
# the bench samples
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
NETLISTS = {variant: [results["tdc_readout"] / "1_synth.v", results["macropixel_slice"] / "1_2_yosys.v"]
            for variant, results in RESULTS.items()}
SCRATCH = {"frozen": ROOT / "build/checks/four_state_reset", "eco": ROOT / "build/checks/four_state_reset_eco",
           "spare": ROOT / "build/checks/four_state_reset_spare", "metal": ROOT / "build/checks/four_state_reset_metal",
           "respin": ROOT / "build/checks/four_state_reset_respin",
           "power": ROOT / "build/checks/four_state_reset_power"}
STAGES = ["6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb"]


def absolute(text):
    return Path(text).absolute()


def fail(message):
    sys.exit(f"four_state_reset: FAIL: {message}")


def run(command, log, timeout):
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran over {timeout} s")
    log.write_text(result.stdout + result.stderr)
    return result


# The patch is applied to copies, so that a deliberate bug never touches the RTL itself
def sources(variant, patch, scratch):
    files = [ROOT / name for name in json.loads(DESIGN[variant].read_text())["files"]]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        fail(f"missing RTL {' '.join(missing)}")
    if not patch:
        return files
    copy = scratch / "patched"
    shutil.rmtree(copy, ignore_errors=True)
    for path in files:
        target = copy / path.relative_to(SOURCES[variant])
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(path, target)
    result = run(["patch", "-p1", "-d", str(copy), "-i", str(patch)], scratch / "patch.log", 60)
    if result.returncode:
        fail(f"{patch} does not apply:\n{result.stdout}{result.stderr}")
    return [copy / path.relative_to(SOURCES[variant]) for path in files]


# Icarus cannot read the RTL's assignment patterns, so the flow's own front end elaborates it and Icarus
# simulates the result. An if on an unknown condition then gives an unknown, where RTL takes the else branch.
def elaborate(files, scratch):
    netlist = scratch / "elaborated.v"
    netlist.unlink(missing_ok=True)
    script = "; ".join([
        f"read_liberty -lib {KIT}/lib/sky130_fd_sc_hd__tt_025C_1v80.lib",
        f"read_verilog -lib {SRAM_MODEL}",
        "read_slang --top tdc_readout " + " ".join(map(str, files)),
        "proc", "bwmuxmap", "opt_clean",
        f"write_verilog -noattr {netlist}",
    ])
    result = run(["yosys", "-q", "-p", script], scratch / "yosys.log", 600)
    if result.returncode or not netlist.exists():
        fail(f"yosys could not elaborate the RTL, see {scratch}/yosys.log")
    return [netlist]


# Netlists of the latest databases, with the scan chains that synthesis does not have
def layout(variant, scratch):
    netlists = []
    for level, results in RESULTS[variant].items():
        database = next((results / stage for stage in STAGES if (results / stage).exists()), None)
        if not database:
            fail(f"no final or placed database in {results}")
        netlist = scratch / f"{level}_{database.stem}.v"
        netlist.unlink(missing_ok=True)
        script = scratch / "write_netlist.tcl"
        script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
        command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)]
        result = run(command, scratch / "openroad.log", 600)
        if result.returncode or not netlist.exists():
            fail(f"openroad could not write a netlist from {database}")
        print(f"four_state_reset: netlist of {database}")
        netlists.append(netlist)
    return netlists


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of the readout's control outputs.")
    parser.add_argument("source", choices=["rtl", "elaborated", "netlist", "layout"])
    parser.add_argument("--variant", choices=RESULTS, default="frozen",
                        help="the frozen design, the late change, the spare-cell base of release 1.1, "
                             "its metal-only change, the base-layer change of that, "
                             "or the lower-power top of release 1.4")
    parser.add_argument("--patch", type=absolute, help="apply a patch to copies of the RTL first")
    parser.add_argument("--netlist", type=absolute, nargs="+")
    parser.add_argument("--scratch", type=absolute)
    arguments = parser.parse_args()
    variant = arguments.variant

    scratch = (arguments.scratch or SCRATCH[variant]) / arguments.source
    scratch.mkdir(parents=True, exist_ok=True)
    for path in [BENCH, SRAM_MODEL, KIT / "verilog/primitives.v", KIT / "verilog/sky130_fd_sc_hd.v"]:
        if not path.exists():
            fail(f"missing {path}")

    # DESIGN FILES
    if arguments.source in ("netlist", "layout"):
        if arguments.patch:
            fail("a patch applies to the RTL, not to a netlist")
        if arguments.source == "netlist":
            design = arguments.netlist or NETLISTS[variant]
        else:
            design = layout(variant, scratch)
        missing = [str(path) for path in design if not path.exists()]
        if missing:
            fail(f"missing netlist {' '.join(missing)}")
    else:
        design = sources(variant, arguments.patch, scratch)
        if arguments.source == "elaborated":
            design = elaborate(design, scratch)

    # COMPILE
    # The bench goes first, so that its timescale covers the RTL, which has none
    image = scratch / "bench.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "four_state_reset_tb",
               "-o", str(image), str(BENCH), *map(str, design), str(SRAM_MODEL),
               str(KIT / "verilog/primitives.v"), str(KIT / "verilog/sky130_fd_sc_hd.v")]
    result = run(command, scratch / "iverilog.log", 600)
    if result.returncode or not image.exists():
        errors = [line for line in (result.stdout + result.stderr).splitlines()
                  if re.search(r"error|assert|sorry: I do not know", line, re.I)]
        fail(f"Icarus cannot read the {arguments.source} design ({len(errors)} lines):\n  "
             + "\n  ".join(errors[:20]))

    # SIMULATE
    result = run(["vvp", "-n", str(image)], scratch / "vvp.log", 900)
    output = result.stdout + result.stderr
    for line in output.splitlines():
        if line.startswith("FOUR-STATE"):
            print(line)
    if result.returncode or "FOUR-STATE PASS" not in output or "FOUR-STATE FAIL" in output:
        fail(f"unknown control outputs or an incomplete run, see {scratch}/vvp.log")
    print(f"four_state_reset: PASS ({arguments.source})")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SRAM_MODEL = ROOT / "tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"
BENCH = ROOT / "scripts/scan_shift_tb.sv"
SLICE_RESULTS = {"frozen": ROOT / "build/macropixel_slice/results/sky130hd/macropixel_slice/base",
                 "eco": ROOT / "build/macropixel_slice_eco/results/sky130hd/macropixel_slice/base",
                 "spare": ROOT / "build/macropixel_slice_spare/results/sky130hd/macropixel_slice/base",
                 "metal": ROOT / "build/macropixel_slice_metal/results/sky130hd/macropixel_slice/base"}
SLICE_REPORT = ROOT / "build/macropixel_slice/reports/sky130hd/macropixel_slice/base/3_scan_chains.txt"
ECO_RECORD = ROOT / "build/macropixel_slice_eco/reports/sky130hd/macropixel_slice/base/eco_record.txt"
# Spare cells are placed without stitching and the metal-only change stitches nothing, so both keep the late
# change's chains
CHAIN_RECORD = {"frozen": None, "eco": ECO_RECORD, "spare": ECO_RECORD, "metal": ECO_RECORD}
TOP_RESULTS = {"frozen": ROOT / "build/tdc_readout/results", "eco": ROOT / "build/tdc_readout_eco/results",
               "spare": ROOT / "build/tdc_readout_spare/results", "metal": ROOT / "build/tdc_readout_metal/results"}
TOP_REPORT = ROOT / "build/tdc_readout/reports/3_scan_chains.txt"
SCRATCH = {"frozen": ROOT / "build/checks/scan_shift", "eco": ROOT / "build/checks/scan_shift_eco",
           "spare": ROOT / "build/checks/scan_shift_spare", "metal": ROOT / "build/checks/scan_shift_metal"}
# Variants with spare cells, in which every flop outside the chains must be an idle spare
SPARE_CELLS = {"frozen": False, "eco": False, "spare": True, "metal": True}
FLOP_CELL = re.compile(r"sky130_fd_sc_hd__s?e?df\w+")
SPARE_INSTANCE = re.compile(r"spare_\d+_\d+_\w+")
SPARE_TIE_NET = re.compile(r"spare_tie_\w+")
CHAIN_LIMIT = 800
SLICE_CHAINS = 4
TOP_CHAINS = 24
TOP_OWN_CHAINS = range(16, 24)


def absolute(text):
    return Path(text).absolute()


def fail(message):
    sys.exit(f"scan_shift: FAIL: {message}")


def run(command, log, timeout):
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran over {timeout} s")
    log.write_text(result.stdout + result.stderr)
    return result


def latest_database(results):
    for name in ("6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb"):
        if (results / name).exists():
            return results / name
    fail(f"no final or placed database in {results}")


def write_netlist(database, netlist, scratch):
    script = scratch / f"{netlist.stem}.tcl"
    netlist.unlink(missing_ok=True)
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    result = run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", str(script)],
                 scratch / f"{netlist.stem}.log", 600)
    if result.returncode or not netlist.exists():
        fail(f"openroad could not write {netlist} from {database}")
    print(f"scan_shift: {netlist.name} from {database.relative_to(ROOT)}")
    return netlist


# Report lines are 'chain position flop', with the chain numbered by its scan_in bit
def chain_lengths(report):
    if not report.exists():
        fail(f"no stitching report {report}")
    lengths = Counter()
    for number, line in enumerate(report.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{report}:{number}: unparsed line '{line}'")
        lengths[int(fields[0])] += 1
    return dict(lengths)


# The late change stitches its new flops into the frozen slice's chains and records each chain's length before
# and after, so the lengths before must be the stitching report's
def eco_lengths(frozen, record):
    if not record.exists():
        fail(f"no record of the late change {record}")
    lengths = {}
    for number, line in enumerate(record.read_text().splitlines(), 1):
        if not line.startswith("eco: chain "):
            continue
        match = re.fullmatch(r"eco: chain (\d+) has (\d+) flops, (\d+) before", line)
        if not match:
            fail(f"{record}:{number}: unparsed line '{line}'")
        chain, after, before = map(int, match.groups())
        if frozen.get(chain) != before:
            fail(f"{record}: chain {chain} had {before} flops before the change, "
                 f"the stitching reported {frozen.get(chain)}")
        lengths[chain] = after
    if sorted(lengths) != sorted(frozen):
        fail(f"{record} records chains {sorted(lengths)}, expected 0 to {SLICE_CHAINS - 1}")
    return lengths


def expected_lengths(level, variant):
    slice_lengths = chain_lengths(SLICE_REPORT)
    if sorted(slice_lengths) != list(range(SLICE_CHAINS)):
        fail(f"slice stitching reports chains {sorted(slice_lengths)}, expected 0 to {SLICE_CHAINS - 1}")
    if CHAIN_RECORD[variant]:
        slice_lengths = eco_lengths(slice_lengths, CHAIN_RECORD[variant])
    if level == "slice":
        return slice_lengths

    # Slice p carries top chains 4p to 4p+3 straight through. The late change keeps the top's netlist and the
    # later variants only add spare cells to it, so the top's own chains are the frozen ones.
    expected = {4 * p + chain: length for p in range(4) for chain, length in slice_lengths.items()}
    top_lengths = chain_lengths(TOP_REPORT)
    if sorted(top_lengths) != list(TOP_OWN_CHAINS):
        fail(f"top stitching reports chains {sorted(top_lengths)}, expected "
             f"{TOP_OWN_CHAINS.start} to {TOP_OWN_CHAINS.stop - 1}")
    expected.update(top_lengths)
    return expected


# Instances of each module in the netlists, as (cell, instance, nets)
def netlist_modules(netlists):
    modules = {}
    for netlist in netlists:
        text = netlist.read_text()
        for name, body in re.findall(r"^module\s+(\S+)\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S):
            instances = []
            for statement in body.split(";"):
                match = re.fullmatch(r"\s*(\S+)\s+(\\\S+|\w+)\s*\((.*)\)\s*", statement, re.S)
                if match and match.group(1) not in ("input", "output", "inout", "wire", "assign"):
                    nets = re.findall(r"\.\w+\(\s*([^()]*?)\s*\)", match.group(3))
                    instances.append((match.group(1), match.group(2).lstrip("\\"), nets))
            modules[name] = instances
    return modules


# Flops under a module, idle spare flops among them, and functional flops without a scan input. A spare flop is
# idle while every pin that it connects is on a spare tie net, so one that a metal change has taken counts as
# functional and must be in a chain like any other.
def flop_count(modules, name):
    flops, idle, unscanned = 0, 0, []
    for cell, instance, nets in modules[name]:
        if cell in modules:
            inner = flop_count(modules, cell)
            flops += inner[0]
            idle += inner[1]
            unscanned += [f"{instance}/{path}" for path in inner[2]]
        elif FLOP_CELL.fullmatch(cell):
            flops += 1
            if SPARE_INSTANCE.fullmatch(instance) and all(SPARE_TIE_NET.fullmatch(net) for net in nets):
                idle += 1
            elif not cell.startswith("sky130_fd_sc_hd__s"):
                unscanned.append(instance)
    return flops, idle, unscanned


# The shift delay is the chain length: bit t of the pattern leaves the chain at sample t + length
def measured_length(driven, seen, chain):
    for delay in range(1, len(seen) - 64):
        if all(seen[t][chain] == driven[t - delay][chain] for t in range(delay, len(seen))):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of one level.")
    parser.add_argument("level", choices=["slice", "top"])
    parser.add_argument("--variant", choices=SCRATCH, default="frozen",
                        help="the frozen design, the late change, the spare-cell base of release 1.1 "
                             "or its metal-only change")
    parser.add_argument("--netlist", type=absolute, help="the level's netlist, in place of its database's")
    parser.add_argument("--slice-netlist", type=absolute, help="the slice netlist that the top links")
    parser.add_argument("--scratch", type=absolute)
    arguments = parser.parse_args()
    variant = arguments.variant

    scratch = (arguments.scratch or SCRATCH[variant]) / arguments.level
    scratch.mkdir(parents=True, exist_ok=True)
    for path in [BENCH, SRAM_MODEL, KIT / "primitives.v", KIT / "sky130_fd_sc_hd.v"]:
        if not path.exists():
            fail(f"missing {path}")

    # EXPECTED CHAINS
    expected = expected_lengths(arguments.level, variant)
    over = {chain: length for chain, length in expected.items() if length > CHAIN_LIMIT}
    if over:
        fail(f"chains over {CHAIN_LIMIT} flops: {over}")
    chains = SLICE_CHAINS if arguments.level == "slice" else TOP_CHAINS

    # NETLISTS
    def level_netlist(results, name):
        return write_netlist(latest_database(results), scratch / f"{name}.v", scratch)

    if arguments.level == "slice":
        design = "macropixel_slice"
        netlists = [arguments.netlist or level_netlist(SLICE_RESULTS[variant], design)]
    else:
        design = "tdc_readout"
        netlists = [arguments.netlist or level_netlist(TOP_RESULTS[variant], design),
                    arguments.slice_netlist or level_netlist(SLICE_RESULTS[variant], "macropixel_slice")]
    for netlist in netlists:
        if not netlist.exists():
            fail(f"missing netlist {netlist}")

    # SPARE FLOPS
    if SPARE_CELLS[variant]:
        modules = netlist_modules(netlists)
        if design not in modules:
            fail(f"no module {design} in {' '.join(map(str, netlists))}")
        flops, idle, unscanned = flop_count(modules, design)
        stitched = sum(expected.values())
        print(f"scan_shift: {flops} flops, {stitched} stitched and {idle} idle spares left out of the chains")
        if flops - idle != stitched:
            fail(f"{flops - idle} functional flops, but the chains hold {stitched}"
                 + (f" (without a scan input: {' '.join(unscanned[:5])})" if unscanned else ""))

    # PATTERN
    cycles = max(expected.values()) + 256
    generator = random.Random(1)
    driven = ["".join(generator.choice("01") for _ in range(chains)) for _ in range(cycles)]
    pattern = scratch / "pattern.hex"
    pattern.write_text("".join(f"{int(bits, 2):x}\n" for bits in driven))

    # SIMULATION
    image = scratch / "bench.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", f"-DDUT={design}", f"-DCHAINS={chains}",
               f"-DCYCLES={cycles}", f'-DPATTERN="{pattern}"', "-s", "scan_shift_tb", "-o", str(image),
               str(BENCH), *map(str, netlists), str(SRAM_MODEL), str(KIT / "primitives.v"),
               str(KIT / "sky130_fd_sc_hd.v")]
    result = run(command, scratch / "iverilog.log", 900)
    if result.returncode or not image.exists():
        fail(f"Icarus cannot read the {design} netlist, see {scratch}/iverilog.log")
    result = run(["vvp", "-n", str(image)], scratch / "vvp.log", 3600)
    samples = re.findall(r"^SHIFT (\d+) ([01xz]+)$", result.stdout, re.M)
    if result.returncode or "SHIFT DONE" not in result.stdout or len(samples) != cycles:
        fail(f"the shift run ended early, see {scratch}/vvp.log")

    # CHAINS
    # Bits print with the highest chain first, and the pattern strings are written the same way
    seen = [bits for _, bits in samples]
    faults = 0
    for chain in range(chains):
        column = chains - 1 - chain
        length = measured_length(driven, seen, column)
        if length is None:
            tail = "".join(bits[column] for bits in seen[-16:])
            print(f"scan_shift: chain {chain} is broken, no pattern reaches scan_out[{chain}] (last bits {tail})")
            faults += 1
        elif length != expected[chain]:
            print(f"scan_shift: chain {chain} has {length} flops, the stitching reported {expected[chain]}")
            faults += 1
        else:
            print(f"scan_shift: chain {chain} shifts through {length} flops")
    if faults:
        fail(f"{faults} of {chains} chains do not shift as stitched")
    print(f"scan_shift: PASS ({design}, {chains} chains, {cycles} cycles at 40 ns)")


if __name__ == "__main__":
    main()

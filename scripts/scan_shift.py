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
                 "metal": ROOT / "build/macropixel_slice_metal/results/sky130hd/macropixel_slice/base",
                 "respin": ROOT / "build/macropixel_slice_respin/results/sky130hd/macropixel_slice/base",
                 "power": ROOT / "build/macropixel_slice_respin/results/sky130hd/macropixel_slice/base"}
SLICE_REPORT = ROOT / "build/macropixel_slice/reports/sky130hd/macropixel_slice/base/3_scan_chains.txt"
ECO_RECORD = ROOT / "build/macropixel_slice_eco/reports/sky130hd/macropixel_slice/base/eco_record.txt"
METAL_RECORD = ROOT / "build/macropixel_slice_metal/reports/sky130hd/macropixel_slice/base/metal_chains.txt"
# Spare cells are placed without stitching, so the spare base keeps the late change's chains. The metal-only
# change puts one flag register into a chain for each macropixel and records the lengths after, which its
# base-layer change keeps, and the lower-power top has that slice.
CHAIN_RECORD = {"frozen": None, "eco": ECO_RECORD, "spare": ECO_RECORD, "metal": ECO_RECORD, "respin": ECO_RECORD,
                "power": ECO_RECORD}
LATER_RECORD = {"frozen": None, "eco": None, "spare": None, "metal": METAL_RECORD, "respin": METAL_RECORD,
                "power": METAL_RECORD}
TOP_RESULTS = {"frozen": ROOT / "build/tdc_readout/results", "eco": ROOT / "build/tdc_readout_eco/results",
               "spare": ROOT / "build/tdc_readout_spare/results", "metal": ROOT / "build/tdc_readout_metal/results",
               "respin": ROOT / "build/tdc_readout_respin/results", "power": ROOT / "build/tdc_readout_power/results"}
FROZEN_TOP_REPORT = ROOT / "build/tdc_readout/reports/3_scan_chains.txt"
TOP_REPORT = {"frozen": FROZEN_TOP_REPORT, "eco": FROZEN_TOP_REPORT, "spare": FROZEN_TOP_REPORT,
              "metal": FROZEN_TOP_REPORT, "respin": FROZEN_TOP_REPORT,
              "power": ROOT / "build/tdc_readout_power/reports/3_scan_chains.txt"}
SCRATCH = {"frozen": ROOT / "build/checks/scan_shift", "eco": ROOT / "build/checks/scan_shift_eco",
           "spare": ROOT / "build/checks/scan_shift_spare", "metal": ROOT / "build/checks/scan_shift_metal",
           "respin": ROOT / "build/checks/scan_shift_respin", "power": ROOT / "build/checks/scan_shift_power"}
# Variants with spare cells, in which every flop outside the chains must be an idle spare
SPARE_CELLS = {"frozen": False, "eco": False, "spare": True, "metal": True, "respin": True, "power": True}
FLOP_CELL = re.compile(r"sky130_fd_sc_hd__s?e?df\w+")
SPARE_INSTANCE = re.compile(r"spare_\d+_\d+_\w+")
SPARE_TIE_NET = re.compile(r"spare_tie_\w+")
CHAIN_LIMIT = 800
SLICE_CHAINS = 4
TOP_CHAINS = 24
TOP_OWN_CHAINS = range(16, 24)
MACROPIXELS = 8
CODE_BITS = 12
CODE_FLOP = "g_macropixel[{}].u_macropixel/captured_code[{}]$_DFF_P_"
FLAG_NET = re.compile(r"metal_overflow_(\d+)_flag")
BUFFER_CELL = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+")
INVERTER_CELL = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+")
MUX_CELL = re.compile(r"sky130_fd_sc_hd__mux2i?_\d+")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "SUM", "COUT"}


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


def metal_lengths(before, record):
    if not record.exists():
        fail(f"no record of the metal-only change {record}")
    lengths = {}
    for number, line in enumerate(record.read_text().splitlines(), 1):
        if re.fullmatch(r"metal: flag \S+ follows \S+ in chain \d+", line):
            continue
        match = re.fullmatch(r"metal: chain (\d+) has (\d+) flops, (\d+) before", line)
        if not match:
            fail(f"{record}:{number}: unparsed line '{line}'")
        chain, after, previous = map(int, match.groups())
        if before.get(chain) != previous:
            fail(f"{record}: chain {chain} had {previous} flops before the change, "
                 f"the late change recorded {before.get(chain)}")
        lengths[chain] = after
    if sorted(lengths) != sorted(before):
        fail(f"{record} records chains {sorted(lengths)}, expected 0 to {SLICE_CHAINS - 1}")
    return lengths


def expected_lengths(level, variant):
    slice_lengths = chain_lengths(SLICE_REPORT)
    if sorted(slice_lengths) != list(range(SLICE_CHAINS)):
        fail(f"slice stitching reports chains {sorted(slice_lengths)}, expected 0 to {SLICE_CHAINS - 1}")
    if CHAIN_RECORD[variant]:
        slice_lengths = eco_lengths(slice_lengths, CHAIN_RECORD[variant])
    if LATER_RECORD[variant]:
        slice_lengths = metal_lengths(slice_lengths, LATER_RECORD[variant])
    if level == "slice":
        return slice_lengths

    # Slice p carries top chains 4p to 4p+3 straight through. The late change keeps the top's netlist and the
    # later variants only add spare cells to it, so the top's own chains are the frozen ones. The lower-power top
    # is built again from synthesis, and its flow stitches chains of its own.
    expected = {4 * p + chain: length for p in range(4) for chain, length in slice_lengths.items()}
    top_lengths = chain_lengths(TOP_REPORT[variant])
    if sorted(top_lengths) != list(TOP_OWN_CHAINS):
        fail(f"top stitching reports chains {sorted(top_lengths)}, expected "
             f"{TOP_OWN_CHAINS.start} to {TOP_OWN_CHAINS.stop - 1}")
    expected.update(top_lengths)
    return expected


# Instances of each module in the netlists, as (cell, instance, {pin: net})
def netlist_modules(netlists):
    modules = {}
    for netlist in netlists:
        text = netlist.read_text()
        for name, body in re.findall(r"^module\s+(\S+)\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S):
            instances = []
            for statement in body.split(";"):
                match = re.fullmatch(r"\s*(\S+)\s+(\\\S+|\w+)\s*\((.*)\)\s*", statement, re.S)
                if match and match.group(1) not in ("input", "output", "inout", "wire", "assign"):
                    pins = re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3))
                    instances.append((match.group(1), match.group(2).lstrip("\\"),
                                      {pin: net.lstrip("\\") for pin, net in pins}))
            modules[name] = instances
    return modules


# Flops under a module, idle spare flops among them, and functional flops without a scan input. A spare flop is
# idle while every pin that it connects is on a spare tie net, so one that a metal change has taken counts as
# functional and must be in a chain like any other.
def flop_count(modules, name):
    flops, idle, unscanned = 0, 0, []
    for cell, instance, pins in modules[name]:
        if cell in modules:
            inner = flop_count(modules, cell)
            flops += inner[0]
            idle += inner[1]
            unscanned += [f"{instance}/{path}" for path in inner[2]]
        elif FLOP_CELL.fullmatch(cell):
            flops += 1
            if SPARE_INSTANCE.fullmatch(instance) and all(SPARE_TIE_NET.fullmatch(net) for net in pins.values()):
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


# Flags of the metal-only change as (flag, flop before it, chain)
def metal_flags(record):
    if not record.exists():
        fail(f"no record of the metal-only change {record}")
    flags = []
    for line in record.read_text().splitlines():
        match = re.fullmatch(r"metal: flag (\S+) follows (\S+) in chain (\d+)", line)
        if match:
            flags.append((match.group(1), match.group(2), int(match.group(3))))
    return flags


# The cell that drives a net past any buffers and inverters, as (driver, the net that it drives, inverted)
def source(driver, net):
    inverted = False
    for _ in range(64):
        if net not in driver:
            return None, net, inverted
        cell, instance, pin, pins = driver[net]
        if not BUFFER_CELL.fullmatch(cell) and not INVERTER_CELL.fullmatch(cell):
            return driver[net], net, inverted
        inverted ^= bool(INVERTER_CELL.fullmatch(cell))
        net = pins.get("A")
    fail(f"more than 64 buffers in a row in front of {net}")


# Each chain from scan_in to scan_out, as [(flop, inverted from scan_in, inverted to scan_out)]. A flop without a
# scan input is a flag register, whose scan input is the A1 pin of the MUX2 at its D.
def trace_chains(instances, expected):
    driver = {}
    for cell, instance, pins in instances:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (cell, instance, pin, pins)

    traced = {}
    for chain, length in sorted(expected.items()):
        flops, links = [], []
        net, last, carried = f"scan_out[{chain}]", f"scan_out[{chain}]", False
        while True:
            found, net, inverted = source(driver, net)
            inverted ^= carried
            if found is None and net == f"scan_in[{chain}]":
                links.append(inverted)
                break
            if found is None or not FLOP_CELL.fullmatch(found[0]):
                held = f"{found[1]} ({found[0]})" if found else "no cell"
                fail(f"chain {chain}: the trace from scan_out stops after {len(flops)} flops at net {net}, "
                     f"driven by {held} in front of {last}")
            cell, instance, pin, pins = found
            if instance in flops or len(flops) > CHAIN_LIMIT:
                fail(f"chain {chain}: the trace from scan_out loops at {instance}")
            flops.append(instance)
            links.append(inverted ^ (pin == "Q_N"))
            last = instance
            if "SCD" in pins:
                net, carried = pins["SCD"], False
                continue
            mux, _, carried = source(driver, pins.get("D"))
            if mux is None or not MUX_CELL.fullmatch(mux[0]):
                fail(f"chain {chain}: {instance} ({cell}) has neither a scan input nor a scan MUX2 at D")
            net = mux[3].get("A1")
            carried ^= mux[0].startswith("sky130_fd_sc_hd__mux2i")
        if len(flops) != length:
            fail(f"chain {chain}: the trace from scan_out to scan_in passes {len(flops)} flops, expected {length}")

        # From scan_in on, link p leads into flop p and the last link to scan_out
        flops.reverse()
        links.reverse()
        into = [links[0]]
        for link in links[1:-1]:
            into.append(into[-1] ^ link)
        out = [links[-1]]
        for link in reversed(links[1:-1]):
            out.append(out[-1] ^ link)
        out.reverse()
        traced[chain] = list(zip(flops, into, out))
    return traced


# In capture r, macropixel k has code bit (r + k) mod 13 low, and all bits high when that comes to 12. Over 13
# captures each macropixel sees every bit low once and all bits high once.
def capture_check(netlists, expected, record, scratch):
    modules = netlist_modules(netlists)
    if "macropixel_slice" not in modules:
        fail(f"no module macropixel_slice in {' '.join(map(str, netlists))}")
    instances = modules["macropixel_slice"]
    traced = trace_chains(instances, expected)
    place = {flop: (chain, position, into, out)
             for chain, flops in traced.items() for position, (flop, into, out) in enumerate(flops)}
    for chain, flops in traced.items():
        print(f"scan_shift: chain {chain} traces from scan_out to scan_in through {len(flops)} flops")

    # FLAGS AND CODE REGISTERS
    flags = {}
    for cell, instance, pins in instances:
        match = FLAG_NET.fullmatch(pins.get("Q", ""))
        if FLOP_CELL.fullmatch(cell) and match:
            flags[int(match.group(1))] = instance
    if sorted(flags) != list(range(MACROPIXELS)):
        fail(f"flag registers found for macropixels {sorted(flags)}, expected 0 to {MACROPIXELS - 1}")
    recorded = metal_flags(record)
    if sorted(flag for flag, _, _ in recorded) != sorted(flags.values()):
        fail(f"{record} names flags {sorted(flag for flag, _, _ in recorded)}, "
             f"the netlist has {sorted(flags.values())}")
    for flag, before, chain in recorded:
        if flag not in place:
            fail(f"flag {flag} is in no chain, the record puts it after {before} in chain {chain}")
        at, position = place[flag][:2]
        previous = traced[at][position - 1][0] if position else f"scan_in[{at}]"
        if (at, previous) != (chain, before):
            fail(f"flag {flag} follows {previous} in chain {at}, "
                 f"the record puts it after {before} in chain {chain}")
    codes = {(macropixel, bit): CODE_FLOP.format(macropixel, bit)
             for macropixel in range(MACROPIXELS) for bit in range(CODE_BITS)}
    missing = [name for name in codes.values() if name not in place]
    if missing:
        fail(f"{len(missing)} code registers are in no chain, {missing[0]} first")

    # PATTERN
    # Each flag is loaded with the opposite of what it should capture, and the flops outside the test with random
    # bits, so that a flag stuck at its load or fed by other state will not pass.
    captures = CODE_BITS + 1
    longest = max(expected.values())
    cycles = captures * (longest + 1) + longest
    generator = random.Random(2)
    entries = [[1] + [generator.randint(0, 1) for _ in range(SLICE_CHAINS)] for _ in range(cycles)]
    wanted = {}
    for capture in range(captures):
        edge = longest + capture * (longest + 1)
        entries[edge][0] = 0
        values = {}
        for macropixel in range(MACROPIXELS):
            low = (capture + macropixel) % captures
            for bit in range(CODE_BITS):
                values[codes[macropixel, bit]] = int(bit != low)
            wanted[macropixel, capture] = int(low == CODE_BITS)
            values[flags[macropixel]] = 1 - wanted[macropixel, capture]
        for flop, value in values.items():
            chain, position, into, _ = place[flop]
            entries[edge - 1 - position][1 + chain] = value ^ into
    pattern = scratch / "capture.hex"
    words = [enable << SLICE_CHAINS | sum(bit << chain for chain, bit in enumerate(bits))
             for enable, *bits in entries]
    pattern.write_text("".join(f"{word:x}\n" for word in words))

    # SIMULATION
    image = scratch / "capture.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-DDUT=macropixel_slice",
               f"-DCHAINS={SLICE_CHAINS}", f"-DCYCLES={cycles}", f'-DPATTERN="{pattern}"', "-s", "scan_capture_tb",
               "-o", str(image), str(BENCH), *map(str, netlists), str(SRAM_MODEL), str(KIT / "primitives.v"),
               str(KIT / "sky130_fd_sc_hd.v")]
    result = run(command, scratch / "capture_iverilog.log", 900)
    if result.returncode or not image.exists():
        fail(f"Icarus cannot read the capture bench, see {scratch}/capture_iverilog.log")
    result = run(["vvp", "-n", str(image)], scratch / "capture_vvp.log", 3600)
    samples = re.findall(r"^CAPTURE (\d+) ([01xz]+)$", result.stdout, re.M)
    if result.returncode or "CAPTURE DONE" not in result.stdout or len(samples) != cycles:
        fail(f"the capture run ended early, see {scratch}/capture_vvp.log")
    seen = [bits for _, bits in samples]

    # CAPTURED FLAGS
    # The flop at position p leaves the chain length - p cycles after the capture edge
    faults = 0
    for macropixel, flag in sorted(flags.items()):
        chain, position, _, out = place[flag]
        read, due = "", ""
        for capture in range(captures):
            edge = longest + capture * (longest + 1)
            bit = seen[edge + expected[chain] - position][SLICE_CHAINS - 1 - chain]
            read += bit if bit in "xz" else str(int(bit) ^ out)
            due += str(wanted[macropixel, capture])
        verdict = "as expected" if read == due else f"expected {due}"
        faults += read != due
        print(f"scan_shift: flag {macropixel} {flag} (chain {chain}, position {position}) "
              f"captured {read}, {verdict}")
    if faults:
        fail(f"{faults} of {MACROPIXELS} flags do not capture the AND of their code bits")
    print(f"scan_shift: capture PASS ({MACROPIXELS} flags, {captures} captures, {cycles} cycles at 40 ns)")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of one level.")
    parser.add_argument("level", choices=["slice", "top"])
    parser.add_argument("--variant", choices=SCRATCH, default="frozen",
                        help="the frozen design, the late change, the spare-cell base of release 1.1, "
                             "its metal-only change, the base-layer change of that, "
                             "or the lower-power top of release 1.4")
    parser.add_argument("--netlist", type=absolute, help="the level's netlist, in place of its database's")
    parser.add_argument("--slice-netlist", type=absolute, help="the slice netlist that the top links")
    parser.add_argument("--metal-record", type=absolute,
                        help="the metal-only change's chain record, in place of the build's metal_chains.txt")
    parser.add_argument("--scratch", type=absolute)
    arguments = parser.parse_args()
    variant = arguments.variant
    if arguments.metal_record:
        LATER_RECORD["metal"] = LATER_RECORD["respin"] = LATER_RECORD["power"] = arguments.metal_record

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

    if variant in ("metal", "respin", "power") and arguments.level == "slice":
        capture_check(netlists, expected, LATER_RECORD[variant], scratch)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import collections
import json
import math
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CELL_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef"
KIT = "sky130_fd_sc_hd__"
SLICE_MASTER = "macropixel_slice"
SRAM_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
BANKS = 8

# The top's units by instance prefix, in the order of the table
UNITS = [
    ("command buffer and decoder", ["u_command_buffer", "u_command_decoder"]),
    ("control registers", ["u_control_registers"]),
    ("control pipeline", ["u_control_pipeline"]),
    ("response pipeline and queue", ["u_response_pipeline", "u_response_queue"]),
    ("drain sequencer", ["u_drain_sequencer"]),
    ("bank request bus", ["u_bank_request_bus"]),
    ("bank return bus", ["u_bank_return_bus"]),
    ("stream buffer and output", ["u_stream_buffer", "u_stream_output"]),
    ("reset pipeline", ["u_reset_pipeline"]),
]

# Clock network stages by the names that pre_cts.tcl, post_cts.tcl and route_eco.tcl give their cells. A fork
# (route_eco.tcl) or a split (post_cts.tcl) copy stays in the stage of the cell it copies.
CLOCK_STAGES = [
    ("delay cells", r"clock_delay\d+"),
    ("slice trunk", r"clock_slices(_west|_east)?_\d+|clock_u_slice\d+(_feed_\d+)?"),
    ("register trunk", r"clock_registers|clock_columns(_west|_east)?_\d+|clock_column\d+_feed_\d+|clock_east_feed_\d+"),
    ("column and band roots", r"clock_column\d+(_upper|_middle|_lower)?(_feed)?|clock_east"),
    ("gate taps and drivers", r"clock_bank\d+_(gate|drive)|u_bank\d+_u_clock_gate_u_cell_drive"),
    ("bank band roots", r"clock_bank\d+_(upper|middle|lower)"),
    ("leaf buffers", r"clkbuf_.*"),
    ("dummy loads", r"clkload\d+"),
    ("SRAM clock-pin buffers", r"sram_clock_.*"),
]
COPY_SUFFIX = r"((_fork|_split)\d+)*"

# Cells that the flow's own scripts add, by name
NAMED_PARTS = [
    ("hold buffers", r"hold\d+"),
    ("repair buffers at the top",
     r"(place|wire|split|rebuffer|clone|max_cap|max_length|fanout|load_slew|input|output)\d+"),
    ("port buffer strip", r"port_buffer_.*"),
    ("scan-enable tree", r"scan_enable_(trunk|branch|leaf)\d+"),
    ("scan repeaters", r"scan_repeater_.*"),
    ("SRAM drivers", r"sram_driver_\d+_.*"),
    ("spare cells", r"spare_(tie_)?\d+_.*"),
    ("slew buffers", r"respin_slew_\d+"),
]
PHYSICAL = [
    ("taps", r"tapvpwrvgnd_\d+"),
    ("decap", r"decap_\d+"),
    ("fill", r"fill_\d+"),
    ("antenna diodes", r"diode_\d+"),
]


def fail(message):
    sys.exit(f"power_breakdown: FAIL: {message}")


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def is_register(cell):
    name = cell[len(KIT):] if cell.startswith(KIT) else ""
    return bool(re.match(r"(s?e?df|dlx|dlr)", name))


def is_clock_gate(cell):
    return bool(re.match(KIT + r"s?dlclkp_", cell))


# SIGN-OFF RUN
def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"no sign-off report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    figures = {}
    for name in ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                 "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns"]:
        value = report.get("figures", {}).get(name)
        if isinstance(value, dict):
            value = value.get("value")
        if not isinstance(value, (int, float)):
            fail(f"{path}: no figure {name}")
        figures[name] = float(value)

    # A hardened block counts with its own run's power, which the power check states in a note to four digits
    blocks = {}
    for note in report.get("checks", {}).get("power", {}).get("notes", []):
        text = note if isinstance(note, str) else note.get("text", "")
        match = re.search(r"each (\S+) counts with the ([0-9.eE+-]+) mW of its own run", text)
        if match:
            digits = len(match.group(2).split(".")[1]) if "." in match.group(2) else 0
            blocks[match.group(1)] = (float(match.group(2)), 0.5 * 10 ** -digits)
    return report.get("name", folder.name), figures, blocks


# Power that the configuration adds to each copy of a macro (power.macro_mw), through its includes
def macro_power(path, seen=None):
    seen = seen or set()
    if path in seen:
        fail(f"{path} includes itself")
    seen.add(path)
    if not path.is_file():
        fail(f"no sign-off configuration {path}")
    try:
        config = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    found = {}
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        found |= macro_power(ROOT / name, seen)
    for master, milliwatts in config.get("power", {}).get("macro_mw", {}).items():
        if not isinstance(milliwatts, (int, float)):
            fail(f"{path}: power.macro_mw.{master} is no number")
        found[master] = (float(milliwatts), 0.0)
    return found


def read_instances(path):
    if not path.is_file():
        fail(f"no instance table {path}")
    text = path.read_text()
    lines = text.split("\n")
    if lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path}: the header is not {' '.join(COLUMNS)}")
    rows = {}
    for number_of_line, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path} line {number_of_line}: {len(fields)} fields, not {len(COLUMNS)}: '{line[:120]}'")
        name, cell = fields[0], fields[1]
        try:
            internal, switching, leakage, total = (number(field) for field in fields[2:])
        except ValueError:
            fail(f"{path} line {number_of_line}: unparsed power of {name}: '{line[:120]}'")
        if not name or not cell:
            fail(f"{path} line {number_of_line}: no instance or cell name")
        if name in rows:
            fail(f"{path} line {number_of_line}: {name} is listed twice")
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            fail(f"{path} line {number_of_line}: the parts of {name} do not add up to its total")
        rows[name] = {"cell": cell, "watts": total, "parts": (internal, switching, leakage)}
    if not rows:
        fail(f"{path} has no instance")
    if not text.endswith("\n"):
        fail(f"{path}: the last line has no line end, so the table is cut short")
    return rows


# NETLIST
def output_pins(lef):
    if not lef.is_file():
        fail(f"no cell LEF {lef}")
    outputs = collections.defaultdict(set)
    macro = pin = None
    for line in lef.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
        elif len(words) >= 2 and words[0] == "DIRECTION" and words[1].startswith("OUTPUT") and macro and pin:
            outputs[macro].add(pin)
    if not outputs:
        fail(f"{lef}: no cell with an output pin")
    return outputs


def plain(name):
    return re.sub(r"\\(\S+)", r"\1", name.strip()).replace(" ", "")


def read_netlist(path):
    if not path.is_file():
        fail(f"no netlist {path}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    modules = re.findall(r"\bmodule\s+(\\?\S+?)\s*[(;]", text)
    if len(modules) != 1:
        fail(f"{path}: {len(modules)} modules, and only a flat netlist is read")
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|assign|supply[01])\b", statement):
            continue
        match = re.match(r"(\\?\S+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{path}: unparsed statement '{statement[:120]}'")
        connections = re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", match.group(3), re.S)
        pins = {pin: plain(net) for pin, net in connections}
        instances[plain(match.group(2))] = {"cell": match.group(1), "pins": pins}
    if not instances:
        fail(f"{path}: no instance")
    return instances


def read_components(path):
    if not path.is_file():
        fail(f"no DEF {path}")
    components = {}
    declared = None
    inside = False
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            inside = True
            declared = int(words[1])
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif inside and words[:1] == ["-"]:
            components[words[1].replace("\\", "")] = words[2]
    if declared is None or len(components) != declared:
        fail(f"{path}: {len(components)} components read, and {declared} declared")
    return components


# The database, written out as a netlist and a list of every instance, cells without signal pins included
def read_database(database, scratch):
    if not database.is_file():
        fail(f"no database {database}")
    verilog = Path(scratch) / "final.v"
    listing = Path(scratch) / "instances.tsv"
    script = Path(scratch) / "write.tcl"
    script.write_text(f"""read_db {{{database}}}
set table [open {{{listing}}} w]
foreach inst [[ord::get_db_block] getInsts] {{ puts $table "[$inst getName]\\t[[$inst getMaster] getName]" }}
close $table
write_verilog {{{verilog}}}
""")
    done = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                          capture_output=True, text=True)
    if done.returncode != 0 or not verilog.is_file() or not listing.is_file():
        fail(f"openroad could not write out {database}: {done.stdout[-400:]}{done.stderr[-400:]}")
    components = dict(line.replace("\\", "").split("\t") for line in listing.read_text().splitlines())
    return read_netlist(verilog), components


# CLOCK NETS
# Nets reached from the clock port through buffers, inverters, delay cells and clock gates
def clock_nets(instances, outputs, port):
    loads = collections.defaultdict(list)
    for name, instance in instances.items():
        for pin, net in instance["pins"].items():
            if pin not in outputs.get(instance["cell"], ()):
                loads[net].append(name)
    passing = re.compile(KIT + r"(clkbuf|clkinv|clkdlybuf|buf|inv|dlygate|dlymetal|s?dlclkp)\w*")
    found = {port}
    queue = [port]
    while queue:
        net = queue.pop()
        for name in loads.get(net, []):
            instance = instances[name]
            if not passing.fullmatch(instance["cell"]):
                continue
            for pin, driven in instance["pins"].items():
                if pin in outputs.get(instance["cell"], ()) and driven not in found:
                    found.add(driven)
                    queue.append(driven)
    return found


def drives_clock(instance, outputs, nets):
    return any(net in nets for pin, net in instance["pins"].items() if pin in outputs.get(instance["cell"], ()))


# CLASSIFICATION
def prefix_of(name):
    return re.split(r"[/.]", name, maxsplit=1)[0]


def classify(name, cell, instance, outputs, nets):
    top = prefix_of(name)
    below = name[len(top) + 1:] if len(name) > len(top) else ""
    if cell == SLICE_MASTER:
        return "slices", name
    if cell == SRAM_MASTER:
        bank = re.fullmatch(r"u_bank(\d+)", top)
        return (top, "SRAM macro") if bank else ("other", "other")

    for part, pattern in PHYSICAL:
        if cell.startswith(KIT) and re.fullmatch(pattern, cell[len(KIT):]):
            return "physical", part
    for part, pattern in CLOCK_STAGES:
        if re.fullmatch(f"({pattern}){COPY_SUFFIX}", name):
            return "clock network", part

    # Hold repair puts its buffers into the hierarchy of the pin that it repairs
    if re.fullmatch(r"hold\d+", name.rsplit("/", 1)[-1]):
        return "flow cells", "hold buffers"
    for part, pattern in NAMED_PARTS:
        if re.fullmatch(pattern, name):
            return "flow cells", part

    # Anything else that drives a clock net is part of the tree, whatever its name
    bank = re.fullmatch(r"u_bank(\d+)", top)
    if bank and below and is_clock_gate(cell):
        return top, "clock gate"
    if instance is not None and drives_clock(instance, outputs, nets):
        return "clock network", "other clock cells"

    if bank and below:
        return top, "registers" if is_register(cell) else "logic"
    for part, prefixes in UNITS:
        if top in prefixes and below:
            return "units", part
    return "other", "other"


def common_prefixes(names, count=6):
    prefixes = collections.Counter(re.sub(r"\d+.*$", "", name) or name for name in names)
    return ", ".join(f"{prefix}* {seen}" for prefix, seen in prefixes.most_common(count))


def main():
    parser = argparse.ArgumentParser(description="Power of the top summed by part, from a sign-off run.")
    parser.add_argument("signoff", nargs="?", type=Path, default=ROOT / "build/signoff/tdc_readout",
                        help="the sign-off folder of the top (report.json, power/instances.tsv)")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--database", type=Path, help="the final database; default build/NAME/results/6_final.odb")
    source.add_argument("--netlist", type=Path, help="the final netlist, with the DEF of the same name beside it")
    parser.add_argument("--config", type=Path, help="the run's sign-off configuration; default signoff/NAME.toml")
    parser.add_argument("--instances", type=Path, help="an instance table in place of the run's own")
    parser.add_argument("--output", type=Path, help="the TSV; default build/power_breakdown/NAME.tsv")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--estimate", metavar="NAME",
                        help="sum an instance table made before routing (flow/power/estimate.tcl), with no run to "
                             "compare with; needs --instances, --database and --config")
    parser.add_argument("--block-mw", action="append", default=[], metavar="MASTER=MW",
                        help="with --estimate, the power of a hardened block's own run")
    arguments = parser.parse_args()
    folder = arguments.signoff.absolute()

    if arguments.estimate:
        if not (arguments.instances and arguments.database and arguments.config):
            fail("--estimate needs --instances, --database and --config")
        name, figures, blocks = arguments.estimate, None, {}
        for entry in arguments.block_mw:
            master, _, milliwatts = entry.partition("=")
            try:
                blocks[master] = (float(milliwatts), 0.0)
            except ValueError:
                fail(f"--block-mw {entry}: no power in mW")
    else:
        name, figures, blocks = read_report(folder)
    fixed = blocks | macro_power(arguments.config or ROOT / f"signoff/{name}.toml")
    rows = read_instances(arguments.instances or folder / "power/instances.tsv")
    outputs = output_pins(CELL_LEF)
    if arguments.netlist:
        instances = read_netlist(arguments.netlist)
        components = read_components(arguments.netlist.with_suffix(".def"))
    else:
        with tempfile.TemporaryDirectory() as scratch:
            instances, components = read_database(
                (arguments.database or ROOT / f"build/{name}/results/6_final.odb").absolute(), scratch)

    # The table must hold exactly the instances of the layout, each with its own cell
    missing = sorted(set(components) - set(rows))
    if missing:
        fail(f"{len(missing)} instances of the layout are not in the instance table ({', '.join(missing[:3])})")
    unknown = sorted(set(rows) - set(components))
    if unknown:
        fail(f"{len(unknown)} instances of the table are not in the layout ({', '.join(unknown[:3])})")
    for instance_name, row in rows.items():
        if components[instance_name] != row["cell"]:
            fail(f"{instance_name} is a {components[instance_name]} in the layout, and a {row['cell']} in the table")
    absent = sorted(set(instances) - set(components))
    if absent:
        fail(f"{len(absent)} instances of the netlist are not in the layout ({', '.join(absent[:3])})")
    nets = clock_nets(instances, outputs, arguments.clock_port)
    if len(nets) < 2:
        fail(f"no clock net below the port {arguments.clock_port}")

    # The table must be the whole of the run's: its kinds of power add up to the run's figures
    for index, kind in enumerate(["internal", "switching", "leakage"]):
        summed = sum(row["parts"][index] for row in rows.values()) * 1e3
        if figures is None:
            continue
        if abs(summed - figures[f"{kind}_power_mw"]) > 1e-6 + 1e-9 * abs(summed):
            fail(f"the table's {kind} power adds up to {summed:.6f} mW, and the run's {kind}_power_mw is "
                 f"{figures[f'{kind}_power_mw']:.6f} mW")

    # SUMS BY PART
    # A macro or hardened block also counts with the power that the configuration or its own run gives it
    parts = collections.defaultdict(lambda: {"mw": 0.0, "fixed": 0.0, "instances": 0, "registers": 0, "names": []})
    rounding = 0.0005
    for instance_name, row in rows.items():
        group, part = classify(instance_name, row["cell"], instances.get(instance_name), outputs, nets)
        entry = parts[(group, part)]
        added, uncertainty = fixed.get(row["cell"], (0.0, 0.0))
        if group == "slices" and row["cell"] not in fixed:
            fail(f"report.json gives no power of its own run for {row['cell']}")
        entry["mw"] += row["watts"] * 1e3 + added
        entry["fixed"] += added
        entry["instances"] += 1
        entry["registers"] += is_register(row["cell"])
        entry["names"].append(instance_name)
        rounding += uncertainty
    total = sum(entry["mw"] for entry in parts.values())
    if figures is None:
        figures = {"power_mw": total}
    elif abs(total - figures["power_mw"]) > rounding:
        fail(f"the parts add up to {total:.4f} mW, and the run's power_mw is {figures['power_mw']:.4f} mW")

    # TABLE
    order = [(f"u_bank{bank}", part) for bank in range(BANKS)
             for part in ["SRAM macro", "clock gate", "registers", "logic"]]
    order += [("clock network", part) for part, _ in CLOCK_STAGES] + [("clock network", "other clock cells")]
    order += [("flow cells", part) for part, _ in NAMED_PARTS]
    order += [("physical", part) for part, _ in PHYSICAL]
    order += [("units", part) for part, _ in UNITS]
    order += sorted(key for key in parts if key[0] == "slices")
    order += [("other", "other")]
    unplaced = set(parts) - set(order)
    if unplaced:
        fail(f"parts with no place in the table: {sorted(unplaced)}")
    power = figures["power_mw"]
    empty = {"mw": 0.0, "fixed": 0.0, "instances": 0, "registers": 0, "names": []}
    table = []
    for key in order:
        if key not in parts and key[0] in ("slices", "other"):
            continue
        entry = parts.get(key, empty)
        milliwatts = round(entry["mw"], 4) + 0.0
        table.append([key[0], key[1], f"{milliwatts:.4f}", f"{100 * milliwatts / power:.2f}",
                      str(entry["instances"]), str(entry["registers"]), f"{entry['fixed']:.4f}",
                      common_prefixes(entry["names"]) if key[0] == "other" else ""])

    header = ["group", "part", "mW", "share_pct", "instances", "registers", "fixed_mW", "prefixes"]
    output = arguments.output or ROOT / f"build/power_breakdown/{name}.tsv"
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join("\t".join(row) for row in [header] + table) + "\n")

    shown = len(header) - 1
    widths = [max(len(row[column]) for row in [header] + table) for column in range(shown)]
    if arguments.estimate:
        print(f"power_breakdown: {name}, estimate before routing {power:.4f} mW, no sign-off run to compare with")
    else:
        print(f"power_breakdown: {name}, power_mw {power:.4f} over {figures['workload_ns']:.0f} ns of workload")
    for row in [header] + table:
        cells = [row[column].ljust(widths[column]) if column < 2 else row[column].rjust(widths[column])
                 for column in range(shown)]
        print("  ".join(cells) + (f"  {row[-1]}" if row[-1] else ""))

    # VIEWS
    def summed(test, field="mw"):
        return sum(entry[field] for key, entry in parts.items() if test(key))

    banks = summed(lambda key: key[0].startswith("u_bank"))
    srams = summed(lambda key: key[1] == "SRAM macro")
    gates = summed(lambda key: key[1] == "clock gate")
    tree = summed(lambda key: key[0] == "clock network")
    registers = summed(lambda key: key[0] != "slices", "registers")
    flip_flops = summed(lambda key: key[0].startswith("u_bank") and key[1] == "registers")
    constant = summed(lambda key: True, "fixed")
    print(f"power_breakdown: bank engines {banks:.3f} mW, of which SRAM macros {srams:.3f} mW")
    compared = "" if arguments.estimate else f" (the run's clock_power_mw is {figures['clock_power_mw']:.3f} mW)"
    print(f"power_breakdown: clock network {tree:.3f} mW, {tree + gates:.3f} mW with the banks' clock gates"
          f"{compared}")
    print(f"power_breakdown: {registers:.0f} registers at the top, those of the banks {flip_flops:.3f} mW")
    print(f"power_breakdown: {constant:.3f} mW is given by the configuration and the blocks' own runs, "
          f"{power - constant:.3f} mW follows the workload")
    print(f"power_breakdown: the parts add up to {total:.4f} mW, power_mw {power:.4f} mW")
    print(f"power_breakdown: wrote {output}")


if __name__ == "__main__":
    main()

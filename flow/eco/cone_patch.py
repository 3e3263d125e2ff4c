#!/usr/bin/env python3
import argparse
import hashlib
import json
import random
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1
# A net that takes its rarer value in fewer random vectors than this is never matched by signature
RARE = 16
INVERTER = "sky130_fd_sc_hd__inv_1"


def fail(message):
    sys.exit(f"cone_patch: FAIL: {message}")


# LIBERTY
def read_liberty(path):
    cells = {}
    depth = 0
    cell = pin = None
    pin_depth = 0
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        found = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
        if found and depth == 1:
            cell = {"inputs": [], "outputs": {}, "clocks": set(), "sequential": False}
            cells[found.group(1)] = cell
        found = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)', text)
        if found and cell is not None and depth == 2:
            pin = found.group(1)
            pin_depth = depth
            direction = None
        if cell is not None and depth == 2 and re.match(r'(ff|latch|statetable)\s*\(', text):
            cell["sequential"] = True
        if cell is not None and "clock_gating_integrated_cell" in text:
            cell["sequential"] = True
        if pin is not None and depth == pin_depth + 1:
            found = re.match(r'direction\s*:\s*"?(\w+)"?', text)
            if found:
                direction = found.group(1)
                if direction == "input":
                    cell["inputs"].append(pin)
                elif direction == "output":
                    cell["outputs"].setdefault(pin, None)
            found = re.match(r'function\s*:\s*"([^"]*)"', text)
            if found and direction == "output":
                cell["outputs"][pin] = found.group(1)
            if re.match(r'clock\s*:\s*"?true"?', text):
                cell["clocks"].add(pin)
        depth += text.count("{") - text.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if depth <= 1:
            cell = None
    return cells


# Liberty functions become Python expressions on ints that carry one random vector a bit
def compile_function(function):
    text = function.replace("!", " ~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", "MASK", text)
    text = re.sub(r"\b0\b", "0", text)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)) - {"MASK"})
    # Juxtaposed operands are an AND in Liberty
    text = re.sub(r"([\w)])\s+(?=[\w(~])", r"\1 & ", text)
    code = compile(f"({text}) & MASK", function, "eval")
    return names, code


# NETLISTS
def yosys_json(verilog, liberty, output, flatten):
    script = f"read_liberty -lib {liberty}; read_verilog -sv {verilog}; hierarchy -top macropixel_slice; "
    if flatten:
        script += "setattr -mod -unset keep_hierarchy; flatten -noscopeinfo -separator /; "
    script += f"write_json {output}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode:
        fail(f"yosys could not read {verilog}: {result.stderr.strip()[-400:]}")


class Netlist:
    def __init__(self, path, library):
        module = json.loads(Path(path).read_text())["modules"]["macropixel_slice"]
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = {}
        self.outputs = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.inputs[label] = bit
                    self.driver[bit] = ("port", label)
                else:
                    self.outputs[label] = bit
                    self.loads[bit].append(("port", label))
        for name, cell in module["cells"].items():
            kind = cell["type"]
            if kind not in library and re.search(r"__(tapvpwrvgnd|fill|decap)", kind):
                continue
            if kind not in library:
                fail(f"{name} is a {kind}, which the Liberty does not hold")
            pins = {pin: bits[0] for pin, bits in cell["connections"].items() if bits}
            self.cells[name] = (kind, pins)
            for pin, bit in pins.items():
                if pin in library[kind]["outputs"]:
                    self.driver[bit] = ("cell", name, pin)
                else:
                    self.loads[bit].append(("cell", name, pin))
        self.names = {}
        self.aliases = defaultdict(list)
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    self.aliases[bit].append(label)
                    if bit not in self.names or name[0] != "$":
                        self.names[bit] = label
        self.original = {name: name for name in self.cells}

    # Cells renamed for the comparison keep their database name in original
    def rename(self, renamed):
        cells = {renamed.get(name, name): cell for name, cell in self.cells.items()}
        if len(cells) != len(self.cells):
            fail("a renamed register takes the name of another cell")
        self.cells = cells
        self.original = {renamed.get(name, name): original for name, original in self.original.items()}
        for table in [self.driver] + list(self.loads.values()):
            items = table.items() if isinstance(table, dict) else enumerate(table)
            for key, source in list(items):
                if source[0] == "cell" and source[1] in renamed:
                    table[key] = ("cell", renamed[source[1]], source[2])

    def registers(self, library):
        return {name for name, (kind, _) in self.cells.items() if library[kind]["sequential"]}


def read_positions(path):
    positions = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = pattern.match(line)
                if found:
                    positions[found.group(1).replace("\\", "")] = (int(found.group(2)), int(found.group(3)))
    return positions


# SIMULATION
def variable(label):
    seed = int.from_bytes(hashlib.sha256(label.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(WIDTH)


def simulate(netlist, library, functions):
    values = {}
    for label, bit in netlist.inputs.items():
        values[bit] = variable(f"port {label}")
    for name, (kind, pins) in netlist.cells.items():
        if library[kind]["sequential"]:
            for pin in library[kind]["outputs"]:
                if pin in pins:
                    values[pins[pin]] = variable(f"register {name}/{pin}")

    def value(bit):
        if bit == "0" or bit == "x" or bit == "z":
            return 0
        if bit == "1":
            return MASK
        return values.get(bit)

    # Iterative depth-first evaluation, since cones run deeper than Python's recursion limit
    for start in list(netlist.driver):
        if start in values:
            continue
        stack = [start]
        while stack:
            bit = stack[-1]
            if bit in values:
                stack.pop()
                continue
            source = netlist.driver.get(bit)
            if source is None or source[0] == "port":
                values[bit] = 0
                stack.pop()
                continue
            _, name, pin = source
            kind, pins = netlist.cells[name]
            waiting = [pins[p] for p in library[kind]["inputs"]
                       if p in pins and isinstance(pins[p], int) and pins[p] not in values]
            if waiting:
                stack.extend(waiting)
                continue
            for output, (names, code) in functions[kind].items():
                if output in pins:
                    scope = {n: value(pins.get(n, "0")) for n in names}
                    scope["MASK"] = MASK
                    values[pins[output]] = eval(code, {}, scope)
            stack.pop()
    return values


def signature(values, bit):
    if bit == "1":
        return MASK
    if not isinstance(bit, int):
        return 0
    return values.get(bit, 0)


def rare(sign):
    ones = bin(sign).count("1")
    return min(ones, WIDTH - ones) < RARE


# PATCH
class Patch:
    def __init__(self, old, new, library, old_values, new_values, scan_twin, positions):
        self.old, self.new, self.library = old, new, library
        self.old_values, self.new_values = old_values, new_values
        self.scan_twin = scan_twin
        self.positions = positions
        self.cells = {}
        self.nets = {}
        self.created = {}
        self.matched = {}
        self.by_signature = defaultdict(list)
        for bit, source in old.driver.items():
            sign = old_values.get(bit)
            if sign is None or rare(sign):
                continue
            self.by_signature[sign].append(bit)
        self.centres = {}
        sums = defaultdict(lambda: [0, 0, 0])
        for name in old.cells:
            place = positions.get(old.original[name])
            if place:
                total = sums[scope_of(name)]
                total[0] += place[0]
                total[1] += place[1]
                total[2] += 1
        for scope, (x, y, count) in sums.items():
            self.centres[scope] = (x / count, y / count)

    # Registers, gates and buffers come before delay cells, clock cells and ports, then the nearest to the scope
    def best(self, bits, scope):
        centre = self.centres.get(scope, (0, 0))

        def key(bit):
            source = self.old.driver[bit]
            if source[0] == "port":
                return (2, 0, source[1])
            kind = self.old.cells[source[1]][0]
            tier = 1 if ("dlygate" in kind or "clk" in kind) else 0
            place = self.positions.get(self.old.original[source[1]], (0, 0))
            return (tier, abs(place[0] - centre[0]) + abs(place[1] - centre[1]), source[1])
        return min(bits, key=key)

    def old_reference(self, bit):
        source = self.old.driver[bit]
        if source[0] == "port":
            return ("port", source[1])
        return ("pin", source[1], source[2])

    def net_name(self, bit, scope):
        name = self.new.names.get(bit, f"n{bit}")
        local = name.rsplit("/", 1)[-1].lstrip("\\$").replace(" ", "_")
        net = f"{scope}/eco_{local}" if scope else f"eco_{local}"
        if net in self.nets:
            net = f"{net}_{bit}"
        return net

    # An existing net that carries the same function serves; otherwise the new driver is copied
    def reference(self, bit, scope):
        if bit in ("0", "1"):
            return ("tie", bit)
        if bit in self.created:
            return self.created[bit]
        if (bit, scope) in self.matched:
            return self.matched[bit, scope]
        source = self.new.driver.get(bit)
        if source is None:
            fail(f"new net {self.new.names.get(bit, bit)} has no driver")
        sequential = source[0] == "cell" and self.library[self.new.cells[source[1]][0]]["sequential"]
        if sequential and source[1] not in self.old.cells:
            return self.copy(source[1], bit)
        candidates = self.by_signature.get(self.new_values[bit], [])
        if sequential:
            candidates = candidates + [self.old.cells[source[1]][1][source[2]]]
        if candidates:
            reference = self.old_reference(self.best(candidates, scope))
            self.matched[bit, scope] = reference
            return reference
        if source[0] == "port":
            return ("port", source[1])
        kind = self.new.cells[source[1]][0]
        # The complement of an existing net costs one inverter, where a copy would bring its whole cone
        candidates = self.by_signature.get(MASK ^ self.new_values[bit], [])
        if candidates and "inv" not in kind:
            return self.invert(source[1], bit, self.old_reference(self.best(candidates, scope)))
        return self.copy(source[1], bit)

    def invert(self, name, bit, reference):
        scope = name.rsplit("/", 1)[0] if "/" in name else ""
        local = name.rsplit("/", 1)[-1]
        cell_name = f"{scope}/eco{local}" if scope else f"eco{local}"
        net = self.net_name(bit, scope)
        self.nets[net] = scope
        self.created[bit] = ("new", net)
        self.cells[cell_name] = {"master": INVERTER, "pins": {"Y": ("new", net), "A": reference},
                                 "register": False, "scope": scope}
        return self.created[bit]

    def copy(self, name, bit):
        kind, pins = self.new.cells[name]
        scope = name.rsplit("/", 1)[0] if "/" in name else ""
        sequential = self.library[kind]["sequential"]
        local = name.rsplit("/", 1)[-1]
        cell_name = name if sequential else (f"{scope}/eco{local}" if scope else f"eco{local}")
        master = self.scan_twin(kind) if sequential else kind
        connections = {}
        for output in self.library[kind]["outputs"]:
            if output in pins and isinstance(pins[output], int):
                net = self.net_name(pins[output], scope)
                self.nets[net] = scope
                self.created[pins[output]] = ("new", net)
                connections[output] = ("new", net)
        self.cells[cell_name] = {"master": master, "pins": connections, "register": sequential,
                                 "scope": scope}
        for pin in self.library[kind]["inputs"]:
            if pin in self.library[kind]["clocks"] or pin not in pins:
                continue
            connections[pin] = self.reference(pins[pin], scope_of(name))
        return self.created[bit]


def sweep(old, library, endpoints, kept_loads):
    # Loads left on each old net once the changed endpoints are taken off it
    loads = {bit: len(sinks) for bit, sinks in old.loads.items()}
    for bit in kept_loads:
        loads[bit] = loads.get(bit, 0) + 1
    for name, pin in endpoints:
        bit = old.cells[name][1].get(pin)
        if isinstance(bit, int):
            loads[bit] -= 1
    removed = set()
    queue = []
    for name, pin in endpoints:
        bit = old.cells[name][1].get(pin)
        if isinstance(bit, int) and loads[bit] == 0:
            queue.append(bit)
    while queue:
        bit = queue.pop()
        source = old.driver.get(bit)
        if source is None or source[0] != "cell" or source[1] in removed:
            continue
        name = source[1]
        kind, pins = old.cells[name]
        if library[kind]["sequential"]:
            continue
        outputs = [pins[p] for p in library[kind]["outputs"] if p in pins and isinstance(pins[p], int)]
        if any(loads.get(b, 0) > 0 for b in outputs):
            continue
        removed.add(name)
        for pin in library[kind]["inputs"]:
            input_bit = pins.get(pin)
            if isinstance(input_bit, int):
                loads[input_bit] -= 1
                if loads[input_bit] == 0:
                    queue.append(input_bit)
    return removed


# TCL OUTPUT
# The database keeps every bracket in a name escaped
def tcl_word(text):
    return "{" + text.replace("[", "\\[").replace("]", "\\]") + "}"


def tcl_reference(reference, original):
    if reference[0] == "pin":
        reference = ("pin", original[reference[1]], reference[2])
    return "{" + " ".join(tcl_word(str(part)) for part in reference) + "}"


def scope_of(name):
    return name.rsplit("/", 1)[0] if "/" in name else "top"


def main():
    parser = argparse.ArgumentParser(description="Cone patch from the frozen routed netlist to a resynthesised one")
    parser.add_argument("--old", required=True, help="netlist of the frozen routed database")
    parser.add_argument("--new", required=True, help="hierarchical netlist of the changed RTL")
    parser.add_argument("--frozen-synth", required=True, help="hierarchical netlist of the frozen RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--positions", help="DEF of the frozen routed database")
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--tcl")
    parser.add_argument("--report")
    parser.add_argument("--check", action="store_true",
                        help="compare the patched netlist given as --old with the new one, and write no patch")
    arguments = parser.parse_args()
    if not arguments.check and not (arguments.positions and arguments.tcl and arguments.report):
        parser.error("a patch needs --positions, --tcl and --report")

    scratch = Path(arguments.scratch)
    scratch.mkdir(parents=True, exist_ok=True)
    library = read_liberty(arguments.liberty)
    functions = {}
    for kind, cell in library.items():
        functions[kind] = {pin: compile_function(text) for pin, text in cell["outputs"].items() if text}

    yosys_json(arguments.old, arguments.liberty, scratch / "old.json", True)
    yosys_json(arguments.new, arguments.liberty, scratch / "new.json", True)
    yosys_json(arguments.frozen_synth, arguments.liberty, scratch / "frozen.json", True)
    old = Netlist(scratch / "old.json", library)
    new = Netlist(scratch / "new.json", library)
    frozen = Netlist(scratch / "frozen.json", library)

    # REGISTERS
    # Registers that synthesis left with a generic name are matched by the name of the net on their output
    old_registers = old.registers(library)
    new_registers = new.registers(library)
    generic = re.compile(r"(^|/)_\d+_$")
    old_unnamed = {name for name in old_registers if generic.search(name)} | (old_registers - new_registers)
    new_unnamed = {name for name in new_registers if generic.search(name)} | (new_registers - old_registers)
    outputs = defaultdict(list)
    for name in new_unnamed:
        for pin, bit in new.cells[name][1].items():
            if pin in library[new.cells[name][0]]["outputs"]:
                for alias in new.aliases.get(bit, []):
                    outputs[alias].append(name)
    renamed = {}
    for name in sorted(old_unnamed):
        if name not in frozen.cells:
            continue
        matches = set()
        for pin, bit in frozen.cells[name][1].items():
            if pin in library[frozen.cells[name][0]]["outputs"]:
                for alias in frozen.aliases.get(bit, []):
                    matches.update(outputs.get(alias, []))
        if len(matches) == 1:
            renamed[name] = matches.pop()
    if len(set(renamed.values())) != len(renamed):
        fail("two frozen registers match one new register by output net")
    # A register whose reset moved out of its flop keeps its name up to the cell-type suffix
    suffix = re.compile(r"\$_[A-Z0-9]+_$")
    by_base = defaultdict(list)
    for name in new_registers - old_registers:
        by_base[suffix.sub("", name)].append(name)
    for name in sorted(old_registers - new_registers - set(renamed)):
        matches = by_base.get(suffix.sub("", name), [])
        if len(matches) == 1 and matches[0] not in renamed.values():
            renamed[name] = matches[0]
    unmatched = sorted(name for name in old_unnamed if generic.search(name) and name not in renamed)
    if unmatched:
        fail(f"{len(unmatched)} frozen registers with generic names match no new register, first {unmatched[:5]}")
    old.rename(renamed)
    old_registers = old.registers(library)
    old_values = simulate(old, library, functions)
    new_values = simulate(new, library, functions)
    added = sorted(new_registers - old_registers)
    lost = sorted(old_registers - new_registers)
    if lost:
        fail(f"{len(lost)} frozen registers are gone from the new netlist, first {lost[:5]}")

    def scan_twin(kind):
        found = re.match(r"sky130_fd_sc_hd__(e?df\w+)_(\d+)$", kind)
        if not found:
            return kind
        return f"sky130_fd_sc_hd__s{found.group(1)}_{found.group(2)}"

    retyped = []
    for name in sorted(new_registers & old_registers):
        old_kind = re.sub(r"_\d+$", "", old.cells[name][0])
        new_kind = re.sub(r"_\d+$", "", scan_twin(new.cells[name][0]))
        if old_kind != new_kind:
            retyped.append(f"{name} ({old.cells[name][0]} to {new.cells[name][0]})")
    if retyped:
        fail(f"{len(retyped)} registers change type, first {retyped[:5]}")

    # ENDPOINTS
    changed = []
    compared = 0
    for name in sorted(new_registers & old_registers):
        kind, pins = new.cells[name]
        for pin, bit in pins.items():
            if pin in library[kind]["outputs"] or pin in library[kind]["clocks"]:
                continue
            compared += 1
            old_bit = old.cells[name][1].get(pin)
            if signature(old_values, old_bit) != signature(new_values, bit):
                changed.append((name, pin))
    port_changes = []
    for label, bit in new.outputs.items():
        if label.startswith("scan_out"):
            continue
        compared += 1
        if signature(old_values, old.outputs[label]) != signature(new_values, bit):
            port_changes.append(label)
    if port_changes:
        fail(f"output ports change function, which a register patch does not cover: {port_changes[:5]}")
    if arguments.check:
        print(f"cone_patch: check of {arguments.old}: {compared} endpoints compared on {WIDTH} random vectors, "
              f"{len(changed)} differ, {len(added)} registers missing")
        if changed or added:
            fail(f"the patched netlist differs from the new one, first {(changed + added)[:5]}")
        return

    # CONES
    patch = Patch(old, new, library, old_values, new_values, scan_twin, read_positions(arguments.positions))
    endpoints = []
    for name, pin in changed:
        endpoints.append((name, pin, patch.reference(new.cells[name][1][pin], scope_of(name))))
    for name in added:
        if name not in patch.cells:
            patch.copy(name, new.cells[name][1][next(iter(library[new.cells[name][0]]["outputs"]))])

    kept_loads = []
    for cell in patch.cells.values():
        for reference in cell["pins"].values():
            if reference[0] == "pin" and reference[1] in old.cells:
                kept_loads.append(old.cells[reference[1]][1][reference[2]])
    for _, _, reference in endpoints:
        if reference[0] == "pin" and reference[1] in old.cells:
            kept_loads.append(old.cells[reference[1]][1][reference[2]])
    removed = sweep(old, library, [(name, pin) for name, pin, _ in endpoints], kept_loads)

    # START POSITIONS
    # A new cell starts at the mean of the registers that its output reaches, pulled a quarter of the way towards
    # the placed cells that drive it, so that each subpixel's cone lands beside its own timer
    positions = patch.positions
    driver_of = {}
    for name, cell in patch.cells.items():
        for pin, reference in cell["pins"].items():
            if pin in library[cell["master"]]["outputs"]:
                driver_of[reference] = name
    readers = defaultdict(set)
    for name, cell in patch.cells.items():
        for pin, reference in cell["pins"].items():
            if reference in driver_of and driver_of[reference] != name:
                readers[driver_of[reference]].add(("cell", name))
    for name, pin, reference in endpoints:
        if reference in driver_of:
            readers[driver_of[reference]].add(("register", old.original[name]))

    reached = {}

    def registers_reached(name):
        if name in reached:
            return reached[name]
        reached[name] = set()
        found = set()
        for kind, reader in readers[name]:
            if kind == "register" or patch.cells[reader]["register"]:
                found.add(reader)
            else:
                found |= registers_reached(reader)
        reached[name] = found
        return found

    def mean(points):
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    starts = {}
    for name, cell in patch.cells.items():
        targets = [positions[target] for target in registers_reached(name) if target in positions]
        sources = [positions[old.original[ref[1]]] for ref in cell["pins"].values()
                   if ref[0] == "pin" and old.original[ref[1]] in positions]
        if targets and sources:
            target, source = mean(targets), mean(sources)
            starts[name] = (0.75 * target[0] + 0.25 * source[0], 0.75 * target[1] + 0.25 * source[1])
        elif targets or sources:
            starts[name] = mean(targets or sources)
        else:
            starts[name] = patch.centres[scope_of(name)]

    # OUTPUT
    lines = []
    lines.append("set eco_cells {")
    for name, cell in patch.cells.items():
        pins = " ".join(f"{pin} {tcl_reference(ref, old.original)}" for pin, ref in cell["pins"].items())
        kind = "register" if cell["register"] else "gate"
        x, y = starts[name]
        lines.append(f"  {{{tcl_word(name)} {cell['master']} {kind} {{{pins}}} {{{round(x)} {round(y)}}}}}")
    lines.append("}")
    lines.append("set eco_endpoints {")
    for name, pin, reference in endpoints:
        lines.append(f"  {{{tcl_word(old.original[name])} {pin} {tcl_reference(reference, old.original)}}}")
    lines.append("}")
    lines.append("set eco_remove {")
    for name in sorted(removed):
        lines.append(f"  {tcl_word(name)}")
    lines.append("}")
    Path(arguments.tcl).write_text("\n".join(lines) + "\n")

    by_scope = defaultdict(Counter)
    for name in patch.cells:
        by_scope[scope_of(name)]["added"] += 1
    for name in removed:
        by_scope[scope_of(name)]["removed"] += 1
    for name, pin, _ in endpoints:
        by_scope[scope_of(name)]["endpoints"] += 1
    reused = len(set(patch.matched.values()))
    report = [
        f"cone_patch: old cells {len(old.cells)}, new cells {len(new.cells)}",
        f"cone_patch: registers old {len(old_registers)}, new {len(new_registers)}, added {len(added)}",
        f"cone_patch: endpoints compared {compared}, changed {len(changed)}",
        f"cone_patch: cells added {len(patch.cells)}, removed {len(removed)}, existing nets reused {reused}",
    ]
    for scope in sorted(by_scope):
        counts = by_scope[scope]
        report.append(f"cone_patch: {scope}: endpoints {counts['endpoints']}, added {counts['added']}, "
                      f"removed {counts['removed']}")
    report.append("cone_patch: added registers " + " ".join(added))
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()

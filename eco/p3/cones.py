#!/usr/bin/env python3
# ==========================================================================
# cones.py  Changed register cones between two synthesized netlists
# ==========================================================================
"""Finds the registers, clock gates, macro pins and outputs whose fan-in
function differs between the old and the new synthesized netlist, and
writes the edits that carry the new cones into the routed database.

Synthesis maps the whole flat design again after a local change, so the
two netlists differ in structure far from the change. Nets are therefore
compared by function: every register, macro and port output gets the same
random patterns in both netlists, named by instance and pin, and every
gate output the patterns that its cell's function gives. The endpoints
come from the register comparison (tools/changed_points.sh); the patterns
only cross-check them. A changed cone is copied from the new netlist down
to the first nets whose structure, cell by cell to the registers and
ports, the old netlist also has, where the routed database still holds
that net under its old name and driver.
"""

import argparse
import hashlib

import numpy
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(sg13g2_s?df|sg13g2_dll|sg13g2_s?lgcp|RM_)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
TIE = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
# Pins that the layout adds or owns: scan data and enables, clocks
LAYOUT_PINS = {"SCD", "SCE"}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}


# --------------------------------------------------------------------------
# Reading
# --------------------------------------------------------------------------

def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def base_name(instance):
    # Register names carry the kind of flop that synthesis inferred
    return instance.split("$", 1)[0]


def read_lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        text = open(path).read()
        body = text[text.index(");") + 2:]
        for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = clean(name)
                bits = [name]
                if width:
                    high, low = (int(value) for value in width[1:-1].split(":"))
                    bits = [f"{name}[{index}]" for index in range(low, high + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        self.names = {clean(name) for name in re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s*)?(\\\S+\s|\w+)\s*;", body, re.M)}
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
        for master, instance, pins in pattern.findall(body):
            if master in ("module", "input", "output", "wire"):
                continue
            instance = clean(instance)
            connections = {}
            for pin, bits, net in re.findall(r"\.(\w+)\(\s*(?:\{([^}]*)\}|(\\\S+\s|[^)\s]*))\s*\)", pins):
                if bits:
                    # A bus is written most significant bit first
                    names = [clean(bit) for bit in re.findall(r"\\\S+\s|[^,\s]+", bits)]
                    for index, bit in enumerate(reversed(names)):
                        connections[f"{pin}[{index}]"] = bit
                elif net.strip():
                    connections[pin] = clean(net)
            if master not in directions:
                raise SystemExit(f"cones: no pin directions for cell {master}")
            self.cells[instance] = (master, connections)
            for pin, net in connections.items():
                if directions[master].get(pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        self.directions = directions
        self.bases = defaultdict(list)
        for instance, (master, _) in self.cells.items():
            if SEQUENTIAL.match(master):
                self.bases[base_name(instance)].append(instance)

    def is_input(self, master, pin):
        return self.directions[master].get(pin) == "INPUT"


# --------------------------------------------------------------------------
# Patterns
# --------------------------------------------------------------------------

def read_functions(path):
    """Output pin functions of the library's cells, as Python expressions."""
    functions = defaultdict(dict)
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1).replace("*", "&").replace("+", "|").replace("!", "~")
                text = re.sub(r"\b([A-Z]\w*)\b", r"v['\1']", text)
                functions[cell][pin] = compile(text, f"{cell}/{pin}", "eval")
    return functions


WORDS = 64

# Each word of patterns has its own chance of a one at every boundary bit.
# Words that are nearly all zeros or all ones make wide compares between
# registers come true, which even patterns almost never do.
ONE_CHANCE = numpy.array([0.5, 0.02, 0.98, 0.5, 0.1, 0.9, 0.3, 0.7] * (WORDS // 8))
BIT_WEIGHTS = numpy.uint64(1) << numpy.arange(64, dtype=numpy.uint64)


def patterns_of(key):
    seed = int.from_bytes(hashlib.sha1(key.encode()).digest()[:8], "little")
    ones = numpy.random.default_rng(seed).random((WORDS, 64)) < ONE_CHANCE[:, None]
    return (ones.astype(numpy.uint64) * BIT_WEIGHTS).sum(axis=1, dtype=numpy.uint64)


ALL_ONES = numpy.full(WORDS, numpy.uint64(2**64 - 1), dtype=numpy.uint64)
ALL_ZEROS = numpy.zeros(WORDS, dtype=numpy.uint64)


def structures(netlist):
    """Structural digest of every net: a register, macro or port output is
    named by instance and pin, and a gate output by its cell and the
    digests of its inputs. Equal digests are equal functions by
    construction."""
    digests = {}

    def leaf(net):
        if net in netlist.inputs:
            return "port:" + net
        source = netlist.driver.get(net)
        if source is None:
            return "undriven:" + net
        instance, pin = source
        master = netlist.cells[instance][0]
        if SEQUENTIAL.match(master):
            return f"out:{base_name(instance)}/{pin}"
        if master in TIE:
            return "tie:" + TIE[master]
        return None

    for root in list(netlist.driver) + list(netlist.inputs):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in digests:
                stack.pop()
                continue
            name = leaf(net)
            if name is not None:
                digests[net] = name
                stack.pop()
                continue
            instance, pin = netlist.driver[net]
            master, connections = netlist.cells[instance]
            inputs = {p: n for p, n in connections.items() if netlist.is_input(master, p)}
            pending = [n for n in inputs.values() if n not in digests]
            if pending:
                stack.extend(pending)
                continue
            text = f"{master}/{pin}(" + ",".join(f"{p}={digests[n]}" for p, n in sorted(inputs.items())) + ")"
            digests[net] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
    return digests


def signatures(netlist, functions):
    """Patterns of every net, keyed by net; returns the patterns as bytes."""
    values = {}

    def boundary(net):
        if net in netlist.inputs:
            return patterns_of("port:" + net)
        source = netlist.driver.get(net)
        if source is None:
            return None
        instance, pin = source
        master = netlist.cells[instance][0]
        if SEQUENTIAL.match(master):
            return patterns_of(f"out:{base_name(instance)}/{pin}")
        if master in TIE:
            return ALL_ONES if TIE[master] == "1" else ALL_ZEROS
        return None

    def visit(root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            value = boundary(net)
            if value is not None:
                values[net] = value
                stack.pop()
                continue
            source = netlist.driver.get(net)
            if source is None:
                values[net] = patterns_of("undriven:" + net)
                stack.pop()
                continue
            instance, pin = source
            master, connections = netlist.cells[instance]
            inputs = [connections[p] for p in connections if netlist.is_input(master, p)]
            pending = [n for n in inputs if n not in values]
            if pending:
                stack.extend(pending)
                continue
            if pin not in functions.get(master, {}):
                raise SystemExit(f"cones: no function for {master}/{pin}")
            v = {p: values[connections[p]] for p in connections if netlist.is_input(master, p)}
            values[net] = eval(functions[master][pin], {}, {"v": v})
            stack.pop()

    for net in list(netlist.driver) + list(netlist.inputs):
        visit(net)
    return {net: value.tobytes() for net, value in values.items()}


# --------------------------------------------------------------------------
# Edits
# --------------------------------------------------------------------------

# --------------------------------------------------------------------------
# Cut netlists for the register comparison
# --------------------------------------------------------------------------

def write_cut(path, netlist, remove, cut_ports, pin_ports, all_ports, out_path):
    """The netlist without the registers that the other side lacks, whose
    outputs become inputs, with every cut input declared on both sides."""
    text = open(path).read()
    for instance in remove:
        master = netlist.cells[instance][0]
        escaped = "\\" + instance + " " if not re.fullmatch(r"\w+", instance) else instance
        pattern = re.compile(r"\n\s*" + re.escape(master) + r"\s+" + re.escape(escaped) + r"\s*\(.*?\);", re.S)
        text, count = pattern.subn("", text, count=1)
        if count != 1:
            raise SystemExit(f"cones: cannot cut {instance} from {path}")
    for (instance, pin), port in pin_ports.items():
        if instance not in netlist.cells:
            continue
        master = netlist.cells[instance][0]
        escaped = "\\" + instance + " " if not re.fullmatch(r"\w+", instance) else instance
        pattern = re.compile(r"(\n\s*" + re.escape(master) + r"\s+" + re.escape(escaped) + r"\s*\(.*?\);)", re.S)
        match = pattern.search(text)
        if not match:
            raise SystemExit(f"cones: cannot find {instance} in {path}")
        block, count = re.subn(r"\." + pin + r"\((\\\S+\s|[^)\s]*)\s*\)", f".{pin}({port})", match.group(1))
        if count != 1:
            raise SystemExit(f"cones: cannot cut pin {pin} of {instance} in {path}")
        text = text[:match.start()] + block + text[match.end():]
    for net, port in cut_ports.items():
        written = "\\" + net + " " if not re.fullmatch(r"[\w\[\]]+", net) else net
        text = text.replace(f"({written})", f"({port})").replace(f"({written.rstrip()})", f"({port})")
        text = text.replace(f"  wire {written};\n", "")
    header_end = text.index(");")
    text = text[:header_end] + "".join(f", {port}" for port in all_ports) + text[header_end:]
    first_input = text.index("  input ")
    text = text[:first_input] + "".join(f"  input {port};\n" for port in all_ports) + text[first_input:]
    with open(out_path, "w") as out:
        out.write(text)


def cut_command(args, directions):
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    new_bases = {base_name(i): i for i, (m, _) in new.cells.items() if SEQUENTIAL.match(m)}
    old_bases = {base_name(i): i for i, (m, _) in old.cells.items() if SEQUENTIAL.match(m)}
    ports = []
    plans = []
    for netlist, own, other in ((old, old_bases, new_bases), (new, new_bases, old_bases)):
        remove = [own[base] for base in sorted(own) if base not in other]
        cut = {}
        for instance in remove:
            master, connections = netlist.cells[instance]
            for pin, net in sorted(connections.items()):
                if directions[master].get(pin) == "OUTPUT":
                    cut[net] = f"p3_cut_{len(ports)}"
                    ports.append(cut[net])
        plans.append((netlist, remove, cut))
    # Endpoints already found changed are cut on both sides, so that the
    # comparison goes on to the others
    pin_ports = {}
    if args.changed:
        for instance, point in sorted(read_changed(args.changed)):
            if point == "port":
                raise SystemExit(f"cones: output {instance} changed; cutting outputs is not supported")
            for netlist, bases in ((old, old_bases), (new, new_bases)):
                full = bases.get(base_name(instance))
                if full is None:
                    continue
                pin = endpoint_pin(netlist.cells[full][0], point)
                if (base_name(instance), pin) not in pin_ports:
                    pin_ports[(base_name(instance), pin)] = f"p3_point_{len(pin_ports)}"
                    ports.append(pin_ports[(base_name(instance), pin)])
    for (netlist, remove, cut), bases, path, out_path in zip(plans, (old_bases, new_bases), (args.old, args.new),
                                                             (args.old_cut, args.new_cut)):
        own_pins = {(bases[base], pin): port for (base, pin), port in pin_ports.items() if base in bases}
        write_cut(path, netlist, remove, cut, own_pins, ports, out_path)
    print(f"cones: {len(plans[0][1])} registers cut from the old netlist, {len(plans[1][1])} from the new one")


def endpoint_pin(master, point):
    """Pin of a cell that a point of the register comparison names."""
    if CLOCK_GATE.match(master):
        return "GATE"
    if master.startswith("RM_"):
        return point
    if point == "data":
        return "D"
    raise SystemExit(f"cones: point {point} of a {master} has no pin")


def read_changed(path):
    """Endpoints that the register comparison found changed, as
    (instance, point) pairs; a point is data, input or a port's name."""
    changed = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            instance, _, point = line.rpartition(":")
            changed.add((instance, point) if instance else (line, "port"))
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["cut", "edits"])
    parser.add_argument("--old", required=True, help="synthesized netlist of the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--old-cut", help="cut: the old netlist for the register comparison")
    parser.add_argument("--new-cut", help="cut: the new netlist for the register comparison")
    parser.add_argument("--routed", help="edits: netlist written from the routed database")
    parser.add_argument("--liberty", help="edits: cell functions")
    parser.add_argument("--changed", help="edits: endpoints that the register comparison found changed")
    parser.add_argument("--edits", help="edits: the edit list")
    parser.add_argument("--report", help="edits: the report")
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    if args.command == "cut":
        return cut_command(args, directions)
    for option in ("routed", "liberty", "changed", "edits", "report"):
        if getattr(args, option) is None:
            parser.error(f"edits needs --{option}")
    proved_changed = read_changed(args.changed)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    routed = Netlist(args.routed, directions)
    functions = read_functions(args.liberty)
    old_digest = signatures(old, functions)
    new_digest = signatures(new, functions)

    # Old nets by their structure, where the routed database holds them
    # under the same name and driver. Only a structure proves a function;
    # equal patterns alone were seen to pair a rarely true decode with
    # another one.
    # Repairs of the routed database re-drive some nets through inverter
    # pairs and leave the old name on the other polarity, so the net of
    # that name must also carry the old net's patterns there.
    old_structure = structures(old)
    new_structure = structures(new)
    routed_patterns = signatures(routed, functions)
    reusable = {}
    for net, digest in old_structure.items():
        source = old.driver.get(net)
        if source is None or net in old.inputs:
            continue
        master = old.cells[source[0]][0]
        if SEQUENTIAL.match(master) or master in TIE:
            continue
        if routed.driver.get(net, (None,))[0] == source[0] and routed_patterns.get(net) == old_digest[net]:
            reusable.setdefault(digest, net)

    # Registers, gates and macros by base name in the routed database
    routed_base = {}
    for instance, (master, _) in routed.cells.items():
        if SEQUENTIAL.match(master):
            routed_base.setdefault(base_name(instance), instance)

    proved_pins = set()
    for instance, point in proved_changed:
        if point == "port":
            proved_pins.add((instance, "port"))
            continue
        full = next((i for i in new.bases.get(base_name(instance), [])), None)
        if full is None:
            raise SystemExit(f"cones: changed endpoint {instance} is not in the new netlist")
        proved_pins.add((base_name(instance), endpoint_pin(new.cells[full][0], point)))
    pattern_only = []

    cells = []
    connects = []
    clocks = []
    net_names = {}
    copied = {}
    counter = [0]
    changed = []
    added = []
    removed = []

    # New nets keep readable names; numbered ones get the ECO's prefix
    taken = routed.names | set(routed.driver) | set(routed.loads)

    def new_net(name):
        if name not in net_names:
            candidate = "p3" + name if re.fullmatch(r"_\d+_", name) else name
            while candidate in taken:
                candidate = "p3_" + candidate
            taken.add(candidate)
            net_names[name] = candidate
        return net_names[name]

    def resolve(net, stack=None):
        """Signal in the routed database that carries the new netlist's net.
        A gate to be copied goes on the stack, or is copied at once."""
        if net in new.inputs:
            return "port", net
        source = new.driver.get(net)
        if source is None:
            raise SystemExit(f"cones: net {net} of the new netlist has no driver")
        instance, pin = source
        master = new.cells[instance][0]
        if master in TIE:
            return "tie", TIE[master]
        if SEQUENTIAL.match(master):
            base = base_name(instance)
            if base in routed_base:
                return "pin", f"{routed_base[base]}/{pin}"
            return "net", new_net(net)
        if new_structure[net] in reusable:
            return "net", reusable[new_structure[net]]
        if stack is None:
            copy(instance)
        else:
            stack.append(instance)
        return "net", new_net(net)

    def copy(instance):
        stack = [instance]
        while stack:
            current = stack.pop()
            if current in copied:
                continue
            counter[0] += 1
            name = f"p3_cone_{counter[0]}"
            copied[current] = name
            master, connections = new.cells[current]
            cells.append((name, master, "cone"))
            for pin, net in sorted(connections.items()):
                if new.is_input(master, pin):
                    kind, value = resolve(net, stack)
                    connects.append((name, pin, kind, value))
                else:
                    connects.append((name, pin, "net", new_net(net)))

    # Endpoints: sequential input pins, by base name
    new_bases = {base_name(i): i for i, (m, _) in new.cells.items() if SEQUENTIAL.match(m)}
    old_bases = {base_name(i): i for i, (m, _) in old.cells.items() if SEQUENTIAL.match(m)}
    for base, instance in sorted(new_bases.items()):
        master, connections = new.cells[instance]
        if base not in old_bases:
            if base in routed_base:
                raise SystemExit(f"cones: {base} is new but the routed database has it")
            twin = SCAN_TWIN.get(master, master)
            if CLOCK_GATE.match(master):
                role = "gate"
            elif master in SCAN_TWIN:
                role = "register"
            else:
                raise SystemExit(f"cones: new cell {instance} of {master} has no place in the ECO")
            cells.append((instance, twin, role))
            added.append((instance, twin))
            for pin, net in sorted(connections.items()):
                if pin in CLOCK_PINS:
                    source = new.driver.get(net)
                    if net in new.inputs:
                        clocks.append((instance, pin, "port", net))
                    elif source and CLOCK_GATE.match(new.cells[source[0]][0]):
                        gate = base_name(source[0])
                        if gate in routed_base:
                            clocks.append((instance, pin, "gate", routed_base[gate]))
                        else:
                            clocks.append((instance, pin, "new_gate", source[0]))
                    else:
                        raise SystemExit(f"cones: clock of {instance} is neither a port nor a gate")
                elif new.is_input(master, pin):
                    kind, value = resolve(net)
                    connects.append((instance, pin, kind, value))
                else:
                    connects.append((instance, pin, "net", new_net(net)))
            continue
        old_master, old_connections = old.cells[old_bases[base]]
        for pin, net in sorted(connections.items()):
            if not new.is_input(master, pin) or pin in CLOCK_PINS or pin in LAYOUT_PINS:
                continue
            old_net = old_connections.get(pin)
            same_patterns = old_net is not None and old_digest.get(old_net) == new_digest.get(net)
            if (base, pin) not in proved_pins:
                if not same_patterns:
                    pattern_only.append((routed_base[base], pin))
                continue
            kind, value = resolve(net)
            connects.append((routed_base[base], pin, kind, value))
            changed.append((routed_base[base], pin))
        for pin in CLOCK_PINS & set(connections):
            old_net = old_connections.get(pin)
            old_source = old.driver.get(old_net, (old_net, None))[0]
            new_source = new.driver.get(connections[pin], (connections[pin], None))[0]
            if base_name(old_source) != base_name(new_source):
                raise SystemExit(f"cones: clock of {base} moves from {old_source} to {new_source}")
    for base, instance in sorted(old_bases.items()):
        if base not in new_bases:
            removed.append(routed_base[base])

    # Outputs
    for port in sorted(new.outputs):
        net = port
        if (port, "port") in proved_pins:
            kind, value = resolve(net)
            connects.append((f"port:{port}", "", kind, value))
            changed.append((port, ""))

    # ----------------------------------------------------------------------
    # Writing
    # ----------------------------------------------------------------------

    with open(args.edits, "w") as out:
        out.write("# Edits of the functional ECO, written by eco/p3/cones.py\n")
        for name, master, role in cells:
            out.write(f"cell {name} {master} {role}\n")
        for name in sorted(set(net_names.values())):
            out.write(f"net {name}\n")
        for instance, pin, kind, value in connects:
            out.write(f"connect {instance} {pin or '-'} {kind} {value}\n")
        for instance, pin, kind, value in clocks:
            out.write(f"clock {instance} {pin} {kind} {value}\n")
        for instance in removed:
            out.write(f"remove {instance}\n")

    if pattern_only:
        raise SystemExit(f"cones: patterns differ at {len(pattern_only)} pins that the register comparison "
                         f"found equal, first {pattern_only[0]}")
    cone_count = sum(1 for _, _, role in cells if role == "cone")
    with open(args.report, "w") as out:
        out.write(f"new registers and gates   {len(added)}\n")
        out.write(f"removed registers         {len(removed)}\n")
        out.write(f"changed endpoint pins     {len(changed)}\n")
        out.write(f"cone cells copied         {cone_count}\n")
        out.write(f"nets reused from r37      {len(set(v for _, _, k, v in connects if k == 'net') - set(net_names.values()))}\n")
        out.write("\nchanged endpoints\n")
        for instance, pin in changed:
            out.write(f"  {instance} {pin}\n")
        out.write("\nnew registers and gates\n")
        for instance, master in added:
            out.write(f"  {instance} {master}\n")
        out.write("\nremoved registers\n")
        for instance in removed:
            out.write(f"  {instance}\n")
    print(f"cones: {len(added)} new, {len(removed)} removed, {len(changed)} changed pins, {cone_count} cone cells")


if __name__ == "__main__":
    sys.exit(main())

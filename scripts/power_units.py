#!/usr/bin/env python3
# ==========================================================================
# power_units.py  Sign-off power of each unit and clock gate
# ==========================================================================

import argparse
import collections
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_cells  # noqa: E402
from unit_cells import Failure, CLOCK_GATE, MACRO, REGISTER, TOP_LEVEL  # noqa: E402

GROUPS = ["clock", "sequential", "combinational", "macros"]
FIGURES = {"clock": "clock_power_mw", "sequential": "sequential_power_mw",
           "combinational": "combinational_power_mw", "macros": "macro_power_mw",
           "leakage": "leakage_power_mw", "total": "power_mw"}
TOLERANCE = 0.001

PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tap)")
CLOCK_TREE = "clock tree buffers"
PHYSICAL_ROW = "fill, decap, antenna"
SHARED = "shared between units"
DEAD = "unloaded cells"

REGISTER_CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")

# A register's data changes at most once a cycle, and a gate's enable is
# sampled once a cycle, so both are compared as a share of cycles. A
# register whose data changes in under 1% of cycles counts as quiet.
QUIET = 0.01


class Missing(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Missing(path)
    return path


def mw(watts):
    return watts * 1e3


# --------------------------------------------------------------------------
# Sign-off folder
# --------------------------------------------------------------------------

def read_figures(folder):
    with open(need(os.path.join(folder, "report.json"))) as file:
        try:
            report = json.load(file)
        except json.JSONDecodeError as error:
            raise Failure(f"report.json: {error}")
    power = report.get("checks", {}).get("power")
    if not power or "figures" not in power:
        raise Failure("report.json has no power check with figures")
    figures = {}
    for group, key in FIGURES.items():
        entry = power["figures"].get(key)
        if not entry or not isinstance(entry.get("value"), (int, float)):
            raise Failure(f"report.json has no figure {key}")
        figures[group] = entry["value"]
    run = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), "")
    return figures, run, power.get("status")


def read_instances(folder, path=None):
    path = need(path or os.path.join(folder, "power", "instances.tsv"))
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = {}
    with open(path) as file:
        first = file.readline().rstrip("\n").split("\t")
        if first != header:
            raise Failure(f"{path}: header is {first}, expected {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path}:{number}: {len(fields)} fields")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: unreadable power figure")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise Failure(f"{path}:{number}: power figure is not finite")
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9):
                raise Failure(f"{path}:{number}: parts of {fields[0]} do not add up to its total")
            if fields[0] in instances:
                raise Failure(f"{path}:{number}: {fields[0]} listed twice")
            instances[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not instances:
        raise Failure(f"{path} lists no instance")
    return instances


def read_clock_groups(folder):
    """Instances that sign-off counts as clock and as sequential, and the clock sources."""
    path = need(os.path.join(folder, "power", "clocks.log"))
    groups = {"clock": set(), "sequential": set()}
    sources = {}
    finished = False
    with open(path) as file:
        for line in file:
            fields = line.split()
            if fields[:1] == ["GROUP"]:
                if len(fields) != 3 or fields[1] not in groups:
                    raise Failure(f"{path}: unreadable line: {line.strip()}")
                groups[fields[1]].add(fields[2])
            elif fields[:1] == ["CLOCK"]:
                if len(fields) != 4 or not re.fullmatch(r"[0-9.eE+-]+", fields[2]):
                    raise Failure(f"{path}: unreadable line: {line.strip()}")
                sources[fields[1]] = float(fields[2])
            elif fields[:2] == ["SCRIPT", "FINISHED"]:
                finished = True
    if not finished:
        raise Failure(f"{path}: the grouping script did not finish")
    if not groups["sequential"] or not sources:
        raise Failure(f"{path}: no register or clock source listed")
    return groups, sources


ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(folder):
    """Toggle rate (transitions per second) and duty of each pin and port."""
    path = need(os.path.join(folder, "activity", "activity.tcl"))
    activity = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                raise Failure(f"{path}:{number}: unreadable activity line")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise Failure(f"{path}:{number}: unreadable activity figure")
    if not activity:
        raise Failure(f"{path} sets no activity")
    return activity


# --------------------------------------------------------------------------
# Power step of the flow
# --------------------------------------------------------------------------

STEP_FIGURES = {"leakage": "leakage_mw", "total": "power_mw"}


def read_step_figures(prefix):
    path = need(f"{prefix}.summary")
    values = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 2:
                values[fields[0]] = fields[1]
    figures = {}
    for group, key in STEP_FIGURES.items():
        try:
            figures[group] = float(values[key])
        except (KeyError, ValueError):
            raise Failure(f"{path} has no figure {key}")
    run = f"{values.get('annotated_pct', '?')}% of {values.get('pins', '?')} cell pins annotated"
    return figures, run


def read_step_activity(prefix):
    """Toggle rate (transitions per second) and duty of each cell pin, as the step timed them."""
    path = need(f"{prefix}.pins.tsv")
    activity = {}
    with open(path) as file:
        if file.readline().split() != ["pin", "density", "duty", "origin"]:
            raise Failure(f"{path} has no header line")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                activity[fields[0]] = (float(fields[1]), float(fields[2]))
            except (IndexError, ValueError):
                raise Failure(f"{path}:{number}: unreadable activity line")
    if not activity:
        raise Failure(f"{path} lists no pin")
    return activity


def step_clock_groups(cells, find, loads, sources):
    """Clock and sequential groups by the rule sign-off states: cells with a clock on an output, then registers."""
    clock = set()
    for source in sources:
        stack = [find(source)]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for index, pin in loads[net]:
                master, name, pins = cells[index]
                if (CLOCK_GATE.match(master) and pin == "CLK") or BUFFER.match(master):
                    clock.add(plain(name))
                    stack.extend(find(bit) for bit in output_bits(pins))
    sequential = {plain(name) for master, name, pins in cells
                  if REGISTER.match(master) and plain(name) not in clock}
    return {"clock": clock, "sequential": sequential}


def design_clocks(path="design.json"):
    with open(need(path)) as file:
        clocks = json.load(file).get("clocks", [])
    ports = [clock.get("port") for clock in clocks if clock.get("port")]
    if not ports:
        raise Failure(f"{path} lists no clock port")
    return ports


# --------------------------------------------------------------------------
# Groups as sign-off forms them
# --------------------------------------------------------------------------

# Sign-off takes macros first, then every cell with an output that carries
# a clock (tree buffers and clock gates), then registers. Fill, decap and
# antenna cells have no output and land in the combinational group.
def power_group(name, cell, clock_groups):
    if MACRO.match(cell):
        return "macros"
    if name in clock_groups["clock"]:
        return "clock"
    if name in clock_groups["sequential"]:
        return "sequential"
    return "combinational"


def group_table(instances, clock_groups, figures):
    sums = dict.fromkeys(GROUPS + ["leakage", "total"], 0.0)
    for name, (cell, internal, switching, leakage, total) in instances.items():
        sums[power_group(name, cell, clock_groups)] += total
        sums["leakage"] += leakage
        sums["total"] += total

    lines = [f"{'Group':16s}{'summed mW':>12s}{'sign-off mW':>14s}{'difference':>12s}"]
    failures = []
    for group in GROUPS + ["leakage", "total"]:
        summed = mw(sums[group])
        reference = figures[group]
        difference = summed - reference
        relative = abs(difference) / reference if reference else (0.0 if summed == 0 else math.inf)
        lines.append(f"{group:16s}{summed:12.4f}{reference:14.4f}{relative * 100:11.4f}%")
        if relative > TOLERANCE:
            failures.append(f"{group}: instances sum to {summed:.6g} mW, sign-off has {reference:.6g} mW")
    return lines, failures, sums


# --------------------------------------------------------------------------
# Netlist and clock network
# --------------------------------------------------------------------------

def plain(name):
    return name[1:] if name.startswith("\\") else name


def output_bits(pins):
    return [bit for pin, bits in pins.items() if unit_cells.is_output(pin) for bit in bits if bit is not None]


def connectivity(cells, alias_pairs):
    """Net resolver through assigns, and the input pins on each net."""
    representative = {}

    def find(net):
        while representative.get(net, net) != net:
            net = representative[net]
        return net

    for target, source in alias_pairs:
        if target is not None and source is not None:
            representative[find(target)] = find(source)

    loads = collections.defaultdict(list)
    for index, (master, name, pins) in enumerate(cells):
        for pin, bits in pins.items():
            if not unit_cells.is_output(pin):
                for bit in bits:
                    if bit is not None:
                        loads[find(bit)].append((index, pin))
    return find, loads


def trace_clocks(cells, find, loads, sources, clock_groups):
    """Nearest clock gate above every register, macro and tree cell, walked down from each clock source."""
    clock = {"gate": {}, "children": collections.defaultdict(list), "source": {}, "tree": set()}
    strays = []
    for source in sources:
        stack = [(find(source), None, None)]
        seen = set()
        while stack:
            net, gate, driver = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for index, pin in loads[net]:
                master, name, pins = cells[index]
                if CLOCK_GATE.match(master) and pin == "CLK":
                    below = (index, index)
                elif CLOCK_GATE.match(master):
                    strays.append(f"{plain(name)}.{pin} ({master})")
                    continue
                elif REGISTER.match(master) and pin in REGISTER_CLOCK_PINS:
                    below = None
                elif MACRO.match(master) and pin.endswith("CLK"):
                    below = None
                elif plain(name) in clock_groups["clock"] and BUFFER.match(master):
                    clock["tree"].add(index)
                    below = (gate, index)
                else:
                    strays.append(f"{plain(name)}.{pin} ({master})")
                    continue
                if index in clock["gate"] and not MACRO.match(master):
                    strays.append(f"{plain(name)}.{pin} ({master}) twice")
                clock["gate"][index] = gate
                clock["children"][driver].append(index)
                clock["source"].setdefault(index, source)
                if below:
                    stack.extend((find(bit), below[0], below[1]) for bit in output_bits(pins))
    if strays:
        for line in strays[:20]:
            print(f"FAIL clock reaches {line}")
        raise Failure(f"the clock network reaches {len(strays)} pins that are no clock pin of a register, "
                      "macro or clock gate")
    return clock


def unloaded(cells, find, loads, port_bits):
    """Logic cells whose outputs reach no load and no port, directly or through other such cells."""
    ports = {find(bit) for bit in port_bits}

    dead = set()
    changed = True
    while changed:
        changed = False
        for index, (master, name, pins) in enumerate(cells):
            if index in dead or PHYSICAL.match(master) or REGISTER.match(master) or MACRO.match(master):
                continue
            nets = {find(bit) for bit in output_bits(pins)}
            if all(net not in ports and all(load in dead for load, pin in loads[net]) for net in nets):
                dead.add(index)
                changed = True
    return dead


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def ruled(title):
    return ["", "=" * 78, title, "=" * 78]


class Design:
    """Routed netlist joined to the per-instance power, with units and clock network."""

    def __init__(self, args, instances, clock_groups, sources, activity):
        self.instances = instances
        self.activity = activity
        self.cells, port_bits, alias_pairs = unit_cells.read_netlist(args.netlist)
        self.check_names()

        find, loads = connectivity(self.cells, alias_pairs)
        clock = trace_clocks(self.cells, find, loads, sources, clock_groups)
        self.gate_of, self.tree, self.source = clock["gate"], clock["tree"], clock["source"]
        self.children = clock["children"]
        traced = {self.name(index) for index in self.tree} | \
            {self.name(index) for index, cell in enumerate(self.cells) if CLOCK_GATE.match(cell[0])}
        if traced != clock_groups["clock"]:
            difference = sorted(traced ^ clock_groups["clock"])
            raise Failure(f"the traced clock network and sign-off's clock group differ in {len(difference)} "
                          f"instances, such as {difference[0]}")

        # Cycle rate of each clock, from the toggle rate of its source
        self.frequency = {}
        for source in sources:
            rate = activity.get(source, (0.0, 0.0))[0]
            # The step times cell pins alone, so a clock port takes the rate of its net's loads
            if getattr(args, "step", False) and source not in activity:
                rate = max((activity.get(f"{self.name(index)}.{pin}", (0.0, 0.0))[0]
                            for index, pin in loads[find(source)]), default=0.0)
            if rate <= 0:
                raise Failure(f"no toggle rate for the clock source {source}")
            self.frequency[source] = rate / 2

        units, port_owner = unit_cells.read_top_rtl(args.top_rtl)
        dead = unloaded(self.cells, find, loads, port_bits)
        logical = [index for index, (master, name, pins) in enumerate(self.cells)
                   if index not in self.tree and index not in dead and not PHYSICAL.match(master)]
        assigned = unit_cells.assign_units([self.cells[index] for index in logical], port_bits, alias_pairs,
                                           units, port_owner)
        self.unit = {}
        for index, unit in zip(logical, assigned):
            prefix = self.name(index).split(".")[0]
            if unit == TOP_LEVEL and not ("." in self.name(index) and prefix in units):
                unit = SHARED
            self.unit[index] = unit
        for index, (master, name, pins) in enumerate(self.cells):
            if index in self.tree:
                self.unit[index] = CLOCK_TREE
            elif PHYSICAL.match(master):
                self.unit[index] = PHYSICAL_ROW
            elif index in dead:
                self.unit[index] = DEAD
        self.order = list(dict.fromkeys(unit for unit in units.values() if unit != TOP_LEVEL)) + \
            [TOP_LEVEL, SHARED, CLOCK_TREE, PHYSICAL_ROW, DEAD]

        self.flops = [index for index, cell in enumerate(self.cells) if REGISTER.match(cell[0])]
        unreached = [self.name(index) for index in self.flops if index not in self.gate_of]
        if unreached:
            raise Failure(f"{len(unreached)} registers are reached by no clock source, such as {unreached[0]}")

    def check_names(self):
        names = [plain(name) for master, name, pins in self.cells]
        missing = [name for name in names if name not in self.instances]
        extra = sorted(set(self.instances) - set(names))
        problems = [f"{name} is in the netlist but not in instances.tsv" for name in missing[:10]]
        problems += [f"{name} is in instances.tsv but not in the netlist" for name in extra[:10]]
        problems += [f"{plain(name)} is {master} in the netlist and {self.instances[plain(name)][0]} in "
                     "instances.tsv" for master, name, pins in self.cells
                     if plain(name) in self.instances and self.instances[plain(name)][0] != master][:10]
        if problems:
            for line in problems:
                print(f"FAIL {line}")
            raise Failure("the netlist is not the one whose power sign-off listed")

    def name(self, index):
        return plain(self.cells[index][1])

    def power(self, indices):
        return sum(self.instances[self.name(index)][4] for index in indices)

    def rate(self, index, pin):
        """Changes per cycle of a register pin, at the rate of its own clock."""
        key = f"{self.name(index)}.{pin}"
        if key not in self.activity:
            raise Failure(f"no activity for {key}")
        return self.activity[key][0] / self.frequency[self.source[index]]


def unit_table(design, total):
    columns = ["flops", "clock gates", "macros", "logic", "total"]
    table = collections.defaultdict(lambda: dict.fromkeys(columns, 0.0))
    counts = collections.Counter()
    for index, (master, name, pins) in enumerate(design.cells):
        power = design.instances[plain(name)][4]
        row = table[design.unit[index]]
        if REGISTER.match(master):
            row["flops"] += power
        elif CLOCK_GATE.match(master):
            row["clock gates"] += power
        elif MACRO.match(master):
            row["macros"] += power
        else:
            row["logic"] += power
        row["total"] += power
        counts[design.unit[index]] += 1

    out = ruled("Power by unit (mW)")
    out.append(f"{'Unit':28s}{'cells':>8s}" + "".join(f"{column:>12s}" for column in columns) + f"{'share':>9s}")
    summed = dict.fromkeys(columns, 0.0)
    for unit in design.order:
        row = table[unit]
        for column in columns:
            summed[column] += row[column]
        out.append(f"{unit:28s}{counts[unit]:8d}" + "".join(f"{mw(row[column]):12.3f}" for column in columns)
                   + f"{row['total'] / total * 100:8.1f}%")
    out.append(f"{'Total':28s}{sum(counts.values()):8d}"
               + "".join(f"{mw(summed[column]):12.3f}" for column in columns)
               + f"{summed['total'] / total * 100:8.1f}%")
    return out


def tree_table(design):
    """Clock tree power by the units of its sinks, and the leaf share of each ungated flop."""
    columns = ["leaves, flops", "leaves, other", "trunk", "below gates", "total"]
    table = collections.defaultdict(lambda: dict.fromkeys(columns, 0.0))
    leaf_share = collections.Counter()
    below_cache = {}

    def sinks(index):
        if index not in below_cache:
            found = []
            for child in design.children[index]:
                found.extend(sinks(child) if child in design.tree else [child])
            below_cache[index] = found
        return below_cache[index]

    for index in design.tree:
        power = design.instances[design.name(index)][4]
        below = sinks(index)
        if not below:
            raise Failure(f"clock buffer {design.name(index)} drives no register, macro or clock gate")
        leaf = not any(child in design.tree for child in design.children[index])
        for sink in below:
            if design.gate_of[index] is not None:
                column = "below gates"
            elif not leaf:
                column = "trunk"
            elif REGISTER.match(design.cells[sink][0]):
                column = "leaves, flops"
                leaf_share[sink] += power / len(below)
            else:
                column = "leaves, other"
            table[design.unit[sink]][column] += power / len(below)
            table[design.unit[sink]]["total"] += power / len(below)

    out = ruled("Clock tree buffers by the unit of their sinks (mW)")
    out.append("Each buffer is shared equally among the registers, macros and clock gates below it. Leaves")
    out.append("drive sinks only, the trunk drives other buffers, and buffers below a clock gate are apart.")
    out.append("")
    out.append(f"{'Unit':28s}" + "".join(f"{column:>15s}" for column in columns))
    summed = dict.fromkeys(columns, 0.0)
    for unit in design.order:
        if unit not in table:
            continue
        for column in columns:
            summed[column] += table[unit][column]
        out.append(f"{unit:28s}" + "".join(f"{mw(table[unit][column]):15.3f}" for column in columns))
    out.append(f"{'Total':28s}" + "".join(f"{mw(summed[column]):15.3f}" for column in columns))
    return out, leaf_share


def clock_split(design):
    """Clock power from the root to the gates, below the gates, and in the leaves of ungated flops."""
    parts = ["root to gates", "below gates", "ungated leaves"]
    power = dict.fromkeys(parts, 0.0)
    counts = dict.fromkeys(parts, 0)
    for index, (master, name, pins) in enumerate(design.cells):
        if CLOCK_GATE.match(master):
            power["below gates"] += design.power([index])
            counts["below gates"] += 1
    for index in design.tree:
        total = design.power([index])
        children = design.children[index]
        if design.gate_of[index] is not None:
            power["below gates"] += total
            counts["below gates"] += 1
        elif any(child in design.tree for child in children):
            power["root to gates"] += total
            counts["root to gates"] += 1
        else:
            flops = sum(1 for child in children if REGISTER.match(design.cells[child][0]))
            power["ungated leaves"] += total * flops / len(children)
            power["root to gates"] += total * (len(children) - flops) / len(children)
            counts["ungated leaves" if flops else "root to gates"] += 1

    clock_total = sum(power.values())
    out = ruled("Clock power by part of the tree (mW)")
    out.append("Root to gates holds the buffers above the clock gates that drive other buffers, and the share")
    out.append("of leaf buffers above no gate that drives clock gates and macros. Below gates holds the clock")
    out.append("gates and every buffer below one. Ungated leaves holds the share of leaf buffers above no gate")
    out.append("that drives flops. A leaf buffer is shared equally among its sinks.")
    out.append("")
    out.append(f"{'Part':20s}{'cells':>8s}{'mW':>10s}{'share':>9s}")
    for part in parts:
        out.append(f"{part:20s}{counts[part]:8d}{mw(power[part]):10.4f}"
                   f"{power[part] / clock_total * 100 if clock_total else 0.0:8.1f}%")
    out.append(f"{'Total':20s}{sum(counts.values()):8d}{mw(clock_total):10.4f}")
    return out, clock_total


def ungated_table(design, leaf_share, groups, prefixes):
    ungated = [index for index in design.flops if design.gate_of[index] is None]

    def figures(indices):
        return len(indices), mw(design.power(indices)), mw(sum(leaf_share[index] for index in indices))

    out = ruled("Flops clocked on every cycle, by unit")
    out.append(f"Quiet flops have data that changes in fewer than {QUIET:.0%} of cycles. The leaves columns")
    out.append("hold their share of the clock tree's leaf buffers.")
    out.append("")
    out.append(f"{'Unit':28s}{'flops':>7s}{'gated':>7s}{'ungated':>9s}{'mW':>9s}{'leaves':>9s}"
               f"{'quiet':>8s}{'mW':>9s}{'leaves':>9s}")
    every = [0] * 8
    for unit in design.order:
        flops = [index for index in design.flops if design.unit[index] == unit]
        if not flops:
            continue
        free = [index for index in flops if design.gate_of[index] is None]
        quiet = [index for index in free if design.rate(index, "D") < QUIET]
        row = [len(flops), len(flops) - len(free), *figures(free), *figures(quiet)]
        every = [a + b for a, b in zip(every, row)]
        out.append(f"{unit:28s}{row[0]:7d}{row[1]:7d}{row[2]:9d}{row[3]:9.3f}{row[4]:9.3f}"
                   f"{row[5]:8d}{row[6]:9.3f}{row[7]:9.3f}")
    out.append(f"{'Total':28s}{every[0]:7d}{every[1]:7d}{every[2]:9d}{every[3]:9.3f}{every[4]:9.3f}"
               f"{every[5]:8d}{every[6]:9.3f}{every[7]:9.3f}")

    def group_line(label, members):
        count, power, leaves = figures(members)
        rates = [design.rate(index, "D") for index in members]
        return f"{count:7d}{power:9.3f}{leaves:9.3f}{max(rates):9.4f}{sum(rates) / len(rates):9.4f}  {label}"

    heading = f"{'flops':>7s}{'mW':>9s}{'leaves':>9s}{'highest':>9s}{'mean':>9s}  register group"
    if groups:
        out += ruled("Largest ungated register groups, with data changes per cycle")
        out.append(heading)
        for unit in design.order:
            members = collections.defaultdict(list)
            for index in ungated:
                if design.unit[index] == unit:
                    members[unit_cells.register_group(design.cells[index][1])].append(index)
            ranked = sorted(members.items(), key=lambda item: -design.power(item[1]))
            if ranked:
                out.append(unit)
                out += [group_line(group, indices) for group, indices in ranked[:groups]]

    if prefixes:
        out += ruled("Ungated flops under chosen instance prefixes")
        out.append(heading)
        for prefix in prefixes:
            members = [index for index in ungated if design.name(index).startswith(prefix)]
            if not members:
                raise Failure(f"no ungated flop starts with {prefix}")
            out.append(group_line(prefix, members))
            quiet = [index for index in members if design.rate(index, "D") < QUIET]
            if quiet:
                out.append(group_line(f"{prefix} (quiet)", quiet))
    return out


def gate_table(design):
    below = collections.defaultdict(list)
    buffers = collections.defaultdict(list)
    for index, gate in design.gate_of.items():
        if gate is None:
            continue
        if REGISTER.match(design.cells[index][0]):
            below[gate].append(index)
        elif index in design.tree:
            buffers[gate].append(index)

    rows = []
    idle = []
    for gate, (master, name, pins) in enumerate(design.cells):
        if not CLOCK_GATE.match(master):
            continue
        if not below[gate]:
            idle.append(plain(name))
            continue
        enable = 0.0
        for pin in ("GATE", "SCE"):
            key = f"{plain(name)}.{pin}"
            if key not in design.activity:
                raise Failure(f"no activity for {key}")
            enable += design.activity[key][1]
        enable = min(enable, 1.0)
        data = max(design.rate(index, "D") for index in below[gate])
        stored = max(design.rate(index, "Q") for index in below[gate])
        if enable > data:
            rows.append((plain(name), enable, data, stored, len(below[gate]), mw(design.power(below[gate])),
                         mw(design.power([gate] + buffers[gate]))))

    gates = sum(1 for cell in design.cells if CLOCK_GATE.match(cell[0]))
    out = ruled("Clock gates enabled in more cycles than their data changes in")
    out.append(f"{len(rows)} of {gates} clock gates. Enable is the share of cycles with the gate open, data and")
    out.append("stored the highest changes per cycle at the D and Q pins of the flops below it. The tree")
    out.append("column holds the gate and the clock buffers below it.")
    out.append("")
    out.append(f"{'Clock gate':62s}{'enable':>8s}{'data':>8s}{'stored':>8s}{'flops':>7s}{'mW':>8s}{'tree':>8s}")
    for name, enable, data, stored, count, power, overhead in sorted(rows, key=lambda row: -row[5]):
        out.append(f"{name:62s}{enable:8.4f}{data:8.4f}{stored:8.4f}{count:7d}{power:8.3f}{overhead:8.3f}")
    out.append(f"{'Total':62s}{'':24s}{sum(row[4] for row in rows):7d}{sum(row[5] for row in rows):8.3f}"
               f"{sum(row[6] for row in rows):8.3f}")
    if idle:
        out.append("")
        out.append(f"Clock gates above no register: {', '.join(idle)}")
    return out


def step_group_table(instances, clock_groups, figures):
    """Groups of the step's per-instance power; the total and leakage are held to the step's own sums."""
    sums = dict.fromkeys(GROUPS + ["leakage", "total"], 0.0)
    for name, (cell, internal, switching, leakage, total) in instances.items():
        sums[power_group(name, cell, clock_groups)] += total
        sums["leakage"] += leakage
        sums["total"] += total

    lines = [f"{'Group':16s}{'summed mW':>12s}{'step mW':>14s}{'difference':>12s}"]
    failures = []
    for group in GROUPS + ["leakage", "total"]:
        summed = mw(sums[group])
        if group not in figures:
            lines.append(f"{group:16s}{summed:12.4f}")
            continue
        reference = figures[group]
        relative = abs(summed - reference) / reference if reference else (0.0 if summed == 0 else math.inf)
        lines.append(f"{group:16s}{summed:12.4f}{reference:14.4f}{relative * 100:11.4f}%")
        if relative > TOLERANCE:
            failures.append(f"{group}: instances sum to {summed:.6g} mW, the step has {reference:.6g} mW")
    return lines, failures, sums


def calibration_table(sums, folder):
    """The step's groups against sign-off's figures of the same layout."""
    figures, run, status = read_figures(folder)
    out = ruled(f"Step against sign-off {folder} (mW)")
    out.append(f"{'Group':16s}{'step':>12s}{'sign-off':>12s}{'difference':>12s}{'relative':>10s}")
    for group in GROUPS + ["leakage", "total"]:
        step, reference = mw(sums[group]), figures[group]
        relative = (step - reference) / reference * 100 if reference else 0.0
        out.append(f"{group:16s}{step:12.4f}{reference:12.4f}{step - reference:+12.4f}{relative:+9.2f}%")
    return out


def main():
    parser = argparse.ArgumentParser(description="Break the sign-off power of a block down by unit and clock gate.")
    parser.add_argument("signoff", help="sign-off folder (build/signoff/NAME), or with --step the power step's "
                                        "output prefix")
    parser.add_argument("netlist", help="routed netlist that the sign-off run or the step judged")
    parser.add_argument("--top-rtl", default="rtl/frc.sv")
    parser.add_argument("--groups", type=int, default=4, help="largest ungated register groups listed per unit")
    parser.add_argument("--sum", action="append", default=[], metavar="PREFIX",
                        help="ungated flops whose instance name starts with PREFIX, summed")
    parser.add_argument("--step", action="store_true",
                        help="read the flow's power step (PREFIX.instances.tsv, .pins.tsv, .summary)")
    parser.add_argument("--calibrate", metavar="SIGNOFF",
                        help="with --step, compare the groups with this sign-off folder's figures")
    args = parser.parse_args()

    try:
        need(args.netlist)
        need(args.top_rtl)
        if args.step:
            figures, run = read_step_figures(args.signoff)
            status = "step"
            instances = read_instances(None, f"{args.signoff}.instances.tsv")
            activity = read_step_activity(args.signoff)
            sources = dict.fromkeys(design_clocks())
        else:
            figures, run, status = read_figures(args.signoff)
            instances = read_instances(args.signoff)
            clock_groups, sources = read_clock_groups(args.signoff)
            activity = read_activity(args.signoff)
        if args.calibrate and not args.step:
            raise Failure("--calibrate needs --step")
    except Missing as error:
        print(f"FAIL missing input {error}")
        return 2
    except (Failure, OSError) as error:
        print(f"FAIL {error}")
        return 1

    if args.step:
        print(f"Power step {args.signoff}: {run}")
    else:
        print(f"Sign-off folder {args.signoff}, power check {status}: {run}")
    print(f"Netlist {args.netlist}")
    try:
        if args.step:
            cells, port_bits, alias_pairs = unit_cells.read_netlist(args.netlist)
            find, loads = connectivity(cells, alias_pairs)
            clock_groups = step_clock_groups(cells, find, loads, sources)
            lines, failures, sums = step_group_table(instances, clock_groups, figures)
            title = "Power groups by the sign-off rule"
        else:
            lines, failures, sums = group_table(instances, clock_groups, figures)
            title = "Power groups as sign-off forms them"
        print("\n".join(ruled(title) + lines))
        if failures:
            for line in failures:
                print(f"FAIL {line}")
            raise Failure(f"the per-instance power differs from the run's figures by more than {TOLERANCE:.1%}")
        if args.calibrate:
            print("\n".join(calibration_table(sums, args.calibrate)))

        design = Design(args, instances, clock_groups, sources, activity)
        out = unit_table(design, sums["total"])
        lines, leaf_share = tree_table(design)
        out += lines
        if args.step:
            lines, clock_total = clock_split(design)
            out += lines
            if abs(clock_total - sums["clock"]) > TOLERANCE * sums["clock"]:
                raise Failure(f"the clock parts sum to {mw(clock_total):.4f} mW, the clock group to "
                              f"{mw(sums['clock']):.4f} mW")
        out += ungated_table(design, leaf_share, args.groups, args.sum)
        out += gate_table(design)
        print("\n".join(out))
    except (Failure, OSError) as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==========================================================================
# unit_cells.py  Cells and flops of each unit in a netlist
# ==========================================================================

import argparse
import collections
import re
import sys

# Counting rule of the synthesis report: every sg13g2 cell but buffers and
# ties is a logic cell, and macros are counted apart
NOT_LOGIC = re.compile(r"sg13g2_(buf|tie)")
REGISTER = re.compile(r"sg13g2_(s?df|dl[hl])")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
MACRO = re.compile(r"RM_")
CELL = re.compile(r"sg13g2_|RM_")

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
OUTPUT_BUS = re.compile(r"[A-Z]_DOUT$")

# Modules instanced in the top that are wrappers, not units
WRAPPERS = re.compile(r"(reset_sync|sync_bit|clock_gate|sram_\w+)$")
TOP_LEVEL = "wrappers and synchronizers"

KEYWORDS = {"module", "endmodule", "assign", "always", "always_ff", "always_comb", "if", "else",
            "for", "begin", "end", "logic", "input", "output", "inout", "wire", "parameter",
            "localparam", "import", "function", "return", "case", "endcase"}


class Failure(Exception):
    pass


# --------------------------------------------------------------------------
# Top-level RTL
# --------------------------------------------------------------------------

def skip_parentheses(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position + 1
    raise Failure("unbalanced parentheses in the top-level RTL")


def read_top_rtl(path):
    """Instances of the top module, their units, and the unit behind each output port."""
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    outputs = set(re.findall(r"\boutput\s+(?:logic|wire)?\s*(?:\[[^\]]*\]\s*)*(\w+)", text))

    units = {}
    port_owner = {}
    instance_start = re.compile(r"\b([A-Za-z_]\w*)\s*(#\s*\()?")
    position = 0
    while True:
        match = instance_start.search(text, position)
        if not match:
            break
        module = match.group(1)
        position = match.end()
        if module in KEYWORDS:
            continue
        after = skip_parentheses(text, match.end() - 1) if match.group(2) else match.end()
        name_match = re.compile(r"\s*([A-Za-z_]\w*)\s*(\()\s*\.").match(text, after)
        if not name_match:
            continue
        instance = name_match.group(1)
        body_start = name_match.start(2)
        body_end = skip_parentheses(text, body_start)
        units[instance] = TOP_LEVEL if WRAPPERS.match(module) else module
        for signal in re.findall(r"\.\w+\s*\(\s*(\w+)\s*\)", text[body_start:body_end]):
            if signal in outputs:
                port_owner[signal] = units[instance]
        position = body_end

    if not units:
        raise Failure(f"no instances found in {path}")
    return units, port_owner


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[{},])")


def expand(expression, widths):
    """Bits of a connection, most significant first; constants give None."""
    bits = []
    position = 0
    expression = expression.strip()
    while position < len(expression):
        match = TOKEN.match(expression, position)
        if not match:
            raise Failure(f"cannot read the connection '{expression}'")
        token = match.group(1)
        position = match.end()
        if token in ("{", "}", ","):
            continue
        if "'" in token:
            size = int(token.split("'")[0])
            bits.extend([None] * size)
            continue
        if token.startswith("\\"):
            bits.append(token)
            continue
        select = re.match(r"(\w+)\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]", token)
        if select and select.group(3) is not None:
            high, low = int(select.group(2)), int(select.group(3))
            step = -1 if high >= low else 1
            bits.extend(f"{select.group(1)}[{index}]" for index in range(high, low + step, step))
        elif select:
            bits.append(f"{select.group(1)}[{select.group(2)}]")
        elif token in widths:
            high, low = widths[token]
            step = -1 if high >= low else 1
            bits.extend(f"{token}[{index}]" for index in range(high, low + step, step))
        else:
            bits.append(token)
    return bits


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    modules = re.findall(r"^\s*module\s+(\\\S+|\w+)", text, re.M)
    if len(modules) != 1:
        raise Failure(f"{path} holds {len(modules)} modules; a flat netlist of one module is needed")
    match = re.search(r"^\s*module\s+\S+\s*\(.*?\)\s*;(.*)^\s*endmodule\b", text, re.S | re.M)
    if not match:
        raise Failure(f"{path} has no complete module")

    widths = {}
    outputs = set()
    instances = []
    aliases = []
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+)$",
                               statement, re.S)
        if declaration:
            for name in declaration.group(4).split(","):
                name = name.strip()
                if declaration.group(2) is not None:
                    widths[name] = (int(declaration.group(2)), int(declaration.group(3)))
                if declaration.group(1) == "output":
                    outputs.add(name)
            continue
        assignment = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if assignment:
            aliases.append((assignment.group(1), assignment.group(2)))
            continue
        instance = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
        if instance:
            instances.append(instance.groups())
            continue
        raise Failure(f"unparsed statement in {path}: {statement[:80]}")

    # Output port bits
    port_bits = {}
    for name in outputs:
        for bit in expand(name, widths):
            port_bits[bit] = name

    cells = []
    for master, name, body in instances:
        if not CELL.match(master):
            raise Failure(f"instance {name} of {master} is not a library cell or macro")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(", body):
            end = skip_parentheses(body, pin.end() - 1)
            pins[pin.group(1)] = expand(body[pin.end():end - 1], widths)
        cells.append((master, name, pins))

    alias_pairs = []
    for target, source in aliases:
        target_bits = expand(target, widths)
        source_bits = expand(source, widths)
        if len(target_bits) != len(source_bits):
            raise Failure(f"assign of unequal widths: {target} = {source}")
        alias_pairs.extend(zip(target_bits, source_bits))
    return cells, port_bits, alias_pairs


def raw_counts(path):
    """Cell masters counted line by line, apart from the parser."""
    masters = collections.Counter()
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*(sg13g2_\w+|RM_\w+)\s+\S+\s*\(", line)
            if match:
                masters[match.group(1)] += 1
    return masters


def report_counts(path):
    """Cell masters of a synthesis cell report (count, area, master)."""
    masters = collections.Counter()
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 3 and fields[0].isdigit() and CELL.match(fields[2]):
                masters[fields[2]] += int(fields[0])
    if not masters:
        raise Failure(f"no cells found in {path}")
    return masters


# --------------------------------------------------------------------------
# Assignment to units
# --------------------------------------------------------------------------

def is_sequential(master):
    return bool(REGISTER.match(master) or CLOCK_GATE.match(master) or MACRO.match(master))


def is_output(pin):
    return pin in OUTPUT_PINS or bool(OUTPUT_BUS.search(pin))


# Synthesis names only registers, clock gates and macros after the RTL
# hierarchy. Every other cell is counted with the unit whose registers,
# macros or output ports it feeds, as synthesis itself groups cells when it
# keeps the hierarchy. A gate that feeds several units is top-level logic.
def assign_units(cells, port_bits, alias_pairs, units, port_owner):
    representative = {}

    def find(net):
        while representative.get(net, net) != net:
            net = representative[net]
        return net

    for target, source in alias_pairs:
        if target is not None and source is not None:
            representative[find(target)] = find(source)

    loads = collections.defaultdict(list)
    has_output = [False] * len(cells)
    for index, (master, name, pins) in enumerate(cells):
        for pin, bits in pins.items():
            if is_output(pin):
                has_output[index] = True
            else:
                for bit in bits:
                    if bit is not None:
                        loads[find(bit)].append(index)
    port_nets = collections.defaultdict(set)
    for bit, port in port_bits.items():
        port_nets[find(bit)].add(port_owner.get(port, TOP_LEVEL))

    unknown = []
    assigned = [None] * len(cells)
    for index, (master, name, pins) in enumerate(cells):
        if not has_output[index]:
            raise Failure(f"{name} ({master}) has no output pin that this script knows")
        if name.startswith("\\") and "." in name:
            prefix = name[1:].split(".")[0]
            if prefix not in units:
                unknown.append(f"{name} ({master}): prefix {prefix} is no instance of the top")
            else:
                assigned[index] = units[prefix]
        elif is_sequential(master):
            unknown.append(f"{name} ({master}): register or macro without an instance prefix")

    # Units that the cone of each gate reaches, walked in reverse order of depth
    reached = [None] * len(cells)
    for start in range(len(cells)):
        if assigned[start] is not None or reached[start] is not None:
            continue
        stack = [(start, False)]
        on_path = set()
        while stack:
            index, expanded = stack.pop()
            if reached[index] is not None:
                continue
            master, name, pins = cells[index]
            successors = []
            for pin, bits in pins.items():
                if is_output(pin):
                    for bit in bits:
                        if bit is not None:
                            successors.extend(loads[find(bit)])
            if expanded:
                found = set()
                for bit in (bit for pin, bits in pins.items() if is_output(pin) for bit in bits):
                    if bit is not None:
                        found |= port_nets.get(find(bit), set())
                for successor in successors:
                    if assigned[successor] is not None:
                        found.add(assigned[successor])
                    elif is_sequential(cells[successor][0]):
                        found.add(None)
                    else:
                        found |= reached[successor]
                reached[index] = frozenset(found)
                on_path.discard(index)
                continue
            if index in on_path:
                raise Failure(f"combinational loop through {name}")
            on_path.add(index)
            stack.append((index, True))
            for successor in successors:
                if assigned[successor] is None and not is_sequential(cells[successor][0]) \
                        and reached[successor] is None:
                    stack.append((successor, False))

    for index, (master, name, pins) in enumerate(cells):
        if assigned[index] is not None or is_sequential(master):
            continue
        found = reached[index] - {None}
        if not reached[index]:
            unknown.append(f"{name} ({master}): drives no register, macro or port")
        elif len(found) == 1 and None not in reached[index]:
            assigned[index] = next(iter(found))
        else:
            # Gates shared by several units are counted as top-level logic
            assigned[index] = TOP_LEVEL

    if unknown:
        for line in unknown[:20]:
            print(f"FAIL {line}")
        if len(unknown) > 20:
            print(f"FAIL ... and {len(unknown) - 20} more")
        raise Failure(f"{len(unknown)} instances could not be placed in a unit")
    return assigned


# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------

COLUMNS = ["logic cells", "flops", "clock gates", "buffers, ties", "macros", "all"]


def count(masters):
    totals = dict.fromkeys(COLUMNS, 0)
    for master, number in masters.items():
        if MACRO.match(master):
            totals["macros"] += number
        elif NOT_LOGIC.match(master):
            totals["buffers, ties"] += number
        else:
            totals["logic cells"] += number
        if REGISTER.match(master):
            totals["flops"] += number
        if CLOCK_GATE.match(master):
            totals["clock gates"] += number
        totals["all"] += number
    return totals


def register_group(name):
    name = re.sub(r"\$\S*$", "", name.lstrip("\\"))
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description="Count the cells and flops of each unit of a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top-rtl", default="rtl/frc.sv")
    parser.add_argument("--cell-report", help="synthesis cell report whose totals must agree")
    parser.add_argument("--groups", type=int, default=0, help="list the largest register groups of each unit")
    args = parser.parse_args()

    try:
        units, port_owner = read_top_rtl(args.top_rtl)
        cells, port_bits, alias_pairs = read_netlist(args.netlist)
        assigned = assign_units(cells, port_bits, alias_pairs, units, port_owner)

        per_unit = collections.defaultdict(collections.Counter)
        groups = collections.defaultdict(collections.Counter)
        for (master, name, pins), unit in zip(cells, assigned):
            per_unit[unit][master] += 1
            if REGISTER.match(master):
                groups[unit][register_group(name)] += 1

        order = list(dict.fromkeys(u for u in units.values() if u != TOP_LEVEL)) + [TOP_LEVEL]
        print(f"{'Unit':28s}" + "".join(f"{column:>15s}" for column in COLUMNS))
        summed = dict.fromkeys(COLUMNS, 0)
        for unit in order:
            totals = count(per_unit[unit])
            for column in COLUMNS:
                summed[column] += totals[column]
            print(f"{unit:28s}" + "".join(f"{totals[column]:>15,d}" for column in COLUMNS))
        print(f"{'Total':28s}" + "".join(f"{summed[column]:>15,d}" for column in COLUMNS))

        # Totals against the netlist's own
        references = [("netlist", count(raw_counts(args.netlist)))]
        if args.cell_report:
            references.append(("cell report", count(report_counts(args.cell_report))))
        mismatches = []
        for label, reference in references:
            print(f"{label:28s}" + "".join(f"{reference[column]:>15,d}" for column in COLUMNS))
            for column in COLUMNS:
                if reference[column] != summed[column]:
                    mismatches.append(f"{column}: units add up to {summed[column]}, {label} has {reference[column]}")
        if mismatches:
            for line in mismatches:
                print(f"FAIL {line}")
            raise Failure("unit totals differ from the netlist's")

        if args.groups:
            for unit in order:
                print(f"\n{unit}")
                for group, number in groups[unit].most_common(args.groups):
                    print(f"  {number:6d}  {group}")
    except (Failure, OSError) as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

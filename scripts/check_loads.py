#!/usr/bin/env python3
# ==========================================================================
# check_loads.py  Cells and macro outputs that drive no load
# ==========================================================================

# A standard cell whose every output drives nothing fails the check. Macro
# outputs that drive nothing are listed by pin group, since a macro's unused
# bits stay with it. Status 1 is a failure, 2 a netlist or view that could
# not be read.

import argparse
import collections
import os
import re
import sys

from spares import is_idle_spare

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
MACROS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]

SHOWN = 40
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
NET = re.compile(r"\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-F]+")


class CannotRun(Exception):
    pass


def default_lefs():
    files = [os.path.join(PLATFORM, "sg13g2_stdcell.lef")]
    for macro in MACROS:
        own = os.path.join(PLATFORM, macro + ".lef")
        files.append(own if os.path.exists(own) else os.path.join(KIT, macro + ".lef"))
    return files


# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

def read_lef(paths):
    """Pin directions and bus widths of every macro, and which are blocks."""
    masters = {}
    for path in paths:
        if not os.path.exists(path):
            raise CannotRun(f"no LEF {path}")
        master = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], {"pins": {}, "block": False})
                elif master is not None and words[0] == "CLASS" and pin is None:
                    master["block"] = words[1] == "BLOCK"
                elif master is not None and words[0] == "PIN":
                    pin = words[1]
                elif pin is not None and words[0] == "DIRECTION":
                    master["pins"][pin] = words[1].upper()
                elif pin is not None and words[0] == "USE" and words[1].upper().startswith(("POWER", "GROUND")):
                    master["pins"][pin] = "SUPPLY"
                elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not masters:
        raise CannotRun("no macro in the LEF files")
    return masters


def bus_bits(pins, name):
    """Bit names of a bus pin, most significant first, or the pin itself."""
    bits = []
    for pin in pins:
        match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", pin)
        if match:
            bits.append((int(match.group(1)), pin))
    if bits:
        return [pin for _, pin in sorted(bits, reverse=True)]
    if name in pins:
        return [name]
    return None


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

def normal(net):
    return re.sub(r"\s+", "", net)


def read_netlist(path, masters):
    """Instances with their pin connections, and the top ports."""
    if not os.path.exists(path):
        raise CannotRun(f"no netlist {path}")
    with open(path) as file:
        text = file.read()
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if len(modules) != 1:
        raise CannotRun(f"{path}: {len(modules)} modules, where one flat module was expected")
    design, _, body = modules[0]

    ports = {}
    vectors = {}
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout", "wire"):
            match = re.fullmatch(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(\S.*)", statement, re.S)
            if not match:
                raise CannotRun(f"unread declaration: {statement[:80]}")
            kind, high, low, name = match.groups()
            name = name.strip()
            names = [name]
            if high is not None:
                high, low = int(high), int(low)
                step = -1 if high >= low else 1
                names = [f"{name}[{index}]" for index in range(high, low + step, step)]
                vectors[name] = names
            if kind != "wire":
                for bit in names:
                    ports[bit] = kind.upper()
            continue
        if words[0] == "assign":
            match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
            if not match:
                raise CannotRun(f"unread assignment: {statement[:80]}")
            instances.append(("assign", "assign", {"Y": [normal(match.group(1))], "A": [normal(match.group(2))]}))
            continue
        match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
        if not match:
            raise CannotRun(f"unread statement: {statement[:80]}")
        master, name, connections = match.groups()
        if master not in masters:
            raise CannotRun(f"{name}: cell {master} is in no LEF")
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections, re.S):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                nets = [normal(net) for net in NET.findall(value[1:-1])]
            else:
                nets = [normal(net) for net in NET.findall(value)]
                if len(nets) == 1 and nets[0] in vectors:
                    nets = vectors[nets[0]]
            pins[pin] = nets
        instances.append((master, name.strip(), pins))
    return design, ports, instances


# --------------------------------------------------------------------------
# Loads
# --------------------------------------------------------------------------

def count_loads(ports, instances, masters):
    loads = collections.Counter()
    outputs = []
    for port, direction in ports.items():
        if direction in ("OUTPUT", "INOUT"):
            loads[port] += 1
    for master, name, pins in instances:
        for pin, nets in pins.items():
            if master == "assign":
                direction = "OUTPUT" if pin == "Y" else "INPUT"
                bits = [pin] * len(nets)
            else:
                bits = bus_bits(masters[master]["pins"], pin)
                if bits is None or len(bits) != len(nets):
                    raise CannotRun(f"{name}: pin {pin} of {master} takes {len(nets)} nets")
                direction = masters[master]["pins"][bits[0]]
            for bit, net in zip(bits, nets):
                if direction == "INPUT" or direction == "INOUT":
                    loads[net] += 1
                if direction in ("OUTPUT", "INOUT"):
                    outputs.append((master, name, bit, net))
    return loads, outputs


def main():
    parser = argparse.ArgumentParser(description="Find cells and macro outputs that drive no load.")
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", help="LEF with the cells' pins (default: the platform's)")
    parser.add_argument("--report", help="file for the list of unloaded outputs")
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef or default_lefs())
        design, ports, instances = read_netlist(arguments.netlist, masters)
        loads, outputs = count_loads(ports, instances, masters)
    except CannotRun as error:
        print(f"check_loads: cannot run: {error}")
        return 2

    # A cell is unloaded when none of its outputs reaches a load
    by_cell = collections.defaultdict(list)
    for master, name, pins in instances:
        if master == "assign":
            continue
        for pin, direction in masters[master]["pins"].items():
            if direction in ("OUTPUT", "INOUT"):
                by_cell[(master, name)].append((pin, None, False))
    for master, name, pin, net in outputs:
        if master == "assign":
            continue
        entries = by_cell[(master, name)]
        entries[:] = [entry for entry in entries if entry[0] != pin]
        entries.append((pin, net, loads[net] > 0 and not net.startswith(("1'", "0'"))))

    # A spare that no fix has joined has open outputs by design
    input_nets = {}
    for master, name, pins in instances:
        if master == "assign" or masters[master]["block"]:
            continue
        nets = []
        for pin, direction in masters[master]["pins"].items():
            if direction == "INPUT":
                nets.extend(pins.get(pin, [None]))
        input_nets[name] = nets

    cells = collections.Counter()
    unloaded_cells = []
    idle_spares = 0
    macro_groups = collections.defaultdict(list)
    for (master, name), pins in sorted(by_cell.items()):
        if master == "assign":
            continue
        if masters[master]["block"]:
            for pin, net, loaded in pins:
                if not loaded:
                    macro_groups[(name, master, re.sub(r"\[\d+\]$", "", pin))].append(pin)
            continue
        if not any(loaded for _, _, loaded in pins):
            if is_idle_spare(name, input_nets.get(name)):
                idle_spares += 1
                continue
            kind = "buffers" if BUFFER.match(master) else "other logic"
            cells[kind] += 1
            unloaded_cells.append((kind, master, name))

    print(f"check_loads: {design}, {len(instances)} instances, {len(outputs)} outputs")
    print(f"  unloaded standard cells: {len(unloaded_cells)}")
    print(f"  idle spare cells: {idle_spares}")
    for kind in ("buffers", "other logic"):
        print(f"    {kind:<14} {cells[kind]}")
    bits = sum(len(pins) for pins in macro_groups.values())
    print(f"  unused macro outputs: {bits} bits in {len(macro_groups)} pin groups")
    groups = collections.Counter()
    for (name, master, group), pins in macro_groups.items():
        groups[(master, group, len(pins))] += 1
    for (master, group, width), count in sorted(groups.items()):
        print(f"    {master:<34} {group:<10} {width:>3} bits on {count} instances")
    for kind, master, name in unloaded_cells[:SHOWN]:
        print(f"FAIL {kind}: {name} ({master}) drives no load")
    if len(unloaded_cells) > SHOWN:
        print(f"FAIL and {len(unloaded_cells) - SHOWN} more")

    if arguments.report:
        with open(arguments.report, "w") as file:
            for kind, master, name in unloaded_cells:
                file.write(f"cell\t{kind}\t{master}\t{name}\n")
            for (name, master, group), pins in sorted(macro_groups.items()):
                file.write(f"macro\t{master}\t{name}\t{group}\t{' '.join(pins)}\n")

    print("check_loads:", "FAIL" if unloaded_cells else "PASS")
    return 1 if unloaded_cells else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py  Placed design against floorplan and scan targets
# ==========================================================================

import argparse
import os
import re
import sys

from spares import is_idle_spare, is_spare
from collections import defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MACROS = {
    "line_buffer": "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "fifo": "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "coefficients": "RM_IHPSG13_1P_64x64_c2_bm_bist",
}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Port groups and their edges: pattern, edge
PIN_SIDES = [
    (r"axi_", "north"),
    (r"vid_", "east"),
    (r"cfg_", "south"),
    (r"scan_", "south"),
    (r"core_(clk|rst_n)$", "south"),
    (r"adc_", "west"),
    (r"pll_", "west"),
    (r"cap_(clk|rst_n)$", "west"),
]


# --------------------------------------------------------------------------
# Readers
# --------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"set\s+(\w+)\s+(.+?)\s*$", line)
            if not match:
                continue
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special": []}
    section = None
    body = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                    design["rows"].append((x, y, x + count * step, words[2]))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    body = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(design, section, body)
                section = None
                continue
            body.append(line.strip())
    return design


def parse_section(design, section, body):
    for statement in statements(body):
        words = statement.split()
        if section == "COMPONENTS":
            match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            placed = (float(match.group(2)), float(match.group(3)), match.group(4)) if match else None
            design["components"][words[1]] = {"master": words[2], "placed": placed}
        elif section == "PINS":
            layers = re.findall(r"\+ LAYER (\w+)", statement)
            match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
            where = (float(match.group(2)), float(match.group(3))) if match else None
            design["pins"][words[1]] = {"layers": layers, "placed": where}
        elif section == "NETS":
            connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
            points, x, y = [], None, None
            for segment in re.split(r"\+ ROUTED|NEW", statement)[1:]:
                for new_x, new_y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", segment):
                    x = x if new_x == "*" else float(new_x)
                    y = y if new_y == "*" else float(new_y)
                    points.append((x, y))
            design["nets"][words[1]] = {"connections": connections, "layers": layers, "points": points}
        elif section == "SPECIALNETS":
            for layer, width, points in re.findall(
                    r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE \w+ ((?:\( [-\d\s\*]+ \)\s*)+)", statement):
                coords = re.findall(r"\( (-?\d+|\*) (-?\d+|\*) \)", points)
                design["special"].append((words[1], layer, float(width), coords))


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = []

    def check(self, condition, message):
        if not condition:
            self.failures.append(message)

    def figure(self, name, value):
        print(f"{name:28s} {value}")


def component_box(design, masters, name):
    component = design["components"][name]
    width, height = masters[component["master"]]["size"]
    x, y, orient = component["placed"]
    dbu = design["dbu"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def placed_boxes(design, masters):
    return {name: component_box(design, masters, name)
            for name, component in design["components"].items()
            if component["placed"] and component["master"] in masters}


def check_utilization(design, masters, settings, stage, report):
    # Spares are sites kept for later fixes, so the target applies to the
    # design's own cells and the spares get a figure of their own
    cell_area = 0.0
    spare_area = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        report.check(master is not None, f"{name}: master {component['master']} unknown")
        report.check(component["placed"] is not None, f"{name}: not placed")
        if re.match(r"sg13g2_(fill|decap)", component["master"]):
            continue
        if master and component["placed"]:
            if is_spare(name):
                spare_area += master["size"][0] * master["size"][1]
            else:
                cell_area += master["size"][0] * master["size"][1]
    core = [float(settings["core_margin"]), float(settings["core_margin"]),
            float(settings["die_width"]) - float(settings["core_margin"]),
            float(settings["die_height"]) - float(settings["core_margin"])]
    keepout = (min(float(settings["keepout_width"]), core[2]) - core[0]) * \
              (min(float(settings["keepout_height"]), core[3]) - core[1])
    area = (core[2] - core[0]) * (core[3] - core[1]) - keepout
    utilization = 100.0 * cell_area / area
    report.figure("utilization_pct", f"{utilization:.1f}")
    report.figure("utilization_with_spares_pct", f"{100.0 * (cell_area + spare_area) / area:.1f}")
    target = float(settings["utilization_target"])
    tolerance = float(settings["utilization_tolerance"])
    low = target - tolerance
    if stage == "placed":
        low -= float(settings["utilization_placed_allowance"])
    report.check(low <= utilization <= target + tolerance,
                 f"utilization {utilization:.1f}% of the {stage} layout lies outside {low:.1f}% to {target + tolerance:.1f}%")


def check_outline(design, settings, report):
    dbu = design["dbu"]
    width = (design["die"][2] - design["die"][0]) / dbu
    height = (design["die"][3] - design["die"][1]) / dbu
    aspect = width / height
    report.figure("die_um", f"{width:.1f} x {height:.1f}")
    report.figure("aspect_ratio", f"{aspect:.3f}")
    target = float(settings["aspect_target"])
    tolerance = float(settings["aspect_tolerance"])
    report.check(abs(aspect - target) <= tolerance,
                 f"aspect ratio {aspect:.3f} is off {target:.3f} by more than {tolerance:.3f}")
    keepout = float(settings["keepout_width"]) * float(settings["keepout_height"])
    share = keepout / (width * height)
    report.figure("keepout_share", f"{share:.3f}")
    target = float(settings["keepout_share"])
    tolerance = float(settings["keepout_share_tolerance"])
    report.check(abs(share - target) <= tolerance,
                 f"keep-out share {share:.3f} is off {target:.3f} by more than {tolerance:.3f}")


def check_keepout(design, masters, boxes, settings, report):
    dbu = design["dbu"]
    keepout = (0.0, 0.0, float(settings["keepout_width"]), float(settings["keepout_height"]))
    inside = [name for name, box in boxes.items() if overlaps(box, keepout)]
    report.check(not inside, f"keep-out holds {len(inside)} instances, such as {inside[:3]}")
    height = masters["sg13g2_inv_1"]["size"][1]
    for x0, y, x1, site in design["rows"]:
        box = (x0 / dbu, y / dbu, x1 / dbu, y / dbu + height)
        report.check(not overlaps(box, keepout), f"row at y {y / dbu:.2f} enters the keep-out")
    wires = 0
    for net, layer, width, coords in design["special"]:
        points = [(float(x), float(y)) for x, y in coords if x != "*" and y != "*"]
        if not points:
            continue
        half = width / 2 / dbu
        xs = [x / dbu for x, _ in points]
        ys = [y / dbu for _, y in points]
        box = (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)
        if overlaps(box, keepout):
            wires += 1
    report.check(wires == 0, f"keep-out holds {wires} supply wires or vias")
    routed = [net for net, data in design["nets"].items()
              if any(x / dbu < keepout[2] and y / dbu < keepout[3] for x, y in data["points"])]
    report.check(not routed, f"keep-out holds wires of {len(routed)} nets, such as {routed[:3]}")
    for name, pin in design["pins"].items():
        if pin["placed"]:
            x, y = pin["placed"][0] / dbu, pin["placed"][1] / dbu
            report.check(not (x < keepout[2] and y < keepout[3]), f"pin {name} lies on the keep-out")


def check_pins(design, settings, report):
    dbu = design["dbu"]
    width, height = design["die"][2] / dbu, design["die"][3] / dbu
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            report.check(set(pin["layers"]) == {"TopMetal1"}, f"supply pin {name} is not on TopMetal1 alone")
            continue
        edge = next((side for pattern, side in PIN_SIDES if re.match(pattern, name)), None)
        report.check(edge is not None, f"pin {name} belongs to no edge")
        if edge is None or pin["placed"] is None:
            report.check(pin["placed"] is not None, f"pin {name} is not placed")
            continue
        x, y = pin["placed"][0] / dbu, pin["placed"][1] / dbu
        found = min(((y, "south"), (height - y, "north"), (x, "west"), (width - x, "east")))[1]
        report.check(found == edge, f"pin {name} is on the {found} edge, not the {edge}")
        if name == "core_clk":
            report.check(abs(x - width / 2) <= 0.05 * width, f"core_clk at x {x:.1f} is not near the middle")
        if name in ("cap_clk", "cap_rst_n") or name.startswith("pll_"):
            report.check(y - float(settings["keepout_height"]) <= 250.0,
                         f"pin {name} at y {y:.1f} is not beside the keep-out")


def check_macros(design, masters, boxes, settings, report):
    by_master = defaultdict(list)
    for name, component in design["components"].items():
        if component["master"] in MACROS.values():
            by_master[component["master"]].append(name)

    line_buffers = by_master[MACROS["line_buffer"]]
    report.check(len(line_buffers) == 12, f"{len(line_buffers)} line-buffer macros, not 12")
    for name in line_buffers:
        orient = design["components"][name]["placed"][2]
        report.check(orient in ("N", "FS"), f"line buffer {name} is turned ({orient})")
        if orient == "FS":
            box = boxes[name]
            partner = [other for other in line_buffers
                       if design["components"][other]["placed"][2] == "N"
                       and abs(boxes[other][0] - box[0]) < 0.01
                       and abs(boxes[other][1] - box[3] - float(settings["bank_channel"])) < 0.01]
            report.check(len(partner) == 1, f"line buffer {name} has no facing partner above its channel")

    fifo = sorted(by_master[MACROS["fifo"]], key=lambda name: boxes[name][0])
    report.check(len(fifo) == 2, f"{len(fifo)} FIFO macros, not 2")
    if len(fifo) == 2:
        west, east = fifo
        report.check(design["components"][west]["placed"][2] == "W", f"FIFO macro {west} is not R90")
        report.check(design["components"][east]["placed"][2] == "E", f"FIFO macro {east} is not R270")
        gap = boxes[east][0] - boxes[west][2]
        report.check(abs(gap - float(settings["fifo_channel"])) < 0.01, f"FIFO channel is {gap:.2f} um")

    coefficients = by_master[MACROS["coefficients"]]
    report.check(len(coefficients) == 2, f"{len(coefficients)} coefficient macros, not 2")
    for name in coefficients:
        orient = design["components"][name]["placed"][2]
        report.check(orient in ("N", "FS"), f"coefficient macro {name} is turned ({orient})")

    # Nothing across the filter strip or below its mouth
    strip_x0 = float(settings["bank_x"]) + masters[MACROS["line_buffer"]]["size"][0]
    strip_x1 = strip_x0 + float(settings["bank_strip"])
    corridor = (strip_x0, 0.0, strip_x1, design["die"][3] / design["dbu"])
    blocking = [name for name in boxes
                if design["components"][name]["master"] in MACROS.values() and overlaps(boxes[name], corridor)]
    report.check(not blocking, f"macros across the filter strip or its mouth: {blocking}")


def check_scan(design, masters, settings, report):
    nets = design["nets"]
    components = design["components"]
    net_of = {}
    for net, data in nets.items():
        for instance, pin in data["connections"]:
            net_of[(instance, pin)] = net

    def is_flop(instance):
        return components.get(instance, {}).get("master", "").startswith("sg13g2_sdf")

    def passes(instance):
        master = components.get(instance, {}).get("master", "")
        return re.match(r"sg13g2_(buf|inv|dlygate)", master) is not None

    def outputs(instance):
        master = masters[components[instance]["master"]]
        return [pin for pin, direction in master["pins"].items() if direction == "OUTPUT"]

    def next_stage(net):
        # Scan data input or scan output port behind buffers and inverters
        found, seen, queue = [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in nets[current]["connections"]:
                if instance == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif is_flop(instance) and pin == "SCD":
                    found.append((instance, pin))
                elif passes(instance) and pin == "A":
                    queue.extend(net_of[(instance, out)] for out in outputs(instance)
                                 if (instance, out) in net_of)
        return found

    def clock_of(instance):
        current = (instance, "CLK")
        for _ in range(64):
            net = net_of.get(current)
            if net is None:
                return None
            driver = None
            for other, pin in nets[net]["connections"]:
                if other == "PIN":
                    return pin
                if other in components and masters[components[other]["master"]]["pins"].get(pin) == "OUTPUT":
                    driver = other
            if driver is None:
                return None
            pins = masters[components[driver]["master"]]["pins"]
            current = (driver, "CLK" if "CLK" in pins else "A")
        return None

    chains = int(settings["scan_chains"])
    cap_chains = {int(word) for word in settings["scan_cap_chains"].split()}
    lengths = {}
    on_chains = set()
    for chain in range(chains):
        start = nets.get(next((net for net, data in nets.items()
                               if ("PIN", f"scan_in[{chain}]") in data["connections"]), ""))
        report.check(start is not None, f"scan_in[{chain}] drives nothing")
        if start is None:
            continue
        net = next(net for net, data in nets.items() if data is start)
        members, clocks, end = [], set(), None
        while True:
            found = next_stage(net)
            if len(found) != 1:
                report.check(False, f"chain {chain} forks or breaks after {len(members)} flops")
                break
            instance, pin = found[0]
            if instance == "PIN":
                end = pin
                break
            members.append(instance)
            clocks.add(clock_of(instance))
            net = net_of.get((instance, "Q"))
            if net is None or len(members) > len(components):
                report.check(False, f"chain {chain}: {instance} has no scan output")
                break
        report.check(end == f"scan_out[{chain}]", f"chain {chain} ends at {end}")
        report.check(len(clocks) == 1, f"chain {chain} has clocks {sorted(map(str, clocks))}")
        expected = "cap_clk" if chain in cap_chains else "core_clk"
        report.check(clocks == {expected}, f"chain {chain} is not on {expected}")
        if members:
            report.check("first_stage" not in members[-1],
                         f"chain {chain} ends on a synchronizer first stage {members[-1]}")
        lengths[chain] = len(members)
        on_chains.update(members)

    # scan_en reaches the flops through a buffer tree
    widest = max((sum(1 for _, pin in data["connections"] if pin == "SCE") for data in nets.values()), default=0)
    report.check(widest <= 8, f"a scan enable net drives {widest} flops")

    # A spare flop that no fix has joined is off the chains
    def idle(name):
        return is_idle_spare(name, [net_of.get((name, pin)) for pin in ("D", "SCD", "SCE", "CLK", "RESET_B")])

    flops = [name for name in components if is_flop(name) and not idle(name)]
    plain = [name for name, component in components.items()
             if component["master"].startswith("sg13g2_df")]
    report.check(not plain, f"{len(plain)} flops have no scan, such as {plain[:3]}")
    report.check(len(on_chains) == len(flops), f"{len(flops) - len(on_chains)} scan flops are on no chain")
    report.figure("scan_chains", " ".join(f"{chain}:{length}" for chain, length in sorted(lengths.items())))
    for domain in (cap_chains, set(range(chains)) - cap_chains):
        sizes = [lengths[chain] for chain in domain if chain in lengths]
        if sizes and max(sizes):
            spread = (max(sizes) - min(sizes)) / max(sizes)
            report.check(spread <= float(settings["scan_balance"]),
                         f"chains {sorted(domain)} differ by {100 * spread:.0f}%")


def check_layers(design, settings, report):
    low, high = settings["signal_layers"].split("-")
    report.check(LAYERS.index(low) >= 0 and LAYERS.index(high) <= LAYERS.index("Metal5"),
                 f"signal layers {low}-{high} reach above Metal5")
    used = set()
    for data in design["nets"].values():
        used |= data["layers"]
    above = sorted(layer for layer in used if layer in LAYERS and LAYERS.index(layer) > LAYERS.index("Metal5"))
    report.check(not above, f"signal wires on {above}")
    supply = {layer for _, layer, _, _ in design["special"]}
    report.check("TopMetal2" not in supply, "supply wires on TopMetal2")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF against the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--stage", choices=("placed", "routed"), required=True)
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="replace one setting, for the check's own bad cases")
    args = parser.parse_args()

    lefs = [os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(KIT, "sg13g2_sram", "lef", f"{macro}.lef") for macro in MACROS.values()]
    masters = read_lef(lefs)
    settings = read_settings(args.settings)
    for item in args.set:
        name, _, value = item.partition("=")
        if name not in settings:
            print(f"FAIL setting {name} is not in {args.settings}")
            return 2
        settings[name] = value
    design = read_def(args.def_file)

    boxes = placed_boxes(design, masters)

    report = Report()
    check_outline(design, settings, report)
    check_utilization(design, masters, settings, args.stage, report)
    check_keepout(design, masters, boxes, settings, report)
    check_pins(design, settings, report)
    check_macros(design, masters, boxes, settings, report)
    check_scan(design, masters, settings, report)
    check_layers(design, settings, report)

    for failure in report.failures:
        print(f"FAIL {failure}")
    print(f"floorplan check: {len(report.failures)} failures")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())

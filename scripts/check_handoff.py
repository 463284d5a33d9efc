#!/usr/bin/env python3
# ==========================================================================
# check_handoff.py  Read-back of the hand-off views
# ==========================================================================

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import time

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
KIT_LAYERS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                          "sg13g2.lyp")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
MACROS = [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
]

# Kit libraries of each corner: cells, SRAMs
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
MODES = ["func", "shift"]

# Least slack of the netlist on its views, in every mode; the release
# bounds of hold at the fast corner leave room for the chip's own wires
BOUNDS = {"setup": 0.0, "hold_slow": 0.0, "hold_typ": 0.0, "hold_fast": 0.030}
DESIGN = "frc"

# The chip's layers above the block
FREE_LAYERS = ["TopVia2", "TopMetal2"]
# Layers the block blocks over its L shape
BLOCKED_FROM, BLOCKED_TO = "Metal1", "TopMetal1"

SESSION_TIMEOUT = 1800

# KLayout's Python module reads the GDS, in PYTHON_EXE where python3 lacks it
GDS_PYTHON = os.environ.get("PYTHON_EXE") or sys.executable

# Largest difference of a boundary slack between model and netlist (ns)
MODEL_TOLERANCE = 0.02


def views():
    return ([f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v"]
            + [f"{DESIGN}_{corner}.spef" for corner in CORNERS]
            + [f"{DESIGN}_{mode}.sdc" for mode in MODES]
            + [f"{DESIGN}_{corner}.lib" for corner in CORNERS])


class CannotRun(Exception):
    pass


# --------------------------------------------------------------------------
# Readers
# --------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def technology_layers(path):
    """Routing, cut and overlap layers of the technology LEF, bottom up."""
    layers = []
    name = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER" and name is None:
                name = words[1]
            elif name and words[:1] == ["TYPE"]:
                if words[1].rstrip(";") in ("ROUTING", "CUT", "OVERLAP"):
                    layers.append(name)
            elif name and words == ["END", name]:
                name = None
    return layers


def netlist_ports(path):
    """Bit names and declarations of the top module's ports."""
    with open(path) as file:
        text = file.read()
    match = re.search(r"\bmodule\s+" + DESIGN + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise CannotRun(f"no module {DESIGN} in {path}")
    bits = {}
    declarations = []
    for direction, left, right, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", match.group(1), re.M):
        for name in [name.strip() for name in names.split(",")]:
            declarations.append((direction, left, right, name))
            if left:
                low, high = sorted((int(left), int(right)))
                for index in range(low, high + 1):
                    bits[f"{name}[{index}]"] = direction
            else:
                bits[name] = direction
    if not bits:
        raise CannotRun(f"no ports in module {DESIGN} of {path}")
    return bits, declarations


def read_abstract(path):
    """Size, pins and obstructions of the design's macro in a LEF file."""
    with open(path) as file:
        tokens = re.findall(r";|[^\s;]+", re.sub(r"#.*", "", file.read()))
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": []}
    found = False
    index = 0
    section = None
    pin = None
    layer = None
    while index < len(tokens):
        word = tokens[index]
        if word == "MACRO" and tokens[index + 1] == DESIGN:
            found = True
            index += 2
            continue
        if not found:
            index += 1
            continue
        if word == "END" and index + 1 < len(tokens) and tokens[index + 1] == DESIGN:
            break
        if word == "SIZE":
            macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
        elif word == "ORIGIN":
            macro["origin"] = (float(tokens[index + 1]), float(tokens[index + 2]))
        elif word == "PIN" and section is None:
            pin = tokens[index + 1]
            macro["pins"][pin] = {"use": "SIGNAL", "shapes": []}
            section = "pin"
        elif word == "USE" and section == "pin":
            macro["pins"][pin]["use"] = tokens[index + 1]
        elif word == "OBS" and section is None:
            section = "obs"
        elif word == "LAYER" and section in ("pin", "obs"):
            layer = tokens[index + 1]
        elif word in ("RECT", "POLYGON") and section in ("pin", "obs"):
            end = tokens.index(";", index)
            values = [float(value) for value in tokens[index + 1:end] if value != "MASK"]
            if word == "RECT":
                x0, y0, x1, y1 = values[-4:]
                points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
            else:
                points = list(zip(values[0::2], values[1::2]))
            shape = (layer, points)
            if section == "pin":
                macro["pins"][pin]["shapes"].append(shape)
            else:
                macro["obstructions"].append(shape)
            index = end
        elif word == "END" and section == "pin" and tokens[index + 1] == pin:
            section = None
            index += 1
        elif word == "END" and section == "obs":
            section = None
        index += 1
    if not found or macro["size"] is None:
        raise CannotRun(f"no macro {DESIGN} with a size in {path}")
    return macro


# --------------------------------------------------------------------------
# Geometry
# --------------------------------------------------------------------------

def area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def clip(points, box):
    """Part of a polygon inside a rectangle (x0, y0, x1, y1)."""
    x0, y0, x1, y1 = box
    edges = [
        (lambda p: p[0] >= x0, lambda a, b: (x0, a[1] + (b[1] - a[1]) * (x0 - a[0]) / (b[0] - a[0]))),
        (lambda p: p[0] <= x1, lambda a, b: (x1, a[1] + (b[1] - a[1]) * (x1 - a[0]) / (b[0] - a[0]))),
        (lambda p: p[1] >= y0, lambda a, b: (a[0] + (b[0] - a[0]) * (y0 - a[1]) / (b[1] - a[1]), y0)),
        (lambda p: p[1] <= y1, lambda a, b: (a[0] + (b[0] - a[0]) * (y1 - a[1]) / (b[1] - a[1]), y1)),
    ]
    for inside, cross in edges:
        result = []
        for current, following in zip(points, points[1:] + points[:1]):
            if inside(current):
                result.append(current)
                if not inside(following):
                    result.append(cross(current, following))
            elif inside(following):
                result.append(cross(current, following))
        points = result
        if not points:
            break
    return points


def overlap(points, box):
    inside = clip(points, box)
    return area(inside) if len(inside) >= 3 else 0.0


# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------

def check_abstract(folder, settings, ports, report):
    macro = read_abstract(os.path.join(folder, f"{DESIGN}.lef"))
    layers = technology_layers(os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"))
    if not layers:
        raise CannotRun("no layers in the technology LEF")
    failures = []
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    die = (-origin_x, -origin_y, width - origin_x, height - origin_y)
    keepout = (die[0], die[1], die[0] + float(settings["keepout_width"]),
               die[1] + float(settings["keepout_height"]))
    l_area = width * height - (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])

    shapes = [(layer, points, "OBS") for layer, points in macro["obstructions"]]
    for name, pin in macro["pins"].items():
        shapes += [(layer, points, f"PIN {name}") for layer, points in pin["shapes"]]
    unknown = sorted({layer for layer, _, _ in shapes} - set(layers))
    if unknown:
        failures.append(f"layers unknown to the technology: {' '.join(unknown)}")

    report.append(f"abstract: die {width:g} x {height:g} um, keep-out {keepout[2] - keepout[0]:g} x "
                  f"{keepout[3] - keepout[1]:g} um at the south-west corner")
    report.append("  layer        in keep-out                    obstructed outside it (um2)")
    for layer in layers:
        inside = [(owner, overlap(points, keepout)) for name, points, owner in shapes if name == layer]
        inside = [(owner, value) for owner, value in inside if value > 0]
        blocked = sum(overlap(points, die) for name, points, owner in shapes
                      if name == layer and owner == "OBS")
        text = "nothing" if not inside else ", ".join(f"{owner} {value:g} um2" for owner, value in inside[:4])
        if len(inside) > 4:
            text += f" and {len(inside) - 4} more"
        report.append(f"  {layer:<12} {text:<30} {blocked:.0f}")
        if inside:
            failures.append(f"{layer} covers the keep-out: {text}")

    # The L shape for placement
    outline = [points for name, points, owner in shapes if name == "OVERLAP" and owner == "OBS"]
    outline_area = sum(area(points) for points in outline)
    outline_in_die = sum(overlap(points, die) for points in outline)
    if not outline:
        failures.append("no OVERLAP outline")
    elif abs(outline_area - l_area) > 1e-3 or abs(outline_in_die - l_area) > 1e-3:
        failures.append(f"OVERLAP outline covers {outline_area:.0f} um2, {outline_in_die:.0f} in the die, "
                        f"not the L shape of {l_area:.0f} um2")

    # Layers of the chip, and those the block uses
    for layer in FREE_LAYERS:
        if any(name == layer for name, _, _ in shapes):
            failures.append(f"{layer} is not free")
    if BLOCKED_FROM in layers and BLOCKED_TO in layers:
        for layer in layers[layers.index(BLOCKED_FROM):layers.index(BLOCKED_TO) + 1]:
            blocked = sum(overlap(points, die) for name, points, owner in shapes
                          if name == layer and owner == "OBS")
            if blocked + 1e-3 < l_area:
                failures.append(f"{layer} is blocked over {blocked:.0f} um2 of the {l_area:.0f} um2 L shape")
    else:
        failures.append(f"no {BLOCKED_FROM} or {BLOCKED_TO} in the technology LEF")

    # Pins against the netlist
    signals = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {pin["use"] for pin in macro["pins"].values()} & {"POWER", "GROUND"}
    missing = sorted(set(ports) - signals)
    extra = sorted(signals - set(ports))
    if missing:
        failures.append(f"{len(missing)} ports without a pin, such as {missing[0]}")
    if extra:
        failures.append(f"{len(extra)} pins that are no port, such as {extra[0]}")
    if supplies != {"POWER", "GROUND"}:
        failures.append("no power or no ground pin")
    report.append(f"  pins: {len(signals)} signal pins for {len(ports)} ports, "
                  f"supplies {' '.join(sorted(name for name, pin in macro['pins'].items() if name not in signals))}")
    return failures


# --------------------------------------------------------------------------
# Timing sessions
# --------------------------------------------------------------------------

NETLIST_SESSION = """
fconfigure stdout -buffering line
if {[catch {
    foreach library {@LIBRARIES@} { read_liberty $library }
    read_verilog {@NETLIST@}
    link_design @DESIGN@
    read_spef {@SPEF@}
    read_sdc {@SDC@}
} message]} {
    puts "CHECK-ERROR $message"
    puts "CHECK-END"
    exit
}
puts "CHECK-READ"

# Unannotated drivers with a load fail; those of a dangling output are counted
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set loaded 0
set dangling 0
foreach line [lrange [split $text \\n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    set loads 0
    foreach net [get_nets -quiet -of_objects $pin] {
        if {$net eq "NULL"} continue
        incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads} {
        incr loaded
        puts "CHECK-LOADED $name"
    } else {
        incr dangling
    }
}
puts "CHECK-ANNOTATION $loaded $dangling"

with_output_to_variable text { check_setup -verbose }
puts $text
puts "CHECK-SETUP [llength [regexp -all -inline -line {^Warning} $text]] [string length [string trim $text]]"

# Idle spare flops have their clock pin on a tie net of their cluster
set unclocked 0
set idle_spares 0
set listing 0
foreach line [split $text \\n] {
    if {[regexp {^Warning} $line]} {
        set listing [regexp {unclocked register/latch pins} $line]
        continue
    }
    if {!$listing || ![regexp {^\\s+(\\S+)$} $line -> name]} continue
    incr unclocked
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {[regexp {^(spare_c\\d\\d)_} $name -> cluster] && [llength $net]
        && [regexp {^(spare_c\\d\\d)_(low|high)_\\d+$} [get_full_name $net] -> net_cluster]
        && $cluster eq $net_cluster} {
        incr idle_spares
    }
}
puts "CHECK-SPARE-CLOCKS $unclocked $idle_spares"

report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
# Worst slack of the paths from the inputs and of those to the outputs
proc boundary {delay args} {
    set worst ""
    foreach path [find_timing_paths {*}$args -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return [expr {$worst eq "" ? "none" : $worst}]
}
puts "CHECK-BOUNDARY [boundary max -from [all_inputs -no_clocks]] [boundary min -from [all_inputs -no_clocks]]\
    [boundary max -to [all_outputs]] [boundary min -to [all_outputs]]"

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
puts "CHECK-END"
"""

MODEL_SESSION = """
fconfigure stdout -buffering line
if {[catch {
    foreach library {@LIBRARIES@} { read_liberty $library }
    read_liberty {@LIBERTY@}
    set cell [get_lib_cells -quiet */@DESIGN@]
    if {![llength $cell]} { error "no cell @DESIGN@ in the model" }
    read_verilog {@WRAPPER@}
    link_design @DESIGN@_wrapper
    read_sdc {@SDC@}
} message]} {
    puts "CHECK-ERROR $message"
    puts "CHECK-END"
    exit
}
puts "CHECK-READ"

puts "CHECK-LIBRARY [[$cell liberty_library] name]"
foreach port [get_lib_pins -of_objects $cell] {
    if {![$port is_bus]} { puts "CHECK-PIN [get_full_name $port] [get_property $port direction]" }
}
set roles {}
foreach arcs [$cell timing_arc_sets] { dict incr roles [$arcs role] }
dict for {role count} $roles { puts "CHECK-ARCS $count $role" }

report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
# Worst slack of the paths from the inputs and of those to the outputs
proc boundary {delay args} {
    set worst ""
    foreach path [find_timing_paths {*}$args -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return [expr {$worst eq "" ? "none" : $worst}]
}
puts "CHECK-BOUNDARY [boundary max -from [all_inputs -no_clocks]] [boundary min -from [all_inputs -no_clocks]]\
    [boundary max -to [all_outputs]] [boundary min -to [all_outputs]]"

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "CHECK-END"
"""


def fill(template, **values):
    for key, value in values.items():
        template = template.replace(f"@{key}@", value)
    return template


def run_session(out, name, script, arguments=()):
    """A timing session in sta, or a layout session in Python for a .py name."""
    python = name.endswith(".py")
    path = os.path.join(out, name if python else f"{name}.tcl")
    name = os.path.splitext(name)[0] if python else name
    with open(path, "w") as file:
        file.write(script)
    log = os.path.join(out, f"{name}.log")
    command = [GDS_PYTHON, path] if python else ["sta", "-no_init", "-no_splash", "-exit", path]
    kind = "layout" if python else "timing"
    start = time.time()
    try:
        with open(log, "w") as file:
            result = subprocess.run(command + list(arguments), stdout=file, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{name}: {kind} session ran past {SESSION_TIMEOUT} s, see {log}")
    with open(log) as file:
        lines = file.read().splitlines()
    if result.returncode != 0 or "CHECK-END" not in lines:
        raise CannotRun(f"{name}: {kind} session stopped (status {result.returncode}), see {log}")
    if any(line.startswith("CHECK-NOMODULE") for line in lines):
        raise CannotRun(f"{name}: no KLayout module in {GDS_PYTHON}; set PYTHON_EXE to a Python that has it")
    return lines, time.time() - start


def read_phase(lines):
    """Errors and warnings while the views were read."""
    problems = [line[len("CHECK-ERROR "):] for line in lines if line.startswith("CHECK-ERROR")]
    if "CHECK-READ" in lines:
        problems += [line for line in lines[:lines.index("CHECK-READ")]
                     if line.startswith(("Warning", "Error"))]
    return problems


def figure(lines, pattern):
    for line in lines:
        match = re.match(pattern, line)
        if match:
            return float(match.group(1))
    return None


def slacks(lines, name):
    setup = figure(lines, r"worst slack max (\S+)")
    hold = figure(lines, r"worst slack min (\S+)")
    if setup is None or hold is None:
        raise CannotRun(f"{name}: no worst slack in the timing session")
    return setup, hold


def kit_libraries(corner):
    cells, srams = CORNERS[corner]
    libraries = [os.path.join(KIT, "sg13g2_stdcell", "lib", f"sg13g2_stdcell_{cells}.lib")]
    return libraries + [os.path.join(KIT, "sg13g2_sram", "lib", f"{macro}_{srams}.lib") for macro in MACROS]


def boundary(lines, name):
    values = [line.split()[1:] for line in lines if line.startswith("CHECK-BOUNDARY")]
    if not values or len(values[0]) != 4:
        raise CannotRun(f"{name}: no boundary slack in the timing session")
    return [None if value == "none" else float(value) for value in values[0]]


def check_netlist(folder, out, corner, mode, report, sdc=None):
    """Netlist with its parasitics and constraints; the wrapper's constraints
    instead give the boundary slack that the model must reproduce."""
    views_read = [f"{DESIGN}.v", f"{DESIGN}_{corner}.spef", f"{DESIGN}_{mode}.sdc"]
    name = f"netlist_{corner}_{mode}" if sdc is None else f"boundary_{corner}"
    lines, seconds = run_session(out, name, fill(
        NETLIST_SESSION, LIBRARIES=" ".join(kit_libraries(corner)), DESIGN=DESIGN,
        NETLIST=os.path.join(folder, views_read[0]), SPEF=os.path.join(folder, views_read[1]),
        SDC=sdc or os.path.join(folder, views_read[2])))
    if sdc is not None:
        views_read[2] = f"ports of {views_read[2]}"
    label = f"{' '.join(views_read):<44} {corner:<5} {mode if sdc is None else 'ports':<6}"
    failures = [f"read: {problem}" for problem in read_phase(lines)]
    if failures:
        report.append(f"{label} FAIL  read failed ({seconds:.0f} s)")
        return failures, None

    annotation = [line.split()[1:] for line in lines if line.startswith("CHECK-ANNOTATION")]
    setup_check = [line.split()[1:] for line in lines if line.startswith("CHECK-SETUP")]
    if not annotation or not setup_check:
        raise CannotRun(f"{name}: no annotation or constraint report")
    loaded, dangling = (int(value) for value in annotation[0])
    loaded_pins = [line.split()[1] for line in lines if line.startswith("CHECK-LOADED")]
    if loaded:
        failures.append(f"{loaded} driven nets without parasitics, such as {loaded_pins[0]}")
    spare_clocks = [line.split()[1:] for line in lines if line.startswith("CHECK-SPARE-CLOCKS")]
    if not spare_clocks:
        raise CannotRun(f"{name}: no count of unclocked spare flops")
    unclocked, idle_spares = (int(value) for value in spare_clocks[0])
    warnings = int(setup_check[0][0])
    if unclocked and unclocked == idle_spares:
        warnings -= 1
    if sdc is None and (warnings or (int(setup_check[0][1]) and not unclocked)):
        failures.append(f"check_setup reports {warnings} warnings beyond idle spare flops, see {name}.log")
    setup, hold = slacks(lines, name)
    if sdc is None and setup < BOUNDS["setup"]:
        failures.append(f"setup slack {setup:.3f} ns under {BOUNDS['setup']:.3f} ns")
    if sdc is None and hold < BOUNDS["hold_" + corner]:
        failures.append(f"hold slack {hold:.3f} ns under {BOUNDS['hold_' + corner]:.3f} ns")
    result = "FAIL" if failures else "pass"
    if sdc is None:
        figures = f"setup {setup:7.3f}  hold {hold:7.3f}"
    else:
        figures = "boundary slack for the model"
    report.append(f"{label} {result:<5} {figures}  unannotated {loaded} loaded, {dangling} dangling  ({seconds:.0f} s)")
    return failures, boundary(lines, name)


def wrapper_files(folder, out, declarations):
    wrapper = os.path.join(out, f"{DESIGN}_wrapper.v")
    names = [name for _, _, _, name in declarations]
    with open(wrapper, "w") as file:
        file.write(f"module {DESIGN}_wrapper ({', '.join(names)});\n")
        for direction, left, right, name in declarations:
            width = f"[{left}:{right}] " if left else ""
            file.write(f"  {direction} {width}{name};\n")
        connections = ", ".join(f".{name}({name})" for name in names)
        file.write(f"  {DESIGN} u_{DESIGN} ({connections});\n")
        file.write("endmodule\n")

    # The reference pins name registers inside the block, which the model
    # does not have, so the ports are timed against the clock ports, in the
    # wrapper and in the netlist alike
    sdc = os.path.join(out, f"{DESIGN}_ports_func.sdc")
    with open(os.path.join(folder, f"{DESIGN}_func.sdc")) as source, open(sdc, "w") as target:
        text = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", source.read())
        target.write(re.sub(r"^current_design .*$", "", text, flags=re.M))
    return wrapper, sdc


def check_model(folder, out, corner, ports, declarations, report):
    wrapper, sdc = wrapper_files(folder, out, declarations)
    failures, flat = check_netlist(folder, out, corner, "func", report, sdc)
    name = f"model_{corner}"
    view = f"{DESIGN}_{corner}.lib"
    lines, seconds = run_session(out, name, fill(
        MODEL_SESSION, LIBRARIES=" ".join(kit_libraries(corner)[:1]), LIBERTY=os.path.join(folder, view),
        DESIGN=DESIGN, WRAPPER=wrapper, SDC=sdc))
    label = f"{view:<44} {corner:<5} {'model':<6}"
    problems = [f"read: {problem}" for problem in read_phase(lines)]
    if problems:
        report.append(f"{label} FAIL  read failed ({seconds:.0f} s)")
        return failures + problems

    library = [line.split()[1] for line in lines if line.startswith("CHECK-LIBRARY")]
    pins = dict(line.split()[1:3] for line in lines if line.startswith("CHECK-PIN"))
    arcs = {" ".join(line.split()[2:]): int(line.split()[1]) for line in lines if line.startswith("CHECK-ARCS")}
    if library != [f"{DESIGN}_{corner}"]:
        failures.append(f"library named {' '.join(library)}, not {DESIGN}_{corner}")
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    wrong = sorted(pin for pin in set(ports) & set(pins) if pins[pin] != ports[pin])
    if missing:
        failures.append(f"{len(missing)} ports without a pin, such as {missing[0]}")
    if extra:
        failures.append(f"{len(extra)} pins that are no port, such as {extra[0]}")
    if wrong:
        failures.append(f"{len(wrong)} pins of another direction, such as {wrong[0]}")
    for role in ("setup", "hold", "Reg Clk to Q"):
        if not arcs.get(role):
            failures.append(f"no {role} arcs")

    # The model against the netlist on the same port constraints
    model = boundary(lines, name)
    kinds = ["input setup", "input hold", "output setup", "output hold"]
    differences = []
    for kind, netlist_slack, model_slack in zip(kinds, flat or [None] * 4, model):
        if netlist_slack is None or model_slack is None:
            failures.append(f"no {kind} path in the {'model' if model_slack is None else 'netlist'}")
            continue
        differences.append(f"{kind} {model_slack:.3f} ({model_slack - netlist_slack:+.3f})")
        if abs(model_slack - netlist_slack) > MODEL_TOLERANCE:
            failures.append(f"{kind} slack {model_slack:.3f} ns in the model, {netlist_slack:.3f} in the netlist")
    result = "FAIL" if failures else "pass"
    counts = ", ".join(f"{count} {role}" for role, count in sorted(arcs.items()))
    report.append(f"{label} {result:<5} {len(pins)} pins, arcs: {counts}  ({seconds:.0f} s)")
    report.append(f"{'':<44} {'':<5} {'':<6}       port slack against the netlist: {', '.join(differences)}")
    return failures


# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------

GDS_SESSION = """
import sys

try:
    import klayout.db as db
except ImportError as error:
    print(f"CHECK-NOMODULE {error}")
    print("CHECK-END")
    sys.exit(0)

path = sys.argv[1]
shape_layers = set(sys.argv[2:])
layout = db.Layout()
try:
    layout.read(path)
except Exception as error:
    print(f"CHECK-ERROR {error}")
    print("CHECK-END")
    sys.exit(0)
print("CHECK-READ")

tops = layout.top_cells()
for cell in tops:
    print(f"CHECK-TOP {cell.name}")
if len(tops) == 1:
    top = tops[0]
    box = top.dbbox()
    print(f"CHECK-BOX {box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f}")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer = f"{info.layer}/{info.datatype}"
        if not top.bbox_per_layer(index).empty():
            print(f"CHECK-LAYER {layer}")
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.dtext
            print(f"CHECK-TEXT {layer} {text.x:.4f} {text.y:.4f} {text.string}")
        if layer in shape_layers:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    continue
                points = " ".join(f"{point.x:.4f} {point.y:.4f}" for point in shape.dpolygon.each_point_hull())
                print(f"CHECK-SHAPE {layer} {points}")
print("CHECK-END")
"""

# A planted GDS fault is a list of edits, one a line: rename_top NAME,
# move_label NAME DX DY, delete_label NAME, delete_shapes LAYER and
# add_box LAYER X0 Y0 X1 Y1, in um on the top cell
GDS_EDIT_SESSION = """
import sys

import klayout.db as db

source, target, edits = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()


def layer(name):
    number, datatype = (int(value) for value in name.split("/"))
    return layout.layer(number, datatype)


def labels(name):
    found = [shape for index in layout.layer_indexes()
             for shape in top.shapes(index).each(db.Shapes.STexts) if shape.text.string == name]
    if not found:
        sys.exit(f"no label {name}")
    return found


for line in open(edits):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    operation, values = words[0], words[1:]
    if operation == "rename_top":
        top.name = values[0]
    elif operation == "move_label":
        for shape in labels(values[0]):
            shape.dtext = shape.dtext.moved(float(values[1]), float(values[2]))
    elif operation == "delete_label":
        for shape in labels(values[0]):
            shape.delete()
    elif operation == "delete_shapes":
        if top.shapes(layer(values[0])).is_empty():
            sys.exit(f"no shapes on {values[0]}")
        top.shapes(layer(values[0])).clear()
    elif operation == "add_box":
        top.shapes(layer(values[0])).insert(db.DBox(*(float(value) for value in values[1:5])))
    else:
        sys.exit(f"unknown edit {operation}")
    print(f"CHECK-EDIT {line.strip()}")

layout.write(target)
print("CHECK-END")
"""


def stream_map(path):
    """Pin, label and outline layers of the stream map that the merge reads,
    and the GDS layer number of each LEF layer."""
    pins, labels, outline, numbers = {}, {}, None, {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#"):
                continue
            name, purposes, number, datatype = words
            layer = f"{number}/{datatype}"
            if name == "NAME" and purposes.endswith("/PIN"):
                labels[layer] = purposes[:-len("/PIN")]
            elif name == "DIEAREA":
                outline = layer
            elif name != "NAME":
                numbers[name] = number
                if set(purposes.split(",")) == {"PIN", "LEFPIN"}:
                    pins[layer] = name
    if not pins or not labels or outline is None:
        raise CannotRun(f"no pin, label or outline layer in {path}")
    return pins, labels, outline, numbers


def kit_layers(path):
    with open(path) as file:
        text = file.read()
    layers = {source: name for name, source in
              re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)</source>", text)}
    if not layers:
        raise CannotRun(f"no layers in {path}")
    return layers


def read_pins(path):
    """Die area and placed pin rectangles of a DEF, in um."""
    units = None
    die = None
    text = []
    with open(path) as file:
        in_pins = False
        for line in file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif words[:1] == ["PINS"]:
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                text.append(line)
    if units is None or die is None or not text:
        raise CannotRun(f"no units, die area or pins in {path}")
    if len(die) != 4:
        raise CannotRun(f"the die area of {path} is not a rectangle")
    die = tuple(value / units for value in die)

    # Each port's rectangles lie around its placement point and turn with it
    turns = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
             "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y)}
    pins = {}
    tokens = re.findall(r"[()]|;|[^\s();]+", "".join(text))
    index = 0
    name = None
    ports = []
    while index < len(tokens):
        word = tokens[index]
        if word == "-" and name is None:
            name = tokens[index + 1]
            ports = [{"rects": [], "place": None}]
            index += 2
            continue
        if name is None:
            index += 1
            continue
        if word == "PORT":
            if ports[-1]["rects"] or ports[-1]["place"]:
                ports.append({"rects": [], "place": None})
        elif word in ("POLYGON", "VIA"):
            raise CannotRun(f"pin {name} of {path} has a {word}, which this check does not read")
        elif word == "LAYER":
            # MASK, SPACING and DESIGNRULEWIDTH each take one value
            cursor = index + 2
            while cursor < len(tokens) and tokens[cursor] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                cursor += 2
            corners = tokens[cursor:cursor + 8]
            if len(corners) != 8 or [corners[0], corners[3], corners[4], corners[7]] != ["(", ")", "(", ")"]:
                raise CannotRun(f"pin {name} of {path}: unread LAYER rectangle")
            numbers = [int(value) / units for value in (corners[1], corners[2], corners[5], corners[6])]
            ports[-1]["rects"].append((tokens[index + 1], numbers))
            index = cursor + 8
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y, orient = tokens[index + 2], tokens[index + 3], tokens[index + 5]
            if orient not in turns:
                raise CannotRun(f"pin {name} of {path} has orientation {orient}, which this check does not read")
            ports[-1]["place"] = (int(x) / units, int(y) / units, orient)
            index += 6
            continue
        elif word == ";":
            shapes = []
            for port in ports:
                if port["rects"] and port["place"] is None:
                    raise CannotRun(f"pin {name} of {path} is not placed")
                for layer, (x0, y0, x1, y1) in port["rects"]:
                    px, py, orient = port["place"]
                    corners = [turns[orient](x, y) for x, y in ((x0, y0), (x1, y1))]
                    xs = sorted(px + x for x, _ in corners)
                    ys = sorted(py + y for _, y in corners)
                    shapes.append((layer, [(xs[0], ys[0]), (xs[1], ys[0]), (xs[1], ys[1]), (xs[0], ys[1])]))
            pins[name] = shapes
            name = None
        index += 1
    return die, pins


def inside(point, points, margin=1e-4):
    """Point in a polygon, its edges included."""
    x, y = point
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        cross = (x1 - x0) * (y - y0) - (y1 - y0) * (x - x0)
        length = math.hypot(x1 - x0, y1 - y0)
        if length and abs(cross) / length <= margin and \
                min(x0, x1) - margin <= x <= max(x0, x1) + margin and min(y0, y1) - margin <= y <= max(y0, y1) + margin:
            return True
    crossings = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (x1 - x0) * (y - y0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def check_gds(folder, out, def_file, report):
    pin_layers, label_layers, outline_layer, numbers = stream_map(os.path.join(PLATFORM, "sg13g2.map"))
    layers = kit_layers(KIT_LAYERS)
    macro = read_abstract(os.path.join(folder, f"{DESIGN}.lef"))
    die, def_pins = read_pins(def_file)
    lines, seconds = run_session(out, "gds_read.py", GDS_SESSION,
                                 [os.path.join(folder, f"{DESIGN}.gds")] + sorted(pin_layers) + [outline_layer])
    problems = [line[len("CHECK-ERROR "):] for line in lines if line.startswith("CHECK-ERROR")]
    if problems or "CHECK-READ" not in lines:
        report.append(f"gds: read failed ({seconds:.0f} s)")
        return [f"read: {problem}" for problem in problems] or ["read: no result"]

    failures = []
    tops = [line.split(None, 1)[1] for line in lines if line.startswith("CHECK-TOP")]
    if tops != [DESIGN]:
        failures.append(f"top cells {' '.join(tops) or 'none'}, not one named {DESIGN}")
        report.append(f"gds: top cells {' '.join(tops) or 'none'} ({seconds:.0f} s)")
        return failures
    box = [float(value) for line in lines if line.startswith("CHECK-BOX") for value in line.split()[1:]]
    used = [line.split()[1] for line in lines if line.startswith("CHECK-LAYER")]
    texts = [line.split(None, 4)[1:] for line in lines if line.startswith("CHECK-TEXT")]
    shapes = {}
    for line in lines:
        if line.startswith("CHECK-SHAPE"):
            words = line.split()
            values = [float(value) for value in words[2:]]
            shapes.setdefault(words[1], []).append(list(zip(values[0::2], values[1::2])))

    # Boundary against the DEF's die area and the LEF's size
    width, height = macro["size"]
    boundary = shapes.get(outline_layer, [])
    outlines = []
    for points in boundary:
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        outlines.append((min(xs), min(ys), max(xs), max(ys), len(points)))
    report.append(f"gds: top cell {DESIGN}, read in {seconds:.0f} s")
    if len(outlines) != 1 or outlines[0][4] != 4:
        failures.append(f"{len(outlines)} shapes on the outline layer {outline_layer}, not one rectangle")
    else:
        x0, y0, x1, y1, _ = outlines[0]
        report.append(f"  outline {x1 - x0:g} x {y1 - y0:g} um at ({x0:g}, {y0:g}) on {outline_layer}; "
                      f"DEF die {die[2] - die[0]:g} x {die[3] - die[1]:g} um at ({die[0]:g}, {die[1]:g}), "
                      f"LEF size {width:g} x {height:g} um")
        if max(abs(a - b) for a, b in zip((x0, y0, x1, y1), die)) > 1e-3:
            failures.append(f"outline ({x0:g}, {y0:g}) ({x1:g}, {y1:g}) is not the DEF's die area "
                            f"({die[0]:g}, {die[1]:g}) ({die[2]:g}, {die[3]:g})")
        if abs(x1 - x0 - width) > 1e-3 or abs(y1 - y0 - height) > 1e-3:
            failures.append(f"outline {x1 - x0:g} x {y1 - y0:g} um is not the LEF's size {width:g} x {height:g}")
    if len(box) != 4 or box[0] < die[0] - 1e-3 or box[1] < die[1] - 1e-3 or box[2] > die[2] + 1e-3 \
            or box[3] > die[3] + 1e-3:
        failures.append(f"shapes reach outside the die: bounding box {' '.join(f'{value:g}' for value in box)}")

    # Layers against the kit's layer table, and the chip's layers left free
    unknown = sorted(set(used) - set(layers), key=lambda name: [int(value) for value in name.split("/")])
    if unknown:
        failures.append(f"layers the kit does not define: {' '.join(unknown)}")
    taken = []
    for name in FREE_LAYERS:
        if name not in numbers:
            raise CannotRun(f"no {name} in the stream map")
        on_layer = [layer for layer in used if layer.split("/")[0] == numbers[name]]
        if on_layer:
            failures.append(f"{name} is not free: shapes on {' '.join(on_layer)}")
        taken += on_layer
    report.append(f"  layers: {len(used)} in use, {len(unknown)} not in the kit's layer table, "
                  f"{len(taken)} of {' or '.join(FREE_LAYERS)}")

    # Labels against the LEF and DEF pins and their shapes
    origin_x, origin_y = macro["origin"]
    lef_pins = {name: [(layer, [(x + origin_x + die[0], y + origin_y + die[1]) for x, y in points])
                       for layer, points in pin["shapes"]]
                for name, pin in macro["pins"].items()}
    pin_layer_of = {metal: layer for layer, metal in pin_layers.items()}
    labelled = {}
    misplaced = []
    for layer, x, y, name in texts:
        metal = label_layers.get(layer) or pin_layers.get(layer)
        if metal is None:
            continue
        labelled[name] = labelled.get(name, 0) + 1
        point = (float(x), float(y))
        views = [("LEF", lef_pins.get(name)), ("DEF", def_pins.get(name)),
                 ("GDS", [(metal, points) for points in shapes.get(pin_layer_of.get(metal), [])])]
        outside = [view for view, pin_shapes in views if pin_shapes is not None and not any(
            inside(point, points) for shape_layer, points in pin_shapes if shape_layer == metal)]
        if outside:
            misplaced.append(f"{name} at ({point[0]:g}, {point[1]:g}) on {metal}, outside its "
                             f"{' and '.join(outside)} pin shapes")
    missing_lef = sorted(set(lef_pins) - set(labelled))
    missing_def = sorted(set(def_pins) - set(labelled))
    extra = sorted(set(labelled) - set(lef_pins) - set(def_pins))
    report.append(f"  labels: {sum(labelled.values())} on {len(labelled)} names, LEF {len(lef_pins)} pins, "
                  f"DEF {len(def_pins)} pins, {len(misplaced)} off their pin shapes")
    if missing_lef or missing_def:
        names = missing_lef or missing_def
        failures.append(f"{len(missing_lef)} LEF pins and {len(missing_def)} DEF pins without a label, "
                        f"such as {names[0]}")
    if extra:
        failures.append(f"{len(extra)} labels that name no pin, such as {extra[0]}")
    if set(lef_pins) != set(def_pins):
        failures.append(f"the LEF and the DEF name different pins, such as "
                        f"{sorted(set(lef_pins) ^ set(def_pins))[0]}")
    if misplaced:
        failures.append(f"{len(misplaced)} labels off their pin, such as {misplaced[0]}")
    return failures


# --------------------------------------------------------------------------
# Fault cases
# --------------------------------------------------------------------------

def plant_fault(fault, folder, out):
    """Copy of the views with one of them edited by a sed script, or the GDS
    by a list of edits."""
    view = os.path.basename(os.path.dirname(fault))
    if view not in views():
        raise CannotRun(f"case folder {view} names no view")
    case = os.path.join(out, "views")
    shutil.rmtree(case, ignore_errors=True)
    os.makedirs(case)
    for name in views():
        source = os.path.join(folder, name)
        if name != view and os.path.exists(source):
            os.symlink(os.path.abspath(source), os.path.join(case, name))
    if view.endswith(".gds") and fault.endswith(".edit"):
        lines, _ = run_session(out, "gds_edit.py", GDS_EDIT_SESSION,
                               [os.path.join(folder, view), os.path.join(case, view), fault])
        if not any(line.startswith("CHECK-EDIT") for line in lines):
            raise CannotRun(f"{fault} holds no edit")
        return case, view
    if not fault.endswith(".sed"):
        raise CannotRun(f"{fault} is neither a sed script nor a list of GDS edits")
    with open(os.path.join(case, view), "w") as file:
        result = subprocess.run(["sed", "-f", fault, os.path.join(folder, view)], stdout=file)
    if result.returncode != 0:
        raise CannotRun(f"sed could not apply {fault}")
    with open(os.path.join(folder, view), "rb") as original, open(os.path.join(case, view), "rb") as edited:
        if original.read() == edited.read():
            raise CannotRun(f"{fault} changes nothing in {view}")
    return case, view


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back and check them.")
    parser.add_argument("handoff", help="folder of the hand-off views")
    parser.add_argument("--out", required=True, help="folder for the sessions and the report, emptied first")
    parser.add_argument("--def", dest="def_file", required=True,
                        help="routed DEF of the views, for the die area and the placed pins")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--case", help="sed script, or GDS edit list, in a folder named as the view it edits")
    parser.add_argument("--setup-min", type=float, default=0.0, help="least setup slack at every corner (ns)")
    parser.add_argument("--hold-min", type=float, default=0.0, help="least hold slack at the slow and typical corners (ns)")
    parser.add_argument("--fast-hold-min", type=float, default=0.030, help="least hold slack at the fast corner (ns)")
    args = parser.parse_args()
    BOUNDS.update(setup=args.setup_min, hold_slow=args.hold_min, hold_typ=args.hold_min, hold_fast=args.fast_hold_min)

    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    folder = args.handoff
    only = None
    if args.case:
        folder, only = plant_fault(args.case, args.handoff, args.out)
        print(f"check_handoff: case {args.case} on {only}")

    report = [f"hand-off views in {os.path.abspath(args.handoff)}"]
    failures = []
    missing = [name for name in views()
               if not os.path.isfile(os.path.join(folder, name)) or not os.path.getsize(os.path.join(folder, name))]
    for name in views():
        state = "missing or empty" if name in missing else "present"
        report.append(f"  {name:<16} {state}")
    failures += [f"{name} is missing or empty" for name in missing]

    def wanted(*names):
        return not any(name in missing for name in names) and (only is None or only in names)

    if f"{DESIGN}.v" in missing:
        ports, declarations = {}, []
    else:
        ports, declarations = netlist_ports(os.path.join(folder, f"{DESIGN}.v"))
    if wanted(f"{DESIGN}.lef", f"{DESIGN}.v"):
        failures += [f"{DESIGN}.lef: {failure}" for failure in
                     check_abstract(folder, read_settings(args.settings), ports, report)]
    if wanted(f"{DESIGN}.gds", f"{DESIGN}.lef"):
        if not os.path.isfile(args.def_file):
            raise CannotRun(f"no DEF {args.def_file}")
        failures += [f"{DESIGN}.gds: {failure}" for failure in check_gds(folder, args.out, args.def_file, report)]

    report.append("views read                                   corner mode  result slack (ns) and notes")
    for corner in CORNERS:
        for mode in MODES:
            names = (f"{DESIGN}.v", f"{DESIGN}_{corner}.spef", f"{DESIGN}_{mode}.sdc")
            if wanted(*names):
                failures += [f"{corner} {mode}: {failure}" for failure in
                             check_netlist(folder, args.out, corner, mode, report)[0]]
    for corner in CORNERS:
        names = (f"{DESIGN}_{corner}.lib", f"{DESIGN}.v", f"{DESIGN}_func.sdc")
        if wanted(*names) and (only is None or only == names[0]):
            failures += [f"{corner} model: {failure}" for failure in
                         check_model(folder, args.out, corner, ports, declarations, report)]

    report += [f"FAIL {failure}" for failure in failures]
    report.append(f"check_handoff: {'FAIL' if failures else 'PASS'}")
    with open(os.path.join(args.out, "handoff_check.rpt"), "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failures else 0


# Status 1 is kept for views that were read and found wrong, so a crash of
# the check itself ends with 2 and can never pass for a rejection
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"check_handoff: could not run: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(2)

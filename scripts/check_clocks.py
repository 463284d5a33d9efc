#!/usr/bin/env python3
# ==========================================================================
# check_clocks.py  Clock skew, insertion delay and macro clock pins
# ==========================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
MACROS = [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
]
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

# Sink arrivals of each clock, one line per sink: clock, kind, pin, arrival
SESSION = """
foreach lef {@LEFS@} { read_lef $lef }
foreach lib {@LIBS@} { read_liberty $lib }
read_def @DEF@
set ::clock_tree_built 1
read_sdc @SDC@
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file @RULES@
if {[catch {write_spef @SPEF@; read_spef @SPEF@}]} {
    puts "UNROUTED"
    source @SET_RC@
    estimate_parasitics -placement
}
foreach clock {core_clk cap_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        puts "SINK $clock register [get_full_name $pin] [get_property $pin arrival_max_rise]"
    }
}
foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        set name [get_full_name $pin]
        if {![regexp {/[AB]_CLK$} $name]} continue
        set arrival [get_property $pin arrival_max_rise]
        foreach clock [get_property $pin clocks] {
            puts "SINK [get_name $clock] macro $name $arrival"
        }
    }
}
"""


def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def lef_files():
    files = [os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"), os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")]
    for macro in MACROS:
        own = os.path.join(PLATFORM, "lef", f"{macro}.lef")
        files.append(own if os.path.exists(own) else os.path.join(KIT, "sg13g2_sram", "lef", f"{macro}.lef"))
    return files


def arrivals(def_file, sdc_file, corner, folder):
    cell_name, sram_name = CORNERS[corner]
    libs = [os.path.join(KIT, "sg13g2_stdcell", "lib", f"sg13g2_stdcell_{cell_name}.lib")]
    libs += [os.path.join(KIT, "sg13g2_sram", "lib", f"{macro}_{sram_name}.lib") for macro in MACROS]
    script = SESSION
    for key, value in {"@LEFS@": " ".join(lef_files()), "@LIBS@": " ".join(libs),
                       "@DEF@": os.path.abspath(def_file), "@SDC@": os.path.abspath(sdc_file),
                       "@RULES@": os.path.join(PLATFORM, "IHP_rcx_patterns.rules"),
                       "@SPEF@": os.path.join(folder, f"{corner}.spef"),
                       "@SET_RC@": os.path.join(PLATFORM, "setRC.tcl")}.items():
        script = script.replace(key, value)
    path = os.path.join(folder, f"{corner}.tcl")
    with open(path, "w") as file:
        file.write(script)
    result = subprocess.run(["openroad", "-no_init", "-exit", path], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"check_clocks: timing session at {corner} failed:\n{(result.stdout + result.stderr)[-2000:]}")
    sinks = {}
    if "UNROUTED" in result.stdout.split():
        print(f"{def_file} has no routes: wires estimated from the placement at {corner}")
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 5 and words[0] == "SINK":
            sinks.setdefault(words[1], []).append((words[2], words[3], float(words[4])))
    return sinks


def main():
    parser = argparse.ArgumentParser(description="Check clock skew and insertion delay of a routed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--sdc", default="constraints/frc_func.sdc")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--report", help="file for the arrival of every sink")
    parser.add_argument("--period", action="append", default=[], metavar="CLOCK=NS",
                        help="period of a clock other than design.json's, as for the raised revision")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    with open(args.design) as file:
        periods = {clock["port"]: float(clock["period_ns"]) for clock in json.load(file)["clocks"]}
    for entry in args.period:
        clock, _, value = entry.partition("=")
        if clock not in periods or not value:
            sys.exit(f"check_clocks: --period {entry} names no clock of the design")
        periods[clock] = float(value)
    skew_share = float(settings["clock_skew_share"])
    latency_share = float(settings["clock_latency_share"])

    failures = []
    with tempfile.TemporaryDirectory() as folder:
        for corner in CORNERS:
            sinks = arrivals(args.def_file, args.sdc, corner, folder)
            if args.report:
                with open(args.report, "a" if corner != "slow" else "w") as file:
                    for clock, found in sinks.items():
                        for kind, pin, arrival in sorted(found, key=lambda sink: sink[2]):
                            file.write(f"{corner} {clock} {kind} {pin} {arrival:.3f}\n")
            for clock, period in periods.items():
                found = sinks.get(clock, [])
                registers = [arrival for kind, _, arrival in found if kind == "register"]
                macros = [(pin, arrival) for kind, pin, arrival in found if kind == "macro"]
                if not registers:
                    failures.append(f"{clock} at {corner}: no register sinks found")
                    continue
                everything = registers + [arrival for _, arrival in macros]
                skew = max(everything) - min(everything)
                latency = max(everything)
                print(f"{clock:9s} {corner:5s} registers {len(registers):5d} macros {len(macros):2d}  "
                      f"insertion {min(everything):.3f}-{latency:.3f} ns  skew {skew:.3f} ns")
                if skew > skew_share * period:
                    failures.append(f"{clock} at {corner}: skew {skew:.3f} ns over {skew_share * period:.3f} ns")
                if latency > latency_share * period:
                    failures.append(f"{clock} at {corner}: insertion delay {latency:.3f} ns over "
                                    f"{latency_share * period:.3f} ns")
                # A macro clock pin takes no skew of its own against the
                # registers: it lies within half the skew target of their mean
                mean = sum(registers) / len(registers)
                for pin, arrival in macros:
                    if abs(arrival - mean) > skew_share * period / 2:
                        failures.append(f"{clock} at {corner}: {pin} at {arrival:.3f} ns, "
                                        f"{arrival - mean:+.3f} ns from its registers' mean")
            # 12 line buffers, 2 coefficient macros and the FIFO read ports on
            # core_clk, the FIFO write ports on cap_clk
            expected = {"core_clk": 16, "cap_clk": 2}
            for clock, count in expected.items():
                pins = len([1 for kind, _, _ in sinks.get(clock, []) if kind == "macro"])
                if pins < count:
                    failures.append(f"{clock} at {corner}: {pins} macro clock pins, expected {count} or more")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"clock check: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==========================================================================
# check_reset_domains.py  Asynchronous reset pins fed from one domain
# ==========================================================================

import argparse
import os
import subprocess
import sys
import tempfile

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MACROS = [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
]

# Ports that may reach the asynchronous pins of each clock's registers
OWN_PORTS = {
    "core_clk": {"core_rst_n", "scan_mode"},
    "cap_clk": {"cap_rst_n", "scan_mode"},
}

# One line per register and per start point of the cone behind its
# asynchronous set or clear pin
SESSION = """
foreach lib {@LIBS@} { read_liberty $lib }
read_verilog @NETLIST@
link_design @TOP@
read_sdc @SDC@
foreach clock {core_clk cap_clk} {
    foreach cell [all_registers -clock $clock -cells] {
        puts "DOMAIN $clock [get_full_name $cell]"
    }
}
foreach pin [all_registers -async_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    puts "ASYNC $cell [get_full_name $pin]"
    foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs all] {
        set name [get_full_name $start]
        if {[string first / $name] < 0} {
            set ref port
        } else {
            set ref [get_property [get_cells -of_objects $start] ref_name]
        }
        puts "FROM $cell $name $ref"
    }
}
puts "SESSION_END"
"""


def run_session(netlist, top, sdc, libs, folder):
    script = SESSION
    for key, value in {"@LIBS@": " ".join(libs), "@NETLIST@": os.path.abspath(netlist),
                       "@TOP@": top, "@SDC@": os.path.abspath(sdc)}.items():
        script = script.replace(key, value)
    path = os.path.join(folder, "reset_domains.tcl")
    with open(path, "w") as file:
        file.write(script)
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", path],
                            capture_output=True, text=True, env=dict(os.environ, CORE_PERIOD="7.50"))
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "SESSION_END" not in lines:
        sys.exit(f"check_reset_domains: timing session failed:\n{(result.stdout + result.stderr)[-2000:]}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Check that every asynchronous reset pin is driven from its own clock domain.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="frc")
    parser.add_argument("--sdc", default="constraints/frc_func.sdc")
    parser.add_argument("--cell-lib", help="Liberty of the cells, default the kit's slow corner")
    args = parser.parse_args()

    for path in (args.netlist, args.sdc):
        if not os.path.isfile(path):
            sys.exit(f"check_reset_domains: missing {path}")
    libs = [args.cell_lib or os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")]
    libs += [os.path.join(KIT, "sg13g2_sram", "lib", f"{macro}_slow_1p08V_125C.lib") for macro in MACROS]
    for path in libs:
        if not os.path.isfile(path):
            sys.exit(f"check_reset_domains: missing {path}")

    with tempfile.TemporaryDirectory() as folder:
        lines = run_session(args.netlist, args.top, args.sdc, libs, folder)

    domain = {}
    sources = {}
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "DOMAIN" and len(words) == 3:
            if words[2] in domain and domain[words[2]] != words[1]:
                domain[words[2]] = "both"
            else:
                domain[words[2]] = words[1]
        elif words[0] == "ASYNC" and len(words) == 3:
            sources.setdefault(words[1], [])
        elif words[0] == "FROM" and len(words) == 4:
            # a start point is a port, a tie cell or a register pin
            if words[3] == "port":
                sources.setdefault(words[1], []).append(("port", words[2]))
            elif words[3].startswith("sg13g2_tie"):
                sources.setdefault(words[1], [])
            else:
                sources.setdefault(words[1], []).append(("cell", words[2].rsplit("/", 1)[0]))

    if not domain:
        sys.exit("check_reset_domains: no clocked registers found")
    if not sources:
        sys.exit("check_reset_domains: no asynchronous set or clear pins found")

    failures = []
    for cell, starts in sorted(sources.items()):
        clock = domain.get(cell)
        if clock not in OWN_PORTS:
            failures.append(f"{cell}: clock not found ({clock})")
            continue
        for kind, name in starts:
            if kind == "port":
                if name not in OWN_PORTS[clock]:
                    failures.append(f"{cell} ({clock}): reset from port {name}")
            elif domain.get(name) != clock:
                failures.append(f"{cell} ({clock}): reset from register {name} ({domain.get(name)})")

    print(f"check_reset_domains: {len(sources)} registers with an asynchronous pin, "
          f"{sum(1 for clock in domain.values() if clock == 'core_clk')} on core_clk, "
          f"{sum(1 for clock in domain.values() if clock == 'cap_clk')} on cap_clk")
    for failure in failures[:40]:
        print(f"  {failure}")
    if len(failures) > 40:
        print(f"  ... and {len(failures) - 40} more")
    if failures:
        print(f"check_reset_domains: FAIL ({len(failures)} findings)")
        sys.exit(1)
    print("check_reset_domains: PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==========================================================================
# scan_chains.py  Scan chains traced through a stitched netlist
# ==========================================================================

import argparse
import glob
import os
import re
import sys

from spares import is_idle_spare

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
SRAM_MODELS = os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_*.v")

BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_")
TIE = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
PLAIN_STORAGE = re.compile(r"sg13g2_(df|dlh|dll)")
FIRST_STAGE = re.compile(r"(^|\.)u_[^.]*sync[^.]*\.first_stage\b")


class TraceError(Exception):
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


def read_outputs(paths):
    outputs = {}
    for path in paths:
        module = None
        with open(path, errors="replace") as file:
            for line in file:
                match = re.match(r"\s*module\s+(\w+)", line)
                if match:
                    module = match.group(1)
                    outputs.setdefault(module, set())
                    continue
                match = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", line)
                if module and match:
                    outputs[module].update(name.strip() for name in match.group(1).split(","))
    return outputs


def statements(path):
    text = []
    with open(path) as file:
        for line in file:
            text.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(text)
                text = []


CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
INSTANCE = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;$")
PORT = re.compile(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+);$")


def read_netlist(path):
    ports = {}
    instances = {}
    for statement in statements(path):
        match = PORT.match(statement)
        if match:
            direction, high, low, names = match.groups()
            for name in names.split(","):
                name = name.strip()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            continue
        if statement.startswith(("module", "wire", "endmodule", "assign")):
            if statement.startswith("assign"):
                raise TraceError(f"assign statements are not supported: {statement[:80]}")
            continue
        match = INSTANCE.match(statement)
        if match:
            master, name, body = match.groups()
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
            instances[name] = (master, pins)
    if not instances:
        raise TraceError(f"no instances found in {path}")
    return ports, instances


# --------------------------------------------------------------------------
# Connectivity
# --------------------------------------------------------------------------

class Design:
    def __init__(self, ports, instances, outputs):
        self.ports = ports
        self.instances = instances
        self.driver = {}
        for name, direction in ports.items():
            if direction == "input":
                self.driver[name] = ("PORT", name)
        for name, (master, pins) in instances.items():
            if master not in outputs:
                raise TraceError(f"no cell model for {master} ({name})")
            for pin, net in pins.items():
                if pin in outputs[master] and net:
                    if net in self.driver:
                        raise TraceError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.clock_cache = {}

    def master(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return self.instances[name][1].get(pin, "")

    def is_scan_flop(self, name):
        return "SCD" in self.instances[name][1]

    def clock_of(self, name):
        # Clock port behind buffers, inverters and clock gates, and the count
        # of clock gates on the way
        net = self.net(name, "CLK")
        gates = 0
        seen = []
        port = None
        for _ in range(64):
            if net in self.clock_cache:
                port, gates_after = self.clock_cache[net]
                gates += gates_after
                break
            seen.append((net, gates))
            source = self.driver.get(net)
            if source is None:
                break
            cell, pin = source
            if cell == "PORT":
                port = pin
                break
            master = self.master(cell)
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.net(cell, "A")
            elif CLOCK_GATE.match(master):
                gates += 1
                net = self.net(cell, "CLK")
            else:
                break
        for visited, gates_before in seen:
            self.clock_cache[visited] = (port, gates - gates_before)
        return port, gates

    def source_of(self, net):
        # Port, flop or tie behind buffers and inverters
        for _ in range(64):
            if re.fullmatch(r"1'b[01]", net):
                return ("constant", net)
            source = self.driver.get(net)
            if source is None:
                return ("none", net)
            cell, pin = source
            if cell == "PORT":
                return ("port", pin)
            master = self.master(cell)
            if master in TIE:
                return ("tie", master)
            if self.is_scan_flop(cell):
                return ("flop", cell)
            if not (BUFFER.match(master) or INVERTER.match(master)):
                return ("logic", cell)
            net = self.net(cell, "A")
        return ("none", net)

    def constant_of(self, net):
        # Value of a net tied through buffers and inverters, else None
        inverted = 0
        for _ in range(64):
            source = self.driver.get(net)
            if source is None or source[0] == "PORT":
                return None
            cell, _ = source
            master = self.master(cell)
            if master in TIE:
                return TIE[master] ^ inverted
            if BUFFER.match(master):
                net = self.net(cell, "A")
            elif INVERTER.match(master):
                inverted ^= 1
                net = self.net(cell, "A")
            else:
                return None
        return None


# --------------------------------------------------------------------------
# Chain trace
# --------------------------------------------------------------------------

def trace_chain(design, chain):
    # Walks back from the scan output to the scan input. Each member keeps
    # the inversion count between its Q and the scan output.
    net = f"scan_out[{chain}]"
    if design.ports.get(net) != "output":
        raise TraceError(f"port {net} is missing")
    members = []
    inverted = 0
    visited = set()
    while True:
        if net in visited:
            raise TraceError(f"chain {chain} loops at net {net}")
        visited.add(net)
        source = design.driver.get(net)
        if source is None:
            raise TraceError(f"chain {chain} is broken, net {net} has no driver")
        cell, pin = source
        if cell == "PORT":
            if pin != f"scan_in[{chain}]":
                raise TraceError(f"chain {chain} starts at port {pin}")
            break
        master = design.master(cell)
        if design.is_scan_flop(cell) and pin == "Q":
            members.append((cell, inverted))
            net = design.net(cell, "SCD")
        elif BUFFER.match(master):
            net = design.net(cell, "A")
        elif INVERTER.match(master):
            inverted ^= 1
            net = design.net(cell, "A")
        else:
            raise TraceError(f"chain {chain} passes through {master} {cell} pin {pin}")
    members.reverse()
    return members, inverted


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--plusargs", help="chain table for the shift simulation")
    parser.add_argument("--members", help="flops of every chain, scan input first")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        chains = int(settings["scan_chains"])
        cap_chains = {int(word) for word in settings["scan_cap_chains"].split()}
        balance = float(settings["scan_balance"])
        models = [CELL_MODELS] + sorted(glob.glob(SRAM_MODELS))
        if not os.path.isfile(CELL_MODELS):
            raise TraceError(f"missing {CELL_MODELS}")
        design = Design(*read_netlist(args.netlist), read_outputs(models))
    except (OSError, KeyError, ValueError, TraceError) as error:
        print(f"scan_chains: could not run: {error}")
        return 2

    failures = []
    traced = {}
    for chain in range(chains):
        try:
            traced[chain] = trace_chain(design, chain)
        except TraceError as error:
            failures.append(str(error))

    # Chain table
    owner = {}
    rows = []
    for chain, (members, inverted) in sorted(traced.items()):
        clocks = {}
        for name, _ in members:
            port, _ = design.clock_of(name)
            clocks[port] = clocks.get(port, 0) + 1
            if name in owner:
                failures.append(f"{name} is on chains {owner[name]} and {chain}")
            owner[name] = chain
        expected = "cap_clk" if chain in cap_chains else "core_clk"
        domain = str(next(iter(clocks))) if len(clocks) == 1 else "mixed"
        if domain != expected:
            failures.append(f"chain {chain} is clocked by {clocks}, must be {expected} only")
        last = members[-1][0] if members else None
        if not members:
            failures.append(f"chain {chain} holds no flop")
        elif FIRST_STAGE.search(last.lstrip("\\")):
            failures.append(f"chain {chain} ends on the synchronizer first stage {last}")
        rows.append((chain, domain, len(members), inverted, last))

    print(f"{'chain':>5}  {'clock':8}  {'flops':>5}  {'inverted':>8}  last flop")
    for chain, clock, length, inverted, last in rows:
        print(f"{chain:>5}  {clock:8}  {length:>5}  {inverted:>8}  {last}")

    # Balance by domain
    for clock in ("core_clk", "cap_clk"):
        lengths = [length for _, domain, length, _, _ in rows if domain == clock]
        if not lengths or max(lengths) == 0:
            continue
        spread = (max(lengths) - min(lengths)) / max(lengths)
        print(f"scan_chains: {clock} chains {min(lengths)} to {max(lengths)} flops, spread {100 * spread:.1f}%")
        if spread > balance:
            failures.append(f"{clock} chains differ by {100 * spread:.1f}%, limit {100 * balance:.0f}%")

    # Full scan
    # A spare flop that no fix has joined is off the chains and the clock
    def idle(name):
        pins = design.instances[name][1]
        return is_idle_spare(name, [pins.get(pin) for pin in ("D", "SCD", "SCE", "CLK", "RESET_B")])

    idle_spares = [name for name in design.instances if design.is_scan_flop(name) and idle(name)]
    scan_flops = [name for name in design.instances if design.is_scan_flop(name) and not idle(name)]
    plain = [name for name, (master, _) in design.instances.items() if PLAIN_STORAGE.match(master)]
    off_chain = [name for name in scan_flops if name not in owner]
    first_stages = [name for name in scan_flops if FIRST_STAGE.search(name.lstrip("\\"))]
    print(f"scan_chains: {len(scan_flops)} scan flops, {len(owner)} on chains, "
          f"{len(first_stages)} synchronizer first stages, {len(idle_spares)} idle spare flops")

    # Scan enable of every scan flop and clock gate
    for name, (master, pins) in design.instances.items():
        if "SCE" not in pins or name in idle_spares:
            continue
        kind, source = design.source_of(pins["SCE"])
        if (kind, source) != ("port", "scan_en"):
            failures.append(f"{master} {name} has its scan enable from {kind} {source}, not scan_en")

    # First stages by their data source, for the record
    sources = {}
    for name in first_stages:
        kind, source = design.source_of(design.net(name, "D"))
        if kind == "flop":
            own = design.clock_of(name)[0]
            kind = "same domain" if design.clock_of(source)[0] == own else "other domain"
        sources[kind] = sources.get(kind, 0) + 1
    print("scan_chains: first stages with data from " +
          ", ".join(f"{kind} {count}" for kind, count in sorted(sources.items())))

    if plain:
        failures.append(f"{len(plain)} flops or latches have no scan, such as {plain[:3]}")
    if off_chain:
        failures.append(f"{len(off_chain)} scan flops are on no chain, such as {off_chain[:3]}")

    # Capture targets
    # Flops with a tied D and an ungated clock hold a known value after one
    # capture clock, whatever the rest of the logic does
    captures = []
    for chain, (members, _) in sorted(traced.items()):
        for position, (name, inverted) in enumerate(members):
            value = design.constant_of(design.net(name, "D"))
            if value is None or design.clock_of(name)[1]:
                continue
            captures.append((chain, len(members) - 1 - position, value ^ inverted, name))
    print(f"scan_chains: {len(captures)} flops with a tied data input for the capture cycle")

    # A broken chain leaves no table, since it cannot be simulated
    if args.plusargs and len(traced) == chains:
        with open(args.plusargs, "w") as file:
            for chain, clock, length, inverted, _ in rows:
                file.write(f"+chain_length_{chain}={length}\n")
                file.write(f"+chain_inverted_{chain}={inverted}\n")
                file.write(f"+chain_clock_{chain}={1 if clock == 'cap_clk' else 0}\n")
            file.write(f"+captures={len(captures)}\n")
            for index, (chain, offset, value, _) in enumerate(captures):
                file.write(f"+capture_{index}={chain}:{offset}:{value}\n")

    if args.members:
        with open(args.members, "w") as file:
            for chain, (members, _) in sorted(traced.items()):
                for position, (name, inverted) in enumerate(members):
                    file.write(f"{chain} {position} {inverted} {name}\n")
            for chain, offset, value, name in captures:
                file.write(f"capture {chain} {offset} {value} {name}\n")

    for failure in failures:
        print(f"scan_chains: FAIL {failure}")
    if failures:
        return 1
    print("scan_chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

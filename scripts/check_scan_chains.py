#!/usr/bin/env python3
"""Traces the scan chains of a placed level from its scan inputs to its scan outputs."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

# chain ends per level: (input port, output port)
LEVELS = {
    "wge_tile": [(f"scan_in[{chain}]", f"scan_out[{chain}]") for chain in range(4)]
    + [(f"scan_back_in[{chain}]", f"scan_back_out[{chain}]") for chain in range(4)],
    "wge": [(f"scan_in[{chain}]", f"scan_out[{chain}]") for chain in range(6)],
}

# cells that pass a scan or clock signal on unchanged, by master prefix: input pin, output pin
PASSING = {"BUF": ("A", "Y"), "INV": ("A", "Y"), "HB": ("A", "Y"), "ICG": ("CLK", "GCLK")}


def def_text(path):
    if not path.endswith(".odb"):
        with open(path) as handle:
            return handle.read()
    with tempfile.TemporaryDirectory() as folder:
        def_path = os.path.join(folder, "layout.def")
        script = os.path.join(folder, "write.tcl")
        with open(script, "w") as handle:
            handle.write(f"read_db {{{os.path.abspath(path)}}}\nwrite_def {{{def_path}}}\n")
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(def_path):
            raise RuntimeError(f"openroad could not write a DEF from {path}:\n{result.stdout}{result.stderr}")
        with open(def_path) as handle:
            return handle.read()


def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def unescape(name):
    return name.replace("\\", "")


def read_layout(text):
    masters = {}
    for statement in re.split(r";\s*\n", section(text, "COMPONENTS")):
        tokens = statement.split()
        if len(tokens) >= 3 and tokens[0] == "-":
            masters[unescape(tokens[1])] = tokens[2]

    # pin (instance, pin) or ("PIN", port) to net, and each net's connections
    net_of = {}
    members = {}
    for statement in re.split(r";\s*\n", section(text, "NETS")):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        net = unescape(tokens[1])
        found = [(unescape(instance), unescape(pin)) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]
        members[net] = found
        for member in found:
            net_of[member] = net
    return masters, net_of, members


def passing(master):
    return next((pins for prefix, pins in PASSING.items() if master.startswith(prefix)), None)


def is_scan_flop(master):
    return master.startswith("SDF")


# hold repair can string several delay buffers on one scan link
MAX_BUFFERS = 32


def scan_loads(net, end, masters, net_of, members, depth=0):
    """Flop SI pins and the end port that a net reaches, directly or through buffers and inverters."""
    found = []
    for instance, pin in members.get(net, []):
        if instance == "PIN":
            if pin == end:
                found.append(("end", None))
            continue
        master = masters.get(instance, "")
        if is_scan_flop(master) and pin == "SI":
            found.append(("flop", instance))
        elif depth < MAX_BUFFERS and (pins := passing(master)) and pin == pins[0] and not master.startswith("ICG"):
            found += scan_loads(net_of.get((instance, pins[1])), end, masters, net_of, members, depth + 1)
    return found


def trace_chain(start, end, masters, net_of, members):
    """Flops from the input port to the output port, or a problem."""
    flops = []
    net = net_of.get(("PIN", start))
    seen = set()
    while net is not None:
        if net in seen:
            return flops, f"{start}: loop at net {net}"
        seen.add(net)
        loads = scan_loads(net, end, masters, net_of, members)
        if len(loads) != 1:
            what = ", ".join(kind + ("" if name is None else f" {name}") for kind, name in loads) or "nothing"
            return flops, f"{start}: net {net} after {len(flops)} flops feeds {what}"
        kind, instance = loads[0]
        if kind == "end":
            return flops, None
        flops.append(instance)
        net = net_of.get((instance, "QN"))
    return flops, f"{start}: the chain stops after {len(flops)} flops"


def clock_root(flop, masters, net_of, members):
    """The clock port that reaches a flop through buffers and clock gates."""
    net = net_of.get((flop, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        ports = [pin for instance, pin in members.get(net, []) if instance == "PIN"]
        if ports:
            return ports[0]
        drivers = [(instance, pin) for instance, pin in members.get(net, [])
                   if instance != "PIN" and (pins := passing(masters.get(instance, ""))) and pin == pins[1]]
        if len(drivers) != 1:
            return None
        instance = drivers[0][0]
        net = net_of.get((instance, passing(masters[instance])[0]))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("layout", help="placed level, DEF or OpenROAD database")
    arguments = parser.parse_args()

    try:
        masters, net_of, members = read_layout(def_text(arguments.layout))
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL {error}")
        return 1

    problems = []
    on_chain = {}
    for start, end in LEVELS[arguments.level]:
        flops, problem = trace_chain(start, end, masters, net_of, members)
        if problem:
            problems.append(problem)
        roots = {clock_root(flop, masters, net_of, members) for flop in flops}
        print(f"{start} to {end}: {len(flops)} flops, clocks {sorted(str(root) for root in roots)}")
        if len(roots) > 1 or None in roots:
            problems.append(f"{start}: flops on clocks {sorted(str(root) for root in roots)}")
        for flop in flops:
            if flop in on_chain:
                problems.append(f"{flop}: on {on_chain[flop]} and {start}")
            on_chain[flop] = start

    scan_flops = [name for name, master in masters.items() if is_scan_flop(master)]
    missing = [name for name in scan_flops if name not in on_chain]
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain ({missing[0]})")
    print(f"{len(on_chain)} of {len(scan_flops)} scan flops on {len(LEVELS[arguments.level])} chains")

    for problem in problems:
        print(f"FAIL {problem}")
    print(f"{arguments.level}: {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

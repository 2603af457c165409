#!/usr/bin/env python3
"""Shifts a pseudo-random stream through every scan chain of the gate-level engine in Verilator."""

import argparse
import glob
import hashlib
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tb", "wge_scan_tb.sv")
STDCELL = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\]]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
FLAVOR = re.compile(r"\b(\w+)_ASAP7_75t_(?:L|SL|SRAM)\b")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_R$")

# cycle models of the sequential cells; the kit's own are UDP tables, which Verilator updates in the
# active region, so a flop downstream on the same edge takes the new value
SEQUENTIAL = [
    (re.compile(r"^SDFHx\d"), "output reg QN, input D, SE, SI, CLK", "always @(posedge CLK) QN <= ~(SE ? SI : D);"),
    (re.compile(r"^SDFLx\d"), "output reg QN, input D, SE, SI, CLK", "always @(negedge CLK) QN <= ~(SE ? SI : D);"),
    (re.compile(r"^DFFHQNx\d"), "output reg QN, input D, CLK", "always @(posedge CLK) QN <= ~D;"),
    (re.compile(r"^DFFLQNx\d"), "output reg QN, input D, CLK", "always @(negedge CLK) QN <= ~D;"),
    (re.compile(r"^DFFHQx\d"), "output reg Q, input D, CLK", "always @(posedge CLK) Q <= D;"),
    (re.compile(r"^DFFLQx\d"), "output reg Q, input D, CLK", "always @(negedge CLK) Q <= D;"),
    (re.compile(r"^ICGx"), "output GCLK, input ENA, SE, CLK",
     "reg open_enable;\n  always_latch if (!CLK) open_enable = ENA | SE;\n  assign GCLK = CLK & open_enable;"),
]


def instances(text):
    for match in INSTANCE.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        yield match.group(1), match.group(2).strip(), pins, match.span()


def trace_segment(text, port):
    """The scan flops of one tile segment in order, each with its pins and its span in the netlist."""
    scan_loads = {}
    buffers = {}
    for master, name, pins, span in instances(text):
        if master.startswith("SDF") and "SI" in pins:
            scan_loads.setdefault(pins["SI"], []).append((name, pins, span))
        elif re.match(r"(BUF|HB)", master) and "A" in pins:
            buffers.setdefault(pins["A"], []).append(pins.get("Y"))

    def reached(net, depth=0):
        found = list(scan_loads.get(net, []))
        if depth < 32:
            for output in buffers.get(net, []):
                found += reached(output, depth + 1)
        return found

    flops = []
    net = port
    while len(found := reached(net)) == 1 and len(flops) < len(scan_loads):
        flops.append(found[0])
        net = found[0][1].get("QN")
    return flops


def break_link(text, port, position, how):
    flops = trace_segment(text, port)
    if len(flops) < 3:
        sys.exit(f"scan_shift: segment {port} of the tile has only {len(flops)} flops")
    position = min(position if position >= 0 else len(flops) // 2, len(flops) - 2)
    if how == "tie":
        name, pins, span = flops[position]
        new_net = "1'b0"
        what = f"SI of {name} (flop {position} of {len(flops)} on {port}) tied low"
    else:
        name, pins, span = flops[position + 1]
        new_net = flops[position][1]["SI"]
        what = f"SI of {name} moved to {new_net}, so flop {position} of {len(flops)} on {port} is skipped"
    start, end = span
    statement = re.sub(r"\.SI\(\s*(\\\S+|[^()\s]+)\s*\)", lambda match: f".SI({new_net} )", text[start:end])
    return text[:start] + statement + text[end:], what


def model_files(used):
    """The kit's combinational models, and the cells that need a model written here."""
    files = [path for path in sorted(glob.glob(os.path.join(STDCELL, "stdcell", "asap7sc7p5t_*.v"))) if "_SEQ_" not in path]
    files += [os.path.join(STDCELL, "stdcell", "empty.v"), os.path.join(STDCELL, "fakeram_256x128.v")]
    defined = set()
    for path in files:
        with open(path) as handle:
            defined.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))

    models = []
    missing = []
    for cell in sorted(used - defined):
        model = next((entry for entry in SEQUENTIAL if entry[0].match(cell)), None)
        if model:
            models.append(f"module {cell} ({model[1]});\n  {model[2]}\nendmodule\n")
        elif PHYSICAL.match(cell):
            models.append(f"module {cell};\nendmodule\n")
        elif cell != "wge_tile":
            missing.append(cell)
    if missing:
        sys.exit(f"scan_shift: no model for {', '.join(missing)}")
    return files, "".join(models)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="netlist of wge")
    parser.add_argument("--tile", required=True, help="netlist of wge_tile")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--break-link", choices=["tie", "skip"], help="break one link of a tile segment")
    parser.add_argument("--segment", default="scan_in[1]", help="tile segment to break, by its input port")
    parser.add_argument("--position", type=int, default=-1, help="flop on that segment, default the middle one")
    parser.add_argument("--expect-fail", action="store_true", help="pass only when the bench reports a chain fault")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check-cycles", type=int, default=2048)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    texts = {}
    for level, path in (("top", arguments.top), ("tile", arguments.tile)):
        if not os.path.exists(path):
            sys.exit(f"scan_shift: {path} does not exist")
        with open(path) as handle:
            texts[level] = handle.read()
    if not re.search(r"^module wge\s*\(", texts["top"], re.M) or not re.search(r"^module wge_tile\s*\(", texts["tile"], re.M):
        sys.exit("scan_shift: the netlists must hold modules wge and wge_tile")

    if arguments.break_link:
        texts["tile"], what = break_link(texts["tile"], arguments.segment, arguments.position, arguments.break_link)
        print(f"broken tile netlist: {what}")

    # the kit models only the R flavour; the other flavours have the same functions
    used = set()
    flops = {}
    for level in texts:
        texts[level] = FLAVOR.sub(r"\1_ASAP7_75t_R", texts[level])
        masters = [master for master, _, _, _ in instances(texts[level])]
        used.update(masters)
        flops[level] = sum(1 for master in masters if master.startswith("SDF"))
        if level == "top":
            tiles = masters.count("wge_tile")
    scan_flops = flops["top"] + tiles * flops["tile"]
    print(f"scan flops: {flops['top']} in wge, {flops['tile']} in each of {tiles} tiles, {scan_flops} in all")

    files, models = model_files(used)
    generated = {"top.v": texts["top"], "tile.v": texts["tile"], "cells.v": models}
    for name, text in generated.items():
        with open(os.path.join(arguments.out, name), "w") as handle:
            handle.write(text)

    sources = [BENCH] + [os.path.join(arguments.out, name) for name in generated] + files
    command = ["verilator", "--binary", "--timing", "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MODDUP", "-Wno-SPECIFYIGN",
               "--build-jobs", str(arguments.threads), "--top-module", "wge_scan_tb",
               "-Mdir", os.path.join(arguments.out, "obj")] + sources
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(arguments.out, "obj", "sources.sha256")
    binary = os.path.join(arguments.out, "obj", "Vwge_scan_tb")

    # the build takes minutes, so it is repeated only when a source or an option changed
    start = time.time()
    if not (os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest()):
        with open(os.path.join(arguments.out, "build.log"), "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not os.path.exists(binary):
            sys.exit(f"scan_shift: the Verilator build failed, see {arguments.out}/build.log")
        with open(stamp, "w") as handle:
            handle.write(digest.hexdigest())
        print(f"built in {time.time() - start:.0f} s")

    # random initial state stands in for X, since Verilator has two states
    start = time.time()
    max_cycles = scan_flops + arguments.check_cycles + 256
    run = [binary, f"+max_cycles={max_cycles}", f"+check_cycles={arguments.check_cycles}", f"+scan_flops={scan_flops}",
           f"+seed={arguments.seed}", "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"]
    result = subprocess.run(run, capture_output=True, text=True)
    output = result.stdout + result.stderr
    with open(os.path.join(arguments.out, "scan.log"), "w") as handle:
        handle.write(" ".join(run) + "\n" + output)
    print(output.rstrip())
    print(f"simulated in {time.time() - start:.1f} s")

    passed = result.returncode == 0 and "SCAN PASS" in output and "SCAN FAIL" not in output
    faults = result.returncode != 0 and "SCAN FAIL" in output and "SCAN PASS" not in output and "chain  length" in output
    if arguments.expect_fail:
        print("expected failure seen" if faults else "the broken netlist was not caught")
        return 0 if faults else 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

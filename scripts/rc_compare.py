#!/usr/bin/env python3
"""Compare two parasitic readings of the same netlist net by net: the global-route estimate
(flow/wge/grt_spef.tcl) and an extraction of the routed database (sign-off's SPEF). For each net
it gives the wire capacitance, the sum of the resistors and the worst Elmore delay from the driver
to a load; with the routed DEF it fits the extraction's capacitance and resistance per unit length
of each routing layer, to set against the estimate's layer values. Written for the port-path study
of runs/port-paths-2.rst.

usage: rc_compare.py ESTIMATE.spef EXTRACTION.spef ROUTED.def OUT_PREFIX
writes OUT_PREFIX_nets.tsv, _layers.txt, _layers.tcl (the fitted values as set_layer_rc) and
_summary.txt
"""
import collections
import math
import re
import sys

import numpy as np

C_UNITS = {"FF": 1e-15, "PF": 1e-12}
R_UNITS = {"OHM": 1.0, "KOHM": 1e3}


def norm(name):
    return name.replace("\\", "").replace("|", "/")


def read_spef(path):
    """net -> (total C in fF, sum R in ohm, worst Elmore in ps, load count)"""
    nets = {}
    names = {}
    c_unit = r_unit = None
    divider = "/"
    with open(path) as f:
        lines = iter(f)
        for line in lines:
            if line.startswith("*C_UNIT"):
                c_unit = float(line.split()[1]) * C_UNITS[line.split()[2]]
            elif line.startswith("*R_UNIT"):
                r_unit = float(line.split()[1]) * R_UNITS[line.split()[2]]
            elif line.startswith("*NAME_MAP"):
                for line in lines:
                    if not line.strip():
                        break
                    key, value = line.split()
                    names[key] = value
            elif line.startswith("*D_NET"):
                _, net, total = line.split()[:3]
                net = norm(names.get(net, net))
                driver = None
                loads = []
                caps = collections.defaultdict(float)
                edges = collections.defaultdict(list)
                r_sum = 0.0
                section = None
                for line in lines:
                    if line.startswith("*END"):
                        break
                    if line.startswith("*CONN"):
                        section = "conn"
                        continue
                    if line.startswith("*CAP"):
                        section = "cap"
                        continue
                    if line.startswith("*RES"):
                        section = "res"
                        continue
                    parts = line.split()
                    if not parts:
                        continue
                    if section == "conn":
                        kind, node, direction = parts[0], parts[1], parts[2]
                        is_driver = (kind == "*I" and direction == "O") or (kind == "*P" and direction == "I")
                        if is_driver:
                            driver = node
                        else:
                            loads.append(node)
                    elif section == "cap":
                        value = float(parts[-1])
                        for node in parts[1:-1]:
                            caps[node] += value / (len(parts) - 2)
                    elif section == "res":
                        a, b, value = parts[1], parts[2], float(parts[3]) * r_unit
                        r_sum += value
                        edges[a].append((b, value))
                        edges[b].append((a, value))
                elmore = 0.0
                if driver is not None and edges:
                    elmore = worst_elmore(driver, loads, edges, caps, c_unit)
                nets[net] = (float(total) * c_unit * 1e15, r_sum, elmore, len(loads))
    return nets


def worst_elmore(driver, loads, edges, caps, c_unit):
    # a tree from the driver (a loop's closing resistor is left out)
    parent = {driver: (None, 0.0)}
    order = [driver]
    for node in order:
        for other, value in edges[node]:
            if other not in parent:
                parent[other] = (node, value)
                order.append(other)
    down = collections.defaultdict(float)
    for node in reversed(order):
        down[node] += caps.get(node, 0.0) * c_unit
        up = parent[node][0]
        if up is not None:
            down[up] += down[node]
    delay = {driver: 0.0}
    for node in order[1:]:
        up, value = parent[node]
        delay[node] = delay[up] + value * down[node]
    return max((delay.get(load, 0.0) for load in loads), default=0.0) * 1e12


def read_def_lengths(path):
    """net -> {layer: length in um, 'vias': count}, and the set of clock nets"""
    lengths = {}
    clocks = set()
    units = 1000.0
    with open(path) as f:
        text = f.read()
    m = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if m:
        units = float(m.group(1))
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    for block in text[start:end].split(";")[1:]:
        m = re.match(r"\s*-\s+(\S+)", block)
        if not m:
            continue
        net = norm(m.group(1))
        if "+ USE CLOCK" in block:
            clocks.add(net)
        per = collections.defaultdict(float)
        for seg in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+(?:TAPERRULE\s+\w+\s+)?(?:STYLE\s+\d+\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)"
                               r"(?:(?!NEW\b|RECT\b|VIRTUAL\b)([A-Za-z_]\S*))?", block):
            layer = seg.group(1)
            points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", seg.group(2))
            x0 = y0 = None
            for x, y in points:
                x = x0 if x == "*" else float(x)
                y = y0 if y == "*" else float(y)
                if x0 is not None:
                    per[layer] += (abs(x - x0) + abs(y - y0)) / units
                x0, y0 = x, y
            via = seg.group(3)
            if via:
                per["vias"] += 1
        lengths[net] = per
    return lengths, clocks


def main():
    estimate_path, extraction_path, def_path, prefix = sys.argv[1:5]
    estimate = read_spef(estimate_path)
    extraction = read_spef(extraction_path)
    lengths, clocks = read_def_lengths(def_path)
    common = sorted(set(estimate) & set(extraction))
    with open(prefix + "_nets.tsv", "w") as out:
        out.write("net\tclock\tloads\tlength_um\tc_est_ff\tc_ext_ff\tr_est_ohm\tr_ext_ohm\telmore_est_ps\telmore_ext_ps\n")
        for net in common:
            c1, r1, e1, n = estimate[net]
            c2, r2, e2, _ = extraction[net]
            length = sum(v for k, v in lengths.get(net, {}).items() if k != "vias")
            out.write(f"{net}\t{int(net in clocks)}\t{n}\t{length:.2f}\t{c1:.4f}\t{c2:.4f}\t{r1:.2f}\t{r2:.2f}\t{e1:.3f}\t{e2:.3f}\n")

    # the extraction's capacitance and resistance per unit length of each layer, fitted over the
    # signal nets that have routing
    layers = sorted({k for per in lengths.values() for k in per if k != "vias"}, key=lambda s: (len(s), s))
    rows, c_values, r_values = [], [], []
    for net in common:
        per = lengths.get(net)
        if not per or net in clocks or sum(per.values()) < 1.0:
            continue
        rows.append([per.get(layer, 0.0) for layer in layers] + [per.get("vias", 0.0)])
        c_values.append(extraction[net][0])
        r_values.append(extraction[net][1])
    a = np.array(rows)
    c_fit, *_ = np.linalg.lstsq(a, np.array(c_values), rcond=None)
    r_fit, *_ = np.linalg.lstsq(a, np.array(r_values), rcond=None)
    with open(prefix + "_layers.txt", "w") as out:
        out.write(f"# fitted over {len(rows)} signal nets of {def_path} against {extraction_path}\n")
        out.write("# layer  length_um  c_ff_per_um  r_ohm_per_um\n")
        for i, layer in enumerate(layers + ["vias"]):
            out.write(f"{layer:6s} {a[:, i].sum():12.0f} {c_fit[i]:10.4f} {r_fit[i]:10.3f}\n")

    # the same values as layer settings for the estimators (kohm and fF per um, the libraries' units), to source after
    # the flow's own wire_rc.tcl
    with open(prefix + "_layers.tcl", "w") as out:
        out.write(f"# generated by scripts/rc_compare.py: layer values fitted over {len(rows)} signal nets of\n")
        out.write(f"# {def_path} against {extraction_path}\n")
        for i, layer in enumerate(layers):
            out.write(f"set_layer_rc -layer {layer} -resistance {r_fit[i] * 1e-3:.5E} -capacitance {c_fit[i]:.5E}\n")

    # how far apart the two readings are, by net kind and length
    def summary(label, keep):
        picked = [net for net in common if keep(net)]
        if not picked:
            return f"{label}: none"
        ratio = lambda i: np.median([estimate[n][i] / extraction[n][i] for n in picked if extraction[n][i] > 0])
        total = lambda src, i: sum(src[n][i] for n in picked)
        return (f"{label}: {len(picked)} nets, C {total(estimate, 0):.0f} / {total(extraction, 0):.0f} fF "
                f"(median ratio {ratio(0):.2f}), R median ratio {ratio(1):.2f}, Elmore median ratio {ratio(2):.2f}")
    length_of = lambda n: sum(v for k, v in lengths.get(n, {}).items() if k != "vias")
    with open(prefix + "_summary.txt", "w") as out:
        out.write(f"# estimate {estimate_path}\n# extraction {extraction_path}\n")
        out.write(summary("clock nets", lambda n: n in clocks) + "\n")
        for low, high in ((0, 10), (10, 50), (50, 200), (200, 1e9)):
            out.write(summary(f"signal nets {low}-{high:g} um", lambda n: n not in clocks and low <= length_of(n) < high) + "\n")
    print(open(prefix + "_summary.txt").read())
    print(open(prefix + "_layers.txt").read())


if __name__ == "__main__":
    main()

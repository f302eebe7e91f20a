#!/usr/bin/env python3
"""Net-by-net comparison of estimated against extracted parasitics."""

import argparse
import collections
import math
import os
import re
import subprocess
import sys
import tempfile

# The mesh solves are tiny, and a threaded BLAS would take every core for them.
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy  # noqa: E402

LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
LENGTH_CLASSES = ((0, 50), (50, 200), (200, 500), (500, 1000), (1000, math.inf))
FANOUT_CLASSES = ((1, 1), (2, 3), (4, 8), (9, 10**9))


def plain(name):
    return name.replace("\\", "")


# SPEF reader
# Each net gives its pins, total capacitance (coupling counted as grounded),
# the sum of its resistors and the largest Elmore delay from driver to load.
def read_spef(path):
    units = {"C": 1.0, "R": 1.0}
    scale = {"FF": 1e-3, "PF": 1.0, "OHM": 1.0, "KOHM": 1e3}
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                units["C"] = float(fields[1]) * scale[fields[2].upper()]
            elif key == "*R_UNIT":
                units["R"] = float(fields[1]) * scale[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                net = {"name": plain(names.get(fields[1], fields[1])),
                       "cap": float(fields[2]) * units["C"],
                       "pins": [], "driver": None, "driver_pin": None, "loads": [],
                       "caps": [], "res": []}
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                if net is not None:
                    finish_net(net)
                    nets[net["name"]] = net
                net = None
                section = None
            elif section == "map" and key[1:].isdigit() and len(fields) == 2:
                names[key] = fields[1]
            elif section == "*CONN" and key in ("*I", "*P"):
                node = fields[1]
                parts = node.split(":")
                full = names.get(parts[0], parts[0])
                if len(parts) > 1:
                    full += "/" + parts[1]
                net["pins"].append(plain(full))
                drives = (fields[2] == "O") == (key == "*I")
                if drives:
                    net["driver"] = node
                    net["driver_pin"] = plain(full)
                else:
                    net["loads"].append(node)
            elif section == "*CAP":
                net["caps"].append((fields[1:-1], float(fields[-1]) * units["C"]))
            elif section == "*RES":
                if fields[1] != fields[2]:
                    net["res"].append((fields[1], fields[2], float(fields[3]) * units["R"]))
    return nets


def finish_net(net):
    # A coupling capacitor can be listed with the other net's node first.
    own = {node for first, second, _ in net["res"] for node in (first, second)}
    own.update(net["loads"])
    own.add(net["driver"])
    net["node_cap"] = collections.defaultdict(float)
    for nodes, cap in net["caps"]:
        node = nodes[0] if nodes[0] in own or len(nodes) == 1 else nodes[1]
        net["node_cap"][node] += cap
    net["pins"] = tuple(sorted(net["pins"]))
    net["fanout"] = len(net["loads"])
    net["resistance"] = sum(res for _, _, res in net["res"])
    net["delay"] = elmore(net)
    del net["node_cap"], net["caps"], net["res"]


# largest driver-to-load first moment in ps (ohm x pF)
def elmore(net):
    if net["driver"] is None or not net["loads"] or not net["res"]:
        return None
    adjacent = collections.defaultdict(list)
    for first, second, res in net["res"]:
        adjacent[first].append((second, res))
        adjacent[second].append((first, res))
    nodes = set(adjacent) | set(net["node_cap"])
    if net["driver"] not in adjacent:
        return None

    # tree walk from the driver
    parent = {net["driver"]: (None, 0.0)}
    order = [net["driver"]]
    for node in order:
        for other, res in adjacent[node]:
            if other not in parent:
                parent[other] = (node, res)
                order.append(other)
    if len(net["res"]) == len(order) - 1 and len(order) == len(nodes):
        downstream = {node: net["node_cap"].get(node, 0.0) for node in order}
        for node in reversed(order[1:]):
            downstream[parent[node][0]] += downstream[node]
        delay = {net["driver"]: 0.0}
        for node in order[1:]:
            up, res = parent[node]
            delay[node] = delay[up] + res * downstream[node]
        return max(delay.get(load, 0.0) for load in net["loads"])

    # Meshes from the extractor are solved directly, up to a size.
    if len(nodes) > 2000:
        return None
    index = {node: i for i, node in enumerate(sorted(nodes - {net["driver"]}))}
    conductance = numpy.zeros((len(index), len(index)))
    for first, second, res in net["res"]:
        g = 1.0 / max(res, 1e-6)
        for a, b in ((first, second), (second, first)):
            if a in index:
                conductance[index[a], index[a]] += g
                if b in index:
                    conductance[index[a], index[b]] -= g
    caps = numpy.zeros(len(index))
    for node, cap in net["node_cap"].items():
        if node in index:
            caps[index[node]] = cap
    try:
        delays = numpy.linalg.solve(conductance, caps)
    except numpy.linalg.LinAlgError:
        return None
    return max(delays[index[load]] for load in net["loads"] if load in index)


# DEF reader for routed length by layer (um) and wire type
def read_def(path):
    routed = {}
    in_nets = False
    name = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as design:
        units = 1000.0
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = plain(text.split()[1])
                routed[name] = {"layers": collections.Counter(), "clock": False, "vias": 0}
            if name is None:
                continue
            if "+ USE CLOCK" in text:
                routed[name]["clock"] = True
            match = re.search(r"(?:ROUTED|NEW|FIXED)\s+(\S+)\s+(.*)", text)
            if not match:
                continue
            layer, rest = match.groups()
            points = point.findall(rest)
            if len(points) == 1 and not rest.rstrip(" ;").endswith(")"):
                routed[name]["vias"] += 1
            previous = None
            for x, y in points:
                x = previous[0] if x == "*" else float(x)
                y = previous[1] if y == "*" else float(y)
                if previous is not None:
                    length = abs(x - previous[0]) + abs(y - previous[1])
                    routed[name]["layers"][layer] += length / units
                previous = (x, y)
    return routed


# Estimates are written by an OpenROAD session of their own, with the
# platform's parasitics and then any file given with --rc on top.
ESTIMATE_TCL = """
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach lib [glob $srams/RM_IHPSG13_*_slow_1p08V_125C.lib] {
  read_liberty $lib
}
read_db @DATABASE@
source $platform/setRC.tcl
foreach file {@RC@} {
  source $file
}
estimate_parasitics -@MODE@ -spef_file @SPEF@
"""


def estimate(database, mode, spef, rc_files, threads):
    script = ESTIMATE_TCL
    for key, value in (("@DATABASE@", database), ("@MODE@", mode), ("@SPEF@", spef), ("@RC@", " ".join(rc_files))):
        script = script.replace(key, value)
    if os.path.exists(spef):
        os.unlink(spef)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as tcl:
        tcl.write(script)
    try:
        result = subprocess.run(["openroad", "-no_init", "-threads", str(threads), "-exit", tcl.name],
                                capture_output=True, text=True)
    finally:
        os.unlink(tcl.name)
    if result.returncode != 0 or not os.path.exists(spef):
        sys.exit(f"rc_correlation: estimate on {database} failed\n{result.stdout[-2000:]}{result.stderr[-2000:]}")


def percentiles(values):
    if not values:
        return "        -"
    p10, p50, p90 = numpy.percentile(values, (10, 50, 90))
    return f"{len(values):7d} {p10:6.2f} {p50:6.2f} {p90:6.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--extracted", required=True, help="SPEF of the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database")
    parser.add_argument("--estimate", action="append", default=[], metavar="LABEL=SPEF",
                        help="estimated parasitics, written by estimate_parasitics -spef_file")
    parser.add_argument("--run", action="append", default=[], metavar="LABEL=ODB:MODE",
                        help="estimate on a database first (MODE placement or global_routing)")
    parser.add_argument("--rc", action="append", default=[], help="Tcl file of set_layer_rc and set_wire_rc")
    parser.add_argument("--out", default=".", help="folder for the SPEF of each --run")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--nets", help="per-net table to write (TSV)")
    parser.add_argument("--fit", action="store_true",
                        help="fit capacitance and resistance per um of each layer to the extraction")
    parser.add_argument("--critical", help="file of net or driver pin names, one a line, counted apart")
    args = parser.parse_args()

    for entry in args.run:
        label, target = entry.split("=", 1)
        database, mode = target.rsplit(":", 1)
        if mode not in ("placement", "global_routing"):
            parser.error(f"{entry}: mode must be placement or global_routing")
        spef = os.path.join(os.path.abspath(args.out), f"{label}.spef")
        estimate(os.path.abspath(database), mode, spef, [os.path.abspath(rc) for rc in args.rc], args.threads)
        args.estimate.append(f"{label}={spef}")
    if not args.estimate:
        parser.error("give --estimate or --run")

    extracted = read_spef(args.extracted)
    routed = read_def(args.def_file)
    print(f"extracted: {len(extracted)} nets, routed lengths of {len(routed)}")

    if args.fit:
        fit_layers(extracted, routed)

    critical = set()
    if args.critical:
        with open(args.critical) as names:
            critical = {plain(line.strip()) for line in names if line.strip()}

    rows = []
    for entry in args.estimate:
        label, path = entry.split("=", 1)
        estimated = read_spef(path)
        matched = 0
        for name, net in estimated.items():
            other = extracted.get(name)
            wires = routed.get(name)
            if other is None or wires is None or other["pins"] != net["pins"]:
                continue
            if net["cap"] <= 0 or other["cap"] <= 0:
                continue
            matched += 1
            length = sum(wires["layers"].values())
            upper = wires["layers"]["Metal4"] + wires["layers"]["Metal5"]
            rows.append({
                "label": label, "net": name, "driver": other["driver_pin"],
                "fanout": other["fanout"], "length": length, "clock": wires["clock"],
                "upper": upper / length if length else 0.0,
                "dominant": max(LAYERS, key=lambda layer: wires["layers"][layer]) if length else "-",
                "c_est": net["cap"], "c_ext": other["cap"],
                "r_est": net["resistance"], "r_ext": other["resistance"],
                "d_est": net["delay"], "d_ext": other["delay"],
            })
        print(f"{label}: {len(estimated)} nets, {matched} with the same pins as the extraction")
        if matched == 0:
            sys.exit(f"rc_correlation: no net of {path} matches the extraction")

    report(rows, critical)
    if args.nets:
        with open(args.nets, "w") as table:
            columns = ("label", "net", "driver", "fanout", "length", "clock", "dominant", "upper",
                       "c_est", "c_ext", "r_est", "r_ext", "d_est", "d_ext")
            print("\t".join(columns), file=table)
            for row in rows:
                print("\t".join(str(row[column]) for column in columns), file=table)


def ratios(rows, kind):
    values = []
    for row in rows:
        estimate, extracted = row[kind + "_est"], row[kind + "_ext"]
        if estimate and extracted and estimate > 0:
            values.append(extracted / estimate)
    return values


def report(rows, critical):
    labels = list(dict.fromkeys(row["label"] for row in rows))
    header = f"{'':26s} {'nets':>7s} {'p10':>6s} {'p50':>6s} {'p90':>6s}"
    for kind, title in (("c", "capacitance"), ("r", "resistance"), ("d", "Elmore delay")):
        print(f"\nextracted / estimated {title}")
        for label in labels:
            own = [row for row in rows if row["label"] == label]
            signal = [row for row in own if not row["clock"]]
            print(f"{label}\n{header}")
            print(f"  {'clock nets':24s} {percentiles(ratios([r for r in own if r['clock']], kind))}")
            print(f"  {'signal nets':24s} {percentiles(ratios(signal, kind))}")
            for low, high in LENGTH_CLASSES:
                group = [row for row in signal if low <= row["length"] < high]
                bound = f"{low}-{high}" if high != math.inf else f">{low}"
                print(f"  {'routed um ' + bound:24s} {percentiles(ratios(group, kind))}")
            for low, high in FANOUT_CLASSES:
                group = [row for row in signal if low <= row["fanout"] <= high]
                bound = f"{low}-{high}" if high < 10**9 else f">{low - 1}"
                print(f"  {'fanout ' + bound:24s} {percentiles(ratios(group, kind))}")
            long_nets = [row for row in signal if row["length"] >= 200]
            for layer in LAYERS[1:]:
                group = [row for row in long_nets if row["dominant"] == layer]
                print(f"  {'>200 um, most on ' + layer:24s} {percentiles(ratios(group, kind))}")
            for low, high in ((0.0, 0.25), (0.25, 0.5), (0.5, 0.75), (0.75, 1.01)):
                group = [row for row in long_nets if low <= row["upper"] < high]
                print(f"  {f'>200 um, M4+M5 {low:.2f}-{min(high, 1):.2f}':24s} {percentiles(ratios(group, kind))}")
            if critical:
                group = [row for row in own if row["net"] in critical or row["driver"] in critical]
                print(f"  {'critical nets':24s} {percentiles(ratios(group, kind))}")


# least squares of net capacitance and resistance on routed length by layer
def fit_layers(extracted, routed):
    columns = LAYERS[1:]
    matrix, caps, resistances = [], [], []
    for name, wires in routed.items():
        net = extracted.get(name)
        length = sum(wires["layers"].values())
        if net is None or wires["clock"] or length < 100:
            continue
        matrix.append([wires["layers"][layer] for layer in columns] + [wires["vias"]])
        caps.append(net["cap"])
        resistances.append(net["resistance"])
    matrix = numpy.array(matrix)
    print(f"\nper-layer fit over {len(caps)} signal nets of 100 um and more")
    c_fit = numpy.linalg.lstsq(matrix[:, :-1], numpy.array(caps), rcond=None)[0]
    r_fit = numpy.linalg.lstsq(matrix, numpy.array(resistances), rcond=None)[0]
    for layer, cap, res in zip(columns, c_fit, r_fit):
        print(f"  {layer}: {cap * 1e3:.4f} fF/um  {res:.4f} ohm/um")
    print(f"  via: {r_fit[-1]:.2f} ohm")
    totals = matrix[:, :-1].sum(axis=1)
    print(f"  whole net: median {numpy.median(numpy.array(caps) / totals) * 1e3:.4f} fF/um,"
          f" {numpy.median(numpy.array(resistances) / totals):.4f} ohm/um of routed length")


if __name__ == "__main__":
    sys.exit(main())

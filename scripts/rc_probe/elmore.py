"""Path resistance and Elmore delay from the driver to the load named in the routed net figures,
from both SPEF files, coupling capacitance grounded; each load pin carries the net's mean load pin capacitance
from the routed session.

usage: elmore.py ESTIMATE [MIN_LENGTH_UM]
"""
import csv
import sys
from collections import defaultdict
import numpy as np

folder = "build/dev_rc/"
estimate = sys.argv[1]
min_length = float(sys.argv[2]) if len(sys.argv) > 2 else 10.0


def plain(name):
    return name.replace("\\", "")


with open(folder + "route.nets.csv") as handle:
    rows = [row for row in csv.DictReader(handle) if row["type"] == "SIGNAL"]
far_load = {plain(row["net"]): plain(row["far_load"]) for row in rows}
pin_cap = {plain(row["net"]): float(row["pin_cap_ff"]) / max(1, int(row["loads"])) for row in rows}
selected = set()
with open(folder + "route.length.csv") as handle:
    handle.readline()
    for line in handle:
        words = line.split()
        if float(words[2]) >= min_length and plain(words[1]) in far_load:
            selected.add(plain(words[1]))


def parse(path):
    """per selected net: driver node, node capacitance (fF), resistor list (ohm)"""
    c_scale = r_scale = 1.0
    names = {}
    nets = {}
    net = None
    section = None

    def node(token):
        if token.startswith("*"):
            key, _, rest = token.partition(":")
            token = names.get(key, key) + (":" + rest if rest else "")
        return plain(token).replace(":", "/", 1) if ":" in token else plain(token)

    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                c_scale = {"PF": 1e3, "FF": 1.0}[line.split()[2]] * float(line.split()[1])
            elif line.startswith("*R_UNIT"):
                r_scale = {"OHM": 1.0, "KOHM": 1e3}[line.split()[2]] * float(line.split()[1])
            elif line.startswith("*D_NET"):
                name = plain(names.get(line.split()[1], line.split()[1]))
                net = name if name in selected else None
                if net:
                    nets[net] = {"driver": None, "cap": defaultdict(float), "res": [], "loads": []}
                section = None
            elif net is None:
                words = line.split()
                if len(words) == 2 and line[0] == "*" and line[1].isdigit():
                    names[words[0]] = words[1]
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = None
            else:
                words = line.split()
                if section == "conn" and len(words) >= 3 and words[2] == "O" and words[0] == "*I":
                    nets[net]["driver"] = node(words[1])
                elif section == "conn" and len(words) >= 3 and words[2] == "I" and words[0] == "*I":
                    nets[net]["loads"].append(node(words[1]))
                elif section == "cap" and len(words) in (3, 4):
                    # a coupling capacitor can name the other net's node first; the foreign node is not in the tree
                    for token in words[1:-1]:
                        nets[net]["cap"][node(token)] += float(words[-1]) * c_scale
                elif section == "res" and len(words) == 4:
                    nets[net]["res"].append((node(words[1]), node(words[2]), float(words[3]) * r_scale))
    return nets


def elmore(data, target, load_cap=0.0):
    for load in data["loads"]:
        data["cap"][load] += load_cap
    graph = defaultdict(list)
    for a, b, r in data["res"]:
        graph[a].append((b, r))
        graph[b].append((a, r))
    root = data["driver"]
    if root is None or target not in graph:
        return None
    parent = {root: (None, 0.0)}
    order = [root]
    loops = 0
    for current in order:
        for neighbour, r in graph[current]:
            if neighbour in parent:
                if parent[current][0] != neighbour:
                    loops += 1
                continue
            parent[neighbour] = (current, r)
            order.append(neighbour)
    downstream = defaultdict(float)
    for current in reversed(order):
        downstream[current] += data["cap"].get(current, 0.0)
        up = parent[current][0]
        if up is not None:
            downstream[up] += downstream[current]
    path_res = 0.0
    delay = 0.0
    current = target
    while current != root:
        up, r = parent[current]
        path_res += r
        delay += r * downstream[current]
        current = up
    return path_res, delay * 1e-3, loops > 0


routed = parse(folder + "lane_route.spef")
estimated = parse(folder + estimate + ".spef")
results = []
missing = 0
for name in selected:
    if name not in routed or name not in estimated:
        missing += 1
        continue
    one = elmore(routed[name], far_load[name], pin_cap[name])
    two = elmore(estimated[name], far_load[name], pin_cap[name])
    if one is None or two is None:
        missing += 1
        continue
    results.append((name, one, two))


def spread(values):
    p10, p50, p90 = np.percentile(values, [10, 50, 90])
    return f"n={len(values):6d}  p10 {p10:6.3f}  median {p50:6.3f}  p90 {p90:6.3f}"


print(f"signal nets of {min_length:g} um or more routed, {len(results)} compared, {missing} skipped, "
      f"{sum(r[1][2] for r in results)} routed nets with resistor loops")
print("path resistance to far load, extracted / estimated", spread([r[1][0] / r[2][0] for r in results if r[2][0] > 0]))
print("elmore delay to far load (ps),  extracted / estimated", spread([r[1][1] / r[2][1] for r in results if r[2][1] > 0]))
print("median path resistance  extracted %.0f ohm  estimated %.0f ohm" % (
    np.median([r[1][0] for r in results]), np.median([r[2][0] for r in results])))
print("median elmore delay     extracted %.2f ps  estimated %.2f ps" % (
    np.median([r[1][1] for r in results]), np.median([r[2][1] for r in results])))
for name, one, two in sorted(results, key=lambda r: -r[1][1])[:5]:
    print(f"  {name}: extracted {one[0]:.0f} ohm {one[1]:.2f} ps, estimated {two[0]:.0f} ohm {two[1]:.2f} ps")


def tree_cap(data):
    nodes = {a for a, b, r in data["res"]} | {b for a, b, r in data["res"]}
    return sum(value for key, value in data["cap"].items() if key in nodes)


# delay over path resistance times net capacitance: how close to the driver the resistance sits
shape = [(one[1] / (one[0] * tree_cap(routed[name]))) / (two[1] / (two[0] * tree_cap(estimated[name])))
         for name, one, two in results if two[1] > 0 and one[0] > 0]
print("net capacitance with pins, extracted / estimated",
      spread([tree_cap(routed[name]) / tree_cap(estimated[name]) for name, one, two in results]))
print("shape factor, extracted / estimated", spread(shape))

"""Compare extracted and estimated parasitics per net on the lane.

usage: compare.py ESTIMATE [ROUTE]   (prefixes under build/dev_rc, ROUTE defaults to route)
"""
import csv
import sys
import numpy as np

folder = "build/dev_rc/"
layers = ["M2", "M3", "M4", "M5", "M6"]


def plain(name):
    return name.replace("\\", "")


def read_nets(prefix):
    with open(folder + prefix + ".nets.csv") as handle:
        return {plain(row["net"]): row for row in csv.DictReader(handle)}


def read_lengths(prefix):
    lengths = {}
    with open(folder + prefix + ".length.csv") as handle:
        header = handle.readline().split()
        for line in handle:
            words = line.split()
            row = dict(zip(header[1:], words[1:]))
            lengths[plain(row["net"])] = row
    return lengths


def read_spef(path):
    """total capacitance (fF) and sum of resistance (ohm) per net"""
    c_scale = r_scale = 1.0
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                c_scale = {"PF": 1e3, "FF": 1.0}[line.split()[2]] * float(line.split()[1])
            elif line.startswith("*R_UNIT"):
                r_scale = {"OHM": 1.0, "KOHM": 1e3}[line.split()[2]] * float(line.split()[1])
            elif line.startswith("*D_NET"):
                words = line.split()
                net = plain(names.get(words[1], words[1]))
                nets[net] = [float(words[2]) * c_scale, 0.0, 0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "res" and net is not None:
                words = line.split()
                if len(words) == 4:
                    nets[net][1] += float(words[3]) * r_scale
                    nets[net][2] += 1
            elif line.startswith("*") and net is None and len(line.split()) == 2 and line[1].isdigit():
                key, value = line.split()
                names[key] = value
    return nets


def spread(values):
    values = np.asarray(values)
    if len(values) == 0:
        return "      n=0"
    p10, p50, p90 = np.percentile(values, [10, 50, 90])
    return f"n={len(values):6d}  p10 {p10:6.3f}  median {p50:6.3f}  p90 {p90:6.3f}  mean {values.mean():6.3f}"


def fit(lengths, vias, values):
    """least squares per-layer unit value and per-via value"""
    matrix = np.column_stack([lengths, vias])
    solution, *_ = np.linalg.lstsq(matrix, values, rcond=None)
    return solution


estimate = sys.argv[1]
route = sys.argv[2] if len(sys.argv) > 2 else "route"
nets_route = read_nets(route)
nets_estimate = read_nets(estimate)
length_route = read_lengths(route)
length_estimate = read_lengths(estimate)
spef_route = read_spef(folder + "lane_route.spef")
spef_estimate = read_spef(folder + estimate + ".spef")

rows = []
for name, routed in nets_route.items():
    if name not in nets_estimate or name not in length_route or name not in length_estimate:
        continue
    if name not in spef_route or name not in spef_estimate:
        continue
    estimated = nets_estimate[name]
    if int(routed["loads"]) == 0:
        continue
    rows.append(dict(
        name=name,
        type=routed["type"],
        total_route=float(routed["total_cap_ff"]),
        total_estimate=float(estimated["total_cap_ff"]),
        wire_route=float(routed["wire_cap_ff"]),
        wire_estimate=float(estimated["wire_cap_ff"]),
        delay_route=float(routed["wire_delay_ps"]),
        delay_estimate=float(estimated["wire_delay_ps"]),
        length_route=float(length_route[name]["total_wl"]),
        length_estimate=float(length_estimate[name]["total_wl"]),
        layers_route=[float(length_route[name][f"{layer}_wl"]) for layer in layers],
        layers_estimate=[float(length_estimate[name][f"{layer}_wl"]) for layer in layers],
        vias_route=int(length_route[name]["#vias"]),
        vias_estimate=int(length_estimate[name]["#vias"]),
        res_route=spef_route[name][1],
        res_estimate=spef_estimate[name][1],
    ))

print(f"estimate {estimate}: {len(rows)} nets in both with loads "
      f"({sum(r['type'] == 'CLOCK' for r in rows)} clock)")
for kind in ["SIGNAL", "CLOCK"]:
    selected = [r for r in rows if r["type"] == kind and r["length_route"] > 0 and r["length_estimate"] > 0]
    print(f"\n{kind} nets, extracted / estimated")
    print("  total cap   ", spread([r["total_route"] / r["total_estimate"] for r in selected]))
    print("  wire cap    ", spread([r["wire_route"] / r["wire_estimate"] for r in selected if r["wire_estimate"] > 0]))
    print("  resistance  ", spread([r["res_route"] / r["res_estimate"] for r in selected if r["res_estimate"] > 0]))
    timed = [r for r in selected if r["delay_estimate"] >= 0.05]
    print("  wire delay  ", spread([r["delay_route"] / r["delay_estimate"] for r in timed]), "(estimate >= 0.05 ps)")
    print("  length drt/grt", spread([r["length_route"] / r["length_estimate"] for r in selected]))
    print("  sums: total cap %.4g / %.4g = %.3f; wire cap %.4g / %.4g = %.3f; wire delay %.4g / %.4g = %.3f; length %.4g / %.4g = %.3f" % (
        sum(r["total_route"] for r in selected), sum(r["total_estimate"] for r in selected),
        sum(r["total_route"] for r in selected) / sum(r["total_estimate"] for r in selected),
        sum(r["wire_route"] for r in selected), sum(r["wire_estimate"] for r in selected),
        sum(r["wire_route"] for r in selected) / sum(r["wire_estimate"] for r in selected),
        sum(r["delay_route"] for r in selected), sum(r["delay_estimate"] for r in selected),
        sum(r["delay_route"] for r in selected) / sum(r["delay_estimate"] for r in selected),
        sum(r["length_route"] for r in selected), sum(r["length_estimate"] for r in selected),
        sum(r["length_route"] for r in selected) / sum(r["length_estimate"] for r in selected)))
    if kind == "CLOCK":
        continue

    print("\n  by routed length (drt)")
    for low, high in [(0, 10), (10, 50), (50, 150), (150, 1e9)]:
        bin_rows = [r for r in selected if low <= r["length_route"] < high]
        label = f"{low:g}-{high:g} um" if high < 1e9 else f">{low:g} um"
        print(f"   {label:10s} total cap ", spread([r["total_route"] / r["total_estimate"] for r in bin_rows]))
        print(f"   {'':10s} wire cap  ", spread([r["wire_route"] / r["wire_estimate"] for r in bin_rows if r["wire_estimate"] > 0]))
        print(f"   {'':10s} resistance", spread([r["res_route"] / r["res_estimate"] for r in bin_rows if r["res_estimate"] > 0]))
        print(f"   {'':10s} wire delay", spread([r["delay_route"] / r["delay_estimate"] for r in bin_rows if r["delay_estimate"] >= 0.05]))
        print(f"   {'':10s} length    ", spread([r["length_route"] / r["length_estimate"] for r in bin_rows]))

    print("\n  by main layer of the detailed route (over 60% of its length)")
    for index, layer in enumerate(layers):
        bin_rows = [r for r in selected if r["layers_route"][index] > 0.6 * r["length_route"]]
        print(f"   {layer} wire cap  ", spread([r["wire_route"] / r["wire_estimate"] for r in bin_rows if r["wire_estimate"] > 0]))
        print(f"   {layer} wire delay", spread([r["delay_route"] / r["delay_estimate"] for r in bin_rows if r["delay_estimate"] >= 0.05]))
    mixed = [r for r in selected if max(r["layers_route"]) <= 0.6 * r["length_route"]]
    print(f"   mix wire cap  ", spread([r["wire_route"] / r["wire_estimate"] for r in mixed if r["wire_estimate"] > 0]))
    print(f"   mix wire delay", spread([r["delay_route"] / r["delay_estimate"] for r in mixed if r["delay_estimate"] >= 0.05]))

    print("\n  layer share of length, drt vs grt")
    drt = np.sum([r["layers_route"] for r in selected], axis=0)
    grt = np.sum([r["layers_estimate"] for r in selected], axis=0)
    for index, layer in enumerate(layers):
        print(f"   {layer}  drt {drt[index]:10.0f} um ({drt[index] / drt.sum():5.1%})  grt {grt[index]:10.0f} um ({grt[index] / grt.sum():5.1%})")
    print(f"   vias drt {sum(r['vias_route'] for r in selected)}  grt {sum(r['vias_estimate'] for r in selected)}")

    print("\n  per-layer unit values by least squares (fF/um, ohm/um; last column per via)")
    fitted = [r for r in selected if r["length_route"] >= 2]
    for label, length_key, via_key, value_key in [
            ("extracted cap vs drt lengths", "layers_route", "vias_route", "wire_route"),
            ("estimated cap vs grt lengths", "layers_estimate", "vias_estimate", "wire_estimate"),
            ("extracted res vs drt lengths", "layers_route", "vias_route", "res_route"),
            ("estimated res vs grt lengths", "layers_estimate", "vias_estimate", "res_estimate")]:
        solution = fit(np.array([r[length_key] for r in fitted]), np.array([r[via_key] for r in fitted]),
                       np.array([r[value_key] for r in fitted]))
        print(f"   {label:30s}", "  ".join(f"{layer} {value:7.4f}" for layer, value in zip(layers + ["via"], solution)))

endpoints = {}
for prefix in [route, estimate]:
    with open(folder + prefix + ".endpoints.csv") as handle:
        endpoints[prefix] = {row["endpoint"]: float(row["slack_ps"]) for row in csv.DictReader(handle)}
print("\nworst 20 setup endpoints after detailed route (slack ps)")
print(f"  {'routed':>8s} {'estimate':>8s} {'change':>8s}  endpoint")
changes = []
for name, slack in sorted(endpoints[route].items(), key=lambda item: item[1])[:20]:
    other = endpoints[estimate].get(name)
    if other is None:
        print(f"  {slack:8.1f} {'>300':>8s} {'':8s}  {name}")
    else:
        changes.append(slack - other)
        print(f"  {slack:8.1f} {other:8.1f} {slack - other:8.1f}  {name}")
print("  change: " + spread(changes))
common = sorted(set(endpoints[route]) & set(endpoints[estimate]))
print("  every endpoint within 300 ps in both, change routed - estimate:",
      spread([endpoints[route][name] - endpoints[estimate][name] for name in common]))

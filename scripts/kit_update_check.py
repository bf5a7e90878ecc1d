#!/usr/bin/env python3
import argparse
import os
import re
import sys

# the specification's kit update: unit wire capacitance by layer
EXPECTED = {"M1": 1.12, "M2": 1.12, "M3": 1.12, "M4": 1.12, "M5": 1.08, "M6": 1.08, "M7": 1.08}
TOLERANCE = 1e-5
NET_TOLERANCE = 0.002

misses = []


def judge(name, passed, text):
    print("%s: %s: %s" % ("pass" if passed else "miss", name, text))
    if not passed:
        misses.append(name)


def factor(layer):
    return EXPECTED.get(layer, 1.0)


def read_rules(path):
    """Every table row of a rules file as (layer, table, values), and its other lines."""
    rows = []
    other = []
    layer = table = None
    in_table = False
    with open(path) as file:
        for number, line in enumerate(file.read().split("\n"), 1):
            header = re.match(r"Metal (\d+) (.*\S)", line)
            if header:
                layer = "M" + header.group(1)
                table = header.group(2)
            if line.startswith("DIST count"):
                in_table = True
            elif line.startswith("END DIST"):
                in_table = False
            elif in_table:
                values = [float(value) for value in line.split()]
                if len(values) != 4:
                    raise ValueError("%s:%d: unparsed row: %s" % (path, number, line))
                rows.append((layer, table, values))
                continue
            other.append(line)
    if not rows:
        raise ValueError("%s: no table rows" % path)
    return rows, other


def check_rules(original_path, scaled_path):
    original, original_other = read_rules(original_path)
    scaled, scaled_other = read_rules(scaled_path)
    judge("rules-structure", original_other == scaled_other and len(original) == len(scaled),
          "%d rows and %d other lines against %d and %d" % (len(scaled), len(scaled_other), len(original), len(original_other)))
    if len(original) != len(scaled):
        return

    layers = {}
    for (layer, table, before), (scaled_layer, scaled_table, after) in zip(original, scaled):
        entry = layers.setdefault(layer, {"rows": 0, "ratios": [], "bad": 0, "kept": 0})
        entry["rows"] += 1
        if (layer, table) != (scaled_layer, scaled_table) or before[0] != after[0] or before[3] != after[3]:
            entry["bad"] += 1
            continue
        resistance_table = table.startswith("RESOVER")
        for column in (1, 2):
            if resistance_table:
                if before[column] != after[column]:
                    entry["bad"] += 1
            elif before[column] == 0.0:
                if after[column] != 0.0:
                    entry["bad"] += 1
            else:
                ratio = after[column] / before[column]
                entry["ratios"].append(ratio)
                if abs(ratio - factor(layer)) > TOLERANCE * factor(layer):
                    entry["bad"] += 1
        entry["kept"] += 1

    print("%-5s %6s %8s %10s %10s %9s" % ("layer", "rows", "expected", "ratio min", "ratio max", "off rows"))
    for layer in sorted(layers, key=lambda name: int(name[1:])):
        entry = layers[layer]
        ratios = entry["ratios"] or [float("nan")]
        print("%-5s %6d %8.2f %10.6f %10.6f %9d" % (layer, entry["rows"], factor(layer), min(ratios), max(ratios), entry["bad"]))
    for layer in EXPECTED:
        if layer not in layers or not layers[layer]["ratios"]:
            judge("rules-" + layer, False, "no capacitance rows")
            continue
        entry = layers[layer]
        judge("rules-" + layer, entry["bad"] == 0,
              "%d capacitance terms at %.6f to %.6f, expected %.2f; %d rows off" %
              (len(entry["ratios"]), min(entry["ratios"]), max(entry["ratios"]), factor(layer), entry["bad"]))
    others = [layer for layer in layers if layer not in EXPECTED]
    judge("rules-other-layers", all(layers[layer]["bad"] == 0 for layer in others),
          "%s unchanged" % " ".join(sorted(others, key=lambda name: int(name[1:]))))


def read_layer_rc(path):
    values = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*set_(layer|wire)_rc\s+-(?:layer\s+(\S+)|(signal|clock))\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if match:
                values[match.group(2) or match.group(3)] = (float(match.group(4)), float(match.group(5)))
    return values


def check_layer_rc(original_path, scaled_path):
    original = read_layer_rc(original_path)
    scaled = read_layer_rc(scaled_path)
    for layer in EXPECTED:
        if layer not in original or layer not in scaled:
            judge("layer-rc-" + layer, False, "no set_layer_rc line")
            continue
        ratio = scaled[layer][1] / original[layer][1]
        judge("layer-rc-" + layer, abs(ratio - factor(layer)) <= TOLERANCE * factor(layer) and scaled[layer][0] == original[layer][0],
              "capacitance %.6E to %.6E, ratio %.6f, expected %.2f; resistance %s" %
              (original[layer][1], scaled[layer][1], ratio, factor(layer),
               "kept" if scaled[layer][0] == original[layer][0] else "changed"))
    low = min(EXPECTED.values())
    high = max(EXPECTED.values())
    for average in ("signal", "clock"):
        if average not in original or average not in scaled:
            judge("layer-rc-" + average, False, "no set_wire_rc line")
            continue
        ratio = scaled[average][1] / original[average][1]
        judge("layer-rc-" + average, low - TOLERANCE <= ratio <= high + TOLERANCE and scaled[average][0] == original[average][0],
              "capacitance ratio %.6f, expected %.2f to %.2f" % (ratio, low, high))


def read_net(path):
    net = {"lengths": {}}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if fields[0] == "length_um":
                net["lengths"][fields[1]] = float(fields[2])
            elif fields[0] in ("net", "rules"):
                net[fields[0]] = fields[1]
            else:
                net[fields[0]] = float(fields[1])
    for key in ("net", "rules", "ground_cap_ff", "coupling_cap_ff", "resistance_ohm"):
        if key not in net:
            raise ValueError("%s: no %s" % (path, key))
    return net


# The extracted net's capacitance can only rise by a factor between those of
# its own layers and the largest one, since its coupling partners and the
# wires above and below it may lie on any layer.
def check_net(original_path, scaled_path, scaled_rules):
    original = read_net(original_path)
    scaled = read_net(scaled_path)
    judge("net-rules", os.path.realpath(scaled["rules"]) == os.path.realpath(scaled_rules),
          "%s extracted with %s" % (scaled["net"], scaled["rules"]))
    judge("net-same", original["net"] == scaled["net"] and original["lengths"] == scaled["lengths"],
          "%s against %s" % (scaled["net"], original["net"]))
    lengths = " ".join("%s %.2f" % item for item in sorted(original["lengths"].items(), key=lambda item: int(item[0][1:])))
    low = min(factor(layer) for layer in original["lengths"])
    high = max(EXPECTED.values())
    print("net %s, routed um: %s" % (original["net"], lengths))
    print("%-16s %12s %12s %9s" % ("", "kit", "update", "ratio"))
    for key in ("ground_cap_ff", "coupling_cap_ff", "resistance_ohm"):
        print("%-16s %12.6f %12.6f %9.6f" % (key, original[key], scaled[key], scaled[key] / original[key]))
    before = original["ground_cap_ff"] + original["coupling_cap_ff"]
    after = scaled["ground_cap_ff"] + scaled["coupling_cap_ff"]
    ratio = after / before
    judge("net-capacitance", low - NET_TOLERANCE <= ratio <= high + NET_TOLERANCE,
          "%.4f fF to %.4f fF, ratio %.4f, expected %.2f to %.2f" % (before, after, ratio, low, high))
    judge("net-resistance", abs(scaled["resistance_ohm"] - original["resistance_ohm"]) <= 1e-6 * original["resistance_ohm"],
          "%.3f ohm to %.3f ohm" % (original["resistance_ohm"], scaled["resistance_ohm"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--original-rules", required=True)
    parser.add_argument("--scaled-rules", required=True)
    parser.add_argument("--original-rc", required=True)
    parser.add_argument("--scaled-rc", required=True)
    parser.add_argument("--original-net", required=True)
    parser.add_argument("--scaled-net", required=True)
    args = parser.parse_args()

    check_rules(args.original_rules, args.scaled_rules)
    check_layer_rc(args.original_rc, args.scaled_rc)
    check_net(args.original_net, args.scaled_net, args.scaled_rules)

    if misses:
        print("kit update check: %d misses (%s)" % (len(misses), " ".join(misses)))
        return 1
    print("kit update check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import re
import sys

# Writes a copy of a netlist in which the scan input of one flop of chain 3
# is moved two flops back, so that the chain is one flop shorter than its
# recorded order.
netlist_path, chains_path, out_path = sys.argv[1:4]
chain = 3
position = 400

flops = []
with open(chains_path) as chains:
    for line in chains:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == str(chain) and fields[3] == "flop":
            flops.append(fields[2])
if len(flops) <= position:
    sys.exit(f"scan_shift_break: chain {chain} has only {len(flops)} flops")


def verilog_name(name):
    name = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def instance_span(text, name):
    start = text.find(" " + verilog_name(name) + " (")
    if start < 0:
        sys.exit(f"scan_shift_break: {name} is not in {netlist_path}")
    return start, text.index(");", start)


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\((.*?)\)(?:,|\);|\s*$)", text[start:end + 2], re.S)
    if not match:
        sys.exit(f"scan_shift_break: {name} has no {pin}")
    return match.group(1)


text = open(netlist_path).read()
source_net = pin_net(text, flops[position - 2], "QN")
start, end = instance_span(text, flops[position])
instance = text[start:end]
moved = re.sub(r"\.SI\((.*?)\)(,|$)", lambda match: f".SI({source_net})" + match.group(2), instance, count=1, flags=re.S)
if moved == instance:
    sys.exit(f"scan_shift_break: could not move the scan input of {flops[position]}")
with open(out_path, "w") as out:
    out.write(text[:start] + moved + text[end:])
print(f"chain {chain}: {flops[position]} now shifts from {flops[position - 2]}")

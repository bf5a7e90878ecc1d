#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys

# wire capacitance of the kit update, by routing layer
CAP_SCALE = {"M1": 1.12, "M2": 1.12, "M3": 1.12, "M4": 1.12, "M5": 1.08, "M6": 1.08, "M7": 1.08}

# The averaged signal and clock wires of the layer RC belong to no layer, so
# they take the larger factor, to keep estimates before layer assignment from
# coming out lighter than any layer of the update.
AVERAGE_SCALE = max(CAP_SCALE.values())

BANNED_SEQUENTIAL_VT = "SLVT"
WEAK_VTS = ("LVT", "RVT", "SLVT")

# Drive counts in units of the kit's x1 inverter of the same threshold
# voltage. The unit is the one cell named here; every other cell is judged by
# its own delay tables.
UNIT_INVERTER = "INVx1_"
WEAK_DRIVE = 0.95


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


BRACE = re.compile(r"[{}]")


def groups(text, keyword):
    """(name, body) of every group `keyword (name) { ... }` at the next level."""
    found = []
    for match in re.finditer(r"\b%s\s*\(([^)]*)\)\s*\{" % keyword, text):
        depth = 1
        index = match.end()
        while depth:
            brace = BRACE.search(text, index)
            if brace is None:
                raise ValueError("unbalanced braces after %s (%s)" % (keyword, match.group(1)))
            depth += 1 if brace.group() == "{" else -1
            index = brace.end()
        found.append((match.group(1).strip().strip('"'), text[match.end():index - 1]))
    return found


def top_level(body):
    """The group's own text, without the text of the groups inside it."""
    out = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, top_level(body))
    return match.group(1).strip() if match else None


def slope(table):
    """Delay per load at the middle input slew, over the two largest loads (ps/fF, so kohm)."""
    loads = [float(value) for value in re.search(r'index_2\s*\("([^"]+)"\)', table).group(1).split(",")]
    rows = re.findall(r'"([^"]+)"', re.search(r"values\s*\(([^;]+)\)\s*;", table).group(1))
    row = [float(value) for value in rows[len(rows) // 2].split(",")]
    return (row[-1] - row[-2]) / (loads[-1] - loads[-2])


def classify(cell):
    """Function class of one Liberty cell and, for a buffer or inverter, its drive resistance."""
    if attribute(cell, "clock_gating_integrated_cell"):
        return "clock gate", None
    if groups(cell, "ff") or groups(cell, "ff_bank"):
        return "flip-flop", None
    if groups(cell, "latch") or groups(cell, "latch_bank"):
        return "latch", None
    if groups(cell, "statetable") or groups(cell, "bundle") or groups(cell, "bus"):
        return "other", None
    pins = {name: body for name, body in groups(cell, "pin")}
    inputs = [name for name, body in pins.items() if attribute(body, "direction") == "input"]
    outputs = [name for name, body in pins.items() if attribute(body, "direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return "other", None
    output = pins[outputs[0]]
    function = (attribute(output, "function") or "").replace(" ", "").strip("()")
    if function == inputs[0]:
        kind = "buffer"
    elif function in ("!" + inputs[0], inputs[0] + "'"):
        kind = "inverter"
    else:
        return "other", None
    drive = {}
    for timing_name, timing in groups(output, "timing"):
        for edge in ("cell_rise", "cell_fall"):
            for template, table in groups(timing, edge):
                drive[edge] = max(drive.get(edge, 0.0), slope(table))
    if set(drive) != {"cell_rise", "cell_fall"}:
        raise ValueError("no rise and fall delay tables on output %s" % outputs[0])
    return kind, drive


def banned_cells(platform):
    # every standard-cell library of the three threshold voltages at the slow
    # corner, the multi-bit flip-flops among them
    paths = []
    for vt in WEAK_VTS:
        pattern = os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_*_%s_SS_nldm_*.lib*" % vt)
        found = sorted(glob.glob(pattern))
        if not found:
            raise FileNotFoundError(pattern)
        paths.extend(found)

    cells = []
    for path in paths:
        text = read_text(path)
        libraries = groups(text, "library")
        if len(libraries) != 1:
            raise ValueError("%s: %d library groups" % (path, len(libraries)))
        library, body = libraries[0]
        vt = re.search(r"_(LVT|RVT|SLVT)_", library)
        if vt is None:
            raise ValueError("%s: no threshold voltage in library name %s" % (path, library))
        for name, cell in groups(body, "cell"):
            kind, drive = classify(cell)
            cells.append({"name": name, "vt": vt.group(1), "kind": kind, "drive": drive, "library": library})

    units = {cell["vt"]: cell["drive"] for cell in cells
             if cell["kind"] == "inverter" and cell["name"].startswith(UNIT_INVERTER)}
    if set(units) != set(WEAK_VTS):
        raise ValueError("unit inverter found for %s only" % sorted(units))

    banned = []
    for cell in cells:
        if cell["kind"] in ("flip-flop", "latch", "clock gate") and cell["vt"] == BANNED_SEQUENTIAL_VT:
            banned.append((cell["name"], cell["vt"], cell["kind"], ""))
        elif cell["kind"] in ("buffer", "inverter"):
            unit = units[cell["vt"]]
            strength = min(unit[edge] / cell["drive"][edge] for edge in unit)
            if strength < WEAK_DRIVE:
                banned.append((cell["name"], cell["vt"], cell["kind"], "x%.2f" % strength))
    return sorted(banned), len(cells)


def scale_layer_rc(source, target):
    out = []
    scaled = set()
    with open(source) as file:
        for line in file:
            layer = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s", line)
            average = re.match(r"\s*set_wire_rc\s+-(signal|clock)\s", line)
            if layer and layer.group(1) in CAP_SCALE:
                factor = CAP_SCALE[layer.group(1)]
                scaled.add(layer.group(1))
            elif average:
                factor = AVERAGE_SCALE
            else:
                out.append(line)
                continue
            line, count = re.subn(r"(-capacitance\s+)(\S+)",
                                  lambda match: match.group(1) + "%.6E" % (float(match.group(2)) * factor), line)
            if count != 1:
                raise ValueError("%s: no capacitance in: %s" % (source, line.strip()))
            out.append(line)
    if scaled != set(CAP_SCALE):
        raise ValueError("%s: no layer RC for %s" % (source, sorted(set(CAP_SCALE) - scaled)))
    with open(target, "w") as file:
        file.writelines(out)


# Every row of a capacitance table is separation, coupling, fringe and
# resistance. Coupling and fringe (the ground term at wide separation) scale
# with the wire's own layer; resistance stays. RESOVER rows hold two
# separations and a resistance and are kept as they are.
CAP_TABLES = re.compile(r"Metal (\d+) (OVER|UNDER|DIAGUNDER)\b")


def scale_rules(source, target):
    out = []
    factor = None
    in_table = False
    rows = {}
    with open(source) as file:
        lines = file.read().split("\n")
    for line in lines:
        header = re.match(r"Metal (\d+) (\S+)", line)
        if header:
            layer = "M" + header.group(1)
            factor = CAP_SCALE.get(layer, 1.0) if CAP_TABLES.match(line) else None
        elif line.startswith("DIST count"):
            in_table = True
        elif line.startswith("END DIST"):
            in_table = False
        elif in_table and factor is not None:
            values = line.split()
            if len(values) != 4:
                raise ValueError("%s: unparsed row: %s" % (source, line))
            values[1] = "%.9g" % (float(values[1]) * factor)
            values[2] = "%.9g" % (float(values[2]) * factor)
            line = " ".join(values)
            rows[layer] = rows.get(layer, 0) + 1
        out.append(line)
    missing = set(CAP_SCALE) - set(rows)
    if missing:
        raise ValueError("%s: no capacitance table for %s" % (source, sorted(missing)))
    with open(target, "w") as file:
        file.write("\n".join(out))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # usable cells
    banned, cell_count = banned_cells(args.platform)
    lines = ["%-28s %-5s %-10s %s" % cell for cell in banned]
    lines.append("banned_cells %d of %d" % (len(banned), cell_count))
    with open(os.path.join(args.out, "banned_cells.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    with open(os.path.join(args.out, "dont_use.tcl"), "w") as file:
        file.write("set kit_banned_cells {\n")
        file.writelines("  %s\n" % cell[0] for cell in banned)
        file.write("}\nlappend dont_use_cells {*}$kit_banned_cells\n")

    # layer RC
    scale_layer_rc(os.path.join(args.platform, "setRC.tcl"), os.path.join(args.out, "setRC.tcl"))
    print("layer RC: %s" % os.path.join(args.out, "setRC.tcl"))

    # extraction rules
    rows = scale_rules(os.path.join(args.platform, "rcx_patterns.rules"), os.path.join(args.out, "rcx_patterns.rules"))
    for layer in sorted(rows, key=lambda name: int(name[1:])):
        print("rules %s: %d capacitance rows scaled by %.2f" % (layer, rows[layer], CAP_SCALE.get(layer, 1.0)))
    return 0


if __name__ == "__main__":
    sys.exit(main())

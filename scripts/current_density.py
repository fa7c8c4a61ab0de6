# =============================================================================
# current_density.py : power grid current density against the LEF limits
# =============================================================================

import csv
import math
import os
import re
import sys
from collections import defaultdict

import odb

# Nodes of the solver's network are merged within about 10 um, so a via
# segment is matched to the via array whose cuts hold one of its ends, or
# else to the nearest one of its cut layer within that. The solver splits a
# large array (a pad's) into several segments, whose currents are added up.
VIA_RADIUS_UM = 10.0
VIA_EDGE_UM = 0.5
BIN_UM = 20.0

# Node points may sit a few nanometres off the shape that carries them.
EDGE_UM = 0.05
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

failures = []


def verdict(ok, item, detail):
    if not ok:
        failures.append(item)
    print(f"{'PASS' if ok else 'FAIL':4} {item:34} {detail}")


def stop(detail):
    verdict(False, "inputs", detail)
    print("current density: cannot run")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

for name in ["LEVEL", "DB", "IR_DIR", "TECH_LEF"]:
    if not os.environ.get(name):
        stop(f"{name} is not set")
level = os.environ["LEVEL"]
for name in ["DB", "TECH_LEF"]:
    if not os.path.isfile(os.environ[name]):
        stop(f"missing {os.environ[name]}")
if not os.path.isdir(os.environ["IR_DIR"]):
    stop(f"missing {os.environ['IR_DIR']}: run signoff with --only ir first")

# -----------------------------------------------------------------------------
# Limits from the technology LEF
# -----------------------------------------------------------------------------

# Routing layers give mA per um of width and cut layers mA per cut. A table
# by width or cut area would need more than one value, and is not read.
layers = []
limits = {}
kinds = {}
layer = None
with open(os.environ["TECH_LEF"]) as lef:
    for line in lef:
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif layer and words[0] == "TYPE":
            kinds[layer] = words[1].rstrip(";")
            if kinds[layer] in ("ROUTING", "CUT"):
                layers.append(layer)
        elif layer and words[0] == "DCCURRENTDENSITY":
            match = re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line.strip())
            if not match:
                stop(f"unparsed limit of {layer}: {line.strip()}")
            limits[layer] = float(match.group(1))
        elif layer and words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None

if not limits:
    stop(f"no DCCURRENTDENSITY in {os.environ['TECH_LEF']}")


def cut_between(lower, upper):
    index = layers.index(lower)
    if index + 2 >= len(layers) or layers[index + 2] != upper:
        return None
    return layers[index + 1]


# -----------------------------------------------------------------------------
# Wires, pins and vias of each supply net
# -----------------------------------------------------------------------------

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["DB"])
block = database.getChip().getBlock()
if block.getName() != level:
    stop(f"{os.environ['DB']} holds {block.getName()}, not {level}")
micron = float(block.getDbUnitsPerMicron())


def oriented(orient, x, y):
    return {
        "R0": (x, y), "R90": (-y, x), "R180": (-x, -y), "R270": (y, -x),
        "MX": (x, -y), "MY": (-x, y), "MXR90": (y, x), "MYR90": (-y, -x),
    }[orient]


def placed_box(transform, box):
    orient = transform.getOrient()
    origin_x, origin_y = transform.getOffset()
    corners = [oriented(orient, box.xMin(), box.yMin()), oriented(orient, box.xMax(), box.yMax())]
    xs = [x + origin_x for x, _ in corners]
    ys = [y + origin_y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


class Shapes:
    """Rectangles of one net by layer, binned for lookup"""

    def __init__(self):
        self.rects = defaultdict(list)
        self.bins = defaultdict(lambda: defaultdict(list))

    def add(self, layer, rect):
        index = len(self.rects[layer])
        self.rects[layer].append(rect)
        size = BIN_UM * micron
        for bx in range(int(rect[0] // size), int(rect[2] // size) + 1):
            for by in range(int(rect[1] // size), int(rect[3] // size) + 1):
                self.bins[layer][(bx, by)].append(index)

    def near(self, layer, x, y):
        size = BIN_UM * micron
        return [self.rects[layer][i] for i in self.bins[layer].get((int(x // size), int(y // size)), [])]


def net_geometry(net):
    wires = Shapes()
    vias = defaultdict(list)
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                wires.add(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                continue
            via = box.getBlockVia() or box.getTechVia()
            x, y = box.getViaXY()
            cuts = 0
            extent = None
            for part in via.getBoxes():
                name = part.getTechLayer().getName()
                placed = (x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax())
                if kinds.get(name) == "CUT":
                    cuts += 1
                    cut = name
                    extent = placed if extent is None else (min(extent[0], placed[0]), min(extent[1], placed[1]),
                                                            max(extent[2], placed[2]), max(extent[3], placed[3]))
                else:
                    wires.add(name, placed)
            vias[cut].append((x, y, cuts, via.getName(), extent))
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not inst.isPlaced():
            continue
        transform = inst.getTransform()
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() and kinds.get(box.getTechLayer().getName()) == "ROUTING":
                    wires.add(box.getTechLayer().getName(), placed_box(transform, box))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                wires.add(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return wires, vias


def containing(wires, layer, x, y):
    slack = EDGE_UM * micron
    return [rect for rect in wires.near(layer, x, y)
            if rect[0] - slack <= x <= rect[2] + slack and rect[1] - slack <= y <= rect[3] + slack]


def wire_width(wires, layer, x0, y0, x1, y1):
    """Width across a segment, from the shapes that hold its ends"""
    horizontal = abs(y1 - y0) <= abs(x1 - x0)
    first = containing(wires, layer, x0, y0)
    second = containing(wires, layer, x1, y1)
    shared = [rect for rect in first if rect in second]

    # Inside one wire: the widest shape that runs along the segment
    along = [rect[3] - rect[1] if horizontal else rect[2] - rect[0] for rect in shared
             if (rect[2] - rect[0] >= rect[3] - rect[1]) == horizontal]
    if along:
        return max(along) / micron
    if shared:
        return min(min(rect[2] - rect[0], rect[3] - rect[1]) for rect in shared) / micron

    # Across a junction of two shapes: the narrower end, measured across the
    # segment, since a short shape such as a 1 um pad filler carries current
    # along its short side
    if first and second:
        return min(max(rect[3] - rect[1] if horizontal else rect[2] - rect[0] for rect in end)
                   for end in (first, second)) / micron
    return None


def nearest_via(vias, cut, ends):
    best = None
    slack = VIA_EDGE_UM * micron
    x = (ends[0][0] + ends[1][0]) / 2
    y = (ends[0][1] + ends[1][1]) / 2
    for index, (vx, vy, cuts, name, extent) in enumerate(vias.get(cut, [])):
        for ex, ey in ends:
            if extent[0] - slack <= ex <= extent[2] + slack and extent[1] - slack <= ey <= extent[3] + slack:
                return (0.0, cuts, index)
        distance = math.hypot(vx - x, vy - y) / micron
        if distance <= VIA_RADIUS_UM and (best is None or distance < best[0]):
            best = (distance, cuts, index)
    return best


# -----------------------------------------------------------------------------
# Current files
# -----------------------------------------------------------------------------

nets = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
if not nets:
    stop(f"no supply net in {os.environ['DB']}")

print(f"level        {level}")
print(f"database     {os.environ['DB']}")
print(f"currents     {os.environ['IR_DIR']}")
print(f"limits       {os.environ['TECH_LEF']}")
print()
print(f"{'net':6} {'layer':10} {'items':>7} {'worst':>9} {'limit':>7} {'unit':7} {'use':>7} "
      f"{'width or cuts':>14} {'current mA':>11}  at (um)")

for net in nets:
    name = net.getName()
    path = os.path.join(os.environ["IR_DIR"], f"{name}.current.csv")
    if not os.path.isfile(path):
        verdict(False, f"{name} currents", f"missing {path}")
        continue
    wires, vias = net_geometry(net)

    worst = {}
    counts = defaultdict(int)
    unmatched = defaultdict(int)
    first_unmatched = {}
    via_current = defaultdict(float)
    via_cuts = {}
    idle = 0
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != HEADER:
            verdict(False, f"{name} currents", f"unexpected header in {path}")
            continue
        for number, row in enumerate(rows, start=2):
            try:
                lower, x0, y0, upper, x1, y1, amperes = row
                x0, y0, x1, y1 = (float(v) * micron for v in (x0, y0, x1, y1))
                milliamperes = abs(float(amperes)) * 1000.0
            except ValueError:
                stop(f"unparsed line {number} of {path}: {','.join(row)}")
            if milliamperes == 0.0:
                idle += 1
                continue

            if lower == upper:
                item = lower
                size = wire_width(wires, lower, x0, y0, x1, y1)
                density = milliamperes / size if size else None
            else:
                item = cut_between(lower, upper) or cut_between(upper, lower)
                if item is None:
                    stop(f"line {number} of {path} joins {lower} and {upper}, which no cut layer joins")
                match = nearest_via(vias, item, ((x0, y0), (x1, y1)))
                counts[item] += 1
                if match is None:
                    unmatched[item] += 1
                    first_unmatched.setdefault(item, ((x0 + x1) / 2 / micron, (y0 + y1) / 2 / micron))
                    continue
                via_current[(item, match[2])] += milliamperes
                via_cuts[(item, match[2])] = match[1]
                continue

            counts[item] += 1
            if density is None:
                unmatched[item] += 1
                first_unmatched.setdefault(item, ((x0 + x1) / 2 / micron, (y0 + y1) / 2 / micron))
                continue
            if item not in limits:
                stop(f"{item} carries supply current but the LEF gives it no limit")
            use = density / limits[item]
            if item not in worst or use > worst[item][0]:
                worst[item] = (use, density, size, milliamperes, ((x0 + x1) / 2 / micron, (y0 + y1) / 2 / micron))

    if not counts:
        verdict(False, f"{name} currents", f"no current in {path}")
        continue

    for (item, index), milliamperes in via_current.items():
        if item not in limits:
            stop(f"{item} carries supply current but the LEF gives it no limit")
        size = via_cuts[(item, index)]
        density = milliamperes / size
        use = density / limits[item]
        if item not in worst or use > worst[item][0]:
            vx, vy = vias[item][index][0:2]
            worst[item] = (use, density, size, milliamperes, (vx / micron, vy / micron))

    for item in layers:
        if item not in worst:
            continue
        use, density, size, milliamperes, (x, y) = worst[item]
        unit = "mA/um" if kinds[item] == "ROUTING" else "mA/cut"
        size_text = f"{size:.2f} um" if kinds[item] == "ROUTING" else f"{size} cuts"
        print(f"{name:6} {item:10} {counts[item]:7d} {density:9.4f} {limits[item]:7.2f} {unit:7} {use * 100:6.1f}% "
              f"{size_text:>14} {milliamperes:11.4f}  ({x:.2f}, {y:.2f})")

    verdict(sum(unmatched.values()) == 0, f"{name} segments matched",
            f"{sum(unmatched.values())} of {sum(counts.values())} carrying current without a wire or via "
            f"({', '.join(f'{k} {v}, first at ({first_unmatched[k][0]:.2f}, {first_unmatched[k][1]:.2f})' for k, v in unmatched.items()) or 'none'}), "
            f"{idle} carry none")
    over = [item for item, entry in worst.items() if entry[0] > 1.0]
    highest = max(worst.items(), key=lambda kv: kv[1][0])
    verdict(not over, f"{name} within LEF limits",
            f"worst {highest[0]} at {highest[1][0] * 100:.1f}% of its limit"
            + (f"; over on {', '.join(over)}" if over else ""))

print()
if failures:
    print(f"current density: {len(failures)} failed")
    sys.exit(1)
print("current density: all passed")

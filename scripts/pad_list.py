# =============================================================================
# pad_list.py : pad list and bond plan of the routed chip
# =============================================================================

import os
import re
import sys
import textwrap

import klayout.db as gds
import odb

PASSIV = (9, 0)
EDGE_SEAL = (39, 0)
DIE_OUTLINE = (189, 4)

EDGES = ["south", "west", "east", "north"]
ORDER = {"south": "left to right", "north": "left to right", "west": "bottom to top", "east": "bottom to top"}


def stop(detail):
    print(f"pad list: {detail}", file=sys.stderr)
    sys.exit(1)


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

for name in ["DB", "GDS", "LIBERTY", "OUT"]:
    if not os.environ.get(name):
        stop(f"{name} is not set")
for name in ["DB", "GDS", "LIBERTY"]:
    if not os.path.isfile(os.environ[name]):
        stop(f"missing {os.environ[name]}")

# -----------------------------------------------------------------------------
# Pad cells in the kit's Liberty
# -----------------------------------------------------------------------------

with open(os.environ["LIBERTY"]) as stream:
    liberty = stream.read()


def group(text, kind, name):
    """Body of the Liberty group 'kind (name) { ... }'"""
    match = re.search(rf"\b{kind}\s*\(\s*\"?{re.escape(name)}\"?\s*\)\s*\{{", text)
    if not match:
        return None
    depth = 1
    index = match.end()
    while depth and index < len(text):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return text[match.end():index - 1]


def attribute(text, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]+)\"?\s*;", text)
    return match.group(1).strip() if match else None


volts = {name: float(value) for name, value in re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([0-9.]+)\s*\)", liberty)}

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["DB"])
block = database.getChip().getBlock()
micron = float(block.getDbUnitsPerMicron())
die = block.getDieArea()


def um(value):
    return value / micron


def box_of(inst):
    box = inst.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def touching(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


pads = sorted((inst for inst in block.getInsts()
               if inst.getMaster().isPad() and inst.getMaster().getType() != "PAD_SPACER"),
              key=lambda inst: inst.getName())
bonds = sorted((inst for inst in block.getInsts() if inst.getMaster().getType().startswith("COVER")),
               key=lambda inst: inst.getName())
if not pads:
    stop(f"no pad cell in {os.environ['DB']}")

# -----------------------------------------------------------------------------
# Each pad with its bond pad, edge and bonded net
# -----------------------------------------------------------------------------

# A bond pad sits a few um out from its pad, joined to it by exit metal.
reach = int(5 * micron)


def grown(box):
    return (box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach)


def gap(first, second):
    return max(first[0] - second[2], second[0] - first[2], first[1] - second[3], second[1] - first[3], 0)


rows = []
used = set()
gaps = set()
for pad in pads:
    pad_box = box_of(pad)
    near = [bond for bond in bonds if touching(grown(box_of(bond)), pad_box)]
    if len(near) != 1:
        stop(f"{pad.getName()} touches {len(near)} bond pads, not one")
    bond = near[0]
    if bond.getName() in used:
        stop(f"bond pad {bond.getName()} serves two pads")
    used.add(bond.getName())
    bond_box = box_of(bond)
    gaps.add(gap(bond_box, pad_box))

    # The bonded pin is the one whose shapes reach the bond pad.
    bonded = []
    for iterm in pad.getITerms():
        box = iterm.getBBox()
        if iterm.getNet() and touching((box.xMin(), box.yMin(), box.xMax(), box.yMax()), grown(bond_box)):
            bonded.append(iterm)
    if len(bonded) != 1:
        stop(f"{pad.getName()} has {len(bonded)} pins on its bond pad, not one")
    net = bonded[0].getNet()
    bterms = list(net.getBTerms())
    signal = bterms[0].getName() if bterms else net.getName()

    distances = {
        "south": pad_box[1] - die.yMin(),
        "north": die.yMax() - pad_box[3],
        "west": pad_box[0] - die.xMin(),
        "east": die.xMax() - pad_box[2],
    }
    edge = min(EDGES, key=lambda side: distances[side])

    master = pad.getMaster()
    cell = group(liberty, "cell", master.getName())
    if cell is None:
        stop(f"{master.getName()} is not in {os.environ['LIBERTY']}")
    kind = master.getType()
    if kind == "PAD_POWER":
        direction = "power" if net.getSigType() == "POWER" else "ground"
        drive = "\\-"
        supply = net.getName()
    else:
        pin = group(cell, "pin", bonded[0].getMTerm().getName())
        if pin is None:
            stop(f"{master.getName()} has no pin {bonded[0].getMTerm().getName()} in the Liberty")
        direction = {"PAD_INPUT": "in", "PAD_OUTPUT": "out"}.get(kind, kind.lower())
        current = attribute(pin, "drive_current")
        drive = f"{float(current):g} mA" if current else "\\-"
        nets = []
        for related in ["related_power_pin", "related_ground_pin"]:
            pg_name = attribute(pin, related)
            iterm = pad.findITerm(pg_name) if pg_name else None
            if iterm is None or iterm.getNet() is None:
                stop(f"{pad.getName()} has no net on its {related}")
            nets.append(iterm.getNet().getName())
        supply = ", ".join(nets)

    rows.append({
        "edge": edge,
        "signal": signal,
        "instance": pad.getName(),
        "cell": master.getName(),
        "direction": direction,
        "drive": drive,
        "supply": supply,
        "bond": bond,
        "bond_box": bond_box,
        "x": (bond_box[0] + bond_box[2]) / 2,
        "y": (bond_box[1] + bond_box[3]) / 2,
    })

if len(used) != len(bonds):
    stop(f"{len(bonds) - len(used)} bond pads belong to no pad")

for edge in EDGES:
    along = "x" if edge in ("south", "north") else "y"
    members = sorted((row for row in rows if row["edge"] == edge), key=lambda row: row[along])
    for number, row in enumerate(members, start=1):
        row["number"] = number
rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["number"]))

# -----------------------------------------------------------------------------
# Openings and seal ring in the GDS
# -----------------------------------------------------------------------------

layout = gds.Layout()
layout.read(os.environ["GDS"])
top = layout.cell(block.getName())
if top is None:
    stop(f"no cell {block.getName()} in {os.environ['GDS']}")
scale = micron * layout.dbu


def layer_region(number, recursive=True):
    index = layout.find_layer(*number)
    if index is None:
        return gds.Region()
    shapes = top.begin_shapes_rec(index) if recursive else top.shapes(index)
    return gds.Region(shapes).merged()


outline = layer_region(DIE_OUTLINE, recursive=False).bbox()
die_box = gds.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax())
if outline.transformed(gds.ICplxTrans(scale)) != die_box:
    stop(f"GDS outline {outline} differs from the database's die area")

passiv = layer_region(PASSIV)
for row in rows:
    box = row["bond_box"]
    opening = (passiv & gds.Region(gds.Box(*(round(value / scale) for value in box)))).bbox()
    if opening.empty():
        stop(f"bond pad {row['bond'].getName()} has no passivation opening in the GDS")
    opening = opening.transformed(gds.ICplxTrans(scale))
    row["opening"] = (opening.left, opening.bottom, opening.right, opening.top)

seal = [polygon for polygon in layer_region(EDGE_SEAL, recursive=False).each()]
if len(seal) != 1 or seal[0].holes() != 1:
    stop("the GDS holds no single closed seal ring")
seal_outer = seal[0].bbox().transformed(gds.ICplxTrans(scale))
seal_inner = gds.Polygon(list(seal[0].each_point_hole(0))).bbox().transformed(gds.ICplxTrans(scale))


def inset(box, side):
    return {"south": box.bottom - die.yMin(), "north": die.yMax() - box.top,
            "west": box.left - die.xMin(), "east": die.xMax() - box.right}[side]


# -----------------------------------------------------------------------------
# Bond plan by edge
# -----------------------------------------------------------------------------

plan = []
for edge in EDGES:
    members = [row for row in rows if row["edge"] == edge]
    along = "x" if edge in ("south", "north") else "y"
    pitches = [later[along] - earlier[along] for earlier, later in zip(members, members[1:])]
    sizes = {(row["opening"][2] - row["opening"][0], row["opening"][3] - row["opening"][1]) for row in members}
    if len(sizes) != 1:
        stop(f"the {edge} edge has openings of {len(sizes)} sizes")
    low, high = (0, 2) if along == "x" else (1, 3)
    spaces = [later["opening"][low] - earlier["opening"][high] for earlier, later in zip(members, members[1:])]
    outward = {"south": lambda row: row["opening"][1] - seal_inner.bottom,
               "north": lambda row: seal_inner.top - row["opening"][3],
               "west": lambda row: row["opening"][0] - seal_inner.left,
               "east": lambda row: seal_inner.right - row["opening"][2]}[edge]
    centre = {"south": lambda row: row["y"] - die.yMin(), "north": lambda row: die.yMax() - row["y"],
              "west": lambda row: row["x"] - die.xMin(), "east": lambda row: die.xMax() - row["x"]}[edge]
    plan.append({
        "edge": edge,
        "count": len(members),
        "pitch": (min(pitches), max(pitches)),
        "opening": sizes.pop(),
        "space": min(spaces),
        "centre": sorted({centre(row) for row in members}),
        "seal": min(outward(row) for row in members),
    })

# -----------------------------------------------------------------------------
# Document
# -----------------------------------------------------------------------------


def number(value, places=2):
    return f"{um(value):,.{places}f}"


def table(header, body):
    widths = [max(len(str(line[column])) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(line, widths)).rstrip() for line in body]
    lines.append(rule)
    return lines


def paragraph(*sentences):
    return textwrap.wrap(" ".join(sentences), width=78, break_on_hyphens=False) + [""]


def heading(title, underline):
    return [title, underline * len(title), ""]


bond_master = rows[0]["bond"].getMaster()
if any(row["bond"].getMaster().getName() != bond_master.getName() for row in rows):
    stop("the bond pads are not all of one master")
tech_layers = {}
for mterm in bond_master.getMTerms():
    for mpin in mterm.getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            tech_layers[layer.getRoutingLevel()] = layer.getName()
bond_layers = [tech_layers[level] for level in sorted(tech_layers)]

counts = {edge: sum(1 for row in rows if row["edge"] == edge) for edge in EDGES}
supplies = {}
for row in rows:
    if row["direction"] in ("power", "ground"):
        supplies[row["signal"]] = supplies.get(row["signal"], 0) + 1
signal_count = sum(1 for row in rows if row["direction"] not in ("power", "ground"))
width = number(die.xMax() - die.xMin())
height = number(die.yMax() - die.yMin())
io_volts = volts.get("iovdd")
core_volts = volts.get("vdd")
if io_volts is None or core_volts is None:
    stop(f"no voltage_map for iovdd and vdd in {os.environ['LIBERTY']}")

text = [
    f".. Generated by scripts/pad_list.py from the routed {block.getName()} database and its",
    ".. finished GDS (make pad-list). Edit the script, not this file.",
    "",
    "==========================================",
    "Kuantan-PEP pad list and bond plan",
    "==========================================",
    "",
]
if len(gaps) != 1:
    stop(f"the bond pads lie at {len(gaps)} different distances from their pads")
exit_gap = um(gaps.pop())
exit_text = "abutting it" if exit_gap == 0 else f"{exit_gap:g} um from it and joined to it by exit metal"
text += heading("1 Pad ring", "=")
text += paragraph(
    f"The die is {width} x {height} um, seal ring included, and carries {len(rows)} pads",
    f"in one ring: {counts['south']} on the south edge, {counts['west']} on the west,",
    f"{counts['east']} on the east and {counts['north']} on the north.",
    f"Of these, {signal_count} carry signals and {len(rows) - signal_count} bring in supplies.",
    f"Every pad has a bond pad of its own ({bond_master.getName()}), placed outside the pad",
    f"cell toward the die edge, {exit_text}.")
text += paragraph(
    f"Signal pads switch between IOVDD and IOVSS ({io_volts:g} V nominal) and meet the core",
    f"at VDD ({core_volts:g} V nominal). All pads share one I/O ring, so every pad cell is",
    "joined to VDD, VSS, IOVDD and IOVSS by abutment.")
text += heading("2 Pad list", "=")
text += paragraph(
    "Positions are the centres of the bond pads in die coordinates (um), with the",
    "origin at the die's south-west corner. Drive is the output pad's rated current",
    "in the kit's Liberty. The supply column gives the nets that power a signal pad's",
    "bond side, or the net that a supply pad brings in. Package lead numbers are not",
    "part of the Kuantan-PEP specification, so the lead column is left blank.")

intros = {
    "south": "The south edge keeps the previous part's pad order and is listed left to right below.",
    "west": "The west edge is listed bottom to top below.",
    "east": "The east edge is listed bottom to top below.",
    "north": "The north edge is listed left to right below.",
}
for index, edge in enumerate(EDGES, start=1):
    members = [row for row in rows if row["edge"] == edge]
    body = [[row["number"], row["signal"], row["instance"], row["cell"], row["direction"], row["drive"],
             row["supply"], number(row["x"]), number(row["y"]), ""] for row in members]
    text += heading(f"2.{index} {edge.capitalize()} edge", "-")
    text += paragraph(intros[edge])
    text += table(["No.", "Pad", "Instance", "Cell", "Dir", "Drive", "Supply", "x (um)", "y (um)", "Lead"], body)
    text += [""]

opening = plan[0]["opening"]
text += heading("3 Bond plan", "=")
text += heading("3.1 Bond pads", "-")
text += paragraph(
    f"Every bond pad is a {bond_master.getName()}, {number(bond_master.getWidth())} x",
    f"{number(bond_master.getHeight())} um of metal from {bond_layers[0]} to {bond_layers[-1]},",
    f"with a passivation opening of {number(opening[0], 3)} x {number(opening[1], 3)} um centred on it.",
    "The pitch is measured between bond pad centres along the edge, and the space",
    "between neighbouring openings. The figures for each edge are listed below.")
body = []
for entry in plan:
    body.append([entry["edge"].capitalize(), entry["count"], number(entry["pitch"][0]), number(entry["pitch"][1]),
                 f"{number(entry['opening'][0], 3)} x {number(entry['opening'][1], 3)}", number(entry["space"]),
                 " or ".join(number(value) for value in entry["centre"]), ORDER[entry["edge"]]])
text += table(["Edge", "Pads", "Pitch min (um)", "Pitch max (um)", "Opening (um)", "Space min (um)",
               "Centre to die edge (um)", "Order"], body)
text += [""]

# Runs of one bus are joined into a single row.
groups = []
for row in (row for row in rows if row["edge"] == "south"):
    base = re.sub(r"\[\d+\]$", "", row["signal"])
    if groups and groups[-1]["base"] == base and base != row["signal"]:
        groups[-1]["rows"].append(row)
    else:
        groups.append({"base": base, "rows": [row]})
body = []
for entry in groups:
    first, last = entry["rows"][0], entry["rows"][-1]
    if first is last:
        body.append([str(first["number"]), first["signal"]])
    else:
        body.append([f"{first['number']} to {last['number']}", f"{first['signal']} to {last['signal']}"])
text += heading("3.2 South edge order", "-")
text += paragraph(
    "The south edge reuses the previous part's ceramic package and board, so its",
    f"{counts['south']} pads keep that part's order, listed left to right below.")
text += table(["Position", "Pads"], body)
text += [""]

seal_width = min(inset(seal_inner, side) - inset(seal_outer, side) for side in EDGES)
area = um(die.xMax() - die.xMin()) * um(die.yMax() - die.yMin())
text += heading("3.3 Die and seal ring", "-")
text += paragraph(
    f"The die is {width} x {height} um ({area:,.0f} um2), and the seal ring lies inside it.",
    "The seal ring and the clearances around the bond pads are listed below.")
body = [
    ["seal ring, outer edge to die edge", number(min(inset(seal_outer, side) for side in EDGES))],
    ["seal ring width", number(seal_width)],
    ["opening to seal ring, smallest", number(min(entry["seal"] for entry in plan))],
    ["opening to neighbouring opening, smallest", number(min(entry["space"] for entry in plan))],
]
text += table(["Item", "um"], body)
text += [""]

pairs = ", ".join(f"{supplies[name]} {name}" for name in sorted(supplies))
text += heading("3.4 Supply bonds", "-")
text += paragraph(
    f"The supply pads are {pairs}. Each has a bond pad and a bond of its own, and",
    "no pad is shared between two supplies. The specification asks for no down bond",
    "to the package cavity.")

output = "\n".join(text).rstrip("\n") + "\n"
with open(os.environ["OUT"], "w") as stream:
    stream.write(output)
print(f"pad list: {len(rows)} pads, {len(bonds)} bond pads, written to {os.environ['OUT']}")

# =============================================================================
# io_supply_current.py : IO supply current against rails and pads
# =============================================================================

import fnmatch
import os
import re
import sys

import odb

# Full load cycles per second on each output pad, by mode (MHz). A load is
# charged from IOVDD once a cycle, so a pad draws C x V x f from IOVDD and
# returns the same current through IOVSS. In shift every output follows a
# scan register shifted at 25 MHz, which completes at most one cycle in two
# shift clocks.
RATES = [
    # port         func      shift  basis
    ("out_data*",  35.0,     12.5,  "DDR, a change at each out_clk edge, clk / 4"),
    ("out_valid",  35.0,     12.5,  "framing, taken as DDR data"),
    ("out_clk",    35.0,     12.5,  "clk / 4"),
    ("spi_miso",   5.0,      12.5,  "one change per SCK cycle, SCK at most 10 MHz"),
    ("status",     0.3125,   12.5,  "falls only by a clear over SPI, one 32-bit frame of 3.2 us"),
    ("scan_out*",  0.0,      12.5,  "held low by test_mode in func"),
]
MODES = ["func", "shift"]

failures = []


def verdict(ok, item, detail):
    if not ok:
        failures.append(item)
    print(f"{'PASS' if ok else 'FAIL':4} {item:28} {detail}")


def stop(detail):
    verdict(False, "inputs", detail)
    print("IO supply current: cannot run")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

for name in ["DB", "TECH_LEF", "IO_LIBERTY", "LOAD_PF"]:
    if not os.environ.get(name):
        stop(f"{name} is not set")
for name in ["DB", "TECH_LEF"]:
    if not os.path.isfile(os.environ[name]):
        stop(f"missing {os.environ[name]}")
try:
    load_pf = float(os.environ["LOAD_PF"])
except ValueError:
    stop(f"LOAD_PF is not a number: {os.environ['LOAD_PF']}")

# The kit's IO supply voltage at each corner, from its own voltage_map
volts = []
for path in os.environ["IO_LIBERTY"].split():
    if not os.path.isfile(path):
        stop(f"missing {path}")
    with open(path) as stream:
        match = re.search(r"voltage_map\s*\(\s*iovdd\s*,\s*([0-9.]+)\s*\)", stream.read())
    if not match:
        stop(f"no voltage_map for iovdd in {path}")
    volts.append(float(match.group(1)))
volts = sorted(set(volts))

# -----------------------------------------------------------------------------
# Limits from the technology LEF
# -----------------------------------------------------------------------------

limits = {}
layer = None
with open(os.environ["TECH_LEF"]) as lef:
    for line in lef:
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif layer and words[0] == "DCCURRENTDENSITY":
            match = re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line.strip())
            if not match:
                stop(f"unparsed limit of {layer}: {line.strip()}")
            limits[layer] = float(match.group(1))
        elif layer and words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
if not limits:
    stop(f"no DCCURRENTDENSITY in {os.environ['TECH_LEF']}")

# -----------------------------------------------------------------------------
# Output pads and their loads
# -----------------------------------------------------------------------------

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["DB"])
block = database.getChip().getBlock()
micron = float(block.getDbUnitsPerMicron())

ring = sorted((inst for inst in block.getInsts() if inst.getMaster().isPad()), key=lambda inst: inst.getName())
outputs = []
for inst in ring:
    if inst.getMaster().getType() != "PAD_OUTPUT":
        continue
    ports = [bterm.getName() for iterm in inst.getITerms()
             if iterm.getNet() and iterm.getNet().getSigType() not in ("POWER", "GROUND")
             for bterm in iterm.getNet().getBTerms()]
    if len(ports) != 1:
        stop(f"output pad {inst.getName()} drives {len(ports)} ports, not one")
    outputs.append(ports[0])
if not outputs:
    stop(f"no output pad in {os.environ['DB']}")

print(f"database     {os.environ['DB']}")
print(f"limits       {os.environ['TECH_LEF']}")
print(f"load         {load_pf:g} pF on each of {len(outputs)} output pads")
print(f"IOVDD        {', '.join(f'{value:g} V' for value in volts)}")
print()

rates = {}
for port in sorted(outputs):
    matches = [entry for entry in RATES if fnmatch.fnmatchcase(port, entry[0])]
    if len(matches) != 1:
        verdict(False, f"rate of {port}", f"{len(matches)} rows of the rate table match")
        continue
    rates[port] = dict(zip(MODES, matches[0][1:3]))
    print(f"{port:14} func {rates[port]['func']:8.4f} MHz  shift {rates[port]['shift']:8.4f} MHz  "
          f"{matches[0][3]}")
print()

# The whole current of a net is drawn by the worst mode at the highest voltage.
currents = {}
for mode in MODES:
    for value in volts:
        milliamperes = sum(load_pf * 1e-12 * value * rates[port][mode] * 1e6 for port in rates) * 1e3
        currents[(mode, value)] = milliamperes
        print(f"current      {mode:5} {value:g} V  {milliamperes:8.3f} mA")
mode, value = max(currents, key=currents.get)
current = currents[(mode, value)]
print(f"judged       {mode} at {value:g} V, {current:.3f} mA on IOVDD and on IOVSS")
print()

# -----------------------------------------------------------------------------
# Pad ring rails
# -----------------------------------------------------------------------------

# A rail is a pin shape that runs across the whole width of a ring cell. The
# corner cells show only short pin stubs in the kit's LEF and are not read.
# The whole current is taken through one cross-section of the ring, in each
# layer alone, so nothing is assumed about how the cells join the layers. A
# layer is judged at its narrowest cell, and a supply pad's own fingers cut
# some TopMetal2 rails of the other nets to a few microns there.


def rail_widths(inst, net):
    master = inst.getMaster()
    widths = {}
    for iterm in inst.getITerms():
        if iterm.getNet() is None or iterm.getNet().getName() != net:
            continue
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None or box.xMin() > 0 or box.xMax() < master.getWidth():
                    continue
                widths[layer.getName()] = widths.get(layer.getName(), 0) + box.yMax() - box.yMin()
    return widths


def entry_widths(inst, net):
    """Pin shapes of the net on the cell's outer edge, where the bond pad joins"""
    widths = {}
    for iterm in inst.getITerms():
        if iterm.getNet() is None or iterm.getNet().getName() != net:
            continue
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is not None and box.yMin() == 0 and box.xMax() - box.xMin() < inst.getMaster().getWidth():
                    widths[layer.getName()] = widths.get(layer.getName(), 0) + box.xMax() - box.xMin()
    return widths


def weakest(widths, item, places=None):
    worst = None
    for name, width in sorted(widths.items()):
        if name not in limits:
            stop(f"{item} carries current on {name}, which has no limit in the LEF")
        capacity = width / micron * limits[name]
        use = current / capacity
        where = f"  in {places[name]}" if places else ""
        print(f"       {item:26} {name:10} {width / micron:8.2f} um  {limits[name]:5.1f} mA/um  "
              f"{capacity:8.1f} mA  {use * 100:6.1f}%{where}")
        if worst is None or use > worst[0]:
            worst = (use, name, capacity)
    return worst


print(f"{'':7}{'item':26} {'layer':10} {'width':>11}  {'limit':>11}  {'capacity':>11}  {'use':>7}")
for net in ["IOVDD", "IOVSS"]:
    cross = {}
    places = {}
    cells = 0
    for inst in ring:
        widths = rail_widths(inst, net)
        if not widths:
            continue
        cells += 1
        for name, width in widths.items():
            if name not in cross or width < cross[name]:
                cross[name] = width
                places[name] = inst.getMaster().getName()
    if not cells:
        verdict(False, f"{net} rails", "no ring cell carries the net")
        continue
    use, name, capacity = weakest(cross, f"{net} rail", places)
    verdict(use <= 1.0, f"{net} rails", f"{use * 100:.1f}% of the LEF limit on {name} alone "
            f"({current:.3f} of {capacity:.1f} mA, narrowest of {cells} ring cells)")

# -----------------------------------------------------------------------------
# IO supply pads
# -----------------------------------------------------------------------------

# The kit's I/O library states no current rating for its supply pads, so each
# pad is held to the metal by which its bond pad enters the cell, at the LEF's
# limits. One pad is taken to carry the whole current of its net.
for net in ["IOVDD", "IOVSS"]:
    pads = [inst for inst in ring if inst.getMaster().getType() == "PAD_POWER" and entry_widths(inst, net)]
    if not pads:
        verdict(False, f"{net} pads", "no supply pad brings in the net")
        continue
    print()
    for inst in pads:
        use, name, capacity = weakest(entry_widths(inst, net), inst.getName())
        verdict(use <= 1.0, f"{net} pad {inst.getName()}", f"{use * 100:.1f}% of its entry metal on {name} "
                f"alone ({current:.3f} of {capacity:.1f} mA), {current / len(pads):.3f} mA "
                f"if the {len(pads)} pads share it evenly")

print()
if failures:
    print(f"IO supply current: {len(failures)} failed")
    sys.exit(1)
print("IO supply current: all passed")

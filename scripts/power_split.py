#!/usr/bin/env python3
# =============================================================================
# power_split.py : power by unit, register group and window
# =============================================================================
import argparse
import collections
import csv
import json
import pathlib
import re
import sys


class Fault(Exception):
    pass


# -----------------------------------------------------------------------------
# Units and register groups
# -----------------------------------------------------------------------------

CHIP_UNITS = [
    (r"u_core/u_port_[ab]/u_rx/", "receivers"),
    (r"u_core/u_port_[ab]/g_channel\[\d\]\.u_fifo/u_sram/", "FIFO SRAMs"),
    (r"u_core/u_port_[ab]/g_channel\[\d\]\.u_fifo/", "FIFO control"),
    (r"u_core/u_port_[ab]/", "port counters"),
    (r"u_core/u_merge/u_leaf_\d/", "leaves"),
    (r"u_core/u_merge/u_node_0/", "node 0"),
    (r"u_core/u_merge/u_node_1/", "node 1"),
    (r"u_core/u_merge/u_node_2/", "node 2"),
    (r"u_core/u_merge/u_node_3/", "node 3"),
    (r"u_core/u_merge/u_node_4/", "node 4"),
    (r"u_core/u_merge/u_node_5/", "node 5"),
    (r"u_core/u_merge/u_node_6/", "node 6 (root)"),
    (r"u_core/u_merge/", "dispatch and link stages"),
    (r"u_core/u_out/", "pep_out"),
    (r"u_core/u_(spi|reg_hub)/", "SPI and register hub"),
    (r"u_core/(u_clocking|u_pipeline_reset)/|scan_lockup_", "clocking"),
    (r"u_core/u_beam_a$", "pep_beam u_beam_a"),
    (r"u_core/u_beam_b$", "pep_beam u_beam_b"),
    (r"^(u_pad_|IO_)", "pads"),
    (r"^(u_core/)?[^/]+$", "top-level glue, repair buffers and diodes"),
]

BEAM_UNITS = [
    (r"u_window/", "window"),
    (r"u_histogram/u_bank[01]/", "histogram SRAMs"),
    (r"u_histogram/", "histogram"),
    (r"u_finder/u_candidates/", "candidate list"),
    (r"u_finder/", "finder"),
    (r"u_record/", "record"),
    (r"u_regs/", "beam registers"),
    (r"^[^/]+$", "top-level glue, repair buffers and diodes"),
]

# Register groups, matched on the register's path with its bit removed
CHIP_GROUPS = [
    (r"u_rx/(high|low)_(data|valid)$", "receiver DDR capture"),
    (r"u_rx/(word|word_valid|word_event)$", "receiver word assembly"),
    (r"u_rx/count_\w+$", "receiver counters"),
    (r"u_rx/u_shot_sync/", "synchronizers"),
    (r"u_rx/", "receiver shot timer, floors and state"),
    (r"u_fifo/g_pointer\[\d\][./]u_\w+_sync/", "synchronizers"),
    (r"u_fifo/(write_count|write_gray|wr_\w+|store_\w+)$", "FIFO write pointers and store"),
    (r"u_fifo/(read_count|read_gray|rd_empty)$", "FIFO read pointers"),
    (r"u_port_[ab]/u_\w+_sync/", "synchronizers"),
    (r"u_port_[ab]/copy_hold$", "port counter copy, port side"),
    (r"u_port_[ab]/copy_core$", "port counter copy, core side"),
    (r"u_port_[ab]/(late_port|floor_idle_port)$", "port configuration copies"),
    (r"u_port_[ab]/", "port handshake and flags"),
    (r"u_leaf_\d/(gain|offset)$", "leaf calibration registers"),
    (r"u_leaf_\d/(capture_word|capture_valid|read_pending)$", "leaf read-data capture"),
    (r"u_leaf_\d/(calibrate_\w+|sum_\w+|out_item|out_valid)$", "leaf pipeline"),
    (r"u_leaf_\d/", "leaf control, credits and tags"),
    (r"u_queue_[ab]/ring\[\d+\]$", "node queue ring entries"),
    (r"u_queue_[ab]/head$", "node queue head"),
    (r"u_queue_[ab]/next$", "node queue next"),
    (r"u_queue_[ab]/", "node queue pointers and valid bits"),
    (r"u_node_\d/(out_item|out_valid)$", "node output register"),
    (r"u_node_\d/", "node compare state and credits"),
    (r"u_dispatch/(ev_[ab]_\w+)$", "dispatch beam outputs"),
    (r"u_dispatch/", "dispatch stage and frame tracking"),
    (r"u_link_\w+/", "link stage"),
    (r"u_merge/(idle_count|hold|port_stopped)", "merge port watchdog"),
    (r"u_merge/", "merge flags and read data"),
    (r"u_out/(queue|queue_count|queue_head|queue_tail)$", "pep_out record and event queue"),
    (r"u_out/token_\w+$", "pep_out rate limit"),
    (r"u_out/(events_sent|events_dropped|records_sent)$", "pep_out counters"),
    (r"u_out/(divider|out_data|out_valid|nibble|fall_\w+)$", "pep_out DDR launch and divider"),
    (r"u_out/", "pep_out packet"),
    (r"u_spi/u_response_sync/", "synchronizers"),
    (r"u_spi/", "SPI shifter"),
    (r"u_reg_hub/u_request_sync/", "synchronizers"),
    (r"u_reg_hub/(control|event_burst|event_rate|floor_idle|late|stop_timeout)$", "hub configuration registers"),
    (r"u_reg_hub/(status|status_bits|status_set|status_phase)$", "hub status"),
    (r"u_reg_hub/", "register bus stages"),
    (r"u_clocking/shot_\w+$", "shot count"),
    (r"(u_clocking|u_pipeline_reset)/", "reset synchronizers"),
    (r"scan_lockup_", "scan lockup latches"),
    (r"u_beam_[ab]$", "pep_beam block"),
]

BEAM_GROUPS = [
    (r"u_window/(active_shift|active_start)$", "window registers"),
    (r"u_window/(in_\w+|sub_\w+|bin_\w+|item_\w+|hit_time)$", "window stage pipeline"),
    (r"u_window/", "window counters and frame state"),
    (r"u_histogram/", "histogram pipeline"),
    (r"u_finder/u_candidates/", "candidate list"),
    (r"u_finder/(multiplicand|multiplier|multiply_step|product|threshold)$", "finder threshold multiplier"),
    (r"u_finder/", "finder state"),
    (r"u_record/", "record"),
    (r"u_regs/(win_\w+|step_limit|thr_\w+|recenter_enable)$", "beam configuration registers"),
    (r"u_regs/", "beam status and read data"),
    (r"^[^/]+$", "block glue"),
]


def classify(rules, name, what):
    for pattern, label in rules:
        if re.search(pattern, name):
            return label
    raise Fault(f"{what} {name} matches no rule")


# -----------------------------------------------------------------------------
# Sign-off's outputs
# -----------------------------------------------------------------------------

def need(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Fault(f"missing {path}")
    return path


def read_instances(run_dir):
    table = {}
    with open(need(pathlib.Path(run_dir) / "power/instances.tsv")) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Fault(f"unexpected instances.tsv header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, cell = fields[0], fields[1]
                total = float(fields[5])
                parts = [float(value) for value in fields[2:5]]
            except (IndexError, ValueError):
                raise Fault(f"instances.tsv line {number} cannot be read: {line.strip()}")
            if len(fields) != 6 or abs(sum(parts) - total) > 1e-9 + 1e-6 * abs(total):
                raise Fault(f"instances.tsv line {number} cannot be read: {line.strip()}")
            table[name] = (cell, total)
    if not table:
        raise Fault("instances.tsv holds no instance")
    return table


def read_groups(run_dir):
    registers, tree = set(), set()
    with open(need(pathlib.Path(run_dir) / "power/clocks.log")) as stream:
        for line in stream:
            match = re.match(r"GROUP (sequential|clock) (\S+)$", line.strip())
            if match:
                (registers if match.group(1) == "sequential" else tree).add(match.group(2))
    if not registers or not tree:
        raise Fault(f"no register or clock group in {run_dir}/power/clocks.log")
    return registers, tree


def read_report(run_dir):
    with open(need(pathlib.Path(run_dir) / "report.json")) as stream:
        report = json.load(stream)
    figures = report.get("figures", {})
    for key in ("power_mw", "workload_ns", "clock_power_mw", "sequential_power_mw",
                "combinational_power_mw", "macro_power_mw", "pad_power_mw"):
        if key not in figures:
            raise Fault(f"{run_dir}/report.json has no figure {key}")
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    block_mw = {}
    for note in notes:
        match = re.match(r"each (\w+) counts with the ([\d.]+) mW of its own run", note)
        if match:
            block_mw[match.group(1)] = float(match.group(2))
    return figures, block_mw


def read_split(path):
    clock_pin, fanout = {}, {}
    with open(need(path)) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "CLOCK_PIN" and len(fields) == 3:
                try:
                    clock_pin[fields[1]] = float(fields[2])
                except ValueError:
                    raise Fault(f"{path} line {number} cannot be read")
            elif fields[0] == "FANOUT" and len(fields) >= 2:
                fanout.setdefault(fields[1], []).extend(fields[2:])
            else:
                raise Fault(f"{path} line {number} cannot be read: {line.strip()}")
    if not clock_pin:
        raise Fault(f"{path} holds no clock pin power")
    return clock_pin, fanout


# -----------------------------------------------------------------------------
# One window: each instance's power in its category and register group
# -----------------------------------------------------------------------------

def register_name(instance):
    return re.sub(r"\$_.*$", "", instance)


def category(cell, name, registers, tree):
    if cell.startswith("sg13g2_IOPad") or cell.startswith("sg13g2_Corner") or cell.startswith("sg13g2_Filler"):
        return "pad"
    if not cell.startswith("sg13g2_"):
        return "macro"
    if name in tree:
        return "clock"
    if name in registers:
        return "sequential"
    return "combinational"


def sink_groups(fanout, tree, label):
    """Register or macro sinks under every clock tree instance, by group."""
    below = {}

    def visit(name, path):
        if name in below:
            return below[name]
        if name in path:
            raise Fault(f"clock tree loop through {name}")
        counts = collections.Counter()
        for load in fanout.get(name, []):
            if load in tree and load in fanout:
                counts.update(visit(load, path | {name}))
            elif load in tree:
                # a balance load drives nothing, so its driver's power goes to the real sinks
                continue
            else:
                sink = label(load)
                if sink is not None:
                    counts[sink] += 1
        below[name] = counts
        return counts

    for name in tree:
        visit(name, frozenset())
    return below


def window(instances, split, registers, tree, unit_rules, group_of_register, block_mw):
    clock_pin, fanout = split
    cells = collections.defaultdict(lambda: collections.Counter())
    groups = collections.defaultdict(lambda: collections.Counter())
    unit_of = {}

    def place(name):
        if name not in unit_of:
            unit_of[name] = classify(unit_rules, name, "instance")
        return unit_of[name]

    def group_label(name):
        if name not in instances:
            raise Fault(f"clock sink {name} is not in instances.tsv")
        cell = instances[name][0]
        if cell.startswith("sg13g2_antenna"):
            return None
        if cell.startswith("sg13g2_IOPad"):
            return ("pads", "pads")
        if not cell.startswith("sg13g2_"):
            return (place(name), "macro clock pins")
        if name in registers:
            return (place(name), group_of_register(name))
        return (place(name), "logic clocked from the tree")

    below = sink_groups(fanout, tree, group_label)

    for name, (cell, total) in instances.items():
        kind = category(cell, name, registers, tree)
        watts = total
        if kind == "macro" and not cell.startswith("RM_"):
            watts = block_mw.get(cell, 0.0) * 1e-3
        if kind == "clock":
            counts = below.get(name, collections.Counter())
            sinks = sum(counts.values())
            if sinks == 0:
                cells["clock tree without a register sink"]["tree"] += watts
                continue
            for (unit, group), count in counts.items():
                share = watts * count / sinks
                cells[unit]["tree"] += share
                groups[(unit, group)]["tree"] += share
            continue
        unit = place(name)
        if kind == "sequential":
            if cell.startswith("sg13g2_") and name not in clock_pin:
                raise Fault(f"register {name} has no clock pin power")
            pin = clock_pin.get(name, 0.0)
            group = group_of_register(name)
            cells[unit]["pin"] += pin
            cells[unit]["flop"] += watts - pin
            groups[(unit, group)]["pin"] += pin
            groups[(unit, group)]["flop"] += watts - pin
            groups[(unit, group)]["bits"] += 1
        elif kind == "combinational":
            cells[unit]["logic"] += watts
        elif kind == "macro":
            cells[unit]["macro"] += watts
        else:
            cells[unit]["pad"] += watts
    return cells, groups


def rest_of(whole, traffic, whole_ns, traffic_ns):
    rest = collections.defaultdict(lambda: collections.Counter())
    rest_ns = whole_ns - traffic_ns
    for key in set(whole) | set(traffic):
        for column in set(whole[key]) | set(traffic[key]):
            if column == "bits":
                rest[key][column] = whole[key][column]
            else:
                rest[key][column] = (whole[key][column] * whole_ns - traffic[key][column] * traffic_ns) / rest_ns
    return rest


# -----------------------------------------------------------------------------
# Load rates from a value trace of the RTL
# -----------------------------------------------------------------------------

class Trace:
    def __init__(self, path, top):
        self.codes = {}
        self.changes = collections.defaultdict(list)
        scope = []
        wanted = None
        with open(need(path)) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    path_name = ".".join(scope + [words[4]])
                    if path_name.startswith(top + "."):
                        self.codes.setdefault(path_name[len(top) + 1:], words[3])
                elif words[0] == "$enddefinitions":
                    break
            if not self.codes:
                raise Fault(f"{path} has no signal under {top}")
            wanted = set(self.codes.values())
            time = 0
            for line in stream:
                head = line[0]
                if head == "#":
                    time = int(line[1:])
                elif head in "01xz":
                    code = line[1:].strip()
                    if code in wanted:
                        self._note(code, time, head)
                elif head == "b":
                    value, code = line[1:].split()
                    if code in wanted:
                        self._note(code, time, value)
        self.end = time

    def _note(self, code, time, value):
        times = self.changes[code]
        if times and times[-1][0] == time:
            times[-1] = (time, value)
        else:
            times.append((time, value))

    def code(self, name):
        return self.codes.get(name)

    def rises(self, name):
        code = self.code(name)
        if code is None:
            raise Fault(f"trace has no {name}")
        return [time for time, value in self.changes[code] if value == "1"]

    def falls(self, name):
        code = self.code(name)
        if code is None:
            raise Fault(f"trace has no {name}")
        return [time for time, value in self.changes[code] if value == "0"]

    def load_times(self, code):
        """Times at which the value changes from one known value to another."""
        times, last = [], None
        for time, value in self.changes[code]:
            if last is not None and value != last and "x" not in value and "x" not in last:
                times.append(time)
            last = value
        return times


def vector_of(trace, register):
    """RTL vector of a register bit and its trace codes, or the bare name and none."""
    name = re.sub(r"\$_.*$", "", register)
    dotted = ".".join(re.split(r"[/]", name))
    candidate = dotted
    while True:
        code = trace.code(candidate) if trace else None
        if code is not None:
            return candidate.replace(".", "/"), [code]
        if not re.search(r"\[\d+\]$", candidate):
            break
        candidate = re.sub(r"\[\d+\]$", "", candidate)
    # An unpacked array that synthesis flattened into one vector counts whole
    if trace:
        element = re.compile(re.escape(candidate) + r"\[\d+\]$")
        codes = [code for path, code in trace.codes.items() if element.match(path)]
        if codes:
            return candidate.replace(".", "/"), codes
    return re.sub(r"(\[\d+\])+$", "", name), []


def rates(trace, vectors, windows, clock_periods_ps, clock_of, group_of):
    """Share of clock cycles in which a register group loads a new value.

    The first figure is the mean over the group's registers, the second the
    mean over module instances of the share in which any of its registers loads."""
    result = collections.defaultdict(dict)
    for window_name, spans in windows.items():
        length = sum(end - start for start, end in spans)
        per_group = collections.defaultdict(list)
        any_load = collections.defaultdict(set)
        for vector, codes in vectors.items():
            if not codes:
                continue
            group = group_of(vector)
            cycles = length / clock_periods_ps[clock_of(group)]
            loads = set()
            for code in codes:
                loads.update(time for time in trace.load_times(code)
                             if any(start < time <= end for start, end in spans))
            per_group[group].append(len(loads) / cycles)
            any_load[(group, vector.rsplit("/", 1)[0])].update(loads)
        for group, values in per_group.items():
            cycles = length / clock_periods_ps[clock_of(group)]
            shares = [len(loads) / cycles for (name, _), loads in any_load.items() if name == group]
            result[group][window_name] = (sum(values) / len(values), sum(shares) / len(shares), len(values))
    return result


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def rst_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.2f}"


def unit_rows(cells, order):
    rows = []
    totals = collections.Counter()
    for unit in order + sorted(set(cells) - set(order)):
        if unit not in cells:
            continue
        values = cells[unit]
        total = sum(values[column] for column in ("pin", "flop", "logic", "tree", "macro", "pad"))
        rows.append([unit, mw(values["pin"]), mw(values["flop"]), mw(values["logic"]), mw(values["tree"]),
                     mw(values["macro"] + values["pad"]), mw(total)])
        for column in ("pin", "flop", "logic", "tree", "macro", "pad"):
            totals[column] += values[column]
    rows.append(["total", mw(totals["pin"]), mw(totals["flop"]), mw(totals["logic"]), mw(totals["tree"]),
                 mw(totals["macro"] + totals["pad"]), mw(sum(totals.values()))])
    return rows, totals


UNIT_HEADER = ["Unit", "Clock pins", "Register rest", "Logic", "Clock tree", "Macro, pad", "Total (mW)"]


PORT_GROUPS = {"receiver DDR capture", "receiver word assembly", "receiver counters",
               "receiver shot timer, floors and state", "FIFO write pointers and store",
               "port counter copy, port side", "port configuration copies"}
SCK_GROUPS = {"SPI shifter"}


def clock_of(group):
    if group in PORT_GROUPS:
        return "port"
    if group in SCK_GROUPS:
        return "sck"
    return "core"


def rate_text(entry, window_name):
    if window_name not in entry:
        return "n/a"
    mean, anyone, count = entry[window_name]
    return f"{mean:.3f} / {anyone:.3f}"


def group_rows(groups_by_window, rate_table, windows):
    merged = collections.defaultdict(lambda: collections.defaultdict(collections.Counter))
    for window_name, groups in groups_by_window.items():
        for (unit, group), values in groups.items():
            merged[group][window_name].update(values)
    rows = []
    ordered = sorted(merged, key=lambda group: -(merged[group]["whole"]["pin"] + merged[group]["whole"]["tree"]))
    for group in ordered:
        row = [group, int(merged[group]["whole"]["bits"])]
        for window_name in groups_by_window:
            values = merged[group][window_name]
            row += [mw(values["pin"]), mw(values["tree"])]
        entry = rate_table.get(group, {})
        row += [rate_text(entry, window_name) for window_name in windows]
        rows.append(row)
    return rows


def traffic_window(trace, names):
    starts = [trace.rises(name)[0] for name in names if trace.rises(name)]
    ends = [trace.falls(name)[-1] for name in names if trace.falls(name)]
    if len(starts) != len(names) or len(ends) != len(names):
        raise Fault("the trace shows no TDC traffic")
    return min(starts), max(ends)


def check_window(run_dir, start_ps, end_ps):
    with open(need(pathlib.Path(run_dir) / "report.json")) as stream:
        notes = json.load(stream).get("checks", {}).get("power", {}).get("notes", [])
    for note in notes:
        match = re.match(r"activity is counted from ([\d.]+) to ([\d.]+) ns", note)
        if match:
            start, end = float(match.group(1)), float(match.group(2))
            if abs(start - start_ps / 1000) > 1.0 or abs(end - end_ps / 1000) > 1.0:
                raise Fault(f"the traffic run counts {start} to {end} ns, the trace's traffic is "
                            f"{start_ps / 1000} to {end_ps / 1000} ns")
            return
    raise Fault(f"{run_dir}/report.json does not state its power window")


def main():
    parser = argparse.ArgumentParser(description="Power by unit and register group from sign-off's power runs")
    parser.add_argument("--level", choices=["pep_chip", "pep_beam"], required=True)
    parser.add_argument("--whole", required=True, help="sign-off run folder of the whole workload")
    parser.add_argument("--whole-split", required=True, help="power_split.tcl output for that run")
    parser.add_argument("--traffic", help="sign-off run folder of the traffic window")
    parser.add_argument("--traffic-split", help="power_split.tcl output for that run")
    parser.add_argument("--trace", required=True, help="value trace of the level's own workload run")
    parser.add_argument("--inside", help="value trace of the chip's workload, for pep_beam")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chip = args.level == "pep_chip"
    if chip and not (args.traffic and args.traffic_split):
        raise Fault("pep_chip needs --traffic and --traffic-split")
    if not chip and not args.inside:
        raise Fault("pep_beam needs --inside")
    unit_rules = CHIP_UNITS if chip else BEAM_UNITS
    group_rules = CHIP_GROUPS if chip else BEAM_GROUPS
    order = [label for _, label in unit_rules]

    # RTL vector and register group of every register bit
    trace = Trace(args.trace, "power_trace.bench.dut")
    registers, tree = read_groups(args.whole)
    instances = read_instances(args.whole)
    vector = {name: vector_of(trace, name) for name in registers}

    def group_of(path):
        return classify(group_rules, path, "register")

    def group_of_register(name):
        return group_of(vector[name][0])

    # Power in each window
    whole_figures, block_mw = read_report(args.whole)
    cells, groups = window(instances, read_split(args.whole_split), registers, tree,
                           unit_rules, group_of_register, block_mw)
    whole_ns = whole_figures["workload_ns"]
    windows = {"whole": (cells, groups)}

    # Every watt of sign-off's figure must land in a unit
    counted = sum(sum(values[column] for column in ("pin", "flop", "logic", "tree", "macro", "pad"))
                  for values in cells.values())
    if abs(counted * 1e3 - whole_figures["power_mw"]) > 0.01:
        raise Fault(f"units add up to {counted * 1e3:.3f} mW, sign-off gives {whole_figures['power_mw']:.3f} mW")

    if chip:
        traffic_figures, _ = read_report(args.traffic)
        start_ps, end_ps = traffic_window(trace, ["tdc_a_valid", "tdc_b_valid"])
        check_window(args.traffic, start_ps, end_ps)
        traffic_cells, traffic_groups = window(read_instances(args.traffic), read_split(args.traffic_split),
                                               registers, tree, unit_rules, group_of_register, block_mw)
        traffic_ns = traffic_figures["workload_ns"]
        windows["traffic"] = (traffic_cells, traffic_groups)
        windows["rest"] = (rest_of(cells, traffic_cells, whole_ns, traffic_ns),
                           rest_of(groups, traffic_groups, whole_ns, traffic_ns))
        spans = {"traffic": [(start_ps, end_ps)], "rest": [(0, start_ps), (end_ps, trace.end)]}
    else:
        spans = {"own bench": [(0, trace.end)]}

    # Load rates of the level's registers
    periods = {"core": 7142.8, "port": 20000.0, "sck": 100000.0}
    vectors = {}
    for name in registers:
        if instances.get(name, ("",))[0].startswith("sg13g2_"):
            vectors[vector[name][0]] = vector[name][1]
    rate_table = rates(trace, vectors, spans, periods, clock_of, group_of)
    missing = sorted(name for name, codes in vectors.items() if not codes)
    rate_windows = list(spans)
    if not chip:
        inside = Trace(args.inside, "power_trace.bench.dut")
        start_ps, end_ps = traffic_window(inside, ["tdc_a_valid", "tdc_b_valid"])
        inside_spans = {"chip traffic": [(start_ps, end_ps)], "chip rest": [(0, start_ps), (end_ps, inside.end)]}
        for copy in ("u_core/u_beam_a", "u_core/u_beam_b"):
            copy_vectors = {}
            for name in vectors:
                found, codes = vector_of(inside, f"{copy}/{name}")
                copy_vectors[found] = codes
            copy_table = rates(inside, copy_vectors, inside_spans, periods, clock_of,
                               lambda path: group_of(path.split("/", 2)[2]))
            for group, values in copy_table.items():
                for window_name, value in values.items():
                    rate_table[group][f"{window_name} {copy[-1].upper()}"] = value
        rate_windows += [f"{name} {beam}" for name in inside_spans for beam in "AB"]

    # Tables
    text = []
    titles = {"whole": "whole workload", "traffic": "TDC traffic", "rest": "rest of the workload"}
    for window_name, (window_cells, _) in windows.items():
        rows, totals = unit_rows(window_cells, order)
        text.append(rst_table(f"{args.level}, {titles[window_name]} (mW)", UNIT_HEADER, rows))
    header = ["Register group", "Bits"]
    for window_name in windows:
        header += [f"Pins, {window_name}", f"Tree, {window_name}"]
    header += [f"Rate, {name}" for name in rate_windows]
    text.append(rst_table(f"{args.level} register groups (mW; rate as mean per register / any register)",
                          header, group_rows({name: groups for name, (_, groups) in windows.items()},
                                             rate_table, rate_windows)))
    if missing:
        text.append("Registers without a load rate (no RTL name in the trace): " + ", ".join(missing) + ".\n")
    if chip:
        text.append(f"Windows: whole {whole_ns:.1f} ns, traffic {start_ps / 1000:.1f} to {end_ps / 1000:.1f} ns "
                    f"({traffic_ns:.1f} ns), rest {whole_ns - traffic_ns:.1f} ns.\n")
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text("\n".join(text))
    print(f"power split: {args.level} written to {args.out}")


if __name__ == "__main__":
    try:
        main()
    except Fault as fault:
        print(f"power split: {fault}", file=sys.stderr)
        sys.exit(1)

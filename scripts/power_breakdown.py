import argparse
import bisect
import collections
import json
import re
import statistics
import sys
from pathlib import Path


class BreakdownError(Exception):
    pass


def fail(text):
    raise BreakdownError(text)


def plain(name):
    return name.replace("\\", "")


def read_tsv(path, columns):
    if not path.is_file():
        fail(f"cannot read {path}")
    rows = []
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[: len(columns)] != columns:
            fail(f"{path}: header {header} is not {columns}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            rows.append(dict(zip(header, fields)))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


# LIBERTY
# Only the groups and attributes of the few cells that the estimates need are read.

def liberty_cells(path, names):
    if not path.is_file():
        fail(f"cannot read {path}")
    text = path.read_text()
    cells = {}
    for name in names:
        match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name), text)
        if not match:
            fail(f"{path}: no cell {name}")
        cells[name] = parse_group(text, match.end())[0]
    return cells


def parse_group(text, position):
    group = {"attributes": {}, "groups": []}
    token = re.compile(r"\s*(?:(\})|([\w.]+)\s*\(([^)]*)\)\s*(\{|;)|([\w.]+)\s*:\s*([^;]*);)", re.S)
    while True:
        text_rest = token.match(text, position)
        if not text_rest:
            fail(f"Liberty parse stopped at '{text[position:position + 60]}'")
        position = text_rest.end()
        if text_rest.group(1):
            return group, position
        if text_rest.group(2):
            kind, argument, opener = text_rest.group(2), text_rest.group(3), text_rest.group(4)
            if opener == "{":
                child, position = parse_group(text, position)
                child["kind"] = kind
                child["name"] = argument.strip().strip('"')
                group["groups"].append(child)
            else:
                group["attributes"][kind] = argument.replace("\\\n", "").strip()
        else:
            group["attributes"][text_rest.group(5)] = text_rest.group(6).strip().strip('"')


def values_of(text):
    return [[float(item) for item in row.split(",")] for row in re.findall(r'"([^"]*)"', text)]


def table(group):
    values = values_of(group["attributes"]["values"])
    index_1 = values_of(group["attributes"].get("index_1", '"0"'))[0]
    index_2 = values_of(group["attributes"]["index_2"])[0] if "index_2" in group["attributes"] else None
    return index_1, index_2, values


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    position = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    fraction = (value - axis[position]) / (axis[position + 1] - axis[position])
    return position, position + 1, fraction


def lookup(group, slew, load=None):
    index_1, index_2, values = table(group)
    low, high, fraction = interpolate(index_1, slew)
    if index_2 is None:
        row = [values[0][low], values[0][high]] if len(values) == 1 else [values[low][0], values[high][0]]
        return row[0] + (row[1] - row[0]) * fraction
    left, right, fraction_2 = interpolate(index_2, load)
    at_low = values[low][left] + (values[low][right] - values[low][left]) * fraction_2
    at_high = values[high][left] + (values[high][right] - values[high][left]) * fraction_2
    return at_low + (at_high - at_low) * fraction


def pin(cell, name):
    for group in cell["groups"]:
        if group["kind"] == "pin" and group["name"] == name:
            return group
    fail(f"Liberty pin {name} missing")


def pin_capacitance(cell, name):
    return float(pin(cell, name)["attributes"]["capacitance"])


def transition_energy(cell, pin_name, slew, load=None, related=None):
    """Mean energy (pJ) of one transition, over rise, fall and every 'when' state."""
    energies = []
    for group in pin(cell, pin_name)["groups"]:
        if group["kind"] != "internal_power":
            continue
        if related and group["attributes"].get("related_pin", "").strip('"') != related:
            continue
        for edge in group["groups"]:
            if edge["kind"] in ("rise_power", "fall_power"):
                energies.append(lookup(edge, slew, load))
    if not energies:
        fail(f"no internal power on pin {pin_name}")
    return sum(energies) / len(energies)


def output_slew(cell, pin_name, slew, load):
    slews = []
    for group in pin(cell, pin_name)["groups"]:
        if group["kind"] == "timing":
            for edge in group["groups"]:
                if edge["kind"] in ("rise_transition", "fall_transition"):
                    slews.append(lookup(edge, slew, load))
    return max(slews)


# SDC
# Minimum input delays by port, from the set_input_delay lines of the mode's SDC.

def port_pattern(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def min_input_delays(path, ports):
    if not path.is_file():
        fail(f"cannot read {path}")
    variables = {}
    delays = {}
    for number_, line in enumerate(path.read_text().splitlines(), start=1):
        line = line.strip()
        found = re.match(r"set (\w+) \[get_ports \{([^}]*)\}\]$", line)
        if found:
            variables[found.group(1)] = found.group(2).split()
            continue
        if not line.startswith("set_input_delay") or " -min " not in line:
            continue
        found = re.match(r"set_input_delay .*-min (\S+) (?:\$(\w+)|\[get_ports \{([^}]*)\}\])$", line)
        if not found:
            fail(f"{path}:{number_}: unparsed input delay '{line}'")
        patterns = variables.get(found.group(2)) if found.group(2) else found.group(3).split()
        if patterns is None:
            fail(f"{path}:{number_}: unknown port list ${found.group(2)}")
        for pattern in patterns:
            matcher = port_pattern(pattern)
            matched = [port for port in ports if matcher.match(port)]
            if not matched:
                fail(f"{path}:{number_}: {pattern} matches no port")
            for port in matched:
                delays[port] = float(found.group(1))
    return delays


# NAMES

def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if parts[0] == "u_tail_fir" and parts[1].startswith("g_lane"):
        return parts[0] + "." + parts[1]
    return parts[0]


def register_group(name):
    base = re.sub(r"\$.*$", "", name)
    base = re.sub(r"\[\d+\]", "[*]", base)
    base = re.sub(r"_\d+$", "_*", base)
    return base


def gate_group(name):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"_\d+(\.u_cell)$", r"_*\1", name))


def position(row):
    if int(row["registers"]) + int(row["macros"]) > 0:
        return "leaf"
    return "trunk" if int(row["fanout"]) > 0 else "load only"


# RST

def table_rst(headers, rows, title=None):
    cells = [[str(item) for item in row] for row in rows]
    widths = [max(len(headers[i]), *(len(row[i]) for row in cells)) if cells else len(headers[i]) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = []
    if title:
        lines += [title, "~" * len(title), ""]
    lines.append(rule)
    lines.append("  ".join(headers[i].ljust(widths[i]) for i in range(len(headers))).rstrip())
    lines.append(rule)
    for row in cells:
        lines.append("  ".join((row[i].rjust(widths[i]) if i else row[i].ljust(widths[i])) for i in range(len(headers))).rstrip())
    lines.append(rule)
    lines.append("")
    return lines


def mw(watts):
    return f"{watts * 1e3:.3f}"


def uw(watts):
    return f"{watts * 1e6:.2f}"


class Sum:
    def __init__(self):
        self.count = 0
        self.area = 0.0
        self.internal = 0.0
        self.switching = 0.0
        self.leakage = 0.0

    def add(self, row):
        self.count += 1
        self.area += row["area"]
        self.internal += row["internal"]
        self.switching += row["switching"]
        self.leakage += row["leakage"]

    @property
    def total(self):
        return self.internal + self.switching + self.leakage

    def cells(self, grand):
        return [self.count, f"{self.area:.0f}", mw(self.internal), mw(self.switching), mw(self.leakage),
                mw(self.total), f"{100 * self.total / grand:.1f}"]


SUM_HEADERS = ["cells", "area um2", "internal mW", "switching mW", "leakage mW", "total mW", "share %"]


def sums_table(title, key_header, sums, grand, order=None, limit=None):
    keys = order if order else sorted(sums, key=lambda key: -sums[key].total)
    rows = [[key] + sums[key].cells(grand) for key in keys[:limit] if key in sums]
    return table_rst([key_header] + SUM_HEADERS, rows, title)


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, type=Path)
    parser.add_argument("--dump", required=True, type=Path)
    parser.add_argument("--sdc", required=True, type=Path)
    parser.add_argument("--liberty", required=True, type=Path)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    report_path = arguments.run / "report.json"
    if not report_path.is_file():
        fail(f"cannot read {report_path}")
    figures = json.loads(report_path.read_text())["figures"]
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns", "workload_energy_nj"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{report_path}: no figure {key}")

    # POWER AND CELLS
    cells = {plain(row["instance"]): row for row in read_tsv(arguments.dump / "cells.tsv", ["instance", "master", "area_um2", "macro"])}
    power = []
    instances_path = arguments.run / "power" / "instances.tsv"
    for index, row in enumerate(read_tsv(instances_path, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]), start=2):
        where = f"{instances_path}:{index}"
        entry = {
            "name": row["instance"], "master": row["cell"],
            "internal": number(row["internal_w"], where), "switching": number(row["switching_w"], where),
            "leakage": number(row["leakage_w"], where), "total": number(row["total_w"], where),
        }
        if abs(entry["internal"] + entry["switching"] + entry["leakage"] - entry["total"]) > 1e-12 + 1e-6 * abs(entry["total"]):
            fail(f"{where}: parts do not add up to the total")
        cell = cells.get(entry["name"])
        if cell is None:
            fail(f"{where}: {entry['name']} is not in the database")
        if cell["master"] != entry["master"]:
            fail(f"{where}: {entry['name']} is {entry['master']} in the power run, {cell['master']} in the database")
        entry["area"] = float(cell["area_um2"])
        entry["macro"] = cell["macro"] == "1"
        power.append(entry)
    if len(power) != len(cells):
        fail(f"{len(power)} instances in the power run, {len(cells)} in the database")
    grand = sum(entry["total"] for entry in power)
    if abs(grand * 1e3 - figures["power_mw"]) > 0.005:
        fail(f"instance total {grand * 1e3:.4f} mW differs from power_mw {figures['power_mw']:.4f}")

    tree = {plain(row["instance"]): row for row in read_tsv(arguments.dump / "clock.tsv",
            ["instance", "master", "role", "domain", "level", "driver", "gate", "fanout", "registers", "macros", "gates", "load_pf"])}
    sinks = {plain(row["instance"]): row for row in read_tsv(arguments.dump / "sinks.tsv",
             ["instance", "master", "kind", "domain", "gate", "driver"])}
    hold = {plain(row["instance"]): row for row in read_tsv(arguments.dump / "hold.tsv",
            ["instance", "master", "start", "start_kind", "end", "end_kind"])}
    ports = [plain(row["port"]) for row in read_tsv(arguments.dump / "ports.tsv", ["port", "direction"])]
    register_masters = {row["master"] for row in sinks.values() if row["kind"] == "register"}

    # CLASSES
    for entry in power:
        name, master = entry["name"], entry["master"]
        if name in tree:
            entry["class"] = "clock gate" if tree[name]["role"] == "gate" else "clock tree"
        elif entry["macro"]:
            entry["class"] = "SRAM"
        elif name in sinks:
            entry["class"] = "register"
        elif master in register_masters or re.match(r"sg13g2_s?lgcp_", master):
            fail(f"{name} ({master}) is a register or clock gate off every clock tree")
        elif name in hold:
            entry["class"] = "hold delay"
        elif re.match(r"sg13g2_(fill|decap|antenna|tie)", master):
            entry["class"] = "fill, antenna and tie"
        elif master.startswith("sg13g2_"):
            entry["class"] = "datapath"
        else:
            fail(f"cannot classify {name} ({master})")

    # UNITS
    # Flattened logic has no hierarchy in its name, so it takes the unit of the nearest load that has one.
    loads_of = {}
    inputs_of = collections.defaultdict(list)
    driver_of = {}
    for row in read_tsv(arguments.dump / "nets.tsv", ["net", "driver", "loads"]):
        driver = plain(row["driver"])
        loads = [plain(load) for load in row["loads"].split()]
        driver_of[row["net"]] = driver
        loads_of[driver] = loads
        for load in loads:
            inputs_of[load].append(row["net"])
    by_name = {entry["name"]: entry for entry in power}
    unit = {}
    queue = collections.deque()
    for entry in power:
        named = unit_of(entry["name"])
        if entry["class"] in ("clock tree",):
            gate = plain(tree[entry["name"]]["gate"])
            named = unit_of(gate) if gate != "-" else "clock root"
        if named:
            unit[entry["name"]] = named
            queue.append(entry["name"])
    for port in ports:
        unit["port:" + port] = "top ports"
        queue.append("port:" + port)
    while queue:
        current = queue.popleft()
        if current in tree:
            continue
        for net in inputs_of.get(current, []):
            driver = driver_of[net]
            if driver in by_name and driver not in unit:
                unit[driver] = unit[current]
                queue.append(driver)
    for entry in power:
        if entry["name"] not in unit:
            sources = [unit.get(driver_of[net]) for net in inputs_of.get(entry["name"], [])]
            sources = [source for source in sources if source]
            unit[entry["name"]] = sources[0] if sources else "top level"
        entry["unit"] = unit[entry["name"]]

    # GROUPS
    classes = collections.defaultdict(Sum)
    for entry in power:
        classes[entry["class"]].add(entry)

    lines = [arguments.title, "=" * len(arguments.title), ""]
    lines += [f"Generated by ``scripts/power_breakdown.py`` from the sign-off run ``{arguments.run}`` and its "
              f"instance power table. Power is sign-off's, at the typical corner on the locked workload. "
              f"The instance total is {grand * 1e3:.3f} mW against the report's {figures['power_mw']:.3f} mW.", ""]

    lines += table_rst(["group", "power mW"], [
        ["clock network", f"{figures['clock_power_mw']:.3f}"],
        ["sequential", f"{figures['sequential_power_mw']:.3f}"],
        ["combinational", f"{figures['combinational_power_mw']:.3f}"],
        ["macro", f"{figures['macro_power_mw']:.3f}"],
        ["internal", f"{figures['internal_power_mw']:.3f}"],
        ["switching", f"{figures['switching_power_mw']:.3f}"],
        ["leakage", f"{figures['leakage_power_mw']:.3f}"],
        ["total", f"{figures['power_mw']:.3f}"],
        ["workload energy (nJ)", f"{figures['workload_energy_nj']:.0f}"],
        ["workload length (ns)", f"{figures['workload_ns']:.0f}"],
    ], "Report groups")

    order = ["clock tree", "clock gate", "register", "SRAM", "hold delay", "datapath", "fill, antenna and tie"]
    lines += sums_table("By kind of cell", "kind", classes, grand, order)

    # CLOCK TREE
    tree_sums = collections.defaultdict(Sum)
    for entry in power:
        if entry["class"] == "clock tree":
            row = tree[entry["name"]]
            leaf = position(row)
            tree_sums[(row["domain"], row["master"], leaf)].add(entry)
    keys = sorted(tree_sums, key=lambda key: (key[0], -tree_sums[key].total))
    rows = [[f"{key[0]} {key[1]} {key[2]}"] + tree_sums[key].cells(grand) for key in keys]
    lines += table_rst(["clock, cell, position"] + SUM_HEADERS, rows, "Clock tree cells by domain, size and position")

    gate_sums = collections.defaultdict(Sum)
    for entry in power:
        if entry["class"] == "clock gate":
            gate_sums[gate_group(entry["name"])].add(entry)
    lines += sums_table("Clock gates", "gate", gate_sums, grand)

    # REGISTERS
    register_sums = collections.defaultdict(Sum)
    for entry in power:
        if entry["class"] == "register":
            gated = "gated" if sinks[entry["name"]]["gate"] not in ("-", "u_run_control.u_root_gate.u_cell") else "ungated"
            register_sums[f"{entry['unit']} ({sinks[entry['name']]['domain']}, {gated})"].add(entry)
    lines += sums_table("Registers by unit", "unit (clock, gating below the root)", register_sums, grand, sorted(register_sums))

    sram_sums = {}
    for entry in power:
        if entry["class"] == "SRAM":
            sram_sums[f"{entry['name']} ({entry['master']})"] = Sum()
            sram_sums[f"{entry['name']} ({entry['master']})"].add(entry)
    lines += sums_table("SRAM instances", "instance", sram_sums, grand)

    hold_sums = collections.defaultdict(Sum)
    for entry in power:
        if entry["class"] == "hold delay":
            row = hold[entry["name"]]
            start = row["start_kind"] if row["start_kind"] != "port" else "port " + re.sub(r"\[\d+\]", "[*]", plain(row["start"]))
            hold_sums[f"{entry['master']} behind {start}"].add(entry)
    lines += sums_table("Hold delay cells by start", "cell and start", hold_sums, grand)

    datapath_sums = collections.defaultdict(Sum)
    for entry in power:
        if entry["class"] == "datapath":
            datapath_sums[entry["unit"]].add(entry)
    lines += sums_table("Datapath by unit", "unit", datapath_sums, grand)

    top = sorted(power, key=lambda entry: -entry["total"])[:10]
    lines += table_rst(["instance", "cell", "kind", "total uW"],
                       [[entry["name"], entry["master"], entry["class"], uw(entry["total"])] for entry in top],
                       "Ten largest instances")

    # TREE LEVELS
    # Depth counts from the nearest clock gate or port, so each gate's own tree starts at 1.
    def depth(name):
        steps = 0
        while name in tree and tree[name]["role"] in ("buffer", "inverter"):
            steps += 1
            name = plain(tree[name]["driver"])
        return steps

    level_rows = collections.defaultdict(list)
    for entry in power:
        if entry["class"] == "clock tree" and tree[entry["name"]]["role"] in ("buffer", "inverter"):
            row = tree[entry["name"]]
            gate = plain(row["gate"])
            source = gate_group(gate) if gate != "-" else row["domain"] + " port"
            leaf = position(row)
            level_rows[(source, depth(entry["name"]), leaf, row["master"])].append((entry, row))
    rows = []
    for key in sorted(level_rows):
        members = level_rows[key]
        fanouts = [int(row["fanout"]) for _, row in members]
        loads = [float(row["load_pf"]) for _, row in members]
        rows.append([key[0], key[1], key[2], key[3], len(members), f"{statistics.mean(fanouts):.1f}",
                     f"{1e3 * statistics.mean(loads):.1f}", f"{1e3 * max(loads):.1f}",
                     mw(sum(entry["total"] for entry, _ in members))])
    lines += table_rst(["tree source", "depth", "position", "cell", "cells", "mean fanout", "mean load fF",
                        "max load fF", "total mW"], rows, "Clock tree by source and depth")

    # RESIZING ESTIMATE
    # Each buffer's transition rate is its own internal power over buf_16's energy at its load, so the
    # estimate keeps the workload's gating and only swaps the energy per transition.
    library = liberty_cells(arguments.liberty, ["sg13g2_buf_16", "sg13g2_buf_8", "sg13g2_buf_4", "sg13g2_buf_2",
                                                "sg13g2_slgcp_1", "sg13g2_sdfrbpq_1"])
    slew = 0.1
    voltage = 1.2

    def resize(size_for):
        saving = 0.0
        worst_slew = 0.0
        count = 0
        for entry in power:
            if entry["class"] != "clock tree" or entry["master"] != "sg13g2_buf_16":
                continue
            row = tree[entry["name"]]
            new = size_for(row)
            if new == "sg13g2_buf_16":
                continue
            load = float(row["load_pf"])
            present = library["sg13g2_buf_16"]
            rate = entry["internal"] / (transition_energy(present, "X", slew, load) * 1e-12)
            energy = transition_energy(library[new], "X", slew, load) * 1e-12
            input_delta = (pin_capacitance(present, "A") - pin_capacitance(library[new], "A")) * 1e-12
            saving += entry["internal"] - rate * energy + 0.5 * input_delta * voltage ** 2 * rate
            worst_slew = max(worst_slew, output_slew(library[new], "X", slew, load))
            count += 1
        return count, saving, worst_slew

    def is_leaf(row):
        return int(row["registers"]) + int(row["macros"]) > 0

    scenarios = [
        ("leaves to buf_8", lambda row: "sg13g2_buf_8" if is_leaf(row) else "sg13g2_buf_16"),
        ("leaves to buf_4", lambda row: "sg13g2_buf_4" if is_leaf(row) else "sg13g2_buf_16"),
        ("leaves to buf_4, trunk to buf_8", lambda row: "sg13g2_buf_4" if is_leaf(row) else "sg13g2_buf_8"),
        ("leaves to buf_4 where the load is under 60 fF, else buf_8; trunk to buf_8",
         lambda row: ("sg13g2_buf_4" if float(row["load_pf"]) < 0.06 else "sg13g2_buf_8") if is_leaf(row) else "sg13g2_buf_8"),
    ]
    rows = []
    for label, size_for in scenarios:
        count, saving, worst = resize(size_for)
        rows.append([label, count, mw(saving), f"{100 * saving / grand:.1f}", f"{1e3 * worst:.0f}"])
    lines += table_rst(["change (estimate, typical corner Liberty, 0.1 ns input slew)", "buffers", "saving mW",
                        "of total %", "worst output slew ps"], rows, "Tree buffer resizing, estimate")

    # CLOCK GATE BREAK-EVEN
    flop = library["sg13g2_sdfrbpq_1"]
    icg = library["sg13g2_slgcp_1"]
    flop_cycle = 2 * transition_energy(flop, "CLK", slew)
    icg_cycle = 2 * transition_energy(icg, "CLK", slew)
    break_even = (icg_cycle + flop_cycle) / flop_cycle
    ungated = [entry["internal"] for entry in power if entry["class"] == "register" and sinks[entry["name"]]["domain"] == "core_clk"
               and sinks[entry["name"]]["gate"] in ("-", "u_run_control.u_root_gate.u_cell")]
    gated_icgs = [entry["internal"] for entry in power if entry["class"] == "clock gate"
                  and plain(tree[entry["name"]]["gate"]) in ("-", "u_run_control.u_root_gate.u_cell")]
    measured_flop = statistics.median(ungated) if ungated else 0.0
    measured_icg = statistics.median(gated_icgs) if gated_icgs else 0.0
    lines += table_rst(["figure", "value"], [
        ["sdfrbpq_1 clock pin energy per cycle, Liberty (fJ)", f"{1e3 * flop_cycle:.2f}"],
        ["slgcp_1 clock pin energy per cycle, enable low, Liberty (fJ)", f"{1e3 * icg_cycle:.2f}"],
        ["break-even bits, gate plus its enable register, Liberty", f"{break_even:.1f}"],
        ["median internal power of a core register on the root clock (uW)", uw(measured_flop)],
        ["median internal power of a clock gate on the root clock (uW)", uw(measured_icg)],
        ["break-even bits from those medians, gate plus enable register",
         f"{(measured_icg + measured_flop) / measured_flop:.1f}" if measured_flop else "n/a"],
    ], "Clock gate break-even, estimate")

    group_sums = collections.defaultdict(Sum)
    group_gate = {}
    for entry in power:
        if entry["class"] == "register":
            gate = sinks[entry["name"]]["gate"]
            key = register_group(entry["name"])
            group_sums[key].add(entry)
            group_gate.setdefault(key, set()).add("root" if gate in ("-", "u_run_control.u_root_gate.u_cell") else gate_group(gate))
    rows = []
    for key in sorted(group_sums, key=lambda key: -group_sums[key].internal)[:40]:
        total = group_sums[key]
        rows.append([key, total.count, ", ".join(sorted(group_gate[key]))[:60], f"{1e6 * total.internal / total.count:.2f}",
                     mw(total.internal), mw(total.total)])
    lines += table_rst(["register group", "bits", "clock from", "internal uW per bit", "internal mW", "total mW"],
                       rows, "Register groups by internal power")

    # HOLD STARTS
    delays = min_input_delays(arguments.sdc, ports)
    hold_rows = collections.defaultdict(Sum)
    for entry in power:
        if entry["class"] == "hold delay":
            row = hold[entry["name"]]
            start = plain(row["start"])
            if row["start_kind"] == "port":
                delay = delays.get(start)
                bus = re.sub(r"\[\d+\]", "[*]", start)
                key = f"port {bus}, min input delay {delay if delay is not None else 'none'} ns"
            elif row["start_kind"] == "register":
                key = f"register {register_group(start)}"
            else:
                key = f"{row['start_kind']} in {entry['unit']}"
            end_pin = plain(row["end"]).rsplit("/", 1)[-1] if "/" in row["end"] else row["end_kind"]
            hold_rows[f"{key} -> {end_pin}"].add(entry)
    lines += sums_table("Hold delay cells by start and end pin", "start -> end pin", hold_rows, grand, limit=40)

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines))
    print(f"power_breakdown: {len(power)} instances, {grand * 1e3:.3f} mW, written to {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except BreakdownError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)

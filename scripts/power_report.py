#!/usr/bin/env python3
"""Where the block's power goes, from a sign-off power run.

Reads the sign-off run's power/instances.tsv (every leaf instance, W at the
power corner with the workload's activity), activity/activity.tcl (toggle
rate and duty of every pin), report.json (the run's figures), the limits'
[power] macro_mw (the power that sign-off adds to each macro), and from the
flow's build folder the final netlist (6_final.v), the synthesis netlist
(1_synth.v) and its unit counts (synth_units.txt).

It prints, as reStructuredText tables:

- the standard cells and the macros as sign-off counts them, tied out to
  report.json within 0.01 mW (exit 1 if they do not tie out);
- power by unit and group (flops, clock network, combinational logic,
  repair buffers, macros), each by kind (internal, switching, leakage);
- leakage by threshold flavour;
- each clock gate with its enable's duty and the flops behind it;
- per unit, the share of flop clock edges that load no new value.

Attribution rules (also printed under the tables):

- Cells named by the RTL carry their unit in their name (u_tracker's
  sub-units u_correlator, u_cordic, u_loop and u_pilot split out).
- Unnamed synthesis cells _NNNNN_ belong to the unit whose number range
  holds them, as in scripts/unit_cells.tcl: yosys writes the top's own
  cells, then those that the flattened netlist gained, then each unit in
  the order of its instance name, and each unit holds as many numbers as
  its cell count less its macros and named cells. The tracker is one
  module at synthesis, so its unnamed cells go to the sub-unit whose
  register (D pin), clock gate enable or macro input they reach first,
  walking forward through unnamed cells; the rest stay with the tracker.
- Clock network: the clock gates (ICG cells) and every buffer or inverter
  on the clock nets from the clock ports (core_clk_*, clkbuf_*, delaybuf_*
  among them). Each clock buffer's power is split over the units by the
  register and macro clock pins that it reaches; each gate belongs to the
  unit in its name.
- Repair buffers: buffers that the flow added (placeN, rebufferN, holdN,
  wireN, load_slewN, cloneN, splitN, max_capN, max_lengthN, inputN, outputN)
  belong to the unit of the cell that drives them, through other added
  buffers.
- Cells that none of these rules attributes are counted as 'unattributed';
  the script fails if they hold more than 0.1% of the standard cells' power.
"""

import argparse
import collections
import json
import os
import re
import sys

TIE_MW = 0.01           # tie-out tolerance against report.json, mW
UNATTRIBUTED_MAX = 0.001  # share of standard-cell power allowed unattributed
KINDS = ("internal", "switching", "leakage")
GROUPS = ("flops", "clock network", "combinational", "repair buffers", "macros")
TRACKER_PARTS = ("u_correlator", "u_cordic", "u_loop", "u_pilot")
UNIT_ORDER = ("u_farrow", "u_pfb", "u_tracker", "u_nco", "u_ubuf", "u_axis_out",
              "u_input_sched", "u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_csr",
              "u_reg_bridge", "u_lane_control", "top")
CLOCK_PORTS = ("core_clk", "reg_clk", "rx_fclk0", "rx_fclk1", "rx_fclk2", "rx_fclk3")
ADDED = re.compile(r"^(place|rebuffer|hold|wire|load_slew|clone|split|max_cap|max_length|input|output)\d+$")
CLOCK_NAMES = re.compile(r"^(core_clk_|clkbuf_|delaybuf_)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise Failure(f"cannot read {path}")
    return path


def is_flop(master):
    return re.match(r"^(SDF|DFF|ASYNC_DFF)", master) is not None


def is_icg(master):
    return master.startswith("ICG")


def is_macro(master):
    return "ASAP7_75t" not in master and not master.startswith(("FILLER", "TAPCELL", "DECAP"))


def flavour(master):
    found = re.search(r"_ASAP7_75t_(\w+)$", master)
    return found.group(1) if found else "?"


# ---------------------------------------------------------------- inputs

def read_instances(path):
    rows = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, text in enumerate(handle, 2):
            fields = text.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: cannot parse {text.rstrip()!r}")
            try:
                values = [float(x) for x in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse {text.rstrip()!r}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise Failure(f"{path}:{number}: total is not the sum of its parts")
            rows[fields[0]] = (fields[1], values[0], values[1], values[2])
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


SET_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
# the block that sign-off appends to apply the table in its power session
APPLIER = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
]


def read_activity(path):
    activity = {}
    with open(need(path)) as handle:
        for number, text in enumerate(handle, 1):
            line = text.strip()
            if not line:
                continue
            found = SET_LINE.match(line)
            if found:
                name = re.sub(r"\\(.)", r"\1", found.group(1))
                try:
                    activity[name] = (float(found.group(2)), float(found.group(3)))
                except ValueError:
                    raise Failure(f"{path}:{number}: cannot parse {line!r}")
            elif line not in APPLIER:
                raise Failure(f"{path}:{number}: cannot parse {line!r}")
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


def read_macro_mw(path):
    """[power] macro_mw = { master = mW, ... } of the limits file."""
    text = open(need(path)).read()
    section = re.search(r"^\[power\]\s*$(.*?)(^\[|\Z)", text, re.S | re.M)
    found = section and re.search(r"^macro_mw\s*=\s*\{([^}]*)\}", section.group(1), re.M)
    if not found:
        raise Failure(f"{path}: no [power] macro_mw")
    macro_mw = {}
    for item in found.group(1).split(","):
        key, _, value = item.partition("=")
        macro_mw[key.strip().strip('"')] = float(value)
    return macro_mw


def read_unit_counts(path):
    unit_count, unit_macros = {}, collections.Counter()
    unit = ""
    with open(need(path)) as handle:
        for text in handle:
            found = re.match(r"^=== (\S+|design hierarchy) ===$", text.rstrip())
            if found:
                module = found.group(1)
                sub = re.search(r"\.(u_\w+)$", module)
                unit = sub.group(1) if sub else ("" if module == "design hierarchy" else "top")
                continue
            if not unit:
                continue
            count = re.match(r"^\s+(\d+)\s+\S+\s+cells$", text)
            if count and unit not in unit_count:
                unit_count[unit] = int(count.group(1))
                continue
            macro = re.match(r"^\s+(\d+)\s+-\s+fakeram", text)
            if macro:
                unit_macros[unit] += int(macro.group(1))
    if "top" not in unit_count or len(unit_count) < 2:
        raise Failure(f"{path}: no unit counts")
    return unit_count, unit_macros


def number_ranges(synth_path, units_path):
    """Unit of each unnamed synthesis number, as scripts/unit_cells.tcl finds it."""
    unit_count, unit_macros = read_unit_counts(units_path)
    units = sorted(u for u in unit_count if u != "top")
    numbers, named = [], set()
    cell = re.compile(r"^\s+(\S+_ASAP7_75t_\S+)\s+(\S+)\s+\($")
    with open(need(synth_path)) as handle:
        for text in handle:
            found = cell.match(text)
            if not found:
                continue
            name = found.group(2).replace("\\", "")
            number = re.match(r"^_(\d+)_$", name)
            if number:
                numbers.append(int(number.group(1)))
            else:
                named.add(name)
    numbers.sort()
    if not numbers or numbers[-1] - numbers[0] + 1 != len(numbers):
        raise Failure(f"{synth_path}: the unnamed cells are not numbered without gaps")
    first, last = numbers[0], numbers[-1]
    named_count = collections.Counter()
    for name in named:
        prefix = name.split(".")[0]
        named_count[prefix if prefix in units else "top"] += 1
    sizes = {u: unit_count[u] - unit_macros[u] - named_count[u] for u in units}
    start = last + 1 - sum(sizes.values())
    if start < first:
        raise Failure(f"{synth_path}: the units hold more unnamed cells than the netlist")
    ranges = [("top", first, start - 1)]
    for unit in units:
        ranges.append((unit, start, start + sizes[unit] - 1))
        start += sizes[unit]
    return ranges, named, units


def read_netlist(path):
    """Instances of a flat structural netlist: name -> (master, {pin: [nets]})."""
    text = open(need(path)).read()
    body = re.search(r"^module\s+\S+\s*\(.*?\);(.*)^endmodule", text, re.S | re.M)
    if not body:
        raise Failure(f"{path}: no module")
    instances, aliases = {}, []
    ident = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire|reg)\b", statement):
            continue
        if statement.startswith("assign"):
            found = re.match(r"^assign\s+(\S+(?:\s)?)\s*=\s*(\S+(?:\s)?)\s*$", statement)
            if not found:
                raise Failure(f"{path}: cannot parse {statement[:80]!r}")
            aliases.append((found.group(1).strip().replace("\\", ""), found.group(2).strip().replace("\\", "")))
            continue
        found = re.match(rf"^(\S+)\s+({ident})\s*\((.*)\)$", statement, re.S)
        if not found:
            raise Failure(f"{path}: cannot parse {statement[:80]!r}")
        master, name, pins_text = found.group(1), found.group(2).strip().replace("\\", ""), found.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{.*?\}|(?:\\\S+\s|[^()\s]+)?)\s*\)", pins_text, re.S):
            value = pin.group(2).strip("{} \n")
            nets = [n.strip().replace("\\", "") for n in re.split(r",\s*", value) if n.strip()]
            pins[pin.group(1)] = nets
        instances[name] = (master, pins)
    return instances, aliases


# ---------------------------------------------------------------- analysis

class Design:
    def __init__(self, instances, aliases):
        self.instances = instances
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net
        for a, b in aliases:
            parent[find(a)] = find(b)
        self.canon = find
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in instances.items():
            for pin, nets in pins.items():
                output = pin in OUTPUT_PINS or pin.startswith("rd_out")
                for net in nets:
                    net = find(net)
                    if output:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def outputs(self, name):
        master, pins = self.instances[name]
        return [self.canon(n) for p, nets in pins.items() if p in OUTPUT_PINS or p.startswith("rd_out") for n in nets]

    def inputs(self, name):
        master, pins = self.instances[name]
        return [self.canon(n) for p, nets in pins.items() if not (p in OUTPUT_PINS or p.startswith("rd_out")) for n in nets]


def part_of(name, units):
    """Unit (and tracker sub-unit) of a named cell, or None."""
    path = name.split(".")
    if path[0] not in units:
        return None
    if path[0] == "u_tracker" and len(path) > 1 and path[1] in TRACKER_PARTS:
        return "u_tracker." + path[1]
    return path[0]


def realign(lines):
    """Rebuild every simple table (three-space indent, '=' borders) so that
    each column lies within its border, first column left, others right."""
    border = re.compile(r"^   =+(  +=+)*\s*$")
    result, i = [], 0
    while i < len(lines):
        if not border.match(lines[i]):
            result.append(lines[i])
            i += 1
            continue
        block = [i]
        j = i + 1
        while j < len(lines) and len(block) < 3:
            if border.match(lines[j]):
                block.append(j)
            j += 1
        rows = [re.split(r"(?<=\S)\s{2,}", lines[k][3:].rstrip()) for k in range(i, block[-1] + 1)
                if k not in block]
        columns = max(len(r) for r in rows)
        rows = [r + [""] * (columns - len(r)) for r in rows]
        widths = [max(len(r[c]) for r in rows) for c in range(columns)]
        rule = "   " + "  ".join("=" * w for w in widths)

        def row(cells):
            return ("   " + "  ".join(c.ljust(w) if n == 0 else c.rjust(w)
                                      for n, (c, w) in enumerate(zip(cells, widths)))).rstrip()
        result += [rule, row(rows[0]), rule] + [row(r) for r in rows[1:]] + [rule]
        i = block[-1] + 1
    return result


def analyse(args):
    rows = read_instances(os.path.join(args.power_dir, "power", "instances.tsv"))
    activity = read_activity(os.path.join(args.power_dir, "activity", "activity.tcl"))
    report = json.load(open(need(os.path.join(args.power_dir, "report.json"))))
    figures = report.get("figures", {})
    macro_mw = read_macro_mw(args.limits)
    results = os.path.join(args.flow_dir, "results")
    ranges, synth_named, units = number_ranges(os.path.join(results, "1_synth.v"),
                                               os.path.join(args.flow_dir, "reports", "synth_units.txt"))
    instances, aliases = read_netlist(os.path.join(results, "6_final.v"))
    design = Design(instances, aliases)
    lines = []

    def out(text=""):
        lines.append(text)

    # ---- tie-out
    cells = {n: r for n, r in rows.items() if not r[0].startswith(("FILLER", "TAPCELL", "DECAP"))}
    missing = [n for n in cells if n not in instances]
    if missing:
        raise Failure(f"{len(missing)} instances of instances.tsv are not in 6_final.v, e.g. {missing[:3]}")
    missing = [n for n, (m, p) in instances.items()
               if n not in cells and not m.startswith(("FILLER", "TAPCELL", "DECAP"))]
    if missing:
        raise Failure(f"{len(missing)} cells of 6_final.v are not in instances.tsv, e.g. {missing[:3]}")
    total = [sum(r[i] for r in rows.values()) * 1e3 for i in (1, 2, 3)]
    macros = {n: r for n, r in cells.items() if is_macro(r[0])}
    lib_macro = [sum(r[i] for r in macros.values()) * 1e3 for i in (1, 2, 3)]
    stated = collections.Counter()
    for name, row in macros.items():
        if row[0] not in macro_mw:
            raise Failure(f"no stated power for macro {name} ({row[0]}) in {args.limits}")
        stated[row[0]] += 1
    stated_mw = sum(macro_mw[m] * c for m, c in stated.items())
    std = [t - m for t, m in zip(total, lib_macro)]
    checks = [
        ("power_mw", sum(total) + stated_mw),
        ("macro_power_mw", sum(lib_macro) + stated_mw),
        ("internal_power_mw", total[0]),
        ("switching_power_mw", total[1]),
        ("leakage_power_mw", total[2]),
        ("clock+sequential+combinational", sum(std)),
    ]
    out("Block total as sign-off counts it")
    out("")
    out(".. table:: mW at TT, workload activity")
    out("")
    out("   =========================================  ==========  =========  =========  =========")
    out("   part                                          total     internal   switching   leakage")
    out("   =========================================  ==========  =========  =========  =========")
    out(f"   standard cells ({len(cells) - len(macros):,} instances)".ljust(46) + f"{sum(std):10.3f}  {std[0]:9.3f}  {std[1]:9.3f}  {std[2]:9.3f}")
    out(f"   macros, their Liberty ({len(macros)} instances)".ljust(46) + f"{sum(lib_macro):10.3f}  {lib_macro[0]:9.3f}  {lib_macro[1]:9.3f}  {lib_macro[2]:9.3f}")
    out("   instance total (instances.tsv)".ljust(46) + f"{sum(total):10.3f}  {total[0]:9.3f}  {total[1]:9.3f}  {total[2]:9.3f}")
    stated_text = " + ".join(f"{c} x {macro_mw[m]:g}" for m, c in sorted(stated.items(), key=lambda x: -x[1]))
    out(f"   macros, stated ({stated_text})".ljust(46) + f"{stated_mw:10.3f}")
    out("   macros as sign-off counts them".ljust(46) + f"{sum(lib_macro) + stated_mw:10.3f}")
    out("   block total".ljust(46) + f"{sum(total) + stated_mw:10.3f}")
    out("   =========================================  ==========  =========  =========  =========")
    out("")
    tie = []
    for key, value in checks:
        want = (figures.get("clock_power_mw", 0) + figures.get("sequential_power_mw", 0) + figures.get("combinational_power_mw", 0)
                if key.startswith("clock+") else figures.get(key))
        if want is None:
            raise Failure(f"report.json has no figure {key}")
        ok = abs(value - want) <= TIE_MW
        tie.append(ok)
        out(f"- {key}: {value:.3f} here, {want:.3f} in report.json, {'ties out' if ok else 'DOES NOT TIE OUT'}")
    out("")

    # ---- clock network: from the clock ports through buffers, inverters and gates
    clock_cells = set()
    stack = []
    for port in CLOCK_PORTS:
        stack.append(design.canon(port))
    seen_nets = set()
    while stack:
        net = stack.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        for name, pin in design.loads.get(net, []):
            master = instances[name][0]
            if name in clock_cells or not re.match(r"^(BUF|INV|ICG|CKINV|HB)", master):
                continue
            if is_icg(master) and pin != "CLK":
                continue
            clock_cells.add(name)
            stack.extend(design.outputs(name))
    for name, row in cells.items():
        if CLOCK_NAMES.match(name) or is_icg(row[0]):
            clock_cells.add(name)

    # ---- attribution
    def number_unit(name):
        found = re.match(r"^_(\d+)_(?:_\d+)?$", name)
        if not found:
            return None
        number = int(found.group(1))
        for unit, low, high in ranges:
            if low <= number <= high:
                return unit
        return None

    unit_of = {}   # name -> unit label for non-clock-buffer cells
    group_of = {}
    unattributed = []
    for name, row in cells.items():
        master = row[0]
        if is_macro(master):
            group_of[name] = "macros"
            unit_of[name] = part_of(name, units) or "top"
            continue
        if name in clock_cells:
            group_of[name] = "clock network"
            if is_icg(master):
                unit_of[name] = part_of(name, units) or "top"
            continue
        if is_flop(master):
            group_of[name] = "flops"
        elif ADDED.match(name):
            group_of[name] = "repair buffers"
            continue
        else:
            group_of[name] = "combinational"
        unit = part_of(name, units) or number_unit(name)
        if unit is None and name in synth_named:
            unit = "top"
        if unit is None:
            unattributed.append(name)
            unit = "unattributed"
        unit_of[name] = unit

    # the tracker's unnamed cells, by the sub-unit register they reach first
    tracker_sinks = collections.deque()
    for name, unit in unit_of.items():
        if not unit.startswith("u_tracker."):
            continue
        master, pins = instances[name]
        for pin, nets in pins.items():
            if (is_flop(master) and pin == "D") or (is_icg(master) and pin == "ENA") or \
               (is_macro(master) and pin not in ("clk",) and not pin.startswith("rd_out")):
                for net in nets:
                    tracker_sinks.append((design.canon(net), unit))
    labelled = 0
    while tracker_sinks:
        net, unit = tracker_sinks.popleft()
        driver = design.driver.get(net)
        if not driver:
            continue
        name = driver[0]
        if unit_of.get(name) == "u_tracker" and re.match(r"^_\d+_", name) and group_of.get(name) == "combinational":
            unit_of[name] = unit
            labelled += 1
            for net2 in design.inputs(name):
                tracker_sinks.append((net2, unit))
        elif group_of.get(name) == "repair buffers":
            for net2 in design.inputs(name):
                tracker_sinks.append((net2, unit))

    # repair buffers: the unit of the cell that drives them
    def source_unit(name, depth=0):
        for net in design.inputs(name):
            driver = design.driver.get(net)
            if not driver or depth > 200:
                return "top"
            if group_of.get(driver[0]) == "repair buffers":
                return source_unit(driver[0], depth + 1)
            if driver[0] in unit_of:
                return unit_of[driver[0]]
            return "top"
        return "top"
    for name, group in group_of.items():
        if group == "repair buffers":
            unit_of[name] = source_unit(name)

    # clock buffers: split by the register and macro clock pins they reach
    sinks_below = {}

    def sinks(name):
        if name in sinks_below:
            return sinks_below[name]
        sinks_below[name] = collections.Counter()
        count = collections.Counter()
        for net in design.outputs(name):
            for load, pin in design.loads.get(net, []):
                master = instances[load][0]
                if load in clock_cells and load != name and (not is_icg(master) or pin == "CLK"):
                    count.update(sinks(load))
                elif is_flop(master) and pin == "CLK":
                    count[unit_of.get(load, "unattributed")] += 1
                elif is_macro(master) and pin == "clk":
                    count[unit_of.get(load, "top")] += 1
        sinks_below[name] = count
        return count
    split = {}
    for name in clock_cells:
        if name not in cells or is_icg(cells[name][0]):
            continue
        count = sinks(name)
        total_sinks = sum(count.values())
        split[name] = {u: c / total_sinks for u, c in count.items()} if total_sinks else {"top": 1.0}

    # ---- sums
    table = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    for name, row in cells.items():
        group = group_of[name]
        shares = split.get(name) or {unit_of[name]: 1.0}
        for unit, share in shares.items():
            entry = table[(unit, group)]
            for i in range(3):
                entry[i] += row[i + 1] * share * 1e3
    std_total = sum(std)
    lost = sum(sum(v) for (u, g), v in table.items() if u == "unattributed" and g != "macros")
    share_lost = lost / std_total if std_total else 0

    def unit_rows():
        for unit in UNIT_ORDER:
            yield (unit + " (all)" if unit == "u_tracker" else unit), [unit]
            if unit == "u_tracker":
                for part in TRACKER_PARTS:
                    yield "u_tracker." + part, ["u_tracker." + part]
                yield "u_tracker, own", ["u_tracker"]
        if any(u == "unattributed" for u, g in table):
            yield "unattributed", ["unattributed"]

    def sum_of(keys, group, kind=None):
        values = [0.0, 0.0, 0.0]
        for unit, g in table:
            hit = unit in keys or (keys == ["u_tracker*"] and unit.startswith("u_tracker"))
            if hit and (group is None or g == group):
                for i in range(3):
                    values[i] += table[(unit, g)][i]
        return values if kind is None else values[kind]

    def expand(label, keys):
        # the tracker's line holds its sub-units
        if label == "u_tracker (all)":
            return ["u_tracker*"]
        return keys

    out("Standard cells by unit and group")
    out("")
    out(".. table:: mW at TT, workload activity; total of the three kinds")
    out("")
    head = "   ==================  ========  =============  =============  ==========  ===========  ========"
    out(head)
    out("   unit                   flops  clock network  combinational  repair buf  std. cells   macros")
    out(head)
    col_total = collections.Counter()
    for label, keys in unit_rows():
        keys = expand(label, keys)
        values = [sum(sum_of(keys, g)) for g in GROUPS]
        std_unit = sum(values[:4])
        out(f"   {label:<18}  {values[0]:8.3f}  {values[1]:13.3f}  {values[2]:13.3f}  {values[3]:10.3f}  {std_unit:11.3f}  {values[4]:8.3f}")
        if not label.startswith("u_tracker.") and label != "u_tracker, own":
            for g, v in zip(GROUPS, values):
                col_total[g] += v
    values = [col_total[g] for g in GROUPS]
    out(f"   {'total':<18}  {values[0]:8.3f}  {values[1]:13.3f}  {values[2]:13.3f}  {values[3]:10.3f}  {sum(values[:4]):11.3f}  {values[4]:8.3f}")
    out(head)
    out("")
    out("Standard cells by unit, group and kind")
    out("")
    out(".. table:: mW at TT: internal / switching / leakage")
    out("")
    head = "   ==================  " + "  ".join(["=" * 20] * 4)
    out(head)
    out("   unit                " + "  ".join(f"{g:>20}" for g in GROUPS[:4]))
    out(head)
    for label, keys in unit_rows():
        keys = expand(label, keys)
        cells_text = []
        for g in GROUPS[:4]:
            v = sum_of(keys, g)
            cells_text.append(f"{v[0]:.3f} / {v[1]:.3f} / {v[2]:.3f}")
        out(f"   {label:<18}  " + "  ".join(f"{c:>20}" for c in cells_text))
    kinds_total = []
    for g in GROUPS[:4]:
        v = [0.0, 0.0, 0.0]
        for (u, gg), vals in table.items():
            if gg == g:
                for i in range(3):
                    v[i] += vals[i]
        kinds_total.append(f"{v[0]:.3f} / {v[1]:.3f} / {v[2]:.3f}")
    out(f"   {'total':<18}  " + "  ".join(f"{c:>20}" for c in kinds_total))
    out(head)
    out("")

    # ---- clock network by stage
    stages = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name in clock_cells:
        if name not in cells:
            continue
        master = cells[name][0]
        if is_icg(master):
            stage = "clock gates (ICG)"
        else:
            found = re.match(r"^core_clk_(trunk|tap|pad|leaf|feed)", name)
            stage = (f"core_clk_{found.group(1)}_*" if found else
                     "clkbuf_* (lane, register and gated trees)" if name.startswith("clkbuf_") else
                     "delaybuf_*" if name.startswith("delaybuf_") else "other clock buffers")
        entry = stages[stage]
        entry[0] += 1
        for i in range(3):
            entry[i + 1] += cells[name][i + 1] * 1e3
    out("Clock network by stage")
    out("")
    out(".. table:: mW at TT")
    out("")
    head = "   =========================================  =====  =========  =========  =========  ========"
    out(head)
    out("   stage                                      cells   internal  switching    leakage     total")
    out(head)
    for stage in sorted(stages, key=lambda s: -sum(stages[s][1:])):
        n, a, b, c = stages[stage]
        out(f"   {stage:<41}  {n:5d}  {a:9.3f}  {b:9.3f}  {c:9.3f}  {a + b + c:8.3f}")
    n = sum(v[0] for v in stages.values())
    a, b, c = (sum(v[i] for v in stages.values()) for i in (1, 2, 3))
    out(f"   {'clock network':<41}  {n:5d}  {a:9.3f}  {b:9.3f}  {c:9.3f}  {a + b + c:8.3f}")
    out(head)
    out(f"\nSign-off's own clock group (clock_power_mw) is {figures.get('clock_power_mw', 0):.3f} mW.")
    out("")

    # ---- leakage by flavour
    leak = collections.defaultdict(lambda: [0, 0.0])
    for name, row in cells.items():
        if is_macro(row[0]):
            continue
        entry = leak[flavour(row[0])]
        entry[0] += 1
        entry[1] += row[3] * 1e3
    out("Leakage of the standard cells by threshold flavour")
    out("")
    out(".. table:: mW at TT")
    out("")
    head = "   ========  ========  =========  ======  ============"
    out(head)
    out("   flavour      cells    leakage   share   uW per cell")
    out(head)
    leak_total = sum(v[1] for v in leak.values())
    for key in sorted(leak, key=lambda k: -leak[k][1]):
        n, value = leak[key]
        out(f"   {key:<8}  {n:8,d}  {value:9.3f}  {100 * value / leak_total:5.1f}%  {1e3 * value / n:12.4f}")
    out(f"   {'all':<8}  {sum(v[0] for v in leak.values()):8,d}  {leak_total:9.3f}  100.0%")
    out(head)
    out("")

    # ---- clock gates
    def flops_behind(name):
        flops, gates, macros_n = 0, 0, 0
        stack = list(design.outputs(name))
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in design.loads.get(net, []):
                master = instances[load][0]
                if is_flop(master) and pin == "CLK":
                    flops += 1
                elif is_icg(master) and pin == "CLK":
                    gates += 1
                elif is_macro(master) and pin == "clk":
                    macros_n += 1
                elif load in clock_cells and re.match(r"^(BUF|INV|HB)", master):
                    stack.extend(design.outputs(load))
        return flops, gates, macros_n

    gates = []
    for name, row in cells.items():
        if not is_icg(row[0]):
            continue
        ena = activity.get(name + ".ENA")
        if ena is None:
            raise Failure(f"activity.tcl has no {name}.ENA")
        clk = activity.get(name + ".CLK", (0.0, 0.0))
        flops, nested, macros_n = flops_behind(name)
        gates.append((name, ena[1], flops, nested, macros_n, sum(row[1:]) * 1e3, clk[0]))
    rtl_gates = collections.defaultdict(list)
    rtl_names = collections.defaultdict(set)
    for gate in gates:
        rtl = re.sub(r"_\d+$", "", gate[0])
        key = re.sub(r"\[\d+\]", "[*]", rtl)
        rtl_gates[key].append(gate)
        rtl_names[key].add(rtl)
    out("Clock gates by RTL gate (clones of the clock tree together, generate indices as [*])")
    out("")
    out(".. table:: enable duty from activity.tcl (ENA pin; min to max over the instances); flops behind, through clock buffers")
    out("")
    head = "   ================================================  =====  =====  =================  ======  =========  ==========="
    out(head)
    out("   RTL gate                                          gates  cells  enable duty         flops   ICG mW    other sinks")
    out(head)
    for key in sorted(rtl_gates, key=lambda k: -sum(g[2] for g in rtl_gates[k])):
        group = rtl_gates[key]
        duties = [g[1] for g in group]
        duty = f"{min(duties):.3f}" if max(duties) - min(duties) < 0.0005 else f"{min(duties):.3f}-{max(duties):.3f}"
        other = []
        if sum(g[3] for g in group):
            other.append(f"{sum(g[3] for g in group)} gates")
        if sum(g[4] for g in group):
            other.append(f"{sum(g[4] for g in group)} macros")
        out(f"   {key:<48}  {len(rtl_names[key]):5d}  {len(group):5d}  {duty:<17}  {sum(g[2] for g in group):6d}  {sum(g[5] for g in group):9.4f}  {', '.join(other) or '-':>11}")
    gated = sum(g[2] for g in gates)
    all_flops = sum(1 for r in cells.values() if is_flop(r[0]))
    out(head)
    out(f"\n{len(gates)} gate instances of {sum(len(v) for v in rtl_names.values())} RTL gates hold {gated:,} of the {all_flops:,} flops behind them.")
    out("")
    out("Every clock gate instance")
    out("")
    out("::")
    out("")
    for g in sorted(gates):
        out(f"   {g[0]:<60} duty {g[1]:.4f}  flops {g[2]:5d}  gates {g[3]}  macros {g[4]}")
    out("")

    # ---- idle clock edges
    idle = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, row in cells.items():
        if not is_flop(row[0]):
            continue
        clk = activity.get(name + ".CLK")
        q = activity.get(name + ".QN") or activity.get(name + ".Q")
        if clk is None or q is None:
            raise Failure(f"activity.tcl has no CLK or QN of flop {name}")
        entry = idle[unit_of[name]]
        entry[0] += 1
        entry[1] += clk[0] / 2
        entry[2] += q[0]
        entry[3] += row[1] * 1e3 + row[2] * 1e3 + row[3] * 1e3
    out("Flop clock edges that load no new value")
    out("")
    out(".. table:: 1 - (QN toggles) / (CLK active edges), summed over the unit's flops; edges per second = CLK toggle rate / 2")
    out("")
    head = "   ==================  ======  ===============  ===============  =========  ========"
    out(head)
    out("   unit                 flops   clock edges/s     Q toggles/s      no change  flops mW")
    out(head)
    for label, keys in unit_rows():
        keys = [k for k in (["u_tracker"] + ["u_tracker." + p for p in TRACKER_PARTS] if label == "u_tracker (all)" else keys)]
        n = sum(idle[k][0] for k in keys)
        if not n:
            continue
        edges = sum(idle[k][1] for k in keys)
        toggles = sum(idle[k][2] for k in keys)
        power = sum(idle[k][3] for k in keys)
        share = 1 - toggles / edges if edges else 0
        out(f"   {label:<18}  {n:6d}  {edges:15.4g}  {toggles:15.4g}  {100 * share:8.1f}%  {power:8.3f}")
    n = sum(v[0] for v in idle.values())
    edges = sum(v[1] for v in idle.values())
    toggles = sum(v[2] for v in idle.values())
    power = sum(v[3] for v in idle.values())
    out(f"   {'all':<18}  {n:6d}  {edges:15.4g}  {toggles:15.4g}  {100 * (1 - toggles / edges):8.1f}%  {power:8.3f}")
    out(head)
    out("")
    out("Attribution: unnamed synthesis cells by their number ranges (as scripts/unit_cells.tcl);")
    out(f"{labelled:,} unnamed tracker cells went to the sub-unit whose register, gate enable or macro input they reach first;")
    out("clock buffers split over units by the register and macro clock pins they reach; repair, hold and port")
    out("buffers to the unit of the cell that drives them.")
    out(f"Unattributed standard cells: {len(unattributed)}, {lost:.4f} mW, {100 * share_lost:.3f}% of the standard cells "
        f"(allowed {100 * UNATTRIBUTED_MAX:.1f}%).")
    problems = []
    if not all(tie):
        problems.append("the figures do not tie out to report.json within 0.01 mW")
    if share_lost > UNATTRIBUTED_MAX:
        problems.append(f"{100 * share_lost:.3f}% of the standard cells' power is unattributed, e.g. {unattributed[:5]}")
    return realign(lines), problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--power-dir", default="build/signoff/pebble_ulfe")
    parser.add_argument("--flow-dir", default="build/flow")
    parser.add_argument("--limits", default="signoff/pebble_ulfe.limits.toml")
    parser.add_argument("--output", default=None, help="report file (default FLOW_DIR/reports/power_report.txt)")
    args = parser.parse_args()
    output = args.output or os.path.join(args.flow_dir, "reports", "power_report.txt")
    try:
        lines, problems = analyse(args)
    except Failure as error:
        print(f"power report: FAIL: {error}", file=sys.stderr)
        return 1
    lines.insert(0, f"Power report of {os.path.abspath(args.power_dir)}")
    lines.insert(1, "")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
    with open(output, "w") as handle:
        handle.write(text)
    for problem in problems:
        print(f"power report: FAIL: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

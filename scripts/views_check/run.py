#!/usr/bin/env python3
"""Read-back check of the hand-off views, each in a fresh tool session."""

import argparse
import os
import re
import subprocess
import sys
import time

from route_trial import route_summary

HERE = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(os.path.dirname(HERE))
TOP = "pebble_ulfe"
MODES = ["func", "shift"]
KITS = ["ss", "tt", "ff"]

# A model figure may lie on the optimistic side of the block's by no more
# than this, in ps: the tables are rounded outwards to 0.001 ps, and each
# figure is printed to 0.001 ps.
ROUNDING_PS = 0.002

# Outputs are timed again at this load, between two index points of the
# models' load axis, besides the SDC's 4 fF
SECOND_LOAD_FF = 20

SIDES = ["late", "early"]

# Clock tree paths, in ps. The test top's driver sees a model's clock pin as
# one lump of capacitance, where the block's own timing drives the port net
# with its wire, and that moved the latency by up to 0.75 ps to the
# optimistic side and 2.1 ps to the other (rx_fclk3 at FF, whose port net
# carries the most, 12.8 fF). The latest tree path also holds its
# interpolation margin (up to 0.52 ps), and the earliest keeps its value at
# the smallest slew index, up to 4.0 ps under the block's at the slew that
# the SDC's driver gives (SS).
TREE_OPTIMISM_PS = 1.0
TREE_PESSIMISM_PS = {"tree_max": 3.0, "tree_min": 5.0}

# Port groups of the summary, by name
GROUPS = [("lanes", r"rx_(data|strobe)"), ("stream", r"m_axis_"), ("register", r"reg_(?!rst)"),
          ("scan", r"scan_"), ("resets", r"(core|reg)_rst_n")]

SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "current_design", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition",
    "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_drive", "set_driving_cell",
    "set_false_path", "set_fanout_load", "set_ideal_network", "set_input_delay", "set_input_transition",
    "set_load", "set_logic_one", "set_logic_zero", "set_max_capacitance", "set_max_delay", "set_max_fanout",
    "set_max_transition", "set_min_delay", "set_min_pulse_width", "set_multicycle_path", "set_output_delay",
    "set_propagated_clock", "set_sense", "set_timing_derate", "set_units",
}

OBJECT_COMMANDS = {"all_clocks", "all_inputs", "all_outputs", "all_registers", "get_cells", "get_clocks",
                   "get_lib_cells", "get_lib_pins", "get_nets", "get_pins", "get_ports", "list"}


class CheckError(Exception):
    pass


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="?", default="build/flow/views")
    parser.add_argument("--work", default="build/views_check")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds, for each tool")
    args = parser.parse_args()

    start = time.time()
    failures = []
    try:
        failures = check(args)
    except CheckError as error:
        failures = [str(error)]
    for failure in failures:
        print(f"views_check: FAIL {failure}")
    print(f"views_check: {time.time() - start:.0f} s")
    print("views_check: PASS" if not failures else "views_check: FAIL")
    return 0 if not failures else 1


def view_names():
    names = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v"]
    names += [f"{TOP}_{mode}.sdc" for mode in MODES]
    names += [f"{TOP}_{mode}_{kit}_{side}.lib" for mode in MODES for kit in KITS for side in SIDES]
    names += [f"{TOP}_{kit}.spef" for kit in KITS]
    return names


def check(args):
    views = os.path.abspath(args.views)
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    for name in os.listdir(work):
        if name.endswith((".txt", ".log")):
            os.remove(os.path.join(work, name))

    # Every view present; a session whose views are missing is not run
    missing = {name for name in view_names() if not os.path.isfile(os.path.join(views, name))
               or os.path.getsize(os.path.join(views, name)) == 0}
    failures = [f"missing view {name}" for name in sorted(missing)]
    if f"{TOP}.v" in missing:
        return failures
    ports = read_ports(os.path.join(views, f"{TOP}.v"))
    write_test_top(ports, os.path.join(work, "views_top.v"))
    with open(os.path.join(work, "ports.txt"), "w") as out:
        out.writelines(f"{direction} {name}\n" for direction, name in port_bits(ports))
    for mode in MODES:
        if f"{TOP}_{mode}.sdc" not in missing:
            failures += plain_sdc(os.path.join(views, f"{TOP}_{mode}.sdc"))

    environment = dict(os.environ, VIEWS_DIR=views, WORK_DIR=work, TOP=TOP)

    # GDS and LEF
    if not missing & {f"{TOP}.gds", f"{TOP}.lef"}:
        failures += tool(["klayout", "-b", "-r", os.path.join(HERE, "gds.py"), "-rd", f"gds={views}/{TOP}.gds",
                          "-rd", f"lef={views}/{TOP}.lef", "-rd", f"top={TOP}"],
                         "gds", work, environment, args.timeout)
    if f"{TOP}.lef" not in missing:
        failures += tool(openroad("lef.tcl"), "lef", work, environment, args.timeout)
        failures += tool(openroad("route_trial.tcl"), "route", work, environment, args.timeout)
        print(route_summary(work))

    # Each mode at each corner: the block from its netlist, SPEF and SDC,
    # then the same paths through the late and early models
    summary = []
    trees = []
    for mode in MODES:
        for kit in KITS:
            models = {f"{TOP}_{mode}_{kit}_{side}.lib" for side in SIDES}
            if missing & ({f"{TOP}_{mode}.sdc", f"{TOP}_{kit}.spef"} | models):
                continue
            environment.update(MODE=mode, KIT=kit, SECOND_LOAD=str(SECOND_LOAD_FF))
            failures += tool(openroad("block.tcl"), f"block_{mode}_{kit}", work, environment, args.timeout)
            failures += tool(openroad("model.tcl"), f"model_{mode}_{kit}", work, environment, args.timeout)

            # Clock tree paths, in the files and through the timer
            clocks = clock_ports(os.path.join(views, f"{TOP}_{mode}.sdc"))
            failures += tree_tables(views, mode, kit, clocks)
            block = read_figures(os.path.join(work, f"block_tree_{mode}_{kit}.txt"))
            model = read_figures(os.path.join(work, f"model_tree_{mode}_{kit}.txt"))
            if not block or model is None:
                failures.append(f"{mode} {kit}: no clock tree figures")
            else:
                failures += compare_trees(mode, kit, block, model, clocks, trees)

            block = read_figures(os.path.join(work, f"block_{mode}_{kit}.txt"))
            model = read_figures(os.path.join(work, f"model_{mode}_{kit}.txt"))
            if block is None or model is None:
                failures.append(f"{mode} {kit}: no figures")
                continue
            failures += compare(mode, kit, block, model, ports, summary, work)

            # Clock-to-output at a load between two index points of the tables
            block = read_figures(os.path.join(work, f"block_{mode}_{kit}_load.txt"))
            model = read_figures(os.path.join(work, f"model_{mode}_{kit}_load.txt"))
            if not block or model is None:
                failures.append(f"{mode} {kit}: no figures at {SECOND_LOAD_FF} fF")
                continue
            failures += compare(f"{mode}@{SECOND_LOAD_FF}fF", kit, block, model, ports, summary, work, untimed=False)

    print(f"{'mode':6} {'corner':6} {'group':9} {'path':6} {'figures':>7} {'pessimism':>9}  {'at':28} "
          f"{'optimism':>8}")
    for mode, kit, group, kind, count, pessimism, where, optimism in summary:
        print(f"{mode:6} {kit:6} {group:9} {kind:6} {count:7d} {pessimism:9.3f}  {where:28} {optimism:8.3f}")
    print(f"{'mode':6} {'corner':6} {'clock':9} {'latest':>8} {'model':>8} {'diff':>7} {'edge':4}  {'earliest':>8} "
          f"{'model':>8} {'diff':>7} {'edge':4}")
    for mode, kit, clock, late, early in trees:
        print(f"{mode:6} {kit:6} {clock:9} {late[0]:8.3f} {late[1]:8.3f} {late[1] - late[0]:7.3f} {late[2]:4}  "
              f"{early[0]:8.3f} {early[1]:8.3f} {early[1] - early[0]:7.3f} {early[2]:4}")
    return failures


def port_group(port):
    for group, pattern in GROUPS:
        if re.match(pattern, port):
            return group
    return "other"


# Setup, hold and late figures must not be smaller in the model than in the
# block, and early figures not larger
def compare(mode, kit, block, model, ports, summary, work, untimed=True):
    failures = []
    rows = []
    worst = {}
    for key, figure in sorted(block.items()):
        kind, port = key[0], key[1]
        other = model.get(key)
        if other is None:
            failures.append(f"{mode} {kit}: {' '.join(key)} has no arc in the model")
            continue
        pessimism = figure - other if kind == "early" else other - figure
        rows.append(key + (figure, other, pessimism))
        if pessimism < -ROUNDING_PS:
            failures.append(f"{mode} {kit}: {' '.join(key)} model {other:.3f} ps, block {figure:.3f} ps, "
                            f"{-pessimism:.3f} ps optimistic")
        entry = worst.setdefault((port_group(port), kind), [0, None, None, ""])
        entry[0] += 1
        if entry[1] is None or pessimism > entry[1]:
            entry[1], entry[3] = pessimism, " ".join(key[1:])
        entry[2] = pessimism if entry[2] is None else min(entry[2], pessimism)
    for key in sorted(set(model) - set(block)):
        print(f"views_check: {mode} {kit}: {' '.join(key)} is timed in the model alone")
    timed = {key[1] for key in block} | {key[1] for key in model}
    clocks = {name for _, name in port_bits(ports) if re.match(r"(core|reg)_clk$|rx_fclk\d$", name)}
    for _, name in port_bits(ports) if untimed else []:
        if name not in timed and name not in clocks:
            print(f"views_check: {mode} {kit}: {name} is unconstrained in the block and the model")
    for (group, kind), (count, pessimism, optimism, where) in sorted(worst.items()):
        summary.append((mode, kit, group, kind, count, pessimism, where, max(0.0, -optimism)))
    with open(os.path.join(work, f"compare_{mode}_{kit}.txt"), "w") as out:
        for row in rows:
            out.write(" ".join(row[:5]) + f" {row[5]:.3f} {row[6]:.3f} {row[7]:.3f}\n")
    return failures


def clock_ports(sdc):
    with open(sdc) as handle:
        text = handle.read()
    return dict(re.findall(r"^create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]\s*$", text, re.M))


# The late tree path may not lie below the block's latest arrival, nor the
# early one above its earliest, by more than TREE_OPTIMISM_PS, and neither
# may lie beyond it on the other side by more than TREE_PESSIMISM_PS. The
# figure of each clock with the largest difference on either edge goes into
# the summary.
def compare_trees(mode, kit, block, model, clocks, trees):
    failures = []
    worst = {}
    for key, figure in sorted(block.items()):
        kind, clock, edge = key
        other = model.get(key)
        if other is None:
            failures.append(f"{mode} {kit}: {kind} {clock} {edge} has no figure in the model")
            continue
        pessimism = other - figure if kind == "tree_max" else figure - other
        if pessimism < -TREE_OPTIMISM_PS or pessimism > TREE_PESSIMISM_PS[kind]:
            side = "optimistic" if pessimism < 0 else "pessimistic"
            failures.append(f"{mode} {kit}: {kind} {clock} {edge} model {other:.3f} ps, block {figure:.3f} ps, "
                            f"{abs(pessimism):.3f} ps {side}")
        entry = worst.setdefault(clock, {})
        if kind not in entry or abs(other - figure) > abs(entry[kind][1] - entry[kind][0]):
            entry[kind] = (figure, other, edge)
    for clock in clocks:
        if clock not in worst:
            failures.append(f"{mode} {kit}: the block gives no clock arrival of {clock}")
    for clock, entry in sorted(worst.items()):
        if len(entry) == 2:
            trees.append((mode, kit, clock, entry["tree_max"], entry["tree_min"]))
    return failures


def groups(text, head):
    """Each group that opens with the pattern head, with its body up to the matching brace."""
    found = []
    for match in re.finditer(head + r"\s*\{", text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        found.append((match, text[match.end():index - 1]))
    return found


def numbers(text):
    values = [value.strip() for value in text.split(",")]
    if not all(re.fullmatch(r"-?\d+(\.\d+)?", value) for value in values):
        raise ValueError(text)
    return tuple(float(value) for value in values)


# Both tree paths of each clock pin, each edge with one table over the clock
# pin's slew. OpenSTA takes both from the library that it links, the late
# one, so the early library must carry the same tables.
def tree_tables(views, mode, kit, clocks):
    failures = []
    tables = {}
    for side in SIDES:
        name = f"{TOP}_{mode}_{kit}_{side}.lib"
        with open(os.path.join(views, name)) as handle:
            text = handle.read()
        for port in clocks.values():
            pins = groups(text, rf'\bpin\(\s*"{re.escape(port)}"\s*\)')
            if len(pins) != 1:
                failures.append(f"{name}: {len(pins) or 'no'} pin {port}")
                continue
            found = {}
            for _, timing in groups(pins[0][1], r"\btiming\(\)"):
                kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", timing)
                if not kind or not kind.group(1).endswith("_clock_tree_path"):
                    continue
                for match, table in groups(timing, r"\bcell_(rise|fall)\(\w+\)"):
                    key = (kind.group(1), match.group(1))
                    index = re.findall(r'index_1\("([^"]*)"\)', table)
                    values = re.findall(r'values\("([^"]*)"\)', table)
                    try:
                        index, values = numbers(index[0]), numbers(values[0])
                    except (IndexError, ValueError):
                        failures.append(f"{name}: cannot read {key[0]} {key[1]} of {port}")
                        continue
                    if key in found or len(index) < 2 or len(values) != len(index) or list(index) != sorted(set(index)):
                        failures.append(f"{name}: {key[0]} {key[1]} of {port} is no table over the clock slew")
                        continue
                    found[key] = (index, values)
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                for edge in ("rise", "fall"):
                    if (kind, edge) not in found:
                        failures.append(f"{name}: {port} has no {kind} {edge}")
            tables[side, port] = found
    for port in clocks.values():
        late, early = tables.get(("late", port)), tables.get(("early", port))
        if late is not None and early is not None:
            for key in sorted(set(late) | set(early)):
                if late.get(key) != early.get(key):
                    failures.append(f"{mode} {kit}: {key[0]} {key[1]} of {port} differs between the late and "
                                    f"the early model")
    return failures


def openroad(script):
    return ["openroad", "-threads", "4", "-exit", "-no_init", os.path.join(HERE, script)]


def tool(command, name, work, environment, timeout):
    log = os.path.join(work, f"{name}.log")
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=environment,
                                    cwd=PROJECT, timeout=timeout, check=False)
    except FileNotFoundError:
        return [f"{name}: {command[0]} is not installed"]
    except subprocess.TimeoutExpired:
        return [f"{name}: no result after {timeout} s, {log}"]
    with open(log) as handle:
        said = [line.strip()[5:] for line in handle if line.startswith("FAIL ")]
    if result.returncode != 0 and not said:
        said = [f"exit {result.returncode}, {log}"]
    return [f"{name}: {line}" for line in said]


def read_ports(netlist):
    with open(netlist) as handle:
        text = handle.read()
    header = re.search(rf"module\s+{TOP}\s*\((.*?)\);", text, re.S)
    if not header:
        raise CheckError(f"no module {TOP} in {netlist}")
    declaration = r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\\\S+|\w+)\s*;"
    ports = [(direction, width.strip(), name.lstrip("\\"))
             for direction, width, name in re.findall(declaration, text[header.end():], re.M)]
    listed = {name.strip().lstrip("\\") for name in header.group(1).split(",")}
    if not ports or listed != {name for _, _, name in ports}:
        raise CheckError(f"the ports of {TOP} in {netlist} are not all declared")
    return ports


def port_bits(ports):
    bits = []
    for direction, width, name in ports:
        if width:
            high, low = (int(number) for number in width[1:-1].split(":"))
            step = 1 if low >= high else -1
            bits += [(direction, f"{name}[{bit}]") for bit in range(high, low + step, step)]
        else:
            bits.append((direction, name))
    return bits


def write_test_top(ports, path):
    names = [f"\\{name} " if re.search(r"\W", name) else name for _, _, name in ports]
    with open(path, "w") as out:
        out.write("module views_top (\n  " + ",\n  ".join(names) + ");\n")
        for (direction, width, _), name in zip(ports, names):
            out.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        out.write(f"  {TOP} u_block (\n    ")
        out.write(",\n    ".join(f".{name}({name})" for name in names))
        out.write(");\nendmodule\n")


def plain_sdc(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    failures = []
    for number, line in enumerate(text.split("\n"), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        # Names in braces are literal, and may hold a $ of the synthesis tool
        bare = re.sub(r"\{[^{}]*\}", "{}", line)
        inner = set(re.findall(r"\[\s*(\S+)", bare)) - OBJECT_COMMANDS
        if command not in SDC_COMMANDS:
            failures.append(f"{os.path.basename(path)} line {number}: '{command}' is no SDC command")
        elif "$" in bare or inner:
            failures.append(f"{os.path.basename(path)} line {number}: a variable or a command in '{line[:60]}'")
    return failures[:10]


def read_figures(path):
    if not os.path.isfile(path):
        return None
    figures = {}
    with open(path) as handle:
        for line in handle:
            *key, figure = line.split()
            figures[tuple(key)] = float(figure)
    return figures


if __name__ == "__main__":
    sys.exit(main())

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
    for mode in MODES:
        for kit in KITS:
            models = {f"{TOP}_{mode}_{kit}_{side}.lib" for side in SIDES}
            if missing & ({f"{TOP}_{mode}.sdc", f"{TOP}_{kit}.spef"} | models):
                continue
            environment.update(MODE=mode, KIT=kit, SECOND_LOAD=str(SECOND_LOAD_FF))
            failures += tool(openroad("block.tcl"), f"block_{mode}_{kit}", work, environment, args.timeout)
            failures += tool(openroad("model.tcl"), f"model_{mode}_{kit}", work, environment, args.timeout)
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

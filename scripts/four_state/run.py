#!/usr/bin/env python3
"""Four-state reset simulation of the netlist, plain and with every clock gate held off."""

import argparse
import concurrent.futures
import os
import re
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(PROJECT, "scripts", "scan_shift"))
import netlist as nets  # noqa: E402

SIGNALS = ("m_axis_tvalid", "m_axis_tuser", "reg_ack", "reg_irq")
MODES = ("plain", "gated")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default="build/flow/results/6_final.v")
    parser.add_argument("--work", default="build/four_state")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds, for each tool")
    args = parser.parse_args()

    start = time.time()
    try:
        passed = check(args)
    except nets.CheckError as error:
        print(f"four_state: error: {error}")
        passed = False
    print(f"four_state: {time.time() - start:.0f} s")
    print("four_state: PASS" if passed else "four_state: FAIL")
    return 0 if passed else 1


def check(args):
    nets.need_tools("iverilog", "vvp")
    os.makedirs(args.work, exist_ok=True)
    netlist = nets.Netlist(args.netlist)
    for signal in SIGNALS:
        if not netlist.port_bits(signal):
            nets.fail(f"the netlist has no output {signal}")

    # Clock gate enables
    gates = [name for cell, name, _ in netlist.instances if cell.startswith("ICG")]
    if not gates:
        nets.fail("no ICG clock gates in the netlist, so the gated run would check nothing")
    with open(os.path.join(args.work, "gates.vh"), "w") as out:
        out.write(f"localparam integer GATES = {len(gates)};\n\n")
        for task, statement in (("force_gates", "force {} = 1'b0;"), ("release_gates", "release {};")):
            out.write(f"task {task};\n  begin\n")
            for name in gates:
                out.write("    " + statement.format(f"dut.\\{name} .ENA") + "\n")
            out.write("  end\nendtask\n\n")

    # Compile
    models = nets.write_models(netlist, args.work, PROJECT)
    nets.write_binding(netlist, os.path.join(args.work, "dut.vh"))
    timescale = os.path.join(args.work, "timescale.v")
    with open(timescale, "w") as out:
        out.write("`timescale 1ns/1ps\n")
    image = os.path.join(args.work, "four_state.vvp")
    nets.run(["iverilog", "-g2012", "-o", image, "-s", "four_state_tb", "-I", args.work,
              os.path.join(HERE, "four_state_tb.sv"), timescale, args.netlist] + models,
             os.path.join(args.work, "compile.log"), args.timeout)

    # Both runs side by side
    def simulate(mode):
        log = os.path.join(args.work, f"{mode}.log")
        command = ["vvp", "-n", image] + (["+gated"] if mode == "gated" else [])
        nets.run(command, log, args.timeout)
        return log

    with concurrent.futures.ThreadPoolExecutor(len(MODES)) as pool:
        logs = dict(zip(MODES, pool.map(simulate, MODES)))

    # Results
    problems = []
    print(f"{'run':<6} {'signal':<14} {'from ns':>8} {'samples':>7} {'unknown':>7} {'first ns':>9}")
    for mode in MODES:
        found = {}
        with open(logs[mode]) as handle:
            for line in handle:
                match = re.match(r"four_state: check (\w+) from ([\d.]+) ns samples (\d+) unknown (\d+) first ([-\d.]+)", line)
                if match:
                    found[match.group(1)] = match.groups()[1:]
                elif line.startswith("four_state: release") or line.startswith("four_state: end"):
                    print(f"{mode:<6} {line.strip()[len('four_state: '):]}")
        for signal in SIGNALS:
            if signal not in found:
                problems.append(f"{mode}: no result for {signal}")
                continue
            start, samples, unknown, first = found[signal]
            first = "-" if float(first) < 0 else first
            print(f"{mode:<6} {signal:<14} {start:>8} {samples:>7} {unknown:>7} {first:>9}")
            if int(samples) == 0:
                problems.append(f"{mode}: {signal} was never sampled")
            elif int(unknown):
                problems.append(f"{mode}: {signal} X or Z in {unknown} of {samples} samples, first at {first} ns")
    for problem in problems:
        print(f"four_state: {problem}")
    return not problems


if __name__ == "__main__":
    sys.exit(main())

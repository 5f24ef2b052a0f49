#!/usr/bin/env python3
"""Scan shift simulation of the stitched netlist."""

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nets  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(os.path.dirname(HERE))
CHAINS = 13
CLOCKS = ["core_clk"] * 8 + [f"rx_fclk{lane}" for lane in range(4)] + ["reg_clk"]
EXTRA_SHIFTS = 256


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default="build/flow/results/6_final.v")
    parser.add_argument("chains", nargs="?", default="build/flow/results/scan_chains.txt")
    parser.add_argument("--work", default="build/scan_shift")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds, for each tool")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bad-protocol", action="store_true",
                        help="self-test: move scan_en while the clocks pulse and shift no pattern, "
                             "which the protocol assertions must reject")
    args = parser.parse_args()

    start = time.time()
    try:
        passed = check(args)
    except nets.CheckError as error:
        print(f"scan_shift: error: {error}")
        passed = False
    print(f"scan_shift: {time.time() - start:.0f} s")
    print("scan_shift: PASS" if passed else "scan_shift: FAIL")
    return 0 if passed else 1


def check(args):
    nets.need_tools("iverilog", "vvp")
    os.makedirs(args.work, exist_ok=True)
    netlist = nets.Netlist(args.netlist)
    listed = nets.read_chains(args.chains)

    # Chains in the netlist against the chain file
    problems = []
    for port in ("scan_in", "scan_out"):
        if netlist.port_bits(port) != CHAINS:
            nets.fail(f"{port} has {netlist.port_bits(port)} bits, expected {CHAINS}")
    if sorted(listed) != list(range(CHAINS)):
        problems.append(f"chain file lists chains {sorted(listed)}, expected 0 to {CHAINS - 1}")
    traced, inversions = nets.trace_chains(netlist, CHAINS)
    problems += nets.compare_chains(traced, listed)
    for chain, count in inversions.items():
        if count:
            problems.append(f"chain {chain}: {count} inverters on the scan path")

    # Testbench inputs
    lengths = [len(listed.get(chain, [])) for chain in range(CHAINS)]
    shifts = max(lengths) + EXTRA_SHIFTS
    models = nets.write_models(netlist, args.work, PROJECT)
    nets.write_binding(netlist, os.path.join(args.work, "dut.vh"))
    with open(os.path.join(args.work, "chains.vh"), "w") as out:
        out.write(f"localparam integer SHIFTS = {shifts};\n\n")
        out.write("function integer chain_length(input integer chain);\n  case (chain)\n")
        for chain, length in enumerate(lengths):
            out.write(f"    {chain}: chain_length = {length};\n")
        out.write("    default: chain_length = 0;\n  endcase\nendfunction\n")
    timescale = os.path.join(args.work, "timescale.v")
    with open(timescale, "w") as out:
        out.write("`timescale 1ns/1ps\n")

    # Compile and shift
    image = os.path.join(args.work, "scan_shift.vvp")
    nets.run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", "-I", args.work,
              os.path.join(HERE, "scan_shift_tb.sv"), timescale, args.netlist] + models,
             os.path.join(args.work, "compile.log"), args.timeout)
    log = os.path.join(args.work, "simulate.log")
    plusargs = [f"+seed={args.seed}"]
    if args.bad_protocol:
        plusargs += ["+scan_en_protocol=bad", "+protocol_only"]
    nets.run(["vvp", "-n", image] + plusargs, log, args.timeout)

    # Results
    results = {}
    protocol = None
    with open(log) as handle:
        for line in handle:
            match = re.match(r"scan_shift: chain (\d+) length (\d+) checked (\d+) errors (\d+)", line)
            protocol_match = re.match(r"scan_shift: protocol moves (\d+) errors (\d+)", line)
            if match:
                chain, _, checked, errors = map(int, match.groups())
                results[chain] = (checked, errors)
            elif protocol_match:
                protocol = tuple(map(int, protocol_match.groups()))
            elif line.startswith("scan_shift: chain") or line.startswith("scan_shift: protocol:"):
                print(line.rstrip())
    # The protocol assertions: scan_en moves into and out of shift once each
    if protocol is None:
        problems.append("protocol: no result from the simulation")
    else:
        moves, protocol_errors = protocol
        print(f"scan_shift: scan_en moved {moves} times, {protocol_errors} protocol errors")
        if moves != 2:
            problems.append(f"protocol: scan_en moved {moves} times, expected 2")
        if protocol_errors:
            problems.append(f"protocol: {protocol_errors} errors")
    if args.bad_protocol:
        for problem in problems:
            print(f"scan_shift: {problem}")
        return not problems
    print(f"{'chain':>5}  {'clock':<9} {'file':>5} {'netlist':>7} {'checked':>7} {'errors':>6}")
    for chain in range(CHAINS):
        checked, errors = results.get(chain, (0, None))
        print(f"{chain:>5}  {CLOCKS[chain]:<9} {lengths[chain]:>5} {len(traced[chain]):>7} "
              f"{checked:>7} {'-' if errors is None else errors:>6}")
        if errors is None:
            problems.append(f"chain {chain}: no result from the simulation")
        elif errors or checked != shifts - lengths[chain]:
            problems.append(f"chain {chain}: {errors} errors in {checked} bits")
    for problem in problems:
        print(f"scan_shift: {problem}")
    return not problems


if __name__ == "__main__":
    sys.exit(main())

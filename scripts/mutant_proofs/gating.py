#!/usr/bin/env python3
"""Equivalence of the gated units with the same units of release 1.2."""

import argparse
import json
import re
import subprocess
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import run

# release 1.2, whose RTL is the reference copy
RELEASE = "9115bab"

# units and their checks
#
# The copy u_orig is release 1.2, read from git into the work folder, and
# u_mutant is the RTL of the work tree. Both copies take one arbitrary state
# in the first cycle, register by register, and go through the shortest
# reset. A register that has a new name in the gated RTL is paired through
# "renames", which map the gated copy's flattened names onto release 1.2's.
# The check of each unit edits a gate enable of the gated RTL so that an
# output must change, and its proof must find the difference.

CORRELATOR_RENAMES = [(r"^\$driver\$(u_mutant\..*)g_entry\[(\d+)\]\.stored_(re|im)(?=$|\$)",
                       r"$memory\\\1accumulator_\3[\2]")]

# The differential products load only behind the window-end gate, so out of
# the last instant they keep an older value than in release 1.2. Nothing
# reads them then: the running sums and D take them with stage_last[4] or
# stage_last[5] only.
CORRELATOR_PRODUCTS = " && ".join(f"u_orig.{name}[{m}] == u_mutant.{name}[{m}]"
                                  for name in ("differential_sum", "differential_carry") for m in (0, 1))
CORRELATOR_LEMMA = [("products", f"!(u_orig.stage_last[4] || u_orig.stage_last[5]) || ({CORRELATOR_PRODUCTS})")]
CORRELATOR_CUT = [f"{name}[{m}]" for name in ("differential_sum", "differential_carry") for m in (0, 1)]

# The correlator's proof gives its outputs equal in every cycle after the
# reset with no rule on its inputs, so the gated tracker reads the outputs
# of release 1.2's correlator.
TRACKER_STAND_IN = {f"u_mutant.{net}": f"u_orig.{net}"
                    for net in ("d_re", "d_im", "negated_re", "negated_im", "d_valid", "d_user", "correlator_busy")}

UNITS = {
    "tracker_correlator": {
        "files": ["clock_gate.sv", "tracker_correlator.sv"],
        "chain": ["tracker_correlator"],
        "renames": CORRELATOR_RENAMES,
        "lemma": CORRELATOR_LEMMA,
        "cut": CORRELATOR_CUT,
        # the window-end gate no longer opens for the products of the last instant's second stage
        "check": ("tracker_correlator.sv", ".enable      (rst | (|stage_last[5:2])),",
                  ".enable      (rst | (|stage_last[5:3])),"),
    },
    "tracker": {
        "files": ["ulfe_pkg.sv", "clock_gate.sv", "sram_256x64.sv", "tracker_pilot.sv", "tracker_correlator.sv",
                  "tracker_cordic.sv", "tracker_loop.sv", "tracker.sv"],
        "chain": ["tracker", "tracker_pilot", "tracker_correlator", "tracker_cordic", "tracker_loop"],
        "renames": CORRELATOR_RENAMES,
        "stand_in": TRACKER_STAND_IN,
        # through the reset, the gated correlator's own outputs must match the ones its tracker reads
        "reset_outputs": True,
        "reset_compare": " || ".join(f"u_orig.{net} != u_mutant.{net}" for net in (
            "d_re", "d_im", "negated_re", "negated_im", "d_valid", "d_user", "correlator_busy")),
        # the angle and the loop stop while the loop is still busy
        "check": ("tracker.sv", ".enable      (rst | d_valid | cordic_busy | loop_busy),",
                  ".enable      (rst | d_valid | cordic_busy),"),
    },
    "farrow": {
        "files": ["ulfe_pkg.sv", "clock_gate.sv", "farrow.sv"],
        "chain": ["farrow"],
        # the schedule gate opens only in the reset
        "check": ("farrow.sv", ".enable      (rst | pilot_second_valid),", ".enable      (rst),"),
    },
    "ubuf": {
        "files": ["ulfe_pkg.sv", "clock_gate.sv", "sram_256x32.sv", "ubuf.sv"],
        "chain": ["ubuf"],
        "renames": [(r"\.g_queue\[(\d+)\]\.position\[(\d+)\]", r".event_position[\1][\2]"),
                    (r"\.g_queue\[(\d+)\]\.frame\[(\d+)\]", r".event_frame[\1][\2]"),
                    (r"\.g_queue\[(\d+)\]\.gap\[(\d+)\]", r".event_gap[\1][\2]")],
        "splits": [(r"\$memory\\u_orig\.(event_(?:position|frame|gap))\[(\d+)\]", r"$driver$u_orig.\1[\2]", 4)],
        # a push alone no longer opens the queue gate
        "check": ("ubuf.sv", ".enable      (pop_count[c] != 2'd0 || push[c]),", ".enable      (pop_count[c] != 2'd0),"),
    },
}


# files of one proof

def release_files(unit, work):
    """Release 1.2's copy of each file of the unit, in the work folder."""
    folder = work / "release"
    folder.mkdir(parents=True, exist_ok=True)
    paths = []
    for name in unit["files"]:
        shown = subprocess.run(["git", "-C", str(run.REPO), "show", f"{RELEASE}:rtl/{name}"],
                               capture_output=True, text=True)
        if shown.returncode:
            raise SystemExit(f"release 1.2 has no rtl/{name}: {shown.stderr.strip()}")
        (folder / name).write_text(shown.stdout)
        paths.append(str(folder / name))
    return paths


def split(module, splits):
    """Release 1.2's array words cut into one register for each element, named as the gated copy names them."""
    for pattern, replacement, count in splits:
        for name, cell in list(module["cells"].items()):
            found = re.fullmatch(pattern + r"(\$\d+)?", name)
            if not found or "u_orig." not in name:
                continue
            if cell["type"] not in ("$dff", "$dffe"):
                raise SystemExit(f"{name} is a {cell['type']}, not a register")
            size, rest = divmod(len(cell["connections"]["Q"]), count)
            if rest:
                raise SystemExit(f"{name} does not split into {count} elements")
            # element 0 of an unpacked array is the word's most significant part
            for element in range(count):
                piece = json.loads(json.dumps(cell))
                low = (count - 1 - element) * size
                for port in ("D", "Q"):
                    piece["connections"][port] = cell["connections"][port][low:low + size]
                piece["parameters"]["WIDTH"] = run.number(size)
                module["cells"][f"{found.expand(replacement)}[{element}]"] = piece
            del module["cells"][name]


def rename(path, renames, splits=()):
    """The gated copy's cells and nets under release 1.2's names."""
    design = json.loads(path.read_text())
    module = design["modules"]["proof_top"]
    split(module, splits)

    def renamed(name):
        if "u_mutant." not in name:
            return name
        for pattern, replacement in renames:
            name = re.sub(pattern, replacement, name)
        return name

    for table in ("cells", "netnames"):
        entries = module[table]
        module[table] = {renamed(name): entry for name, entry in entries.items()}
        if len(module[table]) != len(entries):
            raise SystemExit(f"a rename makes two {table} of one name")
    path.write_text(json.dumps(design))


def build(unit, change, part, work, ports, copies):
    """The miter of one part as an AIGER file, as run.build makes it, with the renames between."""
    (work / f"harness_{part}.sv").write_text(run.harness(unit, change, ports, part))
    files = list(unit["files"]) + [str(path) for path in copies]
    run.yosys(work, f"netlist_{part}", [
        f"read_verilog -lib {work / 'boxes.v'}",
        f"read_slang --top proof_top --single-unit --compat vcs --ignore-timing {' '.join(files)} "
        f"{work / f'harness_{part}.sv'}",
        "chformal -remove",
        "delete t:$print t:$scopeinfo",
        "hierarchy -top proof_top",
        "proc",
        "flatten",
        # A read register merged into an array in one copy only would leave it without a twin.
        "memory -nomap -nordff",
        "memory_map",
        "opt_clean",
        f"write_json {work / f'netlist_{part}.json'}",
    ])
    rename(work / f"netlist_{part}.json", unit.get("renames", []), unit.get("splits", []))
    sizes = run.transform(work / f"netlist_{part}.json", work / f"miter_{part}.json", part, change, unit)
    run.yosys(work, f"aiger_{part}", [
        f"read_json {work / f'miter_{part}.json'}",
        "hierarchy -top proof_top",
        "techmap",
        "opt -fast -nodffe -nosdff",
        "dffunmap",
        "setundef -undriven -zero",
        "aigmap",
        "opt_clean",
        f"write_aiger -zinit {work / f'miter_{part}.aig'}",
    ])
    return sizes


# one proof

def prove(unit_name, checked, work, timeout):
    """The gated unit against release 1.2, or with checked set, the unit with its check's edit, which must differ."""
    spec = UNITS[unit_name]
    work = work / (f"{unit_name}.check" if checked else unit_name)
    work.mkdir(parents=True, exist_ok=True)
    file, old, new = spec["check"] if checked else (None, "", "")
    change = run.mutant("differ" if checked else "equal", file, old, new, spread=spec.get("spread", ()),
                        lemma=spec.get("lemma"), cut=spec.get("cut", ()))
    unit = dict(spec, files=release_files(spec, work))
    names, _ = run.lemmas(change)
    for part in ["reset"] + [name for name, _ in names] + ["run"]:
        (work / f"abc_{part}.log").write_text("")
    run.write_boxes(work)
    copies = run.mutant_copy(unit, change, work)
    ports = run.unit_ports(unit, work)

    start = time.monotonic()
    verdicts = []
    parts = [("reset", run.judge_reset)] + [(name, run.judge_run) for name, _ in names] + [("run", run.judge_run)]
    for part, judge in parts:
        begun = time.monotonic()
        flops, macros, spread = build(unit, change, part, work, ports, copies)
        outcome, detail = judge(work, part, timeout)
        verdicts.append((outcome, f"{part}: {detail}, {time.monotonic() - begun:.0f} s"))
        if outcome != "equal":
            break
    seconds = time.monotonic() - start

    outcomes = [outcome for outcome, _ in verdicts]
    outcome = "differ" if "differ" in outcomes else "equal" if outcomes == ["equal"] * len(parts) else "undecided"
    result = "pass" if outcome == change["expected"] else "FAIL"
    print(f"{unit_name}{'.check' if checked else ''}: outputs {outcome} "
          f"({'; '.join(detail for _, detail in verdicts)}), {change['expected']} wanted; "
          f"{flops} flop bits a copy, {spread} of them spread, {macros} macros, {seconds:.0f} s: {result}", flush=True)
    return result == "pass"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("proofs", nargs="*", help="UNIT or UNIT.check; all by default")
    parser.add_argument("--work", type=Path, default=run.REPO / "build" / "gating_proofs")
    parser.add_argument("--timeout", type=int, default=2400, help="seconds for each part of a proof")
    parser.add_argument("--jobs", type=int, default=1, help="proofs run side by side, each on one core")
    args = parser.parse_args()

    proofs = [(name, checked) for name in UNITS for checked in (False, True)
              if not args.proofs or name in args.proofs or f"{name}{'.check' if checked else ''}" in args.proofs]
    if not proofs:
        parser.error("no such proof")
    args.work.mkdir(parents=True, exist_ok=True)
    with ProcessPoolExecutor(max_workers=max(args.jobs, 1)) as pool:
        futures = [pool.submit(run.attempt, prove, names, args.work.resolve(), args.timeout) for names in proofs]
        failed = sum(not future.result() for future in futures)
    print(f"{len(proofs) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

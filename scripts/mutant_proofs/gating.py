#!/usr/bin/env python3
"""Equivalence of the gated units with the same units of release 1.2."""

import argparse
import json
import re
import subprocess
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from functools import partial
from pathlib import Path

import run

# release 1.2, whose RTL is the reference copy
RELEASE = "9115bab"

# units and their checks
#
# The copy u_orig is release 1.2, read from git into the work folder, and
# u_mutant is the RTL of the work tree. Both copies take one arbitrary state
# in the first cycle, the same in both register by register, and go through
# the shortest reset. A register that has a new name in the gated RTL is
# paired through "renames", which map the gated copy's flattened names onto
# release 1.2's. The check of each unit makes a gate enable of the gated RTL
# wrong, and its proof must find a difference.

CORRELATOR_RENAMES = [(r"^\$driver\$(u_mutant\..*)g_entry\[(\d+)\]\.stored_(re|im)(?=$|\$)",
                       r"$memory\\\1accumulator_\3[\2]")]

# The differential products load only behind the window-end gate, so out of
# the last instant they keep an older value than in release 1.2. Nothing
# reads them then: the running sums and D take them with stage_last[4] or
# stage_last[5] only. The part after the lemma takes it as a rule.
CORRELATOR_PRODUCTS = " && ".join(f"u_orig.{name}[{m}] == u_mutant.{name}[{m}]"
                                  for name in ("differential_sum", "differential_carry") for m in (0, 1))
CORRELATOR_LEMMA = [("products", f"!(u_orig.stage_last[4] || u_orig.stage_last[5]) || ({CORRELATOR_PRODUCTS})")]

# The correlator's proof gives its outputs equal in every cycle after the
# reset with no rule on its inputs, so the gated tracker reads the outputs
# of release 1.2's correlator.
TRACKER_STAND_IN = {f"u_mutant.{net}": f"u_orig.{net}"
                    for net in ("d_re", "d_im", "negated_re", "negated_im", "d_valid", "d_user", "correlator_busy")}

# The angle and the loop sit behind the window gate, so their registers that
# load in every cycle keep an older value than in release 1.2 while the gate
# is closed. Each is read only when its stage holds a window, and the lemma
# compares it only then: shift and empty with scaling, each CORDIC stage with
# its valid bit, each user stage of the loop with its step, the products with
# any step after the first, and current_select with step 10.


def equal(*names):
    return " && ".join(f"u_orig.{name} == u_mutant.{name}" for name in names)


def held(condition, *names):
    return f"(!(u_orig.{condition}) || ({equal(*names)}))"


TRACKER_LEMMA = [
    ("angle", " && ".join(
        [held("u_cordic.scaling", "u_cordic.shift", "u_cordic.empty"),
         held("u_cordic.valid[0]", "u_cordic.x[0]", "u_cordic.y[0]", "u_cordic.zero[0]")]
        + [held(f"u_cordic.valid[{n}]", f"u_cordic.x[{n}]", f"u_cordic.y[{n}]", f"u_cordic.z[{n}]",
                f"u_cordic.zero[{n}]") for n in range(1, 7)])),
    ("loop", " && ".join(
        [held(f"u_loop.step[{n}]", f"u_loop.user[{n}]") for n in range(12)]
        + [held("u_loop.step[11:1] != '0", "u_loop.product1", "u_loop.product2"),
           held("u_loop.step[10]", "u_loop.current_select")])),
]

UNITS = {
    "tracker_correlator": {
        "files": ["clock_gate.sv", "tracker_correlator.sv"],
        "chain": ["tracker_correlator"],
        "renames": CORRELATOR_RENAMES,
        "lemma": CORRELATOR_LEMMA,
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
        "lemma": TRACKER_LEMMA,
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
        # A push alone no longer opens the queue gate. The entries may then
        # differ when the reset ends, since the reset does not stop a push
        # in its first cycle, so the check must find the difference at an
        # output after the reset.
        "check": ("ubuf.sv", ".enable      (pop_count[c] != 2'd0 || push[c]),", ".enable      (pop_count[c] != 2'd0),"),
        "check_spread": ["event_position", "event_frame", "event_gap"],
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


def transform_reset(path, output, part, change, unit):
    """The part "reset" as run.transform makes it, with the gated copy following release 1.2 once the reset ends.

    The part judges nothing after the reset ends, and with the copies kept
    alike from then on, signal correspondence proves the part for every
    cycle. Left on its own, a check's copy drifts away after the reset, and
    dprove gave no verdict on the resampler's check in six minutes.
    """
    design = json.loads(path.read_text())
    netlist = run.Netlist(design["modules"]["proof_top"])
    spread = change["spread"]
    if unit.get("stand_in"):
        run.stand_in(netlist, unit["stand_in"])
    run.gates_to_enables(netlist)
    macros = run.shared_macros(netlist)
    pairs = run.flop_pairs(netlist)
    spread_bits = sum(len(orig["connections"]["Q"]) for key, orig, _ in pairs if run.in_spread(key, spread))
    if spread and not spread_bits:
        raise SystemExit(f"the spread {spread} matches no register")
    run.state_check(netlist, pairs, spread)

    ready = netlist.net("ready")
    for key, orig, mutant in pairs:
        pins = mutant["connections"]
        pins["D"] = netlist.mux(ready, pins["D"], orig["connections"]["D"])
        pins["EN"] = netlist.mux(ready, pins["EN"], orig["connections"]["EN"])
    bits = run.equal_start(netlist, pairs)
    netlist.module.pop("falling", None)
    output.write_text(json.dumps(design))
    return bits, macros, spread_bits


def build(unit, change, part, work, ports, copies):
    """The miter of one part as an AIGER file, as run.build makes it, with the renames between."""
    text = run.harness(unit, change, ports, part)
    if "scan_en" not in ports:
        # Release 1.2's correlator has no scan_en. Left open in the gated copy, it
        # would become an undefined bit that synthesis may take as 1, which
        # opens every clock gate.
        text = text.replace(f"  {unit['chain'][0]}_mutant u_mutant (\n", f"  {unit['chain'][0]}_mutant u_mutant (\n    .scan_en (1'b0),\n", 1)
        if ".scan_en (1'b0)" not in text:
            raise SystemExit("scan_en of the gated copy is not tied")
    (work / f"harness_{part}.sv").write_text(text)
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
    transform = transform_reset if part == "reset" else run.transform
    sizes = transform(work / f"netlist_{part}.json", work / f"miter_{part}.json", part, change, unit)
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

def judge(work, part, timeout):
    """Every part by random simulation, then signal correspondence and dprove, whose proof covers every cycle.

    In the part "reset" BMC over the 25 cycles did not finish on the
    resampler in ten minutes, and dprove alone took over 15 minutes on the
    tracker's, while signal correspondence (&scorr) merges every register
    pair of that part in seconds. PDR after it gives no verdict on a miter
    without registers, so dprove, which checks such a miter as
    combinational logic, takes the result.
    """
    start = time.monotonic()
    output, failed = run.abc(work, part, f"sim3 -F 200 -W 8 -T {run.SIMULATION_SECONDS}",
                             run.SIMULATION_SECONDS + 60)
    found = re.search(r"was asserted in frame (\d+)", output)
    if found:
        return "differ", f"random simulation, cycle {found.group(1)}"
    limit = max(int(timeout - (time.monotonic() - start)), 60)
    output, failed = run.abc(work, part, f"&get; &scl; &scorr; &put; dprove -T {limit}", limit + 60)
    if failed:
        return "undecided", "time-out or error"
    if re.search(r"^Networks are equivalent\.", output, re.M):
        return "equal", "dprove"
    # signal correspondence left no register, and dprove checks the rest as combinational logic
    if "The network has no latches" in output and re.search(r"^UNSATISFIABLE", output, re.M):
        return "equal", "signal correspondence"
    if "The network has no latches" in output and re.search(r"^SATISFIABLE", output, re.M):
        return "differ", "signal correspondence, counterexample"
    found = re.search(r"was asserted in frame (\d+)", output)
    if found or re.search(r"^Networks are not equivalent", output, re.M | re.I):
        return "differ", f"dprove, counterexample in cycle {found.group(1)}" if found else "dprove, counterexample"
    return "undecided", "no verdict"


def prove(unit_name, checked, work, timeout, only=()):
    """The gated unit against release 1.2, or with checked set, the unit with its check's edit, which must differ."""
    spec = UNITS[unit_name]
    work = work / (f"{unit_name}.check" if checked else unit_name)
    work.mkdir(parents=True, exist_ok=True)
    file, old, new = spec["check"] if checked else (None, "", "")
    change = run.mutant("differ" if checked else "equal", file, old, new,
                        spread=spec.get("check_spread" if checked else "spread", ()),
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
    parts = ["reset"] + [name for name, _ in names] + ["run"]
    if only:
        parts = [part for part in parts if part in only]
    for part in parts:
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
    print(f"{unit_name}{'.check' if checked else ''}{' (' + ', '.join(parts) + ' only)' if only else ''}: outputs {outcome} "
          f"({'; '.join(detail for _, detail in verdicts)}), {change['expected']} wanted; "
          f"{flops} flop bits a copy, {spread} of them spread, {macros} macros, {seconds:.0f} s: {result}", flush=True)
    return result == "pass"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("proofs", nargs="*", help="UNIT, UNIT.proof or UNIT.check; all by default")
    parser.add_argument("--work", type=Path, default=run.REPO / "build" / "gating_proofs")
    parser.add_argument("--timeout", type=int, default=2400, help="seconds for each part of a proof")
    parser.add_argument("--jobs", type=int, default=1, help="proofs run side by side, each on one core")
    parser.add_argument("--parts", nargs="*", default=[], help="only these parts of each proof, for repeating one")
    args = parser.parse_args()

    proofs = [(name, checked) for name in UNITS for checked in (False, True)
              if not args.proofs or name in args.proofs or f"{name}.{'check' if checked else 'proof'}" in args.proofs]
    if not proofs:
        parser.error("no such proof")
    args.work.mkdir(parents=True, exist_ok=True)
    with ProcessPoolExecutor(max_workers=max(args.jobs, 1)) as pool:
        futures = [pool.submit(run.attempt, partial(prove, only=tuple(args.parts)), names, args.work.resolve(),
                               args.timeout) for names in proofs]
        failed = sum(not future.result() for future in futures)
    print(f"{len(proofs) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

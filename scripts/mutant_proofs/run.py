#!/usr/bin/env python3
"""Equivalence proofs for the survivors of the sign-off's mutation check."""

import argparse
import json
import re
import subprocess
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
RTL = REPO / "rtl"

# The shortest core_rst_n pulse is 21 ns, and the core's reset synchronizer
# samples it cleanly at floor((21 - 0.1) / 0.889) = 23 edges, so the
# synchronized reset of every core unit is high for at least 23 cycles. A
# gate in front of a register with a reset has that reset in its enable, so
# such registers see all 23 edges.
RESET_CYCLES = 23

MACROS = {
    "fakeram7_64x256": (6, 256),
    "fakeram7_256x32": (8, 32),
    "fakeram_256x64": (8, 64),
}

CLOCK_GATE = "ICGx2_ASAP7_75t_R"

SIMULATION_SECONDS = 20


# units and their mutants
#
# A mutant is an edit of one RTL file, made on a copy in the work folder. A
# survivor must give equal outputs, and the check mutant of each unit must
# not, which shows that the proof can fail. The registers under "spread" may
# differ between the copies when the reset ends. A lemma, over signals of
# both copies, is proved on its own first; the signals under "cut" are then
# taken from the original copy into the mutant, which the lemma allows. A
# list of named lemmas is proved in its order, and each later part takes the
# lemmas before it as rules of the environment. The registers under "merge"
# take the original's next value where that cannot change them.

def mutant(expected, file, old, new, spread=(), lemma=None, cut=(), merge=()):
    return {"expected": expected, "file": file, "old": old, "new": new, "spread": list(spread), "lemma": lemma,
            "cut": list(cut), "merge": list(merge)}


def lemmas(change):
    """The parts and expressions of a mutant's lemmas, and whether later parts assume them."""
    lemma = change["lemma"]
    if not lemma:
        return [], False
    if isinstance(lemma, str):
        return [("lemma", lemma)], False
    return [(f"lemma_{name}", expression) for name, expression in lemma], True


# The correlator's accumulators and what the pipeline fills from them may
# differ after the reset. The marks (correlator_marks.sv) follow which of
# them hold data from before it: windows_lemma, on the original alone, shows
# that a window the tracker keeps stores and delivers only clean data, and
# data_lemma that clean data are equal in both copies.
CORRELATOR_SPREAD = ["g_entry[*].stored_re", "g_entry[*].stored_im", "value", "sum_re", "sum_im", "differential_sum",
                     "differential_carry"]
CORRELATOR_LEMMAS = [("windows", "windows_lemma"), ("data", "data_lemma")]
CORRELATOR_MERGE = ["differential_sum", "differential_carry"]

# The tracker downstream of the correlator for the correlator's stage_valid
# survivor. Its part "reset" runs both copies through the reset with the
# correlator's outputs replaced in both by what the correlator's proof
# establishes (tracker_stand_in.sv): the mutant's tracker takes the
# original's d_valid, d_user and busy in every cycle, which the part checks
# against the mutant's own correlator through the reset, and D is free in
# each copy. Every register outside the spread must be equal when the reset
# ends. The part "taint" then runs one copy with taint logic beside it
# (taint_copy): D carries a taint except where the correlator's proof gives
# it equal, the CORDIC's registers of the spread carry one when the reset
# ends, and no taint may reach an output, the pins of a clock gate, an input
# of the correlator or a pin of the pilot memory.
TRACKER_SPREAD = ["u_correlator." + name for name in CORRELATOR_SPREAD] + [
    "u_cordic." + name for name in ("shift", "empty", "x", "y", "z", "zero")]
TRACKER_STAND_IN = {f"u_mutant.{net}": f"stand_{net}" for net in ("d_re", "d_im", "negated_re", "negated_im")}
TRACKER_STAND_IN.update({f"u_orig.{net}": f"stand_orig_{net}" for net in ("d_re", "d_im", "negated_re", "negated_im")})
TRACKER_STAND_IN.update({f"u_mutant.{net}": f"u_orig.{net}" for net in ("d_valid", "d_user", "correlator_busy")})

UNITS = {
    "pfb": {
        "files": ["ulfe_pkg.sv", "clock_gate.sv", "sram_64x256.sv", "pfb.sv"],
        "chain": ["pfb"],
        "mutants": {
            # bit 1 of the first sum of scale_high stuck at 0
            "scale_high_bit1": mutant(
                "equal", "pfb.sv",
                "scale_high <= (32'(pre) <<< 14) + (32'(pre) <<< 13) - (32'(pre) <<< 11);",
                "scale_high <= (((32'(pre) <<< 14) + (32'(pre) <<< 13)) & ~32'd2) - (32'(pre) <<< 11);"),
            # check: bit 13 of the same sum, which is bit 0 of pre
            "scale_high_bit13": mutant(
                "differ", "pfb.sv",
                "scale_high <= (32'(pre) <<< 14) + (32'(pre) <<< 13) - (32'(pre) <<< 11);",
                "scale_high <= (((32'(pre) <<< 14) + (32'(pre) <<< 13)) & ~32'h2000) - (32'(pre) <<< 11);"),
        },
    },
    "sched_pfb": {
        "files": ["ulfe_pkg.sv", "clock_gate.sv", "sync_cell.sv", "sram_64x256.sv", "input_sched.sv", "pfb.sv",
                  "sched_pfb.sv"],
        "chain": ["sched_pfb", "pfb"],
        "mutants": {
            # bit 10 of the reset value of history_valid inverted
            "history_valid_reset": mutant(
                "equal", "pfb.sv",
                "if (rst) begin\n      history_valid <= '0;",
                "if (rst) begin\n      history_valid <= 16'h0400;",
                spread=["u_pfb.history_valid"],
                lemma="!u_orig.u_pfb.stage_valid[3] || u_orig.u_pfb.history_keep == u_mutant.u_pfb.history_keep",
                cut=["u_pfb.history_keep"]),
            # check: bit 10 set by the restart instead of the reset
            "history_valid_restart": mutant(
                "differ", "pfb.sv",
                "restart) begin\n      history_valid <= '0;",
                "restart) begin\n      history_valid <= 16'h0400;",
                spread=["u_pfb.history_valid"],
                lemma="!u_orig.u_pfb.stage_valid[3] || u_orig.u_pfb.history_keep == u_mutant.u_pfb.history_keep",
                cut=["u_pfb.history_keep"]),
        },
    },
    "lane_rx": {
        "files": ["ulfe_pkg.sv", "clock_gate.sv", "sync_cell.sv", "reset_sync.sv", "lane_rx.sv"],
        "chain": ["lane_rx"],
        "clock": "rx_fclk",
        "reset": None,
        "environment": "lane_rules.sv",
        # A FIFO entry written in the lane logic reset counts once it has been written again.
        "compare": {"fifo_data": "|(entry_differs & ~stale)"},
        "mutants": {
            # lock_window keeps its value through the lane logic reset
            "lock_window_reset": mutant(
                "equal", "lane_rx.sv",
                "      lock_phase <= '0;\n      lock_window <= 1'b0;",
                "      lock_phase <= '0;\n      lock_window <= (!locked && |lock_found) ? lock_found[1] : lock_window;"),
            # check: the two word windows swapped
            "word_window_swapped": mutant(
                "differ", "lane_rx.sv",
                "assign word = lock_window ? history[31:0] : history[35:4];",
                "assign word = lock_window ? history[35:4] : history[31:0];"),
        },
    },
    "tracker_correlator": {
        "files": ["clock_gate.sv", "tracker_correlator.sv"],
        "chain": ["tracker_correlator"],
        "environment": "correlator_rules.sv",
        "marks": "correlator_marks.sv",
        # D counts in the two cycles in which the CORDIC reads it, and only for a window that the tracker keeps
        "compare": {name: f"(d_used || d_kept) && orig_{name} != mutant_{name}"
                    for name in ("d_re", "d_im", "negated_re", "negated_im")},
        "mutants": {
            # stage_valid keeps shifting through reset
            "stage_valid_reset": mutant(
                "equal", "tracker_correlator.sv",
                "    if (rst) begin\n      stage_valid <= '0;\n      stage_last <= '0;",
                "    if (rst) begin\n      stage_valid <= {stage_valid[4:1], in_valid & in_pilot};\n      stage_last <= '0;",
                spread=CORRELATOR_SPREAD, lemma=CORRELATOR_LEMMAS, merge=CORRELATOR_MERGE),
            # check: d_valid set by the reset
            "d_valid_reset": mutant(
                "differ", "tracker_correlator.sv",
                "      stage_last <= '0;\n      d_valid <= 1'b0;",
                "      stage_last <= '0;\n      d_valid <= 1'b1;",
                spread=CORRELATOR_SPREAD, lemma=CORRELATOR_LEMMAS, merge=CORRELATOR_MERGE),
            # check: a first instant no longer clears the imaginary sum, which only the parts after the reset see
            "first_clear_im": mutant(
                "differ", "tracker_correlator.sv",
                "      sum_im <= stage_first ? '0 : accumulator_im[entry[1]];",
                "      sum_im <= accumulator_im[entry[1]];",
                spread=CORRELATOR_SPREAD, lemma=CORRELATOR_LEMMAS, merge=CORRELATOR_MERGE),
        },
    },
    "tracker": {
        "files": ["ulfe_pkg.sv", "clock_gate.sv", "sram_256x64.sv", "tracker_pilot.sv", "tracker_correlator.sv",
                  "tracker_cordic.sv", "tracker_loop.sv", "tracker.sv"],
        "chain": ["tracker", "tracker_correlator", "tracker_cordic", "tracker_loop"],
        "environment": "tracker_rules.sv",
        "marks": "tracker_stand_in.sv",
        "stand_in": TRACKER_STAND_IN,
        "taint": {"marks": "tracker_taint.sv", "cut": "u_correlator", "module": "tracker_correlator",
                  "sources": ["d_re", "d_im", "negated_re", "negated_im"],
                  "spread": ["u_cordic." + name for name in ("shift", "empty", "x", "y", "z", "zero")]},
        # The outputs count through the reset as well, and so do the mutant
        # correlator's d_valid and d_user, which the mutant's tracker takes
        # from the original in every cycle.
        "reset_outputs": True,
        "reset_compare": "u_orig.d_valid != u_mutant.d_valid || u_orig.d_user != u_mutant.d_user",
        "mutants": {
            # the correlator's stage_valid survivor, seen through the CORDIC and the loop
            "stage_valid_reset": mutant(
                "equal", "tracker_correlator.sv",
                "    if (rst) begin\n      stage_valid <= '0;\n      stage_last <= '0;",
                "    if (rst) begin\n      stage_valid <= {stage_valid[4:1], in_valid & in_pilot};\n      stage_last <= '0;",
                spread=TRACKER_SPREAD),
            # check: the tracker uses the outcome of a window entered late, whose D differs
            "late_window_used": mutant(
                "differ", "tracker.sv",
                "assign ignored = hold[result_user] | !window_valid[result_user];",
                "assign ignored = hold[result_user];",
                spread=TRACKER_SPREAD),
            # check: window_done for every user at each window's end, which the resampler's proof rules out
            "done_for_all": mutant(
                "differ", "tracker.sv",
                "        window_done[result_user] <= 1'b1;",
                "        window_done <= 4'hF;",
                spread=TRACKER_SPREAD),
        },
    },
}


# files of one proof

def source(name):
    return RTL / name if (RTL / name).exists() else HERE / name


def mutant_copy(unit, change, work):
    """The unit's chain of modules with the edit, each renamed with a _mutant suffix."""
    paths = []
    for module in unit["chain"]:
        path = source(f"{module}.sv")
        text = path.read_text()
        if path.name == change["file"]:
            if text.count(change["old"]) != 1:
                raise SystemExit(f"{change['file']}: the text to edit is not there exactly once")
            text = text.replace(change["old"], change["new"])
        text, count = re.subn(rf"\bmodule\s+{module}\b", f"module {module}_mutant", text)
        if count != 1:
            raise SystemExit(f"{path.name}: no single declaration of {module}")
        for inner in unit["chain"]:
            if inner != module:
                text = re.sub(rf"(?m)^(\s*){inner}(\s)", rf"\1{inner}_mutant\2", text)
        path = work / f"{module}_mutant.sv"
        path.write_text(text)
        paths.append(path)
    return paths


def write_boxes(work):
    lines = [f"(* blackbox *)\nmodule {CLOCK_GATE}(output GCLK, input CLK, input ENA, input SE);\nendmodule"]
    for name, (address, data) in MACROS.items():
        lines.append(f"(* blackbox *)\nmodule {name}(output [{data - 1}:0] rd_out, input [{address - 1}:0] addr_in, "
                     f"input we_in, input [{data - 1}:0] wd_in, input clk, input ce_in);\nendmodule")
    (work / "boxes.v").write_text("\n".join(lines) + "\n")


def unit_ports(unit, work):
    """Direction and width of each port of the unit's top module."""
    files = [str(source(name)) for name in unit["files"]]
    top = unit["chain"][0]
    path = work / "ports.json"
    yosys(work, "ports", [
        f"read_verilog -lib {work / 'boxes.v'}",
        f"read_slang --top {top} --single-unit --compat vcs --ignore-timing --ignore-assertions {' '.join(files)}",
        f"write_json {path}",
    ])
    ports = json.loads(path.read_text())["modules"][top]["ports"]
    return {name: (port["direction"], len(port["bits"])) for name, port in ports.items()}


def harness(unit, change, ports, part):
    """Both copies side by side on shared inputs, with one output that flags a failure.

    Both copies take one arbitrary state in the first cycle, and the reset
    then holds for its minimum length. The part "reset" fails when the reset
    leaves a register outside the spread differing, or drives a macro
    differently; it has nothing to judge after the reset, so a bounded run
    over the reset decides it. After the reset, the part of a lemma fails
    when the lemma does not hold, and the part "run" when an output differs.
    The rules of the environment are folded in: a failure counts only while
    they have held, in this cycle and every one before.
    """
    top = unit["chain"][0]
    clock = unit.get("clock", "clk")
    reset = unit.get("reset", "rst")
    driven = [clock, reset, "scan_en"]
    inputs = [name for name, (direction, _) in ports.items() if direction == "input" and name not in driven]
    outputs = [name for name, (direction, _) in ports.items() if direction == "output"]

    def width(name):
        return f"[{ports[name][1] - 1}:0] " if ports[name][1] > 1 else ""

    lines = ["module proof_top ("]
    lines.append(",\n".join(["  input  logic clk"]
                            + [f"  input  logic {width(name)}{name}" for name in inputs]
                            + ["  input  logic proof_macro_bad", "  input  logic proof_state_differs",
                               "  output logic proof_bad"]))
    lines += [
        ");",
        "",
        "  // the first cycle, then the reset",
        f"  localparam int RESET_CYCLES = {RESET_CYCLES};",
        "",
        "  (* keep *) logic proof_first = 1'b1;",
        "  (* keep *) logic ready = 1'b0;",
        "  logic       settled = 1'b0;",
        "  logic [5:0] held = '0;",
        "  logic       rst;",
        "",
        "  assign rst = !proof_first && !ready;",
        "",
        "  always_ff @(posedge clk) begin",
        "    proof_first <= 1'b0;",
        "    settled <= ready;",
        "    if (rst) begin",
        "      held <= held + 6'd1;",
        "      if (held == 6'(RESET_CYCLES - 1)) ready <= 1'b1;",
        "    end",
        "  end",
        "",
    ] if reset else [
        ");",
        "",
        "  // the first cycle; the unit's resets are inputs like any other",
        "  (* keep *) logic proof_first = 1'b1;",
        "  (* keep *) logic ready = 1'b0;",
        "",
        "  always_ff @(posedge clk) begin",
        "    proof_first <= 1'b0;",
        "    ready <= 1'b1;",
        "  end",
        "",
    ]
    if part == "taint":
        # one copy, the edited one, under the name of the original so that the rules read it
        instances = ((f"{top}_mutant", "u_orig", "orig"),)
        lines.insert(1, "  input  logic proof_tainted,")
    else:
        instances = ((top, "u_orig", "orig"), (f"{top}_mutant", "u_mutant", "mutant"))
    for _, _, copy in instances:
        for name in outputs:
            lines.append(f"  {'(* keep *) ' if part == 'taint' else ''}logic {width(name)}{copy}_{name};")
    lines.append("")
    for module, instance, copy in instances:
        connections = [f"    .{clock} (clk)"] + ([f"    .{reset} (rst)"] if reset else [])
        if "scan_en" in ports:
            connections.append("    .scan_en (1'b0)")
        connections += [f"    .{name} ({name})" for name in inputs]
        connections += [f"    .{name} ({copy}_{name})" for name in outputs]
        lines.append(f"  {module} {instance} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")
    lines += [
        "  // the environment's rules, kept so far; the first cycle has none",
        "  logic environment_ok;",
        "  logic rules_held;",
        "  logic kept = 1'b1;",
        "",
        "  assign rules_held = kept && (proof_first || (environment_ok && assumed));",
        "",
        "  always_ff @(posedge clk) begin",
        "    kept <= rules_held;",
        "  end",
        "",
    ]

    def compared(name):
        return f"({unit.get('compare', {}).get(name, f'orig_{name} != mutant_{name}')})"

    if part == "taint":
        lines += [
            "  assign assumed = 1'b1;",
            "",
            "  // a taint on an output, a clock gate, the correlator's or the macros' inputs in any cycle after the",
            "  // reset, or a window_done that the rules do not wait for",
            "  assign proof_bad = rules_held && ready && (proof_tainted || done_unasked);",
            "",
            (HERE / unit["environment"]).read_text().rstrip(),
            "",
            (HERE / unit["taint"]["marks"]).read_text().rstrip(),
            "",
            "endmodule",
            "",
        ]
        return "\n".join(lines).replace("logic environment_ok;", "logic environment_ok;\n  logic assumed;", 1)
    lines += [
        "  // The outputs are kept in both parts, so that the register pairs that",
        "  // reach them stand in the netlist.",
        "  (* keep *) logic differ;",
        "",
        "  assign differ = " + "\n               || ".join(compared(name) for name in outputs) + ";",
        "",
    ]
    proved, assumed = lemmas(change)
    for name, expression in proved:
        lines += [
            f"  (* keep *) logic {name};",
            "",
            f"  assign {name} = {expression};",
            "",
        ]
    names = [name for name, _ in proved]
    earlier = names[:names.index(part)] if part in names else names if part == "run" else []
    taken = f"!ready || ({' && '.join(earlier)})" if assumed and earlier else "1'b1"
    lines += [
        "  // lemmas proved before this part",
        "  logic assumed;",
        "",
        f"  assign assumed = {taken};",
        "",
    ]
    if part == "reset" and unit.get("reset_outputs"):
        compared_in_reset = unit.get("reset_compare", "1'b0")
        lines += [
            "  // outputs and macros through the reset, and every register outside the spread when it ends",
            "  logic reset_differ;",
            "",
            f"  assign reset_differ = {compared_in_reset};",
            "  assign proof_bad = rules_held && !proof_first && !settled",
            "                     && (differ || reset_differ || proof_macro_bad || (ready && proof_state_differs));",
        ]
    elif part == "reset":
        lines += [
            "  // the macros through the reset, and every register outside the spread when it ends",
            "  assign proof_bad = rules_held && !proof_first && !settled",
            "                     && (proof_macro_bad || (ready && proof_state_differs));",
        ]
    elif part in names:
        lines += [
            "  // the lemma in every cycle after the reset",
            f"  assign proof_bad = rules_held && ready && !{part};",
        ]
    else:
        lines += [
            "  // outputs and macros in every cycle after the reset",
            "  assign proof_bad = rules_held && ready && (differ || proof_macro_bad);",
        ]
    if unit.get("environment"):
        lines += ["", (HERE / unit["environment"]).read_text().rstrip()]
    else:
        lines += ["", "  assign environment_ok = 1'b1;"]
    if unit.get("marks"):
        lines += ["", (HERE / unit["marks"]).read_text().rstrip()]
    lines += ["", "endmodule", ""]
    return "\n".join(lines)


# tools

def yosys(work, log, commands):
    script = work / f"{log}.ys"
    script.write_text("\n".join(commands) + "\n")
    with open(work / f"{log}.log", "w") as output:
        status = subprocess.run(["yosys", "-q", "-s", str(script)], cwd=work, stdout=output, stderr=subprocess.STDOUT)
    if status.returncode:
        raise SystemExit(f"yosys failed, see {work / (log + '.log')}")


def abc(work, part, commands, timeout):
    """ABC's output, and whether it ran out of time or failed."""
    try:
        run = subprocess.run(["yosys-abc", "-c", f"read_aiger {work / f'miter_{part}.aig'}; strash; {commands}"],
                             cwd=work,
                             capture_output=True, text=True, timeout=timeout)
        output = run.stdout + run.stderr
        failed = run.returncode != 0
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() + f"\ntimed out after {timeout} s\n"
        failed = True
    with open(work / f"abc_{part}.log", "a") as file:
        file.write(output)
    return output, failed


# netlist edits on the flattened pair

def number(value, width=32):
    return format(value, f"0{width}b")


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.nets = module["netnames"]
        used = [bit for net in self.nets.values() for bit in net["bits"] if isinstance(bit, int)]
        for cell in self.cells.values():
            used += [bit for bits in cell["connections"].values() for bit in bits if isinstance(bit, int)]
        self.next_bit = max(used) + 1
        self.count = 0

    def bits(self, width):
        start = self.next_bit
        self.next_bit += width
        return list(range(start, start + width))

    def add(self, kind, parameters, connections):
        self.count += 1
        self.cells[f"$proof${self.count}"] = {"hide_name": 1, "type": kind, "parameters": parameters,
                                              "attributes": {}, "port_directions": {}, "connections": connections}

    def gate(self, kind, a, b=None):
        """$and, $or, $eq, $ne, $logic_not and the like; returns the output bits."""
        width = 1 if kind in ("$eq", "$ne", "$logic_not", "$logic_and", "$logic_or", "$reduce_or") else len(a)
        y = self.bits(width)
        parameters = {"A_SIGNED": number(0), "A_WIDTH": number(len(a)), "Y_WIDTH": number(width)}
        connections = {"A": a, "Y": y}
        if b is not None:
            parameters.update({"B_SIGNED": number(0), "B_WIDTH": number(len(b))})
            connections["B"] = b
        self.add(kind, parameters, connections)
        return y

    def mux(self, select, low, high):
        y = self.bits(len(low))
        self.add("$mux", {"WIDTH": number(len(low))}, {"A": low, "B": high, "S": select, "Y": y})
        return y

    def drive(self, name, bits):
        """Drive a harness input from inside; it stops being a port."""
        del self.module["ports"][name]
        self.add("$pos", {"A_SIGNED": number(0), "A_WIDTH": number(len(bits)), "Y_WIDTH": number(len(bits))},
                 {"A": bits, "Y": self.net(name)})

    def input(self, name, width):
        bits = self.bits(width)
        self.module["ports"][name] = {"direction": "input", "bits": bits}
        self.nets[name] = {"hide_name": 0, "bits": bits, "attributes": {}}
        return bits

    def net(self, name):
        return self.nets[name]["bits"]

    def any_of(self, signals):
        result = ["0"]
        for signal in signals:
            result = signal if result == ["0"] else self.gate("$or", result, signal)
        return result


def gates_to_enables(netlist, domains=None):
    """Every flop behind a clock gate becomes a flop on the gate's clock with the gate's enable.

    The gate latches its enable while the clock is low, so a flop behind it
    takes an edge exactly when the enable was high before that edge.
    """
    gates = {}
    for name, cell in list(netlist.cells.items()):
        if cell["type"] == CLOCK_GATE:
            pins = cell["connections"]
            gates[pins["GCLK"][0]] = (pins["CLK"][0], netlist.gate("$or", pins["ENA"], pins["SE"]))
            del netlist.cells[name]

    # a flop of another clock domain moves on that domain's tick
    ticks = {netlist.net(clock)[0]: netlist.net(tick) for clock, tick in (domains or {}).items()}

    def resolve(clock):
        enable = ["1"]
        while clock in gates:
            clock, outer = gates[clock]
            enable = outer if enable == ["1"] else netlist.gate("$and", enable, outer)
        if clock in ticks:
            enable = ticks[clock] if enable == ["1"] else netlist.gate("$and", enable, ticks[clock])
            clock = netlist.net("clk")[0]
        return clock, enable

    for cell in list(netlist.cells.values()):
        pins = cell["connections"]
        if cell["type"] in ("$dff", "$dffe"):
            clock, enable = resolve(pins["CLK"][0])
            pins["CLK"] = [clock]
            if cell["parameters"]["CLK_POLARITY"] != number(1):
                falling_edge(netlist, cell)
            if cell["type"] == "$dff":
                cell["type"] = "$dffe"
                cell["parameters"]["EN_POLARITY"] = number(1)
                pins["EN"] = enable
            else:
                if cell["parameters"]["EN_POLARITY"] != number(1):
                    pins["EN"] = netlist.gate("$logic_not", pins["EN"])
                    cell["parameters"]["EN_POLARITY"] = number(1)
                if enable != ["1"]:
                    pins["EN"] = netlist.gate("$and", pins["EN"], enable)
        elif cell["type"] in MACROS:
            clock, enable = resolve(pins["clk"][0])
            pins["clk"] = [clock]
            cell["gate_enable"] = enable
        elif any(port in pins for port in ("CLK", "EN", "ARST", "SRST")):
            raise SystemExit(f"{cell['type']} is not handled")


def falling_edge(netlist, cell):
    """A falling-edge flop on the pins becomes a rising-edge flop on the pins' values at the falling edge.

    Those values are inputs of their own, shared by every flop that takes the
    same pin, so that the two copies of a pair still see the same pins.
    """
    ports = {bit for port in netlist.module["ports"].values() if port["direction"] == "input" for bit in port["bits"]}
    falling = netlist.module.setdefault("falling", {})
    bits = []
    for bit in cell["connections"]["D"]:
        if bit not in ports:
            raise SystemExit("a falling-edge flop that does not take a pin is not handled")
        if bit not in falling:
            falling[bit] = netlist.input(f"proof_falling_{len(falling)}", 1)[0]
        bits.append(falling[bit])
    cell["connections"]["D"] = bits
    cell["parameters"]["CLK_POLARITY"] = number(1)


def copy_of(name):
    """The copy that a flattened cell belongs to, and its name with the copy and Yosys's counter left out."""
    found = re.search(r"(^|[$\\])(u_orig|u_mutant)\.", name)
    if not found:
        return None, name
    key = name[:found.start(2)] + "*." + name[found.end():]
    return found.group(2), re.sub(r"\$\d+$", "", key)


def shared_macros(netlist):
    """A macro pair shares one model of its read data, and both copies must drive the macro alike.

    The read data are free at every active edge. That covers any memory
    contents, and the contents stay the same in both copies as long as every
    write does.
    """
    pairs = {}
    for name, cell in netlist.cells.items():
        if cell["type"] in MACROS:
            copy, path = copy_of(name)
            pairs.setdefault(path, {})[copy] = (name, cell)
    mismatches = []
    for index, (path, pair) in enumerate(sorted(pairs.items())):
        if set(pair) != {"u_orig", "u_mutant"}:
            raise SystemExit(f"macro {path} is not in both copies")
        active = {}
        pins = {}
        for copy in ("u_orig", "u_mutant"):
            cell = pair[copy][1]
            pins[copy] = cell["connections"]
            enable = cell["gate_enable"]
            ce = pins[copy]["ce_in"]
            active[copy] = ce if enable == ["1"] else netlist.gate("$and", ce, enable)
        orig, mutant = pins["u_orig"], pins["u_mutant"]
        data = netlist.input(f"proof_read_{index}", len(orig["rd_out"]))
        netlist.add("$dffe", {"CLK_POLARITY": number(1), "EN_POLARITY": number(1), "WIDTH": number(len(data))},
                    {"CLK": orig["clk"], "EN": active["u_orig"], "D": data, "Q": orig["rd_out"]})
        netlist.add("$pos", {"A_SIGNED": number(0), "A_WIDTH": number(len(data)), "Y_WIDTH": number(len(data))},
                    {"A": orig["rd_out"], "Y": mutant["rd_out"]})
        mismatches.append(netlist.gate("$ne", active["u_orig"], active["u_mutant"]))
        port = netlist.gate("$ne", orig["we_in"] + orig["addr_in"], mutant["we_in"] + mutant["addr_in"])
        mismatches.append(netlist.gate("$and", port, active["u_orig"]))
        writing = netlist.gate("$and", active["u_orig"], orig["we_in"])
        mismatches.append(netlist.gate("$and", netlist.gate("$ne", orig["wd_in"], mutant["wd_in"]), writing))
        del netlist.cells[pair["u_orig"][0]]
        del netlist.cells[pair["u_mutant"][0]]
    netlist.drive("proof_macro_bad", netlist.any_of(mismatches))
    return len(pairs)


def free_macros(netlist):
    """A macro of a single design gives free read data at every active edge."""
    for name, cell in list(netlist.cells.items()):
        if cell["type"] in MACROS:
            pins = cell["connections"]
            enable = cell["gate_enable"]
            active = pins["ce_in"] if enable == ["1"] else netlist.gate("$and", pins["ce_in"], enable)
            data = netlist.input(f"proof_read_{netlist.count}", len(pins["rd_out"]))
            netlist.add("$dffe", {"CLK_POLARITY": number(1), "EN_POLARITY": number(1), "WIDTH": number(len(data))},
                        {"CLK": pins["clk"], "EN": active, "D": data, "Q": pins["rd_out"]})
            del netlist.cells[name]


def free_nets(netlist, signals):
    """Every reader of each signal takes a free input in its place.

    The free input can take every value that the logic behind the signal
    gives, so a property that holds with it holds on the design.
    """
    for signal in signals:
        if signal not in netlist.nets:
            raise SystemExit(f"no signal {signal} to free")
        free = netlist.input(f"proof_free_{netlist.count}", len(netlist.net(signal)))
        netlist.count += 1
        replace = dict(zip(netlist.net(signal), free))
        for cell in netlist.cells.values():
            directions = cell.get("port_directions") or {}
            for port, bits in cell["connections"].items():
                if directions.get(port, "output" if port in ("Y", "Q") else "input") == "input":
                    cell["connections"][port] = [replace.get(bit, bit) for bit in bits]


def flop_pairs(netlist):
    flops = {"u_orig": {}, "u_mutant": {}}
    for name, cell in netlist.cells.items():
        if cell["type"] == "$dffe":
            copy, key = copy_of(name)
            if copy:
                if key in flops[copy]:
                    raise SystemExit(f"two flops of {copy} pair as {key}")
                flops[copy][key] = cell
    if set(flops["u_orig"]) != set(flops["u_mutant"]):
        raise SystemExit(f"flops without a twin: {sorted(set(flops['u_orig']) ^ set(flops['u_mutant']))[:5]}")
    return [(key, flops["u_orig"][key], flops["u_mutant"][key]) for key in sorted(flops["u_orig"])]


def in_spread(key, spread):
    """Whether a flop belongs to a register of the spread; [*] in a path stands for any index of a generate loop."""
    patterns = [re.escape(path).replace(r"\[\*\]", r"\[\d+\]") for path in spread]
    return any(re.search(rf"\*\.{pattern}($|\[)", key) for pattern in patterns)


def equal_start(netlist, pairs):
    """Both copies take one arbitrary state in the first cycle, from inputs that they share.

    Every flop of the copies starts at zero, so each pair is equal at the
    start, which lets ABC's signal correspondence find the pairs that stay equal.
    """
    first = netlist.net("proof_first")
    width = sum(len(orig["connections"]["Q"]) for _, orig, _ in pairs)
    start = netlist.input("proof_start", width)
    offset = 0
    for key, orig, mutant in pairs:
        size = len(orig["connections"]["Q"])
        value = start[offset:offset + size]
        offset += size
        for cell in (orig, mutant):
            pins = cell["connections"]
            pins["D"] = netlist.mux(first, pins["D"], value)
            pins["EN"] = netlist.gate("$or", pins["EN"], first)
            netlist.nets[f"$proof$init${netlist.count}"] = {"hide_name": 1, "bits": pins["Q"],
                                                           "attributes": {"init": "0" * size}}
            netlist.count += 1
    return width


def state_check(netlist, pairs, spread):
    """The part "reset": whether any register outside the spread differs."""
    differs = [netlist.gate("$ne", orig["connections"]["Q"], mutant["connections"]["Q"])
               for key, orig, mutant in pairs if not in_spread(key, spread)]
    netlist.drive("proof_state_differs", netlist.any_of(differs))


def after_reset(netlist, pairs, spread):
    """The part "run": the mutant copy starts when the reset ends.

    Until then it follows the original copy, flop by flop, and when the
    reset ends the registers of the spread take any value. The part "reset"
    shows that every other register is then equal in the real pair.
    """
    ready = netlist.net("ready")
    for key, orig, mutant in pairs:
        pins = mutant["connections"]
        if in_spread(key, spread):
            value = netlist.input(f"proof_spread_{netlist.count}", len(pins["Q"]))
            netlist.count += 1
            pins["D"] = netlist.mux(ready, value, pins["D"])
            pins["EN"] = netlist.mux(ready, ["1"], pins["EN"])
        else:
            pins["D"] = netlist.mux(ready, orig["connections"]["D"], pins["D"])
            pins["EN"] = netlist.mux(ready, orig["connections"]["EN"], pins["EN"])
    netlist.drive("proof_state_differs", ["0"])


def stand_in(netlist, nets):
    """Every reader of each net inside the copies takes the other net in its place, and undriven free_ nets become inputs.

    Readers in the harness keep the net itself.
    """
    for name, replacement in nets.items():
        for net in (name, replacement):
            if net not in netlist.nets:
                raise SystemExit(f"no signal {net} to stand in")
        replace = dict(zip(netlist.net(name), netlist.net(replacement)))
        for cell_name, cell in netlist.cells.items():
            if not copy_of(cell_name)[0]:
                continue
            for port, bits in cell["connections"].items():
                if port not in ("Y", "Q"):
                    cell["connections"][port] = [replace.get(bit, bit) for bit in bits]
    driven = set(drivers(netlist))
    for name, net in list(netlist.nets.items()):
        if name.startswith("free_") and not any(bit in driven for bit in net["bits"]):
            netlist.module["ports"][name] = {"direction": "input", "bits": net["bits"]}


def cut(netlist, signals):
    """The mutant copy reads these signals from the original copy."""
    for signal in signals:
        names = {copy: f"{copy}.{signal}" for copy in ("u_orig", "u_mutant")}
        for name in names.values():
            if name not in netlist.nets:
                raise SystemExit(f"no signal {name} to cut")
        replace = dict(zip(netlist.net(names["u_mutant"]), netlist.net(names["u_orig"])))
        for cell in netlist.cells.values():
            for port, bits in cell["connections"].items():
                if port not in ("Y", "Q"):
                    cell["connections"][port] = [replace.get(bit, bit) for bit in bits]


def drivers(netlist):
    """The cell and port that drive each bit."""
    driven = {}
    for name, cell in netlist.cells.items():
        directions = cell.get("port_directions") or {}
        for port, bits in cell["connections"].items():
            if directions.get(port, "output" if port in ("Y", "Q") else "input") == "output":
                for index, bit in enumerate(bits):
                    driven[bit] = (name, port, index)
    return driven


def same_logic(netlist, driven, flops, orig_bits, mutant_bits):
    """The register pairs that two cones read, or None unless the cones are the same logic.

    The cones are walked side by side from the given bits down to registers,
    shared inputs and constants. Both copies must use cells of the same type
    and parameters, wired alike, and reach a register of the original where
    the mutant reaches its twin.
    """
    twin = {id(mutant): key for key, _, mutant in flops}
    original = {id(orig): key for key, orig, _ in flops}
    leaves = set()
    seen = set()
    stack = list(zip(orig_bits, mutant_bits))
    while stack:
        pair = stack.pop()
        if pair in seen:
            continue
        seen.add(pair)
        orig_bit, mutant_bit = pair
        if orig_bit == mutant_bit:
            continue
        if orig_bit not in driven or mutant_bit not in driven:
            return None
        (orig_name, orig_port, orig_index), (mutant_name, mutant_port, mutant_index) = driven[orig_bit], driven[mutant_bit]
        orig_cell, mutant_cell = netlist.cells[orig_name], netlist.cells[mutant_name]
        if (orig_port, orig_index) != (mutant_port, mutant_index) or orig_cell["type"] != mutant_cell["type"] \
                or orig_cell["parameters"] != mutant_cell["parameters"]:
            return None
        if orig_cell["type"] == "$dffe":
            key = original.get(id(orig_cell))
            if key is None or twin.get(id(mutant_cell)) != key:
                return None
            leaves.add(key)
            continue
        if orig_cell["connections"].keys() != mutant_cell["connections"].keys():
            return None
        for port, bits in orig_cell["connections"].items():
            if port != orig_port:
                stack += zip(bits, mutant_cell["connections"][port])
    return leaves


def merge(netlist, pairs, signals):
    """The mutant takes the original's next value of these registers whenever all they are computed from is equal.

    Both copies compute the value with the same logic, which is checked, so
    this changes nothing in the mutant's behaviour. It spares the solver from
    showing, for instance, that two multipliers give equal products of equal
    operands.
    """
    driven = drivers(netlist)
    flops = {key: (orig, mutant) for key, orig, mutant in pairs}
    for signal in signals:
        chosen = [key for key in flops if in_spread(key, [signal])]
        if not chosen:
            raise SystemExit(f"no register {signal} to merge")
        for key in chosen:
            orig, mutant = flops[key]
            pins = mutant["connections"]
            ports = ["D", "EN"]
            leaves = same_logic(netlist, driven, pairs, [bit for port in ports for bit in orig["connections"][port]],
                                [bit for port in ports for bit in pins[port]])
            if leaves is None:
                raise SystemExit(f"{key} is not computed alike in both copies")
            equal = netlist.any_of([netlist.gate("$ne", flops[leaf][0]["connections"]["Q"],
                                                 flops[leaf][1]["connections"]["Q"]) for leaf in sorted(leaves)])
            same = netlist.gate("$logic_not", equal)
            for port in ports:
                pins[port] = netlist.mux(same, pins[port], orig["connections"][port])


# taint of a single copy

BITWISE = ("$and", "$or", "$xor", "$xnor", "$not", "$pos")


def select_port(kind):
    return "B" if kind == "$shiftx" else "S"


def outputs_of(cell):
    directions = cell.get("port_directions") or {}
    return [port for port in cell["connections"]
            if directions.get(port, "output" if port in ("Y", "Q") else "input") == "output"]


def taint_copy(netlist, taint):
    """Taint logic beside the copy: a taint bit per signal bit that the differing data can reach.

    The sources are the free D bits (their taint is the harness's d_taint)
    and the registers of the spread, which carry a taint when the reset
    ends. The cells in "cut_cells" (the correlator) are left out: the
    correlator's proof stands for them, and every other bit they drive
    carries none. A bit that no source reaches through the netlist carries
    none. A register keeps its taint while its enable is low and takes its
    input's taint when it loads. A multiplexer whose select no source
    reaches, or that lies on a path of multiplexers from a register back to
    its own input (a choice between holding and loading), passes the taint
    of the input its select picks. A taint on an enable or a select taints
    the whole output. Bitwise cells of one width pass taint bit by bit.
    Every other cell taints all of its outputs when any of its inputs
    carries a taint. Each rule covers every way in which the two copies can
    differ at the cell, so a bit without taint is equal in both copies.
    """
    cells = {name: cell for name, cell in netlist.cells.items() if name not in taint["cut_cells"]}
    d_taint = netlist.net("d_taint")[0]
    sources = set(taint["source_bits"])
    spread = taint["spread"]
    initial = set()
    for name, cell in cells.items():
        if cell["type"] == "$dffe" and copy_of(name)[0] and in_spread(copy_of(name)[1], spread):
            initial.update(cell["connections"]["Q"])
            taint["initial_names"].append(name)
    if not initial:
        raise SystemExit(f"the spread {spread} matches no register")

    # the bits that the sources reach
    readers = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if port not in outputs_of(cell):
                for bit in bits:
                    readers.setdefault(bit, []).append(name)
    reached = set(sources) | initial
    stack = list(reached)
    while stack:
        bit = stack.pop()
        for name in readers.get(bit, ()):
            cell = cells[name]
            for port in outputs_of(cell):
                for out in cell["connections"][port]:
                    if isinstance(out, int) and out not in reached:
                        reached.add(out)
                        stack.append(out)

    # the multiplexers on a path of multiplexers from a register back to itself, which choose between holding and loading
    driven = drivers(netlist)
    holding = set()
    for name, cell in cells.items():
        if cell["type"] != "$dffe" or not any(bit in reached for bit in cell["connections"]["Q"]):
            continue
        behind = set()
        stack = [bit for bit in cell["connections"]["D"] if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit not in driven or driven[bit][0] in behind:
                continue
            source = driven[bit][0]
            if source not in cells or cells[source]["type"] not in ("$mux", "$pmux"):
                continue
            behind.add(source)
            stack += [bit for port in ("A", "B") for bit in cells[source]["connections"][port] if isinstance(bit, int)]
        ahead = set()
        stack = list(cell["connections"]["Q"])
        while stack:
            bit = stack.pop()
            for reader in readers.get(bit, ()):
                if reader in behind and reader not in ahead:
                    ahead.add(reader)
                    stack += cells[reader]["connections"]["Y"]
        holding |= ahead

    marks = {}

    def of(bit):
        if not isinstance(bit, int) or bit not in reached:
            return "0"
        if bit in sources:
            return d_taint
        if bit not in marks:
            marks[bit] = netlist.bits(1)[0]
        return marks[bit]

    def any_taint(bits):
        taints = [of(bit) for bit in bits]
        taints = [bit for bit in taints if bit != "0"]
        if not taints:
            return "0"
        if len(taints) == 1:
            return taints[0]
        return netlist.gate("$reduce_or", taints)[0]

    def connect(outputs, values):
        for out, value in zip(outputs, values):
            if of(out) != "0":
                netlist.add("$pos", {"A_SIGNED": number(0), "A_WIDTH": number(1), "Y_WIDTH": number(1)},
                            {"A": [value], "Y": [of(out)]})

    ready = netlist.net("ready")
    kinds = {}
    for name, cell in list(cells.items()):
        pins = cell["connections"]
        outs = [bit for port in outputs_of(cell) for bit in pins[port]]
        if all(of(bit) == "0" for bit in outs):
            continue
        kind = cell["type"]
        kinds[kind] = kinds.get(kind, 0) + 1
        if kind == "$dffe":
            q = pins["Q"]
            held = [of(bit) for bit in q]
            loaded = [of(bit) for bit in pins["D"]]
            enable = pins["EN"][0]
            rule = netlist.mux([enable], held, loaded)
            if of(enable) != "0":
                rule = [netlist.gate("$or", [of(enable)], [bit])[0] for bit in rule]
            start = ["1" if bit in initial else "0" for bit in q]
            following = netlist.mux(ready, start, rule)
            state = [of(bit) for bit in q]
            netlist.add("$dff", {"CLK_POLARITY": number(1), "WIDTH": number(len(q))},
                        {"CLK": pins["CLK"], "D": following, "Q": state})
            netlist.nets[f"$proof$taint${netlist.count}"] = {"hide_name": 1, "bits": state,
                                                            "attributes": {"init": "0" * len(q)}}
        elif kind in ("$mux", "$pmux", "$bwmux", "$bmux", "$demux", "$shiftx") and (
                name in holding or all(bit not in reached for bit in pins[select_port(kind)])):
            # the select's own value picks the taint, and a taint on the select taints everything
            select = select_port(kind)
            y = netlist.bits(len(pins["Y"]))
            connections = {port: (bits if port == select else [of(bit) for bit in bits])
                           for port, bits in pins.items() if port != "Y"}
            netlist.add(kind, dict(cell["parameters"]), dict(connections, Y=y))
            selected = any_taint(pins[select])
            if selected != "0":
                y = [netlist.gate("$or", [selected], [bit])[0] for bit in y]
            connect(pins["Y"], y)
        elif kind in BITWISE and all(len(bits) == len(pins["Y"]) for port, bits in pins.items()):
            inputs = [bits for port, bits in pins.items() if port != "Y"]
            connect(pins["Y"], [any_taint(list(column)) for column in zip(*inputs)])
        else:
            inputs = [bit for port, bits in pins.items() if port not in outputs_of(cell) for bit in bits]
            if kind.startswith("$dff") or kind in MACROS or kind == CLOCK_GATE:
                raise SystemExit(f"{kind} is not handled by the taint")
            if not kind.startswith("$"):
                raise SystemExit(f"{kind} is not handled by the taint")
            common = any_taint(inputs)
            connect(outs, [common] * len(outs))
    # each named net of the copy gets a net of its taint, for reading a counterexample
    for name, net in list(netlist.nets.items()):
        if name.startswith("u_orig.") and any(bit in marks for bit in net["bits"]):
            netlist.nets[f"taint.{name[7:]}"] = {"hide_name": 0, "bits": [of(bit) for bit in net["bits"]],
                                                 "attributes": {}}
    return any_taint, len(reached), kinds


def free_start(netlist):
    """Every register but the harness's takes an arbitrary value in the first cycle."""
    first = netlist.net("proof_first")
    flops = [cell for cell in netlist.cells.values()
             if cell["type"] == "$dffe" and "harness_" not in cell["attributes"].get("src", "")]
    width = sum(len(cell["connections"]["Q"]) for cell in flops)
    start = netlist.input("proof_start", width)
    offset = 0
    for cell in flops:
        pins = cell["connections"]
        size = len(pins["Q"])
        pins["D"] = netlist.mux(first, pins["D"], start[offset:offset + size])
        pins["EN"] = netlist.gate("$or", pins["EN"], first)
        offset += size
        netlist.nets[f"$proof$init${netlist.count}"] = {"hide_name": 1, "bits": pins["Q"],
                                                       "attributes": {"init": "0" * size}}
        netlist.count += 1
    return width


def region(netlist, outputs, inputs):
    """The cells that drive the output bits, walked back to the input bits."""
    driven = drivers(netlist)
    found = set()
    stack = [bit for bit in outputs if isinstance(bit, int)]
    seen = set(inputs)
    while stack:
        bit = stack.pop()
        if bit in seen or bit not in driven:
            continue
        seen.add(bit)
        name = driven[bit][0]
        if name in found:
            continue
        found.add(name)
        cell = netlist.cells[name]
        for port in set(cell["connections"]) - set(outputs_of(cell)):
            stack += [bit for bit in cell["connections"][port] if isinstance(bit, int)]
    return found


def transform_taint(path, output, unit):
    """The part "taint": one copy with its taint logic, failing on a taint where the copies must agree.

    Those places are the unit's outputs, the pins of every clock gate, every
    input of the cut-out correlator and every pin of a macro, in every cycle
    after the reset.
    """
    design = json.loads(path.read_text())
    netlist = Netlist(design["modules"]["proof_top"])
    taint = dict(unit["taint"], initial_names=[])
    cut = f"u_orig.{taint['cut']}"
    watched = []
    for name in unit["outputs"]:
        watched += netlist.net(f"orig_{name}")
    cut_inputs = [bit for port in unit["cut_inputs"] for bit in netlist.net(f"{cut}.{port}")]
    cut_outputs = [bit for port in unit["cut_outputs"] for bit in netlist.net(f"{cut}.{port}")]
    taint["cut_cells"] = region(netlist, cut_outputs, cut_inputs)
    watched += cut_inputs
    # The copy reads D from free inputs: its values only steer the data path, and any of them may come.
    taint["source_bits"] = []
    for net in taint["sources"]:
        bits = netlist.net(f"{cut}.{net}")
        free = netlist.input(f"proof_free_{net}", len(bits))
        replace = dict(zip(bits, free))
        for name, cell in netlist.cells.items():
            if name not in taint["cut_cells"]:
                for port in set(cell["connections"]) - set(outputs_of(cell)):
                    cell["connections"][port] = [replace.get(bit, bit) for bit in cell["connections"][port]]
        taint["source_bits"] += free
    for name, cell in netlist.cells.items():
        pins = cell["connections"]
        if cell["type"] == CLOCK_GATE:
            watched += pins["ENA"] + pins["SE"]
        elif cell["type"] in MACROS:
            watched += pins["ce_in"] + pins["we_in"] + pins["addr_in"] + pins["wd_in"]
    macros = sum(cell["type"] in MACROS for cell in netlist.cells.values())
    gates_to_enables(netlist)
    free_macros(netlist)
    any_taint, reached, kinds = taint_copy(netlist, taint)
    tainted = any_taint(watched)
    netlist.drive("proof_tainted", [tainted])
    netlist.drive("proof_macro_bad", ["0"])
    netlist.drive("proof_state_differs", ["0"])
    bits = free_start(netlist)
    netlist.module.pop("falling", None)
    output.write_text(json.dumps(design))
    (path.parent / "taint_cut.txt").write_text("".join(f"{name}\n" for name in sorted(taint["cut_cells"])))
    (path.parent / "taint_spread.txt").write_text("".join(f"{name}\n" for name in sorted(taint["initial_names"])))
    (path.parent / "taint_cells.txt").write_text(f"{reached} bits reached\n"
                                                 + "".join(f"{kind} {count}\n" for kind, count in sorted(kinds.items())))
    spread = sum(len(netlist.cells[name]["connections"]["Q"]) for name in taint["initial_names"])
    return bits, macros, spread


def transform(path, output, part, change, unit):
    design = json.loads(path.read_text())
    netlist = Netlist(design["modules"]["proof_top"])
    spread = change["spread"]
    if part == "run":
        cut(netlist, change["cut"])
    if unit.get("stand_in"):
        stand_in(netlist, unit["stand_in"])
    gates_to_enables(netlist)
    macros = shared_macros(netlist)
    pairs = flop_pairs(netlist)
    spread_bits = sum(len(orig["connections"]["Q"]) for key, orig, _ in pairs if in_spread(key, spread))
    if spread and not spread_bits:
        raise SystemExit(f"the spread {spread} matches no register")
    if part != "reset":
        merge(netlist, pairs, change.get("merge", []))
    # after the reset, the mutant copy takes the original's flop inputs before the start state goes in
    if part != "reset":
        after_reset(netlist, pairs, spread)
    else:
        state_check(netlist, pairs, spread)
    bits = equal_start(netlist, pairs)
    netlist.module.pop("falling", None)
    output.write_text(json.dumps(design))
    return bits, macros, spread_bits


# properties of the original design alone

LANE_DRAIN_FREE = ["u_lane.lock_found", "u_lane.word", "u_lane.word_strobes", "u_lane.full"]


def lane_drain(lane, check=None, reset_loads=True, lock_lemma=False):
    """No FIFO entry that the lane wrote in its logic reset reaches the scheduler's sample or head strobe registers.

    With reset_loads off, the sample registers' loads in core reset do not
    count. With lock_lemma set, the part "lemma" first proves on the whole
    design that the lane does not lock within SETTLE_TICKS lane edges of its
    logic reset. The part "run" takes that as a rule and leaves free the
    lane's lock search, word, strobes and full flag, which can then do
    anything that the logic could.
    """
    parameters = {"LANE": lane}
    if not reset_loads:
        parameters["RESET_LOADS"] = 0
    spec = {
        "files": ["ulfe_pkg.sv", "clock_gate.sv", "sync_cell.sv", "reset_sync.sv", "lane_rx.sv", "lane_control.sv",
                  "input_sched.sv", "lane_drain.sv"],
        "top": "lane_drain",
        "parameters": parameters,
        "domains": {"lane_clock": "lane_tick"},
        # dprove's retiming and induction ahead of its PDR take a third of the time that PDR alone does
        "engine": "dprove",
    }
    if lock_lemma:
        spec["parameters"] = dict(parameters, LOCK_LEMMA=2)
        spec["lemma"] = dict(parameters, LOCK_LEMMA=1)
        spec["free"] = LANE_DRAIN_FREE
    if check:
        spec["check"] = check
    return spec


# the scheduler no longer drains in idle, which must break lane_drain
IDLE_DRAIN_CHECK = ("input_sched.sv", "IDLE:    drain[lane] = nonempty[lane];", "IDLE:    drain[lane] = 1'b0;")

PROPERTIES = {
    # lane 2, which holds the lane_rx survivor
    "lane_drain": lane_drain(2, check=IDLE_DRAIN_CHECK),
    # lane_drain_0 and lane_drain_3 have no check of their own, because the
    # harness and the check's edit are the same as for lane 2 and each check
    # takes minutes. Lane 0 fails. The sample registers load its head in every
    # core reset cycle, and the lane can write that entry at the edge where its
    # logic reset rises.
    "lane_drain_0": lane_drain(0),
    # Lane 0 with only the sample loads that set sample_valid. A load in core
    # reset leaves sample_valid and the filterbank's stage_valid clear, and the
    # first sample accepted after the reset replaces the filterbank's input
    # registers, so the word that lane_drain_0 finds is never used.
    "lane_drain_0_after_reset": lane_drain(0, check=IDLE_DRAIN_CHECK, reset_loads=False),
    # dprove reaches no verdict for lane 1 on the whole design, so lane 1 runs
    # with the lock delay lemma and has its own check.
    "lane_drain_1": lane_drain(1, check=IDLE_DRAIN_CHECK, lock_lemma=True),
    "lane_drain_3": lane_drain(3),
    # Out of reset the NCO's out_user changes only with a sample, which the correlator's rules take as given.
    "nco_hold": {
        "files": ["ulfe_pkg.sv", "clock_gate.sv", "sram_256x32.sv", "nco.sv", "nco_hold.sv"],
        "top": "nco_hold",
        # out_valid no longer set by a sample, which must break the property
        "check": ("nco.sv", "      out_valid <= stage_valid[2];", "      out_valid <= 1'b0;"),
    },
    # The tracker's rule that no sample of a user arrives from its window's last sample until window_done.
    "farrow_wait": {
        "files": ["ulfe_pkg.sv", "clock_gate.sv", "sram_256x32.sv", "ubuf.sv", "farrow.sv", "nco.sv", "farrow_wait.sv"],
        "top": "farrow_wait",
        # the resampler no longer waits for window_done, which must break the property; the
        # shortest failure needs a pilot window set up over the register bus, which BMC reaches
        # in about half a minute and PDR did not in 20 minutes
        "check": ("farrow.sv", "      waiting_next[c] = waiting_set[c] || (waiting[c] && !window_done[c]);",
                  "      waiting_next[c] = 1'b0;"),
        "check_frames": 100,
    },
}


def prove_property(name, checked, work, timeout):
    """The property on the design, or with checked set, on the design with the check's edit, where it must fail.

    A property with a lemma proves the lemma first, on the same files, and
    must hold there in both cases.
    """
    spec = PROPERTIES[name]
    work = work / (f"{name}.check" if checked else name)
    work.mkdir(parents=True, exist_ok=True)
    write_boxes(work)
    paths = [source(file) for file in spec["files"]]
    if checked:
        file, old, new = spec["check"]
        text = (RTL / file).read_text()
        if text.count(old) != 1:
            raise SystemExit(f"{file}: the text to edit is not there exactly once")
        (work / file).write_text(text.replace(old, new))
        paths = [work / file if path.name == file else path for path in paths]
    parts = ([("lemma", spec["lemma"], [])] if spec.get("lemma") else []) \
        + [("run", spec.get("parameters", {}), spec.get("free", []))]
    for part, _, _ in parts:
        (work / f"abc_{part}.log").write_text("")

    seconds = 0.0
    verdicts = []
    for part, parameters, free in parts:
        build_property(spec, part, work, paths, parameters, free)
        start = time.monotonic()
        if part == "run" and checked and spec.get("check_frames"):
            outcome, detail = judge_bmc(work, part, timeout, spec["check_frames"])
        else:
            outcome, detail = judge_run(work, part, timeout, spec.get("engine", "pdr"))
        seconds += time.monotonic() - start
        verdicts.append((part, outcome, detail))
        if part != "run" and outcome != "equal":
            break
    # a lemma that does not hold leaves the property undecided
    part, outcome, _ = verdicts[-1]
    if part != "run":
        outcome = "lemma"
    wanted = "differ" if checked else "equal"
    result = "pass" if outcome == wanted else "FAIL"
    details = "; ".join(f"{part}: {detail}" if len(parts) > 1 else detail for part, _, detail in verdicts)
    stated = {"equal": "holds", "differ": "fails", "undecided": "undecided", "lemma": "undecided, lemma not proved"}
    print(f"{name}{'.check' if checked else ''}: property {stated[outcome]} ({details}), "
          f"{'fails' if checked else 'holds'} wanted, {seconds:.0f} s: {result}", flush=True)
    return result == "pass"


def build_property(spec, part, work, paths, parameters, free):
    """The AIGER file of one part of a property."""
    files = " ".join(str(path) for path in paths)
    settings = "".join(f" -G {key}={value}" for key, value in parameters.items())
    yosys(work, f"netlist_{part}", [
        f"read_verilog -lib {work / 'boxes.v'}",
        f"read_slang --top {spec['top']}{settings} --single-unit --compat vcs --ignore-timing {files}",
        "chformal -remove",
        "delete t:$print t:$scopeinfo",
        f"hierarchy -top {spec['top']}",
        "proc",
        "flatten",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        f"write_json {work / f'netlist_{part}.json'}",
    ])
    design = json.loads((work / f"netlist_{part}.json").read_text())
    netlist = Netlist(design["modules"][spec["top"]])
    free_nets(netlist, free)
    gates_to_enables(netlist, spec.get("domains"))
    free_macros(netlist)
    netlist.module.pop("falling", None)
    (work / f"miter_{part}.json").write_text(json.dumps(design))
    yosys(work, f"aiger_{part}", [
        f"read_json {work / f'miter_{part}.json'}",
        f"hierarchy -top {spec['top']}",
        "techmap",
        "opt -fast -nodffe -nosdff",
        "dffunmap",
        "setundef -undriven -zero",
        "aigmap",
        "opt_clean",
        f"write_aiger -zinit {work / f'miter_{part}.aig'}",
    ])


# one proof

def build(unit, change, part, work, ports, copies):
    """The miter of one part as an AIGER file."""
    (work / f"harness_{part}.sv").write_text(harness(unit, change, ports, part))
    if part == "taint":
        cut = unit_ports({"files": unit["files"], "chain": [unit["taint"]["module"]]}, work)
        unit = dict(unit, outputs=[name for name, (direction, _) in ports.items() if direction == "output"],
                    cut_inputs=[name for name, (direction, _) in cut.items() if direction == "input"],
                    cut_outputs=[name for name, (direction, _) in cut.items() if direction == "output"])
    files = [str(source(name)) for name in unit["files"]] + [str(path) for path in copies]
    yosys(work, f"netlist_{part}", [
        f"read_verilog -lib {work / 'boxes.v'}",
        f"read_slang --top proof_top --single-unit --compat vcs --ignore-timing {' '.join(files)} "
        f"{work / f'harness_{part}.sv'}",
        "chformal -remove",
        "delete t:$print t:$scopeinfo",
        "hierarchy -top proof_top",
        "proc",
        "flatten",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        f"write_json {work / f'netlist_{part}.json'}",
    ])
    if part == "taint":
        sizes = transform_taint(work / f"netlist_{part}.json", work / f"miter_{part}.json", unit)
    else:
        sizes = transform(work / f"netlist_{part}.json", work / f"miter_{part}.json", part, change, unit)
    yosys(work, f"aiger_{part}", [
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


def judge_reset(work, part, timeout):
    """The part "reset" by BMC over every cycle in which it can fail."""
    frames = RESET_CYCLES + 2
    output, failed = abc(work, part, f"bmc3 -F {frames} -T {timeout}", timeout + 60)
    found = re.search(r"was asserted in frame (\d+)", output)
    if found:
        return "differ", f"the reset leaves a difference, cycle {found.group(1)}"
    if not failed and re.search(rf"No output asserted in {frames} frames\.", output):
        return "equal", f"BMC of all {frames} cycles"
    return "undecided", "BMC did not finish"


def judge_bmc(work, part, timeout, frames):
    """A check's failure by BMC up to the given depth; BMC proves nothing, so no failure is no verdict."""
    output, failed = abc(work, part, f"bmc3 -F {frames} -T {timeout}", timeout + 60)
    found = re.search(r"was asserted in frame (\d+)", output)
    if found:
        return "differ", f"BMC, counterexample in cycle {found.group(1)}"
    return "undecided", f"BMC found nothing in {frames} cycles" if not failed else "BMC did not finish"


def judge_run(work, part, timeout, engine="pdr"):
    """The parts after the reset: random simulation looks for a failure, then PDR, then dprove.

    Signal correspondence first merges the flops that stay equal in both
    copies, and PDR works on the rest. When PDR gives no verdict, dprove
    (induction, interpolation and PDR again) takes the time that is left.
    With engine "dprove", dprove takes all of it.
    """
    start = time.monotonic()
    output, failed = abc(work, part, f"sim3 -F 200 -W 8 -T {SIMULATION_SECONDS}", SIMULATION_SECONDS + 60)
    found = re.search(r"was asserted in frame (\d+)", output)
    if found:
        return "differ", f"random simulation, cycle {found.group(1)}"
    limit = max(timeout - SIMULATION_SECONDS, 60)
    if engine == "pdr":
        output, failed = abc(work, part, f"&get; &scl; &scorr; &put; pdr -T {limit}", limit + 60)
        found = re.search(r"was asserted in frame (\d+)", output)
        if found:
            return "differ", f"PDR, counterexample in cycle {found.group(1)}"
        if not failed and re.search(r"^Property proved\.", output, re.M):
            return "equal", "PDR"
    limit = max(int(timeout - (time.monotonic() - start)), 60)
    output, failed = abc(work, part, f"dprove -T {limit}", limit + 60)
    if failed:
        return "undecided", "time-out or error"
    if re.search(r"^Networks are equivalent\.", output, re.M):
        return "equal", "dprove"
    found = re.search(r"was asserted in frame (\d+)", output)
    if found or re.search(r"^Networks are not equivalent", output, re.M | re.I):
        return "differ", f"dprove, counterexample in cycle {found.group(1)}" if found else "dprove, counterexample"
    return "undecided", "no verdict"


def prove(unit_name, mutant_name, work, timeout):
    unit = UNITS[unit_name]
    change = unit["mutants"][mutant_name]
    work = work / f"{unit_name}.{mutant_name}"
    work.mkdir(parents=True, exist_ok=True)
    proved, _ = lemmas(change)
    for part in ["reset", "taint"] + [name for name, _ in proved] + ["run"]:
        (work / f"abc_{part}.log").write_text("")
    write_boxes(work)
    copies = mutant_copy(unit, change, work)
    ports = unit_ports(unit, work)

    start = time.monotonic()
    verdicts = []
    parts = ([("reset", judge_reset)] if unit.get("reset", "rst") else []) \
        + ([("taint", judge_run)] if unit.get("taint") else [(name, judge_run) for name, _ in proved] + [("run", judge_run)])
    for part, judge in parts:
        flops, macros, spread = build(unit, change, part, work, ports, copies)
        outcome, detail = judge(work, part, timeout)
        verdicts.append((outcome, f"{part}: {detail}"))
        if outcome != "equal":
            break
    seconds = time.monotonic() - start

    outcomes = [outcome for outcome, _ in verdicts]
    outcome = "differ" if "differ" in outcomes else "equal" if outcomes == ["equal"] * len(parts) else "undecided"
    result = "pass" if outcome == change["expected"] else "FAIL"
    print(f"{unit_name}.{mutant_name}: outputs {outcome} ({'; '.join(detail for _, detail in verdicts)}), "
          f"{change['expected']} wanted; {flops} flop bits a copy, {spread} of them spread, {macros} macros, "
          f"{seconds:.0f} s: {result}", flush=True)
    return result == "pass"


def attempt(run, names, work, timeout):
    """One proof; a proof that stops on an error counts as failed."""
    try:
        return run(*names, work, timeout)
    except SystemExit as error:
        print(f"{'.'.join(str(name) for name in names)}: stopped: {error}", flush=True)
        return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("proofs", nargs="*",
                        help="UNIT, UNIT.MUTANT, PROPERTY, PROPERTY.proof or PROPERTY.check; all by default")
    parser.add_argument("--work", type=Path, default=REPO / "build" / "mutant_proofs")
    parser.add_argument("--timeout", type=int, default=2400, help="seconds for each part of a proof")
    parser.add_argument("--jobs", type=int, default=1, help="proofs run side by side, each on one core")
    args = parser.parse_args()

    def wanted(name, part):
        return not args.proofs or name in args.proofs or f"{name}.{part}" in args.proofs

    proofs = [(prove, (unit_name, mutant_name)) for unit_name, unit in UNITS.items() for mutant_name in unit["mutants"]
              if wanted(unit_name, mutant_name)]
    proofs += [(prove_property, (name, checked)) for name, spec in PROPERTIES.items()
               for checked in ((False, True) if "check" in spec else (False,))
               if wanted(name, "check" if checked else "proof")]
    if not proofs:
        parser.error("no such proof")
    args.work.mkdir(parents=True, exist_ok=True)
    with ProcessPoolExecutor(max_workers=max(args.jobs, 1)) as pool:
        futures = [pool.submit(attempt, run, names, args.work.resolve(), args.timeout) for run, names in proofs]
        failed = sum(not future.result() for future in futures)
    print(f"{len(proofs) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

"""Netlist reading, kit cell models and testbench binding for the netlist simulations."""

import glob
import os
import re
import shutil
import subprocess
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
FLAVOURS = ("R", "L", "SL")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN")


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def plain(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        if not os.path.isfile(path):
            fail(f"netlist {path} not found")
        with open(path) as handle:
            tokens = TOKEN.findall(handle.read())
        self.path = path
        self.ports = []
        self.instances = []
        self.assigns = []
        self.top = None
        self._parse(tokens)
        if self.top is None:
            fail(f"{path}: no module")
        if not self.instances:
            fail(f"{path}: module {self.top} has no instances")

    def _parse(self, tokens):
        position = 0
        count = len(tokens)
        while position < count:
            token = tokens[position]
            if token == "module":
                if self.top is not None:
                    fail(f"{self.path}: more than one module, expected a flat netlist")
                self.top = plain(tokens[position + 1])
                position = tokens.index(";", position) + 1
            elif token in ("input", "output", "inout"):
                end = tokens.index(";", position)
                self._port(tokens[position:end])
                position = end + 1
            elif token in ("wire", "supply0", "supply1", "tri"):
                position = tokens.index(";", position) + 1
            elif token == "endmodule":
                position += 1
            elif token == "assign":
                end = tokens.index(";", position)
                equals = tokens.index("=", position)
                target = "".join(plain(token) for token in tokens[position + 1:equals])
                source = "".join(plain(token) for token in tokens[equals + 1:end])
                self.assigns.append((target, source))
                position = end + 1
            else:
                position = self._instance(tokens, position)

    def _port(self, tokens):
        direction = tokens[0]
        body = tokens[1:]
        msb = lsb = None
        if body and body[0] == "[":
            msb, lsb = int(body[1]), int(body[3])
            body = body[5:]
        for name in body:
            if name != ",":
                self.ports.append((direction, plain(name), msb, lsb))

    def _instance(self, tokens, position):
        cell = tokens[position]
        name = plain(tokens[position + 1])
        if tokens[position + 2] == "#":
            fail(f"{self.path}: parameterized instance {name} is not supported")
        if tokens[position + 2] != "(":
            fail(f"{self.path}: cannot parse statement at '{cell} {tokens[position + 1]} {tokens[position + 2]}'")
        pins = {}
        position += 3
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                fail(f"{self.path}: instance {name} uses ordered connections")
            pin = tokens[position + 1]
            position += 3
            depth = 1
            net = []
            while True:
                token = tokens[position]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                net.append(plain(token))
                position += 1
            pins[pin] = "".join(net)
            position += 1
        if tokens[position + 1] != ";":
            fail(f"{self.path}: missing ';' after instance {name}")
        self.instances.append((cell, name, pins))
        return position + 2

    def cells(self):
        return sorted({cell for cell, _, _ in self.instances})

    def port_bits(self, name):
        """Width of a port given either as a vector or as escaped single bits."""
        for _, port, msb, lsb in self.ports:
            if port == name:
                return abs(msb - lsb) + 1 if msb is not None else 1
        bits = [int(m.group(1)) for _, port, _, _ in self.ports
                for m in [re.fullmatch(re.escape(name) + r"\[(\d+)\]", port)] if m]
        return max(bits) + 1 if bits else 0


def read_chains(path):
    if not os.path.isfile(path):
        fail(f"chain file {path} not found")
    chains = {}
    seen = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or not fields[0].isdigit():
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
            if fields[1] in seen:
                fail(f"{path}:{number}: {fields[1]} listed twice")
            seen.add(fields[1])
            chains.setdefault(int(fields[0]), []).append(fields[1])
    if not chains:
        fail(f"chain file {path} is empty")
    return chains


def trace_chains(netlist, count):
    """Follow every scan_out back to its scan_in through buffers and scan flops."""
    instances = {name: (cell, pins) for cell, name, pins in netlist.instances}
    drivers = {}
    for cell, name, pins in netlist.instances:
        for pin in OUTPUT_PINS:
            if pin in pins:
                drivers[pins[pin]] = name
    for target, source in netlist.assigns:
        drivers[target] = f"assign {target}"
        instances[f"assign {target}"] = ("assign", {"A": source})
    chains = {}
    inversions = {}
    for chain in range(count):
        net = f"scan_out[{chain}]"
        order = []
        inverters = 0
        steps = 0
        while net != f"scan_in[{chain}]":
            if net not in drivers:
                fail(f"chain {chain}: net {net} has no cell driver and is not scan_in[{chain}]")
            name = drivers[net]
            cell, pins = instances[name]
            if cell.startswith(("BUF", "HB", "assign")):
                net = pins["A"]
            elif cell.startswith("INV"):
                net = pins["A"]
                inverters += 1
            elif cell.startswith(("SDFH", "SDFL")):
                order.append(name)
                net = pins["SI"]
            else:
                fail(f"chain {chain}: scan path runs through {cell} {name}")
            steps += 1
            if steps > len(instances):
                fail(f"chain {chain}: scan path loops")
        order.reverse()
        chains[chain] = order
        inversions[chain] = inverters
    return chains, inversions


def compare_chains(traced, listed):
    """One line per chain; returns the list of differences."""
    problems = []
    for chain in sorted(set(traced) | set(listed)):
        netlist_order = traced.get(chain, [])
        file_order = listed.get(chain, [])
        if chain not in traced:
            problems.append(f"chain {chain}: in the chain file but the netlist has no scan_out[{chain}]")
        elif chain not in listed:
            problems.append(f"chain {chain}: in the netlist but not in the chain file")
        elif len(netlist_order) != len(file_order):
            problems.append(f"chain {chain}: {len(netlist_order)} flops in the netlist, {len(file_order)} in the chain file")
        else:
            for position, (found, expected) in enumerate(zip(netlist_order, file_order)):
                if found != expected:
                    problems.append(f"chain {chain}: position {position} is {found} in the netlist, {expected} in the chain file")
                    break
    return problems


def kit_dir():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(flow_home, "platforms", "asap7", "verilog")


def write_models(netlist, work, project):
    """Write the cell models into the work folder and return the files to compile."""
    stdcell = os.path.join(kit_dir(), "stdcell")
    sources = sorted(glob.glob(os.path.join(stdcell, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        fail(f"no ASAP7 cell models in {stdcell}")
    files = []
    defined = set()
    for flavour in FLAVOURS:
        target = os.path.join(work, f"cells_{flavour}.v")
        with open(target, "w") as out:
            for source in sources:
                with open(source) as handle:
                    text = handle.read()
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
                # Zero-delay clock trees of unequal depth let a flop see its
                # neighbour's new output on the same edge. A 10 ps output
                # delay on every sequential cell keeps shifting race free.
                text = re.sub(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #(0.01) (\2, \3);", text, flags=re.M)
                defined.update(re.findall(r"^\s*module\s+(\w+)", text, flags=re.M))
                out.write(text + "\n")
        files.append(target)

    # Physical-only cells
    physical = os.path.join(work, "physical.v")
    with open(physical, "w") as out:
        for cell in netlist.cells():
            if cell not in defined and PHYSICAL_ONLY.match(cell):
                out.write(f"module {cell};\nendmodule\n")
                defined.add(cell)
    files.append(physical)

    # Macros
    # Icarus rejects the full-path delay in the kit's fakeram models, so the
    # copies leave out the specify block, which holds only zero placeholders.
    for cell in ("fakeram7_256x32", "fakeram_256x64"):
        if cell in netlist.cells():
            source = os.path.join(kit_dir(), f"{cell}.v")
            if not os.path.isfile(source):
                fail(f"model for {cell} not found at {source}")
            with open(source) as handle:
                text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", handle.read(), flags=re.S)
            target = os.path.join(work, f"{cell}.v")
            with open(target, "w") as out:
                out.write(text)
            files.append(target)
            defined.add(cell)
    if "fakeram7_64x256" in netlist.cells():
        files.append(os.path.join(project, "tb", "fakeram7_64x256.sv"))
        defined.add("fakeram7_64x256")

    missing = [cell for cell in netlist.cells() if cell not in defined]
    if missing:
        fail("no simulation model for " + ", ".join(missing))
    return files


def write_binding(netlist, path, instance="dut"):
    """Declare the top's ports as testbench signals and instantiate it."""
    buses = {}
    order = []
    for direction, name, msb, lsb in netlist.ports:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if msb is not None:
            buses[name] = [direction, max(msb, lsb), None]
            order.append(name)
        elif match:
            base, bit = match.group(1), int(match.group(2))
            if base not in buses:
                buses[base] = [direction, bit, "bits"]
                order.append(base)
            buses[base][1] = max(buses[base][1], bit)
        else:
            buses[name] = [direction, None, None]
            order.append(name)
    lines = []
    for name in order:
        direction, high, _ = buses[name]
        width = f"[{high}:0] " if high is not None else ""
        if direction == "input":
            lines.append(f"reg {width}{name} = 0;")
        else:
            lines.append(f"wire {width}{name};")
    connections = []
    for direction, name, msb, lsb in netlist.ports:
        if re.fullmatch(r"\w+\[\d+\]", name):
            connections.append(f"  .\\{name} ({name})")
        else:
            connections.append(f"  .{name}({name})")
    lines.append(f"{netlist.top} {instance} (")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def need_tools(*tools):
    for tool in tools:
        if shutil.which(tool) is None:
            fail(f"{tool} not found on PATH")


def run(command, log, timeout):
    """Run a tool into a log; a non-zero exit or a time-out is a failure."""
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        sys.stdout.write("".join(tail))
        fail(f"{command[0]} exited with {result.returncode} (log {log})")

#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys

SUFFIX = re.compile(r"^(.*_ASAP7_75t_)(L|R|SL)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
CONSTANTS = {"0", "1", "x"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, cell, name, connections):
        self.cell = cell
        self.name = name
        self.connections = connections


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        if token.startswith("\\"):
            token = token[1:]
            if not SIMPLE.match(token):
                token = "\\" + token
        yield token


def constant_bits(token):
    width, value = token.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    width = int(width) if width else 32
    if re.search(r"[xXzZ]", digits):
        return ["x"] * width
    number = int(digits, base)
    return [str((number >> bit) & 1) for bit in reversed(range(width))]


def vector_bits(name, bounds):
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        self.tokens = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"expected '{expected}' but found '{token}' at token {self.position}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token not in (",", "input", "output", "inout", "wire", "logic", "reg"):
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "reg", "logic", "tri"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        bounds = None
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()
            if bounds is not None:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            token = self.take()
            if token == ";":
                return
            if token != ",":
                raise NetlistError(f"unexpected '{token}' in a declaration of {module.name}")

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                token = self.take()
                if token == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                return vector_bits(token, (first, second))
            self.take("]")
            return [f"{token}[{first}]"]
        if token in module.ranges:
            return vector_bits(token, module.ranges[token])
        return [token]

    def instance(self, module, cell):
        if self.peek() == "#":
            raise NetlistError(f"parameterized instance of {cell} in {module.name}")
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, connections))


def read_netlists(paths):
    modules = {}
    homes = {}
    for path in paths:
        with open(path) as handle:
            found = Parser(handle.read()).modules()
        modules.update(found)
        homes.update({name: path for name in found})
    return modules, homes


# cell library: port directions of every cell, and the text of those that can be simulated as they are
def read_library(kit_models, hand_models):
    library = {}
    for path in kit_models:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"module\s+(\S+)\s*\((.*?)\);(.*?)endmodule", text, re.S):
            name, ports, body = match.groups()
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]*);", body.split("// Function")[0], re.M):
                for port in names.split(","):
                    directions[port.strip()] = kind
            function = body.split("// Function")[1].split("// Timing")[0]
            text_out = None
            if "altos_" not in function and "delayed_" not in function:
                head = "".join(f"  {kind} {port};\n" for port, kind in directions.items())
                text_out = f"module {name} ({ports.strip()});\n{head}{function.rstrip()}\nendmodule\n"
            library[name] = {"directions": directions, "text": text_out}
    with open(hand_models) as handle:
        text = handle.read()
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule\n", text, re.S | re.M):
        name, ports, body = match.groups()
        directions = {}
        for kind, names in re.findall(r"^\s*(input|output)\s+(?:reg\s+)?([^;]*);", body, re.M):
            for port in names.split(","):
                directions[port.strip()] = kind
        library[name] = {"directions": directions, "text": match.group(0)}
    return library


# sram models, kept as modules without a body so that their pins have directions and widths
def read_macros(paths):
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        macro = Module(re.search(r"module\s+(\w+)", text).group(1))
        pattern = r"(input|output)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)"
        for kind, msb, lsb, port in re.findall(pattern, text):
            macro.ports.append(port)
            macro.directions[port] = kind
            if msb:
                macro.ranges[port] = (int(msb), int(lsb))
        macros[macro.name] = macro
    return macros


def cell_directions(cell, library, macros, modules):
    if cell in modules:
        return modules[cell].directions
    if cell in macros:
        return macros[cell].directions
    match = SUFFIX.match(cell)
    if match and match.group(1) + "R" in library:
        return library[match.group(1) + "R"]["directions"]
    if PHYSICAL.match(cell):
        return {}
    return None


def write_models(modules, library, macros, path):
    used = sorted({instance.cell for module in modules.values() for instance in module.instances})
    text = []
    missing = []
    for cell in used:
        if cell in modules or cell in macros:
            continue
        match = SUFFIX.match(cell)
        reference = library.get(match.group(1) + "R") if match else None
        if reference is not None and reference["text"] is not None:
            body = reference["text"]
            text.append(re.sub(r"^module\s+\S+", f"module {cell}", body, count=1))
        elif reference is None and PHYSICAL.match(cell):
            text.append(f"module {cell} ();\nendmodule\n")
        else:
            missing.append(cell)
    if missing:
        raise NetlistError("no simulation model for " + ", ".join(missing) + " (add one to scripts/scan_shift_cells.v)")
    with open(path, "w") as handle:
        handle.write("\n".join(text))


class Tracer:
    def __init__(self, modules, library, macros, scan_in, scan_out):
        self.modules = modules
        self.library = library
        self.macros = macros
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.graphs = {}
        self.chains = {}
        self.clocks = {}

    # drivers of every net bit, and the pin bits of every instance
    def graph(self, module_name):
        if module_name in self.graphs:
            return self.graphs[module_name]
        module = self.modules[module_name]
        drivers = {}
        pins = {}
        instances = {}
        for port, kind in module.directions.items():
            if kind == "input":
                bits = vector_bits(port, module.ranges[port]) if port in module.ranges else [port]
                for bit in bits:
                    drivers.setdefault(bit, []).append(("port", bit))
        for left, right in module.assigns:
            for target, source in zip(left, right[-len(left):]):
                drivers.setdefault(target, []).append(("assign", source))
        for instance in module.instances:
            directions = cell_directions(instance.cell, self.library, self.macros, self.modules)
            if directions is None:
                raise NetlistError(f"unknown cell {instance.cell} ({instance.name})")
            child = self.modules.get(instance.cell) or self.macros.get(instance.cell)
            bits = {}
            for pin, nets in instance.connections.items():
                if child is not None and pin in child.ranges:
                    names = vector_bits(pin, child.ranges[pin])
                else:
                    names = [pin]
                for name, net in zip(reversed(names), reversed(nets)):
                    bits[name] = net
                    if directions.get(pin) == "output" and net not in CONSTANTS:
                        drivers.setdefault(net, []).append(("pin", instance, name))
            pins[instance.name] = bits
            instances[instance.name] = instance
        self.graphs[module_name] = (drivers, pins, instances)
        return self.graphs[module_name]

    # walk back from a net to a scan input port, counting what the data passes
    def walk(self, module_name, net, depth=0):
        drivers, pins, instances = self.graph(module_name)
        segment = {"flops": 0, "inversions": 0, "latches": 0, "errors": [], "start": None, "members": []}
        seen = set()
        reader = "the port"
        while True:
            if net in seen:
                segment["errors"].append(f"loop at net {net}")
                return segment
            seen.add(net)
            if net in CONSTANTS:
                segment["errors"].append(f"{reader} is tied to {net}")
                return segment
            candidates = drivers.get(net, [])
            if not candidates:
                segment["errors"].append(f"net {net} at {reader} has no driver")
                return segment
            # every driver of a contended net is tried, so that the chain is still measured and the contention reported
            if len(candidates) > 1:
                names = ", ".join(self.describe(candidate) for candidate in candidates)
                trials = [self.step_trial(module_name, candidate, depth) for candidate in candidates]
                reaching = [trial for trial in trials if trial and trial["start"] is not None]
                problem = f"net {net} has {len(candidates)} drivers ({names})"
                if not reaching:
                    segment["errors"].append(problem)
                    return segment
                self.merge(segment, min(reaching, key=lambda trial: len(trial["errors"])))
                segment["errors"].append(problem)
                return segment
            driver = candidates[0]
            if driver[0] == "port":
                segment["start"] = driver[1]
                return segment
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance, pin = driver[1], driver[2]
            connections = pins[instance.name]
            kind = self.kind(instance.cell)
            if kind == "scan" and pin == "QN":
                segment["flops"] += 1
                segment["inversions"] += 1
                segment["members"].append(instance.name)
                net = connections.get("SI")
                reader = f"{instance.name} SI"
            elif kind == "buffer" and pin == "Y":
                net = connections.get("A")
                reader = f"{instance.name} A"
            elif kind == "inverter" and pin == "Y":
                segment["inversions"] += 1
                net = connections.get("A")
                reader = f"{instance.name} A"
            elif kind == "latch" and pin == "Q":
                segment["latches"] += 1
                net = connections.get("D")
                reader = f"{instance.name} D"
            elif kind == "module":
                inner = self.trace_module(instance.cell).get(pin)
                if inner is None:
                    segment["errors"].append(f"{instance.name} pin {pin} is not a scan output of {instance.cell}")
                    return segment
                for field in ("flops", "inversions", "latches"):
                    segment[field] += inner[field]
                for error in inner["errors"]:
                    if f"{instance.cell}: {error}" not in segment["errors"]:
                        segment["errors"].append(f"{instance.cell}: {error}")
                segment["members"].append((instance.name, pin))
                net = connections.get(inner["start"]) if inner["start"] else None
                reader = f"{instance.name} {inner['start']}"
                if net is None:
                    return segment
            else:
                segment["errors"].append(f"reaches {instance.cell} {instance.name} pin {pin}")
                return segment
            if net is None:
                segment["errors"].append(f"{instance.name} has its chain pin unconnected")
                return segment

    def step_trial(self, module_name, candidate, depth):
        if depth > 4:
            return None
        if candidate[0] == "port":
            return {"flops": 0, "inversions": 0, "latches": 0, "errors": [], "start": candidate[1], "members": []}
        drivers, pins, instances = self.graph(module_name)
        if candidate[0] == "assign":
            return self.walk(module_name, candidate[1], depth + 1)
        instance, pin = candidate[1], candidate[2]
        # a temporary net with this driver alone lets the walk follow it
        output = f"\\trial.{instance.name}.{pin}"
        drivers[output] = [candidate]
        try:
            return self.walk(module_name, output, depth + 1)
        finally:
            del drivers[output]

    @staticmethod
    def merge(segment, other):
        for field in ("flops", "inversions", "latches"):
            segment[field] += other[field]
        segment["errors"].extend(other["errors"])
        segment["members"].extend(other["members"])
        segment["start"] = other["start"]

    @staticmethod
    def describe(candidate):
        if candidate[0] == "port":
            return f"port {candidate[1]}"
        if candidate[0] == "assign":
            return f"assign from {candidate[1]}"
        return f"{candidate[1].cell} {candidate[1].name}"

    def kind(self, cell):
        if cell in self.modules:
            return "module"
        base = SUFFIX.match(cell).group(1) if SUFFIX.match(cell) else cell
        for prefix, kind in (("SDFH", "scan"), ("SDFL", "scan"), ("BUF", "buffer"), ("HB", "buffer"),
                             ("INV", "inverter"), ("DLL", "latch"), ("DHL", "latch")):
            if base.startswith(prefix):
                return kind
        return "other"

    # every chain of a module, keyed by its scan output bit
    def trace_module(self, module_name):
        if module_name in self.chains:
            return self.chains[module_name]
        module = self.modules[module_name]
        if self.scan_out not in module.ranges:
            raise NetlistError(f"{module_name} has no vector port {self.scan_out}")
        result = {}
        for bit in vector_bits(self.scan_out, module.ranges[self.scan_out]):
            segment = self.walk(module_name, bit)
            segment["members"].reverse()
            if segment["start"] is not None and not segment["start"].startswith(self.scan_in + "["):
                segment["errors"].append(f"starts at port {segment['start']}")
            result[bit] = segment
        self.chains[module_name] = result
        return result

    # the port behind a flop's clock pin, through repeaters and clock gates
    def clock_port(self, module_name, net):
        key = (module_name, net)
        if key in self.clocks:
            return self.clocks[key]
        drivers, pins, instances = self.graph(module_name)
        path = []
        answer = "?"
        for _ in range(64):
            if (module_name, net) in self.clocks:
                answer = self.clocks[(module_name, net)]
                break
            path.append(net)
            candidates = drivers.get(net, [])
            if len(candidates) != 1:
                break
            driver = candidates[0]
            if driver[0] == "port":
                answer = driver[1]
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance, pin = driver[1], driver[2]
            connections = pins[instance.name]
            if pin == "GCLK":
                net = connections.get("CLK")
            elif self.kind(instance.cell) in ("buffer", "inverter"):
                net = connections.get("A")
            else:
                break
            if net is None:
                break
        for step in path:
            self.clocks[(module_name, step)] = answer
        return answer

    def chain_clocks(self, module_name, members):
        drivers, pins, instances = self.graph(module_name)
        found = set()
        for member in members:
            if isinstance(member, tuple):
                instance_name, pin = member
                instance = instances[instance_name]
                child = self.chains[instance.cell][pin]
                for port in self.chain_clocks(instance.cell, child["members"]):
                    net = pins[instance_name].get(port)
                    found.add(self.clock_port(module_name, net) if net else "?")
            else:
                found.add(self.clock_port(module_name, pins[member].get("CLK")))
        return found


def chain_report(tracer, level):
    module = tracer.modules[level]
    chains = tracer.trace_module(level)
    rows = []
    for index, bit in enumerate(vector_bits(tracer.scan_out, module.ranges[tracer.scan_out])[::-1]):
        segment = chains[bit]
        errors = list(segment["errors"])
        expected = f"{tracer.scan_in}[{index}]"
        if segment["start"] is None:
            errors.append("no path back to a scan input")
        elif segment["start"] != expected:
            errors.append(f"starts at {segment['start']}, not {expected}")
        clocks = sorted(tracer.chain_clocks(level, segment["members"])) if segment["start"] else []
        rows.append({
            "chain": index,
            "flops": segment["flops"],
            "inversions": segment["inversions"],
            "latches": segment["latches"],
            "clocks": clocks,
            "traced": segment["start"] is not None,
            "errors": errors,
            "members": [member for member in segment["members"] if not isinstance(member, tuple)],
        })
    return rows


# testbench include: chain constants and the design with its inputs held
def write_include(module, rows, scan_in, scan_out, scan_enable, clocks, path):
    count = len(rows)
    lengths = ", ".join(f"32'd{row['flops']}" for row in reversed(rows))
    inverted = "".join(str(row["inversions"] % 2) for row in reversed(rows))
    traced = "".join(str(int(row["traced"])) for row in reversed(rows))
    lines = [
        f"localparam int CHAINS = {count};",
        f"localparam logic [32*CHAINS-1:0] LENGTHS = {{{lengths}}};",
        f"localparam logic [CHAINS-1:0] INVERTED = {count}'b{inverted};",
        f"localparam logic [CHAINS-1:0] TRACED = {count}'b{traced};",
        "logic [CHAINS-1:0] scan_in;",
        "wire [CHAINS-1:0] scan_out;",
        "",
        f"{module.name} dut (",
    ]
    connections = []
    for port in module.ports:
        kind = module.directions[port]
        width = abs(module.ranges[port][0] - module.ranges[port][1]) + 1 if port in module.ranges else 1
        if port == scan_in:
            value = "scan_in"
        elif port == scan_out:
            value = "scan_out"
        elif port == scan_enable:
            value = "scan_en"
        elif port in clocks:
            value = clocks[port]
        elif kind == "output":
            value = ""
        elif re.search(r"(_n|resetn)$", port):
            value = f"{{{width}{{1'b1}}}}"
        else:
            value = f"{width}'d0"
        connections.append(f"  .{port}({value})")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# copy of a netlist in which one flop's scan input is tied low
def write_broken(source, target, instance_name):
    with open(source) as handle:
        text = handle.read()
    name = re.escape(instance_name) + (r"\s" if instance_name.startswith("\\") else r"\b")
    match = re.search(rf"^\s*\S+\s+{name}\s*\(", text, re.M)
    if match is None:
        raise NetlistError(f"cannot find {instance_name} in {source}")
    start = match.start()
    end = text.index(";", start)
    statement = text[start:end]
    broken, count = re.subn(r"\.SI\((?:\\\S+ |[^()]*)\)", ".SI(1'b0)", statement)
    if count != 1:
        raise NetlistError(f"{instance_name} has no single SI connection")
    with open(target, "w") as handle:
        handle.write(text[:start] + broken + text[end:])


def prepare(arguments):
    try:
        modules, homes = read_netlists(arguments.netlist)
        if arguments.level not in modules:
            raise NetlistError(f"module {arguments.level} is not in " + " ".join(arguments.netlist))
        library = read_library(arguments.kit_models, arguments.hand_models)
        macros = read_macros(arguments.macros)
        write_models(modules, library, macros, os.path.join(arguments.out, "cells.v"))
        tracer = Tracer(modules, library, macros, "scan_in", "scan_out")
        rows = chain_report(tracer, arguments.level)
    except NetlistError as error:
        print(f"SCAN-SHIFT FAIL: {error}", file=sys.stderr)
        return 1

    level = modules[arguments.level]
    clocks = {port: port for port in ("clk", "pclk") if port in level.directions}
    write_include(level, rows, "scan_in", "scan_out", "scan_en", clocks, os.path.join(arguments.out, "dut.svh"))

    # the break goes into the middle of the chain's own flops, in a copy of the level's netlist
    netlists = list(arguments.netlist)
    if arguments.break_chain is not None:
        row = rows[arguments.break_chain] if 0 <= arguments.break_chain < len(rows) else None
        if row is None or not row["members"]:
            print(f"SCAN-SHIFT FAIL: chain {arguments.break_chain} has no flops of {arguments.level} to break",
                  file=sys.stderr)
            return 1
        victim = row["members"][len(row["members"]) // 2]
        home = homes[arguments.level]
        broken = os.path.join(arguments.out, "broken_" + os.path.basename(home))
        try:
            write_broken(home, broken, victim)
        except NetlistError as error:
            print(f"SCAN-SHIFT FAIL: {error}", file=sys.stderr)
            return 1
        netlists[netlists.index(home)] = broken
        row["broken_at"] = victim

        # the copy is traced as well, so that both checks are seen to catch the break
        copy_modules, _ = read_netlists(netlists)
        copy_rows = chain_report(Tracer(copy_modules, library, macros, "scan_in", "scan_out"), arguments.level)
        row["errors"] += [f"copy: {error}" for error in copy_rows[arguments.break_chain]["errors"]]

    with open(os.path.join(arguments.out, "trace.json"), "w") as handle:
        json.dump({"level": arguments.level, "netlists": netlists,
                   "chains": [{key: value for key, value in row.items() if key != "members"} for row in rows]},
                  handle, indent=1)
    with open(os.path.join(arguments.out, "netlists.txt"), "w") as handle:
        handle.write("".join(path + "\n" for path in netlists))
    for row in rows:
        problems = "; ".join(row["errors"])
        print(f"trace: chain {row['chain']} {row['flops']} flops, {row['inversions']} inversions, "
              f"{row['latches']} latches, clock {'+'.join(row['clocks']) or '-'}" + (f", {problems}" if problems else ""))
        if "broken_at" in row:
            print(f"trace: chain {row['chain']} broken at {row['broken_at']}, SI tied low in {broken}")
    return 0


# one line per chain from the trace and the simulation, then the verdict
def report(arguments):
    with open(os.path.join(arguments.out, "trace.json")) as handle:
        trace = json.load(handle)
    simulated = {}
    summary = None
    if os.path.exists(arguments.log):
        with open(arguments.log) as handle:
            for line in handle:
                match = re.match(r"SCAN-SHIFT chain (\d+) (.*)", line)
                if match:
                    simulated[int(match.group(1))] = match.group(2).strip()
                elif line.startswith("SCAN-SHIFT ") and "chains failed" in line:
                    summary = line.strip()

    lines = [f"level {trace['level']}"]
    lines += [f"netlist {path}" for path in trace["netlists"]]
    lines.append(f"{'chain':<6}{'length':>7}{'inversions':>12}{'latches':>9}  {'clock':<10}result")
    failed = summary is None
    for row in trace["chains"]:
        result = simulated.get(row["chain"], "not simulated")
        notes = []
        if "broken_at" in row:
            notes.append(f"broken at {row['broken_at']}")
        notes += row["errors"]
        shifted = result.startswith("PASS")
        failed |= not shifted or bool(row["errors"])
        detail = result.split(" ", 1)[1] if result.startswith(("PASS", "FAIL")) else result
        if shifted and not notes:
            text = f"PASS {detail}"
        elif shifted:
            text = "FAIL " + "; ".join(notes) + f" (the shift itself passed, {detail})"
        else:
            text = f"FAIL {detail}" + "".join(f"; {note}" for note in notes)
        lines.append(f"{row['chain']:<6}{row['flops']:>7}{row['inversions']:>12}{row['latches']:>9}  "
                     f"{'+'.join(row['clocks']) or '-':<10}{text}")
    if summary is None:
        lines.append("the simulation ended without a verdict")
    lines.append("FAIL" if failed else "PASS")
    with open(os.path.join(arguments.out, "report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--level", required=True)
    setup.add_argument("--netlist", action="append", required=True)
    setup.add_argument("--kit-models", nargs="+", required=True)
    setup.add_argument("--hand-models", required=True)
    setup.add_argument("--macros", nargs="*", default=[])
    setup.add_argument("--out", required=True)
    setup.add_argument("--break-chain", type=int)
    summary = commands.add_parser("report")
    summary.add_argument("--out", required=True)
    summary.add_argument("--log", required=True)
    arguments = parser.parse_args()
    return prepare(arguments) if arguments.command == "prepare" else report(arguments)


if __name__ == "__main__":
    sys.exit(main())

# Gate-level netlists in Icarus: netlist reader, kit cell models and simulator runs

import os
import re
import subprocess
import sys
import time

KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TOKEN = re.compile(r"\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_$][\w$]*|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


class NetlistError(Exception):
    pass


def fail(message):
    print(message, flush=True)
    sys.exit(1)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        bits = []
        for port in self.ports:
            if self.directions.get(port) == direction:
                bits.extend(self.bits(port))
        return bits


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        if token.startswith("\\"):
            token = token[1:]
        yield token


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    size = int(width)
    bits = bits[-size:].rjust(size, "0")
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text))
        self.position = 0
        self.path = path

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"{self.path}: expected {expected!r}, found {token!r}")
        self.position += 1
        return token

    def skip_to(self, end):
        while self.take() != end:
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    # An expression as a list of bit names, most significant first
    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)]
        return module.bits(token)

    def modules(self):
        result = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(self.take())
            if self.peek() == "(":
                self.take("(")
                while self.peek() != ")":
                    token = self.take()
                    if token != ",":
                        module.ports.append(token)
                self.take(")")
            self.take(";")
            self.body(module)
            result[module.name] = module
        return result

    def body(self, module):
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire", "reg", "tri"):
                width = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if width is not None:
                        module.ranges[name] = width
                    if token in ("input", "output", "inout"):
                        module.directions[name] = token
                        if name not in module.ports:
                            module.ports.append(name)
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.extend(zip(left, right))
            elif token in KEYWORDS:
                self.skip_to(";")
            else:
                self.instance(module, token)

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        instance = Instance(cell, self.take())
        self.take("(")
        while self.peek() != ")":
            if self.take() != ".":
                continue
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append(instance)


# A database is written out as Verilog first, into the work folder
def netlist_paths(inputs, work_dir, timeout=600):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "write_netlist.tcl")
    paths = []
    for index, path in enumerate(inputs):
        if not os.path.isfile(path):
            raise NetlistError(f"missing input {path}")
        if not path.endswith(".odb"):
            paths.append(path)
            continue
        name = f"{os.path.splitext(os.path.basename(path))[0]}_{index}"
        netlist = os.path.join(work_dir, f"{name}.v")
        environment = dict(os.environ, ODB=path, NETLIST=netlist)
        log_path = os.path.join(work_dir, f"{name}.log")
        with open(log_path, "w") as log:
            try:
                result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], env=environment,
                                        stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
            except subprocess.TimeoutExpired:
                raise NetlistError(f"openroad timed out writing {netlist}")
        if result.returncode != 0 or not os.path.isfile(netlist):
            raise NetlistError(f"openroad could not write a netlist from {path}, see {log_path}")
        paths.append(netlist)
    return paths


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"missing netlist {path}")
        with open(path) as handle:
            modules.update(Parser(handle.read(), path).modules())
    return modules


# Bit-level connections of an instance pin, with the bus of the instantiated
# module spread over its declared range
def pin_bits(instance, modules):
    definition = modules.get(instance.cell)
    result = {}
    for pin, bits in instance.pins.items():
        if definition is not None and pin in definition.ranges:
            for name, bit in zip(reversed(definition.bits(pin)), reversed(bits)):
                result[name] = bit
        elif len(bits) == 1:
            result[pin] = bits[0]
    return result


def used_cells(modules):
    cells = set()
    for module in modules.values():
        for instance in module.instances:
            if instance.cell not in modules:
                cells.add(instance.cell)
    return cells


# Kit behavioral models, one per cell name, from the RVT files
def kit_modules(kit_dir):
    bodies = {}
    primitives = {}
    for name in KIT_MODELS:
        path = os.path.join(kit_dir, name)
        if not os.path.isfile(path):
            raise NetlistError(f"missing kit model {path}")
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module (\w+)\b.*?^endmodule", text, re.S | re.M):
            bodies[match.group(1)] = match.group(0)
        for match in re.finditer(r"^primitive (\w+)\b.*?^endprimitive", text, re.S | re.M):
            primitives[match.group(1)] = match.group(0)
    return bodies, primitives


# Models for the cells that the netlists use. Each Vt takes the RVT model
# under its own name. Flop outputs get a clock-to-output delay, because with
# zero delay a flop behind a clock gate or clock buffer samples its upstream
# flop's new value.
def write_cell_models(cells, path, kit_dir, clock_to_output_ns):
    bodies, primitives = kit_modules(kit_dir)
    missing = []
    lines = ["`timescale 1ns/1ps"]
    for cell in sorted(cells):
        match = CELL_NAME.match(cell)
        if match and PHYSICAL_CELL.match(match.group(1)):
            lines.append(f"module {cell};\nendmodule")
            continue
        source = f"{match.group(1)}_ASAP7_75t_R" if match else None
        if source not in bodies:
            missing.append(cell)
            continue
        body = bodies[source].replace(source, cell, 1)

        # Timing checks and the gates that only feed them are dropped, since
        # the simulation has no delays. They took half the run time of a
        # netlist with 7,650 scan flops.
        body = re.sub(r"\n\s*// Additional timing wires.*?(?=\n\s*specify)", "", body, flags=re.S)
        body = re.sub(r"\n\s*// Timing\s*\n\s*specify.*?endspecify", "", body, flags=re.S)
        body = re.sub(r"\n\s*specify.*?endspecify", "", body, flags=re.S)
        body = re.sub(r"\bdelayed_(\w+)", r"\1", body)
        if re.match(r"(DFF|SDF)", cell):
            body, count = re.subn(r"^(\s*)buf \((Q|QN), ", rf"\1buf #({clock_to_output_ns}) (\2, ", body, flags=re.M)
            if count != 1:
                raise NetlistError(f"no single output buffer in the model of {cell}")
        lines.append("`celldefine\n" + body + "\n`endcelldefine")
    if missing:
        raise NetlistError("no netlist or kit model for " + " ".join(missing))
    lines.extend(primitives.values())
    with open(path, "w") as handle:
        handle.write("\n\n".join(lines) + "\n")


# One tool run, its output written to the log as it comes; returns the exit
# status (None on a time-out) and the seconds taken
def run(command, log_path, timeout):
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    if status is None:
        with open(log_path, "a") as log:
            log.write(f"timed out after {timeout} s\n")
    return status, time.monotonic() - start


# Compile and run a bench; returns the simulator's output lines
def simulate(work_dir, sources, top, timeout):
    binary = os.path.join(work_dir, "sim.vvp")
    compile_log = os.path.join(work_dir, "compile.log")
    status, compile_seconds = run(["iverilog", "-g2012", "-o", binary, "-s", top] + sources, compile_log, timeout)
    if status != 0:
        raise NetlistError(f"iverilog failed, see {compile_log}")
    sim_log = os.path.join(work_dir, "sim.log")
    status, run_seconds = run(["vvp", "-n", binary], sim_log, timeout)
    if status is None:
        raise NetlistError(f"simulation timed out after {timeout} s, see {sim_log}")
    if status != 0:
        raise NetlistError(f"vvp exited with {status}, see {sim_log}")
    with open(sim_log) as log:
        return log.read().splitlines(), compile_seconds, run_seconds

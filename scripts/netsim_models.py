#!/usr/bin/env python3
# ============================================================================
# netsim_models.py : ASAP7 cell models and gate netlist reader
# ============================================================================

import argparse
import gzip
import json
import os
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
LEF_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lef")

# Same groups and releases as the flow's setup.tcl
LIB_GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120",
              "SEQ": "220123", "SIMPLE": "211120"}
VT_FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


class NetsimError(Exception):
    pass


# ============================================================================
# Cell models
# ============================================================================

def liberty_files(corner="TT"):
    files = []
    for tag, vt in VT_FLAVORS.items():
        for group, release in LIB_GROUPS.items():
            stem = f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{release}.lib"
            for name in (stem, stem + ".gz"):
                if os.path.exists(os.path.join(LIB_DIR, name)):
                    files.append(os.path.join(LIB_DIR, name))
                    break
            else:
                raise NetsimError(f"Liberty file missing: {stem}")
    return files


def physical_cells():
    cells = []
    for tag in VT_FLAVORS:
        lef = os.path.join(LEF_DIR, f"asap7sc7p5t_28_{tag}_1x_220121a.lef")
        with open(lef) as file:
            for line in file:
                match = re.match(r"MACRO\s+((TAPCELL|FILLER|DECAP)\S*)", line)
                if match:
                    cells.append(match.group(1))
    return cells


def split_modules(text):
    return {m.group(1): m.group(0)
            for m in re.finditer(r"^module\s+([\w$]+)\s*\(.*?^endmodule\s*$", text, re.S | re.M)}


def module_pins(body):
    pins = {}
    for direction, name in re.findall(r"^\s*(input|output)\s+(?:wire\s+|reg\s+)?(\w+)\s*;", body, re.M):
        pins[name] = direction
    return pins


# Sequential cells written here, with plain behaviour. Every flop holds X
# until its first clock, so the four-state runs see the real reset state.
def hand_models(name):
    base = name.split("_ASAP7_75t_")[0]
    if re.fullmatch(r"DFFHQNx\d", base):
        return (f"module {name} (input CLK, input D, output reg QN);\n"
                f"  always @(posedge CLK) QN <= ~D;\n"
                f"endmodule\n",
                {"kind": "flop", "clock": "CLK", "data": ["D"], "test": [], "async": [],
                 "inputs": ["CLK", "D"], "outputs": ["QN"]})
    if re.fullmatch(r"SDFHx\d", base):
        return (f"module {name} (input CLK, input D, input SE, input SI, output reg QN);\n"
                f"  always @(posedge CLK) QN <= ~(SE ? SI : D);\n"
                f"endmodule\n",
                {"kind": "flop", "clock": "CLK", "data": ["D"], "test": ["SE", "SI"], "async": [],
                 "inputs": ["CLK", "D", "SE", "SI"], "outputs": ["QN"]})
    if base == "DFFASRHQNx1":
        return (f"module {name} (input CLK, input D, input RESETN, input SETN, output reg QN);\n"
                f"  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                f"    if (!RESETN)    QN <= 1'b1;\n"
                f"    else if (!SETN) QN <= 1'b0;\n"
                f"    else            QN <= ~D;\n"
                f"endmodule\n",
                {"kind": "flop", "clock": "CLK", "data": ["D"], "test": [], "async": ["RESETN", "SETN"],
                 "inputs": ["CLK", "D", "RESETN", "SETN"], "outputs": ["QN"]})
    if base.startswith("ICG"):
        return (f"module {name} (input CLK, input ENA, input SE, output GCLK);\n"
                f"  reg enable;\n"
                f"  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;\n"
                f"  assign GCLK = CLK & enable;\n"
                f"endmodule\n",
                {"kind": "gate", "clock": "CLK", "data": ["ENA", "SE"], "test": [], "async": [],
                 "inputs": ["CLK", "ENA", "SE"], "outputs": ["GCLK"]})
    return None


# The platform's own model ORs each write into the old word, which no SRAM
# does, so the log SRAM gets this one. Read data is X after a cycle without
# an access, as in the platform model.
RAM_MODEL = """\
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);
  reg [63:0] memory [0:255];
  always @(posedge clk)
    if (ce_in === 1'b1) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else
      rd_out <= 64'bx;
endmodule
"""

RAM_PINS = {"kind": "memory", "clock": "clk", "data": ["addr_in", "we_in", "wd_in", "ce_in"],
            "test": [], "async": [], "inputs": ["addr_in", "we_in", "wd_in", "clk", "ce_in"],
            "outputs": ["rd_out"],
            "widths": {"rd_out": [63, 0], "addr_in": [7, 0], "wd_in": [63, 0]}}


def generate(out_dir):
    os.makedirs(out_dir, exist_ok=True)
    raw = os.path.join(out_dir, "liberty_cells.v")
    script = "; ".join([f"read_liberty -ignore_miss_func {f}" for f in liberty_files()]
                       + [f"write_verilog -noattr {raw}"])
    env = dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp"))
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, env=env)
    if result.returncode != 0:
        raise NetsimError("yosys read_liberty failed: " + result.stderr.strip()[-400:])
    with open(raw) as file:
        modules = split_modules(file.read())

    # Every cell of the Liberty files needs a model: from yosys, or written
    # here for those it leaves out (the clock gates have no function).
    names = set()
    for path in liberty_files():
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            names.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", file.read(), re.M))

    text = ["// Generated by scripts/netsim_models.py from the platform's TT Liberty files\n"]
    table = {}
    for name in sorted(names):
        hand = hand_models(name)
        if hand:
            text.append(hand[0])
            table[name] = hand[1]
            continue
        if name not in modules:
            raise NetsimError(f"no model for cell {name}: yosys left it out")
        body = modules[name]
        pins = module_pins(body)
        inputs = [p for p, d in pins.items() if d == "input"]
        outputs = [p for p, d in pins.items() if d == "output"]
        if "always" in body:
            table[name] = {"kind": "flop", "clock": "CLK", "data": [p for p in inputs if p != "CLK"],
                           "test": [], "async": [], "inputs": inputs, "outputs": outputs}
        else:
            table[name] = {"kind": "comb", "inputs": inputs, "outputs": outputs}
        text.append(body + "\n")

    for name in physical_cells():
        text.append(f"module {name} ();\nendmodule\n")
        table[name] = {"kind": "physical", "inputs": [], "outputs": []}

    text.append(RAM_MODEL)
    table["fakeram_256x64"] = RAM_PINS

    with open(os.path.join(out_dir, "cells.v"), "w") as file:
        file.write("\n".join(text))
    with open(os.path.join(out_dir, "cells.json"), "w") as file:
        json.dump(table, file, indent=1, sort_keys=True)
    os.remove(raw)
    return table


def load_cells(out_dir):
    path = os.path.join(out_dir, "cells.json")
    if not os.path.exists(os.path.join(out_dir, "cells.v")) or not os.path.exists(path):
        return generate(out_dir)
    with open(path) as file:
        return json.load(file)


# ============================================================================
# Netlist reader
# ============================================================================
# Structural Verilog as OpenROAD and Yosys write it: port and net
# declarations, cell instances with named pins, and assign statements.
# Every net is split into bits named "net" or "net[i]"; an escaped name
# such as \a[3] is the same bit as a[3].

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | \\(?P<esc>\S+)
  | (?P<id>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<num>\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<sym>[()\[\]{}.,;:=\#])
  | (?P<bad>.)
""", re.S | re.X)

CONST_BITS = {"0": "1'b0", "1": "1'b1", "x": "1'bx", "z": "1'bz", "?": "1'bz"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction=None):
        result = []
        for port in self.ports:
            if direction is None or self.direction.get(port) == direction:
                result.extend(self.bits(port))
        return result


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def tokenize(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "skip":
            continue
        if kind == "bad":
            line = text.count("\n", 0, match.start()) + 1
            raise NetsimError(f"{path}:{line}: unexpected character {match.group()!r}")
        tokens.append((kind, match.group(kind)))
    return tokens


def const_bits(text):
    match = re.fullmatch(r"(\d*)\s*'\s*[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        return [CONST_BITS[b] for b in format(value, "032b")]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = ""
        for d in digits:
            bits += d * per_digit if d in "xz?" else format(int(d, 16), f"0{per_digit}b")
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz?" else "0")
    return [CONST_BITS[b] for b in bits]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.pos = 0
        self.path = path

    def peek(self):
        return self.tokens[self.pos][1] if self.pos < len(self.tokens) else None

    def take(self, expected=None):
        if self.pos >= len(self.tokens):
            raise NetsimError(f"{self.path}: unexpected end of file")
        kind, text = self.tokens[self.pos]
        if expected is not None and text != expected:
            raise NetsimError(f"{self.path}: expected {expected!r} near token {self.pos}, found {text!r}")
        self.pos += 1
        return text

    def name(self):
        kind, text = self.tokens[self.pos]
        if kind not in ("id", "esc"):
            raise NetsimError(f"{self.path}: expected a name, found {text!r}")
        self.pos += 1
        return text

    def number(self):
        return int(self.take())

    def range(self):
        self.take("[")
        msb = self.number()
        lsb = msb
        if self.peek() == ":":
            self.take(":")
            lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, text = self.tokens[self.pos]
        if text == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "num":
            self.pos += 1
            return const_bits(text)
        name = self.name()
        if self.peek() == "[":
            msb, lsb = self.range()
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(self.name())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.peek()
                if token in ("input", "output", "inout"):
                    direction = self.take()
                    if self.peek() in ("wire", "reg", "logic"):
                        self.take()
                    span = self.range() if self.peek() == "[" else None
                    port = self.name()
                    module.direction[port] = direction
                    if span:
                        module.ranges[port] = span
                    module.ports.append(port)
                elif token == ",":
                    self.take(",")
                else:
                    module.ports.append(self.name())
            self.take(")")
        self.take(";")

        while True:
            token = self.peek()
            if token is None:
                raise NetsimError(f"{self.path}: module {module.name} has no endmodule")
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"):
                keyword = self.take()
                if self.peek() in ("wire", "reg"):
                    self.take()
                span = self.range() if self.peek() == "[" else None
                while True:
                    net = self.name()
                    if span:
                        module.ranges[net] = span
                    if keyword in ("input", "output", "inout"):
                        module.direction[net] = keyword
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    break
                self.take(";")
            elif token == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(left) != len(right):
                        right = (["1'b0"] * len(left) + right)[-len(left):]
                    module.assigns.extend(zip(left, right))
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    break
                self.take(";")
            else:
                cell = self.name()
                if self.peek() == "#":
                    self.take("#")
                    depth = 0
                    while True:
                        text = self.take()
                        depth += text == "("
                        depth -= text == ")"
                        if depth == 0:
                            break
                name = self.name()
                self.take("(")
                pins = {}
                position = 0
                while self.peek() != ")":
                    if self.peek() == ".":
                        self.take(".")
                        pin = self.name()
                        self.take("(")
                        pins[pin] = [] if self.peek() == ")" else self.expression(module)
                        self.take(")")
                    else:
                        pins[position] = self.expression(module)
                        position += 1
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append(Instance(cell, name, pins))


def read_netlist(path):
    if not os.path.exists(path):
        raise NetsimError(f"netlist missing: {path}")
    with open(path) as file:
        text = file.read()
    tokens = tokenize(text, path)
    parser = Parser(tokens, path)
    modules = {}
    while parser.peek() is not None:
        if parser.peek() == "`":
            raise NetsimError(f"{path}: compiler directives are not read")
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise NetsimError(f"{path}: no module")
    return modules


def flat_module(modules, name, path):
    """The named module, which must hold cells only."""
    if name not in modules:
        raise NetsimError(f"{path}: no module {name}")
    module = modules[name]
    nested = sorted({i.cell for i in module.instances if i.cell in modules and i.cell != name})
    if nested:
        raise NetsimError(f"{path}: module {name} instantiates modules of the same file "
                          f"({', '.join(nested[:3])}); a flat netlist is needed")
    return module


def pin_bits(instance, pin, widths):
    """Bits on one pin, paired with the pin's own bit names."""
    bits = instance.pins.get(pin, [])
    if pin in widths:
        msb, lsb = widths[pin]
        step = -1 if msb >= lsb else 1
        names = [f"{pin}[{i}]" for i in range(msb, lsb + step, step)]
    else:
        names = [pin]
    if bits and len(bits) != len(names):
        raise NetsimError(f"{instance.name}: pin {pin} has {len(bits)} bits, expected {len(names)}")
    return list(zip(names, bits))


# ============================================================================
# Netlist writer
# ============================================================================

def escape(name, module=None):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]", name)
    if match and module is not None and match.group(1) in module.ranges:
        return name
    return "\\" + name + " "


def write_netlist(modules, path):
    with open(path, "w") as file:
        for module in modules.values():
            file.write(f"module {escape(module.name)} ({', '.join(escape(p) for p in module.ports)});\n")
            declared = set()
            for port in module.ports:
                span = module.ranges.get(port)
                width = f" [{span[0]}:{span[1]}]" if span else ""
                file.write(f"  {module.direction[port]}{width} {escape(port)};\n")
                declared.add(port)
            vectors = {n for n in module.ranges if n not in declared}
            for net in sorted(vectors):
                file.write(f"  wire [{module.ranges[net][0]}:{module.ranges[net][1]}] {escape(net)};\n")
            scalars = set()
            for instance in module.instances:
                for bits in instance.pins.values():
                    scalars.update(bits)
            for left, right in module.assigns:
                scalars.update((left, right))
            for net in sorted(scalars):
                base = re.sub(r"\[\d+\]$", "", net)
                if net.startswith("1'b") or net in declared or base in module.ranges:
                    continue
                file.write(f"  wire {escape(net)};\n")
            for instance in module.instances:
                connections = []
                for pin, bits in instance.pins.items():
                    if len(bits) == 1:
                        value = escape(bits[0], module)
                    else:
                        value = "{" + ", ".join(escape(b, module) for b in bits) + "}"
                    connections.append(f".{pin}({value})")
                file.write(f"  {escape(instance.cell)} {escape(instance.name)} ({', '.join(connections)});\n")
            for left, right in module.assigns:
                file.write(f"  assign {escape(left, module)} = {escape(right, module)};\n")
            file.write("endmodule\n\n")


# ============================================================================
# Connectivity
# ============================================================================

def drivers(module, cells, modules=None):
    """Net bit to its driver: (instance, pin bit) or ("assign", source bit)."""
    result = {}
    for instance in module.instances:
        entry = cells.get(instance.cell)
        if entry is None and modules and instance.cell in modules:
            callee = modules[instance.cell]
            outputs = [p for p in callee.ports if callee.direction.get(p) == "output"]
            widths = callee.ranges
        elif entry is not None:
            outputs = entry["outputs"]
            widths = entry.get("widths", {})
        else:
            raise NetsimError(f"{module.name}: no model for cell {instance.cell} ({instance.name})")
        for pin in outputs:
            for pin_bit, net in pin_bits(instance, pin, widths):
                if net.startswith("1'b"):
                    continue
                if net in result:
                    raise NetsimError(f"{module.name}: net {net} has two drivers")
                result[net] = (instance, pin_bit)
    for left, right in module.assigns:
        if left in result:
            raise NetsimError(f"{module.name}: net {left} has two drivers")
        result[left] = ("assign", right)
    return result


def clock_sources(module, cells, clock_ports, modules=None):
    """Flop name to the set of clock ports that reach its clock pin."""
    driver = drivers(module, cells, modules)
    memo = {}

    def sources(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            base = re.sub(r"\[\d+\]$", "", current)
            if base in clock_ports and module.direction.get(base) == "input":
                memo[current] = frozenset([base])
                stack.pop()
                continue
            source = driver.get(current)
            if source is None:
                memo[current] = frozenset()
                stack.pop()
                continue
            instance, pin = source
            if instance == "assign":
                inputs = [pin]
            else:
                entry = cells.get(instance.cell, {"kind": "module"})
                if entry["kind"] == "comb":
                    inputs = [b for p in entry["inputs"] for b in instance.pins.get(p, [])]
                elif entry["kind"] == "gate":
                    inputs = instance.pins.get(entry["clock"], [])
                else:
                    inputs = []
            pending = [b for b in inputs if b not in memo and not b.startswith("1'b")]
            if pending:
                memo.setdefault(("visiting", current), True)
                if any(("visiting", b) in memo for b in pending):
                    raise NetsimError(f"{module.name}: combinational loop on the clock of {current}")
                stack.extend(pending)
                continue
            memo.pop(("visiting", current), None)
            found = set()
            for b in inputs:
                found |= memo.get(b, frozenset())
            memo[current] = frozenset(found)
            stack.pop()
        return memo[net]

    result = {}
    for instance in module.instances:
        entry = cells.get(instance.cell)
        if entry and entry["kind"] in ("flop", "memory"):
            clock = instance.pins.get(entry["clock"], [])
            result[instance.name] = sources(clock[0]) if clock else frozenset()
    return result


# ============================================================================
# Tool runs
# ============================================================================

def run_tool(command, log, timeout, cwd=None):
    """Run a tool with its output in a log; a time-out or a non-zero exit raises."""
    with open(log, "w") as file:
        try:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise NetsimError(f"{command[0]} timed out after {timeout} s (log {log})")
        except FileNotFoundError:
            raise NetsimError(f"{command[0]} not found")
    if result.returncode != 0:
        with open(log) as file:
            tail = file.read().strip().splitlines()[-5:]
        raise NetsimError(f"{command[0]} exited with {result.returncode}: " + " | ".join(tail))


def main():
    parser = argparse.ArgumentParser(description="write the ASAP7 simulation models")
    parser.add_argument("--out", required=True, help="folder for cells.v and cells.json")
    args = parser.parse_args()
    try:
        table = generate(args.out)
    except NetsimError as error:
        print(f"netsim_models: {error}", file=sys.stderr)
        return 1
    kinds = {}
    for entry in table.values():
        kinds[entry["kind"]] = kinds.get(entry["kind"], 0) + 1
    print("netsim_models: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())

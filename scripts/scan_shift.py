#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
STD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class Failure(Exception):
    def __init__(self, message, detail=""):
        super().__init__(message)
        self.detail = detail


def display(net):
    return net[1:] if net.startswith("\\") else net


# NETLIST PARSER
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.X | re.S)


class Instance:
    __slots__ = ("master", "name", "pins", "spans")

    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}
        self.spans = {}


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        if port not in self.ranges:
            return [port]
        msb, lsb = self.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{i}]" for i in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()
        self.tokens = self.scan()
        self.kind, self.value, self.start, self.end = next(self.tokens)

    def scan(self):
        position = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                self.fail_at(position, "unexpected character")
            position = match.end()
            kind = match.lastgroup
            if kind == "space":
                continue
            value = match.group()
            if kind == "escaped":
                kind = "name"
                if SIMPLE_NAME.match(value[1:]):
                    value = value[1:]
            yield kind, value, match.start(), match.end()
        if position != len(self.text):
            self.fail_at(position, "unexpected character")
        while True:
            yield "end", "", len(self.text), len(self.text)

    def fail_at(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        raise Failure(f"{self.path}:{line}: parse error, {message}")

    def advance(self):
        taken = (self.kind, self.value, self.start, self.end)
        self.kind, self.value, self.start, self.end = next(self.tokens)
        return taken

    def expect(self, value):
        if self.value != value:
            self.fail_at(self.start, f"expected '{value}', found '{self.value}'")
        return self.advance()

    def name(self):
        if self.kind != "name":
            self.fail_at(self.start, f"expected a name, found '{self.value}'")
        return self.advance()[1]

    def integer(self):
        if self.kind != "number" or not self.value.isdigit():
            self.fail_at(self.start, f"expected an integer, found '{self.value}'")
        return int(self.advance()[1])

    def modules(self):
        found = []
        while self.kind != "end":
            if self.value != "module":
                self.fail_at(self.start, f"expected 'module', found '{self.value}'")
            found.append(self.module())
        return found

    def module(self):
        self.expect("module")
        module = Module(self.name(), self.path)
        if self.value == "(":
            self.advance()
            while self.value != ")":
                module.ports.append(self.name())
                if self.value == ",":
                    self.advance()
            self.advance()
        self.expect(";")
        while self.value != "endmodule":
            if self.kind == "end":
                self.fail_at(self.start, "missing endmodule")
            if self.value in ("input", "output", "inout"):
                direction = self.advance()[1]
                for net in self.declaration(module):
                    module.direction[net] = direction
            elif self.value in ("wire", "supply0", "supply1", "tri"):
                self.advance()
                self.declaration(module)
            elif self.value == "assign":
                self.advance()
                while True:
                    target = self.expression(module)
                    self.expect("=")
                    source = self.expression(module)
                    if len(target) != len(source):
                        self.fail_at(self.start, "assignment widths differ")
                    module.assigns.append((target, source))
                    if self.value != ",":
                        break
                    self.advance()
                self.expect(";")
            elif self.kind == "name":
                module.instances.append(self.instance(module))
            else:
                self.fail_at(self.start, f"unexpected '{self.value}'")
        self.advance()
        for port in module.ports:
            if port not in module.direction:
                raise Failure(f"{self.path}: port {port} of {module.name} has no direction")
        return module

    def declaration(self, module):
        if self.value == "wire":
            self.advance()
        bounds = None
        if self.value == "[":
            self.advance()
            msb = self.integer()
            self.expect(":")
            lsb = self.integer()
            self.expect("]")
            bounds = (msb, lsb)
        names = [self.name()]
        while self.value == ",":
            self.advance()
            names.append(self.name())
        self.expect(";")
        if bounds:
            for net in names:
                module.ranges[net] = bounds
        return names

    def instance(self, module):
        master = self.name()
        if self.value == "#":
            self.fail_at(self.start, "parameterized instances are not supported")
        cell = Instance(master, self.name())
        self.expect("(")
        while self.value != ")":
            if self.value != ".":
                self.fail_at(self.start, f"expected a named connection in {display(cell.name)}")
            self.advance()
            pin = self.name()
            self.expect("(")
            start = self.start
            bits = [] if self.value == ")" else self.expression(module)
            cell.spans[pin] = (start, self.start)
            cell.pins[pin] = bits
            self.expect(")")
            if self.value == ",":
                self.advance()
        self.advance()
        self.expect(";")
        return cell

    def expression(self, module):
        if self.value == "{":
            self.advance()
            if self.kind == "number" and self.value.isdigit():
                count = self.integer()
                inner = self.expression(module)
                self.expect("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.value != ",":
                    break
                self.advance()
            self.expect("}")
            return bits
        if self.kind == "number":
            return self.constant(self.advance()[1])
        net = self.name()
        if self.value != "[":
            return module.port_bits(net)
        self.advance()
        msb = self.integer()
        lsb = msb
        if self.value == ":":
            self.advance()
            lsb = self.integer()
        self.expect("]")
        step = -1 if msb >= lsb else 1
        return [f"{net}[{i}]" for i in range(msb, lsb + step, step)]

    def constant(self, literal):
        if "'" not in literal:
            return [f"'{bit}" for bit in format(int(literal), "032b")]
        size, value = literal.split("'")
        base = value[0].lower() if value[0] not in "sS" else value[1].lower()
        digits = value.lstrip("sS")[1:].replace("_", "").lower()
        if base == "b":
            bits = list(digits)
        elif base == "h":
            bits = []
            for digit in digits:
                bits.extend(list(format(int(digit, 16), "04b")) if digit not in "xz?" else [digit] * 4)
        elif base == "o":
            bits = []
            for digit in digits:
                bits.extend(list(format(int(digit, 8), "03b")) if digit not in "xz?" else [digit] * 3)
        else:
            bits = list(format(int(digits), "b"))
        width = int(size) if size else 32
        bits = (["0"] * width + bits)[-width:]
        return [f"'{bit}" for bit in bits]


# CELL MODELS
class Library:
    def __init__(self, platform):
        self.modules = {}
        self.outputs = {}
        self.inputs = {}
        self.function = {}
        folder = Path(platform) / "verilog" / "stdcell"
        for name in KIT_FILES:
            path = folder / name
            if not path.is_file():
                raise Failure(f"missing cell models {path}")
            self.read(path.read_text())

    def read(self, text):
        text = re.sub(r"//(?! Timing)[^\n]*", "", text)
        for match in re.finditer(r"\bmodule\s+(\w+).*?\bendmodule\b", text, re.S):
            name = match.group(1)
            if name in self.modules:
                continue
            body = match.group()
            self.modules[name] = body
            plain = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
            self.outputs[name] = set(re.findall(r"\boutput\s+(\w+)", plain))
            inputs = set()
            for group in re.findall(r"\binput\s+([\w\s,]+);", plain):
                inputs.update(item.strip() for item in group.split(","))
            self.inputs[name] = inputs
            gates = re.findall(r"^\s*(buf|not)\s*\((\w+),\s*(\w+)\);", plain, re.M)
            statements = re.findall(r"^\s*(?!output|input|wire|reg)\w+\s*\(", plain, re.M)
            if len(gates) == 1 and len(statements) == 1 and self.outputs[name] == {"Y"} \
                    and inputs == {"A"} and gates[0][1:] == ("Y", "A"):
                self.function[name] = "buffer" if gates[0][0] == "buf" else "inverter"

    def kit_name(self, master):
        match = STD_CELL.match(master)
        if not match:
            return None
        name = f"{match.group(1)}_ASAP7_75t_R"
        return name if name in self.modules else None

    def kind(self, master):
        name = self.kit_name(master)
        if name is None:
            return None
        if master.startswith("SDF"):
            return "scan"
        if re.match(r"^(DFF|SDF|DHL|DLL)", master):
            return "flop"
        return self.function.get(name, "logic")

    def text(self, master):
        name = self.kit_name(master)
        body = re.sub(r"^module\s+\w+", f"module {master}", self.modules[name])
        body = re.sub(r"// Timing.*endmodule$", "endmodule", body, flags=re.S)
        body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
        # The kit feeds its sequential cells from the delayed copies of the timing checks, which only
        # an SDF-aware simulator drives. Without the specify block they are tied to the pins.
        delayed = sorted(set(re.findall(r"\bdelayed_(\w+)", body)) & self.inputs[name])
        ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed)
        body = re.sub(r"endmodule$", ties + "endmodule", body)

        # A table primitive updates in the active region, so a flop on a longer branch of a zero-delay
        # clock tree would take its neighbour's new value. Flops and latches become processes.
        body = re.sub(r"\baltos_dff_err\s*\([^;]*\);", "", body)
        body = re.sub(r"\baltos_dff\s*\(\s*(\w+),\s*\w+,\s*(\w+),\s*(\w+),\s*\w+\s*\);",
                      r"reg \1_state;\n\talways @(posedge \2)\n\t\t\1_state <= \3;\n\tassign \1 = \1_state;", body)
        body = re.sub(r"\baltos_latch\s*\(\s*(\w+),\s*\w+,\s*(\w+),\s*(\w+)\s*\);",
                      r"reg \1_state;\n\talways @*\n\t\tif (\2)\n\t\t\t\1_state = \3;\n\tassign \1 = \1_state;", body)
        if re.search(r"\baltos_\w+", body):
            raise Failure(f"no process model for the primitive in {master}")
        return body


# DESIGN
class Design:
    def __init__(self, files, top, library, scan_in, scan_out):
        self.library = library
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.modules = {}
        for path in files:
            if not Path(path).is_file():
                raise Failure(f"missing netlist {path}")
            for module in Parser(path).modules():
                if module.name in self.modules:
                    raise Failure(f"module {module.name} is defined twice")
                self.modules[module.name] = module
        if top not in self.modules:
            raise Failure(f"no module {top} in the netlists")
        self.top = top
        self.indexes = {}
        self.memo = {}
        self.hierarchy = []
        self.collect(top, [])

    def collect(self, name, stack):
        if name in stack:
            raise Failure(f"module {name} instantiates itself")
        if name in self.hierarchy:
            return
        self.hierarchy.append(name)
        for cell in self.modules[name].instances:
            if cell.master in self.modules:
                self.collect(cell.master, stack + [name])

    def index(self, name):
        if name in self.indexes:
            return self.indexes[name]
        module = self.modules[name]
        loads = {}
        for number, cell in enumerate(module.instances):
            if cell.master in self.modules:
                child = self.modules[cell.master]
                for port, bits in cell.pins.items():
                    if port not in child.direction:
                        raise Failure(f"{display(cell.name)} in {name} has no port {port}")
                    port_bits = child.port_bits(port)
                    if len(port_bits) != len(bits):
                        raise Failure(f"{display(cell.name)}.{port} in {name} connects {len(bits)} bits to {len(port_bits)}")
                    if port == self.scan_in and child.direction[port] == "input":
                        for port_bit, net in zip(port_bits, bits):
                            loads.setdefault(net, []).append(("child", number, port_bit))
                continue
            kind = self.library.kind(cell.master)
            if kind is None and self.scan_in in cell.pins:
                raise Failure(f"{display(cell.name)} in {name} has scan ports, but no netlist of {cell.master} is given")
            if kind == "scan" and len(cell.pins.get("SI", [])) == 1:
                loads.setdefault(cell.pins["SI"][0], []).append(("scan", number, "SI"))
            elif kind in ("buffer", "inverter") and len(cell.pins.get("A", [])) == 1:
                loads.setdefault(cell.pins["A"][0], []).append((kind, number, "A"))
        for target, source in module.assigns:
            for left, right in zip(target, source):
                loads.setdefault(right, []).append(("assign", left, None))
        ends = set(module.port_bits(self.scan_out)) if self.scan_out in module.direction else set()
        self.indexes[name] = (loads, ends)
        return self.indexes[name]

    def reach(self, name, net):
        module = self.modules[name]
        loads, ends = self.index(name)
        found = []
        seen = {net}
        queue = [(net, 0)]
        while queue:
            current, parity = queue.pop()
            if current in ends:
                found.append(("end", current, parity))
            for kind, number, pin in loads.get(current, []):
                if kind == "assign":
                    following = [(number, parity)]
                elif kind in ("buffer", "inverter"):
                    bits = module.instances[number].pins.get("Y", [])
                    following = [(bit, parity ^ (kind == "inverter")) for bit in bits]
                else:
                    found.append((kind, (number, pin), parity))
                    continue
                for bit, bit_parity in following:
                    if bit not in seen:
                        seen.add(bit)
                        queue.append((bit, bit_parity))
        return found

    def trace(self, name, start, label):
        key = (name, start)
        if key in self.memo:
            return self.memo[key]
        module = self.modules[name]
        flops = []
        members = set()
        parity = 0
        net = start
        where = f"{label} from {start}"
        while True:
            found = self.reach(name, net)
            if not found:
                raise Failure(f"{where}: nothing reaches an SI pin or {self.scan_out} through buffers "
                              f"and inverters after {flops[-1] if flops else start}")
            if len(found) > 1:
                names = ", ".join(self.target_name(name, item) for item in found[:4])
                raise Failure(f"{where}: forks after {flops[-1] if flops else start} into {names}")
            kind, item, step = found[0]
            parity ^= step
            if kind == "end":
                result = (flops, item, parity)
                self.memo[key] = result
                return result
            number, pin = item
            cell = module.instances[number]
            if kind == "scan":
                path = display(cell.name)
                if path in members:
                    raise Failure(f"{where}: loops back to {path}")
                members.add(path)
                flops.append(path)
                output = cell.pins.get("QN", [])
                if len(output) != 1 or output[0].startswith("'"):
                    raise Failure(f"{where}: {path} has no QN net")
                net = output[0]
                continue
            inner, end, inner_parity = self.trace(cell.master, pin, f"{label} in {display(cell.name)}")
            prefix = display(cell.name) + "/"
            for path in inner:
                if prefix + path in members:
                    raise Failure(f"{where}: passes {display(cell.name)} twice")
                members.add(prefix + path)
                flops.append(prefix + path)
            parity ^= inner_parity
            child = self.modules[cell.master]
            port = end.split("[")[0]
            offset = child.port_bits(port).index(end)
            bits = cell.pins.get(port, [])
            if not bits:
                raise Failure(f"{where}: {display(cell.name)}.{end} is not connected")
            net = bits[offset]

    def target_name(self, name, item):
        kind, where, parity = item
        if kind == "end":
            return where
        number, pin = where
        return f"{display(self.modules[name].instances[number].name)}/{pin}"

    def scan_flops(self, name, prefix=""):
        for cell in self.modules[name].instances:
            if cell.master in self.modules:
                yield from self.scan_flops(cell.master, prefix + display(cell.name) + "/")
            elif self.library.kind(cell.master) == "scan":
                yield prefix + display(cell.name)

    def other_flops(self, name, prefix=""):
        for cell in self.modules[name].instances:
            if cell.master in self.modules:
                yield from self.other_flops(cell.master, prefix + display(cell.name) + "/")
            elif self.library.kind(cell.master) == "flop":
                yield prefix + display(cell.name)

    def masters(self):
        used = {}
        for name in self.hierarchy:
            for cell in self.modules[name].instances:
                if cell.master not in self.modules:
                    used[cell.master] = used.get(cell.master, 0) + bool(cell.pins)
        return used


# CHAIN CHECK
def find_chains(design, count, balance):
    top = design.modules[design.top]
    if design.scan_in not in top.direction or design.scan_out not in top.direction:
        raise Failure(f"{design.top} has no {design.scan_in} or {design.scan_out} port")
    for port in (design.scan_in, design.scan_out):
        width = len(top.port_bits(port))
        if width != count:
            raise Failure(f"{design.top}.{port} has {width} bits, expected {count} chains")

    chains = []
    owner = {}
    for chain in range(count):
        start = f"{design.scan_in}[{chain}]" if design.scan_in in top.ranges else design.scan_in
        flops, end, parity = design.trace(design.top, start, f"chain {chain}")
        expected = f"{design.scan_out}[{chain}]" if design.scan_out in top.ranges else design.scan_out
        if end != expected:
            raise Failure(f"chain {chain} ends on {end}, expected {expected}")
        for path in flops:
            if path in owner:
                raise Failure(f"chains {owner[path]} and {chain} share {path}")
            owner[path] = chain
        inverting = (len(flops) + parity) % 2
        chains.append((len(flops), inverting, parity))

    missing = [path for path in design.scan_flops(design.top) if path not in owner]
    if missing:
        raise Failure(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
    plain = list(design.other_flops(design.top))
    if plain:
        raise Failure(f"{len(plain)} flops are no scan flops, such as {plain[0]}")

    for group in balance:
        first, last = (int(value) for value in group.split("-"))
        if not 0 <= first <= last < count:
            raise Failure(f"balance group {group} is outside the chains")
        lengths = [chains[chain][0] for chain in range(first, last + 1)]
        if max(lengths) - min(lengths) > 1:
            raise Failure(f"chains {group} are unbalanced: {lengths}")
    return chains


# SIMULATION
BENCH = """`timescale 1ns/10ps
module scan_bench (
  input  logic clock,
  output logic finished,
  output logic failed
);

  localparam int CHAINS = {chains};
  localparam int NOISE = {noise};
  localparam int WORDS = {words};
  localparam int FILL = {fill};
  localparam int PAUSE = {pause};
  localparam int EDGES = {edges};
  localparam logic [CHAINS*32-1:0] LENGTHS = {{{lengths}}};
  localparam logic [CHAINS-1:0] INVERT = {chains}'b{invert};

  logic running = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [NOISE-1:0] noise = '0;
  logic [WORDS*64-1:0] stimulus;
  logic [63:0] state = 64'h{seed:016x};
  logic [CHAINS-1:0] sent [EDGES];
  logic expected;
  int length;
  int edges = 0;
  int paused = 0;
  bit dump = $test$plusargs("dump");
  int errors = 0;
  int checked [CHAINS];
  int mismatches [CHAINS];
  wire shift_clock = clock & running;

  initial begin
    finished = 1'b0;
    failed = 1'b0;
    for (int c = 0; c < CHAINS; c++) begin
      checked[c] = 0;
      mismatches[c] = 0;
    end
  end

  {top} dut (
{connections}
  );

  // SHIFT RECORD
  always @(posedge shift_clock) begin
    if (edges < EDGES)
      sent[edges] <= scan_in;
    edges <= edges + 1;
  end

  // CHECK AFTER EACH EDGE
  always @(negedge clock) begin
    if (!finished) begin
      if (dump && edges > 0)
        $display("SHIFT %0d %b %b", edges, sent[edges - 1], scan_out);

      for (int c = 0; c < CHAINS; c++) begin
        length = LENGTHS[c*32 +: 32];
        if (edges >= length) begin
          expected = sent[edges - length][c] ^ INVERT[c];
          checked[c] = checked[c] + 1;
          if (scan_out[c] !== expected) begin
            mismatches[c] = mismatches[c] + 1;
            errors = errors + 1;
            if (errors <= 10)
              $display("MISMATCH chain %0d edge %0d scan_out %b expected %b", c, edges, scan_out[c], expected);
          end
        end
      end

      if (edges >= EDGES) begin
        for (int c = 0; c < CHAINS; c++) begin
          length = LENGTHS[c*32 +: 32];
          $display("CHAIN %0d checked %0d mismatches %0d", c, checked[c], mismatches[c]);
          if (checked[c] != EDGES - length + 1 + PAUSE)
            errors = errors + 1;
        end
        $display("BENCH %s edges %0d errors %0d", errors == 0 ? "PASS" : "FAIL", edges, errors);
        failed = errors != 0;
        finished = 1'b1;
      end

      for (int w = 0; w < WORDS; w++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 7);
        state = state ^ (state << 17);
        stimulus[w*64 +: 64] = state;
      end
      scan_in <= stimulus[CHAINS-1:0];
      noise <= stimulus[CHAINS +: NOISE];

      if (edges == FILL && paused < PAUSE) begin
        running <= 1'b0;
        paused = paused + 1;
      end
      else
        running <= 1'b1;
    end
  end

endmodule
"""

CLOCKED_TOP = """`timescale 1ns/10ps
module scan_top;

  logic clock = 1'b0;
  logic finished;
  logic failed;

  scan_bench bench (
    .clock(clock),
    .finished(finished),
    .failed(failed)
  );

  always #5 clock = ~clock;

  always @(posedge finished)
    $finish;

endmodule
"""

HARNESS = """#include "Vscan_bench.h"
#include "verilated.h"

int main(int argc, char** argv) {
  VerilatedContext context;
  context.commandArgs(argc, argv);
  Vscan_bench bench{&context};
  long limit = %d;
  bench.clock = 0;
  bench.eval();
  while (!bench.finished && limit-- > 0) {
    context.timeInc(5);
    bench.clock = !bench.clock;
    bench.eval();
  }
  bench.final();
  return bench.finished && !bench.failed ? 0 : 1;
}
"""


def write_bench(design, chains, options, folder):
    top = design.modules[design.top]
    ties = {}
    for item in options.tie:
        port, value = item.split("=")
        ties[port] = int(value, 0)
    for port in list(ties) + options.clock:
        if top.direction.get(port) != "input":
            raise Failure(f"{design.top} has no input {port}")

    connections = []
    noise = 0
    for port in top.ports:
        width = len(top.port_bits(port))
        if port == design.scan_in:
            source = "scan_in"
        elif port == design.scan_out:
            source = "scan_out"
        elif port in options.clock:
            source = "shift_clock"
        elif port in ties:
            source = f"{width}'d{ties[port]}"
        elif top.direction[port] == "input":
            source = f"noise[{noise + width - 1}:{noise}]"
            noise += width
        else:
            source = ""
        label = port if SIMPLE_NAME.match(port) else f"\\{port} "
        connections.append(f"    .{label}({source})")

    longest = max(length for length, inverting, parity in chains)
    fill = longest + options.extra
    words = (len(chains) + max(noise, 1) + 63) // 64
    text = BENCH.format(
        chains=len(chains),
        noise=max(noise, 1),
        words=words,
        fill=fill,
        pause=options.pause,
        edges=2 * fill,
        lengths=", ".join(f"32'd{length}" for length, inverting, parity in reversed(chains)),
        invert="".join(str(inverting) for length, inverting, parity in reversed(chains)),
        seed=options.seed,
        top=design.top,
        connections=",\n".join(connections),
    )
    (folder / "scan_bench.sv").write_text(text)
    return 2 * fill


def write_cells(design, library, options, folder):
    models = []
    cells = ["`timescale 1ns/10ps"]
    for master, connected in sorted(design.masters().items()):
        if library.kit_name(master):
            cells.append(library.text(master))
            continue
        candidates = [Path(path) for path in options.model]
        candidates.append(REPO / "sim" / f"{master}.v")
        candidates.append(Path(options.platform) / "verilog" / f"{master}.v")
        found = [path for path in candidates
                 if path.is_file() and re.search(rf"\bmodule\s+{re.escape(master)}\b", path.read_text())]
        if found:
            if found[0] not in models:
                models.append(found[0])
        elif connected == 0:
            cells.append(f"module {master};\nendmodule")
        else:
            raise Failure(f"no simulation model for {master}")
    (folder / "cells.v").write_text("\n\n".join(cells) + "\n")
    return [folder / "cells.v"] + models


def run(command, log, folder):
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=folder, stdout=output, stderr=subprocess.STDOUT)
    return result.returncode


def tail(log, count=20):
    lines = Path(log).read_text(errors="replace").splitlines()
    return "\n".join(lines[-count:])


def simulate(design, chains, options, folder):
    folder.mkdir(parents=True, exist_ok=True)
    edges = write_bench(design, chains, options, folder)
    sources = [Path(path).resolve() for path in options.netlists]
    sources += write_cells(design, design.library, options, folder)
    sources.append(folder / "scan_bench.sv")

    began = time.time()
    if options.simulator == "verilator":
        if not shutil.which("verilator"):
            raise Failure("verilator is not on PATH")
        (folder / "harness.cpp").write_text(HARNESS % (8 * edges + 1000))

        # Each hardened block is verilated once for all its instances. Flat, the top's eight tiles
        # take Verilator over twenty minutes.
        blocks = [name for name in design.hierarchy if name != design.top]
        rules = ["`verilator_config"] + [f'hier_block -module "{name}"' for name in blocks]
        (folder / "blocks.vlt").write_text("\n".join(rules) + "\n")

        # The generated hierarchical makefile may verilate a block twice at once under make -j, and
        # the second run rewrites headers that the first is compiling. Such builds run one job.
        jobs = 1 if blocks else options.threads
        shutil.rmtree(folder / "obj", ignore_errors=True)
        command = [
            "verilator", "--cc", "--exe", "--build", "--build-jobs", str(jobs),
            "--verilate-jobs", str(options.threads),
            "--top-module", "scan_bench", "--Mdir", "obj", "-o", "scan_sim",
            "--no-timing", "--x-assign", "unique", "--x-initial", "unique",
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
            "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
            "--output-split", "20000", "--output-split-cfuncs", "2000",
            "-CFLAGS", "-O1",
        ] + (["--hierarchical", "blocks.vlt"] if blocks else []) + [str(path) for path in sources] + ["harness.cpp"]
        if run(command, folder / "compile.log", folder) != 0:
            raise Failure(f"Verilator compile failed, see {folder / 'compile.log'}", tail(folder / "compile.log"))
        compiled = time.time()
        status = run([str(folder / "obj" / "scan_sim"), "+verilator+rand+reset+2",
                      f"+verilator+seed+{options.seed % 2**31 or 1}"], folder / "sim.log", folder)
    else:
        if not shutil.which("iverilog") or not shutil.which("vvp"):
            raise Failure("iverilog or vvp is not on PATH")
        (folder / "scan_top.sv").write_text(CLOCKED_TOP)
        command = ["iverilog", "-g2012", "-s", "scan_top", "-o", "scan_sim.vvp"]
        command += [str(path) for path in sources] + ["scan_top.sv"]
        if run(command, folder / "compile.log", folder) != 0:
            raise Failure(f"Icarus compile failed, see {folder / 'compile.log'}", tail(folder / "compile.log"))
        compiled = time.time()
        status = run(["vvp", "-n", "scan_sim.vvp"], folder / "sim.log", folder)
    finished = time.time()

    log = (folder / "sim.log").read_text(errors="replace")
    for line in log.splitlines():
        if line.startswith(("MISMATCH", "BENCH")):
            print(f"  {line}")
    counts = {int(c): (int(n), int(m)) for c, n, m in
              re.findall(r"^CHAIN (\d+) checked (\d+) mismatches (\d+)", log, re.M)}
    print(f"  compile {compiled - began:.0f} s, shift {finished - compiled:.0f} s, {edges} edges")
    if status != 0 or not re.search(r"^BENCH PASS", log, re.M) or len(counts) != len(chains):
        bad = sorted(c for c, (n, m) in counts.items() if m)
        detail = f" on chains {bad}" if bad else ""
        raise Failure(f"simulation mismatch{detail}, see {folder / 'sim.log'}")
    for chain, (length, inverting, parity) in enumerate(chains):
        if counts[chain][0] != edges - length + 1 + options.pause:
            raise Failure(f"chain {chain} was checked {counts[chain][0]} times")


# SELF-TEST
def self_test(options):
    folder = Path(options.build).resolve() / "self_test"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    library = Library(options.platform)
    design = Design(options.netlists, options.top, library, options.scan_in, options.scan_out)
    find_chains(design, options.chains, [])

    flops = {}
    for name in design.hierarchy:
        module = design.modules[name]
        for cell in module.instances:
            if library.kind(cell.master) == "scan":
                flops.setdefault(name, []).append(cell)
    name = max(flops, key=lambda item: len(flops[item]))
    module = design.modules[name]
    lookup = {display(cell.name): cell for cell in flops[name]}
    traced = [design.trace(name, start, f"chain {number}")[0]
              for number, start in enumerate(module.port_bits(options.scan_in))]
    local = sorted(([path for path in chain if path in lookup] for chain in traced), key=len, reverse=True)
    victim = lookup[local[0][len(local[0]) // 2]]
    if len(local) > 1 and local[1]:
        donor = lookup[local[1][len(local[1]) // 3]]
    else:
        donor = lookup[local[0][len(local[0]) // 2 + 2]]

    text = Path(module.path).read_text()
    start, end = victim.spans["SI"]
    donor_start, donor_end = donor.spans["QN"]
    relinked = text[:start] + text[donor_start:donor_end] + text[end:]
    start, end = victim.spans["SE"]
    disabled = text[:start] + "1'b0" + text[end:]

    cases = [
        ("relink", relinked, f"SI of {display(victim.name)} moved to the QN net of {display(donor.name)}", "forks|nothing reaches"),
        ("scan_enable", disabled, f"SE of {display(victim.name)} tied low", "simulation mismatch"),
    ]
    failures = 0
    for label, mutated, change, expected in cases:
        case = folder / label
        case.mkdir()
        copy = case / Path(module.path).name
        copy.write_text(mutated)
        netlists = [str(copy) if Path(path).resolve() == Path(module.path).resolve() else path
                    for path in options.netlists]
        command = [sys.executable, str(Path(__file__).resolve()), "--build", str(case / "run")]
        command += forwarded(options) + netlists
        print(f"self-test {label}: {change}")
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        last = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
        print(f"  {last}")
        if result.returncode == 0 or not last.startswith("FAIL") or not re.search(expected, last):
            print(f"  expected a failure naming '{expected}'")
            failures += 1
    print("SELF-TEST PASS" if failures == 0 else "SELF-TEST FAIL")
    return 1 if failures else 0


# MAIN
def forwarded(options):
    passed = ["--top", options.top, "--chains", str(options.chains), "--scan-in", options.scan_in,
              "--scan-out", options.scan_out, "--simulator", options.simulator,
              "--threads", str(options.threads), "--extra", str(options.extra),
              "--pause", str(options.pause), "--seed", str(options.seed), "--platform", options.platform]
    for flag, values in (("--clock", options.clock), ("--tie", options.tie),
                         ("--balance", options.balance), ("--model", options.model)):
        for value in values:
            passed += [flag, value]
    return passed


def arguments():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation of a gate-level netlist")
    parser.add_argument("netlists", nargs="+", help="netlist files, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--tie", action="append", default=[], help="port=value held during shift")
    parser.add_argument("--balance", action="append", default=[], help="first-last chains within one flop")
    parser.add_argument("--model", action="append", default=[], help="extra simulation model file")
    parser.add_argument("--build", default=str(REPO / "build" / "scan_sim"))
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--extra", type=int, default=64)
    parser.add_argument("--pause", type=int, default=16)
    parser.add_argument("--seed", type=lambda value: int(value, 0), default=0x5CA9C4A1)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--trace-only", action="store_true")
    parser.add_argument("--self-test", action="store_true")
    options = parser.parse_args()
    if not options.clock:
        parser.error("at least one --clock is needed")
    if not options.tie:
        options.tie = ["scan_en=1", "test_mode=1"]
    return options


def main():
    options = arguments()
    try:
        if options.self_test:
            return self_test(options)
        began = time.time()
        library = Library(options.platform)
        design = Design(options.netlists, options.top, library, options.scan_in, options.scan_out)
        chains = find_chains(design, options.chains, options.balance)
        print(f"{design.top}: {len(chains)} chains, {sum(item[0] for item in chains)} scan flops, "
              f"traced in {time.time() - began:.0f} s")
        for chain, (length, inverting, parity) in enumerate(chains):
            extra = ", odd inverter count between flops" if parity else ""
            print(f"  chain {chain:2d}  {length:5d} flops  {'inverting' if inverting else 'true'}{extra}")
        if not options.trace_only:
            simulate(design, chains, options, Path(options.build).resolve())
    except Failure as failure:
        if failure.detail:
            print(failure.detail)
        print(f"FAIL: {failure}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

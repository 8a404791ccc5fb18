#!/usr/bin/env python3
"""Scan shift simulation of a gate-level netlist through every chain."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

KIT_MODELS = "platforms/asap7/verilog/stdcell"
THRESHOLDS = ("L", "SL")
MARGIN = 128


# Netlist reading

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)) |
    (?P<escaped>\\\S+) |
    (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+) |
    (?P<name>[A-Za-z_][A-Za-z0-9_$]*) |
    (?P<directive>`[^\n]*) |
    (?P<symbol>[()\[\]{},;.:=#])
""", re.S | re.X)


def tokenize(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "directive"):
            continue
        yield kind, match.group(kind)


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


def constant_bits(text):
    width, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    width = int(width) if width else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(f"{int(digit, 16):04b}" if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        bits = f"{int(digits, 8 if base == 'o' else 10):b}"
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


class Parser:
    def __init__(self, text, source):
        self.tokens = list(tokenize(text))
        self.position = 0
        self.source = source

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise SystemExit(f"scan_shift: {self.source}: unexpected end of file")
        kind, value = self.tokens[self.position]
        if expected is not None and value != expected:
            raise SystemExit(f"scan_shift: {self.source}: expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def modules(self):
        while self.peek() is not None:
            if self.take() == "module":
                yield self.module()

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take()
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declaration(module, token)
            elif token == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                module.assigns.append((target, source))
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        bounds = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()
            if bounds:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, master):
        if self.peek() == "#":
            self.take()
            self.skip_group()
        name = self.take()
        connections = {}
        self.take("(")
        while self.peek() != ")":
            if self.take() != ".":
                continue
            pin = self.take()
            self.take("(")
            connections[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, connections))

    def skip_group(self):
        depth = 0
        while True:
            token = self.take()
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                return

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{token}[{msb}]"]
        return module.bits(token)


def read_netlists(paths):
    modules = {}
    for path in paths:
        for module in Parser(Path(path).read_text(), path).modules():
            if module.name in modules:
                raise SystemExit(f"scan_shift: module {module.name} is defined twice")
            modules[module.name] = module
    return modules


# Flat view of the design

class Design:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = modules[top]
        self.cells = {}
        self.loads = {}
        self.alias = {}
        self.flatten(self.top, "", {})

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def flatten(self, module, prefix, port_map):
        def net_of(bit):
            if bit.startswith("1'b"):
                return bit
            base = bit.split("[")[0]
            if base in module.directions:
                return port_map.get(bit, prefix + bit)
            return prefix + bit

        for target, source in module.assigns:
            for left, right in zip(target, source):
                left, right = self.resolve(net_of(left)), self.resolve(net_of(right))
                if left != right and not left.startswith("1'b"):
                    self.alias[left] = right

        for master, name, connections in module.instances:
            path = prefix + name.lstrip("\\")
            if master in self.modules:
                child = self.modules[master]
                child_map = {}
                for port, bits in connections.items():
                    for port_bit, bit in zip(child.bits(port), bits):
                        child_map[port_bit] = net_of(bit)
                self.flatten(child, path + "/", child_map)
            else:
                self.cells[path] = (master, {pin: net_of(bits[0]) for pin, bits in connections.items() if bits})

    def index(self):
        for path, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                pins[pin] = self.resolve(net)
            for pin in ("SI", "A"):
                if pin in pins:
                    self.loads.setdefault(pins[pin], []).append((path, pin))


def is_scan_flop(master, pins):
    return master.startswith("SDF") and "SI" in pins


def link_kind(master):
    if re.match(r"(BUF|HB)", master):
        return 0
    if re.match(r"(INV|CKINV)", master):
        return 1
    return None


def chain_loads(design, net, outputs, inversions=0, seen=None):
    """Scan loads of a net, through the buffers and inverters on a link"""
    seen = set() if seen is None else seen
    found = []
    for path, pin in design.loads.get(net, []):
        master, pins = design.cells[path]
        if pin == "SI" and is_scan_flop(master, pins):
            found.append(("flop", path, inversions))
        elif pin == "A" and link_kind(master) is not None and "Y" in pins and path not in seen:
            seen.add(path)
            found += chain_loads(design, pins["Y"], outputs, inversions + link_kind(master), seen)
    for port, port_net in outputs.items():
        if port_net == net:
            found.append(("port", port, inversions))
    return found


def trace_chains(design, scan_in, scan_out):
    inputs = {bit: design.resolve(bit) for bit in design.top.bits(scan_in)}
    outputs = {bit: design.resolve(bit) for bit in design.top.bits(scan_out)}
    chains = {}
    for bit, net in sorted(inputs.items(), key=lambda item: int(re.search(r"\[(\d+)\]", item[0]).group(1))):
        index = int(re.search(r"\[(\d+)\]", bit).group(1))
        flops = []
        inverting = 0
        visited = set()
        loads = chain_loads(design, net, outputs)
        while len(loads) == 1 and loads[0][0] == "flop" and loads[0][1] not in visited:
            _, path, inversions = loads[0]
            visited.add(path)
            flops.append(path)
            inverting += inversions + 1
            loads = chain_loads(design, design.cells[path][1].get("QN", ""), outputs)
        if len(loads) == 1 and loads[0][0] == "port":
            inverting += loads[0][2]
            end = loads[0][1]
        elif len(loads) > 1:
            end = f"{len(loads)} loads after {flops[-1] if flops else bit}"
        elif loads:
            end = f"loop at {loads[0][1]}"
        else:
            end = f"open after {flops[-1] if flops else bit}"
        chains[index] = {
            "flops": flops,
            "inverting": inverting % 2,
            "end": end,
            "complete": end == f"{scan_out}[{index}]",
        }
    return chains


# Planted fault: one chain cut open in a copy of the netlist

def cut_chain(netlists, chain, work):
    flop = chain["flops"][len(chain["flops"]) // 2]
    local = flop.split("/")[-1]
    pattern = re.compile(r"(\s\\?" + re.escape(local) + r"\s*\((?:[^;]*?))\.SI\([^)]*\)", re.S)
    copies = []
    done = False
    for path in netlists:
        text = Path(path).read_text()
        if not done:
            text, count = pattern.subn(r"\1.SI()", text, count=1)
            done = count == 1
        copy = work / f"cut_{Path(path).name}"
        copy.write_text(text)
        copies.append(str(copy))
    if not done:
        raise SystemExit(f"scan_shift: could not cut the chain at {flop}")
    print(f"scan_shift: planted fault, SI of {flop} left open")
    return copies


# Testbench

def kit_models(work):
    if "FLOW_HOME" not in os.environ:
        raise SystemExit("scan_shift: FLOW_HOME is not set, so the kit's cell models can't be found")
    folder = Path(os.environ["FLOW_HOME"]) / KIT_MODELS
    sources = sorted(folder.glob("asap7sc7p5t_*.v"))
    if not sources:
        raise SystemExit(f"scan_shift: no cell models in {folder}")
    text = "".join(source.read_text() for source in sources)
    files = [str(source) for source in sources] + [str(folder / "empty.v")]

    # The kit models the regular threshold only; the others are the same
    # functions under their own names, without a second copy of the primitives.
    cells = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
    for threshold in THRESHOLDS:
        copy = work / f"cells_{threshold}.v"
        copy.write_text(cells.replace("_ASAP7_75t_R", f"_ASAP7_75t_{threshold}"))
        files.append(str(copy))
    return files


def write_bench(design, args, cycles, width, work):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for clock in args.clock:
        lines.append(f"  reg {clock} = 1'b0;")
    lines.append(f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];")
    lines.append(f"  reg [{width - 1}:0] shift_in;")
    lines.append(f"  wire [{width - 1}:0] shift_out;")
    lines.append("  integer cycle;")
    lines.append("")

    holds = dict(hold.split("=") for hold in args.hold)
    connections = []
    for port in design.top.ports:
        direction = design.top.directions.get(port)
        if port == args.scan_in:
            connections.append(f".{port}(shift_in)")
        elif port == args.scan_out:
            connections.append(f".{port}(shift_out)")
        elif direction == "output":
            connections.append(f".{port}()")
        elif port in args.clock:
            connections.append(f".{port}({port})")
        elif port == args.scan_enable:
            connections.append(f".{port}(1'b1)")
        else:
            connections.append(f".{port}({holds.get(port, 0)})")
    lines.append(f"  {design.top.name} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")
    lines.append("  initial begin")
    lines.append('    $readmemb("pattern.mem", pattern);')
    lines.append('    $display("SHIFT 0 %b", shift_out);')
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      shift_in = pattern[cycle];")
    lines.append("      #5;")
    lines.extend(f"      {clock} = 1'b1;" for clock in args.clock)
    lines.append("      #5;")
    lines.extend(f"      {clock} = 1'b0;" for clock in args.clock)
    lines.append('      $display("SHIFT %0d %b", cycle + 1, shift_out);')
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    (work / "scan_shift_tb.v").write_text("\n".join(lines) + "\n")


def measure(sent, received):
    """Chain length and polarity at which the sent bits come out, or None"""
    inverted = sent.translate(str.maketrans("01", "10"))
    for length in range(len(received) - MARGIN // 2):
        tail = received[length:]
        if tail == sent[:len(tail)]:
            return length, 0
        if tail == inverted[:len(tail)]:
            return length, 1
    return None


def main():
    parser = argparse.ArgumentParser(description="Flushes a pattern through every scan chain of a netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", default=[], help="macro simulation models")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE for an input held in shift")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--simulator", required=True, help="command that takes the top module's name, then the sources")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cut-chain", type=int, help="cut this chain open in a copy of the netlist")
    args = parser.parse_args()

    for path in args.netlist + args.model:
        if not Path(path).is_file():
            raise SystemExit(f"scan_shift: missing input {path}")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    design = Design(read_netlists(args.netlist), args.top)
    design.index()
    chains = trace_chains(design, args.scan_in, args.scan_out)

    netlists = args.netlist
    if args.cut_chain is not None:
        netlists = cut_chain(args.netlist, chains[args.cut_chain], work)
        design = Design(read_netlists(netlists), args.top)
        design.index()
        chains = trace_chains(design, args.scan_in, args.scan_out)

    scan_flops = sum(master.startswith("SDF") for master, _ in design.cells.values())
    on_chains = [flop for chain in chains.values() for flop in chain["flops"]]
    width = len(design.top.bits(args.scan_in))
    longest = max([len(chain["flops"]) for chain in chains.values()] + [scan_flops // max(len(chains), 1)])
    cycles = longest + MARGIN

    # Pattern and simulation
    generator = random.Random(args.seed)
    sent = {index: "".join(generator.choice("01") for _ in range(cycles)) for index in range(width)}
    with open(work / "pattern.mem", "w") as file:
        for cycle in range(cycles):
            file.write("".join(sent[index][cycle] for index in reversed(range(width))) + "\n")
    write_bench(design, args, cycles, width, work)

    sources = [str(work / "scan_shift_tb.v")] + [str(Path(path).resolve()) for path in netlists]
    sources += kit_models(work) + [str(Path(path).resolve()) for path in args.model]
    command = shlex.split(args.simulator) + ["scan_shift_tb"] + sources
    (work / "simulate.cmd").write_text(shlex.join(command) + "\n")
    with open(work / "simulate.log", "w") as log:
        status = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode

    received = {index: [] for index in range(width)}
    for line in (work / "simulate.log").read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "SHIFT":
            for index, bit in enumerate(reversed(fields[2])):
                received[index].append(bit.lower())
    simulated = status == 0 and all(len(bits) == cycles + 1 for bits in received.values())

    # Verdict per chain
    failures = []
    print(f"{'chain':>5} {'traced':>7} {'inverts':>7} {'measured':>9}  result")
    for index in range(width):
        chain = chains.get(index, {"flops": [], "inverting": 0, "end": "not traced", "complete": False})
        bits = "".join(received[index])
        found = measure(sent[index], bits) if simulated else None
        problems = []
        if not chain["complete"]:
            problems.append(f"trace: {chain['end']}")
        if not simulated:
            problems.append("not simulated")
        elif found is None:
            known = len(bits) - len(bits.lstrip("xz"))
            where = f"first known bit at cycle {known}" if known < len(bits) else "output never known"
            problems.append(f"pattern never arrived intact ({where})")
        elif found != (len(chain["flops"]), chain["inverting"]):
            problems.append(f"arrived after {found[0]} cycles, {'inverted' if found[1] else 'true'}")
        measured = f"{found[0]}" if found else "-"
        result = "pass" if not problems else "FAIL " + "; ".join(problems)
        print(f"{index:>5} {len(chain['flops']):>7} {'yes' if chain['inverting'] else 'no':>7} {measured:>9}  {result}")
        if problems:
            failures.append(index)

    duplicates = len(on_chains) - len(set(on_chains))
    missing = scan_flops - len(set(on_chains))
    print(f"scan flops {scan_flops}, on chains {len(set(on_chains))}, off chains {missing}, on two chains {duplicates}")
    if not simulated:
        print(f"scan_shift: the simulation failed (exit {status}), see {work / 'simulate.log'}")
    if len(chains) != args.chains or width != args.chains:
        failures.append("count")
        print(f"scan_shift: {len(chains)} chains found, {args.chains} expected")
    if failures or missing or duplicates or not simulated:
        print(f"scan_shift: FAIL, {len([f for f in failures if f != 'count'])} of {width} chains")
        return 1
    print(f"scan_shift: PASS, {width} chains of {min(len(c['flops']) for c in chains.values())} to {longest} flops, "
          f"{cycles} shift cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import sys
import time

from simulation import flavours_in, run, write_cell_models

SCAN_FLOP = re.compile(r"^SDF\w+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w+_ASAP7_75t_")


class NetlistError(Exception):
    pass


# reading Verilog netlists
TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[(){}\[\]:;,.=#]")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = {}
        self.loads = {}
        self.aliases = []

    def bits(self, name):
        if name in self.range:
            msb, lsb = self.range[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: ends early")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected '{expected}' but found '{token}' at token {self.index}")
        self.index += 1
        return token

    def modules(self):
        found = []
        while self.peek() is not None:
            if self.take() == "module":
                found.append(self.module())
        return found

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                module.ports.append(token)
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "supply0", "supply1"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.aliases.extend(zip(left, right))
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        bounds = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()
            if bounds:
                module.range[name] = bounds
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if self.take() == ";":
                return

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            width, value = token.split("'")
            digits = value[1:].replace("_", "")
            if value[0] in "bB":
                return [f"1'b{digit}" for digit in digits.rjust(int(width), "0")[-int(width):]]
            number = int(digits, 16 if value[0] in "hH" else 10)
            return [f"1'b{(number >> i) & 1}" for i in range(int(width) - 1, -1, -1)]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{token}[{i}]" for i in range(high, low + step, step)]
        return module.bits(token)

    def instance(self, module, master):
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameters on an instance of {master} in {module.name}")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances[name] = (master, pins)


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"missing netlist {path}")
        with open(path) as handle:
            for module in Parser(tokenize(handle.read()), path).modules():
                modules[module.name] = module
    for module in modules.values():
        for name, (master, pins) in module.instances.items():
            for pin, bits in pins.items():
                for index, net in enumerate(bits):
                    module.loads.setdefault(net, []).append((name, pin, index))
    return modules


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


# tracing the chains
class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.chains = {}

    def chain(self, module_name, port):
        key = (module_name, port)
        if key not in self.chains:
            self.chains[key] = self.trace(self.modules[module_name], port)
        return self.chains[key]

    def next_stages(self, module, net):
        # Follow buffers and inverters to the next scan input or scan output port.
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for left, right in module.aliases:
                if right == net:
                    pending.append((left, parity))
            if module.direction.get(net.split("[")[0]) == "output" and net.startswith("scan_out"):
                found.append(("port", net, None, parity))
            for inst, pin, index in module.loads.get(net, []):
                master, pins = module.instances[inst]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", inst, None, parity))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    invert = 1 if INVERTER.match(master) else 0
                    for output in pins.get("Y", []):
                        pending.append((output, parity ^ invert))
                elif master in self.modules and pin.startswith("scan_in"):
                    found.append(("block", inst, self.modules[master].bits(pin)[index], parity))
        return found

    def trace(self, module, port):
        net = port
        length = 0
        parity = 0
        path = []
        visited = set()
        while True:
            stages = self.next_stages(module, net)
            if not stages:
                raise NetlistError(f"{module.name}: chain from {port} stops at net {net} after {length} flops, "
                                   "which reaches no scan input and no scan output")
            if len(stages) > 1:
                names = ", ".join(stage[1] for stage in stages[:4])
                raise NetlistError(f"{module.name}: chain from {port} forks at net {net} after {length} flops, to {names}")
            kind, name, block_port, through = stages[0]
            parity ^= through
            if kind == "port" and length == 0:
                raise NetlistError(f"{module.name}: chain from {port} reaches {name} through no flop")
            if kind == "port":
                return {"out": name, "length": length, "invert": parity, "path": path}
            if name in visited:
                raise NetlistError(f"{module.name}: chain from {port} loops at {name}")
            visited.add(name)
            master, pins = module.instances[name]
            path.append(name)
            if kind == "flop":
                length += 1
                parity ^= 1
                outputs = pins.get("QN", [])
            else:
                inner = self.chain(master, block_port)
                length += inner["length"]
                parity ^= inner["invert"]
                inner_module = self.modules[master]
                out_port, _, out_bit = inner["out"].partition("[")
                outputs = pins.get(out_port, [])
                if out_bit:
                    outputs = [outputs[inner_module.bits(out_port).index(inner["out"])]] if outputs else []
            if len(outputs) != 1:
                raise NetlistError(f"{module.name}: {name} ({master}) on the chain from {port} has no scan output connected")
            net = outputs[0]


# testbench sources
def write_memory_watch(macros, folder):
    """Write a checker bound into each macro model, counting its clock edges and those at which it is enabled."""
    path = os.path.join(folder, "scan_shift_memories.sv")
    with open(path, "w") as out:
        out.write("// Memory activity during the shift\n\n")
        out.write("package scan_shift_memories;\n")
        out.write("  int watched = 0;\n  int clocked = 0;\n  int enabled = 0;\n  int written = 0;\n")
        out.write("endpackage\n\n")
        out.write("module scan_shift_memory_watch (\n")
        out.write("  input logic clk,\n  input logic enable,\n  input logic write\n);\n\n")
        out.write("  logic last_clk;\n\n")
        out.write("  initial scan_shift_memories::watched++;\n\n")
        out.write("  // Count every rise from a known low, since a gated memory clock must stay low.\n")
        out.write("  always @(clk) begin\n")
        out.write("    if (last_clk === 1'b0 && clk === 1'b1) begin\n")
        out.write("      scan_shift_memories::clocked++;\n")
        out.write("      if (scan_shift_memories::clocked <= 5) begin\n")
        out.write("        $display(\"scan shift: %m: clock edge at %0t\", $time);\n")
        out.write("      end\n    end\n")
        out.write("    last_clk = clk;\n  end\n\n")
        out.write("  // Count an unknown enable too, since it may read or write.\n")
        out.write("  always @(posedge clk) begin\n")
        out.write("    if (enable !== 1'b0) begin\n")
        out.write("      scan_shift_memories::enabled++;\n")
        out.write("      if (scan_shift_memories::enabled <= 5) begin\n")
        out.write("        $display(\"scan shift: %m: chip enable %b at %0t\", enable, $time);\n")
        out.write("      end\n    end\n")
        out.write("    if (write !== 1'b0) begin\n")
        out.write("      scan_shift_memories::written++;\n")
        out.write("    end\n  end\n\nendmodule\n\n")
        for macro in macros:
            out.write(f"bind {macro} scan_shift_memory_watch u_watch (.clk(clk), .enable(ce_in), .write(we_in));\n")
    return path


def write_wrapper(module, chains, clocks, high, folder, watch):
    inputs = [port for port in module.ports if module.direction.get(port) == "input"]
    for name in clocks + high:
        if name not in inputs:
            raise NetlistError(f"{module.name} has no input {name}")
    connections = []
    for port in module.ports:
        if port in clocks:
            value = "shift_clock"
        elif port in high:
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif module.direction.get(port) == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    count = len(chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join(str(chain["invert"]) for chain in chains)
    path = os.path.join(folder, "scan_shift_dut.sv")
    with open(path, "w") as out:
        out.write("// Scan shift wrapper\n\n")
        out.write("package scan_shift_chains;\n")
        out.write(f"  localparam int CHAINS = {count};\n")
        out.write(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        out.write(f"  localparam bit INVERT [CHAINS] = '{{{inverts}}};\n")
        out.write("endpackage\n\n")
        out.write("module scan_shift_dut (\n")
        out.write("  input  logic shift_clock,\n")
        out.write(f"  input  logic [{count - 1}:0] scan_in,\n")
        out.write(f"  output logic [{count - 1}:0] scan_out\n")
        out.write(");\n\n")
        out.write(f"  {module.name} dut (\n")
        out.write(",\n".join(connections))
        out.write("\n  );\n")
        if watch:
            out.write("\n  final begin\n")
            out.write("    $display(\"scan shift: memories: %0d watched, %0d clock edges, %0d enabled edges, %0d write edges\",\n")
            out.write("             scan_shift_memories::watched, scan_shift_memories::clocked, scan_shift_memories::enabled,\n")
            out.write("             scan_shift_memories::written);\n")
            out.write("  end\n")
        out.write("\nendmodule\n")
    return path


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist and shifts patterns through them.")
    parser.add_argument("--netlist", nargs="+", required=True, help="gate netlists, the level's first")
    parser.add_argument("--model", nargs="+", default=[], help="simulation models of macros")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--clock", action="append", default=[], help="clock port, run at 100 MHz")
    parser.add_argument("--high", action="append", default=[], help="input held high, such as scan_en")
    parser.add_argument("--chains", type=int, required=True, help="number of chains expected")
    parser.add_argument("--idle-macro", action="append", default=[],
                        help="macro model that must never be enabled during the shift")
    parser.add_argument("--testbench", default="tests/scan_shift_tb.sv")
    parser.add_argument("--out", required=True, help="folder for the testbench sources and the log")
    parser.add_argument("--simulate", required=True, help="command that runs OUT/files.f")
    parser.add_argument("--limit", type=float, default=1800, help="seconds that the simulation may take")
    args = parser.parse_args()
    start = time.time()

    try:
        print(f"scan shift: reading {', '.join(args.netlist)}", flush=True)
        modules = read_netlists(args.netlist)
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in the netlists")
        top = modules[args.top]
        if "scan_in" not in top.direction or "scan_out" not in top.direction:
            raise NetlistError(f"{args.top} has no scan_in and scan_out ports")

        # trace every chain from its input bit
        tracer = Tracer(modules)
        chains = []
        # Chain c runs from scan_in[c], in the order of the wrapper's vector.
        if top.range.get("scan_in", (0, 0))[1] != 0 or top.range.get("scan_out") != top.range.get("scan_in"):
            raise NetlistError(f"{args.top} has scan ports of other ranges than [N-1:0]")
        inputs = sorted(top.bits("scan_in"), key=bit_index)
        for bit in inputs:
            chain = tracer.chain(args.top, bit)
            expected = bit.replace("scan_in", "scan_out")
            if chain["out"] != expected:
                raise NetlistError(f"chain from {bit} ends at {chain['out']}, not at {expected}")
            chains.append(chain)
            print(f"scan shift: chain {bit} -> {chain['out']}: {chain['length']} flops, "
                  f"{'inverting' if chain['invert'] else 'not inverting'}", flush=True)
        if len(chains) != args.chains:
            raise NetlistError(f"found {len(chains)} chains, expected {args.chains}")

        # every scan flop of every module must be on a chain
        for name, module in modules.items():
            flops = {inst for inst, (master, _) in module.instances.items() if SCAN_FLOP.match(master)}
            chained = set()
            for (owner, _), chain in tracer.chains.items():
                if owner == name:
                    chained.update(chain["path"])
            loose = sorted(flops - chained)
            if loose:
                raise NetlistError(f"{name}: {len(loose)} scan flops on no chain, such as {loose[0]}")
            if flops:
                print(f"scan shift: {name} has {len(flops)} scan flops, all on chains", flush=True)

        # testbench sources and file list
        os.makedirs(args.out, exist_ok=True)
        for path in [args.testbench] + args.model:
            if not os.path.isfile(path):
                raise NetlistError(f"missing {path}")
        sources = write_cell_models(args.out, flavours_in(args.netlist))
        sources += [os.path.abspath(path) for path in args.model + args.netlist]

        # memories that must stay idle, counted in the netlists
        memories = 0
        for module in modules.values():
            memories += sum(1 for master, _ in module.instances.values() if master in args.idle_macro)
        if args.idle_macro:
            if memories == 0:
                raise NetlistError(f"no instance of {', '.join(args.idle_macro)} in the netlists")
            print(f"scan shift: {memories} memories of {', '.join(args.idle_macro)} must stay idle", flush=True)
            sources.append(write_memory_watch(args.idle_macro, args.out))
        sources.append(write_wrapper(top, chains, args.clock, args.high, args.out, bool(args.idle_macro)))
        sources.append(os.path.abspath(args.testbench))
        file_list = os.path.join(args.out, "files.f")
        with open(file_list, "w") as out:
            out.write("\n".join(os.path.abspath(path) for path in sources) + "\n")
        print(f"scan shift: sources in {file_list}", flush=True)
    except (NetlistError, FileNotFoundError) as error:
        print(f"scan shift: FAIL {error}")
        return 1

    # run the simulation and read its verdict
    log = os.path.join(args.out, "simulation.log")
    print(f"scan shift: simulating, log in {log}", flush=True)
    status, lines, expired = run(args.simulate, log, "scan shift:", args.limit)
    elapsed = time.time() - start
    verdict = [line for line in lines if "bits compared" in line]
    if expired:
        print(f"scan shift: FAIL, the simulation ran past {args.limit:.0f} s, see {log}")
        return 1
    if status != 0 or len(verdict) != 1 or not verdict[0].endswith(" 0 mismatches"):
        print(f"scan shift: FAIL after {elapsed:.0f} s (simulator exit {status}), see {log}")
        return 1
    if args.idle_macro:
        activity = [line for line in lines if "scan shift: memories:" in line]
        found = re.search(r"memories: (\d+) watched, (\d+) clock edges, (\d+) enabled edges, (\d+) write edges",
                          activity[-1]) if activity else None
        if not found:
            print(f"scan shift: FAIL, no count of memory activity in {log}")
            return 1
        watched, clocked, enabled, written = (int(value) for value in found.groups())
        if watched != memories or clocked or enabled or written:
            print(f"scan shift: FAIL, {watched} of {memories} memories watched, {clocked} clock edges, "
                  f"{enabled} enabled edges and {written} write edges during the shift")
            return 1
        print(f"scan shift: {watched} memories watched, none clocked or enabled during the shift")
    print(f"scan shift: PASS, {len(chains)} chains in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

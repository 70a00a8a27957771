#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time

KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
FLAVOURS = ("R", "L", "SL")
SHIFT_PERIOD = 10.0
EXTRA_BITS = 32

# flip-flop models get a clock-to-output delay, so that a zero-delay clock tree cannot race the shift path
CLOCK_TO_OUTPUT = "0.05"


class NetlistError(Exception):
    pass


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


# netlist reader

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(.)", re.S)


def tokenize(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, number, symbol = match.groups()
        if escaped:
            tokens.append(("id", escaped[1:]))
        elif word:
            tokens.append(("id", word))
        elif number:
            tokens.append(("num", number))
        elif symbol:
            tokens.append(("sym", symbol))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def expect(self, value):
        kind, text = self.take()
        if text != value:
            raise NetlistError(f"{self.path}: expected '{value}', found '{text}' (token {self.position})")

    def identifier(self):
        kind, text = self.take()
        if kind != "id":
            raise NetlistError(f"{self.path}: expected a name, found '{text}' (token {self.position})")
        return text

    def number(self):
        kind, text = self.take()
        if kind != "num" or "'" in text:
            raise NetlistError(f"{self.path}: expected an index, found '{text}'")
        return int(text)

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                raise NetlistError(f"{self.path}: unexpected '{self.peek()[1]}' outside a module")
            module = self.module()
            found[module.name] = module
        return found

    def range(self):
        self.expect("[")
        msb = self.number()
        self.expect(":")
        lsb = self.number()
        self.expect("]")
        return msb, lsb

    def module(self):
        self.expect("module")
        module = Module(self.identifier())
        self.expect("(")
        while self.peek()[1] != ")":
            module.ports.append(self.identifier())
            if self.peek()[1] == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        while True:
            kind, text = self.peek()
            if text == "endmodule":
                self.take()
                return module
            if text in ("input", "output", "inout", "wire"):
                self.take()
                bits = self.range() if self.peek()[1] == "[" else None
                while True:
                    name = self.identifier()
                    if bits:
                        module.ranges[name] = bits
                    if text != "wire":
                        module.direction[name] = text
                    if self.peek()[1] != ",":
                        break
                    self.take()
                self.expect(";")
            elif text == "assign":
                self.take()
                target = self.expression(module)
                self.expect("=")
                source = self.expression(module)
                self.expect(";")
                if len(target) != len(source):
                    raise NetlistError(f"{self.path}: assign of unequal widths in {module.name}")
                module.assigns.extend(zip(target, source))
            elif kind == "id":
                module.instances.append(self.instance(module))
            else:
                raise NetlistError(f"{self.path}: unexpected '{text}' in module {module.name}")

    def instance(self, module):
        master = self.identifier()
        name = self.identifier()
        self.expect("(")
        pins = {}
        while self.peek()[1] != ")":
            self.expect(".")
            pin = self.identifier()
            self.expect("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.expect(")")
            if self.peek()[1] == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        return (master, name, pins)

    # an expression as a list of bits, most significant first
    def expression(self, module):
        kind, text = self.peek()
        if text == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] != ",":
                    break
                self.take()
            self.expect("}")
            return bits
        if kind == "num":
            self.take()
            return constant_bits(text, self.path)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take()
            high = self.number()
            low = high
            if self.peek()[1] == ":":
                self.take()
                low = self.number()
            self.expect("]")
            return [f"{name}[{index}]" for index in span(high, low)]
        if name in module.ranges:
            return [f"{name}[{index}]" for index in span(*module.ranges[name])]
        return [name]


def span(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def constant_bits(text, path):
    match = re.fullmatch(r"(\d+)'[bB]([01_]+)", text)
    if not match:
        raise NetlistError(f"{path}: constant '{text}' is not a sized binary value")
    digits = match.group(2).replace("_", "").zfill(int(match.group(1)))
    return [f"1'b{digit}" for digit in digits[-int(match.group(1)):]]


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"{path}: no such netlist")
        with open(path) as handle:
            text = handle.read()
        for name, module in Parser(tokenize(text, path), path).modules().items():
            if name in modules:
                raise NetlistError(f"{path}: module {name} is defined twice")
            modules[name] = module
    return modules


def port_bits(module, port):
    if port in module.ranges:
        return [f"{port}[{index}]" for index in span(*module.ranges[port])]
    return [port]


# chain tracing

def cell_kind(master):
    base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)
    if base == master:
        return None
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    if base.startswith("SDFH"):
        return "scan"
    if base.startswith("ICG"):
        return "gate"
    if base.startswith(("DFF", "DHL", "DLL", "SDF", "ASYNC")):
        return "sequential"
    return "logic"


class Block:
    def __init__(self, module, modules, cache):
        self.module = module
        self.loads = {}
        self.drivers = {}
        self.flops = {}
        self.gates = {}
        self.blocks = {}
        self.non_scan = []
        for master, name, pins in module.instances:
            kind = cell_kind(master)
            if master in modules:
                child = modules[master]
                if "scan_in" not in child.ports:
                    continue
                self.blocks[name] = chains_of(child, modules, cache)
                for pin, bits in pins.items():
                    pin_bits = port_bits(child, pin)
                    if len(pin_bits) != len(bits):
                        raise NetlistError(f"{module.name}/{name}: pin {pin} has {len(pin_bits)} bits, {len(bits)} connected")
                    for pin_bit, net in zip(pin_bits, bits):
                        if child.direction.get(pin) == "output":
                            self.drivers[net] = (name, pin_bit)
                        else:
                            self.loads.setdefault(net, []).append((name, pin_bit))
                continue
            connection = {pin: bits[0] for pin, bits in pins.items() if len(bits) == 1}
            if kind in ("buffer", "inverter"):
                # clock tree dummy loads have no output
                if "Y" not in connection:
                    continue
                if "A" not in connection:
                    raise NetlistError(f"{module.name}/{name}: {master} drives {connection['Y']} from no input")
                self.loads.setdefault(connection["A"], []).append((name, kind))
                self.drivers[connection["Y"]] = (name, kind, connection["A"])
            elif kind == "scan":
                for pin in ("SI", "SE", "QN", "CLK"):
                    if pin not in connection:
                        raise NetlistError(f"{module.name}/{name}: {master} has no {pin} connected")
                self.flops[name] = connection
                self.loads.setdefault(connection["SI"], []).append((name, "SI"))
            elif kind == "gate":
                self.gates[name] = connection
            elif kind == "sequential":
                self.non_scan.append(name)
        self.net_of_buffer = {}
        for master, name, pins in module.instances:
            if cell_kind(master) in ("buffer", "inverter") and pins.get("Y"):
                self.net_of_buffer[name] = pins["Y"][0]
        for target, source in module.assigns:
            self.loads.setdefault(source, []).append((target, "assign"))
            self.drivers[target] = (target, "assign", source)

    # the stages that a net reaches through buffers and inverters: flip-flops, blocks and output ports
    def reach(self, net, outputs):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs:
                found.append(("port", current, parity))
            for name, role in self.loads.get(current, []):
                if role == "buffer":
                    pending.append((self.net_of_buffer[name], parity))
                elif role == "inverter":
                    pending.append((self.net_of_buffer[name], parity ^ 1))
                elif role == "assign":
                    pending.append((name, parity))
                elif role == "SI":
                    found.append(("flop", name, parity))
                elif name in self.blocks and role.startswith("scan_in["):
                    found.append(("block", (name, role), parity))
        return found

    # the source of a net behind buffers, and whether it arrives inverted
    def source(self, net):
        parity = 0
        for _ in range(10000):
            driver = self.drivers.get(net)
            if driver is None or len(driver) != 3:
                return net, parity
            name, kind, input_net = driver
            parity ^= kind == "inverter"
            net = input_net
        raise NetlistError(f"{self.module.name}: buffer loop at {net}")


def chains_of(module, modules, cache):
    if module.name in cache:
        return cache[module.name]
    block = Block(module, modules, cache)
    inputs = port_bits(module, "scan_in")
    outputs = set(port_bits(module, "scan_out"))
    if len(inputs) != len(outputs):
        raise NetlistError(f"{module.name}: {len(inputs)} scan inputs against {len(outputs)} scan outputs")
    for name, pins in block.flops.items():
        source, parity = block.source(pins["SE"])
        if source != "scan_en" or parity:
            raise NetlistError(f"{module.name}: SE of {name} comes from {source}, not scan_en")
    for name, pins in block.gates.items():
        source, parity = block.source(pins.get("SE", "unconnected"))
        if source != "scan_en" or parity:
            raise NetlistError(f"{module.name}: SE of clock gate {name} comes from {source}, not scan_en")

    chains = {}
    owner = {}
    used_blocks = set()
    for start in inputs:
        index = re.fullmatch(r"scan_in\[(\d+)\]", start)
        index = int(index.group(1)) if index else 0
        expected_end = f"scan_out[{index}]" if index or "scan_out" in module.ranges else "scan_out"
        net = start
        length = 0
        parity = 0
        members = []
        while True:
            found = block.reach(net, outputs)
            if not found:
                raise NetlistError(f"{module.name}: chain {index} ends at net {net} after {length} flip-flops, reaching no SI pin and no scan_out port")
            if len(found) > 1:
                names = ", ".join(str(stage[1]) for stage in found)
                raise NetlistError(f"{module.name}: chain {index} forks at net {net} into {names}")
            kind, stage, stage_parity = found[0]
            parity ^= stage_parity
            if kind == "port":
                if stage != expected_end:
                    raise NetlistError(f"{module.name}: chain {index} ends at {stage}, not {expected_end}")
                break
            if kind == "flop":
                if stage in owner:
                    raise NetlistError(f"{module.name}: flip-flop {stage} is on chain {owner[stage]} and chain {index}")
                owner[stage] = index
                members.append(stage)
                length += 1
                parity ^= 1
                net = block.flops[stage]["QN"]
            else:
                name, pin = stage
                child_index = int(re.fullmatch(r"scan_in\[(\d+)\]", pin).group(1))
                if stage in used_blocks:
                    raise NetlistError(f"{module.name}: chain {child_index} of {name} is on two chains")
                used_blocks.add(stage)
                child_length, child_parity, child_members = block.blocks[name][child_index]
                for member in child_members:
                    owner[f"{name}/{member}"] = index
                members.extend(f"{name}/{member}" for member in child_members)
                length += child_length
                parity ^= child_parity
                net = next((net for net, driver in block.drivers.items() if driver == (name, f"scan_out[{child_index}]")), None)
                if net is None:
                    raise NetlistError(f"{module.name}: scan_out[{child_index}] of {name} drives no net")
        chains[index] = (length, parity, members)

    unchained = [name for name in block.flops if name not in owner]
    if unchained:
        raise NetlistError(f"{module.name}: {len(unchained)} scan flip-flops on no chain, first {unchained[0]}")
    for name, child in block.blocks.items():
        for child_index in child:
            if (name, f"scan_in[{child_index}]") not in used_blocks:
                raise NetlistError(f"{module.name}: chain {child_index} of {name} is on no chain")
    cache[module.name] = chains
    cache[module.name + "/non_scan"] = block.non_scan
    return chains


# cell models

def write_cell_models(folder):
    os.makedirs(folder, exist_ok=True)
    # empty.v holds the physical-only cells, such as taps and fillers
    sources = sorted(name for name in os.listdir(KIT_MODELS) if re.match(r"asap7sc7p5t_.*_RVT_.*\.v$", name))
    if len(sources) != 5 or not os.path.isfile(os.path.join(KIT_MODELS, "empty.v")):
        raise NetlistError(f"{KIT_MODELS}: cell models missing")
    sources.append("empty.v")
    written = []
    for source in sources:
        with open(os.path.join(KIT_MODELS, source)) as handle:
            text = handle.read()
        blocks = re.split(r"(?=^module )", text, flags=re.M)
        delayed = []
        for block in blocks:
            if block.startswith("module ") and "altos_dff" in block:
                block = re.sub(r"^(\s*)buf \((QN?),", rf"\1buf #{CLOCK_TO_OUTPUT} (\2,", block, flags=re.M)
            delayed.append(block)
        text = "".join(delayed)
        for flavour in FLAVOURS:
            target = os.path.join(folder, source.replace("_RVT_", f"_{flavour}VT_").replace("empty.v", f"empty_{flavour}.v"))
            renamed = text if flavour == "R" else re.sub(r"^(module \w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", text, flags=re.M)
            with open(target, "w") as handle:
                handle.write(renamed)
            written.append(target)
    return written


# testbench

def write_testbench(path, module, chains, clocks, resets, seed):
    random.seed(seed)
    order = sorted(chains)
    longest = max(chains[index][0] for index in order)
    cycles = longest + EXTRA_BITS
    half = SHIFT_PERIOD / 2
    scan_width = len(port_bits(module, "scan_in"))
    patterns = {index: "".join(random.choice("01") for _ in range(cycles)) for index in order}

    lines = ["`timescale 1ns/10ps", "", "module scan_shift_tb;", ""]
    for clock in clocks:
        lines.append(f"reg {clock} = 1'b0;")
    for name, level in resets:
        lines.append(f"reg {name} = 1'b{level};")
    lines.append("reg scan_en = 1'b1;")
    lines.append(f"reg [{scan_width - 1}:0] scan_in = {scan_width}'b0;")
    lines.append(f"wire [{scan_width - 1}:0] scan_out;")
    lines.append("integer cycle;")
    lines.append("integer errors;")
    lines.append("")

    connections = []
    driven = set(clocks) | {name for name, _ in resets} | {"scan_en", "scan_in", "scan_out"}
    for port in module.ports:
        if port in driven:
            connections.append(f".{port}({port})")
        elif module.direction.get(port) == "input":
            width = len(port_bits(module, port))
            connections.append(f".{port}({width}'b0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"{module.name} dut (")
    lines.append(",\n".join(f"  {connection}" for connection in connections))
    lines.append(");")
    lines.append("")

    lines.append("// bit n of a pattern enters its chain in cycle n")
    for index in order:
        bits = patterns[index][::-1]
        lines.append(f"localparam [{cycles - 1}:0] pattern_{index} = {cycles}'b{bits};")
    lines.append("")

    lines.append("initial begin")
    lines.append("  errors = 0;")
    lines.append("")
    lines.append("  // reset")
    lines.append("  repeat (4) begin")
    lines.append(f"    #{half} " + " ".join(f"{clock} = 1'b1;" for clock in clocks))
    lines.append(f"    #{half} " + " ".join(f"{clock} = 1'b0;" for clock in clocks))
    lines.append("  end")
    for name, level in resets:
        lines.append(f"  {name} = 1'b{1 - int(level)};")
    lines.append("")
    lines.append("  // shift")
    lines.append(f"  for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    for index in order:
        lines.append(f"    scan_in[{index}] = pattern_{index}[cycle];")
    lines.append(f"    #{half - 1};")
    for index in order:
        length, parity, _ = chains[index]
        lines.append(f"    if (cycle >= {length} && scan_out[{index}] !== (pattern_{index}[cycle - {length}] ^ 1'b{parity})) begin")
        lines.append(f"      if (errors == 0) $display(\"SCAN FAIL chain {index} cycle %0d bit %0d expected %b got %b\", cycle, cycle - {length}, pattern_{index}[cycle - {length}] ^ 1'b{parity}, scan_out[{index}]);")
        lines.append("      errors = errors + 1;")
        lines.append("    end")
    lines.append("    #1 " + " ".join(f"{clock} = 1'b1;" for clock in clocks))
    lines.append(f"    #{half} " + " ".join(f"{clock} = 1'b0;" for clock in clocks))
    lines.append("  end")
    lines.append("")
    lines.append("  if (errors == 0) $display(\"SCAN PASS\");")
    lines.append("  else $display(\"SCAN FAIL %0d mismatches\", errors);")
    lines.append("  $finish;")
    lines.append("end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return cycles


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s (log {log})")
        except FileNotFoundError:
            fail(f"{command[0]} not found")
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0:
        print(text[-3000:])
        fail(f"{command[0]} exited with {result.returncode} (log {log})")
    return text


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a gate-level netlist")
    parser.add_argument("--netlist", action="append", required=True, help="netlist to trace and simulate")
    parser.add_argument("--model", action="append", default=[], help="macro model, simulated only")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--reset", action="append", default=[], help="NAME:LEVEL, held at LEVEL before the shift")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    started = time.time()

    resets = []
    for reset in args.reset:
        match = re.fullmatch(r"(\w+):([01])", reset)
        if not match:
            fail(f"reset '{reset}' is not NAME:LEVEL")
        resets.append((match.group(1), match.group(2)))
    for path in args.model:
        if not os.path.isfile(path):
            fail(f"{path}: no such model")

    try:
        modules = read_netlists(args.netlist)
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in the netlists")
        top = modules[args.top]
        for port in args.clock + [name for name, _ in resets] + ["scan_en", "scan_in", "scan_out"]:
            if port not in top.ports:
                raise NetlistError(f"{args.top} has no port {port}")
        cache = {}
        chains = chains_of(top, modules, cache)
    except NetlistError as error:
        fail(str(error))

    lengths = " ".join(f"{index}:{chains[index][0]}" for index in sorted(chains))
    inverting = " ".join(str(index) for index in sorted(chains) if chains[index][1]) or "none"
    flops = sum(chains[index][0] for index in chains)
    print(f"scan_shift: {args.top} has {len(chains)} chains, {flops} scan flip-flops, lengths {lengths}, inverting {inverting}")
    non_scan = cache.get(args.top + "/non_scan", [])
    if non_scan:
        print(f"scan_shift: {len(non_scan)} flip-flops of {args.top} are not scan cells: {' '.join(non_scan)}")

    os.makedirs(args.out, exist_ok=True)
    try:
        cells = write_cell_models(os.path.join(args.out, "cells"))
    except NetlistError as error:
        fail(str(error))
    testbench = os.path.join(args.out, "scan_shift_tb.v")
    cycles = write_testbench(testbench, top, chains, args.clock, resets, args.seed)

    image = os.path.join(args.out, "scan_shift.vvp")
    if os.path.exists(image):
        os.remove(image)
    run(["iverilog", "-g2005", "-o", image, "-s", "scan_shift_tb", testbench] + args.netlist + args.model + cells,
        os.path.join(args.out, "compile.log"), args.timeout)
    output = run(["vvp", "-n", image], os.path.join(args.out, "simulate.log"), args.timeout)

    verdicts = []
    for line in output.splitlines():
        if line.startswith("SCAN "):
            verdicts.append(line)
        elif line.strip() and not re.match(r"\S+: \$finish called at \d+", line):
            fail(f"unexpected simulator output: {line}")
    if verdicts and verdicts[0].startswith("SCAN FAIL"):
        print(verdicts[0])
        sys.exit(1)
    if verdicts != ["SCAN PASS"]:
        fail(f"no verdict from the testbench (log {os.path.join(args.out, 'simulate.log')})")
    print(f"SCAN PASS {args.top}: {len(chains)} chains shifted {cycles} cycles at {SHIFT_PERIOD:g} ns, lengths {lengths}, "
          f"{time.time() - started:.0f} s")


if __name__ == "__main__":
    main()

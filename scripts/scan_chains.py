#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL)")


# NETLIST READING
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.drivers = {}
        self.assigns = {}


def bit_name(name, index):
    return f"{name} [{index}]" if name.startswith("\\") else f"{name}[{index}]"


def constant_bits(token):
    width, value = token.split("'")
    base = {"b": 2, "h": 16, "o": 8, "d": 10}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        return [f"1'b{digits[-1].lower()}"] * int(width)
    number = int(digits, base)
    return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))]


class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise SyntaxError(f"expected {expected}, found {token} at token {self.position}")
        self.position += 1
        return token

    def name(self, token):
        return token.rstrip() if token.startswith("\\") else token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    # One expression of a connection, as a list of bits with the most significant first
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
        name = self.name(token)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [bit_name(name, i) for i in range(msb, lsb + step, step)]
            self.take("]")
            return [bit_name(name, msb)]
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [bit_name(name, i) for i in range(msb, lsb + step, step)]
        return [name]

    def modules(self):
        modules = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(self.name(self.take()))
            while self.take() != ";":
                pass
            while self.peek() != "endmodule":
                self.item(module)
            self.take("endmodule")
            modules[module.name] = module
        return modules

    def item(self, module):
        keyword = self.take()
        if keyword in ("input", "output", "inout", "wire"):
            width = self.range() if self.peek() == "[" else None
            while True:
                name = self.name(self.take())
                if width:
                    module.ranges[name] = width
                if keyword != "wire":
                    module.ports[name] = keyword
                if self.take() == ";":
                    return
        elif keyword == "assign":
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            self.take(";")
            for target, source in zip(left, right):
                module.assigns[target] = source
        else:
            instance = self.name(self.take())
            self.take("(")
            pins = {}
            while self.peek() != ")":
                self.take(".")
                pin = self.take()
                self.take("(")
                pins[pin] = self.expression(module) if self.peek() != ")" else []
                self.take(")")
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            module.instances[instance] = (keyword, pins)


def cell_outputs(paths):
    outputs = {}
    for path in paths:
        text = COMMENT.sub(" ", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(\(.*?\))?\s*;(.*?)\bendmodule\b", text, re.S):
            name, header, body = match.groups()
            found = set(re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)", header or ""))
            for declaration in re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
                found.update(part.strip() for part in declaration.split(","))
            outputs[name] = found
    return outputs


# DESIGN
class Design:
    def __init__(self, modules, outputs, top):
        self.modules = modules
        self.top = top
        for module in modules.values():
            for instance, (kind, pins) in module.instances.items():
                child = modules.get(kind)
                for pin, bits in pins.items():
                    if child is not None:
                        if child.ports.get(pin) != "output":
                            continue
                        msb, lsb = child.ranges.get(pin, (0, 0))
                        for position, bit in enumerate(bits):
                            index = msb - position if msb >= lsb else msb + position
                            inner = bit_name(pin, index) if pin in child.ranges else pin
                            module.drivers[bit] = ("block", instance, inner)
                    elif pin in outputs.get(kind, ()):
                        for bit in bits:
                            module.drivers[bit] = ("cell", instance, pin)
        self.unknown = sorted({kind for module in modules.values() for kind, _ in module.instances.values()
                               if kind not in modules and kind not in outputs})

    def module(self, context):
        module = self.modules[self.top]
        for instance in context:
            module = self.modules[module.instances[instance][0]]
        return module

    # Port bit of a block, seen from the block's parent
    def parent_bit(self, context, bit):
        parent = self.module(context[:-1])
        kind, pins = parent.instances[context[-1]]
        child = self.modules[kind]
        match = re.match(r"^(.*?) ?\[(\d+)\]$", bit)
        if match and match.group(1) in child.ranges:
            name, index = match.group(1), int(match.group(2))
            msb, lsb = child.ranges[name]
            position = msb - index if msb >= lsb else index - msb
        else:
            name, position = bit, 0
        bits = pins.get(name)
        if not bits:
            return None
        return bits[position]

    # One step back from a bit: what drives it
    def driver(self, context, bit):
        module = self.module(context)
        while bit in module.assigns:
            bit = module.assigns[bit]
        if bit.startswith("1'b"):
            return ("constant", bit)
        found = module.drivers.get(bit)
        if found is not None:
            if found[0] == "block":
                return ("block", context + (found[1],), found[2])
            kind, pins = module.instances[found[1]]
            return ("cell", context, found[1], kind, found[2], pins)
        port = re.sub(r" ?\[\d+\]$", "", bit)
        if module.ports.get(port) == "input":
            if not context:
                return ("port", bit)
            outside = self.parent_bit(context, bit)
            if outside is None:
                return ("open", bit)
            return ("up", context[:-1], outside)
        return ("open", bit)

    def path(self, context, instance):
        return "/".join(context + (instance,))

    # Back through buffers, inverters and clock gates to a port
    def source(self, context, bit, through_gates, memo):
        walked = []
        inverted = 0
        while True:
            key = (context, bit)
            if key in memo:
                port, rest = memo[key]
                result = (port, inverted + rest)
                break
            walked.append((key, inverted))
            step = self.driver(context, bit)
            if step[0] == "port":
                result = (step[1], inverted)
                break
            if step[0] == "up":
                context, bit = step[1], step[2]
                continue
            if step[0] == "block":
                context, bit = step[1], step[2]
                continue
            if step[0] == "cell":
                _, cell_context, instance, kind, pin, pins = step
                if BUFFER.match(kind) and "A" in pins:
                    context, bit = cell_context, pins["A"][0]
                    continue
                if INVERTER.match(kind) and "A" in pins:
                    inverted += 1
                    context, bit = cell_context, pins["A"][0]
                    continue
                if through_gates and CLOCK_GATE.match(kind):
                    context, bit = cell_context, pins["CLK"][0]
                    continue
                result = (f"{kind} {self.path(cell_context, instance)}", inverted)
                break
            result = (f"{step[0]} {step[1]}", inverted)
            break
        for key, before in walked:
            memo[key] = (result[0], result[1] - before)
        return result

    def storage(self, context=()):
        module = self.module(context)
        for instance, (kind, pins) in module.instances.items():
            if kind in self.modules:
                yield from self.storage(context + (instance,))
            elif STORAGE.match(kind):
                yield context, instance, kind


# CHAINS
def trace(design, out_bit, clock_memo, enable_memo):
    context = ()
    bit = out_bit
    flops = []
    inverters = 0
    seen = set()
    faults = []
    while True:
        if (context, bit) in seen:
            return flops, inverters, None, faults + [f"loops back at {bit}"]
        seen.add((context, bit))
        step = design.driver(context, bit)
        if step[0] == "port":
            return flops, inverters, step[1], faults
        if step[0] in ("up", "block"):
            context, bit = step[1], step[2]
            continue
        if step[0] != "cell":
            return flops, inverters, None, faults + [f"ends at {step[0]} {step[1]}"]
        _, cell_context, instance, kind, pin, pins = step
        name = design.path(cell_context, instance)
        if SCAN_FLOP.match(kind) and pin == "QN":
            clock = design.source(cell_context, pins["CLK"][0], True, clock_memo)
            enable = design.source(cell_context, pins["SE"][0], False, enable_memo)
            if enable[0] != "scan_en" or enable[1] % 2:
                faults.append(f"{name} shifts on {enable[0]}" + (" inverted" if enable[1] % 2 else ""))
            flops.append((name, clock))
            context, bit = cell_context, pins["SI"][0]
        elif BUFFER.match(kind):
            context, bit = cell_context, pins["A"][0]
        elif INVERTER.match(kind):
            inverters += 1
            context, bit = cell_context, pins["A"][0]
        else:
            return flops, inverters, None, faults + [f"ends at {kind} {name} pin {pin}"]


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("--top", required=True)
    arguments.add_argument("--netlist", action="append", required=True)
    arguments.add_argument("--cells", required=True, help="file that lists the cell models")
    arguments.add_argument("--clocks", required=True, help="clock ports in the order that the bench numbers them")
    arguments.add_argument("--out", required=True, help="prefix of the report, the bench header and the chain list")
    options = arguments.parse_args()

    modules = {}
    for path in options.netlist:
        modules.update(Parser(open(path).read()).modules())
    model_paths = [line.strip() for line in open(options.cells) if line.strip()]
    design = Design(modules, cell_outputs(model_paths), options.top)
    top = modules[options.top]
    clocks = options.clocks.split()

    faults = []
    if design.unknown:
        faults.append("cells without a model: " + " ".join(design.unknown))

    # STORAGE THAT A CHAIN MUST HOLD
    scan_flops = set()
    for context, instance, kind in design.storage():
        if SCAN_FLOP.match(kind):
            scan_flops.add(design.path(context, instance))
        else:
            faults.append(f"{kind} {design.path(context, instance)} is not a scan flop")

    # EACH CHAIN FROM ITS OUTPUT BACK TO ITS INPUT
    width = top.ranges["scan_out"][0] + 1
    clock_memo = {}
    enable_memo = {}
    chains = []
    owner = {}
    for chain in range(width):
        flops, inverters, start, chain_faults = trace(design, f"scan_out[{chain}]", clock_memo, enable_memo)
        flops.reverse()
        if start is not None and start != f"scan_in[{chain}]":
            chain_faults.append(f"starts at {start}, not scan_in[{chain}]")
        roots = Counter(clock for _, clock in flops)
        for (port, inverted), count in roots.items():
            if port not in clocks or inverted % 2:
                chain_faults.append(f"{count} flops clocked from {port}" + (" inverted" if inverted % 2 else ""))
        if len(roots) > 1:
            chain_faults.append("flops of more than one clock: " + ", ".join(port for port, _ in roots))
        for name, _ in flops:
            if name in owner:
                chain_faults.append(f"{name} is also on chain {owner[name]}")
            owner[name] = chain
        clock = next(iter(roots))[0] if roots else clocks[0]
        chains.append({
            "chain": chain,
            "clock": clock,
            "length": len(flops),
            "inverters": inverters,
            "inverted": (len(flops) + inverters) % 2 == 1,
            "flops": [name for name, _ in flops],
            "faults": chain_faults,
        })
        faults += [f"chain {chain}: {fault}" for fault in chain_faults[:10]]
        if len(chain_faults) > 10:
            faults.append(f"chain {chain}: {len(chain_faults) - 10} more faults")

    missing = scan_flops - set(owner)
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")

    # REPORT
    lines = [f"{options.top}: {len(scan_flops)} scan flops, {sum(c['length'] for c in chains)} on {width} chains"]
    for chain in chains:
        lines.append(f"chain {chain['chain']:2d}  {chain['clock']:<8s}  length {chain['length']:5d}  "
                     f"inverters {chain['inverters']}  output {'inverted' if chain['inverted'] else 'true'}")
    lines += [f"FAULT {fault}" for fault in faults]
    lines.append(f"SCAN TRACE {'FAIL' if faults else 'PASS'}")
    with open(options.out + ".rpt", "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    with open(options.out + ".json", "w") as listing:
        json.dump(chains, listing, indent=1)

    # BENCH HEADER
    def table(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    with open(options.out + ".svh", "w") as header:
        header.write(f"localparam int CHAINS = {width};\n")
        header.write(f"localparam int LENGTH [CHAINS] = {table(c['length'] for c in chains)};\n")
        header.write(f"localparam bit INVERTED [CHAINS] = {table(int(c['inverted']) for c in chains)};\n")
        header.write(f"localparam int CLOCK [CHAINS] = {table(clocks.index(c['clock']) if c['clock'] in clocks else 0 for c in chains)};\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

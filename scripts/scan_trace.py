#!/usr/bin/env python3
# ============================================================================
# scan_trace.py : scan chain lengths and inversions from a netlist
# ============================================================================

import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)

SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_\w+$")
BUFFER    = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER  = re.compile(r"^INV\w*_ASAP7_75t_\w+$")


class Module:
    def __init__(self, name):
        self.name      = name
        self.widths    = {}
        self.ports     = {}
        self.instances = []
        self.aliases   = []


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise SyntaxError(f"unreadable text at offset {position}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        tokens.append((kind, match.group(kind)))
    return tokens


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------

class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index  = 0

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise SyntaxError(f"expected {expected!r}, found {value!r} at token {self.index}")
        self.index += 1
        return value

    def modules(self):
        found = {}
        while self.peek() is not None:
            word = self.take()
            if word == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        while self.take() != ";":
            pass
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                module.aliases.extend(zip(target, source))
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        width = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()
            module.widths[name] = width
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            depth = 0
            while True:
                word = self.take()
                depth += word == "("
                depth -= word == ")"
                if word == ")" and depth == 0:
                    break
        name = self.take()
        pins = {}
        self.take("(")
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
        module.instances.append((cell, name, pins))

    # Bits of an expression, most significant first
    def expression(self, module):
        word = self.take()
        if word == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in word:
            size, value = word.split("'")
            return [f"const{size}'{value}"] * int(size)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{word}[{bit}]" for bit in range(msb, lsb + step, step)]
        width = module.widths.get(word)
        if width is None:
            return [word]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{word}[{bit}]" for bit in range(msb, lsb + step, step)]


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

class ChainError(Exception):
    pass


# Scan flops of each module, and those that no chain reaches
flop_counts = {}


def port_bits(module, name):
    width = module.widths.get(name)
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


class Tracer:
    def __init__(self, modules, top, chains_of):
        self.module    = modules[top]
        self.chains_of = chains_of
        self.loads     = {}
        self.flops      = set()
        self.chained    = set()
        self.outputs_of = {}
        union = {}

        def find(net):
            while union.get(net, net) != net:
                net = union[net]
            return net

        for target, source in self.module.aliases:
            union[find(target)] = find(source)
        self.find = find

        for cell, name, pins in self.module.instances:
            if SCAN_FLOP.match(cell):
                self.flops.add(name)
                self.outputs_of[name] = (pins.get("QN") or [None])[0]
                self.add_load(pins.get("SI"), ("flop", name, cell))
            elif BUFFER.match(cell) or INVERTER.match(cell):
                self.add_load(pins.get("A"), ("gate", name, cell, pins.get("Y")))
            elif cell in chains_of:
                inputs  = pins.get("scan_in", [])
                outputs = pins.get("scan_out", [])
                width   = len(inputs)
                for position, net in enumerate(inputs):
                    index = width - 1 - position
                    output = outputs[position] if position < len(outputs) else None
                    self.add_load([net], ("block", name, cell, index, output))
        self.scan_outs = {self.find(bit): bit for bit in port_bits(self.module, "scan_out")}

    def add_load(self, nets, load):
        if not nets:
            return
        self.loads.setdefault(self.find(nets[0]), []).append(load)

    # Every chain element reached from a net through buffers and inverters
    def next_elements(self, net):
        found = []
        pending = [(self.find(net), 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.scan_outs:
                found.append((("port", self.scan_outs[net]), inversions))
            for load in self.loads.get(net, []):
                if load[0] == "gate":
                    invert = 1 if INVERTER.match(load[2]) else 0
                    if load[3]:
                        pending.append((self.find(load[3][0]), inversions + invert))
                else:
                    found.append((load, inversions))
        return found

    def trace(self, index):
        net = f"scan_in[{index}]"
        flops, inversions, blocks = 0, 0, []
        visited = set()
        while True:
            elements = self.next_elements(net)
            if len(elements) != 1:
                where = f"after {flops} flops" + (f" at net {net}" if flops else "")
                kind = "ends without reaching scan_out" if not elements else \
                       f"forks into {len(elements)} loads"
                return {"error": f"chain {index} {kind} {where}"}
            element, path_inversions = elements[0]
            inversions += path_inversions
            if element[0] == "port":
                end = element[1]
                if end != f"scan_out[{index}]":
                    return {"error": f"chain {index} ends on {end}"}
                return {"length": flops, "inversions": inversions, "blocks": blocks}
            name = element[1]
            if name in visited:
                return {"error": f"chain {index} loops at {name}"}
            visited.add(name)
            if element[0] == "flop":
                self.chained.add(name)
                flops += 1
                inversions += 1
                net = self.outputs_of[name]
            else:
                sub = self.chains_of[element[2]][element[3]]
                flops += sub["length"]
                inversions += sub["inversions"]
                blocks.append(f"{name}:{element[3]}")
                net = element[4]
            if net is None:
                return {"error": f"chain {index} stops at {name}, which has no output net"}


def trace_module(modules, name, chains_of):
    module = modules[name]
    for cell, _, pins in module.instances:
        if cell in modules and cell not in chains_of and "scan_in" in pins:
            chains_of[cell] = trace_module(modules, cell, chains_of)
    tracer = Tracer(modules, name, chains_of)
    results = {}
    for bit in port_bits(module, "scan_in"):
        index = int(bit[bit.index("[") + 1:-1]) if "[" in bit else 0
        result = tracer.trace(index)
        if "error" in result:
            raise ChainError(name, result["error"])
        results[index] = result
    flop_counts[name] = (len(tracer.flops), len(tracer.flops - tracer.chained))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = {}
    for path in args.netlists:
        with open(path) as handle:
            modules.update(Parser(tokenize(handle.read())).modules())
    if args.top not in modules:
        print(f"scan_trace: module {args.top} not in the netlists")
        return 1

    try:
        chains = trace_module(modules, args.top, {})
    except ChainError as error:
        print(f"scan_trace: {error.args[0]}: {error.args[1]}")
        print("SCAN TRACE FAIL")
        return 1

    lines = [f"{'chain':<6} {'length':>7} {'inversions':>10}  through"]
    plusargs = [f"+chains={len(chains)}"]
    for index in sorted(chains):
        chain = chains[index]
        through = ", ".join(chain["blocks"]) or "-"
        lines.append(f"{index:<6} {chain['length']:>7} {chain['inversions']:>10}  {through}")
        plusargs.append(f"+length{index}={chain['length']}")
        plusargs.append(f"+invert{index}={chain['inversions'] % 2}")
    for name, (flops, unchained) in flop_counts.items():
        lines.append(f"# {name}: {flops} scan flops, {unchained} outside every chain")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.plusargs, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    print("\n".join(lines))
    if any(unchained for _, unchained in flop_counts.values()):
        print("SCAN TRACE FAIL: scan flops outside every chain")
        return 1
    print("SCAN TRACE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

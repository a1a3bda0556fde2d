#!/usr/bin/env python3
"""Scan chain tracer"""

import argparse
import re
import sys

CELL_PREFIX = "sky130_fd_sc_hd__"
SCAN_FLOP = re.compile(r"^s(df|edf)")
BUFFER = re.compile(r"^(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|lpflow_clkbufkapwr)$")
INVERTER = re.compile(r"^(inv|clkinv|clkinvlp|bufinv|lpflow_clkinvkapwr)$")
CLOCK_GATE = re.compile(r"^(sdlclkp|dlclkp)$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "Z", "dout0", "dout1"}
DOMAINS = ("clk", "pclk")

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|`[^\n]*"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>.)",
    re.S,
)
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind is None:
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            if not PLAIN_NAME.match(value):
                value = "\\" + value
            kind = "name"
        yield kind, value, match.start(), match.end()


def cell_base(cell):
    name = cell[len(CELL_PREFIX):] if cell.startswith(CELL_PREFIX) else cell
    return re.sub(r"_\d+$", "", name)


class Instance:
    __slots__ = ("name", "cell", "base", "pins", "spans")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.base = cell_base(cell)
        self.pins = {}
        self.spans = {}


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.inputs = set()
        self.outputs = set()
        self.ranges = {}
        self.instances = {}
        self.driver = {}
        self.aliases = {}
        self.parse()

    # Read the statements of the module
    def parse(self):
        stream = list(tokens(self.text))
        position = 0
        count = len(stream)
        modules = 0
        while position < count:
            end = position
            while end < count and stream[end][1] != ";" and stream[end][1] != "endmodule":
                end += 1
            statement = stream[position:end]
            position = end + 1
            if not statement:
                continue
            head = statement[0][1]
            if head == "module":
                modules += 1
                if modules > 1:
                    raise SystemExit("scan chains: more than one module, a flat netlist is expected")
                continue
            if head in ("input", "output", "inout", "wire"):
                self.declare(head, statement[1:])
            elif head == "assign":
                self.assign(statement[1:])
            elif head in ("supply0", "supply1", "tri", "reg", "timescale", "`timescale"):
                continue
            else:
                self.instance(statement)
        self.resolve()

    def declare(self, kind, words):
        values = [word[1] for word in words]
        bits = None
        if values and values[0] == "[":
            close = values.index("]")
            high, low = int(values[1]), int(values[3])
            bits = (high, low)
            values = values[close + 1:]
        for name in values:
            if name == ",":
                continue
            if bits:
                self.ranges[name] = bits
            for bit in self.expand(name):
                if kind == "input":
                    self.inputs.add(bit)
                elif kind == "output":
                    self.outputs.add(bit)

    def expand(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    # Expand a connection to bits, most significant first
    def bits(self, words):
        result = []
        index = 0
        while index < len(words):
            kind, value = words[index][0], words[index][1]
            if value in ("{", "}", ","):
                index += 1
                continue
            if kind == "number":
                width, _, digits = value.partition("'")
                size = int(width) if width else 32
                radix = {"b": 2, "o": 8, "d": 10, "h": 16}[digits.lstrip("sS")[0].lower()]
                digits = digits.lstrip("sS")[1:].replace("_", "")
                if re.search(r"[xXzZ?]", digits):
                    result.extend(["1'bx"] * size)
                else:
                    number = int(digits, radix)
                    result.extend(f"1'b{(number >> bit) & 1}" for bit in range(size - 1, -1, -1))
                index += 1
                continue
            if index + 1 < len(words) and words[index + 1][1] == "[":
                close = index + 2
                while words[close][1] != "]":
                    close += 1
                inner = [word[1] for word in words[index + 2:close]]
                if ":" in inner:
                    high, low = int(inner[0]), int(inner[2])
                    step = -1 if high >= low else 1
                    result.extend(f"{value}[{bit}]" for bit in range(high, low + step, step))
                else:
                    result.append(f"{value}[{inner[0]}]")
                index = close + 1
                continue
            result.extend(self.expand(value))
            index += 1
        return result

    def assign(self, words):
        equal = next(index for index, word in enumerate(words) if word[1] == "=")
        left = self.bits(words[:equal])
        right = self.bits(words[equal + 1:])
        for target, source in zip(left, right):
            self.aliases[target] = source

    def instance(self, words):
        cell = words[0][1]
        index = 1
        if words[index][1] == "#":
            depth = 0
            index += 1
            while True:
                if words[index][1] == "(":
                    depth += 1
                elif words[index][1] == ")":
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
                index += 1
        inst = Instance(words[index][1], cell)
        index += 2
        while index < len(words):
            if words[index][1] != ".":
                index += 1
                continue
            pin = words[index + 1][1]
            start = index + 3
            depth = 1
            close = start
            while depth:
                if words[close][1] == "(":
                    depth += 1
                elif words[close][1] == ")":
                    depth -= 1
                close += 1
            close -= 1
            connection = words[start:close]
            bits = self.bits(connection)
            if len(bits) == 1:
                inst.pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    inst.pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            if connection:
                inst.spans[pin] = (connection[0][2], connection[-1][3])
            else:
                inst.spans[pin] = (words[start - 1][3], words[close][2])
            index = close + 1
        self.instances[inst.name] = inst

    def net(self, bit):
        seen = set()
        while bit in self.aliases and bit not in seen:
            seen.add(bit)
            bit = self.aliases[bit]
        return bit

    # Find the driver of every net
    def resolve(self):
        for inst in self.instances.values():
            for pin, bit in inst.pins.items():
                bit = self.net(bit)
                if pin.split("[")[0] in OUTPUT_PINS:
                    self.driver[bit] = (inst.name, pin)

    def source(self, bit, through_gates=False, limit=10000):
        # Follow a net back through buffers, inverters and, for clocks, clock gates.
        # The kind is port, cell, constant, open or loop.
        inverted = False
        bit = self.net(bit)
        for _ in range(limit):
            if bit.startswith("1'b"):
                return "constant", bit, None, inverted
            if bit in self.inputs:
                return "port", bit, None, inverted
            if bit not in self.driver:
                return "open", bit, None, inverted
            name, pin = self.driver[bit]
            inst = self.instances[name]
            if BUFFER.match(inst.base) and "A" in inst.pins:
                bit = self.net(inst.pins["A"])
            elif INVERTER.match(inst.base) and "A" in inst.pins:
                inverted = not inverted
                bit = self.net(inst.pins["A"])
            elif through_gates and CLOCK_GATE.match(inst.base) and pin == "GCLK":
                bit = self.net(inst.pins["CLK"])
            else:
                return "cell", name, pin, inverted
        return "loop", bit, None, inverted


class ChainError(Exception):
    pass


def flop_domain(netlist, inst):
    if "CLK" in inst.pins:
        kind, name, pin, inverted = netlist.source(inst.pins["CLK"], through_gates=True)
        edge = "fall" if inverted else "rise"
    elif "CLK_N" in inst.pins:
        kind, name, pin, inverted = netlist.source(inst.pins["CLK_N"], through_gates=True)
        edge = "rise" if inverted else "fall"
    else:
        return None
    if kind != "port":
        return None
    return name if edge == "rise" else f"{name} (falling edge)"


def trace(netlist):
    flops = {name: inst for name, inst in netlist.instances.items() if SCAN_FLOP.match(inst.base)}
    problems = []

    # Find what drives each scan data input
    successors = {}
    predecessor = {}
    for name, inst in flops.items():
        if "SCD" not in inst.pins:
            problems.append(f"{name}: no SCD pin")
            continue
        kind, source, pin, inverted = netlist.source(inst.pins["SCD"])
        if kind == "port" and re.match(r"^scan_in\[\d+\]$", source):
            key = source
        elif kind == "cell" and source in flops and pin in ("Q", "Q_N"):
            key = source
            inverted ^= pin == "Q_N"
        else:
            problems.append(f"{name}: SCD is driven by {kind} {source}{'.' + pin if pin else ''}, not by a scan flop or scan_in")
            continue
        predecessor[name] = (key, inverted)
        successors.setdefault(key, []).append(name)

    # Walk each chain from its scan input
    scan_ports = sorted(
        (int(re.search(r"\[(\d+)\]", bit).group(1)) for bit in netlist.inputs if bit.startswith("scan_in[")),
    )
    chains = {}
    on_chain = set()
    for index in scan_ports:
        key = f"scan_in[{index}]"
        order = []
        inverted = False
        chain_problems = []
        while key in successors:
            following = successors[key]
            if len(following) > 1:
                chain_problems.append(f"{key} feeds {len(following)} scan inputs: {', '.join(sorted(following)[:4])}")
            step = following[0]
            if step in on_chain:
                chain_problems.append(f"{step} is reached twice")
                break
            order.append(step)
            on_chain.add(step)
            inverted ^= predecessor[step][1]
            key = step

        # Check the end against the gated scan output
        output = f"scan_out[{index}]"
        end = None
        if output not in netlist.outputs:
            chain_problems.append(f"no port {output}")
        else:
            kind, name, pin, out_inverted = netlist.source(output)
            inst = netlist.instances.get(name) if kind == "cell" else None
            if inst is None or not re.match(r"^and2$", inst.base):
                chain_problems.append(f"{output} is not driven by a two-input AND with scan_en but by {kind} {name}")
            else:
                enable = None
                data = None
                for gate_pin in ("A", "B"):
                    found = netlist.source(inst.pins[gate_pin])
                    if found[0] == "port" and found[1] == "scan_en" and not found[3]:
                        enable = gate_pin
                    else:
                        data = found
                if enable is None or data is None:
                    chain_problems.append(f"{output} is not gated by scan_en ({name})")
                elif data[0] == "port":
                    end = data[1]
                elif data[0] == "cell" and data[1] in flops and data[2] in ("Q", "Q_N"):
                    end = data[1]
                    inverted ^= data[3] ^ (data[2] == "Q_N") ^ out_inverted
                else:
                    chain_problems.append(f"{output} takes {data[0]} {data[1]}, not a scan flop")
        last = order[-1] if order else f"scan_in[{index}]"
        if end is not None and end != last:
            chain_problems.append(f"{output} takes {end}, but the chain from scan_in[{index}] ends at {last}")
        if not order:
            chain_problems.append("no flops")

        # Name the clock domain
        domains = {}
        for name in order:
            domain = flop_domain(netlist, flops[name])
            domains.setdefault(domain, []).append(name)
        if None in domains:
            chain_problems.append(f"{len(domains[None])} flops have no clock port, first {domains[None][0]}")
        if len(domains) > 1:
            summary = ", ".join(f"{domain}: {len(names)}" for domain, names in domains.items())
            chain_problems.append(f"mixes clock domains ({summary})")
        domain = next(iter(domains)) if len(domains) == 1 else None
        if domain is not None and domain not in DOMAINS:
            chain_problems.append(f"clock {domain} is not one of {', '.join(DOMAINS)}")
        chains[index] = {
            "flops": order,
            "domain": domain,
            "inverted": inverted,
            "problems": chain_problems,
        }

    # Find flops left off every chain, and loops among them
    left = [name for name in flops if name not in on_chain and name in predecessor]
    looped = set()
    for name in left:
        if name in looped:
            continue
        path = []
        seen = set()
        step = name
        while step in predecessor and step not in seen and step not in on_chain:
            seen.add(step)
            path.append(step)
            step = predecessor[step][0]
        if step in seen:
            cycle = path[path.index(step):]
            looped.update(cycle)
            problems.append(f"loop of {len(cycle)} flops: {' -> '.join(cycle[:4])}{' ...' if len(cycle) > 4 else ''}")
    stray = [name for name in left if name not in looped]
    if stray:
        problems.append(f"{len(stray)} scan flops on no chain, first {stray[0]}")
    return flops, chains, problems


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--table", help="chain table for the scan testbench (hex words)")
    parser.add_argument("--order", help="flops of each chain in shift order")
    parser.add_argument("--chains", type=int, default=8, help="chains expected")
    args = parser.parse_args()

    print(f"scan chains: reading {args.netlist}", flush=True)
    netlist = Netlist(args.netlist)
    print(f"scan chains: {len(netlist.instances)} cells", flush=True)
    flops, chains, problems = trace(netlist)
    print(f"scan chains: {len(flops)} scan flops, {len(chains)} chains")

    # Report each chain
    failed = bool(problems)
    if len(chains) != args.chains:
        problems.append(f"{len(chains)} scan inputs, {args.chains} expected")
        failed = True
    for index, chain in sorted(chains.items()):
        verdict = "FAIL" if chain["problems"] else "ok"
        polarity = "inverted" if chain["inverted"] else "true"
        print(f"chain {index}: {len(chain['flops']):5d} flops  clock {chain['domain'] or '-':5s}  {polarity:8s}  "
              f"{chain['flops'][0] if chain['flops'] else '-'} .. {chain['flops'][-1] if chain['flops'] else '-'}  {verdict}")
        for problem in chain["problems"]:
            print(f"    chain {index}: {problem}")
        failed |= bool(chain["problems"])
    for problem in problems:
        print(f"    {problem}")
    covered = sum(len(chain["flops"]) for chain in chains.values())
    print(f"scan chains: {covered} of {len(flops)} scan flops on a chain")
    if covered != len(flops):
        failed = True

    # Write the table and the order
    if args.order:
        with open(args.order, "w") as handle:
            for index, chain in sorted(chains.items()):
                for position, name in enumerate(chain["flops"]):
                    handle.write(f"{index} {position} {name}\n")
    if failed:
        print("scan chains: FAIL")
        return 1
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(f"// Written by scripts/scan_chains.py from {args.netlist}\n")
            handle.write("// length, clock (0 clk, 1 pclk), inverted; one chain a line\n")
            for index, chain in sorted(chains.items()):
                handle.write(f"{len(chain['flops']):08x} {DOMAINS.index(chain['domain']):08x} {int(chain['inverted']):08x}\n")
    print("scan chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Trace the scan chains of a layout netlist against the stitched chain lists."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = []
        self.assigns = []

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]


def parse_expression(items, module):
    """Bits of a connection, most significant first."""
    bits = []
    position = 0
    while position < len(items):
        kind, value = items[position]
        if kind == "symbol" and value in "{},":
            position += 1
            continue
        if kind == "const":
            width, digits = value.split("'")
            bits.extend(["const"] * int(width))
            position += 1
            continue
        if kind == "name":
            following = items[position + 1:position + 6]
            if following and following[0] == ("symbol", "["):
                if len(following) >= 3 and following[2] == ("symbol", "]"):
                    bits.append("%s[%s]" % (value, following[1][1]))
                    position += 4
                    continue
                high, low = int(following[1][1]), int(following[3][1])
                step = -1 if high >= low else 1
                bits.extend("%s[%d]" % (value, index) for index in range(high, low + step, step))
                position += 6
                continue
            bits.extend(module.bits(value))
            position += 1
            continue
        position += 1
    return bits


def parse(path, modules):
    stream = list(tokens(open(path).read()))
    position = 0
    module = None
    while position < len(stream):
        if stream[position] == ("name", "endmodule"):
            modules[module.name] = module
            module = None
            position += 1
            continue
        end = position
        while stream[end] != ("symbol", ";"):
            end += 1
        statement = stream[position:end]
        position = end + 1
        if not statement:
            continue
        head = statement[0][1]
        if head == "module":
            module = Module(statement[1][1])
            continue
        if head in ("input", "output", "inout", "wire"):
            rest = statement[1:]
            width = None
            if rest and rest[0] == ("symbol", "["):
                width = (int(rest[1][1]), int(rest[3][1]))
                rest = rest[5:]
            for kind, name in rest:
                if kind != "name":
                    continue
                if width is not None:
                    module.widths[name] = width
                if head == "input":
                    module.inputs.update(module.bits(name))
                elif head == "output":
                    module.outputs.update(module.bits(name))
            continue
        if head == "assign":
            equals = statement.index(("symbol", "="))
            left = parse_expression(statement[1:equals], module)
            right = parse_expression(statement[equals + 1:], module)
            module.assigns.extend(zip(left, right))
            continue
        cell, name = statement[0][1], statement[1][1]
        pins = {}
        index = 3
        while index < len(statement):
            if statement[index] == ("symbol", "."):
                pin = statement[index + 1][1]
                depth = 0
                start = index + 2
                cursor = start
                while True:
                    if statement[cursor] == ("symbol", "("):
                        depth += 1
                    elif statement[cursor] == ("symbol", ")"):
                        depth -= 1
                        if depth == 0:
                            break
                    cursor += 1
                pins[pin] = parse_expression(statement[start + 1:cursor], module)
                index = cursor + 1
            else:
                index += 1
        module.instances.append((cell, name, pins))


CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}
        self.cells = {}

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for cell, name, pins in module.instances:
            block = self.modules.get(cell)
            for pin, bits in pins.items():
                if block is not None:
                    for bit, pin_bit in zip(bits, block.bits(pin)):
                        if pin_bit in block.outputs:
                            drivers[bit] = (cell, name, pin_bit, pins)
                elif pin in CELL_OUTPUTS and bits:
                    drivers[bits[0]] = (cell, name, pin, pins)
        for left, right in module.assigns:
            drivers[left] = ("assign", None, None, right)
        self.drivers[module.name] = drivers
        return drivers

    def trace(self, module, output_bit):
        """Flops from the scan input to output_bit, the input reached, inversions."""
        drivers = self.driver_map(module)
        flops = []
        inversions = 0
        net = output_bit
        for _ in range(1_000_000):
            if net in module.inputs:
                return list(reversed(flops)), net, inversions, None
            if net == "const":
                return list(reversed(flops)), None, inversions, "tied to a constant"
            if net not in drivers:
                return list(reversed(flops)), None, inversions, "%s is undriven" % net
            cell, name, pin, pins = drivers[net]
            if cell == "assign":
                net = pins
            elif cell.startswith("SDF") and pin == "QN":
                flops.append(name)
                inversions += 1
                net = pins["SI"][0]
            elif cell.startswith(("BUF", "HB")):
                net = pins["A"][0]
            elif cell.startswith(("INV", "CKINV")):
                inversions += 1
                net = pins["A"][0]
            elif cell in self.modules and pin.startswith("scan_out["):
                chain = pin[len("scan_out["):-1]
                inner, start, inner_inversions, problem = self.trace(self.modules[cell], pin)
                flops.extend(name + "/" + flop for flop in reversed(inner))
                inversions += inner_inversions
                if problem is not None:
                    return list(reversed(flops)), None, inversions, "%s in %s" % (problem, name)
                if start != "scan_in[%s]" % chain:
                    return list(reversed(flops)), None, inversions, "%s reaches %s" % (pin, start)
                net = pins["scan_in"][len(pins["scan_in"]) - 1 - int(chain)]
            else:
                return list(reversed(flops)), None, inversions, "%s is driven by %s %s/%s" % (net, cell, name, pin)
        return list(reversed(flops)), None, inversions, "loop through %s" % net


def read_chains(path):
    chains = {}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        port, length, flops = int(fields[0]), int(fields[1]), [flop.replace("\\", "") for flop in fields[2:]]
        if length != len(flops):
            sys.exit("%s: chain %d lists %d flops, not %d" % (path, port, len(flops), length))
        chains[port] = flops
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the top")
    parser.add_argument("--block-chains", help="chain list of the block")
    parser.add_argument("--block-instances", default="", help="block instances in scan port order")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlist:
        parse(path, modules)
    top = modules[arguments.top]

    expected = read_chains(arguments.chains)
    if arguments.block_chains:
        block_chains = read_chains(arguments.block_chains)
        for number, instance in enumerate(arguments.block_instances.split()):
            for chain, flops in block_chains.items():
                expected[number * len(block_chains) + chain] = [instance + "/" + flop for flop in flops]

    # one line a scan port for the shift testbench: port, length, inversion
    # and the trace result, which is 0 for the stitched order, the first flop
    # out of order counted from 1 at scan_in, or -1 for a path from scan_out
    # that does not reach its own scan_in
    ports = top.bits("scan_out")[::-1]
    tracer = Tracer(modules)
    failed = 0
    with open(arguments.out, "w") as out:
        for port, output_bit in enumerate(ports):
            if port not in expected:
                sys.exit("scan_out[%d] has no chain list" % port)
            flops = expected[port]
            traced, start, inversions, problem = tracer.trace(top, output_bit)
            if problem is None and start != "scan_in[%d]" % port:
                problem = "scan_out[%d] reaches %s" % (port, start)
            if problem is not None:
                result = -1
            elif traced == flops and inversions % 2 == len(flops) % 2:
                result = 0
            else:
                result = next((index + 1 for index, (seen, listed) in enumerate(zip(traced, flops)) if seen != listed),
                              min(len(traced), len(flops)) + 1)
                problem = "%d flops traced, %d inversions, first out of order at %d" % (len(traced), inversions, result)
            if problem is not None:
                failed += 1
                print("chain %d: trace: %s" % (port, problem))
            out.write("%d %d %d %d\n" % (port, len(flops), len(flops) % 2, result))
    print("traced %d chains, %d differ from the stitched order" % (len(ports), failed))


if __name__ == "__main__":
    main()

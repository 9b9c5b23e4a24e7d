#!/usr/bin/env python3
# Output port drivers on a netlist

import re
import sys

NAME = "check-output-drivers"

# Pin directions by the pin names of the ASAP7 cells and the fakeram_256x128 macro. A pin
# name outside both sets stops the check, so that a new cell can't pass unseen.
OUTPUT_PINS = {"Y", "YN", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
INPUT_PIN = re.compile(r"^([A-E]\d?|CI|CLK|SE|SI|ENA|RESETN|SETN|we_in|ce_in|clk|addr_in|wd_in)$")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
""", re.X)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class ParseError(Exception):
    pass


def fail(message):
    print(f"{NAME}: {message}")
    print(f"{NAME}: FAIL")
    sys.exit(1)


def tokenize(text):
    # Blank out comments and attributes, keeping their line breaks
    blank = lambda match: " " + "\n" * match.group().count("\n")
    text = re.sub(r"/\*.*?\*/", blank, text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", blank, text, flags=re.S)
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"line {line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            # An escaped name that is a plain identifier is that identifier
            kind = "name"
            value = value[1:] if SIMPLE_NAME.match(value[1:]) else value
        if kind != "space":
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "", -1)

    def take(self, value=None, kind=None):
        token = self.peek()
        if token[0] == "end":
            raise ParseError("the file ends inside a statement")
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            wanted = value if value is not None else kind
            raise ParseError(f"line {token[2]}: expected {wanted}, found {token[1]!r}")
        self.index += 1
        return token[1]

    def accept(self, value):
        if self.peek()[1] == value:
            self.index += 1
            return True
        return False

    def integer(self):
        return int(self.take(kind="number"))

    def select(self):
        # Return (msb, lsb) of a bracketed range or bit, or None without brackets
        if not self.accept("["):
            return None
        msb = self.integer()
        lsb = self.integer() if self.accept(":") else msb
        self.take("]")
        return msb, lsb

    def expression(self):
        # Return a list of items, each a name with its select, or a constant
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            items = self.expression()
            while self.accept(","):
                items += self.expression()
            self.take("}")
            return items
        if token[0] == "number":
            self.take()
            return [("constant", None)]
        if token[0] == "name":
            name = self.take()
            return [(name, self.select())]
        raise ParseError(f"line {token[2]}: cannot read the expression at {token[1]!r}")

    def names(self):
        names = [self.take(kind="name")]
        while self.accept(","):
            names.append(self.take(kind="name"))
        return names

    def module(self):
        self.take("module")
        module = {"name": self.take(kind="name"), "ports": [], "declared": {}, "assigns": [], "cells": []}
        if self.accept("("):
            if not self.accept(")"):
                if self.peek()[1] in ("input", "output", "inout"):
                    raise ParseError(f"line {self.peek()[2]}: port declarations in the module header are not read")
                module["ports"] = self.names()
                self.take(")")
        self.take(";")
        while not self.accept("endmodule"):
            self.statement(module)
        return module

    def statement(self, module):
        token = self.peek()
        keyword = token[1]
        if keyword in ("input", "output", "inout", "wire"):
            self.take()
            width = self.select()
            for name in self.names():
                if keyword != "wire" or name not in module["declared"]:
                    module["declared"][name] = (keyword, width)
            self.take(";")
        elif keyword == "assign":
            self.take()
            while True:
                left = self.expression()
                self.take("=")
                right = self.expression()
                module["assigns"].append((left, right, token[2]))
                if not self.accept(","):
                    break
            self.take(";")
        elif token[0] == "name":
            cell_type = self.take()
            if self.peek()[1] == "#":
                raise ParseError(f"line {token[2]}: parameters of {cell_type} are not read")
            instance = self.take(kind="name")
            self.take("(")
            pins = []
            if not self.accept(")"):
                while True:
                    if not self.accept("."):
                        raise ParseError(f"line {self.peek()[2]}: {instance} connects its pins by position")
                    pin = self.take(kind="name")
                    self.take("(")
                    items = [] if self.peek()[1] == ")" else self.expression()
                    self.take(")")
                    pins.append((pin, items))
                    if not self.accept(","):
                        break
                self.take(")")
            self.take(";")
            module["cells"].append((cell_type, instance, pins, token[2]))
        else:
            raise ParseError(f"line {token[2]}: cannot read the statement at {keyword!r}")


def bits(module, items):
    # Expand names and selects to single bits, most significant first
    result = []
    for name, select in items:
        if name == "constant":
            result.append(None)
            continue
        width = module["declared"].get(name, (None, None))[1]
        if select is None:
            select = width
        if select is None:
            result.append(name)
            continue
        msb, lsb = select
        step = -1 if msb >= lsb else 1
        result += [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return result


class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def main():
    if len(sys.argv) != 2:
        fail("usage: check_output_drivers.py NETLIST")
    path = sys.argv[1]

    # Read and parse the netlist
    print(f"{NAME}: reading {path}", flush=True)
    try:
        with open(path) as file:
            text = file.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    try:
        parser = Parser(tokenize(text))
        modules = []
        while parser.peek()[0] != "end":
            modules.append(parser.module())
    except ParseError as error:
        fail(f"cannot parse {path}: {error}")
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, the check reads one flat module")
    module = modules[0]
    undeclared = [port for port in module["ports"] if module["declared"].get(port, ("wire",))[0] == "wire"]
    if undeclared:
        fail(f"ports without a direction in {path}: {', '.join(undeclared[:5])}")
    print(f"{NAME}: module {module['name']}, {len(module['ports'])} ports, {len(module['cells'])} cells, "
          f"{len(module['assigns'])} assignments", flush=True)

    # Join the nets that assignments connect
    nets = Nets()
    for left, right, line in module["assigns"]:
        left_bits = bits(module, left)
        right_bits = bits(module, right)
        if len(left_bits) != len(right_bits):
            fail(f"line {line}: an assignment of {len(right_bits)} bits to {len(left_bits)} bits")
        for target, source in zip(left_bits, right_bits):
            if target is None:
                fail(f"line {line}: an assignment to a constant")
            if source is not None:
                nets.join(target, source)

    # Find the drivers and loads of every net
    drivers = {}
    loads = {}
    outputs_of = {}
    for cell_type, instance, pins, line in module["cells"]:
        for pin, items in pins:
            if pin in OUTPUT_PINS:
                table = drivers
            elif INPUT_PIN.match(pin):
                table = loads
            else:
                fail(f"line {line}: cannot tell the direction of pin {pin} of {instance} ({cell_type})")
            for bit in bits(module, items):
                if bit is None:
                    continue
                net = nets.find(bit)
                table.setdefault(net, []).append((instance, cell_type, pin))
                if table is drivers:
                    outputs_of.setdefault(instance, set()).add(net)
    print(f"{NAME}: {len(drivers)} driven nets, {sum(len(entry) for entry in loads.values())} cell inputs", flush=True)

    # Collect the output port bits by net
    output_bits = []
    for port in module["ports"]:
        direction, width = module["declared"][port]
        if direction == "output":
            output_bits += bits(module, [(port, width)])
    ports_on = {}
    for bit in output_bits:
        ports_on.setdefault(nets.find(bit), []).append(bit)
    print(f"{NAME}: {len(output_bits)} output port bits on {len(ports_on)} nets", flush=True)

    # Find output ports driven by a cell that hangs on another output port's net
    offending = {}
    for net, ports in ports_on.items():
        for instance, cell_type, pin in loads.get(net, []):
            for driven in outputs_of.get(instance, ()):
                if driven == net or driven not in ports_on:
                    continue
                for port in ports_on[driven]:
                    offending.setdefault(port, []).append(f"{ports[0]} through {instance} ({cell_type})")

    # Count the output port nets with other loads, for information
    loaded = [ports[0] for net, ports in ports_on.items() if loads.get(net) or len(ports) > 1]
    undriven = [ports[0] for net, ports in ports_on.items() if net not in drivers]
    print(f"{NAME}: {len(loaded)} of {len(ports_on)} output port nets have loads besides the port"
          + (f" ({', '.join(sorted(loaded)[:8])}{' ...' if len(loaded) > 8 else ''})" if loaded else ""))
    if undriven:
        print(f"{NAME}: {len(undriven)} output port nets have no cell driver ({', '.join(sorted(undriven)[:8])})")

    if offending:
        for port in sorted(offending, key=port_order):
            print(f"{NAME}: {port} hangs on the net of {', '.join(offending[port])}")
        names = ", ".join(sorted(offending, key=port_order))
        print(f"{NAME}: FAIL: {len(offending)} output ports are driven from the nets of other output ports: {names}")
        return 1
    print(f"{NAME}: every output port has a driver of its own")
    print(f"{NAME}: PASS")
    return 0


def port_order(port):
    match = re.match(r"^(.*)\[(\d+)\]$", port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


if __name__ == "__main__":
    sys.exit(main())

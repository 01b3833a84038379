#!/usr/bin/env python3
"""Scan chain lengths of a flat gate-level netlist, traced through SCD and Q."""

import argparse
import re
import sys

CHAINS = 8
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]|\S")


class NetlistError(Exception):
    pass


def read_lef_pins(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = cells.setdefault(words[1], {})
                elif words[0] == "PIN" and cell is not None:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and pin is not None:
                    cell[pin] = {"direction": words[1], "use": "SIGNAL"}
                elif words[0] == "USE" and pin is not None and pin in cell:
                    cell[pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return cells


def tokenize(path):
    tokens = []
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            line = line.split("//")[0]
            for match in TOKEN.finditer(line):
                tokens.append((match.group(0), number))
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.at = 0
        self.widths = {}
        self.ports = {}
        self.assigns = []
        self.instances = []

    def peek(self):
        if self.at >= len(self.tokens):
            raise NetlistError("unexpected end of file")
        return self.tokens[self.at][0]

    def take(self, expected=None):
        text, line = self.tokens[self.at] if self.at < len(self.tokens) else ("end of file", 0)
        if expected is not None and text != expected:
            raise NetlistError(f"line {line}: expected '{expected}', found '{text}'")
        self.at += 1
        return text

    def line(self):
        return self.tokens[min(self.at, len(self.tokens) - 1)][1]

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def parse(self, top):
        while self.at < len(self.tokens):
            self.take("module")
            name = self.take()
            if name != top:
                raise NetlistError(f"line {self.line()}: module {name}, expected only {top}")
            self.take("(")
            while self.peek() != ")":
                self.take()
            self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                self.statement()
            self.take("endmodule")

    def statement(self):
        keyword = self.peek()
        if keyword in ("input", "output", "inout", "wire"):
            self.take()
            bits = self.range() if self.peek() == "[" else None
            while True:
                name = self.take()
                self.widths[name] = bits
                if keyword != "wire":
                    self.ports[name] = keyword
                if self.peek() == ";":
                    break
                self.take(",")
            self.take(";")
        elif keyword == "assign":
            self.take()
            left = self.expression()
            self.take("=")
            right = self.expression()
            self.take(";")
            if len(left) != len(right):
                raise NetlistError(f"line {self.line()}: assign of unequal widths")
            self.assigns.extend(zip(left, right))
        elif re.match(r"[A-Za-z_\\]", keyword):
            cell = self.take()
            name = self.take()
            self.take("(")
            pins = {}
            while self.peek() != ")":
                self.take(".")
                pin = self.take()
                self.take("(")
                pins[pin] = self.expression() if self.peek() != ")" else []
                self.take(")")
                if self.peek() == ",":
                    self.take()
            self.take(")")
            self.take(";")
            self.instances.append((cell, name, pins))
        else:
            raise NetlistError(f"line {self.line()}: cannot parse '{keyword}'")

    def expression(self):
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek() == "}":
                    break
                self.take(",")
            self.take("}")
            return bits
        text = self.take()
        constant = re.match(r"(\d+)'[bB]([01xXzZ_]+)$", text)
        if constant:
            digits = constant.group(2).replace("_", "")
            return [f"1'b{digit}" for digit in digits.rjust(int(constant.group(1)), "0")]
        if not re.match(r"[A-Za-z_\\]", text):
            raise NetlistError(f"line {self.line()}: cannot parse '{text}'")
        if self.peek() == "[":
            self.take()
            index = int(self.take())
            self.take("]")
            return [f"{text}[{index}]"]
        bits = self.widths.get(text)
        if bits is None:
            return [text]
        msb, lsb = bits
        step = -1 if msb >= lsb else 1
        return [f"{text}[{index}]" for index in range(msb, lsb + step, step)]


def trace(netlist, top, lefs):
    cells = read_lef_pins(lefs)
    parser = Parser(tokenize(netlist))
    parser.parse(top)

    # Nets joined by assign
    parent = {}

    def find(bit):
        while parent.get(bit, bit) != bit:
            bit = parent[bit]
        return bit

    for left, right in parser.assigns:
        parent[find(left)] = find(right)

    # Loads and the pass-through cells
    loads = {}
    outputs = {}
    for cell, name, pins in parser.instances:
        if cell not in cells:
            raise NetlistError(f"cell {cell} of {name} is in no LEF")
        for pin, bits in pins.items():
            if pin not in cells[cell]:
                raise NetlistError(f"pin {pin} of {name} is not a pin of {cell}")
            if cells[cell][pin]["use"] in ("POWER", "GROUND"):
                continue
            direction = cells[cell][pin]["direction"]
            for offset, bit in enumerate(bits):
                pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                if direction == "INPUT":
                    loads.setdefault(find(bit), []).append((name, cell, pin_bit))
                else:
                    outputs.setdefault(name, {})[pin_bit] = find(bit)
    port_bits = {}
    for port, direction in parser.ports.items():
        bits = parser.widths[port]
        names = [port] if bits is None else [f"{port}[{index}]" for index in range(min(bits), max(bits) + 1)]
        for bit in names:
            if direction == "output":
                port_bits.setdefault(find(bit), []).append(bit)

    def signal_pins(cell, direction):
        return [pin for pin, info in cells[cell].items()
                if info["direction"] == direction and info["use"] not in ("POWER", "GROUND")]

    # A cell with one input and one output passes the chain on. Only the
    # inverters among them change its polarity.
    def passes(cell):
        return len(signal_pins(cell, "INPUT")) == 1 and len(signal_pins(cell, "OUTPUT")) == 1

    def successors(net, inverted):
        flops = []
        ends = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            ends.extend((bit, parity) for bit in port_bits.get(current, []))
            for name, cell, pin in loads.get(current, []):
                if pin == "SCD" and "SCE" in cells[cell]:
                    flops.append((name, parity))
                elif passes(cell):
                    for output in outputs.get(name, {}).values():
                        pending.append((output, parity ^ ("_inv_" in cell)))
        return flops, ends

    # Scan flops are those whose SCE is reached from scan_en
    enable_nets = set()
    pending = [find("scan_en")]
    while pending:
        net = pending.pop()
        if net in enable_nets:
            continue
        enable_nets.add(net)
        for name, cell, pin in loads.get(net, []):
            if passes(cell) and "_inv_" not in cell:
                pending.extend(outputs.get(name, {}).values())
    scan_flops = {name for cell, name, pins in parser.instances
                  if "SCE" in pins and "SCD" in pins and pins["SCE"] and find(pins["SCE"][0]) in enable_nets}

    chains = []
    misses = []
    placed = {}
    for chain in range(CHAINS):
        source = find(f"scan_in[{chain}]")
        target = f"scan_out[{chain}]"
        length = 0
        inverted = 0
        ended = False
        while True:
            flops, ends = successors(source, inverted)
            finish = [parity for bit, parity in ends if bit == target]
            if len(flops) == 1 and not finish:
                name, inverted = flops[0]
                if name in placed:
                    misses.append(f"chain {chain} reaches {name} of chain {placed[name]} again")
                    break
                placed[name] = chain
                length += 1
                source = outputs.get(name, {}).get("Q")
                if source is None:
                    misses.append(f"chain {chain} stops at {name}, whose Q is open")
                    break
            elif not flops and finish:
                inverted = finish[0]
                ended = True
                break
            elif len(flops) > 1:
                misses.append(f"chain {chain} forks after {length} flops, into {flops[0][0]} and {flops[1][0]}")
                break
            elif flops:
                misses.append(f"chain {chain} reaches both {target} and {flops[0][0]} after {length} flops")
                break
            else:
                misses.append(f"chain {chain} stops after {length} flops, short of {target}")
                break
        if ended and length == 0:
            misses.append(f"chain {chain} holds no flop")
        chains.append((chain, length, inverted))
    outside = sorted(scan_flops - set(placed))
    if outside:
        misses.append(f"{len(outside)} scan flops outside the chains, such as {outside[0]}")
    return chains, misses


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("netlist")
    arguments.add_argument("--top", default="nembus_aoa")
    arguments.add_argument("--lef", action="append", required=True)
    arguments.add_argument("--plusargs", help="write the lengths as plusargs for the shift bench")
    options = arguments.parse_args()

    try:
        chains, misses = trace(options.netlist, options.top, options.lef)
    except (NetlistError, OSError, ValueError) as error:
        print(f"FAIL scan_chains: {error}")
        return 1

    for chain, length, inverted in chains:
        print(f"scan_chain_{chain}_length {length}{' inverted' if inverted else ''}")
    for miss in misses:
        print(f"FAIL scan_chains: {miss}")
    if misses:
        return 1
    if options.plusargs:
        with open(options.plusargs, "w") as plusargs:
            for chain, length, inverted in chains:
                plusargs.write(f"+scan_length_{chain}={length}\n+scan_inverted_{chain}={inverted}\n")
    print(f"PASS scan_chains: {CHAINS} chains traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())

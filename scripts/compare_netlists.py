#!/usr/bin/env python3
"""Compare two structural Verilog netlists cell for cell and net for net."""

import argparse
import re
import sys
from collections import Counter

SHOWN = 8
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>[0-9]*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+)
  | (?P<integer>[0-9]+)
  | (?P<symbol>[()\[\]{},;:.=\#])
""", re.VERBOSE | re.DOTALL)
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*\Z")
DIRECTIONS = ("input", "output", "inout")
# Words that may not name a cell master, so that a behavioural statement is
# reported as unparsed instead of being read as an instance.
KEYWORDS = {
    "always", "and", "assign", "buf", "bufif0", "bufif1", "case", "defparam", "end", "endmodule", "function",
    "generate", "genvar", "initial", "inout", "input", "integer", "localparam", "module", "nand", "nmos", "nor",
    "not", "notif0", "notif1", "or", "output", "parameter", "pmos", "pulldown", "pullup", "real", "reg",
    "specify", "supply0", "supply1", "task", "tran", "tri", "tri0", "tri1", "triand", "trior", "wand", "wire",
    "wor", "xnor", "xor",
}


class Failure(Exception):
    pass


def tokens(path):
    """(kind, text, offset) for every token, and the text for line numbers."""
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}") from None
    output = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{path} line {line}: cannot parse {text[position:position + 40].splitlines()[0]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            output.append((kind, match.group(), position))
        position = match.end()
    return output, text


def identifier(token):
    """An escaped name that is also a plain identifier is the same name."""
    kind, text, _ = token
    if kind == "escaped":
        bare = text[1:]
        return bare if SIMPLE.match(bare) and bare not in KEYWORDS else text
    return text


def constant_bits(where, text):
    """A sized constant as its bits, most significant first."""
    match = re.fullmatch(r"([0-9]*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ?_]+)", text)
    if not match or not match.group(1):
        raise Failure(f"{where}: unsized constant {text}")
    width = int(match.group(1))
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower().replace("?", "z")
    if base == "d":
        if not digits.isdigit():
            raise Failure(f"{where}: cannot read constant {text}")
        bits = format(int(digits), "b")
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz":
                bits += digit * per_digit
            else:
                try:
                    bits += format(int(digit, 16 if base == "h" else 8 if base == "o" else 2), f"0{per_digit}b")
                except ValueError:
                    raise Failure(f"{where}: cannot read constant {text}") from None
    fill = bits[0] if bits[0] in "xz" else "0"
    bits = (fill * width + bits)[-width:]
    return tuple(("constant", bit) for bit in bits)


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens, self.text = tokens(path)
        self.index = 0

    def where(self, token=None):
        if token is None:
            token = self.tokens[self.index] if self.index < len(self.tokens) else None
        if token is None:
            return f"{self.path} at the end"
        return f"{self.path} line {self.text.count(chr(10), 0, token[2]) + 1}"

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else None

    def take(self, text=None, kinds=None):
        token = self.peek()
        if token is None:
            raise Failure(f"{self.path} ends inside a statement")
        if (text is not None and token[1] != text) or (kinds is not None and token[0] not in kinds):
            wanted = text or " or ".join(kinds)
            raise Failure(f"{self.where(token)}: cannot parse {token[1]!r}, {wanted} expected")
        self.index += 1
        return token

    def take_name(self):
        token = self.take(kinds=("name", "escaped"))
        if token[0] == "name" and token[1] in KEYWORDS:
            raise Failure(f"{self.where(token)}: cannot parse {token[1]!r}, a name expected")
        return identifier(token)

    def take_integer(self):
        return int(self.take(kinds=("integer",))[1])

    def range(self):
        """An optional [msb:lsb]."""
        if self.peek() and self.peek()[1] == "[":
            self.take("[")
            msb = self.take_integer()
            self.take(":")
            lsb = self.take_integer()
            self.take("]")
            return msb, lsb
        return None

    def parse(self):
        modules = {}
        while self.peek():
            token = self.take()
            if token[1] != "module":
                raise Failure(f"{self.where(token)}: cannot parse {token[1]!r} outside a module")
            module = self.module()
            if module["name"] in modules:
                raise Failure(f"{self.where(token)}: module {module['name']} is given twice")
            modules[module["name"]] = module
        if not modules:
            raise Failure(f"{self.path} holds no module")
        return modules

    def module(self):
        module = {"name": self.take_name(), "ports": [], "directions": {}, "nets": {}, "assigns": Counter(),
                  "instances": {}, "implicit": set()}
        if self.peek() and self.peek()[1] == "(":
            self.take("(")
            while self.peek() and self.peek()[1] != ")":
                module["ports"].append(self.take_name())
                if self.peek() and self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        if len(set(module["ports"])) != len(module["ports"]):
            raise Failure(f"{self.path}: module {module['name']} lists a port twice")

        pending = []
        while True:
            token = self.peek()
            if token is None:
                raise Failure(f"{self.path} ends inside module {module['name']}")
            if token[1] == "endmodule":
                self.take()
                break
            if token[1] in DIRECTIONS or token[1] == "wire":
                self.declaration(module)
            elif token[1] == "assign":
                pending.append(("assign", self.index))
                self.skip_statement()
            elif token[0] in ("name", "escaped") and not (token[0] == "name" and token[1] in KEYWORDS):
                pending.append(("instance", self.index))
                self.skip_statement()
            else:
                raise Failure(f"{self.where(token)}: cannot parse {token[1]!r} in module {module['name']}")

        for port in module["ports"]:
            if port not in module["directions"]:
                raise Failure(f"{self.path}: port {port} of module {module['name']} has no direction")
        for port in module["directions"]:
            if port not in module["ports"]:
                raise Failure(f"{self.path}: {port} of module {module['name']} is declared but not a port")

        # Statements that use nets are read once every declaration is known.
        end = self.index
        for kind, start in pending:
            self.index = start
            if kind == "assign":
                self.assign(module)
            else:
                self.instance(module)
        self.index = end
        return module

    def skip_statement(self):
        while True:
            token = self.take()
            if token[1] == ";":
                return
            if token[1] in ("endmodule", "module"):
                raise Failure(f"{self.where(token)}: statement without ';' before {token[1]}")

    def declaration(self, module):
        keyword = self.take()[1]
        if keyword in DIRECTIONS and self.peek() and self.peek()[1] == "wire":
            self.take()
        span = self.range()
        while True:
            start = self.peek()
            name = self.take_name()
            if keyword in DIRECTIONS:
                if name in module["directions"]:
                    raise Failure(f"{self.where(start)}: {name} is declared a port twice")
                module["directions"][name] = keyword
            if name in module["nets"] and module["nets"][name] != span:
                raise Failure(f"{self.where(start)}: {name} is declared twice with different ranges")
            if name in module["nets"] and keyword == "wire" and name not in module["directions"]:
                raise Failure(f"{self.where(start)}: wire {name} is declared twice")
            module["nets"][name] = span
            if self.peek() and self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def bits(self, module, name):
        span = module["nets"].get(name)
        if name not in module["nets"]:
            module["implicit"].add(name)
        if span is None:
            return (("net", name, None),)
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return tuple(("net", name, index) for index in range(msb, lsb + step, step))

    def expression(self, module):
        """An expression as its bits, most significant first."""
        token = self.peek()
        if token is None:
            raise Failure(f"{self.path} ends inside an expression")
        if token[1] == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() and self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if token[0] == "constant":
            self.take()
            return constant_bits(self.where(token), token[1])
        name = self.take_name()
        if not (self.peek() and self.peek()[1] == "["):
            return self.bits(module, name)
        span = module["nets"].get(name)
        if span is None:
            raise Failure(f"{self.where(token)}: {name} is not a declared vector")
        self.take("[")
        first = self.take_integer()
        last = first
        if self.peek() and self.peek()[1] == ":":
            self.take(":")
            last = self.take_integer()
        self.take("]")
        low, high = sorted(span)
        if not (low <= first <= high and low <= last <= high):
            raise Failure(f"{self.where(token)}: {name}[{first}:{last}] lies outside [{span[0]}:{span[1]}]")
        if (first - last) * (span[0] - span[1]) < 0:
            raise Failure(f"{self.where(token)}: {name}[{first}:{last}] runs against its declaration")
        step = -1 if first >= last else 1
        return tuple(("net", name, index) for index in range(first, last + step, step))

    def assign(self, module):
        self.take("assign")
        while True:
            start = self.peek()
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                raise Failure(f"{self.where(start)}: assign of {len(right)} bits to {len(left)}")
            for pair in zip(left, right):
                module["assigns"][pair] += 1
            if self.peek() and self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        start = self.peek()
        master = self.take_name()
        if self.peek() and self.peek()[1] == "#":
            raise Failure(f"{self.where()}: cannot parse parameters of {master}")
        name = self.take_name()
        if name in module["instances"]:
            raise Failure(f"{self.where(start)}: instance {name} is given twice")
        if self.peek() and self.peek()[1] == "[":
            raise Failure(f"{self.where()}: cannot parse the instance array {name}")
        pins = {}
        self.take("(")
        position = 0
        while self.peek() and self.peek()[1] != ")":
            if self.peek()[1] == ".":
                self.take(".")
                pin = self.take_name()
                self.take("(")
                bits = () if self.peek() and self.peek()[1] == ")" else self.expression(module)
                self.take(")")
            else:
                pin = f"#{position}"
                bits = self.expression(module)
            if pin in pins:
                raise Failure(f"{self.where(start)}: pin {pin} of {name} is connected twice")
            pins[pin] = bits
            position += 1
            if self.peek() and self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if any(pin.startswith("#") for pin in pins) and not all(pin.startswith("#") for pin in pins):
            raise Failure(f"{self.where(start)}: {name} mixes named and ordered connections")
        module["instances"][name] = (master, pins)


def bit_text(bits):
    if not bits:
        return "nothing"
    words = []
    for bit in bits:
        if bit[0] == "constant":
            words.append(f"1'b{bit[1]}")
        else:
            words.append(bit[1] if bit[2] is None else f"{bit[1]}[{bit[2]}]")
    return words[0] if len(words) == 1 else "{" + ", ".join(words) + "}"


def span_text(span):
    return "scalar" if span is None else f"[{span[0]}:{span[1]}]"


def counts(module):
    connections = sum(len(pins) for _, pins in module["instances"].values())
    masters = len({master for master, _ in module["instances"].values()})
    return (f"{len(module['ports'])} ports, {len(module['nets']) - len(module['directions'])} wires, "
            f"{len(module['instances'])} instances of {masters} masters, {connections} pin connections, "
            f"{sum(module['assigns'].values())} assigned bits")


def compare(view, database, differ):
    for name in view.keys() - database.keys():
        differ("modules", f"module {name}: only in the view")
    for name in database.keys() - view.keys():
        differ("modules", f"module {name}: only in the database netlist")

    for module_name in [name for name in view if name in database]:
        old = view[module_name]
        new = database[module_name]
        prefix = f"{module_name}: " if len(view) > 1 else ""

        # Ports
        if old["ports"] != new["ports"]:
            if set(old["ports"]) == set(new["ports"]):
                position = next(index for index, pair in enumerate(zip(old["ports"], new["ports"]))
                                if pair[0] != pair[1])
                differ("port order", f"{prefix}port {position + 1} is {old['ports'][position]} in the view and "
                       f"{new['ports'][position]} in the database netlist")
            for port in [port for port in old["ports"] if port not in new["ports"]]:
                differ("ports", f"{prefix}port {port}: only in the view")
            for port in [port for port in new["ports"] if port not in old["ports"]]:
                differ("ports", f"{prefix}port {port}: only in the database netlist")
        for port in [port for port in old["ports"] if port in new["directions"]]:
            pair = old["directions"][port], new["directions"][port]
            if pair[0] != pair[1]:
                differ("ports", f"{prefix}port {port}: {pair[0]} in the view, {pair[1]} in the database netlist")

        # Assigns
        for pair in sorted(old["assigns"] - new["assigns"], key=str):
            differ("assigns", f"{prefix}assign {bit_text(pair[:1])} = {bit_text(pair[1:])}: only in the view")
        for pair in sorted(new["assigns"] - old["assigns"], key=str):
            differ("assigns", f"{prefix}assign {bit_text(pair[:1])} = {bit_text(pair[1:])}: "
                   f"only in the database netlist")

        # Instances
        for name in sorted(old["instances"].keys() - new["instances"].keys()):
            differ("instances", f"{prefix}instance {name} ({old['instances'][name][0]}): only in the view")
        for name in sorted(new["instances"].keys() - old["instances"].keys()):
            differ("instances", f"{prefix}instance {name} ({new['instances'][name][0]}): "
                   f"only in the database netlist")
        for name in sorted(old["instances"].keys() & new["instances"].keys()):
            old_master, old_pins = old["instances"][name]
            new_master, new_pins = new["instances"][name]
            if old_master != new_master:
                differ("masters", f"{prefix}instance {name}: master {old_master} in the view, "
                       f"{new_master} in the database netlist")
            for pin in sorted(old_pins.keys() | new_pins.keys()):
                pair = old_pins.get(pin), new_pins.get(pin)
                if pair[0] != pair[1]:
                    texts = ["not listed" if bits is None else bit_text(bits) for bits in pair]
                    differ("connections", f"{prefix}instance {name} pin {pin}: {texts[0]} in the view, "
                           f"{texts[1]} in the database netlist")

        # Nets
        for net in sorted(old["nets"].keys() - new["nets"].keys()):
            differ("wires", f"{prefix}wire {net}: only in the view")
        for net in sorted(new["nets"].keys() - old["nets"].keys()):
            differ("wires", f"{prefix}wire {net}: only in the database netlist")
        for net in sorted(old["nets"].keys() & new["nets"].keys()):
            if old["nets"][net] != new["nets"][net]:
                differ("wires", f"{prefix}wire {net}: {span_text(old['nets'][net])} in the view, "
                       f"{span_text(new['nets'][net])} in the database netlist")
        for net in sorted(old["implicit"] ^ new["implicit"]):
            side = "view" if net in old["implicit"] else "database netlist"
            differ("wires", f"{prefix}net {net} is used without a declaration only in the {side}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", help="hand-off netlist")
    parser.add_argument("database", help="netlist written from the routed database")
    arguments = parser.parse_args()

    differences = []

    # The first few of each kind are shown, so that a list of moved fillers
    # cannot hide a changed master.
    def differ(topic, text):
        differences.append(topic)
        if differences.count(topic) <= SHOWN:
            print(f"DIFF {text}")

    try:
        view = Parser(arguments.view).parse()
        database = Parser(arguments.database).parse()
        for label, modules in (("view", view), ("database netlist", database)):
            for module in modules.values():
                print(f"netlist_match: {label} module {module['name']}: {counts(module)}")
                if module["implicit"]:
                    print(f"INFO {label} module {module['name']}: {len(module['implicit'])} nets used without "
                          f"a declaration")
        compare(view, database, differ)
    except Failure as failure:
        print(f"FAIL netlist_match: {failure}")
        return 1

    if differences:
        tally = Counter(differences)
        for topic in dict.fromkeys(differences):
            if tally[topic] > SHOWN:
                print(f"DIFF {tally[topic] - SHOWN} more in {topic}")
        topics = ", ".join(f"{topic} {tally[topic]}" for topic in dict.fromkeys(differences))
        count = f"{len(differences)} difference" + ("s" if len(differences) > 1 else "")
        print(f"FAIL netlist_match: {count} ({topics}) between {arguments.view} and {arguments.database}")
        return 1
    instances = sum(len(module["instances"]) for module in view.values())
    connections = sum(len(pins) for module in view.values() for _, pins in module["instances"].values())
    print(f"PASS netlist_match: {arguments.view} equals {arguments.database} in {len(view)} module{'s' if len(view) > 1 else ''}, "
          f"{instances} instances and {connections} pin connections")
    return 0


if __name__ == "__main__":
    sys.exit(main())

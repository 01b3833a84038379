#!/usr/bin/env python3
"""Standard cells and their area for each unit of a flat gate netlist."""

import argparse
import collections
import re
import sys
from pathlib import Path

ESTIMATE = {"lanes": 18000, "pilot loop": 4000, "fit engine": 6500, "everything else": 3500}

UNIT_OF_MODULE = {
    "aoa_lane": "lanes",
    "aoa_pilot_loop": "pilot loop",
    "aoa_sram_delay": "pilot loop",
    "aoa_fit_engine": "fit engine",
    "aoa_sram_coef": "fit engine",
}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},.;:=#]")


def read_liberty(paths):
    """{cell: (area, {pin: direction}, holds state, is a register, is a memory)} from the Liberty files."""
    cells = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        starts = [match for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text)]
        for index, match in enumerate(starts):
            body = text[match.end(): starts[index + 1].start() if index + 1 < len(starts) else len(text)]
            area = re.search(r"\barea\s*:\s*([\d.eE+-]+)", body)
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w$]+)"?\s*\)\s*\{\s*(?:[^{}]*?)direction\s*:\s*"?(\w+)"?', body):
                pins[pin.group(1)] = pin.group(2)
            for bus in re.finditer(r'\bbus\s*\(\s*"?([\w$]+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)"?', body):
                pins[bus.group(1)] = bus.group(2)
            register = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", body))
            memory = bool(re.search(r"\bmemory\s*\(", body))
            placed = register or memory or bool(re.search(r"clock_gating_integrated_cell|statetable\s*\(", body))
            cells.setdefault(match.group(1), (float(area.group(1)) if area else 0.0, pins, placed, register, memory))
    return cells


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def bare(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """The instances of one flat module, with each connection as a list of single-bit nets."""

    def __init__(self, path, top):
        self.ranges, self.ports, self.instances = {}, {}, []
        words = tokens(Path(path).read_text(errors="replace"))
        start = next((i for i in range(len(words) - 1) if words[i] == "module" and bare(words[i + 1]) == top), None)
        if start is None:
            sys.exit(f"unit_cells: module {top} is not in {path}")
        self.words, self.at = words, start + 2
        self.skip_to(";")
        while self.peek() != "endmodule":
            self.statement()

    def peek(self):
        return self.words[self.at]

    def take(self):
        self.at += 1
        return self.words[self.at - 1]

    def skip_to(self, word):
        while self.take() != word:
            pass

    def statement(self):
        head = self.take()
        if head in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            width = self.range()
            while True:
                name = bare(self.take())
                self.ranges[name] = width
                if head in ("input", "output", "inout"):
                    self.ports[name] = head
                if self.take() == ";":
                    return
        if head == "assign":
            left = self.expression()
            self.take()
            right = self.expression()
            self.take()
            self.instances.append(("$assign", f"$assign{len(self.instances)}", {"Y": left, "A": right}))
            return
        name = bare(self.take())
        if name == "#":
            sys.exit("unit_cells: parameterised instances are not expected in a gate netlist")
        self.take()
        pins = {}
        while self.peek() != ")":
            if self.take() == ".":
                pin = self.take()
                self.take()
                pins[pin] = self.expression() if self.peek() != ")" else []
                self.take()
        self.take()
        self.take()
        self.instances.append((head, name, pins))

    def range(self):
        if self.peek() != "[":
            return None
        self.take()
        high = int(self.take())
        self.take()
        low = int(self.take())
        self.take()
        return high, low

    def expression(self):
        """Bits from the highest down."""
        word = self.take()
        if word == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if "'" in word:
            size, value = word.split("'")
            value = value.lstrip("sS")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
            digits = value[1:].replace("_", "")
            number = int(re.sub(r"[xXzZ?]", "0", digits), base)
            width = int(size) if size else 32
            return [f"$const{(number >> bit) & 1}" for bit in reversed(range(width))]
        if word.isdigit():
            return [f"$const{(int(word) >> bit) & 1}" for bit in reversed(range(32))]
        name = bare(word)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            self.take()
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        width = self.ranges.get(name)
        if width:
            high, low = width
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


def instance_modules(rtl_top):
    """{instance name: module} for the instances of library-free modules in the top's source."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(rtl_top).read_text(), flags=re.S)
    found = {}
    for match in re.finditer(r"\b(aoa_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s+(\w+)\s*(?:\[[^\]]*\]\s*)?\(", text):
        found[match.group(2)] = match.group(1)
    return found


def unit_of_path(path, instances):
    """The unit and the top-level instance that a hierarchical name lies in."""
    for part in path.split(".")[:-1]:
        part = re.sub(r"\[.*?\]$", "", part)
        if part in instances:
            return UNIT_OF_MODULE.get(instances[part], "everything else"), part
    return "everything else", "(top)"


def attribute(netlist, library, instances):
    """{instance: unit}. Registers and placed cells go by their names, logic by the registers and ports that it feeds."""
    drivers, loads = {}, collections.defaultdict(list)
    for kind, name, pins in netlist.instances:
        directions = library[kind][1] if kind in library else {"Y": "output", "A": "input"}
        for pin, bits in pins.items():
            for bit in bits:
                if directions.get(pin) == "output":
                    drivers.setdefault(bit, name)
                else:
                    loads[bit].append(name)
    kinds = {name: kind for kind, name, _ in netlist.instances}
    outputs = {name: [bit for pin, bits in pins.items() if (library[kind][1] if kind in library else {"Y": "output"}).get(pin) == "output" for bit in bits]
               for kind, name, pins in netlist.instances}

    unit = {}
    for kind, name, _ in netlist.instances:
        if "." in name or (kind in library and library[kind][2]):
            unit[name] = unit_of_path(name, instances)

    def vote(name):
        tally = collections.Counter()
        for bit in outputs[name]:
            for reader in loads.get(bit, ()):
                if reader in unit:
                    tally[unit[reader]] += 1
            if bare(bit).split("[")[0] in netlist.ports:
                tally["everything else", "(top)"] += 1
        return tally.most_common(1)[0][0] if tally else ("everything else", "(top)")

    # Readers before their drivers, so each vote sees settled readers.
    state = {}
    for root in [name for _, name, _ in netlist.instances if name not in unit]:
        if root in state:
            continue
        stack = [(root, False)]
        while stack:
            name, done = stack.pop()
            if done:
                unit[name] = vote(name)
                state[name] = 2
                continue
            if state.get(name):
                continue
            state[name] = 1
            stack.append((name, True))
            for bit in outputs[name]:
                for reader in loads.get(bit, ()):
                    if reader not in unit and not state.get(reader):
                        stack.append((reader, False))
    return unit, kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="nembus_aoa")
    parser.add_argument("--rtl-top", required=True, help="the top module's source, for its instance names")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--by-instance", action="store_true", help="also list each top-level instance")
    args = parser.parse_args()

    library = read_liberty(args.lib)
    netlist = Netlist(args.netlist, args.top)
    missing = sorted({kind for kind, _, _ in netlist.instances if kind not in library and kind != "$assign"})
    if missing:
        sys.exit(f"unit_cells: no Liberty for {', '.join(missing)}")
    unit, kinds = attribute(netlist, library, instance_modules(args.rtl_top))

    macros = {name for name, kind in kinds.items() if kind in library and library[kind][4]}
    cells, registers, area = collections.Counter(), collections.Counter(), collections.Counter()
    by_instance = collections.Counter()
    for name, kind in kinds.items():
        if kind == "$assign" or name in macros:
            continue
        group, instance = unit[name]
        cells[group] += 1
        area[group] += library[kind][0]
        registers[group] += library[kind][3]
        by_instance[group, instance] += 1

    print(f"{'unit':<16} {'cells':>8} {'registers':>10} {'area um2':>12} {'estimate':>9} {'ratio':>6}")
    for group in ESTIMATE:
        print(f"{group:<16} {cells[group]:>8} {registers[group]:>10} {area[group]:>12.0f} {ESTIMATE[group]:>9} {cells[group] / ESTIMATE[group]:>6.2f}")
    total, estimate = sum(cells.values()), sum(ESTIMATE.values())
    print(f"{'total':<16} {total:>8} {sum(registers.values()):>10} {sum(area.values()):>12.0f} {estimate:>9} {total / estimate:>6.2f}")
    print(f"macros {len(macros)}, area {sum(library[kinds[name]][0] for name in macros):.0f} um2")
    if args.by_instance:
        print()
        for (group, instance), count in sorted(by_instance.items()):
            print(f"{group:<16} {instance:<24} {count:>8}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Hand-off views of two nhr releases, compared item by item."""

import argparse
import math
import os
import re
import sys
from collections import Counter

REQUIRED = [
    "nhr.lef", "nhr.v", "nhr_pins.txt", "nhr_scan_chains.txt",
    "nhr_SS.lib", "nhr_TT.lib", "nhr_FF.lib",
    "func.sdc", "shift.sdc", "bist.sdc", "nhr.spef", "nhr.gds",
]
VIEW_SUFFIXES = (".lef", ".v", ".txt", ".lib", ".sdc", ".spef", ".gds")

# ASAP7 buffers and hold buffers, the only cells that a hold ECO adds
BUFFER_MASTER = re.compile(r"^(BUF|HB\d)")
BUFFER_PINS = ("A", "Y")


class ParseError(Exception):
    pass


class Item:
    def __init__(self, title, binding):
        self.title = title
        self.binding = binding
        self.result = "equal"
        self.failed = False
        self.summary = []
        self.details = []
        self.table = []

    def fail(self, result):
        self.result = result
        self.failed = True


def read_text(path):
    with open(path, encoding="utf-8", errors="strict") as file:
        return file.read()


def listed(lines, limit):
    shown = list(lines)[:limit]
    rest = len(lines) - len(shown)
    if rest > 0:
        shown.append(f"... and {rest} more")
    return shown


def amount(count, noun, plural=None):
    return f"{count} {noun if count == 1 else plural or noun + 's'}"


def number(token):
    value = float(token)
    return f"{round(value, 4):g}"


# Files

def compare_files(old_dir, new_dir):
    item = Item("Files", True)
    names = set(REQUIRED)
    for folder in (old_dir, new_dir):
        if os.path.isdir(folder):
            names.update(name for name in os.listdir(folder)
                         if name.endswith(VIEW_SUFFIXES) and os.path.isfile(os.path.join(folder, name)))
    for label, folder in (("old", old_dir), ("new", new_dir)):
        if not os.path.isdir(folder):
            item.fail("missing")
            item.details.append(f"{label} folder {folder} does not exist")
            continue
        for name in sorted(names):
            path = os.path.join(folder, name)
            if not os.path.isfile(path):
                item.fail("missing")
                item.details.append(f"{name} is missing from the {label} views")
            elif os.path.getsize(path) == 0:
                item.fail("missing")
                item.details.append(f"{name} is empty in the {label} views")
    item.summary.append(f"{len(names)} view files looked for in each folder.")
    return item, sorted(names)


# LEF

class LefReader:
    TOKEN = re.compile(r'"[^"]*"|#.*|;|[^\s";]+')

    def __init__(self, path):
        self.path = path
        self.tokens = []
        for line_number, line in enumerate(read_text(path).splitlines(), 1):
            for match in self.TOKEN.finditer(line):
                if match.group(0).startswith("#"):
                    break
                self.tokens.append((match.group(0), line_number))
        self.position = 0

    def error(self, text):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise ParseError(f"{self.path} line {line}: {text}")

    def done(self):
        return self.position >= len(self.tokens)

    def next(self):
        if self.done():
            self.error("unexpected end of file")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)


def lef_statement(words):
    normal = []
    for word in words:
        try:
            normal.append(number(word))
        except ValueError:
            normal.append(word)
    return " ".join(normal)


def lef_geometry(reader):
    shapes = []
    layer = "-"
    while True:
        word = reader.next()
        if word == "END":
            return sorted(shapes)
        words = reader.statement()
        if word == "LAYER":
            if not words:
                reader.error("LAYER without a name")
            layer = " ".join(words)
            continue
        if word in ("RECT", "POLYGON"):
            mask = ""
            if words[:1] == ["MASK"]:
                mask = f"MASK {words[1]} "
                words = words[2:]
            try:
                coordinates = [float(value) for value in words]
            except ValueError:
                reader.error(f"{word} with a value that is not a number: {' '.join(words)}")
            if word == "RECT":
                if len(coordinates) != 4:
                    reader.error(f"RECT with {len(coordinates)} values")
                x0, y0, x1, y1 = coordinates
                coordinates = [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]
            elif len(coordinates) < 6 or len(coordinates) % 2:
                reader.error(f"POLYGON with {len(coordinates)} values")
            shapes.append((layer, f"{mask}{word} " + " ".join(f"{round(value, 4):g}" for value in coordinates)))
        else:
            shapes.append((layer, lef_statement([word] + words)))


def lef_pin(reader, name):
    pin = {"statements": [], "ports": []}
    while True:
        word = reader.next()
        if word == "END":
            end = reader.next()
            if end != name:
                reader.error(f"PIN {name} ends as {end}")
            pin["statements"].sort()
            pin["ports"].sort()
            return pin
        if word == "PORT":
            pin["ports"].append(tuple(lef_geometry(reader)))
        else:
            pin["statements"].append(lef_statement([word] + reader.statement()))


def lef_macro(reader, name):
    macro = {"statements": [], "pins": {}, "obstructions": []}
    while True:
        word = reader.next()
        if word == "END":
            end = reader.next()
            if end != name:
                reader.error(f"MACRO {name} ends as {end}")
            macro["statements"].sort()
            return macro
        if word == "PIN":
            pin_name = reader.next()
            if pin_name in macro["pins"]:
                reader.error(f"pin {pin_name} given twice")
            macro["pins"][pin_name] = lef_pin(reader, pin_name)
        elif word == "OBS":
            macro["obstructions"].extend(lef_geometry(reader))
        else:
            macro["statements"].append(lef_statement([word] + reader.statement()))


def parse_lef(path):
    reader = LefReader(path)
    header = []
    macros = {}
    while not reader.done():
        word = reader.next()
        if word == "MACRO":
            name = reader.next()
            macros[name] = lef_macro(reader, name)
        elif word == "UNITS":
            while True:
                unit = reader.next()
                if unit == "END":
                    if reader.next() != "UNITS":
                        reader.error("UNITS does not end as UNITS")
                    break
                header.append(lef_statement(["UNITS", unit] + reader.statement()))
        elif word == "END":
            if reader.next() != "LIBRARY":
                reader.error("END outside a section")
            if not reader.done():
                reader.error("text after END LIBRARY")
        elif word in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "PROPERTYDEFINITIONS", "SPACING"):
            reader.error(f"{word} section, which an abstract should not hold")
        else:
            header.append(lef_statement([word] + reader.statement()))
    if not macros:
        raise ParseError(f"{path}: no MACRO")
    return sorted(header), macros


def shape_difference(old_shapes, new_shapes):
    old_count = Counter(old_shapes)
    new_count = Counter(new_shapes)
    removed = sorted((old_count - new_count).elements())
    added = sorted((new_count - old_count).elements())
    return [f"only in old: {layer} {shape}" for layer, shape in removed] + \
        [f"only in new: {layer} {shape}" for layer, shape in added]


def compare_lef(old_path, new_path, limit):
    item = Item("Abstract (LEF)", True)
    old_header, old_macros = parse_lef(old_path)
    new_header, new_macros = parse_lef(new_path)
    differences = []

    for line in shape_difference([("header", text) for text in old_header], [("header", text) for text in new_header]):
        differences.append(line)
    for name in sorted(set(old_macros) ^ set(new_macros)):
        differences.append(f"macro {name} is only in the {'old' if name in old_macros else 'new'} LEF")

    for name in sorted(set(old_macros) & set(new_macros)):
        old = old_macros[name]
        new = new_macros[name]
        size = [text for text in new["statements"] if text.startswith("SIZE ")]
        supplies = [pin for pin, data in new["pins"].items()
                    if any(text in ("USE POWER", "USE GROUND") for text in data["statements"])]
        item.summary.append(f"Macro {name}: {', '.join(size) or 'no SIZE'}, {len(new['pins'])} pins "
                            f"({len(supplies)} supply), {len(new['obstructions'])} obstruction shapes.")

        # Macro statements
        for line in shape_difference([("macro", text) for text in old["statements"]],
                                     [("macro", text) for text in new["statements"]]):
            differences.append(f"{name} {line}")

        # Pins, supplies included
        for pin in sorted(set(old["pins"]) ^ set(new["pins"])):
            differences.append(f"{name} pin {pin} is only in the {'old' if pin in old['pins'] else 'new'} LEF")
        for pin in sorted(set(old["pins"]) & set(new["pins"])):
            old_pin = old["pins"][pin]
            new_pin = new["pins"][pin]
            for line in shape_difference([("", text) for text in old_pin["statements"]],
                                         [("", text) for text in new_pin["statements"]]):
                differences.append(f"{name} pin {pin} {line}")
            if len(old_pin["ports"]) != len(new_pin["ports"]):
                differences.append(f"{name} pin {pin} has {len(old_pin['ports'])} ports in the old LEF, "
                                   f"{len(new_pin['ports'])} in the new")
            old_shapes = [shape for port in old_pin["ports"] for shape in port]
            new_shapes = [shape for port in new_pin["ports"] for shape in port]
            for line in shape_difference(old_shapes, new_shapes):
                differences.append(f"{name} pin {pin} {line}")

        # Obstructions
        for line in shape_difference(old["obstructions"], new["obstructions"]):
            differences.append(f"{name} OBS {line}")

    if differences:
        item.fail("different")
        item.summary.append(f"{amount(len(differences), 'difference')}.")
        item.details = listed(differences, limit)
    return item


# Pin order

def pin_order(path):
    ports = {}
    order = []
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6:
            raise ParseError(f"{path} line {line_number}: {len(fields)} fields, not port side layer x y order")
        if fields[0] in ports:
            raise ParseError(f"{path} line {line_number}: port {fields[0]} given twice")
        ports[fields[0]] = " ".join(fields[1:])
        order.append(fields[0])
    if not ports:
        raise ParseError(f"{path}: no ports")
    return ports, order


def compare_pins(old_path, new_path, limit):
    item = Item("Pin order", True)
    old_ports, old_order = pin_order(old_path)
    new_ports, new_order = pin_order(new_path)
    differences = []
    for port in old_order:
        if port not in new_ports:
            differences.append(f"{port} is only in the old pin order")
        elif old_ports[port] != new_ports[port]:
            differences.append(f"{port}: old {old_ports[port]}, new {new_ports[port]}")
    differences.extend(f"{port} is only in the new pin order" for port in new_order if port not in old_ports)
    if not differences and old_order != new_order:
        position = next(index for index, (old, new) in enumerate(zip(old_order, new_order)) if old != new)
        differences.append(f"same ports, listed in another order from line {position + 1}: "
                           f"old {old_order[position]}, new {new_order[position]}")
    item.summary.append(f"{len(new_ports)} ports in the new pin order.")
    if differences:
        item.fail("different")
        item.summary.append(f"{amount(len(differences), 'difference')}.")
        item.details = listed(differences, limit)
    return item


# Scan chains

def scan_chains(path):
    chains = {}
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        where = f"{path} line {line_number}"
        if fields[0] == "chain":
            if len(fields) != 6 or fields[1] in chains:
                raise ParseError(f"{where}: chain header not understood: {line}")
            chains[fields[1]] = {"header": " ".join(fields[2:]), "length": fields[4], "flops": []}
        elif len(fields) == 3:
            chain, position, flop = fields
            if chain not in chains or position != str(len(chains[chain]["flops"])):
                raise ParseError(f"{where}: flop out of place: {line}")
            chains[chain]["flops"].append(flop)
        else:
            raise ParseError(f"{where}: line not understood: {line}")
    if not chains:
        raise ParseError(f"{path}: no chains")
    for chain, data in chains.items():
        if data["length"] != str(len(data["flops"])):
            raise ParseError(f"{path}: chain {chain} is {data['length']} long but lists {len(data['flops'])} flops")
    return chains


def compare_chains(old_path, new_path, limit):
    item = Item("Scan chains", True)
    old_chains = scan_chains(old_path)
    new_chains = scan_chains(new_path)
    differences = []
    for chain in sorted(set(old_chains) | set(new_chains), key=lambda name: int(name) if name.isdigit() else -1):
        if chain not in new_chains or chain not in old_chains:
            differences.append(f"chain {chain} is only in the {'old' if chain in old_chains else 'new'} list")
            continue
        old = old_chains[chain]
        new = new_chains[chain]
        if old["header"] != new["header"]:
            differences.append(f"chain {chain} header: old {old['header']}, new {new['header']}")
        if old["flops"] != new["flops"]:
            position = next((index for index, (a, b) in enumerate(zip(old["flops"], new["flops"])) if a != b),
                            min(len(old["flops"]), len(new["flops"])))
            old_flop = old["flops"][position] if position < len(old["flops"]) else "end of chain"
            new_flop = new["flops"][position] if position < len(new["flops"]) else "end of chain"
            kind = "the same flops in another order" if sorted(old["flops"]) == sorted(new["flops"]) else "other flops"
            differences.append(f"chain {chain} holds {kind}, first at position {position}: "
                               f"old {old_flop}, new {new_flop}")
    flops = sum(len(data["flops"]) for data in new_chains.values())
    item.summary.append(f"{len(new_chains)} chains and {flops} flops in the new list.")
    if differences:
        item.fail("different")
        item.summary.append(f"{len(differences)} of {len(set(old_chains) | set(new_chains))} chains differ.")
        item.details = listed(differences, limit)
    return item


# Netlist

VERILOG_TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+"
                           r"|[A-Za-z_][A-Za-z0-9_$]*|[()\[\]{}.,;:=#]|\S", re.S)
VERILOG_SINGLE = set("()[]{}.,;:=#_0123456789abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ")


def verilog_tokens(path):
    text = read_text(path)
    tokens = [token for token in VERILOG_TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    if any(len(token) == 1 and token not in VERILOG_SINGLE for token in tokens):
        for match in VERILOG_TOKEN.finditer(text):
            if len(match.group(0)) == 1 and match.group(0) not in VERILOG_SINGLE:
                line = text.count("\n", 0, match.start()) + 1
                raise ParseError(f"{path} line {line}: text not understood: {text[match.start():match.start() + 40]!r}")
    return tokens


class VerilogReader:
    def __init__(self, path):
        self.path = path
        self.tokens = verilog_tokens(path)
        self.position = 0

    def error(self, text):
        near = " ".join(self.tokens[max(0, self.position - 3):self.position + 3])
        raise ParseError(f"{self.path}: {text}, near '{near}'")

    def done(self):
        return self.position >= len(self.tokens)

    def next(self):
        try:
            token = self.tokens[self.position]
        except IndexError:
            self.error("unexpected end of file")
        self.position += 1
        return token

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            self.error(f"'{wanted}' expected, '{token}' found")

    def until(self, stop):
        words = []
        while True:
            token = self.next()
            if token == stop:
                return words
            words.append(token)

    def expression(self):
        # Tokens up to the closing parenthesis of a connection
        words = []
        depth = 0
        while True:
            token = self.next()
            if token in "({[" and len(token) == 1:
                depth += 1
            elif token in ")}]" and len(token) == 1:
                if depth == 0 and token == ")":
                    return "".join(words).strip() if words else None
                depth -= 1
            words.append(token + " " if token.startswith("\\") else token)


def parse_netlist(path):
    reader = VerilogReader(path)
    modules = {}
    while not reader.done():
        reader.expect("module")
        name = reader.next()
        if name in modules:
            reader.error(f"module {name} given twice")
        module = {"ports": {}, "instances": {}, "assigns": []}
        modules[name] = module
        if reader.tokens[reader.position] == "(":
            reader.next()
            reader.until(")")
        reader.expect(";")

        while True:
            word = reader.next()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout"):
                words = reader.until(";")
                width = ""
                if words[:1] == ["["]:
                    close = words.index("]")
                    width = "".join(words[:close + 1])
                    words = words[close + 1:]
                for port in "".join(words).split(","):
                    module["ports"][port] = f"{word} {width}".strip()
            elif word in ("wire", "tri", "supply0", "supply1"):
                reader.until(";")
            elif word == "assign":
                module["assigns"].append("".join(reader.until(";")))
            elif re.match(r"^(\\|[A-Za-z_])", word) and word not in ("parameter", "localparam", "reg", "always",
                                                                       "initial", "generate", "function", "task"):
                instance = read_instance(reader, word)
                if instance[0] in module["instances"]:
                    reader.error(f"instance {instance[0]} given twice")
                module["instances"][instance[0]] = instance[1:]
            else:
                reader.error(f"'{word}' is not a statement of a gate-level netlist")
    if not modules:
        raise ParseError(f"{path}: no module")
    return modules


def read_instance(reader, master):
    if reader.tokens[reader.position] == "#":
        reader.next()
        reader.expect("(")
        reader.expression()
    name = reader.next()
    reader.expect("(")
    connections = {}
    index = 0
    while True:
        token = reader.next()
        if token == ")":
            break
        if token == ",":
            continue
        if token == ".":
            pin = reader.next()
            reader.expect("(")
            connections[pin] = reader.expression()
        else:
            # Positional connection, named by its place
            reader.position -= 1
            words = []
            while reader.tokens[reader.position] not in (",", ")"):
                words.append(reader.next())
            connections[f"#{index}"] = "".join(words)
        index += 1
    reader.expect(";")
    return name, master, connections


class Joined:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def net_connections(instances):
    nets = {}
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            if net is not None:
                nets.setdefault(net, set()).add((name, pin))
    return nets


def counted(counter):
    ordered = sorted(counter.items(), key=lambda entry: (-entry[1], entry[0]))
    return ", ".join(f"{master} {count}" for master, count in ordered)


def compare_netlist(old_path, new_path, limit):
    item = Item("Netlist", True)
    old_modules = parse_netlist(old_path)
    new_modules = parse_netlist(new_path)
    for name in sorted(set(old_modules) ^ set(new_modules)):
        item.fail("different")
        item.details.append(f"module {name} is only in the {'old' if name in old_modules else 'new'} netlist")

    for module_name in sorted(set(old_modules) & set(new_modules)):
        old = old_modules[module_name]
        new = new_modules[module_name]
        label = f"{module_name}: " if len(old_modules) > 1 else ""

        # Ports and assignments
        ports = [f"port {port}: old {old['ports'].get(port, 'none')}, new {new['ports'].get(port, 'none')}"
                 for port in sorted(set(old["ports"]) | set(new["ports"]))
                 if old["ports"].get(port) != new["ports"].get(port)]
        if ports:
            item.fail("different")
            item.details.extend(label + line for line in listed(ports, limit))
        if sorted(old["assigns"]) != sorted(new["assigns"]):
            item.fail("different")
            item.details.append(f"{label}assign statements differ")

        # Cells added, removed and resized
        old_instances = old["instances"]
        new_instances = new["instances"]
        added = sorted(set(new_instances) - set(old_instances))
        removed = sorted(set(old_instances) - set(new_instances))
        resized = sorted(name for name in set(old_instances) & set(new_instances)
                         if old_instances[name][0] != new_instances[name][0])
        item.summary.append(f"{label}{len(old_instances)} cells in the old netlist and "
                            f"{len(new_instances)} in the new, {len(added)} added, {len(removed)} removed "
                            f"and {len(resized)} with another master.")
        if added:
            item.details.append(f"{label}added by master: {counted(Counter(new_instances[name][0] for name in added))}")
            item.details.extend(f"{label}added {name} ({new_instances[name][0]})" for name in added[:limit])
            if len(added) > limit:
                item.details.append(f"... and {len(added) - limit} more")
        if removed:
            item.fail("different")
            removed_masters = Counter(old_instances[name][0] for name in removed)
            item.details.append(f"{label}removed by master: {counted(removed_masters)}")
            item.details.extend(f"{label}removed {name} ({old_instances[name][0]})" for name in removed[:limit])
            if len(removed) > limit:
                item.details.append(f"... and {len(removed) - limit} more")
        if resized:
            item.fail("different")
            pairs = Counter(f"{old_instances[name][0]} to {new_instances[name][0]}" for name in resized)
            item.details.append(f"{label}masters changed: {counted(pairs)}")
            item.details.extend(f"{label}master of {name}: old {old_instances[name][0]}, new {new_instances[name][0]}"
                                for name in resized[:limit])

        # Nets joined through added buffers
        joined = Joined()
        buffers = set()
        for name in added:
            master, connections = new_instances[name]
            if BUFFER_MASTER.match(master) and sorted(connections) == sorted(BUFFER_PINS) \
                    and None not in connections.values():
                buffers.add(name)
                joined.join(connections[BUFFER_PINS[0]], connections[BUFFER_PINS[1]])
        others = [name for name in added if name not in buffers]
        if others:
            item.details.append(f"{label}{amount(len(others), 'added cell')} not buffers with A and Y connected: "
                                + ", ".join(others[:limit]))

        # Pins of old cells
        moved = []
        unexplained = []
        for name in sorted(set(old_instances) & set(new_instances)):
            old_connections = old_instances[name][1]
            new_connections = new_instances[name][1]
            for pin in sorted(set(old_connections) | set(new_connections)):
                old_net = old_connections.get(pin)
                new_net = new_connections.get(pin)
                if old_net == new_net:
                    continue
                if old_net is not None and new_net is not None and joined.find(old_net) == joined.find(new_net):
                    moved.append((name, pin))
                else:
                    unexplained.append(f"{name}/{pin}: old net {old_net or 'none'}, new net {new_net or 'none'}")
        moved_pins = set(moved)

        # Nets whose connections changed
        old_nets = net_connections(old_instances)
        new_nets = net_connections(new_instances)
        changed_nets = []
        unexplained_nets = []
        for net in sorted(set(old_nets) | set(new_nets)):
            difference = old_nets.get(net, set()) ^ new_nets.get(net, set())
            if not difference:
                continue
            changed_nets.append(net)
            if not all(name in buffers or (name, pin) in moved_pins for name, pin in difference):
                unexplained_nets.append(net)

        item.summary.append(f"{label}{amount(len(buffers), 'added buffer')}, "
                            f"{amount(len(moved), 'pin')} of old cells moved behind them, and "
                            f"{amount(len(changed_nets), 'net')} with other connections, "
                            f"{len(unexplained_nets)} of them changed other than by an added buffer.")
        unexplained_set = set(unexplained_nets)
        if unexplained:
            item.fail("different")
            item.details.append(f"{label}{amount(len(unexplained), 'pin')} of old cells changed net "
                                f"without an added buffer between:")
            item.details.extend(label + line for line in listed(unexplained, limit))
        if unexplained_nets:
            item.fail("different")
            item.details.append(f"{label}nets changed other than by an added buffer: "
                                + ", ".join(listed(unexplained_nets, limit)))
        explained_nets = [net for net in changed_nets if net not in unexplained_set]
        if explained_nets:
            item.details.append(f"{label}nets changed by added buffers: " + ", ".join(listed(explained_nets, limit)))
        if added and not item.failed:
            item.result = "buffers added" if not others else "cells added"
    item.summary.append("The connection check is approximate. A pin of an old cell may move to another net only "
                        "where added buffers join that net to its old one, and we do not check the buffers' order, "
                        "their logic sense or which side keeps the driver.")
    return item


# Liberty

LIBERTY_TOKEN = re.compile(r'\\[ \t\r]*\n|/\*.*?\*/|\n|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+|\S', re.S)


def liberty_tokens(path):
    tokens = []
    line = 1
    for token in LIBERTY_TOKEN.findall(read_text(path)):
        if token == "\n":
            tokens.append((token, line))
            line += 1
        elif token[0] == "\\" and token[-1] == "\n":
            line += 1
        elif token.startswith("/*") and token.endswith("*/") and len(token) >= 4:
            line += token.count("\n")
        elif token == '"':
            raise ParseError(f"{path} line {line}: string without its closing quote")
        else:
            tokens.append((token, line))
    return tokens


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def attribute(self, name, default=None):
        return self.attributes.get(name, default)


class LibertyReader:
    def __init__(self, path):
        self.path = path
        self.tokens = liberty_tokens(path)
        self.position = 0

    def error(self, text, line=None):
        if line is None:
            line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise ParseError(f"{self.path} line {line}: {text}")

    def peek(self, newlines=False):
        position = self.position
        while position < len(self.tokens):
            if newlines or self.tokens[position][0] != "\n":
                return self.tokens[position][0]
            position += 1
        return None

    def next(self, newlines=False):
        while self.position < len(self.tokens):
            token = self.tokens[self.position][0]
            self.position += 1
            if newlines or token != "\n":
                return token
        self.error("unexpected end of file")

    def library(self):
        kind = self.next()
        if kind != "library":
            self.error(f"'{kind}' where the library group should begin")
        group = self.group_after_name(kind)
        if group is None:
            self.error("library is not a group")
        if self.peek() is not None:
            self.error("text after the library group")
        return group

    def group_after_name(self, kind):
        line = self.tokens[self.position - 1][1]
        if self.next() != "(":
            self.error(f"'(' expected after {kind}")
        arguments = []
        while True:
            token = self.next()
            if token == ")":
                break
            if token in ("(", ";", "{", "}", ":"):
                self.error(f"'{token}' inside the parentheses of {kind}")
            if token != ",":
                arguments.append(token.strip('"'))
        following = self.peek(newlines=True)
        if following == "{" or (following == "\n" and self.peek() == "{"):
            self.next()
            group = Group(kind, arguments, line)
            self.body(group)
            return group
        if following == ";":
            self.next()
        elif following not in ("\n", "}", None):
            self.error(f"'{following}' after {kind}(...)")
        return arguments

    def body(self, group):
        while True:
            token = self.next()
            if token == "}":
                return
            if token == ";":
                continue
            if token in ("(", ")", "{", ":", ",") or token.startswith('"'):
                self.error(f"'{token}' where a statement of {group.kind} should begin")
            following = self.next()
            if following == ":":
                value = []
                while True:
                    word = self.peek(newlines=True)
                    if word in (";", "\n"):
                        self.next(newlines=True)
                        break
                    if word in ("}", None):
                        break
                    value.append(self.next(newlines=True).strip('"'))
                if not value:
                    self.error(f"attribute {token} without a value")
                group.attributes[token] = " ".join(value)
            elif following == "(":
                self.position -= 1
                found = self.group_after_name(token)
                if isinstance(found, Group):
                    group.groups.append(found)
                else:
                    group.complex[token] = found
            else:
                self.error(f"'{following}' after {token}")


def liberty_numbers(reader, arguments, line, what):
    values = []
    for argument in arguments:
        for text in argument.split(","):
            if text.strip():
                try:
                    value = float(text)
                except ValueError:
                    value = None
                if value is None or not math.isfinite(value):
                    reader.error(f"{what}: '{text.strip()}' is not a number", line)
                values.append(value)
    if not values:
        reader.error(f"{what} holds no numbers", line)
    return tuple(values)


def time_scale(reader, library):
    unit = library.attribute("time_unit", "1ns")
    match = re.fullmatch(r"(\d+(?:\.\d*)?)\s*(ps|ns|us)", unit.strip())
    if not match:
        reader.error(f"time_unit {unit} not understood", library.line)
    return float(match.group(1)) * {"ps": 1.0, "ns": 1000.0, "us": 1e6}[match.group(2)]


def arc_kind(timing_type):
    if timing_type.startswith(("setup", "recovery")):
        return "setup"
    if timing_type.startswith(("hold", "removal")):
        return "hold"
    if timing_type in ("rising_edge", "falling_edge"):
        return "clock to output"
    if timing_type.endswith("clock_tree_path"):
        return "clock insertion"
    return timing_type


def timing_arcs(reader, cell, pin_name, group, arcs):
    for timing in group.groups:
        if timing.kind != "timing":
            continue
        timing_type = timing.attribute("timing_type", "combinational")
        key = (cell, pin_name, timing.attribute("related_pin", "-"), timing_type)
        if "when" in timing.attributes:
            key = key[:3] + (f"{timing_type} when {timing.attribute('when')}",)
        while key in arcs:
            key = key[:3] + (key[3] + " (again)",)
        tables = {}
        for table in timing.groups:
            if "values" not in table.complex:
                reader.error(f"{table.kind} of a {timing_type} arc of {pin_name} has no values", table.line)
            axes = tuple(liberty_numbers(reader, table.complex[index], table.line, f"{table.kind} {index}")
                         for index in ("index_1", "index_2", "index_3") if index in table.complex)
            values = liberty_numbers(reader, table.complex["values"], table.line, f"{table.kind} values")
            tables[table.kind] = (axes, values)
        if not tables:
            reader.error(f"{timing_type} arc of {pin_name} has no tables", timing.line)
        arcs[key] = tables


def parse_liberty(path):
    reader = LibertyReader(path)
    library = reader.library()
    model = {"scale": time_scale(reader, library), "cells": {}, "pins": {}, "arcs": {}}
    cells = [group for group in library.groups if group.kind == "cell"]
    if not cells:
        reader.error("library holds no cell", library.line)
    for cell in cells:
        if len(cell.arguments) != 1:
            reader.error("cell without a single name", cell.line)
        name = cell.arguments[0]
        model["cells"][name] = cell.attribute("area", "-")
        groups = []
        for group in cell.groups:
            if group.kind in ("bus", "bundle"):
                groups.append(group)
                groups.extend(member for member in group.groups if member.kind == "pin")
            elif group.kind == "pin":
                groups.append(group)
        for group in groups:
            for pin_name in group.arguments:
                if group.kind == "pin" or any(member.kind == "timing" for member in group.groups):
                    model["pins"][(name, pin_name)] = (group.attribute("direction", "-"),
                                                       group.attribute("capacitance"))
                timing_arcs(reader, name, pin_name, group, model["arcs"])
    if not model["arcs"]:
        reader.error("no timing arcs in any cell", library.line)
    return model


def table_change(old_tables, new_tables, kinds, old_scale, new_scale):
    # Largest change by size, returned with its sign (new less old)
    largest = 0.0
    reshaped = False
    for kind in sorted(set(old_tables) | set(new_tables)):
        if not kind.startswith(kinds):
            continue
        if kind not in old_tables or kind not in new_tables:
            reshaped = True
            continue
        old_axes, old_values = old_tables[kind]
        new_axes, new_values = new_tables[kind]
        if old_axes != new_axes or len(old_values) != len(new_values):
            reshaped = True
        if len(old_values) == len(new_values):
            largest = max([largest] + [b * new_scale - a * old_scale for a, b in zip(old_values, new_values)], key=abs)
    return largest, reshaped


def arc_name(key):
    cell, pin, related, timing_type = key
    return f"{pin} from {related} {timing_type}" if related != "-" else f"{pin} {timing_type}"


def compare_liberty(corner, old_path, new_path, limit):
    item = Item(f"Timing model {corner}", True)
    old = parse_liberty(old_path)
    new = parse_liberty(new_path)
    if old["scale"] != new["scale"]:
        item.summary.append(f"Time units differ ({old['scale']:g} ps and {new['scale']:g} ps), "
                            f"and every change is given in ps.")

    # Interface
    # Arcs and pins added or removed fail, and changed values are reported.
    # A hold ECO moves setup, hold and clock-to-output figures by design, but
    # it never adds or removes a path through the boundary.
    interface = []
    for cell in sorted(set(old["cells"]) ^ set(new["cells"])):
        interface.append(f"cell {cell} is only in the {'old' if cell in old['cells'] else 'new'} model")
    for key in sorted(set(old["pins"]) ^ set(new["pins"])):
        interface.append(f"pin {key[1]} is only in the {'old' if key in old['pins'] else 'new'} model")
    for key in sorted(set(old["pins"]) & set(new["pins"])):
        if old["pins"][key][0] != new["pins"][key][0]:
            interface.append(f"pin {key[1]} direction: old {old['pins'][key][0]}, new {new['pins'][key][0]}")
    for key in sorted(set(old["arcs"]) - set(new["arcs"])):
        interface.append(f"arc removed: {arc_name(key)}")
    for key in sorted(set(new["arcs"]) - set(old["arcs"])):
        interface.append(f"arc added: {arc_name(key)}")
    if interface:
        item.fail("arcs or pins differ")
        item.details.extend(listed(interface, limit))

    # Values of the arcs in both
    changed = []
    by_kind = {}
    for key in sorted(set(old["arcs"]) & set(new["arcs"])):
        kind = arc_kind(key[3])
        totals = by_kind.setdefault(kind, [0, 0, 0.0, None])
        totals[0] += 1
        if old["arcs"][key] == new["arcs"][key]:
            continue
        scales = (old["scale"], new["scale"])
        delay, delay_reshaped = table_change(old["arcs"][key], new["arcs"][key],
                                             ("cell_", "rise_constraint", "fall_constraint"), *scales)
        transition, transition_reshaped = table_change(old["arcs"][key], new["arcs"][key],
                                                       ("rise_transition", "fall_transition"), *scales)
        reshaped = delay_reshaped or transition_reshaped
        changed.append((delay, transition, reshaped, key))
        totals[1] += 1
        if totals[3] is None or abs(delay) > abs(totals[2]):
            totals[2] = delay
            totals[3] = key

    capacitance = []
    for key in sorted(set(old["pins"]) & set(new["pins"])):
        old_load = old["pins"][key][1]
        new_load = new["pins"][key][1]
        if old_load != new_load:
            try:
                capacitance.append((abs(float(new_load) - float(old_load)), key[1], old_load, new_load))
            except (TypeError, ValueError):
                capacitance.append((0.0, key[1], old_load, new_load))

    arcs = sum(totals[0] for totals in by_kind.values())
    item.summary.append(f"{amount(arcs, 'arc')} in both models, {len(changed)} of them with other values, "
                        f"and {amount(len(capacitance), 'pin')} with another capacitance. "
                        f"Changes are new less old.")
    main_kinds = ["setup", "hold", "clock to output"]
    for kind in main_kinds + sorted(set(by_kind) - set(main_kinds)):
        count, changed_count, largest, where = by_kind.get(kind, [0, 0, 0.0, None])
        item.table.append((kind, str(count), str(changed_count), f"{largest:+.2f}" if where else "-",
                           arc_name(where) if where else "-"))

    if changed:
        if not item.failed:
            item.result = f"{len(changed)} {'arc' if len(changed) == 1 else 'arcs'} changed"
        changed.sort(key=lambda entry: (-abs(entry[0]), -abs(entry[1]), entry[3]))
        lines = [f"{arc_name(key)}: largest change {delay:+.2f} ps, transition {transition:+.2f} ps"
                 + (", tables of another size" if reshaped else "")
                 for delay, transition, reshaped, key in changed]
        item.details.append("arcs with changed values, largest first:")
        item.details.extend("  " + line for line in listed(lines, limit))
    if capacitance:
        capacitance.sort(key=lambda entry: (-entry[0], entry[1]))
        item.details.append("pins with another capacitance, largest change first:")
        item.details.extend("  " + line for line in
                            listed([f"{pin}: old {old_load}, new {new_load}"
                                    for _, pin, old_load, new_load in capacitance], limit))
    return item


# Constraints

def compare_sdc(name, old_path, new_path, limit):
    # Reported only. Each mode's port delays refer to the register clock pin
    # nearest the mean clock arrival on the extracted block, so new wiring
    # may pick another register without any fault.
    item = Item(f"Constraints {name}", False)

    def statements(path):
        return [line.strip() for line in read_text(path).splitlines()
                if line.strip() and not line.strip().startswith("#")]

    old = statements(old_path)
    new = statements(new_path)
    item.summary.append(f"{len(new)} statements in the new file.")
    if old != new:
        removed = Counter(old) - Counter(new)
        added = Counter(new) - Counter(old)
        item.result = "different"
        item.details = listed([f"only in old: {line}" for line in sorted(removed.elements())]
                              + [f"only in new: {line}" for line in sorted(added.elements())], limit)
    return item


# Report

def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def report(old_dir, new_dir, items):
    failed = any(item.failed for item in items)
    title = "nhr hand-off views compared"
    lines = [title, "=" * len(title), "",
             f"Old views: {os.path.abspath(old_dir)}", "",
             f"New views: {os.path.abspath(new_dir)}", ""]
    lines += rst_table(("Item", "Result", "Must be equal"),
                       [(item.title, item.result, "yes" if item.binding else "no") for item in items])
    lines.append("")
    for item in items:
        lines += [item.title, "-" * len(item.title), ""]
        if item.summary:
            lines += [" ".join(item.summary), ""]
        if item.table:
            lines += rst_table(("Arcs", "Compared", "Changed", "Largest change (ps)", "Arc"), item.table)
            lines.append("")
        if item.details:
            lines += ["::", ""] + ["    " + line for line in item.details] + [""]
    lines.append(f"COMPARE VIEWS {'FAIL' if failed else 'PASS'}")
    return "\n".join(lines) + "\n", failed


def not_compared(title, binding):
    item = Item(title, binding)
    item.fail("not compared")
    item.summary.append("Not compared, because a file is missing.")
    return item


def checked(title, binding, compare, *arguments):
    # A comparison that cannot read its files fails, and so does one that stops on an error.
    try:
        return compare(*arguments)
    except ParseError as error:
        item = Item(title, binding)
        item.fail("not read")
        item.details.append(str(error))
        return item
    except Exception as error:
        item = Item(title, binding)
        item.fail("not read")
        item.details.append(f"{type(error).__name__}: {error}")
        return item


def main():
    parser = argparse.ArgumentParser(description="Compare two sets of nhr hand-off views.")
    parser.add_argument("old_dir")
    parser.add_argument("new_dir")
    parser.add_argument("--out", help="write the report to this file too")
    parser.add_argument("--limit", type=int, default=10, help="differences listed per item (default 10)")
    arguments = parser.parse_args()
    old_dir = arguments.old_dir
    new_dir = arguments.new_dir
    limit = arguments.limit

    files, names = compare_files(old_dir, new_dir)
    items = [files]

    def both(name):
        return os.path.isfile(os.path.join(old_dir, name)) and os.path.isfile(os.path.join(new_dir, name))

    def paths(name):
        return os.path.join(old_dir, name), os.path.join(new_dir, name)

    single = [("Abstract (LEF)", "nhr.lef", compare_lef),
              ("Pin order", "nhr_pins.txt", compare_pins),
              ("Scan chains", "nhr_scan_chains.txt", compare_chains),
              ("Netlist", "nhr.v", compare_netlist)]
    for title, name, compare in single:
        if both(name):
            items.append(checked(title, True, compare, *paths(name), limit))
        else:
            items.append(not_compared(title, True))

    # Timing models, one a corner
    corners = sorted(match.group(1) for match in (re.fullmatch(r"nhr_(\w+)\.lib", name) for name in names) if match)
    for corner in corners:
        name = f"nhr_{corner}.lib"
        if both(name):
            items.append(checked(f"Timing model {corner}", True, compare_liberty, corner, *paths(name), limit))
        else:
            items.append(not_compared(f"Timing model {corner}", True))

    for name in names:
        if name.endswith(".sdc") and both(name):
            items.append(checked(f"Constraints {name}", False, compare_sdc, name, *paths(name), limit))

    text, failed = report(old_dir, new_dir, items)
    sys.stdout.write(text)
    if arguments.out:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out, "w", encoding="utf-8") as file:
            file.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Vectors, port map and fault table for the replay of nhr stuck-at patterns."""

import argparse
import hashlib
import random
import re
import sys

# Chain count and longest chain, taken from the chain file
CHAINS = 0
LONGEST = 0
CHAIN_TEST = -1
UNOBSERVED = -2
FAULT_CLASSES = ("DT", "PT", "TI", "BL", "RE", "UU", "AU", "ND", "AB")

# Inputs that the load_unload condition and test_setup hold at 1
HELD_HIGH = ("test_mode", "scan_en", "rst_n", "reg_rst_n")


class StilError(Exception):
    pass


def fail(message):
    print(f"STIL FAIL: {message}")
    sys.exit(1)


# Netlist ports and instances

def read_ports(netlist):
    """Top module and its port bits in declaration order, bus bits from bit 0 up."""
    inputs, outputs = [], []
    module = None
    with open(netlist) as file:
        header = True
        for line in file:
            if header:
                match = re.match(r"module\s+([A-Za-z_][A-Za-z0-9_]*)\b", line)
                if match:
                    module = match.group(1)
                    header = False
                continue
            words = line.split()
            if not words:
                continue
            if words[0] not in ("input", "output"):
                if words[0] == "wire":
                    break
                continue
            match = re.fullmatch(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*);", line.strip())
            if not match:
                raise StilError(f"unparsed port declaration in {netlist}: {line.strip()}")
            direction, high, low, name = match.groups()
            bits = [name] if high is None else [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]
            if int(low or 0) != 0:
                raise StilError(f"port {name} does not start at bit 0")
            (inputs if direction == "input" else outputs).extend(bits)
    if header or not inputs or not outputs:
        raise StilError(f"no module with ports in {netlist}")
    return module, inputs, outputs


def read_instances(netlist):
    """Master and pin connections of every instance of the flat netlist."""
    instances = {}
    text = open(netlist).read()
    start = re.search(r"^module\s", text, re.M)
    if not start:
        raise StilError(f"no module in {netlist}")
    body = text[text.index(");", start.start()) + 2:]
    pattern = re.compile(r"^ ([A-Za-z_][A-Za-z0-9_]*) (\\\S+ |[A-Za-z_][A-Za-z0-9_$]*) \((.*?)\);$", re.M | re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("input", "output", "wire", "assign"):
            continue
        plain = name[1:-1] if name.startswith("\\") else name
        pins = {}
        for pin, net in re.findall(r"\.([A-Za-z_][A-Za-z0-9_]*)\((.*?)\)(?:,|$)", connections.replace("\n", " ")):
            pins[pin] = net.strip()
        instances[plain] = (master, pins)
    return instances


def read_cell_pins(models):
    """Input and output pins of every cell and macro model."""
    pins = {}
    for model in models:
        text = open(model).read()
        for name, body in re.findall(r"^\s*module\s+(\w+)\s*\(?(.*?)endmodule", text, re.M | re.S):
            directions = {}
            for direction, names in re.findall(r"\b(input|output)\b(?:\s+(?:reg|wire|logic))?\s*(?:\[[^\]]+\])?\s*([^;()]*?);", body):
                for pin in names.split(","):
                    pin = pin.strip()
                    if re.fullmatch(r"\w+", pin):
                        directions[pin] = direction
            for direction, width, pin in re.findall(
                    r"\b(input|output)\s+(?:logic|reg|wire)?\s*(\[[^\]]+\])?\s*(\w+)\s*[,)]", body):
                directions.setdefault(pin, direction)
            pins[name] = directions
    return pins


def read_chains(chain_file):
    chains = {}
    members = {}
    for line in open(chain_file):
        words = line.split()
        if not words or line.startswith("#"):
            continue
        if words[0] == "chain":
            if len(words) != 6:
                raise StilError(f"unparsed chain line: {line.strip()}")
            number = int(words[1])
            inverted = [] if words[5] == "none" else [int(word) for word in words[5].split(",")]
            chains[number] = {"scan_in": words[2], "scan_out": words[3], "length": int(words[4]),
                              "inverted": set(inverted)}
            members[number] = []
        elif len(words) == 3:
            chain, position, name = int(words[0]), int(words[1]), words[2]
            if position != len(members[chain]):
                raise StilError(f"chain {chain} lists position {position} out of order")
            members[chain].append(name)
        else:
            raise StilError(f"unparsed chain line: {line.strip()}")
    if not chains or sorted(chains) != list(range(len(chains))):
        raise StilError(f"the chain file has chains {sorted(chains)[:4]}..., not 0 up without a gap")
    global CHAINS, LONGEST
    CHAINS = len(chains)
    LONGEST = max(chain["length"] for chain in chains.values())
    for number, chain in chains.items():
        chain["cells"] = members[number]
        if len(members[number]) != chain["length"]:
            raise StilError(f"chain {number} lists {len(members[number])} flops for a length of {chain['length']}")
        if any(position < 1 or position > chain["length"] for position in chain["inverted"]):
            raise StilError(f"chain {number} lists an inverted link outside positions 1 to {chain['length']}")
        # Each SDFH flop stores its SI and drives QN, so every flop inverts
        chain["output_inverted"] = (chain["length"] + len(chain["inverted"])) % 2
    return chains


# STIL tokens

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<ann>\{\*.*?\*\})
  | (?P<string>"[^"\n]*")
  | (?P<expr>'[^'\n]*')
  | (?P<punct>[{};=+!])
  | (?P<word>[A-Za-z0-9_#%./\\-]+)
""", re.X | re.S)


class Tokens:
    def __init__(self, text):
        self.items = []
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                line = text.count("\n", 0, position) + 1
                raise StilError(f"line {line}: cannot read {text[position:position + 20]!r}")
            kind = match.lastgroup
            if kind not in ("space", "comment"):
                self.items.append((kind, match.group(), match.start(), match.end()))
            position = match.end()
        self.text = text
        self.index = 0

    def line(self):
        start = self.items[min(self.index, len(self.items) - 1)][2]
        return self.text.count("\n", 0, start) + 1

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else ("end", "", len(self.text), len(self.text))

    def next(self):
        item = self.peek()
        if item[0] == "end":
            raise StilError("the file ends early")
        self.index += 1
        return item

    def expect(self, value):
        kind, text, _, _ = self.next()
        if text != value:
            self.index -= 1
            raise StilError(f"line {self.line()}: expected {value!r}, found {text!r}")

    def name(self):
        kind, text, _, _ = self.next()
        if kind != "string":
            self.index -= 1
            raise StilError(f"line {self.line()}: expected a quoted name, found {text!r}")
        return text[1:-1]

    def word(self):
        kind, text, _, _ = self.next()
        if kind != "word":
            self.index -= 1
            raise StilError(f"line {self.line()}: expected a word, found {text!r}")
        return text

    def accept(self, value):
        if self.peek()[1] == value:
            self.index += 1
            return True
        return False


# STIL blocks

def parse_header(tokens):
    tokens.expect("{")
    header = {}
    while not tokens.accept("}"):
        keyword = tokens.word()
        if keyword in ("Title", "Date", "Source"):
            header[keyword] = tokens.name()
            tokens.expect(";")
        elif keyword == "History":
            tokens.expect("{")
            while not tokens.accept("}"):
                tokens.expect("Ann")
                if tokens.next()[0] != "ann":
                    raise StilError(f"line {tokens.line()}: Ann without {{* *}}")
        else:
            raise StilError(f"line {tokens.line()}: Header statement {keyword} is outside the subset")
    return header


def parse_signals(tokens):
    tokens.expect("{")
    signals = {}
    order = []
    while not tokens.accept("}"):
        name = tokens.name()
        direction = tokens.word()
        if direction not in ("In", "Out"):
            raise StilError(f"line {tokens.line()}: signal {name} is {direction}, the subset has In and Out")
        tokens.expect(";")
        if name in signals:
            raise StilError(f"signal {name} is declared twice")
        signals[name] = direction
        order.append(name)
    return signals, order


def parse_group_expression(expression, signals, line):
    text = expression[1:-1].strip()
    members = []
    for part in text.split("+"):
        part = part.strip()
        if not re.fullmatch(r'"[^"]+"', part):
            raise StilError(f"line {line}: group expression {part!r} is outside the subset")
        name = part[1:-1]
        if name not in signals:
            raise StilError(f"line {line}: group member {name} is no signal")
        members.append(name)
    if len(set(members)) != len(members):
        raise StilError(f"line {line}: a group names a signal twice")
    return members


def parse_signal_groups(tokens, signals):
    tokens.expect("{")
    groups = {}
    while not tokens.accept("}"):
        name = tokens.name()
        tokens.expect("=")
        kind, expression, _, _ = tokens.next()
        if kind != "expr":
            raise StilError(f"line {tokens.line()}: group {name} is not a quoted expression")
        tokens.expect(";")
        if name in groups or name in signals:
            raise StilError(f"group {name} is declared twice or shadows a signal")
        groups[name] = parse_group_expression(expression, signals, tokens.line())
    return groups


def parse_scan_structures(tokens):
    tokens.expect("{")
    chains = {}
    while not tokens.accept("}"):
        tokens.expect("ScanChain")
        name = tokens.name()
        tokens.expect("{")
        chain = {"cells": [], "inverted": []}
        while not tokens.accept("}"):
            keyword = tokens.word()
            if keyword == "ScanLength":
                chain["length"] = int(tokens.word())
                tokens.expect(";")
            elif keyword in ("ScanIn", "ScanOut", "ScanMasterClock"):
                chain[keyword] = tokens.name()
                tokens.expect(";")
            elif keyword == "ScanCells":
                invert = False
                while not tokens.accept(";"):
                    if tokens.accept("!"):
                        invert = True
                        continue
                    chain["cells"].append(tokens.name())
                    chain["inverted"].append(invert)
                    invert = False
                chain["trailing_inversion"] = invert
            else:
                raise StilError(f"line {tokens.line()}: ScanChain statement {keyword} is outside the subset")
        for keyword in ("length", "ScanIn", "ScanOut", "ScanMasterClock"):
            if keyword not in chain:
                raise StilError(f"scan chain {name} has no {keyword}")
        chains[name] = chain
    return chains


def parse_time(expression, line):
    match = re.fullmatch(r"'\s*(\d+(?:\.\d+)?)\s*(ns|ps)\s*'", expression)
    if not match:
        raise StilError(f"line {line}: time {expression} is outside the subset")
    value = float(match.group(1))
    return value if match.group(2) == "ns" else value / 1000.0


def parse_timing(tokens, signals, groups):
    tokens.expect("{")
    tables = {}
    while not tokens.accept("}"):
        tokens.expect("WaveformTable")
        table_name = tokens.name()
        tokens.expect("{")
        period = None
        waves = {}
        while not tokens.accept("}"):
            keyword = tokens.word()
            if keyword == "Period":
                kind, expression, _, _ = tokens.next()
                period = parse_time(expression, tokens.line())
                tokens.expect(";")
            elif keyword == "Waveforms":
                tokens.expect("{")
                while not tokens.accept("}"):
                    reference = tokens.name()
                    members = groups.get(reference, [reference] if reference in signals else None)
                    if members is None:
                        raise StilError(f"line {tokens.line()}: waveform for unknown {reference}")
                    tokens.expect("{")
                    while not tokens.accept("}"):
                        characters = tokens.word()
                        tokens.expect("{")
                        events = {character: [] for character in characters}
                        while not tokens.accept("}"):
                            kind, expression, _, _ = tokens.next()
                            if kind != "expr":
                                raise StilError(f"line {tokens.line()}: expected an edge time, found {expression!r}")
                            time = parse_time(expression, tokens.line())
                            choices = tokens.word().split("/")
                            tokens.expect(";")
                            if len(choices) == 1:
                                choices = choices * len(characters)
                            if len(choices) != len(characters):
                                raise StilError(f"line {tokens.line()}: {len(choices)} events for {characters}")
                            for character, event in zip(characters, choices):
                                events[character].append((time, event))
                        for signal in members:
                            for character, wave in events.items():
                                known = waves.setdefault(signal, {})
                                if character in known and known[character] != wave:
                                    raise StilError(f"waveform {character} of {signal} is defined twice")
                                known[character] = wave
            else:
                raise StilError(f"line {tokens.line()}: WaveformTable statement {keyword} is outside the subset")
        tables[table_name] = {"period": period, "waves": waves}
    return tables


def parse_assignments(tokens):
    """Assignments up to the closing brace. Data may be split by white space."""
    assignments = []
    while not tokens.accept("}"):
        name = tokens.name()
        tokens.expect("=")
        pieces = []
        start = end = None
        while not tokens.accept(";"):
            kind, text, first, last = tokens.next()
            if kind != "word":
                raise StilError(f"line {tokens.line()}: data for {name} is outside the subset: {text!r}")
            if "\\" in text:
                raise StilError(f"line {tokens.line()}: data for {name} uses a \\ form outside the subset")
            pieces.append(text)
            start = first if start is None else start
            end = last
        if not pieces:
            raise StilError(f"line {tokens.line()}: no data for {name}")
        assignments.append((name, "".join(pieces), (start, end)))
    return assignments


def parse_statements(tokens, context):
    """Statements of a procedure, macro or pattern up to the closing brace."""
    statements = []
    while not tokens.accept("}"):
        kind, keyword, _, _ = tokens.next()
        line = tokens.line()
        if kind == "word" and keyword in ("W", "WaveformTable"):
            statements.append(("W", tokens.name(), line))
            tokens.expect(";")
        elif kind == "word" and keyword in ("C", "Condition", "V", "Vector"):
            tokens.expect("{")
            statements.append((keyword[0], parse_assignments(tokens), line))
        elif kind == "word" and keyword == "Shift" and context == "procedure":
            tokens.expect("{")
            inner = parse_statements(tokens, "shift")
            if len(inner) != 1 or inner[0][0] != "V":
                raise StilError(f"line {line}: a Shift block must hold exactly one V")
            statements.append(("Shift", inner[0][1], line))
        elif kind == "word" and keyword == "Ann":
            item = tokens.next()
            if item[0] != "ann":
                raise StilError(f"line {line}: Ann without {{* *}}")
            statements.append(("Ann", item[1][2:-2].strip(), line))
        elif kind == "word" and keyword in ("Call", "Macro") and context == "pattern":
            name = tokens.name()
            parameters = []
            if tokens.accept("{"):
                parameters = parse_assignments(tokens)
            else:
                tokens.expect(";")
            statements.append((keyword, (name, parameters), line))
        else:
            raise StilError(f"line {line}: statement {keyword!r} is outside the subset here")
    return statements


def parse_named_blocks(tokens, context):
    tokens.expect("{")
    blocks = {}
    while not tokens.accept("}"):
        name = tokens.name()
        tokens.expect("{")
        if name in blocks:
            raise StilError(f"{name} is defined twice")
        blocks[name] = parse_statements(tokens, context)
    return blocks


def parse_stil(text):
    tokens = Tokens(text)
    tokens.expect("STIL")
    if tokens.word() != "1.0":
        raise StilError("the file is not STIL 1.0")
    tokens.expect(";")
    stil = {}
    while tokens.peek()[0] != "end":
        keyword = tokens.word()
        if keyword in stil and keyword not in ("Pattern",):
            raise StilError(f"line {tokens.line()}: a second {keyword} block")
        if keyword == "Header":
            stil[keyword] = parse_header(tokens)
        elif keyword == "Signals":
            stil["Signals"], stil["order"] = parse_signals(tokens)
        elif keyword == "SignalGroups":
            stil[keyword] = parse_signal_groups(tokens, stil.get("Signals", {}))
        elif keyword == "ScanStructures":
            stil[keyword] = parse_scan_structures(tokens)
        elif keyword == "Timing":
            stil[keyword] = parse_timing(tokens, stil.get("Signals", {}), stil.get("SignalGroups", {}))
        elif keyword == "PatternBurst":
            name = tokens.name()
            tokens.expect("{")
            tokens.expect("PatList")
            tokens.expect("{")
            lists = []
            while not tokens.accept("}"):
                lists.append(tokens.name())
                tokens.expect(";")
            tokens.expect("}")
            stil[keyword] = (name, lists)
        elif keyword == "PatternExec":
            tokens.expect("{")
            tokens.expect("PatternBurst")
            stil[keyword] = tokens.name()
            tokens.expect(";")
            tokens.expect("}")
        elif keyword == "Procedures":
            stil[keyword] = parse_named_blocks(tokens, "procedure")
        elif keyword == "MacroDefs":
            stil[keyword] = parse_named_blocks(tokens, "procedure")
        elif keyword == "Pattern":
            if "Pattern" in stil:
                raise StilError("the subset has one Pattern block")
            name = tokens.name()
            tokens.expect("{")
            stil[keyword] = (name, parse_statements(tokens, "pattern"))
        else:
            raise StilError(f"line {tokens.line()}: block {keyword} is outside the subset")
    for keyword in ("Header", "Signals", "SignalGroups", "ScanStructures", "Timing", "PatternBurst",
                    "PatternExec", "Procedures", "MacroDefs", "Pattern"):
        if keyword not in stil:
            raise StilError(f"no {keyword} block")
    return stil


# Checks against the netlist, the chain file and the protocol

def check_declarations(stil, inputs, outputs, chains):
    signals = stil["Signals"]
    declared_in = [name for name in stil["order"] if signals[name] == "In"]
    declared_out = [name for name in stil["order"] if signals[name] == "Out"]
    for kind, declared, ports in (("input", declared_in, inputs), ("output", declared_out, outputs)):
        missing = sorted(set(ports) - set(declared))
        extra = sorted(set(declared) - set(ports))
        if missing or extra:
            raise StilError(f"{kind} signals differ from the netlist ports: missing {missing[:5]}, extra {extra[:5]}")

    groups = stil["SignalGroups"]
    not_pi = {"clk", "reg_clk", "test_mode", "scan_en"} | {f"scan_in[{k}]" for k in range(CHAINS)}
    wanted = {
        "all_inputs": set(inputs),
        "all_outputs": set(outputs),
        "pi": set(inputs) - not_pi,
        "po": set(outputs) - {f"scan_out[{k}]" for k in range(CHAINS)},
    }
    for name, members in wanted.items():
        if name not in groups:
            raise StilError(f"no signal group {name}")
        if set(groups[name]) != members:
            raise StilError(f"group {name} has {len(groups[name])} signals, not the {len(members)} of the protocol")
    for name, prefix in (("si", "scan_in"), ("so", "scan_out")):
        if groups.get(name) != [f"{prefix}[{k}]" for k in range(CHAINS)]:
            raise StilError(f"group {name} is not {prefix}[0] to {prefix}[{CHAINS - 1}] in order")

    structures = stil["ScanStructures"]
    if sorted(structures) != sorted(f"chain{k}" for k in range(CHAINS)):
        raise StilError(f"scan chains are {sorted(structures)[:4]}..., not chain0 to chain{CHAINS - 1}")
    readings = set()
    for number, chain in chains.items():
        declared = structures[f"chain{number}"]
        if declared["length"] != chain["length"] or len(declared["cells"]) != chain["length"]:
            raise StilError(f"chain{number} has ScanLength {declared['length']} and {len(declared['cells'])} cells,"
                            f" the chain file {chain['length']}")
        if (declared["ScanIn"], declared["ScanOut"]) != (chain["scan_in"], chain["scan_out"]):
            raise StilError(f"chain{number} runs from {declared['ScanIn']} to {declared['ScanOut']}")
        if declared["ScanMasterClock"] != "clk":
            raise StilError(f"chain{number} is clocked by {declared['ScanMasterClock']}")
        for position, (given, cell) in enumerate(zip(declared["cells"], chain["cells"])):
            if given != cell:
                raise StilError(f"chain{number} position {position} is {given}, the chain file has {cell}")
        # The ! marks are read either as the chain file's inverting links alone
        # or as every inversion of the bit on its way, QN included.
        marks = [index for index, invert in enumerate(declared["inverted"]) if invert]
        # A link at position length is the one into scan_out, which has no cell to mark
        links = sorted(position for position in chain["inverted"] if position < chain["length"])
        every = sorted(set(range(1, chain["length"])) ^ set(links))
        if marks == links and not declared.get("trailing_inversion"):
            readings.add("links")
        elif marks == every and declared.get("trailing_inversion"):
            readings.add("every inversion")
        else:
            raise StilError(f"chain{number}: the ! marks at {marks[:6]} match neither the inverting links {links[:6]}"
                            " nor every inversion through QN")
    if len(readings) > 1:
        raise StilError("the chains mark their inversions in two ways")
    return readings.pop()


def check_timing(stil, inputs, outputs):
    tables = stil["Timing"]
    if list(tables) != ["wft"]:
        raise StilError(f"waveform tables {list(tables)}, the subset has wft alone")
    table = tables["wft"]
    if table["period"] != 10.0:
        raise StilError(f"the period is {table['period']} ns, not 10 ns")
    waves = table["waves"]
    for signal in inputs:
        wanted = {"0": [(0.0, "D")], "1": [(0.0, "U")]}
        if signal == "clk":
            wanted["P"] = [(0.0, "D"), (5.0, "U"), (10.0, "D")]
        if waves.get(signal) != wanted:
            raise StilError(f"the waveforms of {signal} are {waves.get(signal)}, not the protocol's")
    for signal in outputs:
        wanted = {level: [(0.0, "X"), (4.0, level)] for level in "LHX"}
        if waves.get(signal) != wanted:
            raise StilError(f"the waveforms of {signal} are {waves.get(signal)}, not the protocol's")


def check_execution(stil):
    burst, lists = stil["PatternBurst"]
    if stil["PatternExec"] != burst:
        raise StilError(f"PatternExec runs {stil['PatternExec']}, the burst is {burst}")
    if lists != [stil["Pattern"][0]]:
        raise StilError(f"the burst lists {lists}, the pattern block is {stil['Pattern'][0]}")
    if sorted(stil["Procedures"]) != ["capture", "load_unload"]:
        raise StilError(f"procedures {sorted(stil['Procedures'])}, the subset has capture and load_unload")
    if sorted(stil["MacroDefs"]) != ["test_setup"]:
        raise StilError(f"macros {sorted(stil['MacroDefs'])}, the subset has test_setup")


# Expansion into vectors

class Expander:
    def __init__(self, stil, inputs, outputs):
        self.signals = stil["Signals"]
        self.groups = stil["SignalGroups"]
        self.waves = stil["Timing"]["wft"]["waves"]
        self.procedures = stil["Procedures"]
        self.macros = stil["MacroDefs"]
        self.inputs = inputs
        self.outputs = outputs
        self.chain_of_signal = {}
        for name, chain in stil["ScanStructures"].items():
            self.chain_of_signal[chain["ScanIn"]] = name + "_si"
            self.chain_of_signal[chain["ScanOut"]] = name + "_so"
        self.state = {}
        self.table = None
        self.vectors = []

    def members(self, reference, line):
        if reference in self.groups:
            return self.groups[reference]
        if reference in self.signals:
            return [reference]
        raise StilError(f"line {line}: {reference} is neither a signal nor a group")

    def assign(self, assignments, line, parameters=None, cycle=None):
        for reference, data, _ in assignments:
            members = self.members(reference, line)
            if len(data) != len(members):
                raise StilError(f"line {line}: {len(data)} characters for the {len(members)} signals of {reference}")
            for signal, character in zip(members, data):
                if character == "#":
                    if parameters is None:
                        raise StilError(f"line {line}: # outside a called procedure")
                    character = self.parameter(signal, reference, parameters, cycle, line)
                if character not in self.waves[signal]:
                    raise StilError(f"line {line}: {character!r} is no waveform of {signal}")
                self.state[signal] = character

    def parameter(self, signal, reference, parameters, cycle, line):
        if reference in ("si", "so"):
            name = self.chain_of_signal[signal]
        else:
            name = reference
        if name not in parameters:
            raise StilError(f"line {line}: no data {name} for {signal}")
        data, position = parameters[name]
        offset = self.groups[reference].index(signal) if reference not in ("si", "so") else 0
        index = (cycle if cycle is not None else 0) if reference in ("si", "so") else position + offset
        if index >= len(data):
            raise StilError(f"line {line}: data {name} runs out")
        return data[index]

    def vector(self, kind, load, observe, cycle):
        if self.table != "wft":
            raise StilError("a vector before W \"wft\"")
        for signal in self.inputs:
            if signal not in self.state:
                raise StilError(f"{signal} has no value in a {kind} vector")
        values = dict(self.state)
        self.vectors.append((kind, load, observe, cycle, values))

    def run_block(self, statements, kind, load, observe, parameters=None):
        # Strobes end with the procedure or macro that set them, so no
        # scan_out compare leaks from the shift into the capture vector.
        for signal in self.outputs:
            self.state.pop(signal, None)
        shifts = None
        for statement, body, line in statements:
            if statement == "W":
                if body != "wft":
                    raise StilError(f"line {line}: waveform table {body}")
                self.table = body
            elif statement == "C":
                self.assign(body, line, parameters)
            elif statement == "V":
                self.assign(body, line, parameters)
                self.vector(kind, load, observe, 0)
            elif statement == "Shift":
                lengths = {len(parameters[name][0]) for name in parameters if name.endswith(("_si", "_so"))}
                if len(lengths) != 1:
                    raise StilError(f"line {line}: scan data of lengths {sorted(lengths)}")
                shifts = lengths.pop()
                for cycle in range(shifts):
                    self.assign(body, line, parameters, cycle)
                    self.vector(kind, load, observe, cycle)
            elif statement == "Ann":
                pass
            else:
                raise StilError(f"line {line}: {statement} inside a procedure")
        for signal in self.outputs:
            self.state.pop(signal, None)
        return shifts


def expand(stil, inputs, outputs, chains):
    expander = Expander(stil, inputs, outputs)
    _, statements = stil["Pattern"]
    loads = 0
    captures_since_load = 0
    captures = {}
    current = None
    chain_test_seen = False
    for statement, body, line in statements:
        if statement == "W":
            if body != "wft":
                raise StilError(f"line {line}: waveform table {body}")
            expander.table = body
        elif statement == "Ann":
            match = re.fullmatch(r"pattern (\d+)", body)
            if body == "chain test":
                if loads != 0:
                    raise StilError(f"line {line}: the chain test is not at the start")
                chain_test_seen = True
            elif match and int(match.group(1)) != loads - 1:
                raise StilError(f"line {line}: Ann names pattern {match.group(1)} where pattern {loads - 1} is loaded")
        elif statement == "Macro":
            name, parameters = body
            if name != "test_setup" or parameters or loads:
                raise StilError(f"line {line}: Macro {name} is outside the subset here")
            expander.run_block(expander.macros[name], "setup", UNOBSERVED, UNOBSERVED)
        elif statement == "Call":
            name, given = body
            if name not in expander.procedures:
                raise StilError(f"line {line}: no procedure {name}")
            parameters = {}
            for reference, data, span in given:
                if reference in parameters:
                    raise StilError(f"line {line}: data {reference} given twice")
                parameters[reference] = (data, 0)
            if name == "load_unload":
                wanted = {f"chain{k}_{side}" for k in range(CHAINS) for side in ("si", "so")}
                if set(parameters) != wanted:
                    raise StilError(f"line {line}: load_unload takes chainN_si and chainN_so for every chain")
                if loads >= 2 and captures_since_load == 0:
                    raise StilError(f"line {line}: pattern {loads - 2} has no capture")
                if loads == 1 and captures_since_load:
                    raise StilError(f"line {line}: a capture inside the chain test")
                load = CHAIN_TEST if loads == 0 else loads - 1
                observe = UNOBSERVED if loads == 0 else (CHAIN_TEST if loads == 1 else loads - 2)
                check_scan_data(parameters, chains, loads, line)
                shifts = expander.run_block(expander.procedures[name], "shift", load, observe, parameters)
                if shifts != LONGEST:
                    raise StilError(f"line {line}: {shifts} shift cycles, not {LONGEST}")
                loads += 1
                captures_since_load = 0
                current = load
            elif name == "capture":
                if set(parameters) != {"pi", "po"}:
                    raise StilError(f"line {line}: capture takes pi and po")
                if loads < 2:
                    raise StilError(f"line {line}: a capture before pattern 0 is loaded")
                for reference in ("pi", "po"):
                    if len(parameters[reference][0]) != len(expander.groups[reference]):
                        raise StilError(f"line {line}: {reference} data is not one vector long")
                expander.run_block(expander.procedures[name], "capture", current, current, parameters)
                captures_since_load += 1
                captures[current] = captures_since_load
            else:
                raise StilError(f"line {line}: procedure {name} is outside the subset")
        else:
            raise StilError(f"line {line}: {statement} at pattern level is outside the subset")
    if not chain_test_seen:
        raise StilError("no Ann {* chain test *}")
    if loads < 2:
        raise StilError("no chain test of two load_unload calls")
    if loads > 2 and captures_since_load != 0:
        raise StilError("the last pattern is not unloaded")
    check_protocol(expander.vectors, inputs)
    return expander.vectors, loads - 2, captures


def check_scan_data(parameters, chains, loads, line):
    for number, chain in chains.items():
        load, _ = parameters[f"chain{number}_si"]
        unload, _ = parameters[f"chain{number}_so"]
        padding = LONGEST - chain["length"]
        if len(load) != LONGEST or len(unload) != LONGEST:
            raise StilError(f"line {line}: chain{number} data is not {LONGEST} characters long")
        if set(load) - set("01"):
            raise StilError(f"line {line}: chain{number}_si holds {sorted(set(load) - set('01'))}")
        if set(unload) - set("LHX"):
            raise StilError(f"line {line}: chain{number}_so holds {sorted(set(unload) - set('LHX'))}")
        if load[:padding] != "0" * padding:
            raise StilError(f"line {line}: chain{number}_si padding is not 0")
        if unload[LONGEST - padding:] != "X" * padding:
            raise StilError(f"line {line}: chain{number}_so padding is not X")
        if loads == 0:
            if load != ("0011" * LONGEST)[:LONGEST]:
                raise StilError(f"line {line}: the chain test does not load 0011 on chain{number}")
            if unload != "X" * LONGEST:
                raise StilError(f"line {line}: the first load_unload expects data on chain{number}")
        elif loads == 1:
            flush = ("0011" * LONGEST)[:LONGEST]
            expected = ""
            for cycle in range(LONGEST):
                if cycle < chain["length"]:
                    bit = int(flush[padding + cycle]) ^ chain["output_inverted"]
                    expected += "H" if bit else "L"
                else:
                    expected += "X"
            if unload != expected:
                first = next(cycle for cycle in range(LONGEST) if unload[cycle] != expected[cycle])
                raise StilError(f"line {line}: chain{number}_so of the chain test differs from the flush"
                                f" at cycle {first} ({unload[first]} for {expected[first]})")


def check_protocol(vectors, inputs):
    others = [signal for signal in inputs if signal not in HELD_HIGH + ("clk", "reg_clk")
              and not signal.startswith("scan_in[")]
    for kind, load, observe, cycle, values in vectors:
        where = f"{kind} vector of pattern {load}, cycle {cycle}"
        held = {"test_mode": "1", "reg_clk": "0"}
        if kind in ("setup", "shift"):
            held.update({signal: "1" for signal in ("scan_en", "rst_n", "reg_rst_n") if signal in values})
            held.update({signal: "0" for signal in others})
        if kind == "setup":
            held["clk"] = "0"
        else:
            held["clk"] = "P"
        if kind == "capture":
            held["scan_en"] = "0"
        for signal, value in held.items():
            if values[signal] != value:
                raise StilError(f"{where}: {signal} is {values[signal]}, the protocol holds it at {value}")
        for signal in inputs:
            if signal != "clk" and values[signal] == "P":
                raise StilError(f"{where}: {signal} pulses")


# Vector file for the bench

def hex_of(bits):
    value = 0
    for index, bit in enumerate(bits):
        value |= bit << index
    return format(value, "0{}x".format((len(bits) + 3) // 4))


def write_vectors(path, index_path, vectors, inputs, outputs, source):
    counts = {"patterns": set(), "strobes": 0}
    with open(path, "w") as file, open(index_path, "w") as index_file:
        file.write(f"# written by scripts/stil_vectors.py from {source}\n")
        index_file.write(f"# written by scripts/stil_vectors.py from {source}\n")
        index_file.write("# pattern (chain test -1), first vector, its byte offset, last vector that observes it\n")
        first_of = {}
        offsets = {}
        last_observed = {}
        for number, (kind, load, observe, cycle, values) in enumerate(vectors):
            offsets[number] = file.tell()
            if load not in first_of and kind != "setup":
                first_of[load] = number
            pulse = 1 if values["clk"] == "P" else 0
            driven = [1 if values[signal] == "1" else 0 for signal in inputs]
            care = [1 if values.get(signal, "X") in "LH" else 0 for signal in outputs]
            level = [1 if values.get(signal, "X") == "H" else 0 for signal in outputs]
            strobes = sum(care)
            if strobes:
                last_observed[observe] = number
                counts["strobes"] += strobes
            code = {"setup": 0, "shift": 1, "capture": 2}[kind]
            file.write(f"{number} {code} {load} {observe} {cycle} {pulse} {hex_of(driven)} {hex_of(care)}"
                       f" {hex_of(level)}\n")
        index_file.write(f"all 0 {offsets[0]} {len(vectors) - 1}\n")
        for load in sorted(first_of):
            if load in last_observed:
                index_file.write(f"{load} {first_of[load]} {offsets[first_of[load]]} {last_observed[load]}\n")
        # vector number -1 closes the file
        file.write("-1 0 0 0 0 0 0 0 0\n")
    return counts


def write_ports(path, module, inputs, outputs, source):
    """Port map of the bench: the packed input and output vectors in the reader's bit order."""
    with open(path, "w") as file:
        file.write(f"// Written by scripts/stil_vectors.py from {source}\n")
        file.write(f"localparam int INPUTS = {len(inputs)};\n")
        file.write(f"localparam int OUTPUTS = {len(outputs)};\n")
        file.write(f"localparam int WORDS_IN = {(len(inputs) + 3) // 4};\n")
        file.write(f"localparam int WORDS_OUT = {(len(outputs) + 3) // 4};\n\n")
        file.write("wire [INPUTS-1:0] driven;\nwire [OUTPUTS-1:0] observed;\n\n")
        file.write(f"{module} dut (\n")
        lines = []
        for bits, vector in ((inputs, "driven"), (outputs, "observed")):
            ports = {}
            for index, bit in enumerate(bits):
                name = bit.split("[")[0]
                ports.setdefault(name, []).append(index)
            for name, indices in ports.items():
                if len(indices) == 1 and "[" not in bits[indices[0]]:
                    lines.append(f"  .{name}({vector}[{indices[0]}])")
                else:
                    lines.append(f"  .{name}({vector}[{indices[-1]}:{indices[0]}])")
        file.write(",\n".join(lines) + "\n);\n\n")
        for function, bits in (("input_name", inputs), ("output_name", outputs)):
            file.write(f"function automatic string {function}(int index);\n  case (index)\n")
            for index, bit in enumerate(bits):
                file.write(f"    {index}: return \"{bit}\";\n")
            file.write("    default: return \"?\";\n  endcase\nendfunction\n\n")
        file.write("function automatic int output_chain(int index);\n  case (index)\n")
        for index, bit in enumerate(outputs):
            match = re.fullmatch(r"scan_out\[(\d+)\]", bit)
            if match:
                file.write(f"    {index}: return {match.group(1)};\n")
        file.write("    default: return -1;\n  endcase\nendfunction\n\n")
        clock = inputs.index("clk")
        file.write(f"localparam int CLOCK_INPUT = {clock};\n")


# Fault list

def read_faults(path, instances, cell_pins, inputs, outputs):
    faults = []
    header = None
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("#"):
            match = re.fullmatch(r"#\s*collapsed (\d+) of (\d+) faults", text)
            if match:
                header = (int(match.group(1)), int(match.group(2)))
            continue
        words = text.split()
        if words[0] not in FAULT_CLASSES:
            raise StilError(f"{path} line {number}: class {words[0]} is unknown")
        fault_class = words[0]
        if len(words) >= 3 and words[1] == "port":
            site, stuck, rest = ("port", words[2]), words[3] if len(words) > 3 else "", words[4:]
        else:
            site, stuck, rest = ("pin", words[1]), words[2] if len(words) > 2 else "", words[3:]
        if stuck not in ("SA0", "SA1"):
            raise StilError(f"{path} line {number}: {stuck!r} is neither SA0 nor SA1")
        pattern = None
        if rest:
            if len(rest) != 1 or not re.fullmatch(r"\d+|chain", rest[0]):
                raise StilError(f"{path} line {number}: unparsed pattern {' '.join(rest)!r}")
            pattern = CHAIN_TEST if rest[0] == "chain" else int(rest[0])
        if fault_class == "DT" and pattern is None:
            raise StilError(f"{path} line {number}: a DT fault without its pattern")
        fault = {"class": fault_class, "value": int(stuck[2]), "pattern": pattern, "line": number, "text": text}
        if site[0] == "port":
            if site[1] in inputs:
                fault.update(kind="input port", index=inputs.index(site[1]), name=site[1])
            elif site[1] in outputs:
                fault.update(kind="output port", index=outputs.index(site[1]), name=site[1])
            else:
                raise StilError(f"{path} line {number}: no port {site[1]}")
        else:
            if "/" not in site[1]:
                raise StilError(f"{path} line {number}: {site[1]} is not INSTANCE/PIN")
            instance, pin = site[1].rsplit("/", 1)
            bit = None
            match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if match:
                pin, bit = match.group(1), int(match.group(2))
            if instance not in instances:
                raise StilError(f"{path} line {number}: no instance {instance}")
            master, connections = instances[instance]
            direction = cell_pins.get(master, {}).get(pin)
            if direction is None:
                raise StilError(f"{path} line {number}: {master} has no pin {pin}")
            fault.update(kind=f"{direction} pin", instance=instance, pin=pin, bit=bit,
                         net=connections.get(pin), master=master)
        faults.append(fault)
    if header is None:
        raise StilError(f"{path} has no line '# collapsed N of M faults'")
    return faults, header


def reference(instance, pin, bit):
    name = instance if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", instance) else f"\\{instance} "
    return f"dut.{name}.{pin}" + (f"[{bit}]" if bit is not None else "")


def net_reference(net):
    """The bench's name of a plain connection, or None for a constant or a concatenation."""
    if net is None:
        return None
    if re.fullmatch(r"\\\S+", net):
        return f"dut.{net} "
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?", net):
        return f"dut.{net}"
    return None


def write_faults(path, table_path, drawn):
    with open(path, "w") as file, open(table_path, "w") as table:
        file.write("// Written by scripts/stil_vectors.py from the drawn faults\n")
        file.write(f"localparam int FAULTS = {len(drawn)};\n\n")
        file.write("task automatic apply_fault(int index);\n  case (index)\n")
        for index, fault in enumerate(drawn):
            value = f"1'b{fault['value']}"
            if fault["kind"] == "input port":
                file.write(f"    {index}: begin input_stuck[{fault['index']}] = 1'b1;"
                           f" input_stuck_value[{fault['index']}] = {value}; end\n")
            elif fault["kind"] == "output port":
                file.write(f"    {index}: begin output_stuck[{fault['index']}] = 1'b1;"
                           f" output_stuck_value[{fault['index']}] = {value}; end\n")
            else:
                file.write(f"    {index}: force {reference(fault['instance'], fault['pin'], fault['bit'])} = {value};\n")
        file.write("    default: ;\n  endcase\nendtask\n\n")
        # An input pin that differs from its own net shows that the force
        # stayed on the pin.
        file.write("function automatic bit pin_differs(int index);\n  case (index)\n")
        for index, fault in enumerate(drawn):
            net = net_reference(fault.get("net"))
            if fault["kind"] == "input pin" and net and fault["bit"] is None:
                file.write(f"    {index}: return {reference(fault['instance'], fault['pin'], None)} != {net};\n")
        file.write("    default: return 1'b0;\n  endcase\nendfunction\n\n")
        file.write("function automatic bit pin_checked(int index);\n  case (index)\n")
        for index, fault in enumerate(drawn):
            if fault["kind"] == "input pin" and net_reference(fault.get("net")) and fault["bit"] is None:
                file.write(f"    {index}: return 1'b1;\n")
        file.write("    default: return 1'b0;\n  endcase\nendfunction\n")
        table.write("# index class pattern kind fault\n")
        for index, fault in enumerate(drawn):
            pattern = "-" if fault["pattern"] is None else ("chain" if fault["pattern"] == CHAIN_TEST
                                                             else fault["pattern"])
            table.write(f"{index} {fault['class']} {pattern} {fault['kind'].replace(' ', '_')} {fault['text']}\n")


def draw_faults(faults, detected, redundant, seed):
    draw = random.Random(seed)
    chosen = []
    for fault_class, count in (("DT", detected), ("RE", redundant)):
        pool = [fault for fault in faults if fault["class"] == fault_class]
        if count < 0:
            count = len(pool)
        if len(pool) < count:
            raise StilError(f"the fault list has {len(pool)} {fault_class} faults, {count} are to be drawn")
        chosen.extend(draw.sample(pool, count))
    # List order keeps the compiled faults the same when only a class changes
    return sorted(chosen, key=lambda fault: fault["line"])


def count(text):
    """A number of faults to draw, or all of them."""
    return -1 if text == "all" else int(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--stil")
    parser.add_argument("--ports")
    parser.add_argument("--vectors")
    parser.add_argument("--index")
    parser.add_argument("--faults")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--detected", type=count, default=200)
    parser.add_argument("--redundant", type=count, default=50)
    parser.add_argument("--seed", type=int, default=1450)
    parser.add_argument("--fault-svh")
    parser.add_argument("--fault-table")
    arguments = parser.parse_args()

    try:
        module, inputs, outputs = read_ports(arguments.netlist)
        if arguments.ports:
            write_ports(arguments.ports, module, inputs, outputs, arguments.netlist.split("/")[-1])
            print(f"PORTS {len(inputs)} inputs, {len(outputs)} outputs")
        if arguments.stil:
            chains = read_chains(arguments.chains)
            text = open(arguments.stil).read()
            stil = parse_stil(text)
            reading = check_declarations(stil, inputs, outputs, chains)
            check_timing(stil, inputs, outputs)
            check_execution(stil)
            vectors, patterns, captures = expand(stil, inputs, outputs, chains)
            source = arguments.stil.split("/")[-1]
            if arguments.vectors:
                counts = write_vectors(arguments.vectors, arguments.index, vectors, inputs, outputs, source)
                digest = hashlib.md5(text.encode()).hexdigest()[:12]
                print(f"STIL {source} ({digest}): chain test and {patterns} patterns, {len(vectors)} vectors,"
                      f" {counts['strobes']} strobed bits, ! marks read as {reading}")
                sequences = sum(1 for number in captures.values() if number > 1)
                print(f"CAPTURES {sum(captures.values())} in all, {sequences} patterns with more than one")
        if arguments.faults:
            instances = read_instances(arguments.netlist)
            cell_pins = read_cell_pins(arguments.models)
            faults, header = read_faults(arguments.faults, instances, cell_pins, inputs, outputs)
            drawn = draw_faults(faults, arguments.detected, arguments.redundant, arguments.seed)
            write_faults(arguments.fault_svh, arguments.fault_table, drawn)
            classes = {}
            for fault in faults:
                classes[fault["class"]] = classes.get(fault["class"], 0) + 1
            listed = ", ".join(f"{count} {name}" for name, count in sorted(classes.items()))
            print(f"FAULTS {len(faults)} listed ({listed}; collapsed {header[0]} of {header[1]}),"
                  f" drew {sum(f['class'] == 'DT' for f in drawn)} DT and {sum(f['class'] == 'RE' for f in drawn)} RE"
                  f" with seed {arguments.seed}")
    except StilError as error:
        fail(str(error))
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail(f"{type(error).__name__}: {error}")


if __name__ == "__main__":
    main()

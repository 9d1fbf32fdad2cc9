#!/usr/bin/env python3
"""Map of the static drop of nhr from a sign-off IR run, as a small PNG."""

import argparse
import csv
import hashlib
import json
import math
import os
import struct
import subprocess
import sys
import tempfile
import tomllib
import zlib

import numpy

import clock_drop

RAILS = ("VDD", "VSS")
SUPPLY_V = 0.70
COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")

# Bump grid over the block
BUMP_PITCH_UM = 50.0
BUMP_OFFSET_UM = 25.0

# Picture geometry in pixels
PIXELS_PER_UM = 2
MARGIN = 24
PANEL_GAP = 40
BAR_HEIGHT = 14
TEXT_SCALE = 2
BUMP_RADIUS_UM = 7.0
MACRO_LABELS = {"service": "svc", "tunnel": "tun", "transport": "trn", "adjacency": "adj"}


class InputError(Exception):
    pass


# Rails

class Rail:
    def __init__(self, net, names, volts, x, y):
        self.net = net
        self.names = names
        self.volts = volts
        self.x = x
        self.y = y
        self.index = {name: position for position, name in enumerate(names)}

    def drops_mv(self, supply):
        if self.net == "VSS":
            return 1e3 * self.volts
        return 1e3 * (supply - self.volts)


# One row for each supply pin. Instances with more than one pin keep their
# worst, the way the clock-drop check reads them.
def read_rail(folder, net, supply=SUPPLY_V):
    path = os.path.join(folder, "ir", f"{net}.voltage.csv")
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    worst = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or any(column not in header for column in COLUMNS):
            raise InputError(f"{path} lacks the columns {', '.join(COLUMNS)}")
        fields = [header.index(column) for column in ("Instance", "X location", "Y location", "Voltage")]
        for line, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise InputError(f"{path} line {line} has {len(row)} fields against {len(header)} in the header, "
                                 "so the file is cut short or damaged")
            name = row[fields[0]].replace("\\", "")
            try:
                x, y, volts = (float(row[field]) for field in fields[1:])
            except ValueError:
                raise InputError(f"{path} line {line} has no number in a location or voltage field") from None
            if name in worst and (volts >= worst[name][0] if net == "VDD" else volts <= worst[name][0]):
                continue
            worst[name] = (volts, x, y)
    if not worst:
        raise InputError(f"{path} has no rows")

    names = list(worst)
    values = numpy.array([worst[name] for name in names])
    rail = Rail(net, names, values[:, 0], values[:, 1], values[:, 2])

    # A ground file read as the supply, or the reverse, would still give numbers.
    if net == "VDD" and (rail.volts.max() > supply + 1e-4 or rail.volts.min() < supply / 2):
        raise InputError(f"{path} holds {rail.volts.min():.4f} to {rail.volts.max():.4f} V, "
                         f"which is not a {supply:.3f} V supply")
    if net == "VSS" and (rail.volts.min() < -1e-4 or rail.volts.max() > supply / 2):
        raise InputError(f"{path} holds {rail.volts.min():.4f} to {rail.volts.max():.4f} V, which is not a ground")
    return rail


def read_rails(folder, supply=SUPPLY_V):
    rails = {net: read_rail(folder, net, supply) for net in RAILS}
    for net, other in (("VDD", "VSS"), ("VSS", "VDD")):
        missing = [name for name in rails[other].names if name not in rails[net].index]
        if missing:
            raise InputError(f"{len(missing)} instances of {other}.voltage.csv have no row in {net}.voltage.csv "
                             f"(first {missing[0]}), so one of the files is cut short")
    return rails


# Database

LAYOUT = r"""
set die [$block getDieArea]
puts "DIE [$block getDefUnits] [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts "MACRO [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
"""


# Clock cells are traced by the clock-drop check's own script, and the die
# and macros are listed in the same session.
def read_layout(odb):
    if not os.path.isfile(odb):
        raise InputError(f"{odb} is missing")
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "layout.tcl")
        with open(script, "w") as stream:
            stream.write(clock_drop.TRACE + LAYOUT)
        try:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", script],
                                    env=os.environ | {"CLOCK_DROP_ODB": odb},
                                    capture_output=True, text=True, timeout=1200)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise InputError(f"openroad could not read {odb}: {error}") from None

    layout = {"clock_cells": {}, "macros": [], "die": None}
    units = None
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] == ["MISSING"]:
            raise InputError(f"no clock net on port {words[1]} in {odb}")
        if words[:1] == ["CELL"]:
            layout["clock_cells"][words[1]] = words[2]
        if words[:1] == ["DIE"]:
            units = float(words[1])
            layout["die"] = tuple(int(word) / units for word in words[2:6])
        if words[:1] == ["MACRO"]:
            layout["macros"].append((words[1], words[2], *(int(word) for word in words[3:7])))
    if result.returncode != 0 or layout["die"] is None or not layout["clock_cells"] or not layout["macros"]:
        raise InputError(f"openroad did not list the die, macros and clock cells of {odb} (exit {result.returncode})")
    layout["macros"] = [(name, master, *(value / units for value in box)) for name, master, *box in layout["macros"]]
    return layout


def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    with open(path, "rb") as stream:
        content = stream.read()
    try:
        report = json.loads(content)
    except ValueError as error:
        raise InputError(f"{path} is not JSON: {error}") from None
    report["sha256"] = hashlib.sha256(content).hexdigest()
    return report


# The voltages belong to the database that the run judged, so a rebuilt
# database would put the clock cells in the wrong places.
def check_database(report, odb):
    hashes = {path: value for path, value in report.get("inputs", {}).items() if path.endswith(".odb")}
    if not hashes:
        raise InputError("report.json names no database among its inputs")
    key = os.path.normpath(odb)
    if key not in hashes:
        if len(hashes) != 1:
            raise InputError(f"report.json names {', '.join(hashes)} but not {odb}")
        key = next(iter(hashes))
    digest = hashlib.sha256()
    with open(odb, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    if digest.hexdigest() != hashes[key]:
        raise InputError(f"{odb} is not the database that the run judged ({key})")


# Bumps and feed points

def merge_settings(own, included):
    for key, value in included.items():
        if key not in own:
            own[key] = value
        elif isinstance(own[key], dict) and isinstance(value, dict):
            merge_settings(own[key], value)
        elif isinstance(own[key], list) and isinstance(value, list):
            own[key] = value + own[key]
    return own


# A configuration with the files that it includes, as sign-off reads it
def read_configuration(config):
    if not os.path.isfile(config):
        raise InputError(f"{config} is missing")
    with open(config, "rb") as stream:
        try:
            settings = tomllib.load(stream)
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{config} is not TOML: {error}") from None
    included = settings.pop("include", [])
    for path in [included] if isinstance(included, str) else included:
        merge_settings(settings, read_configuration(path))
    return settings


def read_sources(config):
    settings = read_configuration(config)
    sources = settings.get("power", {}).get("sources", {})
    for net in RAILS:
        if not sources.get(net):
            raise InputError(f"{config} has no power.sources.{net}")
    return {net: [(layer, float(x), float(y)) for layer, x, y in sources[net]] for net in RAILS}


def bumps_of(die):
    x_low, y_low, x_high, y_high = die
    bumps = []
    for i in range(int((x_high - x_low) // BUMP_PITCH_UM) + 1):
        for j in range(int((y_high - y_low) // BUMP_PITCH_UM) + 1):
            x = x_low + BUMP_OFFSET_UM + BUMP_PITCH_UM * i
            y = y_low + BUMP_OFFSET_UM + BUMP_PITCH_UM * j
            if x < x_high and y < y_high:
                bumps.append((x, y, "VDD" if (i + j) % 2 == 0 else "VSS"))
    return bumps


# Font, 5 pixels wide, rows top down. Letters with a descender have nine rows.
GLYPHS = {
    " ": (0, 0, 0, 0, 0, 0, 0),
    "0": (0x0E, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0E), "1": (0x04, 0x0C, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "2": (0x0E, 0x11, 0x01, 0x02, 0x04, 0x08, 0x1F), "3": (0x1F, 0x02, 0x04, 0x02, 0x01, 0x11, 0x0E),
    "4": (0x02, 0x06, 0x0A, 0x12, 0x1F, 0x02, 0x02), "5": (0x1F, 0x10, 0x1E, 0x01, 0x01, 0x11, 0x0E),
    "6": (0x06, 0x08, 0x10, 0x1E, 0x11, 0x11, 0x0E), "7": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x08, 0x08),
    "8": (0x0E, 0x11, 0x11, 0x0E, 0x11, 0x11, 0x0E), "9": (0x0E, 0x11, 0x11, 0x0F, 0x01, 0x02, 0x0C),
    "A": (0x0E, 0x11, 0x11, 0x11, 0x1F, 0x11, 0x11), "B": (0x1E, 0x11, 0x11, 0x1E, 0x11, 0x11, 0x1E),
    "C": (0x0E, 0x11, 0x10, 0x10, 0x10, 0x11, 0x0E), "D": (0x1C, 0x12, 0x11, 0x11, 0x11, 0x12, 0x1C),
    "E": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x1F), "F": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x10),
    "G": (0x0E, 0x11, 0x10, 0x17, 0x11, 0x11, 0x0F), "H": (0x11, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11),
    "I": (0x0E, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E), "J": (0x07, 0x02, 0x02, 0x02, 0x02, 0x12, 0x0C),
    "K": (0x11, 0x12, 0x14, 0x18, 0x14, 0x12, 0x11), "L": (0x10, 0x10, 0x10, 0x10, 0x10, 0x10, 0x1F),
    "M": (0x11, 0x1B, 0x15, 0x15, 0x11, 0x11, 0x11), "N": (0x11, 0x11, 0x19, 0x15, 0x13, 0x11, 0x11),
    "O": (0x0E, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E), "P": (0x1E, 0x11, 0x11, 0x1E, 0x10, 0x10, 0x10),
    "Q": (0x0E, 0x11, 0x11, 0x11, 0x15, 0x12, 0x0D), "R": (0x1E, 0x11, 0x11, 0x1E, 0x14, 0x12, 0x11),
    "S": (0x0F, 0x10, 0x10, 0x0E, 0x01, 0x01, 0x1E), "T": (0x1F, 0x04, 0x04, 0x04, 0x04, 0x04, 0x04),
    "U": (0x11, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E), "V": (0x11, 0x11, 0x11, 0x11, 0x11, 0x0A, 0x04),
    "W": (0x11, 0x11, 0x11, 0x15, 0x15, 0x15, 0x0A), "X": (0x11, 0x11, 0x0A, 0x04, 0x0A, 0x11, 0x11),
    "Y": (0x11, 0x11, 0x11, 0x0A, 0x04, 0x04, 0x04), "Z": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x10, 0x1F),
    "a": (0, 0, 0x0E, 0x01, 0x0F, 0x11, 0x0F), "b": (0x10, 0x10, 0x16, 0x19, 0x11, 0x11, 0x1E),
    "c": (0, 0, 0x0E, 0x10, 0x10, 0x11, 0x0E), "d": (0x01, 0x01, 0x0D, 0x13, 0x11, 0x11, 0x0F),
    "e": (0, 0, 0x0E, 0x11, 0x1F, 0x10, 0x0E), "f": (0x06, 0x09, 0x08, 0x1C, 0x08, 0x08, 0x08),
    "g": (0, 0, 0x0F, 0x11, 0x11, 0x11, 0x0F, 0x01, 0x0E), "h": (0x10, 0x10, 0x16, 0x19, 0x11, 0x11, 0x11),
    "i": (0x04, 0, 0x0C, 0x04, 0x04, 0x04, 0x0E), "j": (0x02, 0, 0x06, 0x02, 0x02, 0x02, 0x02, 0x12, 0x0C),
    "k": (0x10, 0x10, 0x12, 0x14, 0x18, 0x14, 0x12), "l": (0x0C, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "m": (0, 0, 0x1A, 0x15, 0x15, 0x11, 0x11), "n": (0, 0, 0x16, 0x19, 0x11, 0x11, 0x11),
    "o": (0, 0, 0x0E, 0x11, 0x11, 0x11, 0x0E), "p": (0, 0, 0x1E, 0x11, 0x11, 0x11, 0x1E, 0x10, 0x10),
    "q": (0, 0, 0x0F, 0x11, 0x11, 0x11, 0x0F, 0x01, 0x01), "r": (0, 0, 0x16, 0x19, 0x10, 0x10, 0x10),
    "s": (0, 0, 0x0F, 0x10, 0x0E, 0x01, 0x1E), "t": (0x08, 0x08, 0x1C, 0x08, 0x08, 0x09, 0x06),
    "u": (0, 0, 0x11, 0x11, 0x11, 0x13, 0x0D), "v": (0, 0, 0x11, 0x11, 0x11, 0x0A, 0x04),
    "w": (0, 0, 0x11, 0x11, 0x15, 0x15, 0x0A), "x": (0, 0, 0x11, 0x0A, 0x04, 0x0A, 0x11),
    "y": (0, 0, 0x11, 0x11, 0x11, 0x11, 0x0F, 0x01, 0x0E), "z": (0, 0, 0x1F, 0x02, 0x04, 0x08, 0x1F),
    ".": (0, 0, 0, 0, 0, 0x0C, 0x0C), ",": (0, 0, 0, 0, 0, 0x0C, 0x0C, 0x04, 0x08),
    "-": (0, 0, 0, 0x1F, 0, 0, 0), "+": (0, 0x04, 0x04, 0x1F, 0x04, 0x04, 0),
    "/": (0, 0x01, 0x02, 0x04, 0x08, 0x10, 0), "(": (0x02, 0x04, 0x08, 0x08, 0x08, 0x04, 0x02),
    ")": (0x08, 0x04, 0x02, 0x02, 0x02, 0x04, 0x08), ":": (0, 0x0C, 0x0C, 0, 0x0C, 0x0C, 0),
    "_": (0, 0, 0, 0, 0, 0, 0x1F), "=": (0, 0, 0x1F, 0, 0x1F, 0, 0),
    "%": (0x18, 0x19, 0x02, 0x04, 0x08, 0x13, 0x03),
}
GLYPH_ADVANCE = 6
LINE_HEIGHT = 11


# Palette: the colour scale first, then the drawing colours
SCALE_STEPS = 64
VIRIDIS = ((68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37))
WHITE, BLACK, EMPTY, RED, MAGENTA = range(SCALE_STEPS, SCALE_STEPS + 5)


def palette():
    anchors = numpy.array(VIRIDIS, dtype=float)
    positions = numpy.linspace(0.0, 1.0, len(VIRIDIS))
    steps = numpy.linspace(0.0, 1.0, SCALE_STEPS)
    colours = [tuple(int(round(numpy.interp(step, positions, anchors[:, channel]))) for channel in range(3))
               for step in steps]
    colours += [(255, 255, 255), (0, 0, 0), (200, 200, 200), (230, 20, 20), (255, 0, 255)]
    return colours


class Canvas:
    def __init__(self, width, height):
        self.pixels = numpy.full((height, width), WHITE, dtype=numpy.uint8)

    def box(self, left, top, width, height, colour):
        self.pixels[max(top, 0):max(top + height, 0), max(left, 0):max(left + width, 0)] = colour

    def outline(self, left, top, width, height, colour):
        self.box(left, top, width, 1, colour)
        self.box(left, top + height - 1, width, 1, colour)
        self.box(left, top, 1, height, colour)
        self.box(left + width - 1, top, 1, height, colour)

    # A coloured ring between two black ones, which shows on any part of the scale
    def ring(self, x, y, radius, colour):
        reach = int(radius) + 3
        rows, columns = numpy.mgrid[-reach:reach + 1, -reach:reach + 1]
        distance = numpy.abs(numpy.hypot(rows, columns) - radius)
        for limit, shade in ((2.0, BLACK), (1.0, colour)):
            for row, column in zip(*numpy.nonzero(distance <= limit)):
                top, left = y + row - reach, x + column - reach
                if 0 <= top < self.pixels.shape[0] and 0 <= left < self.pixels.shape[1]:
                    self.pixels[top, left] = shade

    def text(self, left, top, words, colour, scale=TEXT_SCALE):
        for character in words:
            glyph = GLYPHS.get(character)
            if glyph is None:
                raise InputError(f"the picture's font has no {character!r}")
            for row, bits in enumerate(glyph):
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.box(left + column * scale, top + row * scale, scale, scale, colour)
            left += GLYPH_ADVANCE * scale
        return left

    def write_png(self, path, remarks):
        height, width = self.pixels.shape
        rows = numpy.hstack([numpy.zeros((height, 1), dtype=numpy.uint8), self.pixels]).tobytes()

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        content = b"\x89PNG\r\n\x1a\n"
        content += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
        content += chunk(b"PLTE", bytes(value for colour in palette() for value in colour))
        for key, value in remarks.items():
            content += chunk(b"tEXt", key.encode("latin-1") + b"\0" + value.encode("latin-1"))
        content += chunk(b"IDAT", zlib.compress(rows, 9))
        content += chunk(b"IEND", b"")
        with open(path, "wb") as stream:
            stream.write(content)


def text_width(words, scale=TEXT_SCALE):
    return GLYPH_ADVANCE * scale * len(words) - scale


def read_png_text(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    with open(path, "rb") as stream:
        content = stream.read()
    if not content.startswith(b"\x89PNG\r\n\x1a\n"):
        raise InputError(f"{path} is not a PNG")
    remarks, position = {}, 8
    while position + 8 <= len(content):
        length, kind = struct.unpack(">I4s", content[position:position + 8])
        if kind == b"tEXt":
            key, _, value = content[position + 8:position + 8 + length].partition(b"\0")
            remarks[key.decode("latin-1")] = value.decode("latin-1")
        position += length + 12
    return remarks


# Round scale tops, so that a tick lands on every label
def scale_top(worst):
    for step in (0.5, 1.0, 2.0, 5.0, 10.0, 20.0, 50.0):
        if worst / step <= 9:
            return step * max(1, math.ceil(worst / step - 1e-9)), step
    raise InputError(f"a drop of {worst:.1f} mV is beyond the picture's scale")


def binned(x, y, values, die):
    columns = math.ceil(die[2] - die[0])
    rows = math.ceil(die[3] - die[1])
    column = numpy.clip(((x - die[0]) // 1.0).astype(int), 0, columns - 1)
    row = numpy.clip(((y - die[1]) // 1.0).astype(int), 0, rows - 1)
    grid = numpy.full(rows * columns, -numpy.inf)
    numpy.maximum.at(grid, row * columns + column, values)
    return grid.reshape(rows, columns)


def draw_panel(canvas, left, top, grid, top_mv, step, caption, layout, sources):
    die = layout["die"]
    rows, columns = grid.shape
    scale = PIXELS_PER_UM
    canvas.text(left, top, caption, BLACK)
    top += LINE_HEIGHT * TEXT_SCALE + 6

    levels = numpy.clip(numpy.round(grid / top_mv * (SCALE_STEPS - 1)), 0, SCALE_STEPS - 1).astype(numpy.uint8)
    levels[~numpy.isfinite(grid)] = EMPTY
    image = numpy.repeat(numpy.repeat(levels[::-1], scale, axis=0), scale, axis=1)
    canvas.pixels[top:top + rows * scale, left:left + columns * scale] = image
    canvas.outline(left - 1, top - 1, columns * scale + 2, rows * scale + 2, BLACK)

    def place(x, y):
        return left + int(round((x - die[0]) * scale)), top + rows * scale - 1 - int(round((y - die[1]) * scale))

    for name, _, x_low, y_low, x_high, y_high in layout["macros"]:
        x0, y0 = place(x_low, y_high)
        x1, y1 = place(x_high, y_low)
        canvas.outline(x0, y0, x1 - x0 + 1, y1 - y0 + 1, BLACK)
        table, _, bank = name.split(".")[-2].removeprefix("u_").partition("_bank")
        canvas.text(x0 + 3, y0 + 3, MACRO_LABELS.get(table, table[:3]) + bank, BLACK, 1)

    for x, y, net in layout["bumps"]:
        canvas.ring(*place(x, y), BUMP_RADIUS_UM * scale, RED if net == "VDD" else WHITE)
    for net in RAILS:
        for _, x, y in sources[net]:
            column, row = place(x, y)
            canvas.box(column - 2, row - 2, 5, 5, BLACK)
            canvas.box(column - 1, row - 1, 3, 3, RED if net == "VDD" else WHITE)
    for x, y, kind in layout["clock_places"]:
        column, row = place(x, y)
        if kind == "clock gates":
            canvas.box(column - 3, row - 3, 7, 7, BLACK)
            canvas.box(column - 2, row - 2, 5, 5, WHITE)
        else:
            canvas.box(column, row, 2, 2, MAGENTA)
    top += rows * scale + 10

    # Colour bar with labels in mV
    width = columns * scale
    for position in range(width):
        canvas.box(left + position, top, 1, BAR_HEIGHT, int(position * SCALE_STEPS / width))
    canvas.outline(left - 1, top - 1, width + 2, BAR_HEIGHT + 2, BLACK)
    ticks = int(round(top_mv / step))
    for tick in range(ticks + 1):
        column = left + min(int(round(tick * width / ticks)), width - 1)
        canvas.box(column, top + BAR_HEIGHT, 1, 5, BLACK)
        label = f"{tick * step:g}"
        canvas.text(column - text_width(label) // 2, top + BAR_HEIGHT + 8, label, BLACK)


def draw(rails, layout, sources, supply, title):
    vdd = rails["VDD"].drops_mv(supply)
    vss = rails["VSS"].drops_mv(supply)
    order = numpy.array([rails["VSS"].index[name] for name in rails["VDD"].names])
    total = vdd + vss[order]
    grids = [
        binned(rails["VDD"].x, rails["VDD"].y, vdd, layout["die"]),
        binned(rails["VSS"].x, rails["VSS"].y, vss, layout["die"]),
        binned((rails["VDD"].x + rails["VSS"].x[order]) / 2, (rails["VDD"].y + rails["VSS"].y[order]) / 2,
               total, layout["die"]),
    ]

    # Both rails on one scale, so that they compare at a glance
    rail_top, rail_step = scale_top(max(vdd.max(), vss.max()))
    sum_top, sum_step = scale_top(total.max())
    panels = [
        (grids[0], rail_top, rail_step, f"VDD drop (mV), worst {vdd.max():.2f}"),
        (grids[1], rail_top, rail_step, f"VSS rise (mV), worst {vss.max():.2f}"),
        (grids[2], sum_top, sum_step, f"VDD + VSS (mV), worst {total.max():.2f}"),
    ]

    rows, columns = grids[0].shape
    panel_width = columns * PIXELS_PER_UM
    width = 2 * MARGIN + 3 * panel_width + 2 * PANEL_GAP
    map_top = MARGIN + 2 * LINE_HEIGHT * TEXT_SCALE
    key_top = map_top + LINE_HEIGHT * TEXT_SCALE + 6 + rows * PIXELS_PER_UM + 10 + BAR_HEIGHT + 8 + \
        LINE_HEIGHT * TEXT_SCALE + 16
    height = key_top + 2 * (LINE_HEIGHT * TEXT_SCALE + 8) + MARGIN
    canvas = Canvas(width, height)
    canvas.text(MARGIN, MARGIN, title, BLACK)
    for number, panel in enumerate(panels):
        draw_panel(canvas, MARGIN + number * (panel_width + PANEL_GAP), map_top, *panel, layout, sources)

    # Key
    left = MARGIN
    middle = key_top + 6
    for mark, label in (("VDD", "VDD bump and feed point"), ("VSS", "VSS bump and feed point"),
                        ("buffer", "clock buffer or inverter"), ("gate", "clock gate"),
                        ("empty", "no cell pin (macro)")):
        if left + 28 + text_width(label) > width - MARGIN:
            left = MARGIN
            middle += LINE_HEIGHT * TEXT_SCALE + 8
        if mark in RAILS:
            canvas.ring(left + 10, middle, 8, RED if mark == "VDD" else WHITE)
            canvas.box(left + 8, middle - 2, 5, 5, BLACK)
            canvas.box(left + 9, middle - 1, 3, 3, RED if mark == "VDD" else WHITE)
        elif mark == "buffer":
            canvas.box(left + 9, middle - 1, 3, 3, MAGENTA)
        elif mark == "gate":
            canvas.box(left + 7, middle - 3, 7, 7, BLACK)
            canvas.box(left + 8, middle - 2, 5, 5, WHITE)
        else:
            canvas.box(left + 2, middle - 7, 16, 14, EMPTY)
            canvas.outline(left + 2, middle - 7, 16, 14, BLACK)
        left = canvas.text(left + 28, middle - 7, label, BLACK) + 36
    return canvas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", default="build/signoff/nhr", help="sign-off run folder, which holds ir/")
    parser.add_argument("--odb", default="build/nhr/final/nhr_final.odb", help="database of that run")
    parser.add_argument("--config", default="signoff/nhr.toml", help="sign-off configuration with power.sources")
    parser.add_argument("--commit", default="", help="commit that the run was made on")
    parser.add_argument("--label", default="", help="name of the run, such as 'run 9'")
    parser.add_argument("--vdd", type=float, default=SUPPLY_V, help="supply of the IR corner in volts")
    parser.add_argument("--out", default="runs/drop_map.png", help="picture to write")
    arguments = parser.parse_args()

    try:
        report = read_report(arguments.run)
        rails = read_rails(arguments.run, arguments.vdd)
        check_database(report, arguments.odb)
        sources = read_sources(arguments.config)
        layout = read_layout(arguments.odb)
        layout["bumps"] = bumps_of(layout["die"])
        missing = [name for name in layout["clock_cells"] if name not in rails["VDD"].index]
        if missing:
            raise InputError(f"{len(missing)} clock cells have no voltage, first {missing[0]}")
        supply = rails["VDD"]
        layout["clock_places"] = [
            (supply.x[supply.index[name]], supply.y[supply.index[name]], clock_drop.kind_of(master))
            for name, master in layout["clock_cells"].items()
        ]

        name = arguments.label or os.path.normpath(arguments.run)
        title = f"nhr static drop at the virus power, {name}"
        if arguments.label:
            title += f" ({os.path.normpath(arguments.run)})"
        if arguments.commit:
            title += f", commit {arguments.commit}"
        canvas = draw(rails, layout, sources, arguments.vdd, title)
    except InputError as error:
        print(f"drop-map: {error}", file=sys.stderr)
        sys.exit(1)

    folder = os.path.dirname(arguments.out)
    if folder:
        os.makedirs(folder, exist_ok=True)
    canvas.write_png(arguments.out, {
        "Title": title,
        "Source": f"run={os.path.normpath(arguments.run)};commit={arguments.commit};report={report['sha256']}",
    })
    print(f"drop-map: {arguments.out}, {os.path.getsize(arguments.out) // 1024} kB, from {arguments.run}")


if __name__ == "__main__":
    main()

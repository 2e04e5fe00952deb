#!/usr/bin/env python3
# =============================================================================
# pictures.py : unit, wire density and routing pictures
# =============================================================================

import argparse
import bisect
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

# =============================================================================
# Units, macros and colours
# =============================================================================

UNITS = [
    ("capture",   "capture",         0xF28E2B),
    ("interp",    "interpolators",   0xEDC948),
    ("timing",    "timing",          0xE15759),
    ("row_a",     "equalizer row A", 0x4E79A7),
    ("row_b",     "equalizer row B", 0x9BC4E8),
    ("row_sum",   "row sum, slicer", 0x2A9D8F),
    ("servo",     "servo",           0xB07AA1),
    ("context",   "context",         0x59A14F),
    ("ring",      "ring",            0x8C564B),
]

NEUTRAL = [
    ("clock",     "clock tree",      0x000000),
    ("hold",      "hold buffers",    0x7F7F7F),
    ("other",     "no unit",         0x46468C),
    ("tap",       "taps, end caps",  0xB0B0B0),
    ("fill",      "fill, decap",     0xEDEDED),
]

TOP_UNITS = {
    "u_capture": "capture",
    "u_interp":  "interp",
    "u_timing":  "timing",
    "u_servo":   "servo",
    "u_context": "context",
    "u_ring":    "ring",
}

EQ_UNITS = {
    "u_row_a":    "row_a",
    "u_row_b":    "row_b",
    "u_decision": "row_sum",
}

# Neutral cells by name, in the order tried
NEUTRAL_NAMES = [
    ("FILLER_",       "fill"),
    ("TAP_",          "tap"),
    ("PHY_EDGE_ROW_", "tap"),
    ("clkbuf_",       "clock"),
    ("clkload",       "clock"),
    ("hold",          "hold"),
]

MACRO_FUNCTIONS = [
    (r"^u_capture\.u_reader_([ab])\.u_delay_memory\.", lambda m: ["delay", m.group(1).upper()]),
    (r"^u_context\.u_reader_([ab])_sram\.",            lambda m: ["reader", "context", m.group(1).upper()]),
    (r"^u_context\.u_servo_sram\.",                    lambda m: ["servo", "context"]),
    (r"^u_context\.gen_tap\[(\d+)\]\.u_sram\.",        lambda m: ["tap", "word", m.group(1)]),
]

SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

# Share of the tracks at the top of the colour scale; the top colour takes
# every tile above it
DENSITY_SCALE = 0.6

# Nets with more pins than this are buffer trees or broadcasts, which say
# little about where a cell belongs.
VOTE_FANOUT = 24

CLOCK_PIN = re.compile(r"^(CLK|GCLK|clk|wclk|rclk)$")


def fail(message):
    print("pictures: " + message, file=sys.stderr)
    sys.exit(1)


# =============================================================================
# LEF and DEF reading
# =============================================================================

def read_lefs(paths):
    masters = {}
    directions = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size:
                masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
        for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            direction = re.search(r"DIRECTION\s+(HORIZONTAL|VERTICAL)", body)
            if direction:
                directions[name] = direction.group(1)
    return masters, directions


def section(text, name):
    found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not found:
        fail("no %s section" % name)
    return found.group(1)


def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path, masters):
        text = open(path).read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        if not units or not die:
            fail("no UNITS or DIEAREA in " + path)
        self.dbu = int(units.group(1))
        self.die = db.DBox(*[int(value) / self.dbu for value in die.groups()])

        self.tracks = {}
        for axis, start, count, step, layer in re.findall(
                r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
            coordinates = self.tracks.setdefault((layer, axis), set())
            for index in range(int(count)):
                coordinates.add(int(start) + index * int(step))

        self.cells = {}
        pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S | re.M)
        for name, master, rest in pattern.findall(section(text, "COMPONENTS")):
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
            if not place:
                continue
            if master not in masters:
                fail("no LEF macro " + master)
            width, height, kind = masters[master]
            if place.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x = int(place.group(1)) / self.dbu
            y = int(place.group(2)) / self.dbu
            self.cells[unescape(name)] = (master, kind, db.DBox(x, y, x + width, y + height))
        if not self.cells:
            fail("no placed cells in " + path)

        self.nets = []
        for statement in section(text, "NETS").split(";"):
            head = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
            if not head:
                continue
            parts = re.split(r"\s\+\s", head.group(2), maxsplit=1)
            pins = [(unescape(cell), pin) for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", parts[0])]
            routing = parts[1] if len(parts) > 1 else ""
            self.nets.append((unescape(head.group(1)), pins, routing))


# =============================================================================
# Unit of every cell
# =============================================================================

def named_unit(name):
    levels = re.split(r"[./]", name)
    if levels[0] == "u_eq" and len(levels) > 1:
        return EQ_UNITS.get(levels[1])
    return TOP_UNITS.get(levels[0])


def assign_units(design):
    unit = {}
    free = set()
    for name, (master, kind, box) in design.cells.items():
        if kind == "BLOCK":
            continue
        for prefix, neutral in NEUTRAL_NAMES:
            if name.startswith(prefix):
                unit[name] = neutral
                break
        else:
            found = named_unit(name)
            if found:
                unit[name] = found
            elif name.startswith("u_"):
                unit[name] = "other"
            else:
                free.add(name)

    # Registers, clock gates and every other cell that kept its hierarchical
    # name carry their unit. A flat cell takes the unit that most of its
    # already-known neighbours on signal nets have, in waves outwards from
    # the registers, so a cone of logic takes the unit of the registers at
    # its ends. Clock nets and nets of more than VOTE_FANOUT pins do not
    # vote. Ties go to the unit listed first. The reset synchronizers and
    # the cells left without a vote are drawn as "no unit".
    neighbours = {name: [] for name in free}
    for net, pins, routing in design.nets:
        cells = [cell for cell, pin in pins if cell != "PIN"]
        if len(cells) > VOTE_FANOUT or any(CLOCK_PIN.match(pin) for cell, pin in pins):
            continue
        for cell in cells:
            if cell in free:
                neighbours[cell].extend(other for other in cells if other != cell)

    rank = {name: index for index, (name, label, colour) in enumerate(UNITS)}
    while free:
        decided = {}
        for cell in free:
            votes = Counter(unit[other] for other in neighbours[cell] if unit.get(other) in rank)
            if votes:
                decided[cell] = min(votes, key=lambda name: (-votes[name], rank[name]))
        if not decided:
            break
        unit.update(decided)
        free.difference_update(decided)
    for cell in free:
        unit[cell] = "other"
    return unit


def macro_function(name):
    for pattern, label in MACRO_FUNCTIONS:
        found = re.match(pattern, name)
        if found:
            return label(found)
    fail("no function known for the macro " + name)


# =============================================================================
# Drawing
# =============================================================================

class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.layers = []
        self.text = db.TextGenerator.default_generator()

    def layer(self, fill, frame=None, width=1):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, fill, fill if frame is None else frame, width))
        return index

    def frame(self, layer, box, width=0.3):
        inner = box.enlarged(-width, -width)
        for side in (db.DBox(box.left, box.bottom, box.right, inner.bottom),
                     db.DBox(box.left, inner.top, box.right, box.top),
                     db.DBox(box.left, box.bottom, inner.left, box.top),
                     db.DBox(inner.right, box.bottom, box.right, box.top)):
            self.top.shapes(layer).insert(side)

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    # Text of the given capital height, its lower left corner at (x, y)
    def label(self, layer, string, x, y, height):
        magnification = height / 0.7
        region = self.text.text(string, self.layout.dbu, magnification)
        region.move(int(round(x / self.layout.dbu)), int(round(y / self.layout.dbu)))
        self.top.shapes(layer).insert(region)

    def label_width(self, string, height):
        return len(string) * 0.6 * height / 0.7

    # Lines centred in a box, shrunk to fit its width, on a tag if one is given
    def centred_lines(self, layer, lines, box, height, tag_layer=None):
        widest = max(self.label_width(line, height) for line in lines)
        if widest > 0.85 * box.width():
            height *= 0.85 * box.width() / widest
            widest = 0.85 * box.width()
        spacing = 1.5 * height
        if tag_layer is not None:
            half = (len(lines) - 1) * spacing / 2.0 + height / 2.0
            self.box(tag_layer, db.DBox(box.center().x - widest / 2.0 - 0.6, box.center().y - half - 0.6,
                                        box.center().x + widest / 2.0 + 0.6, box.center().y + half + 0.6))
        y = box.center().y + (len(lines) - 1) * spacing / 2.0 - height / 2.0
        for line in lines:
            self.label(layer, line, box.center().x - self.label_width(line, height) / 2.0, y, height)
            y -= spacing

    def save(self, path, area, width_pixels):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        cellview = view.show_layout(self.layout, False)
        view.max_hier()
        for index, fill, frame, width in self.layers:
            properties = lay.LayerPropertiesNode()
            properties.source_layer_index = index
            properties.source_cellview = cellview
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = 0
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        height_pixels = int(round(width_pixels * area.height() / area.width()))
        view.save_image_with_options(path, width_pixels, height_pixels, 0, 0, 0, area, False)


def macro_boxes(design):
    return [(name, box) for name, (master, kind, box) in sorted(design.cells.items()) if kind == "BLOCK"]


def legend_entry(picture, layer, text_layer, string, x, y, height):
    picture.box(layer, db.DBox(x, y, x + height, y + height))
    picture.label(text_layer, string, x + 1.8 * height, y, height)


# =============================================================================
# Placement by unit
# =============================================================================

def draw_placement(design, path, width_pixels):
    unit = assign_units(design)
    picture = Picture()
    layers = {}
    for name, label, colour in NEUTRAL[::-1] + UNITS:
        layers[name] = picture.layer(colour)
    macro_layer = picture.layer(0xFFFFFF, 0x000000, 2)
    outline_layer = picture.layer(0x000000)
    text_layer = picture.layer(0x000000)

    picture.frame(outline_layer, design.die)
    for name, (master, kind, box) in design.cells.items():
        if kind != "BLOCK":
            picture.box(layers[unit[name]], box)
    for name, box in macro_boxes(design):
        picture.box(macro_layer, box)
        picture.centred_lines(text_layer, macro_function(name), box, 2.0)

    counts = Counter(unit.values())
    height = 3.0
    x = design.die.right + 6.0
    y = design.die.top - height
    picture.label(text_layer, "%-16s%6s" % ("Unit", "cells"), x, y, height)
    for entries in (UNITS, NEUTRAL):
        for name, label, colour in entries:
            y -= 1.8 * height
            legend_entry(picture, layers[name], text_layer, "%-16s%6d" % (label, counts[name]), x, y, height)
        y -= 1.2 * height
    y -= 0.6 * height
    picture.box(macro_layer, db.DBox(x, y, x + height, y + height))
    picture.label(text_layer, "macro", x + 1.8 * height, y, height)

    if counts["other"]:
        print("pictures: %d cells with no unit" % counts["other"])
    area = db.DBox(design.die.left - 3.0, design.die.bottom - 3.0,
                   x + picture.label_width("%-16s%6d" % ("", 0), height) + 8.0, design.die.top + 3.0)
    picture.save(path, area, width_pixels)
    print("placement: %s, %s" % (path, ", ".join("%s %d" % (name, counts[name])
                                                 for name, label, colour in UNITS + NEUTRAL)))


# =============================================================================
# Routed wire density
# =============================================================================

def segments(routing):
    for statement in re.split(r"\bNEW\b|\+\s*ROUTED\b", routing):
        statement = re.sub(r"RECT\s*\([^)]*\)", "", statement)
        layer = re.match(r"\s*(\S+)", statement)
        if not layer or layer.group(1) not in SIGNAL_LAYERS:
            continue
        points = []
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for start, end in zip(points, points[1:]):
            yield layer.group(1), start, end


def spread(used, start, end, tile, columns, rows):
    (x0, y0), (x1, y1) = sorted([start, end])
    if y0 == y1:
        row = min(max(y0 // tile, 0), rows - 1)
        position = x0
        while position < x1:
            column = min(max(position // tile, 0), columns - 1)
            stop = min(x1, (position // tile + 1) * tile)
            used[row][column] += stop - position
            position = stop
    elif x0 == x1:
        column = min(max(x0 // tile, 0), columns - 1)
        position = y0
        while position < y1:
            row = min(max(position // tile, 0), rows - 1)
            stop = min(y1, (position // tile + 1) * tile)
            used[row][column] += stop - position
            position = stop


def ramp(share):
    stops = [(0.0, 0xFFFFFF), (0.15, 0xFFF3B0), (0.35, 0xFDB863), (0.55, 0xE66101), (0.75, 0xB2182B),
             (1.0, 0x40004B)]
    share = min(max(share, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            channels = [int(round(((low_colour >> shift) & 255) * (1 - weight) + ((high_colour >> shift) & 255) * weight))
                        for shift in (16, 8, 0)]
            return (channels[0] << 16) | (channels[1] << 8) | channels[2]
    return stops[-1][1]


def draw_density(design, directions, path, width_pixels, tile_um):
    tile = int(round(tile_um * design.dbu))
    x_origin = int(round(design.die.left * design.dbu))
    y_origin = int(round(design.die.bottom * design.dbu))
    columns = int((design.die.width() * design.dbu + tile - 1) // tile)
    rows = int((design.die.height() * design.dbu + tile - 1) // tile)

    # Track length that each tile offers on the signal layers, counted in
    # each layer's preferred direction from the layout's own tracks
    capacity = [[0.0] * columns for row in range(rows)]
    for layer in SIGNAL_LAYERS:
        if layer not in directions:
            fail("no direction for the layer " + layer)
        horizontal = directions[layer] == "HORIZONTAL"
        coordinates = sorted(design.tracks.get((layer, "Y" if horizontal else "X"), []))
        if not coordinates:
            fail("no tracks for the layer " + layer)
        for across in range(rows if horizontal else columns):
            low = (y_origin if horizontal else x_origin) + across * tile
            count = bisect.bisect_left(coordinates, low + tile) - bisect.bisect_left(coordinates, low)
            for along in range(columns if horizontal else rows):
                row, column = (across, along) if horizontal else (along, across)
                capacity[row][column] += count * tile

    used = [[0.0] * columns for row in range(rows)]
    wire = 0
    for net, pins, routing in design.nets:
        for layer, start, end in segments(routing):
            start = (start[0] - x_origin, start[1] - y_origin)
            end = (end[0] - x_origin, end[1] - y_origin)
            spread(used, start, end, tile, columns, rows)
            wire += abs(end[0] - start[0]) + abs(end[1] - start[1])
    if wire == 0:
        fail("no routed wires on %s to %s" % (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]))

    picture = Picture()
    bins = 24
    bin_layers = [picture.layer(ramp((index + 0.5) / bins)) for index in range(bins)]
    outline_layer = picture.layer(0x000000)
    text_layer = picture.layer(0x000000)

    shares = []
    for row in range(rows):
        for column in range(columns):
            if capacity[row][column] == 0:
                continue
            share = used[row][column] / capacity[row][column]
            shares.append(share)
            x = design.die.left + column * tile_um
            y = design.die.bottom + row * tile_um
            box = db.DBox(x, y, min(x + tile_um, design.die.right), min(y + tile_um, design.die.top))
            picture.box(bin_layers[min(int(share / DENSITY_SCALE * bins), bins - 1)], box)
    picture.frame(outline_layer, design.die)
    for name, box in macro_boxes(design):
        picture.frame(outline_layer, box)
        picture.centred_lines(text_layer, macro_function(name), box, 2.0)

    # Colour bar, 0% at the foot
    height = 3.0
    x = design.die.right + 6.0
    y = design.die.top - height
    picture.label(text_layer, "Wire on", x, y, height)
    picture.label(text_layer, "%s-%s" % (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]), x, y - 1.6 * height, height)
    picture.label(text_layer, "tracks", x, y - 3.2 * height, height)
    top = y - 5.5 * height
    bottom = design.die.bottom + 20.0
    step = (top - bottom) / bins
    for index in range(bins):
        picture.box(bin_layers[index], db.DBox(x, bottom + index * step, x + 2 * height, bottom + (index + 1) * step))
    picture.frame(outline_layer, db.DBox(x, bottom, x + 2 * height, top))
    ticks = 4
    for tick in range(ticks + 1):
        percent = 100.0 * DENSITY_SCALE * tick / ticks
        picture.label(text_layer, "%d%%" % percent, x + 2.6 * height,
                      bottom + (top - bottom) * tick / ticks - height / 2.0, height)
    mean = sum(shares) / len(shares)
    peak = max(shares)
    picture.label(text_layer, "mean %2.0f%%" % (100 * mean), x, bottom - 3.0 * height, height)
    picture.label(text_layer, "peak %2.0f%%" % (100 * peak), x, bottom - 4.6 * height, height)

    right = x + max(picture.label_width("peak 00%", height), 2.6 * height + picture.label_width("60%", height))
    area = db.DBox(design.die.left - 3.0, design.die.bottom - 3.0, right + 6.0, design.die.top + 3.0)
    picture.save(path, area, width_pixels)
    print("density: %s, %d tiles of %.2f um, wire %.0f um, mean %.1f%%, peak %.1f%%"
          % (path, len(shares), tile_um, wire / design.dbu, 100 * mean, 100 * peak))


# =============================================================================
# Routed wires
# =============================================================================

WIRE_COLOURS = {
    "M2": 0x1F77B4,
    "M3": 0xD62728,
    "M4": 0x2CA02C,
    "M5": 0xFF7F0E,
    "M6": 0x9467BD,
    "M7": 0x17BECF,
}


def draw_routed(design, path, width_pixels):
    picture = Picture()
    layers = {layer: picture.layer(WIRE_COLOURS[layer]) for layer in SIGNAL_LAYERS}
    outline_layer = picture.layer(0x000000)
    tag_layer = picture.layer(0xFFFFFF, 0x000000, 1)
    text_layer = picture.layer(0x000000)

    # Wires are drawn as their centre lines, so every one is a pixel wide
    length = Counter()
    for net, pins, routing in design.nets:
        for layer, start, end in segments(routing):
            (x0, y0), (x1, y1) = sorted([start, end])
            picture.box(layers[layer], db.DBox(x0 / design.dbu, y0 / design.dbu, x1 / design.dbu, y1 / design.dbu))
            length[layer] += (x1 - x0) + abs(y1 - y0)
    if not length:
        fail("no routed wires on %s to %s" % (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]))

    picture.frame(outline_layer, design.die)
    for name, box in macro_boxes(design):
        picture.frame(outline_layer, box)
        picture.centred_lines(text_layer, macro_function(name), box, 2.0, tag_layer)

    height = 3.0
    x = design.die.right + 6.0
    y = design.die.top - height
    picture.label(text_layer, "%-6s%8s" % ("Layer", "mm"), x, y, height)
    for layer in SIGNAL_LAYERS:
        y -= 1.8 * height
        legend_entry(picture, layers[layer], text_layer, "%-6s%8.1f" % (layer, length[layer] / design.dbu / 1000.0),
                     x, y, height)
    y -= 1.8 * height
    picture.label(text_layer, "%-6s%8.1f" % ("total", sum(length.values()) / design.dbu / 1000.0),
                  x + 1.8 * height, y, height)

    area = db.DBox(design.die.left - 3.0, design.die.bottom - 3.0,
                   x + 1.8 * height + picture.label_width("%-6s%8.1f" % ("", 0), height) + 6.0, design.die.top + 3.0)
    picture.save(path, area, width_pixels)
    print("routed: %s, %s" % (path, ", ".join("%s %.0f um" % (layer, length[layer] / design.dbu)
                                             for layer in SIGNAL_LAYERS)))


# =============================================================================
# Spare cells used by a fix
# =============================================================================

def draw_eco(design, path, width_pixels):
    # A spare is used when one of its nets is not its group's tie net. The
    # nets of the used spares are those that a metal fix routed.
    spare_nets = {}
    for net, pins, routing in design.nets:
        for cell, pin in pins:
            if cell.startswith("spare_"):
                spare_nets.setdefault(cell, []).append((net, routing))
    used = sorted(cell for cell, nets in spare_nets.items()
                  if any(not re.match(r"spare_\w+_low$", net) for net, routing in nets))
    if not used:
        fail("no used spare cell in the layout")
    groups = sorted({re.match(r"(spare_[a-z]+_\d+)_", cell).group(1) for cell in used})
    colours = [0xD62728, 0x1F77B4, 0x2CA02C, 0x9467BD, 0xFF7F0E]

    picture = Picture()
    cell_layer = picture.layer(0xE6E6E6)
    group_layers = {group: picture.layer(colours[index % len(colours)]) for index, group in enumerate(groups)}
    outline_layer = picture.layer(0x000000)
    text_layer = picture.layer(0x000000)

    for name, (master, kind, box) in design.cells.items():
        if kind != "BLOCK":
            picture.box(cell_layer, box)
    picture.frame(outline_layer, design.die)
    for name, box in macro_boxes(design):
        picture.frame(outline_layer, box)
        picture.centred_lines(text_layer, macro_function(name), box, 2.0)

    # Wires of each used spare's nets, drawn a little wide, and the spare
    # itself marked by a square of 4 um
    wire = 0
    drawn = set()
    for cell in used:
        group = re.match(r"(spare_[a-z]+_\d+)_", cell).group(1)
        layer = group_layers[group]
        for net, routing in spare_nets[cell]:
            if re.match(r"spare_\w+_low$", net) or net in drawn:
                continue
            drawn.add(net)
            for metal, start, end in segments(routing):
                (x0, y0), (x1, y1) = sorted([start, end])
                picture.box(layer, db.DBox(x0 / design.dbu - 0.15, y0 / design.dbu - 0.15,
                                           x1 / design.dbu + 0.15, y1 / design.dbu + 0.15))
                wire += (x1 - x0) + abs(y1 - y0)
        box = design.cells[cell][2]
        centre = box.center()
        picture.box(layer, db.DBox(centre.x - 2.0, centre.y - 2.0, centre.x + 2.0, centre.y + 2.0))

    height = 3.0
    x = design.die.right + 6.0
    y = design.die.top - height
    picture.label(text_layer, "Used spares", x, y, height)
    for group in groups:
        y -= 1.8 * height
        count = sum(1 for cell in used if cell.startswith(group + "_"))
        legend_entry(picture, group_layers[group], text_layer, "%-14s%2d" % (group[len("spare_"):], count), x, y, height)
    area = db.DBox(design.die.left - 3.0, design.die.bottom - 3.0,
                   x + 1.8 * height + picture.label_width("%-14s%2d" % ("", 0), height) + 6.0, design.die.top + 3.0)
    picture.save(path, area, width_pixels)
    print("eco: %s, %d used spares in %d groups, %d nets, wire %.0f um"
          % (path, len(used), len(groups), len(drawn), wire / design.dbu))


# =============================================================================
# Command line
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["placement", "density", "routed", "eco"])
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pixels", type=int, default=1400)
    parser.add_argument("--tile", type=float, default=2.7)
    arguments = parser.parse_args()

    masters, directions = read_lefs(arguments.lef)
    design = Design(arguments.def_file, masters)
    if arguments.kind == "placement":
        draw_placement(design, arguments.image, arguments.pixels)
    elif arguments.kind == "density":
        draw_density(design, directions, arguments.image, arguments.pixels, arguments.tile)
    elif arguments.kind == "eco":
        draw_eco(design, arguments.image, arguments.pixels)
    else:
        draw_routed(design, arguments.image, arguments.pixels)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Heat map of global route congestion from the router's own gcell capacity and usage."""

import argparse
import bisect
import struct
import sys
import zlib
from pathlib import Path

DESCRIPTION = ("Draws the global route congestion of a layout: in every gcell, the tracks in use over the tracks "
               "available, summed over the horizontal layers in one panel and over the vertical layers in the other. "
               "These are the router's own gcell figures, in which blocked and reserved tracks count as used, not an "
               "estimate. Gcells with an edge over capacity on some layer are marked, and the macros are outlined.")

DIRECTIONS = ("horizontal", "vertical")

MARGIN = 10
GAP = 16
TITLE = 18
BAR_WIDTH = 14
GLYPH_SCALE = 2

BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)
NO_TRACKS = (128, 128, 128)
MACRO = (255, 255, 255)
OVERFLOW = (255, 0, 255)

# anchors of the colour scale, from free to full
SCALE = ((0.00, (48, 18, 59)), (0.15, (65, 69, 171)), (0.30, (57, 138, 248)), (0.45, (27, 207, 212)),
         (0.60, (97, 252, 108)), (0.72, (210, 233, 53)), (0.82, (254, 171, 43)), (0.92, (235, 85, 14)),
         (1.00, (122, 4, 3)))

GLYPHS = {
    "0": ("111", "101", "101", "101", "111"), "1": ("010", "110", "010", "010", "111"),
    "2": ("111", "001", "111", "100", "111"), "3": ("111", "001", "111", "001", "111"),
    "4": ("101", "101", "111", "001", "001"), "5": ("111", "100", "111", "001", "111"),
    "6": ("111", "100", "111", "101", "111"), "7": ("111", "001", "001", "010", "010"),
    "8": ("111", "101", "111", "101", "111"), "9": ("111", "101", "111", "001", "111"),
    "%": ("101", "001", "010", "100", "101"), ">": ("100", "010", "001", "010", "100"),
    "M": ("10001", "11011", "10101", "10001", "10001"), " ": ("00",) * 5,
}


class GridError(Exception):
    pass


class Grid:
    """Die, macros, gcell edges and per-layer capacity and usage, as the congestion script writes them."""

    def __init__(self, path):
        self.path = path
        self.overflow_edges = None
        self.die = None
        self.macros = []
        self.columns = None
        self.rows = None
        self.directions = {}
        self.capacity = {}
        self.usage = {}
        self.layer = None
        try:
            text = path.read_text()
        except (OSError, UnicodeDecodeError) as error:
            raise GridError(f"{path}: cannot read: {error}") from None
        for number, line in enumerate(text.splitlines(), 1):
            try:
                self.read_line(line.split())
            except (ValueError, IndexError, GridError) as error:
                raise GridError(f"{path}:{number}: {error}: {line[:80]!r}") from None
        self.check()

    def read_line(self, fields):
        kind = fields[0] if fields else ""
        if kind == "overflow_edges" and len(fields) == 2 and self.overflow_edges is None:
            self.overflow_edges = int(fields[1])
        elif kind == "die" and len(fields) == 5 and self.die is None:
            self.die = [float(value) for value in fields[1:]]
        elif kind == "macro" and len(fields) == 6:
            self.macros.append((fields[1].replace("\\", ""), [float(value) for value in fields[2:]]))
        elif kind == "columns" and len(fields) > 1 and self.columns is None:
            self.columns = increasing([float(value) for value in fields[1:]])
        elif kind == "rows" and len(fields) > 1 and self.rows is None:
            self.rows = increasing([float(value) for value in fields[1:]])
        elif kind == "layer" and len(fields) == 3 and fields[2] in DIRECTIONS and fields[1] not in self.directions:
            if self.columns is None or self.rows is None:
                raise GridError("layer before the gcell edges")
            self.layer = fields[1]
            self.directions[self.layer] = fields[2]
            self.capacity[self.layer] = [None] * len(self.rows)
            self.usage[self.layer] = [None] * len(self.rows)
        elif kind == "gcells" and len(fields) == 3 + 2 * len(self.columns or ()) and fields[1] == self.layer:
            row = int(fields[2])
            if not 0 <= row < len(self.rows) or self.capacity[self.layer][row] is not None:
                raise GridError("row out of range or repeated")
            values = [float(value) for value in fields[3:]]
            if min(values) < 0:
                raise GridError("negative track count")
            self.capacity[self.layer][row] = values[0::2]
            self.usage[self.layer][row] = values[1::2]
        else:
            raise GridError("cannot read")

    def check(self):
        for name, value in (("overflow_edges", self.overflow_edges), ("die", self.die),
                            ("columns", self.columns), ("rows", self.rows)):
            if value is None:
                raise GridError(f"{self.path}: no {name} line")
        for direction in DIRECTIONS:
            if direction not in self.directions.values():
                raise GridError(f"{self.path}: no {direction} layer")
        for layer, rows in self.capacity.items():
            if None in rows:
                raise GridError(f"{self.path}: layer {layer} lacks gcell row {rows.index(None)}")
        if self.columns[0] < self.die[0] or self.columns[-1] >= self.die[2] \
                or self.rows[0] < self.die[1] or self.rows[-1] >= self.die[3]:
            raise GridError(f"{self.path}: gcells reach outside the die")

    def layers(self, direction):
        return [layer for layer, own in self.directions.items() if own == direction]

    def ratios(self, layers):
        """Usage over capacity of every gcell summed over the layers, None where they have no tracks."""
        ratios = []
        for y in range(len(self.rows)):
            line = []
            for x in range(len(self.columns)):
                capacity = sum(self.capacity[layer][y][x] for layer in layers)
                usage = sum(self.usage[layer][y][x] for layer in layers)
                line.append(usage / capacity if capacity > 0 else None)
            ratios.append(line)
        return ratios

    def overflows(self):
        """Layer, column, row and excess tracks of every gcell edge over capacity."""
        found = []
        for layer in self.directions:
            for y, (capacities, usages) in enumerate(zip(self.capacity[layer], self.usage[layer])):
                for x, (capacity, usage) in enumerate(zip(capacities, usages)):
                    if usage > capacity:
                        found.append((layer, x, y, usage - capacity))
        return found

    def pixel(self, value, edges, high, scale):
        """Position in pixels, from the die edge, of a coordinate in um."""
        index = max(0, bisect.bisect_right(edges, value) - 1)
        upper = edges[index + 1] if index + 1 < len(edges) else high
        return round(scale * (index + (value - edges[index]) / (upper - edges[index])))


def increasing(values):
    if any(later <= earlier for earlier, later in zip(values, values[1:])):
        raise GridError("gcell edges not increasing")
    return values


def colour(ratio):
    if ratio is None:
        return NO_TRACKS
    ratio = min(max(ratio, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(SCALE, SCALE[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return SCALE[-1][1]


class Image:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.rows = [bytearray(bytes(BACKGROUND) * width) for _ in range(height)]

    def put(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.rows[y][3 * x:3 * x + 3] = bytes(rgb)

    def box(self, left, top, right, bottom, rgb):
        for x in range(left, right + 1):
            self.put(x, top, rgb)
            self.put(x, bottom, rgb)
        for y in range(top, bottom + 1):
            self.put(left, y, rgb)
            self.put(right, y, rgb)

    def fill(self, left, top, right, bottom, rgb):
        for y in range(max(top, 0), min(bottom + 1, self.height)):
            self.rows[y][3 * left:3 * (right + 1)] = bytes(rgb) * (right + 1 - left)

    def text(self, left, top, string, rgb=INK):
        for character in string:
            for row, bits in enumerate(GLYPHS[character]):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.fill(left + GLYPH_SCALE * column, top + GLYPH_SCALE * row,
                                  left + GLYPH_SCALE * (column + 1) - 1, top + GLYPH_SCALE * (row + 1) - 1, rgb)
            left += (len(GLYPHS[character][0]) + 1) * GLYPH_SCALE

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                         + chunk(b"IEND", b""))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


def draw(grid, panels, overflows, scale):
    """Panels side by side, each a list of layers, and the colour scale at the right."""
    columns = len(grid.columns)
    rows = len(grid.rows)
    panel_width = columns * scale
    panel_height = rows * scale
    bar_left = MARGIN + len(panels) * (panel_width + GAP)
    scale_height = max(panel_height, 10 * BAR_WIDTH)
    image = Image(bar_left + BAR_WIDTH + 6 + 5 * 4 * GLYPH_SCALE + MARGIN, MARGIN + TITLE + scale_height + MARGIN)
    top = MARGIN + TITLE

    for number, layers in enumerate(panels):
        left = MARGIN + number * (panel_width + GAP)
        image.text(left, MARGIN, " ".join(layers))

        # gcells, north up
        for y, line in enumerate(grid.ratios(layers)):
            pixels = b"".join(bytes(colour(ratio)) * scale for ratio in line)
            for step in range(scale):
                row = top + (rows - 1 - y) * scale + step
                image.rows[row][3 * left:3 * (left + panel_width)] = pixels

        # macros
        for _, (x0, y0, x1, y1) in grid.macros:
            image.box(left + grid.pixel(x0, grid.columns, grid.die[2], scale),
                      top + panel_height - grid.pixel(y1, grid.rows, grid.die[3], scale),
                      left + grid.pixel(x1, grid.columns, grid.die[2], scale) - 1,
                      top + panel_height - grid.pixel(y0, grid.rows, grid.die[3], scale) - 1, MACRO)

        # The markers are far larger than a gcell, because a single gcell is a pixel or two wide.
        reach = 2 * scale + 1
        for layer, x, y, _ in overflows:
            if layer in layers:
                centre_x = left + x * scale + scale // 2
                centre_y = top + (rows - 1 - y) * scale + scale // 2
                image.box(centre_x - reach, centre_y - reach, centre_x + reach, centre_y + reach, OVERFLOW)
        image.box(left - 1, top - 1, left + panel_width, top + panel_height, INK)

    # colour scale and overflow key
    key = 3 * BAR_WIDTH
    bar_height = scale_height - key
    for step in range(bar_height):
        image.fill(bar_left, top + step, bar_left + BAR_WIDTH - 1, top + step,
                   colour(1.0 - step / max(bar_height - 1, 1)))
    image.box(bar_left - 1, top - 1, bar_left + BAR_WIDTH, top + bar_height, INK)
    label_left = bar_left + BAR_WIDTH + 6
    for share, label in ((1.0, "100%"), (0.5, "50%"), (0.0, "0%")):
        image.text(label_left, top + round((1.0 - share) * (bar_height - 1)) - 5 * GLYPH_SCALE // 2, label)
    key_top = top + scale_height - BAR_WIDTH
    image.box(bar_left, key_top, bar_left + BAR_WIDTH - 1, key_top + BAR_WIDTH - 1, OVERFLOW)
    image.text(label_left, key_top + 2, ">100%")
    return image


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION)
    parser.add_argument("grid", type=Path, help="gcell capacity and usage written by flow/congestion.tcl")
    parser.add_argument("--out", type=Path, required=True, help="PNG file to write")
    parser.add_argument("--layer", action="append", default=[],
                        help="add a panel for this layer alone (repeatable)")
    parser.add_argument("--scale", type=int, default=2, help="pixels per gcell")
    arguments = parser.parse_args()

    try:
        grid = Grid(arguments.grid)
    except GridError as error:
        print(f"congestion map: {error}", file=sys.stderr)
        return 1
    unknown = [layer for layer in arguments.layer if layer not in grid.directions]
    if unknown or arguments.scale < 1:
        print(f"congestion map: no layer {unknown[0]} in {arguments.grid}" if unknown
              else "congestion map: the scale must be at least one pixel", file=sys.stderr)
        return 1

    # figures by direction
    overflows = grid.overflows()
    width = grid.columns[1] - grid.columns[0] if len(grid.columns) > 1 else grid.die[2] - grid.columns[0]
    height = grid.rows[1] - grid.rows[0] if len(grid.rows) > 1 else grid.die[3] - grid.rows[0]
    print(f"{len(grid.columns)} x {len(grid.rows)} gcells of {width:.3g} x {height:.3g} um")
    panels = [grid.layers(direction) for direction in DIRECTIONS] + [[layer] for layer in arguments.layer]
    for name, layers in zip(list(DIRECTIONS) + arguments.layer, panels):
        cells = [(ratio, x, y) for y, line in enumerate(grid.ratios(layers)) for x, ratio in enumerate(line)
                 if ratio is not None]
        peak, x, y = max(cells)
        busy = sum(1 for ratio, _, _ in cells if ratio >= 0.9)
        mean = sum(ratio for ratio, _, _ in cells) / len(cells)
        print(f"{name} ({' '.join(layers)}): mean {100 * mean:.1f}%, peak {100 * peak:.1f}% in the gcell at "
              f"({grid.columns[x]:.2f}, {grid.rows[y]:.2f}) um, {busy} gcells at 90% or more")

    # overflow, checked against the router's own count
    by_layer = {}
    for layer, _, _, excess in overflows:
        by_layer[layer] = by_layer.get(layer, 0) + 1
    tracks = sum(excess for _, _, _, excess in overflows)
    split = ", ".join(f"{layer} {count}" for layer, count in by_layer.items()) or "none"
    print(f"overflowing gcell edges: {len(overflows)}, {tracks:g} tracks over ({split})")
    if len(overflows) != grid.overflow_edges:
        print(f"congestion map: overflowing gcell edges: {len(overflows)} in the gcells, {grid.overflow_edges} in "
              f"the router's report", file=sys.stderr)
        return 1

    draw(grid, panels, overflows, arguments.scale).write(arguments.out)
    alone = f", then {' '.join(arguments.layer)} alone" if arguments.layer else ""
    print(f"caption: Global route congestion, tracks used over tracks available in each gcell, summed over the "
          f"horizontal layers ({' '.join(panels[0])}) and the vertical layers ({' '.join(panels[1])}){alone}. "
          f"Blocked and reserved tracks count as used, so the macros (white outlines) read as busy. "
          f"Magenta squares mark the gcells with an edge over capacity, {len(overflows)} in all.")
    print(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Bit-exact reference model of drumlin_rast (edge records in, gray words and status out)."""

import argparse
import sys
from bisect import bisect_right
from dataclasses import dataclass, field
from fractions import Fraction
from math import floor

TILE_PIXELS = 64
PIXEL_UNITS = 256
TILE_UNITS = TILE_PIXELS * PIXEL_UNITS
FULL_DOSE = 4096
LEVELS = 16
WORDS_PER_TILE = 256

DEFAULT_DOSE_SCALE = 0x8000
DEFAULT_THRESHOLDS = tuple(((2 * i - 1) * 4096 + 15) // 30 for i in range(1, 16))
NOMINAL = tuple((8192 * level + 15) // 30 for level in range(16))

ERROR_MIN = -8192
ERROR_MAX = 8191

RING_BITS = 288
RING_BIST_START = 256
RING_BIST_DONE = 257
RING_BIST_REFUSED = 258
RING_COORD_CLAMPED = 259
RING_DOSE_SATURATED = 260
RING_COVERAGE_WRAPPED = 261
RING_BIST_FAIL = 262
RING_TILE_COUNT = 272


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


# Edge records

@dataclass(frozen=True)
class Record:
    x0: int
    y0: int
    x1: int
    y1: int
    dose: int
    tile_end: int
    no_edge: int
    reserved: int = 0

    def to_int(self):
        return make_record(self.x0, self.y0, self.x1, self.y1, self.dose,
                           self.tile_end, self.no_edge, self.reserved)


def make_record(x0, y0, x1, y1, dose, tile_end=0, no_edge=0, reserved=0):
    for name, value in (("x0", x0), ("y0", y0), ("x1", x1), ("y1", y1), ("dose", dose)):
        if not 0 <= value <= 0xFFFF:
            raise ValueError(f"{name}={value} does not fit 16 bits")
    if not 0 <= reserved < (1 << 46):
        raise ValueError("reserved field does not fit 46 bits")
    return (x0 | y0 << 16 | x1 << 32 | y1 << 48 | dose << 64
            | (1 if tile_end else 0) << 80 | (1 if no_edge else 0) << 81 | reserved << 82)


def parse_record(value):
    if isinstance(value, Record):
        return value
    if not 0 <= value < (1 << 128):
        raise ValueError("record does not fit 128 bits")
    return Record(value & 0xFFFF, value >> 16 & 0xFFFF, value >> 32 & 0xFFFF,
                  value >> 48 & 0xFFFF, value >> 64 & 0xFFFF, value >> 80 & 1,
                  value >> 81 & 1, value >> 82)


def end_record():
    return make_record(0, 0, 0, 0, 0, tile_end=1, no_edge=1)


def record_int(value):
    return value.to_int() if isinstance(value, Record) else value


# Configuration

@dataclass(frozen=True)
class Config:
    dose_scale: int = DEFAULT_DOSE_SCALE
    thresholds: tuple = DEFAULT_THRESHOLDS

    def __post_init__(self):
        object.__setattr__(self, "thresholds", tuple(self.thresholds))
        if not 0 <= self.dose_scale <= 0xFFFF:
            raise ValueError("dose_scale does not fit 16 bits")
        if len(self.thresholds) != 15:
            raise ValueError("exactly 15 thresholds are needed")
        if not all(0 <= t <= 0xFFFF for t in self.thresholds):
            raise ValueError("thresholds must fit 16 bits")

    def threshold_word(self):
        """The 240-bit tile_thresholds value, THRESHOLD_1 in bits 15:0."""
        word = 0
        for i, threshold in enumerate(self.thresholds):
            word |= threshold << (16 * i)
        return word


DEFAULT_CONFIG = Config()


# Edge setup

@dataclass(frozen=True)
class EdgeSetup:
    sign: int
    xt: int
    yt: int
    xb: int
    yb: int
    weight: int
    slope_x: int
    slope_y: int


def dose_weight(dose, dose_scale):
    """Return (weight, saturated)."""
    scaled = (dose * dose_scale) >> 15
    return min(FULL_DOSE, scaled), scaled > FULL_DOSE


def setup_edge(record, dose_scale=DEFAULT_DOSE_SCALE):
    """Return (EdgeSetup or None when dropped, coord_clamped, dose_saturated).

    A no_edge record yields (None, False, False) because its fields are ignored.
    """
    record = parse_record(record)
    if record.no_edge:
        return None, False, False

    coords = (record.x0, record.y0, record.x1, record.y1)
    clamped = any(c > TILE_UNITS for c in coords)
    x0, y0, x1, y1 = (min(c, TILE_UNITS) for c in coords)
    weight, saturated = dose_weight(record.dose, dose_scale)

    if y0 == y1:
        return None, clamped, saturated
    if y0 < y1:
        sign, xt, yt, xb, yb = 1, x0, y0, x1, y1
    else:
        sign, xt, yt, xb, yb = -1, x1, y1, x0, y0
    if xt == TILE_UNITS and xb == TILE_UNITS:
        return None, clamped, saturated

    dx = xb - xt
    dy = yb - yt
    if dx == 0:
        slope_x = 0
        slope_y = 0
    else:
        magnitude = (abs(dx) << 16) // dy
        slope_x = magnitude if dx > 0 else -magnitude
        slope_y = (dy << 16) // abs(dx)
    return EdgeSetup(sign, xt, yt, xb, yb, weight, slope_x, slope_y), clamped, saturated


# Edge walk

def piece_values(sign, weight, xl0, yl0, xl1, yl1):
    """Signed (cover, area) of one piece in local cell coordinates."""
    cover = ((weight * yl1) >> 8) - ((weight * yl0) >> 8)
    area = (weight * (yl1 - yl0) * (512 - xl0 - xl1)) >> 17
    return sign * cover, sign * area


def setup_pieces(edge):
    """All pieces of a set-up edge as (c, r, cover, area, (xp0, yp0, xp1, yp1)), in walk order."""
    xt, yt, xb, yb = edge.xt, edge.yt, edge.xb, edge.yb
    x_low = min(xt, xb)
    x_high = max(xt, xb)
    slope_x = edge.slope_x
    slope_y = edge.slope_y

    def row_x(y):
        if y == yt:
            return xt
        if y == yb:
            return xb
        return clamp(xt + (((y - yt) * slope_x) >> 16), x_low, x_high)

    pieces = []
    for r in range(yt >> 8, ((yb - 1) >> 8) + 1):
        ya = max(yt, r << 8)
        ye = min(yb, (r + 1) << 8)
        xa = row_x(ya)
        xe = row_x(ye)

        if xa == xe:
            cells = [xa >> 8]
            points = [(xa, ya), (xe, ye)]
        elif xa < xe:
            cells = list(range(xa >> 8, ((xe - 1) >> 8) + 1))
            points = [(xa, ya)]
            for c in cells[:-1]:
                xc = (c + 1) << 8
                points.append((xc, clamp(yt + ((abs(xc - xt) * slope_y) >> 16), ya, ye)))
            points.append((xe, ye))
        else:
            cells = list(range((xa - 1) >> 8, (xe >> 8) - 1, -1))
            points = [(xa, ya)]
            for c in cells[:-1]:
                xc = c << 8
                points.append((xc, clamp(yt + ((abs(xc - xt) * slope_y) >> 16), ya, ye)))
            points.append((xe, ye))

        row_base = r << 8
        for index, c in enumerate(cells):
            xp0, yp0 = points[index]
            xp1, yp1 = points[index + 1]
            cell_base = c << 8
            cover, area = piece_values(edge.sign, edge.weight,
                                       xp0 - cell_base, yp0 - row_base,
                                       xp1 - cell_base, yp1 - row_base)
            pieces.append((c, r, cover, area, (xp0, yp0, xp1, yp1)))
    return pieces


def walk_edge(x0, y0, x1, y1, dose=FULL_DOSE, dose_scale=DEFAULT_DOSE_SCALE, outside=False):
    """Pieces of one edge as (x, y, cover, area) with signed values.

    Only updates (0 <= x <= 63) are listed unless outside is set. A dropped edge gives [].
    """
    edge, _, _ = setup_edge(make_record(x0, y0, x1, y1, dose), dose_scale)
    if edge is None:
        return []
    return [(c, r, cover, area) for c, r, cover, area, _ in setup_pieces(edge)
            if outside or c < TILE_PIXELS]


# Tile buffer layout

def pixel_location(x, y):
    """(bank, address, pixel-in-word) of pixel (x, y) in a tile buffer set."""
    word_column = x >> 2
    return (y + word_column) & 3, (y & 63) << 2 | (word_column >> 2), x & 3


def buffer_words(cover, area):
    """Tile buffer contents as {(bank, address): 128-bit word} from 16-bit cover/area maps."""
    words = {}
    for y in range(TILE_PIXELS):
        for x in range(TILE_PIXELS):
            bank, address, p = pixel_location(x, y)
            pixel = (cover[y][x] & 0xFFFF) | (area[y][x] & 0xFFFF) << 16
            words[(bank, address)] = words.get((bank, address), 0) | pixel << (32 * p)
    return words


# Sweep and gray output

def clamp_coverage(reading):
    """Return (coverage, wrapped) for a signed 16-bit coverage reading.

    Readings from -4095 to -1 come from rounding and clamp to 0. A reading of
    -4096 or below is out of range and is quantized as full coverage.
    """
    if reading <= -FULL_DOSE:
        return FULL_DOSE, True
    return clamp(reading, 0, FULL_DOSE), False


def sweep_row(cover_row, area_row, thresholds=DEFAULT_THRESHOLDS):
    """Return (levels, wrapped) of one row."""
    ordered = sorted(thresholds)
    running = 0
    error = 0
    levels = []
    wrapped_any = False
    for x in range(TILE_PIXELS):
        coverage, wrapped = clamp_coverage(to_signed16(running + area_row[x]))
        wrapped_any |= wrapped
        value = coverage + error
        level = bisect_right(ordered, value)
        error = clamp(value - NOMINAL[level], ERROR_MIN, ERROR_MAX)
        running = (running + cover_row[x]) & 0xFFFF
        levels.append(level)
    return levels, wrapped_any


def quantize_row(cover_row, area_row, thresholds=DEFAULT_THRESHOLDS):
    return sweep_row(cover_row, area_row, thresholds)[0]


def gray_word_order():
    """(row, word column) of each of the 256 output words, in output order."""
    order = []
    for group in range(16):
        for column in range(4):
            for j in range(4):
                order.append((4 * group + j, column))
    return order


GRAY_ORDER = tuple(gray_word_order())


def pack_gray(levels):
    words = []
    for y, column in GRAY_ORDER:
        word = 0
        row = levels[y]
        for q in range(16):
            word |= row[16 * column + q] << (4 * q)
        words.append(word)
    return words


def unpack_gray(words):
    if len(words) != WORDS_PER_TILE:
        raise ValueError("a tile has 256 gray words")
    levels = [[0] * TILE_PIXELS for _ in range(TILE_PIXELS)]
    for word, (y, column) in zip(words, GRAY_ORDER):
        for q in range(16):
            levels[y][16 * column + q] = word >> (4 * q) & 0xF
    return levels


# Tiles

@dataclass
class Status:
    coord_clamped: bool = False
    dose_saturated: bool = False
    coverage_wrapped: bool = False
    tile_count: int = 0
    bist_done: bool = False
    bist_refused: bool = False
    bist_fail: int = 0

    def ring_bits(self):
        """Status snapshot as it lands in SR[287:257]."""
        return (int(self.bist_done) << RING_BIST_DONE
                | int(self.bist_refused) << RING_BIST_REFUSED
                | int(self.coord_clamped) << RING_COORD_CLAMPED
                | int(self.dose_saturated) << RING_DOSE_SATURATED
                | int(self.coverage_wrapped) << RING_COVERAGE_WRAPPED
                | (self.bist_fail & 0x3FF) << RING_BIST_FAIL
                | (self.tile_count & 0xFFFF) << RING_TILE_COUNT)


@dataclass
class TileResult:
    index: int
    buffer_set: int
    config: Config
    records: list
    levels: list
    gray_words: list
    updates: int
    cover: list
    area: list
    pieces: list
    coord_clamped: bool
    dose_saturated: bool
    dropped: int
    edges: int
    coverage_wrapped: bool = False
    status: Status = None

    def gray_last(self, word_index):
        return word_index == WORDS_PER_TILE - 1

    def cover_signed(self, x, y):
        return to_signed16(self.cover[y][x])

    def area_signed(self, x, y):
        return to_signed16(self.area[y][x])

    def buffer_words(self):
        return buffer_words(self.cover, self.area)


def rasterize_tile(records, config=DEFAULT_CONFIG, index=0, keep_pieces=True):
    """Rasterize and sweep one tile. tile_end flags inside the list are not interpreted."""
    cover = [[0] * TILE_PIXELS for _ in range(TILE_PIXELS)]
    area = [[0] * TILE_PIXELS for _ in range(TILE_PIXELS)]
    pieces = []
    updates = 0
    clamped_any = False
    saturated_any = False
    dropped = 0
    edges = 0

    for raw in records:
        record = parse_record(raw)
        if record.no_edge:
            continue
        edges += 1
        edge, clamped, saturated = setup_edge(record, config.dose_scale)
        clamped_any |= clamped
        saturated_any |= saturated
        if edge is None:
            dropped += 1
            continue
        for c, r, piece_cover, piece_area, _ in setup_pieces(edge):
            if c >= TILE_PIXELS:
                continue
            updates += 1
            cover[r][c] = (cover[r][c] + piece_cover) & 0xFFFF
            area[r][c] = (area[r][c] + piece_area) & 0xFFFF
            if keep_pieces:
                pieces.append((c, r, piece_cover, piece_area))

    rows = [sweep_row(cover[y], area[y], config.thresholds) for y in range(TILE_PIXELS)]
    levels = [row_levels for row_levels, _ in rows]
    return TileResult(index=index, buffer_set=index & 1, config=config,
                      records=[record_int(r) for r in records], levels=levels,
                      gray_words=pack_gray(levels), updates=updates, cover=cover, area=area,
                      pieces=pieces, coord_clamped=clamped_any, dose_saturated=saturated_any,
                      dropped=dropped, edges=edges,
                      coverage_wrapped=any(wrapped for _, wrapped in rows))


def split_tiles(records, keep_open=False):
    """Group a record stream into tiles, each ending at a tile_end record.

    Records after the last tile_end form an open tile, returned last only if keep_open is set.
    """
    tiles = []
    current = []
    for raw in records:
        record = parse_record(raw)
        current.append(raw)
        if record.tile_end:
            tiles.append(current)
            current = []
    if keep_open and current:
        tiles.append(current)
    return tiles


def config_for_tile(config, index):
    if config is None:
        return DEFAULT_CONFIG
    if isinstance(config, Config):
        return config
    if callable(config):
        return config(index)
    return config[index] if index < len(config) else config[-1]


class Core:
    """Stream state from a core reset: tile index, set parity and sticky status."""

    def __init__(self):
        self.status = Status()
        self.tiles = 0

    def run_tile(self, records, config=DEFAULT_CONFIG, keep_pieces=True):
        result = rasterize_tile(records, config, self.tiles, keep_pieces)
        self.tiles += 1
        self.status.coord_clamped |= result.coord_clamped
        self.status.dose_saturated |= result.dose_saturated
        self.status.coverage_wrapped |= result.coverage_wrapped
        self.status.tile_count = (self.status.tile_count + 1) & 0xFFFF
        result.status = Status(**vars(self.status))
        return result


def run_stream(records, config=DEFAULT_CONFIG, keep_pieces=True, core=None):
    """Run a record stream from reset and return one TileResult per finished tile.

    config is a Config for the whole stream, a list indexed by tile (the last entry
    repeats) or a function of the tile index. Each TileResult carries the sticky
    status after its gray_last word in .status.
    """
    core = core or Core()
    results = []
    for records_of_tile in split_tiles(records):
        results.append(core.run_tile(records_of_tile, config_for_tile(config, core.tiles),
                                     keep_pieces))
    return results


def run_with_switch(records, old, new, first_new_tile):
    """Run a stream whose tiles from first_new_tile on use the new configuration.

    A ring update lands on one tile boundary, so the bench compares against this for
    every boundary that its timing allows.
    """
    return run_stream(records, lambda index: new if index >= first_new_tile else old)


# Register ring

def ring_config_bits(config=DEFAULT_CONFIG, bist_start=False):
    """SR[256:0] for a ring update carrying config."""
    value = config.dose_scale
    for i, threshold in enumerate(config.thresholds, start=1):
        value |= threshold << (16 * i)
    return value | int(bool(bist_start)) << RING_BIST_START


RING_DEFAULT = ring_config_bits(DEFAULT_CONFIG)


def ring_shift_order(value, bits=RING_BITS):
    """Bits in shift order for ring_in (SR[0] first), also the order they leave ring_out."""
    return [value >> i & 1 for i in range(bits)]


def ring_decode(sr):
    """Fields of a captured 288-bit shift register value."""
    thresholds = tuple(sr >> (16 * i) & 0xFFFF for i in range(1, 16))
    return {
        "config": Config(sr & 0xFFFF, thresholds),
        "bist_start": sr >> RING_BIST_START & 1,
        "bist_done": sr >> RING_BIST_DONE & 1,
        "bist_refused": sr >> RING_BIST_REFUSED & 1,
        "coord_clamped": sr >> RING_COORD_CLAMPED & 1,
        "dose_saturated": sr >> RING_DOSE_SATURATED & 1,
        "coverage_wrapped": sr >> RING_COVERAGE_WRAPPED & 1,
        "bist_fail": sr >> RING_BIST_FAIL & 0x3FF,
        "tile_count": sr >> RING_TILE_COUNT & 0xFFFF,
    }


# Figures

def _edge_records(points, dose, keep_horizontal):
    records = []
    for i, (xa, ya) in enumerate(points):
        xb, yb = points[(i + 1) % len(points)]
        if (xa, ya) == (xb, yb):
            continue
        if ya == yb and not keep_horizontal:
            continue
        records.append(make_record(xa, ya, xb, yb, dose))
    return records


def signed_area2(points):
    """Twice the shoelace area. Negative means the left edges run toward larger y."""
    total = 0
    for i, (xa, ya) in enumerate(points):
        xb, yb = points[(i + 1) % len(points)]
        total += xa * yb - xb * ya
    return total


def rectangle(x0, y0, x1, y1, dose=FULL_DOSE, keep_horizontal=True):
    """Edge records of an axis-aligned rectangle, left edge traced downward."""
    left, right = sorted((x0, x1))
    top, bottom = sorted((y0, y1))
    points = [(left, top), (left, bottom), (right, bottom), (right, top)]
    return _edge_records(points, dose, keep_horizontal)


def polygon(points, dose=FULL_DOSE, keep_horizontal=True, orient=True):
    """Edge records of a closed polygon given by integer vertices in u.

    With orient set, a polygon traced the other way round is reversed first.
    """
    points = [(int(x), int(y)) for x, y in points]
    if orient and signed_area2(points) > 0:
        points = points[::-1]
    return _edge_records(points, dose, keep_horizontal)


def _clip_side(points, inside, cross):
    output = []
    for i, current in enumerate(points):
        previous = points[i - 1]
        if inside(current):
            if not inside(previous):
                output.append(cross(previous, current))
            output.append(current)
        elif inside(previous):
            output.append(cross(previous, current))
    return output


def clip_polygon(points, low=0, high=TILE_UNITS):
    """Sutherland-Hodgman clip against [low, high] x [low, high], exact rational vertices."""
    points = [(Fraction(x), Fraction(y)) for x, y in points]

    def cross_x(bound):
        def cross(a, b):
            t = (bound - a[0]) / (b[0] - a[0])
            return (Fraction(bound), a[1] + t * (b[1] - a[1]))
        return cross

    def cross_y(bound):
        def cross(a, b):
            t = (bound - a[1]) / (b[1] - a[1])
            return (a[0] + t * (b[0] - a[0]), Fraction(bound))
        return cross

    sides = (
        (lambda p: p[0] >= low, cross_x(low)),
        (lambda p: p[0] <= high, cross_x(high)),
        (lambda p: p[1] >= low, cross_y(low)),
        (lambda p: p[1] <= high, cross_y(high)),
    )
    for inside, cross in sides:
        if not points:
            break
        points = _clip_side(points, inside, cross)
    return points


def round_unit(value):
    """Round half up to the 1/256 pixel grid. Every vertex goes through this one rule."""
    return floor(Fraction(value) + Fraction(1, 2))


def round_polygon(points):
    """Round vertices once and drop repeats, so that the traced figure stays closed."""
    rounded = []
    for x, y in points:
        point = (round_unit(x), round_unit(y))
        if not rounded or rounded[-1] != point:
            rounded.append(point)
    while len(rounded) > 1 and rounded[0] == rounded[-1]:
        rounded.pop()
    return rounded


def clipped_polygon(points, dose=FULL_DOSE, keep_horizontal=True):
    """Clip a rational polygon to the tile, round it and return its edge records."""
    rounded = round_polygon(clip_polygon(points))
    if len(rounded) < 3 or signed_area2(rounded) == 0:
        return []
    return polygon(rounded, dose, keep_horizontal)


def line_space(width, pitch, slope=0, offset=0, dose=FULL_DOSE, axis="x",
               keep_horizontal=True):
    """Edge records of parallel lines clipped to the tile (all lengths in u).

    With axis "x" line k covers offset + k*pitch + slope*y <= x < that + width, so
    slope is x units per y unit and the lines are vertical at slope 0. With axis "y"
    the roles of x and y are swapped. width, pitch, slope and offset may be Fractions.
    """
    width = Fraction(width)
    pitch = Fraction(pitch)
    slope = Fraction(slope)
    offset = Fraction(offset)
    if pitch <= 0 or width <= 0:
        raise ValueError("width and pitch must be positive")

    drift = slope * TILE_UNITS
    first = floor((-offset - width - max(drift, 0)) / pitch) - 1
    last = floor((TILE_UNITS - offset - min(drift, 0)) / pitch) + 1

    records = []
    for k in range(first, last + 1):
        left = offset + k * pitch
        right = left + width
        shape = [(left, 0), (left + drift, TILE_UNITS), (right + drift, TILE_UNITS), (right, 0)]
        if axis == "y":
            shape = [(y, x) for x, y in shape]
        records.extend(clipped_polygon(shape, dose, keep_horizontal))
    return records


def close_tile(records, use_end_record=False):
    """Mark the last record of a tile with tile_end, or append an end record."""
    records = [record_int(r) for r in records]
    if not records or use_end_record:
        return records + [end_record()]
    records[-1] |= 1 << 80
    return records


# Case files

def read_case(path):
    """Read a case file. Returns (records, configs), configs = {tile index: Config}.

    Each line holds one record as 32 hex digits, or as decimal fields
    "x0 y0 x1 y1 dose [tile_end [no_edge]]", or "config dose_scale=N [thresholds=a,b,...]"
    which applies from the next tile that starts. "#" starts a comment.
    """
    records = []
    configs = {}
    tiles = 0
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if fields[0] == "config":
                options = dict(item.split("=", 1) for item in fields[1:])
                scale = int(options.get("dose_scale", str(DEFAULT_DOSE_SCALE)), 0)
                thresholds = DEFAULT_THRESHOLDS
                if "thresholds" in options:
                    thresholds = tuple(int(t, 0) for t in options["thresholds"].split(","))
                configs[tiles] = Config(scale, thresholds)
                continue
            try:
                if len(fields) == 1:
                    value = int(fields[0], 16)
                else:
                    values = [int(f, 0) for f in fields]
                    if not 5 <= len(values) <= 7:
                        raise ValueError("expected 5 to 7 fields")
                    value = make_record(*values)
            except ValueError as error:
                raise ValueError(f"{path}:{number}: {error}") from None
            records.append(value)
            if parse_record(value).tile_end:
                tiles += 1
    return records, configs


def configs_by_tile(configs):
    """Turn {first tile: Config} into a function of the tile index."""
    starts = sorted(configs)

    def lookup(index):
        chosen = DEFAULT_CONFIG
        for start in starts:
            if start <= index:
                chosen = configs[start]
        return chosen
    return lookup


def write_records(path, records, header):
    with open(path, "w") as handle:
        handle.write(f"# {header}\n")
        for value in records:
            handle.write(f"{record_int(value):032x}\n")


# Command line

def _format_levels(levels):
    return "\n".join("".join("0123456789abcdef"[v] for v in row) for row in levels)


def _command_run(args):
    records, configs = read_case(args.case)
    base = Config(args.dose_scale, args.thresholds or DEFAULT_THRESHOLDS)
    if configs:
        configs = {0: base, **configs}
        schedule = configs_by_tile(configs)
    else:
        schedule = base
    results = run_stream(records, schedule, keep_pieces=args.pieces)
    for result in results:
        print(f"tile {result.index} set {result.buffer_set} edges {result.edges} "
              f"dropped {result.dropped} updates {result.updates} "
              f"coord_clamped {int(result.coord_clamped)} "
              f"dose_saturated {int(result.dose_saturated)} "
              f"coverage_wrapped {int(result.coverage_wrapped)}")
        if args.levels:
            print(_format_levels(result.levels))
        if args.words:
            for number, word in enumerate(result.gray_words):
                print(f"{word:016x} {int(result.gray_last(number))}")
        if args.pieces:
            for piece in result.pieces:
                print("piece x %d y %d cover %d area %d" % piece)
    if results:
        status = results[-1].status
        print(f"status coord_clamped {int(status.coord_clamped)} "
              f"dose_saturated {int(status.dose_saturated)} "
              f"coverage_wrapped {int(status.coverage_wrapped)} tile_count {status.tile_count}")
    return 0


def _command_walk(args):
    edge, clamped, saturated = setup_edge(
        make_record(args.x0, args.y0, args.x1, args.y1, args.dose), args.dose_scale)
    print(f"coord_clamped {int(clamped)} dose_saturated {int(saturated)}")
    if edge is None:
        print("dropped")
        return 0
    print(f"sign {edge.sign} weight {edge.weight} slope_x {edge.slope_x} slope_y {edge.slope_y}")
    for c, r, cover, area, points in setup_pieces(edge):
        note = "" if c < TILE_PIXELS else " outside"
        print(f"x {c} y {r} cover {cover} area {area} from ({points[0]},{points[1]}) "
              f"to ({points[2]},{points[3]}){note}")
    return 0


def _command_tables(args):
    print("thresholds " + " ".join(str(t) for t in DEFAULT_THRESHOLDS))
    print("nominal " + " ".join(str(n) for n in NOMINAL))
    print(f"ring default SR[256:0] {RING_DEFAULT:#x}")
    return 0


def _int_any(text):
    return int(text, 0)


def _threshold_list(text):
    values = tuple(int(t, 0) for t in text.split(","))
    if len(values) != 15:
        raise argparse.ArgumentTypeError("15 comma-separated thresholds are needed")
    return values


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Reference model of drumlin_rast: edge records in, gray words and status out.")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run", help="run a case file and print tiles, levels or gray words")
    run.add_argument("case", help="case file (hex records or decimal fields, '#' comments)")
    run.add_argument("--dose-scale", type=_int_any, default=DEFAULT_DOSE_SCALE)
    run.add_argument("--thresholds", type=_threshold_list, default=None,
                     help="15 comma-separated values, THRESHOLD_1 first")
    run.add_argument("--levels", action="store_true", help="print the 64x64 level map")
    run.add_argument("--words", action="store_true", help="print gray words and gray_last")
    run.add_argument("--pieces", action="store_true", help="print every update")
    run.set_defaults(handler=_command_run)

    walk = commands.add_parser("walk", help="list the pieces of one edge")
    for name in ("x0", "y0", "x1", "y1"):
        walk.add_argument(name, type=_int_any)
    walk.add_argument("--dose", type=_int_any, default=FULL_DOSE)
    walk.add_argument("--dose-scale", type=_int_any, default=DEFAULT_DOSE_SCALE)
    walk.set_defaults(handler=_command_walk)

    tables = commands.add_parser("tables", help="print default thresholds and nominal levels")
    tables.set_defaults(handler=_command_tables)

    args = parser.parse_args(argv)
    return args.handler(args)


if __name__ == "__main__":
    sys.exit(main())

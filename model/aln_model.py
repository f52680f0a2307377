# Franeker-ALN reference model

import math
from dataclasses import dataclass, field

import numpy as np

SIZE = 512
TILE_BEATS = 32768
GROUPS_PER_ROW = 64
BINS = 256
BANK_ENTRIES = 256
SLOTS = 4
MAX_PASSES = 4
ACCUMULATOR_BITS = 40

# register addresses
CTRL = 0x00
MAG_THRESHOLD = 0x01
WEIGHT_SCALE = 0x02
CAPTURE = 0x03
K_FACTOR = 0x04
STATUS = 0x08
TILES = 0x09
POINTS_DROPPED = 0x0A
EDGES_DROPPED = 0x0B
FRAMING_ERRORS = 0x0C
EVENTS = 0x0D
ID = 0x0F

REGISTER_RESET = {CTRL: 0, MAG_THRESHOLD: 256, WEIGHT_SCALE: 16, CAPTURE: 128, K_FACTOR: 12}
REGISTER_MASK = {CTRL: 0x1, MAG_THRESHOLD: 0x1FFF, WEIGHT_SCALE: 0xFF, CAPTURE: 0x1FF, K_FACTOR: 0x1F}

# result beat fields
RESULT_ALL = (1 << 64) - 1
RESULT_FRAMING_MASK = (0x7F << 57) | (1 << 56) | (1 << 55)


# rounding operators

def rsh(value, shift):
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return -magnitude if value < 0 else magnitude


def rdiv(numerator, denominator):
    if denominator <= 0:
        raise ValueError("rdiv needs a positive divisor")
    magnitude = (2 * abs(numerator) + denominator) // (2 * denominator)
    return -magnitude if numerator < 0 else magnitude


def clamp(value, low, high):
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


RECIP = [(8192 + 32 + i) // (2 * (32 + i)) for i in range(32)]


# records

@dataclass(frozen=True)
class Edge:
    sx: int
    sy: int
    nx: int
    ny: int
    length: int
    valid: int = 1

    def pack(self):
        return ((self.sx & 0x1FFF) | (self.sy & 0x1FFF) << 13 | (self.nx & 0xFFF) << 26
                | (self.ny & 0xFFF) << 38 | (self.length & 0x1FFF) << 50 | (self.valid & 1) << 63)

    @staticmethod
    def unpack(word):
        return Edge(word & 0x1FFF, (word >> 13) & 0x1FFF, to_signed(word >> 26, 12),
                    to_signed(word >> 38, 12), (word >> 50) & 0x1FFF, (word >> 63) & 1)


@dataclass
class PairRecord:
    x: int
    y: int
    w: int
    slot: int = 0
    paired: int = 0
    inlier: int = 0
    r: int = 0

    def pack(self):
        return (self.x | self.y << 13 | self.w << 26 | self.slot << 34 | self.paired << 36
                | self.inlier << 37 | (self.r & 0x3FFF) << 38)


@dataclass
class Config:
    mag_threshold: int = REGISTER_RESET[MAG_THRESHOLD]
    weight_scale: int = REGISTER_RESET[WEIGHT_SCALE]
    capture: int = REGISTER_RESET[CAPTURE]
    k: int = REGISTER_RESET[K_FACTOR]

    @staticmethod
    def from_registers(registers):
        return Config(registers[MAG_THRESHOLD], registers[WEIGHT_SCALE],
                      registers[CAPTURE], registers[K_FACTOR])


# edge extraction

def gradient(pixels):
    p = np.asarray(pixels, dtype=np.int64)
    gx = np.zeros((SIZE, SIZE), dtype=np.int64)
    gy = np.zeros((SIZE, SIZE), dtype=np.int64)
    inner = slice(1, SIZE - 1)
    before = slice(0, SIZE - 2)
    after = slice(2, SIZE)
    gx[inner, inner] = ((p[before, after] + 2 * p[inner, after] + p[after, after])
                        - (p[before, before] + 2 * p[inner, before] + p[after, before]))
    gy[inner, inner] = ((p[after, before] + 2 * p[after, inner] + p[after, after])
                        - (p[before, before] + 2 * p[before, inner] + p[before, after]))
    magnitude = np.abs(gx) + np.abs(gy)
    axis = (np.abs(gy) > np.abs(gx)).astype(np.int64)
    return magnitude, axis


def suppress(magnitude, axis, threshold):
    """Return the point mask and the neighbour magnitudes m0 and m2 along the axis."""
    m0 = np.zeros_like(magnitude)
    m2 = np.zeros_like(magnitude)
    inner = slice(1, SIZE - 1)
    along_y = axis[inner, inner] == 1
    m0[inner, inner] = np.where(along_y, magnitude[0:SIZE - 2, inner], magnitude[inner, 0:SIZE - 2])
    m2[inner, inner] = np.where(along_y, magnitude[2:SIZE, inner], magnitude[inner, 2:SIZE])
    points = (magnitude > threshold) & (magnitude > m0) & (magnitude >= m2)
    allowed = np.zeros((SIZE, SIZE), dtype=bool)
    allowed[2:SIZE - 2, 2:SIZE - 2] = True
    return points & allowed, m0, m2


def subpixel(m0, m1, m2):
    numerator = m2 - m0
    denominator = 2 * m1 - m0 - m2
    length = denominator.bit_length()
    if length >= 6:
        index = (denominator >> (length - 6)) - 32
    else:
        index = (denominator << (6 - length)) - 32
    return clamp(rsh(numerator * RECIP[index], length + 3), -8, 8)


def subpixel_array(m0, m1, m2):
    """subpixel() over arrays of points."""
    numerator = m2 - m0
    denominator = 2 * m1 - m0 - m2
    length = np.frexp(denominator.astype(np.float64))[1].astype(np.int64)
    index = np.where(length >= 6, denominator >> np.maximum(length - 6, 0),
                     denominator << np.maximum(6 - length, 0)) - 32
    product = numerator * np.asarray(RECIP, dtype=np.int64)[index]
    shift = length + 3
    magnitude = (np.abs(product) + (np.int64(1) << (shift - 1))) >> shift
    return np.clip(np.where(product < 0, -magnitude, magnitude), -8, 8)


def weight(m1, scale):
    return min(255, (m1 * scale) >> 8)


FIRST_ROW = 2
LAST_ROW = SIZE - 3
STEPS = (LAST_ROW - FIRST_ROW + 1) * GROUPS_PER_ROW


@dataclass(frozen=True)
class Point:
    """An edge point at its 1/16-pixel position, with the step that carries it."""
    x: int
    y: int
    w: int
    axis: int
    step: int


@dataclass
class Extraction:
    points_found: int
    points: list


def extract(pixels, config):
    magnitude, axis = gradient(pixels)
    found, m0, m2 = suppress(magnitude, axis, config.mag_threshold)

    # list the points in raster order, which is step and column order
    rows, columns = np.nonzero(found)
    m1 = magnitude[rows, columns]
    frac = subpixel_array(m0[rows, columns], m1, m2[rows, columns])
    along_y = axis[rows, columns]
    xs = 16 * columns + np.where(along_y == 1, 0, frac)
    ys = 16 * rows + np.where(along_y == 1, frac, 0)
    weights = np.minimum(255, (m1 * config.weight_scale) >> 8)
    steps = (rows - FIRST_ROW) * GROUPS_PER_ROW + (columns >> 3)
    points = [Point(*values) for values in zip(xs.tolist(), ys.tolist(), weights.tolist(),
                                                along_y.tolist(), steps.tolist())]
    return Extraction(len(points), points)


# point compactor

QUEUE_DEPTH = 32
STALL_BUDGET = 96
STALL_LEVEL = QUEUE_DEPTH - 8


@dataclass
class Queue:
    kept: list
    dropped: int
    stall_cycles: int
    drained: int


def queue(points, steps=STEPS):
    """Run the point queue over a tile's steps; return the points that reach the bank."""
    kept = []
    dropped = 0
    occupancy = 0
    budget = STALL_BUDGET
    previous = -1
    index = 0
    while index < len(points):
        step = points[index].step

        # pop once for each step since the last one with points
        occupancy = max(0, occupancy - (step - previous))
        previous = step

        # append in column order while there is room
        while index < len(points) and points[index].step == step:
            if occupancy < QUEUE_DEPTH:
                kept.append(points[index])
                occupancy += 1
            else:
                dropped += 1
            index += 1

        # stall until a full step fits, except after the last step
        if step != steps - 1:
            stall = min(max(0, occupancy - STALL_LEVEL), budget)
            occupancy -= stall
            budget -= stall

    # An empty step never stalls: after the pop the queue holds at most 24
    # entries while budget remains.
    drained = max(0, occupancy - (steps - 1 - previous))
    return Queue(kept, dropped, STALL_BUDGET - budget, drained)


def region(point):
    return point.axis * 128 + (point.y >> 9) * 8 + (point.x >> 10)


@dataclass
class Bank:
    entries: list
    primary_end: int
    surplus_start: int
    dropped: int
    queue: Queue = None

    def ordered(self):
        return self.entries[:self.primary_end] + self.entries[self.surplus_start:]

    @property
    def queue_dropped(self):
        return self.queue.dropped if self.queue else 0

    @property
    def kept(self):
        return self.primary_end + BANK_ENTRIES - self.surplus_start


def fill_bank(points, clear_at=None):
    """Write points to the bank in arrival order; clear_at clears the flags before that point."""
    entries = [None] * BANK_ENTRIES
    seen = [False] * (2 * 128)
    p = 0
    s = BANK_ENTRIES
    dropped = 0
    for index, point in enumerate(points):
        if index == clear_at:
            seen = [False] * (2 * 128)
        record = PairRecord(point.x, point.y, point.w)
        flag = region(point)
        if not seen[flag]:
            seen[flag] = True
            if p == s:
                s += 1
            entries[p] = record
            p += 1
        elif p < s:
            s -= 1
            entries[s] = record
        else:
            dropped += 1
    return Bank(entries, p, s, dropped)


def compact(points, steps=STEPS):
    passed = queue(points, steps)
    bank = fill_bank(passed.kept)
    bank.queue = passed
    return bank


# edge-bin loader

@dataclass
class EdgeBank:
    bins: list
    dropped: int


def load_edges(beats):
    """Load one edge set given as (bin, record word, last) beats."""
    bins = [[] for _ in range(BINS)]
    dropped = 0
    for bin_index, word, _ in beats:
        edge = Edge.unpack(word)
        if not edge.valid:
            continue
        if len(bins[bin_index]) < SLOTS:
            bins[bin_index].append(edge)
        else:
            dropped += 1
    return EdgeBank(bins, dropped)


# edge sets and their owners

def spec_discards(owned, complete):
    """A rise of CTRL.ENABLE discards every set that no started tile owns."""
    return not owned


@dataclass
class EdgeSet:
    tile: int
    beats: list = field(default_factory=list)
    complete: bool = False


class EdgeLoader:
    """The edge sets that the loader holds, one bank each, and the tiles that own them.

    Edge set N belongs to tile N, so a set is owned once tile N has started.
    Sets arrive in tile order, one ahead of the pixels at most, and a tile is
    paired with its own set once that set is complete.
    """

    def __init__(self, discards=spec_discards):
        self.discards = discards
        self.reset()

    def reset(self):
        self.sets = []
        self.started = 0
        self.paired = 0

    def owned(self, edge_set):
        return edge_set.tile < self.started

    def next_tile(self):
        return self.sets[-1].tile + 1 if self.sets else self.paired

    def offer(self, beat, enable):
        """Take one record (bin, word, last); return False where the port refuses it."""
        if self.sets and not self.sets[-1].complete:
            edge_set = self.sets[-1]
        else:
            edge_set = EdgeSet(self.next_tile())

        # refuse a set that no started tile owns while ENABLE is clear
        if not enable and not self.owned(edge_set):
            return False
        if edge_set not in self.sets:
            if len(self.sets) == 2:
                raise ValueError("edge set %d has no free bank" % edge_set.tile)
            self.sets.append(edge_set)
        edge_set.beats.append(beat)
        edge_set.complete = bool(beat[2])
        return True

    def start_tile(self):
        self.started += 1

    def enable_rise(self):
        """Discard the sets that the rule names, and return them."""
        dropped = [s for s in self.sets if self.discards(self.owned(s), s.complete)]
        self.sets = [s for s in self.sets if s not in dropped]
        return dropped

    def take(self, tile):
        """Hand the tile's complete set to the pairing unit."""
        if not self.sets or self.sets[0].tile != tile or not self.sets[0].complete:
            raise ValueError("tile %d has no complete edge set" % tile)
        if tile >= self.started:
            raise ValueError("tile %d is paired before it started" % tile)
        self.paired = tile + 1
        return self.sets.pop(0).beats


# pairing unit

@dataclass
class Match:
    slot: int
    edge: Edge
    d: int


def pair_point(x, y, offset, edges, capture, widths=None):
    qx = x + offset[0]
    qy = y + offset[1]
    best = None
    for slot, edge in enumerate(edges):
        dx = qx - edge.sx
        dy = qy - edge.sy
        if widths is not None:
            widths["q_minus_s"] = max(widths["q_minus_s"], abs(dx), abs(dy))
        d = edge.nx * dx + edge.ny * dy
        a = -edge.ny * dx + edge.nx * dy
        if 0 <= a <= 1024 * edge.length and abs(d) <= 1024 * capture:
            if best is None or abs(d) < abs(best.d):
                best = Match(slot, edge, d)
    return best


# refit engine

def wrap_signed(value):
    return to_signed(value, ACCUMULATOR_BITS)


def wrap_unsigned(value):
    return value & ((1 << ACCUMULATOR_BITS) - 1)


@dataclass
class Sums:
    sxx: int = 0
    syy: int = 0
    sxy: int = 0
    bx: int = 0
    by: int = 0
    rr: int = 0
    sw: int = 0
    n: int = 0

    def add(self, w, nx, ny, r):
        self.sxx = wrap_unsigned(self.sxx + w * nx * nx)
        self.syy = wrap_unsigned(self.syy + w * ny * ny)
        self.sxy = wrap_signed(self.sxy + w * nx * ny)
        self.bx = wrap_signed(self.bx + w * nx * r)
        self.by = wrap_signed(self.by + w * ny * r)
        self.rr = wrap_unsigned(self.rr + w * r * r)
        self.sw = (self.sw + w) & 0xFFFF
        self.n = (self.n + 1) & 0x1FF


def run_pass(points, edge_bank, offset, capture, threshold, first_pass, widths=None):
    records = []
    sums = Sums()
    for point in points:
        bin_index = (point.y >> 9) * 16 + (point.x >> 9)
        match = pair_point(point.x, point.y, offset, edge_bank.bins[bin_index], capture, widths)
        record = PairRecord(point.x, point.y, point.w)
        if match is not None:
            record.slot = match.slot
            record.paired = 1
            record.r = rsh(match.d, 6)
            record.inlier = 1 if first_pass or record.r * record.r <= threshold else 0
            if widths is not None:
                widths["r"] = max(widths["r"], abs(record.r))
            if record.inlier:
                sums.add(point.w, match.edge.nx, match.edge.ny, record.r)
        records.append(record)
    return records, sums


def solve(sums, offset):
    det = sums.sxx * sums.syy - sums.sxy * sums.sxy
    if sums.sw == 0 or det == 0:
        return None
    ux = rdiv(-64 * (sums.syy * sums.bx - sums.sxy * sums.by), det)
    uy = rdiv(-64 * (sums.sxx * sums.by - sums.sxy * sums.bx), det)
    delta = (clamp(ux, -4095, 4095), clamp(uy, -4095, 4095))
    return (clamp(offset[0] + delta[0], -2048, 2047), clamp(offset[1] + delta[1], -2048, 2047))


def post_fit(sums, step, k):
    ex, ey = step
    e = (4096 * sums.rr + 128 * (ex * sums.bx + ey * sums.by)
         + ex * ex * sums.sxx + 2 * ex * ey * sums.sxy + ey * ey * sums.syy)
    if not 0 <= e < 1 << 63:
        raise ArithmeticError("post-fit square sum out of range: %d" % e)
    f = e // sums.sw
    threshold = min((k * k * f) >> 16, (1 << 25) - 1)
    rms = min(math.isqrt(f >> 20), 255)
    return e, f, threshold, rms


@dataclass
class PassTrace:
    offset_in: tuple
    records: list
    sums: Sums
    singular: bool
    offset_out: tuple
    e: int = 0
    f: int = 0
    threshold: int = 0
    rms: int = 0


@dataclass
class Fit:
    offset: tuple
    inliers: int
    rms: int
    passes: int
    converged: bool
    singular: bool
    trace: list = field(default_factory=list)
    widths: dict = field(default_factory=dict)


def refit(points, edge_bank, config):
    capture = min(config.capture, 256)
    offset = (0, 0)
    threshold = 0
    rms = 0
    previous_flags = None
    trace = []
    widths = {"q_minus_s": 0, "r": 0}
    converged = False
    singular = False
    for pass_number in range(1, MAX_PASSES + 1):
        records, sums = run_pass(points, edge_bank, offset, capture, threshold, pass_number == 1, widths)
        flags = [record.inlier for record in records]
        converged = previous_flags is not None and flags == previous_flags
        new_offset = solve(sums, offset)

        # keep the offset on a singular pass
        if new_offset is None:
            trace.append(PassTrace(offset, records, sums, True, offset))
            singular = True
            converged = False
            break

        step = (new_offset[0] - offset[0], new_offset[1] - offset[1])
        e, f, threshold, rms = post_fit(sums, step, config.k)
        trace.append(PassTrace(offset, records, sums, False, new_offset, e, f, threshold, rms))
        offset = new_offset
        if converged:
            break
        previous_flags = flags
    return Fit(offset, sums.n, rms, len(trace), converged, singular, trace, widths)


# result beat

@dataclass
class TileResult:
    tile: int
    fit: Fit
    points_dropped: bool
    edges_dropped: bool
    framing_error: bool
    extraction: Extraction = None
    bank: Bank = None
    edge_bank: EdgeBank = None
    config: Config = None
    source: int = 0

    def word(self):
        fit = self.fit
        return ((fit.offset[0] & 0xFFFF) | (fit.offset[1] & 0xFFFF) << 16 | fit.inliers << 32
                | fit.rms << 41 | fit.passes << 49 | int(fit.converged) << 52
                | int(fit.singular) << 53 | int(self.points_dropped) << 54
                | int(self.edges_dropped) << 55 | int(self.framing_error) << 56
                | (self.tile & 0x7F) << 57)

    def mask(self):
        return RESULT_FRAMING_MASK if self.framing_error else RESULT_ALL


def process_tile(pixels, edge_beats, config, tile, framing_error=False):
    extraction = extract(pixels, config)
    bank = compact(extraction.points)
    edge_bank = load_edges(edge_beats)
    fit = refit(bank.ordered(), edge_bank, config)
    points_dropped = bank.queue_dropped + bank.dropped > 0
    return TileResult(tile, fit, points_dropped, edge_bank.dropped > 0, framing_error,
                      extraction, bank, edge_bank, config)


# stream level

@dataclass
class SourceTile:
    """One tile as the sources offer it, with its framing and control flags."""
    pixels: object
    edge_beats: list
    beats: int = TILE_BEATS
    last_beat: int = TILE_BEATS - 1
    gap: int = 0
    restart: bool = False
    core_reset: bool = False
    abandon_beat: int = 0
    set_only: int = 0
    owned_records: int = 0


class RegisterFile:
    def __init__(self):
        self.values = dict(REGISTER_RESET)

    def write(self, address, data):
        if address in REGISTER_MASK:
            self.values[address] = data & REGISTER_MASK[address]

    def config(self):
        return Config.from_registers(self.values)


# EVENTS (revision 1.3)
EVENT_SINK_WAIT = 0
EVENT_BACKLOG = 1

# core_clk edges from the cfg_clk edge after the one that samples s_cfg_req
# to the end of the access cycle
ACCESS_CORE_EDGES = 4


class EventRegister:
    """EVENTS, one core_clk cycle at a time.

    A bit is set in every cycle of its event and cleared by a write of 1 in
    its access cycle; an event in that cycle wins, so no event is lost.
    """

    def __init__(self):
        self.bits = 0

    def cycle(self, sink_wait, backlog, clear=0):
        events = (int(bool(sink_wait)) << EVENT_SINK_WAIT) | (int(bool(backlog)) << EVENT_BACKLOG)
        self.bits = (self.bits & ~clear & 0x3) | events

    def core_reset(self):
        self.bits = 0

    def cfg_reset(self):
        pass

    def read(self):
        return self.bits


def sink_wait_event(res_valid, res_ready):
    return bool(res_valid) and not res_ready


def backlog_event(refit_holds_result, output_register_full):
    return bool(refit_holds_result) and bool(output_register_full)


def run_stream(sources, writes, initial_writes, keep_detail=False, discards=spec_discards):
    """Return the expected results of a source sequence.

    writes maps a source tile index to a list of (beat, address, data); a
    write issued at a beat of tile t is seen from tile t + 1 on.

    A source tile with set_only = K offers the first K records of its edge
    set and no pixel beat, after every earlier result, and CTRL.ENABLE is
    then cleared. One with owned_records = K starts once K records of its set
    are loaded (all of them for a complete set), and CTRL.ENABLE is cleared
    and set again before the rest.
    """
    registers = RegisterFile()
    loader = EdgeLoader(discards)

    def write_ctrl(value):
        rise = value & 1 and not registers.values[CTRL] & 1
        registers.write(CTRL, value)
        if rise:
            loader.enable_rise()

    def load(beats):
        for beat in beats:
            if not loader.offer(beat, registers.values[CTRL] & 1):
                raise ValueError("edge record refused while ENABLE is clear")

    def start_after_reset():
        registers.values = dict(REGISTER_RESET)
        loader.reset()
        for address, data in initial_writes:
            registers.write(address, data)
        write_ctrl(1)

    start_after_reset()
    tile_number = 0
    results = []
    for index, source in enumerate(sources):
        if source.restart:
            write_ctrl(1)
        if not registers.values[CTRL] & 1:
            raise ValueError("tile %d would never start: ENABLE is clear" % index)

        # offer part of an edge set that no tile will own, then clear ENABLE
        if source.set_only:
            if source.set_only >= len(source.edge_beats) or index in writes:
                raise ValueError("tile %d offers no partial set" % index)
            load(source.edge_beats[:source.set_only])
            write_ctrl(0)
            continue

        # start the tile with its set loaded, or with part of it around an ENABLE rise
        held = source.owned_records
        if held > len(source.edge_beats):
            raise ValueError("tile %d holds more records than its set has" % index)
        load(source.edge_beats[:held] if held else source.edge_beats)

        # copy the configuration at the first beat
        loader.start_tile()
        config = registers.config()
        if held:
            write_ctrl(0)
            write_ctrl(1)
            load(source.edge_beats[held:])
        end_beat = min(source.last_beat, TILE_BEATS - 1)
        accepted = source.abandon_beat + 1 if source.core_reset else end_beat + 1
        if source.beats < accepted:
            raise ValueError("tile %d offers too few beats" % index)
        for beat, address, data in writes.get(index, []):
            if beat >= accepted:
                raise ValueError("tile %d has a write at beat %d that is never issued" % (index, beat))
            if source.core_reset:
                raise ValueError("tile %d is abandoned and must carry no writes" % index)
            registers.write(address, data)

        # abandon the tile and count from 0 again
        if source.core_reset:
            start_after_reset()
            tile_number = 0
            continue

        framing_error = source.last_beat != TILE_BEATS - 1
        result = process_tile(source.pixels() if callable(source.pixels) else source.pixels,
                              loader.take(tile_number), config, tile_number % 128, framing_error)
        result.source = index
        if not keep_detail:
            result.extraction = None
        results.append(result)
        tile_number += 1
        if framing_error:
            write_ctrl(0)
    return results

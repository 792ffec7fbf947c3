"""Bit-exact, cycle-level reference model of the Albula-DMR pixel path.

The model follows the Albula-DMR interface specification, sections Pixel
stream, Registers and Malformed input.  It starts in the state that the
testbench arranges before it streams: at the first cycle of the stream the
engine is enabled and ready (line 0 complete, exception queue loaded), UPDATE
is pending, and the settings given are the live register values, so the first
frame start copies them into the shadow registers.  ENABLE is not changed
while the stream runs.

Where the specification bounds a recovery only from above (the line-0 pass and
queue rewind started by a frame start that finds the engine not ready, or by an
incomplete line), a frame start inside that window has no defined outcome.  The
model raises Ambiguous there instead of picking one.
"""

import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from basis import TABLE  # noqa: E402

GRAY_NODES = 5
CHANNELS = 3
LATENCY = 13
KNOT = 64
GRID_ROWS = 53
GRID_COLUMNS = 26
GRID_MACROS = 6
EXCEPTION_ENTRIES = 512

WIDTH_MIN, WIDTH_MAX = 512, 1440
HEIGHT_MIN, HEIGHT_MAX = 1, 3200
COLUMN_LIMIT = 2047
LINE_LIMIT = 4095

LINE_PASS_CYCLES = 420
QUEUE_REWIND_CYCLES = 16
RECOVERY_CYCLES = 600

REG_CTRL = 0x0000
REG_STATUS = 0x0004
REG_FRAME_WIDTH = 0x0008
REG_FRAME_HEIGHT = 0x000C
REG_EXC_COUNT = 0x0010
REG_CONFIG = 0x0014
REG_ID = 0x0018
REG_GRAY_NODE = 0x0020
REG_RECIP = 0x0040
GRID_BASE = 0x4000
GRID_MACRO_STRIDE = 0x1000
EXCEPTION_BASE = 0xA000

# product code, then major and minor revision of release 1.2
ID_VALUE = 0xD3A1_0012
READ_ONLY_REGISTERS = (REG_CONFIG, REG_ID)

OKAY = 0b00
SLVERR = 0b10

STATUS_BITS = {
    "FRAME_UNCORRECTED": 8,
    "LINE_INCOMPLETE": 9,
    "NODE_ORDER": 10,
    "EXC_STALE": 11,
    "OUT_OF_FRAME": 12,
    "CLAMPED": 13,
}


class Ambiguous(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return min(high, max(low, value))


# reset values

def reset_nodes(nodes=GRAY_NODES):
    return tuple((2 * 1023 * n + (nodes - 1)) // (2 * (nodes - 1)) for n in range(nodes))


def reciprocal(low, high):
    span = high - low
    if span <= 0:
        return 65535
    return min(65535, (2 * 65536 + span) // (2 * span))


def reset_recips(nodes=GRAY_NODES):
    values = reset_nodes(nodes)
    return tuple(reciprocal(values[k], values[k + 1]) for k in range(nodes - 1))


# memory word formats

def grid_location(row, column):
    return row % GRID_MACROS, (row // GRID_MACROS) * GRID_COLUMNS + column


def grid_address(macro, word):
    return GRID_BASE + GRID_MACRO_STRIDE * macro + 16 * word


def exception_address(entry):
    return EXCEPTION_BASE + 16 * entry


def pack_points(points):
    word = 0
    for n, channels in enumerate(points):
        for ch, value in enumerate(channels):
            assert -128 <= value <= 127
            word |= (value & 0xFF) << (8 * (CHANNELS * n + ch))
    return word


def unpack_points(word, nodes=GRAY_NODES):
    return [[signed(word >> (8 * (CHANNELS * n + ch)), 8) for ch in range(CHANNELS)] for n in range(nodes)]


def pack_exception(index, corrections):
    assert 0 <= index < (1 << 23)
    word = index << 105
    for n, channels in enumerate(corrections):
        for ch, value in enumerate(channels):
            assert -64 <= value <= 63
            word |= (value & 0x7F) << (7 * (CHANNELS * n + ch))
    return word


def unpack_exception(word, nodes=GRAY_NODES):
    corrections = [[signed(word >> (7 * (CHANNELS * n + ch)), 7) for ch in range(CHANNELS)] for n in range(nodes)]
    return (word >> 105) & ((1 << 23) - 1), corrections


def split_pixel(data):
    return [(data >> 20) & 0x3FF, (data >> 10) & 0x3FF, data & 0x3FF]


def join_pixel(codes):
    return (codes[0] << 24) | (codes[1] << 12) | codes[2]


class Memory:
    """Control grid words by (macro, word) and exception words by entry, 128 bits each."""

    def __init__(self):
        self.grid = {}
        self.exceptions = {}

    def set_point(self, row, column, points):
        self.grid[grid_location(row, column)] = pack_points(points)

    def set_exception(self, entry, index, corrections):
        self.exceptions[entry] = pack_exception(index, corrections)

    def point_word(self, row, column):
        location = grid_location(row, column)
        if location not in self.grid:
            raise KeyError(f"control row {row} column {column} (macro {location[0]} word {location[1]}) not loaded")
        return self.grid[location]

    def exception_word(self, entry):
        if entry not in self.exceptions:
            raise KeyError(f"exception entry {entry} not loaded")
        return self.exceptions[entry]

    def words(self):
        """(lane-0 address, 128-bit data) of every loaded word, grid first."""
        result = [(grid_address(m, a), self.grid[(m, a)]) for (m, a) in sorted(self.grid)]
        result += [(exception_address(e), self.exceptions[e]) for e in sorted(self.exceptions)]
        return result


@dataclass
class Settings:
    width: int = 1440
    height: int = 3200
    exc_count: int = 0
    nodes: tuple = field(default_factory=reset_nodes)
    recips: tuple = field(default_factory=reset_recips)
    clamped: bool = False

    def register_writes(self):
        writes = [
            (REG_FRAME_WIDTH, self.width),
            (REG_FRAME_HEIGHT, self.height),
            (REG_EXC_COUNT, self.exc_count),
        ]
        writes += [(REG_GRAY_NODE + 4 * n, value) for n, value in enumerate(self.nodes)]
        writes += [(REG_RECIP + 4 * k, value) for k, value in enumerate(self.recips)]
        return writes

    @classmethod
    def from_writes(cls, writes, nodes=GRAY_NODES):
        """Settings after a sequence of (address, data) register writes from reset."""
        settings = cls(nodes=reset_nodes(nodes), recips=reset_recips(nodes))
        node_list = list(settings.nodes)
        recip_list = list(settings.recips)
        for address, data in writes:
            address &= 0xFFFC
            if address == REG_FRAME_WIDTH:
                value = data & 0x7FF
                settings.width = clamp(value, WIDTH_MIN, WIDTH_MAX)
                settings.clamped |= settings.width != value
            elif address == REG_FRAME_HEIGHT:
                value = data & 0xFFF
                settings.height = clamp(value, HEIGHT_MIN, HEIGHT_MAX)
                settings.clamped |= settings.height != value
            elif address == REG_EXC_COUNT:
                value = data & 0x3FF
                settings.exc_count = clamp(value, 0, EXCEPTION_ENTRIES)
                settings.clamped |= settings.exc_count != value
            elif REG_GRAY_NODE <= address < REG_GRAY_NODE + 4 * nodes:
                node_list[(address - REG_GRAY_NODE) // 4] = data & 0x3FF
            elif REG_RECIP <= address < REG_RECIP + 4 * (nodes - 1):
                recip_list[(address - REG_RECIP) // 4] = data & 0xFFFF
            else:
                raise ValueError(f"register write to 0x{address:04x} is not a setting")
        settings.nodes = tuple(node_list)
        settings.recips = tuple(recip_list)
        return settings


# bus responses

def is_register(address, nodes=GRAY_NODES):
    word = address & 0xFFFC
    return (word <= REG_ID or REG_GRAY_NODE <= word < REG_GRAY_NODE + 4 * nodes
            or REG_RECIP <= word < REG_RECIP + 4 * (nodes - 1))


def is_memory(address):
    return GRID_BASE <= (address & 0xFFFF) < EXCEPTION_BASE + 16 * EXCEPTION_ENTRIES


def response(address, write, locked=False, nodes=GRAY_NODES):
    """AXI response to an access that meets no reset: OKAY or SLVERR."""
    if is_register(address, nodes):
        if write and (address & 0xFFFC) in READ_ONLY_REGISTERS:
            return SLVERR
        return OKAY
    if is_memory(address) and not locked:
        return OKAY
    return SLVERR


# arithmetic

def column_value(points, phase, table=TABLE):
    """V from the four control points of rows r to r + 3 at line phase p."""
    weights = table[phase]
    return (sum(w * p for w, p in zip(weights, points)) + 128) >> 8


def surface_value(values, phase, table=TABLE):
    """S from the four column values of columns c to c + 3 at column phase q."""
    weights = table[phase]
    return (sum(w * v for w, v in zip(weights, values)) + 2048) >> 12


def bracket(nodes, code):
    return sum(1 for g in nodes[1:-1] if g <= code)


def fraction(nodes, recips, k, code):
    offset = code - nodes[k]
    if offset < 0:
        return 0
    return min(4096, (offset * recips[k] + 8) >> 4)


def blend(s0, s1, f):
    return s0 + (((s1 - s0) * f + 2048) >> 12)


def output_code(code, blended):
    return clamp(4 * code + ((blended + 8) >> 4), 0, 4095)


def uncorrected(data):
    return join_pixel([4 * v for v in split_pixel(data)])


def line_column_values(memory, line, column, nodes=GRAY_NODES, table=TABLE):
    """V[n][ch] of one column for line y."""
    row, phase = divmod(line, KNOT)
    words = [unpack_points(memory.point_word(row + j, column), nodes) for j in range(4)]
    return [[column_value([words[j][n][ch] for j in range(4)], phase, table) for ch in range(CHANNELS)]
            for n in range(nodes)]


def line_values(memory, line, columns=range(GRID_COLUMNS), nodes=GRAY_NODES, table=TABLE):
    """V[c][n][ch] of line y for the given columns, as the vertical pass writes them."""
    return {c: line_column_values(memory, line, c, nodes, table) for c in columns}


def pixel_surfaces(memory, line, x, nodes=GRAY_NODES, table=TABLE, cache=None):
    """S[n][ch] at pixel (x, y)."""
    column, phase = divmod(x, KNOT)
    values = []
    for c in range(column, column + 4):
        key = (line, c)
        if cache is not None and key in cache:
            values.append(cache[key])
            continue
        result = line_column_values(memory, line, c, nodes, table)
        if cache is not None:
            cache[key] = result
        values.append(result)
    return [[surface_value([values[j][n][ch] for j in range(4)], phase, table) for ch in range(CHANNELS)]
            for n in range(nodes)]


def correct_channel(code, surfaces, nodes, recips, corrections=None):
    """Output of one channel from its S per node, or from an exception's E per node."""
    k = bracket(nodes, code)
    if corrections is not None:
        s0, s1 = corrections[k] * 16, corrections[k + 1] * 16
    else:
        s0, s1 = surfaces[k], surfaces[k + 1]
    return output_code(code, blend(s0, s1, fraction(nodes, recips, k, code)))


def correct_pixel(memory, settings, x, y, data, exception=None, table=TABLE, cache=None):
    """36-bit output of a corrected pixel; exception is the hit entry's E[n][ch] or None."""
    nodes = len(settings.nodes)
    codes = split_pixel(data)
    surfaces = None if exception is not None else pixel_surfaces(memory, y, x, nodes, table, cache)
    result = []
    for ch, code in enumerate(codes):
        channel_surfaces = None if surfaces is None else [surfaces[n][ch] for n in range(nodes)]
        channel_corrections = None if exception is None else [exception[n][ch] for n in range(nodes)]
        result.append(correct_channel(code, channel_surfaces, settings.nodes, settings.recips, channel_corrections))
    return join_pixel(result)


# readiness of the line-0 result and the exception queue

class Readiness:
    NEVER = float("inf")

    def __init__(self, cycle):
        self.earliest = cycle
        self.latest = cycle

    def done_at(self, cycle):
        self.earliest = cycle
        self.latest = cycle

    def within(self, start, end):
        self.earliest = start
        self.latest = end

    def consume(self):
        self.earliest = self.NEVER
        self.latest = self.NEVER

    def state(self, cycle):
        if cycle >= self.latest:
            return True
        if cycle < self.earliest:
            return False
        return None


@dataclass
class Output:
    cycle: int
    line_start: int
    frame_start: int
    data: int
    x: int
    y: int
    corrected: bool
    hit: bool

    def word(self):
        return (self.frame_start << 37) | (self.line_start << 36) | self.data


@dataclass
class Result:
    outputs: list
    latency: int
    status: dict
    cycles: int

    def status_word(self):
        return sum(1 << STATUS_BITS[name] for name in self.status)

    def port_trace(self):
        """(valid, line_start, frame_start, data) at every output edge, zero when not valid."""
        trace = [(0, 0, 0, 0)] * (self.cycles + self.latency)
        for item in self.outputs:
            trace[item.cycle] = (1, item.line_start, item.frame_start, item.data)
        return trace


def run(memory, settings, stream, enable=True, table=TABLE):
    """Run a stream of (valid, line_start, frame_start, 30-bit data) tuples, one a cycle."""
    nodes = len(settings.nodes)
    status = {}

    def flag(name, cycle):
        status.setdefault(name, cycle)

    if settings.clamped:
        flag("CLAMPED", 0)

    shadow = Settings(nodes=reset_nodes(nodes), recips=reset_recips(nodes))
    update_pending = True
    line_zero = Readiness(0)
    queue = Readiness(0)

    frame_started = False
    correcting = False
    x = y = 0
    line_start_cycle = None
    head = 0
    entries = []
    cache = {}
    outputs = []

    for cycle, (valid, line_start, frame_start, data) in enumerate(stream):
        if not valid:
            continue

        # position and frame events
        if frame_start:
            if update_pending:
                shadow = settings
                update_pending = False
                if any(a >= b for a, b in zip(shadow.nodes, shadow.nodes[1:])):
                    flag("NODE_ORDER", cycle)
                entries = [unpack_exception(memory.exception_word(e), nodes) for e in range(shadow.exc_count)]
            x = y = 0
            frame_started = True
            cache = {}
            correcting = False
            if enable:
                states = (line_zero.state(cycle), queue.state(cycle))
                if False in states:
                    ready = False
                elif None in states:
                    raise Ambiguous(f"frame start at cycle {cycle} falls inside a recovery window")
                else:
                    ready = True
                if ready:
                    correcting = True
                    line_zero.consume()
                    queue.consume()
                    head = 0
                    if shadow.height == 1:
                        line_zero.done_at(cycle + LINE_PASS_CYCLES)
                else:
                    flag("FRAME_UNCORRECTED", cycle)
                    for part in (line_zero, queue):
                        if not part.state(cycle):
                            part.within(cycle + 1, cycle + RECOVERY_CYCLES)
            line_start_cycle = cycle
        elif line_start:
            y = min(y + 1, LINE_LIMIT)
            x = 0
            if correcting and 1 <= y < shadow.height:
                if cycle - line_start_cycle < LINE_PASS_CYCLES:
                    flag("LINE_INCOMPLETE", cycle)
                    correcting = False
                    line_zero.within(cycle + 1, cycle + RECOVERY_CYCLES)
                    queue.within(cycle + 1, cycle + RECOVERY_CYCLES)
                elif y == shadow.height - 1:
                    line_zero.done_at(cycle + LINE_PASS_CYCLES)
            line_start_cycle = cycle
        else:
            x = min(x + 1, COLUMN_LIMIT)

        inside = frame_started and x < shadow.width and y < shadow.height
        if not inside:
            flag("OUT_OF_FRAME", cycle)
        corrected = correcting and inside

        # exception head
        hit = None
        if corrected:
            raster = y * shadow.width + x
            if head < len(entries):
                index, corrections = entries[head]
                if index == raster:
                    hit = corrections
                    head += 1
                elif index < raster:
                    flag("EXC_STALE", cycle)
                    head += 1

        if corrected:
            result = correct_pixel(memory, shadow, x, y, data, hit, table, cache)
        else:
            result = uncorrected(data)
        outputs.append(Output(cycle + LATENCY, 1 if line_start else 0, 1 if frame_start else 0,
                              result, x, y, corrected, hit is not None))

        # last pixel of the frame
        if enable and frame_started and x == shadow.width - 1 and y == shadow.height - 1:
            queue.done_at(cycle + QUEUE_REWIND_CYCLES)

    return Result(outputs, LATENCY, status, len(stream))

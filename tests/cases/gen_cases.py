#!/usr/bin/env python3
"""Write the testbench cases of tests/cases from the reference model in model/."""

import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent / "model"))

import albula_model as model  # noqa: E402

# stream building

class Stream:
    def __init__(self, rng, junk=False):
        self.rng = rng
        self.junk = junk
        self.cycles = []
        self.last_pixel = None
        self.line_start = None

    def idle(self, count):
        for _ in range(count):
            if self.junk:
                self.cycles.append((0, self.rng.getrandbits(1), self.rng.getrandbits(1), self.rng.getrandbits(30)))
            else:
                self.cycles.append((0, 0, 0, 0))

    def idle_until(self, cycle):
        self.idle(max(0, cycle - len(self.cycles)))

    def pixel(self, data, line_start=False, frame_start=False):
        if line_start or frame_start:
            self.line_start = len(self.cycles)
        self.last_pixel = len(self.cycles)
        self.cycles.append((1, int(line_start), int(frame_start), data))

    def line(self, codes, first="line", idle_rate=0.0, length=None):
        """One line of pixels; codes(x) gives the pixel, length pads the line to a number of cycles."""
        start = len(self.cycles)
        for x in range(len(codes)):
            if x and idle_rate and self.rng.random() < idle_rate:
                self.idle(self.rng.randint(1, 3))
            self.pixel(codes[x], line_start=(x == 0 and first in ("line", "frame")),
                       frame_start=(x == 0 and first in ("frame", "frame_only")))
        if length is not None:
            assert len(self.cycles) - start <= length
            self.idle_until(start + length)
        return start

    def frame_gap(self, after_last_pixel):
        """Idle cycles so that the next pixel comes the given number of cycles after the last one."""
        self.idle_until(self.last_pixel + after_last_pixel)


def random_pixel(rng):
    return rng.getrandbits(30)


def pixel_of(codes):
    return (codes[0] << 20) | (codes[1] << 10) | codes[2]


def random_line(rng, width):
    return [random_pixel(rng) for _ in range(width)]


def random_frame(stream, rng, width, height, first="frame", idle_rate=0.0, line_gap=(0, 0)):
    for y in range(height):
        if y and line_gap[1]:
            stream.idle(rng.randint(*line_gap))
        stream.line(random_line(rng, width), first if y == 0 else "line", idle_rate=idle_rate)


def random_frames(stream, rng, width, height, count, gap, idle_rate=0.0, line_gap=(0, 0)):
    """Frames of random lines; gap is a number of cycles, or a (low, high) range drawn before each frame."""
    for frame in range(count):
        if frame:
            stream.frame_gap(rng.randint(*gap) if isinstance(gap, tuple) else gap)
        random_frame(stream, rng, width, height, idle_rate=idle_rate, line_gap=line_gap)


def random_stream(rng, width, height, lead, frames, gap, junk=False, idle_rate=0.0, line_gap=(0, 0)):
    stream = Stream(rng, junk)
    stream.idle(lead)
    random_frames(stream, rng, width, height, frames, gap, idle_rate, line_gap)
    stream.idle(20)
    return stream


# memory and settings

def grid_extent(width, height):
    rows = (height - 1) // model.KNOT + 4
    columns = (width - 1) // model.KNOT + 4
    return rows, columns


def random_points(rng, low=-128, high=127, nodes=model.GRAY_NODES):
    return [[rng.randint(low, high) for _ in range(model.CHANNELS)] for _ in range(nodes)]


def random_memory(rng, width, height, nodes=model.GRAY_NODES):
    memory = model.Memory()
    rows, columns = grid_extent(width, height)
    for row in range(rows):
        for column in range(columns):
            memory.set_point(row, column, random_points(rng, nodes=nodes))
    fill_spare_bits(memory, rng, nodes)
    return memory


def fill_spare_bits(memory, rng, nodes=model.GRAY_NODES):
    # bits above the last node's fields hold no field; random values there must not reach the output
    spare = 128 - 8 * model.CHANNELS * nodes
    for location in memory.grid:
        memory.grid[location] |= rng.getrandbits(spare) << (128 - spare)


def fill_exception_spare_bits(memory, rng, nodes=model.GRAY_NODES):
    # below five nodes the bits between the corrections and the index hold no field
    low = 7 * model.CHANNELS * nodes
    if low < 105:
        for entry in memory.exceptions:
            memory.exceptions[entry] |= rng.getrandbits(105 - low) << low


def random_corrections(rng, nodes=model.GRAY_NODES):
    return [[rng.randint(-64, 63) for _ in range(model.CHANNELS)] for _ in range(nodes)]


def load_exceptions(memory, rng, indices, first=0, nodes=model.GRAY_NODES):
    for entry, index in enumerate(indices, start=first):
        memory.set_exception(entry, index, random_corrections(rng, nodes))
    fill_exception_spare_bits(memory, rng, nodes)


def settings_for(width, height, count, nodes=None, recips=None, node_count=model.GRAY_NODES):
    nodes = tuple(nodes) if nodes else model.reset_nodes(node_count)
    recips = tuple(recips) if recips else model.reset_recips(node_count)
    return model.Settings(width=width, height=height, exc_count=count, nodes=nodes, recips=recips)


def runs(*spans):
    indices = []
    for first, length in spans:
        indices += range(first, first + length)
    return indices


# cases at any node count

def listed_exceptions(seed, width, height, indices, lead, frames, gap, idle_rate=0.0, nodes=model.GRAY_NODES):
    rng = random.Random(seed)
    memory = random_memory(rng, width, height, nodes)
    load_exceptions(memory, rng, indices, nodes=nodes)
    stream = random_stream(rng, width, height, lead, frames, gap, idle_rate=idle_rate)
    return settings_for(width, height, len(indices), node_count=nodes).register_writes(), memory, stream


def workload(seed, width, height, fixed, total, lengths, nodes=model.GRAY_NODES):
    rng = random.Random(seed)
    memory = random_memory(rng, width, height, nodes)
    taken = set(fixed)
    while len(taken) < total:
        first = rng.randrange(width * height - 4)
        taken.update(range(first, first + rng.choice(lengths)))
    indices = sorted(taken)
    load_exceptions(memory, rng, indices, nodes=nodes)
    stream = random_stream(rng, width, height, lead=3, frames=2, gap=model.QUEUE_REWIND_CYCLES)
    return settings_for(width, height, len(indices), node_count=nodes).register_writes(), memory, stream


def full_list(seed, width, height, ends, gap, nodes=model.GRAY_NODES):
    rng = random.Random(seed)
    memory = random_memory(rng, width, height, nodes)
    ends = set(ends)
    others = sorted(set(range(width * height)) - ends)
    indices = sorted(ends | set(rng.sample(others, model.EXCEPTION_ENTRIES - len(ends))))
    assert len(indices) == model.EXCEPTION_ENTRIES
    load_exceptions(memory, rng, indices, nodes=nodes)
    stream = random_stream(rng, width, height, lead=3, frames=2, gap=gap)
    return settings_for(width, height, len(indices), node_count=nodes).register_writes(), memory, stream


def node_order(seed, count, nodes):
    rng = random.Random(seed)
    width, height = 512, 2
    memory = random_memory(rng, width, height, nodes)
    indices = sorted(rng.sample(range(width * height), count))
    load_exceptions(memory, rng, indices, nodes=nodes)
    stream = random_stream(rng, width, height, lead=2, frames=2, gap=25)
    values = {3: (700, 300, 300), 4: (100, 600, 300, 300), 5: (100, 600, 300, 300, 900)}[nodes]
    recips = {3: (100, 65535), 4: (100, 65535, 200), 5: (100, 65535, 200, 300)}[nodes]
    return settings_for(width, height, len(indices), values, recips).register_writes(), memory, stream


def codes_at_nodes(seed, values, recips, indices, special):
    rng = random.Random(seed)
    nodes = len(values)
    width, height = 512, 2

    # grid columns at the ends of the point range, corrections at the ends of theirs
    memory = model.Memory()
    rows, columns = grid_extent(width, height)
    for row in range(rows):
        for column in range(columns):
            if column < 4:
                memory.set_point(row, column, [[127] * 3] * nodes)
            elif column < 8:
                memory.set_point(row, column, [[-128] * 3] * nodes)
            else:
                memory.set_point(row, column, random_points(rng, nodes=nodes))
    fill_spare_bits(memory, rng, nodes)
    for entry, index in enumerate(indices):
        value = 63 if entry % 2 == 0 else -64
        memory.set_exception(entry, index, [[value] * 3] * nodes)
    fill_exception_spare_bits(memory, rng, nodes)

    # special codes on three pixels in four
    stream = Stream(rng)
    stream.idle(2)
    for frame in range(2):
        if frame:
            stream.frame_gap(30)
        for y in range(height):
            line = []
            for x in range(width):
                if rng.random() < 0.75:
                    codes = [special[(x + 7 * ch + 3 * y + frame) % len(special)] for ch in range(3)]
                else:
                    codes = [rng.randrange(1024) for _ in range(3)]
                line.append(pixel_of(codes))
            stream.line(line, "frame" if y == 0 else "line", idle_rate=0.05)
    stream.idle(20)
    return settings_for(width, height, len(indices), values, recips).register_writes(), memory, stream


# cases

def case_basic():
    rng = random.Random(1101)
    width, height = 512, 3
    memory = random_memory(rng, width, height)
    indices = sorted(rng.sample(range(width * height), 6))
    load_exceptions(memory, rng, indices)
    load_exceptions(memory, rng, [indices[-1] + 1, indices[-1] + 2], first=len(indices))
    stream = Stream(rng, junk=True)
    stream.idle(5)
    random_frames(stream, rng, width, height, 2, (16, 40), idle_rate=0.3)
    stream.frame_gap(rng.randint(16, 40))
    stream.idle(20)
    return settings_for(width, height, len(indices)).register_writes(), memory, stream


def case_workload():
    width, height = 1440, 5
    spans = [(0, 3), (width - 2, 4), (width * height - 5, 5), (3 * width + 700, 8), (2 * width - 1, 1)]
    return workload(2202, width, height, runs(*spans), 100, (1, 1, 1, 2, 3, 4))


def case_outliers():
    width, height = 512, 2
    indices = runs((0, 6), (200, 10), (width - 10, 16), (width * height - 10, 10))
    return listed_exceptions(3303, width, height, indices, lead=4, frames=2, gap=20)


def odd_height(seed, width, height, frames):
    rng = random.Random(seed)
    memory = random_memory(rng, width, height)
    last = width * height - 1
    indices = sorted({0, width - 1, last} | set(rng.sample(range(width * height), 5)))
    load_exceptions(memory, rng, indices)
    stream = random_stream(rng, width, height, lead=6, frames=frames, gap=(16, 30), junk=True, idle_rate=0.1)
    return settings_for(width, height, len(indices)).register_writes(), memory, stream


def case_height1():
    return odd_height(4404, 512, 1, 3)


def case_height3():
    return odd_height(4405, 576, 3, 2)


def case_nodes():
    values = (24, 130, 400, 401, 990)
    recips = (model.reciprocal(24, 130), 250, model.reciprocal(400, 401), model.reciprocal(401, 990))
    indices = [3, 4, 300, 301, 511, 700, 1023]
    special = [0, 1, 15, 16, 23, 24, 25, 129, 130, 131, 399, 400, 401, 402, 500, 989, 990, 991, 1007, 1008, 1022, 1023]
    return codes_at_nodes(5505, values, recips, indices, special)


def case_node_order():
    return node_order(6606, 4, model.GRAY_NODES)


def case_unsorted():
    indices = [5, 6, 6, 7, 3, 20, 19, 21, 21, 22, 100, 90, 91, 101, 102, 510, 511, 512, 512, 511, 600,
               601, 400, 602, 603, 1023, 1023, 1022, 0, 1023]
    return listed_exceptions(7707, 512, 2, indices, lead=3, frames=2, gap=18, idle_rate=0.2)


def case_full_list():
    width, height = 512, 2
    return full_list(8808, width, height, runs((0, 40), (width * height - 40, 40)), gap=16)


def case_malformed():
    rng = random.Random(9909)
    width, height = 512, 3
    memory = random_memory(rng, width, height)
    indices = [100, 400, 1032, 1100, 1535, 1541]
    load_exceptions(memory, rng, indices)
    stream = Stream(rng, junk=True)

    # pixels before the first frame start
    stream.idle(3)
    stream.pixel(random_pixel(rng))
    stream.pixel(random_pixel(rng), line_start=True)
    stream.line(random_line(rng, 4), None)
    stream.idle(20)

    # long line and one line beyond the height
    stream.line(random_line(rng, width), "frame")
    stream.line(random_line(rng, 2100), "line")
    stream.line(random_line(rng, width), "line", idle_rate=0.1)
    stream.line(random_line(rng, 300), "line")
    stream.frame_gap(40)

    # short line ending the correction
    stream.line(random_line(rng, 300), "frame", length=model.LINE_PASS_CYCLES - 1)
    stream.line(random_line(rng, width), "line")
    stream.line(random_line(rng, width), "line")
    stream.frame_gap(model.QUEUE_REWIND_CYCLES)

    # line start exactly at the limit, then a frame start too early
    stream.line(random_line(rng, 400), "frame", length=model.LINE_PASS_CYCLES)
    stream.line(random_line(rng, width), "line", idle_rate=0.1)
    stream.line(random_line(rng, width), "line")
    stream.frame_gap(model.QUEUE_REWIND_CYCLES - 1)

    # uncorrected frame, recovery, then a frame with fewer lines
    random_frame(stream, rng, width, height)
    stream.frame_gap(20)
    random_frame(stream, rng, width, height - 1)
    stream.frame_gap(100)
    random_frame(stream, rng, width, height)
    stream.frame_gap(model.QUEUE_REWIND_CYCLES)
    random_frame(stream, rng, width, height, "frame_only", idle_rate=0.05)
    stream.idle(20)

    writes = [(model.REG_FRAME_WIDTH, 2000)] + settings_for(width, height, len(indices)).register_writes()
    return writes, memory, stream


CASES = {
    "basic": case_basic,
    "workload": case_workload,
    "outliers": case_outliers,
    "height1": case_height1,
    "height3": case_height3,
    "nodes": case_nodes,
    "node_order": case_node_order,
    "unsorted": case_unsorted,
    "full_list": case_full_list,
    "malformed": case_malformed,
}


# cases at a node count N from 3 to 5, in tests/cases/nodesN

def sized_basic(nodes):
    rng = random.Random(11000 + nodes)
    width, height = 512, 3
    memory = random_memory(rng, width, height, nodes)
    indices = sorted(rng.sample(range(width * height), 10))
    load_exceptions(memory, rng, indices, nodes=nodes)
    stream = Stream(rng, junk=True)
    stream.idle(5)
    random_frames(stream, rng, width, height, 2, rng.randint(16, 40), idle_rate=0.3)
    stream.idle(20)
    return settings_for(width, height, len(indices), node_count=nodes).register_writes(), memory, stream


def range_end_nodes(nodes):
    # first and last node at the ends of the code range, and nodes one code apart
    values = {3: (0, 1, 1023), 4: (0, 1, 1022, 1023), 5: (0, 1, 517, 1022, 1023)}[nodes]
    recips = [model.reciprocal(a, b) for a, b in zip(values, values[1:])]
    # one reciprocal above its interval's, so the fraction reaches its limit of 4096 inside the interval
    widest = max(range(nodes - 1), key=lambda k: values[k + 1] - values[k])
    recips[widest] += 7
    return values, tuple(recips)


def sized_nodes(nodes):
    values, recips = range_end_nodes(nodes)
    indices = [3, 4, 5, 300, 301, 511, 512, 700, 1023]
    special = sorted({min(1023, max(0, g + d)) for g in values + (512,) for d in range(-3, 4)})
    return codes_at_nodes(12000 + nodes, values, recips, indices, special)


def sized_node_order(nodes):
    return node_order(13000 + nodes, 6, nodes)


def sized_outliers(nodes):
    width, height = 512, 2
    # runs across a line end and into the last pixel of the frame
    indices = runs((0, 6), (200, 10), (width - 10, 16), (700, 5), (width * height - 12, 12))
    return listed_exceptions(14000 + nodes, width, height, indices, lead=4, frames=3, gap=model.QUEUE_REWIND_CYCLES,
                             nodes=nodes)


def sized_full_list(nodes):
    width, height = 512, 2
    ends = runs((0, 40), (width - 20, 40), (width * height - 40, 40))
    return full_list(15000 + nodes, width, height, ends, gap=model.QUEUE_REWIND_CYCLES, nodes=nodes)


def sized_workload(nodes):
    width, height = 1440, 3
    spans = [(0, 2), (width - 3, 4), (2 * width + 64, 3), (width * height - 4, 4)]
    return workload(16000 + nodes, width, height, runs(*spans), 60, (1, 1, 2, 3, 4), nodes)


def sized_load64(nodes):
    rng = random.Random(17000 + nodes)
    width, height = 768, 3
    memory = random_memory(rng, width, height, nodes)
    indices = sorted(set(runs((0, 3), (width - 2, 4), (width * height - 3, 3))) | set(rng.sample(range(3, width - 2), 20)))
    load_exceptions(memory, rng, indices, nodes=nodes)
    # one to three idle cycles after 28% of the pixels, and up to 40 between lines
    stream = random_stream(rng, width, height, lead=4, frames=2, gap=60, junk=True, idle_rate=0.28, line_gap=(5, 40))
    return settings_for(width, height, len(indices), node_count=nodes).register_writes(), memory, stream


SIZED_CASES = {
    "basic": sized_basic,
    "nodes": sized_nodes,
    "node_order": sized_node_order,
    "outliers": sized_outliers,
    "full_list": sized_full_list,
    "workload": sized_workload,
    "load64": sized_load64,
}


# files

def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.write(f"{len(values):0{digits}x}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def stim_word(valid, line_start, frame_start, data):
    return (frame_start << 32) | (line_start << 31) | (valid << 30) | data


def generate(name, directory, nodes=None):
    if nodes is None:
        writes, memory, stream = CASES[name]()
        settings = model.Settings.from_writes(writes)
    else:
        writes, memory, stream = SIZED_CASES[name](nodes)
        settings = model.Settings.from_writes(writes, nodes)
        assert len(settings.nodes) == nodes and len(settings.recips) == nodes - 1
    result = model.run(memory, settings, stream.cycles)
    assert len(result.outputs) == sum(c[0] for c in stream.cycles)

    write_hex(directory / f"{name}.regs.hex", [(a << 32) | d for a, d in writes], 12)
    write_hex(directory / f"{name}.mem.hex", [(a << 128) | d for a, d in memory.words()], 36)
    write_hex(directory / f"{name}.stim.hex", [stim_word(*c) for c in stream.cycles], 9)
    write_hex(directory / f"{name}.expect.hex", [o.word() for o in result.outputs], 10)
    write_hex(directory / f"{name}.status.hex", [result.status_word()], 8)

    corrected = sum(o.corrected for o in result.outputs)
    hits = sum(o.hit for o in result.outputs)
    flags = " ".join(sorted(result.status, key=model.STATUS_BITS.get)) or "none"
    load = ""
    if nodes is not None:
        load = f"  load {len(result.outputs) / len(stream.cycles):5.1%}"
    print(f"{name:11s} cycles {len(stream.cycles):6d}  pixels {len(result.outputs):6d}  corrected {corrected:6d}"
          f"  hits {hits:4d}{load}  status {flags}")


def main(argv):
    args = argv[1:]
    nodes = None
    if "--nodes" in args:
        at = args.index("--nodes")
        if at + 1 >= len(args) or not args[at + 1].isdigit():
            sys.exit("usage: gen_cases.py [--nodes N] [CASE ...]")
        nodes = int(args[at + 1])
        del args[at:at + 2]
        if not 3 <= nodes <= 5:
            sys.exit(f"--nodes {nodes}: the node count must be 3 to 5")
    known = CASES if nodes is None else SIZED_CASES
    unknown = [name for name in args if name not in known]
    if unknown:
        sys.exit(f"unknown case {', '.join(unknown)}; cases: {', '.join(known)}")
    directory = HERE if nodes is None else HERE / f"nodes{nodes}"
    directory.mkdir(exist_ok=True)
    for name in args or list(known):
        generate(name, directory, nodes)


if __name__ == "__main__":
    main(sys.argv)

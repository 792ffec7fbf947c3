import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import albula_model as model  # noqa: E402
from basis import TABLE  # noqa: E402

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def check_basis(table):
    assert len(table) == 64
    for phase, row in enumerate(table):
        assert len(row) == 4
        assert sum(row) == 4096, f"phase {phase} sums to {sum(row)}"
        assert all(0 <= w < 4096 for w in row), f"phase {phase} has a weight out of range"


def check_column_value(table):
    assert model.column_value((10, 20, 30, 40), 0, table) == 320
    assert model.column_value((-128, -128, -128, -128), 32, table) == -2048


def flipped_table():
    table = [list(row) for row in TABLE]
    table[0][0] ^= 1 << 8
    return table


def expect_failure(check, *args):
    try:
        check(*args)
    except AssertionError:
        return
    raise AssertionError(f"{check.__name__} passed on a bad input")


def constant_memory(width, height, points, exceptions=()):
    memory = model.Memory()
    rows, columns = (height - 1) // 64 + 4, (width - 1) // 64 + 4
    for row in range(rows):
        for column in range(columns):
            memory.set_point(row, column, [[p] * 3 for p in points])
    for entry, (index, corrections) in enumerate(exceptions):
        memory.set_exception(entry, index, [[e] * 3 for e in corrections])
    return memory


def frame(width, lines, code, first_cycle_gap=0, line_cycles=None):
    data = (code << 20) | (code << 10) | code
    stream = [(0, 0, 0, 0)] * first_cycle_gap
    for y in range(lines):
        start = len(stream)
        for x in range(width):
            stream.append((1, int(x == 0 and y > 0), int(x == 0 and y == 0), data))
        if line_cycles:
            stream += [(0, 0, 0, 0)] * (start + line_cycles - len(stream))
    return stream


def triple(value):
    return (value << 24) | (value << 12) | value


# basis

@test
def basis_rows_sum_to_one():
    check_basis(TABLE)
    assert TABLE[0] == (683, 2731, 682, 0)
    assert TABLE[32] == (85, 1963, 1963, 85)


@test
def basis_check_catches_flipped_weight():
    expect_failure(check_basis, flipped_table())


@test
def column_value_check_catches_flipped_weight():
    expect_failure(check_column_value, flipped_table())


# arithmetic

@test
def column_values():
    check_column_value(TABLE)
    assert model.column_value((127, 127, 127, 127), 17) == 2032


@test
def surface_values():
    assert model.surface_value((320, -160, 64, 1000), 32) == -19
    assert model.surface_value((320, 320, 320, 320), 5) == 320


@test
def brackets():
    nodes = (0, 256, 512, 767, 1023)
    assert model.bracket(nodes, 100) == 0
    assert model.bracket(nodes, 256) == 1
    assert model.bracket(nodes, 766) == 2
    assert model.bracket(nodes, 767) == 3
    assert model.bracket(nodes, 1023) == 3
    unordered = (100, 600, 300, 300, 900)
    assert model.bracket(unordered, 299) == 0
    assert model.bracket(unordered, 300) == 2
    assert model.bracket(unordered, 600) == 3


@test
def fractions():
    nodes, recips = (0, 256, 512, 767, 1023), (256, 256, 257, 256)
    assert model.fraction(nodes, recips, 0, 100) == 1600
    assert model.fraction(nodes, recips, 2, 766) == 4080
    assert model.fraction(nodes, recips, 3, 1023) == 4096
    assert model.fraction((24, 130, 400, 401, 990), (618, 250, 65535, 111), 0, 10) == 0
    assert model.fraction((24, 130, 400, 401, 990), (618, 250, 65535, 111), 1, 399) == 4096


@test
def blends_and_outputs():
    assert model.blend(320, -160, 1600) == 133
    assert model.blend(0, -1, 2048) == 0
    assert model.blend(0, -1, 2049) == -1
    assert model.output_code(100, 133) == 408
    assert model.output_code(5, -8) == 20
    assert model.output_code(5, -9) == 19
    assert model.output_code(0, -2048) == 0
    assert model.output_code(1023, 2032) == 4095
    assert model.uncorrected((1023 << 20) | (1 << 10) | 0) == (4092 << 24) | (4 << 12)


@test
def reset_values():
    assert model.reset_nodes() == (0, 256, 512, 767, 1023)
    assert model.reset_recips() == (256, 256, 257, 256)


@test
def word_formats():
    points = [[n * 3 + ch - 7 for ch in range(3)] for n in range(5)]
    word = model.pack_points(points)
    assert word & 0xFF == 0xF9
    assert model.unpack_points(word | (0xA5 << 120)) == points
    corrections = [[-64 + n * 3 + ch for ch in range(3)] for n in range(5)]
    word = model.pack_exception(4607999, corrections)
    assert word >> 105 == 4607999
    assert word & 0x7F == 0x40
    assert model.unpack_exception(word) == (4607999, corrections)
    assert model.grid_location(52, 25) == (4, 8 * 26 + 25)
    assert model.grid_address(5, 255) == 0x9FF0
    assert model.exception_address(511) == 0xBFF0


@test
def settings_from_writes():
    settings = model.Settings.from_writes([(0x0008, 2000), (0x000C, 0), (0x0010, 40), (0x0024, 300)])
    assert (settings.width, settings.height, settings.exc_count) == (1440, 1, 40)
    assert settings.nodes == (0, 300, 512, 767, 1023)
    assert settings.clamped
    assert not model.Settings.from_writes([(0x0008, 512)]).clamped


def check_responses(response):
    for address in (model.REG_CONFIG, model.REG_ID):
        for offset in range(4):
            assert response(address | offset, True) == model.SLVERR, f"write to 0x{address | offset:04x}"
            assert response(address | offset, False) == model.OKAY, f"read of 0x{address | offset:04x}"
    for address in (model.REG_CTRL, model.REG_STATUS, model.REG_FRAME_WIDTH, model.REG_FRAME_HEIGHT,
                    model.REG_EXC_COUNT, model.REG_GRAY_NODE + 16, model.REG_RECIP + 12 + 3):
        assert response(address, True) == model.OKAY, f"write to 0x{address:04x}"
        assert response(address, False) == model.OKAY, f"read of 0x{address:04x}"
    for address in (0x001C, 0x0034, 0x0050, 0x3FFC, 0xC000, 0xFFFC):
        assert response(address, True) == model.SLVERR, f"write to 0x{address:04x}"
        assert response(address, False) == model.SLVERR, f"read of 0x{address:04x}"
    for address in (model.GRID_BASE, model.grid_address(5, 255) + 12, model.exception_address(511) + 12):
        assert response(address, True) == model.OKAY
        assert response(address, True, locked=True) == model.SLVERR
        assert response(address, False, locked=True) == model.SLVERR


def release_1_1_response(address, write, locked=False):
    if model.is_register(address):
        return model.OKAY
    return model.response(address, write, locked)


@test
def identification():
    assert model.ID_VALUE == 0xD3A1_0012
    assert (model.ID_VALUE >> 16, (model.ID_VALUE >> 4) & 0xF, model.ID_VALUE & 0xF) == (0xD3A1, 1, 2)
    assert model.ID_VALUE & 0xFF00 == 0


@test
def bus_responses():
    check_responses(model.response)


@test
def response_check_catches_release_1_1():
    expect_failure(check_responses, release_1_1_response)


# pixel path

@test
def corrected_pixel_and_exception():
    memory = constant_memory(512, 1, (20, -10, 0, 0, 0), [(5, (10, -20, 0, 0, 0))])
    settings = model.Settings(width=512, height=1, exc_count=1)
    result = model.run(memory, settings, frame(512, 1, 100, first_cycle_gap=2))
    assert result.latency == 13
    assert result.outputs[0].cycle == 15
    assert result.outputs[0].frame_start == 1
    assert result.outputs[0].data == triple(408)
    assert result.outputs[5].hit
    assert result.outputs[5].data == triple(398)
    assert result.outputs[6].data == triple(408)
    assert sum(o.hit for o in result.outputs) == 1
    assert result.status == {}
    assert model.correct_pixel(memory, settings, 300, 0, (100 << 20) | (100 << 10) | 100) == triple(408)


@test
def unused_entries_ignored():
    memory = constant_memory(512, 1, (20, -10, 0, 0, 0), [(5, (10, -20, 0, 0, 0)), (6, (10, -20, 0, 0, 0))])
    result = model.run(memory, model.Settings(width=512, height=1, exc_count=1), frame(512, 1, 100))
    assert [o.x for o in result.outputs if o.hit] == [5]


@test
def unsorted_list():
    entries = [(3, (1, 1, 0, 0, 0)), (2, (1, 1, 0, 0, 0)), (2, (1, 1, 0, 0, 0)), (6, (1, 1, 0, 0, 0))]
    memory = constant_memory(512, 1, (0,) * 5, entries)
    result = model.run(memory, model.Settings(width=512, height=1, exc_count=4), frame(512, 1, 100))
    assert [o.x for o in result.outputs if o.hit] == [3, 6]
    assert "EXC_STALE" in result.status


@test
def pixels_before_frame_start():
    memory = constant_memory(512, 1, (20, -10, 0, 0, 0))
    data = (100 << 20) | (100 << 10) | 100
    stream = [(1, 0, 0, data), (1, 1, 0, data), (0, 1, 1, data)] + frame(512, 1, 100)
    result = model.run(memory, model.Settings(width=512, height=1), stream)
    assert [o.data for o in result.outputs[:2]] == [triple(400)] * 2
    assert result.outputs[2].frame_start == 1 and result.outputs[2].cycle == 16
    assert result.outputs[2].data == triple(408)
    assert result.status == {"OUT_OF_FRAME": 0}


@test
def line_pass_limit():
    memory = constant_memory(512, 2, (20, -10, 0, 0, 0))
    settings = model.Settings(width=512, height=2)
    short = model.run(memory, settings, frame(400, 2, 100, line_cycles=419))
    assert short.status == {"LINE_INCOMPLETE": 419}
    assert short.outputs[400].data == triple(400)
    exact = model.run(memory, settings, frame(400, 2, 100, line_cycles=420))
    assert exact.status == {}
    assert exact.outputs[400].data == triple(408)


@test
def queue_rewind_limit():
    memory = constant_memory(512, 1, (20, -10, 0, 0, 0))
    settings = model.Settings(width=512, height=1)
    for gap, corrected in ((15, False), (16, True)):
        stream = frame(512, 1, 100)
        stream += [(0, 0, 0, 0)] * (gap - 1) + frame(512, 1, 100)
        result = model.run(memory, settings, stream)
        assert result.outputs[512].cycle - result.outputs[511].cycle == gap
        assert result.outputs[512].corrected == corrected
        assert ("FRAME_UNCORRECTED" in result.status) != corrected


@test
def recovery_window_is_ambiguous():
    memory = constant_memory(512, 2, (20, -10, 0, 0, 0))
    settings = model.Settings(width=512, height=2)
    stream = frame(512, 1, 100) + frame(512, 1, 100) + frame(512, 2, 100)
    try:
        model.run(memory, settings, stream)
    except model.Ambiguous:
        pass
    else:
        raise AssertionError("frame start inside the recovery window was decided")
    stream = frame(512, 1, 100) + frame(512, 1, 100) + [(0, 0, 0, 0)] * 88 + frame(512, 2, 100)
    result = model.run(memory, settings, stream)
    assert [o.corrected for o in result.outputs if o.frame_start] == [True, False, True]


@test
def height_one_frames():
    memory = constant_memory(512, 1, (20, -10, 0, 0, 0))
    settings = model.Settings(width=512, height=1)
    stream = frame(512, 1, 100) + [(0, 0, 0, 0)] * 20 + frame(512, 1, 100) + [(0, 0, 0, 0)] * 20 + frame(512, 1, 100)
    result = model.run(memory, settings, stream)
    assert all(o.corrected for o in result.outputs)


def main():
    passed = failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"pass {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

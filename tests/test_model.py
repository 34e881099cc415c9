"""Unit tests of the edge smoother reference model, with hand-worked values."""

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import make_cases  # noqa: E402
from model.edge_smoother_model import (  # noqa: E402
    C, M, Y, K, WIDTH,
    IMAGE, GRAPHICS, TEXT, LINE_ART, TRAP_INHIBIT, SMOOTH_INHIBIT,
    FLAT, EDGE_E, EDGE_W, EDGE_V, TEXT_W, TEXT_V, TRAP,
    EAST, NORTH_EAST, NORTH, NORTH_WEST, WEST, SOUTH_WEST, SOUTH, SOUTH_EAST,
    CONFIG, EDGE, TRAP_REGISTER, THIN, OVERRIDE,
    EdgeSmoother, InputPixel, LineBufferWindow, StreamControl, StripWindow,
    direction, gradients, pack_output, pack_pixel, pixel_output, plane_value, run_engine,
    table_address_apb, table_index, unpack_output,
)

CASES_DIRECTORY = Path(__file__).resolve().parent / "cases"


# Helpers

def window_of(pixel_at):
    """5x5 window from a function of (row, column) offsets giving (levels, tag)."""
    return [[pack_pixel(*pixel_at(r, c)) for c in range(-2, 3)] for r in range(-2, 3)]


def plane_of(value_at):
    return [[value_at(r, c) for c in range(-2, 3)] for r in range(-2, 3)]


def levels(c=0, m=0, y=0, k=0):
    return (c, m, y, k)


def config(**changes):
    return make_cases.case_config(**changes)


def strip_lines(lines, widths=None, start=True, content=None):
    pixels = []
    for y in range(lines):
        width = widths.get(y, WIDTH) if widths else WIDTH
        for x in range(width):
            data = content(x, y) if content else pack_pixel(levels(c=x & 0xFF), GRAPHICS)
            pixels.append(InputPixel(start and x == 0 and y == 0, x == 0, data))
    return pixels


# Gradients, scale select and direction

def test_vertical_step_gives_east_or_west():
    rising = run_engine(plane_of(lambda r, c: 200 if c >= 1 else 0))
    falling = run_engine(plane_of(lambda r, c: 0 if c >= 1 else 200))

    # gx3 = 4 x 200, gx5 = 8 x 400, s5 = 3200 >> 2 = 800 = s3, so 3x3 wins
    assert gradients(plane_of(lambda r, c: 200 if c >= 1 else 0)).gx5 == 3200
    assert (rising.scale, rising.gx, rising.gy, rising.strength) == (3, 800, 0, 100)
    assert rising.direction == EAST
    assert (falling.gx, falling.direction) == (-800, WEST)


def test_horizontal_step_gives_north_or_south():
    above = run_engine(plane_of(lambda r, c: 200 if r <= -1 else 0))
    below = run_engine(plane_of(lambda r, c: 200 if r >= 1 else 0))
    assert (above.gy, above.direction) == (-800, NORTH)
    assert (below.gy, below.direction) == (800, SOUTH)


def test_diagonal_edge_gives_diagonal_direction():
    # gx3 = 255 + 2 x 255 = 765, gy3 = -765, s3 = 1530; s5 = 5610 >> 2 = 1402
    upper_right = run_engine(plane_of(lambda r, c: 255 if c - r >= 1 else 0))
    assert (upper_right.scale, upper_right.gx, upper_right.gy) == (3, 765, -765)
    assert (upper_right.strength, upper_right.direction) == (191, NORTH_EAST)
    assert run_engine(plane_of(lambda r, c: 255 if r - c >= 1 else 0)).direction == SOUTH_WEST
    assert run_engine(plane_of(lambda r, c: 255 if -c - r >= 1 else 0)).direction == NORTH_WEST
    assert run_engine(plane_of(lambda r, c: 255 if c + r >= 1 else 0)).direction == SOUTH_EAST


def test_direction_boundary_at_tan_22_5():
    # 32 x 13 <= 13 x 32 is still east, one more in gy leaves the east sector
    assert direction(32, -13) == EAST
    assert direction(32, -14) == NORTH_EAST
    assert direction(13, -32) == NORTH
    assert direction(14, -32) == NORTH_EAST
    assert direction(-32, 13) == WEST
    assert direction(0, 0) == EAST


def test_soft_ramp_selects_5x5():
    # gx3 = 4 x 40 = 160, gx5 = 8 x 120 = 960, s5 = 240 > 160
    ramp = run_engine(plane_of(lambda r, c: 100 + 20 * c))
    assert (ramp.scale, ramp.gx, ramp.strength, ramp.direction) == (5, 960, 30, EAST)


def test_5x5_vertical_boundary():
    # gx5 = 48 x 13 = 624 and gy5 = -48 x 32 = -1536, so 32 x 624 = 13 x 1536 is still north
    on_boundary = run_engine(plane_of(lambda r, c: 128 + 13 * c - 32 * r))
    assert (on_boundary.scale, on_boundary.gx, on_boundary.gy) == (5, 624, -1536)
    assert on_boundary.direction == NORTH

    # One more at column 2 adds 8 to gx5 and leaves the north sector
    past_boundary = run_engine(plane_of(lambda r, c: 128 + 13 * c - 32 * r + (c == 2)))
    assert (past_boundary.scale, past_boundary.gx) == (5, 632)
    assert past_boundary.direction == NORTH_EAST


def test_flat_window_gives_east_and_zero_strength():
    flat = run_engine(plane_of(lambda r, c: 77))
    assert (flat.scale, flat.strength, flat.direction) == (3, 0, EAST)


# Gradient planes

def test_shared_plane_values():
    assert plane_value(levels(c=9, m=255, y=0, k=1), 2, 3) == 127
    assert plane_value(levels(c=9, m=255, y=0, k=1), 1, 3) == 9
    assert plane_value(levels(c=255, m=255, y=255), 1, 2) == 254
    assert plane_value(levels(c=200), 1, 2) == 66
    assert plane_value(levels(k=31), 0, 2) == 31


@pytest.mark.parametrize("grad_planes", [2, 3, 4])
def test_butt_joint_at_equal_density_is_an_edge(grad_planes):
    joint = window_of(lambda r, c: (levels(c=200) if c <= 0 else levels(m=200), GRAPHICS))
    result = pixel_output(joint, config(trap_enable=False), grad_planes)
    assert result.classes[C] != FLAT
    assert result.classes[M] != FLAT
    assert result.classes[Y] == FLAT
    assert result.classes[K] == FLAT
    if grad_planes == 4:
        assert (result.classes[C], result.classes[M]) == (EDGE_W, EDGE_E)
    if grad_planes == 2:
        # C+M+Y density is 66 on both sides, so the shared direction is that of a flat plane
        assert (result.classes[C], result.classes[M]) == (EDGE_E, EDGE_E)


@pytest.mark.parametrize("grad_planes", [2, 3, 4])
def test_m_y_joint_is_an_edge_on_the_shared_plane(grad_planes):
    joint = window_of(lambda r, c: (levels(m=200) if r <= 0 else levels(y=200), GRAPHICS))
    result = pixel_output(joint, config(trap_enable=False), grad_planes)
    assert result.classes[M] != FLAT
    assert result.classes[Y] != FLAT


@pytest.mark.parametrize("grad_planes", [2, 3, 4])
def test_flat_colorant_beside_a_step_stays_flat(grad_planes):
    step = window_of(lambda r, c: (levels(c=128, y=255 if c >= 1 else 0), GRAPHICS))
    result = pixel_output(step, config(), grad_planes)
    assert result.classes[C] == FLAT
    assert result.classes[Y] == EDGE_E
    assert result.levels[C] == 128


def test_own_engine_needs_strength_and_contrast():
    # Contrast 40 meets the threshold, strength 160 >> 3 = 20 against thresholds 20 and 21
    step = window_of(lambda r, c: (levels(k=40 if c >= 1 else 0), GRAPHICS))
    assert pixel_output(step, config(edge_threshold=20)).classes[K] == EDGE_E
    assert pixel_output(step, config(edge_threshold=21)).classes[K] == FLAT
    assert pixel_output(step, config(contrast_threshold=41)).classes[K] == FLAT


# Edge class

def test_text_near_selects_text_classes():
    step = window_of(lambda r, c: (levels(k=255) if r >= 1 else levels(), GRAPHICS))
    assert pixel_output(step, config()).classes[K] == EDGE_V

    # One line-art pixel in the 3x3 makes it a text edge, one outside it does not
    def with_tag(row, column, tag):
        def pixel_at(r, c):
            return (levels(k=255) if r >= 1 else levels()), (tag if (r, c) == (row, column) else GRAPHICS)
        return window_of(pixel_at)

    assert pixel_output(with_tag(-1, 1, LINE_ART), config()).classes[K] == TEXT_V
    assert pixel_output(with_tag(-2, 0, TEXT), config()).classes[K] == EDGE_V


def test_smoothing_disabled_or_inhibited_is_flat():
    step = window_of(lambda r, c: (levels(k=255) if c >= 1 else levels(), GRAPHICS))
    inhibited = window_of(lambda r, c: (levels(k=255) if c >= 1 else levels(),
                                        GRAPHICS | SMOOTH_INHIBIT if (r, c) == (0, 0) else GRAPHICS))
    assert pixel_output(step, config()).classes[K] == EDGE_E
    assert pixel_output(step, config(smooth_enable=False)).classes[K] == FLAT
    assert pixel_output(inhibited, config()).classes[K] == FLAT


# Trapping

def test_blue_cyan_white_gives_no_trap():
    rows = {-1: levels(c=255, m=255), 0: levels(c=255), 1: levels()}
    window = window_of(lambda r, c: (rows[max(-1, min(1, r))], GRAPHICS))
    result = pixel_output(window, config())
    assert result.features.pairs[(M, C)] is False
    assert result.trapped == [False, False, False, False]
    assert result.levels[M] == 0


def test_cyan_beside_magenta_traps_magenta_into_cyan():
    rows = {-1: levels(c=255), 0: levels(c=255), 1: levels(m=255)}
    window = window_of(lambda r, c: (rows[max(-1, min(1, r))], GRAPHICS))
    result = pixel_output(window, config())
    assert result.trapped == [False, True, False, False]
    assert (result.classes[M], result.levels[M]) == (TRAP, 255)
    assert result.levels[C] == 255


def test_magenta_side_receives_cyan():
    rows = {-1: levels(c=255), 0: levels(m=255), 1: levels(m=255)}
    window = window_of(lambda r, c: (rows[max(-1, min(1, r))], GRAPHICS))
    result = pixel_output(window, config())
    assert result.trapped == [True, False, False, False]
    assert (result.classes[C], result.levels[C]) == (TRAP, 255)


def test_k_edge_traps_c_m_y_under_k():
    knockout = window_of(lambda r, c: (levels(200, 200, 200, 0) if r < 0 else levels(k=255), GRAPHICS))
    result = pixel_output(knockout, config())
    assert result.trapped == [True, True, True, False]
    assert result.classes == [TRAP, TRAP, TRAP, EDGE_V]
    assert result.levels == [200, 200, 200, 255]


def test_overprinted_or_inhibited_k_gives_no_trap():
    overprint = window_of(lambda r, c: (levels(200, 200, 200, 255 if r >= 0 else 0), GRAPHICS))
    inhibited = window_of(lambda r, c: (levels(200, 200, 200, 0) if r < 0 else levels(k=255),
                                        GRAPHICS | TRAP_INHIBIT if (r, c) == (0, 0) else GRAPHICS))
    knockout = window_of(lambda r, c: (levels(200, 200, 200, 0) if r < 0 else levels(k=255), GRAPHICS))
    assert pixel_output(overprint, config()).trapped == [False] * 4
    assert pixel_output(inhibited, config()).trapped == [False] * 4
    assert pixel_output(knockout, config(trap_enable=False)).trapped == [False] * 4


def test_only_the_lighter_colorant_spreads():
    # At the M = 180 center, C = 255 is darker and stays out
    darker_beside = window_of(lambda r, c: (levels(c=255) if c <= -1 else levels(m=180), GRAPHICS))
    assert pixel_output(darker_beside, config()).trapped == [False] * 4

    # At the C = 255 center, M = 180 spreads in at max3_M
    lighter_beside = window_of(lambda r, c: (levels(c=255) if c <= 0 else levels(m=180), GRAPHICS))
    result = pixel_output(lighter_beside, config())
    assert result.trapped == [False, True, False, False]
    assert result.levels[M] == 180


def test_trap_level_is_the_largest_neighbor_level():
    # C = 160 and 96 in one column: the level is 160, not a merge of their bits
    column = {-1: levels(c=160), 0: levels(c=96), 1: levels(c=96)}
    window = window_of(lambda r, c: (column[max(-1, min(1, r))] if c < 0 else levels(m=255), GRAPHICS))
    result = pixel_output(window, config())
    assert result.trapped == [True, False, False, False]
    assert (result.classes[C], result.levels[C]) == (TRAP, 160)


def test_trap_levels_use_the_registers():
    # Center C = 40 is not below trap_low = 40, so it cannot receive C
    window = window_of(lambda r, c: (levels(c=40, k=255) if r >= 0 else levels(c=200), GRAPHICS))
    assert pixel_output(window, config()).trapped[C] is False
    assert pixel_output(window, config(trap_low=41)).trapped[C] is True


# Thinning and pulse lookup

def k_stroke(tag):
    return window_of(lambda r, c: (levels(k=255), tag) if c <= 0 else (levels(), GRAPHICS))


def test_text_is_thinned_and_looked_up():
    result = pixel_output(k_stroke(TEXT), config())

    # Level 255 - 48 = 207, index {5, 51} = 371, width 4 x 51 + 29 x 5 + 61 x 3 = 532 mod 256 = 20
    assert result.classes[K] == TEXT_W
    assert result.levels[K] == 207
    assert table_index(TEXT_W, 207) == 371
    assert result.fields[K] == 3 << 8 | 20


def test_line_art_and_disabled_thinning_keep_the_level():
    line_art = pixel_output(k_stroke(LINE_ART), config())
    assert (line_art.classes[K], line_art.levels[K]) == (TEXT_W, 255)
    assert line_art.fields[K] == 3 << 8 | 68
    assert pixel_output(k_stroke(TEXT), config(thin_enable=False)).levels[K] == 255


def test_thinning_saturates_at_zero():
    faint = window_of(lambda r, c: (levels(k=40), TEXT) if c <= 0 else (levels(), GRAPHICS))
    result = pixel_output(faint, config())
    assert (result.classes[K], result.levels[K]) == (TEXT_W, 0)


def test_trapped_colorant_is_not_thinned():
    window = window_of(lambda r, c: (levels(c=200), GRAPHICS) if r < 0 else (levels(k=255), TEXT))
    result = pixel_output(window, config())
    assert (result.classes[C], result.levels[C]) == (TRAP, 200)
    assert result.levels[K] == 255 - 48


def test_flat_class_takes_full_level_and_table_phase():
    # Index {0, 25}, phase (0 + 0 + 1) mod 4 = 1
    flat = pixel_output(window_of(lambda r, c: (levels(c=101), IMAGE)), config())
    assert flat.classes[C] == FLAT
    assert flat.fields[C] == 1 << 8 | 101
    assert flat.data == pack_output(flat.fields)
    assert unpack_output(flat.data) == tuple(flat.fields)
    assert flat.data >> 10 & 0x3FF == flat.fields[M]


def test_override_tag():
    tag = make_cases.OVERRIDE_TAG
    window = window_of(lambda r, c: (levels(k=255), tag) if c <= 0 else (levels(), GRAPHICS))
    result = pixel_output(window, config())
    assert result.fields == [0, 0, 0, 2 << 8 | 0xA0]
    assert pixel_output(window, config(override_enable=False)).fields[K] != 2 << 8 | 0xA0
    assert pixel_output(window, config(override_tag=tag ^ 1)).fields[K] != 2 << 8 | 0xA0


def test_flat_ramp_gives_256_widths():
    def ramp(x, y):
        return pack_pixel(levels(c=make_cases.ramp_level(x)), IMAGE)

    outputs = EdgeSmoother(config()).run(strip_lines(5, content=ramp))
    assert len(outputs) == 508
    assert all(output.detail.classes[C] == FLAT for output in outputs)
    assert sorted({output.data & 0xFF for output in outputs}) == list(range(256))


# Register images

def test_register_and_table_addresses():
    values = config().register_values()
    assert values == {CONFIG: 0x7, EDGE: 0x280C, TRAP_REGISTER: 0x9628, THIN: 0x30,
                      OVERRIDE: 0x800B02A0}
    assert table_address_apb(1, 5) == 0x2814
    assert table_address_apb(3, 511) == 0x3FFC
    writes = config().apb_writes()
    assert len(writes) == 2048 + 5
    assert all(address != 0 for address, _ in writes)


# Stream control and counters

def test_full_strip_markers_and_counters():
    block = EdgeSmoother(config())
    outputs = block.run(strip_lines(6))
    assert len(outputs) == 2 * 508
    assert [(o.x, o.y) for o in outputs if o.sol] == [(2, 2), (2, 3)]
    assert [(o.x, o.y) for o in outputs if o.sos] == [(2, 2)]
    assert (outputs[-1].x, outputs[-1].y) == (509, 3)
    assert block.counters.as_list() == [1, 6, 0, 0]


def test_pixels_before_strip_start_are_dropped():
    block = EdgeSmoother(config())
    early = strip_lines(1, widths={0: 10}, start=False)
    outputs = block.run(early + strip_lines(5))
    assert len(outputs) == 508
    assert block.counters.as_list() == [1, 5, 10, 0]


def test_short_line():
    # Line 5 stops at 100 pixels; the line start that follows is the error
    block = EdgeSmoother(config())
    outputs = block.run(strip_lines(7, widths={5: 100}))
    assert len(outputs) == 508 + 96
    assert block.counters.as_list() == [1, 5, 512, 1]
    assert block.stream.running is False


def test_long_line():
    block = EdgeSmoother(config())
    outputs = block.run(strip_lines(6, widths={5: 513}) + strip_lines(1, start=False))
    assert len(outputs) == 2 * 508
    assert block.counters.as_list() == [1, 6, 1 + 512, 1]


def test_strip_start_in_mid_line():
    block = EdgeSmoother(config())
    outputs = block.run(strip_lines(5, widths={4: 300}) + strip_lines(5))
    assert len(outputs) == 296 + 508
    assert [(o.x, o.y) for o in outputs if o.sos] == [(2, 2), (2, 2)]
    assert block.counters.as_list() == [2, 4 + 5, 0, 1]


def test_strip_start_without_line_start():
    block = EdgeSmoother(config())
    pixels = strip_lines(2)
    pixels.append(InputPixel(True, False, 0))
    pixels += strip_lines(1, start=False)
    pixels.append(InputPixel(True, False, 0))
    outputs = block.run(pixels)
    assert outputs == []

    # One error in RUN, none in WAIT, and everything after it dropped
    assert block.counters.as_list() == [1, 2, 1 + 512 + 1, 1]


def test_line_start_in_mid_line():
    stream = StreamControl()
    assert stream.step(True, True) is not None
    for _ in range(99):
        stream.step(False, False)
    assert stream.step(False, True) is None
    assert (stream.running, stream.counters.line_errors, stream.counters.dropped) == (False, 1, 1)


def test_disable_returns_to_wait():
    stream = StreamControl()
    stream.step(True, True)
    stream.step(False, False)
    assert stream.step(False, False, enable=False) is None
    assert stream.step(False, False) is None
    position = stream.step(True, True)
    assert (position.column, position.line) == (0, 0)
    assert stream.counters.as_list() == [2, 0, 2, 0]


# Line buffers against the strip's own lines

def random_stream(random_source):
    pixels = []
    for strip in range(4):
        widths = {random_source.randrange(5, 8): random_source.choice([3, 300, 513])}
        for y in range(8):
            width = widths.get(y, WIDTH)
            for x in range(width):
                pixels.append(InputPixel(x == 0 and y == 0, x == 0, random_source.getrandbits(36)))
    return pixels


@pytest.mark.parametrize("seed", [1, 2])
def test_line_buffers_need_no_clearing(seed):
    random_source = random.Random(seed)
    pixels = random_stream(random_source)
    buffered = EdgeSmoother(config(), window=LineBufferWindow(random_source)).run(pixels)
    direct = EdgeSmoother(config(), window=StripWindow()).run(pixels)
    assert len(direct) >= 4 * 508
    assert [o.word() for o in buffered] == [o.word() for o in direct]


# Soft edges case

def test_soft_edges_case_meets_the_5x5_vertical_boundary_from_both_sides():
    case_config, pixels = make_cases.soft_edges_case()
    near = {(colorant, side): 0 for colorant in (C, M, Y, K) for side in (False, True)}
    for output in EdgeSmoother(case_config).run(pixels):
        detail = output.detail
        for colorant, engine in enumerate(detail.engines):
            if engine.scale != 5 or detail.edge_classes[colorant] == FLAT or detail.trapped[colorant]:
                continue
            margin = 32 * abs(engine.gx) - 13 * abs(engine.gy)
            if abs(margin) <= 64:
                near[(colorant, margin > 0)] += 1
    assert min(near.values()) >= 20


# Committed cases

def test_committed_small_case_matches_the_generator():
    outputs, _ = make_cases.generate(["small"])
    for relative, text in outputs.items():
        assert (CASES_DIRECTORY / relative).read_text() == text, relative

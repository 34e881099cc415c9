"""Generates the testbench's case files under tests/cases from the reference model."""

import argparse
import math
import random
import sys
from pathlib import Path

from model.edge_smoother_model import (
    C, M, Y, K, COLORANTS, COLORANT_NAMES, CLASS_NAMES, WIDTH,
    IMAGE, GRAPHICS, TEXT, LINE_ART, TRAP_INHIBIT, SMOOTH_INHIBIT,
    Config, EdgeSmoother, InputPixel, pack_pixel,
)

CASES_DIRECTORY = Path(__file__).resolve().parents[1] / "tests" / "cases"
COMMAND = "python3 -m model.make_cases"
PLANE_VARIANTS = (4, 3, 2)
OVERRIDE_TAG = LINE_ART | SMOOTH_INHIBIT


# Pulse tables

def pulse_word(table, pixel_class, index):
    """Table word that differs per table, class and level index."""
    width = (4 * index + 29 * pixel_class + 61 * table) & 0xFF
    phase = (pixel_class + table + (index >> 4)) & 0x3
    marker = table << 3 | pixel_class
    return marker << 10 | phase << 8 | width


def pulse_tables():
    return [[pulse_word(table, index >> 6, index & 0x3F) for index in range(512)]
            for table in range(4)]


# Configuration

def case_config(**changes):
    settings = dict(
        enable=True,
        smooth_enable=True,
        trap_enable=True,
        thin_enable=True,
        edge_threshold=12,
        contrast_threshold=40,
        trap_low=40,
        trap_high=150,
        thin_amount=48,
        override_width=0xA0,
        override_phase=2,
        override_tag=OVERRIDE_TAG,
        override_enable=True,
        tables=pulse_tables(),
    )
    settings.update(changes)
    return Config(**settings)


# Raster painting

class Canvas:
    """One strip as levels and tags, painted with anti-aliased shapes."""

    def __init__(self, height, tag=GRAPHICS):
        self.height = height
        self.levels = [[[0, 0, 0, 0] for _ in range(WIDTH)] for _ in range(height)]
        self.tags = [[tag] * WIDTH for _ in range(height)]

    def fill(self, x0, x1, y0, y1, levels=None, tag=None):
        for y in range(max(0, y0), min(self.height, y1)):
            for x in range(max(0, x0), min(WIDTH, x1)):
                if levels:
                    for colorant, level in levels.items():
                        self.levels[y][x][colorant] = level
                if tag is not None:
                    self.tags[y][x] = tag

    def paint(self, x, y, coverage, levels, tag, knockout):
        pixel = self.levels[y][x]
        for colorant in COLORANTS:
            if colorant in levels:
                pixel[colorant] = round(levels[colorant] * coverage + pixel[colorant] * (1 - coverage))
            elif knockout:
                pixel[colorant] = round(pixel[colorant] * (1 - coverage))
        self.tags[y][x] = tag

    def draw(self, segments, half_width, levels, tag, knockout=False):
        """Strokes line segments with 4x4 supersampled coverage."""
        x_points = [point[0] for segment in segments for point in segment]
        y_points = [point[1] for segment in segments for point in segment]
        x0 = max(0, math.floor(min(x_points) - half_width) - 1)
        x1 = min(WIDTH, math.ceil(max(x_points) + half_width) + 1)
        y0 = max(0, math.floor(min(y_points) - half_width) - 1)
        y1 = min(self.height, math.ceil(max(y_points) + half_width) + 1)
        for y in range(y0, y1):
            for x in range(x0, x1):
                inside = 0
                for i in range(4):
                    for j in range(4):
                        point = (x + (i + 0.5) / 4, y + (j + 0.5) / 4)
                        if any(segment_distance(point, s) <= half_width for s in segments):
                            inside += 1
                if inside:
                    self.paint(x, y, inside / 16, levels, tag, knockout)

    def strip(self):
        pixels = []
        for y in range(self.height):
            for x in range(WIDTH):
                word = pack_pixel(self.levels[y][x], self.tags[y][x])
                pixels.append(InputPixel(x == 0 and y == 0, x == 0, word))
        return pixels


def segment_distance(point, segment):
    (px, py), ((ax, ay), (bx, by)) = point, segment
    dx = bx - ax
    dy = by - ay
    length = dx * dx + dy * dy
    t = 0.0 if length == 0 else max(0.0, min(1.0, ((px - ax) * dx + (py - ay) * dy) / length))
    return math.hypot(px - ax - t * dx, py - ay - t * dy)


# Stroke font on a 4 x 6 grid

GLYPHS = {
    "E": [[(4, 0), (0, 0), (0, 6), (4, 6)], [(0, 3), (3, 3)]],
    "D": [[(0, 0), (0, 6), (2.5, 6), (4, 4.5), (4, 1.5), (2.5, 0), (0, 0)]],
    "G": [[(4, 1), (3, 0), (1, 0), (0, 1), (0, 5), (1, 6), (3, 6), (4, 5), (4, 3), (2, 3)]],
    "S": [[(4, 1), (3, 0), (1, 0), (0, 1), (0, 2), (1, 3), (3, 3), (4, 4), (4, 5), (3, 6),
           (1, 6), (0, 5)]],
    "M": [[(0, 6), (0, 0), (2, 3), (4, 0), (4, 6)]],
    "O": [[(1, 0), (3, 0), (4, 1), (4, 5), (3, 6), (1, 6), (0, 5), (0, 1), (1, 0)]],
    "T": [[(0, 0), (4, 0)], [(2, 0), (2, 6)]],
    "H": [[(0, 0), (0, 6)], [(4, 0), (4, 6)], [(0, 3), (4, 3)]],
    "A": [[(0, 6), (2, 0), (4, 6)], [(1, 4), (3, 4)]],
    "R": [[(0, 6), (0, 0), (3, 0), (4, 1), (4, 2), (3, 3), (0, 3)], [(2, 3), (4, 6)]],
    "K": [[(0, 0), (0, 6)], [(4, 0), (0, 3.5)], [(1.2, 2.8), (4, 6)]],
    "V": [[(0, 0), (2, 6), (4, 0)]],
    "W": [[(0, 0), (1, 6), (2, 2), (3, 6), (4, 0)]],
    "X": [[(0, 0), (4, 6)], [(4, 0), (0, 6)]],
    "Z": [[(0, 0), (4, 0), (0, 6), (4, 6)]],
}


def glyph_segments(character, left, top, unit):
    segments = []
    for polyline in GLYPHS[character]:
        points = [(left + gx * unit, top + gy * unit) for gx, gy in polyline]
        segments.extend(zip(points, points[1:]))
    return segments


def draw_text(canvas, text, left, top, unit, half_width, levels, tag, knockout=False):
    x = left
    for character in text:
        if character != " ":
            canvas.draw(glyph_segments(character, x, top, unit), half_width, levels, tag, knockout)
        x += 6 * unit
    return x


# Cases

def workload_case():
    canvas = Canvas(40)
    random_source = random.Random(7)

    # Graphics fills with butt joints
    canvas.fill(4, 60, 2, 8, {C: 200})
    canvas.fill(60, 116, 2, 8, {M: 200})
    canvas.fill(116, 168, 2, 8, {Y: 220})
    canvas.fill(4, 84, 8, 14, {C: 255, M: 255})
    canvas.fill(84, 168, 8, 11, {C: 255})
    canvas.fill(84, 168, 11, 14, {M: 255})
    canvas.fill(168, 200, 2, 14, {C: 120, Y: 200}, GRAPHICS | SMOOTH_INHIBIT)
    canvas.fill(178, 190, 5, 11, {C: 0, Y: 0}, GRAPHICS | SMOOTH_INHIBIT)

    # K text over C/M/Y fills, knocked out, overprinted and trap-inhibited
    canvas.fill(204, 508, 1, 15, {C: 180, M: 60, Y: 170})
    right = draw_text(canvas, "EDGES", 210, 3, 1.6, 0.9, {K: 255}, TEXT, knockout=True)
    right = draw_text(canvas, "MARKS", right + 6, 3, 1.6, 0.9, {K: 255}, TEXT)
    draw_text(canvas, "HEAT", right + 6, 3, 1.6, 0.9, {K: 255}, TEXT | TRAP_INHIBIT, knockout=True)

    # Text glyph strokes on white, in K, M and blue
    right = draw_text(canvas, "SMOOTH", 6, 16, 2, 1.0, {K: 255}, TEXT)
    right = draw_text(canvas, "AZ", right + 6, 16, 2, 1.0, {M: 255}, TEXT)
    draw_text(canvas, "WAVE", right + 6, 16, 2, 1.0, {C: 255, M: 160}, TEXT)

    # K text knocked out of a C fill
    canvas.fill(184, 256, 15, 30, {C: 140})
    draw_text(canvas, "ZAK", 190, 17, 1.8, 0.9, {K: 255}, TEXT, knockout=True)

    # Line art at several angles, in K and C
    for step, angle in enumerate(range(0, 180, 15)):
        radians = math.radians(angle)
        center = (268 + 17 * step, 22.5)
        dx = 8 * math.cos(radians)
        dy = 6 * math.sin(radians)
        segment = ((center[0] - dx, center[1] - dy), (center[0] + dx, center[1] + dy))
        levels = {K: 255} if step % 2 == 0 else {C: 230}
        canvas.draw([segment], 0.75, levels, LINE_ART)

    # Bar code under the override tag
    for bar in range(8):
        left = 476 + 4 * bar
        canvas.fill(left, left + 1 + bar % 3, 16, 29, {K: 255}, OVERRIDE_TAG)

    # Image ramp with noise
    for y in range(30, 40):
        for x in range(WIDTH):
            noise = random_source.randint(-3, 3)
            levels = canvas.levels[y][x]
            levels[C] = min(255, max(0, x // 2 + noise))
            levels[M] = min(255, max(0, 12 * (y - 30) + noise))
            levels[Y] = min(255, max(0, round(128 + 100 * math.sin(x / 23)) + noise))
            levels[K] = min(255, max(0, 40 + noise))
            canvas.tags[y][x] = IMAGE
    return case_config(), canvas.strip()


def trap_case():
    canvas = Canvas(40)

    # Blue, cyan, white: no trap
    canvas.fill(0, 128, 0, 8, {C: 255, M: 255})
    canvas.fill(0, 128, 8, 16, {C: 255})

    # Cyan beside magenta: each spreads into the other
    canvas.fill(128, 256, 0, 12, {C: 255})
    canvas.fill(128, 256, 12, 24, {M: 255})

    # K over a C/M/Y fill: knocked out, overprinted, knocked out with trap inhibit
    canvas.fill(256, 512, 0, 24, {C: 200, M: 200, Y: 200})
    canvas.fill(280, 360, 6, 18, {C: 0, M: 0, Y: 0, K: 255})
    canvas.fill(384, 440, 6, 18, {K: 255})
    canvas.fill(456, 500, 6, 18, {C: 0, M: 0, Y: 0, K: 255}, GRAPHICS | TRAP_INHIBIT)

    # The lighter colorant spreads, the darker does not
    canvas.fill(0, 64, 24, 32, {C: 255})
    canvas.fill(64, 128, 24, 32, {M: 180})
    canvas.fill(128, 200, 24, 32, {Y: 230})
    canvas.fill(200, 280, 24, 32, {C: 160})
    canvas.fill(300, 400, 24, 32, {K: 90})
    canvas.fill(400, 512, 24, 32, {M: 255})

    # Knocked-out K under the smoothing inhibit and override tags still receives traps
    canvas.fill(0, 512, 32, 40, {C: 200, M: 200, Y: 200})
    canvas.fill(40, 120, 34, 38, {C: 0, M: 0, Y: 0, K: 255}, GRAPHICS | SMOOTH_INHIBIT)
    canvas.fill(200, 280, 34, 38, {C: 0, M: 0, Y: 0, K: 255}, OVERRIDE_TAG)
    return case_config(), canvas.strip()


def butt_joint_case():
    canvas = Canvas(24)

    # Vertical joints at equal density, C to M and M to Y
    canvas.fill(0, 64, 0, 12, {C: 200})
    canvas.fill(64, 128, 0, 12, {M: 200})
    canvas.fill(0, 64, 12, 24, {M: 200})
    canvas.fill(64, 128, 12, 24, {Y: 200})

    # Horizontal joint, C over M
    canvas.fill(128, 256, 0, 12, {C: 200})
    canvas.fill(128, 256, 12, 24, {M: 200})

    # Diagonal joint, C against Y
    for y in range(24):
        canvas.fill(256, 300 + y, y, y + 1, {C: 200})
        canvas.fill(300 + y, 384, y, y + 1, {Y: 200})

    # Flat C beside a Y step and an M step
    canvas.fill(384, 512, 0, 24, {C: 128})
    canvas.fill(448, 512, 0, 24, {Y: 255})
    canvas.fill(384, 512, 12, 24, {M: 180})
    return case_config(), canvas.strip()


def ramp_level(x):
    return (x - 2) * 255 // 507 if x >= 2 else 0


def flat_ramp_case():
    canvas = Canvas(12, IMAGE)
    for y in range(12):
        for x in range(WIDTH):
            level = min(255, ramp_level(x))
            canvas.levels[y][x] = [level, 255 - level, level, level]
    return case_config(), canvas.strip()


def text_case():
    canvas = Canvas(28)

    # Thinned text and unthinned line art, the same glyphs
    right = draw_text(canvas, "SMOOTH", 4, 2, 2.4, 1.2, {K: 255}, TEXT)
    draw_text(canvas, "WAVE", right + 4, 2, 2.4, 1.2, {C: 255, M: 160}, TEXT)
    draw_text(canvas, "SMOOTH", 236, 2, 2.4, 1.2, {K: 255}, LINE_ART)

    # Override tag
    draw_text(canvas, "HX", 420, 2, 2.4, 1.2, {K: 255}, OVERRIDE_TAG)

    # Text over a fill, one word under smoothing inhibit
    canvas.fill(0, 512, 17, 28, {Y: 120})
    right = draw_text(canvas, "DARK", 20, 18.5, 1.2, 0.8, {K: 255}, TEXT | SMOOTH_INHIBIT)
    right = draw_text(canvas, "ZAK", right + 8, 18.5, 1.2, 0.8, {M: 220}, TEXT)
    draw_text(canvas, "MODE", right + 8, 18.5, 1.2, 0.8, {K: 255}, TEXT, knockout=True)
    return case_config(), canvas.strip()


def triangle(phase):
    """Triangle wave from 0 to 255 and back, one period per 510 units of phase."""
    folded = phase % 510
    return round(folded if folded <= 255 else 510 - folded)


def soft_edges_case():
    canvas = Canvas(40)
    random_source = random.Random(23)

    # Ramps whose gradient lies near the 5x5 scale's vertical direction boundary, at 67.9
    # degrees from the x axis, in all four quadrants and every colorant
    boundary = math.degrees(math.atan2(32, 13))
    offsets = [-3.0, -1.5, -0.75, -0.25, 0.0, 0.25, 0.75, 1.5]
    for patch in range(32):
        quadrant = patch // 8
        angle = boundary + offsets[patch % 8]
        angle = (angle, 180 - angle, 180 + angle, 360 - angle)[quadrant]
        colorant = COLORANTS[(patch + quadrant) % 4]
        slope = 14 + 3 * (patch % 5)
        cosine = math.cos(math.radians(angle))
        sine = math.sin(math.radians(angle))
        left = 16 * patch
        for y in range(22):
            for x in range(left, left + 16):
                noise = random_source.uniform(-1.5, 1.5)
                level = triangle(slope * (x * cosine - y * sine) + noise + 37 * patch)
                canvas.levels[y][x][colorant] = level

    # Cones of every angle, two colorants at a time
    for cone in range(8):
        center_x = 32 + 64 * cone
        center_y = 26.5 + (cone % 3)
        first = COLORANTS[cone % 4]
        second = COLORANTS[(cone + 1) % 4]
        for y in range(22, 32):
            for x in range(center_x - 32, center_x + 32):
                radius = math.hypot(x + 0.5 - center_x, y - center_y)
                canvas.levels[y][x][first] = triangle(22 * radius)
                canvas.levels[y][x][second] = triangle(17 * radius + 128)

    # Noisy joints between a magenta field and cyan or yellow fields, for soft traps
    for y in range(32, 40):
        for x in range(320):
            band = (x // 3 + y) % 4
            pixel = canvas.levels[y][x]
            if band == 0:
                pixel[:] = [random_source.randint(0, 39), 255, random_source.randint(0, 39), 0]
            elif band == 1:
                pixel[:] = [random_source.randint(150, 255), random_source.randint(0, 39), 0, 0]
            elif band == 2:
                pixel[:] = [random_source.randint(40, 255), random_source.randint(0, 255),
                            random_source.randint(150, 255), 0]
            else:
                pixel[:] = [0, random_source.randint(150, 255), random_source.randint(0, 39),
                            random_source.randint(0, 255)]

    # Faint noise, with contrasts around the threshold
    for y in range(32, 40):
        for x in range(320, WIDTH):
            canvas.levels[y][x] = [random_source.randint(0, 15) for _ in COLORANTS]
    return case_config(edge_threshold=0, contrast_threshold=8), canvas.strip()

def malformed_content(x, y, strip):
    levels = [0, 0, 0, 0]
    levels[strip % 4] = 220 if (x // 16 + y // 3) % 2 else 30
    levels[K] = 255 if (x + 2 * y) % 64 < 6 else levels[K]
    tag = TEXT if (x // 128) % 2 else GRAPHICS
    return pack_pixel(levels, tag)


def malformed_lines(strip, lines, widths=None):
    pixels = []
    for y in range(lines):
        width = widths.get(y, WIDTH) if widths else WIDTH
        for x in range(width):
            pixels.append(InputPixel(x == 0 and y == 0, x == 0, malformed_content(x, y, strip)))
    return pixels


def malformed_case():
    pixels = []

    # Pixels before the first strip start, some with line starts
    for index in range(100):
        pixels.append(InputPixel(False, index % 40 == 0, malformed_content(index, 0, 9)))

    # Short line 6, then the rest is dropped until the next strip start
    pixels += malformed_lines(0, 8, {6: 300})

    # Long line 6, one pixel too many
    pixels += malformed_lines(1, 7, {6: 513})

    # Strip start in mid-line 6
    pixels += malformed_lines(2, 7, {6: 200})

    # Strip start without line start after a complete line 5
    pixels += malformed_lines(3, 6)
    pixels.append(InputPixel(True, False, malformed_content(0, 6, 3)))
    pixels += malformed_lines(3, 1)[1:]

    # Strip start without line start while waiting, then a good strip
    pixels.append(InputPixel(True, False, malformed_content(0, 0, 4)))
    pixels += malformed_lines(4, 6)
    return case_config(), pixels


def small_case():
    config, pixels = workload_case()
    top = 4 * WIDTH
    strip = pixels[top:top + 6 * WIDTH]
    strip[0] = InputPixel(True, True, strip[0].data)
    return config, strip


CASES = {
    "workload": workload_case,
    "trap": trap_case,
    "butt_joint": butt_joint_case,
    "flat_ramp": flat_ramp_case,
    "text": text_case,
    "soft_edges": soft_edges_case,
    "malformed": malformed_case,
    "small": small_case,
}


# File formats

def hex_file(words, digits):
    lines = [f"{len(words):0{digits}x}"] + [f"{word:0{digits}x}" for word in words]
    return "\n".join(lines) + "\n"


def case_files(config, pixels):
    files = {
        "config.hex": hex_file([address << 32 | data for address, data in config.apb_writes()], 12),
        "tables.hex": hex_file([word for table in config.tables for word in table], 4),
        "input.hex": hex_file([pixel.word() for pixel in pixels], 10),
    }
    summary = {}
    for grad_planes in PLANE_VARIANTS:
        block = EdgeSmoother(config, grad_planes)
        outputs = block.run(pixels)
        name = "expected.hex" if grad_planes == 4 else f"expected_planes{grad_planes}.hex"
        files[name] = hex_file([output.word() for output in outputs], 11)
        if grad_planes == 4:
            files["counters.hex"] = hex_file(block.counters.as_list(), 8)
            summary = case_summary(pixels, outputs, block.counters)
    return files, summary


def case_summary(pixels, outputs, counters):
    classes = [set() for _ in COLORANTS]
    widths = [set() for _ in COLORANTS]
    for output in outputs:
        for colorant in COLORANTS:
            classes[colorant].add(output.detail.classes[colorant])
            widths[colorant].add(output.detail.fields[colorant] & 0xFF)
    return {
        "inputs": len(pixels),
        "outputs": len(outputs),
        "counters": counters.as_list(),
        "classes": classes,
        "widths": [len(values) for values in widths],
    }


# README

def readme(summaries):
    lines = [
        f".. Generated by {COMMAND}. Edit the generator, not this file.",
        "",
        "Testbench cases",
        "===============",
        "",
        "Every file in these folders is generated by the reference model with",
        f"``{COMMAND}``, run from the repository root. ``{COMMAND} --check``",
        "regenerates them in memory and fails on any difference.",
        "",
        "The files are plain hex for ``$readmemh``, one word per line, without comments.",
        "The first line of each file holds the number of entries that follow.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - file",
        "     - entry",
        "   * - ``config.hex``",
        "     - APB write ``{address[13:0], data[31:0]}``, 12 digits, the 2048 table words",
        "       and then CONFIG, EDGE, TRAP, THIN and OVERRIDE (CTRL is left to the bench)",
        "   * - ``tables.hex``",
        "     - table word, 4 digits, table C words 0 to 511, then M, Y and K",
        "   * - ``input.hex``",
        "     - input pixel ``{sos, sol, data[35:0]}``, 10 digits, in order and without gaps",
        "   * - ``expected.hex``",
        "     - output pixel ``{sos, sol, data[39:0]}``, 11 digits, for ``GRAD_PLANES`` = 4",
        "   * - ``expected_planes3.hex``, ``expected_planes2.hex``",
        "     - the same for ``GRAD_PLANES`` = 3 and 2",
        "   * - ``counters.hex``",
        "     - strips, lines, dropped and line errors, 8 digits each, after the stream",
        "",
        "The counters assume that ``enable`` is set before the first input pixel and",
        "that the counters start at 0. Input gaps change neither file.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - case",
        "     - input pixels",
        "     - output pixels",
        "     - strips, lines, dropped, errors",
        "     - classes seen (C / M / Y / K)",
    ]
    for name, summary in summaries.items():
        seen = " / ".join("".join(str(value) for value in sorted(classes))
                          for classes in summary["classes"])
        counters = ", ".join(str(value) for value in summary["counters"])
        lines += [
            f"   * - ``{name}``",
            f"     - {summary['inputs']}",
            f"     - {summary['outputs']}",
            f"     - {counters}",
            f"     - {seen}",
        ]
    lines += [
        "",
        "Class numbers follow the specification's Edge class section: "
        + ", ".join(f"{index} {name}" for index, name in enumerate(CLASS_NAMES)) + ".",
    ]
    return "\n".join(lines) + "\n"


# Main

def generate(names):
    outputs = {}
    summaries = {}
    for name in names:
        config, pixels = CASES[name]()
        files, summary = case_files(config, pixels)
        for file_name, text in files.items():
            outputs[Path(name) / file_name] = text
        summaries[name] = summary
    return outputs, summaries


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="compare with the committed files instead of writing them")
    parser.add_argument("--directory", type=Path, default=CASES_DIRECTORY)
    parser.add_argument("cases", nargs="*", help=f"some of {', '.join(CASES)}, default all")
    options = parser.parse_args(arguments)

    names = options.cases or list(CASES)
    unknown = sorted(set(names) - set(CASES))
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")
    outputs, summaries = generate(names)
    if set(names) == set(CASES):
        outputs[Path("README.rst")] = readme(summaries)

    for name, summary in summaries.items():
        seen = " ".join(f"{COLORANT_NAMES[colorant]}:{''.join(map(str, sorted(classes)))}"
                        for colorant, classes in enumerate(summary["classes"]))
        print(f"{name:11s} in {summary['inputs']:6d} out {summary['outputs']:6d} "
              f"counters {summary['counters']} classes {seen} widths {summary['widths']}")

    differences = 0
    for relative, text in sorted(outputs.items()):
        path = options.directory / relative
        if options.check:
            if not path.is_file() or path.read_text() != text:
                print(f"differs: {path}")
                differences += 1
        else:
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(text)

    if options.check:
        print(f"{len(outputs) - differences} files match, {differences} differ")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())

"""Bit-exact model of the edge smoother, stream control to pulse codes."""

from dataclasses import dataclass, field

# Strip geometry
WIDTH = 512
HALO = 2

# Colorants, in input and output order
C, M, Y, K = range(4)
COLORANTS = (C, M, Y, K)
COLORANT_NAMES = ("C", "M", "Y", "K")

# Tag fields
IMAGE, GRAPHICS, TEXT, LINE_ART = range(4)
TYPE_MASK = 0x3
TRAP_INHIBIT = 0x4
SMOOTH_INHIBIT = 0x8

# Edge classes
FLAT, EDGE_E, EDGE_W, EDGE_V, TEXT_E, TEXT_W, TEXT_V, TRAP = range(8)
CLASS_NAMES = ("FLAT", "EDGE_E", "EDGE_W", "EDGE_V", "TEXT_E", "TEXT_W", "TEXT_V", "TRAP")

# Direction codes
EAST, NORTH_EAST, NORTH, NORTH_WEST, WEST, SOUTH_WEST, SOUTH, SOUTH_EAST = range(8)
GROUP_EAST, GROUP_WEST, GROUP_VERTICAL = range(3)

# Register map
CONFIG = 0x0004
EDGE = 0x0008
TRAP_REGISTER = 0x000C
THIN = 0x0010
OVERRIDE = 0x0014
TABLE_BASE = 0x2000

TABLE_WORDS = 512
TABLE_COUNT = 4

# Kernel weights
SOBEL_WEIGHTS = (1, 2, 1)
SMOOTH_WEIGHTS = (1, 2, 2, 2, 1)


# Pixel packing

def pack_pixel(levels, tag=0):
    word = tag << 32
    for colorant in COLORANTS:
        word |= (levels[colorant] & 0xFF) << (8 * colorant)
    return word


def unpack_pixel(word):
    levels = tuple((word >> (8 * colorant)) & 0xFF for colorant in COLORANTS)
    return levels, (word >> 32) & 0xF


def pack_output(fields):
    word = 0
    for colorant in COLORANTS:
        word |= (fields[colorant] & 0x3FF) << (10 * colorant)
    return word


def unpack_output(word):
    return tuple((word >> (10 * colorant)) & 0x3FF for colorant in COLORANTS)


# Configuration

@dataclass
class Config:
    enable: bool = False
    smooth_enable: bool = False
    trap_enable: bool = False
    thin_enable: bool = False
    edge_threshold: int = 0
    contrast_threshold: int = 0
    trap_low: int = 0
    trap_high: int = 0
    thin_amount: int = 0
    override_width: int = 0
    override_phase: int = 0
    override_tag: int = 0
    override_enable: bool = False
    tables: list = field(default_factory=lambda: [[0] * TABLE_WORDS for _ in range(TABLE_COUNT)])

    def register_values(self):
        return {
            CONFIG: int(self.smooth_enable) | int(self.trap_enable) << 1 | int(self.thin_enable) << 2,
            EDGE: self.edge_threshold | self.contrast_threshold << 8,
            TRAP_REGISTER: self.trap_low | self.trap_high << 8,
            THIN: self.thin_amount,
            OVERRIDE: (self.override_width
                       | self.override_phase << 8
                       | self.override_tag << 16
                       | int(self.override_enable) << 31),
        }

    def table_writes(self):
        return [(table_address_apb(table, index), self.tables[table][index])
                for table in range(TABLE_COUNT)
                for index in range(TABLE_WORDS)]

    def apb_writes(self):
        """Every write that loads this configuration, without CTRL."""
        return self.table_writes() + sorted(self.register_values().items())


def table_address_apb(table, index):
    return TABLE_BASE | table << 11 | index << 2


# Stream control

@dataclass
class Counters:
    strips: int = 0
    lines: int = 0
    dropped: int = 0
    line_errors: int = 0

    def count(self, name):
        bits = 32 if name == "dropped" else 16
        setattr(self, name, (getattr(self, name) + 1) & ((1 << bits) - 1))

    def as_list(self):
        return [self.strips, self.lines, self.dropped, self.line_errors]


@dataclass
class Acceptance:
    column: int
    line: int


class StreamControl:
    def __init__(self):
        self.running = False
        self.column = 0
        self.line = 0
        self.counters = Counters()

    def start_strip(self):
        self.running = True
        self.column = 0
        self.line = 0
        self.counters.count("strips")
        return self.accept()

    def accept(self):
        position = Acceptance(self.column, self.line)
        if self.column == WIDTH - 1:
            self.counters.count("lines")
            self.column = 0
            self.line += 1
        else:
            self.column += 1
        return position

    def drop(self):
        self.counters.count("dropped")
        return None

    def step(self, sos, sol, enable=True):
        """One valid input pixel: its position if accepted, else None."""
        if not enable:
            self.running = False
            return self.drop()

        # WAIT
        if not self.running:
            if sos and sol:
                return self.start_strip()
            return self.drop()

        # RUN
        if sos and sol:
            if self.column != 0:
                self.counters.count("line_errors")
            return self.start_strip()
        if sos or bool(sol) != (self.column == 0):
            self.counters.count("line_errors")
            self.running = False
            return self.drop()
        return self.accept()


# Window sources

class StripWindow:
    """Window built from the current strip's own lines."""

    def __init__(self):
        self.lines = {}

    def load(self, column, line, word):
        if column == 0 and line == 0:
            self.lines = {}
        self.lines.setdefault(line, [0] * WIDTH)[column] = word
        self.lines.pop(line - 5, None)
        if column < 2 * HALO or line < 2 * HALO:
            return None
        return [self.lines[line - 4 + row][column - 4:column + 1] for row in range(5)]


class LineBufferWindow:
    """Window built from four cascaded line buffers and the tag buffer, never cleared."""

    def __init__(self, random_source=None):
        def initial(bits):
            return random_source.getrandbits(bits) if random_source else 0

        self.contone = [[initial(32) for _ in range(WIDTH)] for _ in range(4)]
        self.tags = [initial(16) for _ in range(WIDTH)]
        self.window = [[initial(36) for _ in range(5)] for _ in range(5)]

    def load(self, column, line, word):
        # Read at the prefetched column
        words = [self.contone[buffer][column] for buffer in range(4)]
        tag_word = self.tags[column]

        # Column register, line y+2 first
        column_pixels = [word]
        for buffer in range(4):
            column_pixels.append(words[buffer] | ((tag_word >> (4 * buffer)) & 0xF) << 32)

        # Window shift, rows from line y-2 down to line y+2
        for row in range(5):
            self.window[row] = self.window[row][1:] + [column_pixels[4 - row]]

        # Cascade write at the same column
        self.contone[0][column] = word & 0xFFFFFFFF
        for buffer in range(1, 4):
            self.contone[buffer][column] = words[buffer - 1]
        self.tags[column] = ((tag_word << 4) | (word >> 32)) & 0xFFFF

        if column < 2 * HALO or line < 2 * HALO:
            return None
        return [list(row) for row in self.window]


# Gradient planes

def plane_assignment(grad_planes):
    """Engine index and own-engine flag of every colorant."""
    if grad_planes == 4:
        return {C: (0, True), M: (1, True), Y: (2, True), K: (3, True)}
    if grad_planes == 3:
        return {K: (0, True), C: (1, True), M: (2, False), Y: (2, False)}
    if grad_planes == 2:
        return {K: (0, True), C: (1, False), M: (1, False), Y: (1, False)}
    raise ValueError(f"GRAD_PLANES must be 2, 3 or 4, not {grad_planes}")


def plane_value(levels, engine, grad_planes):
    if grad_planes == 4:
        return levels[engine]
    if grad_planes == 3:
        return (levels[K], levels[C], (levels[M] + levels[Y]) >> 1)[engine]
    return (levels[K], ((levels[C] + levels[M] + levels[Y]) * 85) >> 8)[engine]


def engine_planes(levels, grad_planes):
    return [[[plane_value(levels[row][column], engine, grad_planes) for column in range(5)]
             for row in range(5)]
            for engine in range(grad_planes)]


# Gradient engine

@dataclass
class Gradients:
    gx3: int
    gy3: int
    gx5: int
    gy5: int


@dataclass
class EngineResult:
    scale: int
    gx: int
    gy: int
    strength: int
    direction: int


def gradients(plane):
    def value(row, column):
        return plane[row + 2][column + 2]

    gx3 = sum(SOBEL_WEIGHTS[r + 1] * (value(r, 1) - value(r, -1)) for r in range(-1, 2))
    gy3 = sum(SOBEL_WEIGHTS[c + 1] * (value(1, c) - value(-1, c)) for c in range(-1, 2))
    gx5 = sum(SMOOTH_WEIGHTS[r + 2] * (value(r, 1) + value(r, 2) - value(r, -1) - value(r, -2))
              for r in range(-2, 3))
    gy5 = sum(SMOOTH_WEIGHTS[c + 2] * (value(1, c) + value(2, c) - value(-1, c) - value(-2, c))
              for c in range(-2, 3))
    return Gradients(gx3, gy3, gx5, gy5)


def strengths(g):
    small = abs(g.gx3) + abs(g.gy3)
    large = (abs(g.gx5) + abs(g.gy5)) >> 2
    return small, large


def direction(gx, gy):
    ax = abs(gx)
    ay = abs(gy)
    if 32 * ay <= 13 * ax:
        return EAST if gx >= 0 else WEST
    if 32 * ax <= 13 * ay:
        return NORTH if gy < 0 else SOUTH
    if gx >= 0 and gy < 0:
        return NORTH_EAST
    if gx < 0 and gy < 0:
        return NORTH_WEST
    if gx < 0:
        return SOUTH_WEST
    return SOUTH_EAST


def direction_group(code):
    if code in (SOUTH_EAST, EAST, NORTH_EAST):
        return GROUP_EAST
    if code in (NORTH_WEST, WEST, SOUTH_WEST):
        return GROUP_WEST
    return GROUP_VERTICAL


def run_engine(plane):
    g = gradients(plane)
    small, large = strengths(g)
    if small >= large:
        scale, gx, gy, strength = 3, g.gx3, g.gy3, small
    else:
        scale, gx, gy, strength = 5, g.gx5, g.gy5, large
    return EngineResult(scale, gx, gy, strength >> 3, direction(gx, gy))


# Neighborhood features

@dataclass
class Features:
    minimum: list
    maximum: list
    text_near: bool
    pairs: dict
    center: tuple
    tag: int

    def contrast(self, colorant):
        return self.maximum[colorant] - self.minimum[colorant]


def trap_pairs():
    return [(c, d) for c in (C, M, Y) for d in COLORANTS if d != c]


def neighborhood_features(levels, tags, config):
    neighborhood = [(row, column) for row in range(1, 4) for column in range(1, 4)]
    neighbors = [position for position in neighborhood if position != (2, 2)]

    minimum = [min(levels[r][c][colorant] for r, c in neighborhood) for colorant in COLORANTS]
    maximum = [max(levels[r][c][colorant] for r, c in neighborhood) for colorant in COLORANTS]
    text_near = any((tags[r][c] & TYPE_MASK) in (TEXT, LINE_ART) for r, c in neighborhood)
    pairs = {
        (c, d): any(levels[r][q][c] >= config.trap_high and levels[r][q][d] < config.trap_low
                    for r, q in neighbors)
        for c, d in trap_pairs()
    }
    return Features(minimum, maximum, text_near, pairs, levels[2][2], tags[2][2])


# Edge class

def edge_candidate(colorant, features, engine, own, config):
    if features.contrast(colorant) < config.contrast_threshold:
        return False
    return not own or engine.strength >= config.edge_threshold


def edge_class(colorant, features, engine, own, config):
    if not config.smooth_enable or features.tag & SMOOTH_INHIBIT:
        return FLAT
    if not edge_candidate(colorant, features, engine, own, config):
        return FLAT
    group = direction_group(engine.direction)
    return (TEXT_E if features.text_near else EDGE_E) + group


# Trapping

def trap_decision(colorant, features, config):
    if colorant == K or not config.trap_enable or features.tag & TRAP_INHIBIT:
        return False
    center = features.center
    if center[colorant] >= config.trap_low:
        return False
    for other in COLORANTS:
        if other == colorant:
            continue
        holds_other = center[other] >= config.trap_high
        lighter = other == K or features.maximum[colorant] <= center[other]
        if holds_other and features.pairs[(colorant, other)] and lighter:
            return True
    return False


# Trap result and text thinning

def trap_and_thin(colorant, pixel_class, trapped, features, config):
    if trapped:
        return TRAP, features.maximum[colorant]
    level = features.center[colorant]
    is_text = (features.tag & TYPE_MASK) == TEXT
    if config.thin_enable and is_text and pixel_class in (TEXT_E, TEXT_W, TEXT_V):
        level = max(0, level - config.thin_amount)
    return pixel_class, level


# Pulse tables and output mux

def table_index(pixel_class, level):
    return pixel_class << 6 | level >> 2


def output_field(pixel_class, level, table_word, tag, config):
    if config.override_enable and tag == config.override_tag:
        if level == 0:
            return 0
        return config.override_phase << 8 | config.override_width
    phase = (table_word >> 8) & 0x3
    width = level if pixel_class == FLAT else table_word & 0xFF
    return phase << 8 | width


# Whole pixel

@dataclass
class PixelResult:
    engines: list
    features: Features
    edge_classes: list
    trapped: list
    classes: list
    levels: list
    fields: list
    data: int


def pixel_output(window, config, grad_planes=4):
    """Output word of the center pixel of a 5x5 window of 36-bit input words."""
    unpacked = [[unpack_pixel(word) for word in row] for row in window]
    levels = [[pixel[0] for pixel in row] for row in unpacked]
    tags = [[pixel[1] for pixel in row] for row in unpacked]

    # Gradients, E3 to E6
    assignment = plane_assignment(grad_planes)
    engines = [run_engine(plane) for plane in engine_planes(levels, grad_planes)]

    # Features, E3
    features = neighborhood_features(levels, tags, config)

    # Class and trap decision, E7
    edge_classes = []
    trapped = []
    for colorant in COLORANTS:
        engine_index, own = assignment[colorant]
        edge_classes.append(edge_class(colorant, features, engines[engine_index], own, config))
        trapped.append(trap_decision(colorant, features, config))

    # Trap result, thinning and lookup, E8 to E10
    classes = []
    final_levels = []
    fields = []
    for colorant in COLORANTS:
        pixel_class, level = trap_and_thin(colorant, edge_classes[colorant], trapped[colorant],
                                           features, config)
        table_word = config.tables[colorant][table_index(pixel_class, level)]
        classes.append(pixel_class)
        final_levels.append(level)
        fields.append(output_field(pixel_class, level, table_word, features.tag, config))

    return PixelResult(engines, features, edge_classes, trapped, classes, final_levels, fields,
                       pack_output(fields))


# Block

@dataclass
class OutputPixel:
    sos: bool
    sol: bool
    data: int
    x: int
    y: int
    detail: PixelResult = None

    def word(self):
        return int(self.sos) << 41 | int(self.sol) << 40 | self.data


@dataclass
class InputPixel:
    sos: bool
    sol: bool
    data: int
    enable: bool = True

    def word(self):
        return int(self.sos) << 37 | int(self.sol) << 36 | self.data


class EdgeSmoother:
    def __init__(self, config, grad_planes=4, window=None):
        self.config = config
        self.grad_planes = grad_planes
        self.stream = StreamControl()
        self.window = window if window is not None else StripWindow()

    @property
    def counters(self):
        return self.stream.counters

    def push(self, pixel):
        """One valid input pixel: its output pixel, if it completes one."""
        position = self.stream.step(pixel.sos, pixel.sol, pixel.enable and self.config.enable)
        if position is None:
            return None
        window = self.window.load(position.column, position.line, pixel.data)
        if window is None:
            return None
        x = position.column - HALO
        y = position.line - HALO
        result = pixel_output(window, self.config, self.grad_planes)
        sol = x == HALO
        return OutputPixel(sol and y == HALO, sol, result.data, x, y, result)

    def run(self, pixels):
        outputs = []
        for pixel in pixels:
            output = self.push(pixel)
            if output is not None:
                outputs.append(output)
        return outputs

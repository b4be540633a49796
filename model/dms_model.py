"""Bit-exact reference model of Biebrza-DMS.

The pixel functions follow the specification's section "Pixel processing" and the
stream functions its section "Framing and configuration". Images are lists of rows.
"""

PATTERN = (
    "GGRGGB",
    "GGBGGR",
    "BRGRBG",
    "GGBGGR",
    "GGRGGB",
    "RBGBRG",
)

DIRECTIONS = ("H", "V", "D45", "D135")

# row and column step of each direction
STEP = {"H": (0, 1), "V": (1, 0), "D45": (-1, 1), "D135": (1, 1)}

RING = ((-1, -1), (-1, 0), (-1, 1), (0, -1), (0, 1), (1, -1), (1, 0), (1, 1))

# left, right, up, down
NEIGHBOURS = ((0, -1), (0, 1), (-1, 0), (1, 0))

MAX12 = 4095


def clamp(value, low, high):
    return max(low, min(high, value))


def mirror(index, size):
    if index < 0:
        return -index
    if index >= size:
        return 2 * (size - 1) - index
    return index


def colour(row, col, phase):
    row_offset, col_offset = phase
    return PATTERN[(row + row_offset) % 6][(col + col_offset) % 6]


# directional estimators

class Window:
    """5x5 raw window around (y, x) with mirrored taps and their source colours."""

    def __init__(self, raw, y, x, phase):
        height = len(raw)
        width = len(raw[0])
        self.value = {}
        self.colour = {}
        for i in range(-2, 3):
            source_row = mirror(y + i, height)
            for j in range(-2, 3):
                source_col = mirror(x + j, width)
                self.value[(i, j)] = raw[source_row][source_col]
                self.colour[(i, j)] = colour(source_row, source_col, phase)

    def green_reference(self, tap):
        i, j = tap
        greens = []
        for di, dj in NEIGHBOURS:
            if self.colour[(i + di, j + dj)] == "G":
                greens.append(self.value[(i + di, j + dj)])
        # the pattern, mirrored or not, gives every red or blue sample two green 4-neighbours
        assert len(greens) >= 2
        return (greens[0] + greens[1] + 1) >> 1

    def green(self, direction):
        if self.colour[(0, 0)] == "G":
            return self.value[(0, 0)]
        di, dj = STEP[direction]
        sides = []
        for sign in (-1, 1):
            found = None
            for distance in (1, 2):
                tap = (sign * distance * di, sign * distance * dj)
                if self.colour[tap] == "G":
                    found = (distance, self.value[tap])
                    break
            sides.append(found)
        back, forward = sides
        if back and forward:
            if back[0] == forward[0]:
                return (back[1] + forward[1] + 1) >> 1
            if back[0] == 1:
                return (3 * back[1] + forward[1] + 2) >> 2
            return (back[1] + 3 * forward[1] + 2) >> 2
        # one side always holds a green within two taps, mirrored or not
        assert back or forward
        if back:
            return back[1]
        return forward[1]

    def ring_order(self, direction):
        di, dj = STEP[direction]
        first = [(di, dj), (-di, -dj)]
        return first + [tap for tap in RING if tap not in first]

    def other(self, direction, wanted, green):
        if self.colour[(0, 0)] == wanted:
            return self.value[(0, 0)]
        samples = [tap for tap in self.ring_order(direction) if self.colour[tap] == wanted]
        if not samples:
            return green
        if len(samples) == 1:
            samples.append(samples[0])
        difference = 0
        for tap in samples[:2]:
            difference += self.value[tap] - self.green_reference(tap)
        return clamp(green + ((difference + 1) >> 1), 0, MAX12)

    def candidate(self, direction):
        green = self.green(direction)
        red = self.other(direction, "R", green)
        blue = self.other(direction, "B", green)
        return (red, green, blue)


def estimate(raw, phase):
    """Returns {direction: image of (R, G, B)}."""
    height = len(raw)
    width = len(raw[0])
    result = {d: [[None] * width for _ in range(height)] for d in DIRECTIONS}
    for y in range(height):
        for x in range(width):
            window = Window(raw, y, x, phase)
            for d in DIRECTIONS:
                result[d][y][x] = window.candidate(d)
    return result


# conversion

MATRIX = (
    (444, 385, 195),
    (218, 732, 74),
    (18, 112, 894),
)

# start and log2 width of each cube-root segment
SEGMENTS = (
    (0, 3), (8, 3), (16, 4), (32, 5), (64, 6), (128, 6), (192, 6), (256, 7),
    (384, 7), (512, 9), (1024, 9), (1536, 9), (2048, 9), (2560, 9), (3072, 9), (3584, 9),
)


def cube_root_point(t):
    return int(MAX12 * (t / MAX12) ** (1.0 / 3.0) + 0.5)


CUBE_BASE = tuple(cube_root_point(start) for start, _ in SEGMENTS)
CUBE_RISE = tuple(
    (cube_root_point(SEGMENTS[k + 1][0]) if k + 1 < len(SEGMENTS) else cube_root_point(4096)) - CUBE_BASE[k]
    for k in range(len(SEGMENTS))
)


def cube_root(t):
    for k in reversed(range(len(SEGMENTS))):
        start, shift = SEGMENTS[k]
        if t >= start:
            offset = t - start
            return CUBE_BASE[k] + ((CUBE_RISE[k] * offset + (1 << (shift - 1))) >> shift)
    raise ValueError(t)


def convert(rgb):
    red, green, blue = rgb
    tristimulus = [(row[0] * red + row[1] * green + row[2] * blue + 512) >> 10 for row in MATRIX]
    fx, fy, fz = (cube_root(t) for t in tristimulus)
    lightness = fy >> 2
    a = clamp((69 * (fx - fy) + 32) >> 6, -256, 255)
    b = clamp((55 * (fy - fz) + 64) >> 7, -256, 255)
    return (lightness, a, b)


# homogeneity scorer and selector

def neighbour(image, y, x, dy, dx):
    return image[mirror(y + dy, len(image))][mirror(x + dx, len(image[0]))]


def distances(lab, y, x, dy, dx):
    centre = lab[y][x]
    other = neighbour(lab, y, x, dy, dx)
    luminance = abs(centre[0] - other[0])
    chroma = (centre[1] - other[1]) ** 2 + (centre[2] - other[2]) ** 2
    return luminance, chroma


def score(labs):
    """labs: {direction: image of (L, a, b)}; returns {direction: image of counts}."""
    height = len(labs["H"])
    width = len(labs["H"][0])
    counts = {d: [[0] * width for _ in range(height)] for d in DIRECTIONS}
    for y in range(height):
        for x in range(width):
            threshold_l = None
            threshold_c = None
            for d in DIRECTIONS:
                dy, dx = STEP[d]
                back = distances(labs[d], y, x, -dy, -dx)
                forward = distances(labs[d], y, x, dy, dx)
                worst_l = max(back[0], forward[0])
                worst_c = max(back[1], forward[1])
                threshold_l = worst_l if threshold_l is None else min(threshold_l, worst_l)
                threshold_c = worst_c if threshold_c is None else min(threshold_c, worst_c)
            for d in DIRECTIONS:
                count = 0
                for dy, dx in NEIGHBOURS:
                    luminance, chroma = distances(labs[d], y, x, dy, dx)
                    if luminance <= threshold_l and chroma <= threshold_c:
                        count += 1
                counts[d][y][x] = count
    return counts


def select(candidates, counts):
    height = len(counts["H"])
    width = len(counts["H"][0])
    chosen = [[None] * width for _ in range(height)]
    picks = [[None] * width for _ in range(height)]
    for y in range(height):
        for x in range(width):
            best = None
            for d in DIRECTIONS:
                total = sum(neighbour(counts[d], y, x, dy, dx) for dy in (-1, 0, 1) for dx in (-1, 0, 1))
                if best is None or total > best[0]:
                    best = (total, d)
            picks[y][x] = best[1]
            chosen[y][x] = candidates[best[1]][y][x]
    return chosen, picks


# cleanup

def median9(values):
    return sorted(values)[4]


def cleanup(image):
    height = len(image)
    width = len(image[0])
    result = [[None] * width for _ in range(height)]
    for y in range(height):
        for x in range(width):
            red_diff = []
            blue_diff = []
            for dy in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    r, g, b = neighbour(image, y, x, dy, dx)
                    red_diff.append(r - g)
                    blue_diff.append(b - g)
            r, g, b = image[y][x]
            result[y][x] = (clamp(g + median9(red_diff), 0, MAX12), g, clamp(g + median9(blue_diff), 0, MAX12))
    return result


def demosaic(raw, phase=(0, 0), passes=2, enable=0b111):
    """One frame of 12-bit raw values to a frame of (R, G, B)."""
    candidates = estimate(raw, phase)
    labs = {d: [[convert(p) for p in row] for row in candidates[d]] for d in DIRECTIONS}
    counts = score(labs)
    image, _ = select(candidates, counts)
    for index in range(passes):
        if enable >> index & 1:
            image = cleanup(image)
    return image

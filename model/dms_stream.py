"""Stream-level reference model of Biebrza-DMS: configuration, framing and echoes.

Follows the interface specification, sections "Raw stream" and "RGB stream". The
input is the list of raw words in the order they are taken; the output is the
pixel words in order and the echo words in order, each echo with the range of
pixel positions it may take in the output stream, and the positions of the
input words that are the last two pixels of a frame's last row.
"""

from dataclasses import dataclass, field

from dms_model import demosaic

DEFAULTS = {"width": 512, "height": 1024, "phase": (0, 0), "enable": 0b111}


@dataclass
class Word:
    data: int
    user: int
    last: int


@dataclass
class Echo:
    word: Word
    earliest: int
    latest: int


@dataclass
class Result:
    pixels: list = field(default_factory=list)
    echoes: list = field(default_factory=list)
    frames: list = field(default_factory=list)
    ending: list = field(default_factory=list)


def apply(config, word):
    select = word.data >> 13 & 0x7
    value = word.data & 0x1FFF
    if select == 0:
        config["width"] = min(512, max(32, value & ~1))
    elif select == 1:
        config["height"] = min(8191, max(8, value))
    elif select == 2:
        config["phase"] = ((value >> 3 & 7) % 6, (value & 7) % 6)
    elif select == 3:
        config["enable"] = value


def pixel_words(image):
    words = []
    for y, row in enumerate(image):
        for x, (red, green, blue) in enumerate(row):
            user = 1 if (y, x) == (0, 0) else 0
            last = 1 if x == len(row) - 1 else 0
            words.append((red << 24 | green << 12 | blue, user, last))
    return words


def run(words, passes=2):
    result = Result()
    pending = dict(DEFAULTS)
    active = None
    frame = None
    row = []
    discarding = False
    pending_echoes = []
    index = 0

    def close_frame():
        nonlocal frame, row, active
        height = active["height"]
        width = active["width"]
        if row:
            row.extend([0] * (width - len(row)))
            frame.append(row)
        while len(frame) < height:
            frame.append([0] * width)
        image = demosaic(frame, active["phase"], passes, active["enable"])
        result.frames.append({"raw": frame, "config": dict(active), "image": image})
        result.pixels.extend(pixel_words(image))
        for echo in pending_echoes:
            echo.latest = len(result.pixels)
        pending_echoes.clear()
        frame = None
        row = []

    while index < len(words):
        word = words[index]
        index += 1
        if word.user >> 1 & 1:
            apply(pending, word)
            done = len(result.pixels)
            echo = Echo(word, done, done)
            result.echoes.append(echo)
            if frame is not None:
                pending_echoes.append(echo)
            continue
        start = word.user & 1
        if frame is None:
            if not start:
                continue
            active = dict(pending)
            frame = []
            row = []
            discarding = False
        elif start:
            close_frame()
            index -= 1
            continue
        if discarding:
            if word.last:
                discarding = False
            continue
        width = active["width"]
        if len(frame) == active["height"] - 1 and len(row) >= width - 2:
            result.ending.append(index - 1)
        row.append(word.data & 0xFFF)
        if len(row) == width or word.last:
            if len(row) == width and not word.last:
                discarding = True
            row.extend([0] * (width - len(row)))
            frame.append(row)
            row = []
            if len(frame) == active["height"]:
                close_frame()
                discarding = False
    return result

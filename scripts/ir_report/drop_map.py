import struct
import zlib

PANEL_PIXELS = 600
MARGIN = 24
TITLE = 28
BAR_HEIGHT = 14
BAR_WIDTH = 480
TEXT_SCALE = 2

# viridis at five stops, then red above the limit
RAMP = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]
OVER = (230, 0, 0)
EMPTY = (48, 48, 48)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)
OUTLINE = (255, 255, 255)
PIN = (255, 255, 255)
WORST = (255, 0, 255)

GLYPHS = {
    "0": ("01110", "10001", "10011", "10101", "11001", "10001", "01110"),
    "1": ("00100", "01100", "00100", "00100", "00100", "00100", "01110"),
    "2": ("01110", "10001", "00001", "00010", "00100", "01000", "11111"),
    "3": ("11110", "00001", "00001", "01110", "00001", "00001", "11110"),
    "4": ("00010", "00110", "01010", "10010", "11111", "00010", "00010"),
    "5": ("11111", "10000", "11110", "00001", "00001", "10001", "01110"),
    "6": ("00110", "01000", "10000", "11110", "10001", "10001", "01110"),
    "7": ("11111", "00001", "00010", "00100", "01000", "01000", "01000"),
    "8": ("01110", "10001", "10001", "01110", "10001", "10001", "01110"),
    "9": ("01110", "10001", "10001", "01111", "00001", "00010", "01100"),
    ".": ("00000", "00000", "00000", "00000", "00000", "01100", "01100"),
    " ": ("00000",) * 7,
    "D": ("11110", "10001", "10001", "10001", "10001", "10001", "11110"),
    "N": ("10001", "11001", "10101", "10011", "10001", "10001", "10001"),
    "S": ("01111", "10000", "10000", "01110", "00001", "00001", "11110"),
    "V": ("10001", "10001", "10001", "01010", "01010", "00100", "00100"),
    "m": ("00000", "00000", "11010", "10101", "10101", "10101", "10101"),
}


def colour(value, limit):
    if value > limit:
        return OVER
    position = max(value, 0.0) / limit * (len(RAMP) - 1)
    low = min(int(position), len(RAMP) - 2)
    part = position - low
    return tuple(round(a + (b - a) * part) for a, b in zip(RAMP[low], RAMP[low + 1]))


class Canvas:

    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(BACKGROUND * (width * height))

    def put(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            offset = 3 * (y * self.width + x)
            self.pixels[offset:offset + 3] = bytes(rgb)

    def fill(self, x0, y0, x1, y1, rgb):
        for y in range(max(y0, 0), min(y1, self.height - 1) + 1):
            for x in range(max(x0, 0), min(x1, self.width - 1) + 1):
                self.put(x, y, rgb)

    def frame(self, x0, y0, x1, y1, rgb, dash=0):
        for x in range(x0, x1 + 1):
            if not dash or (x // dash) % 2 == 0:
                self.put(x, y0, rgb)
                self.put(x, y1, rgb)
        for y in range(y0, y1 + 1):
            if not dash or (y // dash) % 2 == 0:
                self.put(x0, y, rgb)
                self.put(x1, y, rgb)

    def text(self, x, y, words, rgb):
        for character in words:
            for row, bits in enumerate(GLYPHS[character]):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.fill(x + column * TEXT_SCALE, y + row * TEXT_SCALE,
                                  x + (column + 1) * TEXT_SCALE - 1, y + (row + 1) * TEXT_SCALE - 1, rgb)
            x += 6 * TEXT_SCALE

    def save(self, path):
        rows = bytearray()
        stride = 3 * self.width
        for y in range(self.height):
            rows.append(0)
            rows.extend(self.pixels[y * stride:(y + 1) * stride])

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                         + chunk(b"IDAT", zlib.compress(bytes(rows), 9)) + chunk(b"IEND", b""))


def text_width(words):
    return 6 * TEXT_SCALE * len(words) - TEXT_SCALE


def draw(path, die, macros, pins, band_bottom, panels, limit):
    """panels: (net, [(x0, y0, x1, y1, drop)], (x, y) of the worst drop), drops and limit in V"""
    left, bottom, right, top = die
    step = max(right - left, top - bottom) / PANEL_PIXELS
    columns = max(1, round((right - left) / step))
    rows = max(1, round((top - bottom) / step))
    width = MARGIN + len(panels) * (columns + MARGIN)
    height = MARGIN + TITLE + rows + MARGIN + BAR_HEIGHT + 8 + 7 * TEXT_SCALE + MARGIN
    canvas = Canvas(width, height)

    def place(origin, x, y):
        return (origin + min(columns - 1, int((x - left) / step)),
                MARGIN + TITLE + min(rows - 1, int((top - y) / step)))

    for index, (net, points, worst) in enumerate(panels):
        origin = MARGIN + index * (columns + MARGIN)
        canvas.text(origin, MARGIN, net, INK)

        peak = {}
        for x0, y0, x1, y1, drop in points:
            column0, row1 = place(origin, x0, y0)
            column1, row0 = place(origin, x1, y1)
            for row in range(row0, row1 + 1):
                for column in range(column0, column1 + 1):
                    if drop > peak.get((column, row), -1.0):
                        peak[column, row] = drop
        canvas.fill(origin, MARGIN + TITLE, origin + columns - 1, MARGIN + TITLE + rows - 1, EMPTY)
        for (x, y), drop in peak.items():
            canvas.put(x, y, colour(drop, limit))

        for box in macros:
            x0, y1 = place(origin, box[0], box[1])
            x1, y0 = place(origin, box[2], box[3])
            canvas.frame(x0, y0, x1, y1, OUTLINE)
        for box in pins.get(net, ()):
            x0, y1 = place(origin, box[0], box[1])
            x1, y0 = place(origin, box[2], box[3])
            canvas.fill(x0, y0 - 2, x1, y1, PIN)
        _, band = place(origin, left, band_bottom)
        for x in range(origin, origin + columns):
            if (x // 6) % 2 == 0:
                canvas.put(x, band, OUTLINE)
        canvas.frame(origin - 1, MARGIN + TITLE - 1, origin + columns, MARGIN + TITLE + rows, INK)
        canvas.text(origin + columns - text_width("N"), MARGIN, "N", INK)

        x, y = place(origin, *worst)
        for offset in range(-9, 10):
            for thickness in (0, 1):
                canvas.put(x + offset, y + thickness, WORST)
                canvas.put(x + thickness, y + offset, WORST)

    # scale from zero to the limit, with the colour above it at the right
    bar_top = MARGIN + TITLE + rows + MARGIN
    bar_width = min(canvas.width - 2 * MARGIN - 40, BAR_WIDTH)
    for x in range(bar_width):
        canvas.fill(MARGIN + x, bar_top, MARGIN + x, bar_top + BAR_HEIGHT - 1, colour(limit * x / (bar_width - 1), limit))
    canvas.fill(MARGIN + bar_width + 6, bar_top, MARGIN + bar_width + 24, bar_top + BAR_HEIGHT - 1, OVER)
    canvas.frame(MARGIN - 1, bar_top - 1, MARGIN + bar_width, bar_top + BAR_HEIGHT, INK)
    for tick in range(5):
        label = f"{limit * 1e3 * tick / 4:.1f}"
        x = MARGIN + round((bar_width - 1) * tick / 4)
        canvas.fill(x, bar_top + BAR_HEIGHT, x, bar_top + BAR_HEIGHT + 3, INK)
        start = min(max(x - text_width(label) // 2, MARGIN), MARGIN + bar_width - text_width(label))
        canvas.text(start, bar_top + BAR_HEIGHT + 8, label, INK)
    canvas.text(MARGIN + bar_width + 40, bar_top, "mV", INK)

    path.parent.mkdir(parents=True, exist_ok=True)
    canvas.save(path)
    return columns, rows, step

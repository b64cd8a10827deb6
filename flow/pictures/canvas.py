import struct
import zlib

import numpy

import klayout.db as kdb

from font import Font


class Canvas:
    """RGB picture with the origin at the top left, drawn in pixels."""

    def __init__(self, width, height, background=(255, 255, 255)):
        self.width = width
        self.height = height
        self.pixels = numpy.empty((height, width, 3), dtype=numpy.float32)
        self.pixels[:, :] = background
        self.font = Font()

    def _clip(self, left, top, right, bottom):
        left = max(0, int(round(left)))
        top = max(0, int(round(top)))
        right = min(self.width, int(round(right)))
        bottom = min(self.height, int(round(bottom)))
        return left, top, right, bottom

    def fill(self, left, top, right, bottom, color, alpha=1.0):
        left, top, right, bottom = self._clip(left, top, right, bottom)
        if right <= left or bottom <= top:
            return
        area = self.pixels[top:bottom, left:right]
        area[:] = area * (1.0 - alpha) + numpy.asarray(color, dtype=numpy.float32) * alpha

    def outline(self, left, top, right, bottom, color, width=1):
        self.fill(left, top, right, top + width, color)
        self.fill(left, bottom - width, right, bottom, color)
        self.fill(left, top, left + width, bottom, color)
        self.fill(right - width, top, right, bottom, color)

    def line(self, x0, y0, x1, y1, color, width=1):
        steps = int(max(abs(x1 - x0), abs(y1 - y0))) + 1
        for step in range(steps + 1):
            x = x0 + (x1 - x0) * step / steps
            y = y0 + (y1 - y0) * step / steps
            self.fill(x - width / 2, y - width / 2, x + width / 2, y + width / 2, color)

    def paste(self, left, top, image):
        height, width = image.shape[:2]
        self.pixels[top:top + height, left:left + width] = image

    def text_size(self, text, size):
        _, advance = self.font.text(text)
        scale = size / self.font.units_per_em
        return int(advance * scale) + 4, int((self.font.ascent - self.font.descent) * scale) + 1

    def text(self, x, y, text, size=14, color=(0, 0, 0), anchor="left", halo=None):
        """Writes a line of text whose ascent line is at y; size is the em size in pixels. Returns its width."""
        region, advance = self.font.text(text)
        pixel = self.font.units_per_em / size
        width = int(advance / pixel) + 4
        height = int((self.font.ascent - self.font.descent) / pixel) + 1
        if anchor == "center":
            x -= width / 2
        elif anchor == "right":
            x -= width
        x, y = int(round(x)), int(round(y))
        coverage = numpy.array(region.rasterize(kdb.Point(0, round(self.font.ascent - height * pixel)),
                                                kdb.Vector(pixel, pixel), width, height))
        alpha = numpy.clip(coverage[::-1] / (pixel * pixel), 0.0, 1.0)
        if halo is not None:
            grown = alpha.copy()
            for dy in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    grown = numpy.maximum(grown, numpy.roll(numpy.roll(alpha, dy, 0), dx, 1))
            self._blend(x, y, grown, halo)
        self._blend(x, y, alpha, color)
        return width

    def _blend(self, x, y, alpha, color):
        height, width = alpha.shape
        left, top, right, bottom = self._clip(x, y, x + width, y + height)
        if right <= left or bottom <= top:
            return
        alpha = alpha[top - y:bottom - y, left - x:right - x, None]
        area = self.pixels[top:bottom, left:right]
        area[:] = area * (1.0 - alpha) + numpy.asarray(color, dtype=numpy.float32) * alpha

    def write_png(self, path):
        data = numpy.clip(numpy.rint(self.pixels), 0, 255).astype(numpy.uint8)
        rows = numpy.zeros((self.height, self.width * 3 + 1), dtype=numpy.uint8)
        rows[:, 1:] = data.reshape(self.height, self.width * 3)

        def chunk(kind, body):
            return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                      + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)) + chunk(b"IEND", b""))

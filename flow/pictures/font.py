import struct

import klayout.db as kdb

from failure import PictureError

FONT_FILE = "/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf"


class Font:
    """Outlines of the simple glyphs of a TrueType font, as KLayout regions in font units."""

    def __init__(self, path=FONT_FILE):
        try:
            with open(path, "rb") as handle:
                self.data = handle.read()
        except OSError:
            raise PictureError(f"missing font {path}")
        count = struct.unpack_from(">H", self.data, 4)[0]
        self.tables = {}
        for index in range(count):
            tag, _, offset, length = struct.unpack_from(">4sIII", self.data, 12 + 16 * index)
            self.tables[tag.decode()] = (offset, length)
        head = self.tables["head"][0]
        self.units_per_em = struct.unpack_from(">H", self.data, head + 18)[0]
        self.long_offsets = struct.unpack_from(">h", self.data, head + 50)[0] == 1
        hhea = self.tables["hhea"][0]
        self.ascent, self.descent = struct.unpack_from(">hh", self.data, hhea + 4)
        self.metrics = struct.unpack_from(">H", self.data, hhea + 34)[0]
        self.glyph_count = struct.unpack_from(">H", self.data, self.tables["maxp"][0] + 4)[0]
        self.characters = self._character_map()
        self.cache = {}

    def _character_map(self):
        cmap = self.tables["cmap"][0]
        count = struct.unpack_from(">H", self.data, cmap + 2)[0]
        for index in range(count):
            platform, encoding, offset = struct.unpack_from(">HHI", self.data, cmap + 4 + 8 * index)
            table = cmap + offset
            if struct.unpack_from(">H", self.data, table)[0] == 4 and (platform, encoding) in ((3, 1), (0, 3)):
                break
        else:
            raise PictureError("font has no Unicode character map")
        segments = struct.unpack_from(">H", self.data, table + 6)[0] // 2
        ends = struct.unpack_from(f">{segments}H", self.data, table + 14)
        starts = struct.unpack_from(f">{segments}H", self.data, table + 16 + 2 * segments)
        deltas = struct.unpack_from(f">{segments}h", self.data, table + 16 + 4 * segments)
        range_base = table + 16 + 6 * segments
        ranges = struct.unpack_from(f">{segments}H", self.data, range_base)
        characters = {}
        for code in range(32, 127):
            for index in range(segments):
                if starts[index] <= code <= ends[index]:
                    if ranges[index] == 0:
                        glyph = (code + deltas[index]) & 0xFFFF
                    else:
                        address = range_base + 2 * index + ranges[index] + 2 * (code - starts[index])
                        glyph = struct.unpack_from(">H", self.data, address)[0]
                        glyph = (glyph + deltas[index]) & 0xFFFF if glyph else 0
                    characters[chr(code)] = glyph
                    break
        return characters

    def advance(self, glyph):
        hmtx = self.tables["hmtx"][0]
        index = min(glyph, self.metrics - 1)
        return struct.unpack_from(">H", self.data, hmtx + 4 * index)[0]

    def _location(self, glyph):
        loca = self.tables["loca"][0]
        if self.long_offsets:
            start, end = struct.unpack_from(">II", self.data, loca + 4 * glyph)
        else:
            start, end = (2 * value for value in struct.unpack_from(">HH", self.data, loca + 2 * glyph))
        return self.tables["glyf"][0] + start, end - start

    def outline(self, glyph):
        if glyph in self.cache:
            return self.cache[glyph]
        region = kdb.Region()
        offset, length = self._location(glyph)
        if length > 0:
            contours = struct.unpack_from(">h", self.data, offset)[0]
            if contours > 0:
                for points in self._contours(offset, contours):
                    region ^= kdb.Region(kdb.Polygon([kdb.Point(x, y) for x, y in points]))
        self.cache[glyph] = region
        return region

    def _contours(self, offset, contours):
        ends = struct.unpack_from(f">{contours}H", self.data, offset + 10)
        points = ends[-1] + 1
        position = offset + 10 + 2 * contours
        instructions = struct.unpack_from(">H", self.data, position)[0]
        position += 2 + instructions
        flags = []
        while len(flags) < points:
            flag = self.data[position]
            position += 1
            repeat = 1
            if flag & 8:
                repeat += self.data[position]
                position += 1
            flags.extend([flag] * repeat)
        coordinates = []
        for short, same in ((2, 16), (4, 32)):
            value = 0
            values = []
            for flag in flags[:points]:
                if flag & short:
                    delta = self.data[position]
                    position += 1
                    value += delta if flag & same else -delta
                elif not flag & same:
                    value += struct.unpack_from(">h", self.data, position)[0]
                    position += 2
                values.append(value)
            coordinates.append(values)
        start = 0
        for end in ends:
            raw = [(coordinates[0][index], coordinates[1][index], flags[index] & 1) for index in range(start, end + 1)]
            start = end + 1
            yield self._flatten(raw)

    @staticmethod
    def _flatten(raw):
        """Quadratic contour to a polygon, with the implied on-curve points between two control points."""
        expanded = []
        for index, (x, y, on_curve) in enumerate(raw):
            previous = raw[index - 1]
            if not on_curve and not previous[2]:
                expanded.append(((x + previous[0]) / 2, (y + previous[1]) / 2, 1))
            expanded.append((x, y, on_curve))
        while not expanded[0][2]:
            expanded.append(expanded.pop(0))
        polygon = []
        for index, (x, y, on_curve) in enumerate(expanded):
            if on_curve:
                polygon.append((round(x), round(y)))
                continue
            x0, y0, _ = expanded[index - 1]
            x2, y2, _ = expanded[(index + 1) % len(expanded)]
            for step in range(1, 6):
                t = step / 6
                polygon.append((round((1 - t) ** 2 * x0 + 2 * (1 - t) * t * x + t * t * x2),
                                round((1 - t) ** 2 * y0 + 2 * (1 - t) * t * y + t * t * y2)))
        return polygon

    def text(self, text):
        """Region of a line of text with the baseline at zero, and its advance in font units."""
        region = kdb.Region()
        x = 0
        for character in text:
            glyph = self.characters.get(character, 0)
            region += self.outline(glyph).moved(x, 0)
            x += self.advance(glyph)
        return region, x

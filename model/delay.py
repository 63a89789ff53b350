"""Line descriptors, focal points and interpolation"""

from dataclasses import dataclass

from .table import ELEMENTS

LANES = 4
BEATS = ELEMENTS // LANES


def signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


@dataclass(frozen=True)
class Descriptor:
    x0: int
    y0: int
    z0: int
    dx: int
    dy: int
    dz: int
    count: int

    def pack(self):
        count = self.count & 0xFFF
        return ((self.x0 & 0xFFFF) | (self.y0 & 0xFFFF) << 16 | (self.z0 & 0xFFFF) << 32
                | (self.dx & 0xFFF) << 48 | (self.dy & 0xFFF) << 60 | (self.dz & 0xFFF) << 72
                | count << 84)

    @classmethod
    def unpack(cls, word):
        count = (word >> 84) & 0xFFF
        return cls(word & 0xFFFF, (word >> 16) & 0xFFFF, (word >> 32) & 0xFFFF,
                   signed12(word >> 48), signed12(word >> 60), signed12(word >> 72), count or 4096)

    def points(self):
        """Return the position of every focal point, each coordinate modulo 2^16."""
        return [((self.x0 + k * self.dx) & 0xFFFF, (self.y0 + k * self.dy) & 0xFFFF,
                 (self.z0 + k * self.dz) & 0xFFFF) for k in range(self.count)]


def cell_of(point):
    x, y, z = point
    return (x >> 12) & 7, (y >> 12) & 7, (z >> 12) & 15


def weights_of(point):
    return tuple((c >> 4) & 0xFF for c in point)


def corner(cell, dx, dy, dz):
    cx, cy, cz = cell
    return (cx + dx) % 8, (cy + dy) % 8, (cz + dz) % 16


def cells(descriptor):
    return [cell_of(p) for p in descriptor.points()]


def crossings(descriptor):
    """Return the focal points at which the line enters a new cell."""
    line_cells = cells(descriptor)
    return [k for k in range(1, len(line_cells)) if line_cells[k] != line_cells[k - 1]]


def check_compiler_rule(descriptor):
    """Raise unless every crossing is one face and at least 32 points after the one before."""
    line_cells = cells(descriptor)
    previous = None
    for k in crossings(descriptor):
        steps = [abs(a - b) for a, b in zip(line_cells[k], line_cells[k - 1])]
        if sorted(steps) != [0, 0, 1]:
            raise ValueError(f"focal point {k} crosses more than one face")
        if previous is not None and k - previous < 32:
            raise ValueError(f"focal point {k} crosses {k - previous} points after the last crossing")
        previous = k


def lerp(a, b, w):
    return a + (((b - a) * w + 128) >> 8)


def interpolate(near, far, weights):
    """Three levels from the near and far faces, each a list of four corners by field."""
    wx, wy, wz = weights
    n0 = lerp(near[0], near[1], wx)
    n1 = lerp(near[2], near[3], wx)
    f0 = lerp(far[0], far[1], wx)
    f1 = lerp(far[2], far[3], wx)
    n = lerp(n0, n1, wy)
    f = lerp(f0, f1, wy)
    return lerp(n, f, wz)


def face_values(values, cell, dz):
    """Return, for each field f = 2 dy + dx, the node values of one face of a cell."""
    return [values[corner(cell, f % 2, f // 2, dz)] for f in range(4)]


def frame_delays(values, point):
    cell = cell_of(point)
    weights = weights_of(point)
    near = face_values(values, cell, 0)
    far = face_values(values, cell, 1)
    return [interpolate([v[e] for v in near], [v[e] for v in far], weights) for e in range(ELEMENTS)]


def frame_beats(values, point):
    """Return the 64 beats of a frame as (dly_index, dly_delay)."""
    delays = frame_delays(values, point)
    beats = []
    for t in range(BEATS):
        word = 0
        for lane in range(LANES):
            word |= delays[LANES * t + lane] << (16 * lane)
        beats.append((LANES * t, word))
    return beats

"""Orientations and placements of DEF shapes, in database units."""
from fractions import Fraction

# Each orientation as the matrix (a, b, c, d) that takes (x, y) to (a x + b y, c x + d y).
ORIENTS = {
    "N": (1, 0, 0, 1),
    "W": (0, -1, 1, 0),
    "S": (-1, 0, 0, -1),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FW": (0, -1, -1, 0),
    "FS": (1, 0, 0, -1),
    "FE": (0, 1, 1, 0),
}
LAYOUT_NAMES = {"N": "R0", "W": "R90", "S": "R180", "E": "R270", "FN": "MY", "FW": "MYR90", "FS": "MX", "FE": "MXR90"}


def turn(orient, point):
    a, b, c, d = ORIENTS[orient]
    x, y = point
    return a * x + b * y, c * x + d * y


def compose(outer, inner):
    """Orientation of a shape turned by inner, then by outer."""
    a, b, c, d = ORIENTS[outer]
    e, f, g, h = ORIENTS[inner]
    product = (a * e + b * g, a * f + b * h, c * e + d * g, c * f + d * h)
    return next(name for name, matrix in ORIENTS.items() if matrix == product)


def bounds(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def turn_box(orient, box):
    x0, y0, x1, y1 = box
    return bounds([turn(orient, corner) for corner in ((x0, y0), (x1, y0), (x0, y1), (x1, y1))])


class Placement:
    """A master of the given size placed as a DEF component: the location is the
    lower-left corner of its outline after orientation."""

    def __init__(self, location, orient, size):
        self.location = location
        self.orient = orient
        self.shift = turn_box(orient, (0, 0, size[0], size[1]))[:2]

    def point(self, point):
        x, y = turn(self.orient, point)
        return self.location[0] + x - self.shift[0], self.location[1] + y - self.shift[1]

    def box(self, box):
        x0, y0, x1, y1 = box
        return bounds([self.point(corner) for corner in ((x0, y0), (x1, y0), (x0, y1), (x1, y1))])


def microns(value, units):
    """A length in database units as microns, with three decimals or as many more as it needs."""
    exact = Fraction(value) / units
    for places in range(3, 7):
        if (exact * 10 ** places).denominator == 1:
            break
    return f"{float(exact):.{places}f}"

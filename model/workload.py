"""Scenes for the Quiraing-ECU model and testbench.

strip(seed=1) returns the strip workload as a Strip named tuple:

    height    24 block rows (a 96-line strip, 720 pixels wide)
    vectors   list of 180*height motion-field words (int, 0 to 2**32-1) in
              raster order, bits 15:0 horizontal and 31:16 vertical, signed
              quarter pixels
    prev_y    previous picture, luma, bytes, 720*4*height, row by row
    prev_c    previous picture, chroma, bytes, 720*2*height, Cb and Cr
              interleaved
    before_y  picture before, luma, as prev_y
    before_c  picture before, chroma, as prev_c

random_scene(height, seed) returns a smaller random scene of the same form.
Everything is integer arithmetic, so a seed gives the same scene on every
machine.

Each scene is a stack of layers. A layer has a texture in the coordinates of
the previous picture, a support (the whole picture, a rectangle or an
ellipse) and a motion m(p) over one frame. The previous picture shows the
texture of the top layer whose support holds p. Content at p in the picture
before is at m(p) one frame later, so the picture before shows texture(m(p))
of the top layer whose support holds m(p). The motion field holds m(p) - p at
every block centre of the previous picture, for the top layer there.
"""

import random
from math import isqrt
from typing import NamedTuple

from ecu_model import join_word

WIDTH = 720
BLOCKS_PER_ROW = 180

# positions are in sixteenths of a pixel
SUB = 16


class Strip(NamedTuple):
    height: int
    vectors: list
    prev_y: bytes
    prev_c: bytes
    before_y: bytes
    before_c: bytes


def wave(position, period):
    """Periodic wave of parabola halves, -256 to 256."""
    half = period // 2
    phase = position % period
    if phase < half:
        return 1024 * phase * (half - phase) // (half * half)
    phase -= half
    return -1024 * phase * (half - phase) // (half * half)


class Texture:
    """Luma and chroma as sums of directional waves and bars.

    A wave is (amplitude, ax, ay, period, phase): amplitude/256 times
    wave(ax*x + ay*y + phase), lengths in pixels. A bar is (amplitude, ax,
    ay, period, width): amplitude where ax*x + ay*y modulo period is below
    width, which gives sharp edges.
    """

    def __init__(self, luma, luma_waves=(), bars=(), cb=128, cb_waves=(), cr=128, cr_waves=()):
        self.luma = luma
        self.luma_waves = luma_waves
        self.bars = bars
        self.cb = cb
        self.cb_waves = cb_waves
        self.cr = cr
        self.cr_waves = cr_waves

    @staticmethod
    def _waves(x, y, waves):
        total = 0
        for amplitude, ax, ay, period, phase in waves:
            total += amplitude * wave(ax * x + ay * y + phase * SUB, period * SUB)
        return total // 256

    def luma_at(self, x, y):
        value = self.luma + self._waves(x, y, self.luma_waves)
        for amplitude, ax, ay, period, width in self.bars:
            if (ax * x + ay * y) % (period * SUB) < width * SUB:
                value += amplitude
        return min(max(value, 0), 255)

    def chroma_at(self, x, y):
        cb = self.cb + self._waves(x, y, self.cb_waves)
        cr = self.cr + self._waves(x, y, self.cr_waves)
        return min(max(cb, 0), 255), min(max(cr, 0), 255)


class Layer:
    """A textured region with its own motion.

    shape is None (everywhere), ('rect', x0, y0, x1, y1) or
    ('ellipse', cx, cy, rx, ry), in pixels. A shifting layer moves by
    vector (quarter pixels). A zoom layer moves radially from centre
    (pixels) by reach pixels at distance radius, growing with the square of
    the distance.
    """

    def __init__(self, texture, shape=None, vector=(0, 0), zoom=None):
        self.texture = texture
        self.shape = shape
        self.vector = vector
        self.zoom = zoom

    def holds(self, x, y):
        if self.shape is None:
            return True
        kind = self.shape[0]
        if kind == 'rect':
            _, x0, y0, x1, y1 = self.shape
            return x0 * SUB <= x < x1 * SUB and y0 * SUB <= y < y1 * SUB
        _, cx, cy, rx, ry = self.shape
        dx = x - cx * SUB
        dy = y - cy * SUB
        return dx * dx * ry * ry + dy * dy * rx * rx <= (rx * ry * SUB) ** 2

    def motion(self, x, y):
        """Displacement over one frame at (x, y), in sixteenths."""
        if self.zoom is None:
            return self.vector[0] * 4, self.vector[1] * 4
        (cx, cy), radius, reach = self.zoom
        dx = x - cx * SUB
        dy = y - cy * SUB
        distance = isqrt(dx * dx + dy * dy)
        scale = radius * radius * SUB
        return dx * distance * reach // scale, dy * distance * reach // scale


class Scene:

    def __init__(self, height, layers):
        self.height = height
        self.layers = layers

    def top_previous(self, x, y):
        for layer in reversed(self.layers):
            if layer.holds(x, y):
                return layer
        raise ValueError('no layer')

    def top_before(self, x, y):
        for layer in reversed(self.layers):
            mx, my = layer.motion(x, y)
            if layer.holds(x + mx, y + my):
                return layer, x + mx, y + my
        raise ValueError("no layer")

    def luma_planes(self):
        lines = 4 * self.height
        previous = bytearray(WIDTH * lines)
        before = bytearray(WIDTH * lines)
        for line in range(lines):
            y = line * SUB
            for column in range(WIDTH):
                x = column * SUB
                previous[line * WIDTH + column] = self.top_previous(x, y).texture.luma_at(x, y)
                layer, mx, my = self.top_before(x, y)
                before[line * WIDTH + column] = layer.texture.luma_at(mx, my)
        return bytes(previous), bytes(before)

    def chroma_planes(self):
        # a chroma sample sits half a luma pixel below and right of its first luma pixel
        lines = 2 * self.height
        previous = bytearray(WIDTH * lines)
        before = bytearray(WIDTH * lines)
        for line in range(lines):
            y = 2 * line * SUB + SUB // 2
            for pair in range(WIDTH // 2):
                x = 2 * pair * SUB + SUB // 2
                index = line * WIDTH + 2 * pair
                previous[index:index + 2] = bytes(self.top_previous(x, y).texture.chroma_at(x, y))
                layer, mx, my = self.top_before(x, y)
                before[index:index + 2] = bytes(layer.texture.chroma_at(mx, my))
        return bytes(previous), bytes(before)

    def field(self):
        """Motion of the top layer at each block centre, in quarter pixels."""
        vectors = []
        for by in range(self.height):
            for bx in range(BLOCKS_PER_ROW):
                x = 4 * bx * SUB + 3 * SUB // 2
                y = 4 * by * SUB + 3 * SUB // 2
                mx, my = self.top_previous(x, y).motion(x, y)
                vectors.append(((mx + 2) >> 2, (my + 2) >> 2))
        return vectors


def disturb(vectors, rng, share, spread):
    """Estimator noise: share/1000 of the blocks get a small random offset."""
    for index, (vx, vy) in enumerate(vectors):
        if rng.randrange(1000) < share:
            vectors[index] = (vx + rng.randint(-spread, spread), vy + rng.randint(-spread, spread))


def outliers(vectors, rng, count):
    """Vertical motions beyond 32 lines and horizontal beyond 1,024 pixels."""
    for number in range(count):
        index = rng.randrange(len(vectors))
        vx, vy = vectors[index]
        sign = rng.choice((-1, 1))
        if number % 2:
            vectors[index] = (vx, sign * rng.randint(129, 600))
        else:
            vectors[index] = (sign * rng.randint(4097, 32767), vy)


def build(scene, vectors):
    prev_y, before_y = scene.luma_planes()
    prev_c, before_c = scene.chroma_planes()
    return Strip(scene.height, [join_word(vx, vy) for vx, vy in vectors],
                 prev_y, prev_c, before_y, before_c)


def strip_scene():
    sky_and_buildings = Texture(
        100,
        luma_waves=((40, 1, 0, 97, 0), (25, 0, 1, 61, 13), (18, 2, 1, 43, 7)),
        bars=((45, 1, 0, 58, 17), (-30, 0, 1, 96, 20)),
        cb=120, cb_waves=((12, 1, 0, 150, 0),),
        cr=132, cr_waves=((10, 1, 1, 120, 30),))
    car = Texture(
        70,
        luma_waves=((50, 1, 2, 37, 0), (20, 3, 0, 29, 5)),
        bars=((60, 1, 0, 23, 4),),
        cb=100, cb_waves=((15, 0, 1, 40, 0),),
        cr=175, cr_waves=((20, 1, 0, 50, 10),))
    truck = Texture(
        180,
        luma_waves=((30, 1, 1, 31, 3),),
        bars=((-70, 1, 0, 16, 3), (-50, 0, 1, 12, 2)),
        cb=165, cb_waves=((12, 1, 0, 64, 0),),
        cr=105, cr_waves=((12, 0, 1, 24, 8),))
    billboard = Texture(
        128,
        luma_waves=((60, 1, 0, 19, 0), (60, 0, 1, 17, 4), (30, 1, -1, 11, 0)),
        cb=140, cb_waves=((30, 1, 1, 27, 0),),
        cr=90, cr_waves=((30, 1, -1, 33, 0),))
    ticker = Texture(
        40,
        luma_waves=((20, 0, 1, 24, 0),),
        bars=((170, 1, 0, 7, 3), (40, 1, 0, 41, 12)),
        cb=150, cr=120)
    logo = Texture(
        215,
        luma_waves=((25, 1, 1, 13, 0),),
        bars=((-90, 1, 0, 9, 2),),
        cb=110, cr=110)

    return Scene(24, [
        Layer(sky_and_buildings, vector=(6, -2)),
        Layer(car, ('ellipse', 170, 36, 52, 24), vector=(-20, 6)),
        Layer(truck, ('rect', 196, 14, 292, 58), vector=(34, -10)),
        Layer(billboard, ('ellipse', 520, 48, 48, 30), zoom=((520, 48), 48, 72)),
        Layer(ticker, ('rect', 36, 64, 340, 88), vector=(-16, 0)),
        Layer(logo, ('rect', 8, 64, 40, 88)),
    ])


def strip(seed=1):
    """The 96-line strip workload (see the module docstring)."""
    scene = strip_scene()
    vectors = scene.field()
    rng = random.Random(seed)
    disturb(vectors, rng, 40, 6)
    outliers(vectors, rng, 8)
    return build(scene, vectors)


def random_texture(rng):
    waves = tuple((rng.randint(10, 60), rng.randint(-2, 2), rng.randint(-2, 2),
                   2 * rng.randint(5, 60), rng.randint(0, 40)) for _ in range(3))
    bars = tuple((rng.randint(-60, 60), rng.randint(0, 1), rng.randint(0, 1),
                  rng.randint(8, 60), rng.randint(2, 7)) for _ in range(2))
    return Texture(rng.randint(60, 190), waves, bars,
                   cb=rng.randint(90, 170), cb_waves=((rng.randint(5, 30), 1, 0, 2 * rng.randint(10, 50), 0),),
                   cr=rng.randint(90, 170), cr_waves=((rng.randint(5, 30), 0, 1, 2 * rng.randint(5, 30), 0),))


def random_vector(rng, reach_x, reach_y):
    # whole cells and a static background give ties of 256, also against zero
    kind = rng.randrange(3)
    if kind == 0:
        return 0, 0
    if kind == 1:
        return 16 * rng.randint(-reach_x // 16, reach_x // 16), 16 * rng.randint(-reach_y // 16, reach_y // 16)
    return rng.randint(-reach_x, reach_x), rng.randint(-reach_y, reach_y)


def random_layers(height, rng):
    lines = 4 * height
    layers = [Layer(random_texture(rng), vector=random_vector(rng, 24, 16))]
    for _ in range(rng.randint(2, 4)):
        x0 = rng.randint(0, WIDTH - 40)
        y0 = rng.randint(0, max(lines - 8, 0))
        x1 = x0 + rng.randint(16, 200)
        y1 = y0 + rng.randint(4, 64)
        vector = random_vector(rng, 64, 40)
        if rng.randint(0, 1):
            layers.append(Layer(random_texture(rng), ('rect', x0, y0, x1, y1), vector=vector))
        else:
            shape = ('ellipse', (x0 + x1) // 2, (y0 + y1) // 2, (x1 - x0) // 2, (y1 - y0) // 2 + 1)
            layers.append(Layer(random_texture(rng), shape, vector=vector))
    if rng.randint(0, 1):
        centre = (rng.randint(60, WIDTH - 60), rng.randint(0, lines))
        radius = rng.randint(12, 48)
        layers.append(Layer(random_texture(rng), ('ellipse', centre[0], centre[1], radius, radius),
                            zoom=(centre, radius, rng.randint(-radius // 2, radius))))
    return layers


def random_scene(height, seed):
    """A random scene of the strip's form at the given height."""
    rng = random.Random(seed)
    scene = Scene(height, random_layers(height, rng))
    vectors = scene.field()
    disturb(vectors, rng, 80, 8)
    outliers(vectors, rng, 2)
    return build(scene, vectors)

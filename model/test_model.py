import sys
import unittest

import ecu_model as model
import workload

WIDTH = model.WIDTH


def flat_plane(lines, value):
    return bytes([value]) * (WIDTH * lines)


def column_plane(lines, function):
    row = bytes(function(x) for x in range(WIDTH))
    return row * lines


def field(height, moved=()):
    vectors = [(0, 0)] * (model.BLOCKS_PER_ROW * height)
    for bx, by, vx, vy in moved:
        vectors[model.BLOCKS_PER_ROW * by + bx] = (vx, vy)
    return vectors


# corner samples of the hand-worked bilinear cases
CORNERS = (10, 50, 90, 130)


def corner_plane():
    plane = bytearray(WIDTH * 2)
    plane[0], plane[1], plane[WIDTH], plane[WIDTH + 1] = CORNERS
    return bytes(plane)


def check_luma_sample(expected):
    assert model.sample(corner_plane(), WIDTH, 2, 1, 0, 1, 3, 2) == expected


class Vectors(unittest.TestCase):

    def test_word_sign(self):
        self.assertEqual(model.split_word(0xFFFE0006), (6, -2))
        self.assertEqual(model.split_word(0x80007FFF), (32767, -32768))
        self.assertEqual(model.join_word(6, -2), 0xFFFE0006)

    def test_vertical_clip(self):
        self.assertEqual(model.limit_vector(3, 129), (3, 128))
        self.assertEqual(model.limit_vector(3, -300), (3, -128))
        self.assertEqual(model.limit_vector(3, -128), (3, -128))

    def test_horizontal_clamp(self):
        self.assertEqual(model.limit_vector(4096, 0), (4095, 0))
        self.assertEqual(model.limit_vector(-32768, 0), (-4096, 0))
        self.assertEqual(model.limit_vector(-4096, 0), (-4096, 0))


class Projection(unittest.TestCase):

    def test_weights(self):
        # block (2, 1) moved by (5, -3) lands at X = 37, Y = 13
        expected = [(2, 0, 33), (3, 0, 15), (2, 1, 143), (3, 1, 65)]
        self.assertEqual(model.candidates(2, 1, 5, -3), expected)
        self.assertEqual(sum(weight for _, _, weight in expected), 256)

    def test_zero_weight_dropped(self):
        self.assertEqual(model.candidates(4, 0, 16, 0), [(5, 0, 256)])
        self.assertEqual(model.candidates(4, 0, 8, 0), [(4, 0, 128), (5, 0, 128)])

    def test_empty_cell_taken(self):
        cells = model.project(field(1, [(0, 0, 32, 0)]), 1)
        self.assertEqual(cells[0][0], model.EMPTY)
        self.assertEqual(cells[0][2], ((32, 0), 256, True))

    def test_heavier_wins(self):
        # (4, 0) gives cell 1 a weight of 64, then (-2, 0) from block 1 gives 224
        cells = model.project(field(1, [(0, 0, 4, 0), (1, 0, -2, 0)]), 1)
        self.assertEqual(cells[0][1], ((-2, 0), 224, True))
        self.assertEqual(cells[0][0], ((4, 0), 192, True))

    def test_tie_keeps_earlier(self):
        cells = model.project(field(1, [(0, 0, 8, 0), (1, 0, -8, 0)]), 1)
        self.assertEqual(cells[0][0], ((8, 0), 128, True))
        self.assertEqual(cells[0][1], ((8, 0), 128, True))

    def test_tie_with_zero(self):
        moved = [(1, 0, -16, 0), (10, 0, 16, 0)]
        base = model.project(field(1, moved), 1)
        eco = model.project(field(1, moved), 1, eco=True)
        self.assertEqual(base[0][0], ((0, 0), 256, True))
        self.assertEqual(eco[0][0], ((-16, 0), 256, True))

        # a zero vector never takes a tied cell, in either revision
        self.assertEqual(base[0][11], ((16, 0), 256, True))
        self.assertEqual(eco[0][11], ((16, 0), 256, True))

    def test_eco_tie_between_nonzero(self):
        moved = [(0, 0, 8, 0), (1, 0, -8, 0)]
        self.assertEqual(model.project(field(1, moved), 1, eco=True)[0][1], ((8, 0), 128, True))

    def test_tie_outcomes(self):
        # stored vector, new vector, base wins, eco wins
        rows = [
            ((0, 0), (-16, 0), False, True),
            ((0, 0), (0, 16), False, True),
            ((16, 0), (0, 0), False, False),
            ((0, -16), (0, 0), False, False),
            ((8, 0), (-8, 0), False, False),
            ((0, 16), (-64, 0), False, False),
            ((0, 0), (0, 0), False, False),
        ]
        for stored, new, base, eco in rows:
            cell = (stored, 256, True)
            self.assertEqual(model.wins(new, 256, cell), base, (stored, new))
            self.assertEqual(model.wins(new, 256, cell, eco=True), eco, (stored, new))

    def test_zero_vector_own_cell(self):
        # so two zero vectors never meet on one cell
        for bx, by in ((0, 0), (57, 3), (179, 143)):
            self.assertEqual(model.candidates(bx, by, 0, 0), [(bx, by, 256)])

    def test_outside_dropped(self):
        # left, top, right and bottom
        moved = [(0, 0, -6, -6), (179, 0, 16, 0)]
        cells = model.project(field(1, moved), 1)
        self.assertEqual(cells[0][0], ((-6, -6), 100, True))
        self.assertEqual(cells[0][179], model.EMPTY)
        cells = model.project(field(2, [(5, 1, 0, 8)]), 2)
        self.assertEqual(cells[1][5], ((0, 8), 128, True))

    def test_clipped_landing(self):
        cells = model.project(field(10, [(3, 0, 0, 200)]), 10)
        self.assertEqual(cells[8][3], ((0, 128), 256, True))
        self.assertEqual(cells[9][3], ((0, 0), 256, True))

    def test_trace_order(self):
        trace = []
        model.project(field(1, [(0, 0, 8, 0), (1, 0, -8, 0)]), 1, trace=trace)
        self.assertEqual(trace[:4], [
            (0, 0, 0, 0, (8, 0), 128, True),
            (0, 0, 1, 0, (8, 0), 128, True),
            (1, 0, 0, 0, (-8, 0), 128, False),
            (1, 0, 1, 0, (-8, 0), 128, False),
        ])


class HoleFilling(unittest.TestCase):

    @staticmethod
    def grid(height, valid):
        cells = [[model.EMPTY] * model.BLOCKS_PER_ROW for _ in range(height)]
        for (x, y), vector in valid.items():
            cells[y][x] = (vector, 256, True)
        return cells

    def test_odd_count(self):
        cells = self.grid(3, {(0, 0): (5, -1), (1, 0): (-7, 4), (2, 2): (2, 9)})
        self.assertEqual(model.fill_cell(cells, 1, 1, 3), (2, 4))

    def test_even_count(self):
        # sorted vx -4 1 3 8 and vy -2 0 6 7 give the lower middle values
        valid = {(0, 0): (3, 7), (2, 0): (-4, 0), (0, 2): (8, -2), (2, 2): (1, 6)}
        self.assertEqual(model.fill_cell(self.grid(3, valid), 1, 1, 3), (1, 0))

    def test_no_neighbour(self):
        cells = self.grid(3, {(3, 1): (12, 12)})
        self.assertEqual(model.fill_cell(cells, 0, 1, 3), (0, 0))

    def test_filled_values_unused(self):
        # cell 1 fills from cell 0 only, and cell 2 sees no valid neighbour
        final = model.fill(self.grid(1, {(0, 0): (20, 4)}), 1)
        self.assertEqual(final[0][:3], [(20, 4), (20, 4), (0, 0)])

    def test_picture_edge(self):
        # row -1 and column -1 count as absent, not as zero vectors
        cells = self.grid(2, {(1, 0): (9, 9), (0, 1): (5, 5), (1, 1): (7, 3)})
        self.assertEqual(model.fill_cell(cells, 0, 0, 2), (7, 5))


class Compensation(unittest.TestCase):

    def test_integer_position(self):
        self.assertEqual(model.sample(corner_plane(), WIDTH, 2, 1, 0, 0, 0, 2), 10)

    def test_half_position(self):
        self.assertEqual(model.sample(corner_plane(), WIDTH, 2, 1, 0, 2, 0, 2), 30)

    def test_luma_quarter(self):
        check_luma_sample(80)

    def test_wrong_value_rejected(self):
        with self.assertRaises(AssertionError):
            check_luma_sample(81)

    def test_chroma_eighth(self):
        plane = bytearray(WIDTH * 2)
        plane[1], plane[3], plane[WIDTH + 1], plane[WIDTH + 3] = CORNERS
        self.assertEqual(model.sample(bytes(plane), 360, 2, 2, 1, 3, 5, 3), 75)

    def test_clamp_left_and_top(self):
        plane = column_plane(4, lambda x: x % 200)
        self.assertEqual(model.sample(plane, WIDTH, 4, 1, 0, -9, -6, 2), 0)

    def test_clamp_right_and_bottom(self):
        plane = column_plane(4, lambda x: 250 if x == 719 else 0)
        self.assertEqual(model.sample(plane, WIDTH, 4, 1, 0, 4 * 719 + 2, 4 * 3 + 3, 2), 250)
        self.assertEqual(model.sample(plane, WIDTH, 4, 1, 0, 4 * 718 + 2, 4 * 3 + 3, 2), 125)

    def test_average_rounding(self):
        self.assertEqual(model.average(10, 11), 11)
        self.assertEqual(model.average(10, 12), 11)
        self.assertEqual(model.average(0, 255), 128)

    def test_pixel_positions(self):
        # pixel 100 with (6, 0) reads the previous picture at 98.5 and the one before at 97
        prev_y = column_plane(4, lambda x: x // 3)
        before_y = column_plane(4, lambda x: max(200 - x // 2, 0))
        chroma = flat_plane(2, 128)
        vectors = field(1)
        vectors[25] = (6, 0)
        out_y, out_c = model.frame(vectors, 1, prev_y, chroma, before_y, chroma)
        self.assertEqual(out_y[100], 93)
        self.assertEqual(out_y[3 * WIDTH + 103], (34 + 150 + 1) >> 1)
        self.assertEqual(out_c, chroma)

    def test_zero_field(self):
        prev_y = column_plane(4, lambda x: x % 256)
        before_y = column_plane(4, lambda x: (3 * x) % 256)
        prev_c = column_plane(2, lambda x: x % 7)
        before_c = column_plane(2, lambda x: 100 + x % 13)
        out_y, out_c = model.frame(field(1), 1, prev_y, prev_c, before_y, before_c)
        self.assertEqual(out_y, bytes(model.average(a, b) for a, b in zip(prev_y, before_y)))
        self.assertEqual(out_c, bytes(model.average(a, b) for a, b in zip(prev_c, before_c)))

    def test_eco_changes_output(self):
        prev_y = column_plane(4, lambda x: x % 256)
        chroma = flat_plane(2, 128)
        vectors = field(1, [(1, 0, -16, 0)])
        base = model.frame(vectors, 1, prev_y, chroma, prev_y, chroma)
        eco = model.frame(vectors, 1, prev_y, chroma, prev_y, chroma, eco=True)
        self.assertEqual(base[0][0], 0)
        self.assertEqual(eco[0][0], 6)


class Cases(unittest.TestCase):

    def test_tie_claim_checked(self):
        import make_cases
        case = make_cases.TIE_CASES['tie_moving_zero']
        wrong = case._replace(meetings=[case.meetings[0]._replace(eco='new')] + case.meetings[1:])
        with self.assertRaises(AssertionError):
            make_cases.check_tie_case('tie_moving_zero', wrong, make_cases.tie_scene(wrong))


class BandMap(unittest.TestCase):

    def test_locations(self):
        self.assertEqual(model.band_location(2, 0), (2, 0))
        self.assertEqual(model.band_location(0, 1), (4, 0))
        self.assertEqual(model.band_location(0, 22), (0, 0))
        self.assertEqual(model.band_location(179, 21), (7, 494))

    def test_map_assertion(self):
        model.check_band_map()

    def test_first_map_rejected(self):
        # the map with 2*(y mod 2) put cells (2, 0) and (0, 1) on one word
        original = model.band_location
        try:
            model.band_location = lambda x, y: (2 * (y % 2) + x % 4, original(x, y)[1])
            with self.assertRaises(AssertionError):
                model.check_band_map()
        finally:
            model.band_location = original

    def test_word(self):
        self.assertEqual(model.band_word(model.EMPTY), 0)
        self.assertEqual(model.band_word(((-3, 5), 256, True)), 0x02C03FFD)
        self.assertEqual(model.band_cell(0x02C03FFD), ((-3, 5), 256, True))
        self.assertEqual(model.band_cell(model.band_word(((-4096, -128), 1, True))), ((-4096, -128), 1, True))


class Workload(unittest.TestCase):

    def test_strip(self):
        strip = workload.strip()
        self.assertEqual(strip.height, 24)
        self.assertEqual(len(strip.vectors), 180 * 24)
        self.assertEqual(len(strip.prev_y), 720 * 96)
        self.assertEqual(len(strip.before_c), 720 * 48)
        raw = [model.split_word(word) for word in strip.vectors]
        self.assertTrue(any(abs(vy) > 128 for _, vy in raw))
        self.assertTrue(any(abs(vx) > 4096 for vx, _ in raw))
        cells = model.project(strip.vectors, strip.height)
        self.assertTrue(any(not cell[2] for row in cells for cell in row))


if __name__ == '__main__':
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    result = unittest.TextTestRunner(verbosity=1).run(suite)
    failed = len(result.failures) + len(result.errors) + len(result.unexpectedSuccesses)
    passed = result.testsRun - failed - len(result.skipped)
    print('%d passed, %d failed' % (passed, failed))
    sys.exit(1 if failed else 0)

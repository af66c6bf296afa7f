"""Checks of the reference model and its decoder (python3 -m unittest in model/)."""

import itertools
import random
import unittest

import jxr_decoder as decoder
import jxr_model as model

FINEST = model.make_config((0, 0, 0, 0), 40960)


def extreme_strip(seed):
    """Saturated colours in flat blocks, checkerboards and sign patterns."""
    generator = random.Random(seed)
    colours = [0x000000, 0xFFFFFF, 0xFF0000, 0x00FF00, 0x0000FF, 0xFF00FF, 0x00FFFF, 0xFFFF00]
    pixels = []
    for m in range(16):
        for j in range(16):
            style = generator.randrange(3)
            first, second = generator.choice(colours), generator.choice(colours)
            for i in range(16):
                if style == 0:
                    pixels.append(first)
                elif style == 1:
                    pixels.append(first if ((i >> 2) + i) & 1 else second)
                else:
                    pixels.append(generator.choice(colours))
    return pixels


def worst_case_mb(component, position, second, sign):
    """An MB whose coefficient at position drives its magnitude bound for one component.

    We take the signs of the transform's impulse responses and drive every input to the
    component's extreme with the matching sign. For the second stage the blocks are flat,
    so every block DC is at its own extreme.
    """
    basis = []
    for i in range(16):
        impulse = [0] * 16
        impulse[i] = 1000
        basis.append(model.fct4x4(impulse)[position])
    high = (0xFFFFFF, 0xFF0000, 0x00FF00)[component]
    low = (0x000000, 0x0000FF, 0xFF00FF)[component]
    pattern = [high if (b > 0) == (sign > 0) else low for b in basis]
    pixels = []
    for j in range(16):
        for i in range(16):
            pixels.append(pattern[j] if second else pattern[i])
    return pixels


def photo_strip(seed):
    generator = random.Random(seed)
    rows = []
    for y in range(16):
        row = []
        for x in range(256):
            r = (x + 3 * y + generator.randrange(9)) & 0xFF
            g = (128 + (x >> 1) - 2 * y + generator.randrange(5)) & 0xFF
            b = (200 - (x >> 2) + generator.randrange(17)) & 0xFF
            row.append((r << 16) | (g << 8) | b)
        rows.append(row)
    return model.raster_to_link(rows)


def standard_odd_odd(a, b, c, d):
    """The standard's odd-odd step, written out apart from the model."""
    b, c = -b, -c
    d += a
    c -= b
    half_d, half_c = d >> 1, c >> 1
    a -= half_d
    b += half_c
    a += (3 * b + 4) >> 3
    b -= (3 * a + 3) >> 2
    a += (3 * b + 3) >> 3
    b -= half_c
    a += half_d
    c += b
    d -= a
    return a, b, c, d


def standard_inverse_odd_odd(a, b, c, d):
    d += a
    c -= b
    half_d, half_c = d >> 1, c >> 1
    a -= half_d
    b += half_c
    a -= (3 * b + 3) >> 3
    b += (3 * a + 3) >> 2
    a -= (3 * b + 4) >> 3
    b -= half_c
    a += half_d
    c += b
    d -= a
    return a, -b, -c, d


def folded_odd_odd(a, b, c, d):
    """The step as both transform stages compute it, with the negations folded in."""
    d += a
    c = b - c
    b = (c >> 1) - b
    a -= d >> 1
    a += (3 * b + 4) >> 3
    b -= (3 * a + 3) >> 2
    a += ((3 * b + 3) >> 3) + (d >> 1)
    b -= c >> 1
    c += b
    d -= a
    return a, b, c, d


def standard_inverse_fct4x4(coefficients):
    x = list(coefficients)
    x[10], x[11], x[14], x[15] = standard_inverse_odd_odd(x[10], x[11], x[14], x[15])
    x[8], x[12], x[9], x[13] = model.inverse_t_odd(x[8], x[12], x[9], x[13])
    x[2], x[3], x[6], x[7] = model.inverse_t_odd(x[2], x[3], x[6], x[7])
    x[0], x[1], x[4], x[5] = model.inverse_t_h(x[0], x[1], x[4], x[5], 1)
    for a, b, c, d in ((0, 3, 12, 15), (5, 6, 9, 10), (1, 2, 13, 14), (4, 7, 8, 11)):
        x[a], x[b], x[c], x[d] = model.inverse_t_h(x[a], x[b], x[c], x[d], 0)
    return x


class LiftingTest(unittest.TestCase):
    def test_steps_invert_exactly(self):
        generator = random.Random(11)
        steps = [
            (lambda a, b, c, d: model.t_h(a, b, c, d, 0), lambda a, b, c, d: model.inverse_t_h(a, b, c, d, 0)),
            (lambda a, b, c, d: model.t_h(a, b, c, d, 1), lambda a, b, c, d: model.inverse_t_h(a, b, c, d, 1)),
            (model.t_odd, model.inverse_t_odd),
            (model.t_oddodd, model.inverse_t_oddodd),
        ]
        for forward, inverse in steps:
            for _ in range(20000):
                values = tuple(generator.randint(-70000, 70000) for _ in range(4))
                self.assertEqual(inverse(*forward(*values)), values)

    def test_fct4x4_inverts_exactly(self):
        generator = random.Random(12)
        for _ in range(5000):
            block = [generator.randint(-4096, 4095) for _ in range(16)]
            self.assertEqual(model.inverse_fct4x4(model.fct4x4(block)), block)

    def test_flat_block_has_only_dc(self):
        for value in (-255, -1, 0, 1, 7, 255):
            self.assertEqual(model.fct4x4([value] * 16), [4 * value] + [0] * 15)

    def test_odd_odd_is_the_standard_step(self):
        generator = random.Random(24)
        values = [tuple(generator.randint(-70000, 70000) for _ in range(4)) for _ in range(20000)]
        values += list(itertools.product((-4080, -1, 0, 1, 4080), repeat=4))
        for quad in values:
            self.assertEqual(model.t_oddodd(*quad), standard_odd_odd(*quad), quad)
            self.assertEqual(model.t_oddodd(*quad), folded_odd_odd(*quad), quad)
            self.assertEqual(model.inverse_t_oddodd(*quad), standard_inverse_odd_odd(*quad), quad)

    def test_odd_odd_example_block(self):
        block = [0, -1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0, 0, -2]
        coefficients = model.fct4x4(block)
        self.assertEqual((coefficients[10], coefficients[14], coefficients[15]), (0, 0, -2))
        self.assertEqual(standard_inverse_fct4x4(coefficients), block)

    def test_standard_inverse_undoes_fct4x4(self):
        generator = random.Random(25)
        for _ in range(5000):
            block = [generator.randint(-255, 255) for _ in range(16)]
            coefficients = model.fct4x4(block)
            self.assertEqual(standard_inverse_fct4x4(coefficients), block)
            self.assertEqual(model.inverse_fct4x4(coefficients), block)

    def test_two_stage_transform_inverts_exactly(self):
        generator = random.Random(26)
        for _ in range(200):
            pixels = [generator.randrange(1 << 24) for _ in range(256)]
            arrays = []
            for plane in model.mb_components(pixels):
                blocks = model.first_stage(plane)
                array = model.pass_one_array(blocks, model.second_stage(blocks))
                arrays.append(array)
                dc = standard_inverse_fct4x4(array[0:16])
                for j in range(16):
                    block = standard_inverse_fct4x4([dc[j]] + array[16 + 15 * j:31 + 15 * j])
                    self.assertEqual(block, plane[16 * j:16 * j + 16])
            self.assertEqual(decoder.reconstruct_pixels(arrays), pixels)


class RangeTest(unittest.TestCase):
    def largest(self, pixels):
        largest = 0
        for m in range(len(pixels) // 256):
            planes = model.mb_components(pixels[256 * m:256 * m + 256])
            for plane in planes:
                blocks = model.first_stage(plane)
                array = model.pass_one_array(blocks, model.second_stage(blocks))
                largest = max(largest, max(abs(v) for v in array))
        return largest

    def test_random_and_extreme_inputs_fit_16_bits(self):
        largest = 0
        for seed in range(4):
            largest = max(largest, self.largest(model.random_strips(seed, 1)[0]))
            largest = max(largest, self.largest(extreme_strip(seed)))
        for component in range(3):
            for position in range(16):
                for second in (False, True):
                    for sign in (1, -1):
                        pixels = worst_case_mb(component, position, second, sign)
                        largest = max(largest, self.largest(pixels))
        self.assertEqual(largest, 4080)
        self.assertLessEqual(largest, 32767)

    def test_stored_words_round_trip(self):
        generator = random.Random(13)
        array = [generator.randint(-32768, 32767) for _ in range(256)]
        words = model.array_to_words(array)
        self.assertEqual(len(words), 64)
        self.assertEqual(words[0] & 0xFFFF, array[0] & 0xFFFF)
        self.assertEqual(words[0] >> 48, array[3] & 0xFFFF)
        self.assertEqual(model.words_to_array(words), array)


class QuantizerTest(unittest.TestCase):
    def test_index_mapping(self):
        self.assertEqual(model.qp_step(0), (1, 0, 1))
        self.assertEqual(model.qp_step(15), (15, 0, 15))
        self.assertEqual(model.qp_step(0x10), (16, 0, 16))
        self.assertEqual(model.qp_step(0x30), (16, 2, 64))
        self.assertEqual(model.qp_step(0x6F), (31, 5, 992))
        self.assertEqual(model.estimate_shift(0x6F), 9)

    def test_finest_set_is_identity(self):
        for qp in (0, 1):
            for value in range(-4100, 4101):
                self.assertEqual(model.quantize(value, qp), value)

    def test_levels_are_near_value_over_step(self):
        for qp in (2, 5, 0x13, 0x30, 0x4F, 0x60):
            step = model.qp_step(qp)[2]
            for value in range(-5000, 5001, 7):
                level = model.quantize(value, qp)
                self.assertLessEqual(abs(level * step - value), step)


class CodeTest(unittest.TestCase):
    def test_tables_are_prefix_free(self):
        for lengths, codes in zip(model.TABLE_LENGTHS, model.TABLE_CODES):
            words = ["{:0{}b}".format(code, length) for code, length in zip(codes, lengths)]
            self.assertEqual(len(set(words)), 16)
            for a in range(16):
                self.assertEqual(len(words[a]), lengths[a])
                for b in range(16):
                    if a != b:
                        self.assertFalse(words[b].startswith(words[a]), (words[a], words[b]))
            self.assertLessEqual(sum(2.0 ** -length for length in lengths), 1.0)

    def test_context_moves_between_tables(self):
        context = model.Context()
        for _ in range(3):
            context.adapt(11)
        self.assertEqual((context.table, context.du, context.dd), (1, 6, -3))
        context.adapt(11)
        self.assertEqual((context.table, context.du, context.dd), (2, 0, 0))
        for _ in range(40):
            context.adapt(0)
        self.assertEqual(context.table, 0)

    def test_bus_invert_changes_at_most_four_lines(self):
        generator = random.Random(14)
        data = [generator.randrange(256) for _ in range(20000)]
        data += model.encode_strips(model.random_strips(15, 1), [model.DEFAULT_CONFIG])[0]
        data += [0x00, 0xFF, 0x0F, 0xF0, 0x55, 0xAA, 0x00, 0x00, 0xFF]
        lines = 0
        driven, _ = model.bus_invert(data, lines)
        for byte, (value, inv) in zip(data, driven):
            self.assertLessEqual(bin(value ^ lines).count("1"), 4)
            self.assertEqual(value ^ (0xFF if inv else 0), byte)
            lines = value


class StripTest(unittest.TestCase):
    def test_finest_set_is_lossless(self):
        strips = [photo_strip(1), model.random_strips(16, 1)[0], extreme_strip(17)]
        results = model.encode_strips_detail(strips, [FINEST] * 3)
        for pixels, result in zip(strips, results):
            parsed = decoder.decode_strip(result.data)
            self.assertEqual(parsed["pixels"], pixels)
            self.assertEqual(parsed["mb_bits"], result.mb_bits)

    def test_decoder_reads_every_level(self):
        strips = [photo_strip(2), model.random_strips(18, 1)[0], extreme_strip(19)]
        configs = [model.DEFAULT_CONFIG, model.make_config((0x20, 0x30, 0x40, 0x50), 36000), model.DEFAULT_CONFIG]
        for pixels, config, result in zip(strips, configs, model.encode_strips_detail(strips, configs)):
            parsed = decoder.parse_strip(result.data)
            self.assertEqual(parsed["qps"], model.config_fields(config)[0])
            self.assertEqual(parsed["qidx"], result.qidx)
            self.assertEqual(parsed["pass_two"], result.pass_two)
            self.assertEqual(8 * len(result.data), (result.bits + 7) & ~7)

    def test_restart_equals_encoding_from_that_strip(self):
        # A budget this close to the random strips' estimates makes the bias change the base set
        strips = model.random_strips(20, 6)
        configs = [model.make_config(model.DEFAULT_QP, 30000)] * 6
        continued = model.encode_strips(strips, configs)
        for start in (1, 3):
            encoder = model.Encoder()
            for t in range(start + 2):
                encoder.encode(strips[t], configs[t])
            encoder.reset()
            restarted = [encoder.encode(strips[t], configs[t]).data for t in range(start, 6)]
            self.assertEqual(restarted, model.encode_strips(strips[start:], configs[start:]))
            self.assertNotEqual(restarted, continued[start:])

    def test_decision_uses_only_fixed_points(self):
        strips = [model.random_strips(21, 1)[0], photo_strip(22), photo_strip(23)]
        swapped = list(strips[0])
        swapped[14 * 256:15 * 256], swapped[15 * 256:16 * 256] = strips[0][15 * 256:16 * 256], strips[0][14 * 256:15 * 256]
        configs = [model.DEFAULT_CONFIG] * 3
        first = model.encode_strips_detail(strips, configs)
        second = model.encode_strips_detail([swapped] + strips[1:], configs)
        self.assertNotEqual(first[0].data, second[0].data)
        self.assertEqual(first[0].c13, second[0].c13)
        self.assertEqual(first[0].decision["e13"], second[0].decision["e13"])
        self.assertEqual(first[1].data, second[1].data)
        self.assertEqual(first[2].data, second[2].data)

        # C13 as the decoder measures it sets the next decision
        parsed = decoder.parse_strip(first[0].data)
        c13 = sum(parsed["mb_bits"][0:14])
        bias = model.bias_update(0, c13, first[0].decision["e13"])
        self.assertEqual(first[1].bias, bias)
        self.assertEqual(model.rate_decide(first[1].budget, bias, first[1].est, first[1].act), first[1].decision)

    def test_decision_examples(self):
        est = [[100, 80, 60, 53]] * 16
        act = [100] * 16
        decision = model.rate_decide(1000, 0, est, act)
        self.assertEqual((decision["target"], decision["sums"], decision["base"]), (1000, [1600, 1280, 960, 848], 2))
        self.assertEqual(model.rate_decide(800, 0, est, act)["base"], 3)
        self.assertEqual(model.rate_decide(2000, 0, est, act)["qidx"], [0] * 16)
        self.assertEqual(model.rate_decide(2000, 2000, est, act)["target"], 1000)
        self.assertEqual(model.rate_decide(2000, -5000, est, act)["target"], 3000)
        busy = [[3000, 2900, 2800, 2700]] * 16
        # backlog 240 after MB 0 at set 2, then no set keeps it under CAP
        self.assertEqual(model.rate_decide(65535, 0, busy, act)["qidx"], [2] + [3] * 15)
        self.assertEqual(model.bias_update(65535, 65535, 0), 65535)
        self.assertEqual(model.bias_update(0, 0, 3), -2)


if __name__ == "__main__":
    unittest.main()

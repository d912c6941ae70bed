# ============================================================================
# test_model.py : known values and cross-checks of the reference model
# ============================================================================

import functools
import itertools
import math
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fme_model as model
import make_case

MINUS_ONE = -(1 << 23)
NEAR_ONE = (1 << 23) - 1


# ----------------------------------------------------------------------------
# Component order
# ----------------------------------------------------------------------------

class ComponentOrder(unittest.TestCase):

    def test_table(self):
        expected = [
            (0, 0, 0), (1, 0, 0), (0, 1, 0), (0, 0, 1), (2, 0, 0),
            (1, 1, 0), (0, 2, 0), (1, 0, 1), (0, 1, 1), (3, 0, 0),
            (2, 1, 0), (1, 2, 0), (0, 3, 0), (2, 0, 1), (1, 1, 1),
            (0, 2, 1), (4, 0, 0), (3, 1, 0), (2, 2, 0), (1, 3, 0),
            (0, 4, 0), (3, 0, 1), (2, 1, 1), (1, 2, 1), (0, 3, 1),
        ]
        self.assertEqual(list(model.ALPHA), expected)

    def test_differences_are_components(self):
        for alpha_j in model.ALPHA:
            for alpha_i in model.ALPHA:
                beta = model.difference(alpha_j, alpha_i)
                if beta is not None:
                    self.assertIn(beta, model.COMPONENT)
            for unit in model.UNIT:
                beta = model.difference(alpha_j, unit)
                if beta is not None:
                    self.assertIn(beta, model.COMPONENT)


# ----------------------------------------------------------------------------
# Write-back rounding
# ----------------------------------------------------------------------------

class Rounding(unittest.TestCase):

    def check(self, value, shift, result, saturated=False):
        self.assertEqual(model.round_result(value, shift), (result, saturated),
                         "value %d shift %d" % (value, shift))

    def test_ties_to_even(self):
        self.check(5, 1, 2)
        self.check(7, 1, 4)
        self.check(1, 1, 0)
        self.check(3, 1, 2)
        self.check(0x28, 4, 2)
        self.check(0x38, 4, 4)

    def test_negative_values(self):
        self.check(-5, 1, -2)
        self.check(-7, 1, -4)
        self.check(-1, 1, 0)
        self.check(-3, 1, -2)
        self.check(-5, 2, -1)
        self.check(-6, 2, -2)
        self.check(-7, 2, -2)
        self.check(-9, 3, -1)

    def test_away_from_ties(self):
        self.check(9, 3, 1)
        self.check(13, 3, 2)
        self.check(11, 2, 3)

    def test_shift_zero(self):
        self.check(12345, 0, 12345)
        self.check(-12345, 0, -12345)
        self.check(NEAR_ONE, 0, NEAR_ONE)
        self.check(MINUS_ONE, 0, MINUS_ONE)
        self.check(1 << 23, 0, NEAR_ONE, True)
        self.check(MINUS_ONE - 1, 0, MINUS_ONE, True)

    def test_saturation_positive(self):
        self.check(1 << 40, 10, NEAR_ONE, True)
        self.check(2 * NEAR_ONE, 1, NEAR_ONE)
        self.check(2 * NEAR_ONE + 1, 1, NEAR_ONE, True)
        self.check((1 << 63) - 1, 63, 1)
        self.check((1 << 63) - 1, 1, NEAR_ONE, True)

    def test_saturation_negative(self):
        self.check(-(1 << 40), 10, MINUS_ONE, True)
        self.check(2 * MINUS_ONE - 1, 1, MINUS_ONE)
        self.check(2 * MINUS_ONE - 2, 1, MINUS_ONE, True)
        self.check(-(1 << 63), 63, -1)
        self.check(-(1 << 63), 40, MINUS_ONE)
        self.check(-(1 << 63), 39, MINUS_ONE, True)

    def test_modulo_and_extremes(self):
        self.check(1 << 62, 63, 0)
        self.check(-(1 << 62), 63, 0)
        self.check((1 << 64) - 3, 1, -2)
        self.check(3 << 61, 63, 1)


# ----------------------------------------------------------------------------
# Monomial generator
# ----------------------------------------------------------------------------

class Monomials(unittest.TestCase):

    def test_element_rounding(self):
        self.assertEqual(model.to_q216(MINUS_ONE), -65536)
        self.assertEqual(model.to_q216(NEAR_ONE), 65536)
        self.assertEqual(model.to_q216(64), 1)
        self.assertEqual(model.to_q216(63), 0)
        self.assertEqual(model.to_q216(-64), 0)
        self.assertEqual(model.to_q216(-65), -1)

    def test_powers_at_minus_one(self):
        self.assertEqual(model.powers(-65536), (65536, -65536, 32768, -10922, 2731))

    def test_powers_near_one(self):
        self.assertEqual(model.powers(65536), (65536, 65536, 32768, 10923, 2731))
        self.assertEqual(model.powers(65535), (65536, 65535, 32768, 10923, 2731))

    def test_monomials(self):
        corner = model.vector_powers((MINUS_ONE, MINUS_ONE, MINUS_ONE))
        self.assertEqual(model.monomial((0, 0, 0), corner), 65536)
        self.assertEqual(model.monomial((1, 1, 1), corner), -65536)
        self.assertEqual(model.monomial((4, 0, 0), corner), 2731)
        self.assertEqual(model.monomial((0, 3, 1), corner), 10922)
        self.assertEqual(model.monomial((2, 1, 1), corner), 32768)
        near = model.vector_powers((NEAR_ONE, 0, NEAR_ONE))
        self.assertEqual(model.monomial((3, 0, 1), near), 10923)
        self.assertEqual(model.monomial((1, 1, 0), near), 0)

    def test_identity_and_range(self):
        for value in (-131072, -65536, -1, 0, 1, 12345, 131071):
            self.assertEqual(model.multiply(model.ONE, value), value)
        generator = random.Random(3)
        samples = [MINUS_ONE, NEAR_ONE, 0] + [model.to_signed(generator.getrandbits(24), 24) for _ in range(200)]
        for value in samples:
            for power in model.powers(model.to_q216(value)):
                self.assertTrue(-131072 <= power < 131072)


# ----------------------------------------------------------------------------
# Sign flips
# ----------------------------------------------------------------------------

class SignFlips(unittest.TestCase):

    def test_rule(self):
        self.assertFalse(model.flip_applies((1, 1, 1), 0, 0))
        self.assertTrue(model.flip_applies((1, 0, 0), 1, 0))
        self.assertTrue(model.flip_applies((1, 0, 0), 0, 1))
        self.assertFalse(model.flip_applies((1, 0, 0), 1, 1))
        self.assertFalse(model.flip_applies((0, 1, 1), 1, 6))
        self.assertTrue(model.flip_applies((1, 1, 1), 7, 0))
        self.assertFalse(model.flip_applies((1, 1, 0), 3, 0))

    def test_negation_is_exact(self):
        accumulator = [0] * model.COMPONENTS
        coefficients = [[0] * model.COMPONENTS for _ in range(model.COMPONENTS)]
        parities = [[(0, 0, 0)] * model.COMPONENTS for _ in range(model.COMPONENTS)]
        coefficients[0][0] = -(1 << 17)
        parities[0][0] = (1, 0, 0)
        operand = [MINUS_ONE] + [0] * 24
        model.contract(accumulator, coefficients, parities, operand, 1, 0)
        self.assertEqual(accumulator[0], -(1 << 40))


# ----------------------------------------------------------------------------
# M2L target set
# ----------------------------------------------------------------------------

class TargetSet(unittest.TestCase):

    def test_counts(self):
        schedule = model.m2l_schedule()
        self.assertEqual(len(model.M2L_CLASSES), 56)
        self.assertEqual(len(schedule), 189)
        offsets = [offset for _, offset in schedule]
        self.assertEqual(len(set(offsets)), 189)
        for offset in offsets:
            self.assertTrue(all(-2 <= element <= 3 for element in offset))
            self.assertTrue(max(abs(element) for element in offset) >= 2)

    def test_order(self):
        schedule = model.m2l_schedule()
        self.assertEqual(model.M2L_CLASSES[:3], ((2, 0, 0), (3, 0, 0), (2, 1, 0)))
        self.assertEqual(model.M2L_CLASSES[-1], (3, 3, 3))
        self.assertEqual([offset for _, offset in schedule[:7]],
                         [(2, 0, 0), (-2, 0, 0), (3, 0, 0),
                          (2, 1, 0), (-2, 1, 0), (2, -1, 0), (-2, -1, 0)])
        self.assertEqual(model.offset_sign((-2, 1, -1)), 5)

    def test_sources_cover_the_brick(self):
        for tile in range(model.TILES):
            sources = {model.m2l_source(tile, offset) for _, offset in model.m2l_schedule()}
            self.assertEqual(len(sources), 189)
            self.assertTrue(max(sources) < 216)
        self.assertEqual(model.m2l_source(0, (-2, 0, 0)), 0 + 6 * 2 + 36 * 2)
        self.assertEqual(model.m2l_source(7, (-2, 0, 0)), 5 + 6 * 3 + 36 * 3)

    def test_reflection_symmetry(self):
        """Each tile against explicit reflected offsets and coefficients computed at them."""
        generator = random.Random(11)
        lanes = 5
        engine = model.Engine(lanes)
        for address in range(216):
            engine.image.brick[address] = make_case.random_tensor(generator)
        layout = model.Layout(lanes)
        engine.image.classes = [make_case.class_words(vector, layout) for vector in model.M2L_CLASSES]
        result = model.execute(model.descriptor(model.OP_M2L, level=2), engine.image, [0, 0, 20] + [0] * 13, lanes)

        for tile in range(model.TILES):
            octant = model.bits3(tile)
            target = tuple(2 + bit for bit in octant)
            sums = [0] * model.COMPONENTS
            sources = 0
            for bz in range(6):
                for by in range(6):
                    for bx in range(6):
                        offset = (bx - target[0], by - target[1], bz - target[2])
                        if max(abs(element) for element in offset) <= 1:
                            continue
                        sources += 1
                        magnitude = tuple(abs(element) for element in offset)
                        tensor = make_case.interaction_tensor(offset, make_case.class_exponent(magnitude))
                        operand = engine.image.brick[model.brick_address((bx, by, bz))]
                        for output in range(model.COMPONENTS):
                            sums[output] += sum(tensor[output][i] * operand[i] for i in range(model.COMPONENTS))
            self.assertEqual(sources, 189)
            self.assertEqual(sums, result.sums[tile], "tile %d" % tile)
            self.assertEqual([model.round_result(value, 20)[0] for value in sums], result.results[tile])

    def test_flip_disagrees_without_sign(self):
        """The same check fails when the offset sign is left out, as the rule requires."""
        layout = model.Layout(5)
        coefficients, parities = model.decode_class(make_case.class_words((2, 0, 0), layout), layout)
        operand = [1 << 10] * model.COMPONENTS
        with_sign = [0] * model.COMPONENTS
        without_sign = [0] * model.COMPONENTS
        model.contract(with_sign, coefficients, parities, operand, model.offset_sign((-2, 0, 0)), 0)
        model.contract(without_sign, coefficients, parities, operand, 0, 0)
        direct = make_case.interaction_tensor((-2, 0, 0), make_case.class_exponent((2, 0, 0)))
        expected = [sum(direct[j][i] * operand[i] for i in range(25)) for j in range(25)]
        self.assertEqual(with_sign, expected)
        self.assertNotEqual(without_sign, expected)


# ----------------------------------------------------------------------------
# Operator store layout
# ----------------------------------------------------------------------------

class StoreLayout(unittest.TestCase):

    def test_sizes(self):
        expected = {2: (13, 3, 109), 3: (9, 2, 113), 4: (7, 1, 175), 5: (5, 1, 125)}
        for lanes, (steps, per_word, words) in expected.items():
            layout = model.Layout(lanes)
            self.assertEqual((layout.steps, layout.steps_per_word, layout.class_words),
                             (steps, per_word, words))
            self.assertEqual(layout.cycles_per_translation, 25 * steps)
            self.assertLessEqual(21 * lanes * per_word, 128)

    def test_bit_positions(self):
        self.assertEqual(model.Layout(5).place(3, 4, 2), (19, 42))
        self.assertEqual(model.Layout(4).place(24, 6, 3), (174, 63))
        self.assertEqual(model.Layout(3).place(0, 1, 0), (0, 63))
        self.assertEqual(model.Layout(3).place(24, 8, 2), (112, 21 * 2))
        self.assertEqual(model.Layout(2).place(0, 2, 1), (0, 21 * 5))
        self.assertEqual(model.Layout(2).place(24, 12, 1), (108, 21 * 1))

    def test_round_trip_and_fields(self):
        generator = random.Random(5)
        coefficients = [[model.to_signed(generator.getrandbits(18), 18) for _ in range(25)] for _ in range(25)]
        parities = [[model.bits3(generator.getrandbits(3)) for _ in range(25)] for _ in range(25)]
        for lanes in (2, 3, 4, 5):
            layout = model.Layout(lanes)
            words = model.encode_class(coefficients, parities, layout)
            self.assertEqual(len(words), layout.class_words)
            self.assertTrue(all(0 <= word < (1 << (21 * lanes * layout.steps_per_word)) for word in words))
            self.assertEqual(model.decode_class(words, layout), (coefficients, parities))
            word, low = layout.place(7, 1, 1)
            element = layout.element(1, 1)
            packed = model.field(words[word], low, 21)
            self.assertEqual(model.to_signed(packed & 0x3FFFF, 18), coefficients[7][element])
            self.assertEqual(model.bits3(packed >> 18), parities[7][element])

    def test_result_independent_of_lanes(self):
        beats = {}
        for lanes in (2, 3, 4, 5):
            descriptors, inputs, level = make_case.build_case("m2l", lanes, 2)
            engine = model.Engine(lanes)
            engine.scales[level] = 24
            self.assertEqual(engine.run(descriptors, inputs), [])
            self.assertFalse(engine.framing)
            beats[lanes] = engine.transfers[-1].beats
        self.assertEqual(beats[2], beats[5])
        self.assertEqual(beats[3], beats[5])
        self.assertEqual(beats[4], beats[5])


# ----------------------------------------------------------------------------
# Streams and descriptors
# ----------------------------------------------------------------------------

class Streams(unittest.TestCase):

    def test_output_packing(self):
        results = [[(tile << 8) | component for component in range(25)] for tile in range(8)]
        beats = model.output_beats(results)
        self.assertEqual(len(beats), 20)
        word = model.field(beats[3], 128, 128)
        self.assertEqual(model.unpack_tensor_word(word), [(1 << 8) | component for component in range(10, 15)])
        self.assertEqual(model.field(beats[0], 24 * 2, 24), 2)
        self.assertEqual(model.field(beats[0], 120, 8), 0)

    def test_load_and_framing(self):
        generator = random.Random(9)
        tensors = [make_case.random_tensor(generator) for _ in range(3)]
        words, load = make_case.brick_load(tensors, 254)
        engine = model.Engine(5)
        engine.run([words], load)
        self.assertFalse(engine.framing)
        self.assertEqual(engine.image.brick[254], tensors[0])
        self.assertEqual(engine.image.brick[0], tensors[2])
        early = [(data, index == 4) for index, (data, _) in enumerate(load)]
        engine = model.Engine(5)
        engine.run([words], early)
        self.assertTrue(engine.framing)

    def test_particles(self):
        particles = [(MINUS_ONE, NEAR_ONE, -1, 77), (1, 2, 3, -4), (5, 6, 7, 8)]
        words, load = make_case.pdata_load(particles, 10)
        self.assertEqual(len(load), 2)
        engine = model.Engine(5)
        engine.run([words], load)
        self.assertEqual(engine.image.pdata[10:13], particles)

    def test_descriptor_fields(self):
        words = model.descriptor(model.OP_L2P, level=9, target=3)
        parsed = model.Descriptor(words)
        self.assertEqual((parsed.op, parsed.level, parsed.target), (model.OP_L2P, 9, 3))
        words = model.descriptor(model.OP_M2M, vector=(-1, MINUS_ONE, NEAR_ONE))
        self.assertEqual(model.Descriptor(words).vector, (-1, MINUS_ONE, NEAR_ONE))
        words = model.descriptor(model.OP_LOAD, address=200, count=256)
        self.assertEqual((model.Descriptor(words).address, model.Descriptor(words).count), (200, 256))


# ----------------------------------------------------------------------------
# Register map of release 1.2
# ----------------------------------------------------------------------------

class RegisterMap(unittest.TestCase):

    def test_id_values(self):
        self.assertEqual(model.register_map_id(5), 0x464D0505)
        self.assertEqual(model.register_map_id(2), 0x464D0502)

    def test_revision_in_status(self):
        self.assertEqual(model.status_revision(), 0x10000000)
        self.assertEqual(model.status_revision(0), 0)
        flags = model.STATUS_CORE_RESET | model.STATUS_SATURATED | model.STATUS_DONE
        flags |= model.STATUS_FRAMING | model.STATUS_ILLEGAL_OP
        self.assertEqual(model.status_revision() & (flags | 0xF01), 0)

    def test_undefined_codes(self):
        self.assertEqual([op for op in range(16) if model.undefined_op(op)], list(range(6, 16)))

    def test_completion_flags(self):
        for op in range(16):
            flags = model.completion_flags(op)
            self.assertEqual(flags & model.STATUS_DONE, model.STATUS_DONE)
            self.assertEqual(bool(flags & model.STATUS_ILLEGAL_OP), op >= 6)
            self.assertEqual(model.completion_flags(op, revision=0), model.STATUS_DONE)

    def test_interrupt(self):
        self.assertTrue(model.interrupt(model.STATUS_ILLEGAL_OP, 0x20))
        self.assertFalse(model.interrupt(model.STATUS_ILLEGAL_OP, 0x1E))
        self.assertFalse(model.interrupt(model.STATUS_ILLEGAL_OP, 0x20, revision=0))
        self.assertFalse(model.interrupt(0x1E, 0x21))
        for bit in range(1, 5):
            self.assertTrue(model.interrupt(1 << bit, 1 << bit))

    def test_clear_and_set(self):
        flags = model.STATUS_ILLEGAL_OP | model.STATUS_DONE
        self.assertEqual(model.status_after_write(flags, 0, 0), flags)
        self.assertEqual(model.status_after_write(flags, 0xFFFFFFDF, 0), model.STATUS_ILLEGAL_OP)
        self.assertEqual(model.status_after_write(flags, 0x20, 0), model.STATUS_DONE)
        self.assertEqual(model.status_after_write(flags, 0x28, model.STATUS_ILLEGAL_OP | model.STATUS_DONE), flags)

    def test_engine_flag(self):
        engine = model.Engine(5)
        engine.run([model.descriptor(model.OP_LOAD, count=0), model.descriptor(model.OP_LOAD, count=300)], [])
        self.assertFalse(engine.illegal_op)
        self.assertEqual(engine.completed, 2)
        for op in range(6, 16):
            engine = model.Engine(5)
            engine.run([model.descriptor(op, level=op, target=op % 4)], [])
            self.assertTrue(engine.illegal_op)
            self.assertEqual((engine.completed, engine.batches, len(engine.transfers)), (1, 0, 0))


# ----------------------------------------------------------------------------
# Generated operators
# ----------------------------------------------------------------------------

@functools.lru_cache(maxsize=None)
def raw_terms(target):
    """Raw indices of order 4 or less that reduce onto a stored index, with their weights."""
    terms = []
    for order in range(5):
        for gz in range(order + 1):
            for gx in range(order - gz + 1):
                gamma = (gx, order - gz - gx, gz)
                k, c = divmod(gamma[2], 2)
                for i in range(k + 1):
                    if (gamma[0] + 2 * i, gamma[1] + 2 * (k - i), c) == target:
                        terms.append((gamma, (-1) ** k * math.comb(k, i)))
    return tuple(terms)


def traceless_real(target, delta, vector):
    """g(target, delta) in real arithmetic, straight from the reduction of raw indices."""
    total = 0.0
    for gamma, weight in raw_terms(target):
        beta = [g - d for g, d in zip(gamma, delta)]
        if min(beta) < 0:
            continue
        total += weight * math.prod(x ** b / math.factorial(b) for x, b in zip(vector, beta))
    return total


def has_terms(target, delta):
    return any(min(g - d for g, d in zip(gamma, delta)) >= 0 for gamma, _ in raw_terms(target))


def position(value):
    return value / (1 << 23)


# Every mix of these on the three axes, and random vectors
EXTREMES = (MINUS_ONE, NEAR_ONE, 0, -1, 1 << 22, -(1 << 22))


def sample_vectors(count, seed=3):
    generator = random.Random(seed)
    vectors = list(itertools.product(EXTREMES, repeat=3))
    vectors += [tuple(model.to_signed(generator.getrandbits(24), 24) for _ in range(3)) for _ in range(count)]
    return vectors


class TracelessGenerator(unittest.TestCase):

    def test_raw_terms(self):
        self.assertEqual(raw_terms((2, 0, 0)), (((2, 0, 0), 1), ((0, 0, 2), -1)))
        self.assertEqual(sorted(raw_terms((2, 2, 0))),
                         [((0, 0, 4), 2), ((0, 2, 2), -1), ((2, 0, 2), -1), ((2, 2, 0), 1)])
        self.assertEqual(raw_terms((1, 0, 1)), (((1, 0, 1), 1),))
        terms = [gamma for alpha in model.ALPHA for gamma, _ in raw_terms(alpha)]
        self.assertEqual((len(set(terms)), len(terms)), (35, 46))

    def test_known_values(self):
        corner = model.vector_powers((MINUS_ONE, MINUS_ONE, MINUS_ONE))
        self.assertEqual(model.traceless((4, 0, 0), (0, 0, 0), corner), (-10922, (0, 0, 0)))
        self.assertEqual(model.traceless((2, 2, 0), (0, 0, 0), corner), (-10922, (0, 0, 0)))
        self.assertEqual(model.traceless((0, 0, 0), (0, 0, 0), corner), (65536, (0, 0, 0)))
        half = model.vector_powers((0, 0, 1 << 22))
        self.assertEqual(model.traceless((2, 0, 0), (0, 0, 0), half), (-8192, (0, 0, 0)))
        self.assertEqual(model.traceless((2, 0, 0), (0, 0, 1), half), (-32768, (0, 0, 1)))
        self.assertEqual(model.traceless((4, 0, 0), (0, 0, 1), half), (1365, (0, 0, 1)))
        self.assertEqual(model.traceless((2, 0, 0), (2, 0, 0), half), (65536, (0, 0, 0)))

    def test_single_group_is_monomial(self):
        """Where group k = 0 alone has a term, g is the plain monomial."""
        for vector in sample_vectors(20):
            table = model.vector_powers(vector)
            for target in model.ALPHA:
                for delta in model.ALPHA:
                    a, b, c = (t - d for t, d in zip(target, delta))
                    if a > 1 or b > 1:
                        continue
                    expected = model.monomial((a, b, c), table) if min(a, b, c) >= 0 else 0
                    self.assertEqual(model.traceless(target, delta, table)[0], expected)

    def test_zero_exactly_without_terms(self):
        generic = model.vector_powers((2500000, -3700000, 5100000))
        vectors = [model.vector_powers(vector) for vector in sample_vectors(20)]
        for target in model.ALPHA:
            for delta in model.ALPHA:
                if has_terms(target, delta):
                    self.assertNotEqual(model.traceless(target, delta, generic)[0], 0, (target, delta))
                else:
                    for table in vectors:
                        self.assertEqual(model.traceless(target, delta, table)[0], 0)

    def test_against_real_arithmetic(self):
        """Within 3 LSB of the real sum at the rounded elements: each product rounds by half an LSB."""
        for vector in sample_vectors(100):
            table = model.vector_powers(vector)
            elements = [model.to_q216(value) / model.ONE for value in vector]
            for target in model.ALPHA:
                for delta in model.ALPHA:
                    value = model.traceless(target, delta, table)[0]
                    self.assertLessEqual(abs(value - model.ONE * traceless_real(target, delta, elements)), 3,
                                         (target, delta, vector))

    def test_parity(self):
        """A reflected axis multiplies g by (-1) to the power of its parity bit, within 3 LSB.

        The rounding of the elements and of each product is not symmetric about zero.
        """
        generator = random.Random(8)
        for _ in range(20):
            vector = tuple(model.to_signed(generator.getrandbits(24), 24) for _ in range(3))
            table = model.vector_powers(vector)
            for reflection in range(1, 8):
                axes = model.bits3(reflection)
                mirrored = model.vector_powers(tuple(-v if flip else v for v, flip in zip(vector, axes)))
                for target in model.ALPHA:
                    for delta in model.ALPHA:
                        value, parity = model.traceless(target, delta, table)
                        self.assertEqual(parity, tuple((t - d) % 2 for t, d in zip(target, delta)))
                        sign = -1 if model.flip_applies(parity, reflection, 0) else 1
                        self.assertLessEqual(abs(model.traceless(target, delta, mirrored)[0] - sign * value), 3)

    def test_range(self):
        """Every coefficient of every operator and pass fits 18 bits for vectors at the limits."""
        vectors = sample_vectors(209)
        matrices = []
        for vector in vectors:
            matrices += [model.shift_coefficients(vector, False)[0], model.shift_coefficients(vector, True)[0]]
        for first in range(0, len(vectors), 25):
            positions = vectors[first:first + 25]
            matrices.append(model.p2m_coefficients(positions))
            matrices += [model.l2p_coefficients(positions, number) for number in range(4)]

        low = high = 0
        for matrix in matrices:
            for row in matrix:
                low = min(low, min(row))
                high = max(high, max(row))
        self.assertGreaterEqual(low, -(1 << 17))
        self.assertLessEqual(high, (1 << 17) - 1)
        self.assertEqual((low, high), (-65536, 65536))


class GeneratedOperators(unittest.TestCase):

    def test_single_term(self):
        """L2L of a local whose one component has a single raw term gives shifted monomials."""
        image = model.MemoryImage()
        image.brick[0] = [0] * 25
        image.brick[0][model.COMPONENT[(1, 0, 1)]] = 1
        vector = (1 << 21, -(1 << 22), 3 << 20)
        result = model.execute(model.descriptor(model.OP_L2L, vector=vector), image, [0] * 16, 5)
        table = model.vector_powers(vector)
        for tile in range(8):
            flips = model.bits3(tile)
            for output, alpha in enumerate(model.ALPHA):
                beta = model.difference((1, 0, 1), alpha)
                expected = 0
                if beta is not None:
                    expected = model.monomial(beta, table)
                    if (beta[0] & flips[0]) ^ (beta[2] & flips[2]):
                        expected = -expected
                self.assertEqual(result.sums[tile][output], expected)

    def test_l2p_pass(self):
        image = model.MemoryImage()
        image.brick[2] = [1] * 25
        image.pdata[50] = (1 << 22, 0, 0, 0)
        potential = model.execute(model.descriptor(model.OP_L2P, target=0), image, [0] * 16, 5)
        gradient = model.execute(model.descriptor(model.OP_L2P, target=1), image, [0] * 16, 5)
        self.assertEqual(potential.sums[2][0], 65536 + 32768 + 8192 + 1365 + 171)
        self.assertEqual(gradient.sums[2][0], 65536 + 32768 + 8192 + 1365)

        # z gradient at (0.5, 0, 0): 1, x, x^2/2 and x^3/6 from (0,0,1), (1,0,1), (2,0,1) and
        # (3,0,1), while every other term has a factor of y or z
        across = model.execute(model.descriptor(model.OP_L2P, target=3), image, [0] * 16, 5)
        self.assertEqual(across.sums[2][0], 65536 + 32768 + 8192 + 1365)

    def test_m2m_octant_sign(self):
        image = model.MemoryImage()
        image.brick[8 * 3 + 5] = [0, 1] + [0] * 23
        vector = (1 << 22, 1 << 21, 1 << 20)
        result = model.execute(model.descriptor(model.OP_M2M, vector=vector), image, [0] * 16, 5)
        table = model.vector_powers(vector)
        self.assertEqual(result.sums[3][model.COMPONENT[(2, 0, 0)]], -model.monomial((1, 0, 0), table))
        self.assertEqual(result.sums[3][model.COMPONENT[(1, 1, 0)]], model.monomial((0, 1, 0), table))
        self.assertEqual(result.sums[3][0], 0)

        # (3,0,0) takes (x^2 - z^2) / 2 of the shift, which is even in x and z
        self.assertEqual(result.sums[3][model.COMPONENT[(3, 0, 0)]], 8192 - 512)

    def test_p2m_quadrupole(self):
        """Two cells with equal charge and dipole differ in (x^2 - z^2) / 2 and (y^2 - z^2) / 2."""
        image = model.MemoryImage()
        image.pdata[0] = (0, 0, 256000, 2000)
        image.pdata[25] = (0, 0, 384000, 1000)
        image.pdata[26] = (0, 0, 128000, 1000)
        result = model.execute(model.descriptor(model.OP_P2M, level=0), image, [0] * 16, 5)
        first, second = result.results[0], result.results[1]

        self.assertEqual((first[4], first[6]), (-62000, -62000))
        self.assertEqual((second[4], second[6]), (-77000, -77000))
        self.assertEqual((first[3], second[3]), (4000000, 4000000))
        self.assertEqual(first[:4], second[:4])

        # Near -61,000 and -76,300 in real arithmetic, within one coefficient LSB per unit charge
        for cell, particles in ((first, [image.pdata[0]]), (second, image.pdata[25:27])):
            expected = sum(q * (position(x) ** 2 - position(z) ** 2) / 2 for x, _, z, q in particles) * model.ONE
            self.assertLessEqual(abs(cell[4] - expected), sum(q for *_, q in particles))
            expected = sum(q * (position(y) ** 2 - position(z) ** 2) / 2 for _, y, z, q in particles) * model.ONE
            self.assertLessEqual(abs(cell[6] - expected), sum(q for *_, q in particles))

    def test_l2p_trace_term(self):
        """Potential and z gradient of 65536 (x^2 - z^2) / 2 at z = 0.5."""
        image = model.MemoryImage()
        image.brick[0] = [0] * 25
        image.brick[0][model.COMPONENT[(2, 0, 0)]] = 65536
        image.pdata[0] = (0, 0, 4194304, 0)
        scales = [0, 0, 16] + [0] * 13
        results = [model.execute(model.descriptor(model.OP_L2P, level=2, target=number), image, scales, 5).results[0][0]
                   for number in range(4)]
        self.assertEqual(results, [-8192, 0, 0, -32768])

        z = position(4194304)
        self.assertEqual(results[0], 65536 * (0 - z ** 2) / 2)
        self.assertEqual(results[3], 65536 * -z)

    def test_l2l_trace_term(self):
        """The local 65536 (x^2 - z^2) / 2 shifted to children at z = +-0.25."""
        image = model.MemoryImage()
        image.brick[0] = [0] * 25
        image.brick[0][model.COMPONENT[(2, 0, 0)]] = 65536
        scales = [0, 0, 16] + [0] * 13
        result = model.execute(model.descriptor(model.OP_L2L, level=2, vector=(0, 0, 2097152)), image, scales, 5)
        for tile in range(8):
            z = position(2097152) * (-1 if tile & 4 else 1)
            local = result.results[tile]
            self.assertEqual(local[0], -2048)
            self.assertEqual(local[3], 16384 if tile & 4 else -16384)
            self.assertEqual(local[4], 65536)
            self.assertEqual(local[0], 65536 * -z ** 2 / 2)
            self.assertEqual(local[3], 65536 * -z)
            self.assertEqual([k for k in range(25) if local[k]], [0, 3, 4])

    def test_m2m_trace_term(self):
        """A charge q at a child's centre, shifted by h along z, gives -q h^2 / 2 in component 4."""
        charge = 100
        image = model.MemoryImage()
        image.brick[0] = [charge] + [0] * 24
        image.brick[8 + 4] = [charge] + [0] * 24
        result = model.execute(model.descriptor(model.OP_M2M, level=0, vector=(0, 0, 2097152)), image, [0] * 16, 5)
        h = position(2097152)
        for tile, sign in ((0, 1), (1, -1)):
            parent = result.results[tile]
            self.assertEqual(parent[4], -204800)
            self.assertEqual(parent[4], model.ONE * -charge * h ** 2 / 2)
            self.assertEqual(parent[6], parent[4])
            self.assertEqual(parent[3], sign * model.ONE * charge * h)
            self.assertEqual(parent[0], model.ONE * charge)


# ----------------------------------------------------------------------------
# Expansion chain against direct summation
# ----------------------------------------------------------------------------

def factorial(index):
    return math.prod(math.factorial(element) for element in index)


def derivative_tensor(point):
    """(-1)^|alpha(j)| D^(alpha(j) + alpha(i)) (1/r) at a source offset, as M2L of this model's moments needs.

    The classes of the committed cases are divided by (alpha(j) + alpha(i))! and serve as stimulus only.
    """
    rows = []
    for alpha_j in model.ALPHA:
        row = []
        for alpha_i in model.ALPHA:
            gamma = tuple(a + b for a, b in zip(alpha_j, alpha_i))
            row.append((-1) ** sum(alpha_j) * factorial(gamma) * make_case.taylor_coefficient(gamma, point))
        rows.append(row)
    return rows


def derivative_exponent(class_vector):
    largest = max(abs(value) for row in derivative_tensor(class_vector) for value in row)
    return math.floor(math.log2(((1 << 17) - 1) / largest))


def derivative_class_words(class_vector, layout):
    scale = 2.0 ** derivative_exponent(class_vector)
    coefficients = [[round(value * scale) for value in row] for row in derivative_tensor(class_vector)]
    parities = [[tuple((a + b) & 1 for a, b in zip(alpha_j, alpha_i)) for alpha_i in model.ALPHA]
                for alpha_j in model.ALPHA]
    return model.encode_class(coefficients, parities, layout)


def legendre_tail(reach, distance):
    """Bounds of 1/r and its gradient past order 4 of the series in y - x, |y - x| <= reach."""
    potential = sum(reach ** n / distance ** (n + 1) for n in range(5, 200))
    gradient = sum(math.sqrt(n * (n + 1)) * reach ** (n - 1) / distance ** (n + 1) for n in range(5, 200))
    return potential, gradient


class ExpansionChain(unittest.TestCase):
    """P2M, M2L and L2P of one source cell against direct summation of its charges.

    The source cell sits at offset (3, -2, 1) from the target cell, in cell sides,
    and every position is within 0.3 of its cell's centre on each axis. The scales
    keep the results in charge units times 2^7: P2M shifts by 9, M2L by the class
    exponent and L2P by 16.

    The chain keeps every term of 1/|o + x - y| up to order 4 in y - x. What it
    leaves out is part of the Legendre series past order 4, whose terms of order n
    are at most |q| rho^n / R^(n + 1), and their gradients sqrt(n (n + 1)) times
    rho^(n - 1) / R^(n + 1), with rho = |x| + |y| and R = |o|. Those sums, plus
    0.25 charge units for the rounding of the chain, are the tolerances. Moments
    that drop the z^2 terms are wrong from order 2 on, so their error grows as
    rho^2 / R^3 and exceeds them.
    """

    OFFSET = (3, -2, 1)
    CHARGES = (12000, -7000, 9000, 5000)
    P2M_SHIFT = 9
    L2P_SHIFT = 16
    UNIT = 2.0 ** (32 - P2M_SHIFT - L2P_SHIFT)

    # Rounding of the fixed-point chain, in charge units: 32 output LSBs
    ARITHMETIC = 0.25

    @classmethod
    def setUpClass(cls):
        generator = random.Random(2)
        span = int(0.3 * (1 << 23))
        cls.sources = [tuple(generator.randint(-span, span) for _ in range(3)) + (charge,) for charge in cls.CHARGES]
        cls.targets = [tuple(generator.randint(-span, span) for _ in range(3)) for _ in range(5)]
        cls.direct = [cls.direct_sum(target) for target in cls.targets]

    @classmethod
    def direct_sum(cls, target):
        """Potential and gradient at a target from the source charges, in real arithmetic."""
        potential = 0.0
        gradient = [0.0, 0.0, 0.0]
        for *source, charge in cls.sources:
            separation = [position(y) - position(x) - o for y, x, o in zip(target, source, cls.OFFSET)]
            distance = math.sqrt(sum(element ** 2 for element in separation))
            potential += charge / distance
            for axis in range(3):
                gradient[axis] -= charge * separation[axis] / distance ** 3
        return [potential] + gradient

    def chain(self):
        """Potential and gradient at each target through the bit-exact operators."""
        layout = model.Layout(5)
        class_vector = tuple(abs(element) for element in self.OFFSET)
        scales = [0] * 16
        scales[1] = self.P2M_SHIFT
        scales[2] = derivative_exponent(class_vector)
        scales[3] = self.L2P_SHIFT

        image = model.MemoryImage()
        image.pdata[:len(self.sources)] = self.sources
        multipole = model.execute(model.descriptor(model.OP_P2M, level=1), image, scales, 5).results[0]

        image.brick[model.brick_address([2 + element for element in self.OFFSET])] = multipole
        image.classes = [derivative_class_words(vector, layout) if vector == class_vector
                         else [0] * layout.class_words for vector in model.M2L_CLASSES]
        local = model.execute(model.descriptor(model.OP_M2L, level=2), image, scales, 5).results[0]

        image.brick[0] = local
        image.pdata = [target + (0,) for target in self.targets] + [(0, 0, 0, 0)] * (256 - len(self.targets))
        passes = [model.execute(model.descriptor(model.OP_L2P, level=3, target=number), image, scales, 5).results[0]
                  for number in range(4)]
        return [[passes[number][j] / self.UNIT for number in range(4)] for j in range(len(self.targets))]

    def test_against_direct_sum(self):
        distance = math.sqrt(sum(element ** 2 for element in self.OFFSET))
        results = self.chain()
        for target, values, direct in zip(self.targets, results, self.direct):
            bounds = [self.ARITHMETIC, self.ARITHMETIC]
            for *source, charge in self.sources:
                reach = math.dist([position(v) for v in target], (0, 0, 0)) + \
                    math.dist([position(v) for v in source], (0, 0, 0))
                for number, tail in enumerate(legendre_tail(reach, distance)):
                    bounds[number] += abs(charge) * tail
            for number in range(4):
                self.assertLessEqual(abs(values[number] - direct[number]), bounds[min(number, 1)],
                                     "target %s pass %d" % (target, number))

    def test_against_real_chain(self):
        """The same truncated chain in real arithmetic agrees within the rounding alone."""
        multipole = [sum(q * traceless_real(alpha, (0, 0, 0), [position(v) for v in x]) for *x, q in self.sources)
                     for alpha in model.ALPHA]
        tensor = derivative_tensor(self.OFFSET)
        local = [sum(tensor[j][i] * multipole[i] for i in range(25)) for j in range(25)]
        results = self.chain()
        for target, values in zip(self.targets, results):
            for number, delta in enumerate(((0, 0, 0),) + model.UNIT):
                expected = sum(local[i] * traceless_real(alpha, delta, [position(v) for v in target])
                               for i, alpha in enumerate(model.ALPHA))
                self.assertLessEqual(abs(values[number] - expected), self.ARITHMETIC)


# ----------------------------------------------------------------------------
# Committed cases
# ----------------------------------------------------------------------------

class CommittedCases(unittest.TestCase):

    def test_cases_are_current(self):
        for name, lanes in make_case.committed_cases():
            path = os.path.join(make_case.CASE_DIRECTORY, make_case.case_file_name(name, lanes))
            self.assertTrue(os.path.isfile(path), "missing %s" % path)
            with open(path) as handle:
                committed = handle.read()
            self.assertLess(len(committed), make_case.SIZE_LIMIT)
            self.assertEqual(committed, make_case.render_case(name, lanes, make_case.DEFAULT_SEED),
                             "%s differs from its generator" % path)


if __name__ == "__main__":
    unittest.main()

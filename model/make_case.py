#!/usr/bin/env python3
# ============================================================================
# make_case.py : writes testbench cases from the reference model
# ============================================================================

import argparse
import functools
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fme_model as model

CASE_DIRECTORY = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases"))
OPERATOR_NAMES = ("m2l", "m2m", "l2l", "p2m", "l2p")
COMMITTED_LANES = (2, 5)
DEFAULT_SEED = 1
SIZE_LIMIT = 2 * 1024 * 1024

# Level of each case, so that consecutive cases change the write-back shift
CASE_LEVEL = {"m2l": 5, "m2m": 6, "l2l": 4, "p2m": 7, "l2p": 3}


# ----------------------------------------------------------------------------
# Derivative tensors of 1/r
# ----------------------------------------------------------------------------

def _polynomial_derivative(polynomial, order, axis):
    """d/d(axis) of P / r^(2 order + 1), as the numerator over r^(2 order + 3)."""
    result = {}

    def add(key, value):
        result[key] = result.get(key, 0) + value
        if result[key] == 0:
            del result[key]

    for powers, coefficient in polynomial.items():
        exponent = powers[axis]
        if exponent:
            lowered = list(powers)
            lowered[axis] -= 1
            for square in range(3):
                term = list(lowered)
                term[square] += 2
                add(tuple(term), coefficient * exponent)
        raised = list(powers)
        raised[axis] += 1
        add(tuple(raised), -(2 * order + 1) * coefficient)
    return result


def _build_numerators():
    numerators = {(0, 0, 0): {(0, 0, 0): 1}}
    for gz in range(3):
        for gy in range(9):
            for gx in range(9):
                gamma = (gx, gy, gz)
                if sum(gamma) > 8 or gamma in numerators:
                    continue
                if gx:
                    source, axis = (gx - 1, gy, gz), 0
                elif gy:
                    source, axis = (0, gy - 1, gz), 1
                else:
                    source, axis = (0, 0, gz - 1), 2
                numerators[gamma] = _polynomial_derivative(numerators[source], sum(source), axis)
    return numerators


NUMERATORS = _build_numerators()


@functools.lru_cache(maxsize=None)
def taylor_coefficient(gamma, point):
    """D^gamma(1/r) / gamma! at an integer point."""
    numerator = 0
    for powers, coefficient in NUMERATORS[gamma].items():
        numerator += coefficient * point[0] ** powers[0] * point[1] ** powers[1] * point[2] ** powers[2]
    square = point[0] ** 2 + point[1] ** 2 + point[2] ** 2
    order = sum(gamma)
    factorial = math.factorial(gamma[0]) * math.factorial(gamma[1]) * math.factorial(gamma[2])
    return numerator / (factorial * square ** order * math.sqrt(square))


@functools.lru_cache(maxsize=None)
def class_exponent(class_vector):
    """Power of two that brings the largest coefficient of a class below 2^17."""
    largest = 0.0
    for alpha_j in model.ALPHA:
        for alpha_i in model.ALPHA:
            gamma = tuple(a + b for a, b in zip(alpha_j, alpha_i))
            largest = max(largest, abs(taylor_coefficient(gamma, class_vector)))
    return math.floor(math.log2(((1 << 17) - 1) / largest))


def interaction_tensor(point, exponent):
    """Scaled Taylor coefficients C[j][i] for a source at an integer offset."""
    scale = 2.0 ** exponent
    rows = []
    for alpha_j in model.ALPHA:
        row = []
        for alpha_i in model.ALPHA:
            gamma = tuple(a + b for a, b in zip(alpha_j, alpha_i))
            row.append(round(taylor_coefficient(gamma, point) * scale))
        rows.append(row)
    return rows


def class_words(class_vector, layout):
    """Operator store words of one M2L class."""
    coefficients = interaction_tensor(class_vector, class_exponent(class_vector))
    parities = [[tuple((a + b) & 1 for a, b in zip(alpha_j, alpha_i)) for alpha_i in model.ALPHA]
                for alpha_j in model.ALPHA]
    return model.encode_class(coefficients, parities, layout)


# ----------------------------------------------------------------------------
# Random operands
# ----------------------------------------------------------------------------

def random_signed(generator, bits):
    return model.to_signed(generator.getrandbits(bits), bits)


def random_tensor(generator):
    return [random_signed(generator, 24) for _ in range(model.COMPONENTS)]


def random_particles(generator):
    """200 particles for eight cells; cells are padded with charge 0 past their count."""
    extremes = (-(1 << 23), (1 << 23) - 1)
    particles = []
    for tile in range(model.TILES):
        count = 25 - 3 * tile
        for number in range(25):
            position = [random_signed(generator, 24) for _ in range(3)]
            if number < 2:
                position[tile % 3] = extremes[number]
            charge = random_signed(generator, 24) if number < count else 0
            particles.append(tuple(position) + (charge,))
    return particles


def random_vector(generator):
    return tuple(random_signed(generator, 24) for _ in range(3))


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def transfer(beats):
    return [(data, index == len(beats) - 1) for index, data in enumerate(beats)]


def brick_load(tensors, address):
    beats = []
    for tensor in tensors:
        beats.extend(model.brick_beats(tensor))
    words = model.descriptor(model.OP_LOAD, target=model.TARGET_BRICK, address=address, count=len(tensors))
    return words, transfer(beats)


def pdata_load(particles, address):
    words = model.descriptor(model.OP_LOAD, target=model.TARGET_PDATA, address=address, count=len(particles))
    return words, transfer(model.pdata_beats(particles))


def build_case(name, lanes, seed, pass_number=1):
    """Descriptors, input beats and level of one case."""
    generator = random.Random("%s-%d" % (name, seed))
    layout = model.Layout(lanes)
    level = CASE_LEVEL[name]
    descriptors = []
    beats = []

    if name == "m2l":
        words, load = brick_load([random_tensor(generator) for _ in range(216)], 0)
        descriptors.append(words)
        beats.extend(load)
        for class_vector in model.M2L_CLASSES:
            beats.extend(transfer(model.words_to_beats(class_words(class_vector, layout))))
        operator = model.descriptor(model.OP_M2L, level=level)

    elif name == "m2m":
        words, load = brick_load([random_tensor(generator) for _ in range(64)], 0)
        descriptors.append(words)
        beats.extend(load)
        operator = model.descriptor(model.OP_M2M, level=level, vector=random_vector(generator))

    elif name == "l2l":
        words, load = brick_load([random_tensor(generator)], 0)
        descriptors.append(words)
        beats.extend(load)
        operator = model.descriptor(model.OP_L2L, level=level, vector=random_vector(generator))

    elif name == "p2m":
        words, load = pdata_load(random_particles(generator), 0)
        descriptors.append(words)
        beats.extend(load)
        operator = model.descriptor(model.OP_P2M, level=level)

    elif name == "l2p":
        words, load = brick_load([random_tensor(generator) for _ in range(8)], 0)
        descriptors.append(words)
        beats.extend(load)
        words, load = pdata_load(random_particles(generator), 0)
        descriptors.append(words)
        beats.extend(load)
        operator = model.descriptor(model.OP_L2P, level=level, target=pass_number)

    else:
        raise ValueError("unknown operator %s" % name)

    descriptors.append(operator)
    return descriptors, beats, level


def choose_shift(descriptors, beats, lanes):
    """Shift that puts the largest sum between 2^23 and 2^24, so a few words saturate."""
    engine = model.Engine(lanes)
    engine.run(descriptors, beats)
    largest = max(abs(value) for row in engine.transfers[-1].sums for value in row)
    return max(0, largest.bit_length() - 24)


def render_case(name, lanes, seed, pass_number=1):
    """Text of one case file."""
    descriptors, beats, level = build_case(name, lanes, seed, pass_number)
    shift = choose_shift(descriptors, beats, lanes)
    engine = model.Engine(lanes)
    engine.scales[level] = shift
    leftover = engine.run(descriptors, beats)
    if leftover or engine.framing:
        raise RuntimeError("case %s does not frame its input" % name)
    result = engine.transfers[-1]

    options = "--operator %s --lanes %d --seed %d" % (name, lanes, seed)
    if name == "l2p":
        options += " --pass %d" % pass_number
    lines = [
        "# Generated by model/make_case.py %s from model/fme_model.py. Do not edit." % options,
        "# Line kinds: lanes N | scale LEVEL SHIFT | desc WORD0 WORD1 WORD2 WORD3 |",
        "# in IN_LAST IN_DATA | out OUT_LAST OUT_DATA | expect NAME VALUE. Every number is hexadecimal.",
        "lanes %x" % lanes,
        "scale %x %02x" % (level, shift),
    ]
    for words in descriptors:
        lines.append("desc " + " ".join("%08x" % word for word in words))
    for data, last in beats:
        lines.append("in %d %064x" % (last, data))
    for index, data in enumerate(result.beats):
        lines.append("out %d %064x" % (index == model.OUTPUT_BEATS - 1, data))
    lines.append("expect completed %x" % engine.completed)
    lines.append("expect batches %x" % engine.batches)
    lines.append("expect saturated %x" % int(engine.saturated))
    lines.append("expect saturated_words %x" % result.saturated_count)
    lines.append("expect framing %x" % int(engine.framing))
    return "\n".join(lines) + "\n"


def case_file_name(name, lanes):
    return "%s_l%d.hex" % (name, lanes)


def committed_cases():
    return [(name, lanes) for lanes in COMMITTED_LANES for name in OPERATOR_NAMES]


def main():
    parser = argparse.ArgumentParser(description="Write testbench cases from the reference model.")
    parser.add_argument("--operator", choices=OPERATOR_NAMES)
    parser.add_argument("--lanes", type=int, default=5, choices=(2, 3, 4, 5))
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED)
    parser.add_argument("--pass", dest="pass_number", type=int, default=1, choices=(0, 1, 2, 3))
    parser.add_argument("--all", action="store_true", help="write every committed case")
    parser.add_argument("--output", default=CASE_DIRECTORY)
    arguments = parser.parse_args()

    if arguments.all:
        cases = committed_cases()
    elif arguments.operator:
        cases = [(arguments.operator, arguments.lanes)]
    else:
        parser.error("give --operator or --all")

    os.makedirs(arguments.output, exist_ok=True)
    for name, lanes in cases:
        text = render_case(name, lanes, arguments.seed, arguments.pass_number)
        if len(text) > SIZE_LIMIT:
            raise RuntimeError("case %s is larger than 2 MB" % name)
        path = os.path.join(arguments.output, case_file_name(name, lanes))
        with open(path, "w") as handle:
            handle.write(text)
        print("%s %d bytes" % (path, len(text)))


if __name__ == "__main__":
    main()

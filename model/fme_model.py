# ============================================================================
# fme_model.py : bit-exact reference model of the expansion engine
# ============================================================================

import math

# ----------------------------------------------------------------------------
# Sizes and formats
# ----------------------------------------------------------------------------

COMPONENTS = 25
TILES = 8
OPERAND_BITS = 24
COEFFICIENT_BITS = 18
SUM_BITS = 64
RESULT_MIN = -(1 << 23)
RESULT_MAX = (1 << 23) - 1
ONE = 1 << 16

OP_LOAD = 0
OP_P2M = 1
OP_M2M = 2
OP_M2L = 3
OP_L2L = 4
OP_L2P = 5
OPERATORS = (OP_P2M, OP_M2M, OP_M2L, OP_L2L, OP_L2P)

TARGET_BRICK = 0
TARGET_PDATA = 1

OUTPUT_WORDS = 40
OUTPUT_BEATS = 20
CLASS_COUNT = 56

# Register map of release 1.2
REVISION = 1
ID_BASE = 0x464D05
STATUS_CORE_RESET = 1 << 1
STATUS_SATURATED = 1 << 2
STATUS_DONE = 1 << 3
STATUS_FRAMING = 1 << 4
STATUS_ILLEGAL_OP = 1 << 5


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def field(word, low, bits):
    return (word >> low) & ((1 << bits) - 1)


# ----------------------------------------------------------------------------
# Component order
# ----------------------------------------------------------------------------

def _build_alpha():
    table = []
    for order in range(5):
        for ax in range(order, -1, -1):
            table.append((ax, order - ax, 0))
        for ax in range(order - 1, -1, -1):
            table.append((ax, order - 1 - ax, 1))
    return tuple(table)


ALPHA = _build_alpha()
COMPONENT = {alpha: k for k, alpha in enumerate(ALPHA)}
UNIT = ((1, 0, 0), (0, 1, 0), (0, 0, 1))


def difference(first, second):
    """Multi-index first - second, or None when an element is negative."""
    beta = tuple(a - b for a, b in zip(first, second))
    if min(beta) < 0:
        return None
    return beta


# ----------------------------------------------------------------------------
# Write-back rounding
# ----------------------------------------------------------------------------

def round_result(value, shift):
    """Round a 64-bit sum half to even after the shift; returns (result, saturated)."""
    value = to_signed(value, SUM_BITS)
    if not 0 <= shift <= 63:
        raise ValueError("shift out of range")
    if shift == 0:
        rounded = value
    else:
        rounded = value >> shift
        remainder = value - (rounded << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and rounded & 1):
            rounded += 1
    if rounded > RESULT_MAX:
        return RESULT_MAX, True
    if rounded < RESULT_MIN:
        return RESULT_MIN, True
    return rounded, False


# ----------------------------------------------------------------------------
# Monomial generator
# ----------------------------------------------------------------------------

def to_q216(value):
    """Round a Q1.23 value to Q2.16."""
    return (to_signed(value, OPERAND_BITS) + 64) >> 7


def multiply(first, second):
    return (first * second + (1 << 15)) >> 16


def powers(u):
    """P(0, u) to P(4, u) of one Q2.16 element."""
    p1 = u
    p2 = multiply(p1, multiply(u, 32768))
    p3 = multiply(p2, multiply(u, 21845))
    p4 = multiply(p3, multiply(u, 16384))
    return (ONE, p1, p2, p3, p4)


def vector_powers(vector):
    return tuple(powers(to_q216(element)) for element in vector)


def monomial(beta, table):
    """m(beta) from the powers of a vector (vector_powers)."""
    px = table[0][beta[0]]
    py = table[1][beta[1]]
    pz = table[2][beta[2]]
    return multiply(multiply(px, py), pz)


# Weight of the z^4 group by the x and y orders of t - delta
Z4_WEIGHT = {(4, 0): 1, (2, 2): 2, (0, 4): 1}


def _power(table, axis, order):
    if order < 0:
        return 0
    return table[axis][order]


def traceless(target, delta, table):
    """g(target, delta) from the powers of a vector, with its parity."""
    a, b, c = (t - d for t, d in zip(target, delta))

    # x and y factors grouped by the power of z
    first = multiply(_power(table, 0, a), _power(table, 1, b))
    second = (multiply(_power(table, 0, a - 2), _power(table, 1, b))
              + multiply(_power(table, 0, a), _power(table, 1, b - 2)))
    weight = Z4_WEIGHT.get((a, b), 0)

    total = first * _power(table, 2, c) - second * _power(table, 2, c + 2)
    if weight:
        total += weight * ONE * _power(table, 2, c + 4)
    value = (total + (1 << 15)) >> 16
    return value, (a & 1, b & 1, c & 1)


# ----------------------------------------------------------------------------
# Sign flips
# ----------------------------------------------------------------------------

def bits3(value):
    return (value & 1, (value >> 1) & 1, (value >> 2) & 1)


def flip_applies(coefficient_parity, sign, flip):
    """True when a tile negates a coefficient of this parity."""
    sign_bits = bits3(sign)
    flip_bits = bits3(flip)
    negate = 0
    for axis in range(3):
        negate ^= coefficient_parity[axis] & (sign_bits[axis] ^ flip_bits[axis])
    return bool(negate)


# ----------------------------------------------------------------------------
# Operator schedule and operator store layout
# ----------------------------------------------------------------------------

class Layout:
    """Step, lane and operator store word geometry for one LANES value."""

    def __init__(self, lanes):
        if not 2 <= lanes <= 5:
            raise ValueError("LANES must be 2 to 5")
        self.lanes = lanes
        self.steps = math.ceil(COMPONENTS / lanes)
        self.steps_per_word = 128 // (21 * lanes)
        self.class_words = math.ceil(COMPONENTS * self.steps / self.steps_per_word)
        self.cycles_per_translation = COMPONENTS * self.steps
        self.class_beats = math.ceil(self.class_words / 2)

    def element(self, step, lane):
        return self.lanes * step + lane

    def place(self, output, step, lane):
        """Word, and bit of the coefficient, for output j, step s, lane l."""
        number = self.steps * output + step
        word = number // self.steps_per_word
        position = number % self.steps_per_word
        low = 21 * (self.lanes * position + lane)
        return word, low


def encode_class(coefficients, parities, layout):
    """Operator store words of one class from C[j][i] and its parities."""
    words = [0] * layout.class_words
    for output in range(COMPONENTS):
        for step in range(layout.steps):
            for lane in range(layout.lanes):
                element = layout.element(step, lane)
                if element >= COMPONENTS:
                    continue
                word, low = layout.place(output, step, lane)
                coefficient = coefficients[output][element]
                if not -(1 << 17) <= coefficient < (1 << 17):
                    raise ValueError("coefficient does not fit 18 bits")
                px, py, pz = parities[output][element]
                packed = to_unsigned(coefficient, COEFFICIENT_BITS)
                packed |= (px | (py << 1) | (pz << 2)) << COEFFICIENT_BITS
                words[word] |= packed << low
    return words


def decode_class(words, layout):
    """C[j][i] and parities from the operator store words of one class."""
    if len(words) != layout.class_words:
        raise ValueError("class has the wrong number of words")
    coefficients = [[0] * COMPONENTS for _ in range(COMPONENTS)]
    parities = [[(0, 0, 0)] * COMPONENTS for _ in range(COMPONENTS)]
    for output in range(COMPONENTS):
        for step in range(layout.steps):
            for lane in range(layout.lanes):
                element = layout.element(step, lane)
                if element >= COMPONENTS:
                    continue
                word, low = layout.place(output, step, lane)
                packed = field(words[word], low, 21)
                coefficients[output][element] = to_signed(packed, COEFFICIENT_BITS)
                parities[output][element] = bits3(packed >> COEFFICIENT_BITS)
    return coefficients, parities


# ----------------------------------------------------------------------------
# M2L target set
# ----------------------------------------------------------------------------

def _build_classes():
    classes = []
    for key in range(64):
        vector = (key % 4, (key // 4) % 4, key // 16)
        if max(vector) <= 1:
            continue
        classes.append(vector)
    return tuple(classes)


M2L_CLASSES = _build_classes()


def class_offsets(class_vector):
    """Offsets of one class in schedule order, x fastest."""
    choices = []
    for magnitude in class_vector:
        if magnitude in (1, 2):
            choices.append((magnitude, -magnitude))
        else:
            choices.append((magnitude,))
    offsets = []
    for oz in choices[2]:
        for oy in choices[1]:
            for ox in choices[0]:
                offsets.append((ox, oy, oz))
    return offsets


def m2l_schedule():
    """(class number, offset) for the 189 translations of a target set."""
    schedule = []
    for number, class_vector in enumerate(M2L_CLASSES):
        for offset in class_offsets(class_vector):
            schedule.append((number, offset))
    return schedule


def offset_sign(offset):
    return sum(1 << axis for axis in range(3) if offset[axis] < 0)


def brick_address(position):
    return position[0] + 6 * position[1] + 36 * position[2]


def m2l_source(tile, offset):
    """Brick address that tile t reads for an offset."""
    octant = bits3(tile)
    position = []
    for axis in range(3):
        element = -offset[axis] if octant[axis] else offset[axis]
        position.append(2 + octant[axis] + element)
    return brick_address(position)


# ----------------------------------------------------------------------------
# Coefficients of the generated operators
# ----------------------------------------------------------------------------

def shift_coefficients(vector, downward):
    """M2M (downward False) or L2L (downward True) coefficients and parities."""
    table = vector_powers(vector)
    coefficients = [[0] * COMPONENTS for _ in range(COMPONENTS)]
    parities = [[(0, 0, 0)] * COMPONENTS for _ in range(COMPONENTS)]
    for output in range(COMPONENTS):
        for element in range(COMPONENTS):
            if downward:
                pair = (ALPHA[element], ALPHA[output])
            else:
                pair = (ALPHA[output], ALPHA[element])
            coefficients[output][element], parities[output][element] = traceless(*pair, table)
    return coefficients, parities


def p2m_coefficients(positions):
    """C[j][i] = g(alpha(j), 0) of the position of particle i."""
    tables = [vector_powers(position) for position in positions]
    return [[traceless(ALPHA[output], (0, 0, 0), tables[element])[0] for element in range(COMPONENTS)]
            for output in range(COMPONENTS)]


def l2p_coefficients(positions, pass_number):
    """C[j][i] = g(alpha(i), e) of the position of particle j, e = 0 or the unit vector of the pass."""
    delta = (0, 0, 0) if pass_number == 0 else UNIT[pass_number - 1]
    coefficients = []
    for output in range(COMPONENTS):
        table = vector_powers(positions[output])
        coefficients.append([traceless(ALPHA[element], delta, table)[0] for element in range(COMPONENTS)])
    return coefficients


# ----------------------------------------------------------------------------
# Contraction
# ----------------------------------------------------------------------------

def contract(accumulator, coefficients, parities, operand, sign, flip):
    """Add one translation to a tile's 25 sums, modulo 2^64."""
    for output in range(COMPONENTS):
        total = accumulator[output]
        row = coefficients[output]
        row_parity = parities[output] if parities is not None else None
        for element in range(COMPONENTS):
            coefficient = row[element]
            if coefficient == 0:
                continue
            if row_parity is not None and flip_applies(row_parity[element], sign, flip):
                coefficient = -coefficient
            total += coefficient * to_signed(operand[element], OPERAND_BITS)
        accumulator[output] = to_signed(total, SUM_BITS)


# ----------------------------------------------------------------------------
# Stream formats
# ----------------------------------------------------------------------------

def pack_tensor_word(components):
    word = 0
    for column, value in enumerate(components):
        word |= to_unsigned(value, OPERAND_BITS) << (24 * column)
    return word


def unpack_tensor_word(word):
    return [to_signed(field(word, 24 * column, 24), OPERAND_BITS) for column in range(5)]


def pack_particle_word(particle):
    word = 0
    for column, value in enumerate(particle):
        word |= to_unsigned(value, OPERAND_BITS) << (24 * column)
    return word


def unpack_particle_word(word):
    return tuple(to_signed(field(word, 24 * column, 24), OPERAND_BITS) for column in range(4))


def words_to_beats(words):
    beats = []
    for first in range(0, len(words), 2):
        beat = words[first]
        if first + 1 < len(words):
            beat |= words[first + 1] << 128
        beats.append(beat)
    return beats


def beats_to_words(beats, count):
    words = []
    for beat in beats:
        words.append(field(beat, 0, 128))
        words.append(field(beat, 128, 128))
    return words[:count]


def brick_beats(tensor):
    """Three input beats of one tensor of a brick LOAD."""
    words = [pack_tensor_word(tensor[5 * word:5 * word + 5]) for word in range(5)]
    return [words[0] | (words[1] << 128), words[2] | (words[3] << 128), words[4]]


def pdata_beats(particles):
    return words_to_beats([pack_particle_word(particle) for particle in particles])


def output_beats(results):
    """The 20 output beats from eight tiles' 25 results."""
    words = []
    for tile in range(TILES):
        for group in range(5):
            words.append(pack_tensor_word(results[tile][5 * group:5 * group + 5]))
    return words_to_beats(words)


# ----------------------------------------------------------------------------
# Descriptors
# ----------------------------------------------------------------------------

def descriptor(op, level=0, target=0, address=0, count=0, vector=(0, 0, 0)):
    """The four words of a descriptor."""
    word0 = (op & 15) | ((level & 15) << 4) | ((target & 3) << 8)
    if op == OP_LOAD:
        word1 = (address & 255) | ((count & 511) << 8)
        return [word0, word1, 0, 0]
    return [word0] + [to_unsigned(element, 24) for element in vector]


class Descriptor:
    def __init__(self, words):
        self.words = [word & 0xFFFFFFFF for word in words]
        self.op = field(self.words[0], 0, 4)
        self.level = field(self.words[0], 4, 4)
        self.target = field(self.words[0], 8, 2)
        self.address = field(self.words[1], 0, 8)
        self.count = field(self.words[1], 8, 9)
        self.vector = tuple(to_signed(self.words[axis], 24) for axis in (1, 2, 3))


class MemoryImage:
    """Brick, pdata and the operator classes of an M2L target set."""

    def __init__(self):
        self.brick = [[0] * COMPONENTS for _ in range(256)]
        self.pdata = [(0, 0, 0, 0) for _ in range(256)]
        self.classes = None


class Result:
    """Sums, rounded results, saturation flags and output beats of a descriptor."""

    def __init__(self, sums, shift):
        self.sums = sums
        self.shift = shift
        self.results = []
        self.saturated = []
        for tile in range(TILES):
            pairs = [round_result(value, shift) for value in sums[tile]]
            self.results.append([value for value, _ in pairs])
            self.saturated.append([flag for _, flag in pairs])
        self.beats = output_beats(self.results)

    @property
    def saturated_count(self):
        return sum(sum(row) for row in self.saturated)


def register_map_id(lanes):
    """ID register: LANES in bits 7:0, the same in every release."""
    return (ID_BASE << 8) | (lanes & 255)


def status_revision(revision=REVISION):
    """STATUS bits 31:28: the map revision, 0 before release 1.2."""
    return (revision & 15) << 28


def undefined_op(op):
    """OP 6 to 15 completes at once and sets ILLEGAL_OP."""
    return op not in (OP_LOAD,) + OPERATORS


def completion_flags(op, revision=REVISION):
    """STATUS flags set when a descriptor completes, apart from SATURATED and FRAMING."""
    flags = STATUS_DONE
    if revision >= 1 and undefined_op(op):
        flags |= STATUS_ILLEGAL_OP
    return flags


def flag_mask(revision=REVISION):
    """STATUS flags (RW1C) and their IRQ_ENABLE bits."""
    mask = STATUS_CORE_RESET | STATUS_SATURATED | STATUS_DONE | STATUS_FRAMING
    if revision >= 1:
        mask |= STATUS_ILLEGAL_OP
    return mask


def interrupt(status, enable, revision=REVISION):
    """Level of axil_irq."""
    return bool(status & enable & flag_mask(revision))


def status_after_write(status, data, set_flags, revision=REVISION):
    """Flags after a STATUS write of data in the cycle that sets set_flags; a set wins."""
    mask = flag_mask(revision)
    return ((status & ~(data & mask)) | (set_flags & mask)) & mask


def translations(op):
    """Translations a descriptor issues (BATCHES)."""
    return {OP_P2M: 8, OP_M2M: 8, OP_M2L: 189, OP_L2L: 1, OP_L2P: 8}.get(op, 0)


def operator_sums(words, image, lanes):
    """The 64-bit sums of each tile for one operator descriptor."""
    desc = Descriptor(words)
    layout = Layout(lanes)
    sums = [[0] * COMPONENTS for _ in range(TILES)]

    if desc.op == OP_M2L:
        decoded = [decode_class(class_words, layout) for class_words in image.classes]
        for number, offset in m2l_schedule():
            coefficients, parities = decoded[number]
            sign = offset_sign(offset)
            for tile in range(TILES):
                operand = image.brick[m2l_source(tile, offset)]
                contract(sums[tile], coefficients, parities, operand, sign, tile)

    elif desc.op == OP_M2M:
        coefficients, parities = shift_coefficients(desc.vector, downward=False)
        for octant in range(8):
            for tile in range(TILES):
                operand = image.brick[8 * tile + octant]
                contract(sums[tile], coefficients, parities, operand, octant, 0)

    elif desc.op == OP_L2L:
        coefficients, parities = shift_coefficients(desc.vector, downward=True)
        for tile in range(TILES):
            contract(sums[tile], coefficients, parities, image.brick[0], 0, tile)

    elif desc.op == OP_P2M:
        for tile in range(TILES):
            particles = image.pdata[25 * tile:25 * tile + 25]
            coefficients = p2m_coefficients([particle[:3] for particle in particles])
            charges = [particle[3] for particle in particles]
            contract(sums[tile], coefficients, None, charges, 0, 0)

    elif desc.op == OP_L2P:
        for tile in range(TILES):
            particles = image.pdata[25 * tile:25 * tile + 25]
            coefficients = l2p_coefficients([particle[:3] for particle in particles], desc.target)
            contract(sums[tile], coefficients, None, image.brick[tile], 0, 0)

    else:
        raise ValueError("not an operator descriptor")

    return sums


def execute(words, image, scales, lanes):
    """Run one operator descriptor on a memory image; returns a Result."""
    desc = Descriptor(words)
    return Result(operator_sums(words, image, lanes), scales[desc.level] & 63)


# ----------------------------------------------------------------------------
# Engine at its streams
# ----------------------------------------------------------------------------

class Engine:
    """Descriptors in queue order against the input stream, giving output transfers."""

    def __init__(self, lanes, image=None):
        self.layout = Layout(lanes)
        self.lanes = lanes
        self.image = image if image is not None else MemoryImage()
        self.scales = [0] * 16
        self.transfers = []
        self.completed = 0
        self.batches = 0
        self.saturated = False
        self.framing = False
        self.illegal_op = False

    def _take(self, stream, beats):
        """The next input transfer of the given length, checking in_last."""
        taken = []
        for number in range(beats):
            data, last = next(stream)
            if last != (number == beats - 1):
                self.framing = True
            taken.append(data)
        return taken

    def run(self, descriptors, input_beats):
        """Run descriptors; input_beats is a list of (data, in_last)."""
        stream = iter(input_beats)
        for words in descriptors:
            desc = Descriptor(words)
            if desc.op == OP_LOAD:
                self._load(desc, stream)
            elif desc.op in OPERATORS:
                if desc.op == OP_M2L:
                    self.image.classes = [
                        beats_to_words(self._take(stream, self.layout.class_beats),
                                       self.layout.class_words)
                        for _ in range(CLASS_COUNT)]
                result = execute(words, self.image, self.scales, self.lanes)
                self.transfers.append(result)
                self.batches += translations(desc.op)
                self.saturated |= result.saturated_count > 0
            elif undefined_op(desc.op):
                self.illegal_op = True
            self.completed += 1
        remaining = list(stream)
        return remaining

    def _load(self, desc, stream):
        if desc.count == 0 or desc.count > 256:
            return
        if desc.target == TARGET_BRICK:
            beats = self._take(stream, 3 * desc.count)
            for number in range(desc.count):
                first, second, third = beats[3 * number:3 * number + 3]
                words = [field(first, 0, 128), field(first, 128, 128),
                         field(second, 0, 128), field(second, 128, 128),
                         field(third, 0, 128)]
                tensor = []
                for word in words:
                    tensor.extend(unpack_tensor_word(word))
                self.image.brick[(desc.address + number) & 255] = tensor
        elif desc.target == TARGET_PDATA:
            beats = self._take(stream, math.ceil(desc.count / 2))
            words = beats_to_words(beats, desc.count)
            for number, word in enumerate(words):
                self.image.pdata[(desc.address + number) & 255] = unpack_particle_word(word)
        else:
            raise ValueError("LOAD target %d has no defined behaviour" % desc.target)

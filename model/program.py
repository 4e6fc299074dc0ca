from functools import lru_cache

from model.assembler import M, Q, Y, Builder, Word, blank_rams, imm, materialize, reorder, schedule_pads
from model.engine import (
    CHANNEL8, CORR, D_CARRIER, D_CODE, D_DENOMINATOR, D_NUMERATOR, FILT, FIXED, FOR, GAIN, GAIN_ROW,
    INDEX_C, INDEX_K, SAT, STATE, Engine, program_start, update_length,
)

POSITION = -12
VELOCITY = -24
RANGE = -18
RANGE_RATE = -26
RESIDUAL = -12
UNIT = -30
CHANNEL_BLOCK = 128
CONSTANTS = 96


def filt(name, base, exponent, mode=FIXED):
    return Word(name, FILT, base, exponent, mode)


def constant(name, offset, exponent):
    return Word(name, SAT, CONSTANTS + offset, exponent)


def channel_word(name, offset, exponent):
    return Word(name, FILT, CHANNEL_BLOCK + offset, exponent, CHANNEL8)


AXES = ("x", "y", "z")

# filter state
POSITIONS = [filt(f"position {axis}", index, POSITION) for index, axis in enumerate(AXES)]
VELOCITIES = [filt(f"velocity {axis}", 3 + index, VELOCITY) for index, axis in enumerate(AXES)]
BIAS = filt("clock bias", 6, RANGE)
DRIFT = filt("clock drift", 7, RANGE_RATE)
STATE_WORD = filt("state", 0, 0, STATE)

# per-channel results
LINE_OF_SIGHT = [channel_word(f"line of sight {axis}", index, UNIT) for index, axis in enumerate(AXES)]
PREDICTED_RANGE = channel_word("predicted range", 3, RANGE)
PREDICTED_RATE = channel_word("predicted range rate", 4, RANGE_RATE)
REPLICA_RANGE = channel_word("replica range", 5, RANGE)
APPLIED_CODE_WORD = channel_word("applied code word", 6, 0)
RANGE_OFFSET = channel_word("range offset", 7, -27)

# satellite data, active half
SATELLITE_POSITIONS = [Word(f"satellite position {axis}", SAT, index, POSITION, CHANNEL8)
                       for index, axis in enumerate(AXES)]
SATELLITE_VELOCITIES = [Word(f"satellite velocity {axis}", SAT, 3 + index, VELOCITY, CHANNEL8)
                        for index, axis in enumerate(AXES)]
SATELLITE_CLOCK = Word("satellite clock", SAT, 6, RANGE, CHANNEL8)
SATELLITE_CLOCK_RATE = Word("satellite clock rate", SAT, 7, RANGE_RATE, CHANNEL8)

# processor constants, both satellite halves
TICK = constant("tick length", 0, -38)
MU_TICK = constant("mu times tick", 1, 10)
J2_TERM = constant("J2 term", 2, 6)
J2_TERM_5 = constant("J2 term times 5", 3, 14)
CODE_SCALE = constant("code residual scale", 4, -16)
FREQUENCY_SCALE = constant("frequency residual scale", 5, -16)
CODE_NOMINAL = constant("nominal code word", 6, -16)
CARRIER_BASE = constant("carrier base word", 7, -16)
CODE_RATE_GAIN = constant("code rate gain", 8, -22)
CODE_RANGE_GAIN = constant("code range gain", 9, -5)
CARRIER_GAIN = constant("carrier rate gain", 10, -14)
REPLICA_STEP = constant("replica range step", 11, -40)
# correlation words
CORRELATION_NAMES = ("IE", "QE", "IP", "QP", "IL", "QL")
CODE_RESIDUAL = Word("code residual", CORR, 6, RESIDUAL, CHANNEL8)
FREQUENCY_RESIDUAL = Word("frequency residual", CORR, 7, RESIDUAL, CHANNEL8)
GAIN_CODE = Word("gain, code column", GAIN, 0, -4, GAIN_ROW)
GAIN_FREQUENCY = Word("gain, frequency column", GAIN, 1, -4, GAIN_ROW)


class Scratch:
    def __init__(self, start, end):
        self.start = start
        self.end = end
        self.next = start
        self.words = []

    def __call__(self, name, exponent):
        if self.next >= self.end:
            raise ValueError("scratch area full")
        word = filt(name, self.next, exponent)
        self.next += 1
        self.words.append(word)
        return word

    def restart(self):
        self.next = self.start


SCRATCH = Scratch(16, CHANNEL_BLOCK)


def coarse(word, exponent):
    return Word(word.name + " coarse", word.source, word.base, exponent, word.mode)


def half(builder):
    builder.mul(imm(30, -30), imm(29, -30))


def correlation(name, mode, offset):
    return Word(name, CORR, CORRELATION_NAMES.index(name) + offset, 0, mode)


def correlation_products(p, mode, offset, copy_in_phase, copy_quadrature):
    early_i, early_q, prompt_i, prompt_q, late_i, late_q = (
        correlation(name, mode, offset) for name in CORRELATION_NAMES)

    p.ldx(prompt_i)
    p.wrb(copy_in_phase)
    p.ldx(prompt_q)
    p.wrb(copy_quadrature)

    p.mul(early_i(), early_i())
    p.mac(early_q(), early_q())
    p.msu(late_i(), late_i())
    p.msu(late_q(), late_q())
    p.wrb_register(D_NUMERATOR, 0)

    p.mul(early_i(), early_i())
    p.mac(early_q(), early_q())
    p.mac(late_i(), late_i())
    p.mac(late_q(), late_q())
    p.wrb_register(D_DENOMINATOR, 0)


def discriminator(p):
    copy_in_phase = SCRATCH("prompt I copy", 0)
    copy_quadrature = SCRATCH("prompt Q copy", 0)
    previous_i = correlation("IP", CHANNEL8, 0)(previous=True)
    previous_q = correlation("QP", CHANNEL8, 0)(previous=True)

    # channel 0 before the loop, each pass then prepares the next channel
    correlation_products(p, FIXED, 0, copy_in_phase, copy_quadrature)
    p.for_loop(0, INDEX_C)
    p.div(0)

    # cross and dot against the previous buffer
    p.mul(previous_i, copy_quadrature())
    p.msu(previous_q, copy_in_phase())
    p.wrb_register(D_NUMERATOR, 0)
    p.mul(previous_i, copy_in_phase())
    p.mac(previous_q, copy_quadrature())
    p.wrb_register(D_DENOMINATOR, 0)

    # code residual
    p.mul(Q(-31), CODE_SCALE(), wait=True)
    p.wrb(CODE_RESIDUAL, zero_invalid=True)
    p.div(1)

    correlation_products(p, CHANNEL8, 8, copy_in_phase, copy_quadrature)

    # frequency residual
    p.mul(Q(-31), FREQUENCY_SCALE(), wait=True)
    p.wrb(FREQUENCY_RESIDUAL, zero_invalid=True)
    p.next_loop(INDEX_C)


def measurement_update(p):
    p.for_loop(8, INDEX_K)
    p.ldx(STATE_WORD)
    p.for_loop(0, INDEX_C)
    p.mac(GAIN_CODE(), CODE_RESIDUAL())
    p.mac(GAIN_FREQUENCY(), FREQUENCY_RESIDUAL())
    p.next_loop(INDEX_C)
    p.wrb(STATE_WORD)
    p.next_loop(INDEX_K)


class Newton:
    def __init__(self, prefix):
        self.t = [SCRATCH(f"{prefix} y squared {n}", UNIT) for n in range(3)]
        self.g = [SCRATCH(f"{prefix} correction 0", UNIT)] + [SCRATCH(f"{prefix} correction {n}", -38)
                                                              for n in (1, 2)]
        self.y = [SCRATCH(f"{prefix} y {n}", UNIT) for n in (1, 2, 3)]
        self.y_shifted = [SCRATCH(f"{prefix} y {n} shifted", -26) for n in (1, 2)]
        self.sigma = [SCRATCH(f"{prefix} pair sum {n}", -38) for n in (1, 2)]
        self.delta = [SCRATCH(f"{prefix} pair difference {n}", -38) for n in (1, 2)]
        self.pairs = [None, None, None]

    def square(self, p, n):
        if n == 0:
            p.mul(Y, Y)
        else:
            p.mul(self.y[n - 1](), self.y[n - 1]())
        p.wrb(self.t[n])

    def correction(self, p, n, restore=False):
        half(p)
        p.msu(M, self.t[n](exponent=-31))
        if n == 0:
            p.wrb(self.g[n])
        else:
            y = self.y[n - 1]
            self.pairs[n] = p.form_pair(self.g[n], coarse(y, -20), self.y_shifted[n - 1],
                                        self.sigma[n - 1], self.delta[n - 1], restore=restore)

    def update(self, p, n, store=True):
        if n == 0:
            p.mul(Y, imm(30, -30))
            p.mac(Y, self.g[0]())
        else:
            p.mul(self.y[n - 1](), imm(30, -30))
            p.pair_product(self.pairs[n])
        if store:
            p.wrb(self.y[n])
        if n < 2:
            p.wrb(self.y_shifted[n])


def channel_predictions(p):
    newton = Newton("channel")
    range_squared = SCRATCH("channel range squared", 8)
    normalized = [SCRATCH(f"normalized difference {axis}", -24) for axis in AXES]
    normalized_shifted = [SCRATCH(f"normalized difference {axis} shifted", -38) for axis in AXES]
    velocity_difference = [SCRATCH(f"velocity difference {axis}", -16) for axis in AXES]
    dot_sigma = [SCRATCH(f"velocity pair sum {axis}", 0) for axis in AXES]
    dot_delta = [SCRATCH(f"velocity pair difference {axis}", 0) for axis in AXES]
    dot = SCRATCH("velocity dot normalized difference", -11)
    dot_shifted = SCRATCH("velocity dot shifted", -25)
    code_step = SCRATCH("code word step", -16)
    replica_step = SCRATCH("replica range step", RANGE)
    clock_rate = SCRATCH("clock rate difference", RANGE_RATE)
    root_m = SCRATCH("m times y2", -29)
    root_m_shifted = SCRATCH("m times y2 shifted", -26)
    root_sigma = SCRATCH("root pair sum", -38)
    root_delta = SCRATCH("root pair difference", -38)
    root = SCRATCH("square root of m", -29)
    los_sigma = [SCRATCH(f"line of sight pair sum {axis}", UNIT) for axis in AXES]
    los_delta = [SCRATCH(f"line of sight pair difference {axis}", UNIT) for axis in AXES]
    rate_sigma = SCRATCH("range rate pair sum", UNIT)
    rate_delta = SCRATCH("range rate pair difference", UNIT)
    geometric_rate = SCRATCH("geometric range rate", RANGE_RATE)

    p.for_loop(0, INDEX_C)

    # range squared from both positions, so SEED needs no difference first
    for index in range(3):
        satellite, receiver = SATELLITE_POSITIONS[index](1), POSITIONS[index](1)
        (p.mul if index == 0 else p.mac)(satellite, satellite)
        p.msu(satellite, receiver)
        p.msu(satellite, receiver)
        p.mac(receiver, receiver)
    p.wrb(range_squared)

    # replica: word applied over the last interval
    p.ldx(CODE_NOMINAL)
    p.mac(APPLIED_CODE_WORD(), imm(31, -32))
    p.mac(APPLIED_CODE_WORD(), imm(31, -32))
    p.wrb(code_step)
    p.ldx(DRIFT)
    p.sbx(SATELLITE_CLOCK_RATE)
    p.wrb(clock_rate)

    p.seed(range_squared)
    for index in range(3):
        p.ldx(SATELLITE_VELOCITIES[index])
        p.sbx(VELOCITIES[index])
        p.wrb(velocity_difference[index])
    p.mul(code_step(), REPLICA_STEP())
    p.wrb(replica_step)

    newton.square(p, 0)

    # Q = 2^(E+8) for the range
    p.mul(imm(16, 0), imm(0, 0))
    p.wrb_register(D_NUMERATOR, 0)
    p.mul(imm(20, 0), imm(19, 0))
    p.wrb_register(D_DENOMINATOR, 0, add_e=True)
    for index in range(3):
        p.ldx(SATELLITE_POSITIONS[index])
        p.sbx(POSITIONS[index])
        p.wrb(normalized[index], add_e=True)
    p.ldx(REPLICA_RANGE)
    p.adx(replica_step)
    p.wrb(REPLICA_RANGE)

    newton.correction(p, 0)
    p.div(0)
    for index in range(3):
        p.ldx(normalized[index])
        p.wrb(normalized_shifted[index])

    newton.update(p, 0)
    pairs = [p.form_pair_separate(normalized[index], velocity_difference[index], dot_sigma[index], dot_delta[index])
             for index in range(3)]

    newton.square(p, 1)
    p.pair_start(pairs[0])
    p.pair_product(pairs[1])
    p.pair_product(pairs[2])
    p.wrb(dot)
    p.wrb(dot_shifted)

    newton.correction(p, 1)
    newton.update(p, 1)

    newton.square(p, 2)
    p.mul(M, newton.y[1]())
    p.wrb(root_m)
    p.wrb(root_m_shifted)

    newton.correction(p, 2, restore=True)
    root_pair = p.form_pair(newton.g[2], coarse(root_m, -20), root_m_shifted, root_sigma, root_delta,
                            restore=False)

    newton.update(p, 2, store=False)
    y3 = newton.y[2]
    los_pairs = [p.form_pair(y3, normalized[index], normalized_shifted[index], los_sigma[index], los_delta[index])
                 for index in range(3)]
    rate_pair = p.form_pair(y3, dot, dot_shifted, rate_sigma, rate_delta, restore=False)

    # sqrt(m) = m y3, with the same correction
    p.mul(root_m(), imm(30, -31))
    p.mac(root_m(), imm(30, -31))
    p.pair_product(root_pair)
    p.wrb(root)

    # pseudorange: Q = 2^(E+8) is taken twice and booked at 2^-5, so 2 z Q is sqrt(m) 2^(E+4) at 2^-34 m
    p.mul(root(), Q(-5), wait=True)
    p.mac(root(), Q(-5))
    p.adx(BIAS)
    p.sbx(SATELLITE_CLOCK)
    p.wrb(PREDICTED_RANGE)
    p.sbx(REPLICA_RANGE)
    p.wrb(RANGE_OFFSET)

    p.pair_start(rate_pair)
    p.wrb(geometric_rate, times=-4)
    for index in range(3):
        p.pair_start(los_pairs[index])
        p.wrb(LINE_OF_SIGHT[index], times=-4)

    # rate words
    p.ldx(CODE_NOMINAL)
    p.mac(geometric_rate(0), CODE_RATE_GAIN())
    p.mac(clock_rate(0), CODE_RATE_GAIN())
    # window 2 limits the offset to 16 m, so the word stays within 2^15 of nominal and the code step is exact
    p.mac(RANGE_OFFSET(), CODE_RANGE_GAIN())
    p.wrb_rate(D_CODE)
    p.wrb(APPLIED_CODE_WORD)
    p.ldx(CARRIER_BASE)
    p.mac(geometric_rate(1), CARRIER_GAIN())
    p.mac(clock_rate(1), CARRIER_GAIN())
    p.wrb_rate(D_CARRIER)
    p.ldx(geometric_rate)
    p.adx(clock_rate)
    p.wrb(PREDICTED_RATE)

    p.next_loop(INDEX_C)


def propagation(p):
    # the channel loop is finished, so its scratch words are reused
    SCRATCH.restart()
    newton = Newton("orbit")
    radius_squared = SCRATCH("radius squared", 8)
    position_step = [SCRATCH(f"position step {axis}", POSITION) for axis in AXES]
    bias_step = SCRATCH("clock bias step", RANGE)
    pull = [SCRATCH(f"mu tick times {axis}", 36) for axis in AXES]
    pull_1 = [SCRATCH(f"mu tick times {axis}, 2^-E", 6) for axis in AXES]
    pull_2 = [SCRATCH(f"mu tick times {axis}, 2^-2E", -10) for axis in AXES]
    pull_3 = [SCRATCH(f"mu tick times {axis}, 2^-3E", -25) for axis in AXES]
    pull_3_shifted = [SCRATCH(f"mu tick times {axis}, 2^-3E shifted", -43) for axis in AXES]
    height = SCRATCH("z scaled by 2^-E", -24)
    height_squared = SCRATCH("z squared scaled by 2^-2E", -19)
    height_squared_shifted = SCRATCH("z squared shifted", -33)
    t1_scaled = SCRATCH("y1 squared scaled by 2^-E", -56)
    t1_scaled_2 = SCRATCH("y1 squared scaled by 2^-2E", -72)
    latitude_sigma = SCRATCH("latitude pair sum", UNIT)
    latitude_delta = SCRATCH("latitude pair difference", UNIT)
    latitude = SCRATCH("z squared over r squared", -29)
    latitude_shifted = SCRATCH("z squared over r squared shifted", -40)
    j2 = SCRATCH("J2 factor", -46)
    j2_5 = SCRATCH("J2 factor times 5", -31)
    j2_sigma = SCRATCH("J2 pair sum", -31)
    j2_delta = SCRATCH("J2 pair difference", -31)
    correction = [SCRATCH("J2 correction, x and y", -28), SCRATCH("J2 correction, z", -28)]
    correction_sigma = [SCRATCH(f"J2 correction pair sum {axis}", -28) for axis in AXES]
    correction_delta = [SCRATCH(f"J2 correction pair difference {axis}", -28) for axis in AXES]
    pull_j2 = [SCRATCH(f"gravity numerator {axis}", -25) for axis in AXES]
    pull_j2_shifted = [SCRATCH(f"gravity numerator {axis} shifted", -40) for axis in AXES]
    y3_shifted = SCRATCH("orbit y3 shifted", -45)
    y3_squared = SCRATCH("orbit y3 squared", -29)
    cube_sigma = SCRATCH("cube pair sum", -29)
    cube_delta = SCRATCH("cube pair difference", -29)
    y3_cube = SCRATCH("orbit y3 cubed", UNIT)
    gravity_sigma = [SCRATCH(f"gravity pair sum {axis}", UNIT) for axis in AXES]
    gravity_delta = [SCRATCH(f"gravity pair difference {axis}", UNIT) for axis in AXES]
    velocity_step = [SCRATCH(f"velocity step {axis}", VELOCITY) for axis in AXES]

    p.mul(POSITIONS[0](1), POSITIONS[0](1))
    p.mac(POSITIONS[1](1), POSITIONS[1](1))
    p.mac(POSITIONS[2](1), POSITIONS[2](1))
    p.wrb(radius_squared)
    for index in range(3):
        p.mul(VELOCITIES[index](1), TICK())
        p.wrb(position_step[index])
    p.mul(DRIFT(1), TICK())
    p.wrb(bias_step)
    for index in range(3):
        p.mul(MU_TICK(), POSITIONS[index](1))
        p.wrb(pull[index])

    p.seed(radius_squared)

    newton.square(p, 0)
    p.ldx(POSITIONS[2])
    p.wrb(height, add_e=True)
    for index in range(3):
        p.mul(pull[index](), imm(30, -30))
        p.wrb(pull_1[index], add_e=True)

    newton.correction(p, 0)
    p.mul(height(), height())
    p.wrb(height_squared)
    p.wrb(height_squared_shifted)
    for index in range(3):
        p.ldx(pull_1[index])
        p.wrb(pull_2[index], add_e=True)

    newton.update(p, 0)
    for index in range(3):
        p.ldx(pull_2[index])
        p.wrb(pull_3[index], add_e=True)

    # J2 factor from y1, which is accurate enough for a term of 4e-5
    newton.square(p, 1)
    p.wrb(t1_scaled, add_e=True)
    latitude_pair = p.form_pair(newton.t[1], height_squared, height_squared_shifted, latitude_sigma,
                                latitude_delta, restore=False)
    for index in range(3):
        p.mul(pull_3[index](), imm(30, -30))
        p.wrb(pull_3_shifted[index])

    newton.correction(p, 1)
    p.pair_start(latitude_pair)
    p.wrb(latitude, times=-8)
    p.wrb(latitude_shifted, times=-8)
    p.ldx(t1_scaled)
    p.wrb(t1_scaled_2, add_e=True)

    newton.update(p, 1)
    p.mul(J2_TERM(), t1_scaled_2(1))
    p.wrb(j2, times=-8)
    p.mul(J2_TERM_5(), t1_scaled_2(1))
    p.wrb(j2_5, times=-8)
    j2_pair = p.form_pair(j2_5, latitude, latitude_shifted, j2_sigma, j2_delta, restore=False, times=-8)

    newton.square(p, 2)
    correction_pairs = []
    for variant, axes in ((0, (0, 1)), (1, (2,))):
        p.ldx(j2)
        if variant:
            p.adx(j2)
            p.adx(j2)
        p.pair_product(j2_pair, sign=-1)
        p.wrb(correction[variant])
        for index in axes:
            correction_pairs.append(p.form_pair(correction[variant], pull_3[index], pull_3_shifted[index],
                                                correction_sigma[index], correction_delta[index]))

    newton.correction(p, 2)

    newton.update(p, 2)
    p.wrb(y3_shifted)
    for index in range(3):
        p.mul(pull_3[index](), imm(30, -30))
        p.pair_product(correction_pairs[index])
        p.wrb(pull_j2[index])
        p.wrb(pull_j2_shifted[index])

    # y3^3 scales mu tick x (1 + J2) 2^-3E into the velocity step
    y3 = newton.y[2]
    p.mul(y3(), y3())
    p.wrb(y3_squared)
    cube_pair = p.form_pair(y3_squared, y3, y3_shifted, cube_sigma, cube_delta, restore=False)

    p.pair_start(cube_pair)
    p.wrb(y3_cube)
    gravity_pairs = [p.form_pair(y3_cube, pull_j2[index], pull_j2_shifted[index], gravity_sigma[index],
                                 gravity_delta[index]) for index in range(3)]

    for index in range(3):
        p.pair_start(gravity_pairs[index])
        p.wrb(velocity_step[index], times=-12)

    # state at the next tick
    for index in range(3):
        p.ldx(VELOCITIES[index])
        p.sbx(velocity_step[index])
        p.wrb(VELOCITIES[index])
    for index in range(3):
        p.ldx(POSITIONS[index])
        p.adx(position_step[index])
        p.wrb(POSITIONS[index])
    p.ldx(BIAS)
    p.adx(bias_step)
    p.wrb(BIAS)


def scheduled(p, write):
    start = len(p.operations)
    write(p)
    body = p.operations[start:]
    loop = body[0].code == FOR
    inner = body[1:-1] if loop else body
    inner = reorder(inner)
    p.operations[start:] = [body[0]] + inner + [body[-1]] if loop else inner


def build():
    p = Builder()
    p.phase("discriminator")
    discriminator(p)
    p.phase("measurement update")
    measurement_update(p)
    p.phase("predictions and rate words")
    scheduled(p, channel_predictions)
    p.phase("propagation")
    scheduled(p, propagation)
    p.phase("load")
    p.load()
    return p


BUILDER = build()
PROGRAM = BUILDER.operations


@lru_cache(maxsize=None)
def pads():
    return tuple(schedule_pads(PROGRAM))


def assemble():
    return [operation.encode() for operation in materialize(PROGRAM, pads())[0]]


def phase_cycles(num_channels):
    words, origin = materialize(PROGRAM, pads())
    engine = Engine(num_channels)
    start = program_start(0, num_channels)
    result = engine.run([operation.encode() for operation in words], blank_rams(), 0, 0, [True] * 16,
                        start_cycle=start)
    first = {}
    for pc, cycle in result.issues:
        first.setdefault(origin[pc], cycle)
    marks = [("dump", 0)] + [(name, first[position]) for position, name in sorted(BUILDER.phases.items())]
    marks.append(("end", update_length(result.load_cycle, 0)))
    return [(name, marks[index + 1][1] - cycle) for index, (name, cycle) in enumerate(marks[:-1])], marks[-1][1]

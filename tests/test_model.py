import csv
import math
import random
import sys
from dataclasses import replace
from decimal import Decimal, getcontext
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import program, scenario  # noqa: E402
from model.assembler import blank_rams, rom_text  # noqa: E402
from model.ca_code import ca_chips  # noqa: E402
from model.engine import (  # noqa: E402
    CORR, D_CORR, D_FILT, DIV, FILT, IMM, LOAD, MUL, NOP, SEED, SEED_TABLE, WRB, Engine, Operand, Operation,
    ProgramError, divide, program_start, round_shift, seed, seed_table,
)
from model.vdll import BIST_CYCLES, VdllModel  # noqa: E402

CASES = ROOT / "tests" / "cases"
LIMIT = 2.0 ** 31 - 1


@pytest.fixture(scope="module")
def words():
    return program.assemble()


def run(words, rams, num_channels, valid=None, sat_half=0, corr_buffer=0):
    valid = valid if valid is not None else [True] * num_channels
    return Engine(num_channels).run(words, rams, sat_half, corr_buffer, valid,
                                    start_cycle=program_start(0, num_channels))


def geo_rams(num_channels, satellites, position, velocity, bias=0.0, drift=0.0, tick=1e-3, offset=10.0):
    rams = blank_rams()
    scenario.write_words(rams["filt"], scenario.state_words(position, velocity, bias, drift))
    scenario.write_words(rams["sat"], scenario.constant_words(scenario.constants(tick, 0)))
    for channel, satellite in enumerate(satellites[:num_channels]):
        scenario.write_words(rams["sat"], scenario.satellite_words(channel, 0, *satellite))
        expected = scenario.predict(position, velocity, bias, drift, *satellite)
        base = 128 + 8 * channel
        rams["filt"][base + 5] = scenario.to_fixed(expected["range"] - offset, program.RANGE) & (2 ** 64 - 1)
        rams["filt"][base + 6] = round(scenario.code_nominal_word()) + 1000 * channel
    return rams


# C/A code

def test_ca_first_chips_match_table():
    rows = [row for row in csv.reader(line for line in open(CASES / "ca_first_chips.csv") if not line.startswith("#"))]
    assert rows[0] == ["prn", "first_10_chips_octal"]
    assert len(rows) == 33
    for prn_text, octal in rows[1:]:
        chips = ca_chips(int(prn_text), 10)
        assert int("".join(map(str, chips)), 2) == int(octal, 8), f"PRN {prn_text}"


def test_ca_period_is_1023():
    chips = ca_chips(7, 2046)
    assert chips[:1023] == chips[1023:]
    assert sum(chips[:1023]) == 512


# seed unit

def test_seed_table_from_formula():
    assert tuple(seed_table()) == SEED_TABLE


def test_seed_error_below_2_to_minus_5():
    getcontext().prec = 40
    worst = 0.0
    for index in range(16):
        low = 1 + index / 8 if index < 8 else 2 + (index - 8) / 4
        width = 1 / 8 if index < 8 else 1 / 4
        for step in range(257):
            m = low + width * step / 256 * (1 - 1e-12)
            error = abs(SEED_TABLE[index] / 2 ** 30 * math.sqrt(m) - 1)
            worst = max(worst, error)
    assert worst < 2 ** -5
    rng = random.Random(5)
    values = [1, 2, 3, 4, 5, 7, 8, 15, 16, 2 ** 47 - 1] + [rng.randrange(1, 2 ** 47) for _ in range(3000)]
    for value in values:
        mantissa, y, exponent = seed(value)
        m = Decimal(value) / Decimal(4) ** exponent
        assert 1 <= m < 4
        assert mantissa == int(m * 2 ** 29)
        assert abs(float(Decimal(y) / 2 ** 30 * m.sqrt()) - 1) < 2 ** -5
    assert seed(0) == (0, 0, 0) and seed(-5) == (0, 0, 0)


# divider

def test_divider_code_error():
    assert divide(0, 0, 0) == 0
    assert divide(5, 0, 0) == 0
    assert divide(5, -3, 0) == 0
    assert divide(1, 4, 0) == 2 ** 29
    assert divide(-1, 4, 0) == -(2 ** 29)
    assert divide(7, 7, 0) == LIMIT
    assert divide(-9, 7, 0) == -LIMIT


def test_divider_frequency_error():
    assert divide(1, 2, 1) == 2 ** 30
    # a data-bit reversal negates both products and must give the same quotient
    for cross, dot in ((1, 2), (-3, 8), (5, 1000), (-999, 1000)):
        assert divide(-cross, -dot, 1) == divide(cross, dot, 1)
    assert divide(3, 0, 1) == LIMIT
    assert divide(-3, 0, 1) == -LIMIT
    assert divide(0, 0, 1) == 0
    assert divide(5, 5, 1) == LIMIT
    assert divide(5, -2, 1) == -LIMIT


# write-back

def test_round_half_to_even():
    assert [round_shift(value, 1) for value in (5, 7, -5, -7, 4, -4)] == [2, 4, -2, -4, 2, -2]
    assert round_shift(0b10110, 3) == 3
    assert round_shift(0b10011, 3) == 2
    assert round_shift(-0b10011, 3) == -2
    assert round_shift(12345, 0) == 12345


def single(operations):
    return [operation.encode() for operation in operations + [Operation(LOAD, sync=True)]]


def test_write_back_saturation():
    rams = blank_rams()
    rams["filt"][0] = (2 ** 47 - 1)
    operations = [
        Operation(MUL, Operand(FILT, base=0), Operand(IMM, base=30)),
        Operation(WRB, dest=D_FILT, dest_base=1, shift=0),
        Operation(WRB, dest=D_CORR, dest_base=2, shift=30),
        Operation(MUL, Operand(IMM, base=31), Operand(IMM, base=30)),
        Operation(WRB, dest=D_FILT, dest_base=3, shift=0),
        Operation(WRB, dest=D_FILT, dest_base=4, shift=62),
        Operation(WRB, dest=D_FILT, dest_base=5, shift=61),
    ]
    Engine(8).run(single(operations), rams, 0, 0, [True] * 8)
    assert rams["filt"][1] == 0x0000_7FFF_FFFF_FFFF
    assert rams["corr"][2] == 0x7FFF_FFFF
    assert rams["filt"][3] == 0xFFFF_8000_0000_0000
    assert rams["filt"][4] == 0
    assert rams["filt"][5] == 0xFFFF_FFFF_FFFF_FFFF


# program timing

def test_update_cycles_for_every_channel_count(words):
    lengths = {}
    for count in range(8, 13):
        phases, length = program.phase_cycles(count)
        lengths[count] = length
        assert sum(cycles for _, cycles in phases) == length
        assert length == VdllModel(count).update_cycles()
    print("update cycles:", lengths)
    assert all(length <= 6000 for length in lengths.values())
    assert len(words) <= 512


def test_rom_text_is_deterministic(words):
    text = rom_text(words)
    assert text.splitlines()[0].startswith("// generated by model/assembler.py")
    assert text == rom_text(program.assemble())
    assert (ROOT / "rtl" / "vdll_engine_rom.sv").read_text() == text


def test_engine_rejects_a_program_without_its_spacing(words):
    operations = [Operation.decode(word) for word in words]
    stripped = [replace(operation, sync=False, wait=False) for operation in operations if operation.code != NOP]
    with pytest.raises(ProgramError):
        run([operation.encode() for operation in stripped], blank_rams(), 8)


def test_engine_rejects_early_reads():
    early_ram = [
        Operation(MUL, Operand(IMM, base=3), Operand(IMM, base=0)),
        Operation(WRB, dest=D_FILT, dest_base=9, shift=0),
        Operation(MUL, Operand(FILT, base=9), Operand(IMM, base=0)),
    ]
    with pytest.raises(ProgramError):
        Engine(8).run(single(early_ram), blank_rams(), 0, 0, [True] * 8)
    spaced = early_ram[:2] + [replace(early_ram[2], sync=True)]
    Engine(8).run(single(spaced), blank_rams(), 0, 0, [True] * 8)

    two_divisions = [Operation(DIV), Operation(DIV)]
    with pytest.raises(ProgramError):
        Engine(8).run(single(two_divisions), blank_rams(), 0, 0, [True] * 8)
    Engine(8).run(single([Operation(DIV), Operation(DIV, wait=True)]), blank_rams(), 0, 0, [True] * 8)

    seed_then_read = [Operation(SEED, Operand(IMM, base=4)), Operation(MUL, Operand(4), Operand(IMM, base=0))]
    with pytest.raises(ProgramError):
        Engine(8).run(single(seed_then_read), blank_rams(), 0, 0, [True] * 8)


def test_operands_on_one_ram_need_one_address():
    operations = [Operation(MUL, Operand(CORR, base=2), Operand(CORR, base=3))]
    with pytest.raises(ProgramError):
        Engine(8).run(single(operations), blank_rams(), 0, 0, [True] * 8)


# fixed point against floating point

def gps_satellite_at_range(receiver, target):
    best = None
    for plane in range(6):
        for slot in range(0, 360, 2):
            position, velocity = scenario.gps_satellite(plane, slot)
            distance = math.dist(position, receiver)
            if best is None or abs(distance - target) < abs(best[0] - target):
                best = (distance, position, velocity)
    return best


def test_propagation_geo(words):
    position, velocity = scenario.circular_orbit(scenario.GEO_RADIUS, math.radians(5), 0.3, 1.2)
    bias, drift = 1500.25, -12.5
    rams = geo_rams(8, [], position, velocity, bias, drift)
    run(words, rams, 8, valid=[False] * 8)
    expected = scenario.propagate(position, velocity, bias, drift, 1e-3)
    got = scenario.read_state(rams["filt"])
    assert max(abs(a - b) for a, b in zip(got[0], expected[0])) < 2.5e-4
    assert max(abs(a - b) for a, b in zip(got[1], expected[1])) < 1.2e-7
    assert abs(got[2] - expected[2]) < 4e-6
    assert got[3] == drift
    radius = math.sqrt(sum(value ** 2 for value in position))
    j2 = 1.5 * scenario.J2 * (scenario.EARTH_RADIUS / radius) ** 2
    latitude = (position[2] / radius) ** 2
    names = {word.name: word for word in program.SCRATCH.words}
    for name, expected_factor in (("J2 correction, x and y", j2 * (1 - 5 * latitude)),
                                  ("J2 correction, z", j2 * (3 - 5 * latitude))):
        word = names[name]
        assert abs(scenario.from_fixed(rams["filt"][word.base], word.exponent) - expected_factor) < 2e-8


@pytest.mark.parametrize("target", [25.0e6, 67.0e6])
def test_predictions_at_shortest_and_longest_ranges(words, target):
    receiver, receiver_velocity = scenario.geo_receiver(0.7)
    distance, sat_position, sat_velocity = gps_satellite_at_range(receiver, target)
    assert abs(distance - target) < 1.5e6
    satellites = [(sat_position, sat_velocity, 2500.0, -0.75)] * 8
    rams = geo_rams(8, satellites, receiver, receiver_velocity, 321.0, 4.5)
    result = run(words, rams, 8)
    expected = scenario.predict(receiver, receiver_velocity, 321.0, 4.5, sat_position, sat_velocity, 2500.0, -0.75)
    got = scenario.read_channel(rams["filt"], 5)
    print(f"range {expected['range']:.1f} m: error {got['range'] - expected['range']:.3f} m, "
          f"rate error {got['range_rate'] - expected['range_rate']:.2e} m/s")
    assert abs(got["range"] - expected["range"]) < 0.25
    assert abs(got["range_rate"] - expected["range_rate"]) < 1e-4
    assert max(abs(a - b) for a, b in zip(got["line_of_sight"], expected["line_of_sight"])) < 1e-8
    nominal = scenario.code_nominal_word()
    replica_step = scenario.LIGHT_SPEED * 1e-3 / nominal * (nominal - round(nominal) - 5000)
    assert abs(got["replica_range"] - (expected["range"] - 10.0 + replica_step)) < 1e-5
    offset = got["range"] - got["replica_range"]
    assert abs(offset - 10.0 + replica_step) < 0.25
    code = nominal - nominal / scenario.LIGHT_SPEED * (got["range_rate"] + offset / 1e-3)
    assert abs(result.code_words[5] - round(code)) <= 1
    carrier = -scenario.CARRIER_FREQUENCY / scenario.LIGHT_SPEED * 2 ** 32 / scenario.SAMPLE_RATE
    assert abs(signed32(result.carrier_words[5]) - carrier * expected["range_rate"]) <= 1


def signed32(value):
    return value - (1 << 32) if value >> 31 else value


def test_closing_satellite_raises_both_words(words):
    receiver, receiver_velocity = scenario.geo_receiver(0.0)
    satellites = []
    for plane in range(6):
        for slot in range(0, 360, 45):
            position, velocity = scenario.gps_satellite(plane, slot)
            satellites.append((position, velocity, 0.0, 0.0))
    rates = [scenario.predict(receiver, receiver_velocity, 0, 0, s[0], s[1])["range_rate"] for s in satellites]
    order = sorted(range(len(satellites)), key=lambda index: rates[index])
    chosen = [satellites[order[0]], satellites[order[-1]]] * 4
    rams = geo_rams(8, chosen, receiver, receiver_velocity, offset=0.0)
    result = run(words, rams, 8)
    closing, opening = 0, 1
    assert rates[order[0]] < 0 < rates[order[-1]]
    assert result.code_words[closing] > result.code_words[opening]
    assert signed32(result.carrier_words[closing]) > 0 > signed32(result.carrier_words[opening])


def test_satellite_swap_in_one_channel(words):
    receiver, receiver_velocity = scenario.geo_receiver(1.1)
    satellites = [(*scenario.gps_satellite(channel % 6, 40 * channel + 11), 0.0, 0.0) for channel in range(8)]
    rams = geo_rams(8, satellites, receiver, receiver_velocity)
    engine = Engine(8)
    for _ in range(3):
        engine.run(words, rams, 0, 0, [True] * 8, start_cycle=program_start(0, 8))
    before = [scenario.read_channel(rams["filt"], channel) for channel in range(8)]

    # the new satellite is far from the old one, so a seed carried over would fail
    new_position, new_velocity = scenario.gps_satellite(4, 200)
    swapped = list(satellites)
    swapped[3] = (new_position, new_velocity, 0.0, 0.0)
    for channel, satellite in enumerate(swapped):
        scenario.write_words(rams["sat"], scenario.satellite_words(channel, 1, *satellite))
    scenario.write_words(rams["sat"], scenario.constant_words(scenario.constants(1e-3, 0)))
    state = scenario.read_state(rams["filt"])
    engine.run(words, rams, 1, 1, [True] * 8, start_cycle=program_start(0, 8))
    after = scenario.read_channel(rams["filt"], 3)
    expected = scenario.predict(*state, new_position, new_velocity)
    assert abs(after["range"] - expected["range"]) < 0.25
    assert abs(after["range_rate"] - expected["range_rate"]) < 1e-4
    assert abs(after["range"] - before[3]["range"]) > 1e6
    for channel in (2, 4):
        other = scenario.predict(*state, swapped[channel][0], swapped[channel][1])
        assert abs(scenario.read_channel(rams["filt"], channel)["range"] - other["range"]) < 0.25

    # a fresh engine on the same contents gives the same words
    copy = {name: list(values) for name, values in rams.items()}
    engine.run(words, rams, 1, 0, [True] * 8, start_cycle=program_start(0, 8))
    Engine(8).run(words, copy, 1, 0, [True] * 8, start_cycle=program_start(0, 8))
    assert copy["filt"] == rams["filt"]


def test_start_from_zeroed_and_random_ram(words):
    rams = blank_rams()
    result = run(words, rams, 12)
    assert all(value == 0 for value in result.code_words.values())
    assert all(value == 0 for value in rams["filt"][:8])
    rng = random.Random(11)
    for _ in range(3):
        rams = {name: [rng.getrandbits(64 if name in ("filt", "sat") else 32) for _ in range(256)]
                for name in ("filt", "sat", "corr", "gain")}
        result = run(words, rams, 12, valid=[rng.random() < 0.5 for _ in range(12)])
        assert len(result.code_words) == 12 and len(result.carrier_words) == 12
        written = list(range(8)) + list(range(128, 128 + 8 * 12))
        for address in written:
            assert rams["filt"][address] >> 47 in (0, (1 << 17) - 1)


# closed loop with correlations formed from the code error

def correlations(code_error, amplitude=20000):
    def triangle(offset):
        return max(0.0, 1.0 - abs(offset))

    values = [amplitude * triangle(code_error - 0.5), 0, amplitude * triangle(code_error), 0,
              amplitude * triangle(code_error + 0.5), 0]
    return [round(value) & 0xFFFF_FFFF for value in values]


def closed_loop(words, code_range_gain=None, ticks=30, lag=30.0):
    count = 8
    tick = 1e-3
    position, velocity = scenario.geo_receiver(0.4)
    satellites = [scenario.gps_satellite(channel % 6, 45 * channel + 20) for channel in range(count)]
    rams = blank_rams()
    scenario.write_words(rams["filt"], scenario.state_words(position, velocity))
    constants = scenario.constants(tick, 0)
    if code_range_gain is not None:
        constants[program.CODE_RANGE_GAIN] = code_range_gain
    scenario.write_words(rams["sat"], scenario.constant_words(constants))
    for channel in range(count):
        rams["gain"][32 * 6 + 2 * channel] = scenario.gain_word(0.3 / count, 6, 2 * channel)

    nominal = scenario.code_nominal_word()
    chip = scenario.LIGHT_SPEED / scenario.CHIP_RATE
    truth = (position, velocity, 0.0, 0.0)
    replica = []
    for channel, (sat_position, _) in enumerate(satellites):
        replica.append(math.dist(sat_position, position) + lag)
        base = 128 + 8 * channel
        rams["filt"][base + 5] = scenario.to_fixed(replica[-1], program.RANGE) & (2 ** 64 - 1)
        rams["filt"][base + 6] = round(nominal)
    engine = Engine(count)
    buffer = 0
    for _ in range(ticks):
        buffer ^= 1
        for channel, (sat_position, sat_velocity) in enumerate(satellites):
            error = (replica[channel] - math.dist(sat_position, truth[0])) / chip
            for word, value in enumerate(correlations(error)):
                rams["corr"][128 * buffer + 8 * channel + word] = value
            scenario.write_words(rams["sat"], scenario.satellite_words(channel, 0, sat_position, sat_velocity))
        result = engine.run(words, rams, 0, buffer, [True] * count, start_cycle=program_start(0, count))
        for channel in range(count):
            replica[channel] += scenario.LIGHT_SPEED * tick / nominal * (nominal - result.code_words[channel])
        truth = scenario.propagate(*truth, tick)
        satellites = [([p + v * tick for p, v in zip(sat_position, sat_velocity)], sat_velocity)
                      for sat_position, sat_velocity in satellites]
    errors = [replica[channel] - math.dist(satellites[channel][0], truth[0]) for channel in range(count)]
    bias = scenario.read_state(rams["filt"])[2]
    return errors, bias


def test_lagging_replica_is_pulled_in(words):
    errors, bias = closed_loop(words)
    print("replica errors after 30 ticks:", [f"{error:.3f}" for error in errors], "bias", f"{bias:.3f}")
    assert max(abs(error) for error in errors) < 0.5
    assert abs(bias) < 0.5


# block model

def test_registers_after_reset():
    model = VdllModel(10)
    assert model.axi_read(0, 0x0000) == (0x5644_010A, "OKAY")
    assert model.axi_read(1, 0x0008) == (0x400, "OKAY")
    assert model.axi_read(2, 0x0104) == (0x3FFF_FC00, "OKAY")
    assert model.axi_read(3, 0x0100 + 16 * 10) == (0, "SLVERR")
    assert model.axi_read(4, 0x0020) == (0, "SLVERR")
    assert model.axi_write(5, 0x0008, 1) == "SLVERR"
    assert model.axi_write(6, 0x0004, 7, strobe=0x3) == "SLVERR"
    assert model.axi_read(7, 0x0004) == (0, "OKAY")


def test_staging_registers():
    model = VdllModel(8)
    assert model.axi_write(10, 0x3004 + 8 * 5, 0x1234) == "SLVERR"
    assert model.axi_write(11, 0x3000 + 8 * 5, 0xAAAA_5555) == "OKAY"
    assert model.ram("filt")[5] == 0
    assert model.axi_read(12, 0x3000 + 8 * 9) == (0, "OKAY")
    assert model.axi_write(13, 0x3004 + 8 * 6, 0x1) == "SLVERR"
    assert model.axi_write(14, 0x3004 + 8 * 5, 0x0000_0123) == "OKAY"
    assert model.ram("filt")[5] == 0x0000_0123_AAAA_5555
    assert model.axi_write(15, 0x3004 + 8 * 5, 0x7) == "SLVERR"
    assert model.axi_read(16, 0x3000 + 8 * 5) == (0xAAAA_5555, "OKAY")
    assert model.axi_write(17, 0x2000, 1) == "OKAY"
    assert model.axi_read(18, 0x3004 + 8 * 5) == (0x123, "OKAY")
    assert model.axi_read(19, 0x3004 + 8 * 5) == (0, "SLVERR")


def test_gain_banks():
    model = VdllModel(8)
    assert model.axi_write(10, 0x1000, 5) == "SLVERR"
    assert model.axi_write(11, 0x1400, 5) == "OKAY"
    assert model.axi_write(12, 0x0004, 2) == "OKAY"
    model.tick(100)
    # judged against the bank active before the tick
    assert model.axi_write(100, 0x1000, 6) == "SLVERR"
    assert model.axi_write(100, 0x1404, 6) == "OKAY"
    assert model.axi_write(200, 0x1404, 7) == "SLVERR"
    assert model.axi_write(200, 0x1000, 8) == "OKAY"
    assert model.axi_read(202, 0x1404) == (6, "OKAY")
    assert model.axi_read(203, 0x1000) == (8, "OKAY")


def test_bist_clears_rams_and_ages():
    model = VdllModel(8)
    model.axi_write(10, 0x0100, 0x101)
    model.axi_write(11, 0x1400, 99)
    model.axi_write(12, 0x4000, 77)
    for cycle in (100, 8200, 16300):
        model.tick(cycle)
    assert model.channel_state(0)["age"] == 2
    model.bist_start(20000)
    assert model.bist_status() == (False, 0)
    assert model.channel_state(0)["age"] == 0
    assert model.axi_read(20010, 0x4000) == (0, "SLVERR")
    assert model.tick(21000)["overrun"]
    assert model.axi_read(20000 + BIST_CYCLES, 0x4000) == (0, "OKAY")
    assert model.bist_status() == (True, 0)
    assert all(all(word == 0 for word in model.ram(name)) for name in ("gain0", "gain1", "sat", "filt", "corr"))
    assert model.axi_read(20000 + BIST_CYCLES, 0x0008)[0] & 0x3F8 == 0x10


def test_overrun_and_update_timing():
    model = VdllModel(8)
    model.axi_write(10, 0x0010, 3)
    model.axi_write(11, 0x0004, 1)
    first = model.tick(100)
    assert first["update"] and first["load_cycle"] == 100 + model.update_cycles()
    assert model.tick(200)["overrun"]
    assert model.axi_read(300, 0x001C) == (1, "OKAY")
    assert model.axi_read(first["load_cycle"] - 1, 0x000C) == (2, "OKAY")
    assert model.axi_read(first["load_cycle"], 0x000C) == (3, "OKAY")
    assert model.axi_read(first["load_cycle"] + 1, 0x0018) == (model.update_cycles(), "OKAY")
    assert model.irq()
    assert model.axi_write(first["load_cycle"] + 2, 0x000C, 3) == "OKAY"
    assert not model.irq()


def test_configuration_written_in_tick_cycle_waits():
    model = VdllModel(8)
    model.axi_write(100, 0x0100, 0x105)
    model.tick(100)
    assert not model.channel_state(0)["enabled"]
    assert model.axi_read(101, 0x0108)[0] >> 25 & 1
    model.tick(8200)
    assert model.channel_state(0)["enabled"]
    assert not model.axi_read(8201, 0x0108)[0] >> 25 & 1


def test_channel_correlates_its_own_code():
    model = VdllModel(8)
    prn = 12
    model.axi_write(10, 0x0100, 0x100 | prn)
    model.tick(50)
    word = round(scenario.code_nominal_word())
    # a test shortcut: the rate word is set directly instead of through an update
    model.channels[0].code_word = word
    chips = ca_chips(prn, 1023)
    samples = 8000
    prompt_sum = 0
    cycle = 52
    for index in range(samples):
        steps = (index * word) >> 32
        # the prompt tap holds the chip that the generator gave two half-chip steps before
        chip = chips[((steps - 2) // 2) % 1023] if steps >= 2 else 0
        sign = 1 - 2 * chip
        prompt_sum += sign
        model.sample(cycle, 0 if sign > 0 else 2, 0)
        cycle += 4
    model.tick(cycle)
    buffer = model.axi_read(cycle + 1, 0x0008)[0] >> 10 & 1
    corr = [value - (1 << 32) if value >> 31 else value for value in model.ram("corr")[128 * buffer:128 * buffer + 6]]
    assert corr[2] == 2 * samples + prompt_sum
    assert corr[3] == 2 * prompt_sum - samples
    assert abs(corr[0]) < 0.7 * corr[2] and abs(corr[4]) < 0.7 * corr[2]


def test_core_reset_during_update():
    def started():
        model = VdllModel(8)
        position, velocity = scenario.geo_receiver(0.2)
        cycle = 10
        for base, words in ((0x3000, scenario.state_words(position, velocity)),
                            (0x2000, scenario.constant_words(scenario.constants()))):
            for address, value in sorted(words.items()):
                model.axi_write(cycle, base + 8 * address, value & 0xFFFF_FFFF)
                model.axi_write(cycle + 1, base + 8 * address + 4, value >> 32 & 0xFFFF_FFFF)
                cycle += 2
        model.axi_write(cycle, 0x0004, 1)
        return model, model.tick(cycle + 50)

    complete, first = started()
    complete.axi_read(first["load_cycle"], 0x0008)
    early, _ = started()
    early.reset_core(first["load_cycle"] - 200)
    late, _ = started()
    late.reset_core(first["load_cycle"] + 20)
    assert early.ram("filt")[:8] != complete.ram("filt")[:8]
    assert late.ram("filt") == complete.ram("filt")
    for model in (early, late):
        assert model.axi_read(first["load_cycle"] + 30, 0x0008) == (0x400, "OKAY")
        assert model.axi_read(first["load_cycle"] + 31, 0x0004) == (0, "OKAY")
        assert model.channel_state(0)["code_word"] == 0

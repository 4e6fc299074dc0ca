import math

from model import program as formats
from model.engine import MASK32, MASK64, saturate, signed

MU = 3.986004418e14
EARTH_RADIUS = 6378137.0
J2 = 1.08262668e-3
LIGHT_SPEED = 299792458.0
CARRIER_FREQUENCY = 1575.42e6
CHIP_RATE = 1.023e6
CORE_CLOCK = 137.5e6
SAMPLE_RATE = CORE_CLOCK / 4
GEO_RADIUS = 42164169.0
GPS_RADIUS = 26559710.0
GPS_INCLINATION = math.radians(55.0)


def to_fixed(value, exponent, bits=48):
    return saturate(round(value * 2.0 ** -exponent), bits)


def from_fixed(raw, exponent, bits=48):
    return signed(raw, bits) * 2.0 ** exponent


def circular_orbit(radius, inclination, node, phase):
    speed = math.sqrt(MU / radius)
    cos_node, sin_node = math.cos(node), math.sin(node)
    cos_inc, sin_inc = math.cos(inclination), math.sin(inclination)
    cos_phase, sin_phase = math.cos(phase), math.sin(phase)
    position = (
        radius * (cos_node * cos_phase - sin_node * cos_inc * sin_phase),
        radius * (sin_node * cos_phase + cos_node * cos_inc * sin_phase),
        radius * sin_inc * sin_phase,
    )
    velocity = (
        speed * (-cos_node * sin_phase - sin_node * cos_inc * cos_phase),
        speed * (-sin_node * sin_phase + cos_node * cos_inc * cos_phase),
        speed * sin_inc * cos_phase,
    )
    return position, velocity


def geo_receiver(longitude=0.0):
    return circular_orbit(GEO_RADIUS, 0.0, 0.0, longitude)


def gps_satellite(plane, slot):
    return circular_orbit(GPS_RADIUS, GPS_INCLINATION, math.radians(60.0 * plane), math.radians(slot))


def code_nominal_word():
    return CHIP_RATE / SAMPLE_RATE * 2.0 ** 33


def constants(tick=1e-3, update_cycles=0, intermediate_frequency=0.0):
    nominal = code_nominal_word()
    lead = 1.0 + update_cycles / CORE_CLOCK / tick
    code_gain = -nominal / LIGHT_SPEED
    carrier_gain = -CARRIER_FREQUENCY / LIGHT_SPEED * 2.0 ** 32 / SAMPLE_RATE
    wavelength = LIGHT_SPEED / CARRIER_FREQUENCY
    values = {
        formats.TICK: tick,
        formats.MU_TICK: MU * tick,
        formats.J2_TERM: 1.5 * J2 * EARTH_RADIUS ** 2,
        formats.J2_TERM_5: 7.5 * J2 * EARTH_RADIUS ** 2,
        formats.CODE_SCALE: -LIGHT_SPEED / CHIP_RATE / 4.0,
        formats.FREQUENCY_SCALE: -wavelength / (2.0 * math.pi * tick),
        formats.CODE_NOMINAL: nominal,
        formats.CARRIER_BASE: intermediate_frequency / SAMPLE_RATE * 2.0 ** 32,
        formats.CODE_RATE_GAIN: code_gain * lead,
        formats.CODE_RANGE_GAIN: code_gain / tick,
        formats.CARRIER_GAIN: carrier_gain,
        formats.REPLICA_STEP: LIGHT_SPEED * tick / nominal,
    }
    return {word: to_fixed(value, word.exponent) for word, value in values.items()}


def write_words(ram, words):
    for address, value in words.items():
        ram[address] = value & MASK64


def state_words(position, velocity, bias=0.0, drift=0.0):
    words = {}
    for index in range(3):
        words[formats.POSITIONS[index].base] = to_fixed(position[index], formats.POSITION)
        words[formats.VELOCITIES[index].base] = to_fixed(velocity[index], formats.VELOCITY)
    words[formats.BIAS.base] = to_fixed(bias, formats.RANGE)
    words[formats.DRIFT.base] = to_fixed(drift, formats.RANGE_RATE)
    return words


def satellite_words(channel, half, position, velocity, clock=0.0, clock_rate=0.0):
    base = 128 * half + 8 * channel
    words = {}
    for index in range(3):
        words[base + index] = to_fixed(position[index], formats.POSITION)
        words[base + 3 + index] = to_fixed(velocity[index], formats.VELOCITY)
    words[base + 6] = to_fixed(clock, formats.RANGE)
    words[base + 7] = to_fixed(clock_rate, formats.RANGE_RATE)
    return words


def constant_words(values):
    words = {}
    for word, value in values.items():
        for half in (0, 1):
            words[128 * half + word.base] = value
    return words


def read_state(filt):
    position = [from_fixed(filt[word.base], word.exponent) for word in formats.POSITIONS]
    velocity = [from_fixed(filt[word.base], word.exponent) for word in formats.VELOCITIES]
    return position, velocity, from_fixed(filt[formats.BIAS.base], formats.RANGE), \
        from_fixed(filt[formats.DRIFT.base], formats.RANGE_RATE)


def read_channel(filt, channel):
    base = formats.CHANNEL_BLOCK + 8 * channel

    def value(word):
        return from_fixed(filt[base + word.base - formats.CHANNEL_BLOCK], word.exponent)

    return {
        "line_of_sight": [value(word) for word in formats.LINE_OF_SIGHT],
        "range": value(formats.PREDICTED_RANGE),
        "range_rate": value(formats.PREDICTED_RATE),
        "replica_range": value(formats.REPLICA_RANGE),
        "applied_code_word": signed(filt[base + 6], 48),
        "range_offset": value(formats.RANGE_OFFSET),
    }


def gain_word(value, row, column):
    exponent = (formats.POSITION, formats.POSITION, formats.POSITION, formats.VELOCITY, formats.VELOCITY,
                formats.VELOCITY, formats.RANGE, formats.RANGE_RATE)[row] - 4
    return to_fixed(value, exponent, 32) & MASK32


def propagate(position, velocity, bias, drift, tick):
    radius = math.sqrt(sum(component ** 2 for component in position))
    ratio = (position[2] / radius) ** 2
    j2 = 1.5 * J2 * (EARTH_RADIUS / radius) ** 2
    factors = (1 + j2 * (1 - 5 * ratio),) * 2 + (1 + j2 * (3 - 5 * ratio),)
    scale = MU * tick / radius ** 3
    new_velocity = [velocity[index] - scale * factors[index] * position[index] for index in range(3)]
    new_position = [position[index] + velocity[index] * tick for index in range(3)]
    return new_position, new_velocity, bias + drift * tick, drift


def predict(position, velocity, bias, drift, satellite_position, satellite_velocity, clock=0.0, clock_rate=0.0):
    difference = [satellite_position[index] - position[index] for index in range(3)]
    distance = math.sqrt(sum(component ** 2 for component in difference))
    line_of_sight = [component / distance for component in difference]
    rate = sum((satellite_velocity[index] - velocity[index]) * line_of_sight[index] for index in range(3))
    return {
        "line_of_sight": line_of_sight,
        "range": distance + bias - clock,
        "range_rate": rate + drift - clock_rate,
    }

from model import ca_code
from model.engine import MASK32, MASK64, Engine, program_start, signed, update_length

COSINE = (2, 1, -1, -2, -2, -1, 1, 2)
SINE = (1, 2, 2, 1, -1, -2, -2, -1)
SAMPLE_VALUES = (1, 3, -1, -3)

BIST_CYCLES = 2566
RESET_SYNC = 2
RESET_LENGTH = 16
CODE_INIT_RESET = 0x3FFF_FC00
ACCUMULATOR_BITS = 20

ID_BASE = 0x5644_0100

ADDRESS_CTRL = 0x0004
ADDRESS_STATUS = 0x0008
ADDRESS_IRQ_STATUS = 0x000C
ADDRESS_IRQ_ENABLE = 0x0010
ADDRESS_TICK_COUNT = 0x0014
ADDRESS_UPDATE_CYCLES = 0x0018
ADDRESS_OVERRUN_COUNT = 0x001C

WINDOWS = (
    ("gain0", 0x1000, 0x1400, 32),
    ("gain1", 0x1400, 0x1800, 32),
    ("sat", 0x2000, 0x2800, 64),
    ("filt", 0x3000, 0x3800, 64),
    ("corr", 0x4000, 0x4400, 32),
)

OKAY = "OKAY"
SLVERR = "SLVERR"

_PROGRAM_WORDS = None


def program_words():
    global _PROGRAM_WORDS
    if _PROGRAM_WORDS is None:
        from model.program import assemble
        _PROGRAM_WORDS = assemble()
    return _PROGRAM_WORDS


class Channel:
    def __init__(self):
        self.config = 0
        self.code_init = CODE_INIT_RESET
        self.pending = False
        self.pending_cycle = None
        self.status = 0
        self.age = 0
        self.code_word = 0
        self.carrier_word = 0
        self.pending_code_word = 0
        self.pending_carrier_word = 0
        self.prn = 0
        self.enabled = False
        self.start_configuration()

    def start_configuration(self):
        self.prn = self.config & 0x3F
        self.enabled = bool(self.config & 0x100) and 1 <= self.prn <= 32
        self.carrier_phase = 0
        self.code_phase = 0
        self.half = 0
        self.chip = self.code_init & 0x3FF
        self.g1 = (self.code_init >> 10) & 0x3FF
        self.g2 = (self.code_init >> 20) & 0x3FF
        self.taps = [0, 0, 0]
        self.accumulators = [0] * 6
        if self.enabled:
            self.tap_a, self.tap_b = ca_code.taps(self.prn)

    def valid(self):
        return self.enabled and self.age == 2

    def half_step(self):
        chip = ((self.g1 >> 9) ^ (self.g2 >> self.tap_a) ^ (self.g2 >> self.tap_b)) & 1
        self.taps = [chip, self.taps[0], self.taps[1]]
        if self.half:
            self.g1, self.g2 = ca_code.advance(self.g1, self.g2)
            self.chip = 0 if self.chip >= 1022 else self.chip + 1
        self.half ^= 1

    def take_sample(self, in_phase, quadrature):
        n = self.carrier_phase >> 29
        baseband_i = in_phase * COSINE[n] + quadrature * SINE[n]
        baseband_q = quadrature * COSINE[n] - in_phase * SINE[n]
        accumulators = self.accumulators
        for index, chip in enumerate(self.taps):
            if chip:
                accumulators[2 * index] -= baseband_i
                accumulators[2 * index + 1] -= baseband_q
            else:
                accumulators[2 * index] += baseband_i
                accumulators[2 * index + 1] += baseband_q
        self.carrier_phase = (self.carrier_phase + self.carrier_word) & MASK32
        code_phase = self.code_phase + self.code_word
        self.code_phase = code_phase & MASK32
        if code_phase >> 32:
            self.half_step()

    def end_interval(self):
        dump = [signed(value, ACCUMULATOR_BITS) for value in self.accumulators]
        self.accumulators = [0] * 6
        self.status = self.chip | (self.half << 10) | ((self.code_phase >> 22) << 11)
        return dump

    def state(self):
        return {
            "carrier_phase": self.carrier_phase,
            "code_phase": self.code_phase,
            "g1": self.g1,
            "g2": self.g2,
            "chip_count": self.chip,
            "half": self.half,
            "taps": list(self.taps),
            "accumulators": [signed(value, ACCUMULATOR_BITS) for value in self.accumulators],
            "code_word": self.code_word,
            "carrier_word": self.carrier_word,
            "pending_code_word": self.pending_code_word,
            "pending_carrier_word": self.pending_carrier_word,
            "age": self.age,
            "valid": self.valid(),
            "enabled": self.enabled,
            "prn": self.prn,
        }


class VdllModel:
    def __init__(self, num_channels=10):
        if not 8 <= num_channels <= 12:
            raise ValueError("NUM_CHANNELS must lie between 8 and 12")
        self.num_channels = num_channels
        self.words = program_words()
        self.rams = {name: [0] * 256 for name, *_ in WINDOWS}
        self._update_length = None
        self._reset_core()

    def _reset_core(self):
        self.channels = [Channel() for _ in range(self.num_channels)]
        self.engine = Engine(self.num_channels)
        self.ctrl = 0
        self.gain_bank = 0
        self.sat_half = 0
        self.corr_buffer = 1
        self.previous_gain_bank = 0
        self.bank_switch_cycle = None
        self.irq_status = 0
        self.irq_events = {}
        self.irq_enable = 0
        self.tick_count = 0
        self.update_cycles_register = 0
        self.overrun_count = 0
        self.bist_done = False
        self.bist_fail = 0
        self.bist_request = False
        self.bist_window = None
        self.write_stage = None
        self.read_stage = None
        self.update = None
        self.last_sample_cycle = None
        self.last_cycle = None

    # time

    def _check_order(self, cycle):
        if self.last_cycle is not None and cycle < self.last_cycle:
            raise ValueError(f"event at cycle {cycle} after cycle {self.last_cycle}")
        self.last_cycle = cycle

    def _set_irq(self, bit, cycle):
        self.irq_status |= 1 << bit
        self.irq_events[bit] = cycle

    def _advance(self, cycle):
        update = self.update
        if update is not None and cycle >= update["load_cycle"]:
            for channel_index, channel in enumerate(self.channels):
                channel.pending_code_word = update["code_words"].get(channel_index, channel.pending_code_word)
                channel.pending_carrier_word = update["carrier_words"].get(channel_index,
                                                                            channel.pending_carrier_word)
                channel.code_word = channel.pending_code_word
                channel.carrier_word = channel.pending_carrier_word
            self.update_cycles_register = update["length"]
            self._set_irq(0, update["load_cycle"])
            self.update = None
            if self.bist_request:
                self.bist_request = False
                self._start_bist(update["load_cycle"])
        if self.bist_window is not None and cycle >= self.bist_window[1]:
            self.bist_done = True
            self.bist_fail = 0
            self.bist_window = None

    def _update_running(self, cycle):
        return self.update is not None and cycle < self.update["load_cycle"]

    def _bist_running(self, cycle):
        return self.bist_window is not None and self.bist_window[0] <= cycle < self.bist_window[1]

    # front end

    def sample(self, cycle, i_code, q_code):
        self._check_order(cycle)
        self._advance(cycle)
        self.last_sample_cycle = cycle
        in_phase = SAMPLE_VALUES[i_code & 3]
        quadrature = SAMPLE_VALUES[q_code & 3]
        for channel in self.channels:
            if channel.enabled:
                channel.take_sample(in_phase, quadrature)

    def tick(self, cycle):
        self._check_order(cycle)
        if self.last_sample_cycle == cycle:
            raise ValueError("a tick must be given before the sample of its own cycle")
        self._advance(cycle)
        self.tick_count = (self.tick_count + 1) & MASK32
        overrun = self._update_running(cycle) or self._bist_running(cycle) or self.bist_request

        dumps = []
        for channel in self.channels:
            dumps.append(channel.end_interval())
            taken = channel.pending and channel.pending_cycle < cycle
            if taken:
                channel.pending = False
                channel.start_configuration()
            if overrun or taken:
                channel.age = 0
            else:
                channel.age = min(channel.age + 1, 2)

        if overrun:
            self._set_irq(1, cycle)
            self.overrun_count = min(self.overrun_count + 1, 0xFFFF)
            return {"overrun": True, "dump": False, "update": False, "load_cycle": None}

        self.corr_buffer ^= 1
        corr = self.rams["corr"]
        for channel_index, dump in enumerate(dumps):
            for word, value in enumerate(dump):
                corr[128 * self.corr_buffer + 8 * channel_index + word] = value & MASK32
        self.previous_gain_bank = self.gain_bank
        self.bank_switch_cycle = cycle
        self.gain_bank = (self.ctrl >> 1) & 1
        self.sat_half = (self.ctrl >> 2) & 1

        if not self.ctrl & 1:
            return {"overrun": False, "dump": True, "update": False, "load_cycle": None}

        snapshot = {name: list(self.rams[name]) for name in ("filt", "corr")}
        valid = [channel.valid() for channel in self.channels]
        result = self._run_engine(cycle, valid)
        length = update_length(result.load_cycle, cycle)
        self.update = {
            "tick": cycle,
            "load_cycle": cycle + length,
            "length": length,
            "code_words": result.code_words,
            "carrier_words": result.carrier_words,
            "snapshot": snapshot,
            "valid": valid,
        }
        return {"overrun": False, "dump": True, "update": True, "load_cycle": cycle + length}

    def _engine_rams(self):
        return {
            "filt": self.rams["filt"],
            "sat": self.rams["sat"],
            "corr": self.rams["corr"],
            "gain": self.rams["gain1" if self.gain_bank else "gain0"],
        }

    def _run_engine(self, cycle, valid, stop_cycle=None):
        return self.engine.run(self.words, self._engine_rams(), self.sat_half, self.corr_buffer, valid,
                               start_cycle=program_start(cycle, self.num_channels), stop_cycle=stop_cycle)

    def update_cycles(self):
        if self._update_length is None:
            engine = Engine(self.num_channels)
            rams = {name: [0] * 256 for name in ("filt", "sat", "corr", "gain")}
            result = engine.run(self.words, rams, 0, 0, [False] * self.num_channels,
                                start_cycle=program_start(0, self.num_channels))
            self._update_length = update_length(result.load_cycle, 0)
        return self._update_length

    # memory BIST

    def bist_cycles(self):
        return BIST_CYCLES

    def _start_bist(self, cycle):
        self.bist_window = (cycle, cycle + BIST_CYCLES)
        self.bist_done = False
        self.bist_fail = 0
        for channel in self.channels:
            channel.age = 0
        for name in self.rams:
            self.rams[name] = [0] * 256

    def bist_start(self, cycle):
        self._check_order(cycle)
        self._advance(cycle)
        if self._bist_running(cycle) or self.bist_request:
            return
        if self._update_running(cycle):
            self.bist_request = True
        else:
            self._start_bist(cycle)

    def bist_status(self):
        return self.bist_done, self.bist_fail

    # resets

    def reset_core(self, cycle):
        self._check_order(cycle)
        asserted = cycle - RESET_LENGTH + RESET_SYNC
        update = self.update
        if update is not None and asserted < update["load_cycle"]:
            # the engine stops where the reset reaches it, so only its earlier writes stay
            for name, contents in update["snapshot"].items():
                self.rams[name][:] = contents
            self.engine = Engine(self.num_channels)
            self._run_engine(update["tick"], update["valid"], stop_cycle=asserted)
        self._reset_core()

    def reset_bus(self, cycle):
        self._check_order(cycle)
        self._advance(cycle)

    # processor bus

    def irq(self):
        return bool(self.irq_status & self.irq_enable)

    def _status(self, cycle):
        return (int(self._update_running(cycle))
                | (self.gain_bank << 1)
                | (self.sat_half << 2)
                | (int(self._bist_running(cycle) or self.bist_request) << 3)
                | (int(self.bist_done) << 4)
                | (self.bist_fail << 5)
                | (self.corr_buffer << 10))

    def _active_bank(self, cycle):
        if cycle == self.bank_switch_cycle:
            return self.previous_gain_bank
        return self.gain_bank

    def _window(self, address):
        for name, start, end, width in WINDOWS:
            if start <= address < end:
                return name, address - start, width
        return None

    def axi_write(self, cycle, address, data, strobe=0xF):
        self._check_order(cycle)
        self._advance(cycle)
        address &= 0xFFFC
        data &= MASK32
        if strobe != 0xF:
            return SLVERR
        window = self._window(address)
        if window:
            return self._ram_write(cycle, *window, data)
        if address == ADDRESS_CTRL:
            self.ctrl = data & 7
            return OKAY
        if address == ADDRESS_IRQ_STATUS:
            for bit in (0, 1):
                if data >> bit & 1 and self.irq_events.get(bit) != cycle:
                    self.irq_status &= ~(1 << bit)
            return OKAY
        if address == ADDRESS_IRQ_ENABLE:
            self.irq_enable = data & 3
            return OKAY
        channel = self._channel_register(address)
        if channel is not None:
            index, offset = channel
            target = self.channels[index]
            if offset == 0:
                target.config = data & 0x13F
            elif offset == 4:
                target.code_init = data & 0x3FFF_FFFF
            else:
                return SLVERR
            target.pending = True
            target.pending_cycle = cycle
            return OKAY
        return SLVERR

    def axi_read(self, cycle, address):
        self._check_order(cycle)
        self._advance(cycle)
        address &= 0xFFFC
        window = self._window(address)
        if window:
            return self._ram_read(cycle, *window)
        registers = {
            0x0000: ID_BASE | self.num_channels,
            ADDRESS_CTRL: self.ctrl,
            ADDRESS_STATUS: self._status(cycle),
            ADDRESS_IRQ_STATUS: self.irq_status,
            ADDRESS_IRQ_ENABLE: self.irq_enable,
            ADDRESS_TICK_COUNT: self.tick_count,
            ADDRESS_UPDATE_CYCLES: self.update_cycles_register,
            ADDRESS_OVERRUN_COUNT: self.overrun_count,
        }
        if address in registers:
            return registers[address], OKAY
        channel = self._channel_register(address)
        if channel is not None:
            index, offset = channel
            target = self.channels[index]
            if offset == 0:
                return target.config, OKAY
            if offset == 4:
                return target.code_init, OKAY
            if offset == 8:
                return target.status | (int(target.valid()) << 24) | (int(target.pending) << 25), OKAY
        return 0, SLVERR

    def _channel_register(self, address):
        if not 0x0100 <= address < 0x0200:
            return None
        index = (address - 0x0100) >> 4
        offset = address & 0xF
        if index >= self.num_channels or offset == 0xC:
            return None
        return index, offset

    def _ram_write(self, cycle, name, offset, width, data):
        if self._bist_running(cycle):
            return SLVERR
        if name.startswith("gain") and int(name[-1]) == self._active_bank(cycle):
            return SLVERR
        if width == 32:
            self.rams[name][offset >> 2] = data
            return OKAY
        word = offset >> 3
        if not offset & 4:
            self.write_stage = (name, word, data)
            return OKAY
        if self.write_stage is None or self.write_stage[:2] != (name, word):
            return SLVERR
        self.rams[name][word] = ((data << 32) | self.write_stage[2]) & MASK64
        self.write_stage = None
        return OKAY

    def _ram_read(self, cycle, name, offset, width):
        if self._bist_running(cycle):
            return 0, SLVERR
        if width == 32:
            return self.rams[name][offset >> 2], OKAY
        word = offset >> 3
        if not offset & 4:
            value = self.rams[name][word]
            self.read_stage = (name, word, value >> 32)
            return value & MASK32, OKAY
        if self.read_stage is None or self.read_stage[:2] != (name, word):
            return 0, SLVERR
        data = self.read_stage[2]
        self.read_stage = None
        return data, OKAY

    # inspection

    def ram(self, name):
        return list(self.rams[name])

    def channel_state(self, channel):
        return self.channels[channel].state()

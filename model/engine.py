from dataclasses import dataclass, field
from decimal import Decimal, getcontext

# operation codes
NOP, MUL, MAC, MSU, LDX, ADX, SBX, WRB, SEED, DIV, LOAD = range(11)
FOR, NEXT = 12, 13

# sources
FILT, SAT, CORR, GAIN, REG_M, REG_Y, REG_Q, IMM = range(8)
RAM_SOURCES = (FILT, SAT, CORR, GAIN)

# destinations
D_FILT, D_CORR, D_NUMERATOR, D_DENOMINATOR, D_CODE, D_CARRIER = range(6)
D_NONE = 7

# address modes
FIXED, CHANNEL8, STATE, CHANNEL2, GAIN_ROW, STATE8, CHANNEL8_STATE = range(7)

# loop indices
INDEX_C, INDEX_K = 0, 1

PIPELINE_OPS = (NOP, MUL, MAC, MSU, LDX, ADX, SBX, WRB, SEED, DIV, LOAD)
PRODUCT_OPS = (MUL, MAC, MSU)
FULL_WIDTH_OPS = (LDX, ADX, SBX, SEED)

SYNC_DISTANCE = 10
DIVIDER_DISTANCE = 40
READ_PORT_DELAY = 1
WRITE_PORT_DELAY = 9

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def round_shift(value, shift):
    if shift == 0:
        return value
    quotient, remainder = divmod(value, 1 << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def seed_table():
    getcontext().prec = 60
    table = []
    for index in range(16):
        if index < 8:
            low = Decimal(1) + Decimal(index) / 8
            high = low + Decimal(1) / 8
        else:
            low = Decimal(2) + Decimal(index - 8) / 4
            high = low + Decimal(1) / 4
        value = Decimal(2 ** 31) / (low.sqrt() + high.sqrt())
        table.append(int(value.to_integral_value()))
    return table


SEED_TABLE = (
    1042133816, 985674670, 937504623, 895774381, 859165378, 826708656, 797674009, 771499282,
    736899888, 696977243, 662915876, 633408139, 607521665, 584571297, 564040701, 545532374,
)


def seed(value):
    if value <= 0:
        return 0, 0, 0
    top = value.bit_length() - 1
    exponent = top // 2
    mantissa = (value << 29) >> (2 * exponent)
    if top >= 3:
        below = (value >> (top - 3)) & 7
    else:
        below = (value << (3 - top)) & 7
    return mantissa, SEED_TABLE[8 * (top & 1) + below], exponent


def divide(numerator, denominator, mode):
    limit = (1 << 31) - 1
    if mode == 0:
        if denominator <= 0:
            return 0
        magnitude = min((abs(numerator) << 31) // denominator, limit)
    else:
        if denominator < 0:
            numerator, denominator = -numerator, -denominator
        if denominator > abs(numerator):
            magnitude = (abs(numerator) << 31) // denominator
        else:
            magnitude = limit
    if numerator == 0:
        return 0
    return -magnitude if numerator < 0 else magnitude


@dataclass(frozen=True)
class Operand:
    source: int = FILT
    mode: int = FIXED
    base: int = 0
    window: int = 2
    previous: bool = False

    def encode(self):
        return (self.source << 14) | (self.mode << 11) | (self.base << 3) | (self.window << 1) | int(self.previous)

    @staticmethod
    def decode(bits):
        return Operand((bits >> 14) & 7, (bits >> 11) & 7, (bits >> 3) & 0xFF, (bits >> 1) & 3, bool(bits & 1))


NO_OPERAND = Operand(IMM, FIXED, 0, 0, False)


@dataclass(frozen=True)
class Operation:
    code: int
    a: Operand = NO_OPERAND
    b: Operand = NO_OPERAND
    dest: int = D_NONE
    dest_mode: int = FIXED
    dest_base: int = 0
    shift: int = 0
    add_e: bool = False
    zero_invalid: bool = False
    flag: int = 0
    sync: bool = False
    wait: bool = False
    note: str = field(default="", compare=False)

    def encode(self):
        word = self.code << 60
        word |= int(self.sync) << 59
        word |= int(self.wait) << 58
        word |= self.a.encode() << 41
        word |= self.b.encode() << 24
        word |= self.dest << 21
        word |= self.dest_mode << 18
        word |= self.dest_base << 10
        word |= self.shift << 4
        word |= int(self.add_e) << 3
        word |= int(self.zero_invalid) << 2
        word |= self.flag << 1
        return word

    @staticmethod
    def decode(word):
        return Operation(
            code=(word >> 60) & 0xF,
            sync=bool((word >> 59) & 1),
            wait=bool((word >> 58) & 1),
            a=Operand.decode((word >> 41) & 0x1FFFF),
            b=Operand.decode((word >> 24) & 0x1FFFF),
            dest=(word >> 21) & 7,
            dest_mode=(word >> 18) & 7,
            dest_base=(word >> 10) & 0xFF,
            shift=(word >> 4) & 0x3F,
            add_e=bool((word >> 3) & 1),
            zero_invalid=bool((word >> 2) & 1),
            flag=(word >> 1) & 1,
        )


class ProgramError(Exception):
    pass


@dataclass
class Violation:
    pc: int
    cycle: int
    needed: int
    reason: str


@dataclass
class RunResult:
    load_cycle: int
    code_words: dict
    carrier_words: dict
    violations: list
    issues: list


class Engine:
    def __init__(self, num_channels):
        self.num_channels = num_channels
        self.acc = 0
        self.numerator = 0
        self.denominator = 0
        self.quotient = 0
        self.mantissa = 0
        self.seed_value = 0
        self.exponent = 0
        self.index = [0, 0]

    def offset(self, mode):
        c, k = self.index
        return (0, 8 * c, k, 2 * c, 32 * k + 2 * c, 8 * k, 8 * c + k, 0)[mode]

    def address(self, source, mode, base, previous, sat_half, corr_buffer):
        address = (base + self.offset(mode)) & 0xFF
        if source == SAT:
            address = (address & 0x7F) | (sat_half << 7)
        elif source == CORR:
            address = (address & 0x7F) | ((corr_buffer ^ int(previous)) << 7)
        return address

    def run(self, words, rams, sat_half, corr_buffer, valid, start_cycle=0, strict=True, limit=100000,
            stop_cycle=None):
        program = [Operation.decode(word) for word in words]
        names = {FILT: "filt", SAT: "sat", CORR: "corr", GAIN: "gain"}
        widths = {FILT: 64, SAT: 64, CORR: 32, GAIN: 32}
        code_words = {}
        carrier_words = {}
        violations = []
        issues = []

        written = {}
        write_ports = {FILT: set(), CORR: set()}
        last_pipeline = None
        last_div = None
        last_seed = None
        last_register_reader = None
        last_operand_write = None
        last_rate_write = None
        last_ram_write = None
        loop_start = [0, 0]
        loop_count = [0, 0]

        def fail(pc, cycle, needed, reason):
            violation = Violation(pc, cycle, needed, reason)
            if strict:
                raise ProgramError(f"op {pc} at cycle {cycle}: {reason} (needs cycle {needed})")
            violations.append(violation)

        def read_word(source, address):
            raw = rams[names[source]][address]
            if widths[source] == 64:
                return signed(raw, 48)
            return signed(raw, 32)

        def fetch(operand, pc, cycle, full):
            if operand.source in RAM_SOURCES:
                address = self.address(operand.source, operand.mode, operand.base, operand.previous,
                                       sat_half, corr_buffer)
                key = (operand.source, address)
                if key in written and cycle < written[key] + WRITE_PORT_DELAY:
                    fail(pc, cycle, written[key] + WRITE_PORT_DELAY, f"reads {names[operand.source]}[{address}] too early")
                value = read_word(operand.source, address)
                if full:
                    return value
                shifted = value >> (16, 8, 0, 0)[operand.window]
                return saturate(shifted, 32)
            if operand.source in (REG_M, REG_Y):
                if last_seed is not None and cycle < last_seed + SYNC_DISTANCE:
                    fail(pc, cycle, last_seed + SYNC_DISTANCE, "reads M or Y too early")
                return self.mantissa if operand.source == REG_M else self.seed_value
            if operand.source == REG_Q:
                if last_div is not None and cycle < last_div + DIVIDER_DISTANCE:
                    fail(pc, cycle, last_div + DIVIDER_DISTANCE, "reads Q too early")
                return self.quotient
            n = operand.base & 31
            return -(1 << 31) if n == 31 else 1 << n

        def ram_reads(operation):
            sources = []
            if operation.code in PRODUCT_OPS:
                sources = [operation.a.source, operation.b.source]
            elif operation.code in FULL_WIDTH_OPS:
                sources = [operation.a.source]
            return {source for source in sources if source in RAM_SOURCES}

        pc = 0
        cycle = start_cycle
        steps = 0
        load_cycle = None
        while load_cycle is None:
            steps += 1
            if steps > limit or pc >= len(program):
                raise ProgramError("program does not reach LOAD")
            operation = program[pc]
            code = operation.code

            if code in (FOR, NEXT):
                index = operation.flag
                issues.append((pc, cycle))
                if code == FOR:
                    count = operation.a.base or self.num_channels
                    self.index[index] = 0
                    loop_count[index] = count
                    loop_start[index] = pc + 1
                    pc += 1
                elif self.index[index] < loop_count[index] - 1:
                    self.index[index] += 1
                    pc = loop_start[index]
                else:
                    pc += 1
                cycle += 1
                continue
            if code not in PIPELINE_OPS:
                raise ProgramError(f"op {pc}: unknown operation code {code}")

            issue = cycle
            if operation.sync and last_pipeline is not None:
                issue = max(issue, last_pipeline + SYNC_DISTANCE)
            if operation.wait and last_div is not None:
                issue = max(issue, last_div + DIVIDER_DISTANCE)
            reads = ram_reads(operation)
            while any(issue + READ_PORT_DELAY in write_ports.get(source, ()) for source in reads):
                issue += 1
            if stop_cycle is not None and issue >= stop_cycle:
                break
            issues.append((pc, issue))

            if code in PRODUCT_OPS and operation.a.source in RAM_SOURCES and operation.a.source == operation.b.source:
                address_a = self.address(operation.a.source, operation.a.mode, operation.a.base, operation.a.previous,
                                         sat_half, corr_buffer)
                address_b = self.address(operation.b.source, operation.b.mode, operation.b.base, operation.b.previous,
                                         sat_half, corr_buffer)
                if address_a != address_b:
                    raise ProgramError(f"op {pc}: operands A and B read {names[operation.a.source]} at two addresses")

            if code in PRODUCT_OPS:
                value_a = fetch(operation.a, pc, issue, False)
                value_b = fetch(operation.b, pc, issue, False)
                for operand in (operation.a, operation.b):
                    if operand.source in (REG_M, REG_Y):
                        last_register_reader = issue
                product = value_a * value_b
                if code == MUL:
                    self.acc = product
                elif code == MAC:
                    self.acc += product
                else:
                    self.acc -= product
                self.acc = signed(self.acc, 72)
            elif code in (LDX, ADX, SBX):
                value = fetch(operation.a, pc, issue, True) << 16
                if operation.a.source in (REG_M, REG_Y):
                    last_register_reader = issue
                if code == LDX:
                    self.acc = value
                elif code == ADX:
                    self.acc += value
                else:
                    self.acc -= value
                self.acc = signed(self.acc, 72)
            elif code == SEED:
                if last_register_reader is not None and issue < last_register_reader + SYNC_DISTANCE:
                    fail(pc, issue, last_register_reader + SYNC_DISTANCE, "SEED while M, Y or E is still read")
                value = fetch(operation.a, pc, issue, True)
                self.mantissa, self.seed_value, self.exponent = seed(value)
                last_seed = issue
            elif code == DIV:
                if last_div is not None and issue < last_div + DIVIDER_DISTANCE:
                    fail(pc, issue, last_div + DIVIDER_DISTANCE, "DIV while the divider is busy")
                if last_operand_write is not None and issue < last_operand_write + SYNC_DISTANCE:
                    fail(pc, issue, last_operand_write + SYNC_DISTANCE, "DIV before its operands are written")
                self.quotient = divide(self.numerator, self.denominator, operation.flag)
                last_div = issue
            elif code == WRB:
                shift = operation.shift
                if operation.add_e:
                    if last_seed is not None and issue < last_seed + SYNC_DISTANCE:
                        fail(pc, issue, last_seed + SYNC_DISTANCE, "reads E too early")
                    last_register_reader = issue
                    shift += self.exponent
                if shift > 71:
                    raise ProgramError(f"op {pc}: shift {shift} above 71")
                result = saturate(round_shift(self.acc, shift), 48)
                channel = self.index[INDEX_C]
                if operation.zero_invalid and not valid[channel]:
                    result = 0
                dest = operation.dest
                lands = stop_cycle is None or issue + WRITE_PORT_DELAY < stop_cycle
                if dest in (D_FILT, D_CORR) and lands:
                    source = FILT if dest == D_FILT else CORR
                    address = self.address(source, operation.dest_mode, operation.dest_base, False,
                                           sat_half, corr_buffer)
                    if dest == D_FILT:
                        rams["filt"][address] = result & MASK64
                    else:
                        rams["corr"][address] = saturate(result, 32) & MASK32
                    written[(source, address)] = issue
                    write_ports[source].add(issue + WRITE_PORT_DELAY)
                    last_ram_write = issue
                elif dest == D_NUMERATOR:
                    self.numerator = result
                    last_operand_write = issue
                elif dest == D_DENOMINATOR:
                    self.denominator = result
                    last_operand_write = issue
                elif dest in (D_CODE, D_CARRIER):
                    if channel >= self.num_channels:
                        raise ProgramError(f"op {pc}: rate word for channel {channel}")
                    target = code_words if dest == D_CODE else carrier_words
                    target[channel] = result & MASK32
                    last_rate_write = issue
                elif dest not in (D_NONE, D_FILT, D_CORR):
                    raise ProgramError(f"op {pc}: unknown destination {dest}")
            elif code == LOAD:
                for last, reason in ((last_rate_write, "rate words"), (last_ram_write, "RAM writes")):
                    if last is not None and issue < last + SYNC_DISTANCE:
                        fail(pc, issue, last + SYNC_DISTANCE, f"LOAD before the last {reason} are done")
                load_cycle = issue

            last_pipeline = issue
            cycle = issue + 1
            pc += 1

        return RunResult(load_cycle, code_words, carrier_words, violations, issues)


def program_start(tick_cycle, num_channels):
    return tick_cycle + 6 * num_channels + 8


def update_length(load_issue, tick_cycle):
    return load_issue + 4 - tick_cycle

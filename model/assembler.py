from dataclasses import dataclass, replace
from pathlib import Path

from model.engine import (
    ADX, CORR, D_CORR, D_FILT, D_NUMERATOR, D_DENOMINATOR, DIV, FILT, FIXED, FOR, GAIN, IMM, LDX, LOAD, MAC,
    MSU, MUL, NEXT, NOP, Engine, Operand, Operation, REG_M, REG_Q, REG_Y, SAT, SBX, SEED, WRB,
)

WINDOW_SHIFT = (16, 8, 0, 0)


@dataclass(frozen=True)
class Word:
    name: str
    source: int
    base: int
    exponent: int
    mode: int = FIXED

    def __call__(self, window=2, previous=False, exponent=None):
        if exponent is None:
            exponent = self.exponent + WINDOW_SHIFT[window]
        return Ref(Operand(self.source, self.mode, self.base, window, previous), exponent, self)

    def full(self):
        return Ref(Operand(self.source, self.mode, self.base, 2, False), self.exponent, self)


@dataclass(frozen=True)
class Ref:
    operand: Operand
    exponent: int
    word: Word = None


def imm(power, exponent=None):
    if exponent is None:
        exponent = -power
    return Ref(Operand(IMM, FIXED, power, 0, False), exponent)


M = Ref(Operand(REG_M), -29)
Y = Ref(Operand(REG_Y), -30)


def Q(exponent):
    return Ref(Operand(REG_Q), exponent)


@dataclass(frozen=True)
class Pair:
    sigma: Word
    delta: Word
    exponent: int


class FormatError(Exception):
    pass


class Builder:
    def __init__(self):
        self.operations = []
        self.acc_exponent = None
        self.next_phase = None
        self.phases = {}

    def emit(self, operation):
        if self.next_phase:
            self.phases[len(self.operations)] = self.next_phase
            self.next_phase = None
        self.operations.append(operation)

    def phase(self, name):
        self.next_phase = name

    def _product(self, code, a, b, wait):
        exponent = a.exponent + b.exponent
        if code != MUL and exponent != self.acc_exponent:
            raise FormatError(f"product at 2^{exponent} into acc at 2^{self.acc_exponent}")
        self.acc_exponent = exponent
        self.emit(Operation(code, a.operand, b.operand, wait=wait))

    def mul(self, a, b, wait=False):
        self._product(MUL, a, b, wait)

    def mac(self, a, b, wait=False):
        self._product(MAC, a, b, wait)

    def msu(self, a, b, wait=False):
        self._product(MSU, a, b, wait)

    def _full(self, code, word):
        exponent = word.exponent - 16
        if code != LDX and exponent != self.acc_exponent:
            raise FormatError(f"{word.name} at 2^{word.exponent} into acc at 2^{self.acc_exponent}")
        self.acc_exponent = exponent
        self.emit(Operation(code, word.full().operand))

    def ldx(self, word):
        self._full(LDX, word)

    def adx(self, word):
        self._full(ADX, word)

    def sbx(self, word):
        self._full(SBX, word)

    def pair_product(self, pair, sign=1):
        if self.acc_exponent is None:
            raise FormatError("pair product needs a started acc")
        if pair.exponent != self.acc_exponent:
            raise FormatError(f"pair at 2^{pair.exponent} into acc at 2^{self.acc_exponent}")
        first, second = (MAC, MSU) if sign > 0 else (MSU, MAC)
        self.emit(Operation(first, pair.sigma().operand, pair.sigma().operand))
        self.emit(Operation(second, pair.delta().operand, pair.delta().operand))

    def pair_start(self, pair):
        self.acc_exponent = pair.exponent
        self.emit(Operation(MUL, pair.sigma().operand, pair.sigma().operand))
        self.emit(Operation(MSU, pair.delta().operand, pair.delta().operand))

    def shift_for(self, word, times=0):
        shift = word.exponent - self.acc_exponent - times
        if not 0 <= shift <= 63:
            raise FormatError(f"shift {shift} for {word.name}")
        return shift

    def wrb(self, word, times=0, add_e=False, zero_invalid=False):
        shift = self.shift_for(word, times)
        dest = D_FILT if word.source == FILT else D_CORR
        if word.source not in (FILT, CORR):
            raise FormatError(f"{word.name} is not writable")
        if add_e and shift > 48:
            raise FormatError(f"shift {shift} with E added may pass 71")
        self.emit(Operation(WRB, dest=dest, dest_mode=word.mode, dest_base=word.base, shift=shift,
                            add_e=add_e, zero_invalid=zero_invalid, note=word.name))

    def wrb_register(self, dest, shift, add_e=False):
        self.emit(Operation(WRB, dest=dest, shift=shift, add_e=add_e))

    def wrb_rate(self, dest, exponent=0):
        shift = exponent - self.acc_exponent
        self.emit(Operation(WRB, dest=dest, shift=shift))

    def form_pair(self, a_word, b_word, b_shifted, sigma, delta, restore=True, times=0):
        shift = self.shift_for(a_word, times)
        if shift < 16:
            raise FormatError(f"pair on {a_word.name} needs a shift of 16 or more")
        if b_shifted.exponent != b_word.exponent - (shift - 16):
            raise FormatError(f"{b_shifted.name} at 2^{b_shifted.exponent} does not match a shift of {shift}")
        for word in (sigma, delta):
            if word.exponent != a_word.exponent:
                raise FormatError(f"{word.name} must carry the exponent of {a_word.name}")
        # b is added as an integer, not at its own scale
        operand = b_shifted.full().operand
        self.emit(Operation(ADX, operand))
        self.wrb(sigma, times)
        self.emit(Operation(SBX, operand))
        self.emit(Operation(SBX, operand))
        self.wrb(delta, times)
        if restore:
            self.emit(Operation(ADX, operand))
        return Pair(sigma, delta, a_word.exponent + b_word.exponent - 2)

    def form_pair_separate(self, a_word, b_word, sigma, delta):
        self.ldx(a_word)
        self.emit(Operation(ADX, b_word.full().operand))
        self.emit(Operation(WRB, dest=D_FILT, dest_mode=sigma.mode, dest_base=sigma.base, shift=16, note=sigma.name))
        self.emit(Operation(SBX, b_word.full().operand))
        self.emit(Operation(SBX, b_word.full().operand))
        self.emit(Operation(WRB, dest=D_FILT, dest_mode=delta.mode, dest_base=delta.base, shift=16, note=delta.name))
        self.acc_exponent = None
        return Pair(sigma, delta, a_word.exponent + b_word.exponent - 2)

    def seed(self, word):
        self.emit(Operation(SEED, word.full().operand))

    def div(self, mode, wait=True):
        self.emit(Operation(DIV, flag=mode, wait=wait))

    def for_loop(self, count, index):
        self.emit(Operation(FOR, Operand(IMM, FIXED, count, 0, False), flag=index))

    def next_loop(self, index):
        self.emit(Operation(NEXT, flag=index))

    def load(self):
        self.emit(Operation(LOAD, sync=True))


GROUP_STARTS = (MUL, LDX, SEED, DIV, LOAD, FOR, NEXT, NOP)


def split_groups(operations):
    groups = []
    for operation in operations:
        if not groups or operation.code in GROUP_STARTS or groups[-1][0].code in (SEED, DIV, LOAD, FOR, NEXT, NOP):
            groups.append([operation])
        else:
            groups[-1].append(operation)
    return groups


def _accesses(operation):
    reads, writes = [], []
    operands = []
    if operation.code in (MUL, MAC, MSU):
        operands = [operation.a, operation.b]
    elif operation.code in (LDX, ADX, SBX, SEED):
        operands = [operation.a]
    for operand in operands:
        if operand.source in (FILT, SAT, CORR, GAIN):
            reads.append(("ram", operand.source, operand.mode, operand.base, operand.previous))
        elif operand.source in (REG_M, REG_Y):
            reads.append(("seed",))
        elif operand.source == REG_Q:
            reads.append(("quotient",))
    if operation.code == WRB:
        if operation.add_e:
            reads.append(("seed",))
        if operation.dest in (D_FILT, D_CORR):
            source = FILT if operation.dest == D_FILT else CORR
            writes.append(("ram", source, operation.dest_mode, operation.dest_base, False))
        elif operation.dest in (D_NUMERATOR, D_DENOMINATOR):
            writes.append(("operands",))
    elif operation.code == SEED:
        writes.append(("seed",))
    elif operation.code == DIV:
        reads.append(("operands",))
        writes.append(("quotient",))
    return reads, writes


LATENCY = {"ram": 9, "seed": 10, "operands": 10, "quotient": 40}


def reorder(operations):
    # list scheduling of whole accumulator groups, longest path to the end first
    groups = split_groups(operations)
    count = len(groups)
    info = []
    for group in groups:
        reads, writes = [], []
        for offset, operation in enumerate(group):
            operation_reads, operation_writes = _accesses(operation)
            reads += [(key, offset) for key in operation_reads]
            writes += [(key, offset) for key in operation_writes]
        info.append((reads, writes))

    edges = [[] for _ in range(count)]
    for later in range(count):
        for earlier in range(later):
            reads_e, writes_e = info[earlier]
            reads_l, writes_l = info[later]
            gap = None
            for key, write_offset in writes_e:
                for read_key, read_offset in reads_l:
                    if read_key == key:
                        needed = write_offset + LATENCY[key[0]] - read_offset
                        gap = needed if gap is None else max(gap, needed)
                for other, _ in writes_l:
                    if other == key:
                        gap = max(gap or 1, 1)
            for key, _ in reads_e:
                for other, _ in writes_l:
                    if other == key:
                        needed = LATENCY["seed"] if key[0] == "seed" else 1
                        gap = needed if gap is None else max(gap, needed)
            if gap is not None:
                edges[earlier].append((later, gap))

    length = [len(group) for group in groups]
    priority = [0] * count
    for index in reversed(range(count)):
        priority[index] = length[index] + max((gap + priority[later] - length[index]
                                              for later, gap in edges[index]), default=0)
    predecessors = [[] for _ in range(count)]
    for earlier in range(count):
        for later, gap in edges[earlier]:
            predecessors[later].append((earlier, gap))

    start = {}
    order = []
    time = 0
    while len(order) < count:
        ready = [index for index in range(count) if index not in start
                 and all(earlier in start for earlier, _ in predecessors[index])]
        earliest = {index: max([time] + [start[earlier] + gap for earlier, gap in predecessors[index]])
                    for index in ready}
        now = [index for index in ready if earliest[index] <= time]
        pool = now or [min(ready, key=lambda index: (earliest[index], -priority[index]))]
        chosen = max(pool, key=lambda index: (priority[index], -index))
        start[chosen] = earliest[chosen]
        time = earliest[chosen] + length[chosen]
        order.append(chosen)
    return [operation for index in order for operation in groups[index]]


def materialize(operations, pads):
    words = []
    origin = []
    for position, (operation, pad) in enumerate(zip(operations, pads)):
        if pad >= 7:
            for _ in range(pad - 9 if pad > 9 else 0):
                words.append(Operation(NOP))
                origin.append(position)
            operation = replace(operation, sync=True)
        else:
            for _ in range(pad):
                words.append(Operation(NOP))
                origin.append(position)
        words.append(operation)
        origin.append(position)
    return words, origin


def blank_rams():
    return {name: [0] * 256 for name in ("filt", "sat", "corr", "gain")}


def schedule_pads(operations, channel_counts=range(8, 13)):
    pads = [0] * len(operations)
    for _ in range(2000):
        words, origin = materialize(operations, pads)
        encoded = [operation.encode() for operation in words]
        found = None
        for count in channel_counts:
            result = Engine(count).run(encoded, blank_rams(), 0, 0, [True] * 16, strict=False)
            if result.violations:
                found = result.violations[0]
                break
        if found is None:
            return pads
        position = origin[found.pc]
        pads[position] += max(1, found.needed - found.cycle)
        if pads[position] > 200:
            raise FormatError(f"cannot schedule operation {position}")
    raise FormatError("schedule does not converge")


def rom_text(words):
    lines = [
        "// generated by model/assembler.py from model/program.py, do not edit by hand",
        "module vdll_engine_rom (",
        "  input  logic [8:0]  address,",
        "  output logic [63:0] word",
        ");",
        "",
        "  always_comb begin",
        "    case (address)",
    ]
    for address, value in enumerate(words):
        lines.append(f"      9'd{address}: word = 64'h{value:016x};")
    lines += [
        "      default: word = 64'h0000000000000000;",
        "    endcase",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    from model.program import assemble
    words = assemble()
    if len(words) > 512:
        raise FormatError(f"program has {len(words)} words, the ROM holds 512")
    path = Path(__file__).resolve().parent.parent / "rtl" / "vdll_engine_rom.sv"
    path.write_text(rom_text(words))
    print(f"{len(words)} words written to {path}")


if __name__ == "__main__":
    main()

Function
========

Each tick, every channel's six correlations are dumped to ``u_corr_ram``, and the engine runs one fixed program: the discriminator for each channel, the measurement update of the eight states, the propagation over one tick, and each channel's prediction and rate words. The last operation of the program loads the new rate words into every channel in the same cycle. This chapter defines each step exactly, and the reference model follows it bit for bit.

Channel
-------

Each channel holds a carrier NCO, a code NCO, a C/A code generator with early, prompt and late taps, and six 20-bit accumulators.

State
~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - width
     - set at a configuration tick to
   * - carrier phase
     - 32
     - 0
   * - code phase
     - 32
     - 0
   * - half-chip bit
     - 1
     - 0
   * - chip count
     - 10
     - ``CHIP``
   * - G1, G2
     - 10, 10
     - ``G1``, ``G2``
   * - taps e, p, l
     - 1 each
     - 0
   * - accumulators IE, QE, IP, QP, IL, QL
     - 20 each, two's complement
     - cleared at every tick
   * - active code word, carrier word
     - 32, 32
     - unchanged; loaded only by the engine

G1 and G2 are stored with stage 1 in bit 0 and stage 10 in bit 9.

Per sample
~~~~~~~~~~

For each sample taken while the channel is enabled, with I and Q its values:

1. n = carrier phase [31:29]. With the table below, Ib = I cos(n) + Q sin(n) and Qb = Q cos(n) - I sin(n).
2. For each tap t in e, p, l, with the chip value s = +1 for a 0 and -1 for a 1, the tap's accumulators add s Ib and s Qb.
3. Carrier phase += carrier word, modulo 2^32.
4. Code phase += code word, modulo 2^32. On a carry out of bit 31 one half-chip step follows.

.. list-table::
   :header-rows: 1

   * - n
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - cos
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1
     - 1
     - 2
   * - sin
     - 1
     - 2
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1

The largest term is 9 (3 times 2 plus 3 times 1), so 34,375 samples cannot overflow a 20-bit accumulator.

A half-chip step does, in order:

1. l takes p, p takes e, and e takes the generator output G1[9] xor G2[a] xor G2[b], where a and b are the PRN's phase-selector taps (stages a+1 and b+1) from IS-GPS-200, Table 3-Ia.
2. If the half-chip bit was 1, the generator advances one chip: G1 shifts in G1[2] xor G1[9] at bit 0, G2 shifts in G2[1] xor G2[2] xor G2[5] xor G2[7] xor G2[8] xor G2[9], and the chip count increments, from 1022 to 0.
3. The half-chip bit toggles.

So e leads p, and p leads l, by half a chip.

At a tick
~~~~~~~~~

In the tick's cycle the accumulators are copied to the channel's dump registers and cleared, and the chip count, the half-chip bit and code phase [31:22] are copied to ``CH_STATUS``. Then, if a configuration is pending, it is taken: the state above is set, and the channel's age is set to 0. A sample taken in the same cycle is processed after all of this.

A disabled channel takes no samples, its phases and generator hold, and it dumps zeros.

Age and valid bit
~~~~~~~~~~~~~~~~~

Each channel counts, up to 2, the consecutive intervals that it has dumped with its present configuration. At a tick that writes a dump the age becomes min(age + 1, 2), unless a configuration is taken, which sets it to 0. An overrun tick, the start of a BIST run and ``rst_n`` set it to 0. ``VALID`` is 1 when the age is 2 and the channel is enabled, so that both prompt correlations used for the frequency error come from whole intervals of the present code. An update uses the ``VALID`` set at its own tick.

Correlation buffers
-------------------

``u_corr_ram`` holds two buffers of 128 words. Buffer b starts at word 128b, channel c at word 128b + 8c, and the words of a channel are, in order, IE, QE, IP, QP, IL, QL (sign-extended to 32 bits), the code residual and the frequency residual. The dump writes the 6N correlations of a tick into the next buffer, one word a cycle, in order of channel and word. The discriminator's last pass reads words 8N to 8N + 5 of the current buffer as if they held a channel N (Program chapter, Discriminator), so software must keep them at zero or within a correlation's 20 bits. Until a BIST run or a write they hold the RAM's power-up contents. The other words from 96 to 127 of each buffer are free for the processor.

Engine
------

The engine is a pipelined datapath under a fixed-sequence controller. It has one 32 x 32 signed multiplier, a 72-bit accumulator ``acc``, an iterative divider with the quotient register ``Q``, and a reciprocal square root seed unit with the registers ``M``, ``Y`` and ``E``. It reads ``u_filt_ram``, ``u_sat_ram``, ``u_corr_ram`` and the active gain bank, and writes ``u_filt_ram``, ``u_corr_ram``, the divider's operand registers and the rate bus.

Operands
~~~~~~~~

Every RAM word is taken as a 48-bit two's complement value X: bits [47:0] of a 64-bit word, or a 32-bit word sign-extended.

- The multiplier operand of a RAM source is a 32-bit window of X: window 0 is X >> 16, window 1 is X >> 8 and window 2 is X, each an arithmetic shift saturated to 32 bits. Window 3 acts as window 2.
- ``M``, ``Y`` and ``Q`` are 32-bit operands used as they are.
- An immediate is 2^n, n being bits [4:0] of the operand's base field (n of 31 gives -2^31).
- The full-width operand of ``LDX``, ``ADX``, ``SBX`` and ``SEED`` is X, or a 32-bit register sign-extended.

Operations
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - code
     - name
     - action
   * - 0
     - ``NOP``
     - none
   * - 1
     - ``MUL``
     - acc = A B
   * - 2
     - ``MAC``
     - acc = acc + A B
   * - 3
     - ``MSU``
     - acc = acc - A B
   * - 4
     - ``LDX``
     - acc = X 2^16, X from operand A at full width
   * - 5
     - ``ADX``
     - acc = acc + X 2^16
   * - 6
     - ``SBX``
     - acc = acc - X 2^16
   * - 7
     - ``WRB``
     - write R to the destination
   * - 8
     - ``SEED``
     - set ``M``, ``Y`` and ``E`` from X (operand A)
   * - 9
     - ``DIV``
     - start the divider on its operand registers, in the mode given
   * - 10
     - ``LOAD``
     - load the rate words in every channel and end the program
   * - 12
     - ``FOR``
     - set loop index ``c`` or ``k`` to 0, with the count given (0 means ``NUM_CHANNELS``), and mark the next operation as the loop's start
   * - 13
     - ``NEXT``
     - if the index is below its count less one, increment it and go back to the loop's start

The product A B is the exact 64-bit product, sign-extended to 72 bits. Sums wrap at 72 bits.

``WRB`` forms R from ``acc`` with the shift s = shift field + (``E`` if the add-E flag is set), at most 71: R is acc / 2^s rounded to the nearest integer, ties to even, and saturated to 48 bits. For the destination ``u_corr_ram`` R is then saturated to 32 bits. With the zero-invalid flag set and channel ``c`` not ``VALID``, 0 is written instead.

Destinations
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - code
     - destination
   * - 0
     - ``u_filt_ram`` word, sign-extended to 64 bits
   * - 1
     - ``u_corr_ram`` word in the current buffer
   * - 2
     - divider numerator (48 bits)
   * - 3
     - divider denominator (48 bits)
   * - 4
     - channel ``c``'s pending code word, R [31:0]
   * - 5
     - channel ``c``'s pending carrier word, R [31:0]
   * - 7
     - none

Sources and addresses
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - code
     - source
   * - 0
     - ``u_filt_ram``
   * - 1
     - ``u_sat_ram``, active half: the address's bit 7 is replaced by ``SAT_HALF``
   * - 2
     - ``u_corr_ram``: the address's bit 7 is replaced by the current buffer, or by the other one when the operand's previous flag is set
   * - 3
     - active gain bank
   * - 4, 5, 6
     - ``M``, ``Y``, ``Q``
   * - 7
     - immediate

Destination 1 addresses ``u_corr_ram`` in the same way as source 2, with the current buffer. The current buffer is the one written by this tick's dump.

An address is the 8-bit base plus an offset chosen by the address mode, modulo 256:

.. list-table::
   :header-rows: 1

   * - mode
     - offset
   * - 0
     - 0
   * - 1
     - 8c
   * - 2
     - k
   * - 3
     - 2c
   * - 4
     - 32k + 2c
   * - 5
     - 8k
   * - 6
     - 8c + k

Operands A and B may name the same RAM only with the same address in one operation.

Seed unit
~~~~~~~~~

For X > 0, with b the index of its highest set bit and k = floor(b / 2), the value m = X / 4^k lies in [1, 4). ``SEED`` sets:

- ``E`` = k
- ``M`` = floor(m 2^29), m in 3.29 format
- ``Y`` = T[i], with i = 8 (b mod 2) + the three bits of X below bit b (zeros below bit 0), in 2.30 format

For X of 0 or below it sets all three to 0. T[i] is round(2^31 / (sqrt(lo) + sqrt(hi))) over the interval [lo, hi) of m that i selects: lo = 1 + i/8 for i below 8, and lo = 2 + (i - 8)/4 above, with hi = lo + 1/8 or lo + 1/4. The seed error is then below 2^-5. The table's values are listed in the reference model.

Divider
~~~~~~~

``DIV`` takes the numerator n and denominator d (48-bit) and sets ``Q`` in 1.31 format:

- mode 0, code error: if d is 0 or below, ``Q`` = 0. Otherwise ``Q`` = sign(n) min(floor(|n| 2^31 / d), 2^31 - 1).
- mode 1, frequency error: if d is below 0, both n and d are negated first. If then d > |n|, ``Q`` = sign(n) floor(|n| 2^31 / d). Otherwise ``Q`` = sign(n) (2^31 - 1), which is 0 for n = 0.

Both quotients lie within plus and minus one. Negating cross and dot together keeps a data-bit reversal of the prompt from changing the frequency error.

Operation word
~~~~~~~~~~~~~~

Each operation is one 64-bit word of the program ROM.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - operation code
   * - 59
     - sync
   * - 58
     - wait for the divider
   * - 57:55, 54:52, 51:44, 43:42, 41
     - operand A: source, address mode, base, window, previous flag
   * - 40:38, 37:35, 34:27, 26:25, 24
     - operand B: source, address mode, base, window, previous flag
   * - 23:21, 20:18, 17:10
     - destination: code, address mode, base
   * - 9:4
     - shift
   * - 3
     - add ``E`` to the shift
   * - 2
     - zero-invalid
   * - 1
     - divider mode for ``DIV``; loop index (0 ``c``, 1 ``k``) for ``FOR`` and ``NEXT``
   * - 0
     - 0

The count of ``FOR`` is its operand A base field.

Timing
~~~~~~

The controller issues at most one operation a cycle, in program order. ``FOR`` and ``NEXT`` take one cycle each and carry nothing down the pipeline. Every other operation is a pipeline operation.

- An operation with the sync flag issues no earlier than 10 cycles after the previous pipeline operation, so that every earlier result has been written and can be read.
- An operation with the divider flag issues no earlier than 40 cycles after the last ``DIV``.
- A pipeline operation that reads a RAM uses its port one cycle after issue. A ``WRB`` to a RAM uses its port 9 cycles after issue. An operation whose read would fall in the same cycle as a write to the same RAM issues one cycle later.

A program that reads a result, ``M``, ``Y``, ``E`` or ``Q`` without the spacing above, or starts a ``DIV`` within 40 cycles of another, is in error, and the reference model rejects it.

The program starts in cycle T + 6N + 8 after a tick sampled in cycle T, and U is (the cycle in which ``LOAD`` issues) + 4 - T.

Rate bus and load
-----------------

A ``WRB`` to destination 4 or 5 writes a channel's pending word over the rate bus. ``LOAD`` passes through a register at the centre of the channel bank and a register in each channel, and every channel copies its pending words to its active ones in the same cycle. Samples taken from cycle T + U on use the new words.

Channel bank timing
-------------------

The channel bank is driven by the port registers, so a sample or tick sampled at the pins in cycle T is at the bank's inputs in cycle T + 1. It passes one register at the centre of the bank and one in each channel, and every channel sees it in the same cycle. A sample is mixed in the next cycle, and then updates the NCOs and the early accumulators, the prompt accumulators and the late accumulators in three successive cycles. A sample that arrives with a tick waits one cycle, so that it is mixed after the configuration has been taken. This schedule relies on samples being at least 4 cycles apart.

``load`` passes one register at the centre and one in each channel before the active words are written. A rate word reaches its pending register one cycle after ``rate_write``.

The table gives the cycle in which each register is written, that is the cycle ending on the clock edge that writes it, for a sample or tick sampled in cycle T and a load or rate write presented to the bank in cycle L or W.

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - NCOs and early accumulators take a sample
     - T + 4, or T + 5 for a sample that arrives with a tick
   * - prompt and late accumulators take a sample
     - T + 5 and T + 6, or T + 6 and T + 7
   * - ``CH_STATUS`` snapshot, configuration taken, ages and ``VALID``
     - T + 4
   * - early, prompt and late accumulators copied to the dump registers
     - T + 5, T + 6 and T + 7
   * - last ``config_write`` taken at this tick
     - T + 3
   * - first ``dump_write``, word k of 6N
     - T + 7, then T + 7 + k
   * - ``dump_done``
     - T + 6N + 7
   * - active words written
     - L + 2
   * - pending word written
     - W + 1

The program therefore starts in the cycle after ``dump_done``. Active words written in cycle L + 2 are first used by a sample that updates the NCOs in cycle L + 3, which is a sample taken at the pins in cycle L - 1 or later. The engine's ``load`` is high in the cycle after ``LOAD`` issues, so four registers between the engine and the bank make the new words apply from cycle T + U, as the program timing above requires. A rate word written in cycle W is copied by a load presented in cycle W or later.

A configuration write presented in cycle T + 4, the cycle in which the channels end their interval, or later is taken at the following tick. A channel whose configuration was already pending is still taken at this tick, with the values it held before that write.

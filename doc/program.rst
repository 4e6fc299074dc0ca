Engine program
==============

The engine runs one fixed program at every tick that is not an overrun, from the end of the dump to the load of the new rate words. The program is written in ``model/program.py`` with the assembler functions of ``model/assembler.py``, and ``python3 -m model.assembler`` (run from the repository root) writes it into the combinational table ``rtl/vdll_engine_rom.sv``. The reference model executes the same words, so the program, the ROM and the model cannot drift apart.

The program has five phases, in this order:

1. The discriminator forms each channel's code and frequency residuals and writes them into words 6 and 7 of the channel in the current correlation buffer.
2. The measurement update adds the gain-weighted residuals to the eight states.
3. A loop over the channels forms each line of sight, predicted range and range rate, integrates the replica range, and writes the code and carrier rate words over the rate bus.
4. The propagation moves the states over one tick (two-body and J2 gravity).
5. ``LOAD`` makes the new rate words active in every channel.

The rate words are formed from the state at the tick that started the update, because they apply from that tick on. The state is then propagated to the next tick, where the next update corrects it with residuals measured against these words.

Update length
-------------

The update length U follows from the program and the issue rules of the engine. It is counted from the tick (T) to the ``LOAD`` issue plus 4, and the program starts in cycle T + 6N + 8.

.. list-table::
   :header-rows: 1

   * - phase
     - N = 8
     - N = 9
     - N = 10
     - N = 11
     - N = 12
   * - dump and start
     - 56
     - 62
     - 68
     - 74
     - 80
   * - discriminator
     - 759
     - 852
     - 945
     - 1,038
     - 1,131
   * - measurement update
     - 226
     - 250
     - 274
     - 298
     - 322
   * - predictions and rate words
     - 1,784
     - 2,007
     - 2,230
     - 2,453
     - 2,676
   * - propagation
     - 260
     - 260
     - 260
     - 260
     - 260
   * - load
     - 4
     - 4
     - 4
     - 4
     - 4
   * - U
     - 3,089
     - 3,435
     - 3,781
     - 4,127
     - 4,473

The program holds 445 words of the 512 in the ROM. The discriminator is limited by the divider, two divisions of 40 cycles for each channel. The channel loop takes 223 cycles a channel for 185 operations. The assembler orders its accumulator groups by their longest path to the end of the loop, so the loop is limited by its operation count and by the read port conflicts of its 59 write-backs, not by the dependent steps of its reciprocal square root. The margin at 12 channels is 1,527 cycles (25 %).

Fixed-point formats
-------------------

Every stored value is a two's complement integer times a power of two, its least significant bit (LSB). The formats are chosen so that each value fits the 32-bit multiplier window in which it is used, and so that a 48-bit value can be added to a product without a shift (``LDX`` and ``ADX`` scale by 2^16).

.. list-table::
   :header-rows: 1

   * - format
     - LSB
     - 48-bit range
     - values
   * - position
     - 2^-12 m
     - 3.4e10 m
     - receiver and satellite position (window 1 reaches 1.34e8 m)
   * - velocity
     - 2^-24 m/s
     - 8.4e6 m/s
     - receiver and satellite velocity (window 1 reaches 32,768 m/s)
   * - range
     - 2^-18 m
     - 5.4e8 m
     - clock bias, satellite clock term, predicted range, replica range
   * - range rate
     - 2^-26 m/s
     - 2.1e6 m/s
     - clock drift, satellite clock rate, predicted range rate
   * - residual
     - 2^-12 m or m/s
     - 524,288 (32 bits)
     - code and frequency residuals in ``u_corr_ram``
   * - unit
     - 2^-30
     - 1.0 in window 2
     - line-of-sight components
   * - correlation
     - 1
     - 20 bits
     - dumped correlations
   * - rate word
     - 1
     - 32 bits
     - code and carrier rate words, applied code word

The clock bias and the drift are kept in meters and meters per second (the clock error times the speed of light).

``u_filt_ram``
--------------

.. list-table::
   :header-rows: 1

   * - word
     - content
     - format
   * - 0, 1, 2
     - position x, y, z
     - position
   * - 3, 4, 5
     - velocity x, y, z
     - velocity
   * - 6
     - clock bias
     - range
   * - 7
     - clock drift
     - range rate
   * - 8 to 15
     - not used
     -
   * - 16 to 91
     - program temporaries, rewritten at every update
     -
   * - 92 to 127
     - not used
     -
   * - 128 + 8c + 0, 1, 2
     - channel c line of sight x, y, z (satellite minus receiver, unit length)
     - unit
   * - 128 + 8c + 3
     - channel c predicted range (pseudorange)
     - range
   * - 128 + 8c + 4
     - channel c predicted range rate
     - range rate
   * - 128 + 8c + 5
     - channel c replica range
     - range
   * - 128 + 8c + 6
     - channel c applied code word
     - rate word
   * - 128 + 8c + 7
     - channel c predicted range minus replica range
     - 2^-27 m
   * - 224 to 255
     - not used
     -

The coordinate frame is Earth-centred inertial with z along the Earth's axis, as the J2 term requires. The processor writes words 0 to 7 to start the filter, and words 128 + 8c + 5 and 6 when it starts a channel (see Channel start).

``u_sat_ram``
-------------

Half h of ``u_sat_ram`` (words 128h to 128h + 127) holds the satellite data for one tick and the processor's constants. The engine reads the half selected by ``SAT_HALF``. The constants must be written into both halves.

.. list-table::
   :header-rows: 1

   * - word in the half
     - content
     - format
   * - 8c + 0, 1, 2
     - channel c satellite position at the tick
     - position
   * - 8c + 3, 4, 5
     - channel c satellite velocity
     - velocity
   * - 8c + 6
     - channel c satellite clock term (satellite clock offset times c, with any other range correction)
     - range
   * - 8c + 7
     - rate of the satellite clock term
     - range rate
   * - 96 to 107
     - constants, below
     -
   * - 108 to 127
     - not used
     -

The constants are kept in ``u_sat_ram`` rather than ``u_filt_ram`` because nearly all of them multiply a ``u_filt_ram`` value, and operands A and B of one operation may not read the same RAM at two addresses.

.. list-table::
   :header-rows: 1

   * - word
     - constant
     - LSB
     - value for a 1 ms tick
   * - 96
     - tick length Δt
     - 2^-38 s
     - 274,877,907
   * - 97
     - μΔt (μ = 3.986004418e14 m^3/s^2)
     - 2^10 m^3/s
     - 389,258,244
   * - 98
     - 1.5 J2 Re^2 (J2 = 1.08262668e-3, Re = 6,378,137 m)
     - 2^6 m^2
     - 1,032,232,901
   * - 99
     - 7.5 J2 Re^2
     - 2^14 m^2
     - 20,160,799
   * - 100
     - code residual scale, −(chip length)/4
     - 2^-16 m
     - −4,801,368
   * - 101
     - frequency residual scale, −λ/(2πΔt)
     - 2^-16 m/s
     - −1,984,835
   * - 102
     - nominal code word, 2^33 f_chip / f_sample
     - 2^-16
     - 16,753,390,613,818
   * - 103
     - carrier base word, 2^32 f_IF / f_sample
     - 2^-16
     - front end dependent
   * - 104
     - code rate gain, −(nominal code word / c)(1 + U / (f_core Δt))
     - 2^-22 per m/s
     - −3,680,575 (U = 4,000)
   * - 105
     - code range gain, −(nominal code word) / (c Δt)
     - 2^-5 per m
     - −27,287
   * - 106
     - carrier rate gain, −2^32 f_L1 / (c f_sample)
     - 2^-14 per m/s
     - −10,757,534
   * - 107
     - replica range step, c Δt / (nominal code word)
     - 2^-40 m
     - 1,289,429,927

With 34.375 Msps the nominal code word is 255,636,453.46 and a closing satellite (negative range rate) raises both rate words. A front end with an inverted spectrum negates the carrier rate gain and the frequency residual scale. The factor (1 + U / (f_core Δt)) in the code rate gain makes up for the U cycles between a tick and the load, so that the replica reaches the predicted range at the next load.

Gains and residuals
-------------------

The gain for state i and residual j is word 32i + j of the active gain bank, j = 2c for channel c's code residual and 2c + 1 for its frequency residual. Its LSB is the state's LSB times 2^-4 per residual unit.

.. list-table::
   :header-rows: 1

   * - state i
     - gain LSB
     - largest gain
   * - 0 to 2, position
     - 2^-16
     - 32,768
   * - 3 to 5, velocity
     - 2^-28 (1/s for code, 1 for frequency)
     - 8
   * - 6, clock bias
     - 2^-22
     - 512
   * - 7, clock drift
     - 2^-30
     - 2

The residuals in words 128b + 8c + 6 and 7 of ``u_corr_ram`` are the code residual in meters and the frequency residual in meters per second, in the residual format, and 0 for a channel that is not ``VALID``. Each is the measured minus the predicted pseudorange or pseudorange rate, so a gain of the usual sign moves the state toward the measurement. The code residual is Q0 times the code residual scale, Q0 being the normalized early-minus-late power (E − L)/(E + L), which is about four times the code error in chips for a half-chip tap spacing. The frequency residual is Q1 times the frequency residual scale, Q1 being the limited cross/dot ratio of the prompt correlations of this and the previous tick.

Phases
------

Discriminator
~~~~~~~~~~~~~

The loop over the channels keeps the divider busy. In the pass for channel c the divider first forms (E − L)/(E + L) for channel c, while the cross and dot products of channel c are written to the divider's operand registers. The code residual is written 40 cycles after the division starts and the frequency division follows at once, while the products of channel c + 1 are formed. The products of channel 0 are formed before the loop, and the last pass forms those of a channel N from words 8N to 8N + 5 of the current buffer. They are never used, but they are write-backs to the divider's operand registers, so a large value in those words saturates there and counts in ``SATURATION_COUNT``. Software must keep the words at zero or within a correlation's 20 bits (Function chapter, Correlation buffers).

``IP`` and ``QP`` of the current buffer are first copied to ``u_filt_ram``, because cross and dot multiply them with words of the previous buffer, and both operands of one operation may not read ``u_corr_ram`` at two addresses.

Measurement update
~~~~~~~~~~~~~~~~~~

A loop over the eight states loads each state, accumulates the 2N gain-weighted residuals in an inner loop over the channels, and writes the state back with round-half-to-even. All eight states use the same operations because the gain formats align every product with the state.

Predictions and rate words
~~~~~~~~~~~~~~~~~~~~~~~~~~

For channel c the loop forms, with S the satellite's position and R the receiver's:

1. s = |S − R|^2, summed directly from S^2 − 2SR + R^2 so that ``SEED`` need not wait for the difference.
2. ``SEED`` s, giving m, the seed y0 and E. Three Newton steps follow, each as t = y^2, g = (1 − m t)/2 and y = y + y g, which is y(3 − m y^2)/2.
3. The difference d = S − R scaled by 2^-E with the add-E flag, so that d 2^-E y3 / 16 is the line of sight.
4. The predicted range sqrt(m) 2^(E+4) + bias − satellite clock term. sqrt(m) = m y3 is formed alongside y3, and 2^(E+8) is made by the divider (2^47 / 2^(39−E)) while the Newton steps run.
5. The predicted range rate (Vs − Vr) · d 2^-E y3 / 16 + drift − satellite clock rate, its dot product being formed before y3 is known.
6. The replica range integrated with the word applied over the last tick, replica range += (nominal code word − applied code word) × replica range step. The difference is first written back as a scratch word at 2^-16 and then multiplied. The applied word enters the difference through window 2 (Function chapter, Operands), so a word of 2^31 or more enters as 2^31 − 1. The write-back saturates, and counts in ``SATURATION_COUNT``, when the nominal word less the applied word so taken lies outside −2^31 to 2^31 − 1, for example with an applied word of −2^31 beside a nominal word of 2^20.
7. The code rate word and the carrier rate word, both rounded to integers and written over the rate bus. The rate term is not taken from the stored predicted range rate. Each gain multiplies the geometric range rate G and the clock term C = drift − satellite clock rate separately, each through window 0 for the code word and through window 1 for the carrier word (Function chapter, Operands):

   - code rate word = nominal code word + code rate gain × w0(G) + code rate gain × w0(C) + code range gain × w2(range offset)
   - carrier rate word = carrier base word + carrier rate gain × w1(G) + carrier rate gain × w1(C)

   The range offset is the predicted range − replica range, stored in word 128 + 8c + 7 of ``u_filt_ram``. The predicted range rate in word 128 + 8c + 4 holds G + C at full width, so a word formed from it can differ by one LSB from the block's (with realistic geometry, about one code word in 3,000 and about half of the carrier words). Software that needs the words bit for bit forms C from the drift (state word 7) and the satellite clock rate (``u_sat_ram`` word 8c + 7 of the active half), and G as the stored predicted range rate less C. The code word is also stored as the applied code word.

The range term of the code word moves the replica onto the predicted range within one tick. Without it, a replica that lags its signal keeps a constant code residual, and the filter moves its states to absorb the residual instead of moving the replica. The range offset enters the product through window 2 at 2^-27 m, so it is limited to 16 m and a larger offset is closed at 16 m a tick. The limit keeps every code word within 2^15 of the nominal word, where the code step of the replica integration is exact.

Products of two computed values
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine can multiply two ``u_filt_ram`` words only if they share one address, so the product of two computed values a and b is formed as the difference of two squares, ((a + b)^2 − (a − b)^2)/4. The sum and difference are written as integers (both below 2^30, so nothing is saturated in window 2) and the identity is exact. Where a is formed by an accumulation whose write-back shift is s, the operation sequence ``ADX b'``, ``WRB``, ``SBX b'``, ``SBX b'``, ``WRB`` writes a + b and a − b from the same accumulator, b' being b stored 2^(s − 16) times larger. The products then cost no extra dependent step.

Propagation
~~~~~~~~~~~

The propagation uses the Euler step

* v' = v − μΔt x / r^3 (1 + J (1 − 5 z^2/r^2)) for x and y, and with 3 − 5 z^2/r^2 for z, where J = 1.5 J2 Re^2 / r^2
* x' = x + v Δt, bias' = bias + drift Δt, drift' = drift

with x, v the state after the measurement update. The reciprocal square root of r^2 takes ``SEED`` and three Newton steps, and μΔt x 2^-3E (1 + J2 term) times y3^3 is the velocity step. The J2 factor is formed from y1, whose error of about 1e-3 changes a term of 4e-5 by less than 1e-7 of the gravity step.

Formats that depend on the orbit
--------------------------------

The formats suit a geostationary receiver and GPS satellites. The range formats hold for ranges up to 1.34e8 m, the largest value of a position in window 1. For circular orbits of radius 1.7e7 m to 1.3e8 m, at inclinations of 0 to 90 degrees, the reference model's velocity after one tick lies within one LSB of the floating-point Euler step, and no write-back of the propagation saturates. Below about 1.67e7 m the write-backs of the velocity step saturate in every update, each counted in ``SATURATION_COUNT`` with ``SATURATED`` set at every ``UPDATE_DONE``, and the velocity after one tick is several LSBs off (24 LSBs at 1e7 m). A geostationary receiver lies within the range and is not affected. Outside the working ranges a value saturates, so the results stay bounded but are no longer accurate. A start from zeroed RAM gives zero roots and zero words, not an exception.

Accuracy
--------

The model's test compares the program with floating point.

.. list-table::
   :header-rows: 1

   * - quantity
     - tolerance in the test
   * - predicted range, at 25,000 km and 67,000 km
     - 0.25 m
   * - predicted range rate
     - 1e-4 m/s
   * - line of sight, each component
     - 1e-8
   * - position after one tick
     - 2.5e-4 m (one position LSB)
   * - velocity after one tick
     - 1.2e-7 m/s (two velocity LSBs)
   * - J2 factors 1 + J (1 − 5 z^2/r^2) and 1 + J (3 − 5 z^2/r^2), less one
     - 2e-8
   * - replica range step
     - 1e-5 m
   * - replica against signal, 30 ticks after a start with the replica 30 m behind
     - 0.5 m

The range error comes mainly from the truncated mantissa M of ``SEED`` (29 bits below the point). In the closed-loop case the replica ends within 0.08 m of the signal and the clock bias within 0.01 m of the truth, while without the range term of the code word the replica stays 30 m behind and the bias drifts away.

Channel start
-------------

When the processor starts a channel (``CH_CONFIG`` and ``CH_CODE_INIT`` written, taken at the next tick), it also writes the channel's replica range (the pseudorange that the initial code phase represents, at the tick where the configuration is taken) into word 128 + 8c + 5 and the nominal code word (rounded) into word 128 + 8c + 6. At the first update after that tick the engine adds the replica step of that word, which is almost zero. A satellite swap changes the satellite data in the idle half at the same tick, and each root is seeded from its own argument, so no value of the old satellite is used.

Issue rules assumed by the program
----------------------------------

The reference model computes the issue cycle of every operation from the rules of the engine specification and rejects a program that reads a value too early. Where the specification leaves a point open, the model assumes the following, and the engine must meet it.

.. list-table::
   :header-rows: 1

   * - case
     - rule in the model
   * - RAM word written by ``WRB`` in cycle w
     - a read issued in cycle w + 9 or later sees the new value (write port in w + 9, read port one cycle after issue, the conflict rule delays a read in w + 8)
   * - ``M``, ``Y``, ``E`` set by ``SEED`` in cycle s
     - read no earlier than s + 10, and a ``SEED`` issues no earlier than 10 cycles after the last operation that reads ``M``, ``Y`` or ``E``
   * - divider operand registers written by ``WRB`` in cycle w
     - a ``DIV`` issues no earlier than w + 10, and the divider has copied both operands before cycle d + 10 of a ``DIV`` in cycle d, so that later ``WRB`` operations may already prepare the next division
   * - ``Q`` after a ``DIV`` in cycle d
     - read no earlier than d + 40, and unchanged before cycle d + 4, so that a ``DIV`` may follow the last read of ``Q`` at once
   * - rate words and RAM writes before ``LOAD``
     - ``LOAD`` carries the sync flag, so every write has finished when it issues

The assembler meets these rules by inserting ``NOP`` operations or the sync flag, and checks the result with the model for every NUM_CHANNELS from 8 to 12.

Memory BIST length
------------------

A cycle is named by the ``clk_core`` edge that ends it, and a pin is sampled in cycle X when its register takes it at edge X. With S the cycle in which the rising level of ``bist_start`` is sampled between updates, the block raises ``bist_done`` at edge S + 2,565, so it is high from cycle S + 2,566 on, and the model assumes the same. A tick sampled in cycle S + 2,565 or earlier is an overrun, and one sampled in S + 2,566 or later is not. The figure is 10 March C- operations on each of 256 words (2,560 cycles), one guard cycle before and one after the BIST port takes each macro, two cycles of read latency for the last compare, and one cycle to register the result. The memory BIST must match it, or the figure here and in the model must change with it.

Reference model
---------------

The reference model (``model/vdll.py``) works at the level of transactions. At a tick it performs the dump and, with ``RUN`` set, the whole program at once. The new rate words apply to samples from cycle T + U on, and ``UPDATE_DONE`` is set in that cycle. A RAM access given during an update is performed after the update, which is where the slave serves it. A tick and a sample in the same cycle must be given to the model in that order, because the sample belongs to the new interval.

For a ``rst_n`` pulse of the minimum length that ends in cycle R, the model takes the engine to stop in cycle R − 14 (two synchronizer cycles after ``rst_n`` falls). The RAM writes of an interrupted update whose write port cycle lies before that are kept, later ones are lost, and no rate word is loaded. The model does not split a dump, so a reset within 6N + 8 cycles after a tick leaves the whole dump written. A reset during a BIST run leaves the RAMs zeroed in the model.

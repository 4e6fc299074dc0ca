Interface
=========

Icefield-VDLL is seen from outside through four port groups: the front end on the east edge, the processor bus and interrupt on the north edge, the clock and reset at the south-west corner, and the test ports on the south edge. This chapter gives every port, register and memory window, and the outcome wherever two requests can meet on one address or resource.

All times are in ``clk_core`` cycles unless stated. A cycle is named by the rising edge of ``clk_core`` that ends it, and a port is "sampled in cycle T" when the input register captures it at that edge.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``clk_core``
     - in
     - 1
     - west, south-west corner
     - core clock, 137.5 MHz in ``func``, 25 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - west, south-west corner
     - core domain reset, active low, asynchronous to the block
   * - ``fe_sample_i``
     - in
     - 2
     - east
     - in-phase sample, sign and magnitude
   * - ``fe_sample_q``
     - in
     - 2
     - east
     - quadrature sample, sign and magnitude
   * - ``fe_sample_valid``
     - in
     - 1
     - east
     - high in each cycle that carries a sample
   * - ``fe_tick``
     - in
     - 1
     - east
     - receiver tick, a one-cycle pulse
   * - ``s_axi_aresetn``
     - in
     - 1
     - north
     - bus reset, active low
   * - ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - 16, 1, 1
     - north
     - write address channel
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - north
     - write data channel
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - 2, 1, 1
     - north
     - write response channel
   * - ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - 16, 1, 1
     - north
     - read address channel
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - north
     - read data channel
   * - ``irq``
     - out
     - 1
     - north
     - interrupt, level, active high
   * - ``clk_ctrl_out``
     - out
     - 1
     - north
     - forwarded control clock, the bus clock of the processor
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - south
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - south
     - scan chains, stitched after placement
   * - ``bist_start``
     - in
     - 1
     - south
     - memory BIST request, acts on a rising level
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 5
     - south
     - BIST result

Samples
~~~~~~~

Each 2-bit sample is sign and magnitude. Bit 1 is the sign (1 is negative) and bit 0 the magnitude (0 is 1, 1 is 3), so a sample takes the values +1, +3, -1 and -3. A sample is taken in every cycle in which ``fe_sample_valid`` is high. The front end delivers one sample every 4 cycles (34.375 Msps), but any spacing of at least 4 cycles is accepted.

``fe_tick`` is high for one cycle at each receiver tick, 137,500 cycles apart in flight and never fewer than 8,000 apart. A sample taken in the tick's own cycle is the first sample of the new interval.

Processor bus
~~~~~~~~~~~~~

The slave is AXI4-Lite with a 16-bit byte address and 32-bit data, clocked by ``clk_ctrl_out``. Address bits [1:0] are ignored. The slave serves one transfer at a time. A write is performed once both its address and data have been accepted. When a complete write and a read are pending together, the write is served first.

.. list-table::
   :header-rows: 1

   * - response
     - code
     - when
   * - OKAY
     - 00
     - the access was performed
   * - SLVERR
     - 10
     - unmapped address, ``s_axi_wstrb`` other than 1111, write to a read-only register, write to the active gain bank, any RAM access during memory BIST, a high-half access whose staging tag does not match, or a transfer cut by ``rst_n``

A refused write changes nothing, and a refused read returns zero data.

Interrupt
~~~~~~~~~

``irq`` is the OR of the bits of ``IRQ_STATUS`` that are enabled in ``IRQ_ENABLE``, driven from a register of the control domain. It rises on the first ``clk_ctrl`` edge after the core edge at which some bit becomes both set and enabled, whether by an event or by a write to ``IRQ_ENABLE``. It falls on the first ``clk_ctrl`` edge after the write, to ``IRQ_STATUS`` or ``IRQ_ENABLE``, that leaves no bit both set and enabled. A handler that clears only ``UPDATE_DONE`` therefore leaves ``irq`` high while ``SATURATED`` is set and enabled.

Clocks
------

``clk_ctrl`` is ``clk_core`` divided by two by a clock gate whose enable toggles in every core cycle, so every rising edge of ``clk_ctrl`` is a rising edge of ``clk_core``. It is forwarded on ``clk_ctrl_out`` beside the AXI ports. In ``shift`` the gate is held open by ``scan_en`` and ``clk_ctrl`` equals ``clk_core``.

The toggle register is the phase signal of the core domain. A value passed from the core domain to the control domain is held until the next ``clk_ctrl`` edge. A strobe from the control domain acts in exactly one core cycle, the one that ends on the next ``clk_ctrl`` edge after the strobe was launched.

Counted at the ports, with edges numbered in ``clk_core`` edges: a write whose later handshake (AW or W) takes place at ``clk_ctrl`` edge H is performed at core edge H + 5, so it acts in the core cycle that ends on edge H + 5. A read whose AR handshake takes place at edge H returns the state after core edge H + 2. The core-cycle outcomes given in this chapter (a clearing write to ``IRQ_STATUS`` against an event, a bank select against the tick, a configuration against the tick) are counted from these edges.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - leaves untouched
     - minimum length
   * - ``rst_n`` low
     - channel bank, engine, discriminator, mapper, register file, interrupt status, memory BIST result, staging registers
     - RAM contents, the AXI slave's state machine
     - 16 cycles of ``clk_core``
   * - ``s_axi_aresetn`` low
     - AXI slave, ``irq`` register
     - tracking, registers, RAM contents
     - 16 cycles of ``clk_core``
   * - both low
     - everything above, and the clock divider is held
     - RAM contents
     - 16 cycles of ``clk_core`` with both low together

Both resets are asserted and released synchronously to ``clk_core``: each passes through a two-stage synchronizer on ``clk_core`` for its assertion as well as its release, so a domain's registers change only just after a core edge. The divider has its own synchronizer and is held only while both synchronized resets are asserted. When the divider restarts, both domain resets stay asserted for a further 4 core cycles, so that every control-domain register sees two ``clk_ctrl`` edges in reset before either domain leaves it.

While the core domain is in reset the slave accepts no transfer (``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low) and ignores samples and ticks. A transfer that the core domain has not yet performed when ``rst_n`` is asserted completes with SLVERR and has no effect. One already performed completes with its own response. While the bus is in reset its outputs are low. A command already passed to the core domain before ``s_axi_aresetn`` is asserted is performed there, and its response is dropped.

In ``test_mode`` both domain resets come straight from ``rst_n``, bypassing the synchronizers, and ``rst_n`` is held high during shift.

The first edge of ``clk_ctrl_out`` after reset is given in the integration notes.

Register map
------------

Registers lie in the core domain, so a bus reset never disturbs them. Every register is 32 bits wide, and unnamed bits read as zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5644_0VNN
     - [31:16] 0x5644, [15:8] version V (see below), [7:0] ``NUM_CHANNELS``
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - [0] ``RUN``, [1] ``GAIN_BANK_NEXT``, [2] ``SAT_HALF_NEXT``
   * - 0x0008
     - ``STATUS``
     - RO
     - 0x0000_0400
     - [0] ``UPDATE_BUSY``, [1] ``GAIN_BANK``, [2] ``SAT_HALF``, [3] ``BIST_BUSY``, [4] ``BIST_DONE``, [9:5] ``BIST_FAIL``, [10] ``CORR_BUFFER``
   * - 0x000C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] ``UPDATE_DONE``, [1] ``OVERRUN``, [2] ``SATURATED``
   * - 0x0010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [2:0], one enable for each bit of ``IRQ_STATUS``
   * - 0x0014
     - ``TICK_COUNT``
     - RO
     - 0
     - ticks sampled since reset, wrapping
   * - 0x0018
     - ``UPDATE_CYCLES``
     - RO
     - 0
     - length of the last update in cycles (see Update timing)
   * - 0x001C
     - ``OVERRUN_COUNT``
     - RO
     - 0
     - [15:0] overrun ticks since reset, saturating
   * - 0x0020
     - ``SATURATION_COUNT``
     - RO
     - 0
     - [15:0] saturating write-backs since reset, holding at 0xFFFF

``GAIN_BANK`` and ``SAT_HALF`` are the active gain bank and satellite half. They take the values of ``GAIN_BANK_NEXT`` and ``SAT_HALF_NEXT`` at every tick that is not an overrun. ``CORR_BUFFER`` is the correlation buffer written at the last such tick. It toggles at each one, and the first tick after reset writes buffer 0.

An event and a clearing write to ``IRQ_STATUS`` in the same core cycle leave the bit set. Every access to 0x0024 to 0x00FC gets SLVERR.

The version byte of ``ID`` tells which of the following the block implements.

.. list-table::
   :header-rows: 1

   * - version
     - reported by
     - change from the version before
   * - 1
     - releases up to 1.2
     - the first version
   * - 2
     - release 1.3 and the 12-channel derivative ``vdll12``
     - ``SATURATED``, its enable and ``SATURATION_COUNT``
   * - 3
     - ``vdll12`` with the patch set ``eco/enabled``
     - saturating write-backs of disabled channels no longer count (Saturation status)

Version 2 keeps every register, field, reset value and timing of version 1 and adds only ``SATURATED``, its enable and ``SATURATION_COUNT``. Version 3 keeps every register, field, reset value and timing of version 2 and changes only which saturating write-backs count. Software should accept version 1 or higher, read ``SATURATION_COUNT`` only from version 2 on, and write 0 to unnamed bits. A version 1 driver that writes all ones to ``IRQ_ENABLE`` enables ``SATURATED`` too, and must then clear it. Release 1.3 and ``vdll12`` as signed off by run release-8 stay at version 2, and what this chapter gives for version 3 applies only to the block that reports it.

Channel registers
~~~~~~~~~~~~~~~~~

Channel c (0 to ``NUM_CHANNELS`` - 1) has three registers at 0x0100 + 16c. An access to a channel at or above ``NUM_CHANNELS`` gets SLVERR.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x0
     - ``CH_CONFIG``
     - RW
     - 0
     - [5:0] ``PRN`` (1 to 32), [8] ``ENABLE``
   * - 0x4
     - ``CH_CODE_INIT``
     - RW
     - 0x3FFF_FC00
     - [9:0] ``CHIP``, [19:10] ``G1``, [29:20] ``G2``
   * - 0x8
     - ``CH_STATUS``
     - RO
     - 0
     - [9:0] chip count, [10] half-chip bit, [20:11] code phase [31:22], all as captured at the last tick; [24] ``VALID``; [25] ``PENDING``

``CH_CONFIG`` and ``CH_CODE_INIT`` are shadow registers. A write to either sets ``PENDING``. At the next tick the channel takes both, and ``PENDING`` clears. A write that reaches the channel bank in the cycle in which the channels end their interval, or later, is taken at the following tick. The bus path adds a few core cycles, so a write completed on the bus within 8 core cycles of a tick may be taken at either tick, and software keeps such writes away from the tick. A channel whose ``PRN`` lies outside 1 to 32 behaves as disabled.

Memory windows
--------------

.. list-table::
   :header-rows: 1

   * - address
     - RAM
     - words
     - access from the bus
   * - 0x1000 to 0x13FF
     - ``u_gain0_ram``
     - 256 x 32
     - 32-bit word at 0x1000 + 4w
   * - 0x1400 to 0x17FF
     - ``u_gain1_ram``
     - 256 x 32
     - 32-bit word at 0x1400 + 4w
   * - 0x2000 to 0x27FF
     - ``u_sat_ram``
     - 256 x 64
     - low half at 0x2000 + 8w, high half at 0x2004 + 8w
   * - 0x3000 to 0x37FF
     - ``u_filt_ram``
     - 256 x 64
     - low half at 0x3000 + 8w, high half at 0x3004 + 8w
   * - 0x4000 to 0x43FF
     - ``u_corr_ram``
     - 256 x 32
     - 32-bit word at 0x4000 + 4w

The engine reads bits [47:0] of a 64-bit word as a two's complement value and writes results sign-extended to 64 bits.

64-bit words
~~~~~~~~~~~~

A 64-bit word is written through a write staging register and read through a separate read staging register. Each holds 32 bits and a tag, which is the word's RAM and address, and a tag valid bit.

- A low-half write stores the data and tag and sets the write tag valid. The RAM is not written.
- A high-half write whose address matches a valid write tag writes the whole word to the RAM once, and clears the write tag valid. Without a match it gets SLVERR, writes nothing and leaves the tag as it was.
- A low-half read reads the whole word from the RAM once, returns the low half, stores the high half and tag, and sets the read tag valid.
- A high-half read whose address matches a valid read tag returns the staged high half and clears the read tag valid. Without a match it gets SLVERR and leaves the tag as it was.

Reads never disturb the write staging register, and writes never disturb the read one, so an interrupt handler can read between the two halves of a write.

Owners of each RAM
~~~~~~~~~~~~~~~~~~

The engine has priority at each RAM's single port, and the memory BIST is a third owner. An update is the interval from the tick to the load of the new rate words, and it includes the tick's dump. The dump is the writing of a tick's correlations, which also happens when ``RUN`` is 0, as a dump alone.

.. list-table::
   :header-rows: 1

   * - RAM
     - during an update
     - during a dump alone
     - between updates
     - during BIST
   * - active gain bank
     - read waits until the load, write gets SLVERR
     - read served, write gets SLVERR
     - read served, write gets SLVERR
     - SLVERR
   * - idle gain bank
     - served
     - served
     - served
     - SLVERR
   * - ``u_sat_ram``, ``u_filt_ram``
     - waits until the load
     - served
     - served
     - SLVERR
   * - ``u_corr_ram``
     - waits until the load
     - waits until the end of the dump
     - served
     - SLVERR

A low-half write of ``u_sat_ram`` or ``u_filt_ram`` and a high-half read with a matching tag touch only a staging register, and are still served as the table gives for their RAM. During an update both wait until the load. During a dump alone and between updates both are served at once. During BIST each gets SLVERR, as does a high-half write, and the staging registers keep their data, tags and valid bits.

A waiting access is held in the slave, so its wait is at most the update length, and its outcome never depends on the engine's free cycles. A write to the gain bank in the cycle of a bank switch is judged against the bank active before the tick. If that bank has just become the active one, the write then waits until the load like any access to the active bank during an update.

Memory BIST
-----------

A rising level on ``bist_start`` requests a run. A request is a rising level sampled while the core domain is out of reset. The pin register follows the pin only once it has sampled it low out of reset, so a level that is already high when the core domain leaves reset, or that rises while it is in reset, is no request until the pin has been low for a cycle and risen again. A request during an update waits until the load, and any AXI access waiting then is served first. With ``RUN`` 0 a request made during a dump alone waits until the end of the dump. A request sampled in a tick's own cycle or earlier starts its run ahead of that tick, which is then an overrun. A rising level sampled while a run is in progress, up to the cycle in which ``bist_done`` rises, is ignored and requests nothing. The run tests all five RAMs together with March C-, on each macro's own BIST port, with all-zero and all-one backgrounds, and ``BIST_BUSY`` is set while it runs. On completion ``bist_done`` rises and ``bist_fail`` shows one bit per RAM (0 ``u_gain0_ram``, 1 ``u_gain1_ram``, 2 ``u_sat_ram``, 3 ``u_filt_ram``, 4 ``u_corr_ram``), and both hold until the next run or ``rst_n``. ``bist_done`` falls when a run starts.

After a run every word of every RAM is zero. The processor then reloads gains, constants, filter state and satellite data. Every channel's ``VALID`` is cleared when a run starts.

Ticks and overruns
------------------

A tick is an overrun when an update or a BIST run is in progress in its cycle. An overrun tick sets ``IRQ_STATUS.OVERRUN``, counts in ``OVERRUN_COUNT``, and writes no dump, starts no update and switches no bank or half. The channels still end their interval at every tick, take their pending configuration and clear their accumulators.

At any other tick the channels' correlations are written to the next correlation buffer, the bank and half selects are applied, and, when ``RUN`` is 1, an update starts after the dump.

Update timing
-------------

Let T be the cycle in which a tick is sampled. The new rate words apply to every sample taken in cycle T + U or later, and to none before, where U is the value reported in ``UPDATE_CYCLES``. U is fixed for a given ``NUM_CHANNELS`` and is derived in the specification from the program. ``IRQ_STATUS.UPDATE_DONE`` is set in cycle T + U.

Saturation status
-----------------

Every ``WRB`` of the program is a write-back, whatever its destination. A write-back saturates when its result R does not fit where it goes:

.. list-table::
   :header-rows: 1

   * - destination
     - saturates when R lies outside
   * - ``u_filt_ram``, divider numerator and denominator
     - -2^47 to 2^47 - 1
   * - ``u_corr_ram``
     - -2^47 to 2^47 - 1, or -2^31 to 2^31 - 1
   * - code rate word
     - 0 to 2^32 - 1
   * - carrier rate word
     - -2^31 to 2^31 - 1

The written value is unchanged by this: a RAM word takes the saturated R and a rate word takes R[31:0], as before. A write-back that the zero-invalid flag turns into 0 does not saturate. Only write-backs count. The operand windows and the divider's limit of 2^31 - 1 are not counted, and window 2 limits the range offset to 16 m a tick by design.

A read performed in cycle X returns the register as written at edge X - 1 or earlier. Let I be the issue cycle of a write-back and P = I + 9 its write cycle. ``SATURATION_COUNT`` is written at edge P + 2, so a read performed in P + 3 or later includes the write-back and one performed earlier does not. The count holds at 0xFFFF. ``UPDATE_DONE`` and ``SATURATED`` are written together at edge T + U, ``SATURATED`` when at least one write-back of that update saturated and counted. A read of ``IRQ_STATUS`` performed in T + U returns both clear and one performed in T + U + 1 returns both set. The last write-back of the program is written in T + U - 5 and counts from T + U - 2.

The program runs the channel loops for every channel up to ``NUM_CHANNELS``, enabled or not, and computes and writes every result of a disabled channel as for an enabled one. In version 2 all these write-backs count. A disabled channel whose satellite and channel words are far apart (its predicted range more than 2^20 m from its replica range, for example with zeroed words after a BIST run) then saturates its range offset in every update, and software should give it consistent words or read the count as including it. In version 3 the write-backs of a disabled channel are still made, with the same values, but they do not count, so a disabled channel's words need no care.

``rst_n`` clears ``SATURATION_COUNT``, ``SATURATED`` and its enable, and ``CTRL.RUN``, so nothing counts after the reset until software starts updates again. With ``rst_n`` first sampled low in cycle F, the core domain enters reset just after edge F + 1. An update is interrupted, and sets neither ``UPDATE_DONE`` nor ``SATURATED``, when F is T + U - 1 or earlier. When F is T + U or later both bits are set at edge T + U and cleared just after edge F + 1, and an enabled bit can then hold ``irq`` high for one ``clk_ctrl`` period in which ``IRQ_STATUS`` already reads 0. ``s_axi_aresetn`` alone leaves these registers as they are. An overrun tick does not start an update, so it changes neither the count nor ``SATURATED``. A memory BIST run leaves both as they are.

Ticks closer together than the update length lie outside the tick rule. Such a tick clears the channels' ``VALID`` bits while the update still runs, and the engine reads them live, so the residual write-backs of the channels that follow write 0 and do not count. The reference model keeps the ``VALID`` bits of the update's own tick, so in that case the correlation words and the count differ from it. This holds for release 1.2 as well.

Counted write-backs in version 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A saturating write-back counts towards ``SATURATION_COUNT`` and ``SATURATED`` when it belongs to no channel, or when its channel was enabled in the configuration taken at the tick T that started the update. A channel is enabled when its ``ENABLE`` is set and its ``PRN`` lies in 1 to 32, so ``ENABLE`` with ``PRN`` 0 or 33 to 63 does not count. ``VALID`` plays no part, so a channel enabled at T counts in the two updates before it becomes valid.

A write-back belongs to channel c when the program issues it in the pass for c of a loop over the channels. Such write-backs stand in the discriminator's loop and in the loop of predictions and rate words (Program chapter), and the measurement update's loop over the channels holds none. The pass for c of the discriminator also forms the correlation products of channel c + 1, and these belong to channel c as well. Every other write-back belongs to no channel: those of the measurement update and of propagation, and the products of channel 0 formed ahead of the discriminator's loop, which come from the tick's own 20-bit correlations and cannot saturate.

The configuration taken at T is the one in ``CH_CONFIG`` when the channels end their interval at T, as given under Channel registers, so a write completed on the bus more than 8 cycles before T decides the count of T's update. It stays in force for the count until the next tick that is not an overrun, and that tick comes at T + U or later, after the last write-back of the update. Every write-back of the update is therefore judged against the same configuration, whatever its cycle. A counted write-back keeps the timing above: issued in I, it is in the count for a read performed in I + 12 or later, and it sets ``SATURATED`` at edge T + U.

A ``CH_CONFIG`` write performed while an update runs is taken at the next tick, so it changes the count from that tick's update on and never the running one. When that next tick is an overrun inside the running update, the channel takes the new configuration at it and tracks with it, and the running update still counts with the configuration of T. Such a tick lies outside the tick rule for the residuals, as given above, but not for the count. The following update counts with the configuration in force at its own tick, which includes what the overrun took.

A write-back that does not count changes nothing else, and the written value, the update length and every other register are as in version 2. An update whose only saturating write-backs belong to disabled channels sets ``UPDATE_DONE`` alone.

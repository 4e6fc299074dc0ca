First synthesis and channel count
=================================

The RTL was synthesized at 8, 10 and 12 channels with the flow's own script (``make synth``, ABC area script, buffers from ABC removed, scan flip-flops, inferred clock gates with their test enable on ``scan_en``). The RTL was that of commit b6479e3 with the last unit edits that followed it in 162a693. Logic cells are counted without buffers and ties, from ``synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - channels
     - all cells
     - buffers and ties
     - logic cells
     - area with SRAMs (um2)
   * - 8
     - 41,908
     - 6,219
     - 35,689
     - 973,215
   * - 10
     - 44,724
     - 2,507
     - 42,217
     - 1,047,888
   * - 12
     - 50,184
     - 2,719
     - 47,465
     - 1,141,580

The value nearest 31,000 is 8, so ``NUM_CHANNELS`` was set to 8. Each channel costs about 2,600 cells with its share of the bank, against about 1,800 in the plan, and the engine 13,200 against 8,500 with the discriminator. Note that the count at 8 channels is still 15% over the 31,000 estimate. The size check, at most 1.5 times the locked 62,000 cells, is far off.

The engine's share comes from the multiplier (about 6,400 cells with its Booth tree and final adder), the program ROM (about 2,100), the round and saturate stage with its 72-bit shifter (about 2,000), the accumulator's Kogge-Stone adder (about 1,500) and the divider (about 1,700), as synthesized with the hierarchy kept.

The synthesis of the committed RTL at 8 channels (``make synth``, 162a693 onwards) gives the following units:

.. list-table::
   :header-rows: 1

   * - unit
     - logic cells
   * - channel bank (8 channels of about 2,070 each, trees, shadows, dump)
     - 18,832
   * - engine
     - 14,272
   * - register file
     - 859
   * - update control
     - 765
   * - memory BIST
     - 426
   * - SRAM wrappers
     - 304
   * - AXI slave
     - 190
   * - reset control and clock divider
     - 25
   * - total
     - 35,684

Gate simulation of the synthesized netlist
------------------------------------------

``signoff run --only size,gatesim`` on the synthesized netlist of place-2 (bb8e46c) at 8 channels: size passes (41,903 cells in all), and all ten bench runs pass on the netlist from three random starts and from all ones. The gate simulation of the final netlist did not run, since there is no routed database yet, so the check as a whole fails.

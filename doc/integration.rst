Integration notes
=================

Icefield-VDLL is handed to chip integration as one hard block, ``vdll_top``, of 1,671.36 x 1,202.04 um on IHP SG13G2. It contains five single-port SRAMs, has one supply pair on TopMetal1 and 150 signal pins, and leaves TopMetal2 to the chip.

The delivered ``vdll_top`` is release 1.3's layout with the BIST level change (see BIST level change). The figures come from run release-5 (commit 75b8a16, release 1.2), unless another run is named. Run release-10 (commit 258163f) rebuilt release 1.2's layout byte for byte and signed it off again, beside release 1.3's, the delivered ``vdll_top`` and ``vdll12``.

Release 1.3
-----------

Release 1.3 is release 1.2's layout with the saturation status added by a functional ECO: ``IRQ_STATUS.SATURATED``, its enable in ``IRQ_ENABLE``, the new read-only register ``SATURATION_COUNT`` at 0x0020, and version 2 in ``ID`` (interface, Registers and Saturation status). Software that checks the version must accept 2. The ports, pins, pin order, outline, supply pins and clock tree's buffers are release 1.2's, checked by sign-off against release 1.2's database. Release 1.3 is commit d782cfa, signed off by run release-7. The figures below are those of release 1.2, and the table gives where release 1.3's layout differs, from run release-7 and its views. The views pass the same 33 read-back comparisons.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2 (run release-5)
     - release 1.3 (run release-7)
   * - LEF abstract
     - 
     - unchanged, byte for byte
   * - Liberty models
     - 
     - the same pins, arcs and table sizes; values moved by 2.4 ps at the median at the slow corner and 0.7 ps at the fast corner, and by at most 0.086 ns (``bist_fail[2]``'s clock-to-output at the slow corner)
   * - earliest clock-to-output of ``s_axi_rdata[0]``, fast corner, early model
     - 1.3407 ns
     - 1.3432 ns
   * - setup and hold, slow corner
     - +0.230 ns, +0.243 ns
     - +0.145 ns, +0.245 ns
   * - clock insertion and skew, slow corner
     - 2.638 ns, 0.542 ns
     - 2.630 ns, 0.542 ns
   * - ``scan_en`` insertion, slow and fast corner
     - 2.014 ns, 0.849 ns
     - 2.382 ns, 0.953 ns
   * - scan chain lengths
     - 831 to 834 flip-flops
     - 831 to 834, and 853 in chain 3
   * - power on the sustained workload, typical corner
     - 22.878 mW
     - 23.100 mW
   * - static IR drop
     - 0.854 mV
     - 0.854 mV

BIST level change
-----------------

The delivered ``vdll_top`` is release 1.3's layout with the BIST level change, made by a functional ECO and signed off by run release-10 (commit 258163f): a level that is already high on ``bist_start`` when the core domain leaves reset, or that rises while it is in reset, no longer requests a memory BIST run (interface, Memory BIST). A test program that raises ``bist_start`` and leaves it high still gets its one run. Registers, version and ports are release 1.3's. The layout adds 9 cells, moves none, and routes 63 nets again. The LEF abstract is release 1.3's byte for byte, and the Liberty models keep its pins and arcs, with ``bist_start``'s setup and hold at the slow corner 0.130 ns and 0.176 ns larger, since the pin now passes a gate before its register. Every other value moved by at most 0.030 ns, and the views pass the same 33 read-back comparisons. Setup and hold at the slow corner are +0.152 ns and +0.245 ns, hold at the fast corner +0.095 ns, clock insertion and skew 2.629 ns and 0.541 ns, ``scan_en`` insertion 2.382 ns, power 23.11 mW and IR drop 0.854 mV. The scan chains hold 831 to 834 flip-flops, and 854 in chain 3. The 12-channel derivative carries the same change in its RTL.

12-channel derivative
---------------------

``vdll12`` is a second hard block with the delivered ``vdll_top``'s function at 12 channels: the same ports, registers (``ID`` reads 0x5644020C), SRAMs, clocks and modes, in a larger outline. It is an alternative to ``vdll_top``, not a block beside it, and its views carry the same module name ``vdll_top``. Its layout carries 2,912 spare cells in 56 clusters for later metal-only changes. It is signed off by run release-10 (commit 258163f), and its views are built into ``build/views_vdll12`` by ``make views``.

.. list-table::
   :header-rows: 1

   * - item
     - ``vdll12`` (run release-10)
   * - die
     - (0, 0) to (1,830.24, 1,315.44) um, 2,407,571 um2
   * - core
     - (10.08, 11.34) to (1,820.16, 1,304.10) um
   * - west pins, Metal3
     - ``clk_core``, ``rst_n`` at y = 165.06 and 165.90
   * - north pins, Metal2
     - 117 bus pins at x = 804.96 to 1,393.44
   * - east pins, Metal3
     - 6 front-end pins at y = 654.78 to 660.66
   * - south pins, Metal2
     - 25 test pins at x = 804.96 to 828.00
   * - supply pins
     - TopMetal1 stripes, 4 um wide, one of each net every 75.6 um, as in the base; nothing on TopMetal2
   * - clock insertion and skew, slow corner
     - 2.546 ns, 0.492 ns (fast corner 1.084 ns, 0.203 ns)
   * - ``scan_en`` insertion, slow and fast corner
     - 2.069 ns, 0.852 ns
   * - scan chains
     - 8 chains of 1,129 to 1,131 flip-flops, the spare flip-flops among them, a shift of 45.2 us at 25 MHz
   * - power on the 12-channel workload, typical corner
     - 31.53 mW
   * - static IR drop
     - 0.755 mV
   * - Liberty models
     - an early and a late model at each corner, as for ``vdll_top``. The views pass 29 of the 33 read-back comparisons. The early models give ``clk_ctrl_out`` 1.3 to 1.4 ps earlier than the layout at both corners, against a tolerance of 1 ps, so a chip that times hold against that clock must allow for the difference

The port budgets, drivers and loads, resets, scan and BIST rules of the sections below hold for ``vdll12`` unchanged. The update takes 4,473 cycles at 12 channels, so ``UPDATE_DONE`` comes later after each tick than in ``vdll_top``, and a processor that reads the new residuals must wait for it rather than for a fixed time.

The 25 south pins sit together at the west end of their window (x = 804.96 to 828.00 um), where the pin placer put them beside their registers, so the chip's test access logic reaches them from the south-west.

Version 3 of the derivative
---------------------------

Release 1.5 makes the change R26 on the derivative's layout with its spare cells (specification, 12-channel derivative, Spare cells) in Metal1 to Metal4 and their vias alone: version 3, whose ``ID`` reads 0x5644030C. Only which saturating write-backs count changes: a write-back counts towards ``SATURATION_COUNT`` and ``SATURATED`` when it belongs to no channel, or when its channel was enabled (``ENABLE`` set and ``PRN`` in 1 to 32) in the configuration taken at the tick that started the update (interface, Counted write-backs in version 3). Every register, field, reset value and timing of version 2 stays, and so do the ports, pins, pin order, outline, placement, supply pins and the grid, which sign-off checks against the derivative's database.

Software reads the version from ``ID[15:8]``. A driver that accepts 2 must accept 3, and it may then leave a disabled channel's words as they are, since that channel's write-backs no longer count; on version 2 it must give a disabled channel consistent words or read the count as including it. A configuration written while an update runs changes the count from the next tick's update on, never the running one's.

The layout of version 3 and its views are not yet signed off as a release; its figures and the differences of its LEF and Liberty models from version 2's will stand here once they are.

Hand-off views
--------------

``make views`` builds the views from the final database into ``build/views``.

.. list-table::
   :header-rows: 1

   * - view
     - corners or modes
     - contents
   * - GDS
     - none
     - the final layout with the GDS of the five SRAMs merged in
   * - LEF
     - none
     - abstract with the die outline, the signal pins on their edges and layers, the supply pins ``VDD`` and ``VSS`` on TopMetal1, and obstructions on Metal1 to Metal5 and TopMetal1. TopMetal2 is left free for the chip
   * - Verilog netlist
     - none
     - the final netlist in two forms, without supply pins for simulation and timing, and with them for LVS and power-aware simulation
   * - SPEF
     - slow, fast
     - the parasitics of the final layout, extracted at each corner
   * - SDC
     - ``func``, ``shift``
     - the block's constraints for each mode as the chip reads them, standalone, with the port budgets written out as numbers and no file of an installed tool sourced
   * - Liberty
     - slow, fast, each early and late
     - timing models of the block from the extracted layout, for min and max analysis

Each corner has a pair of Liberty models of the ``func`` mode, written in a timing session that holds that corner alone, so the fast models carry the fast clock-to-output delays. ``vdll_top_CORNER_late.lib`` carries the latest clock-to-output delays and ``vdll_top_CORNER_early.lib`` the earliest, and both carry the same setup and hold checks and the clock tree's minimum and maximum insertion. The chip reads the pair as the minimum and maximum libraries of the corner (``read_liberty -min`` for the early model, ``-max`` for the late one) with propagated clocks, so setup is timed on the late delays and hold on the early ones. The models are written without OCV derates, so the chip applies its own. At the fast corner the earliest clock-to-output of ``s_axi_rdata[0]`` into 0.55 pF is 1.3407 ns in the early model and 1.3413 ns on the layout. No typical-corner view is delivered. The netlist instantiates the kit's SRAM macros, so a flat analysis with the netlist and SPEF needs the kit's SRAM views as well (see SRAM models).

The Liberty models must be timed with propagated clocks, because their arcs include the block's clock tree. With an ideal clock OpenSTA moves every arc by the tree's delay, and in the read-back a setup of -1.52 ns then read +0.14 ns. The models are written with ``clk_core`` as their only clock, so every bus arc counts from ``clk_core``. The block uses only the edges that the divider passes, so the chip declares the generated clock on ``clk_ctrl_out`` (``-edges {1 2 5}`` of ``clk_core``) and a setup multicycle of 2 with a hold multicycle of 1, counted in ``clk_core`` cycles, on the bus paths. No Liberty model of the ``shift`` mode is delivered.

Every output that switches is driven by a buffer beside its pin, ``sg13g2_buf_8`` on the north edge and ``sg13g2_buf_2`` on the south edge, with any hold delay ahead of it. The north-edge outputs, ``clk_ctrl_out`` among them, are timed with 0.55 pF, the load of 3.0 mm of bus wire to the processor (specification, Port drivers and loads). The south-edge outputs are timed with 10 fF, so the chip must receive each of them within 50 um of its pin.

``make views`` reads every view back and compares it with the block's own figures at the same corner: die size, pin count and layers, port labels in the GDS, the setup and hold of ``fe_sample_i[0]``, and the earliest and latest clock-to-output of ``s_axi_rdata[0]`` and ``clk_ctrl_out``. It fails on a difference of more than 1 nm, of more than 1 ps in a hold or early figure, or of more than 5 ps in a late one.

Outline and pins
----------------

The die runs from (0, 0) to (1,671.36, 1,202.04) um and the core from (10.08, 11.34) to (1,661.28, 1,190.70) um. Signal pins are 0.20 um wide and reach 0.72 um in from the die edge.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - position (um)
   * - west
     - ``clk_core``, ``rst_n``
     - 2
     - Metal3
     - y = 165.06 and 165.90
   * - north
     - ``s_axi_*``, ``irq``, ``clk_ctrl_out``
     - 117
     - Metal2
     - x = 804.96 to 1,234.08
   * - east
     - ``fe_sample_i``, ``fe_sample_q``, ``fe_sample_valid``, ``fe_tick``
     - 6
     - Metal3
     - y = 597.66 to 602.70
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``bist_*``
     - 25
     - Metal2
     - x = 804.96 to 1,009.44

Signal wiring stays on Metal1 to Metal5. The final GDS, SRAMs included, holds no shape on TopMetal2.

Clocks
------

``clk_core`` enters at the west edge, 165 um above the south-west corner, beside the chip's reference pad. Its only load is an ``sg13g2_buf_16`` beside the pin, which drives a trunk to the centre of the core, where the divider's clock gate and the root of the register tree stand. ``clk_ctrl`` is ``clk_core`` divided by two in that gate, so each rising edge of ``clk_ctrl`` is a rising edge of ``clk_core``, and the two form one synchronous family without a synchronizer between them.

The table gives the arrival of the clock after its edge at the ``clk_core`` pin, on sign-off's extraction. The targets are 2.7 ns of insertion delay and 0.6 ns of skew at the slow corner.

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - mean arrival at the ``clk_core`` registers
     - 2.269 ns
     - 0.974 ns
   * - mean arrival at the ``clk_ctrl`` registers
     - 2.267 ns
     - 0.974 ns
   * - latest register or SRAM clock pin
     - 2.638 ns
     - 1.123 ns
   * - skew over all register and SRAM clock pins
     - 0.542 ns
     - 0.237 ns
   * - rising edge of ``clk_ctrl_out`` at its pin, at 0.55 pF, without derates
     - 1.995 ns
     - 0.860 ns

Forwarded control clock
~~~~~~~~~~~~~~~~~~~~~~~

``clk_ctrl_out`` is a copy of ``clk_ctrl``, taken from the divider's gate, and is the processor's bus clock. It is declared as a generated clock on the output port, and the bus and ``irq`` budgets count from that pin, so the processor must clock its AXI4-Lite master and its interrupt input from it and not from ``clk_core``. Its pulses are nominally half a core period wide (3.635 ns) and come on alternate rising edges of ``clk_core``. Which of the two edges carries them is set when the divider leaves reset (see Resets). In ``shift`` the divider's gate is held open, and ``clk_ctrl_out`` then equals ``clk_core``.

Port budgets
------------

The block's timing is closed against these budgets outside it, at the slow and fast corners. A budget is the external part of the period. Budgets on ``clk_core`` count from the clock's mean arrival at the block's registers (see Clocks), and budgets on ``clk_ctrl_out`` from the edge at that pin.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``, 7.27 ns
     - ``shift``, 40 ns
   * - ``fe_*`` inputs
     - ``clk_core``
     - input delay 0 to 2.6 ns
     - input delay 0 to 20 ns
   * - ``s_axi_*`` inputs
     - ``clk_ctrl_out``
     - input delay 0 to 7.3 ns
     - input delay 0 to 20 ns
   * - ``s_axi_*`` outputs, ``irq``
     - ``clk_ctrl_out``
     - output delay 0 to 7.3 ns
     - output delay 0 to 20 ns
   * - ``scan_in``, ``bist_start``
     - ``clk_core``
     - input delay 0 to 3.635 ns
     - input delay 0 to 20 ns
   * - ``scan_out``, ``bist_done``, ``bist_fail``
     - ``clk_core``
     - output delay 0 to 3.635 ns
     - output delay 0 to 20 ns
   * - ``scan_en``
     - ``clk_core``
     - held at 0
     - input delay 0 to 20 ns
   * - ``test_mode``
     - none
     - held at 0
     - held at 1
   * - ``rst_n``, ``s_axi_aresetn``
     - none
     - asynchronous, at most 7.27 ns from the pin to the first synchronizer stage
     - asynchronous, at most 7.27 ns from ``rst_n`` to the register reset pins

Inputs are taken as driven by ``sg13g2_buf_4``. The north-edge outputs are loaded with 0.55 pF and the south-edge outputs with 10 fF.

Resets
------

Both resets are asynchronous at the pins, but each is asserted and released through a two-stage synchronizer on ``clk_core``. ``clk_core`` must therefore run while a reset is asserted, and a reset given with the clock stopped takes effect only once the clock runs. Each reset must be held low for at least 16 ``clk_core`` cycles (116 ns at 137.5 MHz), alone or with the other (Interface chapter, Resets). Neither reset clears the other's domain, so both are asserted at power-up.

Let R be the first ``clk_core`` edge at which a released reset is sampled high. The divider's reset is released when either of the two is released, so ``clk_ctrl_out`` stops only while both are low.

.. list-table::
   :header-rows: 1

   * - event
     - domains
     - ``clk_ctrl_out``
   * - ``rst_n`` falls
     - core domain in reset after the second ``clk_core`` edge that samples it low
     - keeps running
   * - ``s_axi_aresetn`` falls
     - control domain in reset on the first ``clk_ctrl`` edge after the second ``clk_core`` edge that samples it low
     - keeps running
   * - both low
     - both domains in reset after the second ``clk_core`` edge that samples both low
     - stops low after the second ``clk_core`` edge that samples both low
   * - ``rst_n`` rises, control domain running
     - core domain out of reset after edge R + 1
     - keeps running
   * - ``s_axi_aresetn`` rises, core domain running
     - control domain out of reset on the first ``clk_ctrl`` edge after edge R + 1
     - keeps running
   * - either or both rise after both were low
     - each released domain out of reset after edge R + 5
     - first rising edge on edge R + 3, then on alternate ``clk_core`` edges

The four cycles between the divider's restart and the release give the control-domain registers two ``clk_ctrl`` edges in reset. In ``test_mode`` the synchronizers are bypassed: ``rst_n`` then drives the domain resets directly and ``s_axi_aresetn`` has no effect.

Power
-----

The block has one supply pair, ``VDD`` at 1.2 V nominal and ``VSS``. The SRAMs' ``VDD!`` and ``VDDARRAY!`` are both tied to ``VDD`` inside the block, and their ``VSS!`` to ``VSS``. The supply pins are the block's vertical TopMetal1 stripes, which run the full height of the core. Below them the grid has horizontal Metal5 stripe pairs every 75.6 um over the rails and a Metal5 grid over each SRAM (Power grid in the Specification chapter).

.. list-table::
   :header-rows: 1

   * - net
     - stripes
     - width
     - centres (um)
     - pitch
   * - ``VDD``
     - 22
     - 4 um
     - x = 65.80 to 1,653.40
     - 75.6 um
   * - ``VSS``
     - 22
     - 4 um
     - x = 28.00 to 1,615.60
     - 75.6 um

Nothing of the block is drawn on TopMetal2. The chip's TopMetal2 grid feeds the block where its straps cross these stripes, and its straps over the block are held to the kit's TopMetal2 spacing rules (TM2.bR among them) like any other. The block's static IR drop is analysed with ideal sources at those crossings, assuming horizontal TopMetal2 straps every 150 um for each net, ``VDD`` and ``VSS`` half a pitch apart.

.. list-table::
   :header-rows: 1

   * - net
     - assumed straps (y, um)
     - feed points
   * - ``VDD``
     - 48.84 + 150 k, k = 0 to 7
     - 176, at each crossing with a ``VDD`` stripe
   * - ``VSS``
     - 123.84 + 150 k, k = 0 to 7
     - 176, at each crossing with a ``VSS`` stripe

The feed points are generated from the layout's stripes by ``scripts/power_sources.tcl`` into ``signoff/vdll.power.toml``, which the sign-off reads. A chip grid with a coarser pitch or other crossings must be analysed again with its feed points.

The chip's drop from its pads to the feed points adds to the block's, so the 3% limit on each rail is shared between the two levels. In run full-1 the block drew 29.5 mW (about 25 mA) at the typical corner on the sustained workload, with these drops:

.. list-table::
   :header-rows: 1

   * - rail
     - block's worst static drop
     - where
     - part of the 3% limit (36 mV)
     - left to the chip
   * - ``VDD``
     - 0.88 mV (0.074%)
     - port buffer of ``clk_core``, (18.0, 166.8) um
     - 2.5% of it
     - 35.1 mV (2.926%)
   * - ``VSS``
     - 0.59 mV (0.049%)
     - a delay buffer of the ``clk_core`` tree, (498.5, 427.5) um
     - 1.6% of it
     - 35.4 mV (2.951%)

With the core Metal5 stripes the worst static drop was 0.675 mV (0.056%) in run release-1, 1.413 mV (0.118%) in run release-4 (release 1.1) and 0.854 mV (0.071%) in run release-5 (release 1.2), at 22.9 mW, 2.4% of the 3% limit. The worst point of release 1.1 (read on run r11b, a rebuild of release-4's layout with the same 1.413 mV) and of release-5 is the same row segment at (634, 680) um on ``VDD``, where the tree builder placed three of its delay-chain buffers side by side in release-4 (``sg13g2_buf_16``, 24 uW each, 75 uW within 30 um of rail) and four in release-5 (``sg13g2_buf_8``, 12 uW each, 49 uW). The drop follows that local current, not the grid: the grid and the feed points are the same in all three runs, and release-1's layout was not rebuilt to read where its worst point lay. These drops are estimates. They rest on the assumed feed points, on typical-corner power, and on the SRAMs' abstract LEF views, which draw each macro's current at its supply pins and leave out its internal grid.

Scan
----

The block is fully scanned. All its registers are scan flip-flops on rising edges of ``clk_core`` while shifting, in eight chains between ``scan_in[c]`` and ``scan_out[c]``. Each chain drives its first flip-flop's scan input straight from ``scan_in[c]``, and its last flip-flop drives ``scan_out[c]`` through an ``sg13g2_buf_1``. No chain inverts. The SRAMs are black boxes to scan and are tested by the memory BIST.

.. list-table::
   :header-rows: 1

   * - operation
     - ``test_mode``
     - ``scan_en``
     - ``rst_n``
     - ``clk_core``
   * - function and memory BIST
     - 0
     - 0
     - as required
     - up to 137.5 MHz
   * - scan shift
     - 1
     - 1
     - held high
     - up to 25 MHz

``scan_en`` is the test enable of all clock gates, so in shift the gates are open and ``clk_ctrl`` equals ``clk_core``. ``test_mode`` bypasses the reset synchronizers (see Resets). For capture ``scan_en`` falls with ``test_mode`` still high. Capture is not timed as a mode of its own, since its paths are the functional ones, timed in ``func``. The read registers at the SRAM pins capture the macros' outputs, which a pattern generator that treats the macros as black boxes must take as unknown.

``scan_en`` reaches every flip-flop's scan enable and every clock gate's test enable through a tree built from its pin, and its last load 2.014 ns after the pin at the slow corner and 0.849 ns at the fast one, on sign-off's extraction. The ``shift`` mode times a change of it against the shift clock with half the period outside the block (see Port budgets), so the test program must change ``scan_en`` no earlier than a ``clk_core`` edge at the block's registers and no later than 20 ns after it, and the change then acts at the next edge. The slowest load still has 16.54 ns of setup slack at the slow corner in that window.

The chains are stitched by location after the first global placement. The flip-flops, sorted by x, are cut into eight strips of equal count, and chain 0 serves the westernmost. Within its strip a chain runs north through the west half and back south through the east half, in horizontal bands 12 um high that it crosses alternately east and west, so that it starts and ends near the scan pins on the south edge. A synchronizer's first stage is always followed by its second stage. The strips are cut on that early placement, so in the final layout the chains overlap in x.

.. list-table::
   :header-rows: 1

   * - chain
     - flip-flops
   * - 0
     - 831
   * - 1
     - 832
   * - 2
     - 832
   * - 3
     - 834
   * - 4
     - 833
   * - 5
     - 832
   * - 6
     - 832
   * - 7
     - 832
   * - total
     - 6,658

A full load of the longest chain takes 834 shift cycles (33.4 us at 25 MHz). The chain order is not one of the views. The flow writes it as ``scan_chains.txt`` beside its final netlist, one line for each flip-flop from ``scan_in`` to ``scan_out`` with its chain number and instance name. The shift simulation passed through all eight chains of the final netlist.

Memory BIST
-----------

The memory BIST runs March C- on all five SRAMs together through the macros' own BIST ports, with the block in its functional mode (``test_mode`` and ``scan_en`` at 0) and the core domain out of reset. The Interface chapter (Memory BIST) specifies its behaviour. For the chip's test program:

1. Hold ``bist_start`` low for at least one ``clk_core`` cycle, then raise it and hold it high for at least one cycle. A register at the pin samples it, and the rising level requests one run.
2. A request between updates starts the run at once. One during an update waits until the new rate words are loaded and any waiting AXI access is served. With ``RUN`` 0, one during the dump of a tick waits until the end of the dump, and one sampled in a tick's own cycle or earlier starts ahead of the tick, which is then an overrun. ``bist_done`` falls when the run starts. A level that is already high when the core domain leaves reset requests nothing, and so does a rise while a run is in progress.
3. ``bist_done`` is high from cycle S + 2,566 on, S being the cycle that sampled the rising level between updates (about 18.7 us at 137.5 MHz). The Program chapter (Memory BIST length) gives the edge and the last tick that is an overrun. ``bist_fail`` then shows one bit for each RAM (0 ``u_gain0_ram``, 1 ``u_gain1_ram``, 2 ``u_sat_ram``, 3 ``u_filt_ram``, 4 ``u_corr_ram``). Both hold until the next run or ``rst_n``.

During a run each tick is an overrun and an AXI access to a RAM gets SLVERR. Afterwards all words of the five RAMs are zero, so the processor must reload gains, constants, filter state and satellite data before it sets ``RUN`` again. The same result is readable in ``STATUS``.

SRAM models
-----------

All five macros are the kit's ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (``u_gain0_ram``, ``u_gain1_ram``, ``u_corr_ram``) and ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (``u_sat_ram``, ``u_filt_ram``). The block uses the kit's views unchanged.

.. list-table::
   :header-rows: 1

   * - kit view
     - used for
   * - Liberty, slow (1.08 V, 125 C)
     - synthesis, the flow's timing and repair, sign-off setup and hold, the block's slow Liberty model
   * - Liberty, typical (1.20 V, 25 C)
     - sign-off timing at the typical corner, power and IR drop
   * - Liberty, fast (1.32 V, -55 C)
     - sign-off hold, the block's fast Liberty model
   * - LEF
     - floorplan, power grid and routing. The macros' supply pins are on Metal4
   * - GDS
     - merged into the block's GDS
   * - Verilog
     - simulation of the RTL and of the netlists

The kit's fast SRAM Liberty is characterized at -55 C, while the standard cells' fast corner is at -40 C. The fast corner combines the two as they are. The SRAMs are black boxes to the block's DRC and LVS.

The RTL holds no model for the macros. ``rtl/vdll_sram_256x32.sv`` and ``rtl/vdll_sram_256x64.sv`` are the wrappers that instantiate the kit macro with ``A_DLY`` tied high, add the BIST guard cycles and the read capture register. Simulations of the RTL and of the netlists use the kit's Verilog model compiled with ``FUNCTIONAL`` defined. That model is a zero-delay behavioural memory without timing checks. It selects the BIST port while ``A_BIST_EN`` is high, holds its output between reads, and starts from unknown contents.

Figures that rest on the SRAMs' typical Liberty or on their abstract views are estimates. These are the block's power (22.9 mW in run release-5, of which the macros 3.0 mW) and IR drop. Setup and hold at the slow and fast corners rest on the kit's characterized Liberty at those corners.

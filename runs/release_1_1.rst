Release 1.1
===========

Release 1.1 keeps the frozen RTL and every target of the specification. It changes the port drivers and their loads, the ``scan_en`` distribution and its timing, the order of hold repair and the setup margin of the repairs, and the Liberty models. This record covers the trials that decided the flow changes and the release run.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what was run
     - result
   * - t12
     - 2933b61 in progress, on the placement of run release-1
     - the tree step alone (``make orfs-do-4_1_cts``), five times
     - a crash in the new hold pass, output hold at -2.452 ns, a refused insertion, output hold at -0.413 ns, then every endpoint repaired
   * - r1b
     - 2933b61, on the routed layout of run release-1
     - the post-route repair stage (``scripts/eco.sh``) with the new hold pass and port buffers
     - routed with no open net, setup +0.233 ns and hold +0.100 ns after repair (estimated on the extraction)
   * - release-2
     - 2933b61, clean checkout
     - ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8``
     - SIGNOFF FAIL on grid, ir, crossings and electrical; 25 checks passed, DRC and LVS clean, setup +0.199 ns and hold +0.093 ns
   * - t13
     - 6dc7e0e in progress, on the placement of release-2
     - the tree step and global routing with the bus output hold left to sign-off
     - global route 0 overflow; bus output hold +0.255 ns at the fast corner alone; setup before repair -0.333 ns against -1.619 ns in release-2
   * - release-3
     - 6dc7e0e, clean checkout
     - ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8``
     - stopped in global routing once release-2's sign-off had shown its four failed checks, which 6dc7e0e does not mend
   * - release-4
     - 031cb3e, clean checkout
     - ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8``
     - see Release run

Tree step, run t12
------------------

The first try stopped with signal 11 in ``sta::Path::vertex``. The new hold pass took the endpoint of each path after inserting delay cells for the earlier ones, and a path does not outlive a change of the netlist. The pass now reads every endpoint first and inserts afterwards.

The second try met setup but left 42 output ports with hold misses down to -2.452 ns (``s_axi_awready``), which the resizer could not repair::

    final |       0 |      41 |            0 |    +0.1% |  -2.452 | -91.827 | s_axi_awready
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The port buffers were placed after the repair, so the repair saw ``clk_ctrl_out`` driven by an ``sg13g2_buf_1`` into 0.55 pF, which delayed the forwarded clock by several nanoseconds. The buffers now go in before any repair, and an output port takes its delay cells in front of its buffer. The third try stopped there with ``[ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin 'port_buffer_s_axi_rdata_12/A'``, since the port buffer is dont_touch against the repairs. The pass now releases the buffer for its own insertion only. The fourth try ended its three rounds with ``s_axi_rdata[12]`` still at -0.413 ns, and the resizer could not take it further, so the pass now runs up to six rounds. The fifth try repaired every endpoint at the tree step, with 1,008 endpoint delay cells (613, 161, 107, 87 and 40 in five rounds) and one hold buffer from the resizer.

``scan_en`` on the same placement: 1,225 placement buffers removed, 6,838 loads, 4 levels, 978 tree buffers and 6 repeaters. The clock check read an insertion delay of 1.838 ns at the slow corner on placement estimates, so the target is set at 2.5 ns.

Repair stage, run r1b
---------------------

On the routed layout of release-1, which has neither the port buffers nor the endpoint pass, the repair stage gave 389 endpoints a delay cell before the resizer (374 and 15 in two rounds, 12 endpoints left to the resizer for lack of setup slack), placed the 55 port buffers, repaired setup from -0.300 ns to +0.233 ns and hold from -0.051 ns to +0.100 ns on its estimates, routed 916 nets again and passed its open-net check.

Run release-2
-------------

The first clean-checkout run of the changes failed four sign-off checks, each with one cause. Its make process was stopped by mistake while sign-off was in its DRC step, so sign-off ran to its end (DRC clean) but the own scripts after it did not run.

- grid and ir: ``110 supply pins are on no net of their kind``, all on the 55 port buffers. ``global_connect`` skips a dont_touch cell (``[WARNING ODB-0383] port_buffer_s_axi_wready is marked do not touch and will be skipped in global connections``), and the buffers were made dont_touch before the supplies were joined. The LVS check passed, since the rails join the cells in the layout. The supplies are now joined first.
- crossings: ``s_axi_aresetn`` to the first stages of its two synchronizers, unlisted in the ``shift`` mode. With ``scan_en`` free in that mode the functional input of those stages is searched, so the bus reset is now listed as a reset crossing in ``shift`` as well as in ``func``.
- electrical: ``place14355/X`` at 308.9 fF against 300 fF at the slow corner. The repair stage's ``repair_design`` judges a net by its Steiner estimate and left this 700 um net alone, although its report showed the extracted load over the limit. The stage now sizes up any buffer or inverter still over its capacitance limit on the extraction (``place14355`` became ``sg13g2_buf_2`` in a check on this layout).

Its timing showed the second fault of the flow. The tree step put five delay cells in front of each bus output buffer, and on sign-off's extraction ``s_axi_rdata[0]`` then had +1.767 ns of hold at the fast corner. In the flow's session, which holds both corners, ``clk_ctrl_out`` reached its pin 2.589 ns after the clock edge at the fast corner, against 1.282 ns with the fast corner alone on the same database, because OpenSTA gives a generated clock the slow corner's latency up to its divider at the fast corner too. The repair stage then still reported hold misses at the bus outputs (``-0.286 | -1.355 | s_axi_rdata[16]``) that sign-off did not see. The flow's constraints now leave the bus output hold to sign-off, which times it one corner at a time (commit 6dc7e0e, trial t13).

Figures of the repair changes on the extracted layout of release-2 (``scripts/report_margin.tcl``, slow corner):

.. list-table::
   :header-rows: 1

   * - figure
     - release-1
     - release-2
   * - worst setup slack
     - +0.047 ns
     - +0.199 ns
   * - channel 6 ``add_prompt`` into ``g_tap[2].accumulator_q[17]``
     - +0.047 ns
     - +0.495 ns
   * - engine ``fetch_address[3]`` into ``loop_word[124]``
     - +0.063 ns
     - +0.507 ns
   * - worst hold slack, fast corner
     - +0.094 ns
     - +0.093 ns

Release run
-----------

Run release-4 cloned the repository at 031cb3e into an empty folder beside the project and ran ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8``, 2 h 12 min from synthesis to the last own check. It ended SIGNOFF PASS with 29 checks passed and the lock compared (frozen, rebuilt, levels and faults not applicable, record written by this run), and every own script passed: feed points, scan shift simulation through all 8 chains, four-state reset simulation, the clock check at both corners (now with the ``scan_en`` insertion), utilization and region densities, and TopMetal2. ``make views VIEWS_VARIANT=base_eco`` passed 33 of 33 read-back comparisons. A first ``signoff run --release``, started while the make was still in sign-off, compared the new figures with the release-1 row of ``runs/signoff.csv`` and failed only its record check (setup 0.225 ns recorded as 0.047 ns, among others). Run again once the record had been written, it passed with 30 checks, the record included.

Global routing gave 0 overflow and, after repair, +0.104 ns of setup and +0.050 ns of hold on the flow's estimates. Before its own repair, the repair stage read +0.014 ns of setup and -0.066 ns of hold on sign-off's extraction (release-2: -0.816 ns and -0.171 ns, most of it at the bus outputs), and it gave 363 endpoints a delay cell and sized up no driver.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1
     - release-4
   * - worst setup slack, slow corner
     - +0.047 ns
     - +0.225 ns
   * - channel 6 ``add_prompt`` into ``g_tap[2].accumulator_q[17]``
     - +0.047 ns
     - +1.065 ns
   * - engine ``fetch_address[3]`` into ``loop_word[124]``
     - +0.063 ns
     - +0.332 ns
   * - worst hold slack, fast corner
     - +0.094 ns
     - +0.096 ns
   * - driver of ``s_axi_rdata[0]``
     - ``sg13g2_dlygate4sd3_1``, 113 um from the pin
     - ``sg13g2_buf_8`` beside the pin
   * - slew at ``s_axi_rdata[0]``, slow corner, 0.55 pF
     - 3.56 ns (limit 2.507 ns)
     - 0.454 ns
   * - output hold at ``s_axi_rdata[0]``, fast corner
     - +1.438 ns (10 fF)
     - +0.359 ns (0.55 pF)
   * - ``scan_en`` to its last load, slow / fast
     - 19.74 / 8.20 ns (run full-1)
     - 2.036 / 0.837 ns
   * - ``shift`` setup and hold from ``scan_en``, slow corner
     - not timed
     - +16.64 ns, +1.009 ns
   * - clock insertion and skew, slow corner
     - 2.522 ns, 0.365 ns
     - 2.486 ns, 0.357 ns
   * - cell area, wire length
     - 880,886 um2, 2,743,866 um
     - 890,527 um2, 2,724,363 um
   * - power, typical corner
     - 29.5 mW
     - 30.5 mW
   * - static IR drop
     - 0.675 mV
     - 1.413 mV (0.118%)

The release-1 figures at 0.55 pF come from ``scripts/report_margin.tcl`` with the new constraints on release-1's layout. The worst setup slack now sits just above the repair's target of 0.2 ns. The IR drop doubled with the same grid and feed points while the power rose by 1 mW. It is 4% of its limit, and its cause was not looked into.

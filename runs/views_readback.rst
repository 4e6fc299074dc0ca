Hand-off views of full-1
========================

The hand-off views were built by ``make views VIEWS_VARIANT=v2`` from the database of run full-1 (variant v2, commit 53c3716), with the scripts of the working tree on commit 61cfbdb, 2 threads, 5.5 minutes. The final database will be the post-route repair variant, so this record is a trial of the scripts and every figure below will be taken again on that database. The log is ``build/views/make_views.log``, and ``build/views/README.txt`` lists the files with their checksums.

Parasitics come from sign-off's own extraction (``signoff run signoff/vdll.toml --only parasitics``, OpenRCX with the kit's rules), whose slow and fast files scale capacitance by 1.12 and 0.88 through their ``*C_UNIT`` line. The constraints were written by OpenSTA after reading each mode's SDC on the extracted layout with both corners loaded. Each timing model was written in a session of its own corner.

Read-back
---------

Each view was read again and compared with the block's own database and timing by ``scripts/views_compare.py``: the LEF and Liberty with a wrapper design in OpenROAD, the GDS in KLayout, both netlists as text, and each SDC in a fresh OpenSTA session that must read it without a warning and write it out unchanged. The block's timing figures come from OpenSTA on the delivered netlist and SPEF, in the terms of the model: no OCV derates or clock uncertainty, inputs counted from their port at 0 ns, outputs into 10 fF from ``clk_core``'s edge at its port, and the model's clock propagated. Geometry must match to the database unit and timing to within 5 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - view
     - block
   * - die (LEF, GDS)
     - 1671.360 x 1202.040 um
     - 1671.360 x 1202.040 um
   * - signal pins (LEF), on their layer, rectangle and side
     - 150
     - 150
   * - supply pins (LEF)
     - VDD and VSS, 44 TopMetal1 stripes
     - the same
   * - port labels on their pins (GDS)
     - 152
     - 152
   * - SRAMs with their transistors (GDS)
     - 3 of 256x32, 2 of 256x64
     - the same
   * - shapes on TopMetal2 (LEF, GDS)
     - 0
     - 0
   * - instances (both netlists)
     - 47,692
     - 47,692 (fillers left out)
   * - setup of ``fe_sample_i[0]``, slow / fast
     - -1.5216 / -0.7351 ns
     - -1.5216 / -0.7351 ns
   * - hold of ``fe_sample_i[0]``, slow / fast
     - 1.6468 / 0.7793 ns
     - 1.6468 / 0.7793 ns
   * - clock to ``s_axi_rdata[0]``, slow / fast
     - 5.4179 / 2.2880 ns
     - 5.4179 / 2.2882 ns
   * - ``clk_core`` to ``clk_ctrl_out`` rise, slow / fast
     - 1.8217 / 0.8143 ns
     - 1.8222 / 0.8146 ns
   * - ``clk_core`` to ``clk_ctrl_out`` fall, slow / fast
     - 1.8489 / 0.8251 ns
     - 1.8493 / 0.8254 ns

All 27 comparisons passed. The constraints of both modes read back cleanly. Their port budgets count from ``u_gain0_ram.read_data[3]$_DFFE_PP_/CLK`` (func) and ``u_gain0_ram.read_data[12]$_DFFE_PP_/CLK`` (shift), the registers nearest the mean ``clk_core`` arrival at both corners (1.998 and 0.920 ns in func).

To see the comparison fail, it was run on a LEF without the pin ``fe_tick`` and with the slow model read at the fast corner (``build/views/bad``):

.. code-block:: text

    FAIL  lef_signal_pins  149  (layout 150, missing ['fe_tick'])
    FAIL  lef_obstructions_cover_die  open on Metal3  (everything beyond the pins' spacing gaps)
    FAIL  setup_fe_sample_i[0]_fast_ns  model -1.5216  (block -0.7351, within 0.005)
    FAIL  clock_to_output_s_axi_rdata[0]_fast_ns  model 5.4179  (block 2.2882, within 0.005)
    views read-back: 20 of 27 passed

Faults of the stock writers
---------------------------

``write_abstract_lef -bloat_occupied_layers`` covered Metal1 to TopMetal1 with one rectangle over the whole die, pins and supply stripes included. Each obstruction is now the die less a gap of the layer's minimum spacing around every pin on it (220 rectangles in all). The LEF also gains ``USE CLOCK`` on the two clock pins and the antenna gate and diffusion areas of the cells on each port's net.

The model writer gives arcs only to ports whose clock is declared on a port. With ``clk_ctrl`` declared on the divider's gate, as in the sign-off constraints, 115 ports had no arc: every bus port but ``s_axi_aresetn``, and ``irq``. The model is therefore written with only ``clk_core`` declared, which then passes the divider's gate, and the bus ports get arcs from ``clk_core``.

Once the SPEF is read, a port load that the model writer removes is still timed, so every clock-to-output table came out one 10 fF load too slow (5.4738 ns read back against 5.4179 ns). The model session now reads no output loads.

With ``set_driving_cell`` on ``clk_core``, the buf_4's delay entered every arc: the insertion delay, the hold arcs and the clock-to-output delays rose by 43 to 55 ps (hold of ``fe_sample_i[0]`` 1.702 against 1.647 ns, slow corner). The model session drops it on the clock port only.

``clk_ctrl_out`` came out with clock-to-output arcs from both edges of ``clk_core``, two of them without meaning (a fall 3.129 ns after the rise, and a rise -3.643 ns after the fall). It is now one positive unate arc that carries the rise after ``clk_core`` rises and the fall after it falls.

With an ideal clock, OpenSTA takes a model's clock tree arcs as the offset of its registers from the ideal edge: the read-back gave a setup of 0.1435 ns and a clock-to-output of 3.17 ns. The models must be timed with propagated clocks, as the comparison does.

Not checked
-----------

The models are of the functional mode only, and carry late delays only: at the fast corner the early clock-to-output of ``s_axi_rdata[0]`` is 2.2685 ns, 20 ps under the model's, which is that much optimistic for hold at the top. The bus ports' arcs count from every ``clk_core`` edge, while the block launches and captures them only on the edges that the divider passes. The LEF was not routed to at a top level, and it has no partial metal areas for antenna checks. Only one input, one output and the forwarded clock were compared, at two corners.

Release run
-----------

On run release-1 (the repaired layout of commit fb9e402), ``make views VIEWS_VARIANT=base_eco`` built every view and all 27 comparisons passed. At the slow corner the model gives a setup of -1.0854 ns at ``fe_sample_i[0]`` (block -1.0854 ns) and a clock-to-output of 5.8264 ns at ``s_axi_rdata[0]`` (block 5.8267 ns); at the fast corner 2.4568 ns against 2.4578 ns.

Release 1.1
-----------

``make views VIEWS_VARIANT=base_eco`` on the layout of run release-4 (commit 031cb3e) built every view in under 15 minutes, with 33 of 33 read-back comparisons passing. Each corner now has an early and a late Liberty model, read back as the chip reads them (``read_liberty -min`` for the early model, ``-max`` for the late one). Hold and early figures must match the block to 1 ps, late ones to 5 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - model
     - block
   * - earliest clock to ``s_axi_rdata[0]``, fast
     - 1.3276 ns
     - 1.3282 ns
   * - latest clock to ``s_axi_rdata[0]``, fast
     - 1.3328 ns
     - 1.3333 ns
   * - earliest clock to ``s_axi_rdata[0]``, slow
     - 3.0862 ns
     - 3.0868 ns
   * - latest clock to ``s_axi_rdata[0]``, slow
     - 3.1054 ns
     - 3.1059 ns
   * - ``clk_ctrl_out`` rise, early, fast
     - 0.8467 ns
     - 0.8477 ns
   * - ``clk_ctrl_out`` rise, early, slow
     - 1.8939 ns
     - 1.8948 ns
   * - hold of ``fe_sample_i[0]``, fast
     - 0.5732 ns
     - 0.5732 ns

The clock-to-output figures are taken without OCV derates and with 0.55 pF on the bus outputs, so they are not comparable with those of release 1.0 above, which had 10 fF. The early ``clk_ctrl_out`` figures agree to 1.0 ps, at the limit of the comparison, the same gap as the late ones.

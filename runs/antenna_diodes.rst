Antenna diodes at the SRAMs
===========================

Trials of the antenna diodes at the SRAMs (specification, Antenna diodes at the SRAMs), run in a checkout
whose synthesis, floorplan, placement and clock tree were made with the flow settings of commit e321056,
which the diode change leaves as they were up to the clock tree. Both trials ran the flow's global routing stage (``make orfs-grt``, ``make vdll12-orfs-grt``), and a2 then
detailed routing; the stricter antenna check did not run, since neither has a GDS.

Trial a1, the base (8 channels), commit dbc2169, 8 threads
-----------------------------------------------------------

From ``build/flow/logs/ihp-sg13g2/vdll/base/5_1_grt.log`` and ``5_global_route.rpt``::

    macro diodes: 1026 fixed beside SRAM inputs as MACRO_PIN_DIODE_N, 22.0 um from the pin on average, at most 38.6 um
    macro diodes: 224 added as MACRO_DIODE_N
    macro diodes: 1250 pins, nearest diode at a median of 12.9 um and at most 35.2 um from its target, 282 within 10 um
    Total          1227048        369923           30.15%             0 /  0 /  0
    [INFO GRT-0012] Found 117 antenna violations.   (first check; 0 after the flow's repair)
    tns max 0.00
    wns max 0.00
    worst slack max 0.22

Trial a2, the derivative vdll12, commit dbc2169, 6 threads
-----------------------------------------------------------

From ``build/flow/logs/ihp-sg13g2/vdll/vdll12/5_1_grt.log`` and ``5_global_route.rpt``::

    macro diodes: 1026 fixed beside SRAM inputs as MACRO_PIN_DIODE_N, 22.9 um from the pin on average, at most 56.8 um
    macro diodes: 224 added as MACRO_DIODE_N
    macro diodes: 1250 pins, nearest diode at a median of 13.4 um and at most 49.4 um from its target, 292 within 10 um
    Total          1521126        447545           29.42%             0 /  0 /  0
    [INFO GRT-0012] Found 114 antenna violations.   (first check; 0 after the flow's repair)
    tns max 0.00
    wns max 0.00
    worst slack max 0.18

The tree-stage database of the derivative equals the one of the flow without diodes (its ``4_1_cts``
digest cc87a5c61512f4c8d2d6 is unchanged), so the diodes enter at global routing only. The nearest diode to
an SRAM input lies 7 um outside the macro's keep-out at best; where the pin rows are full it lies up to
56.8 um from the pin (``u_sat_ram``'s bits 59 and 60 in the derivative). Whether that distance keeps every
gate within the rule is for the stricter check on the routed GDS, which has not run.

Trial a2 was then routed in detail (``make vdll12-orfs-route``, 6 threads, 41 min 50 s): the router ended
with 0 violations, the flow's antenna check then found 2 nets, repaired them, and after the second routing
round found 0 (``build/logs`` of that checkout, ``[INFO ANT-0002] Found 0 net violations``).

Not run: the base's detailed routing, the derivative's finishing and GDS, the post-route repair, the ECO stages, sign-off and the stricter antenna check
on any layout with the diodes.

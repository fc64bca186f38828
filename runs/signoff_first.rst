First whole sign-off run
========================

The sign-off command ran in full (``signoff run signoff/uoc.toml``, 22
minutes) on the routed layout of ``make gds`` at commit 9fe3891 with the
routed database of run ``route_depth3_grid``. It checked both modes (``func``
and ``shift``) at SS, TT and FF. 26 checks passed and three failed::

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 270 ports meet logic with no buffer or pad between:
         apb_paddr[10], apb_paddr[11], apb_paddr[2], apb_paddr[3], apb_paddr[4] and 265 more
   FAIL  ir           1 of 2 items passed
         fail drop/VDD: 3.1389 % (at most 3), 22 mV at clkbuf_0_clk (141.156, 162.81)
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for uoc: run once with --record, and commit it
   SIGNOFF FAIL uoc (not signed off): 26 passed; failed: ir, electrical, record

Among the checks that passed were bench, gatesim (20 runs), coverage,
mutants, equiv, rtl, structure, crossings, slack (setup +53.5 ps at SS, hold
+1.0 ps at FF), clocks, sdc, constrained, exceptions, routing, DRC and LVS.
The macros have no layout in the kit, so DRC and LVS take them as their LEF
pins, and every path through a macro rests on its typical-only view.

Port buffers
------------

Repair had buffered most ports, but 270 inputs and outputs still met a flop
or gate directly. Detailed placement now buffers every switching port before
repair (``buffer_ports``), which added 715 input and 890 output buffers. The
routed setup slack went from +33.3 ps to +47.1 ps in the flow's own timer,
and hold from +3.4 ps to +4.0 ps.

Static drop
-----------

The worst drop lay along the strips above the north and below the south row
of op macros, where the rails reach the grid only through the M5 and M6
straps at a 10.8 um pitch and the macros add their 2 mW each. The drop map
of the failing run, in mV per 20 by 40 um tile, peaked at 22.0 mV in the
north strip and 21.0 mV in the south strip, against 4 to 15 mV elsewhere.

We tried two grids, each routed and analysed with the same feed points rule
(every 40 um along each M9 strap):

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - Routed setup / hold (ps)
   * - M5/M6 pitch 10.8 um, mesh pitch 20 um (failing run)
     - 3.14%, 22.0 mV
     - +33.3 / +3.4
   * - M5/M6 pitch 5.4 um, mesh pitch 20 um
     - 2.33%, 16.3 mV
     - +49.0 / +7.3
   * - M5/M6 pitch 10.8 um, M7/M8/M9 pitch 10 um
     - 1.85%, 13.0 mV
     - +31.0 / +5.8

The denser mesh read lower, but half of its gain comes from having twice as
many M9 straps and so twice as many feed points, which the compute die's grid
does not promise. The denser M5 and M6 straps attack the resistance where
the drop was found, cost about 4% of the M5 tracks and 11% of the M6 tracks,
and keep the feed points as planned, so the flow now uses them.

Power in these runs was 101 mW at TT on the workload, of which 90.6 mW is the
macros (their Liberty figure plus the specification's 2 and 3 mW), so the
drop figures are estimates.

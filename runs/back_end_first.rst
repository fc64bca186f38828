First clock tree, routing and GDS
=================================

The back-end stages were built on copies of the placed database: first on the
depth-2 placement of the RTL working copy after ``02879ec`` (row
``route_depth2_first``), then on fresh builds of the RTL at ``e1306d6`` at
depth 3 with the grid repaired (row ``route_depth3_grid``). The stages are
``make cts``, ``make route`` and ``make gds``, with ``make back-end-checks``
for the clock and hold-buffer targets. Timing in this record is the router's own, at SS for
setup and at SS and FF for hold, with the flow constraints (scan enable free)
and wires extracted by the platform's rules. Every figure that passes through a
macro rests on the typical-only abstract views and is an estimate.

Clock tree
----------

The six root gates sit together on a free spot near the die centre, sized to
``ICGx5`` and kept out of copying. The tree builder copies the
load-enable gates for each cluster of their flops. Without copies the tree was
two buffer levels deeper. We tried the builder's options against the
placement estimate at SS on the depth-2 database:

.. list-table::
   :header-rows: 1

   * - Tree
     - Flop arrival min / mean / max (ps)
     - Macro clock pins (ps)
   * - ``BUFx4`` to ``BUFx12f``, root ``BUFx16f``, no copies
     - 359 to 381 (builder's range)
     - 254 to 482, hung on the ungated trunk
   * - Same, copies of every gate
     - 369 / 377 / 390
     - 378 to 390
   * - ``BUFx4`` to ``BUFx24``, root ``BUFx24``, copies of every gate
     - 345 / 356 / 370
     - 354 to 370
   * - Same, root gates kept at ``ICGx1``
     - 376 / 386 / 401
     - 384 to 401
   * - Same, root gates sized to ``ICGx5`` and kept
     - 332 / 342 / 360
     - 338 to 360

Copying the root gates as well spread them over the die, against the plan,
so we kept the last row. The builder balances the macros with the flops, and
the register tree has no net whose arrival gives the planned lead, since the
macros are ungated and the ungated part of it is only the trunk. Each macro
then leaves the register tree, and the macros get a tree of their own behind
a buffer after the register tree's root. A chain of delay buffers and the size
of that buffer bring the macro mean 40 ps ahead of the flop mean at the
placement estimate.

The clock port has only the SDC's ``BUFx2`` driver. With the root buffer 35 um
from the port, the port and root took 90 ps. Moving each root buffer next to
its port took 11 ps off the mean. On the depth-3 floorplan the free spot
nearest the centre lay below the middle band, 100 um from the north clock
port, and the routed mean came to 360 ps. Taking, of the spots within 5 um of
the nearest, the one nearest the port put the gates above the band and
brought it to 324 ps.

Routed clock (``route_depth3_grid``, ``make clock-report``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Flops min / mean / max (ps)
     - Macros from flop mean (ps)
     - Skew (ps)
   * - SS
     - 301.6 / 323.5 / 344.8
     - -42 to -33
     - 63.0
   * - FF
     - 163.4 / 180.2 / 194.7
     - -26 to -15
     - 40.2

Insertion (the mean flop arrival, as sign-off's clock latency figure) and skew
are within 350 and 80 ps. The latest flop lies 5 ps under 350 ps. The builder's
result moves by 10 to 20 ps with small changes of the placement, so these
margins are thin.

Hold buffers
------------

Hold is repaired after the tree and again on the global routes, at both
corners. The first run used buffers only and took 5,022 of them (419.7 um2,
8.14% of 5,157 um2 of cells). Of the ends they serve, 1,181 were scan inputs,
546 data inputs and only 15 macro inputs, since the early macro clock covers
their hold. Letting hold repair use the ``HB`` delay cells, which the
platform's dont-use pattern bars, brought that run to 4,110 cells and 5.45%.

A scan-chain head behind its input port kept missing hold by up to 5 ps after
detailed routing, although it met a 15 ps margin on the global routes, because
its clock leaf came out longer. The route stage now extracts after detailed
routing, puts a delay cell in front of each end under 2 ps and routes the
changed nets again (one end, 0.4 s). The last run ends at 4,466 hold cells,
5.74% of cell area.

Routing and the GDS
-------------------

Global routing ends without overflow on M2 to M7, with the tightest area at
113% of what detailed routing can fill at the mouth of the tag channel.
Detailed routing ends with no violation. The GDS is streamed by KLayout from
the final DEF with the platform's layer map, each standard cell kept as an
instance of its own layout. The kit has no layout for ``fakeram_256x64`` and
``fakeram7_64x256``, so they stay empty cells, as the platform's own merge
leaves them. The sign-off checks take them as black boxes drawn as their LEF
pins. Pins are on datatype 251 with labels on datatype 2, as the layer map
gives them.

Sign-off's layout checks passed on the first run (placement, grid, macros,
routing, LVS), while its DRC found two rules that stock blocks do not break::

    fail rule/M7.W.2: 2 of 'Max. horizontal width of M7 : 640nm'
    fail rule/V6.S.1-2-3: 1544 of 'Min. spacing between V6 : 45nm'

Both came from the grid. M6 and M8 both run horizontally, and where an M6
strap lay under an M8 strap pdngen drew a via stack along the whole strap,
with horizontal M7 and V6 cuts 34 nm apart. A stack from the M5 straps
straight to M8 cleared those, but its pads broke two other rules::

    fail rule/M6.W.2: 63 of 'Max. vertical width of M6 : 640nm'
    fail rule/V7.M7.EN.1: 25 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

The grid now has vertical M7 straps of 0.544 um under each M8 and M9 pair,
joined to M6 with the V6 cuts at a 0.34 by 0.08 um pitch and to M8 by the
default arrays. Sign-off's DRC, routing, LVS, grid, placement and macro checks
then passed on the last run, the DRC on 85 of the die's 425 windows.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold cells (% of area)
     - Overflow
     - Router DRC
   * - ``route_depth2_first``
     - +21.6
     - +6.5
     - 8.14
     - 0
     - 0
   * - ``route_depth3_grid``
     - +33.3
     - +3.4 (FF)
     - 5.74
     - 0
     - 0

Run times
---------

On 8 threads, with other runs on the machine: the tree stage 30 to 40 s, the
route stage 20 to 25 s (global route 1.5 s, detailed route 9 to 15 s), the
GDS 11 s, the picture 5 s and the clock arrivals 7 s. From synthesis to GDS
the flow takes under three minutes, so ideas were judged on whole runs.

Sign-off timing
---------------

Sign-off's slack, clocks and electrical checks ran on the last layout, with its
own extraction, in both modes at SS, TT and FF::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 270 ports meet logic with no buffer or pad between

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - Setup slack, SS
     - +53.5 ps
   * - Hold slack, FF
     - +1.0 ps
   * - Clock latency (mean, SS)
     - 327 ps
   * - Clock skew (flops)
     - 46 ps
   * - Clock-pin slew, TT
     - 32.9 ps
   * - Port skew
     - 24 ps

The unbuffered ports come from the placement stages, which leave the inputs
and outputs without a buffer. Hold at FF keeps only 1 ps, which the next
routed run may lose.

Not checked
-----------

Power, IR drop and the logic checks were not run on these layouts. The M7
straps change the grid's resistance, and IR drop has not been looked at since.
The ``drc`` column counts sign-off DRC markers beyond what stock blocks show;
the router ended with none in both runs. ``clock_gates`` counts the gate
instances of the synthesized netlist, root gates included.

Integrating the micro-op cache
==============================

The ``uoc`` block is placed once in every core, with the branch predictor's
queue and fetch to the north, the decoders abutting the west edge, rename to
the east, and the core's APB bus and scan at the south. It is one flat hard
block with 20 SRAM macros inside, signed off on its own. Its ports, ordering
rules and registers are specified in Interface of the micro-op cache, and its
floorplan and budgets in Micro-op cache plan. These notes give what the core
around it must provide for release 1.6, which is handed off as three parts of
one function. The 850 MHz part (level ``uoc``, run
``signoff_crossing_reset``) is laid out from synthesis inside release 1.2's
outline, pins, pin order and M8/M9 supply mesh. The 1.0 GHz part (run
``signoff_1ghz_16``) has the same footprint, and the compact 850 MHz part (run
``signoff_compact_16``) a smaller outline of its own. Figures are the 850 MHz
part's unless they are marked otherwise. Speed grades gives where the
1.0 GHz part differs, and Compact part where the compact part does. Figures
that rest on the macros' abstract, typical-only views are estimates, and are
marked so.

Release 1.6 changes, for the integrator:

- The APB crossing keeps its core-reset flag while an access is open, so a
  back-to-back access can no longer be performed after a core reset that
  overlapped its access phase (Interface of the micro-op cache, APB
  crossing). Ports, registers, latency and the ID (0x554F4302) are
  unchanged, so software cannot tell release 1.6 from release 1.3 by ID.
- Take the new GDS, netlist, SPEF, clock report and timing models of each
  part. Every part was laid out again from synthesis.
- The LEF, pin order, outline and supply straps of both footprints are
  unchanged, in ``views/`` for the 850 MHz and 1.0 GHz parts and in
  ``views/uoc_compact/`` for the compact part.
- The block holds 7,504 flops, three more than release 1.3: one on
  ``apb_clk`` and two synchronizer stages on ``clk``. Chain 15 holds 83
  flops, and the chains were stitched again, so the core's scan patterns
  must come from the release 1.6 netlist of the part (Scan).
- The core's tree must balance each part to its new flop mean at SS: 319.4 ps
  for the 850 MHz part (Clocks), 307.4 ps for the 1.0 GHz part (Speed grades)
  and 307.6 ps for the compact part (Compact part).
- No spare cell is used in any part, and an ECO takes the spares' sites from
  the part's own DEF (Spare cells).

Release 1.5 changes, for the integrator:

- A third part, the compact part, has release 1.3's function, ID and port
  budgets in a 227.664 by 151.74 um outline (Compact part).
- Its pins keep their edges, layers and order, at a smaller pitch, so every
  pin moves along its edge. Its LEF and pin order are its own files, in
  ``views/uoc_compact/``, and they keep the cell name ``uoc``.
- ``views/uoc.lef`` and ``views/uoc_pins.txt`` are unchanged and still serve
  the 850 MHz and 1.0 GHz parts.

Release 1.4 changes, for the integrator:

- A second part runs ``clk`` at 1.0 GHz (1,000 ps), with release 1.3's
  function and ID. Its timing models, port budgets, power, clock insertion,
  netlist, GDS and SPEF are its own (Speed grades).
- The LEF abstract now blocks all six implant layers of the kit (LVTN, LVTP,
  RVTN, RVTP, SLVTN and SLVTP) over the outline in every release. Before, it
  blocked the LVT and RVT ones only, so ``views/uoc.lef`` gains the SLVTN and
  SLVTP obstructions and nothing else. The pins, outline and metal
  obstructions are unchanged, and every release's sign-off configuration
  holds the committed LEF to the one rebuilt from its layout.

Release 1.3 changes, for the integrator:

- CTRL bit 3 (COUNT_FREEZE) stops the seven counters while it is set, so that
  software reads a consistent set, and ID reads 0x554F4302 (Interface of the
  micro-op cache, Counter freeze and Revisions). Software tells releases 1.0
  to 1.2 (revision 0x01) from later releases (0x02) by ID.
- Release 1.3 was a metal-only ECO on release 1.2's layout, made from 15 of
  its spare cells. Release 1.6 lays out everything below M8 again, so none of
  its cell places, spare use or chain order carry over.

Release 1.2 changes, for the integrator:

- Function, outline, pins, pin order, the LEF and the M8/M9 supply straps are
  release 1.1's. The LEF and pin order rebuilt from the release 1.2 layout
  equal the committed ones byte for byte, and sign-off held the pins, their
  order, the outline and the M8/M9 straps with their vias to release 1.1's
  layout.
- The clock tree is new. The latest ``clk`` pin moves from 338.6 to 303.2 ps
  at SS and the flop mean from 324.6 to 291.2 ps, while the flops now spread
  over 40 ps (23 ps in release 1.1) and skew is 46.2 ps. The core's tree must
  balance the block to the new mean (Clocks).
- Every port's first or last cell stands within 4.0 um of its pin, in a strip
  of rows between the port edges and the macro rows, so no port net carries a
  long wire before its first cell.
- Spare cells stand on a 15 um grid for metal-only changes (Spare cells).
- The scan chains were stitched anew, grouped by load-enable gate, so the
  core's scan patterns must come from the release 1.2 netlist.

Release 1.1 added CTRL bits 1 (MOVE_ELIM_DISABLE) and 2 (ZERO_IDIOM_DISABLE)
for software (Interface of the micro-op cache, Defeature bits). Both reset to
0.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Outline
     - 247.86 by 165.24 um (40,956 um2), a rectangle, 1.5:1
   * - Origin
     - Lower left corner of the outline, at 0, 0 (LEF ``ORIGIN 0 0``)
   * - Orientation
     - R0 (N) only. The pins face fixed neighbours on each edge, and the
       mesh pitch is set for the die's grid in this orientation
   * - Rows inside
     - Standard-cell rows stop 3.24 um inside the east and west edges,
       2.43 um inside the south edge and 2.16 um inside the north edge, with
       their own taps
   * - Layers used
     - Signals on M1 to M7. Supply rails on M1 and M2, straps on M5 to M7,
       and the mesh on M8 and M9
   * - Obstructions
     - M1 to M9 over the whole outline, with a window one track pitch
       around each signal pin, so no wire of the core crosses the block.
       The six implant layers (LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP) over
       the whole outline
   * - Halo
     - None needed by the block. Cells of the core may abut the outline

The core must not place cells or route inside the outline. The east and west
pins are dense (about 0.38 and 0.50 um apart along each of M4 and M6), so
the neighbours' wires should meet them straight on those layers. No top was
routed to the pins to prove the windows (Hand-off views placed and timed).

Pins
----

Every pin stands on the outline, on a horizontal layer on the east and west
edges and a vertical one on the north and south edges. Buses are in bit
order, lowest bit at the west end of the north and south edges and at the
north end of the west and east edges. The committed pin order gives every pin
by edge, in order, with its layer and centre.

.. list-table::
   :header-rows: 1
   :widths: 10 42 12 16 20

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span along the edge (um)
   * - North
     - ``clk``, ``rst_n``, ``lkp_*``, ``rsp_*``
     - 55
     - M5, M7
     - 24.8 to 141.3
   * - West
     - ``fill_*``
     - 629
     - M4, M6
     - 3.3 to 161.9
   * - East
     - ``ren_*``
     - 837
     - M4, M6
     - 3.3 to 161.9
   * - South
     - ``apb_*``, ``scan_*``
     - 116
     - M5, M7
     - 7.5 to 240.4

``scan_in`` and ``scan_out`` run bits 0 to 7, then 15, then 8 to 14 along the
south edge, because chain 15 (the ``apb_clk`` chain) stands with the APB pins.

Power
-----

VDD and VSS are the block's M9 straps, 12 of each, 1.6 um wide and 161 um
long, running north to south. Each rail has a strap every 20 um (VDD centres
at x = 7.84 + 20k um, VSS at x = 5.24 + 20k um, k = 0 to 11). The die's next
grid layer must connect to every strap.

The drop analysis assumed current fed at 60 points per rail: on every M9 strap
at y = 2.62, 42.62, 82.62, 122.62 and 162.62 um, that is every 40 um along it.
With those points the block's own static drop at full activity in run
``signoff_crossing_reset`` was:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Rail
     - Drop
     - Limit
     - Worst point
   * - VDD
     - 1.73% (12.1 mV)
     - 3%
     - Delay buffer of the macro clock tree at the north edge
   * - VSS
     - 1.58% (11.1 mV)
     - 3%
     - Leaf buffer of the macro clock tree at the north edge

This is the block's share only. The drop of the die's own grid above the
feed points adds to it and must be budgeted at the die. The macro power in
the analysis is the specification's estimate (2 mW per 256x64 macro, 3 mW
per 64x256 macro), so the drop figures are estimates.

Clocks
------

``clk`` runs at 850 MHz (1,176 ps) and ``apb_clk`` at 100 MHz, asynchronous to
it. Every input, the clock ports included, was timed with a ``BUFx2`` driver
at the port, and the core must drive ``clk`` at least that strongly. Insertion
is measured from the ``clk`` pin to every flop and macro clock pin, midway
between early and late, on the routed and extracted layout:

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - ``clk``
     - SS
     - FF
     - Limit
     - Note
   * - Flops, min / mean / max (ps)
     - 302.2 / 319.4 / 332.1
     - 172.0 / 189.6 / 198.1
     -
     - 7,421 flops
   * - Macro clock pins, min / max (ps)
     - 291.2 / 302.8
     - 176.1 / 182.7
     -
     - 20 pins
   * - Insertion, latest pin (ps)
     - 332.1
     - 198.1
     - 350 at SS
     -
   * - Skew, flops and macro pins (ps)
     - 40.8
     - 26.2
     - 80
     -

The figures are those of the committed clock report (``views/uoc_clock.rpt``).
The macro clock pins are 16.6 to 28.2 ps ahead of the flop mean at SS and 6.8
to 13.4 ps at FF on purpose, because hold at the macro inputs relies on that
lead. The macros' Liberty views model no clock insertion inside the macro, so
arrivals are taken at their ``clk`` pins. ``apb_clk`` reaches its 83 flops at
106.6 to 109.6 ps at SS.
The core's tree balances the block to the mean ``clk`` arrival, and the clock
report lists every macro pin and the tree's structure.

Port budgets
------------

Budgets are the time that a neighbour takes outside the block, counted from
the block's mean clock arrival. Minimum delays are 0, and every port is
specified with a ``BUFx2`` driver and a 5 fF load.

.. list-table::
   :header-rows: 1
   :widths: 12 40 24 24

   * - Edge
     - Ports
     - ``func``
     - ``shift``
   * - North
     - ``rst_n``, ``lkp_*`` in, ``lkp_ready``, ``rsp_*`` out
     - in 530 ps, out 590 ps
     - as ``func``, at 10 ns
   * - West
     - ``fill_*``
     - 470 ps both ways
     - as ``func``, at 10 ns
   * - East
     - ``ren_*``
     - 640 ps both ways
     - as ``func``, at 10 ns
   * - South
     - ``apb_*``
     - 4 ns (40% of 10 ns), on ``apb_clk``
     - 4 ns
   * - South
     - ``scan_in``, ``scan_out``
     - not used
     - 4 ns, chain 15 on ``apb_clk``, the others on ``clk``

The standalone constraints of the views give these budgets as numbers, from
the clock edge at the port, for each mode and corner. Sign-off takes the mean
arrival at one register near the mean, and the standalone constraints count
from the register that the sign-off run of the layout used, so they hold
exactly the budgets that were signed off. Each corner's file names that
register in a comment. A session that resolves the budgets from the mean by
itself may pick another register near the mean, whose early and late arrivals
can differ by a few picoseconds.

What the neighbours must do
---------------------------

Fetch and the predictor's queue (north):

- A miss needs no flush. Fetch restarts from the missing address after the
  miss response (``rsp_valid`` high, ``rsp_hit`` low). Every lookup that is
  younger than the miss and not yet answered is dropped by the block,
  including a lookup transferred in the miss response's cycle. Dropped
  lookups get no response and no line, so fetch sends them again.
- ``lkp_flush`` is for redirects only. The edge at which it is high discards
  every lookup and line in flight. A response or rename transfer presented in
  that cycle still completes, and a lookup transferred at that edge is kept as
  the first of the new path unless a miss response is presented in that
  cycle.
- ``lkp_ready`` is low as Interface of the micro-op cache, Lookup, states,
  which includes two cycles for every fill. It comes from a flop, with no
  combinational path from any input.
- Every surviving lookup gets one response, in order. Without back-pressure a
  hit is presented on ``ren_*`` five cycles after the cycle in which it was
  accepted, within the bound of 6.

Decoders (west):

- ``fill_ready`` is low as Interface of the micro-op cache, Fill, states. The
  line must stay stable while ``fill_valid`` is high and ``fill_ready`` is
  low.
- A fill takes two TAG slots, and the slot after each fill goes to a waiting
  lookup. A steady stream of lines is taken at one every three cycles, or one
  every four with ``FILL_DEPTH`` 1, with or without lookups.
- A filled line becomes visible to lookups once it has been written at the
  end of its second TAG slot. Interface of the micro-op cache, Fill, gives
  the cycle of each slot. The block never searches its fill buffer.
- A MOV never names a vector register (Interface of the micro-op cache, Idiom
  recognition).

Rename (east):

- ``ren_*`` holds every bit while ``ren_valid`` is high and ``ren_ready`` is
  low. ``ren_ready`` may be low for any number of cycles.
- Lines arrive in the order of their hit responses. Slots above ``ren_last``
  carry all-zero tagged ops.

APB (south):

- The slave is APB3, one access at a time. An access takes four or more
  access cycles (Interface of the micro-op cache, APB crossing), because the
  request and the acknowledge each cross between the clock domains, so the
  master must accept wait states.
- The registers (ID, CTRL, INVALIDATE and the counters) are specified in
  Interface of the micro-op cache, Registers, and the crossing in its APB
  crossing section. An access to an unmapped offset ends with
  ``apb_pslverr`` high and has no effect, and one that meets a core reset
  ends as Interface of the micro-op cache, APB crossing, states.

Resets
------

- ``rst_n`` is synchronous to ``clk`` and active low. Its release must be
  synchronized to ``clk`` by the core and arrive within the north input
  budget. The neighbours share it, so a handshake that completes at the first
  edge that samples it low is void on both sides.
- ``apb_rst_n`` is synchronous to ``apb_clk``. It resets only the APB side of
  the crossing and leaves the cache and its registers untouched.
- Either reset may be applied alone. A lookup or fill offered in the first
  cycle after ``rst_n`` rises is accepted at the first edge at which its ready
  is high. Interface of the micro-op cache, Reset, gives the outcome of each.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Flops a chain
     - Ports
   * - 0 to 14
     - ``clk``
     - 494 or 495
     - ``scan_in[14:0]``, ``scan_out[14:0]``
   * - 15
     - ``apb_clk``
     - 83
     - ``scan_in[15]``, ``scan_out[15]``

The chains hold all 7,504 flops, in the same counts in every part. The scan
flops have only an inverted output, so a chain may shift out the complement
of what went in, and ``make scan-shift`` reports each chain's length and
polarity from the netlist. Both clocks run at 10 ns in shift mode.
``scan_en`` must be low in functional mode, and it drives every scan
multiplexer and the test enable of every clock gate.

Both sign-off modes hold ``scan_en`` constant, so its own transition is timed
only by the flow constraints: an input on ``clk`` with 470 ps and on
``apb_clk`` with 4 ns, minimum 0. On the routed layout of release 1.2 its
setup slack is +156.4 ps at SS against ``clk`` and its hold slack +37.2 ps at
FF against ``clk`` and +93.2 ps against ``apb_clk`` (``make scan-enable-report
BUILD=build/clock_power``). No such report was made on the layouts of release
1.6. The core must therefore change ``scan_en`` no earlier than the clock
edges at the block's ports that it follows, and have it settled within 470 ps
of the ``clk`` edge and within 4 ns of the ``apb_clk`` edge. Micro-op cache plan, Scan enable, has the table.

Macros
------

The block holds 18 ``fakeram_256x64`` and 2 ``fakeram7_64x256`` instances. The
kit has no layout for them, so the GDS holds each master as an empty cell of
that exact name, with the macro's pins as its LEF gives them. The memory
layouts must be merged at the chip level into cells named ``fakeram_256x64``
and ``fakeram7_64x256``, and their clock insertion, if a real memory has any,
added to the macro pins' arrivals above.

Spare cells
-----------

The 850 MHz and 1.0 GHz parts hold 96 groups of spare cells for metal-only
ECOs, 2,592 cells in all, on a 15 um grid over the standard-cell area. Each
group holds four each of ``NAND2x1``, ``NOR2x1``, ``AND2x2`` and ``OR2x2``,
three ``INVx1``, a ``BUFx2``, two ``HB1xp67`` delay cells, an ``AOI22x1``, an
``AO22x1`` that serves as a mux, an ``SDFHx1`` scan flop and two ``TIELOx1``
tie cells. Its cells are named ``spare_<column>_<row>_<kind>_<index>``, and
their places come from the routed DEF. Every spare input is tied low through
a tie cell of its group, and every output is open.

An ECO uses a spare by metal changes alone. The spare's inputs are cut from
the tie net and connected to the new signals, and its output is connected to
its loads. For the flop, ``CLK`` is cut from the tie net as well and connected
to the nearest leaf of the gated clock that the new register needs. The flop
is in no scan chain. The spares are counted in the block's cell count,
utilization, standard-cell area (the base of the hold-cell share, though not
as hold cells) and leakage power. Their tied inputs never switch. The group
and the grid are derived in Micro-op cache plan, Release 1.2: spare cells.
The compact part holds 90 groups of 37 cells on a 13.5 um grid instead
(Micro-op cache plan, Release 1.5: compact part).

Release 1.6 uses no spare cell in any part. The spare check (``make
spare-check``) finds every group of each part whole, tied off and at its grid
point, and release 1.1's change (108 two-input gates, 11 inverters, 20 delay
cells and 2 flops) served from spares within 25 um of the registers that it
changed. Each part was placed anew, so an ECO takes the spares' sites from
that part's own DEF.

Speed grades
------------

The block comes in one footprint as two parts with the same function,
registers and ID (0x554F4302), so software cannot tell them apart. The
850 MHz part runs ``clk`` at 1,176 ps, and the 1.0 GHz part at 1,000 ps for
the die's faster bin. The 1.0 GHz part (level ``uoc_1ghz``) is release 1.6's
RTL laid out from synthesis at 1,000 ps inside the 850 MHz part's footprint,
in run ``uoc_1ghz_16`` (Micro-op cache plan, Release 1.4: 1.0 GHz speed
grade). Both parts are timed at the same SS corner with the same OCV and
uncertainty, and for hold at FF.

The core's floorplan does not depend on the part. Both parts have the same:

- outline (247.86 by 165.24 um) and origin
- pins, each on the same layer at the same centre, and pin order
- supply, VDD and VSS on the M9 straps over the M8 mesh, with the same feed
  points
- LEF and pin order files, ``views/uoc.lef`` and ``views/uoc_pins.txt``

The LEF and pin order built from the 1.0 GHz layout equal the committed
files byte for byte. Its sign-off configuration holds its pins, pin order,
outline and M8, V8 and M9 shapes to release 1.2's routed layout, as the
850 MHz part's does, and that check passed in run ``signoff_1ghz_16``.

Everything below M8 was laid out for each part on its own, so the following
belong to one part and must not be mixed:

- the Liberty models, four for each part
- the port budgets and the standalone constraints that give them
- the clock insertion and the clock report
- the netlist, the GDS and the SPEF
- the scan chains, which placement stitched again, so scan patterns must come
  from the part's own netlist
- the spare cells' exact sites. Every group stands at its grid point, and an
  ECO on a part takes its cell positions from that part's DEF

The 1.0 GHz part's port budgets keep the north and west budgets' share of
the cycle, because they are the neighbours' logic on the same clock. The
``ren_*`` outputs keep 640 ps, since that budget is the wire across the front
end to rename, and ``ren_ready`` keeps its share of the cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 40 24 24

   * - Edge
     - Ports
     - 1.0 GHz part
     - 850 MHz part
   * - North
     - ``rst_n``, ``lkp_*`` in
     - 451 ps
     - 530 ps
   * - North
     - ``lkp_ready``, ``rsp_*`` out
     - 502 ps
     - 590 ps
   * - West
     - ``fill_*``, both ways
     - 400 ps
     - 470 ps
   * - East
     - ``ren_*`` out
     - 640 ps
     - 640 ps
   * - East
     - ``ren_ready`` in
     - 545 ps
     - 640 ps
   * - South
     - ``apb_*``, and ``scan_in``, ``scan_out`` in ``shift``
     - 4 ns (40% of 10 ns)
     - 4 ns (40% of 10 ns)

In ``shift`` both clocks run at 10 ns and the other ports keep the figures
above. The flow constraints time ``scan_en`` at 400 ps against ``clk`` in the
1.0 GHz part, so the core must settle it within 400 ps of the ``clk`` edge
there. No slack of ``scan_en`` on the 1.0 GHz layout is recorded. The
crossing bounds inside the block are one ``clk`` period, 1,000 ps, and apply
only where the netlist is read.

The core's tree must balance the 1.0 GHz part to its own mean ``clk``
arrival, 307.4 ps at SS, 12.0 ps earlier than the 850 MHz part's. The figures
below are from its clock report, built from the ``uoc_1ghz_16`` layout
(``make clock-report``, ``views/uoc_1ghz/uoc_clock.rpt``).

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - ``clk``, 1.0 GHz part
     - SS
     - FF
     - Limit
     - Note
   * - Flops, min / mean / max (ps)
     - 281.4 / 307.4 / 322.0
     - 168.6 / 182.3 / 192.4
     -
     - 7,421 flops
   * - Macro clock pins, min / max (ps)
     - 269.5 / 274.7
     - 161.2 / 166.2
     -
     - 20 pins
   * - Insertion, latest pin (ps)
     - 322.0
     - 192.4
     - 350 at SS
     -
   * - Skew, flops and macro pins (ps)
     - 52.5
     - 31.2
     - 80
     -

The macro clock pins are 32.7 to 37.9 ps ahead of the flop mean at SS and
16.1 to 21.1 ps at FF. As in the 850 MHz part, hold at the macro inputs
relies on that lead. ``apb_clk`` reaches its 83 flops at 115.0 to 117.3 ps at
SS.

Power and drop of the 1.0 GHz part, from run ``signoff_1ghz_16``:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - 1.0 GHz part
   * - Total power
     - 118.07 mW (850 MHz part 100.54 mW, run ``signoff_crossing_reset``)
   * - Macros
     - 106.23 mW, an estimate
   * - Standard cells
     - 11.84 mW (clock 3.05, sequential 4.33, combinational 4.47 mW)
   * - Leakage at TT, in the figures above
     - 2.66 mW (macros 2.58 mW, standard cells 0.077 mW)
   * - Static IR drop, VDD
     - 2.01% (14.1 mV), an estimate, against 3%
   * - Static IR drop, VSS
     - 1.79% (12.6 mV), an estimate, against 3%

The drop analysis of the 1.0 GHz part assumes 2.36 mW per 256x64 macro and
3.53 mW per 64x256 macro at full activity, the specification's figures
scaled by 1000/850 and rounded up, with the same feed points as the 850 MHz
part. The drop figure is the block's share only, as for the 850 MHz part.

Compact part
------------

The compact part (level ``uoc_compact``) is release 1.6's function at
850 MHz laid out from synthesis in a smaller outline for the cost-reduced die
(Micro-op cache plan, Release 1.5: compact part). Its RTL, registers, ID
(0x554F4302), constraints and port budgets are the 850 MHz part's. Everything
physical is its own: outline, pin positions, supply straps, clock tree,
netlist, GDS, SPEF and timing models. Its outline, pins, LEF and pin order
are those of release 1.5.1.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - 850 MHz and 1.0 GHz parts
     - Compact part
   * - Outline
     - 247.86 by 165.24 um, 40,956 um2
     - 227.664 by 151.74 um, 34,546 um2 (84.3%)
   * - Origin, orientation, layers
     - Lower left corner, R0 only, signals on M1 to M7
     - The same
   * - M9 straps
     - 12 a rail, 161 um long
     - 11 a rail, 147.4 um long
   * - Feed points of the drop analysis
     - 60 a rail
     - 44 a rail

Every pin keeps its edge, its layer and its place in the order along the
edge. Each edge's pins are spread over the same share of the shorter edge, so
every span shrinks by the ratio of the edges (0.918) and each pin moves
towards the origin along its edge. ``clk`` stays mid-north, at x = 113.82 um.
The pin order ``views/uoc_compact/uoc_pins.txt`` gives every position. The
pitch and the moves below were measured on pin centres along the edge, from
the routed DEFs of the 850 MHz and compact parts:

.. list-table::
   :header-rows: 1
   :widths: 10 10 30 22 28

   * - Edge
     - Pins
     - Span along the edge (um)
     - Mean pitch (um)
     - Largest move (um)
   * - North
     - 55
     - 24.8 to 141.3, now 22.8 to 129.8
     - 2.157, now 1.981
     - 11.5 (``rsp_hit``)
   * - West
     - 629
     - 3.3 to 161.9, now 3.0 to 148.7
     - 0.253, now 0.232
     - 13.2 (``fill_valid``)
   * - East
     - 837
     - 3.3 to 161.9, now 3.0 to 148.7
     - 0.190, now 0.174
     - 13.2 (``ren_ops[0]``)
   * - South
     - 116
     - 7.5 to 240.4, now 6.8 to 220.8
     - 2.026, now 1.861
     - 19.6 (``scan_out[14]``)

The mean pitch counts both layers of an edge together. Along one layer the
west pins now stand 0.464 um apart (0.505 before) and the east pins 0.349 um
(0.380 before). The north and south pins stand in groups, so their pitch
within a group is smaller than the mean.

The port budgets stay as the 850 MHz part's (Port budgets). They are the
neighbours' logic and wire shares of the cycle, and 13 um of M4 or M5 wire is
about 2 ps, well inside every neighbour's share. The south edge moves most,
up to 19.6 um at the east end, where the budgets are 4 ns. A neighbour laid
out against the 850 MHz part's pins does not abut the compact part, so the
cost-reduced die's decoders, fetch and rename take the compact pin file.

The compact LEF keeps the macro name ``uoc``, because the core's netlist
instantiates ``uoc``, and every pin keeps its name. The three parts' LEFs and
Liberty models therefore all define the same cell. A die takes one part's
views, and a chip library must never hold the compact LEF beside
``views/uoc.lef``.

VDD and VSS are 11 M9 straps each, 1.6 um wide and 147.4 um long (y = 2.151
to 149.589 um), north to south, on the same 20 um pitch and offset rule as the
850 MHz part (VDD centres at x = 7.84 + 20k um, VSS at x = 5.24 + 20k um,
k = 0 to 10). The drop analysis feeds current every 40 um along each strap, at
y = 15.87, 55.87, 95.87 and 135.87 um, 44 points a rail, as the part's
sign-off configuration lists them under ``[power]``. The die's next grid layer
must connect to every strap.

The core's tree must balance the compact part to its own mean ``clk``
arrival, 307.6 ps at SS, 11.8 ps earlier than the 850 MHz part's. The figures
below are from its clock report (``views/uoc_compact/uoc_clock.rpt``), built
by ``make views`` from the release 1.6 layout (run ``uoc_compact_16``).

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - ``clk``, compact part
     - SS
     - FF
     - Limit
     - Note
   * - Flops, min / mean / max (ps)
     - 290.1 / 307.6 / 321.5
     - 174.4 / 182.8 / 191.8
     -
     - 7,421 flops
   * - Macro clock pins, min / max (ps)
     - 270.1 / 277.2
     - 163.5 / 171.3
     -
     - 20 pins
   * - Insertion, latest pin (ps)
     - 321.5
     - 191.8
     - 350 at SS
     -
   * - Skew, flops and macro pins (ps)
     - 51.3
     - 28.3
     - 80
     -

The macro clock pins are 30.4 to 37.5 ps ahead of the flop mean at SS and
11.5 to 19.3 ps at FF, and hold at the macro inputs relies on that lead, as
in the other parts. ``apb_clk`` reaches its 83 flops at 107.4 to 110.1 ps at
SS.

Power and drop of the compact part come from its sign-off run (run
``signoff_compact_16``, ``make uoc-compact-signoff``), which gave SIGNOFF
PASS on the compact layout, at TT for power.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Compact part
   * - Total power
     - 100.42 mW (850 MHz part 100.54 mW, run ``signoff_crossing_reset``)
   * - Macros
     - 90.61 mW, an estimate
   * - Standard cells
     - 9.81 mW (clock 2.48, sequential 3.77, combinational 3.56 mW)
   * - Leakage at TT, in the figures above
     - 2.59 mW (macros 2.58 mW, standard cells 0.014 mW)
   * - Static IR drop, VDD
     - 2.83% (19.8 mV), an estimate, against 3%
   * - Static IR drop, VSS
     - 2.31% (16.2 mV), an estimate, against 3%

The VDD drop is above the plan's expected 2.3% and the 850 MHz part's 1.73%,
within the 3% limit. It is the block's share only, as for the other parts.

The scan chains and spare cells were placed and stitched again, so scan
patterns and the sites of an ECO come from the compact part's own netlist and
DEF.

Views handed over
-----------------

``make views`` builds every view of the three parts, each from its own
routed database, and takes the parasitics and the budgets' reference
registers from the sign-off run on the same layout. Each part's views are
named alike, so they are told apart by their folder. The LEF and the pin
order are one pair of files for the 850 MHz and 1.0 GHz parts, the compact
part has its own, and Hand-off views describes each file.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Part
     - Built into
     - Committed
   * - 850 MHz, release 1.6
     - ``build/crossing_reset/views/``
     - clock report ``views/uoc_clock.rpt``
   * - 1.0 GHz, release 1.6
     - ``build/uoc_1ghz/views/``
     - clock report and the four Liberty models in ``views/uoc_1ghz/``
   * - Compact, release 1.6
     - ``build/uoc_compact/views/``
     - LEF, pin order, clock report and the four Liberty models in
       ``views/uoc_compact/``
   * - 850 MHz and 1.0 GHz
     -
     - ``views/uoc.lef``, ``views/uoc_pins.txt``

The sign-off configuration of each part holds its committed files to the
ones rebuilt from its layout.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - View
     - Contents
     - Files
   * - GDS
     - Routed layout merged with the standard cells' layouts. The macros stay
       empty cells of the same name
     - ``uoc.gds``
   * - LEF
     - Outline, pins as placed, VDD and VSS on the M9 straps, obstructions
       on M1 to M9 with windows at the pins, and on the six implant layers
     - ``uoc.lef``
   * - Pin order
     - Every pin by edge, in order along the edge, with layer and centre
     - ``uoc_pins.txt``
   * - Liberty
     - Timing models of the ports in functional mode and in shift mode, at SS
       and FF
     - ``uoc_ss.lib``, ``uoc_ff.lib``, ``uoc_shift_ss.lib``,
       ``uoc_shift_ff.lib``
   * - Netlist
     - Routed Verilog netlist with the scan chains, without and with fill,
       decap and tap cells
     - ``uoc.v``, ``uoc_physical.v``
   * - SPEF
     - The sign-off extraction of the routed design, the parasitics that
       sign-off timed, at SS and FF
     - ``uoc_ss.spef``, ``uoc_ff.spef``
   * - SDC
     - The block's constraints by mode and corner, with the port budgets as
       numbers
     - ``uoc_func_ss.sdc`` and the other three
   * - Clock report
     - Insertion at every macro clock pin beside the flop spread, skew, the
       tree's structure and the assumed port driver
     - ``uoc_clock.rpt``

The models' setup and hold checks already hold the block's derates, while
their clock-to-output delays take the core's 5% derate like any cell. The
models and the standalone constraints are built on the sign-off extraction.
Each mode has its own pair of models, which define the same cell ``uoc``, so
the core's shift scene loads ``uoc_shift_ss.lib`` and ``uoc_shift_ff.lib`` in
place of the functional ones. Each part's models are built the same way from
its own layout and the sign-off command's extraction of it, and a chip session
loads one part's set. Release 1.1's models were 2.3 ps optimistic in hold at
``lkp_addr[47]``, whose long net the port strip has removed. The model writer
times each input's setup with the slews of that input's own path, so the views
check derives a setup margin for every input whose raw model is more than
0.5 ps optimistic (Hand-off views placed and timed, Setup margins of the
models). On the 1.0 GHz and compact layouts of release 1.6 no input needs
one, so their models are the raw ones. In the views check the 1.0 GHz part's
models lay at most 0.2 ps above and 7.8 ps below flat timing in both modes,
and the compact part's at most 0.2 ps above and 0.6 ps below, so no
correction by hand is needed.

Not checked, or estimates
-------------------------

- The macros' timing, power and drop rest on their abstract, typical-only
  views (10% derate at every corner) and on the specification's power
  estimates. Every figure that passes through a macro is an estimate.
- The GDS has no memory layout, so DRC and LVS inside the macros were not run.
- The Liberty models have no TT corner.
- No top routed wires to the block's pins, and no drop analysis of the die's
  grid was run.
- The 1.0 GHz part's macro power and drop rest on the macro estimates scaled
  to 1.0 GHz.

Floorplan trial of the compact part
===================================

The compact part (release 1.5) is release 1.3's function at 850 MHz in the
outline that the plan derives from its height stack (Implementation plan,
"Release 1.5: compact part"): die 227.664 by 151.74 um (34,546 um2), core
221.184 by 147.42 um, port strips of four rows. The arrangement is release
1.2's, scaled. Before any full run, the flow ran through the clock tree and a
global route alone on its database (``make uoc-compact-trial``, run
``compact_trial``), so that congestion and placed timing could be read first.

Floorplan
---------

The macro script placed the rows as planned::

   macros: fill strip 14.8 um, queue strip 18.1 um
   macros: port strips 1.08 um, north row at 105.408 um, south row at 4.320 um

The tag pair stands at 52.464 um, so the rows between the south op row's inner
halo and the tag pair's lower halo are 3.98 um high, and the same above it.
Release 1.3 has 9.65 um there. The 15 um spare grid kept 56 of its 126 points,
as the plan's review expected (finding 29), and was derived again afterwards
(layout record).

Placed timing
-------------

Slow corner, scan flops swapped in and stitched, clock gates in place, the
SDC's derates and uncertainty, ideal clocks, wires estimated from the
placement (``reports/timing_placed.rpt``)::

   worst slack max 101.96
   worst slack min 10.05
   Cells and taps 4967.3 um2, macros 15752.5 um2, core 32606.9 um2, utilization 63.5%

Setup is +102 ps, well inside the rule that placed timing be within 5% of the
period (59 ps short at most). The worst group is the output stage (+102.0 ps),
and the tag macros' inputs follow at +114.6 ps. Release 1.4's placement at
1,000 ps in the larger outline gave +99.9 ps.

Global route
------------

The first routes were 11,887 tracks over on 5,101 routing-cell edges. Four
rounds of rerouting left none, so the trial has no overflow.

.. list-table:: Global route, router's final report (release 1.2's layout for comparison, which release 1.3 keeps)
   :header-rows: 1

   * - Layer
     - Compact
     - Release 1.2
   * - M2
     - 11.61%
     - 8.41%
   * - M3
     - 14.55%
     - 11.69%
   * - M4
     - 22.19%
     - 19.18%
   * - M5
     - 9.03%
     - 7.95%
   * - M6
     - 23.99%
     - 19.36%
   * - M7
     - 10.36%
     - 8.98%
   * - Total
     - 14.67%
     - 12.16%
   * - Tracks over in the first routes
     - 11,887
     - 5,647
   * - Tightest area
     - 117% at (69.5, 46.7) to (71.8, 49.0) um, 0.7% of the die above 100%
     - 115% at (60.4, 58.1) to (62.7, 60.4) um, 0.2% above 100%

The router's tightest area lies in the 3.98 um of rows under the tag pair,
6 um east of the tag channel's lower mouth, where the compare logic, the tag
write data and the bank muxes of the south slots meet. That is the part of the
height stack that finding 28 of the plan's review was about. It is full but
routes.

Timing on the global routes after the clock tree was +70.1 ps setup at SS and
+5.8 ps hold. Hold is repaired by the route stage after this point.

Congestion map
--------------

``scripts/congestion_map.py`` counts the guides of the global route against
the tracks of each 2.28 um tile. A guide that runs along its layer over more
than one routing cell counts one track in each tile it crosses. Guides are
wider than the routes, so the map reads about twice the router's usage
(M4 37.6% against 22.2%) and serves to locate demand, not to judge it. Tiles at
a macro's pin edge read high because the macro takes most of their M2 to M4
tracks in the count while its pins are reached there.

::

   region               tiles   mean usage  worst layer  tiles > 90%
   tag channel            105        29.9%       123.4%           12
   op channels            777        10.5%        87.0%            0
   immediate channel       90         7.5%        61.5%            0
   fill column            536        26.1%       113.7%           14
   queue column           603        30.7%       143.7%           49
   south strip            166        26.8%       112.1%            7
   north strip            166         6.4%        61.1%            0
   middle band           2158        29.4%       157.9%          276

.. image:: ../doc/compact_trial_congestion.png

The middle band and the queue column carry the demand, as the plan's risk
foresaw: the 18 macro buses, the dependence scan and the 836 bits to the east
edge. The op channels stay light, since each holds only its pair's pins. The
south strip, where the APB port and the scan chains enter, is fuller than the
north one.

.. image:: ../doc/compact_trial_placed.png

Decision
--------

No overflow, and placed timing 102 ps inside the period: the outline stands as
planned, and the full run went on (``runs/layout_compact.rst``). A smaller
outline was not tried. Its height is the macro stack, whose one free term is
the rows around the tag pair, and those hold the router's tightest area. Its
width follows from 1.5:1.

Not checked in the trial: detailed routing, hold at FF, IR drop and the spare
check, which the layout run and sign-off cover.

Layout of the compact part
==========================

Release 1.5 is release 1.3's function at 850 MHz laid out again from synthesis
in the compact outline (``make uoc-compact``, build ``build/uoc_compact``):
die 227.664 by 151.74 um, 34,546 um2, 84.3% of release 1.3's 40,956 um2. The
RTL is release 1.3's patched copy, unchanged, and synthesis at 1,176 ps gives
23,404 cells, 7,501 of them registers. The stages are release 1.2's, and
``flow/uoc_compact/settings.tcl`` holds every figure that the compact part
changes: the outline, port strips of four rows, the floorplan check's window,
the spare grid and group, the last hold margin and the slew repair after hold
repair. The floorplan trial came first (``runs/compact_floorplan.rst``).

Runs
----

Four full runs followed the trial. Each was judged by a sign-off run on its
routed layout, and each fix went into the next.

.. list-table:: Full runs of the compact part (sign-off figures; setup at SS, hold the worst of SS and FF)
   :header-rows: 1

   * - Run
     - Change
     - Setup
     - Hold
     - Verdict and cause
   * - ``compact_first``
     - release 1.2's margins, 15 um spare grid (56 groups)
     - +92.3 ps
     - +7.3 ps
     - hold goal of 10 ps missed at FF on five paths from three west inputs
   * - ``compact_hold``
     - last hold patch aims at 22 ps instead of 16 ps
     - +92.3 ps
     - +13.8 ps
     - slack, electrical and corner checks pass (run of those alone)
   * - ``compact_spares``
     - spare grid of 13.5 um with 37-cell groups (90 groups)
     - +75.8 ps
     - +18.4 ps
     - slew over 0.32 ns at 10 hold cells at SS
   * - ``uoc_compact``
     - slew repaired again after hold repair on the global routes
     - +75.5 ps
     - +18.5 ps
     - SIGNOFF PASS with ``--record``

Hold at the west inputs. In ``compact_first`` the flow's own routed timing read
+16.1 ps of hold, and sign-off read +7.3 ps at FF from ``fill_ops[411]`` into
``u_fill_path.entry_ops[923]``. A fresh session of the router on the routed
database read the same path at +10.6 ps. Sign-off counts the input budget from
``u_output_stage.store_line[387]`` at 169.5 ps, and the capturing flop's clock
arrives 37.5 ps later, behind the fill gate and a load-enable gate. Release
1.3 kept +15.0 ps with the same margins, and why the compact layout's gap
between the flow and sign-off is larger was not traced. The last hold patch after detailed routing now aims at 22 ps
in the compact part, 6 ps above release 1.2's, which patched 1,040 ends in its
first round and left hold cells at 4.75% of cell area.

Slew at the hold cells. With the 13.5 um spare grid the global route's hold
repair put ten ``HB1xp67`` cells on slot 4's write data (``wd_in``), placed in
the rows under the tag pair or in the south port strip, each driving the pins
of both halves across the channel, up to 0.337 ns of slew against 0.32 ns at
SS. The route stage now repairs slew after that hold repair when the part's
settings ask for it (``route_repair_slew``, default 0, so releases 1.2 to 1.4
are unchanged). It found 20 slew violations, resized 26 cells and added 2
buffers, and sign-off then read none.

Run ``uoc_compact``, stage by stage
-----------------------------------

.. list-table:: Router's timing, SS setup and worst hold of SS and FF
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Notes
   * - Synthesis at 1,176 ps
     - -22 ps (estimate)
     -
     - 23,404 cells, 7,501 registers, RVT
   * - Placement (scan flops, clock gates, OCV, uncertainty)
     - +102.1 ps
     - +10.1 ps
     - 63.9% of the core, 90 spare groups
   * - Clock tree
     -
     -
     - flop mean 324.9 ps, macros about 38 ps early
   * - Global route
     - -6.5 ps
     - +14.1 ps
     - no overflow after rerouting (11,815 tracks over in the first routes)
   * - Detailed route
     - +31.9 ps
     - +20.5 ps
     - 0 violations; the worst setup is ``scan_en``, which sign-off holds constant
   * - Sign-off
     - +75.5 ps
     - +18.5 ps (+42.5 ps at SS)
     - SIGNOFF PASS

The global route's -6.5 ps is the router's estimate before the tree is evened
out on extracted wires, and the routed figure is the one that counts. The
worst path that sign-off times is the dependence scan from
``u_data_read.line_ops`` to ``u_output_stage.head_line``, as in every release.

Targets
-------

.. list-table:: Routed layout of run ``uoc_compact`` and sign-off run ``uoc_compact``
   :header-rows: 1

   * - Target
     - Limit
     - Compact part
     - Release 1.3
     - Script
   * - Die area
     - at most 34,700 um2
     - 34,546 um2, 227.664 x 151.74 um
     - 40,956 um2
     - sign-off, ``make check-floorplan``
   * - Core aspect ratio
     - 1.5:1
     - 1.500 (221.18 x 147.42 um)
     - 1.500
     - ``make check-floorplan``
   * - Utilization, placed and routed
     - placed window 60 to 65%
     - 63.9%, 65.18%
     - 53.7%, 54.6%
     - ``make check-floorplan``, ``make vt-mix``
   * - Setup slack at SS, both modes
     - at least 0
     - +75.5 ps
     - +86.7 ps
     - sign-off
   * - Hold slack at FF and SS
     - at least 0 (goal 10 ps)
     - +18.5 ps (+42.5 ps at SS)
     - +15.0 ps
     - sign-off
   * - Clock skew across flops and macro clock pins at SS
     - at most 80 ps
     - 49.9 ps (28.2 ps at FF)
     - 46.4 ps
     - ``make clock-report``
   * - Insertion, latest flop or macro clock pin at SS
     - at most 350 ps
     - 322.6 ps (flop mean 308.7 ps)
     - 303.4 ps
     - ``make clock-report``
   * - Macro clock pins ahead of the flop mean at SS
     - about 30 ps
     - 29.4 to 36.0 ps
     - about 30 ps
     - ``make clock-report``
   * - Hold cells, share of cell area
     - at most 10%
     - 4.75% (4,023 cells, 257.8 um2)
     - 4.16%
     - ``make hold-area``
   * - Idle over full-load standard-cell power
     - at most 15%
     - 5.4% (0.635 of 11.823 mW)
     - 5.4% (0.639 of 11.925 mW)
     - ``make power-ratio``
   * - SLVT share of cells
     - at most 25%
     - 0% (LVT 21.25%)
     - 0%
     - ``make vt-mix``
   * - Static IR drop, full activity
     - at most 3% per rail
     - VDD 2.82%, VSS 2.31%
     - 1.81%, 1.58%
     - sign-off
   * - Spare groups
     - every group whole and tied, release 1.1's change within 25 um
     - 90 groups at 13.5 um, 108 gates, 11 inverters, 20 delay cells and 2 flops served
     - 96 groups at 15 um
     - ``make spare-check``
   * - Scan shift
     - every chain
     - 16 chains, 7,501 flops
     - 16 chains
     - ``make scan-shift``

The clock tree is release 1.2's. Insertion is 19 ps later than release 1.3's
although the die is smaller, and the cause was not traced. The limit of 350 ps
is met with 27 ps to spare, and release 1.2's own aim of 300 ps does not apply
to this part.

IR drop is higher than release 1.3's because the same 42 mW of macros at full
activity sits in 16% less area and is fed from 44 points a rail instead of 60.
The plan expected about 2.3% a rail; VDD reads 2.82%.

Rebuild of the other releases
-----------------------------

The compact part added settings read by shared files (the spare settings, the
floorplan check's window and outline rule, the slew repair in the route stage),
each with today's value as its default. Releases 1.0 to 1.4 were rebuilt in
the development build after each such change, and every ``final.def`` kept the
MD5 sum of the release 1.4 record::

   80e3b61700bcc825f661f275eda24876  build/uoc/final.def
   91e75f466845387940b27869e852311f  build/defeature/final.def
   d6506dc44e1d54df6a1c3c8922e53257  build/clock_power/final.def
   c62d27f917aec76ed0f1bb396cc8431a  build/counter_freeze/final.def
   ef06afdf6a9628c918fab38c465f2c2f  build/uoc_1ghz/final.def

Not done
--------

- A smaller outline was not tried (``runs/compact_floorplan.rst``).
- The spare grid's worst spots have no group to spare for the mark flops'
  delay cells and for both register sets together (Implementation plan,
  Release 1.5, Spare cells).
- The hold gap between the flow's routed timing and sign-off at the west
  inputs is met by a larger margin, not traced to its cause in the flow's own
  session, which read 5.5 ps more than a fresh session on the same database.

Release 1.5.1
-------------

The hold gap and the insertion delay listed above were traced in Flow against
sign-off on the compact layout. The route stage now counts the port budgets
from each new set of parasitics, the last hold patch aims at 17 ps, and the
layout was built again as run ``uoc_compact_151`` (SIGNOFF PASS with
``--record``: setup +76.5 ps, hold +14.9 ps at FF and +30.7 ps at SS, hold
cells 3.67% of cell area, 187 ends patched in the last patch's first round).
Its other targets, as measured by the same scripts on that layout:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - ``uoc_compact_151``
   * - Skew, flops and macro pins, SS (FF)
     - 80 ps
     - 49.7 ps (27.5 ps)
   * - Insertion, latest pin at SS (flop mean)
     - 350 ps
     - 322.5 ps (309.1 ps)
   * - Idle over full-load standard-cell power
     - 15%
     - 5.4% (0.637 of 11.787 mW)
   * - SLVT share (LVT)
     - 25%
     - 0% (21.89%)
   * - Static IR drop, VDD and VSS
     - 3%
     - 2.82%, 2.31%
   * - Utilization, placed and routed
     - 60 to 65% placed
     - 63.9%, 64.98%
   * - Port cells from their pins
     - 5 um
     - 3.94 um at most
   * - Spares for release 1.1's change
     - within 25 um
     - 90 groups, every cell served
   * - Scan shift
     - every chain
     - 16 chains, 7,501 flops

Clock power and hold recovery, release 1.2
==========================================

Release 1.2 lays out release 1.1's function again from synthesis in
``build/clock_power`` (``make clock-power``), on release 1.1's outline, pins,
pin order and M8/M9 mesh. The plan (Micro-op cache plan, Release 1.2: clock
power and hold margin) was written from the baseline of release 1.1 (Clock
network and hold margin of release 1.1) and the tree trials on release 1.0's
placement (Clock tree trials for release 1.2), and reviewed before the first
release 1.2 layout (Design review, findings 23 to 30). The layout that was
signed off is run ``clock_power``, signed off in run
``signoff_clock_power``. Every figure of release 1.2 below comes from that
layout: the clock tables from ``make clock-measure BUILD=build/clock_power``
with the sign-off extraction, the power from ``make clock-power-scripts``
(power ratio on the TT extraction), the rest from the sign-off run.

What changed
------------

- Load-enable gates are not copied (206 gates, against 549), and the tree is
  built from LVT buffers with leaf clusters of 64 sinks.
- The macro tree drives each facing pair from one leaf buffer (19 cells,
  against 31), with an LVT delay chain.
- Each scan chain keeps the flops of one load-enable gate together. Gate
  changes along a chain fell from about 400 to about 40, for 48% more scan
  wire (28,600 against 19,300 um).
- Setup is repaired after the tree to 60 ps, and hold to 12, 14 and 16 ps
  after the tree, on global routes and after detailed routing, where the patch
  is repeated until no end is left (126, 13 and 1 ends in three rounds).
- A strip of eight rows (2.16 um) lies between the north and south edges and
  the macro rows, and every port cell stands in it within 4.0 um of its pin
  (``make check-floorplan``). 96 groups of spare cells stand on a 15 um grid
  and cover release 1.1's ECO within 25 um (``make spare-check``).

Clock tree
----------

.. list-table:: Cells and wire by part of the ``clk`` tree, SS extraction
   :header-rows: 1

   * - Part
     - Release 1.1 cells
     - Release 1.1 wire (um)
     - Release 1.2 cells
     - Release 1.2 wire (um)
   * - Above the root gates
     - 31
     - 698
     - 31
     - 602
   * - Root gates
     - 6
     - 303
     - 6
     - 280
   * - Gated, down to the load-enable gates
     - 166
     - 5,317
     - 143
     - 4,446
   * - Load-enable gates and the nets they drive
     - 543
     - 11,107
     - 200
     - 4,301
   * - Leaf buffers and their nets
     - 14
     - 33
     - 390
     - 12,952
   * - Macro tree
     - 31
     - 1,076
     - 19
     - 810

.. list-table:: Insertion by root gate at SS, min / mean / max (ps)
   :header-rows: 1

   * - Branch
     - Release 1.1
     - Release 1.2
     - Padding above the gate, 1.1 and 1.2
   * - ``u_cg_queue`` (3,347 flops)
     - 321.9 / 328.8 / 338.6
     - 273.4 / 292.0 / 302.8
     - 0, 1
   * - ``u_cg_fill`` (1,887)
     - 323.1 / 328.8 / 337.3
     - 284.0 / 293.5 / 303.9
     - 0, 1
   * - ``u_cg_data`` (652)
     - 317.1 / 326.7 / 339.3
     - 280.4 / 293.7 / 303.8
     - 1, 1
   * - ``u_cg_lookup`` (263)
     - 314.8 / 326.1 / 335.4
     - 283.2 / 290.8 / 298.1
     - 2, 3
   * - ``u_cg_replace`` (982)
     - 319.6 / 322.7 / 324.6
     - 281.5 / 288.5 / 291.2
     - 3, 4
   * - Register side (227)
     - 324.3 / 325.5 / 326.2
     - 289.5 / 295.4 / 298.8
     - 4, 5
   * - Macro pins, lead on the flop mean
     - 31.4 to 40.0
     - 27.5 to 33.4
     - 

At FF the macro pins lead the flop mean by 10.7 to 15.5 ps (release 1.1: 8.9
to 22.5), above the 8.9 ps that the plan holds. The clock report
(``make clock-report``, router extraction) gives the latest pin at 303.2 ps
at SS (release 1.1: 338.6), the flop mean at 291.2 ps and skew 46.2 ps (52.9).
The flops now spread over 40 ps at SS (23 ps in release 1.1), because the
uncopied gates reach their farthest flops through small leaf buffers on long
wires. The padding above the shallow root gates is still there, one more
buffer on three of them: the tree builder balances every branch to its
deepest, and the leaf level behind the gates made the deep branches deeper.

Latest clock pin
----------------

The aim of 300 ps was missed by 3.2 ps. Each attempt was a full back end on
the release 1.2 layout:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Latest pin at SS (ps)
     - Flow setup / hold (ps)
   * - ``clock_power_uncopied_lvt``
     - no copies, LVT buffers
     - 315.3
     - +31.4 / +12.2
   * - ``clock_power_ndr_full``
     - double-width rule on every level, setup repaired after the tree
     - 320.8
     - +80.3 / +12.2
   * - ``clock_power_gates_pulled``
     - queue and fill root gates 30% of the way to their flops
     - 322.9
     - +92.8 / +10.1
   * - ``clock_power_gates_at_flops``
     - load-enable gates at their flops' centroids
     - 338.2
     - +91.9 / +7.3
   * - ``clock_power_setup_margin``
     - the first, with setup repaired after the tree
     - 317.1
     - +92.7 / +12.0
   * - ``clock_power``
     - leaf clusters of 64, hold patch repeated
     - 303.2
     - +82.9 / +16.0

The first sign-off run (``signoff_clock_power_first``, on
``clock_power_setup_margin``) failed two goals: clock power 2.595 mW against
2.54, and hold +7.1 ps at FF on four input ports (``fill_ops`` into the fill
buffer), where sign-off's extraction read 3.5 ps less than the router's. The
leaf clusters and the higher routed hold margin answered both. A trial that
barred the DC clock gates (5.6 fF clock pins, which the tree builder gave to
142 gates) put the latest pin at 330.7 ps and was not kept. The miss is listed
as pending.

Power
-----

.. list-table:: Standard-cell power at TT, sign-off extraction (mW)
   :header-rows: 1

   * - Part
     - Release 1.1
     - Release 1.2
   * - Tree behind the root gates
     - 1.917
     - 1.958
   * - Clock gates
     - 0.978
     - 0.446
   * - Tree to the macros
     - 0.540
     - 0.395
   * - Tree to the registers
     - 0.140
     - 0.151
   * - ``apb_clk`` tree
     - 0.010
     - 0.011
   * - Clock network
     - 3.585
     - 2.961 (82.6%)
   * - Standard cells, full load
     - 12.528
     - 11.922
   * - Standard cells, idle
     - 0.767
     - 0.639

``make clock-power-compare`` passes with these. The sign-off command prices the
clock at 2.469 mW against 2.990 (82.6%) and the standard cells at 9.866 mW
against 10.384. Idle over full load is 5.4% (6.1%). Leakage at full load rose from 0.009 to
0.013 mW, for the spare cells, the LVT clock buffers and the hold cells
together.

Timing
------

.. list-table:: Sign-off slack (ps)
   :header-rows: 1

   * - Check
     - Release 1.1
     - Release 1.2
   * - Setup, func, SS
     - +65.2
     - +87.2
   * - Hold, func and shift, FF
     - +4.1
     - +15.0
   * - Hold, func and shift, SS
     - +25.6
     - +30.0

In release 1.1 the worst hold ends at FF were 28 scan hops between chain
neighbours under different load-enable copies, at up to 33.9 ps of skew.
In release 1.2 no end is under 10 ps. The worst at FF are a scan hop in the
output queue (14.9 ps, 28.1 ps of skew less 14.4 ps of common path), one in
the replacement state (15.0 ps) and the input ``lkp_addr[27]`` (15.1 ps).
Hold cells take 4.16% of cell area (5.11%). The worst setup path in the
router's report is the APB event counter, ``event_delayed[3]`` to
``count[3][31]`` (+82.9 ps), which lost 50 ps to the tree's skew before setup
was repaired after the tree.

Checks on the layout
--------------------

``signoff run signoff/uoc_clock_power.toml --record``: SIGNOFF PASS, 30
checks, every goal met, release 1.1's outline, pins, pin order and M8/M9
straps frozen. The project's scripts (``make clock-power-scripts``): scan
shift through 16 chains and 7,500 flops, reset check on RTL and netlist,
power ratio, SLVT 0% (16.4% LVT), utilization 54.56%, hold cells 4.16%,
floorplan check with the strip, spare check with release 1.1's ECO covered
(108 two-input gates, 11 inverters, 2 flops, 20 delay cells), clock power
comparison, and the clock report, which fails on the 300 ps aim alone.

Utilization here and in the runs table (``utilization_pct``) counts standard
cells, taps and macros over the core area, as the Vt-mix script does and as
the plan sizes the core. On the release 1.2 layout that is 5,345.2, 94.9 and
15,752.5 um2 over 38,842.9 um2, spare cells included (5,251.8 um2 of cells on
release 1.1's ECO layout, 5,248.0 on release 1.0's), and the sign-off
command's own figure (``utilisation_pct``) agrees with it.

Not done or not checked
-----------------------

- The latest clock pin is 303.2 ps against the aim of 300 ps.
- The padding above the shallow root gates stays.
- No ECO has been made on the spare cells.
- Macros remain abstract and typical-only, so macro paths, macro power and IR
  drop are estimates, as in release 1.1.

Layout of the 1.0 GHz grade
===========================

Release 1.4 is release 1.3's function laid out again from synthesis at
1,000 ps (``make uoc-1ghz``, build ``build/uoc_1ghz``). The RTL is release
1.3's patched copy, unchanged. The stages and settings are release 1.2's, and
``flow/uoc_1ghz/settings.tcl`` adds what the grade changes: SLVT is free to
synthesis and to every repair from the start, and the setup margin after the
clock tree is 30 ps instead of 60 ps. The period and port budgets come from the
grade table of the constraints.

The synthesis report counts 23,074 cells and the sign-off command 23,054 for
the same netlist. ``runs.csv`` gives the first on the synthesis row and the
second on the layout and sign-off rows. Its ``synth_cells`` column holds the
synthesized netlist's count, and ``layout_netlist_cells`` the count of the
netlist that the layout holds, which differs only after an ECO.

Runs
----

``uoc_1ghz_trial`` was a plumbing trial of the flow through placement, made
before the budget report was written. It gave +99.88 ps placed with 17.7% SLVT
and decided nothing, since its settings were not yet final.

``uoc_1ghz_first`` is the first full run after the budget (``runs/budget_1ghz.rst``)
and the one that release 1.4 signs off. It met every stage without an ECO
round, since no violation was left after detailed routing.

.. list-table:: Run uoc_1ghz_first, stage by stage (router's timing, SS setup, worst hold of SS and FF)
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Notes
   * - Synthesis at 1,000 ps
     - -20 ps (estimate)
     -
     - 23,074 cells: RVT 20,653, LVT 769, SLVT 1,632
   * - Placement (scan flops, clock gates, OCV, uncertainty)
     - +99.88 ps
     - +12.63 ps
     - within 5% of the period, so the run went on
   * - Clock tree
     - +37.35 ps
     - +12.01 ps
     - release 1.2's tree structure
   * - Global route
     - +19.91 ps
     - +14.02 ps
     - no overflow after rerouting (5,381 tracks over in the first routes)
   * - Detailed route
     - +43.12 ps
     - +16.04 ps
     - 0 violations, 0 antenna violations

Against the budget
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (timing from ``budget_1ghz`` at 1.0 GHz)
     - Release 1.4 (``uoc_1ghz_first``, ``signoff_1ghz_first``)
   * - Setup, func at SS
     - -93.8 ps (303 ends)
     - +61.5 ps (sign-off), +43.1 ps (router)
   * - Hold at FF
     - +14.8 ps
     - +12.9 ps (sign-off)
   * - RVT / LVT / SLVT of placed cells
     - 83.56 / 16.44 / 0.00%
     - 74.42 / 10.58 / 15.00% (``make vt-mix``)
   * - Hold cells (``make hold-area``)
     - 4.16%
     - 3.01% (157.7 of 5,235.2 um2)
   * - Latest ``clk`` pin at SS, skew
     - 303.4 ps, 46.4 ps
     - 310.9 ps, 41.9 ps (``make clock-report``)
   * - Standard-cell power at TT, of it leakage
     - 9.868 mW, 0.013 mW at 850 MHz
     - 11.61 mW, 0.069 mW at 1.0 GHz (sign-off)
   * - Idle over full load (``make power-ratio``)
     - 5.4%
     - 6.0% (0.857 of 14.283 mW)

Release 1.3's column takes its hold cells, clock and power from its own
sign-off record and its Vt mix from ``make vt-mix`` on its layout, not from
the budget run, which did not measure them.

With SLVT mapped from synthesis every class of the budget closed. The
dependence scan is still the worst at sign-off::

   0.0615 u_data_read.line_ops[240] -> u_output_stage.head_line[811]
   0.0665 u_data_read.line_ops[240] -> u_output_stage.head_line[827]
   0.0688 u_data_read.line_ops[240] -> u_output_stage.store_line[2499]

Each class of the budget was read again on the routed layout by ``make
uoc-1ghz-classes``, which runs the budget's recipe, rules and 100 ps margin on
``build/uoc_1ghz`` instead of release 1.3's database. Its whole report is
``runs/layout_1ghz_classes.txt``, which that target writes into
``build/uoc_1ghz_classes``. No end fails in either mode at SS or FF. The
slacks are from the router's extraction, as the budget's were, so the worst
is the router's +43.1 ps and not the sign-off command's +61.5 ps:

.. list-table:: Budget classes before (``budget_1ghz``, release 1.3's layout) and after (``uoc-1ghz-classes``, layout ``uoc_1ghz_first``), func setup at SS
   :header-rows: 1

   * - Class
     - Before: ends failing, worst
     - After: ends within 100 ps, worst
     - After: RVT/LVT/SLVT of the path cells
   * - Dependence scan (``data_read`` to ``output_stage``)
     - 226, -92.9 ps
     - 166, +43.1 ps
     - 10/4/86%
   * - Counter increment (``apb_registers`` to its counters)
     - 24, -93.8 ps
     - 7, +76.2 ps
     - 0/2/98%
   * - Tag write data into the tag macro pins
     - 40, -23.5 ps
     - 8, +92.7 ps
     - 19/3/78%
   * - ``fill_last`` port into the fill path
     - 8, -17.5 ps
     - 1, +83.5 ps
     - 60/10/30%
   * - Slot half to line ops in the data read unit
     - 5, -33.3 ps
     - none within 100 ps
     -
   * - ``ren_ready`` to the output queue's clock gate enables
     - 0, +17.3 ps
     - 93, +68.9 ps
     - 0/4/96%
   * - ``fill_valid`` to the ``lkp_ready`` register
     - 0, +56.3 ps
     - none within 100 ps
     -

The closest hold ends are the fill ports into the fill path at FF, +12.1 ps
at the router's extraction, against +12.9 ps at sign-off. SLVT took 15.00%
of the cells against the 25% limit, and the standard cells' leakage rose from
0.013 to 0.069 mW (Leakage, below). The idle ratio rose from 5.4% to 6.0%,
within the 15% limit, and hold cells went from 4.16% to 3.01% of cell area.

Leakage
-------

The sign-off command's power check runs the sustained workload at TT (mode
func, the kit's TT Liberty and the TT extraction), and its leakage figure
counts the 20 macros as well as the standard cells. Each macro's Liberty
gives 128.9 uW of leakage, a typical-only estimate, so 2.578 mW of the
1.0 GHz part's 2.65 mW is the macros' and is the same in both parts. The
standard cells' share is the sum over the check's instance table
(``power/instances.tsv`` of each run) without the 20 macros:

.. list-table:: Leakage of both parts from the sign-off power check
   :header-rows: 1

   * - Figure
     - Release 1.3 (850 MHz)
     - Release 1.4 (1.0 GHz)
   * - Total leakage
     - 2.591 mW
     - 2.647 mW
   * - 20 macros
     - 2.578 mW
     - 2.578 mW
   * - Standard cells
     - 0.013 mW
     - 0.069 mW
   * - Corner
     - TT, func
     - TT, func
   * - Run
     - ``uoc_counter_freeze`` of ``make signoff`` in the release 1.4
       record, ``v1.4`` on the replacement machine
     - ``uoc_1ghz`` of the same ``make signoff``

Both runs report the same total power as runs ``signoff_counter_freeze``
(100.457 mW) and ``signoff_1ghz`` (117.839 mW). The earlier records gave
2.65 mW as the 1.0 GHz part's leakage beside the standard-cell power without
its corner, which read as the standard cells' own figure. The standard
cells' leakage rose about five-fold with the SLVT cells and is still 0.6% of
their power. The power ratio's TT figures (0.072 mW in its workload window
and 0.077 mW idle, ``make power-ratio``) are also the standard cells alone,
and move with the states that each window leaves in the cells.

Floorplan
---------

The outline, pins, pin order and M8 and M9 straps are release 1.3's, and the
sign-off command's frozen check passed on them. The macros, root clock gates
and port strip come from release 1.2's floorplan scripts, at the same places.
All 96 spare groups are placed on release 1.2's grid by the same script, and
the spare check passed (every group whole, tied and at its grid point, release
1.1's change within 25 um). Legalization moved the cells of 78 groups by up to
2.97 um from release 1.3's exact sites, so the groups are at their grid points
but are not cell for cell in release 1.2's positions. This is listed as a
weakness: a metal ECO written for release 1.3's spare sites would need its
cell positions taken again from this layout.

Sign-off and views
------------------

Run ``signoff_1ghz_first`` passed every check but the rebuilt views, whose
Liberty models were not yet committed, and the record. ``make views-update
VIEWS_FROM=build/uoc_1ghz`` then built the part's views from that run's
extraction, found the LEF and pin order equal to the committed ones, and
copied the clock report and the four models to ``views/uoc_1ghz/``. Run
``signoff_1ghz`` on the same layout gave ``SIGNOFF PASS uoc_1ghz: 30 passed``
and recorded its figures. ``make uoc-1ghz-scripts`` passed every script and
fault target. ``make views-check VIEWS_FROM=build/uoc_1ghz`` passed::

   model above flat by at most 0.1 ps, below by at most 5.8 ps; standalone and project constraints within 0.2 ps
   views check: PASS

Not run
-------

No ECO stage ran, because routing left no violation. No second layout run was
made, so the Vt settings were not tuned further for leakage.

Setup repair and threshold mix at placement
===========================================

These runs added setup repair to the placement flow, let repair use faster
threshold voltages, and made the placed report list the worst paths of every
unit. Every run used the RTL of commit df22b78 at fill-buffer depth 2.
Synthesis gave 22,113 cells, 6,869 registers and 180 inferred clock gates.
Timing is ``make timing``: SS, ideal clocks, 5% OCV on cells and nets, 10% on
the macros, 35 ps setup and 8 ps hold uncertainty, wires estimated from the
placement. Figures through a macro rest on the typical-only abstract views and
are estimates. In ``runs.csv`` the ``wns_ps`` of a run that meets setup is its
worst slack.

Starting point
--------------

With repair_design alone, the flow missed setup by 70 ps on 9 endpoints::

   tns max -365.24
   wns max -69.73
   worst slack min -6.64

The worst paths start at the registered bank select ``u_data_read.slot_half[7]``
and end at slot 7's bits of ``u_data_read.line_ops`` (448 to 511). Synthesis
drives the mux selects of slot 7 through a chain of eleven inverters (INVx1 to
INVx3) with fanouts of 2 to 20. After global placement the path met with 129
ps. Legalization then pushed cells of the chain off the slot 7 macros, where
global placement had left them, into the rows below the south channel and the
queue column, and ``rebuffer628`` went from 8 to 20 fF (126 to 182 ps). The
path ended at 1,175 ps against 1,105. The other misses were the 32-bit
counter increment in ``u_apb_registers`` (-16 ps) and two tag macro ``wd_in``
bits of the fill's read-modify-write (-8 ps).

Setup repair before legalizing
------------------------------

``flow/detail.tcl`` now runs ``repair_timing -setup`` after repair_design and
before detailed placement, on the placement estimate of the wires.

The first such run met in the functional mode (worst slack +3 ps), but the
repair spent itself on 83 endpoints of the flow constraints that missed by up
to 694 ps::

   worst endpoint                                  slack
   u_apb_registers.access_word[3]$_DFFE_PP_/SE     -694 ps, from scan_en

The flow constraints leave ``scan_en`` free so that repair sees the shift
paths, but gave it a delay only against ``clk``. Into the ``apb_clk``
registers and clock gates the timer then paired a ``clk`` launch with the
nearest ``apb_clk`` edge of the functional periods. ``scan_en`` only changes
while both clocks run at the shift period, so these paths cannot occur.
``constraints/uoc_flow.sdc`` now gives ``scan_en`` a delay against
``apb_clk`` as well (40% of its period, as the other south ports) and cuts the
two pairings across the clocks. With that, repair_design left one endpoint
below zero (a clock-gate enable at -0.4 ps), and setup repair on RVT cells
ended at +46 ps before legalizing and +47 ps after it.

Margin and threshold voltages
-----------------------------

Legalization after the repair moved the worst slack by less than 5 ps (+46.3
to +47.1 ps on RVT, +96.8 to +92.1 ps with LVT), so no margin is needed for
it, and the margin is kept for the clock tree. Micro-op cache plan, Clock tree
lets the flops sit up to 40 ps after their mean, so ``setup_margin`` is 40 ps.

With RVT cells only and the 40 ps margin, repair stopped at +49.7 ps on the
counter increment (a ripple of 15 OR gates, 1,007 ps). Repair may now also use
LVT logic cells. Flops and clock gates stay RVT, since no other sequential view
is read. SLVT is barred in the first pass and freed in a second pass that
only works on the ends still below the margin. After the first pass none were
left, so the design has no SLVT cells.

Synthesis stays on RVT. A trial synthesis with the LVT views as well chose
1,186 LVT cells (5%) and moved its estimate from 13 ps short to 3 ps to spare,
on the ``ren_valid`` output, which has 235 ps of slack once placed. No placed
path needs it, and the plan keeps RVT as the default.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup (ps)
     - Failing
     - Cell area (um2)
     - LVT
     - SLVT
     - Leakage (uW)
   * - No setup repair
     - -69.7
     - 9
     - 4,388
     - 0
     - 0
     -
   * - RVT, margin 0
     - +47.1
     - 0
     - 4,431
     - 0
     - 0
     -
   * - RVT, margin 40 ps
     - +49.7
     - 0
     - 4,426
     - 0
     - 0
     - 52
   * - RVT and LVT, SLVT pass, margin 40 ps
     - +92.1
     - 0
     - 4,332
     - 1,490 (5.9%)
     - 0
     - 62

Cell area excludes the 93.7 um2 of taps. Leakage is that of the standard cells
at SS and 100 C, from the libraries' tables. LVT costs 10 uW of it, next to
2.6 mW for the macros. The repair takes out 944 buffers and sizes cells down
off the critical paths, so the area is 2% below
the RVT runs.

The floorplan sized the core for 4,052 um2 of cells. The placed design holds
4,332 um2, which is 6.9% more, and stands at 52.7% utilization (floorplan
check). Of the growth, global placement's own buffering and sizing added 298
um2 and the repairs then took 18 um2 back.

Macro pins and the compare logic
--------------------------------

Every op macro has its address, chip enable and write enable at its top and
its read data at its bottom, so the north row faces the middle band with its
read data and the south row with its address. The worst slack of each row:

.. list-table::
   :header-rows: 1

   * - Row
     - Into ``ce_in``, ``addr_in`` (ps)
     - From ``rd_out`` (ps)
   * - North, slots 0 to 3
     - 162 to 220
     - 557 to 753
   * - South, slots 4 to 7
     - 180 to 222
     - 520 to 729

Turning a row over would move about 40 um of wire from one side to the other
of paths that keep over 160 ps, so both rows stay as drawn.

The compare and way select cells sit at the south mouth of the tag channel (x
65 to 80 um, y 50 to 57 um), next to the tag ``rd_out`` pins. From there the
chip enables reach the 16 op macros between 841 and 929 ps and the immediate
pair at 795 and 859 ps. The latest are the west halves of slots 2 and 3, in the
north-east, so the spread of 88 ps follows the distance from the mouth, and
every enable keeps at least 162 ps. The branch to slot 7 carries 137 ps of wire
behind one BUFx5, which a repeater would shorten if these paths ever bind.

Paths that remain
-----------------

``make timing`` now lists the worst slack, failing count and TNS of every
unit's registers, of each kind of macro and of the outputs, the two worst paths
of each in full, the threshold mix, utilization and the worst hold slack::

   group                  worst   failing         tns
   replacement            123.4         0         0.0
   tag_lookup             116.9         0         0.0
   data_register          185.5         0         0.0
   output_stage           106.6         0         0.0
   fill_path              184.7         0         0.0
   pipeline_control       124.9         0         0.0
   apb_registers           92.1         0         0.0
   tag_macros              99.6         0         0.0
   data_macros            162.1         0         0.0
   outputs                234.7         0         0.0
   clk                    247.0         0         0.0

The nearest paths, against about 1,099 ps at a flop and 1,091 ps at a macro
input:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start and end
     - Stages
   * - 92.1
     - ``u_apb_registers.count[3][0]`` to ``count[3][30]``
     - Clock to output 102 ps, then 15 OR2 to OR4 cells of the increment's
       carry (845 ps) and the select (59 ps), 1,007 ps
   * - 99.6
     - ``u_tag_lookup.compare_addr[6]`` to tag macro half 0 ``wd_in``
     - Clock to output 117 ps, the compare to 492 ps, the merge of the
       fill's row to 708 ps, two BUFx3 with fanouts of 12 and 6 to 853 ps,
       and the last AO32x1 into the macro pin 121 ps, 983 ps
   * - 106.6
     - ``u_data_read.line_ops[105]`` to ``u_output_stage.head_line[727]``
     - Dependence scan, 14 cells to 1,003 ps. The largest stages drive
       nets of fanout 15 and 18 (108 and 60 ps)
   * - 116.9
     - ``u_fill_path.read_pointer`` to ``u_tag_lookup.compare_set_valid[3]``
     - The read pointer selects the fill entry (fanouts 15 and 9) ahead of
       the set-valid logic, 15 cells, 987 ps
   * - 123.4
     - ``u_fill_path.read_pointer`` to ``u_replacement.captured_tree[2]``
     - The same entry select (fanouts 15, 8, 16 and 12) into the pseudo-LRU
       capture, 14 cells, 975 ps

Hold with ideal clocks at SS is -6.3 ps, from ``scan_in[14]`` straight into
the scan input of ``u_output_stage.store_line[1410]``. It belongs to hold
repair behind the clock tree, where the port's delay follows the tree's mean
arrival.

Fill depth 3
------------

The RTL then set the fill buffer to three lines (e1306d6), and the flow builds
at that depth. Synthesis gave 23,322 cells, 7,498 registers and 200 clock
gates. The floorplan grew to 241.4 by 160.9 um for 4,319 um2 of cells.

On that netlist, legalization took 31 ps from the fill's tag write (+89.2 to
+58.1 ps). An INVx1 and the last AO32x1 before tag macro ``wd_in`` now drove
10 fF each, at 90 and 138 ps. ``flow/detail.tcl`` therefore sizes the cells
of the ends below the margin once more after legalizing, with threshold swaps
but no new buffers, and legalizes again. A first version that touched only the
cells of the failing paths changed one cell and ended at +81.3 ps. Sizing
every cell below the margin resized 1,313 cells (633 of them by threshold),
moved none and ended at +89.2 ps. The SLVT pass now swaps thresholds only, and
it found no end below the margin at either depth. The floorplan check first
failed on three chain links, which ran through buffers between two inverters,
one of them a CKINVDCx20. It now follows any run of buffers and inverters and
asks for an even number of inversions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Depth 2
     - Depth 3
   * - Worst setup slack
     - +92.1 ps
     - +89.2 ps
   * - Worst hold slack (ideal clocks)
     - -6.3 ps
     - -1.4 ps
   * - Cell area without taps
     - 4,332 um2 (+6.9%)
     - 4,561 um2 (+5.6%)
   * - Utilization (floorplan check)
     - 52.7%
     - 52.5%
   * - LVT, SLVT cells
     - 5.9%, 0
     - 6.1%, 0

The area growth is counted against the cell area that sized the floorplan.
``make picture`` draws the placed layout, and ``doc/placement.png`` holds it at
depth 3. The groups at depth 3::

   group                  worst   failing         tns
   replacement            137.9         0         0.0
   tag_lookup             139.8         0         0.0
   data_register          173.9         0         0.0
   output_stage           107.6         0         0.0
   fill_path              244.3         0         0.0
   pipeline_control       125.8         0         0.0
   apb_registers           89.2         0         0.0
   tag_macros             118.9         0         0.0
   data_macros            179.6         0         0.0
   outputs                248.5         0         0.0
   clk                    226.9         0         0.0

These are the paths that bind now:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start and end
     - Stages
   * - 89.2
     - ``u_apb_registers.count[3][0]`` to ``count[3][31]``
     - Clock to output 110 ps, nine OR2 to OR4 cells of the increment's
       carry to 675 ps, then 11 cells of the upper carry and the sum, 1,010
       ps
   * - 107.6
     - ``u_data_read.line_ops[493]`` to ``u_output_stage.store_line[834]``
     - Dependence scan, 21 cells, 991 ps, none above 70 ps
   * - 118.9
     - ``u_fill_path.read_pointer[0]`` to tag macro half 0 ``wd_in[188]``
     - The read pointer selects among three fill entries through buffers of
       fanout 10, 8 and 37 (310 ps) and an OA222x2 of 122 ps, then the row
       merge to 836 ps, and the last AO32x1 takes 117 ps into 9 fF, 972 ps
   * - 125.8
     - Input ``fill_valid`` to ``u_pipeline_control.lkp_ready``
     - 470 ps outside, then the slot reservation, 973 ps
   * - 137.9
     - ``u_fill_path.read_pointer[0]`` to ``u_replacement.captured_tree[5]``
     - Entry select (fanouts 8 and 19) into the pseudo-LRU capture, 16
       cells, 961 ps

Before and after
----------------

At depth 2, without and with setup repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst setup slack
     - -69.7 ps
     - +92.1 ps
   * - TNS
     - -365.2 ps
     - 0
   * - Failing endpoints
     - 9
     - 0
   * - Worst hold slack (ideal clocks)
     - -6.6 ps
     - -6.3 ps
   * - Cell area without taps
     - 4,388 um2
     - 4,332 um2
   * - Utilization (floorplan check)
     - 52.8%
     - 52.7%
   * - LVT, SLVT cells
     - 0, 0
     - 5.9%, 0

Checks and what was not run
---------------------------

The floorplan check passes on the repaired layout at both depths, and still
fails on the damaged copy. The early sign-off check (lock, placement,
exceptions, constrained, sdc) passed on the placed DEF of both depths, with
their LVT cells.

Repair rebuilt 172 cones of logic at depth 2. Equivalence of that placed
netlist to the RTL had not concluded after 18 minutes and was stopped, and the
netlist of depth 3 was not checked, so equivalence after repair is unchecked.
No clock tree was built and nothing was routed, so skew, the early macro clock
and hold repair are not in these figures.

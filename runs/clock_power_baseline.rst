Clock network and hold margin of release 1.1
============================================

Release 1.2 lays out release 1.1's function again to cut clock power and
insertion delay and to raise hold margin. We measured the release 1.1 layout
(``build/defeature/final.odb``) first, with the scripts that will later
measure release 1.2 unchanged::

   make clock-measure BUILD=build/defeature CLOCK_SPEF_DIR=build/signoff/uoc_defeature/parasitics

The target runs one router session for each corner and mode on the routed
database, each with the sign-off extraction of its corner
(``signoff_defeature``), the corner's own cell libraries and the sign-off
copy of the sequential library, whose clock gates pass the clock in shift
mode. Arrivals are taken midway between early and late, as in the clock
report. The report is written to
``build/measure/defeature/clock_measure.rpt`` and ends in PASS. Every figure
below comes from that run, except the power figures, which the same target
reads from the last ``make power-ratio`` run of the ECO scripts
(``build/defeature/power``, typical corner, TT extraction). That run was not
repeated. ``make clock-measure-fault`` fails as it should on a missing
extraction, a tree table without buffers, an empty hold report and a power
folder without per-instance figures.

Clock power
-----------

Standard-cell power by place in the clock structure, as the power ratio
splits it (mW):

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Full load
     - Internal
     - Switching
     - Idle
   * - Clock tree behind gates
     - 180
     - 1.917
     - 0.562
     - 1.355
     - 0.000
   * - Clock gates (6 root, 543 load-enable)
     - 549
     - 0.978
     - 0.479
     - 0.499
     - 0.002
   * - ``clk`` tree to macros
     - 31
     - 0.540
     - 0.247
     - 0.293
     - 0.540
   * - ``clk`` tree to registers
     - 30
     - 0.124
     - 0.066
     - 0.058
     - 0.124
   * - ``clk`` tree to registers and macros
     - 1
     - 0.016
     - 0.009
     - 0.007
     - 0.016
   * - ``apb_clk`` tree to registers
     - 8
     - 0.010
     - 0.005
     - 0.004
     - 0.010
   * - Free-running flops on ``clk``
     - 60
     - 0.061
     - 0.060
     - 0.001
     - 0.057
   * - Flops behind clock gates
     - 7358
     - 4.665
     - 4.208
     - 0.454
     - 0.002

The switching of each clock cell was split by the load of the net it drives,
wire against pins, with the TT extraction and each pin at its largest
capacitance:

.. list-table::
   :header-rows: 1

   * - Part
     - Wire
     - Gate CLK pins
     - Buffer pins
     - Flop and macro pins
     - Switching
   * - Clock tree behind gates
     - 0.251
     - 0.761
     - 0.095
     - 0.249
     - 1.355
   * - Clock gates
     - 0.169
     - 0.000
     - 0.010
     - 0.320
     - 0.499
   * - ``clk`` tree to macros
     - 0.058
     - 0.000
     - 0.028
     - 0.208
     - 0.293

Of the 1.917 mW behind the root gates, 0.562 mW is the buffers' own internal
power and 1.355 mW switching, of which only 0.251 mW charges wire. The clock
pins of the 543 load-enable gates take 0.761 mW, more than half. The idle
figure is the ungated part alone, 0.540 mW of it in the macro tree.

Clock cells and wire
--------------------

Totals by part of each tree, SS extraction, routed length from the database:

.. list-table::
   :header-rows: 1

   * - Clock
     - Part
     - Cells
     - Wire (um)
     - Wire (fF)
     - Pins (fF)
   * - ``apb_clk``
     - Ungated
     - 8
     - 228
     - 31
     - 54
   * - ``clk``
     - Ungated, above the root gates
     - 31
     - 698
     - 86
     - 70
   * - ``clk``
     - Root gates
     - 6
     - 303
     - 37
     - 17
   * - ``clk``
     - Gated, down to the load-enable gates
     - 166
     - 5317
     - 695
     - 3253
   * - ``clk``
     - Load-enable gates and their leaf nets
     - 543
     - 11107
     - 1416
     - 2740
   * - ``clk``
     - Below the load-enable gates
     - 14
     - 33
     - 4
     - 14
   * - ``clk``
     - Macro tree (``macro_clock``)
     - 31
     - 1076
     - 138
     - 561

The port nets are in the ungated rows. The report lists each level with its
cell types. In brief, for ``clk``: one BUFx24 root buffer at level 1, root
gates (ICGx5) at levels 2 to 6, gated buffers at levels 3 to 8 (mostly
BUFx12f, with BUFx4 to BUFx24), load-enable gates at levels 6 and 7 (ICGx1 to
ICGx8DC), and free-running buffers down to level 9. The macro tree is
``macro_clock_root`` (BUFx24) off the root buffer's net, with no delay buffer,
then 30 buffers to the 20 macro pins, the last level 20 BUFx24.

Insertion by root gate
----------------------

Arrivals in ps. "Above" counts the cells from the port to the gate, of which
all but the root buffer are padding. "Below" counts the cells from the gate to
the flops.

.. list-table::
   :header-rows: 1

   * - Branch
     - Sinks
     - Above
     - Below
     - SS gate CLK
     - SS min / mean / max
     - FF gate CLK
     - FF min / mean / max
   * - ``u_cg_queue``
     - 3347
     - 1
     - 4-5
     - 56.0
     - 321.9 / 328.8 / 338.6
     - 27.9
     - 176.4 / 182.9 / 192.1
   * - ``u_cg_fill``
     - 1887
     - 1
     - 5
     - 56.0
     - 323.1 / 328.8 / 337.3
     - 27.9
     - 182.3 / 186.3 / 190.6
   * - ``u_cg_data``
     - 652
     - 2
     - 4
     - 94.5
     - 317.1 / 326.7 / 339.3
     - 53.2
     - 169.8 / 174.3 / 180.4
   * - ``u_cg_lookup``
     - 263
     - 3
     - 3
     - 134.5
     - 314.8 / 326.1 / 335.4
     - 75.1
     - 169.5 / 179.6 / 188.6
   * - ``u_cg_replace``
     - 982
     - 4
     - 2
     - 173.8
     - 319.6 / 322.7 / 324.6
     - 96.5
     - 169.7 / 174.3 / 176.3
   * - ``u_apb_registers.u_cg_regs``
     - 227
     - 5
     - 2
     - 197.9
     - 324.3 / 325.5 / 326.2
     - 108.9
     - 176.4 / 177.8 / 178.9
   * - Free-running ``clk`` flops
     - 60
     - 
     - 8-9
     - 
     - 328.1 / 331.4 / 337.9
     - 
     - 176.4 / 178.2 / 183.8
   * - ``apb_clk`` flops
     - 82
     - 
     - 3
     - 
     - 129.6 / 130.2 / 130.9
     - 
     - 74.5 / 75.4 / 76.1

The padding above the gates is a chain of free-running buffers off the root
buffer: ``clkbuf_leaf_0_clk`` (BUFx6f) before ``u_cg_data``,
``clkbuf_1_0__f_clk`` (BUFx8) and ``clkbuf_leaf_1_clk`` (BUFx12f) before
``u_cg_lookup``, then ``clkbuf_leaf_2_clk`` (BUFx8) before ``u_cg_replace``
and ``clkbuf_leaf_3_clk`` (BUFx6f) before ``u_cg_regs``. These five buffers
on one chain delay the later gates by up to 142 ps at SS, so that their
shorter subtrees land on the mean.

The 338.6 ps latest arrival of the clock report (``make clock-report``, router
extraction) is at ``u_apb_registers.response_data[15]``, one of the 60
free-running ``clk`` flops. It hangs at level 9 under ``clkbuf_0_clk``,
``clkbuf_1_0__f_clk`` and ``clkbuf_leaf_1_clk``, then five more buffers
(``clkbuf_2_1_0_clk`` to ``clkbuf_6_2__f_clk``, four of them BUFx4) and
``clkbuf_leaf_11_clk``, whose output is at 337.8 ps at SS. With the sign-off
extraction that pin is at 337.9 ps, and the latest pin is
``u_data_read.line_ops[480]`` at 339.3 ps, behind ``u_cg_data`` and the ICGx1
load-enable gate ``clone_3_clockgate__128``.

The macro clock pins lead the ``clk`` flop mean by 31.4 / 36.3 / 40.0 ps
(min / mean / max) at SS, where the tree aims at 40 ps, and by 8.9 / 15.9 /
22.5 ps at FF.

Hold ends
---------

The worst hold ends are the same in both modes, since the sign-off copy of
the library clocks the gated flops in shift mode too. Launch and capture are
the clock arrivals at the two flops, and the skew between them is partly
returned as reconvergence credit (CRPR).

.. list-table::
   :header-rows: 1

   * - Corner
     - Slack
     - Endpoint (SI)
     - Startpoint (QN)
     - Launch
     - Capture
     - Skew
     - CRPR
   * - FF
     - 4.0
     - ``u_output_stage.store_line[1349]``
     - ``u_output_stage.store_line[2184]``
     - 163.3
     - 197.2
     - 33.9
     - 14.6
   * - FF
     - 4.0
     - ``u_output_stage.store_line[1334]``
     - ``u_output_stage.store_line[2169]``
     - 163.3
     - 197.3
     - 34.0
     - 14.6
   * - FF
     - 4.3
     - ``u_output_stage.store_line[498]``
     - ``u_output_stage.store_line[2196]``
     - 164.0
     - 197.8
     - 33.8
     - 14.6
   * - FF
     - 5.7
     - ``u_tag_lookup.compare_addr[45]``
     - ``u_tag_lookup.compare_addr[32]``
     - 154.9
     - 195.8
     - 40.9
     - 18.3
   * - SS
     - 25.7
     - ``u_output_stage.store_line[2289]``
     - ``u_output_stage.store_line[2167]``
     - 296.7
     - 358.8
     - 62.1
     - 26.9

Every one of the 20 worst ends in each mode at SS, and 19 of 20 at FF, is a
scan path between neighbours in the chain whose flops sit under different
load-enable gates. The one other end at FF is the input port ``fill_ops[505]``
into ``u_fill_path.entry_ops[505]`` at 8.0 ps. The sign-off run reports 4.1 ps
at FF and 25.6 ps at SS for the same ends.

Ends with hold slack below +10 ps (none is below 0):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst
     - Scan, other leaf
     - Scan, same leaf
     - Macro input
     - Data
     - From input port
     - All
   * - func
     - SS
     - 25.7
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - func
     - FF
     - 4.0
     - 28
     - 0
     - 0
     - 0
     - 1
     - 29
   * - shift
     - SS
     - 25.7
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - shift
     - FF
     - 4.0
     - 28
     - 0
     - 0
     - 0
     - 1
     - 29

The release 1.2 goal of +10 ps at FF and SS in both modes thus misses on 29
ends at FF, 28 of them scan hops between leaves with 31 to 41 ps of skew
against 15 to 21 ps of credit.

What was not checked
--------------------

The sessions read the routed database of the ECO, while sign-off reads its own
database from the DEF, which may explain the 0.1 ps between the two hold
figures. The power split uses each pin at its largest capacitance and assumes
the switching of a cell follows the load of its net, and the power ratio was
not rerun. The same measurement of release 1.0 was not run.

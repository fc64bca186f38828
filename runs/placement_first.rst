First synthesis and placement of the cache
==========================================

The RTL was synthesized at the slow corner, scan flops were swapped in after the
floorplan, the 16 chains were stitched by location after global placement, and
the placed design was timed at SS with ideal clocks, 5% OCV on cells and nets,
10% on the macros, 35 ps setup and 8 ps hold uncertainty, and wires estimated
from the placement (``make timing``). The rows are in ``runs.csv``.

The RTL was still landing during these runs. The ``rtl`` column gives the last
commit that touched ``rtl/``, and ``+`` marks uncommitted edits in the working
copy, so the figures are not tied to one frozen text. ``cells`` is the count
after synthesis, and ``wns_ps`` of a synthesis row is the synthesis estimate.
``std_cell_area_um2`` of the placed row includes taps and repair buffers. Every figure that passes
through a macro rests on the typical-only abstract views and is an estimate.

Size against the fill-buffer depth
----------------------------------

Synthesis with the depth given as a parameter override:

.. list-table::
   :header-rows: 1

   * - FILL_DEPTH
     - Cells
     - Registers
     - Clock gates
     - Cell area (um2)
   * - 1
     - 20,549
     - 6,150
     - 164
     - 3,200
   * - 2
     - 21,491
     - 6,779
     - 184
     - 3,472
   * - 3
     - 22,659
     - 7,408
     - 204
     - 3,697

A fill-buffer line costs about 1,050 cells and 630 registers, close to the
plan's 1,300. Even at depth 3 the block stays below half the requirement's
estimate of 48,000 cells, so the planned size follows the measured count. The
placement runs used the planned depth of 2. Cell area excludes the 20 macros
(15,418 um2 by their Liberty views).

Clock gating by synthesis first gave 783 gates for 5,449 register bits, about
seven bits a gate. Gating only sets of 32 bits or more left 178 inferred gates
for the same bits, with 200 fewer cells and a slightly better estimate, so the
flow uses that. The six root gates of the RTL come on top.

Floorplan
---------

With scan twins counted, depth 2 gave 3,966 um2 of cells, 15,753 um2 of macros
and 121 um2 of taps, so 52% utilization sets a core of 239.3 by 159.6 um. The
slot rows take 188.3 um of that width, which leaves 23.0 um for the fill column
and 28.1 um for the output queue. After global placement, stitching and repair
the placed design stands at 52.8% (floorplan check), with 25,931 cells besides
taps and macros and 3,415 taps and end caps.

Placed timing
-------------

::

   tns max -38636.90
   wns max -392.99
   worst slack min -1.70

435 endpoints miss setup. They fall into four groups:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst (ps)
     - Path
   * - ``u_apb_registers.count[*]``
     - 90
     - -393
     - ``lkp_flush`` and ``ren_ready`` (530 and 640 ps after the clock) into the
       32-bit increment of the flush and op counters
   * - ``u_output_stage.head_line``, ``store_line``
     - 221
     - -139
     - Data register ``line_ops`` through the dependence scan into the queue
       (22 cells, 1,301 ps)
   * - ``u_data_read.line_ops``
     - 55
     - -132
     - ``u_tag_lookup.data_half``, the bank-mux select of 576 bits, through a
       chain of 20 repair inverters and buffers
   * - Op macro ``ce_in``, ``addr_in``, ``u_replacement.tree``
     - 33
     - -88
     - ``u_tag_lookup.compare_addr`` through the 8-way compare and way select
       (about 20 cells) to the chip enables and the pseudo-LRU

The first placed run, on an earlier working copy of the RTL, also missed on the
fill's tag read-modify-write (``compare_addr`` to tag macro ``wd_in``, -240 ps)
and on the pseudo-LRU (-237 ps). Those endpoints no longer appear.

Counters registered
-------------------

The RTL then registered the counter events before the adders, which took
``lkp_flush`` and ``ren_ready`` off the counter paths (row
``placed_depth2_counters``). The worst slack moved from -393 to -161 ps, while
TNS grew from -38.6 to -68.1 ns, since the remaining misses spread over more
pseudo-LRU endpoints:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst (ps)
     - Path
   * - ``u_replacement.tree[*]``
     - 325
     - -161
     - ``compare_addr`` (87 ps) through the 42-bit compare (456 ps) and the
       way select and hit (728 ps) into the set-indexed pseudo-LRU update
       (1,268 ps against 1,107)
   * - Op and immediate macro ``ce_in``
     - 7
     - -95
     - The same compare and way select, then the half decode and a buffer
       tree to the far macro of slot 7 (1,186 ps against 1,091)
   * - Tag macro ``wd_in``
     - 67
     - -85
     - The fill's read-modify-write: way select, then the merged row through
       a repair inverter chain to the tag macro
   * - ``u_output_stage.head_line``
     - 1
     - -64
     - The dependence scan from the data register into the queue head
       (21 cells)

Hold with ideal clocks at SS is met (+1.8 ps). The compare and way select now
bind every failing group but the scan, so that logic is where the RTL has to
gain: the plan's 660 to 720 ps for compare to data macro comes out at about
1,190 ps once placed.

Not checked
-----------

No clock tree was built, so the slack uses ideal clocks and leaves out skew and
the planned early macro clock. Hold was only looked at with ideal clocks at SS.
Nothing was routed. Equivalence of the placed netlist to the RTL and the scan
shift simulation had not finished when this record was written.

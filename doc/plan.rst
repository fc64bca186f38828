Micro-op cache plan
===================

The ``uoc`` block is the micro-op cache of one x86 server core, and every one
of the 16 cores on the compute die has its own instance. It holds 512 lines of
up to eight decoded 64-bit ops, in 64 sets of 8 ways. The decoders fill it
from the west, the branch predictor's queue looks it up by linear fetch
address from the north, and hits leave eastward to rename as eight tagged ops
per cycle. On the way in, each op is checked for zero idioms and eliminable
register moves, and on the way out every source of every op is resolved
within the line.

The block is one flat level on ASAP7 at 850 MHz (1,176 ps), built around 20
SRAM macros. The level and its top module are both called ``uoc``. What is
seen at the ports and registers is specified in Interface of the micro-op
cache, which this plan follows and does not repeat.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 32 48

   * - Unit
     - Modules
     - Contains
   * - Fill path
     - ``uoc_fill_path``, ``uoc_idiom_recognizer`` (8)
     - Fill buffer, one recognizer per op slot, the two TAG slots of a fill
   * - Tag lookup
     - ``uoc_tag_lookup``
     - Lookup buffer, tag macros, 8-way compare, way select, victim choice,
       tag read-modify-write, hit/miss response
   * - Data read
     - ``uoc_data_read``
     - 18 data macros, way-half bank mux, data register
   * - Dependence scan
     - ``uoc_dependence_scan``
     - Source resolution across the eight ops of a line
   * - Output stage
     - ``uoc_output_stage``
     - Four-line output queue, valid/ready to rename
   * - Replacement and registers
     - ``uoc_replacement``, ``uoc_apb_registers``
     - Valid bits, tree pseudo-LRU, APB slave, crossing, counters

``uoc_pipeline_control`` computes the advance enable, reserves the fill's TAG
slots, and applies ``lkp_flush`` and the drop after a miss. Every SRAM, clock
gate and synchronizer sits behind its own wrapper (``uoc_sram_256x64``,
``uoc_sram_64x256``, ``uoc_clock_gate``, ``uoc_synchronizer``). Common sizes
and encodings are in ``uoc_pkg``.

Pipeline
--------

A lookup accepted at the edge that ends cycle 0 reaches the rename port in
cycle 5, one cycle inside the specification's bound of 6.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Cycle
     - Stage
     - Work
   * - 0
     - request
     - ``lkp_valid`` and ``lkp_ready`` high, the lookup buffer loads at the
       end of the cycle
   * - 1
     - TAG
     - The set index addresses both tag macros
   * - 2
     - COMPARE
     - Eight 42-bit compares qualified by the valid bits, way select, chip and
       way enables straight to the data macros of the hit half, hit/miss
       register, pseudo-LRU update
   * - 3
     - DATA
     - Data and immediate macros read, way-half bank mux, data register.
       ``rsp_valid`` is presented
   * - 4
     - SCAN
     - Dependence scan, output queue write
   * - 5
     - OUT
     - The queue head drives ``ren_*``

The set index is ``addr[10:5]`` and the stored tag is ``{addr[47:11],
addr[4:0]}``, so a lookup hits only a line that starts exactly at its address.

Back-pressure stops the whole pipeline. A macro cannot hold its read data, so
a tag read is issued only when the next two edges are certain to advance,
which carries its line through the data macros into the data register, where
it may wait. For a tag read at edge T this is decided from the registers after
edge T-1, with no pops assumed. The lines in SCAN, DATA and COMPARE push into
the queue at T, T+1 and T+2, so the read is issued when the queue occupancy
plus those three lines is at most four. With ``ren_ready`` held high the queue
holds one line, so four entries sustain eight ops per cycle. ``ren_ready``
reaches only the queue's pointers.

The lookup buffer has two entries, so ``lkp_ready`` comes from a flop without
losing a cycle. A fill (below) takes two consecutive TAG slots and reserves
them one cycle ahead by lowering ``lkp_ready`` in the cycle before its first
slot and in the first slot. A lookup accepted without back-pressure therefore
never waits for a fill, and the 5-cycle latency holds with fills waiting.

A miss needs no flush. At the edge that ends the cycle in which a miss response
is presented, the block itself discards every younger lookup that has not been
answered yet, and a lookup transferred at that edge. Older lines in DATA, SCAN
and the queue are kept and delivered, and fetch restarts from the missing
address. ``lkp_flush`` is for redirects only. The edge at which it is high
empties the lookup buffer, TAG, COMPARE, DATA, SCAN and the queue and cancels
their pending responses. Neither touches tags, valid bits, the fill buffer or a
fill in flight. Interface of the micro-op cache (Miss, Flush) gives the exact
edges.

Memories
--------

The macros are the kit's ``fakeram_256x64`` (16.72 by 42.0 um) and
``fakeram7_64x256`` (33.25 by 46.8 um), with every pin on one vertical edge
on M4 and supply stripes on M4 across the macro.

.. list-table::
   :header-rows: 1
   :widths: 18 8 26 18 30

   * - Macro
     - Count
     - Organisation
     - Address
     - Holds
   * - ``fakeram_256x64``
     - 16
     - op slot s (0 to 7) by way half h (0, 1)
     - ``{set, way[1:0]}``
     - op s of ways 4h to 4h+3
   * - ``fakeram_256x64``
     - 2
     - way half h
     - ``{set, way[1:0]}``
     - the line's 64 immediate bits
   * - ``fakeram7_64x256``
     - 2
     - way half h, four ways of 64 bits
     - ``set``
     - tag and metadata

The way half is ``way[2]``. A lookup reads both tag macros and only the hit
half of the data and immediate macros. A fill writes one way of one half.

Metadata of one way (64 bits):

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 41:0
     - Tag, ``{addr[47:11], addr[4:0]}``
   * - 44:42
     - Slot of the last valid op
   * - 52:45
     - Zero-idiom mark, one bit per slot
   * - 60:53
     - Eliminable-move mark, one bit per slot
   * - 63:61
     - Zero

The 512 valid bits and the 7-bit pseudo-LRU tree of each set (448 bits) are
flops, so a flash invalidate clears every line at one edge. No macro is read
and written in one cycle. The design never relies on a macro holding
``rd_out`` while ``ce_in`` is low, and the simulation models of the macros
drive X then.

Macro area::

   18 x 16.72 x 42.0 = 12,640 um2
    2 x 33.25 x 46.8 =  3,112 um2
   total              = 15,753 um2

Fill path and replacement
-------------------------

A fill line (eight ops, immediates, line address, last-op index) enters the
fill buffer of ``FILL_DEPTH`` lines, set to 3 within the accepted range of 1 to 3 (see below).
The eight recognizers read the head entry and set the marks. The idiom table
and its operand-size and VEX rules are in Interface of the micro-op cache,
Idiom recognition.

A fill takes two consecutive TAG slots, and no lookup enters TAG in either. In
the first it reads the tag rows like a lookup. In COMPARE it picks the way: a
valid way with the same tag (so that a line is never held twice), else the
lowest invalid way, else the pseudo-LRU victim. At the edge that ends COMPARE
the merged 256-bit row is written back into the tag macro of that half, in
the macro's free second slot, together with the eight op macros and the
immediate macro of that way. The valid bit is set and the way becomes the most
recently used. Lookups do not search the fill buffer.

When fills and lookups both wait, the TAG slot that follows each fill goes to
the oldest waiting lookup, if the issue rule (Interface of the micro-op cache,
Back-pressure) lets its tag read go, so a stream of fills leaves one lookup
slot in three. ``fill_ready`` throttles the decoders. A flash invalidate
empties the fill buffer and cancels a fill whose write has not happened.

Hits update the pseudo-LRU in COMPARE. A lookup discarded at that edge by a
flush or a miss leaves the tree alone.

Fill-buffer depth and size
~~~~~~~~~~~~~~~~~~~~~~~~~~

The depth is the block's size control. One fill-buffer line is 628 flops and
about 1,300 cells with its multiplexers. Flops of the planned block:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Part
     - Flops
   * - Output queue, 4 lines of 836 bits
     - 3,344
   * - Fill buffer, 3 lines of 628 bits
     - 1,884
   * - Data register
     - 644
   * - Valid bits and pseudo-LRU
     - 960
   * - Lookup buffer, compare and control
     - 200
   * - APB, crossing and 7 counters
     - 400
   * - Total
     - 7,432

With the logic around them we estimated 20,000 to 30,000 cells, against the
specification's estimate of 48,000. The first synthesis counted the cells at
each depth (runs ``synth_depth1`` to ``synth_depth3`` in the runs table):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Depth
     - Cells
     - Registers
   * - 1
     - 20,549
     - 6,150
   * - 2
     - 21,491
     - 6,779
   * - 3
     - 22,659
     - 7,408

A line costs about 1,050 cells, so every depth in the accepted range stays
below half of 48,000. Depth 3 comes nearest, so the fill buffer holds three
lines. The planned size is corrected to the measured count: about 23,300
cells after synthesis of the current RTL at depth 3 (run
``placed_depth3_resize_after_legal``). Nothing outside the accepted range is
added. The locked cell ceiling of 96,000 is unaffected.

Dependence scan
---------------

The scan gives every valid source of every op an outside-line register, an
in-line producer or a known zero, and looks through chains of up to four
eliminated moves in the SCAN cycle. Its rules, the 32-bit move condition and
the flags handling are in Interface of the micro-op cache, Dependence scan.

It is the tightest path in the block (about 1,000 ps, an estimate). It is
built from parallel match matrices, one per source field, that find the
nearest earlier writer of each register, followed by a fixed four-level chain
resolution. It never ripples from slot to slot. Its placed timing is judged
first.

Output stage
------------

The queue holds four lines of 836 bits: eight tagged ops (720 bits), the
immediates, the line address, the last-op index and a valid bit. The head
drives ``ren_*`` straight from flops and holds while ``ren_valid`` is high and
``ren_ready`` is low. A tagged op is 90 bits, formatted as in Interface of the
micro-op cache, Tagged op format.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - Port
     - Functional
     - Scan shift
   * - ``clk``
     - ``clk``, north
     - 1,176 ps
     - 10 ns
   * - ``apb_clk``
     - ``apb_clk``, south
     - 10 ns, asynchronous to ``clk``
     - 10 ns

The modes are ``func`` and ``shift``, with ``scan_en`` held by case analysis.
Both resets are synchronous and active low, ``rst_n`` on ``clk`` and
``apb_rst_n`` on ``apb_clk``. Every clock gate's enable includes its domain's
reset, so gated flops see edges during reset, and every gate's test enable is
``scan_en``.

``lkp_ready``, ``fill_ready`` and ``ren_valid`` are flops cleared at the first
edge that samples ``rst_n`` low. No output is gated by ``rst_n`` directly,
because its 530 ps arrival leaves no time for it. A handshake that completes
at that first edge is void on both sides, since the neighbours share the
reset. The outcome of each reset alone, and the error flag that catches a
core reset too short for ``apb_clk`` to sample, are specified in Interface of
the micro-op cache, Reset and APB crossing.

The only crossing is the APB register interface. A request and an open level
enter ``clk`` and an acknowledge level returns, each through a two-flop
synchronizer. Full scan uses 16 chains stitched by placement, with the
``apb_clk`` flops on a chain of their own.

Timing is signed off at SS (0.63 V, 100 C) for setup and hold and at FF for
hold, with 5% OCV, 35 ps setup and 8 ps hold uncertainty.

Clock gating and macro enables in idle and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Six root-level clock gates take ``clk`` to the registers of their unit. The
enable of each is ``rst_n`` low or the unit's own work:

.. list-table::
   :header-rows: 1
   :widths: 24 32 44

   * - Gate
     - Registers behind it
     - Open, besides ``rst_n`` low, for
   * - ``u_cg_lookup``
     - Lookup buffer, compare registers, response
     - ``lkp_valid``, a buffered lookup, a lookup in COMPARE, a response
       presented, a fill's probe
   * - ``u_cg_data``
     - Bank select, data register
     - A lookup in COMPARE, a hit in DATA
   * - ``u_cg_queue``
     - Output queue
     - A line in SCAN, a line in the queue
   * - ``u_cg_fill``
     - Fill buffer
     - ``fill_valid``, a line in the buffer
   * - ``u_cg_replace``
     - Valid bits, pseudo-LRU trees, commit register
     - A fill's probe or COMPARE, a lookup in COMPARE, a pending commit, a
       flash invalidate
   * - ``u_apb_registers.u_cg_regs``
     - CTRL, counters
     - An APB access performed on the ``clk`` side, a registered event

A macro's chip enable is high only in a cycle in which that macro is read or
written:

- Both tag macros: a lookup's TAG cycle, a fill's probe, and a fill's
  write-back in its COMPARE cycle unless a flash invalidate cancels it there.
- The op and immediate macros of way half h: a COMPARE cycle whose lookup hits
  in half h, and the cycle after a fill's COMPARE when its way is in half h.

The rules below hold in the functional mode. ``scan_en`` opens every gate
through its test enable.

Reset. At every ``clk`` edge that samples ``rst_n`` low, every root gate passes
the edge. Every register behind a gate that has a reset therefore takes its
reset value at the first such edge, whatever state the block started from,
and none of them is unknown when ``rst_n`` rises. From the second edge of each
reset on, no chip enable is high. Without ``rst_n`` in its enable, a gate whose unit
looked empty would stay closed, and a random start state would survive the
reset (Design review of the plan, finding 6).

Idle. A core cycle is idle when ``rst_n`` is high and ``lkp_valid``,
``fill_valid``, ``lkp_flush``, ``apb_psel`` and ``ren_valid`` are low in it and
in each of the 16 cycles before it, or in each cycle since ``rst_n`` rose if
that is fewer. In an idle cycle no root gate passes an edge and no chip enable
is high.

The window is set by the longest tail of work after the last request, which
comes from a fill buffer that stays full. The fill slot control steps through
three cycles for every line, whether or not a lookup waits: the reserved
cycle, whose TAG slot goes to a lookup taken in the cycle before it, the
probe, and the write slot, which holds both the line's COMPARE and its tag
write-back. The cycle after the write slot commits the line. Its op and
immediate macros are written, its valid bit and the pseudo-LRU tree are
updated, it leaves the buffer, and the counters add the event registered at
the end of the write slot. This commit cycle is also the next line's reserved
cycle.

The request that leaves the most work behind is a line taken into a full
buffer at the end of a commit cycle. The work still to do after that edge is:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Work
     - Cycles
   * - Probe and write slot of the line now at the head
     - 2
   * - Reserved cycle, probe and write slot of the second line
     - 3
   * - Reserved cycle, probe and write slot of the line just taken
     - 3
   * - Commit of that line, with the counter update
     - 1
   * - Last root gate edge and last chip enable after the last request
     - 9

Lookups waiting between the fills do not lengthen the tail, because the
reserved cycle is spent whether a lookup uses it or not, and a lookup taken
during the stream only moves the last request later. Three fills taken into
an empty buffer end 8 cycles after the third. A lookup that misses ends with
its counter update 4 cycles after it is taken, and a hit's tail is counted
from ``ren_valid``, which is a request in itself. An APB access finishes its
``clk`` side work before ``apb_pready`` rises, so it leaves no tail. The
estimate of about 12 cycles in Design review of the plan, finding 28, counted
COMPARE, the write-back, the registered event and the counter update as
cycles of their own, but the first two share the write slot and the last two
share the commit cycle.

We keep the window at 16 cycles, a margin of 7 over the derived tail. That
leaves room for a register added on an enable or an event path without a
change to the rule. The gate check fails when the longest tail it measures
differs from 9 cycles, so the derivation is revisited before the margin is
used.

Scan enable
~~~~~~~~~~~

Both sign-off modes hold ``scan_en`` constant (0 in ``func``, 1 in ``shift``),
so its own transition to the scan multiplexers and to the test enables of the
clock gates is timed only by the flow constraints. There ``scan_en`` is an
input on ``clk`` with 470 ps maximum and 0 ps minimum delay, and on
``apb_clk`` with 4,000 ps and 0 ps. A ``scan_en`` change launched on one clock
and captured on the other is not timed, because it only changes while both
clocks run at the shift period. No mode of its own is needed.

Routed slack of ``scan_en`` under the flow constraints (``make
scan-enable-report`` on the ECO layout of release 1.1, run ``eco_defeature``):

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - Clock
     - Check
     - Corner
     - Slack (ps)
     - Worst end
   * - ``clk``
     - setup
     - SS
     - 83.1
     - test enable of a cloned clock gate
   * - ``clk``
     - hold
     - SS / FF
     - 61.1 / 38.4
     - scan multiplexer of a data register flop
   * - ``apb_clk``
     - setup
     - SS
     - 5,489.0
     - scan multiplexer of an APB register flop
   * - ``apb_clk``
     - hold
     - SS / FF
     - 134.3 / 64.1
     - scan multiplexer of an APB register flop

The integrator must change ``scan_en`` no earlier than the ``clk`` and
``apb_clk`` edges at the block's ports that it follows, and it must settle
within 470 ps of the ``clk`` edge and within 4,000 ps of the ``apb_clk`` edge.
At the shift period of 10 ns this leaves most of a cycle before the next shift
or capture edge.

Timing budget
~~~~~~~~~~~~~

A register-to-register path has 1,176 - 35 = 1,141 ps.

The macros' Liberty views exist at one typical corner only (0.7 V, 25 C).
They give 218 ps from clock to ``rd_out`` and 50 ps setup and hold on every
input. We apply the kit's 10% derate to these views at every corner, which
gives 240 ps and 55 ps. Every figure below that includes a macro rests on
these abstract, typical-only models and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - Estimate
     - Available
     - Margin
   * - Tag macro, compare, way select, data macro enables and address (pins
       at the far end of the channels)
     - 660 to 720 ps
     - 1,141 ps
     - 421 to 481 ps
   * - Fill tag read-modify-write, tag macro to tag macro
     - 780 ps
     - 1,141 ps
     - 361 ps
   * - Dependence scan, data register to queue
     - 1,000 ps
     - 1,141 ps
     - 141 ps

The two macro-to-macro estimates include 240 ps clock to output and 55 ps
setup. On the scan, 5% OCV on about 1,000 ps of data path takes another 50 ps,
which leaves about 90 ps before clock-path OCV. The scan flops and clock gates
of the netlist are in the path when it is judged.

Ports and budgets
-----------------

Budgets count from the mean clock arrival at the block's registers. Minimum
delays are 0, with a BUFx2 driver and a 5 fF load on every port. For an input
the time left inside the block is the period less the budget and the setup
uncertainty (for example 1,176 - 530 - 35 = 611 ps on the north edge). For an
output it is the same difference, counted from the clock edge to the port
(1,176 - 590 - 35 = 551 ps on the north edge).

.. list-table::
   :header-rows: 1
   :widths: 9 41 8 8 14 12 8

   * - Edge
     - Ports
     - Dir
     - Pins
     - Budget
     - Left inside
     - Layers
   * - North
     - ``lkp_valid``, ``lkp_addr[47:0]``, ``lkp_flush``, ``rst_n``
     - in
     - 51
     - 530 ps
     - 611 ps
     - M5, M7
   * - North
     - ``lkp_ready``, ``rsp_valid``, ``rsp_hit``
     - out
     - 3
     - 590 ps
     - 551 ps
     - M5, M7
   * - North
     - ``clk``
     - in
     - 1
     - clock
     - 
     - M7
   * - West
     - ``fill_valid``, ``fill_addr[47:0]``, ``fill_last[2:0]``,
       ``fill_ops[511:0]``, ``fill_imm[63:0]``
     - in
     - 628
     - 470 ps
     - 671 ps
     - M4, M6
   * - West
     - ``fill_ready``
     - out
     - 1
     - 470 ps
     - 671 ps
     - M4, M6
   * - East
     - ``ren_valid``, ``ren_addr[47:0]``, ``ren_last[2:0]``,
       ``ren_ops[719:0]``, ``ren_imm[63:0]``
     - out
     - 836
     - 640 ps
     - 501 ps
     - M4, M6
   * - East
     - ``ren_ready``
     - in
     - 1
     - 640 ps
     - 501 ps
     - M4, M6
   * - South
     - ``apb_clk``, ``apb_rst_n``, ``apb_psel``, ``apb_penable``,
       ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``,
       ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - in, out
     - 83
     - 4,000 ps (40% of 10 ns)
     - 5,965 ps
     - M5, M7
   * - South
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]`` (``shift`` mode)
     - in, out
     - 33
     - 4,000 ps
     - 5,965 ps
     - M5, M7

The block has 1,637 pins. ``rst_n`` and ``fill_ready`` have no figure
of their own in the specification, so ``rst_n`` takes the north input budget
and ``fill_ready`` the west one.

The ready, valid and ``ren_*`` outputs come straight from flops, so the
output margins are large. The inputs to watch are ``rst_n``, which reaches
every reset flop and every clock-gate enable, and ``ren_ready``, which has
501 ps and is therefore kept to the queue pointers. A port register's own
clock offset from the mean comes out of these figures, so port registers are
kept near the mean of the tree.

Floorplan
---------

Outline
~~~~~~~

The core is a rectangle 1.5 times as wide as it is tall, sized for 52%
utilization of the scan-inserted netlist. Utilization counts standard cells,
taps and macros over the core area::

   A_core = (A_cells + A_taps + A_macros) / 0.52
   H      = sqrt(A_core / 1.5)
   W      = 1.5 x H

Both are snapped to the site and row grid (0.054 um and 0.27 um). The die
adds 3.24 um on the west and east sides and 2.16 um on the north and south
sides (60 sites and 8 rows), which keeps the die at 1.5:1 as well.

The cell area is not known before the first synthesis, so the table gives
estimates. ASAP7 cells average roughly 0.1 to 0.2 um2, and the taps and end
caps come to about 200 um2 (0.029 um2 each, one per 25 um of row and one at
each row end and macro edge).

.. list-table::
   :header-rows: 1
   :widths: 34 16 18 32

   * - Case (estimate)
     - Cells (um2)
     - Core (um2)
     - Core W x H (um)
   * - 20,000 cells at 0.10 um2
     - 2,000
     - 34,524
     - 227.6 x 151.7
   * - 25,000 cells at 0.15 um2
     - 3,750
     - 37,889
     - 238.4 x 158.9
   * - 48,000 cells at 0.15 um2
     - 7,200
     - 44,524
     - 258.4 x 172.3
   * - 48,000 cells at 0.20 um2
     - 9,600
     - 49,139
     - 271.5 x 181.0

The macros are 42% of the core in the middle case, so the outline moves little
with the cell count.

The RTL is frozen as of commit ``e1306d6``, the last change to ``rtl/``, which
the routed runs and the whole sign-off runs used. The frozen netlist at fill depth 3 has 23,302 cells,
and with its scan twins and taps it sets the outline:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Core
     - Die
   * - Width (um)
     - 241.38
     - 247.86
   * - Height (um)
     - 160.92
     - 165.24
   * - Area (um2)
     - 38,843
     - 40,957

After placement the cells and taps take 4,655 um2 besides 15,753 um2 of
macros, 52.5% of the core (run ``placed_depth3_resize_after_legal``). Repair, port buffers, the clock
tree and hold cells take the routed layout to 54% (``make vt-mix``). From the
freeze on, an RTL change needs a reason from a report, a review or a failing
test, and is recorded in runs/.

Placement of macros and units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

                  north: lkp_*, rsp_*, clk, rst_n
   +------+------------------------------------------------+-------+
   |      | [s0 h0|h1]  [s1 h0|h1]  [s2 h0|h1]  [s3 h0|h1]  |       |
   | fill |------------------------------------------------|       |
   | buf. |  lookup buffer, fill slots    bank muxes,      | out-  |
   |  and | [tag h0|h1] [imm h0|h1]        data register,  | put   |
   | rec. |  compare, clock root            scan           | queue |
   |      |------------------------------------------------|       |
   |      | [s4 h0|h1]  [s5 h0|h1]  [s6 h0|h1]  [s7 h0|h1]  |       |
   +------+------------------------------------------------+-------+
   west: fill_*        south: apb_*, scan_*           east: ren_*

The two macros of each pair face each other across a 12 um channel, the
west one mirrored (MY) and the east one as drawn (R0), so their pins meet in
the channel. Every macro stands upright. Turned on its side, the 0.048 um pin
pitch on M4 leaves no room for via access, and the M4 supply stripes would run
parallel to the M5 straps.

Pair sizes::

   slot or immediate pair  2 x 16.72 + 12 = 45.44 um wide, 42.0 um tall
   tag pair                2 x 33.25 + 12 = 78.50 um wide, 46.8 um tall
   row of four slot pairs  4 x 45.44 + 3 x 2.16 = 188.24 um

- Slot pairs 0 to 3 form the north row and 4 to 7 the south row, each row
  one halo inside its edge of the core. The bank mux of each slot sits at the
  mouth of its channel in the middle band.
- The tag pair and the immediate pair sit in the west half of the middle
  band, next to the lookup buffer and the fill's TAG and COMPARE logic. The
  compare and read-modify-write logic sits at the tag channel's two mouths.
- The fill buffer and recognizers form a column on the west edge by the
  decoders. Write data crosses the rows on M5 to M7, over the macros, which
  block only M1 to M4.
- The data register and scan sit in the east half of the middle band, where
  the eight slot buses converge. The output queue forms a column on the east
  edge.

In the middle case the core is 238.4 um wide, which leaves about 50 um beside
the 188.24 um macro rows for the two columns, and 158.9 um tall, which leaves
a middle band of about 70 um around the 46.8 um tag pair.

With R0 and MY only, the address and enable pins of every data macro are at
its top. In the north row they are at the far end of the channel, which is
the case that the compare-to-data estimate assumes. In the south row they
face the middle band, and the read data leaves at the far end instead. That
costs a few tens of picoseconds of wire on the read into the data register,
which starts 40 ps early with the macro clock (below).

The macros are placed by a script that finds them by instance name and
computes each position from the pair sizes above.

Keep-outs and channels
~~~~~~~~~~~~~~~~~~~~~~

- Each 12 um channel is a hard placement blockage and carries routing only,
  so no short rows are cut that would need taps of their own.
- Every macro has a 1.08 um (four-row) placement halo on its other sides.
  Between the backs of two pairs the two halos make a 2.16 um gap, which is
  also hard blockage.
- The core margin (above) holds no cells.

Routing layers
~~~~~~~~~~~~~~

Signals route on M1 to M7, and M8 and M9 carry power only. The macros block
M1 to M4, so M5 to M7 cross them. Pins on the west and east edges are on M4
and M6 (horizontal), and pins on the north and south edges on M5 and M7
(vertical). The east edge is the densest, with 837 pins over about 159 um, or
one pin per 0.19 um split between the two layers. Within each edge the buses
are placed in bit order, lowest bit at the north end of the west and east
edges and at the west end of the north and south edges, so that the abstract
view gives the integrator a fixed pin order.

Clock tree
----------

``clk`` enters at the middle of the north edge. The root-level clock gates
(lookup pipeline, data register and scan, output queue, fill path,
replacement state, register side) sit together near the centre of the core,
so their subtrees start from one point. ``apb_clk`` enters on the south
edge and has a small tree of its own for the APB side of the crossing. Stage
registers are gated by their load enables, and a load-enable gate is cloned
per flop cluster to keep the depth down. Flops and clock buffers use RVT cells.
Release 1.2 changes the tree: its load-enable gates are not copied, and its
clock buffers are LVT (Release 1.2: clock power and hold margin).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Target
     - Limit
     - Plan
   * - Skew over flops and macro clock pins
     - 80 ps
     - Macro pins about 40 ps before the flop mean
   * - Insertion delay, latest flop or macro clock pin at SS
     - 350 ps
     - Closed at 340 ps, since the tree moves 10 to 20 ps with small
       placement changes
   * - Hold buffers
     - 10% of cell area
     - About 4%, an estimate

The macros' clock pins are placed early in the skew window, about 40 ps before
the flop mean. This gives 40 ps to every macro-to-flop read path. It costs 40
ps on flop-to-macro setup, where the margins are large. The spread from the
earliest macro pin to the latest flop must stay within 80 ps, so flops may sit
at most 40 ps after their mean.

Insertion delay is the latest arrival at any flop or macro clock pin at SS,
which is how the block's insertion is handed to the integrator. The first
estimate of 320 to 360 ps straddled the limit. It adds the wire from the north
edge to the centre to a tree of about 7,000 flops and 20 macro pins below the
gates. The cloned load-enable gates keep the depth down. The macros are taken
off the clock before the register tree is built, and get a tree of their own
with the lead. The register tree spends no skew on data paths, and it is
evened out again on the routed wires, where its long branches come out faster
than its padded short ones. The routed layout reaches 337.9 ps at the latest
flop (run ``signoff_clock_final``).

The early macro clock does not cover the macros' 55 ps input hold at FF,
where the offset shrinks to about 5 to 20 ps and a short flop-to-macro path
arrives at about 43 ps against 55 ps plus 8 ps uncertainty. We budget one hold
buffer on each of about 1,100 macro input nets::

   tag write data              2 x 256 =   512
   fill ops and immediates      512 + 64 =  576
   addresses and enables                  ~ 40
   total                                 ~1,100 nets

At 25,000 cells that is about 4% of the cells. An HB1xp67 is 0.058 um2,
below the cell average, so by area the share is lower (1,100 x 0.058 = 64 um2,
under 2% of 3,750 um2). The limit is 10%. The hold-buffer area is measured
after hold repair at FF.

Idle power must be at most 15% of the full-load figure. With no lookup, fill or
APB traffic every root-level gate is closed, so only the tree above the gates
and the ungated crossing flops toggle. The ratio is taken from measured
activity of the idle and sustained runs.

Cells are RVT by default. Timing repair may use LVT logic cells, and SLVT only
where LVT does not close a path, up to 25% of cells.

Power grid
----------

The rails are on M1 and M2. Straps run on M5 and M6, and over each macro the
M5 straps cross the macro's horizontal M4 supply stripes and connect to them.
The mesh that carries current across the block is on M8 and M9. Current is fed
at points every 40 um along each M9 strap, where the compute die's next grid
layer would cross them. The mesh pitch starts at 20 um and is set by the first
IR-drop run.

Static IR drop stays within 3% per rail at full activity. At 0.63 V (SS) that
is 0.03 x 0.63 = 18.9 mV on VDD and 18.9 mV on VSS. The macro power is an
estimate given by the specification, since the macros are abstract::

   256x64 macro   2 mW / 0.63 V = 3.2 mA,   x 18 = 57.1 mA
   64x256 macro   3 mW / 0.63 V = 4.8 mA,   x  2 =  9.5 mA
   macros                                       = 66.7 mA

A row of four slot pairs draws 8 x 3.2 = 25.4 mA over about 188 by 42 um,
which is the densest load in the block, and the M9 straps over the north and
south rows are the ones to check first. The standard-cell current comes from
the sustained run's activity. The 3% is this level's share. At the die the
drop of the die's own grid adds to it.

Release 1.1: defeature bits
---------------------------

Release 1.1 adds CTRL bits 1 (MOVE_ELIM_DISABLE) and 2 (ZERO_IDIOM_DISABLE),
as Interface of the micro-op cache, Defeature bits, states them. It is the
first change to the signed-off block, and it is made as a functional ECO on
the routed database of release 1.0. The frozen RTL, testbench and model stay
as they are, and the change to each is a patch that make applies to a copy.

The bits clear the stored marks as a line enters SCAN, not inside the scan.
A mask at the scan's inputs would change the fan-in of every tag bit of the
output queue, 832 flops (26 bits of each of 8 ops in each of four lines)
behind the block's tightest logic, while a mask at the data register touches
only its 16 mark flops:

- ``uoc_apb_registers`` gets two flops beside LOOKUP_DISABLE, on the same
  gated register clock, written by a CTRL write and cleared by ``rst_n``. The
  CTRL read data gets them as bits 1 and 2.
- ``uoc_data_read`` loads ``line_zero_marks`` and ``line_move_marks`` through
  an AND with the inverted bit, so each of the 16 mark flops gets one gate.

The new paths run from the two flops in the APB registers (near x = 125 um,
y = 56 um) to the 16 mark flops of the data register (x = 160 to 205 um,
y = 62 to 84 um), about 60 to 110 um, in a whole cycle. At SS a buffered
wire of that length and one gate take about 150 ps, far inside 1,176 ps. The
mark flops' own paths from the tag data stage gain one gate, about 15 ps at SS.

The ECO is a script on the release 1.0 final database, one saved database a
step:

1. Synthesis of the patched RTL with the release 1.0 settings. Each
   register, clock gate, macro input and output port of the new netlist is
   held against the release 1.0 synthesized netlist, by instance name and
   pin. It is changed when it is new, or when its fan-in cone, traced to
   registers, ports, macro pins and ties, differs in structure and either
   reads other leaves or simulates differently on random patterns.
   Restructured logic that reads the same leaves and simulates alike counts
   as unchanged, since synthesis is free to remap logic that the patch did
   not touch. Register outputs are taken from the routed database by instance
   and pin. A gate of a changed cone whose structure equals a release 1.0
   gate, or whose simulated function does over the same leaves, is taken from
   the layout where its net still stands, and the rest is copied in. Gates
   whose loads have all gone are swept. The sign-off equivalence check then
   proves the result against the patched netlist.
2. Placement of the new cells in free sites, with every start cell locked.
   Only the filler cells under a new cell are taken out, and the gaps around
   it are filled again.
3. The two new flops are scan flops (``SDFHx1``). Each takes the clock leaf
   net and the scan enable of the nearest register that synthesis clocks from
   the same gated register clock as LOOKUP_DISABLE, and follows that
   register in its scan chain, so one chain grows by two flops.
4. Incremental global and detailed routing of the nets whose pins changed,
   repair of only the paths that the change broke, fill, and the DEF, GDS and
   netlists. Repair adds a delay cell in front of an end that misses hold and
   resizes no start cell. A new cell reads an existing signal from the net of
   its buffer tree nearest to it, so that the trunk of a port or reset keeps
   its load and wires.

The new flops are written from the APB side's held address and data, under
the synchronized request, like LOOKUP_DISABLE, so the qualified crossing of
the held access already covers them. Their two sinks add about 1 fF to a leaf
net of the register tree, which the clock report on the ECO layout measures
against the insertion and skew limits.

The ECO run (``eco_defeature``) copied 57 gates and the two flops, swept 27
gates, rerouted 174 nets and needed no hold repair. The worst setup path
through the new cells has +457.5 ps at SS, the latest clock pin moved from
337.9 to 338.6 ps, and block setup and hold stayed at +65.2 and +4.1 ps in
sign-off (run ``signoff_defeature``). The record is Defeature ECO of release
1.1.

The release layout has no spare cells, so the ECO is a placement ECO, not a
metal-only one. The sign-off configuration of release 1.1 keeps the pins,
pin order, outline, placement and clock tree of release 1.0, with the swept
gates, the filler cells taken out and the added clock sinks listed as its
exceptions.

Verification and sign-off
-------------------------

The reference model and the self-checking testbench are written from
Interface of the micro-op cache alone, independently of the RTL. The
testbench checks every response and every tagged line against the model, and
every test runs on the RTL and on the netlists. Tests are selected by the
plusarg ``test``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Test
     - Covers
   * - ``workload``
     - Sustained hit stream of full lines. Prints ``FIGURE ops_per_cycle``
       (ops transferred to rename over the cycles from the first to the last
       transfer of the window, at least 8) and ``FIGURE
       lookup_latency_cycles`` (largest accept-to-port latency without
       back-pressure, at most 6). It also gives the full-load activity
   * - ``idle``
     - Clock running with no traffic, for the idle activity
   * - ``random``
     - Two seeds of mixed lookups and fills, back-pressure, flushes, drops
       after misses, evictions and duplicate fills
   * - ``invalidate``
     - Flash invalidate against lookups and fills at every stage
   * - ``fill_lookup``
     - Fill against lookup on one set, slot reservation, latency with fills
       waiting, fills back to back
   * - ``resets``
     - Each reset alone in mid-traffic, a transfer offered at the first reset
       edge, an access in the first cycle after each reset ends
   * - ``apb``
     - Registers, errors, core-reset pulses of 1 to 3 cycles at every phase of
       an access. From release 1.6 also the back-to-back reset sweep: a write
       and a read, core resets of 1 to 6 cycles at every ``clk`` edge across
       the setup and access phases
   * - ``scan``
     - Directed dependence-scan and recognizer cases
   * - ``miss_flush``
     - Older hits kept under back-pressure after a miss, flush at every
       position
   * - ``defeature``
     - Release 1.1. Writes of CTRL bits 1 and 2, alone and together, during
       a hit stream and during fills, with every line around each write
       checked against the reference, read-back, core reset in mid-traffic,
       and tagging restored without an invalidate

The sign-off command is configured for the one level, ``uoc``, with the
specification's limits. It checks the testbench on RTL and netlists, coverage
and mutants, equivalence, the clock-domain crossing, setup and hold in both
modes at SS and FF with extracted parasitics and 5% OCV, port budgets and
skew at port registers, slew, capacitance and fanout, placement, routing,
antennas, the power grid and static IR drop, and DRC and LVS.

Short project scripts cover the rest:

- A scan-shift simulation through each of the 16 chains.
- A four-state simulation in which no control output is unknown after reset.
- A four-state simulation of the root clock gates and macro chip enables in
  reset and in idle cycles (below).
- The floorplan check (utilization, keep-outs, pin sides, macro orientation,
  chains, routing layers), held in CI against the placed design and the
  flow's settings.
- Skew and insertion delay, with the insertion at every macro clock pin beside
  the flop spread. This is the clock report handed over.
- Hold-buffer area, Vt mix, and idle-to-full power from measured activity.

The block is one flat level, so no flat-timing script across a hierarchy is
needed.

Figures in this plan that come before a run are estimates. runs/ records
each run and the figures that replace them, and the README gives the current
ones.

CI runs the lock, design and testbench checks, the flow through global
placement, the early sign-off checks on the placed database, the floorplan
check and equivalence of the last netlist of that flow to the RTL. The full
build to GDS and the complete sign-off run outside CI, and every miss stands
in the pending list with its figure until it is closed. The review of this
plan, with the test or run that covers each finding, is kept in Design
review of the plan.

Unknown values and the equivalence proof
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The proof that the synthesized netlist equals the RTL takes the RTL's unknown
values (x) as don't-care. Synthesis may give such a value any level, so the
proof is sound only while no reachable state selects one. We found every x by
reading each array select, case statement and constant in the RTL, and the
reference that the proof builds from the RTL holds these and no others:

.. list-table::
   :header-rows: 1
   :widths: 18 24 30 28

   * - Module
     - Signal
     - Source of the x
     - Why it is never selected
   * - ``uoc_fill_path``
     - ``head_addr``, ``head_last``, ``head_ops``, ``head_imm``
     - ``read_pointer`` is 2 bits wide and the buffer has ``FILL_DEPTH`` = 3
       entries, so a pointer of 3 reads past the last entry
     - Pointer invariant
   * - ``uoc_output_stage``
     - ``head_line``, loaded from ``store_line[store_read_pointer]``
     - ``store_read_pointer`` is 2 bits wide and the store has ``StoreLines``
       = 3 entries
     - Pointer invariant
   * - ``uoc_tag_lookup``
     - ``victim[0]``
     - The index ``{1'b1, victim[2], victim[1]} - 1`` is 3 bits wide and
       could name an eighth bit of the 7-bit tree
     - The index's top bit is a constant 1, so the index lies between 3
       and 6
   * - ``uoc_apb_registers``
     - ``request``, ``lookup_disable``, from release 1.1
       ``move_elim_disable`` and ``zero_idiom_disable``, from release 1.3
       ``count_freeze`` and from release 1.6 ``access_open``
     - Each if/else chain becomes a select whose default arm is x
     - That arm is taken only when no branch loads the register, and the
       register then keeps its value

The SRAM macros enter the proof as black boxes from their library views, so
the x that their simulation models drive while ``ce_in`` is low is not part of
it. Every case statement in the RTL has a default, and no RTL line assigns x.

Pointer invariant
^^^^^^^^^^^^^^^^^

Each pointer of the fill buffer and of the output store stays below its
array's entry count:

- ``read_pointer`` and ``write_pointer`` of ``uoc_fill_path`` below
  ``FILL_DEPTH``.
- ``store_read_pointer`` and ``store_write_pointer`` of ``uoc_output_stage``
  below ``StoreLines``.

Reset clears all four, as do a flash invalidate (fill buffer) and a flush
(output store), and each advances only through its module's ``advance()``,
which wraps from the last entry to 0. The write pointers select no read data,
but they share ``advance()`` with the read pointers and are held to the same
bound.

A checker bound into ``uoc_fill_path`` and ``uoc_output_stage`` examines each
pointer whenever it changes, from the first edge that samples ``rst_n`` low. A
pointer that is unknown or has reached its entry count ends the run at once
with a BENCH FAIL line and a nonzero exit status. The checker is part of every
run of the project's own testbench targets (``make -f tb/bench.mk bench`` and
``make pointer-check``). The sign-off command's testbench run leaves it out,
because its design check rejects a testbench that reaches inside the design.
``make pointer-check-fault`` runs the testbench on two copies of the RTL, one
whose fill buffer and one whose output store wraps its pointers one entry
late, and passes only when each run stops on this check. CI runs both
targets.

The invariant is shown by simulation and not proved. The checker binds to
the RTL modules, so the testbench runs on netlists, where these modules are
flattened away, do not carry it.

Clock gate and macro enable check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make gate-check`` holds the root gates and the macro chip enables to the
rules in Clock gating and macro enables in idle and reset. Its top,
``tb/gate_check_tb.sv``, starts the block from all X in the four-state
simulator and drives a reset of 8 cycles, two APB accesses, three fills, two
hits and a miss, three and then six fills back to back with missing lookups
held on ``lkp_valid``, and a reset of 4 cycles with three lines held in the
queue and a fill in the buffer. It works out the phase of each cycle from the ports
alone, and checkers bound into every ``uoc_clock_gate`` and SRAM wrapper
report:

- a root gate whose clock does not rise from 0 to 1 at an edge that samples
  ``rst_n`` low,
- a root gate whose clock leaves 0 in an idle cycle,
- a chip enable that is not 0 in an idle cycle, or at an edge of a reset after
  its first,
- a register with a reset behind a gate that is unknown when ``rst_n`` rises,
- a last root gate edge or last chip enable more than 9 cycles after the last
  request, the tail derived in Clock gating and macro enables in idle and
  reset.

The tail is printed after each phase with traffic. A rise from 0 to X counts
as no edge. The run also fails unless checkers were
bound to 6 gates and 20 macros, every idle window was reached and the
longest tail reached the derived 9 cycles. It runs on
the RTL of release 1.0 and on the patched RTL of release 1.1.

``make gate-check-fault`` runs the check on four copies of the RTL, three
with one of the mutants that survived the sign-off command's draw at seed 4
and one with a fill gate held open too long, and passes only when each run
fails with its own message:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Expected message
   * - ``lookup_issue`` stuck at 1 in ``tag_enable`` (``uoc_tag_lookup``), so
       both tag macros are enabled in every cycle
     - ``...g_half[0].u_tag_ram chip enable is 1 in reset``
   * - ``rst_n`` stuck at 1 in the ``~rst_n`` of ``queue_clock_enable``
       (``uoc_pipeline_control``)
     - ``...u_cg_queue passed no clock edge in reset``
   * - ``rst_n`` inverted in the ``~rst_n`` of ``fill_clock_enable``
       (``uoc_pipeline_control``)
     - ``...u_cg_fill passed no clock edge in reset``
   * - ``fill_pending`` in ``fill_clock_enable`` kept for 3 more cycles
       through a shift register (``uoc_pipeline_control``)
     - ``tail of 12 cycles after six fills back to back with missing
       lookups, over the derived 9``

CI and ``make signoff`` run both targets. The sign-off command's testbench
cannot carry this check, for the same reason as the pointer check, so its own
draw at seed 4 still counts the three mutants as survivors. The delayed fill
gate stays inside the 16-cycle window, so only the limit on the tail catches
it.

Release 1.2: clock power and hold margin
----------------------------------------

Release 1.2 lays out release 1.1's function again from synthesis, on release
1.1's outline, pins, pin order and M8/M9 supply mesh, to win back clock
power, insertion delay and hold margin, and to leave spare cells and a port
strip. The starting figures are those of the release 1.1 layout, measured
with ``make clock-measure`` and ``make power-ratio`` on the sign-off run
``signoff_defeature`` (Clock network and hold margin of release 1.1, in the
run records).

Where release 1.1 spends its clock power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At full load the clock network takes 3.585 mW of the 12.528 mW of
standard-cell power (TT, sign-off extraction):

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Full load (mW)
     - Idle (mW)
   * - Tree behind the root gates
     - 180
     - 1.917
     - 0.000
   * - Clock gates (6 root, 543 load-enable)
     - 549
     - 0.978
     - 0.002
   * - Tree to the macros
     - 31
     - 0.540
     - 0.540
   * - Tree to the registers and the root gates
     - 31
     - 0.140
     - 0.140
   * - ``apb_clk`` tree
     - 8
     - 0.010
     - 0.010

Synthesis gives 200 load-enable gates, and the tree builder copied them 343
times, one copy for each cluster of flops, so that a copy drives its flops
directly. Every copy puts its 2.06 fF clock pin on the tree behind the root
gates, which toggles whenever the root gate is open: those pins take 0.761 mW
of the tree's 1.355 mW switching, against 0.251 mW of wire. The copies' own
internal power is another 0.48 mW. The copies are the largest part of the
clock power that the layout controls.

The latest clock pin (338.6 ps at SS) is a free-running flop of the register
side, nine cells from the port. The tree builder balances every branch to the
deepest one, the output queue and fill path behind root gates at the centre,
and pads the shallow ones: five buffers above the root gates of the data,
lookup, replacement and register-side branches. The macro pins lead the flop
mean by 31 to 40 ps.

Of the 29 ends under 10 ps of hold at FF, 28 are scan hops between chain
neighbours whose flops sit under different load-enable copies, with up to
33.9 ps of skew between the two leaves. The chains were stitched by location
alone. The other is the input ``fill_ops[505]`` at 8.0 ps. No end misses 10 ps
at SS.

Clock tree
~~~~~~~~~~

We tried the tree's options on the release 1.0 placed database, which has the
same placement as release 1.1 (Clock tree trials for release 1.2, in the run
records). Each trial built the register tree alone and ran the power ratio's
workload on the result, with wires estimated from placement:

.. list-table::
   :header-rows: 1

   * - Trial
     - Gates
     - Latency at SS (ps)
     - Register tree power (mW)
   * - Release 1.1 settings
     - 549
     - 377 to 395
     - 2.66
   * - Root gates at their flops' centroids
     - 549
     - 413 to 432
     - not measured
   * - Smaller clusters (32 sinks)
     - 889
     - 394 to 416
     - 2.81
   * - No load-enable copies
     - 206
     - 395 to 411
     - 2.17
   * - No copies, LVT clock buffers
     - 206
     - 348 to 370
     - 2.07
   * - Copies, LVT clock buffers
     - 521
     - 340 to 355
     - 2.93

Release 1.2's tree follows the two trials that pay:

- The load-enable gates are not copied. Each of the 200 gates drives leaf
  buffers for its flops, which cost less than the copies' clock pins and
  latches. The register tree's power falls by about 0.5 mW (19%), and the
  leaf buffer adds one level behind each gate.
- The clock buffers are LVT. Each stage is about a tenth faster, so the tree
  comes out about 40 ps earlier than with RVT buffers, which pays for the
  added level. Their leakage is a few microwatts at TT, and the flops and
  clock gates stay RVT (the only sequential view read).
- The root gates stay together at the centre. At their flops' centroids the
  trunk to the far gates is longer than what the branches save, and every
  branch is balanced to the latest.
- Leaves keep the tree builder's 64 sinks and 37.5 ps slew. A 60 ps slew aim
  or smaller clusters gave more buffers and more power.
- The macros keep their own tree and their lead of about 40 ps on the flop
  mean at SS. The lead protects the macro inputs' hold at FF (55 ps of hold in
  the macro views), and the hold-cell area was budgeted on it, so it stays.
  The whole macro tree is LVT, its delay chain included, so that the lead
  scales from SS to FF as the register tree does. At FF release 1.1's lead
  was 8.9 to 22.5 ps, and hold repair then touched 15 macro inputs. The lead
  at FF must stay at least 8.9 ps, and ``make clock-measure`` reports it with
  the macro-input hold ends.
- One leaf buffer drives both macros of a facing pair, whose clock pins stand
  about 15 um apart across the channel. A trial on release 1.0's placement
  gave 17 cells and 838 um of wire, against 29 cells and 989 um with a leaf
  buffer for each macro. This is also the idle saving (below).

With placement-estimated wires the trials put the latest pin about 25 ps
earlier than release 1.1's (370 against 395 ps). Release 1.1's routed tree
came out 56 ps earlier than its estimate, so we expect about 310 ps at SS
once routed, which is above the aim of 300 ps. The padding above the shallow
root gates remains, because the tree builder balances every branch to the
deepest. Removing it would need a hand-built trunk that delays the deep
branches' gates less than the shallow ones', which the tree builder does not
balance (branches behind a listed net are left as they are).

We keep the aim of 300 ps, and the first layout measures how far the tree is
from it. If it misses, the next attempts are, in order: non-default rules on
every level of the register tree, which cuts the wire resistance of the long
branches to the queue and fill columns; and the queue and fill gates moved
toward their columns while the others stay at the centre, so that the
deepest branches get shorter without lengthening the trunk to the shallow
ones. An aim that three attempts miss is listed as pending with its best
figure.

Hold margin
~~~~~~~~~~~

Within each chain, the flops behind one load-enable gate now follow each
other, in the order in which the chain's location order first reaches the
gate. A scan hop then crosses between two gates' leaves only where the gate
changes. Without copies, flops behind one gate share its leaf buffers, so
most hops see the skew of one small subtree. Hold is then repaired to 12 ps
after the tree, 14 ps on global routes and 12 ps after detailed routing
(release 1.1: 5, 10 and 2 ps). In release 1.1 the hold cells took 5.11% of
cell area. The first routed run repaired 1,181 scan ends, 546 data ends and
15 macro inputs (First clock tree, routing and GDS, in the run records), so
the raised margin applies to all of these. One HB1xp67 (0.058 um2) more on
each of about 1,740 ends is about 100 um2, which would take the share to
about 7%. Grouping the chains takes most scan ends out of that count, since a
hop within one gate's leaves sees only that subtree's skew. If the share
still exceeds 7%, the higher margin is kept for the scan ends only and the
data ends return to release 1.1's margins.

Grouping costs scan wire where a gate's flops spread over the chain's strip.
The stitch stage reports each chain's Manhattan length grouped and in
location order. We bound the growth of all chains together at half again
(1.5 times), since the added wire matters to global routing as a whole, in
the middle band that the port strip narrowed. The first release 1.2 layout
gave 28,600 um against 19,300 um in location order (1.48 times, about 2% of
the block's wire), with single chains of the register side and the output
queue up to 4.1 times longer, and gate changes down from about 400 to about
40 a chain.

Aims
~~~~

Each aim is measured on release 1.2 by the script and settings that gave
release 1.1's figure. The sign-off command's figures are goals of
``signoff/uoc_clock_power.toml``; the others are limits of the project's
scripts.

.. list-table::
   :header-rows: 1

   * - Aim
     - Release 1.1
     - Release 1.2
     - Held by
   * - Clock network power at full load, TT, as ``make power-ratio`` splits it
     - 3.585 mW
     - at most 3.05 mW (85%)
     - ``make clock-power-compare``
   * - Standard-cell power at full load
     - 12.528 mW
     - below 12.528 mW
     - ``make clock-power-compare``
   * - Standard-cell power idle
     - 0.767 mW
     - at most 0.767 mW
     - ``make clock-power-compare``
   * - Clock power by the sign-off command
     - 2.990 mW
     - at most 2.54 mW (85%)
     - goal ``clock_power_mw``
   * - Standard-cell power by the sign-off command
     - 10.384 mW
     - below 10.38 mW
     - goal ``cell_power_mw``
   * - Latest clk pin at SS
     - 338.6 ps
     - at most 300 ps
     - ``make clock-report``
   * - Skew over flops and macro pins
     - 52.9 ps
     - at most 80 ps
     - ``make clock-report``
   * - Hold slack, func and shift, SS and FF
     - +4.1 ps
     - at least +10 ps
     - goals ``hold_slack_*``
   * - Hold cells
     - 5.11%
     - at most 7% of cell area
     - ``make hold-area``
   * - Setup slack, func, SS
     - +65.2 ps
     - at least +50 ps
     - goal ``setup_slack_func_SS_ns``

Idle power is what the ungated trees and the free-running flops take, with
leakage. Release 1.2 adds leakage: 2,592 spare cells, LVT buffers on the
ungated trees and more hold cells. At TT the whole block's leakage was 9 uW
in release 1.1, so these add a few microwatts. The macro tree with one leaf
buffer for each pair saves about 12 buffers of internal power and 15% of its
wire, a few tens of microwatts, which covers that. The idle aim therefore
stays at release 1.1's figure.

The 85% is counted on the whole clock network, so that a saving in one part
cannot hide behind a loss in another. The sign-off command prices the clock
with its own activity and extraction, so its figure is smaller than the
script's, and both must fall by the same share. Setup keeps 50 ps, so that
margin is not traded for power.

Result
~~~~~~

The signed-off layout (run ``signoff_clock_power``, record Clock power and
hold recovery, release 1.2) meets every aim but one:

.. list-table::
   :header-rows: 1

   * - Aim
     - Release 1.2
     - Met
   * - Clock network power, 85% of 3.585 mW
     - 2.961 mW (82.6%)
     - yes
   * - Standard-cell power, full load and idle
     - 11.922 and 0.639 mW
     - yes
   * - Sign-off clock power, 2.54 mW
     - 2.469 mW
     - yes
   * - Latest clk pin at SS, 300 ps
     - 303.2 ps
     - no
   * - Skew, 80 ps
     - 46.2 ps
     - yes
   * - Hold, 10 ps in both modes at SS and FF
     - +15.0 ps at FF, +30.0 ps at SS
     - yes
   * - Hold cells, 7%
     - 4.16%
     - yes
   * - Setup at SS, 50 ps
     - +87.2 ps
     - yes

The latest pin was tried five more ways after the first layout (the run
record lists them), and the best, with leaf clusters of 64 sinks, is 3.2 ps
over. It stays on the pending list. Leaf clusters of 64 were not in the plan:
the tree builder does not fill its clusters behind a gate to 64 by itself,
and asking for it saved 0.1 mW and a few picoseconds in a trial. Setup is
repaired to 60 ps after the tree, because a path between a padded and an
unpadded branch loses up to 50 ps there, and the hold patch after detailed
routing repeats until no end is left, at 16 ps, because sign-off's
extraction reads the input ports 3.5 ps below the router's.

Release 1.2: spare cells
------------------------

Release 1.2 carries groups of spare cells, so that a later functional change
can be made in metal alone. The groups stand on a regular grid over the
standard-cell area. They are placed after global placement and scan
stitching, in the stage ``spares`` (database ``9_spares``), and detailed
placement legalizes them with everything else. The group and the grid are
sized so that release 1.1's ECO could have been built from the spares near
the registers that it changed.

Group
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Kind
     - Cell
     - Count
   * - Two-input gates
     - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - 4 each
   * - Inverter
     - ``INVx1``
     - 3
   * - Buffer
     - ``BUFx2``
     - 1
   * - Delay cell
     - ``HB1xp67``
     - 2
   * - AND-OR-invert
     - ``AOI22x1``
     - 1
   * - Two-input mux
     - ``AO22x1``, with one of the inverters on the select
     - 1
   * - Scan flop
     - ``SDFHx1``
     - 1
   * - Tie cell
     - ``TIELOx1``
     - 2

All cells are RVT (``_ASAP7_75t_R``), since flops exist in RVT alone in this
flow. The library has no mux cell, so the AO22 stands in for one. The group
has no XOR2, because release 1.1's change needed none. A group has 27 cells
and 2.45 um2.

Every input of a group, the flop's clock included, is tied low through one of
its two tie cells in turn, and every output is left open. The gates, tie
cells and tie nets are dont_touch, so repair neither resizes nor buffers
them. The flop is not, because a dont_touch flop stops the clock tree builder
(ODB-0370). With its clock tied low, the flop is no sink of any tree, and it
is in no scan chain, since the chains are stitched before the spares are
placed. Cells are named ``spare_<column>_<row>_<kind>_<index>`` (for example
``spare_9_5_nand2_3``), and each tie net after its tie cell.

Grid
~~~~

The pitch is 15 um in both directions, and the grid is centred on the core:
16 columns by 10 rows, 160 points. Each point is snapped down to a site and a
row, and its group fills a footprint 2.7 um wide and four rows (1.08 um)
high, row by row from that corner. A footprint that meets a macro with its
1.08 um halo, a placement blockage (the channels, and a port strip where the
floorplan has one) or the core edge moves to the nearest free spot within
half a pitch. The spots are searched on a 0.54 um raster by Manhattan
distance, the nearer row first and the lower one on a tie. A point with no
free spot in that range is dropped.

On the release 1.2 floorplan 64 points fall inside the two macro rows and are
dropped, which leaves 96 groups: 2,592 cells and 235.1 um2. In the routed
layout of the development run ``sparesdev`` that is 4.3% of the
standard-cell area (5,508 um2 with the spares, without fill and taps), and
1.1% of the design area with the macros (21,355 um2).

Derivation from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's ECO (Defeature ECO of release 1.1) added 57 gates and 2 flops
and changed 20 registers: the 16 mark flops of ``u_data_read``,
``response_data[1]`` and ``response_data[2]``, and the two new CTRL flops.
``make spare-demand`` reads the ECO's edit script, follows each new gate to
the changed registers that it feeds, and counts it in the group's classes:

- An inverter, a buffer, or a two-input NAND, NOR, AND or OR is one cell of
  its kind.
- Any other gate with n inputs is n - 1 two-input gates, with the group's
  inverters for polarity (an OA332 takes 7). An AO22 or OA22 is an AOI22 and
  an inverter.
- Each new flop is a spare flop, and each changed register may need one delay
  cell for hold.

That gives 108 two-input gates, 11 inverters, 2 flops and 20 delay cells,
kept in ``flow/clock_power/spare_demand.tsv``. Of the two-input gates, 92
serve the four APB registers and 16 the mark flops.

The change counts as covered when every one of these cells can be given a
spare of its own class, in a group whose centre lies within 25 um
(Manhattan) of one of the registers that the cell feeds, and no spare serves
two cells. This is a matching for each class, and the check solves it as
such.

The APB registers lie in the band of about 14 um between the south macro row
and the two immediate RAMs, so the number of groups in their reach depends on
how the grid rows fall across that band. The two-input gates set the size. We
tried these grids, counting the two-input gates served (of 108) on release
1.1's routed layout (run ``signoff_defeature``) and on release 1.2's global
placement (run ``sparesdev``):

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 16 17 17

   * - Pitch
     - Two-input gates a group
     - Groups
     - Area
     - Release 1.1
     - Release 1.2
   * - 15 um
     - 8
     - 96
     - 168 um2
     - 80
     - not run
   * - 15 um
     - 12
     - 96
     - 202 um2
     - 106
     - not run
   * - 15 um
     - 16
     - 96
     - 235 um2
     - 108
     - 108
   * - 17 um
     - 16
     - 77
     - 189 um2
     - 108
     - 96
   * - 18 um
     - 24
     - 54
     - 170 um2
     - 102
     - 106
   * - 20 um
     - 28
     - 48
     - 168 um2
     - 90
     - 72

The inverters, flops and delay cells were covered in every trial but the
20 um one. We took 15 um with 16 two-input gates, the smallest trial that
covered the change on both layouts. The n - 1 count is pessimistic, because a
change made by hand would use the AOI22 and the mux for some of the AND-OR
gates, and it is what puts the spare area near 5% of the standard-cell area.

Spare-cell check
~~~~~~~~~~~~~~~~

``make spare-check BUILD=build/clock_power`` reads the routed DEF with the
LEFs and passes when:

- every grid point that the rule keeps holds a whole group (every kind, count
  and cell as above), and no group stands anywhere else,
- every cell lies within 5 um of its group's footprint, since legalization
  and the clock tree's buffers push spares aside (up to 4.0 um in
  ``sparesdev``),
- every spare input is on a net driven by a tie cell of its group, and no
  spare output is on a net,
- the matching above serves all of release 1.1's cells, with its registers
  found by name in the layout.

The stage and the check each compute the grid by the rule above, so a change
to the rule must go into both. ``make spare-check-fault`` passes only when the
check fails on a copy of the layout without its first group, and on a copy
with a spare output on a signal net, each for that reason.

In ``sparesdev``, run through routing with the release 1.2 stages then in the
repository and a detailed placement that reads ``9_spares``, every group came
through detailed placement, the clock tree, hold repair, routing and fill
with the same cells and masters, no spare moved more than 4.0 um, and the
check and its two failures passed on the routed DEF. The tree builder counted
7,418 and 82 sinks on ``clk`` and ``apb_clk``, the registers alone. The
placed netlist with the spares passed both equivalence jobs (``make
equiv``), the scan-chain report held 7,500 flops and no spare, and the
floorplan check passed on the placed DEF. No ECO was made on the spares.

On the release 1.2 layout itself (run ``clock_power``, with the port strip),
``make spare-check`` found the 96 groups whole on their 96 grid points, every
input tied and no output connected, and matched all of release 1.1's ECO
within 25 um: 108 two-input gates, 11 inverters, 2 flops and 20 delay cells.
The spares take 235 um2, 4.4% of the 5,345 um2 of standard cells.

Release 1.2: port strip
-----------------------

In release 1.1 every north port sits over the north macro row, whose halo
reaches the core edge, so the nearest site to ``lkp_addr``, ``clk`` and
``rst_n`` is about 46 um of wire from the pin. A Liberty pin capacitance
cannot stand for that wire, and the hand-off model is 2.3 ps optimistic in
hold at ``lkp_addr[47]`` at FF, whose net carries 10.4 fF before its first
cell. Release 1.2 therefore leaves a strip of standard-cell rows between each
port edge and the macros next to it, and places every port's first or last
cell in that strip next to its pin.

Ports per edge
~~~~~~~~~~~~~~

Pin positions are those of release 1.1, on the 247.86 by 165.24 um die. Each
port cell is the buffer that ``buffer_ports`` puts on it, ``BUFx3`` (0.324 um,
six sites, one 0.27 um row).

.. list-table::
   :header-rows: 1
   :widths: 12 38 12 16 22

   * - Edge
     - Group
     - Ports
     - Pitch (um)
     - Rows of port cells
   * - North
     - ``lkp_*``
     - 51
     - 1.69
     - 1 (19% of the row)
   * - North
     - ``clk``, ``rst_n``, ``rsp_valid``, ``rsp_hit``
     - 4
     - 4.96
     - 1
   * - South
     - ``apb_*``, ``scan_en``, chain 15
     - 86
     - 0.47
     - 1 to 2 (70% of a row)
   * - South
     - Chains 0 to 14
     - 30
     - 6.1 to 7.1
     - 1
   * - West
     - ``fill_*``
     - 629
     - 0.253
     - column of 1 to 2 cells (0.65 um)
   * - East
     - ``ren_*``
     - 837
     - 0.190
     - column of 2 cells (0.65 um)

Strip width
~~~~~~~~~~~

- Port cells need at most two rows, at the APB and scan group in the middle
  of the south edge. On the west and east edges they need a column 0.65 um
  wide, and the fill and queue columns (23.9 and 29.2 um) already give them
  rows along the whole edge.
- The north and south pins are on M5 and M7 and drop straight onto their
  cells. A port net leaves the strip inward over the macro row on M5 to M7,
  which the macros leave free, so the strip carries no routes along the edge
  beyond the short jog to a cell.
- Strip rows run the whole core width, so they get their taps at 25 um and
  their end caps like every other row, and the M1 and M2 rails follow them.
  In the development run the north and south strips had 61 taps and end caps
  each.

We take eight rows (2.16 um, ``port_strip``), which is the core margin and
the gap between the backs of two pairs. Two rows hold the port cells, and the
other six are room for what global placement and repair put beside them. The
macro rows move
inward by that much, so the north row stands at y = 117.84 um (120.00 before)
and the south row at 5.424 um (3.24), snapped to the 0.048 um track grid.

The middle band shrinks from 74.76 to 70.42 um. Above and below the tag pair
that leaves 9.65 um of rows between the two halos (35 rows), against 11.82 um
(43 rows) before, for the compare and read-modify-write logic at the tag channel's
mouths and the bank muxes at the slot channels' mouths. The channels keep
their 12 um width and the macros' height, and only their outer mouths now
open onto the strip's halo instead of the core edge. If the band needs the
height back, the strip can come down to four rows, since the development run
left its rows 64 to 90% empty.

Placing the port cells
~~~~~~~~~~~~~~~~~~~~~~

Detailed placement of release 1.2 reads ``9_spares`` and adds the port
buffers. Each port's one cell then goes to the free site nearest its pin
inside the strip of the pin's edge, with taps, end caps and the cells
already placed there counted as taken, before repair and legalization.

- The cell is FIRM, so the legalizer does not move it.
- The cell and the port net are dont_touch, so repair does not size, move or
  remove the cell, nor put a buffer of its own between the pin and the cell.
  In release 1.0, where nothing held them, ``lkp_addr[47]`` ended with no
  buffer and an 82 um net straight to two flops.
- A port whose net has more than one cell after ``buffer_ports`` stops the
  stage.

The rules for special ports:

- Scan ports are placed like any other. ``scan_in`` gets its own buffer, and
  the last cell of ``scan_out`` is the buffer that ``buffer_ports`` puts
  after the stitching buffer.
- An output held constant gets no buffer, so its tie cell is its last cell
  and must stand in the strip like a buffer. The netlist has no such output.
- ``clk`` and ``apb_clk`` get their tree's root buffer as their first cell
  with the clock tree, which must place it in the strip next to the port,
  keep it the only cell on the port net, and make it FIRM and dont_touch.
  Before the tree the check lists them and does not hold them.
- ``apb_paddr[1:0]`` and ``apb_penable`` reach no cell, so there is nothing to
  place.

A cell must stand inside its strip, and its centre within 5 um of its pin
(``port_reach``, Manhattan). That is the 3.24 um core margin of the west and
east edges, a cell and a half, and half a row, with a little over 1 um to
spare. ``make check-floorplan`` holds this on release 1.2 layouts, together
with no macro or halo in any strip and every row position of each strip
covered along its whole length. ``make check-floorplan-fault`` also fails
copies with the buffer of ``lkp_addr[47]`` moved 40 um south and with slot 0's
west macro moved into the north strip.

Result
~~~~~~

In the development run ``stripdev`` (release 1.1's patched RTL, the release
1.2 stages with the spare cells, through detailed placement), the check and
its three failures passed, and the floorplan check on release 1.0 gave the
same output as before. Distance from each pin to the centre of its port
cell, with release 1.0's placed layout beside it:

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - Edge
     - Port cells
     - Release 1.0, farthest (um)
     - Release 1.2, farthest (um)
   * - North
     - 54
     - 81.2 (``lkp_addr[47]``)
     - 2.37 (``lkp_flush``)
   * - South
     - 112
     - 34.6 (``scan_out[8]``)
     - 2.33 (``apb_prdata[2]``)
   * - West
     - 629
     - 20.3 (``fill_addr[9]``)
     - 4.02 (``fill_last[2]``)
   * - East
     - 837
     - 4.0 (``ren_valid``)
     - 4.01 (``ren_valid``)

``lkp_addr[47]`` has 2.27 um to its buffer. At the capacitance per micron
of its release 1.0 net that is about 0.3 fF, an estimate from placement,
not extraction. Placed setup slack at SS is +98.1 ps and hold +9.2 ps,
against +89.2 ps and -1.4 ps in release 1.0's placed run
(``placed_depth3_resize_after_legal``). The two runs also differ in function
and spare cells, so the difference is not the strip's alone. Two ports, ``fill_last[2]`` and
``lkp_addr[46]``, already had a buffer from the timing repair of global
placement, which then counts as their port cell.

Not run yet: the clock tree, routing and the views check on this floorplan,
so the root buffers of ``clk`` and ``apb_clk`` and the routed port nets are
unchecked.

Release 1.3: counter freeze as a metal-only ECO
-----------------------------------------------

Release 1.3 adds CTRL bit 3 (COUNT_FREEZE) and ID revision 0x02, as
Interface of the micro-op cache, Counter freeze and Revisions, state them. It
is made after the base layers of release 1.2 are taken as fixed: every new
gate and the new flop is a spare cell of release 1.2, no cell is added,
removed, moved or resized, and only wires and vias change. The RTL, model and
testbench changes are patches applied to a copy after release 1.1's, and the
locked reset check, testbench package and model tests are patched copies
there too.

The edit
~~~~~~~~

A freeze on the counters' increment would make the bit every counter's
carry-in and change several hundred gates of the 224 counter bits. The bit
masks the event register's inputs instead, so the change is a few small
cones, and an event registered before the bit is set is still counted. The
edit is written by hand in the routed netlist's own nets
(``flow/counter_freeze/edit.tsv``), not copied from the resynthesized
netlist, which differs from release 1.2's synthesis by 191 cells for this
small change:

- Freeze flop. A spare SDFHx1 on LOOKUP_DISABLE's leaf of the register clock
  gate, ``clknet_leaf_0__09170_``, so that a core reset reaches it through the
  gate's enable. Its D is the AO32 of LOOKUP_DISABLE with a spare AO22: the
  hold term takes LOOKUP_DISABLE's inverted write enable (``_16821_``) and an
  AND2 of the reset term (``net4956``) and the bit, the load term takes
  ``access_data[3]`` (``_15730_``) and the write enable (``_16820_``). The
  spare flop gives only QN, so its output net ``count_freeze_n`` is the
  inverted bit, and a spare inverter makes ``count_freeze``.
- Event masks. One spare AND2 of each event flop's old D net and
  ``count_freeze_n``, next to the flop, drives the flop's D pin.
- ID revision. The ID select ``_15554_`` leaves read bit 0 (the B input of
  its AOI21, which now takes 0 from a spare OR2 whose inputs stay tied low)
  and joins read bit 1 through a spare OR2 in front of the AO32 that holds
  the response.
- CTRL bit 3. The response bit's next state is an OAI22 of its hold term and
  an OA211 that is low when a read of bit 3 is qualified. The freeze term
  joins that OA211 through its B input, as a spare AND2 of the old B net and
  a spare NAND2 of the read's qualifier (``net2288``) and a spare AND2 of the
  CTRL select and the bit. The B input's cone arrives no later than the
  rst_n-critical C input's, so the term adds one gate to the path from
  ``rst_n``, not two.

``make counter-freeze-endpoints`` holds the edit against the patch: the
endpoints whose function changes between release 1.2's synthesis and the
resynthesized patch (the six event flops and response bits 0, 1 and 3, and
the new flop) must be the endpoints that the edit reaches, and no other. The
sign-off equivalence check then proves the layout's netlist equal to the
resynthesized one.

Spare demand
~~~~~~~~~~~~

The edit's demand was counted against the free spares within the spare reach
(25 um) of the cells that it changes before the first ECO script
(``make counter-freeze-assign``):

.. list-table::
   :header-rows: 1

   * - Class
     - Demand
     - Free in reach
   * - Two-input gate
     - 12
     - 259
   * - AO22
     - 1
     - 16
   * - Inverter
     - 1
     - 48
   * - Flop
     - 1
     - 16

Each function takes the nearest free spare of its kind to a named neighbour,
in the table's order. The result is committed as
``flow/counter_freeze/spares.tsv`` with each spare's group and its distance
to the neighbour and to the farthest of its nets' nearest cells, and the
target fails if the committed table is not the one that the edit and
release 1.2's layout give. Five groups serve the edit (``spare_8_3``,
``spare_8_2``, ``spare_7_3``, ``spare_8_6``, ``spare_10_3``). The farthest
new connection is ``count_freeze_n`` to the flush mask next to
``event_delayed[4]``, 44 um north of the freeze flop.

Masks
~~~~~

The aim is that no mask from V5 up changes, so V5 to M9 stand under the
sign-off check's ``[frozen]`` layers. The edit touches 43 nets: 15 new ones,
18 existing nets that gain a pin (ten of which also lose one) and the 10 tie
nets of the used groups, which lose the pins of the used spares. Five of the
touched nets have wiring on V5 or above in release 1.2 (``_15730_``,
``net4956``, ``net5448``, ``net5792`` and ``net8144``, up to M7), and all five
only gain a branch. The ECO therefore never routes a touched net again from
scratch where it reaches V5:

- Where a pin leaves a net, the via or wire on the pin goes, with the stub
  right above it that would shut the pin's access points, and then the wiring
  that the cut leaves without a purpose, below V5 only.
- A net that gains a pin keeps its wiring and gets a tap, the point of its
  own M2 to M4 segment of at least 0.4 um nearest to the new pins. Three
  short nets, all below M4, have no such segment (``_00963_``, ``_16570_``,
  ``_16821_``); they are routed again whole.
- The new nets and branches are routed on M2 to M5, in a scratch layout in
  which every other net's wiring is held as special wiring and each branch
  ends on a block pin at its tap. Their wiring is then spliced into the
  reconnected DEF, whose other nets keep their text byte for byte.

Since every other wire is held, the router moves no neighbour, and the
rerouted-net bound is the list itself: at most 43. The sign-off goals also
hold cells added, removed, moved and resized at 0, and keep release 1.2's
goals (setup at least +50 ps at SS in func, hold at least +10 ps in both
modes at SS and FF, clock power at most 2.54 mW, standard-cell power below
10.38 mW). Release 1.2's own 300 ps aim for the latest clock pin is not
carried over, and the clock report holds the specification's 350 ps.

Scan and timing
~~~~~~~~~~~~~~~

The design is full scan, so the freeze flop joins chain 4 by metal right
after LOOKUP_DISABLE, whose QN it takes as scan input, and passes its own QN
to ``count[0][0]``, which took LOOKUP_DISABLE's before. Its scan enable is
``net8144``, the CTRL flops' own. Chain 4 grows from 494 to 495 flops, and
the chain report of release 1.3 is release 1.2's with that one line added.

``make counter-freeze-timing`` times every path through a used spare at SS
and FF on the router's extraction, and the new scan hop at FF. A spare path
with less than 20 ps of setup or 5 ps of hold would stop the ECO, which then
needs a repair step from spare delay cells. None has been needed.

The first edit took CTRL bit 3 through a spare AO22 after the response bit's
OAI22, with both B inputs on the old next state. That put two slow gates on
the path from ``rst_n`` to ``response_data[3]``, which became the block's
worst input path (97.4 ps of setup at SS on the router's extraction, 169.8 in
release 1.2), and the views check then found the timing model 12.2 ps below
flat timing at ``rst_n``, over its 10 ps bound. The term now joins the OA211,
which leaves 134.0 ps there and the model within 7.7 ps of flat timing.

Release 1.4: 1.0 GHz speed grade
--------------------------------

The compute die gets a faster bin whose cores run at 1.0 GHz, at the same SS
corner, OCV and uncertainties. Its micro-op cache is a second layout of
release 1.3's function at level ``uoc_1ghz``. The RTL, model and testbench are
release 1.3's patched copies, and ID stays 0x554F4302. The part must drop into
release 1.3's footprint, so the core integrator swaps only the timing model,
netlist, GDS and parasitics. The 850 MHz part stays built, signed off and
handed off beside it.

Clock and ports
~~~~~~~~~~~~~~~

The north and west budgets are the neighbours' logic on the same clock, so
they keep their share of the cycle (530 x 1,000 / 1,176 = 451 ps, rounded
up). The ``ren_*`` outputs keep 640 ps, because that budget is the wire across
the front end to rename, which a faster part does not shorten. ``ren_ready``
took the east figure at 850 MHz by our own choice, and keeps its share. Time
left inside is counted as in Ports and budgets.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 850 MHz (release 1.3)
     - 1.0 GHz (release 1.4)
     - Left inside at 1.0 GHz
   * - ``clk`` period
     - 1,176 ps
     - 1,000 ps
     - 965 ps
   * - North in (``lkp_valid``, ``lkp_addr``, ``lkp_flush``, ``rst_n``)
     - 530 ps
     - 451 ps
     - 514 ps
   * - North out (``lkp_ready``, ``rsp_valid``, ``rsp_hit``)
     - 590 ps
     - 502 ps
     - 463 ps
   * - West in and out (``fill_*``, ``fill_ready``)
     - 470 ps
     - 400 ps
     - 565 ps
   * - East out (``ren_*``)
     - 640 ps
     - 640 ps
     - 325 ps
   * - East in (``ren_ready``)
     - 640 ps
     - 545 ps
     - 420 ps
   * - APB, and scan in ``shift`` mode
     - 4,000 ps (40% of 10 ns)
     - 4,000 ps
     - 5,965 ps
   * - Scan ports on ``clk`` in ``func`` mode (40% of the period)
     - 470 ps
     - 400 ps
     - 565 ps
   * - Crossing bound (``set_max_delay``), one ``clk`` period
     - 1,176 ps
     - 1,000 ps
     -
   * - Macro power at full activity, 256x64 and 64x256 (estimates)
     - 2.0 and 3.0 mW
     - 2.36 and 3.53 mW
     -

Macro power scales with frequency, since a macro at full activity is accessed
every cycle (2.0 x 1,000 / 850 = 2.36 mW, rounded up). The figures stay
estimates, because the macros are abstract.

Both grades come from one table, ``constraints/uoc_grades.tcl``, which gives
the period, port budgets, scan budget and crossing bound of each. The func and
shift constraints and the flow's own constraints read it by ``UOC_GRADE``, and
the 1.0 GHz files only set the grade and source the 850 MHz ones, so the two
sets cannot drift apart. Every exception of the 850 MHz set was checked again
at 1,000 ps. The crossing bounds are one ``clk`` period and follow it to
1,000 ps. The synchronizers' hold false paths lie between ``apb_clk`` (10 ns)
and ``clk``, and their reason does not depend on the ``clk`` period. The
sign-off command's exception and constraint checks passed at 1.0 GHz in the
early run on the synthesized netlist and in run ``signoff_1ghz_first``.

Targets that stay
~~~~~~~~~~~~~~~~~

Every other target is the specification's and is unchanged:

- skew at most 80 ps and insertion delay at most 350 ps over flops and macro
  clock pins
- hold cells at most 10% of cell area
- idle standard-cell power within 15% of full load, from measured activity
- SLVT at most 25% of cells
- static IR drop within 3% per rail
- eight ops a cycle to rename, at most six cycles from lookup to the rename
  port, and the dependence scan in one cycle
- release 1.3's outline (247.86 x 165.24 um), pins, pin order, LEF and M8/M9
  straps

The sign-off configuration holds the outline, pins, pin order and the M8, V8
and M9 shapes of release 1.3's routed DEF under ``[frozen]``. The LEF and pin
order that the 1.0 GHz layout gives must equal the committed ones byte for
byte. The LEF abstract therefore blocks all six implant layers of the kit in
every release, whatever thresholds the layout holds (Design review of the
plan, Release 1.4).

Budget
~~~~~~

At 1,176 ps the required time was about 1,099 ps at a flop and 1,091 ps at a
macro pin. The 77 and 85 ps between them and the period are uncertainty,
setup, derate and the macros' early clock, which do not scale, so at 1,000 ps
the required times are about 923 and 915 ps. Release 1.3 signed off at
+86.7 ps, so its worst path stands near +86.7 - 176 = -89 ps at 1.0 GHz before
anything changes.

Run ``budget_1ghz`` (``make uoc-1ghz-budget``) timed release 1.3's routed
database with the 1.0 GHz constraints, func and shift, with the clock tree as
built and the router's extraction. Functional setup at SS fails at 303 ends,
worst -93.8 ps. Shift mode fails nowhere, and no hold end fails at SS or FF
(worst +14.8 ps at FF, ``lkp_addr`` into the tag unit's skid registers). The
classes are those of its report, with the ends within 100 ps of failing in
brackets:

.. list-table::
   :header-rows: 1
   :widths: 32 12 10 9 13 24

   * - Class (start -> end)
     - Ends
     - Worst
     - Depth
     - RVT/LVT/SLVT %
     - Fix
   * - Counter increment (``event_delayed`` -> ``count[*][*]``)
     - 24 (35)
     - -93.8 ps
     - 15-20
     - 59/41/0
     - SLVT from synthesis, sizing
   * - Dependence scan (``line_ops`` -> ``head_line``)
     - 226 (270)
     - -92.9 ps
     - 9-28
     - 39/61/0
     - SLVT from synthesis, sizing
   * - Data read (``slot_half`` -> ``line_ops``)
     - 5 (8)
     - -33.3 ps
     - 21-26
     - 87/13/0
     - LVT and sizing
   * - Tag write (``fill_tag`` -> tag macro ``wd_in``)
     - 40 (442)
     - -23.5 ps
     - 11-14
     - 55/45/0
     - SLVT from synthesis, sizing
   * - Port ``fill_last`` -> ``entry_ops``
     - 8 (664)
     - -17.5 ps
     - 8-13
     - 85/15/0
     - LVT and sizing
   * - Fill ``read_pointer`` -> replacement
     - 0 (7)
     - +9.8 ps
     - 15-17
     - 21/79/0
     - repair
   * - Fill ``read_pointer`` -> tag macro ``wd_in``
     - 0 (6)
     - +15.9 ps
     - 12-14
     - 44/56/0
     - repair
   * - Port ``ren_ready`` -> clock gate enables
     - 0 (102)
     - +17.3 ps
     - 5-9
     - 0/100/0
     - repair
   * - Port ``fill_valid`` -> ``lkp_ready`` register
     - 0 (1)
     - +56.3 ps
     - 12
     - 9/91/0
     - none

The measured -93.8 ps is 4.8 ps worse than the estimate. Wire is 0 to 4% of
the data path delay in every failing class, so these paths are gate delay,
and placement alone cannot win the time back. The counter and the scan are
already 41% and 61% LVT, placed there by release 1.3's repair, so much of
LVT's gain is spent on them. They need about 9% less delay (93.8 ps of
1,015 ps on the counter), and SLVT is the step left.

Vt, sizing, placement and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan is implementation, with no RTL change unless a path report shows that
a class cannot close in layout:

- Synthesis runs at 1,000 ps with RVT, LVT and SLVT logic, so the counter, the
  dependence scan and the tag write get SLVT from the start. Flops, clock
  gates, clock buffers, port cells and spares keep their own thresholds.
- The other classes close with LVT and sizing. SLVT is free to every repair
  step as well, and ``make vt-mix`` holds it within the specification's 25%.
- Placement is timing-driven, and repair works at 1,000 ps. We judge the
  layout at placement (SS, scan flops, clock gates, OCV and uncertainty), and
  go on to the tree only when the worst slack is within about 5% of the period
  (50 ps) of zero.
- Release 1.2's floorplan stays: macros, root clock gates and port strip at
  the same places, by the same scripts, unless a path report shows a macro's
  place to be the cause. Every spare group of release 1.2 is placed again on
  its grid, so the faster part can take the same metal ECOs.
- The clock tree keeps release 1.2's structure: LVT buffers, leaf clusters and
  uncopied load-enable gates, with insertion near release 1.2's figure. The
  macros keep their early clock, because it covers their input hold at FF.
  Useful skew is allowed only inside the 80 ps window.
- Setup repair after the tree keeps a 30 ps margin instead of release 1.2's
  60 ps, since this grade cannot pay for that margin in leakage.
- An ECO stage after routing takes whatever violations remain.

SLVT costs leakage and hold. Its leakage is counted in idle power
(``make power-ratio``, 15% of full load), and the faster paths' hold at FF in
hold cells (``make hold-area``, 10% of cell area).

The first layout run, ``uoc_1ghz_first`` (``make uoc-1ghz``), placed at
+99.88 ps and routed at +43.12 ps with no violation left, so no ECO stage and
no RTL change were needed. It holds 15.00% SLVT, 3.01% hold cells and a 6.0%
idle ratio. Sign-off run ``signoff_1ghz_first`` gave +61.5 ps setup and
+12.9 ps hold, and the record Layout of the 1.0 GHz grade gives the rest.

Release 1.5: compact part
-------------------------

The compute die carries 16 cores, each with its own micro-op cache, so the
block's area is paid sixteen times. The cost-reduced die therefore takes a
compact part, which is release 1.3's function at 850 MHz laid out again in a
smaller outline of the same 1.5:1 shape, at level ``uoc_compact``. The RTL,
model and testbench are release 1.3's patched copies, the ID stays
0x554F4302, and the constraints are the 850 MHz grade's. The limits are every
850 MHz limit of ``uoc`` and a die of at most 34,700 um2 (84.7% of release
1.3's 40,956 um2). Releases 1.0 to 1.4 stay built, signed off and handed off
as they are, their LEF, pin order and ``final.def`` included.

The specification's starting utilization of 52% is the rule of releases 1.0
to 1.4, and it stays their rule. The compact part is a derivative whose
outline comes from its own area goal, so it starts near 62%. The floorplan
check reads each level's utilization window from that level's own settings
instead of holding every level to 52%.

Outline
~~~~~~~

The height of the present floorplan is its limit, because the two op rows and
the tag pair stand on top of each other. Each op row takes its port strip, an
outer halo, the macro and an inner halo. With port strips of four rows the
stack is::

   one op row                     1.08 + 1.08 + 42.0 + 1.08  =  45.24 um
   two op rows                    2 x 45.24                  =  90.48 um
   tag pair with its halos        46.8 + 2 x 1.08            =  48.96 um
   rows above and below the pair  2 x 4.0                    =   8.00 um
   core height                                               = 147.44 um

The rows above and below the tag pair hold the compare, the tag
read-modify-write, the bank muxes at the slot channels' mouths and the hold
buffers on the tag write data. With release 1.2's strips of eight rows the
same core height would leave them 2.9 um each (Design review of the plan,
Release 1.5). Four strip rows are enough, because the port cells need at most
two rows and the development run ``stripdev`` left release 1.2's eight rows 64
to 90% empty.

The height is snapped to 546 rows of 0.27 um, and the width is 1.5 times that,
rounded up to 4,096 sites of 0.054 um. The core margins stay at release 1.3's
3.24 and 2.16 um::

   core   221.184 x 147.42 um   32,606.9 um2
   die    227.664 x 151.74 um   34,545.7 um2   84.3% of 40,956 um2, ratio 1.500

The four slot pairs take 188.24 um of the width, which leaves 32.94 um for the
fill column and the output queue (53.14 um in release 1.3). A smaller outline
than this needs another macro arrangement, so the 34,700 um2 goal is a
ceiling, not an aim.

The start utilization is counted as the floorplan stage counts it: every flop
with its scan twin, the stage's estimate of taps and end caps, and the macros,
over the core. The netlist is the synthesis of release 1.3's patched RTL in
run ``uoc_compact``, the same file as release 1.3's own resynthesis (23,404
cells, 7,501 flops, 20 macros). Its areas were summed from the cells' LEF
sizes by a short script:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (um2)
     - Release 1.3 core
     - Compact core
   * - Standard cells with scan twins
     - 4,322.1
     - 4,322.1
   * - Taps and end caps, the stage's estimate
     - 121.7
     - 111.4
   * - Macros
     - 15,752.5
     - 15,752.5
   * - Core
     - 38,842.9
     - 32,606.9
   * - Start utilization
     - 52.0%
     - 61.9%

Utilization counts the whole core, but cells stand only in the rows outside
the macros, their halos, the channels and the gaps between the backs of the
pairs. Those take 22,663.5 um2 in both outlines (15,752.5 um2 of macros and
6,910.9 um2 of halos, channels and gaps), so the compact part's saving comes
out of the rows alone. The row area below was measured on the macro stage's
DEF of each outline, and the placed and routed cell areas on the layouts' DEFs
with the Vt-mix script:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.3
     - Compact
   * - Row area outside macros, halos, channels and gaps
     - 16,179.4 um2 (41.7%)
     - 9,943.5 um2 (30.5%)
   * - Cells and taps over the row area, start
     - 27.5%
     - 44.6%
   * - Cells and taps over the row area, placed
     - 31.6%
     - 51.3%
   * - Cells and taps over the row area, routed
     - 33.6%
     - 55.3%
   * - Core utilization, placed
     - 53.7%
     - 63.9%
   * - Core utilization, routed
     - 54.6%
     - 65.2%

Release 1.3's placed figures are those of release 1.2's detailed placement
(run ``clock_power``), whose cells it keeps, and its routed figures come from
run ``counter_freeze``. The compact figures come from run ``uoc_compact``,
placed with 5,016.9 um2 of cells and 80.0 um2 of taps and end caps (the
5,096.9 um2 of the placed timing report, the 90 spare groups included) and
routed with 5,421.7 and 80.0 um2.
The tap stage placed 472 taps and 1,092 end caps (80.0 um2), less than the
floorplan stage's estimate of 111.4 um2.

Floorplan
~~~~~~~~~

The arrangement of release 1.2 stays, scaled to the outline (Placement of
macros and units, and Release 1.2: port strip). The positions are those of the
macro stage in run ``uoc_compact``:

- Slot pairs 0 to 3 form the north row at y = 105.408 um and 4 to 7 the south
  row at 4.320 um, one strip and one halo inside the core edge. Each pair
  faces across its 12 um routing-only channel.
- The tag pair (y = 52.464 to 99.264 um) and the immediate pair sit in the
  west half of the middle band. Between the tag pair's halos and those of the
  op rows there are 3.98 um of rows above and below it, against 9.65 um in
  release 1.3.
- The data register and the dependence scan sit in the east half of the middle
  band, where the slot buses converge.
- The fill buffer and recognizers form the west column, 14.8 um wide, and the
  output queue the east column, 18.1 um wide (23.9 and 29.2 um in release
  1.3). The macro script splits the 32.94 um in the same shares as before.
- Port strips of four rows (1.08 um) run along the north and south edges, and
  the root clock gates stay together near the centre.

The macros are found by query and placed by the present scripts. Every compact
figure is an override in the compact part's own settings, read after release
1.2's settings and after the spare settings, and every default is today's
value. Releases 1.0 to 1.4 must therefore rebuild byte-identical ``final.def``
files, and their MD5 sums are compared against those recorded in Release 1.4
from a clean checkout before the compact part lands.

Pins
~~~~

Every pin keeps its edge, its place in the order along that edge and its share
of the edge, and ``clk`` stays mid-north (x = 113.820 um on the 227.664 um
edge). The pin stage places each pin at its share of the edge, so every pitch
shrinks with the edge. We compared the pins of the two routed DEFs (release
1.3 from run ``counter_freeze``, compact from run ``uoc_compact``) with a short
script:

.. list-table::
   :header-rows: 1
   :widths: 12 14 24 22 28

   * - Edge
     - Signal pins
     - Edge length (um)
     - Mean pitch (um)
     - Largest move (um)
   * - North
     - 55
     - 247.86 to 227.66
     - in groups
     - 11.5 (``rsp_hit``)
   * - South
     - 116
     - 247.86 to 227.66
     - in groups
     - 19.6 (``scan_out[14]``)
   * - West
     - 629
     - 165.24 to 151.74
     - 0.253 to 0.232
     - 13.2 (``fill_last[0]``)
   * - East
     - 837
     - 165.24 to 151.74
     - 0.190 to 0.174
     - 13.2 (``ren_ops[2]``)

Sorted along each edge, the 1,637 signal pins come in the same order in both
layouts, and no pin's share of its edge differs by more than 0.04%, which is
the track grid. Release 1.3's pitch cannot be kept, because 629 pins at
release 1.3's 0.2525 um span 158.6 um, more than the compact west edge.

A pin that moves 13 um along its edge costs its neighbour about 13 um of M4 or
M5 wire, about 2 ps, against budgets that are the neighbours' shares of the
cycle. The largest moves are at the east end of the south edge, where the APB
and scan ports have 40% of 10 ns. The port budgets therefore stay. The
cost-reduced die's front end is floorplanned around the compact part, so the
decoders, fetch and rename take its pin file, and the integration notes give
the new positions.

Power mesh
~~~~~~~~~~

The M8 and M9 mesh keeps its 20 um pitch, its 1.6 um straps and its first
strap 2.0 um in from the core edge, as the M5 to M7 straps keep theirs. The
compact core holds 11 M9 straps a rail (12 in release 1.3). Feed points stand
every 40 um along each M9 strap, centred on its length, which gives four on
each strap and 44 a rail (60 in release 1.3). ``scripts/feed_points.py`` lists
them from the routed DEF for the sign-off configuration.

The macros draw the same 42 mW at full activity (18 x 2 mW and 2 x 3 mW,
estimates) from less area and through fewer feed points, so the drop rises
from release 1.3's 1.81% on VDD and 1.58% on VSS (run
``signoff_counter_freeze``). The limit stays at 3% per rail, and the compact
part's drop is taken from its own sign-off run.

Spare cells
~~~~~~~~~~~

On the compact core, release 1.2's grid of 15 um keeps 56 groups of its 126
points (1,512 cells, 137.2 um2, run ``compact_trial``), because the macros and
halos take 70 points. The APB registers, which 92 of the 108 two-input gates
of release 1.1's change serve, lie in the band of rows between the south row
and the immediate pair, and that band shrinks from 12.05 to 6.38 um between
the halos. The pitch and group are therefore derived again for the compact
core, by the method of Release 1.2: spare cells, Derivation from release 1.1.
They are chosen so that every cell of release 1.1's change, as
``make spare-demand`` counts it, finds a spare of its own class in a group
whose centre lies within 25 um (Manhattan) of a register that the cell feeds,
wherever placement puts those registers within their bands.
``scripts/spare_grid.py`` applies that rule with every register of a set
gathered at the worst free spot of its band. At 15 um the APB band reaches 2
groups where 6 are needed. The pitch that passes without putting a group in a
port strip is 13.5 um (16 by 10 points, one grid row in the APB band), with
groups of 37 cells in a 3.51 um footprint: five of each two-input gate, so that
5 groups hold the APB registers' 92 gates and 6 the whole change's 108, and
eight delay cells, so that the 2 groups in reach of the data register hold one
for each of the 16 mark flops. The first layout with it placed 90 groups,
3,330 cells and 283.4 um2. At the worst spots the mark flops' delay cells are met exactly, and both
register sets together reach exactly the 6 groups they need. Pitches of 9, 11.25 and 12 um put groups into the port strips, and 10,
13 and 14 um leave the APB band short. The compact pitch
and group are overrides in the compact part's own settings, read after the
spare defaults, so releases 1.2 to 1.4 keep their 96 groups.
``make spare-check`` holds the grid, the groups and the matching on the
compact layout.

Clock tree
~~~~~~~~~~

The tree is release 1.2's (Release 1.2: clock power and hold margin, Clock
tree):

- LVT clock buffers, with flops and clock gates in RVT.
- Leaf clusters of 64 sinks.
- The 200 load-enable gates uncopied, each driving leaf buffers for its flops,
  and the root gates together near the centre.
- The macros on a tree of their own, about 30 ps ahead of the flop mean, which
  covers their input hold at FF.

Insertion must stay within 350 ps and skew within 80 ps over flops and macro
clock pins. The trunk from the north edge to the centre is shorter on the
smaller die, which should shorten the insertion.

What stays
~~~~~~~~~~

- Release 1.3's function, RTL, model, testbench and ID, and the 850 MHz
  constraints and port budgets.
- Every 850 MHz limit: setup and hold in both modes, skew 80 ps, insertion
  350 ps, hold cells within 10% of cell area, idle power within 15% of full
  load, SLVT at most 25% of cells (used only where a path report shows the
  need), IR drop within 3% per rail, eight ops a cycle and at most six cycles
  from lookup to the rename port.
- Release 1.2's stages, with only the settings changed.
- Upright macros (R0 and MY), the 12 um channels, the 1.08 um halos, the
  2.16 um gaps between the backs of pairs, the core margins, and signals on
  M1 to M7.
- Port cells in their strips, within 5 um of their pins.
- Releases 1.0 to 1.4, their views and their ``final.def`` files.

Layout runs
~~~~~~~~~~~

The floorplan trial (``make uoc-compact-trial``, run ``compact_trial``) ran
the flow through the clock tree and a global route alone, and is recorded in
Floorplan trial of the compact part (``runs/compact_floorplan.rst``). The full
runs that followed, and the targets measured on the signed-off layout of run
``uoc_compact``, are in Layout of the compact part (``runs/layout_compact.rst``).

Release 1.6: crossing mend
--------------------------

An APB access whose setup phase follows the previous transfer back to back
raises its request only once the previous acknowledge has fallen, so the
core-reset flag of releases 1.0 to 1.5.1 could clear before that request
arrived. Release 1.6 adds an open level on the APB side, high from the edge
that ends the setup phase to the completion, which crosses into ``clk``
through a third two-flop synchronizer and keeps the flag (Interface of the
micro-op cache, APB crossing, gives the window). Ports, registers, ID
(0x554F4302) and every latency are release 1.3's. The RTL and testbench
changes are patches applied after release 1.3's, and the design review's
finding 9 covers the case.

The block gains three flops: ``access_open`` on ``apb_clk``, which joins chain
15, and the two synchronizer stages on ``clk``. The constraints bound the open
level's crossing to one ``clk`` period at its first stage with hold left out,
as for the request, and apply only where the register exists.

All three parts are laid out again from synthesis on the new RTL, each in its
own footprint, and signed off again:

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Part
     - Build
     - Settings
   * - 850 MHz (``uoc``)
     - ``make crossing-reset``
     - release 1.2's stages and settings, with the route stage's budget rebase
       and slew repair after hold repair from the compact part
       (``flow/crossing_reset/settings.tcl``); pins, pin order, outline and
       M8 to M9 held to release 1.2's layout
   * - 1.0 GHz (``uoc_1ghz``)
     - ``make uoc-1ghz``
     - release 1.4's, with the same footprint held to release 1.2's layout
   * - Compact (``uoc_compact``)
     - ``make uoc-compact``
     - release 1.5.1's, in its own outline and pins

Every layer below M8 of the 850 MHz part is new, so the part is no longer a
metal-only change of release 1.2. Releases 1.0 to 1.2 stay built and signed
off as they are. Release 1.3's metal-only ECO and the layouts of releases 1.4
and 1.5.1 are no longer built, and their steps run at commit ``f643f67``. The
runs are recorded in Crossing mend of release 1.6 (``runs/crossing_reset.rst``).

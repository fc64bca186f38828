Integrating the micro-op cache
==============================

The ``uoc`` block is placed once in every core, with the branch predictor's
queue and fetch to the north, the decoders abutting the west edge, rename to
the east, and the core's APB bus and scan at the south. It is one flat hard
block with 20 SRAM macros inside. Its ports, ordering rules and registers are
specified in Interface of the micro-op cache, and its floorplan and budgets in
Micro-op cache plan. These notes collect what the core around it must provide.

The outline is not frozen yet. The plan's estimate is a die of about 245 by
163 um at 25,000 cells, and about 278 by 185 um at the largest estimate
(48,000 cells at 0.2 um2), always 1.5:1 and wider than tall. The frozen size
comes from the first synthesis.

What the neighbours must do
---------------------------

Fetch and the predictor's queue (north):

- A miss needs no flush. Fetch restarts from the missing address after the
  miss response (``rsp_valid`` high, ``rsp_hit`` low). Every lookup that is
  younger than the miss and not yet answered is dropped by the block,
  including a lookup transferred in the miss response's cycle. Dropped
  lookups get no response and no line, so fetch sends them again from the
  restart.
- ``lkp_flush`` is for redirects only. The edge at which it is high discards
  every lookup and line in flight. A response or rename transfer presented in
  that cycle still completes, and a lookup transferred at that edge is kept as
  the first of the new path.
- ``lkp_ready`` drops for two cycles whenever a fill takes its TAG slots, as
  well as when the lookup buffer could overflow and during reset. It comes
  from a flop, with no combinational path from any input.
- Every surviving lookup gets one response, in order. Without back-pressure a
  hit is presented on ``ren_*`` five cycles after the cycle in which it was
  accepted, within the bound of 6.

Decoders (west):

- ``fill_ready`` throttles the decoders. It is low while the fill buffer could
  overflow and during reset. The line must stay stable while ``fill_valid`` is
  high and ``fill_ready`` is low.
- A fill takes two TAG slots, and a waiting lookup gets the slot after each
  fill. The block therefore takes at most one line every two cycles, and one
  every three under a steady lookup stream. ``fill_ready`` is low whenever the
  decoders get ahead of that.
- A filled line becomes visible to lookups once it has been written, a few
  cycles after its transfer. The block never searches its fill buffer.

Rename (east):

- ``ren_*`` holds every bit while ``ren_valid`` is high and ``ren_ready`` is
  low. ``ren_ready`` may be low for any number of cycles. It reaches only the
  queue pointers inside the block.
- Lines arrive in the order of their hit responses. Slots above ``ren_last``
  carry all-zero tagged ops.

APB (south):

- The slave is APB3, one access at a time. An access takes about four
  ``apb_clk`` cycles, because the request and the acknowledge each cross
  between the clock domains, so the master must accept wait states.
- An access to an unmapped offset, or one that meets a core reset, ends with
  ``apb_pslverr`` high and has no effect.

Resets:

- ``rst_n`` is synchronous to ``clk`` and active low. Its release must be
  synchronized to ``clk`` by the core and arrive within the north input
  budget. The neighbours share it, so a handshake that completes at the first
  edge that samples it low is void on both sides.
- ``apb_rst_n`` is synchronous to ``apb_clk``. It resets only the APB side of
  the crossing and leaves the cache and its registers untouched.
- Either reset may be applied alone. A lookup or fill offered in the first
  cycle after ``rst_n`` rises is accepted at the first edge at which its ready
  is high.

Scan:

- ``scan_en`` must be low in functional mode. In shift mode both clocks run at
  10 ns. There are 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
  and the ``apb_clk`` flops are on a chain of their own.

Pins and budgets
----------------

Budgets are the time the neighbour takes outside the block, counted from the
mean clock arrival. Minimum delays are 0. Every port is specified with a
BUFx2 driver and a 5 fF load.

.. list-table::
   :header-rows: 1
   :widths: 10 44 22 12 12

   * - Edge
     - Ports
     - Neighbour's budget
     - Pins
     - Layers
   * - North
     - ``clk``, ``rst_n``, ``lkp_*``, ``rsp_*``
     - inputs 530 ps, outputs 590 ps
     - 55
     - M5, M7
   * - West
     - ``fill_*``
     - 470 ps both ways
     - 629
     - M4, M6
   * - East
     - ``ren_*``
     - 640 ps both ways
     - 837
     - M4, M6
   * - South
     - ``apb_*``, ``scan_*``
     - 4 ns (40% of 10 ns)
     - 116
     - M5, M7

``clk`` and ``rst_n`` are at the middle of the north edge. Within each edge the
buses are in bit order, lowest bit at the north end of the west and east
edges and at the west end of the north and south edges. The LEF view gives the
exact pin positions once it is built.

Clocks and power
----------------

``clk`` runs at 850 MHz (1,176 ps) and ``apb_clk`` at 100 MHz, asynchronous to
it. The block's own tree has a planned insertion delay of at most 350 ps from
the ``clk`` pin, with the macros' clock pins about 40 ps ahead of the flops.
The core's tree balances the block to that insertion. The clock report handed
over gives the insertion at every macro clock pin beside the flop spread.

VDD and VSS are carried on an M8 and M9 mesh. The die's next grid layer must
feed each M9 strap at points every 40 um along it. The block holds its static
IR drop within 3% per rail (18.9 mV at 0.63 V), and that is its own share. The
drop in the die's grid above it adds to it and must be budgeted at the die.
The block uses M1 to M7 for signals and M8 and M9 for its mesh, so no
die-level signal crosses it.

Views handed over
-----------------

``make views`` builds every view from the routed database into
``build/uoc/views/``. The LEF, the pin order and the clock report are also
committed, and Hand-off views describes each file.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - View
     - Contents
     - Files
   * - GDS
     - Routed layout merged with the standard cells' layouts. The kit has no
       layout for the abstract macros, so they stay empty cells of the same
       name
     - ``uoc.gds``
   * - LEF
     - Outline, pins as placed, VDD and VSS on the M9 straps, and
       obstructions on M1 to M9 with windows at the pins
     - ``uoc.lef``
   * - Pin order
     - Every pin by edge, in order along the edge, with layer and centre
     - ``uoc_pins.txt``
   * - Liberty
     - Timing model of the ports in functional mode
     - ``uoc_ss.lib``, ``uoc_ff.lib``
   * - Netlist
     - Routed Verilog netlist, with scan chains, without and with fill, decap
       and tap cells
     - ``uoc.v``, ``uoc_physical.v``
   * - SPEF
     - Extracted parasitics of the routed design
     - ``uoc_ss.spef``, ``uoc_ff.spef``
   * - SDC
     - The block's constraints by mode and corner, with the port budgets as
       numbers
     - ``uoc_func_ss.sdc`` and the other three
   * - Clock report
     - Insertion at every macro clock pin beside the flop spread, skew, the
       tree's structure and the assumed port driver
     - ``uoc_clock.rpt``

The model's setup and hold checks already hold the block's derates, while its
clock-to-output delays take the core's 5% derate like any cell.
Shift mode has no model and is timed flat from the netlist and SPEF. The
figures come from the macros' abstract, typical-only views with a 10% derate,
so the macro timing in the Liberty model is an estimate.

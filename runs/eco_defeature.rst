Defeature ECO of release 1.1
============================

Release 1.1 adds CTRL bits 1 and 2 (MOVE_ELIM_DISABLE, ZERO_IDIOM_DISABLE) to
the signed-off layout of release 1.0 as a functional ECO (``make eco``). The
frozen RTL, testbench and model are patched in a copy, the patched RTL is
synthesized with the release 1.0 settings, and the ECO stages edit, place and
route the difference on the release 1.0 final database, which make rebuilds
unchanged. The release layout has no spare cells, so this is a placement ECO:
new cells go into free sites, not onto spare gates under new metal.

Cone
----

The cone script held the 7,500 registers, the clock gates, the macro inputs
and the output ports of the patched netlist against the release 1.0 netlist.
Synthesis had remapped some untouched logic (the enable of the output queue's
clock gate, for one), and those cones were kept because they read the same
leaves and simulate alike. What changed::

   changed endpoints: 22
       u_apb_registers.move_elim_disable, zero_idiom_disable (new, D and CLK)
       u_apb_registers.response_data[1], response_data[2] (D)
       u_data_read.line_move_marks[0..7], line_zero_marks[0..7] (D)
   new registers: 2
   copied cells: 57 (16 NOR2 on the mark inputs, the rest in the two flops'
       write logic and the read data of bits 1 and 2)

The first trial took layout nets by their release 1.0 names, and the sign-off
equivalence check found the two new flops different from the patched netlist.
Repair had re-driven ``_14041_`` through an inverting buffer chain, so the
name that synthesis gave to the reset's true level now carried its
complement. Nets are now taken from the layout only where they read the same
leaves and simulate like the new net, and the second trial passed both
equivalence checks. A random simulation of the register inputs of the ECO
netlist against the patched netlist (4,096 patterns) also found no
difference.

Edit, placement and routing
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Result
   * - Edit (``eco_1_edit``)
     - 59 cells added (57 gates, 2 scan flops), 27 swept: the 16 inverters
       that fed the mark flops, 10 gates of the old read data of bits 1 and
       2, and one repair inverter
   * - Placement (``eco_2_place``)
     - Every start cell locked. 23 new cells legalized more than 12 rows from
       their start, up to 15.5 um (the APB registers' area is full). One input
       moved to a nearer net of its buffer tree
   * - Clock and scan
     - The two flops take the clock leaf and scan enable of the nearest
       register on the gated register clock and follow it in chain 5, which
       grows from 494 to 496 flops (7,500 in all)
   * - Routing (``final``)
     - 136 nets lost their wires and were routed again from incremental
       global routes. Detailed routing started from 28 violations and ended
       with none. No end was under the 2 ps hold margin, so no delay cell was
       added
   * - Fill
     - 75 fill cells under the new cells taken out, the rest of release
       1.0's put back under their own names, and 123 new fill cells in the
       gaps

The paths through the new cells are far from critical (router's extraction,
``reports/eco_paths.rpt``)::

   setup SS  access_word[8] -> response_data[2]           +457.5 ps
   hold  SS  move_elim_disable -> count[3][25]/SI (scan)   +62.8 ps
   hold  FF  move_elim_disable -> count[3][25]/SI (scan)   +22.7 ps

Before and after
----------------

Release 1.0 is run ``signoff_clock_final``, and release 1.1 is run
``signoff_defeature`` on the ECO layout.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0
     - Release 1.1 (ECO)
   * - Setup slack, SS, func
     - +65.3 ps
     - +65.2 ps
   * - Hold slack, FF
     - +4.0 ps
     - +4.1 ps
   * - Worst setup path
     - ``ren_ready`` to a clock gate enable
     - the same
   * - Worst hold path
     - ``store_line`` scan shift
     - the same
   * - Latest clk pin, SS (limit 350 ps)
     - 337.9 ps
     - 338.6 ps
   * - Skew, SS (limit 80 ps)
     - 52.2 ps
     - 52.9 ps
   * - Hold cells
     - 5.11%
     - 5.11%
   * - Utilization (cells, taps and macros in the core)
     - 54.31%
     - 54.32%
   * - SLVT share
     - 0%
     - 0%
   * - Flops in scan chains
     - 7,498
     - 7,500

The frozen check of the sign-off configuration found pins, pin order and
outline unchanged, and placement and clock tree changed only by the 27 swept
gates and the two new sinks, which its exception list names. Its figures
were 59 cells added, 27 removed, none resized or moved, and 174 nets rerouted:
the 136 that lost their wires and 38 whose wiring the router moved beside
them.

Sign-off
--------

``signoff run signoff/uoc_defeature.toml --record`` on the ECO layout (run
``signoff_defeature``, wall time 21 minutes) ended::

   PASS  frozen       6 of 6 items passed
           note: placement: frozen.except allows 27 changes
           note: clock_tree: frozen.except allows 2 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 3 (all): ... u_tag_lookup.rsp_hit stuck at 0
   PASS  ir           2 of 2 items passed
   PASS  goals        8 of 8 items passed
   figures: cells_added=59 cells_removed=27 cells_resized=0 cells_moved=0
            nets_rerouted=174
   SIGNOFF PASS uoc_defeature: 30 passed; not applicable: antenna, levels,
   faults, record

The goals held the ECO to the bounds set from the cone before it was routed:
59 cells added (at most 75), 27 removed (at most 30), none resized or moved,
174 nets rerouted (at most 200). The bench passed 16 of 16 runs on the
patched RTL, with 8 ops a cycle and 5 cycles from lookup to rename, and
gate-level simulation 24 of 24 on the patched netlist and the ECO netlist.
Coverage stayed at 100% of lines and branches, mutants at 29 of 30 and 20 of
20, and IR drop at 2.29% (VDD) and 2.00% (VSS), an estimate as before.

The project's scripts on the ECO layout (``make eco-scripts``) all passed:
scan shift through all 16 chains at their new lengths (7,500 flops), the
four-state reset check on the patched RTL and on the ECO netlist, idle over
full-load power 6.1% (limit 15%) with the sign-off extraction at TT, SLVT 0%,
latest clock pin 338.6 ps and skew 52.9 ps at SS (limits 350 and 80 ps), and
hold cells 5.11% of cell area (limit 10%). ``make eco-mutants`` killed all
eight mutants of the new logic.

What failed or went unchecked
-----------------------------

- The first trial's equivalence failure above, fixed before the release.
- The sign-off command's mutant draw holds none of the new RTL lines, so the
  new logic is covered by eight mutants of the project's own
  (``make eco-mutants``), each killed by ``test=defeature``.
- Every release 1.0 test runs unchanged on the patched RTL but one:
  ``test=apb`` writes all ones to CTRL and read 0x1 back, and under release
  1.1 it must read 0x7 (and 0x6 after writing 0xFFFFFFFE). Only those
  expectations changed, in the testbench patch.
- The sign-off command's mutant draw at other seeds (2, 3 and 4, tried while
  the test was written) left three survivors in release 1.0 logic at seed 4:
  ``tag_enable`` held at 1, and ``~rst_n`` in the enables of the queue's and
  the fill path's clock gates. The release bars are met at the default seed,
  and no test was added for them.
- Paths through the macros, macro power and IR drop rest on the abstract,
  typical-only macro views and are estimates, as in release 1.0.

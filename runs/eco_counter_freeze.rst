Counter freeze ECO of release 1.3
=================================

Release 1.3 adds CTRL bit 3 (COUNT_FREEZE) and ID revision 0x02 to release
1.2 as a metal-only ECO (``make counter-freeze``, build
``build/counter_freeze``). It starts from release 1.2's routed DEF as make
rebuilds it (``build/clock_power/final.def``, byte-identical to the one
signed off in ``signoff_clock_power``), and every new gate and the new flop is
a spare cell of release 1.2. Plan: Micro-op cache plan, Release 1.3.

Testbench and mutants
---------------------

The testbench patch (``test=freeze``, two seeds) was written from the
interface and committed before the RTL patch. On the patched RTL the model
tests (36), the 14 bench runs in Verilator and in the four-state simulator
and the patched reset check all pass, and the workload with the bit set still
gives 8.000 ops a cycle at 5 cycles. ``make counter-freeze-mutants`` runs
``test=freeze,seed=1`` on each mutant in the four-state simulator:

.. list-table::
   :header-rows: 1

   * - Mutant
     - First failure
   * - ``evict_not_frozen``, ``line_not_frozen``
     - EVICT_COUNT, LINE_COUNT moved while frozen
   * - ``mask_at_increment`` (one edge late)
     - the event at the third edge of a set was not counted
   * - ``apb_reset_clears``
     - CTRL read 0 after an APB reset alone, expected 8
   * - ``apb_clock``, ``response_clock``
     - frozen RSP_COUNT off by 3; CTRL bit 3 X after reset
   * - ``reset_kept``
     - CTRL bit 3 X after reset
   * - ``old_id``
     - ID read 0x554F4301
   * - ``readback_missing``, ``data_bit_2``
     - CTRL read-back 0 against 8
   * - ``written_by_every_access``
     - RSP_COUNT 24 against 32 after a counter read

All eleven are killed, and ``make counter-freeze-mutants-fault`` fails as it
must on a bench that always passes. The sign-off command's own draw on the
patched RTL kills 96.7% and 100% of control mutants, with release 1.0's
``rsp_hit`` survivor.

Cone and edit
-------------

The patched RTL, synthesized with release 1.0's settings, has 23,424 cells
against 23,233 for release 1.2's synthesis, so a copy of its cones was never
an option. The edit was written by hand in the routed netlist's own nets
(``flow/counter_freeze/edit.tsv``), and ``make counter-freeze-endpoints`` held
it against the patch::

   9 endpoints of the resynthesized netlist change, and 1 registers are new.
   9 endpoints are reached by the edit, which adds 1 spare flops.
   u_apb_registers.event_delayed[0..5]     patch yes   edit yes   D
   u_apb_registers.response_data[0,1,3]    patch yes   edit yes   D
   u_apb_registers.count_freeze            new         spare
   u_tag_lookup.g_half[0].u_tag_ram.u_macro   moved    no   same values on every pattern, other registers read
   endpoints: PASS

The last line is synthesis's own restructuring of the tag macro's write data
onto other registers of equal value; it simulates alike on 65,536 patterns,
and the sign-off equivalence check proves the layout equal to the patch
there too. With 8,192 patterns, as release 1.1's cone script uses, the ID
change in response bits 0 and 1 was not seen (the ID select needs ten zero
address bits); the endpoint script now draws 65,536, and takes any cone that
reads a new register as changed.

Spare assignment
----------------

``make counter-freeze-assign`` (table ``flow/counter_freeze/spares.tsv``):

.. list-table::
   :header-rows: 1

   * - Function
     - Spare
     - To its neighbour (um)
     - Farthest net (um)
   * - freeze flop
     - ``spare_8_3_flop_0``
     - 9.0 (LOOKUP_DISABLE)
     - 8.3
   * - ``count_freeze`` inverter, reset AND2, next-state AO22
     - ``spare_8_3_inv_0``, ``and2_0``, ``mux_0``
     - 0.3, 1.1, 2.4
     - 0.8, 6.7, 9.2
   * - event masks 0 to 5
     - ``spare_8_3_and2_1``, ``and2_2``, ``spare_7_3_and2_3``, ``and2_2``,
       ``spare_8_6_and2_0``, ``spare_10_3_and2_0``
     - 6.4, 11.4, 9.7, 6.8, 6.3, 8.8
     - 6.4, 11.4, 9.7, 6.8, 44.2, 29.9
   * - ID bit 0 constant, ID bit 1 OR2
     - ``spare_8_3_or2_3``, ``spare_8_2_or2_3``
     - 7.7, 5.7
     - 7.7, 5.9
   * - CTRL bit 3: select AND2, qualifier NAND2, AND2 into the OA211
     - ``spare_8_2_and2_0``, ``nand2_1``, ``and2_1``
     - 4.9, 3.4, 4.2
     - 11.2, 5.8, 4.2

The farthest nets are ``count_freeze_n`` to the flush and line masks, next to
``event_delayed[4]`` (44 um north) and ``event_delayed[5]`` (30 um east).

Nets and layers
---------------

``make counter-freeze-connect`` listed 43 touched nets before the route
(``build/counter_freeze/eco/touched.tsv``): 15 new, 15 that gain a branch, 3
routed again whole and 10 tie nets that only lose pins. 132 routing elements
were cut, next to the 41 pins that left a net and in the wiring that the cuts
left dead. Five touched nets reach V5 or above in release 1.2, and
keep every such shape:

.. list-table::
   :header-rows: 1

   * - Net
     - Highest layer
     - Change
   * - ``_15730_`` (``access_data[3]``)
     - M7
     - branch to the freeze flop's AO22, tap on M3
   * - ``net4956`` (reset term)
     - M7
     - branch to the reset AND2, tap on M4
   * - ``net8144`` (CTRL scan enable)
     - M7
     - branch to the freeze flop's SE, tap on M2
   * - ``net5448`` (line event)
     - M6
     - cut at ``event_delayed[5]``, branch to its mask, tap on M4
   * - ``net5792`` (fill event)
     - M6
     - cut at ``event_delayed[2]``, branch to its mask, tap on M4

The scratch route held 34,649 nets (712,236 shapes) and routed 33 nets, 15 of
them branches, on M2 to M5, in under a minute. Its own final check counted
some 370 markers, all between held shapes and the pins that the scratch layout
takes off the branch nets; sign-off's routing check found none on the
spliced layout.

Attempts
~~~~~~~~

- Branch nets kept their old wiring as special wiring of their own through
  global routing, which then skipped them: global routing now runs before
  the old wiring is put back.
- The first cuts took only the via on the leaving pin. The stub left above
  ``event_delayed[4]``'s D pin shut its access points, and six stubs broke
  the M3 and M5 minimum area in sign-off's routing check (run
  ``counter_freeze_cut_at_pin`` in ``runs.csv``). The wire over a leaving pin now goes
  too, dead wiring below V5 is taken off after a tap is chosen, and a via
  left with one side meeting nothing goes with it; the last such via, on the
  tie net ``spare_8_2_tied_1``, failed run ``counter_freeze_dead_vias``.
- Taps at the very end of a segment, on the via there, left four branches
  open; taps keep 100 nm from the segment's ends.
- The first edit took CTRL bit 3 through a spare AO22 after the response
  bit's OAI22, with both B inputs on the old next state, and a second AND2
  for ``perform``. It signed off (44 nets rerouted), but put two slow gates
  on the path from ``rst_n`` to ``response_data[3]`` (setup 97.4 ps against
  169.8 in release 1.2), which became the block's worst input path, and the
  views check then found the timing model 12.2 ps below flat timing at
  ``rst_n`` setup at SS, over its 10 ps bound. The term now joins the OA211
  of the read through its B input (134.0 ps), and the views check passes with
  the model within 7.7 ps of flat timing.

Timing of the change
--------------------

Slack at the changed endpoints on the router's extraction, before and after
(``make counter-freeze-endpoint-slack``):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup SS before / after (ps)
     - Hold FF before / after (ps)
   * - ``event_delayed[0..5]/D``
     - 209.0 to 269.5 / 166.3 to 222.1
     - 38.8 to 101.3 / 59.0 to 95.9
   * - ``response_data[0]/D``
     - 220.1 / 220.6
     - 39.2 / 40.0
   * - ``response_data[1]/D``
     - 303.4 / 299.3
     - 49.8 / 49.9
   * - ``response_data[3]/D``
     - 169.8 / 134.0
     - 36.7 / 36.6
   * - ``count[0][0]/SI``
     - 1017.2 / 841.2
     - 21.7 / 79.0
   * - freeze flop D, SI
     - untimed / 206.0, 998.3
     - untimed / 63.5, 29.1

The new scan hop (LOOKUP_DISABLE to the freeze flop's SI) holds 29.1 ps at
FF. Every path through a used spare kept its margins (20 ps setup, 5 ps hold)
in ``make counter-freeze-timing``, so no repair step was run and no spare
delay cell was used. The block's worst paths are release 1.2's: setup
82.2 ps at SS and hold 16.0 ps at FF on the router's extraction.

Sign-off
--------

``make counter-freeze-signoff R13_SIGNOFF_ARGS=--record`` on the revised edit
(run ``signoff_counter_freeze``, 25.0 minutes with the scripts) gave ``SIGNOFF PASS
uoc_counter_freeze: 30 passed; not applicable: antenna, levels, faults,
record``. Lines from its report::

   PASS  frozen   14 of 14 items passed (base_layers, pins, pin_order, outline,
                  clock_tree and V5, M6, V6, M7, V7, M8, V8, M9: 0 changes)
   PASS  equiv    6 of 6 items passed        PASS  rtl      6 of 6 items passed
   PASS  routing  6 of 6 items passed        PASS  drc      3 of 3, 0 violations
   PASS  lvs      7 of 7 items passed        PASS  slack    36 of 36 items passed
   PASS  goals    cells added, removed, resized, moved 0 (at most 0),
                  nets_rerouted 43 (at most 43), clock power 2.4698 mW (at most 2.54),
                  cell power 9.8684 mW (at most 10.38), setup func SS 86.7 ps,
                  hold 29.6 ps at SS and 15.0 ps at FF in both modes (at least 10)
   PASS  ir       VDD 1.81 %, VSS 1.58 % (at most 3)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``signoff_clock_power``)
     - Release 1.3 (``signoff_counter_freeze``)
   * - Setup, func at SS
     - +87.2 ps
     - +86.7 ps
   * - Hold at FF / SS
     - +15.0 / +30.0 ps
     - +15.0 / +29.6 ps
   * - Clock power, standard-cell power
     - 2.469, 9.866 mW
     - 2.470, 9.869 mW
   * - Registers, timed endpoints
     - 7,500, 35,846
     - 7,501, 35,850
   * - Wire length
     - 438,420 um
     - 438,716 um
   * - Mutants (all, control)
     - 96.7%, 100%
     - 96.7%, 100%

The project's scripts on the release 1.3 layout, in the same make run, all
passed: clock report (latest ``clk`` pin 303.4 ps at SS against the specification's
350 ps, flop mean 291.2 ps, skew 46.4 ps), hold cells 4.16%, scan
shift through 16 chains and 7,501 flops, the patched four-state reset check
on the RTL and the routed netlist, idle over full-load power 5.4% (0.639 of
11.925 mW), SLVT 0% and utilization 54.56%, the floorplan check with chain 4
at 495 flops, the gate check on the patched RTL, the spare check and its two
faults, the endpoints and the assignment.

What failed or went unchecked
-----------------------------

- Three short nets (``_00963_``, ``_16570_``, ``_16821_``, all on M1 to M3)
  have no M2 to M4 segment of 0.4 um for a tap, and were routed again whole.
- The scratch route's own check cannot judge the held shapes, and its 365
  markers were not read one by one; the spliced layout was judged by
  sign-off's routing, DRC and LVS checks.
- The interface's one-edge uncertainty at a CTRL write was never seen in
  simulation: the RTL always performs the write at the third ``clk`` edge, so
  an event at the fourth edge only ever followed the new value.

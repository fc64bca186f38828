Release 1.6
===========

Release 1.6 of the ``uoc`` block mends the APB crossing. In releases 1.0 to
1.5.1 an APB access whose setup phase follows the previous transfer back to
back had its request held back by the previous acknowledge. A short core
reset that overlapped its access phase but ended before the request rose was
therefore not seen. A write was performed after the reset and ended OKAY, and
a read returned the value after the reset. Release 1.6 is handed off as three
parts, each laid out again from synthesis and signed off with ``--record``:

- the 850 MHz part (level ``uoc``, ``make crossing-reset``, run
  ``signoff_crossing_reset``)
- the 1.0 GHz part (level ``uoc_1ghz``, ``make uoc-1ghz``, run
  ``signoff_1ghz_16``)
- the compact part (level ``uoc_compact``, ``make uoc-compact``, run
  ``signoff_compact_16``)

Release 1.6 is tagged ``v1.6`` and was recorded from a clean clone in Release
1.6 from a clean checkout. Releases 1.0 to 1.2 are not laid out again.
``make signoff`` still builds and signs them off, and they carry the fault. Releases 1.3, 1.4, 1.5 and 1.5.1
carry it too and are superseded by release 1.6.

What changed
------------

- An APB-side open level (``access_open``) is high from the ``apb_clk`` edge
  that ends the setup phase until the access completes. It crosses into
  ``clk`` through a third two-flop synchronizer (``u_sync_open``), and the
  core-reset flag is kept while it is seen high. The window is stated in
  Interface of the micro-op cache, APB crossing. Ports, registers, the ID
  (still 0x554F4302), latency and every other function are unchanged.
- The RTL change is ``eco/crossing_reset/rtl.patch``, which make applies to a
  copy after release 1.1's and 1.3's patches.
- The block holds 7,504 flops, three more than release 1.3's 7,501:
  ``access_open`` on ``apb_clk`` and two synchronizer stages on ``clk``. Scan
  chain 15 (``apb_clk``) holds 83 flops, and chains 0 to 14 hold 494 or 495.
- The constraints of both modes bound the open level's crossing like the
  request's, in their CROSSINGS section. The lines apply only where the
  register exists, so releases 1.0 to 1.2 keep their constraints.
- The APB test of the testbench gains a back-to-back reset sweep
  (``eco/crossing_reset/tb.patch``). It fails on release 1.3's RTL with 91
  mismatches at 1,176 ps and 108 at 1,000 ps (``make
  crossing-reset-bench-release-1-3``) and passes with the mend. Nine mutants
  of the mend (``scripts/crossing_mutants.py``, ``make
  crossing-reset-mutants``) are all killed.
- The 850 MHz part runs release 1.2's stages and settings, and its own
  settings (``flow/crossing_reset/settings.tcl``) count the port budgets again
  in the route stage from the routed parasitics and repair slew after hold
  repair. Its sign-off configuration holds pins, pin order, outline and
  M8/V8/M9 to release 1.2's routed layout. Every layer below M8 is new, so
  release 1.3's relation to release 1.2 as a metal-only ECO no longer holds
  for the 850 MHz part.
- The 1.0 GHz part keeps the outline, pins, LEF and pin order of the 850 MHz
  part. The compact part keeps its own LEF and pins of release 1.5.1, and its
  derived model margin table (``flow/uoc_compact/model_margins.tsv``) is now
  empty. On this layout no input's model is more than 0.5 ps optimistic, so
  the 1.7 ps margin at ``fill_valid`` is gone and the models are the raw ones.
- The committed views changed: ``views/uoc_clock.rpt``, and the clock report
  and four timing models in ``views/uoc_1ghz/`` and in
  ``views/uoc_compact/``. The LEF and pin order of both footprints did not
  change. ``doc/routed.png`` and ``doc/layout_small.png`` show the 850 MHz
  part (``make final-picture BUILD=build/crossing_reset``).
- ``make signoff`` builds releases 1.0, 1.1 and 1.2 and the three parts of
  release 1.6, and ``make views`` builds the views of the three parts. CI
  runs release 1.6's function checks and the 850 MHz part through placement
  in place of release 1.3's function checks and release 1.2's placement.
- Release 1.3's metal-only ECO steps (``flow/counter_freeze_eco.mk``,
  ``flow/counter_freeze/``, ``scripts/metal_eco.py`` and
  ``signoff/uoc_counter_freeze.toml``) stay in the tree, but neither ``make
  signoff`` nor CI builds them. They run at commit ``f643f67`` (tag
  ``v1.5.1``), which also builds the layouts of releases 1.4 and 1.5.1.

What the integrator must do differently
---------------------------------------

Take the new GDS, netlist, SPEF, clock report and timing models of each part.
The LEF, pin order, outline and supply straps of both footprints are
unchanged, and so is the ID, so software cannot tell release 1.6 from release
1.3 by ID. The core's scan patterns must come from the release 1.6 netlists,
which hold three more flops. The core's tree balances each part to its new
flop mean at SS: 319.4 ps for the 850 MHz part, 307.4 ps for the 1.0 GHz part
and 307.6 ps for the compact part. Integrating the micro-op cache lists every
figure.

Targets
-------

Each cell gives the release 1.6 figure, and in parentheses the figure of the
release that it replaces: release 1.3 (``signoff_counter_freeze``) for the
850 MHz part, release 1.4 (``signoff_1ghz``) for the 1.0 GHz part and release
1.5.1 (``uoc_compact_151``) for the compact part. Clock figures come from
``make clock-report``, and hold cells, idle power and SLVT share from the
project's scripts on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz (against 1.3)
     - 1.0 GHz (against 1.4)
     - Compact (against 1.5.1)
   * - Setup, func, at SS
     - +94.7 ps (+86.7 ps)
     - +14.3 ps (+61.5 ps)
     - +55.1 ps (+76.5 ps)
   * - Hold, func, at FF (shift the same)
     - +11.4 ps (+15.0 ps)
     - +10.1 ps (+12.9 ps)
     - +15.1 ps (+14.9 ps)
   * - Power at TT
     - 100.54 mW (100.457 mW)
     - 118.07 mW (117.84 mW)
     - 100.42 mW (100.37 mW)
   * - Standard cells at TT
     - 9.957 mW (9.868 mW)
     - 11.84 mW (11.61 mW)
     - 9.81 mW (9.76 mW)
   * - Clock network at full load, TT, at sign-off
     - 2.511 mW (2.470 mW)
     - 3.049 mW (2.915 mW)
     - 2.484 mW (2.417 mW)
   * - Static IR drop, VDD and VSS
     - 1.73%, 1.58% (1.81%, 1.58%)
     - 2.01%, 1.79% (1.99%, 1.75%)
     - 2.83%, 2.31% (2.82%, 2.31%)
   * - Insertion at SS, latest pin and flop mean
     - 332.1 and 319.4 ps (303.4 and 291.2 ps)
     - 322.0 and 307.4 ps (310.9 and 296.0 ps)
     - 321.5 and 307.6 ps (322.5 and 309.1 ps)
   * - Skew at SS
     - 40.8 ps (46.4 ps)
     - 52.5 ps (41.9 ps)
     - 51.3 ps (49.7 ps)
   * - Hold cells, idle power, SLVT
     - 4.31%, 5.3%, 0% (4.16%, 5.4%, 0%)
     - 3.77%, 6.1%, 15.16% (3.01%, 6.0%, 15.00%)
     - 3.87%, 5.4%, 0% (3.67%, 5.4%, 0%)
   * - Routed utilization
     - 54.59% (54.56%)
     - 54.52% (54.28%)
     - 65.07% (64.98%)
   * - Cells after synthesis, flops
     - 23,404, 7,504 (23,404, 7,501)
     - 23,177, 7,504 (23,054, 7,501)
     - 23,404, 7,504 (23,404, 7,501)

Every part gave SIGNOFF PASS, the 850 MHz and 1.0 GHz parts with 30 checks
passed and the compact part with 29, since its configuration freezes nothing.
The project's scripts passed on every layout. In the run from a clean
checkout (Release 1.6 from a clean checkout) the views check passed for the
850 MHz part (model at most 0.1 ps above and 0.7 ps below flat timing), the
1.0 GHz part (0.2 ps above, 7.8 ps below) and the compact part (0.2 ps above,
0.6 ps below), with no setup margin in any part.

Known limits
------------

- Where the performing edge is hidden, the sweep accepts any outcome that
  leaves no write surviving, and does not demand the error.
- A core reset sampled low only at c0 whose ``rst_n`` rises after the setup
  phase ends may let the access through, because the window counts the edges
  that sample ``rst_n``.
- The 1.0 GHz part's setup at SS is +14.3 ps, where its release 1.4 layout had
  +61.5 ps, and its hold at FF is +10.1 ps where it had +12.9 ps. Its sign-off
  configuration sets no hold goal of its own.
- The 1.0 GHz part's route stage does not count the port budgets again from
  the routed parasitics, as the other two parts' route stages do.

Release 1.5.1
=============

Release 1.5.1 is a maintenance release of the compact part (level
``uoc_compact``). Its function, RTL, outline, pins, LEF and pin order are
release 1.5's. The layout was built again with a corrected route stage (run
``uoc_compact_151``), and its timing models carry a setup margin where the
model writer is optimistic. Releases 1.3 and 1.4 are unchanged: their
layouts keep the MD5 sums of the release 1.4 record and their views come out
byte for byte as before. Release 1.5.1 is tagged ``v1.5.1`` and was recorded
from a clean clone in Release 1.5.1 from a clean checkout.

What changed
------------

- The compact models now carry 1.7 ps of setup margin at ``fill_valid`` at SS
  in both modes, and ``make views-check`` passes for all three parts. The
  model writer times an input's setup with the slews of that input's own
  path, where flat timing takes each gate's worst input slew. The check now
  derives a margin for every input of every part from flat timing at each
  index slew of the tables, and only this port needs one (Hand-off views
  placed and timed, Setup margins of the models).
- The compact part's route stage counts the port budgets again from each new
  set of parasitics, as sign-off does. Its own hold figure was 5.5 ps above a
  fresh session's on the first compact layout, because it counted from a
  register chosen before the tree was evened out on routed wires. The last
  hold patch now aims at 17 ps instead of 22 ps, from the gap to sign-off
  that remains (Flow against sign-off on the compact layout). The setting's
  default leaves releases 1.2 and 1.4 as they were.
- The clock report and the four timing models in ``views/uoc_compact`` were
  rebuilt from the new layout. The LEF and pin order did not change.
- The insertion delay, 19 ps above release 1.3's, was traced to one more
  buffer level above the root clock gates. A 30 ps skew bound took 12 ps of it
  back for 19.5 ps of setup and about 4% more clock power, so the bound stays.
- The README is short, and its history moved to these notes and the run
  records.

What the integrator must do differently
---------------------------------------

Take the compact part's new clock report and timing models. No correction by
hand at ``fill_valid`` is needed any more. The core's tree balances the part
to its flop mean of 309.1 ps at SS (latest pin 322.5 ps, skew 49.7 ps). Pins,
LEF, pin order and power straps are release 1.5's.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5.1 (``uoc_compact_151``)
     - Release 1.5 (``uoc_compact``)
   * - Setup, func
     - +76.5 ps at SS
     - +75.5 ps at SS
   * - Hold, func (shift the same)
     - +14.9 ps at FF, +30.7 ps at SS
     - +18.5 ps at FF, +42.5 ps at SS
   * - Power at TT
     - 100.37 mW, standard cells 9.76 mW
     - 100.41 mW, standard cells 9.79 mW
   * - Clock network at full load, TT, at sign-off
     - 2.417 mW
     - 2.441 mW
   * - Static IR drop
     - 2.82% VDD, 2.31% VSS
     - 2.82% VDD, 2.31% VSS
   * - Hold cells, idle power, SLVT
     - 3.67%, 5.4%, 0%
     - 4.75%, 5.4%, 0%
   * - Insertion, skew at SS
     - 322.5 ps, 49.7 ps
     - 322.6 ps, 49.9 ps
   * - Routed utilization
     - 64.98%
     - 65.18%
   * - Views check
     - PASS (model at most 0.2 ps above flat)
     - FAIL at ``fill_valid`` (4.2 ps above flat)

Known limits
------------

- The compact models are up to 1.7 ps pessimistic in setup at ``fill_valid``
  where the input's edge is slow.
- Sign-off reads hold at the immediate macros' write enables up to 6.2 ps
  below the flow, the largest gap left. The last hold patch covers it.
- The placement and clock tree stages still count the budgets from the
  register chosen when they read their database, and releases 1.0 and 1.1
  have no rebasing.
- The insertion delay stays 19 ps above release 1.3's.
- At the worst placement of release 1.1's registers the spare grid has no
  group to spare.

Release 1.5
===========

Release 1.5 of the ``uoc`` block is a compact part for the cost-reduced die:
release 1.3's function at 850 MHz, laid out again from synthesis in a 1.5:1
outline of 227.664 by 151.74 um (34,546 um2, 84.3% of release 1.3's
40,956 um2). Its level is ``uoc_compact``, built by ``make uoc-compact`` into
``build/uoc_compact`` (run ``uoc_compact``). The RTL is release 1.3's patched
copy, so the registers and the ID (0x554F4302) are release 1.3's, and the
constraints and port budgets are the 850 MHz ones. Releases 1.3 and 1.4 stay
the 850 MHz and 1.0 GHz parts, and are handed off beside it. Release 1.5 is
tagged ``v1.5``, and its layouts were recorded from a clean clone in Release
1.5 from a clean checkout.

What changed
------------

- The outline comes from the height of the macro stack, not from 52%
  utilization, which stays the rule of releases 1.0 to 1.4. The placed
  utilization is 63.9% and the routed 65.18%.
- Port strips of four rows instead of eight, fill and queue columns of 14.8
  and 18.1 um, and 3.98 um of rows above and below the tag pair.
- 90 spare groups of 37 cells on a 13.5 um grid, derived again from release
  1.1's change (``scripts/spare_grid.py``).
- The last hold patch aims at 22 ps, and slew is repaired after hold repair
  on the global routes.
- The floorplan check holds each level to the outline rule and placed window
  in that level's settings.
- The flow is release 1.2's. Every compact figure is a setting of the part's
  own (``flow/uoc_compact/settings.tcl``), whose default in the shared scripts
  leaves releases 1.0 to 1.4 as they were.

The floorplan trial through global route had no overflow and +102 ps of
placed setup (Floorplan trial of the compact part), and the fourth full run
gave SIGNOFF PASS (Layout of the compact part). ``doc/routed_compact.png`` is
the routed layout of run ``uoc_compact`` (``make final-picture
BUILD=build/uoc_compact``).

What the integrator must do differently
---------------------------------------

The compact part has its own footprint, pin positions, LEF, pin order,
netlist, GDS, SPEF, timing models and clock report, in ``views/uoc_compact``
and ``build/uoc_compact/views``. The LEF keeps the macro name ``uoc``, so a
die takes one part's views. Every pin keeps its edge, order and share of the
edge, and moves by up to 13.2 um on the west and east edges, 11.5 um on the
north edge and 19.6 um on the south edge. The port budgets stay. The core's
tree must balance the part to its flop mean of 308.7 ps at SS (latest pin
322.6 ps, skew 49.9 ps). The M9 straps are 11 a rail on the same pitch and
offset rule, with 44 feed points a rail. Integrating the micro-op cache,
Compact part, lists every figure.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (``uoc_compact``)
     - Release 1.3 (``signoff_counter_freeze``)
   * - Die
     - 34,546 um2
     - 40,956 um2
   * - Setup, func
     - +75.5 ps at SS
     - +86.7 ps at SS
   * - Hold, func (shift the same)
     - +18.5 ps at FF, +42.5 ps at SS
     - +15.0 ps at FF
   * - Power at TT
     - 100.41 mW, standard cells 9.79 mW, leakage 2.59 mW (macros 2.58 mW)
     - 100.457 mW, standard cells 9.868 mW
   * - Clock network at full load, TT, at sign-off
     - 2.441 mW
     - 2.470 mW
   * - Static IR drop
     - 2.82% VDD, 2.31% VSS
     - 1.81% VDD, 1.58% VSS
   * - Hold cells, idle power, SLVT
     - 4.75%, 5.4%, 0%
     - 4.16%, 5.4%, 0%

Known limits
------------

- The views check is 4.2 ps optimistic at ``fill_valid`` setup at SS, over
  its 2 ps bound, and passes at every other port.
- At the worst placement of release 1.1's registers the spare grid has no
  group to spare.

Release 1.4
===========

Release 1.4 of the ``uoc`` block is a second layout of release 1.3's function
at 1,000 ps, for the compute die's 1.0 GHz bin. Its level is ``uoc_1ghz``,
built by ``make uoc-1ghz`` into ``build/uoc_1ghz`` (run ``uoc_1ghz_first``),
and it sits in release 1.3's footprint. The RTL is release 1.3's patched
copy, so the registers and the ID (0x554F4302) are release 1.3's. Release 1.3
stays the 850 MHz part and is handed off beside it. Release 1.4 is tagged
``v1.4`` and was recorded from a clean clone in Release 1.4 from a clean
checkout, where all five releases gave SIGNOFF PASS with the release bars.

What changed
------------

- Synthesis maps the logic to RVT, LVT and SLVT at 1,000 ps, and repair may
  use SLVT from the start. The routed layout is 74.42% RVT, 10.58% LVT and
  15.00% SLVT (``make vt-mix``, limit 25%).
- Everything below M8 is laid out again. The macros, root clock gates and
  port strip stand where release 1.2's floorplan scripts put them, and the 96
  spare groups on release 1.2's grid.
- The port budgets are the 1.0 GHz ones: north in 451 ps and out 502 ps, west
  400 ps, ``ren_*`` out 640 ps, ``ren_ready`` in 545 ps, APB and scan 40% of
  10 ns. The 850 MHz and 1.0 GHz constraints come from one grade table
  (``constraints/uoc_grades.tcl``).
- The LEF abstract changed for every release (see below).

What the integrator must do differently
---------------------------------------

The outline, pins, pin order, LEF and M8/M9 supply are release 1.3's, so the
core's floorplan takes either part. For the 1.0 GHz part the core must load
that part's own Liberty models, netlist, GDS and SPEF, time its ports against
the 1.0 GHz budgets, and balance its tree to the part's flop mean of 296.0 ps
at SS (latest ``clk`` pin 310.9 ps, skew 41.9 ps, ``make clock-report``).
Scan patterns must come from that part's netlist. ``make views`` builds both
parts, the 1.0 GHz one into ``build/uoc_1ghz/views``, and its clock report
and Liberty models are committed in ``views/uoc_1ghz/``. Integrating the
micro-op cache, Speed grades, lists every figure.

LEF of every release
--------------------

The abstract now blocks all six implant layers of the kit (LVTN, LVTP, RVTN,
RVTP, SLVTN and SLVTP) over the outline in every release, whatever cells the
layout holds. Before, it blocked only the LVT and RVT ones that releases 1.0
to 1.3 use, and the first SLVT cell would have changed it. ``views/uoc.lef``,
the LEF of releases 1.0 to 1.3, was written again once and gains the SLVTN
and SLVTP obstructions and nothing else. Every release's sign-off
configuration holds the LEF to the one rebuilt from its layout, and the 1.0
GHz layout gives the same file byte for byte.

Targets
-------

Run ``signoff_1ghz_first``, the sign-off command with release 1.4's
configuration on the ``uoc_1ghz_first`` layout, passed every check but two:
the rebuilt views, since the 1.0 GHz Liberty models were not yet committed,
and the record, which had no row yet. Its frozen check of pins, pin order,
outline and M8/V8/M9 against release 1.3's layout passed. Once the models
were committed, run ``signoff_1ghz`` on the same layout gave SIGNOFF PASS
(30 passed, rebuilt among them) with the same figures, and recorded them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (``signoff_1ghz_first``)
     - Release 1.3 (``signoff_counter_freeze``)
   * - Setup, func
     - +61.5 ps at SS, +177.6 at TT, +218.9 at FF
     - +86.7 ps at SS
   * - Hold, func (shift the same)
     - +12.9 ps at FF, +24.6 ps at SS
     - +15.0 ps at FF
   * - Power
     - 117.84 mW at TT, standard cells 11.61 mW, leakage 2.65 mW (macros
       2.58 mW, standard cells 0.069 mW)
     - 100.457 mW, standard cells 9.868 mW
   * - Static IR drop
     - 1.99% (13.9 mV)
     -
   * - Clock latency mean at SS, skew
     - 296.4 ps, 41.9 ps
     -
   * - Clock network at full load, TT
     - 2.915 mW at 1.0 GHz (run ``signoff_1ghz``)
     - 2.470 mW
   * - Bench
     - 8 ops a cycle, lookup latency 5 cycles
     - 8 ops a cycle, 5 cycles

The views check (``make views-check VIEWS_FROM=build/uoc_1ghz``) placed and
timed the 1.0 GHz part from its views at 1,000 ps and passed at every port,
the model at most 0.1 ps above and 5.8 ps below flat timing, and the
standalone and project constraints within 0.2 ps of each other.
``doc/routed_1ghz.png`` is the routed 1.0 GHz part, drawn from the layout of
the release 1.4 record (``make final-picture BUILD=build/uoc_1ghz -o
build/uoc_1ghz/final.def``).

Known limits
------------

- The cells of 78 spare groups sit up to 2.97 um from release 1.3's sites, so
  an ECO written for release 1.3's spares needs its positions taken again
  from the 1.0 GHz layout.
- Macro power at 1.0 GHz is the specification's estimate scaled by 1000/850
  (2.36 and 3.53 mW a macro), so its power and drop figures are estimates,
  and the macros' views are abstract and typical-only, as before.
- CI checks the 1.0 GHz constraints only by synthesis at 1,000 ps and the
  sign-off command's early run on that netlist. The 1.0 GHz layout, its
  sign-off run, its scripts and its views check are too long for CI and run in
  ``make signoff`` and ``make views-check``.

Release 1.3
===========

Release 1.3 of the ``uoc`` block adds a counter freeze and a new ID revision
to release 1.2 as a metal-only ECO, made from release 1.2's spare cells on its
routed database. It is the commit tagged ``v1.3`` (``08d8289``), recorded
from a clean clone in Release 1.3 from a clean checkout.

What changed
------------

- CTRL bit 3, COUNT_FREEZE, stops the seven counters: while it is set, no new
  event enters them, an event registered before it was set is still counted,
  and a counter write still loads the counter. A core reset clears it, an APB
  reset alone leaves it (Interface of the micro-op cache, Counter freeze).
- ID reads 0x554F4302. Revision 0x01 is releases 1.0 to 1.2, 0x02 release 1.3
  (Interface of the micro-op cache, Revisions).
- 15 spare cells of release 1.2 in five groups near the APB registers take
  the new logic: a scan flop on LOOKUP_DISABLE's clock leaf, six AND2 masks
  in front of the event register, and eight gates for its write, its reset,
  its read-back and the ID bits. No cell was added, removed, moved or resized.
- Only wires and vias of M1 to M5 and V1 to V4 changed, on 43 nets. The
  base layers and every shape from V5 up are release 1.2's, as the sign-off
  command's frozen check holds.
- The freeze flop joins scan chain 4 after LOOKUP_DISABLE (495 flops).
- The changes to the RTL, testbench and model are patches in
  ``eco/counter_freeze/``, which make applies to a copy after release 1.1's
  in ``eco/defeature/``. ``make counter-freeze`` builds the patched copy in
  ``build/counter_freeze/source/`` and the release in ``build/counter_freeze``.

``doc/routed.png`` is the routed layout (``make final-picture
BUILD=build/counter_freeze``), and ``doc/eco_counter_freeze.png`` (``make
counter-freeze-picture``) shows the nets that the ECO touched over the APB
registers.

What the integrator must do differently
---------------------------------------

Nothing in the abstract: the outline, pins, pin order, LEF, supply straps
and clock insertion (303.4 ps at the latest ``clk`` pin, 0.2 ps above release
1.2's) are unchanged. Software that reads the counters can freeze them, and
can tell the release by ID. Scan patterns must come from the release 1.3
netlist. Integrating the micro-op cache lists the spare cells that are left.

Targets
-------

The release 1.3 layout gave SIGNOFF PASS from its own configuration (run
``signoff_counter_freeze``), which holds release 1.2's base layers, pins,
pin order, outline, clock tree and every shape from V5 up frozen, with no
cell added, removed, moved or resized and 43 nets rerouted (bound 43), and
keeps release 1.2's goals: setup +86.7 ps, hold +15.0 ps at FF, clock power
2.470 mW and standard-cell power 9.869 mW. The project's scripts pass on it.
Release 1.2's 300 ps aim for the latest clock pin is not carried over, and
release 1.3 is held to the specification's 350 ps (303.4 ps). The README's
table gives each figure.

Known limits
------------

- Three short nets with no wire segment long enough for a tap, all on M1 to
  M3, were routed again whole rather than given a branch.
- Release 1.1's ECO would now find 103 of its 108 two-input gates free within
  25 um of its registers.
- The sign-off command runs twelve bench runs, so the second seeds of the
  defeature and freeze tests run only in the project's bench (``make
  counter-freeze-bench``, in CI).

Release 1.2
===========

Release 1.2 of the ``uoc`` block is the commit tagged ``v1.2`` (``51f5546``),
recorded from a clean clone in Release 1.2 from a clean checkout. It lays out
release 1.1's function again from synthesis, on release 1.1's outline, pins,
pin order and M8/M9 supply mesh, to cut clock power and insertion delay and to
raise hold margin, and it leaves spare cells for metal-only changes. ``make
clock-power`` builds it from release 1.1's patched copy in
``build/clock_power``.

What changed
------------

- The clock tree: 206 clock gates, no longer copied per cluster (549 in
  release 1.1), LVT clock buffers with leaf clusters of 64 sinks, and one leaf
  buffer for each pair of macros. The clock network takes 2.961 mW at full
  load, 82.6% of release 1.1's 3.585 mW, and the standard cells 11.922 mW
  (12.528) and 0.639 mW idle (0.767).
- The scan chains keep the flops of each load-enable gate together, so that
  few scan hops cross between leaves. Hold has 15.0 ps of room at FF (4.1 ps
  in release 1.1), with hold cells at 4.16% of cell area (5.11%). Setup has
  87.2 ps (65.2 ps).
- A strip of eight rows lies between the north and south edges and the macro
  rows, and every port's first or last cell stands in it within 4.0 um of its
  pin. The views check (``make views-check``) now passes at every port, the
  timing model at most 0.2 ps above flat timing, where release 1.1's was 2.3
  ps optimistic in hold at ``lkp_addr[47]``.
- 96 groups of 27 spare cells stand on a 15 um grid, tied off, and release
  1.1's ECO could have been made from them within 25 um of its registers
  (Integrating the micro-op cache, Spare cells).
- The function is release 1.1's, checked by the same testbench. The project's
  gate check now holds the root clock gates and macro enables in reset and
  idle cycles, and kills the three mutants that the sign-off command's draw
  left at seed 4.

What the integrator must do differently
---------------------------------------

The outline, pins, pin order, LEF and M8/M9 supply straps are release 1.1's.
The clock insertion is new: the latest ``clk`` pin is 303.2 ps at SS and the
flop mean 291.2 ps (338.6 and 324.6 ps in release 1.1), so the core's tree
must balance the block to the new mean. The scan chains were stitched anew,
so scan patterns must come from the release 1.2 netlist. Integrating the
micro-op cache lists every figure.

Targets
-------

The release 1.2 layout gave SIGNOFF PASS from its own configuration (run
``signoff_clock_power``), which holds release 1.1's outline, pins, pin order
and M8/M9 straps frozen and the release's aims as goals. One aim is missed,
and release 1.2 is not signed off on it: the latest ``clk`` pin is 303.2 ps
against the aim of 300 ps, after five attempts (Clock power and hold
recovery, release 1.2). The specification's limit of 350 ps is met. ``make
clock-report`` fails on that aim alone, so ``make signoff`` ends with a
failure on it while every other check passes, and the miss stands in
``signoff/pending`` with the attempts made.

.. list-table:: Targets and results of release 1.2 (run ``signoff_clock_power`` and the project's scripts on its layout)
   :header-rows: 1
   :widths: 36 30 34

   * - Target
     - Limit
     - Release 1.2
   * - Ops delivered per cycle, hit stream of full lines
     - 8
     - 8.000
   * - Lookup to rename port, no back-pressure
     - at most 6 cycles
     - 5
   * - Setup slack at SS, both modes
     - at least 0 (aim 50 ps)
     - +87.2 ps
   * - Hold slack at FF and SS
     - at least 0 (aim 10 ps)
     - +15.0 ps (+30.0 ps at SS)
   * - Clock skew across flops and macro clock pins, SS
     - at most 80 ps
     - 46.2 ps (27.1 ps at FF)
   * - Insertion delay, latest flop or macro clock pin at SS
     - at most 350 ps (aim 300 ps)
     - 303.2 ps (flop mean 291.2 ps), aim missed
   * - Clock network power at full load, TT (``make clock-power-compare``)
     - aim 85% of release 1.1's
     - 2.961 mW (82.6%)
   * - Hold cells, share of cell area
     - at most 10% (aim 7%)
     - 4.16%
   * - Idle over full-load standard-cell power
     - at most 15%
     - 5.4% (0.639 of 11.922 mW)
   * - SLVT share of cells
     - at most 25%
     - 0%
   * - Static IR drop per rail
     - at most 3%
     - 1.81% (VDD), 1.58% (VSS)
   * - Cells after synthesis
     - ceiling 96,000 (estimate 48,000)
     - 23,213
   * - Outline, die
     - 1.5:1 from 52% utilization, at most 40,957 um2
     - 247.86 by 165.24 um (40,956 um2)
   * - Utilization, routed (cells, taps and macros over the core)
     - 52% starting
     - 54.56%, spare cells included
   * - Coverage, mutants
     - 90% lines and branches, 85% and 70% of mutants
     - 100%, 100%, 97% and 100%
   * - Spare cells, port cells
     - release 1.1's ECO within 25 um; port cells in the strip within 5 um
     - 96 groups, covered; 4.0 um at most
   * - DRC, LVS, routing, equivalence, frozen layout, rebuilt views
     - clean, proven, equal
     - pass

Insertion is held against the latest clock pin, which is how it is handed to
the integrator. The tree is recorded in Clock power and hold recovery,
release 1.2.

Known limits
------------

- The padding buffers above the shallow root gates remain.
- No ECO has yet been made from the spare cells.
- The macros' views are abstract and typical-only, as in release 1.1.

Release 1.1
===========

Release 1.1 of the ``uoc`` block is the commit tagged ``v1.1`` (``379104c``),
recorded from a clean clone in Release 1.1 from a clean checkout. It adds two
defeature bits to CTRL, made as a functional ECO on the signed-off layout of
release 1.0, and hands over views built from the ECO layout.

What changed
------------

- CTRL bit 1 (MOVE_ELIM_DISABLE) and bit 2 (ZERO_IDIOM_DISABLE) turn off move
  elimination and zero-idiom tagging of the lines delivered to rename. They
  act on the way out, as a line enters SCAN, so clearing a bit restores the
  tagging of the stored lines without an invalidate. Both reset to 0
  (Interface of the micro-op cache, Defeature bits).
- The RTL, testbench and model of release 1.0 are unchanged in the
  repository. Release 1.1's changes to them are patches in ``eco/defeature/``
  that make applies to a copy in ``build/defeature/source/``, and ``make
  eco`` edits, places and routes the change on the release 1.0 database into
  ``build/defeature`` (run record Defeature ECO of release 1.1). It adds 59
  cells, removes 27 and reroutes 174 nets, and moves no start cell.
- The SPEF views are now the sign-off run's own extraction, and Liberty
  models of shift mode stand beside the functional ones at SS and FF.

What the integrator must do differently
---------------------------------------

Nothing at the outline or pins: the LEF and pin order are byte-identical to
release 1.0's. Scan chain 5 is two flops longer (496), so the core's scan
patterns must come from the release 1.1 netlist, and the latest ``clk`` pin
is 0.7 ps later (338.6 ps at SS). Integrating the micro-op cache lists every
figure.

Targets
-------

The ECO layout meets every target, with SIGNOFF PASS from its own sign-off
configuration (run ``signoff_defeature``), which also holds the release 1.0
database frozen but for the ECO's own edits, and the project's scripts
passing on it.

.. list-table:: Targets and results of release 1.1 (run ``signoff_defeature`` and the project's scripts on its layout)
   :header-rows: 1
   :widths: 36 30 34

   * - Target
     - Limit
     - Release 1.1
   * - Ops delivered per cycle, hit stream of full lines
     - 8
     - 8.000
   * - Lookup to rename port, no back-pressure
     - at most 6 cycles
     - 5
   * - Setup slack at SS, both modes
     - at least 0
     - +65.2 ps
   * - Hold slack at FF and SS
     - at least 0
     - +4.1 ps
   * - Clock skew across flops and macro clock pins, SS
     - at most 80 ps
     - 52.9 ps (31.0 ps at FF)
   * - Insertion delay, latest flop or macro clock pin at SS
     - at most 350 ps
     - 338.6 ps (flop mean 324.6 ps)
   * - Clock network power at full load, TT (``make clock-power-compare``)
     - none
     - 3.585 mW
   * - Hold cells, share of cell area
     - at most 10%
     - 5.11%
   * - Idle over full-load standard-cell power
     - at most 15%
     - 6.1% (0.767 of 12.528 mW)
   * - SLVT share of cells
     - at most 25%
     - 0%
   * - Static IR drop per rail
     - at most 3%
     - 2.29% (VDD), 2.00% (VSS)
   * - Cells after synthesis
     - ceiling 96,000 (estimate 48,000)
     - 23,213
   * - Outline, die
     - 1.5:1 from 52% utilization, at most 40,957 um2
     - 247.86 by 165.24 um (40,956 um2)
   * - Utilization, routed (cells, taps and macros over the core)
     - 52% starting
     - 54.32%
   * - Coverage, mutants
     - 90% lines and branches, 85% and 70% of mutants
     - 100%, 100%, 97% and 100%
   * - Spare cells, port cells
     - none (release 1.2 sets them)
     - none; port cells up to 81 um from their pins
   * - DRC, LVS, routing, equivalence, frozen layout, rebuilt views
     - clean, proven, equal
     - pass

Known limits
------------

- The sign-off command's mutants include none of the few new RTL lines, so
  eight mutants of the project's own cover them, each killed by
  ``test=defeature``.
- The functional model is 2.3 ps optimistic in hold at ``lkp_addr[47]`` at
  FF, over the views check's 2.0 ps bound, so that check fails on this one
  port. Keep 2.3 ps of extra hold slack there, or time it with the netlist and
  SPEF (Integrating the micro-op cache). The standalone constraints now count
  the port budgets from the register that sign-off counted from.
- The macros' views are abstract and typical-only, as in release 1.0.

Release 1.0
===========

Release 1.0 of the ``uoc`` block is the commit tagged ``v1.0``. The block is
the micro-op cache of one x86 server core: 512 lines of up to eight decoded
ops in 64 sets of 8 ways, filled from the decoders, looked up by fetch
address, with zero-idiom and move-elimination tagging and a one-cycle
dependence scan on the way to rename. It is one flat hard block on ASAP7 at
850 MHz around 20 SRAM macros, 247.86 by 165.24 um.

What is handed over
-------------------

``make synth``, ``make detail`` and ``make gds`` build the block in
``build/uoc`` (netlist in ``build/uoc/synth/``, ``final.def`` and
``final.gds``). ``make views`` builds the views from the routed database, and
the integration notes (Integrating the micro-op cache) say how to place the
block.

- GDS of the routed block with the standard cells merged. The macros are
  empty cells named ``fakeram_256x64`` and ``fakeram7_64x256``.
- LEF abstract with the outline, every pin as placed, VDD and VSS on the M9
  straps and obstructions on M1 to M9. The LEF, the pin order and the clock
  report are committed in ``views/``, and sign-off holds them to the rebuilt
  ones.
- Pin order by edge, Liberty models at SS and FF in functional mode, the
  routed netlist with and without physical-only cells, SPEF at SS and FF, and
  standalone constraints by mode and corner.
- The clock report: insertion at every macro clock pin beside the flop spread
  at SS and FF, skew, the tree's structure and the assumed port driver.

Targets
-------

Every target of the specification is met on the release layout (run
``signoff_clock_final``), with SIGNOFF PASS from the sign-off command and the
project's own scripts passing.

.. list-table:: Targets and results of release 1.0 (run ``signoff_clock_final`` and the project's scripts on its layout)
   :header-rows: 1
   :widths: 36 30 34

   * - Target
     - Limit
     - Release 1.0
   * - Ops delivered per cycle, hit stream of full lines
     - 8
     - 8.000
   * - Lookup to rename port, no back-pressure
     - at most 6 cycles
     - 5
   * - Setup slack at SS, both modes
     - at least 0
     - +65.3 ps
   * - Hold slack at FF and SS
     - at least 0
     - +4.0 ps
   * - Clock skew across flops and macro clock pins, SS
     - at most 80 ps
     - 52.2 ps (31.0 ps at FF)
   * - Insertion delay, latest flop or macro clock pin at SS
     - at most 350 ps
     - 337.9 ps (flop mean 324.5 ps)
   * - Hold cells, share of cell area
     - at most 10%
     - 5.11%
   * - Idle over full-load standard-cell power
     - at most 15%
     - 6.1%
   * - SLVT share of cells
     - at most 25%
     - 0%
   * - Static IR drop per rail
     - at most 3%
     - 2.29% (VDD), 2.00% (VSS)
   * - Cells after synthesis
     - ceiling 96,000 (estimate 48,000)
     - 23,302
   * - Outline, die
     - 1.5:1 from 52% utilization, at most 40,957 um2
     - 247.86 by 165.24 um (40,956 um2)
   * - Utilization, routed (cells, taps and macros over the core)
     - 52% starting
     - 54.31%
   * - Coverage, mutants
     - 90% lines and branches, 85% and 70% of mutants
     - 100%, 100%, 97% and 100%
   * - Spare cells
     - none (release 1.2 sets them)
     - none
   * - DRC, LVS, routing, equivalence, rebuilt views
     - clean, proven, equal
     - pass

Insertion is held against the latest clock pin, which is how it is handed to
the integrator. The tree is recorded in Insertion delay at the latest clock
pin.

Known limits
------------

- The macros' views are abstract and typical-only. Macro paths, macro power
  and IR drop are estimates, and the GDS has no memory layout, so DRC and LVS
  did not look inside the macros.
- The Liberty model has no TT corner and no shift mode, and is up to 2.0 ps
  optimistic in hold at ``lkp_addr[47]``. The SPEF views come from the
  router's extraction, which gives about 7% more net capacitance than
  sign-off's.
- ``scan_en`` is timed only by the flow constraints, since both sign-off
  modes hold it constant (``make scan-enable-report``). Its integration rule is in the plan, Scan enable.
- One mutant survives (``rsp_hit`` held at 0 while ``rsp_valid`` is low,
  where the interface leaves it free).
- The equivalence proof takes the RTL's unknown values as don't-care. They
  are unreachable while the pointer invariant holds, which the testbench
  checks but no proof covers.

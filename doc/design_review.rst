Design review of the plan
=========================

Before design work the plan was reviewed against the specification alone. The
review worked concrete cases through the pipeline, the resets, the floorplan
and the timing, clock and power budgets, and kept only faults that a case could
show. Findings 1 to 13 came from that review. Findings 14 and 15 came from a
second review of the revised plan, and both changed the interface. Findings
16 to 22 came from the review of release 1.1, findings 23 to 30 from the
review of the release 1.2 plan, findings 31 to 35 from the review of the
release 1.3 plan, findings 36 to 38 from the review of the release 1.4 plan
and findings 39 to 43 from the review of the release 1.5 plan, all below.
The back-to-back case of finding 9 was added with release 1.6.

Every fix stands in Micro-op cache plan or in Interface of the micro-op cache.
Tests are testbench runs selected by the plusarg ``test`` and are described in
Micro-op cache plan, Verification and sign-off. Flow runs that have not been
made yet are marked so, and their results will be recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 34 21

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - ``mov eax, ebx`` is marked eliminable, so a later ``lea`` that reads
       rax gets ARCH rbx. Rename then supplies all 64 bits of rbx, although
       the move would have cleared the upper half.
     - high
     - A 32-bit move is looked through only when its source resolves to ZERO
       or to an in-line producer with a 32-bit result, directly or through
       64-bit moves. Any other 32-bit move stays a producer.
     - ``test=scan`` (outside source, 32-bit in-line producer, zero idiom
       behind a 32-bit move), ``test=random``
   * - 2
     - When a lookup misses, the younger hits already in the pipeline still
       reach rename, ahead of the ops that the decoders will supply for the
       miss. After a redirect, up to eight wrong-path lines stay queued.
     - high
     - North input ``lkp_flush`` (530 ps budget) empties the lookup buffer,
       every stage and the queue at its edge and cancels their responses.
       Tags, valid bits, pseudo-LRU and fills are left alone, and a lookup
       transferred at that edge is kept. The miss itself is handled as in
       finding 14.
     - ``test=miss_flush`` (flush at every position, with and without
       back-pressure), ``test=random``
   * - 3
     - An ``adc`` that follows an ``add`` in the same line has no way to name
       the carry it reads, so it gets no producer for it.
     - medium
     - Register 48 is the flags. Op bit 23 marks a flags write as a second
       destination, and a reader names register 48 in a source field. A zero
       idiom is a producer, not ZERO, for a flags reader.
     - ``test=scan`` (flags producers and readers, zero idiom followed by a
       flags reader)
   * - 4
     - ``xor al, al`` is taken as a zero idiom, so a later reader of rax gets
       ZERO although bits 63:8 keep their old value.
     - medium
     - Integer zero idioms are marked only at 32-bit and 64-bit operand size,
       and vector ones only in their VEX form (op bit 22).
     - ``test=scan`` (every operand size, legacy and VEX forms)
   * - 5
     - Counting room for the line being read as well as the lines in flight
       gives an output queue of five lines, one more than planned.
     - high as raised, not a fault
     - No change of depth. A tag read needs only the next two edges to
       advance, and its line may wait in the data register, so the queue
       occupancy plus SCAN, DATA and COMPARE needs four entries. The plan now
       states the count and the edges.
     - ``test=workload`` (``ops_per_cycle`` of 8), ``test=random`` (no line
       lost or duplicated under back-pressure)
   * - 6
     - Fill line X, hit it, go idle and hold ``rst_n`` low for four cycles.
       The replacement state's clock gate never opens, X keeps its valid bit
       and still hits. At power-up the queue count is never cleared either.
     - high
     - Every clock gate's enable includes its domain's reset, and every
       gate's test enable is ``scan_en``.
     - ``test=resets`` (a line filled before the reset misses after it),
       |four-state|
   * - 7
     - ``lkp_ready`` is still high in the cycle where ``rst_n`` is first
       sampled low, so a lookup can be accepted at the first reset edge.
       Gating the readies with ``rst_n`` leaves 21 ps for ``lkp_ready`` and a
       negative margin for ``ren_valid``.
     - medium
     - The readies and ``ren_valid`` are flops cleared at the first edge that
       samples ``rst_n`` low. A handshake completing at that edge is void on
       both sides, and no output is gated by ``rst_n`` directly.
     - ``test=resets`` (a transfer offered at the first reset edge, an access
       in the first cycle after each reset)
   * - 8
     - Decoders that offer a line every second cycle keep every TAG slot
       busy with fills, and ``lkp_ready`` never rises.
     - medium
     - When fills and lookups both wait, the slot after each fill's two slots
       goes to a lookup, so a stream of fills leaves one slot in three.
     - ``test=fill_lookup`` (fills back to back with a lookup waiting)
   * - 9
     - An APB write is held in the crossing while ``rst_n`` pulses low for two
       ``clk`` cycles between two ``apb_clk`` edges. The write is then either
       performed after the reset or erased by it, and answered OKAY in both
       cases. Back to back, a write whose request is held back by the
       previous acknowledge, with a 2-cycle core reset at the first or second
       ``clk`` edge after the end of the setup phase, is performed after the
       reset with OKAY.
     - medium
     - The ``clk`` side keeps a flag that the core reset sets and that clears
       once the request is seen low. A request that finds the flag set ends
       with PSLVERR and is not performed. From release 1.6 an open level,
       high from the end of the setup phase until the access completes, also
       keeps the flag, so a request held back still finds it.
     - ``test=apb`` (core-reset pulses of 1 to 3 cycles at every phase of a
       read and a write, and the back-to-back reset sweep: a write and a read,
       core resets of 1 to 6 cycles at every ``clk`` edge across the setup and
       access phases)
   * - 10
     - Turned on its side, a ``fakeram7_64x256`` brings its 521 M4 signal
       pins (0.048 um pitch) onto a horizontal edge, where there is no room
       for the via cuts, and its supply stripes run parallel to the M5
       straps.
     - high
     - Every macro stands upright (R0 or MY). The two tag macros face each
       other across a channel in the middle band.
     - |floorplan-check| (macro orientation), |routing| (pin access)
   * - 11
     - At FF the macros' 40 ps clock lead shrinks to 5 to 20 ps. A COMPARE
       flop driving a tag macro's ``wd_in`` arrives at about 43 ps against
       55 ps hold plus 8 ps uncertainty.
     - medium
     - The clock lead serves the read paths only. One hold buffer is
       budgeted on each of about 1,100 macro input nets, about 4% of the
       cells, against the 10% limit.
     - |hold-ff|, |hold-area|
   * - 12
     - At about 1,300 cells a line, fill-buffer depths 1 to 3 span roughly
       18,700 to 31,300 cells, so the sizing rule always picks depth 3 and
       still falls short of 48,000.
     - medium
     - No change. The specification makes the depth the size control and
       accepts 1 to 3. A third line does useful work (a decoded line waits
       while two fills hold their slots). The planned size is corrected to
       the measured count, and nothing outside the range is added.
     - |synthesis| (cell count at each depth tried)
   * - 13
     - The plan named one macro-to-macro path. The fill's tag
       read-modify-write is a second one at about 780 ps, and the scan fits
       its 1,141 ps at about 1,000 ps only if it is built in parallel.
     - medium
     - Both macro-to-macro paths are named in the plan with their estimates.
       The scan is built from parallel match matrices and a fixed-depth chain
       resolution, with no ripple from slot to slot.
     - |placed-timing|
   * - 14
     - Lookup A hits and lookup B behind it misses. Fetch flushes on B's miss
       while A's line waits behind ``ren_ready`` low, so A is lost. Flushing
       later instead lets a younger hit C reach rename ahead of B's ops.
     - high
     - At the edge that ends the miss response's cycle, the block itself
       drops every lookup younger than the miss, including one transferred at
       that edge, and keeps the older lines. ``lkp_flush`` is for redirects
       only.
     - ``test=miss_flush`` (older hits kept under back-pressure),
       ``test=random``
   * - 15
     - With two fills waiting, lookups X and Y accepted in cycles 0 and 1
       wait for the fills' TAG slots and reach rename in cycles 7 and 10,
       past the bound of 6.
     - high
     - A fill reserves its two TAG slots one cycle ahead by lowering the
       registered ``lkp_ready``, so no lookup accepted without back-pressure
       ever waits for a fill.
     - ``test=fill_lookup`` (slot reservation, latency with fills waiting),
       ``test=workload`` (``lookup_latency_cycles``)

Release 1.1
-----------

The change of release 1.1, CTRL bits 1 and 2 as specified in Interface of the
micro-op cache, Defeature bits, with its timing and the ECO plan in Micro-op
cache plan, Release 1.1, was reviewed against the requirements and the plan
alone, before the patch was written. The review worked the scan rules with
each bit, writes against lines in every stage, resets around a write, and the
ECO's costs. It found no fault in the scan rules themselves.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 34 21

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 16
     - The text let every line between the end of the setup phase and
       ``apb_pready`` take either value, about 25 lines of a hit stream,
       where the crossing leaves one in doubt. A design that switched 20
       lines late would pass a test written from it.
     - medium
     - The write is now stated at the third ``clk`` edge after the setup
       phase ends, or the fourth when the first synchronizer stage misses the
       first. Only the line whose hit-response cycle ends at the fourth may
       go either way. Accesses that follow closely, or an APB reset, are
       stated apart.
     - ``test=defeature`` (lines around each write)
   * - 17
     - A write refused with ``apb_pslverr`` under a core reset, or undone by
       a core reset after it was performed, was said to give the new value
       to every later line.
     - medium
     - The rule applies to a performed write. A refused write changes no
       line, and a core reset clears both bits.
     - ``test=defeature`` (core reset in mid-traffic), ``test=apb``
   * - 18
     - The ECO's reference netlist was not named. Against the routed netlist
       every scan flop and repaired path would count as changed, and against
       the synthesized one the repaired gates have no mapping.
     - medium
     - The patched RTL's netlist is held against the release 1.0
       synthesized netlist, register by register. Register outputs are taken
       from the routed database by instance and pin, and only gates are
       matched, by structure or by simulated function over the same inputs.
     - ECO record (cones and cells added), sign-off equivalence of the ECO
       netlist
   * - 19
     - The two new flops are written like LOOKUP_DISABLE, whose if/else
       chain gives the proof's reference an x arm, and the list of x
       sources did not name them.
     - medium
     - Both flops join that row of the list, with the same reason.
     - Sign-off equivalence of the ECO netlist (``equiv``, ``rtl``)
   * - 20
     - The registers table said "in a line that enters SCAN while set",
       which reads as the new value for a line entering SCAN at the write
       edge.
     - low
     - One wording everywhere: a line whose hit-response cycle ends at or
       before the edge that performs the write keeps the old value.
     - Text only
   * - 21
     - The ECO adds two sinks to a leaf of the frozen tree with 12.1 ps of
       insertion margin, and names neither the crossing of the new flops nor
       what repair may resize.
     - low
     - The record gives insertion and skew after the ECO. The new flops are
       written from the held APB data, which the qualified crossing entry
       already names. Repair only adds delay cells in front of new paths
       and resizes no start cell.
     - Clock report on the ECO layout, sign-off crossings and frozen
   * - 22
     - The plan's test table had no test for the bits, and the plan still
       said that no run had been made.
     - low
     - ``test=defeature`` is in the table, and the status sentence is
       current.
     - ``test=defeature``

Release 1.2
-----------

The release 1.2 plan (Micro-op cache plan, Release 1.2: clock power and hold
margin, Release 1.2: spare cells and Release 1.2: port strip) and the rules in
Clock gating and macro enables in idle and reset were reviewed against the
requirements, the plan and the release 1.1 run records, with the stage
scripts and settings that carry them. These are the findings of the release
1.2 plan review.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 34 21

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 23
     - The aim for the latest ``clk`` pin is 300 ps, but the plan's own
       estimate is 370 ps from the trials less the 56 ps that release 1.1's
       routed tree gained on its estimate, about 314 ps. The plan names no
       step that closes the rest, so ``make clock-report`` is expected to
       fail on release 1.2 as planned.
     - medium
     - Either a step that reaches 300 ps is planned and estimated (the five
       padding buffers above the shallow root gates are the only named
       candidate), or the aim is set from the derivation, below the
       specification's 350 ps with the 10 to 20 ps that the tree moves with
       placement, and the reason is written beside it.
     - ``make clock-report`` on ``build/clock_power``
   * - 24
     - The hold-cell estimate of about 6% assumes that release 1.1's hold
       cells sit mostly on macro inputs and that only a few hundred
       cross-gate scan hops gain cells. The first routed run repaired 1,181
       scan ends, 546 data ends and 15 macro inputs (First clock tree,
       routing and GDS, Hold buffers, in the run records). Raising the margin from 5, 10 and 2 ps to 12, 14 and
       12 ps applies to every one of those ends, and regrouping the chains
       does nothing for the data ends. One HB1xp67 (0.058 um2) on each of
       about 1,740 ends adds about 100 um2, which puts the total near 7%,
       the aim itself.
     - medium
     - The estimate is derived by class (scan across gates, scan within a
       gate, data, macro input, input port) from the count of ends of
       release 1.1 below 12 ps at FF, not from the cross-gate hops alone. If
       it exceeds 7%, the higher margin is applied to the scan ends only
       and the data ends keep release 1.1's margins.
     - ``make hold-area`` and the hold-end classes of ``make clock-measure``
       on ``build/clock_power``
   * - 25
     - The macro lead is trimmed to 40 ps at SS only (``cts.tcl``), and the
       plan keeps it because it protects the macro inputs' 55 ps hold at FF.
       Release 1.2 builds the register and macro trees from LVT buffers
       while the macro root's delay chain stays ``BUFx2`` RVT. LVT and RVT
       stages do not scale alike from SS to FF, so release 1.1's FF lead of
       8.9 to 22.5 ps, which let hold repair touch only 15 macro inputs, no
       longer follows from the SS lead. If it shrinks, about 1,100 macro
       input nets need a hold cell each (about 64 um2, 1.2% of cell area),
       which finding 24's estimate leaves out. The clock tree section
       and the architecture also still say that clock buffers are RVT.
     - medium
     - The plan derives the FF lead for the new buffer mix, or makes the
       delay chain LVT like the rest of the macro tree. An aim is added for
       the macro lead at FF (at least release 1.1's 8.9 ps minimum) and for
       the count of macro-input ends repaired. The Vt rule for clock
       buffers is restated for release 1.2.
     - ``make clock-measure`` on ``build/clock_power`` (lead at FF, macro
       input ends), ``make hold-area``
   * - 26
     - The plan's Clock tree section still says that a load-enable gate is
       cloned per flop cluster, and the REGISTER TREE comment of the release
       1.2 ``cts.tcl`` says that the gates are copied, while the release 1.2
       tree options forbid copies. A reader of either cannot tell which tree
       release 1.2 builds.
     - low
     - The Clock tree section states what release 1.2 changes (no copies,
       LVT clock buffers) and refers to Release 1.2: clock power and hold
       margin. The comment in ``cts.tcl`` is corrected.
     - Text only
   * - 27
     - Grouping each chain by load-enable gate takes flops out of location
       order. A gate whose flops spread over the whole height of a chain's
       strip (an output queue line in the east strips) makes the chain run
       that height once for every such gate, instead of once up and once
       down. The stitch log counts gate changes but not scan wire, and the
       middle band lost 4.34 um of rows to the port strip. The end rule for
       synchronizers then moves one flop out of its group, which adds two
       cross-gate hops that the plan does not count.
     - low
     - The stitch stage reports the Manhattan length of every chain,
       grouped and in location order, and the plan sets a bound on the
       growth. Within a group the flops follow the serpentine, and a gate
       whose flops span the strip is split at the strip's turn.
     - Stitch log and global routing overflow (``make route``) on
       ``build/clock_power``
   * - 28
     - The idle margin counts three TAG slots for each fill, while a fill
       takes two and one lookup slot follows only when a lookup waits. The
       worst tail is then three fills with missing lookups waiting between
       them, plus COMPARE, the write-back, the commit, the registered event
       and the counter, about 12 cycles, so 16 leaves 4, not 6. The gate
       check drives each fill only after ``fill_ready`` and never queues
       lookups behind fills, so the longest tail that it reaches is that of
       one fill, and it never compares the measured tail with the derived
       one. A gate held open 14 cycles after every request would pass.
     - medium
     - The derivation is restated with two slots a fill and the interleaved
       lookup slots, and the margin follows from it. The gate check gains a
       phase with three fills presented back to back and missing lookups
       held on ``lkp_valid``, and fails when its longest tail exceeds the
       derived figure.
     - ``make gate-check`` (longest tail), ``make gate-check-fault``
   * - 29
     - The spare grid, its 96 groups and its coverage of release 1.1's ECO
       (108 of 108 two-input gates) were counted in ``sparesdev``, before
       the port strip moved both macro rows 2.16 um inward and narrowed the
       band in which the APB registers lie. The 17 um trial shows how
       coverage follows such shifts (108 on one layout, 96 on the other).
       ``stripdev`` placed the spares on the strip floorplan but ran no
       spare check.
     - medium
     - The spare check, its matching included, is run on the strip
       floorplan, and the plan restates the dropped points, the group count
       and the coverage from that run. If the APB registers lose coverage,
       the grid's vertical phase is chosen for the band, not the core
       centre.
     - ``make spare-check BUILD=build/clock_power``,
       ``make spare-check-fault``
   * - 30
     - The idle aim is at most 0.767 mW, release 1.1's own figure, and
       ``make clock-power-compare`` fails on any excess. Nothing in the plan
       lowers idle power, which is the ungated macro tree (0.540 mW), the
       tree above the root gates and the free-running flops. The plan adds
       the leakage of 2,592 spare cells, LVT buffers on those ungated trees
       and more hold cells, so a layout that meets every other aim will
       fail this one by a few microwatts.
     - medium
     - The plan estimates the added idle leakage and either plans a saving
       in the ungated trees that covers it or sets the idle aim to release
       1.1's figure plus that estimate, still far below the specification's
       15% of full load.
     - ``make clock-power-compare`` on ``build/clock_power``

Release 1.3
-----------

The release 1.3 plan (Micro-op cache plan, Release 1.3: counter freeze as a
metal-only ECO) was reviewed against the requirements, the interface and the
release 1.2 layout, before the first ECO script. These are the findings of
the release 1.3 plan review.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 34 21

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 31
     - A freeze on the counters' increment (``increment[i] = event_delayed[i]
       & !freeze``) makes the freeze every counter's carry-in. A copy of the
       changed cones then runs to the 224 counter bits' carry chains, sum
       gates and write multiplexers, several hundred gates, against about 92
       two-input spares near the registers, and a group has no XOR2.
     - high
     - The freeze masks the event register's inputs, six small cones, and an
       event registered before the freeze is still counted, as the interface
       states. The edit is derived from the layout's own nets (15 spares, 10
       moved pins of existing cells) and proven equal to the resynthesized
       netlist. Its spare demand was counted against the spares in reach
       before the first script: 11 two-input gates against 259, 2 AO22
       against 16, 1 inverter against 48 and 1 flop against 16, and again
       for the revised edit (12 two-input gates, 1 AO22).
     - ``make counter-freeze-endpoints`` and ``counter-freeze-assign``, the
       sign-off equivalence check on ``build/counter_freeze``
   * - 32
     - Hung on the response register's gate (enable ``perform`` only), the
       freeze flop keeps the bit through a core reset: a write of 0x8 to
       CTRL and then a core reset with no APB access leaves it set, since no
       edge reaches the flop. On an ``apb_clk`` leaf the one-cycle write
       pulse crosses unsynchronized.
     - high
     - The spare flop takes the clock of LOOKUP_DISABLE, the nearest leaf
       of ``u_cg_regs`` (``clknet_leaf_0__09170_``), whose enable holds the
       core reset. The assignment fails if the edit names another leaf.
     - ``test=freeze`` (core reset while frozen), mutants
       ``response_clock`` and ``apb_clock``, the patched reset check
   * - 33
     - The ECO's route stage destroys the whole wire of each net whose pins
       change and routes it again on M2 to M7, so a clock leaf, ``scan_en``
       or ``access_data[3]`` net with shapes on M6 or M7 changes those masks
       however well its neighbours are held.
     - medium
     - The touched nets are listed with their layers before the first run
       (43 nets, five with wiring on V5 or above). Connections are cut next
       to the pins that they leave, wiring left dead by a cut is taken off
       below V5, each net that gains a pin keeps its wiring and gets a tap on
       its own M2 to M4 segment, and only the new branches are routed, on M2
       to M5, in a scratch layout where every other wire is held. The
       rerouted-net bound (43) comes from that list.
     - sign-off ``frozen`` check with V5 to M9 under ``layers``, goal
       ``nets_rerouted``
   * - 34
     - Left out of scan, the freeze flop's value at capture is unknown, which
       makes the carry-in of every counter unknown whenever an event is set,
       so faults in seven incrementers and the CTRL read path become
       untestable.
     - high
     - The flop joins chain 4 by metal right after LOOKUP_DISABLE, on the
       same leaf, with its scan enable from ``net8144``, the scan enable of
       the CTRL flops. Chain 4 grows from 494 to 495 flops.
     - ``make scan-shift`` and ``counter-freeze-floorplan`` on the release
       1.3 layout, hold of the new hop at FF in ``make counter-freeze-timing``
   * - 35
     - The locked four-state reset check expects ID 0x554F4301, so every
       release 1.3 run of it reports an error, and it checks only port
       outputs.
     - medium
     - Patched copies of the reset check, the testbench package and the
       model tests stand in the release 1.3 patches. The patched reset check
       reads CTRL after each reset and requires bit 3 known and 0. The
       locked files are unchanged.
     - ``make counter-freeze-scripts`` (reset check on the RTL and the
       routed netlist), mutant ``reset_kept``

Release 1.4
-----------

The release 1.4 plan (Micro-op cache plan, Release 1.4: 1.0 GHz speed grade)
was reviewed against the requirements, the 1.0 GHz part's limits and release
1.3's design and run records. These are the
findings of the release 1.4 plan review.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 34 21

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 36
     - The committed LEF blocks the LVTN, LVTP, RVTN and RVTP implant layers
       over the outline, because the abstract copies every non-routing layer
       that the layout occupies. The kit's SLVT cells draw SLVTN and SLVTP,
       so the first SLVT cell in the 1.0 GHz layout adds two obstruction
       layers. Its LEF then differs from the committed one, and every
       ``[[rebuilt]]`` entry that holds the LEF fails.
     - high
     - The abstract blocks all six implant layers of the kit in every
       release, whatever cells the layout holds, and stops when the
       technology LEF gives another count. The committed LEF was written
       again once, before the first 1.0 GHz layout, and gains only the SLVTN
       and SLVTP obstructions over the outline.
     - The abstract script on a technology LEF with five implant layers
       (seen to fail). The ``[[rebuilt]]`` LEF entries of releases 1.0 to
       1.3 on rebuilt views (sign-off command with ``--only rebuilt``). The
       LEF of run ``uoc_1ghz_first`` equals the committed LEF byte for byte.
   * - 37
     - The budget took 176 ps off release 1.3's +86.7 ps without restating
       the required times, and assumed RVT logic. At 1,176 ps the required
       time is about 1,099 ps at a flop and 1,091 ps at a macro pin, so 923
       and 915 ps at 1,000 ps, and the worst path stands near -89 ps, about
       9% of the 1,010 ps counter path. Release 1.3 is already 16.4% LVT,
       placed on the binding paths by repair, and the fill's tag write
       arrives at 972 ps into a macro pin whose early clock must stay for the
       macros' hold at FF.
     - medium
     - The plan restates the budget from these figures and adds the paths
       into the tag macros and ``ren_ready`` to the clock gate enables as
       classes. SLVT is planned from synthesis for the counter, the
       dependence scan and the tag write, within the 25% share, with its
       leakage counted in idle power and its hold at FF in hold cells. The
       budget run on release 1.3's database comes before any layout run.
     - Run ``budget_1ghz`` (``make uoc-1ghz-budget``): 303 failing ends at
       SS, worst -93.8 ps, by class. The budget as restated in Micro-op
       cache plan, Release 1.4: 1.0 GHz speed grade, Budget.
   * - 38
     - The ``ren_*`` output budget was scaled with the period to 545 ps,
       although the specification gives these outputs 640 ps because rename
       sits across the front end. The footprint and the core's floorplan do
       not change, so that wire is as slow at 1.0 GHz, and 545 ps would take
       95 ps from rename's side. The block uses about 252 ps on those outputs
       (worst placed output slack 248.5 ps at 850 MHz).
     - medium
     - The ``ren_*`` outputs keep 640 ps in the locked limits. ``ren_ready``,
       whose 640 ps was the plan's own choice, keeps its share of the cycle
       (545 ps). At 640 ps its path to the output queue's clock gate enables
       would fail by about 78 ps, from the +17.3 ps that run ``budget_1ghz``
       measured at 545 ps.
     - The locked 1.0 GHz limits (``ren_*`` 640 ps, ``ren_ready`` 545 ps).
       Run ``budget_1ghz`` on release 1.3's layout: ``ren_ready`` to the
       clock gate enables +17.3 ps, ``ren_*`` outputs +36.0 ps or more.
       Sign-off run ``signoff_1ghz_first`` passed timing at these budgets.

Release 1.5
-----------

The release 1.5 plan (Micro-op cache plan, Release 1.5: compact part) was
reviewed against the requirements, the compact part's limits and the present
floorplan, spare, pin and grid scripts. These are the findings of the release
1.5 plan review.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 34 21

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 39
     - The height stack of the compact core left out the outer halo of each
       op row. The macro script stacks an op row as port strip 2.16 um, halo
       1.08 um, macro 42.0 um and inner halo 1.08 um, so the planned 147.44 um
       core left 2.9 um of rows (10 rows) above and below the tag pair,
       against 9.65 um in release 1.3, for the compare, the tag
       read-modify-write, four bank muxes and the tag write hold buffers.
       Keeping 4 um there would need a 149.6 um core and a die of about
       35,530 um2, over the goal.
     - high
     - The compact part's port strips take four rows (1.08 um), since
       release 1.2's eight rows were 64 to 90% empty, which gives the 4 um
       back inside 147.44 um. The plan's stack counts both halos of each op
       row.
     - The floorplan trial of the compact part (``make uoc-compact-trial``,
       run ``compact_trial``) and the layout run ``uoc_compact``
       (``make uoc-compact``), with 3.98 um of rows above and below the tag
       pair.
   * - 40
     - On the compact core release 1.2's 15 um spare grid has 126 points, and
       the macros and halos take 70 of them, which leaves 56 groups instead
       of 96. The band between the south row and the immediate pair shrinks
       from 12.05 to 6.38 um, so at most 5 groups (80 two-input gates) lie
       within 25 um of the APB registers, against the 92 that release 1.1's
       change needs there.
     - medium
     - The pitch and group are derived again for the compact core from
       release 1.1's change, as overrides in the compact part's own settings,
       which are read after the spare defaults. The spare check holds the
       change within 25 um of its registers.
     - ``make spare-check`` and ``spare-check-fault`` on the compact layout
       (``make uoc-compact-scripts``)
   * - 41
     - The specification sets the outline from 52% utilization, the floorplan
       check held every level to 52% and a placed window of 50 to 60%, and
       the compact part places near 64%, so CI and ``make signoff`` would
       fail on every landing. The plan's row density also left out the halos
       (54% of the real row area, not 48%).
     - medium
     - The plan states that 52% is the rule of releases 1.0 to 1.4 and that
       the compact part's outline comes from its own area goal. The floorplan
       check reads each level's outline rule and placed window from that
       level's settings. The density is restated on the row area outside the
       macros, halos, channels and gaps.
     - The floorplan check on the compact layout with its own window, and its
       compact fault (``make check-floorplan-fault BUILD=build/uoc_compact``)
   * - 42
     - The shorter edges move every pin. Spread over 151.74 um instead of
       165.24 um, the 629 west pins move by up to 13.2 um (``fill_valid``),
       and their pitch falls from 0.253 to 0.232 um. The old pitch cannot be
       kept, since 629 pins at 0.253 um need more than the edge. The east and
       north edges move alike, so a neighbour laid out for the 850 MHz part
       does not abut.
     - medium
     - The cost-reduced die's front end takes the compact pin file. The plan
       and the integration notes give the new positions and the cost of a
       13 um move (about 2 ps of wire), and the port budgets stay as the
       neighbours' shares of the cycle.
     - The compact part's section of Integrating the micro-op cache, and
       ``make views-check`` on the compact part, which places the block by
       its new pins and fails only at ``fill_valid``, on the timing model's
       accuracy (README, open items)
   * - 43
     - The grid, spare, spare-settings and floorplan-check scripts are read by
       releases 1.0 to 1.4 as well. Those must rebuild to byte-identical
       ``final.def`` files, hold M8, V8 and M9 frozen and, in release 1.3,
       edit release 1.2's exact spare names, so a changed default rebuilds
       them differently and fails ``make signoff`` for all five.
     - medium
     - Every compact figure is an override in the compact part's own
       settings, and its default reproduces today's value. Releases 1.0 to
       1.4 are rebuilt and their ``final.def`` MD5 sums compared before the
       compact part lands.
     - The rebuild of releases 1.0 to 1.4, with each ``final.def`` MD5 sum
       compared against the record Release 1.4 from a clean checkout, in
       Layout of the compact part and in Release 1.5 from a clean checkout

.. RUNS

.. |synthesis| replace:: first synthesis at each depth (runs ``synth_depth1``
   to ``synth_depth3``)
.. |floorplan-check| replace:: floorplan check on the placed design
   (``make check-floorplan``, in CI)
.. |routing| replace:: global and detailed routing (``make route``), with no
   overflow and no router or sign-off DRC marker (run ``route_depth3_grid``)
.. |placed-timing| replace:: placed timing at SS with scan flops, clock gates,
   OCV and uncertainty (run ``placed_depth3_resize_after_legal``, +89 ps), and
   the sign-off slack check on the routed layout
.. |hold-ff| replace:: hold at FF after the clock tree, in the sign-off slack
   check on the routed layout
.. |hold-area| replace:: hold-buffer area script (``make hold-area``)
.. |four-state| replace:: four-state reset simulation of the RTL and the
   netlist (``make reset-check``)

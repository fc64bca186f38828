Crossing mend of release 1.6
============================

Release 1.3's function has a fault in the APB crossing. APB lets the master
start the setup phase of the next transfer in the cycle after the previous one
completes. Such an access raises its request only once the previous
acknowledge has fallen, inside its access phase, while the core-reset flag was
kept only while the synchronized request was high and for two cycles after
``rst_n`` rose. A core reset that overlapped the access phase and ended
before the request rose was therefore not seen. The write was performed after
the reset and answered OKAY, and a read returned the value after the reset.
The spaced accesses of the reset sweep in ``test=apb`` start after an idle
``apb_clk`` cycle, so they never met the case. Every release from 1.0 to 1.5.1
carries it.

Fix
---

The APB side now holds an open level from the ``apb_clk`` edge that ends the
setup phase to the completion, whether or not the request is held back. It
crosses into ``clk`` through a third two-flop synchronizer
(``u_sync_open``), and the flag is kept while it is seen high
(``eco/crossing_reset/rtl.patch``, applied after release 1.1's and 1.3's
patches). The request, the performing edge, the registers and the ID are
unchanged. The window that results is stated in Interface of the micro-op
cache, APB crossing.

The test is a sweep of ``test=apb`` (``eco/crossing_reset/tb.patch``): a read
of ID followed back to back by a write of 0x6 to CTRL, and a write of CTRL
followed back to back by a read of FILL_COUNT loaded with 1234, under core
resets of 1 to 6 cycles that start at every ``clk`` edge from the first
access's ``psel`` to past the second's completion. Each access is judged by
the edges that sampled ``rst_n`` low against its c0, c1 and ``apb_pready``.

.. list-table:: test=apb with the back-to-back sweep (testbench in the cycle simulator and the four-state simulator)
   :header-rows: 1

   * - RTL
     - 1,176 ps
     - 1,000 ps
   * - Release 1.3 (``make crossing-reset-bench-release-1-3``)
     - FAIL, 91 mismatches (46 writes, 45 reads)
     - FAIL, 108 mismatches (54 writes, 54 reads)
   * - Release 1.6
     - PASS, 3.7 to 4.2 s
     - PASS, 5.0 s

Every failure on release 1.3 had its last low edge between c1 and c9, for
example::

   BENCH FAIL apb, core reset across back-to-back accesses: back-to-back write of CTRL
   ended with pslverr 0 and reads 00000006 after the reset, expected 0, with a 1-cycle
   core reset low at clk edges 1 to 1 (c1 is 1)

With the mend a reset sampled low at c0 always ended with an error, which the
window allows. The whole run list of the patched copy passed in both
simulators. Nine hand-made mutants of the mend (``make crossing-reset-mutants``)
were all killed by ``test=apb`` in the four-state simulator, five of them
only by the new sweep. ``open_without_apb_reset`` is killed only by the
unknown ``apb_pslverr`` of the first read after power-up, since no APB reset
falls inside an open access in the test. A mutant that also clears the open
level at the start edge was left out: the level drops at the edge that raises
the request and is set again one cycle later, so the flag sees no
difference.

Layout runs
-----------

The three parts were laid out again from synthesis (23,404 cells at 1,176 ps
and 23,177 at 1,000 ps by sign-off's count, 7,504 registers). Figures are the route stage's own, and sign-off's
where named.

.. list-table:: Layout runs of release 1.6 (setup at SS, hold the worst of SS and FF)
   :header-rows: 1

   * - Run
     - Change
     - Setup
     - Hold
     - Verdict and cause
   * - ``crossing_reset_first``, ``uoc_1ghz_16_first``, ``compact_16_first``
     - the mend alone
     - -79.5, +41.1, -97.1 ps
     - -19.3, +16.0, -9.1 ps
     - the open level's path into ``u_sync_open`` was timed as a path between
       the two clocks at the SS period, and hold repair added five delay cells
       on it
   * - ``crossing_reset_second``, ``uoc_1ghz_16``, ``uoc_compact_16``
     - the open level's crossing bounded like the request's
     - +77.1, +8.5, +37.6 ps (sign-off +98.4, +14.3, +55.1)
     - +16.0, +16.0, +17.1 ps (sign-off +7.7, +10.1, +15.1 at FF)
     - the 1.0 GHz and compact parts pass; the 850 MHz part misses the 10 ps
       hold goal at FF on five west inputs and the slew limit at one hold cell
   * - ``crossing_reset``
     - the route stage rebases the port budgets and repairs slew after hold
       repair (``flow/crossing_reset/settings.tcl``)
     - +71.9 ps (sign-off +94.7)
     - +16.0 ps (sign-off +11.4 at FF, +27.1 at SS)
     - SIGNOFF PASS

The open level's crossing. The constraints bound the request and the
acknowledge to one ``clk`` period at their synchronizers' first stages and
leave hold out. The new register had no such line, so the router timed
``access_open`` to ``u_sync_open.first_stage`` as a path of 6 ps between an
``apb_clk`` and a ``clk`` edge::

   Startpoint: u_apb_registers.access_open$_SDFFE_PP0P_ (... clocked by apb_clk)
   Endpoint: u_apb_registers.u_sync_open.first_stage$_DFF_P_ (... clocked by clk)
           -79.5   slack (VIOLATED)

The CROSSINGS section of both modes' constraints now bounds it the same way.
The lines apply only where the register exists, so the constraints that
releases 1.0 to 1.2 read are unchanged in effect.

Hold and slew of the 850 MHz part. With release 1.2's settings the route
stage read +16.0 ps of hold and sign-off +7.7 ps at FF, from ``fill_ops[452]``
into ``u_fill_path.entry_ops[452]``, the same gap that Flow against sign-off
on the compact layout traced to the budgets being counted from a register
chosen before the routed tree was evened out. Sign-off also read 0.331 ns of
slew at ``hold8707``, an HB1 delay cell at the head of slot 0's write data
bit 4, which drives the pins of both way halves (limit 0.32 ns). The 850 MHz
part now takes the compact part's two settings, and its run passed the slack
and electrical checks alone (hold +11.4 ps at FF) before the whole sign-off.

The 1.0 GHz part's setup. Its worst setup end at sign-off is ``fill_last[2]``
into ``u_fill_path.entry_ops[250]``, at +14.3 ps against +61.5 ps in release
1.4's layout. The input's 400 ps budget leaves it 600 ps, and hold repair put
four delay cells in front of the capture flop on the 64-load fill path. The
part meets every limit, with hold at +10.1 ps at FF (+12.9 ps in release 1.4),
and no second run was made to win the margin back. Its sign-off configuration
sets no hold goal of its own, unlike the other two parts'.

Sign-off
--------

Each part was signed off with ``--record`` after its views were rebuilt,
together with the project's scripts (clock report, hold area, scan shift
through 16 chains of 7,504 flops, four-state reset check, power ratio, Vt
mix, floorplan check with its faults, spare check, gate check).

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz (``signoff_crossing_reset``)
     - 1.0 GHz (``signoff_1ghz_16``)
     - Compact (``signoff_compact_16``)
   * - Verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 29 passed
   * - Setup at SS
     - +94.7 ps
     - +14.3 ps
     - +55.1 ps
   * - Hold at FF (SS)
     - +11.4 ps (+27.1 ps)
     - +10.1 ps (+33.1 ps)
     - +15.1 ps (+37.2 ps)
   * - Power at TT, clock network
     - 100.54 mW, 2.511 mW
     - 118.07 mW, 3.049 mW
     - 100.42 mW, 2.484 mW
   * - Hold cells
     - 4.31%
     - 3.77%
     - 3.87%
   * - Insertion, skew at SS
     - 332.1 ps, 40.8 ps
     - 322.0 ps, 52.5 ps
     - 321.5 ps, 51.3 ps

The views were rebuilt from these layouts. The LEF and pin order of both
footprints did not change. On the new compact layout no input's model is more
than 0.5 ps optimistic, so its derived margin table is empty and the
``fill_valid`` margin of release 1.5.1 is gone. ``make views-check`` passed
for the 1.0 GHz and compact parts on the development build.

Not checked
-----------

- The sweep cannot show the late-resolving outcome at c0, since simulation
  resolves a synchronizer at once.
- Where the performing edge is hidden, the sweep accepts any outcome that
  leaves no write surviving, and does not demand the error.
- The window counts the edges that sample ``rst_n``. A reset sampled low only
  at c0 whose ``rst_n`` rises after the setup phase ends may let the access
  through.
- No mutant of the mend was run in the cycle simulator.
- The tree builder made 947 buffers for ``clk`` in the 850 MHz part, where it
  made 564 in release 1.2's layout with the same settings, and the latest
  ``clk`` pin moved from 303.4 ps (release 1.3) to 332.1 ps at SS, within the
  350 ps limit. Clock network power is 2.511 mW against the 2.54 mW goal kept
  from release 1.2. The cause was not traced.

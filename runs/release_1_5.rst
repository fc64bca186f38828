Release 1.5 from a clean checkout
=================================

Commit ``10f5534``, which holds every input of the six layouts and their
sign-off configurations, was cloned into an empty folder beside the lock and
built there with an empty ``HOME``::

   make signoff SIGNOFF_ARGS=--release
   make views
   make views-check

The first command builds every layout from scratch, one after another:
release 1.0 from synthesis to GDS, the release 1.1 ECO on it, release 1.2 from
the patched RTL, the release 1.3 metal-only ECO on release 1.2's database,
release 1.4 at 1,000 ps and the compact part of release 1.5, both from release
1.3's patched RTL. It then signs off the releases in three lanes side by side
(releases 1.0 to 1.2, releases 1.3 and 1.4, and release 1.5), each sign-off
run on five cores, with each release's own configuration, committed views and
scripts. The machine had 15 cores. The build folder was the clone's own. The commits after ``10f5534``
change only documents, run records and tool notes.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Item
     - ``10f5534``
   * - Exit status, wall time
     - 2 for ``make signoff`` in 77.1 minutes (4,626 s), from the release 1.2
       clock report alone; 0 for ``make views`` in 57 s; 2 for ``make views-check`` in 10.5 minutes
       (630 s), from the compact part alone (below)
   * - Release 1.0, sign-off verdict
     - SIGNOFF PASS, 30 passed
   * - Release 1.1, sign-off verdict
     - SIGNOFF PASS, 31 passed
   * - Release 1.2, sign-off verdict
     - SIGNOFF PASS, 31 passed
   * - Release 1.3, sign-off verdict
     - SIGNOFF PASS, 31 passed
   * - Release 1.4, sign-off verdict
     - SIGNOFF PASS, 31 passed, after its parasitics-only run for the models
   * - Release 1.5, sign-off verdict
     - SIGNOFF PASS, 30 passed (lock, rebuilt with its seven views, goals and
       record among them), after its parasitics-only run for the models;
       setup +75.5 ps, hold +18.5 ps, the figures of run ``uoc_compact``
   * - Databases
     - ``final.def`` of all six releases byte-identical to the development
       builds, and those of releases 1.0 to 1.4 to the sums of the release
       1.4 record
   * - Project scripts, releases 1.0, 1.1, 1.3 and 1.4
     - All passed, and every fault target failed as it should
   * - Project scripts, release 1.2
     - As in its own release run: all passed but the clock report on the
       release's 300 ps aim (latest ``clk`` pin 303.2 ps)
   * - Project scripts, release 1.5
     - Clock report (322.6 ps, limit 350 ps, skew 49.9 ps) and its faults,
       hold cells 4.75%, scan shift through 16 chains and 7,501 flops, the
       patched reset check on RTL and netlist, power ratio 5.4%, SLVT 0%,
       floorplan check and its failure on four damaged designs, spare check (90 groups, release
       1.1's change served) and its faults, gate check on the patched RTL

The lanes ended at different times: release 1.5's 24 minutes after the
layouts were built, releases 1.3 and 1.4 at 51 minutes and releases 1.0 to
1.2 at 71 minutes, so the first lane sets the wall time. Release 1.4's record
ran two lanes on seven cores each in 57.6 minutes.

The MD5 sums of this run's ``final.def`` files::

   80e3b61700bcc825f661f275eda24876  build/uoc/final.def
   91e75f466845387940b27869e852311f  build/defeature/final.def
   d6506dc44e1d54df6a1c3c8922e53257  build/clock_power/final.def
   c62d27f917aec76ed0f1bb396cc8431a  build/counter_freeze/final.def
   ef06afdf6a9628c918fab38c465f2c2f  build/uoc_1ghz/final.def
   76a9d5261161d45b73d7b02eb830fb11  build/uoc_compact/final.def

Views
-----

``make views`` built the views of release 1.3, release 1.4 and the compact
part, and the compact part's four timing models are byte-identical to the
committed ones in ``views/uoc_compact``. ``make views-check`` gave:

.. list-table::
   :header-rows: 1

   * - Part
     - Verdict
     - Model against flat timing
   * - Release 1.3, 850 MHz
     - PASS in both modes
     - at most 0.2 ps above and 7.7 ps below
   * - Release 1.4, 1.0 GHz
     - PASS in both modes
     - at most 0.1 ps above and 5.8 ps below
   * - Release 1.5, compact
     - FAIL in func, and in shift when compared by hand
     - 4.2 ps above at ``fill_valid`` setup at SS (bound 2.0 ps), every other
       port within 0.1 ps above and 6.6 ps below

The make target compares the modes in turn and stopped after the compact
part's func mode, so its shift mode was compared by running the comparison
script by hand on the same slack files: it fails on the same port by 4.1 ps.
The compact GDS check passed (top cell ``uoc``, 1,639 LEF pins). The
optimism at ``fill_valid`` comes from the model's setup table. At the block's
clock slew of 19.7 ps and the port's slew of 12.8 ps it gives 179.6 ps, where
flat timing of the same path (``fill_valid`` through the input buffer and an
adder's carry to ``u_pipeline_control.lkp_ready``) implies 183.8 ps, with the
same clock slew at the port in both. Read at a clock slew of 0 the same table
gives 185.1 ps, within 1.3 ps of flat timing, so the model departs in how its
setup falls with the clock's slew. Why the model writer gives that slope for
this port was not found. On the compact layout of run
``compact_spares`` the same check had passed with the model at most 0.1 ps
above flat timing.

Not checked
-----------

- The GDS files were not compared byte for byte with the development
  builds, since they carry the date of their writing.
- CI ran separately, on a clean clone of ``abcdb86`` (below).

Continuous integration
----------------------

``.ci/run`` calls ``make ci``, whose steps each print PASS or FAIL, and the
last line counts them. On a clean clone of ``abcdb86`` with an empty
``HOME`` it passed all 21 steps in 11.9 minutes (714 s), release 1.5's two
compact steps taking 94 s of it. The steps cover each release as follows:

- Release 1.0: the reference model's tests, the sign-off command's function
  checks (testbench, coverage and mutants), the testbench's pointer check on
  the RTL and its failure on two damaged copies, the flow through detailed
  placement with the floorplan check and its failure on a damaged design,
  equivalence of the placed netlist to the RTL and its failure on a changed
  gate, and the sign-off command's early check of the constraints and taps
  on the placed design.
- Release 1.1: the patches applied to a copy and the mutants of the new
  logic. Its model tests and function checks moved out of CI, since release
  1.3's copy holds release 1.1's function and runs its tests.
- Release 1.2: the gate check on both RTL sets with its failure on four
  damaged copies, the release 1.2 flow through detailed placement with the
  floorplan check, the port strip and their failures, equivalence of the
  placed netlist, and the early check with the release 1.2 configuration.
- Release 1.3: both patch sets applied, the patched model's tests, every
  bench run, the mutants of the freeze logic, the gate check on the patched
  RTL and the sign-off command's function checks with the release 1.3
  configuration.
- Release 1.4: synthesis of the patched RTL at 1,000 ps and the sign-off
  command's early check of the 1.0 GHz constraints on that netlist.
- Release 1.5: the compact flow through detailed placement with its
  floorplan check and the check's failures on damaged designs, equivalence of
  its placed netlist to the RTL, and the early check on its placed database
  (``make uoc-compact-ci``).

Release 1.4 from a clean checkout
=================================

Commit ``1ed03a4``, which holds every input of the five layouts and their
sign-off configurations, was cloned into an empty folder beside the lock and
built there with an empty ``HOME``::

   make signoff SIGNOFF_ARGS=--release
   make views
   make views-check

The first command builds every layout from scratch, one after another:
release 1.0 from synthesis to GDS, the release 1.1 ECO on it, release 1.2 from
the patched RTL, the release 1.3 metal-only ECO on release 1.2's database and
release 1.4 from release 1.3's patched RTL at 1,000 ps. It then signs off the
releases in two lanes side by side, releases 1.0 to 1.2 and releases 1.3 and
1.4, each sign-off run on seven cores, with each release's own configuration,
committed views and scripts. The build folder was the clone's own. The
commits after ``1ed03a4`` change only documents and tool notes.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Item
     - ``1ed03a4``
   * - Exit status, wall time
     - 2 for ``make signoff`` in 57.2 minutes (3,429 s), from the release 1.2
       clock report alone; 0 for ``make views``
       in 46 s; ``make views-check`` printed "views check: PASS" for both
       parts (850 MHz model within 0.2 ps above and 7.7 ps below flat
       timing), but its exit status was not read before that machine was
       replaced (see below)
   * - Release 1.0, sign-off verdict
     - SIGNOFF PASS, 30 passed
   * - Release 1.1, sign-off verdict
     - SIGNOFF PASS, 31 passed
   * - Release 1.2, sign-off verdict
     - SIGNOFF PASS, 31 passed
   * - Release 1.3, sign-off verdict
     - SIGNOFF PASS, 31 passed
   * - Release 1.4, sign-off verdict
     - SIGNOFF PASS, 31 passed (lock, frozen, rebuilt, goals and record
       among them), after its parasitics-only run for the models
   * - Databases
     - ``final.def`` of all five releases byte-identical to the development
       builds that were signed off
   * - Project scripts, releases 1.0, 1.1 and 1.3
     - All passed, and every fault target failed as it should
   * - Project scripts, release 1.2
     - As in its own release run: all passed but the clock report on the
       release's 300 ps aim (latest ``clk`` pin 303.2 ps)
   * - Project scripts, release 1.4
     - Clock report (310.9 ps, limit 350 ps) and its faults, hold cells
       3.01%, scan shift through 16 chains and 7,501 flops, the patched reset
       check on RTL and netlist, power ratio 6.0%, SLVT 15.00%, floorplan
       check and its faults, spare check and its faults, gate check on the
       patched RTL: all passed

What failed or went unchecked
-----------------------------

- The latest-pin aim of release 1.2 is missed by 3.2 ps and is listed in
  ``signoff/pending``. Release 1.2 is not signed off on that aim, and ``make
  signoff`` exits 2 on it. Neither release 1.3 nor release 1.4 carries that
  aim.
- The two lanes shared the machine with a CI run on another clone, started
  at the same time at the lowest scheduling priority, so the wall time is an
  upper bound for an idle machine.
- The exit status of ``make views-check`` in this clone was not read: the
  machine was replaced before its log's last line was looked at. The views
  check was therefore run again, with the rest of the release, on the
  replacement machine (below).

Repeat on the replacement machine
---------------------------------

The machine that ran the record above was replaced, with its build folders,
before the views check's exit status was read. The tagged commit ``v1.4``
(``bd2069f``), whose changes after ``1ed03a4`` are documents only, was cloned
on the replacement machine into an empty folder beside the lock and the same
three commands were run with an empty ``HOME``.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Item
     - ``v1.4`` on the replacement machine
   * - ``make signoff SIGNOFF_ARGS=--release``
     - Exit status 2 in 57.6 minutes (3,453 s), from release 1.2's clock
       report alone (latest ``clk`` pin 303.2 ps against its 300 ps aim)
   * - Sign-off verdicts
     - SIGNOFF PASS for all five releases: ``uoc`` 30 passed,
       ``uoc_defeature``, ``uoc_clock_power``, ``uoc_counter_freeze`` and
       ``uoc_1ghz`` 31 passed each (the 1.0 GHz part's parasitics-only run
       before it reports PARTIAL, as it runs one check by design)
   * - Project scripts
     - Every script passed on every layout but release 1.2's clock report on
       its aim, and every fault target failed as it should
   * - ``make views``
     - Exit status 0 in 42 s
   * - ``make views-check``
     - Exit status 0 in 7.6 minutes (453 s); "views check: PASS" for both
       parts at every port: 850 MHz model within 0.2 ps above and 7.7 ps
       below flat timing, 1.0 GHz model within 0.1 ps above and 5.8 ps below
   * - Tracked files after the run
     - None changed (``git status`` empty)

CI (``.ci/run``) took 16.8 minutes for its 19 steps on ``1ed03a4``, and
10.6 minutes on ``v1.4`` on the replacement machine.

The development builds went with the old machine, so the DEF files of this
run could not be compared with them byte for byte. The rebuilt-view entries
of every release (LEF, pin order, clock reports and the 1.0 GHz Liberty
models) matched the committed views, which were written from the development
builds. The MD5 sums of this run's ``final.def`` files, for later runs to
compare against::

   80e3b61700bcc825f661f275eda24876  build/uoc/final.def
   91e75f466845387940b27869e852311f  build/defeature/final.def
   d6506dc44e1d54df6a1c3c8922e53257  build/clock_power/final.def
   c62d27f917aec76ed0f1bb396cc8431a  build/counter_freeze/final.def
   ef06afdf6a9628c918fab38c465f2c2f  build/uoc_1ghz/final.def

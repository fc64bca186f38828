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

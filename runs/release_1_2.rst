Release 1.2 from a clean checkout
=================================

The release commit, tagged ``v1.2`` (``51f5546``), was cloned into an empty
folder and built there::

   make signoff views SIGNOFF_ARGS=--release
   make views

The first command rebuilds release 1.0 from synthesis to GDS and signs it off
with its own configuration, runs the project's scripts and their fault
targets on that layout, makes the release 1.1 ECO on it and signs that off
with its scripts and mutants, then builds release 1.2 from the patched RTL
to GDS, builds its committed views, signs it off with its own configuration
and runs its scripts. The build folder was the clone's own, so nothing came
from an earlier run. ``make signoff`` ended with a failure on the one listed
miss, so ``views`` did not start, and the second command built the views.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Item
     - ``v1.2`` (``51f5546``)
   * - Exit status, wall time
     - 2 for ``make signoff views`` in 77.0 minutes, from the release 1.2
       clock report alone; 0 for ``make views`` in 0.7 minutes
   * - Release 1.0, sign-off verdict
     - SIGNOFF PASS, 30 passed, record 19 of 19
   * - Release 1.1, sign-off verdict
     - SIGNOFF PASS, 31 passed, record 19 of 19
   * - Release 1.2, sign-off verdict
     - SIGNOFF PASS, 31 passed (frozen, goals, rebuilt and record among
       them), record 20 of 20
   * - Databases
     - ``final.def`` of all three releases byte-identical to the development
       builds that were signed off
   * - Project scripts, releases 1.0 and 1.1
     - All passed, and every fault target failed as it should
   * - Project scripts, release 1.2
     - Hold cells 4.16%, scan shift through 16 chains and 7,500 flops, reset
       check on RTL and netlist, power ratio 5.4%, SLVT 0%, floorplan check
       with the port strip, spare check, clock measurement and clock power
       comparison (82.6%) passed, with their fault targets. The clock report
       failed on the release's aim only: latest ``clk`` pin 303.2 ps at SS
       against 300 ps
   * - Gate check
     - Passed on the RTL of both releases, longest idle tail 9 cycles, and
       each damaged copy failed with its own message
   * - Views built
     - 16 files in ``build/clock_power/views/``, the SPEF copied from the
       release 1.2 sign-off run

What failed or went unchecked
-----------------------------

- The latest-pin aim of release 1.2 is missed by 3.2 ps and is listed in
  ``signoff/pending``. Release 1.2 is not signed off on that aim.
- ``make views-check`` was not run in the clone. On the development build of
  the same layout (identical DEF) it passed at every port (Hand-off views
  placed and timed, Release 1.2).
- The clone ran with the session's ``HOME``, not an empty one.
- The commits after the tag change only this record, the README and the
  release notes.

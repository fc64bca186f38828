Release 1.3 from a clean checkout
=================================

The release commit, tagged ``v1.3`` (``08d8289``), was cloned into an empty
folder and built there with an empty ``HOME``::

   make signoff SIGNOFF_ARGS=--release
   make views
   make views-check

The first command rebuilds release 1.0 from synthesis to GDS and signs it off
with its own configuration and scripts, makes the release 1.1 ECO on it,
builds release 1.2 from the patched RTL to GDS, then applies both patch sets
to a copy, resynthesizes it and makes the release 1.3 metal-only ECO on
release 1.2's database, and signs off each release with its own
configuration, committed views and scripts. The build folder was the clone's
own, so nothing came from an earlier run. ``make signoff`` ended with a
failure on the one listed miss, release 1.2's clock report aim, and the two
other commands ran after it.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Item
     - ``v1.3`` (``08d8289``)
   * - Exit status, wall time
     - 2 for ``make signoff`` in 99.1 minutes, from the release 1.2 clock
       report alone; 0 for ``make views`` in 0.5 minutes;
       0 for ``make views-check`` in 6.3 minutes (views check: PASS, model
       within 0.2 ps above and 7.7 ps below flat timing at every port)
   * - Release 1.0, sign-off verdict
     - SIGNOFF PASS, 29 passed, record passed
   * - Release 1.1, sign-off verdict
     - SIGNOFF PASS, 30 passed, record passed
   * - Release 1.2, sign-off verdict
     - SIGNOFF PASS, 30 passed, record passed
   * - Release 1.3, sign-off verdict
     - SIGNOFF PASS, 30 passed (frozen, goals, rebuilt and record among
       them), 43 nets rerouted, no cell added, removed, moved or resized
   * - Databases
     - ``final.def`` of all four releases byte-identical to the development
       builds that were signed off. The GDS files differ only in the dates
       of their library and structure header records (BGNLIB, BGNSTR)
   * - Project scripts, releases 1.0 and 1.1
     - All passed, and every fault target failed as it should
   * - Project scripts, release 1.2
     - As in its own release run: all passed but the clock report on the
       release's 300 ps aim (latest ``clk`` pin 303.2 ps)
   * - Project scripts, release 1.3
     - Clock report (303.4 ps, limit 350 ps), hold cells 4.16%, scan shift
       through 16 chains and 7,501 flops, the patched reset check on RTL and
       netlist, power ratio 5.4%, SLVT 0%, floorplan check, gate check on
       the patched RTL, spare check and its faults, endpoints and
       assignment: all passed
   * - Views built
     - 16 files in ``build/counter_freeze/views/``, the SPEF copied from the
       release 1.3 sign-off run

What failed or went unchecked
-----------------------------

- The latest-pin aim of release 1.2 is missed by 3.2 ps and is listed in
  ``signoff/pending``. Release 1.2 is not signed off on that aim, and ``make
  signoff`` exits 2 on it. Release 1.3 does not carry that aim.
- The clone stood in a folder with no lock beside it, so the sign-off
  command's ``lock`` check was not applicable in these runs. It passed for
  the release 1.0 and release 1.3 configurations in continuous integration on
  a clean clone beside the lock.
- The commits after the tag change only documents: this record, the README,
  the interface's wording of when each counter's event happens, and the
  views check record.

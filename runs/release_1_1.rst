Release 1.1 from a clean checkout
=================================

The release commit, tagged ``v1.1``, was cloned into an empty folder and
built there with an empty ``HOME``::

   make signoff views SIGNOFF_ARGS=--release
   make views-check

The first command rebuilds release 1.0 from synthesis to GDS and signs it off
with its own configuration and recorded figures, runs the project's scripts
and their fault targets on that layout, then applies the patches, synthesizes
the patched RTL, runs the ECO on the release 1.0 database, signs the ECO
layout off with the release 1.1 configuration, runs the project's scripts and
the mutants of the new logic on it, and builds the hand-off views of the ECO
layout from its sign-off extraction. The build folder was the clone's own, so
nothing came from an earlier run.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Item
     - ``v1.1`` (``379104c``)
   * - Exit status, wall time
     - 0 for ``make signoff views`` in 53.3 minutes, then ``make views-check``
       with exit status 2
   * - Release 1.0, sign-off verdict
     - SIGNOFF PASS, 30 passed, record 19 of 19, rebuilt 3 of 3
   * - Release 1.1, sign-off verdict
     - SIGNOFF PASS, 31 passed (frozen, goals and record among them),
       record 19 of 19, rebuilt 3 of 3
   * - Release 1.0 database
     - ``build/uoc/final.def`` byte-identical to the one that the ECO was
       developed on, and so is the ECO's ``build/defeature/final.def``
   * - Project scripts
     - All passed on both layouts, and each fault target of release 1.0
       failed as it should. On the ECO layout: scan shift through 16 chains
       and 7,500 flops, reset check on the patched RTL and the ECO netlist,
       power ratio 6.1%, SLVT 0%, clock report and hold-cell area
   * - Mutants of the release 1.1 logic
     - All eight killed by ``test=defeature``, and the check failed as it
       should on a bench that misses them
   * - Views built
     - 16 files in ``build/defeature/views/``, the SPEF copied from the
       release 1.1 sign-off run
   * - Views check
     - FAIL on one port: the functional model is 2.3 ps optimistic in hold
       at ``lkp_addr[47]`` at FF (42.7 ps against flat 40.4 ps, bound 2.0 ps).
       The standalone and the project's constraints agree within 0.2 ps, and
       the GDS readback matches its top cell and all 1,639 pin labels

What failed or went unchecked
-----------------------------

- The views check's miss above stays open. Its cause is the 10.4 fF of wire
  on that port's net before its first cell, which the model's lumped pin
  capacitance cannot represent (Hand-off views placed and timed, Release
  1.1). The integration notes ask the core to keep 2.3 ps of extra hold slack
  at that pin.
- Because the functional comparison failed, the check stopped before the
  shift-mode comparison in this run. Its figures, compared by hand on the
  development build of the same layout, equal the functional ones in hold.
- The commit after the tag changed only the README's wording.

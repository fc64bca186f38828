Release 1.6 from a clean checkout
=================================

Commit ``7f33602``, which holds every input of the six layouts, their
sign-off configurations and records and the committed views, was cloned into
an empty folder beside the lock and built there with an empty ``HOME``::

   make signoff SIGNOFF_ARGS=--release
   make views
   make -j4 views-check

The first command builds every layout from scratch, one after another, and
then signs off the releases in three lanes side by side (releases 1.0 to 1.2,
the 850 MHz and 1.0 GHz parts of release 1.6, and its compact part), each
sign-off run on five cores. The machine had 15 cores. ``make views`` and the
views check were started by hand in the clone once the three release 1.6
lanes had ended, while release 1.2's sign-off still ran. The commits after
``7f33602`` change only documents and run records.

A first run from ``ce7eb8b`` stopped at the start of the 850 MHz lane: two
lanes checked the patched sources' content stamp at the same moment and one
moved the other's new hash away. ``7f33602`` gives each shell a file of its
own, and the run was started again from it.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Item
     - ``7f33602``
   * - Exit status, wall time
     - 2 for ``make signoff`` in 91.3 minutes (5,479 s), from the release 1.2
       clock report alone, with CI and the views check beside it for part of the
       time; 0 for ``make views`` in 72 s; 0 for
       ``make -j4 views-check`` in 8.7 minutes (523 s)
   * - Release 1.0, sign-off verdict
     - SIGNOFF PASS, 30 passed
   * - Release 1.1, sign-off verdict
     - SIGNOFF PASS, 31 passed
   * - Release 1.2, sign-off verdict
     - SIGNOFF PASS, 31 passed; its own 300 ps aim for the latest ``clk`` pin
       missed at 303.2 ps, as in every release run since release 1.2
   * - 850 MHz part, sign-off verdict
     - SIGNOFF PASS, 31 passed (record among them)
   * - 1.0 GHz part, sign-off verdict
     - SIGNOFF PASS, 31 passed, after its parasitics-only run for the models
   * - Compact part, sign-off verdict
     - SIGNOFF PASS, 30 passed, after its parasitics-only run for the models
   * - Databases
     - ``final.def`` of all six byte-identical to the development builds.
       Releases 1.0 to 1.2 keep the sums of the release 1.5.1 record, so the
       new crossing constraints leave them unchanged
   * - Project scripts
     - All passed and every fault target failed as it should, but release
       1.2's clock report on its 300 ps aim

The MD5 sums of this run's ``final.def`` files::

   80e3b61700bcc825f661f275eda24876  build/uoc/final.def             the same as in release 1.5.1
   91e75f466845387940b27869e852311f  build/defeature/final.def       the same
   d6506dc44e1d54df6a1c3c8922e53257  build/clock_power/final.def     the same
   fa76c680ceb1de290daa14a500c787b9  build/crossing_reset/final.def  new, equal to the development build
   a3aff03983f02dd501063c5e982d3b96  build/uoc_1ghz/final.def        new, equal to the development build
   5c040e8b5bd4cde6052c9e3d28227f5e  build/uoc_compact/final.def     new, equal to the development build

Views
-----

``make views`` built the views of the three release 1.6 parts. The shared
LEF and pin order, the 850 MHz clock report, the 1.0 GHz part's folder and the
compact part's folder came out byte for byte equal to the committed views.
``make -j4 views-check`` derived the setup margins of every input and held
them to the committed tables before the test tops ran::

   850 MHz   model margins: 0 derived margins, equal to the committed table, PASS
             model above flat by at most 0.1 ps, below by at most 0.7 ps; standalone and project constraints within 0.1 ps
   1.0 GHz   model margins: 0 derived margins, equal to the committed table, PASS
             model above flat by at most 0.2 ps, below by at most 7.8 ps; standalone and project constraints within 0.1 ps
   compact   model margins: 0 derived margins, equal to the committed table, PASS
             model above flat by at most 0.2 ps, below by at most 0.6 ps; standalone and project constraints within 0.1 ps

``make views-fault`` was not run in the clone.

Continuous integration
----------------------

A clean clone of ``7f33602`` ran ``.ci/run`` with an empty ``HOME`` and passed all 24 steps, with
the release run beside it on the same cores. Its steps took 1,254 s together
(20.9 minutes), 132 s of them in the step that shows the new sweep failing on
release 1.3's RTL.

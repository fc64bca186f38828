Release 1.5.1 from a clean checkout
===================================

Commit ``582df32``, which holds every input of the six layouts, their
sign-off configurations and the views' margin table, was cloned into an empty
folder beside the lock and built there with an empty ``HOME``::

   make signoff SIGNOFF_ARGS=--release
   make views
   make -j4 views-check

The first command builds every layout from scratch, one after another, and
then signs off the releases in three lanes side by side (releases 1.0 to 1.2,
releases 1.3 and 1.4, and release 1.5.1), each sign-off run on five cores. The
machine had 15 cores. The build folder was the clone's own. The commits after
``582df32`` change only documents, run records and tool notes.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Item
     - ``582df32``
   * - Exit status, wall time
     - 2 for ``make signoff`` in 77.0 minutes (4,617 s), from the release 1.2
       clock report alone; 0 for ``make views`` in 78 s; 0 for
       ``make -j4 views-check`` in 7.8 minutes (469 s)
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
   * - Release 1.5.1, sign-off verdict
     - SIGNOFF PASS, 30 passed (lock, rebuilt with its seven views, goals and
       record among them), after its parasitics-only run for the models;
       setup +76.5 ps, hold +14.9 ps, 100.37 mW, the figures of run
       ``uoc_compact_151``
   * - Databases
     - ``final.def`` of all six releases byte-identical to the development
       builds. Releases 1.0 to 1.4 keep the sums of the release 1.4 and 1.5
       records, and the compact part's is new
   * - Project scripts
     - All passed and every fault target failed as it should, but release
       1.2's clock report on its 300 ps aim (latest ``clk`` pin 303.2 ps), as
       in every release run since release 1.2
   * - Views check
     - PASS for the 850 MHz, 1.0 GHz and compact parts (below)

The lanes started 7.4 minutes after the clone's first layout stage. Release
1.5.1's lane ended 23 minutes later, releases 1.3 and 1.4 at 48 minutes and
releases 1.0 to 1.2 at 70 minutes, so the first lane sets the wall time, as
in the release 1.5 record (77.1 minutes).

The MD5 sums of this run's ``final.def`` files, against the release 1.5
record::

   80e3b61700bcc825f661f275eda24876  build/uoc/final.def             the same
   91e75f466845387940b27869e852311f  build/defeature/final.def       the same
   d6506dc44e1d54df6a1c3c8922e53257  build/clock_power/final.def     the same
   c62d27f917aec76ed0f1bb396cc8431a  build/counter_freeze/final.def  the same
   ef06afdf6a9628c918fab38c465f2c2f  build/uoc_1ghz/final.def        the same
   e0a25cb759e3b5f161fc8a7f26a8f67b  build/uoc_compact/final.def     new (76a9d526... in release 1.5)

Views
-----

``make views`` built the views of all three parts. Every Liberty model of
the three parts, the shared LEF, pin order and clock report, the 1.0 GHz
part's folder and the compact part's folder came out byte for byte equal to
the committed views and to the development builds. ``make -j4 views-check``
derived the setup margins of every input and held them to the committed
tables before the test tops ran::

   850 MHz   model margins: 0 derived margins, equal to the committed table, PASS
             model above flat by at most 0.2 ps, below by at most 7.7 ps; standalone and project constraints within 0.2 ps
   1.0 GHz   model margins: 0 derived margins, equal to the committed table, PASS
             model above flat by at most 0.1 ps, below by at most 5.8 ps; standalone and project constraints within 0.2 ps
   compact   model margins: 2 derived margins, equal to the committed table, PASS
             model above flat by at most 0.2 ps, below by at most 6.3 ps; standalone and project constraints within 0.1 ps

The GDS check passed on all three, with top cell ``uoc`` and 1,639 LEF pins.
``make views-fault`` was not run in the clone. It ran in the development build
of the compact part, where the new margin fault failed as it should.

Continuous integration
----------------------

A clean clone of ``0dece99``, which adds this record to ``582df32``, ran
``.ci/run`` with an empty ``HOME`` and passed all 21 steps in 13.3 minutes,
the compact part's two steps taking 45 s and 67 s. The release 1.5 record's
run took 11.9 minutes on ``abcdb86``.

Release 1.0 from a clean checkout
=================================

The release commit, tagged ``v1.0``, was cloned into an empty folder and
built there with an empty ``HOME``::

   make signoff views SIGNOFF_ARGS=--release

This builds every stage from synthesis to GDS, runs the sign-off command with
the release bars (nothing may be open), then the project's scripts with their
fault targets on the same layout, and builds the hand-off views. The build
folder was the clone's own, so nothing came from an earlier run.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``v1.0`` (``2bffa6c``)
     - Release candidate (``9068a30``)
   * - Exit status, wall time
     - 0, 27.1 minutes
     - 0, 33.0 minutes
   * - Sign-off verdict
     - SIGNOFF PASS, 30 passed, record 19 of 19
     - SIGNOFF PASS, 30 passed, record 19 of 19
   * - Rebuilt views (LEF, pin order, clock report)
     - 3 of 3 equal to the committed copies
     - 3 of 3 equal to the committed copies
   * - Project scripts
     - all passed, each fault target failed as it should
     - all passed, each fault target failed as it should
   * - Views built
     - 14 files in ``build/uoc/views/``
     - 14 files in ``build/uoc/views/``

The candidate was the first commit tagged. The commits after it changed only
the integration notes (the rows' distance from each edge and the supply
layers) and two run records, and the tag was moved to the release commit and
the run made again.

Figures against the README
--------------------------

The sign-off command's figures of the release run equal those of run
``signoff_clock_final``, from which the README's table is taken, and its record
check held all 19 recorded figures (within 2%, or 2% of the period for a
slack):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - README (``signoff_clock_final``)
     - Release run
   * - Ops per cycle, lookup latency
     - 8, 5 cycles
     - 8, 5 cycles
   * - Setup / hold slack
     - +65.3 / +4.0 ps
     - +65.3 / +4.0 ps
   * - Cell area, cells after synthesis
     - 5,248 um2, 23,302
     - 5,248 um2, 23,302
   * - Latest clock pin, skew at SS
     - 337.9 ps, 52.2 ps
     - 337.9 ps, 52.2 ps
   * - Hold cells, idle over full load, SLVT
     - 5.11%, 6.1%, 0%
     - 5.11%, 6.1%, 0%

CI (``.ci/run`` on a clean clone of ``9068a30``, empty ``HOME``) passed its 7
steps in 9.3 minutes.

Not run
-------

The views check of the test top (``make views-check``) is not part of
``make signoff``. It ran on the final layout in ``build/uoc`` (Hand-off views
placed and timed), not in the clean clone.

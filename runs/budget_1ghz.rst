Budget of the 1.0 GHz grade
===========================

Run ``budget_1ghz`` (``make uoc-1ghz-budget``) timed release 1.3's routed
database, as make rebuilds it in ``build/counter_freeze``, with the 1.0 GHz
constraints of both modes. The clock tree is the one built, the wires come
from the router's extraction, setup is read at SS and hold at SS and FF.
``scripts/budget.py`` sorts every end that fails, or comes within 100 ps of
failing setup or 20 ps of failing hold, into classes by start and end unit,
with ports, macro pins and clock gates kept apart. Its whole report is
``runs/budget_1ghz.txt``, which the same target writes.

This run came before any 1.0 GHz layout run that decided something. An
earlier plumbing trial of the flow through placement (``uoc_1ghz_trial``)
ran before this report was written and is recorded in the layout record.

Result
------

Only functional setup at SS fails: 303 ends, worst -93.8 ps. The plan
expected about -89 ps (release 1.3's +86.7 ps less 176 ps). No hold end fails
at SS or FF in either mode, and shift mode has no failing end. The worst hold
end is ``lkp_addr`` into the tag unit's skid registers at +14.8 ps (FF).

::

   Failing ends read: func FF hold 0, func SS setup 303, func SS hold 0,
                      shift FF hold 0, shift SS setup 0, shift SS hold 0
   apb_registers registers -> apb_registers counters      24 (35)   -93.8  15-20  59/41/0
   data_read registers -> output_stage registers         226 (270)  -92.9   9-28  39/61/0
   data_read registers -> data_read registers              5 (8)    -33.3  21-26  87/13/0
   tag_lookup registers -> tag macro pins (wd_in[*])      40 (442)  -23.5  11-14  55/45/0
   port fill_last[*] -> fill_path registers                8 (664)  -17.5   8-13  85/15/0

The columns are failing ends (with near ends in brackets), worst slack in ps,
logic depth in cells and the RVT, LVT and SLVT shares of the cells on the
paths.

.. list-table:: Classes and the planned fix
   :header-rows: 1

   * - Class
     - Ends
     - Worst
     - Cause
     - Fix planned
   * - Counter increment (``event_delayed`` to ``count[*][*]``)
     - 24
     - -93.8 ps
     - 19 cells of ripple carry, 1,015 ps of data, 41% LVT already
     - SLVT from synthesis, sizing
   * - Dependence scan (``line_ops`` to ``head_line``)
     - 226
     - -92.9 ps
     - up to 28 cells, 990 ps of data, 61% LVT already
     - SLVT from synthesis, sizing
   * - Slot half to line ops in the data read unit
     - 5
     - -33.3 ps
     - 25 cells, nearly all RVT
     - LVT and sizing in repair
   * - Fill tag into the tag macro's write data
     - 40
     - -23.5 ps
     - 13 cells into a macro pin with the macros' early clock
     - SLVT from synthesis; the early clock stays for the macros' hold
   * - ``fill_last`` into the fill buffer
     - 8
     - -17.5 ps
     - 13 cells behind a 400 ps input budget
     - LVT and sizing in repair

The wire is 0 to 4% of the data path's delay in every failing class, so the
paths are logic-bound and placement is not their cause. No macro, clock gate
or port cell moves for them.

Near classes
------------

These do not fail, but were named in the plan and come close:

- ``fill_path`` read pointer into the replacement registers, +9.8 ps, and into
  the tag macro's write data, +15.9 ps.
- ``ren_ready`` into the clock gates' enables, +17.3 ps over 102 ends, with
  seven of its eight cells LVT. At 640 ps instead of 545 ps this class would
  fail by about 78 ps (see below).
- ``fill_valid`` into the ``lkp_ready`` register, +56.3 ps.
- The ``ren_*`` outputs keep 640 ps and have +36.0 ps or more.

Not covered
-----------

The macros' timing views are typical only, so every path into or out of a
macro pin is an estimate, as in every other record. The router's extraction
stands in for the sign-off command's here, and the two were not compared on
this database at 1.0 GHz. The figure of 78 ps for ``ren_ready`` at 640 ps is
this run's +17.3 ps less the 95 ps between the two budgets, not a timing run.

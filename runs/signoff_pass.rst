Passing sign-off run
====================

With every switching port buffered and the M5 and M6 straps at 5.4 um, the
layout was rebuilt (``make gds``, run ``route_depth3_strap54``) and the
sign-off command ran in full with ``--record`` (``signoff_pass``, 19 minutes).
The RTL was that of commit e1306d6, the frozen RTL::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   ...
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS uoc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own scripts then ran on the same routed netlist
(``make back-end-checks signoff-scripts`` with the routed netlist and the
sign-off command's TT parasitics) and passed, each fault target failing as
it should.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``signoff_first.rst``)
     - After
   * - Setup slack at SS (sign-off)
     - +53.5 ps
     - +64.3 ps
   * - Hold slack at FF (sign-off)
     - +1.0 ps
     - +6.1 ps
   * - Ports meeting logic without a buffer
     - 270
     - 0
   * - Static drop on VDD
     - 3.14%
     - 2.33% (16.3 mV)
   * - Utilization of the routed layout
     - 54.1%
     - 54.5%
   * - Mean clock arrival at SS, flops / skew with macro pins
     - 327 / 63.0 ps
     - 333.1 / 65.3 ps
   * - Hold cells, share of cell area
     - 5.74%
     - 5.66%
   * - Idle over full-load standard-cell power
     - not measured
     - 6.0% (0.766 of 12.684 mW)
   * - SLVT share of cells
     - 0%
     - 0% (10.8% LVT)

Other figures of the run: 23,302 cells after synthesis, 7,498 registers,
coverage 100% of lines and branches, 29 of 30 mutants and 20 of 20 control
mutants caught, DRC with no marker outside the rules that stock blocks break
(40,816 such markers, checked on a fifth of the die's windows), 437 mm of
signal wire, and 101.1 mW at TT on the workload, of which 90.6 mW is the
macros' estimate.

Clean checkout
--------------

A fresh clone at commit 01bc72f then ran ``make signoff`` as one command: every
stage to GDS, the sign-off command and the project's scripts, in 28.7 minutes
with exit status 0. The sign-off command gave::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS uoc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

so the rebuilt layout reproduced the recorded figures within 2%, and the
scripts repeated the figures above (scan shift through 16 chains and 7,498
flops, idle over full load 6.0%, hold cells 5.66%).

What this run does not show
---------------------------

- The macros are abstract and typical-only, so every path through them, the
  macro power and the drop are estimates.
- The insertion limit is held against the mean flop arrival, as the
  sign-off command reports clock latency. At SS the latest flop arrives at
  351.6 ps, 1.6 ps over 350 ps, and the earliest at 309.0 ps.
- The one surviving mutant holds ``rsp_hit`` at 0 in cycles where
  ``rsp_valid`` is low, where the interface leaves ``rsp_hit`` free, so no
  test at the ports can see it.
- Equivalence in CI takes the RTL's x values (reads past the end of the
  three-entry fill buffer and the output store) as don't-care.

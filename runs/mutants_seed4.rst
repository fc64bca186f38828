Mutant draw at seed 4 and the gate check
========================================

We ran the sign-off command's mutant check alone with another draw, on the
release 1.0 RTL at commit 9ad7fd7::

   signoff run signoff/uoc.toml --only mutants --seed 4 -j 4 --out build/mutants4

It took 4 minutes 44 seconds and passed its bars, with three survivors::

   PASS  mutants      2 of 2 items passed, 282 s
         note: survivor 26 (all): rtl/uoc_tag_lookup.sv:112: u_pipeline_control.lookup_issue stuck at 1 in 'lookup_issue | fill_probe', in the logic of u_tag_lookup.tag_enable
         note: survivor 92 (control): rtl/uoc_pipeline_control.sv:198: u_apb_registers.rst_n inverted in '~rst_n', in the logic of u_pipeline_control.fill_clock_enable
         note: survivor 93 (control): rtl/uoc_pipeline_control.sv:197: u_apb_registers.rst_n stuck at 1 in '~rst_n', in the logic of u_pipeline_control.queue_clock_enable

Of the 30 mutants counted over all modules, 29 were caught and one survived.
Mutants proved equivalent, and 9 that the command set aside by rule (a macro's
idle pins, unused reads, order of words or scan mode), were redrawn. Of the 20
in control logic, 18 were caught and two survived.

Cause
-----

None of the three changes what the ports show. Mutant 26 enables both tag
macros in every cycle. They are then read in idle and reset cycles, and the
write-back of a fill that a flash invalidate cancels is written anyway, into
a row whose valid bits the invalidate clears. Mutants 93 and 92 take the
reset out of the queue's and the fill path's root gates, and 92 also opens
the fill path's gate in every cycle after the reset. The mutant runs start
every register at 1 (``+verilator+rand+reset+1`` on each command line), so
the queue and the fill buffer look occupied, their gates open on their own
and the first reset edge clears them. A later reset that finds them empty
leaves only their pointers as they were, and an empty queue or buffer works
the same from any pair of equal pointers. The bench cannot reach inside the
design, so it cannot see the gates or the chip enables.

Until now the plan gave no rule on the chip enables or on the gates in reset
that a check could hold. Micro-op cache plan, Clock gating and macro enables
in idle and reset, now states both, and each mutant breaks it.

Check
-----

``make gate-check`` runs ``tb/gate_check_tb.sv`` in the four-state simulator
on the RTL of release 1.0 and on the patched RTL of release 1.1 (Micro-op
cache plan, Clock gate and macro enable check). ``make gate-check-fault``
runs it on three copies of the release 1.0 RTL, each carrying one survivor as
drawn, and a fourth described under Idle tail, and requires each run to fail
with its expected message. Both targets together took 0.7 s::

   GATE CHECK PASS: 6 gates and 20 macros, 72 gate edges in reset and 1932 gate cycles idle checked, longest tail 9 cycles

That line came from both RTL sets.

.. list-table::
   :header-rows: 1
   :widths: 10 22 20 48

   * - Mutant
     - Change
     - Sign-off draw, seed 4
     - Gate check (``make gate-check-fault``)
   * - 26
     - ``lookup_issue`` stuck at 1 in ``tag_enable``
     - survived
     - killed, 671 errors, the first at 1.764 ns:
       ``g_half[0].u_tag_ram chip enable is 1 in reset``, then the same in
       idle cycles
   * - 93
     - ``rst_n`` stuck at 1 in the queue gate's ``~rst_n``
     - survived
     - killed, 11 errors: ``u_cg_queue passed no clock edge in reset`` at
       all 8 edges of the first reset and at 3 of the reset in mid-traffic
   * - 92
     - ``rst_n`` inverted in the fill gate's ``~rst_n``
     - survived
     - killed, 338 errors: ``u_cg_fill passed no clock edge in reset`` and
       ``u_cg_fill opened in an idle cycle``

On the copy with mutant 93 the queue's registers still came out of the first
reset known, since the simulator took the gate's rise from 0 to X as an edge.
The check therefore counts only a rise to a known 1, and the reset rule kills
the mutant where a check for unknown registers alone would not.

Idle tail
---------

The check first drove each fill only after ``fill_ready`` and never queued
lookups behind fills, so its longest tail was 6 cycles, and it failed only on
a tail above the 16-cycle window. A gate held open 14 cycles after every
request would have passed. The plan now derives the longest tail from the
fill slot control as 9 cycles, for a line taken into a full buffer (Micro-op
cache plan, Clock gating and macro enables in idle and reset). The check
gained two phases of fills offered back to back, each taken in the cycle of
its ``fill_ready``, with missing lookups held on ``lkp_valid`` until the last
fill is offered. It prints the tail to the last gate edge and to the last
chip enable after each phase, fails on a tail over 9 and fails if no phase
reaches 9. On both RTL sets::

   GATE CHECK tail after three fills back to back with missing lookups: last gate edge 7 and last chip enable 7 cycles after the last request
   GATE CHECK tail after six fills back to back with missing lookups: last gate edge 9 and last chip enable 9 cycles after the last request

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Phase
     - Longest tail before
     - Longest tail now
   * - Three fills, each after ``fill_ready``
     - 6
     - 6
   * - Three fills back to back, missing lookups
     - not driven
     - 7
   * - Six fills back to back, missing lookups
     - not driven
     - 9

In the three-fill phase a lookup taken after the last fill is the last
request, which is why it shows 7 and not the 8 that three fills alone leave.
Before committing the phases we swept one to seven fills, lookups starting 0
to 3 cycles after the first fill, and hits as well as misses, in a copy of
the testbench. No case went past 9, and every case of four fills or more
reached it.

The fourth damaged copy of ``make gate-check-fault`` keeps ``fill_pending``
in the fill gate's enable for 3 more cycles through a shift register. It
opens the gate in no idle cycle, so the old check passed it. Now it fails
with 2 errors::

   GATE CHECK ERROR at 497.448 ns: tail of 10 cycles after three fills back to back with missing lookups, over the derived 9
   GATE CHECK ERROR at 577.416 ns: tail of 12 cycles after six fills back to back with missing lookups, over the derived 9

The target expects the second message. The check for a longest tail short of
9 was seen to fail once, in a copy of the testbench with two fills in place
of six (``longest tail of 7 cycles, short of the derived 9``). That copy is
not kept.

What failed or went unchecked
-----------------------------

- The sign-off command's draw at seed 4 still leaves the three survivors,
  because its bench is fixed. The project's check kills them.
- The check runs on the RTL only. Its checkers bind to the wrappers, which
  the netlists flatten away.
- Busy cycles are not checked. In particular the cancelled write-back of a
  fill is not held to the chip enable rule, because only idle and reset
  cycles are.
- The longest tail is measured on the RTL only, at ``FILL_DEPTH`` 3 and with
  ``ren_ready`` high in the fill phases. A flash invalidate during a fill
  stream and lookups under back-pressure were not combined with it.
- ``scan_en`` is held low, so the shift mode is not checked.
- Neither ``make ci`` nor ``make signoff`` was run as a whole. Only the two
  targets above and the mutant check were run. The mutant check was not run
  again after the tail phases were added.

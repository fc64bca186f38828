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
drawn, and requires each run to fail with its expected message. Both
targets together took 0.5 s::

   GATE CHECK PASS: 6 gates and 20 macros, 72 gate edges in reset and 1440 gate cycles idle checked, longest tail 6 cycles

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
     - killed, 503 errors, the first at 1.764 ns:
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
     - killed, 252 errors: ``u_cg_fill passed no clock edge in reset`` and
       ``u_cg_fill opened in an idle cycle``

On the copy with mutant 93 the queue's registers still came out of the first
reset known, since the simulator took the gate's rise from 0 to X as an edge.
The check therefore counts only a rise to a known 1, and the reset rule kills
the mutant where a check for unknown registers alone would not.

What failed or went unchecked
-----------------------------

- The sign-off command's draw at seed 4 still leaves the three survivors,
  because its bench is fixed. The project's check kills them.
- The check runs on the RTL only. Its checkers bind to the wrappers, which
  the netlists flatten away.
- Busy cycles are not checked. In particular the cancelled write-back of a
  fill is not held to the chip enable rule, because only idle and reset
  cycles are.
- The longest tail seen was 6 cycles, after three fills two cycles apart. The
  worst case of 10 cycles that the plan derives was not driven.
- ``scan_en`` is held low, so the shift mode is not checked.
- Neither ``make ci`` nor ``make signoff`` was run as a whole. Only the two
  targets above and the mutant check were run.

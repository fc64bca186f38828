Hand-off parasitics compared
============================

Release 1.0 handed over SPEF views from the router's own extraction of the
routed layout, while sign-off timed its own extraction of the same DEF. We now
hand over the sign-off extraction (``parasitics/SS.spef`` and ``FF.spef`` of
the sign-off run), build the timing models and the standalone constraints on
it, and keep the router's extraction as a work file for comparison. The run
was ``make views views-check views-fault`` in ``build/uoc`` on the layout of
``signoff_clock_final``, with the sign-off run of that layout in
``build/signoff/uoc`` and every layout stage held (``make -o``). The LEF, the
pin order and the clock report came out equal to the committed views.

The views rule copies an extraction only from a run whose report gives the
SHA-256 of this build's ``final.def``, whose parasitics check passed at the
corner, and whose SPEF names no net outside the DEF::

   spef source: build/signoff/uoc/parasitics/SS.spef, 34763 nets of 34793 in the layout,
       from the sign-off run on build/uoc/final.def (sha256 b410e2d4ce85a382), verdict PASS

The 30 nets that the sign-off extraction leaves out have no load. The router
keeps three of them (``apb_paddr[0]``, ``apb_paddr[1]``, ``apb_penable``,
which the block does not read).

Extractions
-----------

Both extractions read the kit's one set of rules, so SS and FF hold the same
values in each. From ``scripts/spef_compare.py`` on the 34,763 nets of both:

======  ====================  ==============  =====================  ===============
Corner  C sign-off (pF)       C router (pF)   R sign-off (kohm)      R router (kohm)
======  ====================  ==============  =====================  ===============
SS      64.21                 68.73 (+7.0%)   14,382.2               8,472.6 (-41.1%)
FF      64.21                 68.73 (+7.0%)   14,382.2               8,472.6 (-41.1%)
======  ====================  ==============  =====================  ===============

Net by net the router's capacitance is 1.15 times the sign-off one at the
median (1.01 to 1.54 between the 5% and 95% points), and its resistance 0.38
times (0.10 to 0.85). The largest differences::

   capacitance (fF, sign-off / router)   net5214 17.31 / 14.54, net6109 10.95 / 13.66, net5206 22.88 / 20.25
   resistance (ohm, sign-off / router)   net3838 5465.7 / 1996.7, net7220 5143.2 / 1722.1, net3957 5392.3 / 2018.9

The resistance is lost at the vias. The sign-off extraction gives every cut
layer its resistance before it extracts (17.2 ohm on V1 to V3, 11.8 on V4 and
V5, 8.2 on V6 and V7, 6.3 on V8 and V9), while the router's extraction takes
the cuts from the technology LEF, which has none. The platform's via values
reach only the router's estimates. A side run of the router's extraction with
the same cut resistances set came within 1.4% of the sign-off resistance and
left the capacitance at +7.0%, so that difference lies in the two extraction
engines themselves.

Timing on each extraction
-------------------------

Flat timing of the routed netlist in OpenSTA under the project's functional
constraints, against the sign-off run of the same layout:

======================  ===================  =================  ========
Figure                  Router's extraction  Sign-off's, now    Sign-off
======================  ===================  =================  ========
Setup slack at SS       +68.96 ps            +65.83 ps          +65.32 ps
Setup slack at FF       +280.44 ps           +273.12 ps         +273.42 ps
Hold slack at SS        +28.47 ps            +25.26 ps          +25.26 ps
Hold slack at FF        +6.24 ps             +4.03 ps           +4.03 ps
======================  ===================  =================  ========

The router's extraction was optimistic by 2.2 ps in hold at FF and by 3.6 ps
in setup at SS, which the core would have inherited through the old models.

Shift mode
----------

The block now has shift models at SS and FF (``uoc_shift_ss.lib``,
``uoc_shift_ff.lib``), written from ``constraints/uoc_shift.sdc`` less its
driving cells, one corner in each session. With the kit's sequential library,
OpenSTA passes no clock through the ``ICGx*`` clock gates once ``scan_en`` is
held high, and flat shift timing left 13,056 endpoints unconstrained, hold at
SS then reading +45.39 ps. The shift sessions therefore read a copy of that
library without the condition on the gate's clock arc. Flat shift timing then
has no unconstrained endpoint and gives +389.60 ps of setup and +25.26 ps of
hold at SS, exactly the sign-off figures. The router wrote the same shift
model from either library.

Views check
-----------

The test top now times each model in its own mode, against flat timing under
the standalone and the project's constraints of that mode, and ``scan_in[15]``
and ``scan_out[15]`` were added to the ports compared. Worst port slacks in ps,
flat with the standalone constraints / model at the test top, for a few of the
23 ports (the full tables are ``build/uoc/views_check/compare_func.rst`` and
``compare_shift.rst``):

=============  =========================  =========================  =========================
Port           Setup SS, func             Hold SS, func and shift    Hold FF, func and shift
=============  =========================  =========================  =========================
lkp_valid      184.1 / 183.6              77.6 / 69.3                39.6 / 36.2
lkp_addr[47]   325.3 / 323.0              98.1 / 100.0               40.5 / 42.8
rst_n          121.5 / 117.7              44.3 / 44.1                28.5 / 28.1
ren_ops[719]   230.3 / 229.3              206.8 / 206.7              103.9 / 104.0
scan_in[0]     388.4 / 388.7              92.2 / 92.0                27.2 / 26.7
scan_out[15]   5768.2 / 5767.4            155.1 / 155.1              71.3 / 71.4
=============  =========================  =========================  =========================

In shift mode setup is timed at 10 ns (``scan_in[0]`` 5682.4 / 5682.7 ps), and
the hold figures equal the functional ones, since the hold checks at the
flops' data inputs stay in force while the scan enable is held high. The GDS
readback matched all 1,639 LEF pins. Since ``make views-check`` failed (below),
``make views-fault`` was run with the check held as made (``make -o
views-check``). Every damaged input failed as it should, the two new ones
included: a sign-off folder without its extraction, and a report whose layout
hash was changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Router's extraction (``views_check.rst``)
     - Sign-off extraction
   * - Model above flat, at most
     - 2.0 ps
     - 2.3 ps (func and shift)
   * - Model below flat, at most
     - 8.4 ps
     - 8.3 ps (func and shift)
   * - Standalone against the project's constraints, at most
     - 2.6 ps
     - 4.3 ps
   * - ``lkp_addr[47]`` hold at FF, flat / model
     - 39.2 / 41.2 ps
     - 40.5 / 42.8 ps

What failed
-----------

``make views-check`` fails on this layout, in both modes, for two reasons:

- The model is 2.3 ps optimistic in hold at ``lkp_addr[47]`` at FF, against
  the check's bound of 2 ps. It was 2.0 ps on the router's extraction. The
  model's hold arc at that input was not examined further.
- The standalone constraints and the project's own differ by 4.2 to 4.3 ps at
  every ``clk`` port at SS, against the 3 ps allowed. Both count the budgets
  from one register near the mean ``clk`` arrival, and each session picks its
  own. The router picked ``u_data_read.line_ops[18]`` (300.4 to 354.7 ps),
  OpenSTA ``u_fill_path.entry_ops[641]`` (296.2 to 359.1 ps) and the
  sign-off run ``u_output_stage.head_line[185]``, while the mean was the same
  within 0.2 ps in all three (327.6 to 327.7 ps). At the router's register
  OpenSTA gives the same arrival within 0.02 ps, so the two timers agree and
  only the choice differs. The standalone constraints keep the router's
  choice.

Neither bound was relaxed. Apart from these, the models lie within 2.3 ps
above and 8.3 ps below flat timing at every port compared.

What was not checked
--------------------

- The shift models were compared at the 23 ports above only. The shift
  constraints of sign-off and of the views keep every functional budget, so
  the functional ports were compared in shift mode too.
- The chip's own clock gates need the same library copy in any OpenSTA
  session that times shift mode, which this check does not cover.
- No TT model was written, and the macros' timing still rests on their
  typical-only views, so every figure through a macro is an estimate.

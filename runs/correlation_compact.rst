Flow against sign-off on the compact layout
===========================================

Release 1.5 raised the compact part's last hold patch to 22 ps because sign-off
had read hold at the west inputs 8.8 ps below the flow's own routed figure on
the first compact layout (run ``compact_first``, ``fill_ops[411]`` into
``u_fill_path.entry_ops[923]`` at FF, 7.3 ps against 16.1 ps), and a fresh
router session had already read 5.5 ps of it. Its insertion delay also came
out 19 ps above release 1.3's. This record traces both, and gives the fix and
the margin that follows from it.

Sessions compared
-----------------

The route stage now writes the 20 worst ends of each path class at each
corner, for setup and hold, after its routed extraction
(``flow/timing_ends.tcl``, ``build/uoc_compact/reports/timing_ends.tsv``).
``scripts/correlation.tcl`` writes the same table from a session of its own on
the routed database, and ``scripts/correlation_table.py`` sets the sessions
side by side. The classes are the west inputs (``fill_*``), the other inputs,
register to register, macro to register, register to macro, the outputs, and
the scan enable, which the flow leaves free and sign-off holds in each mode.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Session
     - What it is
   * - flow
     - The route stage's own session: both corners loaded, the flow's
       constraints read at the start of the stage, the router's extraction
   * - fresh
     - A new router session on the routed database, read as every stage
       reads its database (constraints before any parasitics), then the
       router's extraction
   * - rebased
     - As fresh, with the constraints read after the extraction
   * - router
     - One corner a session, the functional constraints read after the
       router's extraction
   * - signoff
     - One corner a session, the functional constraints read after the
       sign-off run's own extraction (its ``SS.spef`` and ``FF.spef``), as
       the sign-off run times
   * - sign-off run
     - The figure that the sign-off run itself reported

The first layout was rebuilt from the flow of commit ``d7c5723`` in a
worktree of its own (run ``compact_first`` again). It came out with the
recorded figures: flow hold +16.1 ps, sign-off setup +92.3 ps and hold
+7.3 ps (``signoff run --only parasitics,slack``).

Why the flow's own session read 5.5 ps more
-------------------------------------------

The constraints count every port budget from one reference register, the one
whose clock arrival lies nearest the mean at the moment they are read
(``at_mean_arrival`` of the sign-off helper). The route stage reads them at
its start, from the database after the clock tree, with no wire parasitics
yet, and keeps that register to the end. Between the two, global routing, hold
repair and the routed even-out of the tree move the arrivals, so the chosen
register no longer stands at the mean. A fresh session picks another one, and
sign-off, which reads its constraints after its extraction, another again.
Worst west input hold at FF on ``compact_first``, from each session's path
report:

.. list-table::
   :header-rows: 1

   * - Session
     - Reference register
     - Its arrival
     - Capturing flop's clock
     - Slack
   * - flow
     - ``u_fill_path.entry_ops[1277]``
     - 174.6
     - 203.8
     - 16.1
   * - fresh
     - ``u_output_stage.head_line[651]``
     - 169.1
     - 203.8
     - 10.6
   * - rebased
     - ``u_output_stage.store_line[386]``
     - 168.0
     - 203.8
     - 9.5
   * - router (FF alone)
     - ``u_apb_registers.count[2][11]``
     - 169.1
     - 203.8
     - 10.6
   * - signoff (FF alone)
     - ``u_output_stage.store_line[2000]``
     - 169.2
     - 207.0
     - 7.0

The 5.5 ps between the flow and a fresh session is the flow's reference
register alone, which arrived 5.5 ps after the one that a fresh session
chose. The capturing flop's clock and the data path are the same in both. On
the release 1.5 layout the same effect went the other way (the flow's
register 1.7 ps early, so the flow read 1.7 ps less than a fresh session), and
at SS it reached 6.3 ps. The parasitics that the flow times with, the clock
propagation and any state left by a repair play no part: a session that reads
the constraints again after its extraction reads exactly what a fresh session
with the constraints read after extraction reads, end for end.

Where the rest to sign-off comes from
-------------------------------------

From the fresh session (10.6 ps) to sign-off (7.3 ps), 3.2 ps is sign-off's
extraction of the capturing flop's clock, behind the fill gate
(``u_cg_fill``) and a load-enable gate. Stage by stage at FF, the sign-off
extraction makes ``clkbuf_leaf_0__09170_`` 2.1 ps slower and
``clkbuf_leaf_2__09170_`` 1.0 ps slower, the two buffers below the fill gate
that drive its long leaf nets, and the rest of the path within 0.6 ps. The
handed-over SPEF holds about 7% more capacitance than the router's extraction
(Hand-off parasitics compared), and these nets carry the most wire. The
flop's hold time is 0.2 ps larger from its slower clock edge, and the
reference registers differ by 0.1 ps. The corner and the derates are the
same in every session: one corner alone (router) and both corners loaded
(fresh) read the same 10.6 ps.

Fix
---

The route stage reads the constraints again on each new set of parasitics
(after the global route's estimate, after each extraction of the detailed
route, and before the routed report), so that its reference register is the
one nearest the mean of the arrivals it is timing, as in sign-off. The
setting ``route_rebase_budgets`` in ``flow/clock_power/settings_back.tcl`` is
0 by default, so releases 1.2 and 1.4 keep their layouts, and the compact
part sets it to 1. The route stage of releases 1.0 and 1.1 is not changed.
Releases 1.0 to 1.4 were rebuilt after the change and every ``final.def``
kept the MD5 sum of the release 1.4 record::

   80e3b61700bcc825f661f275eda24876  build/uoc/final.def
   91e75f466845387940b27869e852311f  build/defeature/final.def
   d6506dc44e1d54df6a1c3c8922e53257  build/clock_power/final.def
   c62d27f917aec76ed0f1bb396cc8431a  build/counter_freeze/final.def
   ef06afdf6a9628c918fab38c465f2c2f  build/uoc_1ghz/final.def

What the older releases would gain, read on their routed databases with the
constraints read after extraction against the flow's own figure:

.. list-table:: Worst input hold at FF in ps
   :header-rows: 1

   * - Release
     - Flow's own
     - Rebased
     - Sign-off run
   * - 1.2 (``clock_power``), other inputs
     - 16.0
     - 14.8
     - 15.0 (``signoff_clock_power``)
   * - 1.4 (``uoc_1ghz``), west inputs
     - 16.0
     - 12.1
     - 12.9 (``signoff_1ghz``)

With the fix, their flows' figures would have stood within 0.8 ps of
sign-off, where they read 1.0 and 3.1 ps above it, and the last hold patch
would have aimed from the right register. Both met the 10 ps goal as they
are.

Margin
------

With the fix and the last hold patch at release 1.2's 16 ps (run
``compact_rebase16``), sign-off read +13.6 ps of hold and +76.5 ps of setup
(``--only slack,electrical``), and the table measured the gap that remains
between the flow and sign-off at FF. At the worst 20 ends of each class it
was at most 2.7 ps at the west inputs, 2.0 ps at the other inputs, 1.2 ps
register to register, and 6.2 ps register to macro, at the write enables of
the immediate macros (``u_imm_ram.u_macro/we_in``), whose long nets come out
faster and whose macro clock later under sign-off's extraction. The outputs'
ends lie above 50 ps. The last hold patch of the compact part therefore aims
at the 10 ps goal and 6.2 ps, rounded up to 17 ps (``routed_hold_margin`` in
``flow/uoc_compact/settings.tcl``, whose comment gives this derivation), in
place of 22 ps.

Before and after
----------------

Worst hold in ps by class at FF, flow's own session against sign-off's
extraction (signoff sessions) and the sign-off run's figure:

.. list-table::
   :header-rows: 1

   * - Class
     - ``compact_first``
     - Release 1.5 (``uoc_compact``)
     - Release 1.5.1 (``uoc_compact_151``)
   * - West inputs
     - 16.1 / 7.0
     - 20.5 / 18.2
     - 17.1 / 15.6
   * - Other inputs
     - 16.6 / 12.3
     - 22.0 / 20.2
     - 17.1 / 16.0
   * - Register to register
     - 16.1 / 14.3
     - 22.0 / 20.4
     - 17.0 / 15.3
   * - Register to macro
     - 16.2 / 12.2
     - none listed / 24.5
     - 19.0 / 14.9
   * - Flow's worst, sign-off run's worst
     - 16.1, 7.3
     - 20.5, 18.5
     - 17.0, 14.9
   * - Last hold patch, ends patched in its first round
     - 16 ps
     - 22 ps, 1,040
     - 17 ps, 187

A class is "none listed" where none of its ends fell among a session's 4,000
worst paths of the corner. Flow to sign-off on the ends that both list, mean
and worst in ps, on the release 1.5.1 layout (at FF): west inputs -1.5 and -1.8, other inputs -0.6
and -2.0, register to register -1.0 and -1.4, register to macro -2.2 and
-6.2. At SS the west inputs read 2.8 ps more at sign-off than in the flow.
The flow's own session and a session that reads the constraints after the
extraction now agree to 0.05 ps on every listed end. The tables below were
written by ``scripts/correlation_table.py``. ``make uoc-compact-correlation``
writes the present layout's into ``build/uoc_compact/correlation/table.rst``
from the sign-off run in ``build/signoff/uoc_compact``.

Setup moves little: the register-to-register ends at SS read 9 to 13 ps more
at sign-off than in the router on every layout, from the extraction's lower
resistance, and the flow's setup figure stays the conservative one.

Insertion delay against release 1.3
-----------------------------------

We traced the ``clk`` tree at SS in the routed layouts of run ``uoc_compact``
and of release 1.3 (``signoff_counter_freeze``, whose tree is release 1.2's)
with ``scripts/clock_trace.tcl``, run in the router as a stage script is, with
``BUILD_DIR`` naming the layout and ``TRACE_DIR`` and ``TRACE_LABEL`` its
output tables. It times the routed layout on extracted wires (an earlier
stage, named by ``TRACE_STAGE``, on the placement estimate) and takes each
arrival midway between early and late, as the clock report does, so the stage delays add up to the report's figures. It gave both
reports' flop minimum, mean and maximum to 0.1 ps. Both latest flops sit behind
the data gate ``u_cg_data``. In the compact part it is
``u_data_read.line_addr[9]`` at (177.2, 86.5) um behind ``clockgate$_109``,
126 um (Manhattan) from the root buffer at the ``clk`` pin, and in release 1.3
``u_data_read.line_ops[293]`` at (164.5, 59.5) um behind ``clockgate$_122``,
142 um from it. Both paths wind about 100 um further. Each entry gives the
cell, the load and routed length of the net it drives, and its cell and wire
delays in ps.

===================  ========================  ==========  =========================  ===========  ======
Stage                Release 1.3               Delay       Compact                    Delay        Change
===================  ========================  ==========  =========================  ===========  ======
port driver          2.6 fF, 3 um              8.5         2.4 fF, 2 um               8.1          -0.43
root buffer          BUFx24, 9.5 fF, 57 um     28.5 + 4.3  BUFx24, 9.3 fF, 50 um      28.3 + 3.8   -0.64
branch buffer        none                                  BUFx12f, 3.1 fF, 8 um      18.8 + 0.4   +19.14
leaf at the gates    BUFx16f, 7.3 fF, 5 um     23.1 + 0.2  BUFx4, 4.3 fF, 1 um        28.5 + 0.2   +5.41
root gate            ICGx5, 12.2 fF, 90 um     41.3 + 8.5  ICGx5, 11.6 fF, 72 um      43.2 + 8.1   +1.56
subtree 1            BUFx24, 32.1 fF, 193 um   40.4 + 2.7  BUFx12f, 42.2 fF, 251 um   37.2 + 11.2
subtree 2            BUFx4, 2.1 fF, 0.2 um     32.5 + 0.1  BUFx12f, 13.7 fF, 52 um    30.9 + 2.3
subtree 3            none                                  BUFx4, 7.6 fF, 8 um        36.5 + 0.7
load-enable gate     ICGx3, 2.8 fF, 4 um       28.2 + 0.5  ICGx5p33DC, 4.0 fF, 19 um  26.6 + 0.5
leaf 1               BUFx12f, 29.7 fF, 194 um  28.1 + 8.0  BUFx4, 7.9 fF, 32 um       36.1 + 1.3
leaf 2               BUFx4, 9.2 fF, 53 um      46.1 + 2.5  none
below the root gate                            189.06                                 183.26       -5.80
flop clock pin                                 303.37                                 322.62       +19.25
===================  ========================  ==========  =========================  ===========  ======

The 19 ps is one more buffer level above the root gates. In release 1.3 one
BUFx16f leaf drives the data, fill and queue gates at 64.6 ps. In the compact
part the tree builder split them over two leaves (queue alone at 82.4 ps, data
and fill behind a BUFx4 at 88.0 ps), which needs a branch buffer above them.
Below the root gate both paths have four buffers and a load-enable gate, and
the compact one is 5.8 ps shorter. Over all 7,419 flops the mean moves by
17.5 ps. The trunk adds 19.0 ps (3.62 cells a path against 2.66), and the
branches below the root gates and the port take back 1.1 and 0.4 ps.

=====================================  ========================  ========================
Figure at SS                           Release 1.3               Compact
=====================================  ========================  ========================
flop arrival min / mean / max, ps      263.3 / 291.2 / 303.4     283.9 / 308.7 / 322.6
skew over flops and macro pins, ps     46.4                      49.9
flops behind 8 / 9 / 10 / 11 cells     3,622 / 3,646 / 151 / 0   0 / 3,587 / 3,555 / 277
root and load-enable gates             6 and 200                 6 and 200
buffers, register and macro tree       564 and 19                585 and 20
BUFx4 / x6f / x12f / x24, both trees   151 / 300 / 98 / 14       194 / 285 / 87 / 20
clock wire, register and macro tree    22,584 and 810 um         20,379 and 761 um
=====================================  ========================  ========================

Longer wires, slower cells and the gates' place do not explain it. The clock
wire is 10% shorter, every buffer is LVT and every gate RVT in both, and the
root gates stand within 8 um of each other, 26.3 um from the die centre (26.5
um in release 1.3). The fill and queue flops lie as far from them as before
(mean 150 and 128 um against 149 and 136 um), since the die is 20 um narrower.

The builder made the extra level at the tree stage (data and fill gates at
94.6 ps against 72.0 ps in release 1.2's run ``clock_power``, on the placement
estimate), with release 1.2's tree options, which the compact part's settings
leave alone. We ran the compact tree stage again on a copy of its placed
database. With the same settings (run ``cts_same``) it built the same tree
exactly. With the skew bound alone raised from 25 to 30 ps (``clock_max_skew``,
run ``cts_skew30``) the queue and fill gates shared one leaf again and only the
data gate kept a buffer more. On the placement estimate the flop mean came at
305.9 ps against 324.4 ps (release 1.2 315.7 ps) and the latest at 318.6 ps
against 334.8 ps, for 640 tree buffers against 585 and 938 hold cells against
908.

We then laid out the compact part with ``clock_max_skew`` at 30 ps and
everything else as release 1.5.1 (run ``compact_skew30``) and signed off
slack, electrical, clocks and power alone. The routed tree kept most of the
gain, and the paths paid for it:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``uoc_compact_151`` (25 ps)
     - ``compact_skew30`` (30 ps)
   * - Latest flop clock at SS
     - 322.5 ps
     - 310.2 ps
   * - Flop mean at SS
     - 309.1 ps
     - 294.1 ps
   * - Skew over flops and macro pins at SS
     - 49.7 ps
     - 62.1 ps
   * - Setup at sign-off
     - +76.5 ps
     - +57.0 ps
   * - Hold at sign-off
     - +14.9 ps
     - +16.0 ps
   * - Clock power at sign-off
     - 2.417 mW
     - 2.542 mW

The wider bound takes 12 ps off the insertion delay and costs 19.5 ps of setup
on the dependence scan, about 4% more clock power and 12 ps more skew. The
insertion delay meets its 350 ps limit either way, so the compact part keeps
the 25 ps bound of releases 1.0 to 1.4, and the cause stays recorded here.
Not run or not found:

- why the 25 ps bound splits the gates in the compact placement and not in
  release 1.2's, since the builder does not report its own skew estimate
- why the branches below the root gates kept only 1.1 ps of the 8.7 ps gained
  at the tree stage once routed (the routed even-out changed 444 clock cells and
  connections against 113, and 3 subtree nets kept the spacing rule against 11)
- timing in the standalone timer with sign-off's SPEF

Tables
------

``compact_first``, rebuilt from commit ``d7c5723``, sign-off's extraction
from ``signoff run --only parasitics,slack``:

.. list-table:: Worst slack of each class in ps (20 worst ends of each class were listed)
   :header-rows: 1

   * - Corner, check, class
     - flow
     - fresh
     - rebased
     - router
     - signoff
   * - FF hold, west input
     - 16.1
     - 10.6
     - 9.5
     - 10.6
     - 7.0
   * - FF hold, other input
     - 16.6
     - 14.3
     - 13.2
     - 14.3
     - 12.3
   * - FF hold, register to register
     - 16.1
     - 16.1
     - 16.1
     - 16.1
     - 14.3
   * - FF hold, register to macro
     - 16.2
     - 16.2
     - 16.2
     - 16.2
     - 12.2
   * - FF hold, output
     - 57.0
     - 54.8
     - 53.0
     - 53.0
     - 51.5
   * - FF hold, scan enable
     - 23.2
     - 17.7
     - 16.6
     - none
     - none
   * - FF setup, west input
     - 395.2
     - 404.0
     - 402.9
     - 404.0
     - 403.9
   * - FF setup, other input
     - 280.7
     - 289.5
     - 288.4
     - 289.5
     - 288.7
   * - FF setup, register to register
     - 794.9
     - 794.9
     - 794.9
     - 794.9
     - 799.4
   * - FF setup, macro to register
     - none
     - none
     - none
     - 501.2
     - 503.5
   * - FF setup, output
     - 356.5
     - 360.2
     - 359.1
     - 351.0
     - 360.7
   * - FF setup, scan enable
     - 374.5
     - 383.3
     - 382.3
     - none
     - none
   * - SS hold, west input
     - 48.8
     - 44.9
     - 44.0
     - 46.6
     - 40.9
   * - SS hold, other input
     - 30.3
     - 26.4
     - 25.5
     - 28.1
     - 26.6
   * - SS hold, register to register
     - 46.1
     - 46.1
     - 46.1
     - 46.1
     - 43.8
   * - SS hold, output
     - 123.5
     - 119.8
     - 116.0
     - 124.0
     - 113.0
   * - SS hold, scan enable
     - 31.4
     - 27.5
     - 26.6
     - none
     - none
   * - SS setup, west input
     - 135.7
     - 144.8
     - 140.7
     - 143.3
     - 144.1
   * - SS setup, other input
     - 83.3
     - 92.5
     - 88.3
     - 91.0
     - 91.1
   * - SS setup, register to register
     - 96.5
     - 96.5
     - 96.5
     - 96.5
     - 107.3
   * - SS setup, register to macro
     - 157.3
     - 157.3
     - 157.3
     - 157.3
     - 164.8
   * - SS setup, output
     - 188.3
     - 200.5
     - 199.6
     - 186.2
     - 189.3
   * - SS setup, scan enable
     - 128.0
     - 137.2
     - 133.0
     - none
     - none

.. list-table:: Slack differences in ps on the ends that both sessions list (second less first)
   :header-rows: 1

   * - Corner, check, class
     - flow to fresh: mean, min, max (ends)
     - flow to rebased: mean, min, max (ends)
     - rebased to router: mean, min, max (ends)
     - router to signoff: mean, min, max (ends)
     - flow to signoff: mean, min, max (ends)
   * - FF hold, west input
     - -5.5, -5.5, -5.5 (20)
     - -6.6, -6.6, -6.6 (20)
     - +1.1, +1.1, +1.1 (20)
     - -3.2, -3.6, -2.7 (16)
     - -8.7, -9.1, -8.2 (16)
   * - FF hold, other input
     - +0.1, +0.1, +0.1 (13)
     - -0.9, -0.9, -0.8 (12)
     - +0.3, +0.0, +1.1 (17)
     - -1.0, -3.7, -0.0 (17)
     - -1.4, -1.9, -0.9 (12)
   * - FF hold, register to register
     - +0.0, +0.0, +0.0 (20)
     - +0.0, +0.0, +0.0 (20)
     - +0.0, +0.0, +0.0 (20)
     - -0.9, -1.6, -0.4 (11)
     - -0.9, -1.6, -0.4 (11)
   * - FF hold, register to macro
     - +0.0, +0.0, +0.0 (20)
     - +0.0, +0.0, +0.0 (20)
     - +0.0, +0.0, +0.0 (20)
     - -2.2, -5.5, -1.1 (18)
     - -2.2, -5.5, -1.1 (18)
   * - FF hold, output
     - -0.2, -2.1, -0.1 (20)
     - +3.6, -4.0, +5.8 (20)
     - +0.0, +0.0, +0.0 (20)
     - -2.4, -4.1, -0.8 (19)
     - +1.2, -5.5, +3.3 (19)
   * - FF hold, scan enable
     - -0.5, -5.5, +0.1 (20)
     - -1.4, -6.6, -0.8 (20)
     - none shared
     - none shared
     - none shared
   * - FF setup, west input
     - +8.8, +8.8, +8.8 (20)
     - +7.8, +7.8, +7.8 (20)
     - +1.1, +1.1, +1.1 (20)
     - +0.0, -0.4, +0.4 (19)
     - +8.9, +8.5, +9.3 (19)
   * - FF setup, other input
     - +8.8, +8.8, +8.8 (20)
     - +7.8, +7.8, +7.8 (20)
     - +1.1, +1.1, +1.1 (20)
     - -1.0, -1.9, -0.1 (20)
     - +7.9, +7.0, +8.7 (20)
   * - FF setup, register to register
     - +0.0, +0.0, +0.0 (20)
     - +0.0, +0.0, +0.0 (20)
     - +0.0, +0.0, +0.0 (20)
     - +4.4, +3.6, +5.2 (20)
     - +4.4, +3.6, +5.2 (20)
   * - FF setup, macro to register
     - none shared
     - none shared
     - none shared
     - +2.6, +0.9, +3.8 (15)
     - none shared
   * - FF setup, output
     - +3.7, +3.7, +3.7 (20)
     - +2.6, +2.6, +2.6 (20)
     - -8.1, -8.1, -8.1 (20)
     - +9.5, +8.1, +10.7 (18)
     - +4.0, +2.6, +5.2 (18)
   * - FF setup, scan enable
     - +8.8, +8.8, +8.8 (20)
     - +7.8, +7.8, +7.8 (20)
     - none shared
     - none shared
     - none shared
   * - SS hold, west input
     - -3.9, -3.9, -3.8 (20)
     - -4.8, -4.8, -4.8 (20)
     - +2.6, +2.6, +2.6 (20)
     - -3.4, -5.7, -2.2 (17)
     - -5.5, -7.9, -4.3 (17)
   * - SS hold, other input
     - -3.3, -3.9, +0.2 (16)
     - -4.2, -4.8, -0.5 (16)
     - +2.3, +0.1, +2.6 (17)
     - -2.1, -2.9, -0.6 (19)
     - -3.8, -5.0, -1.0 (18)
   * - SS hold, register to register
     - +0.0, +0.0, +0.0 (20)
     - +0.0, +0.0, +0.0 (20)
     - +0.0, +0.0, +0.0 (20)
     - -2.0, -5.3, +0.5 (15)
     - -2.0, -5.3, +0.5 (15)
   * - SS hold, output
     - -0.4, -3.7, -0.2 (20)
     - +4.6, -7.4, +8.3 (20)
     - -4.1, -7.8, +8.0 (20)
     - -1.1, -11.0, +2.2 (20)
     - -0.6, -10.5, +2.7 (20)
   * - SS hold, scan enable
     - -1.4, -3.9, +0.2 (20)
     - -2.2, -4.8, -0.5 (20)
     - none shared
     - none shared
     - none shared
   * - SS setup, west input
     - +9.2, +9.2, +9.2 (20)
     - +5.0, +5.0, +5.0 (20)
     - +2.7, +2.7, +2.7 (20)
     - +1.0, +0.2, +1.9 (19)
     - +8.6, +7.8, +9.5 (19)
   * - SS setup, other input
     - +9.2, +9.2, +9.2 (20)
     - +5.0, +5.0, +5.0 (20)
     - +2.7, +2.7, +2.7 (20)
     - -0.3, -2.3, +0.7 (19)
     - +7.3, +5.3, +8.3 (19)
   * - SS setup, register to register
     - +0.0, +0.0, +0.0 (20)
     - +0.0, +0.0, +0.0 (20)
     - +0.0, +0.0, +0.0 (20)
     - +11.2, +9.0, +12.6 (19)
     - +11.2, +9.0, +12.6 (19)
   * - SS setup, register to macro
     - +0.0, +0.0, +0.0 (20)
     - +0.0, +0.0, +0.0 (20)
     - +0.0, +0.0, +0.0 (20)
     - +7.4, +5.3, +9.0 (18)
     - +7.4, +5.3, +9.0 (18)
   * - SS setup, output
     - +12.2, +12.2, +12.2 (20)
     - +11.3, +11.3, +11.3 (20)
     - -13.5, -13.5, -13.5 (20)
     - +2.6, -1.5, +5.4 (19)
     - +0.5, -3.7, +3.3 (19)
   * - SS setup, scan enable
     - +9.2, +9.2, +9.2 (20)
     - +5.0, +5.0, +5.0 (20)
     - none shared
     - none shared
     - none shared

Release 1.5 layout (run ``uoc_compact``), sign-off's extraction from its
recorded sign-off run:

.. list-table:: Worst slack of each class in ps (20 worst ends of each class were listed)
   :header-rows: 1

   * - Corner, check, class
     - flow
     - fresh
     - rebased
     - router
     - signoff
   * - FF hold, west input
     - 20.5
     - 22.3
     - 21.3
     - 21.1
     - 18.2
   * - FF hold, other input
     - 22.0
     - 22.1
     - 22.1
     - 22.1
     - 20.2
   * - FF hold, register to register
     - 22.0
     - 22.0
     - 22.0
     - 22.0
     - 20.4
   * - FF hold, register to macro
     - none
     - none
     - none
     - none
     - 24.5
   * - FF hold, output
     - 52.8
     - 23.8
     - 25.4
     - 52.8
     - 51.2
   * - FF hold, scan enable
     - 38.4
     - 38.4
     - 38.4
     - none
     - none
   * - FF setup, west input
     - 399.6
     - 399.7
     - 401.4
     - 401.3
     - 401.9
   * - FF setup, other input
     - 299.7
     - 299.7
     - 301.4
     - 301.3
     - 302.1
   * - FF setup, register to register
     - 789.4
     - 789.4
     - 789.4
     - 789.4
     - 796.4
   * - FF setup, macro to register
     - none
     - none
     - none
     - 496.2
     - 498.5
   * - FF setup, output
     - 360.9
     - 353.0
     - 352.0
     - 361.4
     - 362.5
   * - FF setup, scan enable
     - 349.6
     - 349.7
     - 351.4
     - none
     - none
   * - SS hold, west input
     - 49.9
     - 56.2
     - 54.4
     - 52.6
     - 49.7
   * - SS hold, other input
     - 34.1
     - 40.4
     - 38.6
     - 36.8
     - 39.8
   * - SS hold, register to register
     - 55.2
     - 55.2
     - 55.2
     - 55.2
     - 54.8
   * - SS hold, output
     - 116.7
     - 61.6
     - 64.5
     - 116.7
     - 113.3
   * - SS hold, scan enable
     - 49.1
     - 55.4
     - 53.5
     - none
     - none
   * - SS setup, west input
     - 142.4
     - 139.2
     - 142.1
     - 140.3
     - 142.6
   * - SS setup, other input
     - 106.1
     - 103.0
     - 105.9
     - 104.1
     - 104.9
   * - SS setup, register to register
     - 61.9
     - 61.9
     - 61.9
     - 61.9
     - 74.4
   * - SS setup, register to macro
     - 87.3
     - 87.3
     - 87.3
     - 87.3
     - 87.5
   * - SS setup, output
     - 212.4
     - 202.1
     - 200.2
     - 215.1
     - 215.2
   * - SS setup, scan enable
     - 31.9
     - 28.7
     - 31.7
     - none
     - none

.. list-table:: Slack differences in ps on the ends that both sessions list (second less first)
   :header-rows: 1

   * - Corner, check, class
     - flow to fresh: mean, min, max (ends)
     - flow to rebased: mean, min, max (ends)
     - rebased to router: mean, min, max (ends)
     - router to signoff: mean, min, max (ends)
     - flow to signoff: mean, min, max (ends)
   * - FF hold, west input
     - +1.7, +1.7, +1.7 (20)
     - +0.7, +0.7, +0.7 (20)
     - -0.2, -0.2, -0.2 (20)
     - -3.3, -3.8, -2.8 (6)
     - -2.7, -3.3, -2.3 (6)
   * - FF hold, other input
     - +1.2, +0.0, +1.7 (17)
     - +0.5, +0.0, +0.7 (18)
     - -0.1, -0.2, +0.0 (20)
     - -0.5, -3.2, +1.3 (17)
     - -0.3, -2.7, +1.8 (18)
   * - FF hold, register to register
     - +0.0, +0.0, +0.0 (19)
     - +0.0, +0.0, +0.0 (19)
     - +0.0, +0.0, +0.0 (20)
     - -0.8, -0.9, -0.8 (2)
     - -0.8, -0.9, -0.8 (2)
   * - FF hold, output
     - none shared
     - +0.0, +0.0, +0.0 (19)
     - +0.0, +0.0, +0.0 (19)
     - -2.2, -3.7, -1.0 (19)
     - -2.2, -3.7, -1.0 (19)
   * - FF hold, scan enable
     - -0.0, -0.0, +0.0 (20)
     - -0.0, -0.0, +0.0 (20)
     - none shared
     - none shared
     - none shared
   * - FF setup, west input
     - +0.1, +0.1, +0.1 (20)
     - +1.7, +1.7, +1.8 (20)
     - -0.1, -0.1, -0.1 (20)
     - +1.1, +0.6, +2.1 (19)
     - +2.7, +2.2, +3.8 (19)
   * - FF setup, other input
     - +0.1, +0.1, +0.1 (20)
     - +1.7, +1.7, +1.7 (20)
     - -0.1, -0.1, -0.1 (20)
     - +0.4, -0.1, +0.8 (19)
     - +2.0, +1.5, +2.5 (19)
   * - FF setup, register to register
     - -0.0, -0.0, +0.0 (20)
     - -0.0, -0.0, +0.0 (20)
     - +0.0, +0.0, +0.0 (20)
     - +6.9, +6.3, +7.7 (19)
     - +6.9, +6.3, +7.7 (19)
   * - FF setup, macro to register
     - none shared
     - none shared
     - none shared
     - +2.9, +1.1, +4.1 (17)
     - none shared
   * - FF setup, output
     - -10.9, -12.3, -7.9 (19)
     - -11.9, -13.3, -8.9 (19)
     - +9.4, +9.4, +9.4 (20)
     - -0.1, -3.1, +1.5 (18)
     - -2.7, -6.9, +1.6 (18)
   * - FF setup, scan enable
     - +0.1, +0.1, +0.1 (20)
     - +1.7, +1.7, +1.8 (20)
     - none shared
     - none shared
     - none shared
   * - SS hold, west input
     - +6.3, +6.3, +6.3 (20)
     - +4.4, +4.4, +4.5 (20)
     - -1.8, -1.8, -1.8 (20)
     - -2.6, -4.0, -0.8 (17)
     - +0.0, -1.4, +1.8 (17)
   * - SS hold, other input
     - +6.0, +0.0, +6.3 (20)
     - +4.2, +0.0, +4.5 (20)
     - -1.7, -1.8, +0.0 (20)
     - -0.0, -3.0, +3.6 (20)
     - +2.5, -0.6, +6.3 (20)
   * - SS hold, register to register
     - +0.0, -0.0, +0.0 (20)
     - +0.0, -0.0, +0.0 (20)
     - +0.0, +0.0, +0.0 (20)
     - -1.3, -2.4, -0.2 (17)
     - -1.3, -2.4, -0.2 (17)
   * - SS hold, output
     - none shared
     - none shared
     - none shared
     - -4.0, -10.6, +1.9 (19)
     - -4.0, -10.6, +1.9 (19)
   * - SS hold, scan enable
     - +1.3, -0.0, +6.3 (19)
     - +1.1, -0.0, +4.4 (20)
     - none shared
     - none shared
     - none shared
   * - SS setup, west input
     - -3.2, -3.2, -3.2 (20)
     - -0.2, -0.3, -0.2 (20)
     - -1.8, -1.8, -1.8 (20)
     - +3.8, +2.1, +6.2 (18)
     - +1.7, +0.0, +4.2 (18)
   * - SS setup, other input
     - -3.2, -3.2, -3.2 (20)
     - -0.2, -0.2, -0.2 (20)
     - -1.8, -1.8, -1.8 (20)
     - +2.4, +0.4, +4.9 (20)
     - +0.4, -1.7, +2.8 (20)
   * - SS setup, register to register
     - -0.0, -0.0, +0.0 (20)
     - -0.0, -0.0, +0.0 (20)
     - +0.0, +0.0, +0.0 (20)
     - +11.1, +9.5, +13.2 (19)
     - +11.1, +9.5, +13.2 (19)
   * - SS setup, register to macro
     - -0.0, -0.0, +0.0 (20)
     - -0.0, -0.0, +0.0 (20)
     - +0.0, +0.0, +0.0 (20)
     - +1.0, -1.8, +4.8 (18)
     - +1.0, -1.8, +4.8 (18)
   * - SS setup, output
     - -14.9, -17.7, -10.3 (8)
     - -16.8, -19.6, -12.2 (8)
     - +14.9, +14.8, +14.9 (19)
     - +2.1, -4.3, +5.6 (18)
     - +1.1, -9.0, +7.2 (8)
   * - SS setup, scan enable
     - -3.2, -3.2, -3.2 (20)
     - -0.2, -0.2, -0.2 (20)
     - none shared
     - none shared
     - none shared

Release 1.5.1 layout (run ``uoc_compact_151``), sign-off's extraction from its
recorded sign-off run:

.. list-table:: Worst slack of each class in ps (20 worst ends of each class were listed)
   :header-rows: 1

   * - Corner, check, class
     - flow
     - fresh
     - rebased
     - router
     - signoff
   * - FF hold, west input
     - 17.1
     - 17.5
     - 17.1
     - 16.3
     - 15.6
   * - FF hold, other input
     - 17.1
     - 17.1
     - 17.1
     - 17.0
     - 16.0
   * - FF hold, register to register
     - 17.0
     - 17.0
     - 17.0
     - 17.0
     - 15.3
   * - FF hold, register to macro
     - 19.0
     - 19.0
     - 19.0
     - 19.0
     - 14.9
   * - FF hold, output
     - 52.2
     - 52.2
     - 52.2
     - 52.2
     - 56.1
   * - FF hold, scan enable
     - 59.2
     - 59.2
     - 59.2
     - none
     - none
   * - FF setup, west input
     - 382.0
     - 380.4
     - 382.0
     - 381.5
     - 383.6
   * - FF setup, other input
     - 302.9
     - 301.3
     - 302.9
     - 302.4
     - 304.0
   * - FF setup, register to register
     - 785.4
     - 785.4
     - 785.4
     - 785.4
     - 792.0
   * - FF setup, macro to register
     - none
     - none
     - none
     - 496.4
     - 498.8
   * - FF setup, output
     - 349.0
     - 359.0
     - 349.0
     - 357.8
     - 348.9
   * - FF setup, scan enable
     - 347.4
     - 345.9
     - 347.4
     - none
     - none
   * - SS hold, west input
     - 44.9
     - 41.7
     - 44.9
     - 45.7
     - 47.6
   * - SS hold, other input
     - 33.7
     - 30.5
     - 33.7
     - 34.5
     - 34.5
   * - SS hold, register to register
     - 48.3
     - 48.3
     - 48.3
     - 48.3
     - 46.7
   * - SS hold, output
     - 65.2
     - 115.5
     - 65.2
     - 65.8
     - 112.9
   * - SS hold, scan enable
     - 59.9
     - 56.7
     - 59.9
     - none
     - none
   * - SS setup, west input
     - 103.8
     - 106.0
     - 103.8
     - 104.5
     - 110.6
   * - SS setup, other input
     - 93.3
     - 95.5
     - 93.3
     - 93.9
     - 95.1
   * - SS setup, register to register
     - 65.4
     - 65.4
     - 65.4
     - 65.4
     - 75.4
   * - SS setup, register to macro
     - 94.9
     - 94.9
     - 94.9
     - 94.9
     - 97.4
   * - SS setup, output
     - 191.5
     - 204.9
     - 191.5
     - 192.3
     - 214.3
   * - SS setup, scan enable
     - 20.3
     - 22.5
     - 20.3
     - none
     - none

.. list-table:: Slack differences in ps on the ends that both sessions list (second less first)
   :header-rows: 1

   * - Corner, check, class
     - flow to fresh: mean, min, max (ends)
     - flow to rebased: mean, min, max (ends)
     - rebased to router: mean, min, max (ends)
     - router to signoff: mean, min, max (ends)
     - flow to signoff: mean, min, max (ends)
   * - FF hold, west input
     - +0.4, +0.4, +0.4 (20)
     - +0.0, -0.0, +0.0 (20)
     - -0.8, -0.8, -0.8 (20)
     - -0.8, -1.0, -0.2 (15)
     - -1.5, -1.8, -1.0 (15)
   * - FF hold, other input
     - +0.1, +0.0, +0.4 (19)
     - -0.0, -0.0, +0.0 (20)
     - -0.2, -0.8, +0.0 (19)
     - -0.4, -1.7, +0.3 (18)
     - -0.6, -2.0, +0.3 (17)
   * - FF hold, register to register
     - -0.0, -0.0, +0.0 (20)
     - -0.0, -0.0, +0.0 (20)
     - +0.0, +0.0, +0.0 (20)
     - -1.0, -1.4, -0.5 (12)
     - -1.0, -1.4, -0.5 (12)
   * - FF hold, register to macro
     - +0.0, +0.0, +0.0 (10)
     - +0.0, +0.0, +0.0 (10)
     - +0.0, +0.0, +0.0 (10)
     - -2.2, -6.2, +1.1 (8)
     - -2.2, -6.2, +1.1 (8)
   * - FF hold, output
     - -0.0, -0.0, +0.0 (20)
     - -0.0, -0.0, +0.0 (20)
     - +0.0, +0.0, +0.0 (20)
     - -4.8, -8.7, +3.9 (19)
     - -4.8, -8.7, +3.9 (19)
   * - FF hold, scan enable
     - -0.0, -0.0, +0.0 (20)
     - -0.0, -0.0, +0.0 (20)
     - none shared
     - none shared
     - none shared
   * - FF setup, west input
     - -1.5, -1.6, -1.5 (20)
     - -0.0, -0.0, +0.0 (20)
     - -0.5, -0.5, -0.5 (20)
     - +1.9, +1.1, +3.2 (20)
     - +1.4, +0.6, +2.7 (20)
   * - FF setup, other input
     - -1.5, -1.5, -1.5 (20)
     - +0.0, +0.0, +0.0 (20)
     - -0.5, -0.5, -0.5 (20)
     - +1.4, +0.9, +1.9 (18)
     - +0.9, +0.4, +1.4 (18)
   * - FF setup, register to register
     - +0.0, +0.0, +0.0 (20)
     - +0.0, +0.0, +0.0 (20)
     - +0.0, +0.0, +0.0 (20)
     - +6.5, +5.9, +7.4 (20)
     - +6.5, +5.9, +7.4 (20)
   * - FF setup, macro to register
     - none shared
     - none shared
     - none shared
     - +2.1, -0.8, +3.6 (16)
     - none shared
   * - FF setup, output
     - +10.0, +10.0, +10.1 (20)
     - +0.0, +0.0, +0.0 (20)
     - +8.8, +8.8, +8.9 (20)
     - -9.1, -10.7, -7.5 (19)
     - -0.3, -1.9, +1.3 (19)
   * - FF setup, scan enable
     - -1.5, -1.5, -1.5 (20)
     - +0.0, +0.0, +0.0 (20)
     - none shared
     - none shared
     - none shared
   * - SS hold, west input
     - -3.2, -3.2, -3.1 (20)
     - +0.0, -0.0, +0.1 (20)
     - +0.9, +0.8, +0.9 (20)
     - +1.9, +1.4, +2.5 (18)
     - +2.8, +2.2, +3.4 (18)
   * - SS hold, other input
     - -2.5, -3.2, +0.0 (19)
     - -0.0, -0.0, +0.0 (20)
     - +0.7, +0.2, +0.9 (20)
     - +0.7, -2.0, +5.6 (18)
     - +1.4, -1.8, +6.5 (18)
   * - SS hold, register to register
     - -0.0, -0.0, +0.0 (20)
     - -0.0, -0.0, +0.0 (20)
     - +0.0, +0.0, +0.0 (20)
     - -1.8, -4.5, -0.0 (15)
     - -1.8, -4.4, -0.0 (15)
   * - SS hold, output
     - none shared
     - +0.0, +0.0, +0.0 (20)
     - +0.6, +0.6, +0.6 (20)
     - none shared
     - none shared
   * - SS hold, scan enable
     - -0.3, -3.2, +0.0 (20)
     - +0.0, +0.0, +0.0 (20)
     - none shared
     - none shared
     - none shared
   * - SS setup, west input
     - +2.2, +2.2, +2.2 (20)
     - -0.0, -0.0, +0.0 (20)
     - +0.6, +0.6, +0.6 (20)
     - +6.3, +4.1, +8.8 (19)
     - +6.9, +4.7, +9.4 (19)
   * - SS setup, other input
     - +2.2, +2.2, +2.2 (20)
     - +0.0, +0.0, +0.0 (20)
     - +0.6, +0.6, +0.6 (20)
     - +5.2, +1.2, +7.8 (18)
     - +5.9, +1.8, +8.4 (18)
   * - SS setup, register to register
     - -0.0, -0.0, +0.0 (20)
     - -0.0, -0.0, +0.0 (20)
     - +0.0, +0.0, +0.0 (20)
     - +11.3, +10.0, +13.3 (19)
     - +11.3, +10.0, +13.3 (19)
   * - SS setup, register to macro
     - -0.0, -0.0, +0.0 (20)
     - -0.0, -0.0, +0.0 (20)
     - +0.0, +0.0, +0.0 (20)
     - +4.3, +0.4, +9.4 (19)
     - +4.3, +0.4, +9.4 (19)
   * - SS setup, output
     - +5.2, -0.0, +13.5 (13)
     - -0.0, -0.0, +0.0 (20)
     - +0.9, +0.8, +0.9 (12)
     - +21.4, +8.0, +26.9 (19)
     - +23.3, +20.2, +27.7 (12)
   * - SS setup, scan enable
     - +2.2, +2.2, +2.2 (20)
     - +0.0, -0.0, +0.0 (20)
     - none shared
     - none shared
     - none shared

Not done
--------

- The route stage of releases 1.0 and 1.1 (``flow/route.tcl``) has no
  rebasing. Their layouts predate the port strips and are not handed off.
- The placement and clock tree stages still count the budgets from the
  register chosen when they read their database. Their repairs aim above the
  last patch's margin, and only the route stage's figure is compared here.
- The sign-off run's own hold report lists ten paths a mode and corner, so
  the signoff column comes from sessions on its extraction, whose reference
  register can differ from the run's by up to 0.3 ps (18.2 against 18.5 ps on
  the release 1.5 layout).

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
     - ``u_output_stage.store_line[20...]``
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

Flow to sign-off on the ends that both list, mean and worst in ps, on the
release 1.5.1 layout (at FF): west inputs -1.5 and -1.8, other inputs -0.6
and -2.0, register to register -1.0 and -1.4, register to macro -2.2 and
-6.2. At SS the west inputs read 2.8 ps more at sign-off than in the flow.
The flow's own session and a session that reads the constraints after the
extraction now agree to 0.05 ps on every listed end. The whole tables of the
three layouts are in ``build/uoc_compact/correlation`` after
``make uoc-compact-correlation``.

Setup moves little: the worst register-to-register setup at SS reads 10 to
13 ps more at sign-off than in the router on every layout, from the
extraction's lower resistance, and the flow's setup figure stays the
conservative one.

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

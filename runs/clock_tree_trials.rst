Clock tree trials for release 1.2
=================================

Before the release 1.2 layout, we built the register tree of release 1.0's
placed database (``build/uoc/10_detail.odb``, the same placement as release
1.1) with different options and priced each result with the power ratio's
workload. A trial builds the register tree alone, connects the macros straight
to the port, writes the netlist and DEF, and runs ``make power-ratio`` on them
with wires estimated from placement. Latency is the tree builder's own figure
at SS on those wires. The figures below come from runs of
``tools/clock_tree_trial.tcl`` made before it was committed, with the same
steps under other variable names; ``make clock-tree-trial`` repeats each one.

.. list-table::
   :header-rows: 1

   * - Trial
     - Options
     - Gates
     - Latency at SS (ps)
     - Tree wire (um)
     - Register tree power (mW)
   * - base
     - release 1.1's: copies, RVT buffers, root gates at the centre
     - 549
     - 376.9 to 394.8
     - 17,124
     - 2.659
   * - cent
     - root gates at their flops' centroids
     - 549
     - 412.5 to 432.1
     - 17,141
     - not measured
   * - c32
     - clusters of at most 32 sinks
     - 889
     - 393.5 to 415.9
     - 18,718
     - 2.806
   * - cd30, cd50, cd100
     - cluster diameter 30, 50 or 100 um
     - 549
     - 377 to 404
     - 16,642 to 17,246
     - not measured
   * - slew60
     - 60 ps slew aim
     - 719
     - 386.8 to 405.8
     - 18,192
     - 3.081
   * - noclone
     - no load-enable copies
     - 206
     - 394.5 to 410.8
     - 21,175
     - 2.169
   * - ncup
     - no copies, load-enable gates sized by fanout
     - 206
     - 401.1 to 414.6
     - 21,081
     - 2.220
   * - nclvt
     - no copies, LVT buffers
     - 206
     - 347.6 to 370.1
     - 21,157
     - 2.072
   * - nclvtcent
     - no copies, LVT buffers, root gates at centroids
     - 206
     - 365.7 to 382.9
     - 21,179
     - not measured
   * - clvt
     - copies, LVT buffers
     - 521
     - 340.0 to 355.4
     - 17,600
     - 2.933

Register tree power is the sum of the power ratio's clock tree behind gates,
clock gates, tree to the registers and ``apb_clk`` tree at full load. The
copies of the load-enable gates are what costs: without them the tree behind
the gates has more buffers (556 against 180) but the gates' part falls from
0.80 to 0.36 mW, and the whole from 2.66 to 2.17 mW. LVT buffers take about
40 ps off the tree and a little power. Sizing the gates by fanout changes
nothing, because the tree builder still puts a leaf buffer behind each gate.
A trial that built trees only on the root nets, so that the load-enable gates
would drive their flops directly, left the gated branches unbalanced (up to
92 ps of skew in one branch) and was not pursued.

Not measured: the macro tree, hold, and routed wires. The trials judge the
register tree alone, and release 1.1's routed tree came out about 56 ps
earlier than its estimate.

Insertion delay at the latest clock pin
=======================================

The specification limits insertion delay to 350 ps. We now hold that against
the latest ``clk`` arrival at any flop or macro clock pin at SS, which is how
a block's insertion delay is handed to the integrator, with FF reported beside
it. The clock report (``make clock-report``) used to hold the mean flop
arrival. Run on the layout of ``signoff_pass`` it failed as it should::

   clk at SS: 7416 flops, arrival min 309.0, mean 333.1, max 351.6 ps
       latest 351.6 ps at u_tag_lookup.rsp_hit$_SDFFE_PP0P_/CLK
   FAIL clk at SS: insertion 351.6 ps at u_tag_lookup.rsp_hit$_SDFFE_PP0P_/CLK over 350

The full report of that layout is kept in ``runs/clock_tree_before.rpt``. The
report also reads the macros' Liberty views. They have no clock-tree-path
arcs, so no insertion inside the macros is modelled and the arrival at a macro
is taken at its ``clk`` pin.

Stage delays
------------

Arrival midway between early and late, at SS, extracted wires, from
``scripts/clock_path.tcl``. Before, the latest flop sat behind the lookup gate:

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 20 20

   * - Pin
     - Cell
     - Fanout
     - Arrival (ps)
     - Stage (ps)
   * - ``clk`` port to root buffer input
     - BUFx24
     -
     - 15.7
     - 15.7
   * - root buffer output (north edge)
     - BUFx24
     - 5
     - 58.6
     - 42.9
   * - padding buffer, at the gates
     - BUFx4
     - 2
     - 120.1
     - 61.5
   * - padding buffer
     - BUFx6f
     - 1
     - 151.1
     - 31.0
   * - lookup root gate
     - ICGx5
     - 1
     - 184.2
     - 33.1
   * - level 1
     - BUFx24
     - 5
     - 228.1
     - 43.9
   * - level 2, 30 um west
     - BUFx16f
     - 13
     - 296.1
     - 68.0
   * - leaf
     - BUFx8
     - 2
     - 350.9
     - 54.8
   * - ``u_tag_lookup.rsp_hit`` clock pin
     - SDFHx1
     -
     - 351.6
     - 0.7

The trunk from the north port to the gates near the centre costs 67 ps on the
branches that go straight to a gate (queue and fill). The lookup, replacement
and register-side gates have smaller subtrees and were padded by 60 to 120 ps
above the gate to match. Below the gates every domain has three or four
levels, at 35 to 55 ps a stage. The latest flops were not on the deepest
path. They hung on leaf buffers of one or two loads one level below their
neighbours, where the tree builder had spent skew on setup of the data paths
up to its 40 ps limit. The domains at SS, routed:

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Root gate
     - Flops
     - ``signoff_pass`` min / mean / max
     - ``route_clock_builder``
     - ``route_clock_even``
   * - output queue
     - 3,347
     - 324.0 / 334.5 / 342.5
     - 317.8 / 323.2 / 330.7
     - 317.1 / 323.5 / 332.2
   * - fill path
     - 1,887
     - 326.3 / 333.2 / 346.4
     - 325.5 / 330.6 / 337.7
     - 319.9 / 325.6 / 333.9
   * - replacement state
     - 982
     - 324.2 / 326.6 / 329.3
     - 338.9 / 341.1 / 343.2
     - 321.5 / 323.8 / 325.6
   * - data register and scan
     - 652
     - 324.6 / 336.2 / 350.1
     - 320.9 / 329.6 / 335.6
     - 317.3 / 326.6 / 338.1
   * - lookup pipeline
     - 263
     - 326.7 / 338.6 / 351.6
     - 325.6 / 335.5 / 348.8
     - 316.5 / 325.5 / 333.8
   * - register side
     - 225
     - 328.1 / 330.4 / 332.0
     - 339.4 / 341.1 / 342.0
     - 326.0 / 327.7 / 328.6

Changes
-------

Every change that the tables justify went into one run
(``route_clock_builder``), judged routed:

- The macro clock pins leave the clock before the register tree is built, and
  get their own tree after it, as before. The register tree then balances the
  flops alone instead of a set that loses its 20 earliest sinks afterwards.
- The register tree spends no skew on data paths (``-useful_skew 0``), and its
  balance aim for the flops alone drops from 40 to 25 ps. Every clock pin now
  counts toward the insertion delay, and setup had 64 ps at sign-off.

That run met the aim at the tree (17.4 ps of skew at the placement estimate, down
from 28.6) and took the mean from 333.1 to 329.2 ps, but routed it still
ended at 348.8 ps. At the tree stage the domains had been balanced within
4 ps (means 353 to 357 ps on the estimate). Routed, the queue domain came out
30 ps faster than estimated and the padded replacement and register-side
domains only 15 ps faster, since their delay lies in padding buffers rather
than long wires. The cause is the estimate of long clock wires, which the
builder cannot see past, so the second change works on the routed wires:

- After detailed routing, the route stage extracts and evens out the built
  trees with the router's own tree repair (hook ``even_routed_clock_tree``),
  at an aim of 20 ps. It reroutes what it changed and keeps a round only where
  timing and the rules still hold. More rounds gave the same result
  (``-rounds 4``, judged by slack or by skew).

The first routed run with the repair (``route_clock_even``) reached 338.5 ps,
and the whole sign-off command passed on it (``signoff_clock_even``, +65.6 ps
setup, +2.9 ps hold). Its clock report showed, however, that the repair had
counted the macro clock pins as sinks to even out and had taken the lead away
from half of them::

   u_data_read.g_slot[0].g_half[1].u_op_ram.u_macro/clk   333.3 ps,   +8.7 ps from the flop mean
   u_data_read.g_slot[2].g_half[1].u_op_ram.u_macro/clk   286.5 ps,  -38.1 ps from the flop mean

Hold at the macro inputs relies on that lead, so the last change keeps it:

- The route stage walks the macro tree from its root buffer and marks its 31
  cells and their nets dont-touch before the repair, which then evens out the
  register tree alone.

The tree after the change, for the new latest flop (an ungated APB response
register, padded to the balance with four small buffers) and for the old one:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock pin
     - Gate reached (ps)
     - Cells after the root buffer
     - Arrival SS / FF (ps)
   * - ``u_apb_registers.response_data[15]``
     - ungated
     - 8
     - 338.5 / 183.5
   * - ``u_tag_lookup.rsp_hit``
     - 137.0 (was 151.3)
     - 6 (was 6)
     - 323.7 / 176.1 (was 351.6 / 192.0)

These two rows are from ``route_clock_even``, whose register tree matches
the final one except where the repair touched the macro tree.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``signoff_pass``
     - ``signoff_clock_final``
     - Limit
   * - Latest flop or macro arrival, SS
     - 351.6 ps
     - 337.9 ps
     - 350 ps (closed at 340)
   * - Flop arrival min / mean, SS
     - 309.0 / 333.1 ps
     - 315.2 / 324.5 ps
     -
   * - Flop arrival min / mean / max, FF
     - 168.0 / 186.5 / 199.0 ps
     - 169.1 / 179.0 / 188.0 ps
     -
   * - Skew, flops and macro pins, SS / FF
     - 65.3 / 39.4 ps
     - 52.2 / 31.0 ps
     - 80 ps
   * - Macro pins ahead of the flop mean, SS
     - 39.8 to 46.8 ps
     - 32.3 to 38.8 ps
     -
   * - Hold cells, share of cell area
     - 5.66%
     - 5.11%
     - 10%
   * - Setup / hold slack at sign-off
     - +64.3 / +6.1 ps
     - +65.3 / +4.0 ps
     -
   * - IR drop VDD / VSS
     - 2.33% / not recorded
     - 2.29% / 2.00%
     - 3%

The whole sign-off command ran on the final layout with ``--record`` (run
``signoff_clock_final``, layout of run ``route_clock_macro_kept``, flow of
commit ``efc29c8``): SIGNOFF PASS, 29 checks passed, the rebuilt views among
them, mutants 29 of 30 and 20 of 20, coverage 100%. The project's scripts
passed on the same layout (``make back-end-checks signoff-scripts`` with
their fault targets): clock report as above, hold cells 5.11%, scan shift
through all 16 chains of 7,498 flops, the four-state reset check on the RTL
and the routed netlist, idle over full load 6.1%, SLVT 0%.

Hold at sign-off fell from 6.1 to 4.0 ps. It is met at FF and SS, with less
room. The latest arrival leaves 2.1 ps under the 340 ps aim and is set by the
padding of the 60 ungated flops, which follows the balance of the whole tree.
A structural cut of the tree (one level fewer below the gates) was not tried.

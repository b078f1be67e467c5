r07: make signoff from a clean checkout
=======================================

``make signoff`` was started from a clean clone of commit ef44d37 in a build folder of its own, on eight threads (``NUM_CORES`` = 8, ``signoff run -j 8``), at 15:18 UTC. The base stages ran to 17:13 and the ECO to 18:01. The sign-off command then reported the hold miss described below, and the run was stopped at 18:12 to try two further ECOs in the run's checkout (see Hold). Neither was adopted, and the checkout was returned to the ECO code of ef44d37 (commit 40b4cc8 has the same tree). The sign-off command and the project's scripts were then run on the ECO database of the first ECO by ``make -o eco signoff`` from 19:12 to 19:50 UTC (38 min, 9.1 GB peak), and the views by ``make -o eco views`` beside it.

Changes since r06:

* The scan stitch keeps a synchronizer's first stage from the last place before a change of clock domain (commit bc5d696).
* ``repair_design`` keeps a 40% slew margin (``SLEW_MARGIN``, commit ef44d37).

.. image:: r07_routed.png
   :width: 600

.. code-block:: text

   outline: core 218.484 x 156.060 um, die 221.508 x 158.220 um (1.400:1), 35047.0 um2
   pins: clk on M6 at y = 78.800 um
   pins: cfg_clk on M6 at y = 29.456 um
   repair_design -verbose -slew_margin 40
   [INFO RSZ-0034] Found 63 slew violations.          (placement)
   [INFO RSZ-0038] Inserted 122 buffers in 61 nets.
   post_cts: 13 buffers at the cfg_clk port, cfg_clk lags clk by 0.4 ps
   [INFO RSZ-0034] Found 171 slew violations.         (global route)
   [INFO RSZ-0038] Inserted 283 buffers in 167 nets.
   clock_guides: 2160 guides on M2 to M4 moved up, and every M5 and M6 run widened, on 106 clock nets above the leaf level
   [INFO DRT-0199]   Number of violations = 21656.   (first iteration)
   [INFO DRT-0199]   Number of violations = 0.
   eco_clock: cfg_clk lags clk by 51.2 ps at SS and 29.3 ps at FF
   eco_clock: -2 stages of 13, predicted lag 0.2 ps at SS and -0.4 ps at FF
   [INFO RSZ-0046] Found 5 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   eco_hold: 104 clock nets above the leaf level rerouted
   [INFO DRT-0199]   Number of violations = 0.
   FAIL  electrical   13 of 14 items passed, 290 s
           fail pending/slew/*: nothing fails under the pending row nce:electrical:slew/*: remove the row
   FAIL  slack        34 of 36 items passed, 300 s
           fail hold/func/FF: -0.005745 ns (at least 0), table4/row_valid[69]$_SDFFE_PP0P_/QN to table4/row_valid[80]$_SDFFE_PP0P_/SI; 2 of 18874 endpoints miss, by 0.007771 ns in all
           fail hold/shift/FF: -0.005745 ns (at least 0), (the same path)
   FAIL  crossings    3 of 4 items passed, 410 s
           fail pending/synchroniser/rst_n: nothing fails under the pending row nce:crossings:synchroniser/rst_n: remove the row
   SIGNOFF FAIL nce (not signed off): 25 passed; failed: crossings, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   CLOCK slow cfg_clk registers mean_difference_ps -3.3 from clk
   CLOCK fast cfg_clk registers mean_difference_ps -2.3 from clk
   RULE padding 0
   RULE reserved_m7 0
   RULE clock_layers 21
   SCAN PASS
   XCHECK PASS

Global routing had no overflow (33.7% of M2, 27.0% of M3, 16.2% of M4, 4.4% of M5, 2.3% of M6 in use), and the base detailed route took 68 minutes and ended with no marker.

.. image:: r07_congestion.png
   :width: 600

Crossings
---------

In r06 the first stage of the cfg_rst_n synchronizer stood last in the cfg_clk part of scan chain 0 and fed the lockup latch. With the stitch fix, ``cfg_reset/capture`` now feeds only ``cfg_reset/rst_out`` (its D through an inverter and its SI), and the lockup latch takes its D from ``cfg_reset/rst_out``. The crossings check passes.

Slew
----

In r06, 31 scan-enable pins in the mixer reached 0.3695 ns at SS against the 0.32 ns limit. On r06's final database the placement estimate gave those pins 0.24 ns, 1.5 times less than extraction, and every pin above 0.25 ns after extraction had a ratio of 1.47 to 1.54. The flow's ``repair_design`` judged them on the estimate and let them pass. With a 40% margin it aims at 0.192 ns on the estimate, which leaves about 0.30 ns after extraction. At placement the margin added 122 buffers on 61 nets and at global route 283 on 167. On r07's extracted ECO input the worst scan-enable pin is at 0.217 ns (``table20/pending_data[32]`` SE), and the electrical check passes every slew, capacitance and fanout item.

Hold
----

Hold at FF misses by 5.7 ps in both modes on two scan hops that end in ``table4``:

.. code-block:: text

   table4/row_valid[69]$_SDFFE_PP0P_/CLK  0.1754  (clkbuf_leaf_16_clock_table4)
   table4/row_valid[69]$_SDFFE_PP0P_/QN   0.2072
   table4/row_valid[80]$_SDFFE_PP0P_/SI   0.2074   data arrival
   table4/row_valid[80]$_SDFFE_PP0P_/CLK  0.2253  (clkbuf_leaf_17_clock_table4)
   clock uncertainty 0.0080, reconvergence pessimism -0.0258, library hold 0.0056
                                          -0.0057  slack (VIOLATED)

The hold repair of the ECO ran on its own extraction and left every endpoint at +5.1 ps or more. It then moved the guides of the 104 clock nets above the leaf level and routed them again, and those new wires took at least 10.8 ps from this path. A fresh extraction of the ECO database in the ECO's own session gives the same -5.7 ps as sign-off, so the difference lies in the rerouted clock wires and not between the two extractions. In r06 the same reroute cost at most 2 ps.

Two fixes were tried in the run's checkout and neither was adopted:

* A second hold pass on a new extraction after the reroute (commit d67605a) found 9 endpoints and placed 6 buffers, but its detailed route stayed at 83 markers (55 M2 and 23 M1 spacing, 2 shorts, 3 end-of-line) from the second to the fourth iteration and was stopped. The cause of the markers was not found.
* A 15 ps hold margin in the first pass (commit f6a91a7) found 1,673 endpoints and stopped at the buffer limit (RSZ-0060 after 748 buffers).

The miss stands in ``signoff/pending``. A pass that routes the clock nets first and repairs hold after them, on their extraction, is the fix that the next run should take.

Worst paths of sign-off, in each mode:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - setup, func, SS
     - +87.8 ps
     - ``control/phase_a`` to ``stretch[2].unit/st[6]``
   * - hold, func, FF
     - -5.7 ps
     - ``table4/row_valid[69]`` to ``table4/row_valid[80]/SI``
   * - hold, func, TT
     - +3.6 ps
     - ``table4/row_valid[69]`` to ``table4/row_valid[80]/SI``
   * - setup, shift, SS
     - +797.8 ps
     - ``rst_n`` to ``core_reset/capture``
   * - hold, shift, FF
     - -5.7 ps
     - ``table4/row_valid[69]`` to ``table4/row_valid[80]/SI``

Before and after, by class of violation:

.. list-table::
   :header-rows: 1

   * - Class
     - r06 after the ECO
     - r07 base
     - r07 after the ECO
   * - setup WNS, func at SS (ps)
     - +31.5
     - +84.8 (flow)
     - +87.8
   * - hold WNS at FF (ps)
     - +3.0
     - -20.6 (flow, two corners)
     - -5.7
   * - hold buffers of the ECO
     - 5
     - \-
     - 5
   * - slew over 0.32 ns at SS (pins)
     - 31
     - \-
     - 0
   * - crossings: synchronizer first stage feeding the lockup latch
     - 1
     - \-
     - 0
   * - cfg_clk minus clk, mean register arrival at SS / FF (ps)
     - 1.6 / 1.1
     - 51.2 / 29.3
     - -3.3 / -2.3
   * - clk skew at SS / FF (ps)
     - 65.1 / 60.5
     - \-
     - 60.4 / 57.2
   * - clock layers: pin access over 1 um / mid-net
     - 4 / 6
     - 9 / 12
     - 8 / 13
   * - clock layers, total
     - 10
     - 21
     - 21
   * - router markers / KLayout DRC
     - 0 / 0
     - 0 / not run
     - 0 / 0
   * - static drop, worst rail
     - 2.02%
     - not run
     - 2.09% (VSS)
   * - standard cells, SLVT share, utilization
     - 69,946, 18.50%, 58.74%
     - \-
     - 70,506, 18.36%, 59.01%

Every other check passed, among them gate-level simulation of all eleven runs on the synthesized and final netlists, the RTL-to-netlist check, equivalence, setup in both modes at SS, TT and FF, the clocks, LVS by metal tracing, DRC, power (72.4 mW on the workload) and static drop (1.20% on VDD, 2.09% on VSS), coverage (99.37% of lines, 99.18% of branches) and mutants (28 of 30, 18 of 20). The clock, cell and pin measurements, the scan shift simulation and the four-state reset check passed. The rule check failed on its clock-layer count.

The clock-layer rule counts 21 on the base database and 21 after the ECO, against 10 in r06. The placement differs from r06's, and so do the nets. Eight of the 21 are pin-access wires of 1.03 to 1.65 um, just over the 1 um allowance, and 13 lie mid-net, the longest a 17.0 um M4 run on ``clknet_2_0_0_clock_mixer`` near y = 43 um. No fourth attempt at the rule was made in this run.

Views (``make -o eco views`` on the final database): the abstract check passed (866 reserved tracks open) and failed on a fully obstructed M7, and the timing models of SS, TT and FF matched STA on the routed database within 0.00 ps on setup and hold and 6.68 ps on output delays, while the FF model against SS timing failed by 165.3 ps.

With the pending list of commit a64d4ec, ``signoff run --only slack,electrical,crossings`` on the same database gives crossings and electrical PASS and slack OPEN (SIGNOFF PARTIAL, 20:05 UTC).

Not run: the release bars (``signoff run --release``), which cannot pass while hold misses, and a new ``make signoff`` with the hold fix named above.

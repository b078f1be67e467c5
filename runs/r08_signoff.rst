r08: make signoff with the hold repair on the final clock wires
===============================================================

The base stages were started from a clean clone of commit 9dfcee0 in a build folder of its own, on eight threads (``NUM_CORES`` = 8), by ``make final`` at 20:52 UTC, and ran to 21:50. While they ran, the clone was moved forward to commits ec815ad and 51bf067, which change only the ECO scripts, the ECO rule of the Makefile, the pending list and documents, so no input of the base stages changed. ``make signoff`` then ran the ECO and sign-off in the same checkout. Its first ECO (commit 51bf067, 21:50 UTC) was stopped at 22:15 (see Router markers). The clone was moved to commit 553ba82, and ``make signoff`` ran the ECO from 22:37 to 23:22 and the sign-off command (``signoff run -j 8``) and the project's scripts from 23:22 to 23:40 UTC. Every figure below comes from that run, on the sources of commit 553ba82.

Changes since r07:

* The ECO applies the cfg_clk delay chain change and routes only the chain's nets in a stage of its own (``eco_clock_route.tcl``), and a second extraction follows. The hold repair (``eco_hold.tcl``) works on that extraction and no longer routes the 104 clock nets above the leaf level again (commit ec815ad).
* The ECO's detailed route takes the tree's non-default rule off every net that keeps its wires, ends its first round after two iterations, and routes the nets of any marker left once more (commit 553ba82).
* The hold row of the pending list is removed (commit 51bf067).

.. image:: r08_routed.png
   :width: 600

.. code-block:: text

   outline: core 218.484 x 156.060 um, die 221.508 x 158.220 um (1.400:1), 35047.0 um2
   pins: clk on M6 at y = 78.800 um
   pins: cfg_clk on M6 at y = 29.456 um
   [INFO DRT-0199]   Number of violations = 21656.   (base, first iteration)
   [INFO DRT-0199]   Number of violations = 0.       (base, 37 min)
   worst slack max 84.8                               (base, flow report)
   worst slack min -20.6                              (base, flow report, two corners)
   eco_clock: cfg_clk lags clk by 51.2 ps at SS and 29.3 ps at FF
   eco_clock: -2 stages of 13, predicted lag 0.2 ps at SS and -0.4 ps at FF
   eco_clock_route: cfg_clk delay chain -2 stages, 1 chain nets routed again
   7_eco_clock_route: non-default rule taken off 31 nets that keep their wires
   [INFO DRT-0199]   Number of violations = 0.
   eco_hold: cfg_clk lags clk by -0.4 ps at FF on the extraction of the routed clocks
   worst slack min 3.6                                (FF, before the repair)
   [INFO RSZ-0046] Found 5 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   eco_hold: 5 cells added, 0 cells resized or moved, 10 nets rerouted
   7_eco_hold: detailed route round 1 ends with 1 markers on 2 signal nets
   7_eco_hold: detailed route round 2 ends with 1 markers on 2 signal nets
   PASS  slack        36 of 36 items passed, 156 s
   PASS  drc          3 of 3 items passed, 810 s
   PASS  lvs          7 of 7 items passed, 250 s
   SIGNOFF PASS nce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   RULE padding 0
   RULE reserved_m7 0
   RULE clock_layers 21
   CLOCK slow cfg_clk registers mean_difference_ps 0.2 from clk
   CLOCK fast cfg_clk registers mean_difference_ps -0.4 from clk
   SCAN PASS
   XCHECK PASS

The sign-off command gave SIGNOFF PASS. ``make signoff`` exited with an error, because the project's rule check fails on its clock-layer count of 21, which stands in ``signoff/pending``. Every other project script passed.

Global routing had no overflow (33.7% of M2, 27.0% of M3, 16.2% of M4, 4.4% of M5, 2.3% of M6 in use). The base stages gave the same figures as in r07 (the same flow on the same sources), among them the chain change of -2 stages and the 21 clock-layer violations.

.. image:: r08_congestion.png
   :width: 600

Hold
----

In r07 the hold repair ran on one extraction, and the ECO then routed the 104 clock nets above the leaf level again, which took up to 10.8 ps from two scan hops and left hold at FF at -5.7 ps. In r08 the only clock nets routed again are those of the cfg_clk chain, before the repair, and the repair runs on an extraction of those wires. Before the repair the worst hold slack at FF was +3.6 ps on that extraction. The repair found 5 endpoints under its 5 ps margin and inserted 5 buffers. Sign-off's worst hold slack is +5.08 ps at FF in both modes, on ``table12/pending_row[0]`` to the address input of ``table12/bank_macro[1]``, so the slack that the repair aimed at and the one that sign-off measures agree within 0.1 ps.

The ECO's check of the clock wires counts every one of the 574 clock nets as changed after each detailed route. It compares each wire's length and number of entries. These changed on every clock net although the extracted capacitances barely moved (below), so the count does not measure a change of geometry. The likely cause, not confirmed, is that the router writes every net's wire again. The extracted capacitances say more: from the extraction before the repair to sign-off's, 17 of the 574 clock nets changed, by at most 0.017 fF (0.4%), which is coupling to the rerouted data nets. The check stays in the ECO as run and is listed as a weakness.

Router markers
--------------

The first ECO of this run (commit 51bf067) stopped making progress in its clock stage. Its detailed route, with only one chain net to route, found 78 spacing markers in its first iteration (25 on M1, 53 on M2) and kept all 78 through the next. A detailed route of the unchanged base database, run alone, gave the same 78. Every marker lay between a root net of the clock tree, which carries the tree's non-default rule of double spacing, and an M1 rail or a signal net. Each iteration walks the whole block in about 8 minutes, so the run was stopped at 22:15. Commit 553ba82 takes the rule off each net that keeps its wires before the ECO's detailed route, and the clock stage then routed with no marker.

The hold stage left one router marker: an M2 short between ``net11213`` (the output of hold buffer ``hold11230`` to the SI pin of ``table16/row_valid[275]``) and ``table16/net6152`` at (136.47, 102.82) um, where ``hold11230`` abuts ``table16/_8886_`` (OA21x2), whose A1 pin that net drives. Routing both nets again in the second round left the same marker. Sign-off's LVS found no short and its DRC deck no marker, so the marker is the router's own. A free site on each side of every added cell is the likely fix, and was not tried in a run.

Worst paths of sign-off, in each mode:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - setup, func, SS
     - +84.6 ps
     - ``control/phase_a`` to ``stretch[2].unit/st[6]``
   * - hold, func, FF
     - +5.1 ps
     - ``table12/pending_row[0]`` to ``table12/bank_macro[1]`` ``addr_in[0]``
   * - hold, func, TT
     - +13.0 ps
     - ``stage_base[0][7]`` to ``mixer/weight[9][22]/SI``
   * - hold, func, SS
     - +13.2 ps
     - ``stats/stat_size_ends[10]`` to ``mixer/delta[0][10]/SI``
   * - setup, shift, SS
     - +801.0 ps
     - ``rst_n`` to ``core_reset/capture``
   * - hold, shift, FF
     - +5.1 ps
     - ``table12/pending_row[0]`` to ``table12/bank_macro[1]`` ``addr_in[0]``

Before and after, by class of violation:

.. list-table::
   :header-rows: 1

   * - Class
     - r07 after the ECO
     - r08 base
     - r08 after the ECO
   * - setup WNS, func at SS (ps)
     - +87.8
     - +84.8 (flow)
     - +84.6
   * - hold WNS at FF (ps)
     - -5.7
     - -20.6 (flow, two corners)
     - +5.1
   * - hold buffers of the ECO
     - 5
     - \-
     - 5
   * - clock nets above the leaf level routed again by the ECO
     - 104
     - \-
     - 1 (the cfg_clk chain)
   * - cfg_clk minus clk, mean register arrival at SS / FF (ps)
     - -3.3 / -2.3
     - 51.2 / 29.3
     - 0.2 / -0.4
   * - clk skew at SS / FF (ps)
     - 60.4 / 57.2
     - \-
     - 59.3 / 54.7
   * - clock layers: pin access over 1 um / mid-net
     - 8 / 13
     - 9 / 12
     - 9 / 12
   * - clock layers, total
     - 21
     - 21
     - 21
   * - router markers / KLayout DRC
     - 0 / 0
     - 0 / not run
     - 1 / 0
   * - static drop, worst rail
     - 2.09% (VSS)
     - not run
     - 2.08% (VSS)
   * - standard cells, SLVT share, utilization
     - 70,506, 18.36%, 59.01%
     - \-
     - 70,506, 18.36%, 59.01%

Every check of the sign-off command passed, among them gate-level simulation of all eleven runs on the synthesized and final netlists from three random start states and all ones, the RTL-to-netlist check, equivalence, setup and hold in both modes at SS, TT and FF, crossings, the electrical limits, the clocks (port skew 26.3 ps on clk at SS against 62.5 ps), LVS by metal tracing, DRC, power (72.4 mW on the workload) and static drop (1.21% on VDD, 2.08% on VSS), coverage (99.37% of lines, 99.18% of branches) and mutants (28 of 30, 18 of 20). The clock, cell and pin measurements (west 141, east 76, south 33 pins), the scan shift simulation (16 chains of 557 to 558 flops) and the four-state reset check passed.

The clock-layer rule counts 21 on the base database and the same 21 wires after the ECO, since the ECO no longer routes those nets again. Nine are pin-access wires of 1.03 to 1.65 um, just over the 1 um allowance, and twelve lie mid-net, the longest a 3.36 um M4 run on ``clknet_2_2_0_clock_mixer`` near (88 to 92, 45.6) um. No fourth attempt at the rule was made in this run.

Views and release
-----------------

``make -o eco views`` on the final database, in the run's checkout (23:50 to 23:57 UTC), built every view. The abstract check found all 866 reserved tracks open and failed on a fully obstructed M7. The timing models of SS, TT and FF matched STA on the routed database within 0.00 ps on setup and hold and 6.68, 6.31 and 6.15 ps on output delays, and the FF model against SS timing failed by 165.4 ps.

``signoff run signoff/nce.toml --release`` on the same build (23:50 to 00:08 UTC, its own output folder) passed the release bars, the comparison with ``runs/signoff.csv`` among them: SIGNOFF PASS, 29 passed. Release 1.0 is declared on this run, with the clock-layer miss listed.

Not run: a second ``make signoff`` with every stage from one clean checkout of commit 553ba82. The base stages of this run come from the clean clone of 9dfcee0, whose base inputs are the same.

r16: make signoff of commit 5a48c0e (SIGNOFF FAIL)
==================================================

``make signoff RUN=r16`` was run once, in one invocation, from a clean clone of commit 5a48c0e, with ``build/`` on a new, empty folder under /var/cache, the locked limits beside the checkout, an empty HOME and eight threads (``NUM_CORES`` = 8), from 14:19 to 17:22 UTC on 2026-12-25. It rebuilt the design from synthesis with the RTL of commit d5a1e8b and the two clock-tree fixes that follow run r15, and exited with status 2. ``signoff run signoff/nce.toml`` gave SIGNOFF FAIL with 25 checks passed and three failed: ``routing`` and ``lvs`` on the wires of the hold stage's detailed route, and ``clocks`` on a row of ``signoff/pending`` under which nothing failed. The rule check counted 0 padding, 0 reserved-M7 and 0 clock-layer violations, and every other project script passed, the planted faults of the rule check among them. ``make -o eco views`` and ``signoff run signoff/nce.toml --release`` were not run. r16 is not signed off, and release 1.1 (r12) remains the released design.

Failures
--------

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 229 s
           fail shorts: 1 shorts: net6804 to net6805 to table12/net6610
   FAIL  clocks       16 of 17 items passed, 328 s
           fail pending/slew/*: nothing fails under the pending row nce:clocks:slew/*: remove the row
   FAIL  routing      3 of 8 items passed, 807 s
           fail rules/Lef58EolKeepOut/M2: 6 in build/signoff/nce/routing/violations.txt: net6804 and table12/_0611_ at 79.002 104.562 um, net6804 and table12/_0611_ at 79.002 104.571 um, net6804 and table12/_0611_ at 79.002 104.580 um and 3 more
           fail rules/Lef58SpacingEndOfLine/M2: 2 in build/signoff/nce/routing/violations.txt: net6804 and table12/_0611_ at 79.002 104.571 um, net6804 and table12/_0626_ at 81.648 100.629 um
           fail rules/Short/M2: 1 in build/signoff/nce/routing/violations.txt: net6804 and net6805 at 82.912 96.849 um
           fail rules/Short/M3: 1 in build/signoff/nce/routing/violations.txt: net6804 and table12/net6610 at 81.801 99.950 um
           fail shorts: 2 shorts: net6804 to net6805 on M2 at 82.906 96.849 um, net6804 to table12/net6610 on M3 at 81.801 99.945 um
   SIGNOFF FAIL nce (not signed off): 25 passed; failed: routing, lvs, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

* Clock slew. The clock slew limit held at every register pin. The failure is the row ``nce:clocks:slew/*`` in ``signoff/pending``, which listed r15's miss; sign-off fails a pending row under which nothing fails. The row is removed. The register that r15's tree hung on a leaf buffer 109 um away was moved to one 3.6 um away (``clock_strays: input_unit/beat_data\[23\]$_DFFE_PP_ moved from clknet_leaf_15_clk_regs (109.1 um) to clknet_leaf_11_clk_regs (3.6 um)``), as in trial T16.
* Routing and LVS. The hold repair added 6 buffers, on the inputs of ``table12/bank_macro[1].wide.sram`` among others, and routed 12 nets again. The hold stage's detailed route counted 3 markers on 6 signal nets after its first round. The second round destroyed those nets' wires and routed them again with the router's iterations 0 and 1, and ended with 13 markers on 9 nets. The third round, which destroys nothing, counted 23, the same 13 with 10 of them twice. Two of the nets routed again in the second round are ``net6804`` and ``net6805``, nets of table T12 with 69 and 65 loads, driven by the placement buffers ``place6821`` and ``place6822`` and spread over x 76 to 89 um and y 75 to 106 um, beside the pin edge of T12's macros. Their new wires short on M2 and M3 and break end-of-line rules on M2. Sign-off's routing check found the same markers on the final database, and its LVS the same shorts. Sign-off's DRC with the kit's deck passed on the 74 windows that it ran.

Other results
-------------

.. code-block:: text

   Total          3910556        572929           14.65%             0 /  0 /  0   (global route, base: overflow)
   clock_first_route: 107 of 107 clock nets above the leaf level routed first; obstructions removed, guides restored
   [INFO DRT-0199]   Number of violations = 0.            (flow's detailed route, base)
   eco_clock: cfg_clk lags clk by 55.9 ps at SS and 32.9 ps at FF
   eco_clock: -2 stages of 13, predicted lag 4.3 ps at SS and 2.9 ps at FF
   7_eco_clock_route: detailed route round 1 ends with 35 markers on 16 signal nets
   7_eco_clock_route: detailed route round 2 ends with 40 markers on 16 signal nets
   eco_clock_route: 0 clock nets outside the chain have wires of new geometry after the detailed route:
   eco_hold: cfg_clk lags clk by 2.8 ps at FF on the extraction of the routed clocks
   eco_hold: 6 cells added, 0 cells resized or moved, 12 nets rerouted
   7_eco_hold: detailed route round 1 ends with 3 markers on 6 signal nets
   7_eco_hold: detailed route round 2 ends with 13 markers on 9 signal nets
   7_eco_hold: detailed route round 3 ends with 23 markers on 9 signal nets
   eco_hold: 0 clock nets have wires of new geometry after the detailed route:
   clock_wire_self_test: PASS, the check fails on the moved wire
   worst_paths: 12 reports read, build/worst_paths.rst written
   worst_paths: FAIL build/worst_paths_bad_input/func/SS/setup.rpt: the last path has no slack line   (self-test, expected)
   RULE padding 0
   RULE reserved_m7 0
   RULE clock_layers 0
   pass padding: RULE padding 1
   pass reserved_m7: RULE reserved_m7 1
   pass clock_layers: RULE clock_layers 1
   pass no_m7_tracks: RULE reserved_m7 unchecked
   pass pins: FAIL clk is on the east edge, not west
   pass slvt: FAIL SLVT share 59.50% is above 28%
   pass skew: FAIL slow cfg_clk skew at the registers is 341.2 ps, above 80 ps
   pass unreadable database
   8 passed, 0 failed
   CLOCK slow clk registers 8807 insertion_ps 344.7 359.9 391.9 skew_ps 47.2
   CLOCK slow cfg_clk registers mean_difference_ps 4.2 from clk
   CLOCK fast clk registers 8807 insertion_ps 197.9 211.1 235.0 skew_ps 37.0
   CLOCK fast cfg_clk registers mean_difference_ps 2.8 from clk
   FIGURE std_cells 69489
   FIGURE utilization_pct 58.67
   FIGURE slvt_pct 19.00
   balance: longest 558, shortest 557 PASS
   SCAN PASS
   XCHECK PASS

The tree was built without dummy loads (``clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load``), and the final netlist has no ``clkload`` cell. The clock route of the nets above the leaf level ended its later iterations with 6 markers, as in r15 and T16, and the flow's detailed route ended with 0.

The worst setup and hold paths of each mode are in ``r16_worst_paths.rst``, generated from this run's timing reports by ``scripts/worst_paths.py``. Sign-off's figures of r16 are given below and were not written to ``runs/signoff.csv``, which keeps those of release 1.1.

.. list-table::
   :header-rows: 1

   * - Class
     - r12 (release 1.1)
     - r15
     - r16
   * - Setup WNS at SS
     - +76.8 ps
     - +58.6 ps
     - +60.6 ps
   * - Hold WNS at FF
     - +5.13 ps
     - +5.09 ps
     - +5.93 ps, ``table12/pending_data[51]`` to the macro
   * - Clock skew SS / FF (``scripts/measure_clock.tcl``)
     - 60.4 / 58.4 ps
     - 43.2 / 41.2 ps
     - 47.2 / 37.0 ps
   * - Clock slew at a register pin (sign-off)
     - pass
     - 81.3 ps at TT, against 60
     - pass
   * - cfg_clk against clk SS / FF
     - +0.8 / -0.3 ps
     - +2.5 / +1.8 ps
     - +4.2 / +2.8 ps
   * - Power
     - 72.41 mW
     - 72.03 mW
     - 71.26 mW
   * - Cells
     - 70,504
     - 69,947
     - 69,489
   * - Cell area
     - 9,588 um2
     - 9,528 um2
     - 9,472 um2
   * - Utilization (``scripts/measure_cells.tcl``)
     - 59.01%
     - 58.84%
     - 58.67%
   * - SLVT share
     - 18.36%
     - 19.06%
     - 19.00%
   * - Static IR drop
     - below 3%
     - 1.89%
     - 1.87%
   * - Clock-layer rule
     - 0
     - 2
     - 0
   * - Padding, reserved M7
     - 0, 0
     - 0, 0
     - 0, 0
   * - Sign-off DRC, LVS
     - pass
     - pass
     - DRC pass, LVS 1 short
   * - Sign-off routing check
     - pass
     - pass
     - 10 markers, 2 of them shorts
   * - ECO router markers, final count
     - 2
     - 1
     - 23 (13 distinct)

``r16_routed.png`` is the layout of r16's final database from the flow's report; the white crosses at x 79 to 83 um, y 80 to 105 um are the hold stage's markers.

Trials after the run (not landed as runs)
-----------------------------------------

Each trial below worked on a copy of r16's databases in a folder of its own, at eight threads, with the scripts of the working tree named.

* E4 (17:25 to 17:45 UTC). r16's ``6_1_fill.odb`` read in a process of its own, fillers removed, the wires of the 9 signal nets in the hold stage's markers destroyed (``net6804``, ``net6805``, ``table12/net6610``, ``table12/_0626_``, ``table12/_0611_``, ``table12/net10223``, ``table12/_1592_``, ``table12/_0672_``, ``table12/_2869_``), then ``eco_detailed_route``. Round 1 ended with 4 markers and round 2 with the same 4, end-of-line keep-outs between ``net6804`` and ``table12/_2869_`` and a short between ``net6805`` and ``table12/read_data[178]``. The trial was stopped in round 3. So routing those nets again in a process of its own, as trial E3 did on r14's database, did not clear the markers here.
* T17 (17:40 to 18:40 UTC). The hold stage split in two: ``flow/scripts/eco_hold.tcl`` on r16's ``6_0_clocked_named.odb`` and ``6_0_clocked.spef`` added the same 6 buffers as r16 and wrote its database after the incremental global route, and ``flow/scripts/eco_hold_route.tcl`` routed it in a process of its own, with a second round that routed again only the signal net with the fewest pins of each marker. Round 1 ended with the 3 markers that r16's round 1 had (shorts between ``table12/net10223`` and ``table12/_1592_`` and between ``table12/_0672_`` and ``table12/_2869_``, a V3 cut spacing between ``net6804`` and ``table12/_0626_``). Rounds 2 and 3 ended with the same 3 (4 and 5 entries), and no clock net's wires changed. The rule check counted 0, 0 and 0 on the final database. ``signoff run signoff/nce.toml --only routing,lvs,drc`` on it failed LVS and the routing check's shorts on the short between ``table12/_1592_`` and ``table12/net10223`` at x 81.459 um, y 79.605 um, beside hold buffer ``table12/hold10240``; it was stopped before its routing rules and DRC had ended. In r16, where the second round routed both nets of that short again, sign-off did not find it.
* T17b (18:39 to 19:25 UTC). As T17, with a second round that routes again every signal net in a marker that has at most 16 pins, or the one with the fewest pins where all have more. On T17's markers that is every net but ``net6804``. Round 1 ended with the same 3 markers and 5 nets to route again. Rounds 2 and 3 ended with the same 3 markers (3 entries each), and no clock net's wires changed. The route process stopped with an error (``Ambiguous command name "y"``) after it had placed the fillers, connected the supplies and written its database, because a comment of two lines had been added to its script during the run; the database holds 105,515 fillers with no unconnected pin. The rule check counted 0, 0 and 0 on it. ``signoff run signoff/nce.toml --only routing,lvs,drc`` on it passed ``routing`` (5 of 5 items) and ``lvs`` (7 of 7 items) and ``drc`` (3 of 3 items, on the deck's 74 windows), with the verdict SIGNOFF PARTIAL. So the markers that the stage still counts, the two M2 shorts and the V3 cut spacing above, are not in the written layout as sign-off reads it. Timing was not checked, because the hold buffers, their placement and every net outside the five are those of r16. Nothing of T17b has been through a full run.
* T18 (19:32 to 19:58 UTC). The ECO's chain route stage (``flow/scripts/eco_clock_route.tcl``) with T17b's rule, on r16's ``6_0_named.odb`` and chain file. Round 1 ended with 35 markers and 16 signal nets to route again, and round 2 with 40, as in r16, and no clock net outside the chain changed its wires. Every signal net in those markers has at most 16 pins, so the rule routed again the same nets as r16's stage.

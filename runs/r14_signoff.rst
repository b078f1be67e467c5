r14: make signoff of commit 73875dd (not a release)
===================================================

``make signoff RUN=r14`` was run once, in one invocation, from a clean clone of commit 73875dd, with ``build/`` on a new, empty folder under /var/cache, the locked limits beside the checkout, an empty HOME and eight threads (``NUM_CORES`` = 8), from 21:34 UTC on 2026-12-24 to 00:46 UTC on 2026-12-25. It exited with status 0. ``make -o eco views`` then passed at 00:52 UTC, and ``signoff run signoff/nce.toml --release -j 6`` on the same build gave SIGNOFF PASS with 29 checks passed (``record`` among them) at 01:06 UTC; its surviving mutants are the four already listed in the verification chapter (19, 24, 90, 102). r14 is no new release: its design and every figure equal those of release 1.1 (r12), and the ECO's marker count, which it was run to bring to zero, still reads 2.

Commit 73875dd differs from r12's commit 97e7bd6 only in the ECO's detailed route (``flow/scripts/eco_route.tcl``, ``flow/scripts/eco_hold.tcl``). Both rounds of each route name their iteration limit, which keeps the behaviour of r12. The hold stage, the ECO's last route, adds a third round that destroys no wire and runs the router's iteration 0 over the written wires, so that its count, and not the second round's report, is the ECO's marker count. The third round was added because trial T15 (below) ran such a pass over r13's final database and counted 0 markers, where the hold stage's report had kept an M2 short that the written wires do not have.

Result of the third round
-------------------------

The third round did not reach zero. The hold stage ended its first, second and third rounds with the same 2 markers on 4 signal nets, the two that r12 left:

.. code-block:: text

   violation type: Short
   	srcs: net:table16/net7202 net:net11212
   	bbox = (136.3990, 102.6360) - (136.4630, 102.6540) on Layer M2
   violation type: Short
   	srcs: net:regs/_0541_ net:regs/_0543_
   	bbox = (4.0630, 30.3480) - (4.1000, 30.3660) on Layer M2

The third round took 9 minutes, and no clock net's wires changed. Within the stage the router counts the short beside ``hold11229`` again over wires that it did not touch. Run in a session of its own on r13's final database (T15), the same call counted nothing. The two sessions differ in what precedes the call: in the stage, the incremental global route of the hold repair and the stage's own placement of the three buffers. The incremental global route alone does not (E2 below), and routing the four nets again in a process of its own ends clean (E3 below); whether the stage's placement of the buffers, its timing session or the router's state from the stage's first route call does is not known. ``7_eco_hold_drc_round2.rpt`` and ``7_eco_hold_drc.rpt`` hold the two markers above. Sign-off's DRC with the kit's deck passes on the GDS.

Trials after the ECO (not landed as runs)
-----------------------------------------

* T15: the router's iteration 0 (``detailed_route -or_seed 7 -droute_end_iter 0``, eight threads) over r13's final ECO database, with fillers removed and no wire destroyed, counted 0 markers on the whole block.
* T15b: the same call on a copy in which ``net11212`` was given an M2 run from x 136.413 um, over the via of ``table16/net7202`` to M3, counted 1 marker: the short between those two nets at x 136.404 to 136.427 um, y 102.636 to 102.654 um. It did not mend it.
* ``make marker-self-test`` on r14's final database (after the run, eight threads, 01:11 to 01:22 UTC): the router, in a session of its own, counted 1 marker, the short made on purpose between ``coder1/_1857_`` and ``coder1/_1858_``, and not the two shorts that the hold stage had counted. This repeats T15 on r14's own database.
* E2 on r14's final database (01:23 to 01:34 UTC, eight threads): the hold stage's routing layers, ``global_route -start_incremental`` and ``global_route -end_incremental -allow_congestion`` with no change between them, then the third round's call. The router counted 0 markers, so the incremental global route alone does not make it count the two shorts.
* E3 on r14's final database (01:34 to 02:04 UTC, eight threads), in one process: the wires of the four nets in the two markers (``table16/net7202``, ``net11212``, ``regs/_0541_``, ``regs/_0543_``) destroyed and routed again as the second round does (iterations 0 and 1), then the third round's call. The first call began at 48 markers and ended with 0, and the third round's call counted 0. So the same router, fed the same nets to route again, ends clean when it starts from the written database in a process of its own, but not inside the hold stage.
* The router's stand-alone checker (``drt::check_drc``) over r13's base database counted 856 markers where the base route had reported 0 (577 end-of-line keep-outs, 141 metal spacing, 63 corner spacing, 55 end-of-line spacing, 20 minimum width). It therefore does not measure what the router's own count does, and it was not used.

Tool lines
----------

.. code-block:: text

   clock_first_route: 106 of 106 clock nets above the leaf level routed first; obstructions removed, guides restored
   [INFO DRT-0199]   Number of violations = 0.            (flow's detailed route, base)
   eco_clock: cfg_clk lags clk by 51.8 ps at SS and 29.3 ps at FF
   eco_clock: -2 stages of 13, predicted lag 0.6 ps at SS and -0.4 ps at FF
   7_eco_clock_route: detailed route round 1 ends with 64 markers on 28 signal nets
   7_eco_clock_route: detailed route round 2 ends with 87 markers on 29 signal nets
   eco_clock_route: 0 clock nets outside the chain have wires of new geometry after the detailed route:
   eco_hold: 3 cells added, 0 cells resized or moved, 6 nets rerouted
   eco_hold: one free site kept each side of 3 added cells
   7_eco_hold: detailed route round 1 ends with 2 markers on 4 signal nets
   7_eco_hold: detailed route round 2 ends with 2 markers on 4 signal nets
   7_eco_hold: detailed route round 3 ends with 2 markers on 4 signal nets
   eco_hold: 0 clock nets have wires of new geometry after the detailed route:
   clock_wire_self_test: PASS, the check fails on the moved wire
   SIGNOFF PASS nce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   worst_paths: 12 reports read, build/worst_paths.rst written
   worst_paths: FAIL build/worst_paths_bad_input/func/SS/setup.rpt: the last path has no slack line   (self-test, expected)
   RULE padding 0
   RULE reserved_m7 0
   RULE clock_layers 0
   CLOCK slow clk registers 8807 insertion_ps 333.7 363.8 394.1 skew_ps 60.4
   CLOCK slow cfg_clk registers mean_difference_ps 0.8 from clk
   CLOCK fast clk registers 8807 insertion_ps 192.2 214.9 250.7 skew_ps 58.4
   CLOCK fast cfg_clk registers mean_difference_ps -0.3 from clk
   FIGURE std_cells 70504
   FIGURE utilization_pct 59.01
   FIGURE slvt_pct 18.36
   SCAN PASS
   XCHECK PASS

The worst setup and hold paths of each mode are in ``r14_worst_paths.rst``, generated from this run's timing reports by ``scripts/worst_paths.py``. The worst functional setup path at SS is +76.8 ps, from ``control/phase_a`` to ``stretch[0].unit/st[7]``; hold at FF is +5.1 ps in both modes. The figures that sign-off wrote to ``runs/signoff.csv`` equal r12's in every row, and the layout picture of this run's final database (the flow's ``final_all``) is byte for byte that of r12 (``r12_routed.png``), so no new picture is committed.

Before and after, against r08 and r12
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - r08
     - r12
     - r14
   * - Setup WNS
     - +84.6 ps
     - +76.8 ps
     - +76.8 ps
   * - Hold WNS
     - +5.08 ps
     - +5.13 ps
     - +5.13 ps
   * - Clock skew SS / FF
     - 59.3 / 54.7 ps
     - 60.4 / 58.4 ps
     - 60.4 / 58.4 ps
   * - cfg_clk against clk SS / FF
     - +0.2 / -0.4 ps
     - +0.8 / -0.3 ps
     - +0.8 / -0.3 ps
   * - Power
     - 72.42 mW
     - 72.41 mW
     - 72.41 mW
   * - Cells
     - 70,506
     - 70,504
     - 70,504
   * - Clock-layer rule
     - 21
     - 0
     - 0
   * - Padding, reserved M7
     - 0, 0
     - 0, 0
     - 0, 0
   * - Sign-off DRC, LVS, IR
     - pass
     - pass
     - pass
   * - ECO router markers, final count
     - 1
     - 2
     - 2 (third round)

Open after r14
--------------

* The ECO's marker count is 2, not zero. Both markers are M2 shorts that sign-off's DRC does not find, and a router pass in a session of its own counts neither of them over r14's final database. The method that E3 points to is to write the database after the hold repair and its placement, and to run the hold stage's detailed route in a process of its own that reads it; that was not tried in the flow, and needs a run of the ECO to judge.
* The third round costs 9 minutes of each run and changed nothing here.
